#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy as np


def fail(message):
    print(f"capture_windows: {message}", file=sys.stderr)
    sys.exit(1)


def open_dump(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    return handle


# HEADER
# The design's own nets are the one-bit variables and vector bits declared directly in its scope. Several names can
# share one identifier.
def read_header(handle, path, scope):
    wanted = scope.split(".")
    stack = []
    timescale = None
    names = {}
    text = ""
    for line in handle:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = " ".join(words[1:-1])
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack == wanted:
            width, code, name = int(words[2]), words[3], words[4].removeprefix("\\")
            if width == 1:
                names.setdefault(code, []).append((name, None))
            else:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if not match:
                    fail(f"{path}: no range for {name}")
                msb, lsb = int(match.group(1)), int(match.group(2))
                if abs(msb - lsb) + 1 != width:
                    fail(f"{path}: {name} has {width} bits and range [{msb}:{lsb}]")
                step = 1 if lsb >= msb else -1
                names.setdefault(code, []).append((name, list(range(msb, lsb + step, step))))
        elif words[0] == "$enddefinitions":
            break
    else:
        fail(f"{path} ends before its definitions do")
    if not timescale:
        fail(f"{path} has no timescale")
    if not names:
        fail(f"{path} has no variables in {scope}")
    return timescale, names


def timescale_ns(text):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.replace(" ", ""))
    if not match:
        fail(f"cannot read the timescale {text}")
    factor = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * factor


# CHANGES
def changes(handle, path):
    time = None
    for line in handle:
        line = line.strip()
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            yield time, None, None
        elif head in "01xzXZ":
            yield time, line[1:], head.lower()
        elif head in "bB":
            value, code = line[1:].split()
            yield time, code, value.lower()
        elif head in "rR":
            continue
        else:
            fail(f"{path}: cannot read the line {line[:60]}")


def bits_of(value, width):
    if len(value) < width:
        fill = value[0] if value[0] in "xz" else "0"
        value = fill * (width - len(value)) + value
    return value[-width:]


# WINDOWS
# Test mode is every time from the start on with test_mode high. Each capture is a time in test mode with scan_en
# low; its pulse pair runs from the first controller pulse of either domain to one period after the second pulse
# of the later domain, the period being the one between that domain's two pulses.
def levels_over_time(history, start, end, level):
    intervals = []
    since = None
    for time, value in history + [(end, None)]:
        if value == level and since is None:
            since = time
        elif value != level and since is not None:
            intervals.append((since, time))
            since = None
    return [(max(begin, start), stop) for begin, stop in intervals if stop > start]


def overlap(first, second):
    result = []
    for begin, stop in first:
        for other_begin, other_stop in second:
            low, high = max(begin, other_begin), min(stop, other_stop)
            if low < high:
                result.append((low, high))
    return sorted(result)


def find_windows(path, scope, start, test_mode, scan_enable, pulses):
    handle = open_dump(path)
    timescale, names = read_header(handle, path, scope)
    watched = [test_mode, scan_enable] + pulses
    code_of = {}
    for code, entries in names.items():
        for name, bits in entries:
            if bits is None and name in watched:
                code_of[code] = name
    absent = [name for name in watched if name not in code_of.values()]
    if absent:
        fail(f"{path} has no net {', '.join(absent)} in {scope}")

    history = {name: [] for name in watched}
    end = None
    for time, code, level in changes(handle, path):
        end = time
        if code in code_of:
            history[code_of[code]].append((time, level))
    handle.close()
    if end is None or end <= start:
        fail(f"{path} ends before the start at {start}")

    test_intervals = levels_over_time(history[test_mode], start, end, "1")
    if not test_intervals:
        fail(f"{path} has no time in test mode after {start}")
    captures = overlap(test_intervals, levels_over_time(history[scan_enable], start, end, "0"))
    if not captures:
        fail(f"{path} has no capture")

    pairs = []
    for index, (begin, stop) in enumerate(captures, start=1):
        first = []
        last = []
        for pulse in pulses:
            values = history[pulse]
            rises = [time for position, (time, level) in enumerate(values)
                     if level == "1" and position > 0 and values[position - 1][1] == "0" and begin <= time < stop]
            if len(rises) != 2:
                fail(f"capture {index} from {begin} to {stop} has {len(rises)} rises of {pulse}, not 2")
            first.append(rises[0])
            last.append(2 * rises[1] - rises[0])
        pairs.append((f"pair_{index:02d}", [(min(first), max(last))], begin))
    return timescale, test_intervals, pairs, end


