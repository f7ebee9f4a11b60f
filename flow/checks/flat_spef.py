# ============================================================================
# flat_spef.py    block SPEF with every tile's nets stitched in
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top-spef", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--tile-cell", default="siso_tile")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Node numbers of the second and later nets of a stitched net are moved up
# by STRIDE each, and the tile pins become nodes from JUNCTION on, so no two
# pieces share a node number.
STRIDE = 10_000_000
JUNCTION = 1_000_000_000
FORMAT = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def stop(message):
    sys.exit(f"flat_spef: {message}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Up to date
# ----------------------------------------------------------------------------

output = Path(arguments.output)
digest = hashlib.sha1(Path(__file__).read_bytes())
for path in (arguments.top_spef, arguments.tile_spef, arguments.top_netlist, arguments.tile_netlist):
    digest.update(Path(path).read_bytes())
digest.update(arguments.tile_cell.encode())
stamp = output.with_name(output.name + ".digest")
if output.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
    print(f"flat_spef: {output} is up to date")
    sys.exit(0)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Spef:

    def __init__(self, path):
        text = Path(path).read_text()
        start = text.find("\n*D_NET ")
        if start < 0:
            stop(f"{path} holds no net")
        if "\n*R_NET " in text:
            stop(f"{path} holds reduced nets, which cannot be stitched")
        self.header, self.names, self.ports = [], {}, []
        section = "header"
        for line in text[:start].splitlines():
            if not line.strip() or line.startswith("//"):
                continue
            if line.split()[0] in ("*NAME_MAP", "*PORTS"):
                section = line.split()[0]
            elif section == "header":
                self.header.append(line)
            elif section == "*NAME_MAP":
                index, name = line.split()
                self.names[int(index[1:])] = name
            elif section == "*PORTS" and not line.startswith("*"):
                self.ports.append(line)
            else:
                stop(f"{path} has a section this script does not know: {line[:40]}")
        self.blocks = re.split(r"\n(?=\*D_NET )", text[start + 1:])
        self.format = {line.split()[0]: line for line in self.header if line.split()[0] in FORMAT}

    @staticmethod
    def index(block):
        return int(block.split(None, 2)[1][1:])


def parse(block):
    """The connections, capacitors and resistors of one net, split in words."""
    words = block.split(None, 3)
    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in block.splitlines()[1:]:
        if line in sections:
            section = sections[line]
        elif line == "*END":
            break
        elif line.strip():
            section.append(line.split())
    return float(words[2]), sections["*CONN"], sections["*CAP"], sections["*RES"]


top = Spef(arguments.top_spef)
tile = Spef(arguments.tile_spef)
for key in FORMAT:
    if top.format.get(key) != tile.format.get(key):
        stop(f"the SPEFs differ in {key}: {top.format.get(key)} against {tile.format.get(key)}")

# ----------------------------------------------------------------------------
# Tile instances and their top nets
# ----------------------------------------------------------------------------

# OpenSTA files a tile port net's parasitics under the top net on the port,
# even where that net has no wire (the last lane's outputs), so the pins'
# top nets come from the top netlist and not from the top SPEF alone.
declaration = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
word = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d*'[bBdDhH][0-9a-fA-FxXzZ_]+|[{},]")


def ranges(text):
    found = {}
    for match in declaration.finditer(text):
        for name in match[3].split(","):
            name = name.strip().lstrip("\\")
            if match[1] is not None:
                found[name] = (int(match[1]), int(match[2]))
    return found


def bits(first, last):
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def expand(expression, widths):
    """Top net names of a connection, most significant bit first; None for a constant."""
    nets = []
    for token in word.findall(expression):
        if token in "{},":
            continue
        if token.startswith("\\"):
            nets.append(escape(token[1:]))
        elif "'" in token:
            size = token.split("'")[0]
            nets.extend([None] * int(size or 1))
        elif match := re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", token):
            nets.extend(f"{escape(match[1])}[{bit}]" for bit in bits(int(match[2]), int(match[3])))
        elif match := re.fullmatch(r"(\S+)\[(\d+)\]", token):
            nets.append(f"{escape(match[1])}[{match[2]}]")
        elif token in widths:
            nets.extend(f"{escape(token)}[{bit}]" for bit in bits(*widths[token]))
        else:
            nets.append(escape(token))
    return nets


netlist = Path(arguments.top_netlist).read_text()
top_widths = ranges(netlist)
tile_widths = ranges(Path(arguments.tile_netlist).read_text())
statements = re.findall(rf"^\s*{re.escape(arguments.tile_cell)}\s+(\\\S+|\S+)\s*\((.*?)\);", netlist, re.M | re.S)
if not statements:
    stop(f"no {arguments.tile_cell} instance in {arguments.top_netlist}")

by_name = {plain(name): index for index, name in top.names.items()}
instances, prefixes, tiles, connections = [], [], {}, {}
for number, (name, text) in enumerate(statements):
    name = name.lstrip("\\")
    if name not in by_name:
        stop(f"tile {name} is not in the top SPEF")
    instances.append(name)
    prefixes.append(top.names[by_name[name]] + "/")
    tiles[by_name[name]] = number
    for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text):
        nets = expand(expression, top_widths)
        if port in tile_widths:
            pins = [f"{port}[{bit}]" for bit in bits(*tile_widths[port])]
        else:
            pins = [port]
        if nets and len(nets) != len(pins):
            stop(f"{name}/{port} has {len(pins)} bits but {len(nets)} nets")
        for pin, net in zip(pins, nets):
            if net is None:
                continue
            if plain(net) not in by_name:
                added = max(top.names) + 1
                top.names[added] = net
                by_name[plain(net)] = added
            connections[(number, pin)] = by_name[plain(net)]

