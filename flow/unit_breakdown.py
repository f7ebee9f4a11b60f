# ============================================================================
# unit_breakdown.py    cells, area and power of each unit
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tomllib

import odb

LEVELS = ("siso_tile", "magnesite_siso")
RELEASES = ("1.0.1", "1.1")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Each level's rows in table order. A register belongs to the first rule
# that matches its variable, a reporting-synthesis cell to the first rule
# that matches its instance path followed by a dot.
ROWS = {
    "siso_tile": [
        ("branch",             "Branch metrics"),
        ("forward",            "Forward array"),
        ("acquisition",        "Acquisition array"),
        ("backward",           "Backward array"),
        ("combiner_trees",     "Combiner backward column trees"),
        ("combiner_reference", "Combiner references and distances"),
        ("combiner_sums",      "Combiner transition sums"),
        ("combiner_s0",        "Combiner S0 minimum tree"),
        ("combiner_s1",        "Combiner S1 minimum tree"),
        ("combiner_output",    "Combiner scaled difference"),
        ("combiner_registers", "Combiner pipeline registers"),
        ("history",            "Forward-mask history"),
        ("packet",             "Packet decoder"),
        ("control",            "Slot control"),
        ("track",              "Track state"),
        ("port_registers",     "Port registers"),
        ("memory_port",        "Forward-metric memory port"),
    ],
    "magnesite_siso": [
        ("feeders",            "Feeders"),
        ("schedulers",         "Slot schedulers"),
        ("unpackers",          "Stream unpackers"),
        ("readers",            "Buffer readers"),
        ("output_registers",   "Output registers"),
        ("reset",              "Reset pipeline and arming"),
    ],
}

COMMON_ROWS = [
    ("clock_gates",  "Clock gates"),
    ("clock_tree",   "Clock tree"),
    ("scan",         "Scan flop overhead"),
    ("scan_enable",  "Scan-enable buffers"),
    ("port_buffers", "Port buffers"),
    ("hold",         "Hold cells"),
    ("wiring",       "Feed-through and ties"),
]

MACRO_ROWS = {
    "magnesite_siso": [
        ("fakeregfile_128x64", "LLR buffer SRAMs"),
        ("fakeram7_64x256",    "Forward-metric SRAMs"),
        ("siso_tile",          "Tiles"),
    ],
}

RULES = {
    "siso_tile": [
        (r"^u_combiner\.gen_column\[\d+\]\.u_tree\.",                 "combiner_trees"),
        (r"^u_combiner\.",                                            "combiner_registers"),
        (r"^(u_acq_branch|u_bwd_branch|u_forward\.u_branch)\.",       "branch"),
        (r"^(acq|bwd)_(llr_delay|branch)$",                           "branch"),
        (r"^u_forward\.",                                             "forward"),
        (r"^u_acquisition\.",                                         "acquisition"),
        (r"^u_backward\.",                                            "backward"),
        (r"^u_(history|mask)\.",                                      "history"),
        (r"^u_packet\.",                                              "packet"),
        (r"^u_control\.",                                             "control"),
        (r"^u_track\.",                                               "track"),
        (r"^(rst_n_reg|slot_\w+_reg|(fwd|acq|bwd)_llr_reg)$",         "port_registers"),
        (r"^(fmem\w+|read_pop\w*|read_data_bank|stored_metric)$",     "memory_port"),
    ],
    "magnesite_siso": [
        (r"^g_lane\[\d+\]\.u_feeder\.",                               "feeders"),
        (r"^g_lane\[\d+\]\.u_scheduler\.",                            "schedulers"),
        (r"^g_lane\[\d+\]\.u_reader\.u_(acq|bwd|fwd)\.",              "unpackers"),
        (r"^g_lane\[\d+\]\.u_reader\.",                               "readers"),
        (r"^g_lane\[\d+\]\.ldpc_\w+_reg$",                            "output_registers"),
        (r"^(u_arming\.|reset_top_n$|arming_\w+$)",                   "reset"),
        (r"^g_lane\[\d+\]\.(lane_stage_n|lane_reset_n|tile_reset_n)$", "reset"),
        (r"^g_lane\[\d+\]\.u_(buffer|fmem\d)\.",                   "wiring"),
    ],
}

# Instances whose own logic is split by cones rather than by module
CONE_PATHS = {
    "siso_tile":      {"", "u_combiner"},
    "magnesite_siso": {""},
}

# The combiner's logic goes to the stage whose registers it loads
COMBINER_CONES = [
    (r"^u_combiner\.first_column",            "combiner_trees"),
    (r"^u_combiner\.second_(forward|backward)$", "combiner_reference"),
    (r"^u_combiner\.(third|fourth)_zero$",    "combiner_s0"),
    (r"^u_combiner\.(third|fourth)_one$",     "combiner_s1"),
    (r"^u_combiner\.out_",                    "combiner_output"),
    (r"^u_combiner\.",                        "combiner_registers"),
]

# A cell of a minimum-tree cone is a transition sum when its inputs hold
# exactly one element of one of these vectors and at most one of the
# others: (variable, elements).
SUM_OPERANDS = {
    "combiner_s0": [("u_combiner.second_forward", 32), ("u_combiner.second_backward", 32)],
    "combiner_s1": [("u_combiner.third_one", 4)],
}

# Rows that a release lacks. Release 1.1 reads the column maxima from the
# backward vector, so the column trees and their stage-1 registers are gone.
ABSENT_ROWS = {
    "1.1": {"combiner_trees"},
}

# Clock gate groups of each release, as the routed netlist names them
GATE_GROUPS = {
    ("1.0.1", "siso_tile"): {
        "u_track.gen_track[*].u_gate",
        "u_history.gen_bank[*].u_gate",
        "u_packet.gen_bank[*].u_gate",
        "u_track.u_held_gate",
    },
    ("1.0.1", "magnesite_siso"): {
        "g_lane[*].u_reader.u_acq.g_entry[*].u_gate",
        "g_lane[*].u_reader.u_bwd.g_entry[*].u_gate",
        "g_lane[*].u_reader.u_fwd.g_entry[*].u_gate",
        "g_lane[*].u_scheduler.u_start_gate",
        "g_lane[*].u_feeder.g_record[*].u_count_gate",
        "g_lane[*].u_feeder.u_position_gate",
        "g_lane[*].u_reader.u_acq.u_fetch_gate",
        "g_lane[*].u_reader.u_bwd.u_fetch_gate",
        "g_lane[*].u_reader.u_fwd.u_fetch_gate",
    },
}
GATE_GROUPS[("1.1", "siso_tile")] = GATE_GROUPS[("1.0.1", "siso_tile")] | {
    "u_forward.u_gate",
    "u_acquisition.u_gate",
    "u_backward.u_gate",
    "u_stored_gate",
    "u_combiner.u_first_gate",
    "u_combiner.u_second_gate",
    "u_combiner.u_third_gate",
    "u_combiner.u_fourth_gate",
}
GATE_GROUPS[("1.1", "magnesite_siso")] = GATE_GROUPS[("1.0.1", "magnesite_siso")]

