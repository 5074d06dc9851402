#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xcheck.py
# Four-state reset check of the control outputs
# -----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

BENCH = "tb/xcheck_tb.sv"
BENCH_TOP = "xcheck_tb"
MODELS = "rtl/models"
CLOCK_GATE = "ICGx1"
KIT_FLAVOUR = "R"
FLAVOUR = "L"
SEQUENTIAL_CELLS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIMEOUT_S = 600

# Icarus reports these and builds the design as written
COMPILE_NOTES = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]

SUMMARY = re.compile(r"XCHECK summary " + " ".join(
    f"{key}=(?P<{key}>\\d+)" for key in (
        "check_from_edge", "core_checked", "ring_checked", "released_core_checked",
        "released_ring_checked", "cr_valid_cycles", "ring_out_valid_cycles",
        "flag_low_cycles", "lines", "returned", "violations")) + "$")
VIOLATION = re.compile(r"XCHECK violation time_ns=[\d.]+ clock=\w+ signal=\w+ value=\S+$")
TIMEOUT = re.compile(r"XCHECK timeout .*$")

parser = argparse.ArgumentParser(
    usage="xcheck.py [--work DIR] [--patch FILE --expect-fail]",
    description="Four-state Icarus run of the RTL top with both resets, judged on the control outputs.")
parser.add_argument("--work", default="build/xcheck", help="scratch folder (default build/xcheck)")
parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
parser.add_argument("--expect-fail", action="store_true",
                    help="pass only when the run shows unknown outputs")
args = parser.parse_args()

name = "xcheck-fails" if args.expect_fail else "xcheck"


def finish(success, detail):
    print(f"{'PASS' if success else 'FAIL'} {name}: {detail}")
    sys.exit(0 if success else 1)


if args.expect_fail and not args.patch:
    finish(False, "--expect-fail needs --patch")

work = pathlib.Path(args.work)
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

# =============================================================================
# Sources
# =============================================================================

try:
    design = json.loads(pathlib.Path("design.json").read_text())
    sources = list(design["files"])
except (OSError, ValueError, KeyError) as error:
    finish(False, f"design.json could not be read ({error})")
models = sorted(str(path) for path in pathlib.Path(MODELS).glob("*.sv"))
if not models:
    finish(False, f"no macro models in {MODELS}")
missing = [path for path in sources + models + [BENCH] if not pathlib.Path(path).is_file()]
if missing:
    finish(False, f"missing {', '.join(missing)}")

# Patched copy
if args.patch:
    if not pathlib.Path(args.patch).is_file():
        finish(False, f"missing {args.patch}")
    copy = work / "source"
    for path in sources + models:
        target = copy / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy),
                             "-i", str(pathlib.Path(args.patch).resolve())],
                            capture_output=True, text=True)
    (work / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        finish(False, f"{args.patch} does not apply, see {work / 'patch.log'}")
    sources = [str(copy / path) for path in sources]
    models = [str(copy / path) for path in models]
    print(f"xcheck: {args.patch} applied to a copy in {copy}")

# Clock gate cell
# The kit describes only its R cells. The ICG and its latch primitive are
# copied under the L name into the scratch folder.
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
kit_file = flow_home / "platforms/asap7/verilog/stdcell" / SEQUENTIAL_CELLS
try:
    kit_text = kit_file.read_text()
except OSError as error:
    finish(False, f"kit cells could not be read ({error})")
cell = re.search(rf"module {CLOCK_GATE}_ASAP7_75t_{KIT_FLAVOUR}\b.*?endmodule", kit_text, re.S)
latch = re.search(r"primitive altos_latch\b.*?endprimitive", kit_text, re.S)
if not cell or not latch:
    finish(False, f"{CLOCK_GATE}_ASAP7_75t_{KIT_FLAVOUR} or altos_latch not found in {kit_file}")
cell_file = work / f"{CLOCK_GATE}_ASAP7_75t_{FLAVOUR}.v"
cell_file.write_text("`timescale 1ns/10ps\n" + latch.group(0) + "\n\n"
                     + cell.group(0).replace(f"_ASAP7_75t_{KIT_FLAVOUR}", f"_ASAP7_75t_{FLAVOUR}") + "\n")

# =============================================================================
# Build and run
# =============================================================================

# The bench comes first so that its timescale covers the RTL.
image = work / "xcheck.vvp"
command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image), BENCH] + sources + models + [str(cell_file)]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(False, f"iverilog did not run ({error})")
compile_log = result.stdout + result.stderr
(work / "compile.log").write_text(" ".join(command) + "\n" + compile_log)
if result.returncode != 0 or not image.is_file():
    print(compile_log[-3000:])
    finish(False, f"iverilog failed (exit {result.returncode}), see {work / 'compile.log'}")
notes = [line for line in compile_log.splitlines() if line.strip()]
unknown = [line for line in notes if not any(pattern.search(line) for pattern in COMPILE_NOTES)]
for line in unknown:
    print(f"xcheck: iverilog: {line}")
if unknown:
    finish(False, f"{len(unknown)} unexpected iverilog messages")

try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(False, f"vvp did not finish ({error})")
run_log = result.stdout + result.stderr
(work / "run.log").write_text(run_log)
if result.returncode != 0:
    print(run_log[-3000:])
    finish(False, f"vvp exited with {result.returncode}, see {work / 'run.log'}")

# =============================================================================
# Verdict
# =============================================================================

summary = None
violations = []
timeouts = []
unparsed = []
for line in run_log.splitlines():
    if not line.strip():
        continue
    match = SUMMARY.match(line)
    if match:
        summary = {key: int(value) for key, value in match.groupdict().items()}
    elif VIOLATION.match(line):
        violations.append(line)
    elif TIMEOUT.match(line):
        timeouts.append(line)
    else:
        unparsed.append(line)

for line in violations + timeouts:
    print(line)
for line in unparsed:
    print(f"xcheck: unparsed: {line}")
if unparsed:
    finish(False, f"{len(unparsed)} unparsed lines in {work / 'run.log'}")
if summary is None:
    finish(False, f"no summary line in {work / 'run.log'}")

figures = (f"from edge {summary['check_from_edge']} on, {summary['core_checked']} clk and "
           f"{summary['ring_checked']} ring_clk cycles, cr_valid high {summary['cr_valid_cycles']}, "
           f"ring_out_valid high {summary['ring_out_valid_cycles']}, "
           f"{summary['returned']} of {summary['lines']} lines returned, "
           f"{summary['violations']} unknown values")

# A run in which nothing came back has not tested the data outputs.
idle = []
if not summary["released_core_checked"] or not summary["released_ring_checked"]:
    idle.append("no cycle checked after reset")
if not summary["cr_valid_cycles"]:
    idle.append("cr_valid never high")
if not summary["ring_out_valid_cycles"]:
    idle.append("ring_out_valid never high")
if summary["returned"] != summary["lines"]:
    idle.append(f"{summary['returned']} of {summary['lines']} lines returned")
if not summary["flag_low_cycles"]:
    idle.append("queue_almost_full never low")
unknown_seen = summary["violations"] > 0 or len(violations) > 0

if args.expect_fail:
    if unknown_seen:
        finish(True, f"{args.patch} shows unknown outputs as expected ({figures})")
    finish(False, f"{args.patch} passed the check ({figures})")

problems = (["unknown control or valid data outputs"] if unknown_seen else []) + timeouts + idle
finish(not problems, "; ".join(problems + [figures]))