# The tile's names follow the top's, one block of numbers per instance.
top_last = max(top.names)
tile_last = max(tile.names)
offsets = [top_last + number * tile_last for number in range(len(instances))]

# ----------------------------------------------------------------------------
# Stitched nets
# ----------------------------------------------------------------------------

# Every top net that reaches a tile pin, every tile net on a tile port and
# the pins themselves are joined by a union-find, so a net that passes
# through a tile (a feedthrough) is joined as well.
parent = {}


def find(key):
    parent.setdefault(key, key)
    while parent[key] != key:
        parent[key] = parent[parent[key]]
        key = parent[key]
    return key


def join(first, second):
    parent[find(first)] = find(second)


tile_ports = {}
for block in tile.blocks:
    conn = parse(block)[1]
    ports = [plain(words[1]) for words in conn if words[0] == "*P"]
    if ports:
        tile_ports[Spef.index(block)] = block
        for number in range(len(instances)):
            for port in ports:
                join(("tile", number, Spef.index(block)), ("pin", number, port))

for (number, pin), index in connections.items():
    join(("top", index), ("pin", number, pin))

top_boundary = {}
top_inner = []
for block in top.blocks:
    conn = parse(block)[1] if "*D " + arguments.tile_cell in block else []
    pins = []
    for words in conn:
        index, _, pin = words[1].partition(":")
        if words[0] == "*I" and index.startswith("*") and int(index[1:]) in tiles:
            pins.append((tiles[int(index[1:])], plain(pin)))
    if pins:
        top_boundary[Spef.index(block)] = block
        for number, pin in pins:
            if connections.get((number, pin)) != Spef.index(block):
                stop(f"the top SPEF and netlist differ on the net of {instances[number]}/{pin}")
    else:
        top_inner.append(block)

groups = {}
for key in list(parent):
    groups.setdefault(find(key), []).append(key)

# The net that names a stitched net must be the one OpenSTA files its
# parasitics under, the highest in the hierarchy and first by name.
member, junction, names = {}, {}, {}
for root, keys in groups.items():
    nets = sorted((key for key in keys if key[0] == "top"), key=lambda key: plain(top.names[key[1]]))
    nets += sorted(key for key in keys if key[0] == "tile")
    pins = sorted(key for key in keys if key[0] == "pin")
    if len(nets) * STRIDE > JUNCTION:
        stop(f"a stitched net holds {len(nets)} nets, more than the node numbering allows")
    first = nets[0]
    names[root] = f"*{first[1]}" if first[0] == "top" else f"*{offsets[first[1]] + first[2]}"
    for order, key in enumerate(nets):
        member[key] = (root, order * STRIDE)
    for order, key in enumerate(pins):
        junction[key[1:]] = (root, JUNCTION + order)


def node_number(base, text):
    if not text.isdigit() or int(text) >= STRIDE:
        stop(f"node number {text} cannot be moved")
    return base + int(text)


def pin_node(number, port):
    if (number, port) not in junction:
        stop(f"{instances[number]}/{port} is in no stitched net")
    root, node = junction[(number, port)]
    return f"{names[root]}:{node}"


def top_node(word):
    if not word.startswith("*"):
        return word
    index, _, rest = word[1:].partition(":")
    index = int(index)
    if index in tiles:
        return pin_node(tiles[index], plain(rest))
    if ("top", index) in member and rest:
        root, base = member[("top", index)]
        return f"{names[root]}:{node_number(base, rest)}"
    return word