OTHER_LABELS = ("scan", "macro", "port")

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
SRAM_MASTERS = ("fakeram7_64x256", "fakeregfile_128x64")
FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def fail(message):
    sys.exit(f"unit_breakdown: {message}")


def need(path):
    if not os.path.exists(path):
        fail(f"missing input {path}")
    return path


def unit_rows(level, release):
    return [(key, title) for key, title in ROWS[level] if key not in ABSENT_ROWS.get(release, set())]


def rule_unit(level, name):
    for pattern, unit in RULES[level]:
        if re.search(pattern, name):
            return unit
    return None


def cone_label(level, unit, variable):
    if unit != "combiner_registers":
        return unit
    for pattern, label in COMBINER_CONES:
        if re.search(pattern, variable):
            return label
    fail(f"no combiner stage for {variable}")


def cell_kind(master, macros):
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if master in macros:
        return "macro"
    if FLOP_MASTER.match(master):
        return "flop"
    if master.startswith("ICG"):
        return "icg"
    return "comb"

# ----------------------------------------------------------------------------
# Register variables
# ----------------------------------------------------------------------------


def register_bits(path):
    """Every name of a register output bit, per module: (wire, index) to
    (variable, bit), with each variable's width."""
    design = json.load(open(need(path)))
    aliases = {}
    widths = {}
    for module_name, module in design["modules"].items():
        if module["attributes"].get("blackbox"):
            continue
        names = collections.defaultdict(list)
        for wire, net in module["netnames"].items():
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names[bit].append((wire, index + offset))
        table = {}
        for cell_name, cell in module["cells"].items():
            if "Q" not in cell["connections"]:
                continue
            variable = cell["attributes"].get("src")
            if variable is None:
                fail(f"register {cell_name} of {module_name} has no variable")
            variable = variable.split("|")[0]
            bit = cell["connections"]["Q"][0]
            # opt_hier drops a variable that leaves its module unused; its
            # registers then keep the variable with no bit.
            own = sorted(index for wire, index in names[bit] if wire == variable)
            for wire, index in names[bit]:
                table[(wire, index)] = (variable, own[0] if own else None)
            if variable in module["netnames"]:
                widths[(module_name, variable)] = len(module["netnames"][variable]["bits"])
        aliases[module_name] = table
    return aliases, widths


def resolve_register(table, name):
    """The variable and bit of a register from its name in the netlist."""
    match = FLOP_SUFFIX.search(name)
    if not match:
        fail(f"register {name} has no type suffix")
    base = name[:match.start()]
    if (base, 0) in table:
        return table[(base, 0)]
    indexed = re.match(r"^(.*)\[(\d+)\]$", base)
    if indexed and (indexed.group(1), int(indexed.group(2))) in table:
        return table[(indexed.group(1), int(indexed.group(2)))]
    fail(f"register {name} is not in the register list")

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.names = []
        self.masters = []
        self.kinds = []
        self.paths = []
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.input_ports = {}
        self.output_ports = collections.defaultdict(list)
        self.physical = collections.Counter()

    def add(self, name, master, kind, path, pins):
        index = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.kinds.append(kind)
        self.paths.append(path)
        inputs, outputs = [], []
        for pin, direction, net in pins:
            if direction == "output":
                outputs.append((pin, net))
                if net in self.drivers:
                    fail(f"net {net} has two drivers ({name})")
                self.drivers[net] = (index, pin)
            else:
                inputs.append((pin, net))
                self.loads[net].append((index, pin))
        self.inputs.append(inputs)
        self.outputs.append(outputs)
        return index


def netlist_from_block(block, macros):
    netlist = Netlist()
    for term in block.getBTerms():
        net = term.getNet()
        if net is None or term.getSigType() in ("POWER", "GROUND"):
            continue
        if term.getIoType() == "INPUT":
            netlist.input_ports[term.getName()] = net.getId()
        else:
            netlist.output_ports[net.getId()].append(term.getName())
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        kind = cell_kind(master, macros)
        if kind == "physical":
            netlist.physical[master] += 1
            continue
        pins = []
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None:
                continue
            direction = "output" if mterm.getIoType() == "OUTPUT" else "input"
            pins.append((mterm.getName(), direction, net.getId()))
        netlist.add(inst.getName().replace("\\", ""), master, kind, None, pins)
    return netlist


def netlist_from_json(path, top, macros):
    """The reporting netlist with its hierarchy expanded; each cell keeps the
    instance path of its module."""
    design = json.load(open(need(path)))
    modules = design["modules"]
    counter = iter(range(1 << 62))
    parent = {}
    module_of_path = {}
    leaves = []

    # A module can drive two of its output bits from one net, which joins
    # the nets of the instance's parent, so nets are merged as found.
    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def expand(module_name, path, bitmap):
        module_of_path[path] = module_name
        module = modules[module_name]

        def net(bit):
            if not isinstance(bit, int):
                return None
            if bit not in bitmap:
                bitmap[bit] = next(counter)
            return bitmap[bit]

        for cell_name, cell in module["cells"].items():
            child = modules.get(cell["type"])
            name = f"{path}.{cell_name}" if path else cell_name
            if child is not None and not child["attributes"].get("blackbox"):
                child_map = {}
                for port, bits in cell["connections"].items():
                    for inner, outer in zip(child["ports"][port]["bits"], bits):
                        outer_net = net(outer)
                        if not isinstance(inner, int) or outer_net is None:
                            continue
                        if inner in child_map:
                            parent[find(outer_net)] = find(child_map[inner])
                        else:
                            child_map[inner] = outer_net
                expand(cell["type"], name, child_map)
                continue
            directions = cell.get("port_directions", {})
            pins = []
            for port, bits in cell["connections"].items():
                if port not in directions:
                    fail(f"cell {name} of type {cell['type']} has no direction for {port}")
                for bit in bits:
                    if net(bit) is not None:
                        pins.append((port, directions[port], net(bit)))
            leaves.append((name, cell, path, pins))

    top_map = {}
    expand(top, "", top_map)
    netlist = Netlist()
    netlist.register_tags = {}
    for name, cell, path, pins in leaves:
        kind = cell_kind(cell["type"], macros)
        index = netlist.add(name, cell["type"], kind, path,
                            [(port, direction, find(net)) for port, direction, net in pins])
        if kind == "flop":
            netlist.register_tags[index] = cell["attributes"].get("src")
    for port, value in modules[top]["ports"].items():
        for position, bit in enumerate(value["bits"]):
            if not isinstance(bit, int):
                continue
            net = find(top_map[bit]) if bit in top_map else -1
            if value["direction"] == "input":
                netlist.input_ports[port if len(value["bits"]) == 1 else f"{port}[{position}]"] = net
            else:
                netlist.output_ports[net].append(port)
    netlist.module_of_path = module_of_path
    return netlist

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------


