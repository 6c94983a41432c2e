"""Regular wiring of DEF nets: parsing, pruning of branches that no longer reach a pin, and writing back."""
import re

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


class DefError(Exception):
    pass


def section(lines, name):
    """Start and end line of a DEF section, and its entries by name in their order, each a list of its lines."""
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise DefError(f"no {name} section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            if current in entries:
                raise DefError(f"{name} holds {current} twice")
            entries[current] = []
            order.append(current)
        if current is None:
            raise DefError(f"{name} line before its first entry: {line}")
        entries[current].append(line)
    for entry, body in entries.items():
        if not body[-1].rstrip().endswith(";"):
            raise DefError(f"{name} entry {entry} does not end with ';'")
    return start, end, order, entries


def split_net(body):
    """The head of a net entry (name, pins, properties) and its wiring elements, one per ROUTED or NEW."""
    text = " ".join(line.strip() for line in body).rstrip(";").strip()
    match = re.search(r"\+ ROUTED ", text)
    if not match:
        return text, []
    head = text[:match.start()].strip()
    wiring = text[match.start() + len("+ ROUTED "):]
    tail = ""
    # Properties after the wiring, such as + USE, are not written by the router after ROUTED; refuse them.
    if re.search(r"\s\+\s", " " + wiring):
        raise DefError(f"a net has properties after its wiring: {wiring[:80]}")
    elements = [element.strip() for element in re.split(r"\sNEW\s", " " + wiring) if element.strip()]
    return head + tail, [parse_element(element) for element in elements]


def parse_element(text):
    """One wiring element: a layer, its points, and a via or a patch at the last point."""
    match = re.match(r"(\w+)\s+(.*)$", text)
    if not match:
        raise DefError(f"cannot read the wiring element '{text}'")
    layer, rest = match.groups()
    points = []
    x = y = None
    position = 0
    for point in re.finditer(POINT, rest):
        if rest[position:point.start()].strip():
            break
        px, py, extension = point.groups()
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if x is None or y is None:
            raise DefError(f"'*' with no point before it in '{text}'")
        points.append((x, y, extension))
        position = point.end()
    remainder = rest[position:].strip()
    via = None
    patch = None
    if remainder:
        via_match = re.fullmatch(r"(\w+)", remainder)
        rect_match = re.fullmatch(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", remainder)
        if rect_match:
            patch = tuple(int(value) for value in rect_match.groups())
        elif via_match:
            via = via_match.group(1)
        else:
            raise DefError(f"cannot read '{remainder}' in the wiring element '{text}'")
    if not points or len(points) > 2 or (len(points) == 2 and (via or patch)):
        raise DefError(f"unexpected wiring element '{text}'")
    return {"layer": layer, "points": points, "via": via, "patch": patch, "text": text}


def via_layers(via):
    match = re.fullmatch(r"VIA(\d)(\d)\w*", via)
    if not match:
        raise DefError(f"via {via} is not named by its two metals")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def nodes(element):
    """The (layer, x, y) ends of an element, which join it to others."""
    if element["via"]:
        low, high = via_layers(element["via"])
        x, y, _ = element["points"][0]
        return [(low, x, y), (high, x, y)]
    if element["patch"]:
        return []
    return [(element["layer"], x, y) for x, y, _ in element["points"]]


def on_segment(node, element):
    layer, x, y = node
    if element["layer"] != layer or element["via"] or element["patch"] or len(element["points"]) != 2:
        return False
    (x1, y1, _), (x2, y2, _) = element["points"]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def inside(x, y, shapes):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in shapes)


def touches(node, element):
    return node in nodes(element) or on_segment(node, element)


def prune(elements, kept_shapes, removed_shapes):
    """Drop the elements that reach only removed pins. A node on M1 inside a kept pin's shape is a terminal; one
    inside a removed pin's shape is cut. Then every element that touches the rest at one point at most and holds no
    terminal, or touches nothing, goes, until none is left."""
    alive = []
    cut = []
    for index, element in enumerate(elements):
        if any(layer == "M1" and inside(x, y, removed_shapes) and not inside(x, y, kept_shapes)
               for layer, x, y in nodes(element)):
            cut.append(index)
        else:
            alive.append(index)
    changed = True
    while changed:
        changed = False
        for index in list(alive):
            ends = nodes(elements[index])
            if not ends:
                continue
            terminal = any(layer == "M1" and inside(x, y, kept_shapes) for layer, x, y in ends)
            others = [elements[other] for other in alive if other != index]
            contacts = sum(1 for node in ends if any(touches(node, other) for other in others))
            contacts += sum(1 for other in others for node in nodes(other)
                            if node not in ends and on_segment(node, elements[index]))
            if contacts <= (0 if terminal else 1):
                alive.remove(index)
                cut.append(index)
                changed = True
    # A patch stays only where some wire of its layer still ends.
    for index in list(alive):
        element = elements[index]
        if element["patch"]:
            x, y, _ = element["points"][0]
            node = (element["layer"], x, y)
            if not any(touches(node, elements[other]) for other in alive if other != index):
                alive.remove(index)
                cut.append(index)
    return [elements[index] for index in alive], [elements[index] for index in sorted(cut)]


def write_net(head, elements, indent="      "):
    """A net entry's lines: its head, then ROUTED and one NEW line per element, as the router writes them."""
    lines = ["    " + head]
    for number, element in enumerate(elements):
        lines.append(indent + ("+ ROUTED " if number == 0 else "NEW ") + element["text"])
    lines[-1] += " ;"
    return lines
