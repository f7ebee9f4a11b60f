# ============================================================================
# hold_cells.py    hold cells by the clock branches they join
# ============================================================================

import collections
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def output_term(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term
    return None


# A register is gated when its clock net comes through an ICG, however many
# tree buffers lie after the gate.
def clock_branch(flop):
    net = flop.findITerm("CLK").getNet()
    seen = 0
    while net is not None and seen < 40:
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term.getInst()
        if driver is None:
            return "free"
        if is_gate(driver):
            return "gated"
        net = driver.findITerm("A").getNet() if driver.findITerm("A") else None
        seen += 1
    return "free"


# Chains of hold and repair buffers are followed back to the launching
# register and on to every capturing one.
def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def launch_of(inst):
    while True:
        term = single_input(inst)
        if term is None or term.getNet() is None:
            return None
        driver = None
        for other in term.getNet().getITerms():
            if other.isOutputSignal():
                driver = other.getInst()
        if driver is None:
            return "port"
        if is_flop(driver):
            return driver
        if not driver.getName().startswith("hold"):
            return None
        inst = driver


def captures_of(inst, depth=0):
    found = []
    term = output_term(inst)
    if term is None or term.getNet() is None or depth > 30:
        return found
    for load in term.getNet().getITerms():
        if not load.isInputSignal():
            continue
        other = load.getInst()
        if is_flop(other):
            found.append(other)
        elif other.getName().startswith("hold"):
            found.extend(captures_of(other, depth + 1))
        else:
            found.extend(captures_beyond(other, depth + 1))
    return found


# Past the first logic cell, only its fanout's registers are counted.
def captures_beyond(inst, depth):
    found = []
    term = output_term(inst)
    if term is None or term.getNet() is None or depth > 6:
        return found
    for load in term.getNet().getITerms():
        if load.isInputSignal():
            other = load.getInst()
            if is_flop(other):
                found.append(other)
            else:
                found.extend(captures_beyond(other, depth + 1))
    return found


holds = [inst for inst in block.getInsts() if inst.getName().startswith("hold")]
chains = [inst for inst in holds
          if not any(load.getInst().getName().startswith("hold")
                     for load in (output_term(inst).getNet().getITerms() if output_term(inst) and output_term(inst).getNet() else [])
                     if load.isInputSignal())]
pairs = collections.Counter()
cells = collections.Counter()
for last in chains:
    launch = launch_of(last)
    launch_kind = "port" if launch == "port" else ("none" if launch is None else clock_branch(launch))
    captures = captures_of(last)
    capture_kinds = sorted({clock_branch(flop) for flop in captures}) or ["none"]
    key = (launch_kind, "+".join(capture_kinds))
    pairs[key] += 1

for inst in holds:
    cells[inst.getMaster().getName()] += 1

print(f"hold cells {len(holds)} in {len(chains)} chains")
print(f"{'launch':8s} {'capture':14s} {'chains':>7s}")
for (launch, capture), count in sorted(pairs.items(), key=lambda item: -item[1]):
    print(f"{launch:8s} {capture:14s} {count:7d}")
for master, count in sorted(cells.items()):
    print(f"{master:28s} {count:6d}")
