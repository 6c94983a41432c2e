#!/usr/bin/env python3
"""Copy the RTL, testbench, models, four-state check and design description into FOLDER and patch them there, in order."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="give a clock of the design description another period")
parser.add_argument("--constraints", metavar="FOLDER",
                    help="name the flow's constraints from this folder in place of constraints/")
parser.add_argument("patches", nargs="+", metavar="patch")
parser.add_argument("folder")
arguments = parser.parse_args()
patches = [pathlib.Path(path).resolve() for path in arguments.patches]
folder = pathlib.Path(arguments.folder)

# COPY
if folder.exists():
    shutil.rmtree(folder)
folder.mkdir(parents=True)
# Plain copies, so that every file is newer than the sums that make holds it to.
for tree in ("rtl", "tb", "sim"):
    shutil.copytree(tree, folder / tree, copy_function=shutil.copy)
(folder / "scripts").mkdir()
shutil.copy("scripts/xcheck.sh", folder / "scripts")
shutil.copy("design.json", folder / "design.json")

# PATCH
# Each patch must apply exactly: no fuzz, no offset beyond the context, no file left half patched.
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "-i", str(patch)],
                            cwd=folder, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"{patch.name} does not apply cleanly to the sources")

# DESIGN DESCRIPTION
# Its paths count from the project's root, so the copy's own files get the folder in front.
design = json.loads((folder / "design.json").read_text())
prefix = folder.as_posix() + "/"


def moved(path):
    return prefix + path if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# CLOCK PERIODS
# A speed grade runs its clocks at other periods, and the bench takes the first clock's from the description.
for setting in arguments.clock:
    port, _, value = setting.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not value:
        sys.exit(f"--clock {setting}: no single clock {port} with a period")
    clocks[0]["period_ns"] = float(value)
    clocks[0]["target_ns"] = float(value)

# FLOW CONSTRAINTS
if arguments.constraints:
    folder_sdc = [arguments.constraints.rstrip("/") + "/" + pathlib.Path(path).name for path in design["flow"]["sdc"]]
    missing = [path for path in folder_sdc if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"--constraints {arguments.constraints}: no " + " ".join(missing))
    design["flow"]["sdc"] = folder_sdc
(folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(" then ".join(patch.name for patch in patches) + f" applied in {folder}")