def trace_clock(netlist, port="clk"):
    """Clock-tree cells, and the gate (or None) that clocks every register."""
    if port not in netlist.input_ports:
        fail(f"no clock port {port}")
    tree = set()
    gate_of = {}
    macro_clocks = 0
    stack = [(netlist.input_ports[port], None)]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads[net]:
            kind = netlist.kinds[cell]
            if kind == "flop" and pin == "CLK":
                gate_of[cell] = gate
            elif kind == "icg" and pin == "CLK":
                gate_of[cell] = gate
                for _, out in netlist.outputs[cell]:
                    stack.append((out, cell))
            elif kind == "macro":
                macro_clocks += 1
            elif kind == "comb" and BUFFER_MASTER.match(netlist.masters[cell]):
                tree.add(cell)
                for _, out in netlist.outputs[cell]:
                    stack.append((out, gate))
            else:
                fail(f"clock reaches {netlist.names[cell]}.{pin} ({netlist.masters[cell]})")
    for cell, kind in enumerate(netlist.kinds):
        if kind in ("flop", "icg") and cell not in gate_of:
            fail(f"{netlist.names[cell]} is not on the clock tree")
    return tree, gate_of, macro_clocks


def topological(netlist, members):
    """Members (combinational cells) in order from drivers to loads."""
    pending = {}
    for cell in members:
        count = 0
        for _, net in netlist.inputs[cell]:
            driver = netlist.drivers.get(net)
            if driver and driver[0] in members:
                count += 1
        pending[cell] = count
    order = [cell for cell, count in pending.items() if count == 0]
    position = 0
    while position < len(order):
        cell = order[position]
        position += 1
        for _, net in netlist.outputs[cell]:
            for load, _ in netlist.loads[net]:
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        order.append(load)
    if len(order) != len(members):
        fail(f"{len(members) - len(order)} cells sit on combinational loops")
    return order


