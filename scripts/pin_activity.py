#!/usr/bin/env python3
import argparse
import os
import re
import sys

STATES = ("T0", "T1", "TX", "TC")


def fail(message):
    print(f"pin_activity: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
# Each instance with its cell and the net on each pin. A concatenation on a bus pin lists its bits from the most
# significant down to bit 0.
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){},]*)\s*\)")


def read_netlist(path):
    text = read_text(path)
    if "/*" in text or "//" in text:
        fail(f"{path} holds comments, which this reader does not take")
    instances = []
    ports = []
    aliases = []
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            if module is not None:
                fail(f"{path} holds more than one module")
            module = words[1].split("(")[0].strip()
            continue
        if keyword == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            fail(f"{path}: text after endmodule: {statement[:80]}")
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)", statement)
            if not match:
                fail(f"{path}: cannot parse the port statement {statement[:80]}")
            msb, lsb, name = match.groups()
            if msb is None:
                ports.append(plain(name))
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                ports.extend(f"{plain(name)}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))
            continue
        if keyword == "assign":
            # A port on a net of another name is written as an assignment of one name to the other. Both carry the
            # same activity, which the simulator gives under each name, so the port keeps its own figures.
            match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)", statement)
            if not match:
                fail(f"{path}: only the assignment of one net to another is taken: {statement[:80]}")
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: cannot parse the statement {statement[:80]}")
        cell, name, body = match.groups()
        connections = []
        consumed = CONNECTION.sub("", body)
        if consumed.replace(",", "").strip():
            fail(f"{path}: cannot parse the pins of {plain(name)}: {consumed.strip()[:80]}")
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            if net.startswith("{"):
                bits = [plain(bit.strip()) for bit in net[1:-1].split(",")]
                if any(not bit for bit in bits):
                    fail(f"{path}: empty bit on {plain(name)}.{pin}")
                for index, bit in enumerate(bits):
                    connections.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            else:
                connections.append((pin, plain(net)))
        instances.append((plain(name), cell, connections))
    if module is None or not instances:
        fail(f"{path} holds no module with instances")
    return module, ports, instances, aliases


# SAIF
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    text = read_text(path)

    # A small reader of nested lists: each list is [keyword, items...].
    root = []
    stack = [root]
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f"{path}: cannot read {gap.strip()[:40]}")
        position = match.end()
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if text[position:].strip() or len(stack) != 1 or len(root) != 1 or root[0][:1] != ["SAIFILE"]:
        fail(f"{path} is not one complete SAIF file")

    header = {}
    for item in root[0][1:]:
        if isinstance(item, list) and item[:1] in (["TIMESCALE"], ["DURATION"]):
            header[item[0]] = " ".join(item[1:])
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            fail(f"{path} has no {key}")

    # Descend to the scope, one instance name a level.
    body = root[0][1:]
    wanted = scope.split("/")
    for depth, name in enumerate(wanted):
        match = [entry for entry in body if isinstance(entry, list) and entry[:1] == ["INSTANCE"]
                 and len(entry) > 1 and unescape(entry[1]) == name]
        if not match:
            fail(f"{path} has no instance {'/'.join(wanted[:depth + 1])}")
        body = match[0][2:]

    nets = {}
    for entry in body:
        if not (isinstance(entry, list) and entry[:1] == ["NET"]):
            continue
        for net in entry[1:]:
            if not isinstance(net, list) or len(net) < 2 or isinstance(net[0], list):
                fail(f"{path}: cannot read a net of {scope}")
            nets[unescape(net[0])] = states(net[1:], path)
    if not nets:
        fail(f"{path} has no nets in {scope}")
    return header, nets


def states(items, path):
    result = {}
    for item in items:
        if not isinstance(item, list) or len(item) != 2 or item[0] not in STATES + ("IG", "TB", "TZ"):
            fail(f"{path}: cannot read the state {item}")
        try:
            result[item[0]] = int(item[1])
        except ValueError:
            fail(f"{path}: {item[0]} of {item[1]} is not a whole number")
    if any(state not in result for state in STATES):
        fail(f"{path}: a net lacks one of {', '.join(STATES)}")
    return tuple(result[state] for state in STATES)


def timescale_ns(text):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.strip())
    if not match:
        fail(f"cannot read the timescale {text}")
    return int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]


# OUTPUT
# The simulator gives each net of the design once, in the design's scope, but the timer takes activity only on the
# pins of cells and ports, so every pin gets the figures of its net. The timer reads an escaped dot or dollar sign
# as part of the name, so only brackets are escaped.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def line(name, counts):
    return f"({escape(name)} " + " ".join(f"({state} {value})" for state, value in zip(STATES, counts)) + ")"


def main():
    parser = argparse.ArgumentParser(description="Activity of every cell pin from the activity of the nets.")
    parser.add_argument("netlist")
    parser.add_argument("activity", help="SAIF with the nets of the design in one scope")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="the design's instance in the SAIF, as a/b/c")
    args = parser.parse_args()

    module, ports, instances, aliases = read_netlist(args.netlist)
    header, nets = read_saif(args.activity, args.scope)
    duration = int(header["DURATION"])
    if duration <= 0:
        fail(f"{args.activity}: duration {duration}")

    missing = sorted({net for _, _, pins in instances for _, net in pins if net not in nets} |
                     {port for port in ports if port not in nets} |
                     {name for pair in aliases for name in pair if name not in nets})
    if missing:
        fail(f"{len(missing)} nets have no activity in {args.activity}, such as {', '.join(missing[:5])}")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{module}")',
             '(PROGRAM_NAME "scripts/pin_activity.py")', "(DIVIDER / )", f"(TIMESCALE {header['TIMESCALE']})",
             f"(DURATION {duration})", f"(INSTANCE {module}", "(NET"]
    lines += [line(port, nets[port]) for port in ports]
    lines.append(")")
    pins = 0
    for name, _, connections in instances:
        if not connections:
            continue
        lines += [f"(INSTANCE {escape(name)}", "(NET"]
        lines += [line(pin, nets[net]) for pin, net in connections]
        lines += [")", ")"]
        pins += len(connections)
    lines += [")", ")"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for left, right in aliases:
        if nets[left] != nets[right]:
            fail(f"{args.activity}: {left} and {right} are one net in the netlist but differ in activity")
    used = {net for _, _, pins_of in instances for _, net in pins_of} | set(ports)
    unknown = sum(nets[net][2] for net in used) / (len(used) * duration)
    mostly_unknown = sum(1 for net in used if nets[net][2] > duration / 2)
    toggles = sum(nets[net][3] for net in used)
    window = os.path.splitext(os.path.basename(args.output))[0]
    length = duration * timescale_ns(header["TIMESCALE"])
    print(f"pin_activity: {window} over {length:.4f} ns, {pins} pins of {len(instances)} instances and "
          f"{len(ports)} ports from {len(used)} nets, {toggles} toggles, {100 * unknown:.2f}% of net time unknown, "
          f"{mostly_unknown} nets unknown over half the window")


if __name__ == "__main__":
    main()