def tile_node(number, word):
    if not word.startswith("*"):
        return pin_node(number, plain(word))
    index, colon, rest = word[1:].partition(":")
    index = int(index)
    if ("tile", number, index) in member and rest:
        root, base = member[("tile", number, index)]
        return f"{names[root]}:{node_number(base, rest)}"
    return f"*{offsets[number] + index}{colon}{rest}"


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

temporary = output.with_name(output.name + ".part")
stream = open(temporary, "w")
for line in top.header:
    if line.startswith("*PROGRAM"):
        line = '*PROGRAM "flat_spef.py"'
    stream.write(line + "\n")

stream.write("\n*NAME_MAP\n")
for index, name in top.names.items():
    stream.write(f"*{index} {name}\n")
for number, prefix in enumerate(prefixes):
    for index, name in tile.names.items():
        stream.write(f"*{offsets[number] + index} {prefix}{name}\n")

stream.write("\n*PORTS\n")
for line in top.ports:
    stream.write(line + "\n")
stream.write("\n")

# Top nets inside the top, with coupling to stitched nets renamed
top_word = re.compile(r"\*(\d+):(\S+)")


def top_replace(match):
    index = int(match[1])
    return top_node(match[0]) if index in tiles or ("top", index) in member else match[0]


stream.write(top_word.sub(top_replace, "".join(block if block.endswith("\n") else block + "\n"
                                             for block in top_inner)))

# Stitched nets, pins joined at their junction
pieces = {}
for index, block in top_boundary.items():
    pieces.setdefault(member[("top", index)][0], []).append((None, block))
for index, block in tile_ports.items():
    for number in range(len(instances)):
        pieces.setdefault(member[("tile", number, index)][0], []).append((number, block))

stitched = 0
for root, parts in pieces.items():
    total, conn, grounded, coupled, resistors = 0.0, [], {}, [], []
    for number, block in parts:
        cap, connections, capacitors, resistances = parse(block)
        total += cap
        node = top_node if number is None else (lambda word, number=number: tile_node(number, word))
        for words in connections:
            if words[0] == "*P" and number is not None:
                continue
            if words[0] == "*I" and number is None and int(words[1][1:].partition(":")[0]) in tiles:
                continue
            conn.append(" ".join([words[0], node(words[1])] + words[2:]))
        for words in capacitors:
            if len(words) == 3:
                key = node(words[1])
                grounded[key] = grounded.get(key, 0.0) + float(words[2])
            else:
                coupled.append((node(words[1]), node(words[2]), words[3]))
        for words in resistances:
            resistors.append((node(words[1]), node(words[2]), words[3]))
    stitched += len(parts) > 1
    stream.write(f"*D_NET {names[root]} {total:.6g}\n*CONN\n")
    stream.writelines(line + "\n" for line in conn)
    stream.write("*CAP\n")
    lines = [f"{key} {value:.6g}" for key, value in grounded.items()] + [" ".join(words) for words in coupled]
    stream.writelines(f"{order} {line}\n" for order, line in enumerate(lines, 1))
    stream.write("*RES\n")
    stream.writelines(f"{order} {' '.join(words)}\n" for order, words in enumerate(resistors, 1))
    stream.write("*END\n\n")

# Tile nets inside each tile, under the instance's numbers
tile_inner = "".join(block if block.endswith("\n") else block + "\n"
                     for index, block in ((Spef.index(block), block) for block in tile.blocks)
                     if index not in tile_ports)
tile_word = re.compile(r"\*(\d+)(:\S+)?")
tile_ports_second = re.compile(r"^(\d+ \S+ )([^*\s]\S*)( \S+)[ \t]*$", re.M)
tile_ports_first = re.compile(r"^(\d+ )([^*\s]\S*)( \S+ \S+)[ \t]*$", re.M)
for number in range(len(instances)):
    def tile_replace(match, number=number):
        index = int(match[1])
        if ("tile", number, index) in member and match[2]:
            return tile_node(number, match[0])
        return f"*{offsets[number] + index}{match[2] or ''}"
    text = tile_word.sub(tile_replace, tile_inner)
    for pattern in (tile_ports_second, tile_ports_first):
        text = pattern.sub(lambda match, number=number: match[1] + pin_node(number, plain(match[2])) + match[3], text)
    stream.write(text)

stream.close()
temporary.replace(output)
stamp.write_text(digest.hexdigest() + "\n")
feedthroughs = sum(1 for keys in groups.values() if sum(key[0] == "top" for key in keys) > 1)
print(f"flat_spef: {output}: {len(instances)} tiles, {len(top.blocks)} top nets, "
      f"{len(tile.blocks)} nets a tile, {len(pieces)} stitched nets ({stitched} with several pieces, "
      f"{feedthroughs} through a tile)")
