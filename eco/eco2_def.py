#!/usr/bin/env python3
"""DEF steps of the metal-only change: cut the wire that served only removed pins, then splice the router's wires of
the changed nets into the edited layout and hold the result to the released one."""
import argparse
import sys

from def_wires import DefError, prune, section, split_net, write_net

parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
cut = steps.add_parser("prune", help="cut the changed nets' wire that reaches only removed pins")
cut.add_argument("edited")
cut.add_argument("pins", help="the edit session's pin shapes of the changed nets")
cut.add_argument("output")
join = steps.add_parser("splice", help="put the routed changed nets into the edited DEF and compare with the start")
join.add_argument("start", help="the released final DEF")
join.add_argument("edited")
join.add_argument("routed", help="the router's DEF")
join.add_argument("changed", help="the changed nets, one a line")
join.add_argument("output")
join.add_argument("--report", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"FAIL {text}")


def read(path):
    with open(path) as channel:
        return channel.read().split("\n")


def write(path, lines, start, end, order, entries):
    output = lines[:start + 1]
    for name in order:
        output.extend(entries[name])
    output.extend(lines[end:])
    with open(path, "w") as channel:
        channel.write("\n".join(output))
    return output


try:
    if arguments.step == "prune":
        lines = read(arguments.edited)
        start, end, order, nets = section(lines, "NETS")
        shapes = {}
        with open(arguments.pins) as channel:
            for number, line in enumerate(channel, 1):
                fields = line.split()
                if len(fields) < 7 or fields[1] not in ("kept", "added", "removed") or (len(fields) - 3) % 4:
                    fail(f"line {number} of {arguments.pins} is no pin with its shapes: {line.strip()}")
                values = [int(value) for value in fields[3:]]
                boxes = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
                shapes.setdefault(fields[0], {}).setdefault(fields[1], []).extend(boxes)
        if not shapes:
            fail(f"{arguments.pins} holds no pins")
        for name, kinds in sorted(shapes.items()):
            if name not in nets:
                fail(f"changed net {name} is not in {arguments.edited}")
            head, elements = split_net(nets[name])
            kept, removed = prune(elements, kinds.get("kept", []), kinds.get("removed", []))
            if kinds.get("removed") and not removed:
                fail(f"net {name} lost pins but no wire of it was cut")
            nets[name] = write_net(head, kept) if kept else [f"    {head} ;"]
            print(f"prune {name}: {len(elements)} wire elements, {len(removed)} cut")
        write(arguments.output, lines, start, end, order, nets)

    else:
        start_lines = read(arguments.start)
        edited_lines = read(arguments.edited)
        routed_lines = read(arguments.routed)
        with open(arguments.changed) as channel:
            changed = [line.strip() for line in channel if line.strip()]
        if not changed:
            fail(f"{arguments.changed} names no net")

        # SPLICE
        net_start, net_end, net_order, edited_nets = section(edited_lines, "NETS")
        routed_nets = section(routed_lines, "NETS")[3]
        for name in changed:
            if name not in edited_nets or name not in routed_nets:
                fail(f"changed net {name} is missing from the edited or the routed DEF")
            if not split_net(routed_nets[name])[1]:
                fail(f"changed net {name} has no wire in the routed DEF")
            edited_nets[name] = routed_nets[name]
        output = write(arguments.output, edited_lines, net_start, net_end, net_order, edited_nets)

        # AGAINST THE START
        # Every component keeps its master, place and orientation, the pins and the grid stay, and every net but
        # the changed ones keeps its wires.
        faults = []
        component_order, start_components = section(start_lines, "COMPONENTS")[2:]
        final_components = section(output, "COMPONENTS")[3]
        for name in component_order:
            if name not in final_components:
                faults.append(f"component {name} removed")
            elif start_components[name] != final_components[name]:
                faults.append(f"component {name} changed: {' '.join(final_components[name]).strip()}")
        faults.extend(f"component {name} added" for name in final_components if name not in start_components)
        start_nets = section(start_lines, "NETS")[3]
        rerouted = []
        for name, body in edited_nets.items():
            if name not in start_nets:
                if name not in changed:
                    faults.append(f"net {name} added outside the change")
            elif body != start_nets[name]:
                rerouted.append(name)
                if name not in changed:
                    faults.append(f"net {name} rerouted outside the change")
        faults.extend(f"net {name} removed" for name in start_nets if name not in edited_nets)
        for name in ("PINS", "SPECIALNETS"):
            if section(start_lines, name)[3] != section(output, name)[3]:
                faults.append(f"{name} differ")

        with open(arguments.report, "w") as channel:
            channel.write(f"components {len(final_components)}, {len(faults)} differences outside the change\n")
            channel.write(f"nets changed {len(changed)}, of them in the release and rewired {len(rerouted)}: "
                          f"{' '.join(sorted(rerouted))}\n")
            for fault in faults:
                channel.write(f"FAULT {fault}\n")
        if faults:
            fail(f"{len(faults)} differences outside the change, the first: {faults[0]}")
        print(f"spliced {len(changed)} nets into {arguments.output}; every component and every other net as released")
except DefError as error:
    fail(str(error))
