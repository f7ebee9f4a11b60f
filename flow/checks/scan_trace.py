# ============================================================================
# scan_trace.py    scan chains traced in a database, netlist written
# ============================================================================

import json
import re
import sys

from openroad import Design, Tech

source, netlist, trace = sys.argv[1:4]
blocks = json.load(open(sys.argv[4])) if len(sys.argv) > 4 else {}

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decap have no signal pin and no model.
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if not any(term.getSigType() not in ("POWER", "GROUND") for term in inst.getMaster().getMTerms())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

ports = {term.getName(): term for term in block.getBTerms()}
scan_outputs = {name for name in ports if re.fullmatch(r"scan(_tile)?_out\[\d+\]", name)}
problems = []


def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def sinks(net):
    """Chain elements reached from a net through buffers and inverters, with their inversion."""
    found, waiting, seen = [], [(net, 0)], set()
    while waiting:
        net, inverted = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getBTerms():
            if term.getName() in scan_outputs:
                found.append(("port", term.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            name = master.getName()
            if master.isBlock():
                match = re.fullmatch(r"scan_in\[(\d+)\]", iterm.getMTerm().getName())
                if match:
                    found.append(("block", iterm, inverted))
            elif name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", iterm, inverted))
            elif re.match(r"(BUF|HB|INV)", name):
                output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
                waiting.append((output[0].getNet() if output else None, inverted ^ name.startswith("INV")))
    return found


def bit_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, 0)


chains = []
for name in sorted((name for name in ports if re.fullmatch(r"scan(_tile)?_in\[\d+\]", name)), key=bit_order):
    flops, inversions, elements, net, end = 0, 0, [], ports[name].getNet(), None
    while end is None:
        found = sinks(net)
        if len(found) != 1:
            problems.append(f"{name}: {len(found)} chain elements after {flops} flops")
            break
        kind, where, inverted = found[0]
        inversions += inverted
        if kind == "port":
            end = where
        elif kind == "flop":
            flops += 1
            inversions += 1
            elements.append(where.getInst().getName())
            net = where.getInst().findITerm("QN").getNet()
        else:
            index = re.fullmatch(r"scan_in\[(\d+)\]", where.getMTerm().getName())[1]
            inner = blocks.get(where.getInst().getMaster().getName(), {}).get(f"scan_in[{index}]")
            if inner is None:
                problems.append(f"{name}: {pin(where)} has no traced chain")
                break
            flops += inner["flops"]
            inversions += inner["inversions"]
            elements.append(f"{where.getInst().getName()}:{inner['flops']}")
            net = where.getInst().findITerm(f"scan_out[{index}]").getNet()
    chains.append({"input": name, "output": end, "flops": flops, "inversions": inversions,
                   "first": elements[0] if elements else None, "last": elements[-1] if elements else None})

registers = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
json.dump({"database": source, "design": block.getName(), "registers": registers, "chains": chains,
           "problems": problems}, open(trace, "w"), indent=1)
print(f"scan trace: {len(chains)} chains, {registers} scan flops, {len(problems)} problems")
