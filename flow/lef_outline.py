# ============================================================================
# lef_outline.py    compare two abstracts' outline and pins
# ============================================================================

import hashlib
import re
import sys


# Outline and every pin shape of each macro, obstructions left out
def outline_and_pins(path):
    macros = {}
    macro = pin = None
    in_obstruction = False
    layer = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {"size": None, "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macros[macro]["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            macros[macro]["pins"][pin] = []
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "DIRECTION", "USE") and pin is not None and not in_obstruction:
            macros[macro]["pins"][pin].append((layer, " ".join(words).rstrip(" ;")))
    return macros


if len(sys.argv) != 3:
    sys.exit("usage: lef_outline.py FIRST.lef SECOND.lef")

first, second = (outline_and_pins(path) for path in sys.argv[1:])
status = 0
for name in sorted(set(first) | set(second)):
    if name not in first or name not in second:
        print(f"FAIL  {name}: in one abstract only")
        status = 1
        continue
    a, b = first[name], second[name]
    shapes = [sum(len(shapes) for shapes in macro["pins"].values()) for macro in (a, b)]
    digest = [hashlib.sha256(repr(sorted(macro["pins"].items())).encode()).hexdigest()[:16] for macro in (a, b)]
    same = a["size"] == b["size"] and a["pins"] == b["pins"]
    if not a["pins"] or a["size"] is None:
        same = False
    print(f"{'PASS' if same else 'FAIL'}  {name}: size {a['size'][0] if a['size'] else '?'} x {a['size'][1] if a['size'] else '?'}"
          f" and {b['size'][0] if b['size'] else '?'} x {b['size'][1] if b['size'] else '?'} um,"
          f" {len(a['pins'])} and {len(b['pins'])} pins, {shapes[0]} and {shapes[1]} pin lines, digests {digest[0]} {digest[1]}")
    if not same:
        status = 1
sys.exit(status)