# COUNTS
# One pass over the changes keeps, for every bit, its time at 0, 1 and x or z and its toggles between 0 and 1. The
# totals are taken at each window edge before the changes at that time, so a window holds the changes at its start
# and none at its end.
def count(path, scope, edges):
    handle = open_dump(path)
    _, names = read_header(handle, path, scope)
    slots = {}
    labels = []
    for code, entries in names.items():
        widths = {1 if bits is None else len(bits) for _, bits in entries}
        if len(widths) != 1:
            fail(f"{path}: {code} has names of different widths")
        width = widths.pop()
        first = len(labels)
        labels += [[] for _ in range(width)]
        for name, bits in entries:
            if bits is None:
                labels[first].append(name)
            else:
                for offset, bit in enumerate(bits):
                    labels[first + offset].append(f"{name}[{bit}]")
        slots[code] = (first, width)

    size = len(labels)
    state = np.full(size, 2, dtype=np.int8)            # 0, 1 or 2 for x and z
    since = np.zeros(size, dtype=np.int64)
    spent = np.zeros((3, size), dtype=np.int64)
    toggles = np.zeros(size, dtype=np.int64)
    totals = {}
    edges = sorted(set(edges))
    next_edge = 0
    code_map = {"0": 0, "1": 1, "x": 2, "z": 2}

    def take(edge):
        held = spent.copy()
        for level in range(3):
            mask = state == level
            held[level, mask] += edge - since[mask]
        totals[edge] = (held, toggles.copy())

    time = 0
    for time, code, level in changes(handle, path):
        if code is None:
            while next_edge < len(edges) and edges[next_edge] <= time:
                take(edges[next_edge])
                next_edge += 1
            continue
        slot = slots.get(code)
        if slot is None:
            continue
        first, width = slot
        levels = level if width == 1 else bits_of(level, width)
        if width == 1 and len(levels) != 1:
            fail(f"{path}: a vector value on the one-bit {labels[first][0]}")
        for offset, character in enumerate(levels):
            new = code_map.get(character)
            if new is None:
                fail(f"{path}: cannot read the value {level} of {labels[first][0]}")
            index = first + offset
            old = state[index]
            if new == old:
                continue
            spent[old, index] += time - since[index]
            since[index] = time
            if old != 2 and new != 2:
                toggles[index] += 1
            state[index] = new
    handle.close()
    while next_edge < len(edges):
        if edges[next_edge] > time:
            fail(f"window edge {edges[next_edge]} lies after the end of {path} at {time}")
        take(edges[next_edge])
        next_edge += 1
    return labels, totals


def write_saif(path, scope, timescale, labels, counts, duration):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "scripts/capture_windows.py")', "(DIVIDER / )", f"(TIMESCALE {timescale})",
             f"(DURATION {duration})"]
    levels = scope.split(".")
    lines += [f"(INSTANCE {level}" for level in levels]
    lines.append("(NET")
    spent, toggles = counts
    for index, names in enumerate(labels):
        values = f"(T0 {spent[0, index]}) (T1 {spent[1, index]}) (TX {spent[2, index]}) (TC {toggles[index]})"
        for name in names:
            escaped = re.sub(r"([\[\]\\.$])", r"\\\1", name)
            lines.append(f"({escaped} {values})")
    lines.append(")")
    lines += [")"] * len(levels)
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Net activity of a capture simulation in test mode and in each "
                                                 "capture's pulse pair.")
    parser.add_argument("dump", help="value change dump of the simulation")
    parser.add_argument("folder", help="where the activity files and windows.tsv go")
    parser.add_argument("--scope", required=True, help="the design's instance, as a.b.c")
    parser.add_argument("--start", type=float, required=True, help="ns of start-up left out")
    parser.add_argument("--test-mode", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--pulse", action="append", required=True, help="a controller's clock output, once each")
    args = parser.parse_args()

    with open_dump(args.dump) as handle:
        timescale = read_header(handle, args.dump, args.scope)[0]
    tick_ns = timescale_ns(timescale)
    start = round(args.start / tick_ns)
    timescale, test_intervals, pairs, end = find_windows(args.dump, args.scope, start, args.test_mode,
                                                         args.scan_enable, args.pulse)
    windows = [("test_mode", test_intervals, test_intervals[0][0])] + pairs
    edges = [time for _, intervals, _ in windows for interval in intervals for time in interval]
    labels, totals = count(args.dump, args.scope, edges)

    os.makedirs(args.folder, exist_ok=True)
    rows = ["window\tstart_ns\tend_ns\tduration_ns\tcapture_ns\ttoggles"]
    for name, intervals, opened in windows:
        duration = sum(stop - begin for begin, stop in intervals)
        if duration <= 0:
            fail(f"window {name} has no length")
        spent = sum(totals[stop][0] - totals[begin][0] for begin, stop in intervals)
        toggles = sum(totals[stop][1] - totals[begin][1] for begin, stop in intervals)
        write_saif(os.path.join(args.folder, f"{name}.saif"), args.scope, timescale, labels, (spent, toggles),
                   duration)
        rows.append(f"{name}\t{intervals[0][0] * tick_ns:.4f}\t{intervals[-1][1] * tick_ns:.4f}\t"
                    f"{duration * tick_ns:.4f}\t{opened * tick_ns:.4f}\t{int(toggles.sum())}")
    with open(os.path.join(args.folder, "windows.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"capture_windows: {len(test_intervals)} test-mode intervals and {len(pairs)} pulse pairs from "
          f"{args.dump}, {len(labels)} bits, end at {end * tick_ns:.1f} ns")


if __name__ == "__main__":
    main()