class Classifier:
    """Unit of every cell of one netlist. Registers and cells of a module of
    their own are known; every other cell goes to the units of the registers
    its outputs reach (its fan-out cone), or, failing that, of the registers
    it is fed from."""

    def __init__(self, level, release, netlist, variables, widths, direct=True):
        self.level = level
        self.netlist = netlist
        self.variables = variables
        self.labels = [key for key, _ in unit_rows(level, release)] + list(OTHER_LABELS)
        self.bit = {label: 1 << index for index, label in enumerate(self.labels)}
        self.tree, self.gate_of, self.macro_clocks = trace_clock(netlist)

        self.unit = {}
        self.label = {}
        for cell, kind in enumerate(netlist.kinds):
            if kind == "flop":
                variable = variables[cell][0]
                unit = rule_unit(level, variable)
                if unit is None:
                    fail(f"no unit for register {netlist.names[cell]} ({variable})")
                self.unit[cell] = unit
                self.label[cell] = cone_label(level, unit, variable)
                if self.label[cell] not in self.labels:
                    fail(f"register {netlist.names[cell]} ({variable}) belongs to "
                         f"{self.label[cell]}, which release {release} lacks")

        gated = collections.defaultdict(collections.Counter)
        for cell, gate in self.gate_of.items():
            if gate is not None and netlist.kinds[cell] == "flop":
                gated[gate][self.unit[cell]] += 1
        self.gate_unit = {}
        for cell, kind in enumerate(netlist.kinds):
            if kind == "icg":
                if not gated[cell]:
                    fail(f"clock gate {netlist.names[cell]} clocks no register")
                self.gate_unit[cell] = gated[cell].most_common(1)[0][0]

        self.direct = {}
        if direct and netlist.paths[0] is not None:
            for cell, kind in enumerate(netlist.kinds):
                path = netlist.paths[cell]
                if kind == "comb" and path not in CONE_PATHS[level]:
                    unit = rule_unit(level, path + ".")
                    if unit is None:
                        fail(f"no unit for instance {path}")
                    self.direct[cell] = unit

        members = {cell for cell, kind in enumerate(netlist.kinds) if kind == "comb" and cell not in self.tree}
        self.order = topological(netlist, members)
        self.members = members
        self.propagate()
        self.support = self.operand_support(widths)
        self.assign()

    def endpoint(self, cell, pin):
        kind = self.netlist.kinds[cell]
        if kind == "flop":
            if pin == "D":
                return self.bit[self.label[cell]]
            if pin in ("SI", "SE"):
                return self.bit["scan"]
            fail(f"register pin {self.netlist.names[cell]}.{pin} in a data cone")
        if kind == "icg":
            return self.bit["scan"] if pin == "SE" else self.bit[self.gate_unit[cell]]
        if kind == "macro":
            return self.bit["macro"]
        return 0

    def propagate(self):
        netlist = self.netlist
        fanout = {}
        for cell in reversed(self.order):
            mask = 0
            for _, net in netlist.outputs[cell]:
                if net in netlist.output_ports:
                    mask |= self.bit["port"]
                for load, pin in netlist.loads[net]:
                    if load in self.members:
                        mask |= self.bit[self.direct[load]] if load in self.direct else fanout[load]
                    else:
                        mask |= self.endpoint(load, pin)
            fanout[cell] = mask
        fanin = {}
        inputs = set(netlist.input_ports.values())
        for cell in self.order:
            mask = 0
            for _, net in netlist.inputs[cell]:
                driver = netlist.drivers.get(net)
                if driver is None:
                    if net in inputs:
                        mask |= self.bit["port"]
                    continue
                source = driver[0]
                kind = netlist.kinds[source]
                if source in self.members:
                    mask |= self.bit[self.direct[source]] if source in self.direct else fanin[source]
                elif kind == "flop":
                    mask |= self.bit[self.label[source]]
                elif kind == "macro":
                    mask |= self.bit["macro"]
            fanin[cell] = mask
        self.fanout = fanout
        self.fanin = fanin

    def operand_support(self, widths):
        """For the sum split: which elements of the operand vectors feed
        each cell."""
        offsets = {}
        position = 0
        for operands in SUM_OPERANDS.values():
            for variable, elements in operands:
                if variable in offsets:
                    continue
                offsets[variable] = (position, elements)
                position += elements
        if not any(variable in offsets for variable, _ in self.variables.values()):
            return {}
        netlist = self.netlist
        source = {}
        for cell, (variable, bit) in self.variables.items():
            if variable in offsets:
                start, elements = offsets[variable]
                size = widths[variable] // elements
                source[cell] = 1 << (start + bit // size)
        support = {}
        for cell in self.order:
            mask = 0
            for _, net in netlist.inputs[cell]:
                driver = netlist.drivers.get(net)
                if driver is None:
                    continue
                if driver[0] in support:
                    mask |= support[driver[0]]
                else:
                    mask |= source.get(driver[0], 0)
            support[cell] = mask
        self.offsets = offsets
        return support

    def units_in(self, mask):
        return [label for label in self.labels if mask & self.bit[label] and label not in OTHER_LABELS]

    def assign(self):
        """share[cell]: {unit: fraction}, method[cell]: how it was found."""
        self.share = {}
        self.method = {}
        for cell in self.order:
            if cell in self.direct:
                self.share[cell] = {self.direct[cell]: 1.0}
                self.method[cell] = "module"
                continue
            fanout = self.units_in(self.fanout[cell])
            fanin = self.units_in(self.fanin[cell])
            if len(fanout) == 1:
                units, method = fanout, "fan-out"
            elif len(fanout) > 1:
                both = [unit for unit in fanout if unit in fanin]
                if len(both) == 1:
                    units, method = both, "fan-in"
                else:
                    units, method = (both or fanout), "split"
            elif self.fanout[cell] & self.bit["scan"]:
                units, method = ["scan_enable"], "scan"
            elif len(fanin) == 1:
                units, method = fanin, "fan-in"
            elif fanin:
                units, method = fanin, "split"
            else:
                units, method = ["wiring"], "none"
            if len(units) == 1 and units[0] in SUM_OPERANDS and self.is_sum(cell, units[0]):
                units = ["combiner_sums"]
            self.share[cell] = {unit: 1.0 / len(units) for unit in units}
            self.method[cell] = method

    def calibrate(self, table, coarse):
        """Replaces the cone rule's answer by the units that cells of the same
        fan-out and fan-in units hold in the reporting netlist. The combiner's
        stages have no module of their own and keep the cone rule."""
        for cell in self.order:
            if cell in self.direct:
                continue
            units = self.share[cell]
            if all(unit.startswith("combiner_") for unit in units):
                continue
            found = table.get((self.fanout[cell], self.fanin[cell]))
            method = "calibrated"
            if found is None:
                found = coarse.get(self.fanout[cell])
                method = "calibrated by fan-out"
            if found is None:
                continue
            weight = sum(found.values())
            self.share[cell] = {unit: area / weight for unit, area in found.items() if area > 0}
            self.method[cell] = method

    def is_sum(self, cell, tree):
        mask = self.support.get(cell, 0)
        counts = []
        for variable, _ in SUM_OPERANDS[tree]:
            start, elements = self.offsets[variable]
            counts.append(bin((mask >> start) & ((1 << elements) - 1)).count("1"))
        return max(counts) == 1

# ----------------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------------


def read_instances(path):
    power = {}
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {line.strip()}")
            power[fields[0]] = tuple(float(value) for value in fields[2:])
    return power


def read_activity(path):
    """Toggle rate (per second) and duty of every annotated pin."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach {objects setter}"):
                break
            else:
                fail(f"{path}:{number}: {line.strip()}")
    if "clk" not in activity:
        fail(f"{path}: no clock activity")
    return activity


def read_synth_cells(path):
    """Instance name and master of every cell of a Yosys netlist."""
    cells = {}
    pattern = re.compile(r"^  ([A-Za-z][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\($")
    with open(need(path)) as file:
        for line in file:
            if line.startswith("  ") and line.rstrip().endswith("(") and not line.startswith("   "):
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path}: cannot read {line.strip()}")
                cells[match.group(2).strip().lstrip("\\")] = match.group(1)
    return cells


def read_stat(path):
    """Cell count and chip area of a Yosys stat report (the last figures)."""
    cells = area = None
    with open(need(path)) as file:
        for line in file:
            match = re.match(r"^\s+(\d+)\s+\S+ cells$", line)
            if match:
                cells = int(match.group(1))
            match = re.match(r"^\s+Chip area for (?:top )?module '\\?\S+': ([\d.]+)$", line)
            if match:
                area = float(match.group(1))
    if cells is None or area is None:
        fail(f"{path}: no cell count or area")
    return cells, area


def report_figures(path):
    report = json.load(open(need(path)))
    return report["figures"]


def macro_power_additions(level):
    """Power the sign-off configuration adds to each macro (mW)."""
    path = os.path.join(REPOSITORY, "signoff", f"{level}.limits.toml")
    if not os.path.exists(path):
        return {}
    return tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {})

# ----------------------------------------------------------------------------
# Scan overhead power
# ----------------------------------------------------------------------------


def scan_power(level, signoff, out):
    """Power of every instance with each scan flop replaced by the plain
    flop it was swapped from, on sign-off's power setup. Runs in an
    OpenROAD process of its own."""
    from openroad import Design, Tech

    folder = os.path.join(signoff, level)
    script = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    libraries = re.search(r'set ::so::libs \[list (.*)\]\n', script)
    if not libraries:
        fail("power.tcl: no library list")
    libraries = re.findall(r'"([^"]+)"', libraries.group(1))
    tech = Tech()
    for library in libraries:
        tech.readLiberty(need(library))
    design = Design(tech)
    design.readDb(need(os.path.join(folder, "layout", "final.odb")))
    block = design.getBlock()
    db = block.getDb()
    plain = db.findMaster(PLAIN_FLOP)
    swapped = 0
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() != SCAN_FLOP:
            continue
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        location = inst.getLocation()
        orient = inst.getOrient()
        odb.dbInst.destroy(inst)
        new = odb.dbInst.create(block, plain, name)
        new.setOrient(orient)
        new.setLocation(*location)
        new.setPlacementStatus("PLACED")
        for pin, net in nets.items():
            if net is not None:
                new.findITerm(pin).connect(net)
        swapped += 1
    spef = need(os.path.join(folder, "parasitics", "TT.spef"))
    divider = subprocess.run(["grep", "-m1", "DIVIDER", spef], capture_output=True, text=True).stdout.split()[1]
    table = os.path.join(out, f"{level}_scan_power.tsv")
    design.evalTclString(f"""
namespace eval ::so {{}}
if {{[catch {{
sta::set_path_divider {{{divider}}}
read_spef {{{spef}}}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {{{os.path.join(folder, 'power', 'ports.sdc')}}}
source {{{os.path.join(folder, 'activity', 'activity.tcl')}}}
set table [open {{{table}}} w]
puts $table "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"
foreach inst [sta::network_leaf_instances] {{
    puts $table [join [list [string map {{\\\\ {{}}}} [get_full_name $inst]] [get_property $inst ref_name] {{*}}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
}}
close $table
}} message]}} {{
    puts "unit_breakdown: $message"
    exit 1
}}
""")
    print(f"unit_breakdown: {level}: {swapped} scan flops swapped, power in {table}")


def run_scan_power(level, signoff, out):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-python", "-exit",
               os.path.abspath(__file__), "--scan-power-level", level, "--signoff", signoff, "--out", out]
    log = os.path.join(out, f"{level}_scan_power.log")
    with open(log, "w") as file:
        if subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"scan power run of {level} failed, see {log}")

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


class Rows:
    def __init__(self, keys):
        self.keys = keys
        self.cells = collections.Counter()
        self.area = collections.Counter()
        self.power = collections.Counter()

    def add(self, key, cells, area, power=0.0):
        if key not in self.keys:
            fail(f"no row {key}")
        self.cells[key] += cells
        self.area[key] += area
        self.power[key] += power

    def total(self, field):
        return sum(getattr(self, field).values())


def area_of(db, master, cache={}):
    if master not in cache:
        found = db.findMaster(master)
        if found is None:
            fail(f"no LEF master {master}")
        dbu = db.getTech().getDbUnitsPerMicron()
        cache[master] = found.getWidth() * found.getHeight() / dbu / dbu
    return cache[master]


def rst_table(header, rows, align):
    """A simple reStructuredText table."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, cell in enumerate(row):
            cells.append(cell.rjust(widths[column]) if align[column] == "r" else cell.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    lines = [".. Generated by flow/unit_breakdown.py", "", rule, line(text[0]), rule] \
        + [line(row) for row in text[1:]] + [rule]
    return "\n".join(lines) + "\n"


def write_tsv(path, header, rows):
    with open(path, "w") as file:
        file.write("# Generated by flow/unit_breakdown.py\n")
        file.write("\t".join(header) + "\n")
        for row in rows:
            file.write("\t".join(str(cell) for cell in row) + "\n")


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------


def breakdown(level, release, build, signoff, report, out, activity_log):
    folder = os.path.join(report, level)
    macros = set(SRAM_MASTERS) | ({"siso_tile"} if level == "magnesite_siso" else set())
    own_rows = unit_rows(level, release)
    row_keys = [key for key, _ in own_rows] + [key for key, _ in MACRO_ROWS.get(level, [])] \
        + [key for key, _ in COMMON_ROWS] + ["fill"]
    titles = dict(own_rows + MACRO_ROWS.get(level, []) + COMMON_ROWS + [("fill", "Fill and tap cells")])
    summary = []

    def say(text):
        print(f"unit_breakdown: {level}: {text}")
        summary.append(text)

    db = odb.dbDatabase.create()
    odb.read_db(db, need(os.path.join(signoff, level, "layout", "final.odb")))
    block = db.getChip().getBlock()

    # Reporting synthesis
    flat_aliases, flat_widths = register_bits(os.path.join(folder, "register_bits.json"))
    unit_aliases, unit_widths = register_bits(os.path.join(folder, "register_bits_unit.json"))
    unit_netlist = netlist_from_json(os.path.join(folder, "unit_netlist.json"), level, macros)
    variables = {}
    widths = {}
    for cell, tag in unit_netlist.register_tags.items():
        path = unit_netlist.paths[cell]
        module = unit_netlist.module_of_path[path]
        local = unit_netlist.names[cell][len(path) + 1:] if path else unit_netlist.names[cell]
        if tag is None:
            fail(f"register {unit_netlist.names[cell]} has no variable")
        variable = tag.split("|")[0]
        full = f"{path}.{variable}" if path else variable
        # A register that rename left without a name of its own keeps bit 0,
        # which only matters to the sum split.
        bit = None
        if FLOP_SUFFIX.search(local):
            found, bit = resolve_register(unit_aliases[module], local)
            if found != variable:
                fail(f"register {unit_netlist.names[cell]} is tagged {variable} and named after {found}")
        if bit is None and any(full == operand for operands in SUM_OPERANDS.values() for operand, _ in operands):
            fail(f"register {unit_netlist.names[cell]} of {full} has no bit")
        variables[cell] = (full, bit or 0)
        if (module, variable) in unit_widths:
            widths[full] = unit_widths[(module, variable)]
    unit_classes = Classifier(level, release, unit_netlist, variables, widths)
    cone_classes = Classifier(level, release, unit_netlist, variables, widths, direct=False)

    synthesis = Rows(row_keys)
    for cell, kind in enumerate(unit_netlist.kinds):
        area = area_of(db, unit_netlist.masters[cell])
        if kind == "flop":
            synthesis.add(unit_classes.unit[cell], 1, area)
        elif kind == "icg":
            synthesis.add("clock_gates", 1, area)
        elif kind == "macro":
            synthesis.add(unit_netlist.masters[cell], 1, 0.0)
        else:
            for unit, fraction in unit_classes.share[cell].items():
                synthesis.add(unit, fraction, area * fraction)
    unit_cells, unit_area = read_stat(os.path.join(folder, "unit_stat.txt"))
    flat_cells, flat_area = read_stat(os.path.join(build, level, "synth_stat.txt"))
    if round(synthesis.total("cells")) != unit_cells:
        fail(f"reporting netlist holds {synthesis.total('cells'):.0f} cells, its report {unit_cells}")
    for key, title in own_rows:
        if synthesis.cells[key] == 0:
            fail(f"{title} holds no cells in the reporting netlist, which release {release} should have")

    # Cone rule on the reporting netlist against its modules
    known = [cell for cell in unit_classes.direct]
    right = sum(area_of(db, unit_netlist.masters[cell]) * cone_classes.share[cell].get(unit_classes.direct[cell], 0.0)
                for cell in known)
    known_area = sum(area_of(db, unit_netlist.masters[cell]) for cell in known)
    cone_units = collections.Counter()
    true_units = collections.Counter()
    for cell in known:
        area = area_of(db, unit_netlist.masters[cell])
        true_units[unit_classes.direct[cell]] += area
        for unit, fraction in cone_classes.share[cell].items():
            cone_units[unit] += area * fraction
    say(f"cone rule on the reporting netlist: {percent(right, known_area)} % of "
        f"{known_area:.1f} um2 of module logic in its own unit")

    # Calibration from the reporting netlist, by fan-out and fan-in units
    signatures = collections.defaultdict(collections.Counter)
    coarse = collections.defaultdict(collections.Counter)
    for cell in cone_classes.order:
        area = area_of(db, unit_netlist.masters[cell])
        for unit, fraction in unit_classes.share[cell].items():
            signatures[(cone_classes.fanout[cell], cone_classes.fanin[cell])][unit] += area * fraction
            coarse[cone_classes.fanout[cell]][unit] += area * fraction
    pure = sum(max(units.values()) for units in signatures.values())
    whole = sum(sum(units.values()) for units in signatures.values())
    say(f"{len(signatures)} cone signatures; {percent(pure, whole)} % of the logic area lies with the "
        f"main unit of its signature")

    # Routed netlist
    netlist = netlist_from_block(block, macros)
    variables = {}
    widths = {}
    table = flat_aliases[level]
    for cell, kind in enumerate(netlist.kinds):
        if kind == "flop":
            variable, bit = resolve_register(table, netlist.names[cell])
            variables[cell] = (variable, bit or 0)
            if (level, variable) in flat_widths:
                widths[variable] = flat_widths[(level, variable)]
    routed = Classifier(level, release, netlist, variables, widths)
    routed.calibrate(signatures, coarse)
    power = read_instances(os.path.join(signoff, level, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, level, "activity", "activity.tcl"))
    figures = report_figures(os.path.join(signoff, level, "report.json"))
    clock_hz = activity["clk"][0] / 2.0

    scan_table = os.path.join(out, f"{level}_scan_power.tsv")
    swapped = read_instances(scan_table) if os.path.exists(scan_table) else None

    def watts(name):
        if name not in power:
            fail(f"{name} is not in the power table")
        return power[name][3]

    rows = Rows(row_keys)
    scan_delta = 0.0
    plain_area = area_of(db, PLAIN_FLOP)
    scan_area = area_of(db, SCAN_FLOP)
    hold_cells = []
    methods = collections.Counter()
    for cell, kind in enumerate(netlist.kinds):
        name = netlist.names[cell]
        master = netlist.masters[cell]
        area = area_of(db, master)
        total = watts(name)
        if kind == "flop":
            if master != SCAN_FLOP:
                fail(f"register {name} is a {master}")
            if swapped is not None and name not in swapped:
                fail(f"{name} is not in {scan_table}")
            own = swapped[name][3] if swapped else total
            rows.add(routed.unit[cell], 1, plain_area, own)
            rows.add("scan", 0, scan_area - plain_area, total - own)
            scan_delta += total - own
        elif kind == "icg":
            rows.add("clock_gates", 1, area, total)
        elif kind == "macro":
            rows.add(master, 1, area, total)
        elif cell in routed.tree:
            rows.add("clock_tree", 1, area, total)
        elif re.match(r"^port_(in|out|buffer)_", name):
            rows.add("port_buffers", 1, area, total)
        elif re.match(r"^hold\d+$", name):
            rows.add("hold", 1, area, total)
            hold_cells.append(cell)
        else:
            for unit, fraction in routed.share[cell].items():
                rows.add(unit, fraction, area * fraction, total * fraction)
            methods[routed.method[cell]] += area
    physical_area = sum(area_of(db, master) * count for master, count in netlist.physical.items())
    rows.add("fill", sum(netlist.physical.values()), physical_area, 0.0)

    # Macro power as sign-off counts it
    added = macro_power_additions(level)
    tile_power = None
    if level == "magnesite_siso":
        tile_figures = report_figures(os.path.join(signoff, "siso_tile", "report.json"))
        tile_power = tile_figures["power_mw"] * 1e-3
        for master in SRAM_MASTERS:
            rows.power[master] += rows.cells[master] * added.get(master, 0.0) * 1e-3
        rows.power["siso_tile"] += rows.cells["siso_tile"] * tile_power
    listed = rows.total("power") * 1e3
    if abs(listed - figures["power_mw"]) > 0.01:
        fail(f"rows add up to {listed:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
    say(f"power {listed:.3f} mW, sign-off {figures['power_mw']:.3f} mW")
    if swapped:
        say(f"scan flop overhead {scan_delta * 1e3:.3f} mW from the swapped run")
    else:
        say("scan flop overhead power not computed (no swapped run)")
    logic_area = sum(methods.values())
    say("routed logic by method: " + ", ".join(
        f"{method} {percent(area, logic_area)} %" for method, area in methods.most_common()))

    # Flat synthesis on the same cone rule
    synth_cells = read_synth_cells(os.path.join(build, level, "synth.v"))
    index = {name: cell for cell, name in enumerate(netlist.names)}
    flat = Rows(row_keys)
    missing = collections.Counter()
    for name, master in synth_cells.items():
        area = area_of(db, master) if master not in macros else 0.0
        cell = index.get(name)
        if cell is None:
            missing[master] += 1
            flat.cells["_removed"] += 1
            flat.area["_removed"] += area
            continue
        kind = netlist.kinds[cell]
        if kind == "flop":
            flat.add(routed.unit[cell], 1, plain_area)
        elif kind == "icg":
            flat.add("clock_gates", 1, area)
        elif kind == "macro":
            flat.add(master, 1, 0.0)
        elif cell in routed.tree:
            flat.add("clock_tree", 1, area)
        else:
            for unit, fraction in routed.share[cell].items():
                flat.add(unit, fraction, area * fraction)
    flat_standard = sum(1 for master in synth_cells.values() if master not in macros)
    flat_standard_area = sum(area_of(db, master) for master in synth_cells.values() if master not in macros)
    unit_standard = sum(1 for kind in unit_netlist.kinds if kind != "macro")
    unit_standard_area = synthesis.total("area")
    if len(synth_cells) != flat_cells:
        fail(f"synth.v holds {len(synth_cells)} cells, its report {flat_cells}")
    if level == "siso_tile" and abs(flat_standard_area - flat_area) > 0.01:
        fail(f"synth.v cells cover {flat_standard_area:.2f} um2, its report {flat_area:.2f} um2")
    say(f"standard cells: flat synthesis {flat_standard} cells {flat_standard_area:.2f} um2; reporting "
        f"synthesis {unit_standard} cells {unit_standard_area:.2f} um2 "
        f"({percent(unit_standard - flat_standard, flat_standard)} % cells, "
        f"{percent(unit_standard_area - flat_standard_area, flat_standard_area)} % area)")
    say(f"{sum(missing.values())} flat-synthesis cells are gone from the routed netlist "
        f"({flat.area['_removed']:.2f} um2)")

    # Unit table
    header = ["row", "unit", "synth_cells", "synth_area_um2", "flat_synth_area_um2", "routed_cells",
              "routed_area_um2", "power_mw", "power_pct"]
    lines = []
    all_power = rows.total("power")
    macro_keys = {key for key, _ in MACRO_ROWS.get(level, [])}
    for key in row_keys:
        synth_area = "-" if key in macro_keys else f"{synthesis.area[key]:.2f}"
        lines.append([key, titles[key], f"{synthesis.cells[key]:.0f}", synth_area,
                      f"{flat.area[key]:.2f}", f"{rows.cells[key]:.0f}", f"{rows.area[key]:.2f}",
                      f"{rows.power[key] * 1e3:.4f}", percent(rows.power[key], all_power)])
    lines.append(["total", "Total", f"{synthesis.total('cells'):.0f}", f"{synthesis.total('area'):.2f}",
                  f"{flat.total('area') - flat.area['_removed']:.2f}", f"{rows.total('cells'):.0f}",
                  f"{rows.total('area'):.2f}", f"{all_power * 1e3:.4f}", "100.0"])
    write_tsv(os.path.join(out, f"{level}_units.tsv"), header, lines)
    rst_rows = [[line[1], line[2], line[3], line[5], line[6], line[7], line[8]] for line in lines]
    with open(os.path.join(out, f"{level}_units.rst"), "w") as file:
        file.write(rst_table(["Unit", "Cells", "Area (um2)", "Routed cells", "Routed area (um2)",
                              "Power (mW)", "Power (%)"], rst_rows, "lrrrrrr"))

    # Reconciliation of the two syntheses by unit
    recon = []
    for key in row_keys:
        if key not in macro_keys and (synthesis.cells[key] or flat.cells[key]):
            recon.append([titles[key], f"{flat.area[key]:.1f}", f"{synthesis.area[key]:.1f}",
                          f"{synthesis.area[key] - flat.area[key]:+.1f}",
                          f"{100.0 * (synthesis.area[key] - flat.area[key]) / flat.area[key]:+.1f}"
                          if flat.area[key] > 1.0 else "-",
                          f"{true_units[key]:.1f}" if key in true_units else "-",
                          f"{cone_units[key]:.1f}" if key in true_units else "-"])
    with open(os.path.join(out, f"{level}_reconcile.rst"), "w") as file:
        file.write(rst_table(["Unit", "Flat (um2)", "Kept (um2)", "Difference (um2)", "Difference (%)",
                              "Module logic (um2)", "By cones (um2)"], recon, "lrrrrrr"))

    # Clock gates
    gate_rows = []
    flop_cells = [cell for cell, kind in enumerate(netlist.kinds) if kind == "flop"]
    gated = [cell for cell in flop_cells if routed.gate_of[cell] is not None]
    say(f"{len(gated)} of {len(flop_cells)} registers behind a clock gate ({percent(len(gated), len(flop_cells))} %)")
    groups = collections.defaultdict(list)
    for cell in gated:
        gate = netlist.names[routed.gate_of[cell]]
        group = re.sub(r"\[\d+\]", "[*]", gate.rsplit(".u_cell", 1)[0])
        groups[group].append(cell)
    expected = GATE_GROUPS[(release, level)]
    if set(groups) != expected:
        fail(f"clock gate groups of release {release}: unexpected {sorted(set(groups) - expected)}, "
             f"missing {sorted(expected - set(groups))}")
    # The bench is bound into the tile only
    simulated = read_simulation(activity_log) if activity_log and level == "siso_tile" else {}
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        gates = sorted({routed.gate_of[cell] for cell in members})
        duty = []
        pulses = []
        for gate in gates:
            name = netlist.names[gate]
            if f"{name}.ENA" not in activity or f"{name}.GCLK" not in activity:
                fail(f"no activity for clock gate {name}")
            duty.append(activity[f"{name}.ENA"][1])
            pulses.append(activity[f"{name}.GCLK"][0] / 2.0 / clock_hz)
        power_group = sum(watts(netlist.names[cell]) for cell in members)
        found = simulated.get(group)
        gate_rows.append([group, titles[routed.gate_unit[gates[0]]], len(gates), len(members),
                          f"{100.0 * sum(duty) / len(duty):.2f}", f"{100.0 * sum(pulses) / len(pulses):.2f}",
                          f"{power_group * 1e3:.3f}", found["enable"] if found else "-",
                          found["changed"] if found else "-"])
    header = ["Gate group", "Unit", "Gates", "Registers", "Enable high (%)", "Clock pulses (%)",
              "Register power (mW)", "Bench enable high (%)", "Bench word changes (%)"]
    align = "llrrrrrrr"
    if not any(row[7] != "-" for row in gate_rows):
        header, align = header[:7], align[:7]
        gate_rows = [row[:7] for row in gate_rows]
    with open(os.path.join(out, f"{level}_gates.rst"), "w") as file:
        file.write(rst_table(header, gate_rows, align))

    # Ungated register groups
    ungated = collections.defaultdict(list)
    for cell in flop_cells:
        if routed.gate_of[cell] is None:
            variable = re.sub(r"^g_lane\[\d+\]\.", "g_lane[*].", variables[cell][0])
            ungated[variable].append(cell)
    for name in simulated:
        if name not in ungated and name not in groups:
            fail(f"the bench measures {name}, which is neither an ungated register group nor a gate "
                 f"group of release {release}")
    change_rows = []
    for variable, members in sorted(ungated.items(), key=lambda item: -len(item[1]))[:16]:
        rates = []
        for cell in members:
            pin = f"{netlist.names[cell]}.QN"
            if pin not in activity:
                fail(f"no activity for {pin}")
            rates.append(activity[pin][0] / clock_hz)
        group_power = sum(watts(netlist.names[cell]) for cell in members)
        found = simulated.get(variable)
        change_rows.append([variable, len(members), f"{group_power * 1e3:.3f}",
                            f"{100.0 * sum(rates) / len(rates):.1f}", f"{100.0 * max(rates):.1f}",
                            found["changed"] if found else "-", found["enable"] if found else "-",
                            found["name"] if found else "-", found["outside"] if found else "-"])
    header = ["Register group", "Bits", "Power (mW)", "Bit changes (%)", "Busiest bit (%)",
              "Word changes (%)", "Enable high (%)", "Enable", "Changes with enable low"]
    align = "lrrrrrrll"
    if not any(row[5] != "-" for row in change_rows):
        header, align = header[:5], align[:5]
        change_rows = [row[:5] for row in change_rows]
    with open(os.path.join(out, f"{level}_ungated.rst"), "w") as file:
        file.write(rst_table(header, change_rows, align))

    # Hold cells
    hold_rows = hold_table(level, netlist, routed, hold_cells, titles, db, watts)
    with open(os.path.join(out, f"{level}_hold.rst"), "w") as file:
        file.write(rst_table(["Kind", "Unit", "Cells", "Area (um2)", "Power (mW)"], hold_rows, "llrrr"))

    with open(os.path.join(out, f"{level}_summary.txt"), "w") as file:
        file.write("# Generated by flow/unit_breakdown.py\n")
        file.write("\n".join(summary) + "\n")


def compare(level, before_folder, before_release, out, release):
    """Unit tables of two releases side by side."""

    def read(folder):
        path = need(os.path.join(folder, f"{level}_units.tsv"))
        with open(path) as file:
            lines = [line.rstrip("\n").split("\t") for line in file if not line.startswith("#")]
        header = lines[0]
        return {fields[0]: dict(zip(header, fields)) for fields in lines[1:]}

    before = read(before_folder)
    after = read(out)
    keys = list(before)
    for key in after:
        if key not in keys:
            keys.insert(len(keys) - 1, key)

    def value(table, key, field):
        found = table.get(key)
        if found is None or found[field] == "-":
            return None
        return float(found[field])

    def shown(number, form):
        return "-" if number is None else format(number, form)

    def change(old, new, form):
        return "-" if old is None or new is None else format(new - old, "+" + form)

    def relative(old, new):
        return "-" if old is None or new is None or old == 0 else f"{100.0 * (new - old) / old:+.1f}"

    synthesis_rows = []
    layout_rows = []
    for key in keys:
        title = (after.get(key) or before.get(key))["unit"]
        cells = [value(table, key, "synth_cells") for table in (before, after)]
        area = [value(table, key, "synth_area_um2") for table in (before, after)]
        if any(cells):
            synthesis_rows.append([title, shown(cells[0], ".0f"), shown(cells[1], ".0f"), change(*cells, ".0f"),
                                   shown(area[0], ".2f"), shown(area[1], ".2f"), change(*area, ".2f"),
                                   relative(*area)])
        routed = [value(table, key, "routed_area_um2") for table in (before, after)]
        power = [value(table, key, "power_mw") for table in (before, after)]
        layout_rows.append([title, shown(routed[0], ".2f"), shown(routed[1], ".2f"), change(*routed, ".2f"),
                            shown(power[0], ".4f"), shown(power[1], ".4f"), change(*power, ".4f"),
                            relative(*power)])
    with open(os.path.join(out, f"{level}_against_synthesis.rst"), "w") as file:
        file.write(rst_table(["Unit", f"Cells {before_release}", f"Cells {release}", "Change",
                              f"Area {before_release} (um2)", f"Area {release} (um2)", "Change (um2)",
                              "Change (%)"], synthesis_rows, "lrrrrrrr"))
    with open(os.path.join(out, f"{level}_against_layout.rst"), "w") as file:
        file.write(rst_table(["Unit", f"Routed area {before_release} (um2)", f"Routed area {release} (um2)",
                              "Change (um2)", f"Power {before_release} (mW)", f"Power {release} (mW)",
                              "Change (mW)", "Change (%)"], layout_rows, "lrrrrrrr"))


def read_simulation(path):
    """Word changes and enables of register groups from flow/unit_activity.sv."""
    groups = collections.defaultdict(lambda: collections.Counter())
    names = {}
    firsts = {}
    with open(need(path)) as file:
        for line in file:
            if not line.startswith("UNIT_ACTIVITY"):
                continue
            fields = line.split()
            if len(fields) != 9:
                fail(f"{path}: {line.strip()}")
            _, scope, variable, enable, cycles, changed, enabled, outside, first = fields
            if ".g_lane[0].u_tile.u_unit_activity." not in scope:
                continue
            groups[variable].update(cycles=int(cycles), changed=int(changed), enabled=int(enabled),
                                    outside=int(outside))
            firsts[variable] = int(first)
            names[variable] = enable
    table = {}
    for variable, counts in groups.items():
        table[variable] = {
            "changed": f"{100.0 * counts['changed'] / counts['cycles']:.1f}",
            "enable": f"{100.0 * counts['enabled'] / counts['cycles']:.1f}",
            "outside": f"{counts['outside']} (first in cycle {firsts[variable]})" if counts["outside"] else "0",
            "name": names[variable],
        }
    return table


def hold_table(level, netlist, routed, hold_cells, titles, db, watts):
    """Hold cells by where their path starts and ends, and by unit."""
    port_of = {net: name for name, net in netlist.input_ports.items()}

    def upstream(cell):
        seen = set()
        while True:
            net = netlist.inputs[cell][0][1]
            driver = netlist.drivers.get(net)
            if driver is None:
                return "port", port_of.get(net)
            source = driver[0]
            if source in seen:
                return "loop", None
            seen.add(source)
            name = netlist.names[source]
            if re.match(r"^port_(in|buffer)_", name):
                return "port", name
            if netlist.kinds[source] == "comb" and BUFFER_MASTER.match(netlist.masters[source]) \
                    and len(netlist.inputs[source]) == 1:
                cell = source
                continue
            return netlist.kinds[source], netlist.masters[source]

    def downstream(cell):
        ends = set()
        stack = [cell]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, net in netlist.outputs[current]:
                if net in netlist.output_ports:
                    ends.add("port")
                for load, pin in netlist.loads[net]:
                    kind = netlist.kinds[load]
                    if kind == "comb" and BUFFER_MASTER.match(netlist.masters[load]) \
                            and len(netlist.inputs[load]) == 1:
                        if re.match(r"^port_out_", netlist.names[load]):
                            ends.add("port")
                        else:
                            stack.append(load)
                    elif kind == "macro":
                        ends.add(netlist.masters[load])
                    elif kind == "flop" and pin == "SI":
                        ends.add("scan")
                    else:
                        ends.add("logic")
        return ends

    rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for cell in hold_cells:
        start, where = upstream(cell)
        ends = downstream(cell)
        scan_port = start == "port" and where and re.match(r"^(port_in_)?scan_(tile_)?in", where)
        if ends == {"scan"} or scan_port:
            kind = "Scan path"
        elif start == "port" and where and re.search(r"fmem\d_rdata", where):
            kind = "Port input from SRAM read data"
        elif start == "port":
            kind = "Port input"
        elif start == "macro":
            kind = "SRAM output" if where in SRAM_MASTERS else "Tile output"
        elif any(end in SRAM_MASTERS for end in ends):
            kind = "SRAM input"
        elif "siso_tile" in ends:
            kind = "Tile input"
        elif "port" in ends:
            kind = "Port output"
        else:
            kind = "Internal"
        shares = {"scan_enable": 1.0} if kind == "Scan path" else routed.share[cell]
        for unit, fraction in shares.items():
            entry = rows[(kind, "Scan chains" if unit == "scan_enable" else titles[unit])]
            entry[0] += fraction
            entry[1] += area_of(db, netlist.masters[cell]) * fraction
            entry[2] += watts(netlist.names[cell]) * fraction
    table = []
    for (kind, unit), (cells, area, power) in sorted(rows.items(), key=lambda item: (item[0][0], -item[1][0])):
        count = f"{cells:.0f}" if abs(cells - round(cells)) < 0.05 else f"{cells:.1f}"
        table.append([kind, unit, count, f"{area:.2f}", f"{power * 1e3:.4f}"])
    table.append(["Total", "", f"{sum(entry[0] for entry in rows.values()):.0f}",
                  f"{sum(entry[1] for entry in rows.values()):.2f}",
                  f"{sum(entry[2] for entry in rows.values()) * 1e3:.4f}"])
    return table

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(prog="unit_breakdown.py")
    parser.add_argument("build", nargs="?", help="build folder with siso_tile/ and magnesite_siso/")
    parser.add_argument("signoff_folder", nargs="?", help="sign-off folder of that build")
    parser.add_argument("report", nargs="?", help="folder of flow/unit_breakdown.tcl's runs")
    parser.add_argument("tables", nargs="?", help="folder for the tables")
    parser.add_argument("--scan-power", action="store_true", help="run the swapped-flop power first")
    parser.add_argument("--activity", help="log of the bench with flow/unit_activity.sv")
    parser.add_argument("--release", choices=RELEASES, default="1.0.1", help="release of the build")
    parser.add_argument("--level", choices=LEVELS, action="append", help="one level only (repeatable)")
    parser.add_argument("--against", help="tables folder of the earlier release, for the comparison")
    parser.add_argument("--against-release", choices=RELEASES, default="1.0.1")
    parser.add_argument("--scan-power-level", help=argparse.SUPPRESS)
    parser.add_argument("--signoff", help=argparse.SUPPRESS)
    parser.add_argument("--out", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.scan_power_level:
        scan_power(arguments.scan_power_level, arguments.signoff, arguments.out)
        return
    if not all((arguments.build, arguments.signoff_folder, arguments.report, arguments.tables)):
        parser.error("BUILD SIGNOFF REPORT TABLES are required")
    for folder in (arguments.build, arguments.signoff_folder, arguments.report):
        need(folder)
    os.makedirs(arguments.tables, exist_ok=True)
    for level in arguments.level or LEVELS:
        if arguments.scan_power:
            run_scan_power(level, arguments.signoff_folder, arguments.tables)
        breakdown(level, arguments.release, arguments.build, arguments.signoff_folder, arguments.report,
                  arguments.tables, arguments.activity)
        if arguments.against:
            compare(level, arguments.against, arguments.against_release, arguments.tables, arguments.release)


main()
