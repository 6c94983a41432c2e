#!/usr/bin/env python3
"""Compare the outline, pins and obstructions of two abstract views of one block: the released one and a later one."""
import re
import sys

# With --order the new view may have another outline and other pin places, as a derivative's does, and each pin must
# stand on the same edge as in the released view and in the same order along it.
order_only = "--order" in sys.argv[1:]
arguments = [argument for argument in sys.argv[1:] if argument != "--order"]
if len(arguments) != 2:
    sys.exit("usage: compare_lef.py [--order] RELEASED_LEF NEW_LEF")


def read_view(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"FAIL {path} has no SIZE")
    outline = (size.group(1), size.group(2), origin.groups() if origin else ("0", "0"))

    # PINS
    # Each pin by name: direction, use, and every shape by layer, in order.
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith(("RECT", "POLYGON")):
                shapes.append((layer, " ".join(line.rstrip(" ;").split())))
        if not shapes:
            sys.exit(f"FAIL {path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", tuple(shapes))
    if len(pins) != len(re.findall(r"^\s*PIN \S+$", text, re.M)):
        sys.exit(f"FAIL {path}: a PIN block could not be read")

    # OBSTRUCTIONS
    # Every shape of the OBS block by layer, in order.
    blocks = re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if len(blocks) != 1:
        sys.exit(f"FAIL {path} holds {len(blocks)} obstruction blocks, not one")
    obstructions = []
    layer = None
    for line in blocks[0].splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith(("RECT", "POLYGON")):
            obstructions.append((layer, " ".join(line.rstrip(" ;").split())))
        elif line:
            sys.exit(f"FAIL {path}: obstruction line '{line}' could not be read")
    if not obstructions:
        sys.exit(f"FAIL {path}: the obstruction block has no shape")
    return macros[0], outline, pins, tuple(obstructions)




def edges(outline, pins):
    """Each edge's pins, in order along it (west and east from south, north and south from west)."""
    width, height = float(outline[0]), float(outline[1])
    placed = {"west": [], "east": [], "north": [], "south": []}
    for name, (_, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        box = [float(value) for value in shapes[0][1].split()[1:5]]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if x < 0.5:
            placed["west"].append((y, name))
        elif x > width - 0.5:
            placed["east"].append((y, name))
        elif y > height - 0.5:
            placed["north"].append((x, name))
        elif y < 0.5:
            placed["south"].append((x, name))
        else:
            sys.exit(f"FAIL pin {name} at {x:.3f}, {y:.3f} lies on no edge")
    return {edge: [name for _, name in sorted(places)] for edge, places in placed.items()}


released_name, released_outline, released_pins, released_obs = read_view(arguments[0])
new_name, new_outline, new_pins, new_obs = read_view(arguments[1])

if order_only:
    faults = []
    if new_name != released_name:
        faults.append(f"macro {new_name}, released {released_name}")
    released_edges = edges(released_outline, released_pins)
    new_edges = edges(new_outline, new_pins)
    for edge, names in released_edges.items():
        if new_edges[edge] != names:
            moved = sorted(set(names) ^ set(new_edges[edge]))
            first = next((index for index, (a, b) in enumerate(zip(names, new_edges[edge])) if a != b), None)
            faults.append(f"{edge} edge: {len(new_edges[edge])} pins against {len(names)} released, "
                          f"{len(moved)} on another edge, first out of order at place {first}")
    # A supply pin's straps follow the outline, so only its layers are compared, not its shapes.
    for name in sorted(set(released_pins) & set(new_pins)):
        if released_pins[name][1] in ("POWER", "GROUND"):
            layers = [sorted({shape[0] for shape in pins[name][2]}) for pins in (new_pins, released_pins)]
        else:
            layers = [[shape[0] for shape in pins[name][2]] for pins in (new_pins, released_pins)]
        if new_pins[name][:2] != released_pins[name][:2] or layers[0] != layers[1]:
            faults.append(f"pin {name} differs in direction, use or layer")
    for name in sorted(set(released_pins) ^ set(new_pins)):
        faults.append(f"pin {name} is in only one view")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in released_edges.items() if names)
    print(f"released view: {arguments[0]}, outline {released_outline[0]} x {released_outline[1]} um, {counts}")
    print(f"new view: {arguments[1]}, outline {new_outline[0]} x {new_outline[1]} um, {len(new_pins)} pins")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL {len(faults)} differences in pin edges and order")
        sys.exit(1)
    signals = sum(len(names) for names in released_edges.values())
    print(f"PASS all {signals} signal pins on the released edges in the released order, layers, directions and uses "
          "included")
    sys.exit(0)

# COMPARISON
faults = []
if new_name != released_name:
    faults.append(f"macro {new_name}, released {released_name}")
if new_outline != released_outline:
    faults.append(f"outline {new_outline}, released {released_outline}")
for name in sorted(set(released_pins) - set(new_pins)):
    faults.append(f"pin {name} is missing")
for name in sorted(set(new_pins) - set(released_pins)):
    faults.append(f"pin {name} is new")
for name in sorted(set(released_pins) & set(new_pins)):
    if new_pins[name] != released_pins[name]:
        faults.append(f"pin {name} differs: {new_pins[name]} against {released_pins[name]}")

if new_obs != released_obs:
    faults.append(f"obstructions differ: {len(new_obs)} shapes against {len(released_obs)} released, "
                  f"first difference {next((n, r) for n, r in zip(new_obs + ((None, None),) * len(released_obs), released_obs + ((None, None),) * len(new_obs)) if n != r)}")

shapes = sum(len(pin[2]) for pin in released_pins.values())
print(f"released view: {arguments[0]}, {len(released_pins)} pins with {shapes} shapes, outline "
      f"{released_outline[0]} x {released_outline[1]} um")
print(f"new view: {arguments[1]}, {len(new_pins)} pins")
for fault in faults:
    print(f"FAULT {fault}")
if faults:
    print(f"FAIL {len(faults)} differences in outline, pins and obstructions")
    sys.exit(1)
print(f"PASS outline, all {len(released_pins)} pins and {len(released_obs)} obstruction shapes equal, shapes, layers, "
      "directions and uses included")
