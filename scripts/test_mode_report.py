#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True       # the import below would otherwise leave a cache in scripts/
from pin_activity import read_saif, timescale_ns  # noqa: E402

GROUPS = ["internal", "switching", "leakage", "sequential", "combinational", "clock", "macro"]
DROP = re.compile(r"^(VDD|VSS) drop ([0-9.]+) % \(([0-9.]+) mV\) at (.*), limit ([0-9.]+) %$")
SOLVED_POWER = re.compile(r"^Total power\s*:\s*(\S+) W$", re.M)
AGREEMENT = 0.01                     # the drop's total from the solver's three digits against the estimate


def fail(message):
    print(f"test_mode_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read()


def read_table(path):
    rows = list(csv.DictReader(read_file(path).splitlines(), delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        value = float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no figure {key} for {row.get('window', '?')}")
    if value != value or value < 0:
        fail(f"{path}: {key} of {row.get('window', '?')} is {value}")
    return value


def read_powers(path):
    powers = {}
    for row in read_table(path):
        name = row.get("window")
        if not name or name in powers:
            fail(f"{path}: window {name!r} is missing or repeated")
        powers[name] = {key: number(row, f"{key}_mw", path) for key in GROUPS + ["total"]}
        if powers[name]["total"] <= 0 or number(row, "annotated", path) == 0:
            fail(f"{path}: {name} has no power or no annotated pins")
    return powers


# The drop of both rails, and the check that the solver drew the power of the estimate.
def read_drop(folder, power_mw):
    drops = {}
    path = os.path.join(folder, "grid_drop.rpt")
    for line in read_file(path).splitlines():
        match = DROP.match(line.strip())
        if not match:
            fail(f"{path}: cannot read the line {line.strip()}")
        rail, pct, mv, place, limit = match.groups()
        drops[rail] = (float(pct), float(mv), place, float(limit))
    if sorted(drops) != ["VDD", "VSS"]:
        fail(f"{path} lacks the drop of {' or '.join(sorted({'VDD', 'VSS'} - set(drops)))}")
    log = os.path.join(folder, "drop.log")
    solved = [float(value) * 1e3 for value in SOLVED_POWER.findall(read_file(log))]
    if len(solved) != 2:
        fail(f"{log} gives the solved power {len(solved)} times, not once for each rail")
    for value in solved:
        if abs(value - power_mw) > AGREEMENT * power_mw:
            fail(f"{log}: the drop was solved at {value:.3f} mW, the estimate is {power_mw:.3f} mW")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Report of the test-mode power and drop.")
    parser.add_argument("folder", help="the test-mode power folder")
    parser.add_argument("output")
    parser.add_argument("--clock", action="append", required=True, help="a clock net whose edges are counted")
    args = parser.parse_args()
    folder = args.folder

    shift = read_powers(os.path.join(folder, "shift", "power.tsv"))
    capture = read_powers(os.path.join(folder, "capture", "power.tsv"))
    windows_path = os.path.join(folder, "capture", "windows.tsv")
    windows = {row["window"]: row for row in read_table(windows_path)}
    if set(shift) != {"shift"}:
        fail(f"shift/power.tsv holds {sorted(shift)}, not the shift window alone")
    if set(windows) != set(capture):
        fail(f"capture windows {sorted(set(windows) ^ set(capture))} lack either power or a place in windows.tsv")
    pairs = sorted(name for name in capture if name.startswith("pair_"))
    if not pairs or "test_mode" not in capture:
        fail("capture/power.tsv lacks the test-mode window or the pulse pairs")
    peak = max(pairs, key=lambda name: capture[name]["total"])
    recorded = read_file(os.path.join(folder, "capture", "peak")).strip()
    if recorded != peak:
        fail(f"the capture drop was solved for {recorded}, but the peak pair is {peak}")

    drops = {
        "shift": read_drop(os.path.join(folder, "shift", "drop"), shift["shift"]["total"]),
        "test_mode": read_drop(os.path.join(folder, "capture", "drop_test_mode"), capture["test_mode"]["total"]),
        "peak": read_drop(os.path.join(folder, "capture", "drop_peak"), capture[peak]["total"]),
    }
    activity = {}
    for mode in ("shift", "capture"):
        path = os.path.join(folder, mode, "activity.log")
        activity[mode] = [line for line in read_file(path).splitlines() if line.startswith("pin_activity: ")]
        if not activity[mode]:
            fail(f"{path} holds no activity summary")
    match = re.match(r"pin_activity: shift over ([0-9.]+) ns", activity["shift"][0])
    if not match:
        fail("the shift activity gives no window length")
    shift_ns = float(match.group(1))

    def length(name):
        return number(windows[name], "duration_ns", windows_path)

    widths = {group: max(len(group), 7) for group in GROUPS}

    def figures(power):
        return f"{power['total']:7.2f} " + " ".join(f"{power[group]:{widths[group]}.2f}" for group in GROUPS)

    # REPORT
    lines = ["Test-mode power and static drop at the typical corner (TT libraries, 0.7 V), in mW and % of 0.7 V", ""]
    names = " ".join(f"{group:>{widths[group]}}" for group in GROUPS)
    lines.append(f"{'mode':8} {'window':32} {'ns':>9} {'total':>7} {names} {'VDD':>6} {'VSS':>6}")
    rows = [
        ("shift", "whole run after start-up", shift_ns, shift["shift"], drops["shift"]),
        ("capture", "test mode after start-up", length("test_mode"), capture["test_mode"], drops["test_mode"]),
        ("capture", f"peak pulse pair ({peak})", length(peak), capture[peak], drops["peak"]),
    ]
    for mode, label, duration, power, drop in rows:
        lines.append(f"{mode:8} {label:32} {duration:9.3f} {figures(power)} {drop['VDD'][0]:6.2f} "
                     f"{drop['VSS'][0]:6.2f}")
    lines.append("")
    for name, label in (("shift", "shift"), ("test_mode", "capture, test mode"), ("peak", f"capture, {peak}")):
        for rail in ("VDD", "VSS"):
            pct, mv, place, limit = drops[name][rail]
            lines.append(f"drop, {label}: {rail} {pct:.2f} % ({mv:.1f} mV) at {place}, limit {limit:.1f} %")
    lines.append("")

    lines.append("Pulse pairs, each from the first controller pulse to one period after the second pulse of the later "
                 "domain")
    lines.append(f"{'window':8} {'from ns':>9} {'ns':>6} {'total':>7} {names}")
    for name in pairs:
        lines.append(f"{name:8} {number(windows[name], 'start_ns', windows_path):9.3f} {length(name):6.3f} "
                     f"{figures(capture[name])}")
    lines.append("")

    # Toggles of each clock net in the windows of the table, from the simulator's activity of the nets, and the
    # frequency that they make over the window. A short window shows the pulses that it holds, not a frequency.
    sources = [("shift", os.path.join(folder, "shift", "activity.saif"), "scan_shift/pins/dut"),
               ("test_mode", os.path.join(folder, "capture", "windows", "test_mode.saif"), "capture_pulses/pins/dut"),
               (peak, os.path.join(folder, "capture", "windows", f"{peak}.saif"), "capture_pulses/pins/dut")]
    lines.append("Clock toggles in each window, with the frequency that they make over it")
    lines.append(f"{'window':10} " + " ".join(f"{clock:>26}" for clock in args.clock))
    for name, path, scope in sources:
        header, nets = read_saif(path, scope)
        duration_ns = int(header["DURATION"]) * timescale_ns(header["TIMESCALE"])
        cells = []
        for clock in args.clock:
            if clock not in nets:
                fail(f"{path} has no clock net {clock}")
            toggles = nets[clock][3]
            cells.append(f"{toggles:8d} ({1e3 * toggles / 2 / duration_ns:8.2f} MHz)")
        lines.append(f"{name:10} " + " ".join(f"{cell:>26}" for cell in cells))
    lines.append("")
    lines.append("Activity")
    for mode in ("shift", "capture"):
        lines += [f"{mode}: {line}" for line in activity[mode]]
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
