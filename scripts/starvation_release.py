#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# starvation_release.py
# Starvation flag held over a failing line's passes
# -----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import ckc_model as model

BENCH = "tb/starvation_release_tb.sv"
BENCH_TOP = "starvation_release_tb"
MODELS = "rtl/models"
CLOCK_GATE = "ICGx1"
KIT_FLAVOUR = "R"
FLAVOUR = "L"
SEQUENTIAL_CELLS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIMEOUT_S = 600
SEED = 0x5A7

# The bench keeps the ring's reset key and hints.
KEY0 = 0
KEY1 = 0
HINT = 0

# Failing lines of each scenario and the lines that the scheduler sends after
# it first sees the flag high (10 for the processor's scheduler). A second
# failing line is still queued when the first one's final group is taken.
SCENARIOS = [
    (["two devices"], 0),
    (["device 8"], 10),
    (["two devices"], 10),
    (["two devices", "device 8"], 10),
]
LEAD_LINES = 8
BETWEEN_LINES = 2
TRAIL_LINES = 48

ROLE_STREAM = 0
ROLE_FAILING = 1
ROLE_SCENARIO = 2

# Icarus reports these and builds the design as written
COMPILE_NOTES = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]

SCENARIO = re.compile(r"STARVATION scenario=\d+ .*$")
SUMMARY = re.compile(r"STARVATION summary scenarios=(?P<scenarios>\d+) lines=(?P<lines>\d+) "
                     r"misses=(?P<misses>\d+)$")
MISS = re.compile(r"STARVATION miss cycle=\d+ scenario=\d+ .*$")
EARLY_FALL = re.compile(r"STARVATION miss .* flag low in cycle \d+, before the final trial group "
                        r"could be taken \(cycle \d+\)$")

parser = argparse.ArgumentParser(
    usage="starvation_release.py [--work DIR] [--patch FILE --expect-fail]",
    description="Icarus run of the RTL top in which a failing line starves in a full-rate stream.")
parser.add_argument("--work", default="build/starvation_release", help="scratch folder")
parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
parser.add_argument("--expect-fail", action="store_true",
                    help="pass only when the flag falls before the final trial group")
args = parser.parse_args()

name = "starvation-release-fails" if args.expect_fail else "starvation-release"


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
# Lines
# =============================================================================

generator = random.Random(SEED)


def nonzero64():
    value = 0
    while value == 0:
        value = generator.getrandbits(64)
    return value


def fresh_line():
    address = generator.getrandbits(40)
    return model.encode_line(generator.getrandbits(512), address, KEY0, KEY1), address


def record(role, allowance=0, line=0, address=0, outcome=None):
    if outcome is None:
        passes, status, device, data = 0, 0, 0, 0
    else:
        passes, status, device, data = len(outcome.passes), outcome.status, outcome.device, outcome.data
    return (f"{role:x} {allowance:02x} {passes:x} {status:x} {device:x} {address:010x} "
            f"{line:0160x} {data:0128x}\n")


def stream_record():
    line, address = fresh_line()
    outcome = model.decide(line, address, HINT, KEY0, KEY1)
    if outcome.status != model.CLEAN or not outcome.inline:
        finish(False, f"the model does not find a fresh line clean ({outcome.status})")
    return record(ROLE_STREAM, 0, line, address, outcome)


# Every hypothesis 0 to 8 is tried on both kinds, so a pass count of 9.
def failing_record(kind):
    line, address = fresh_line()
    if kind == "device 8":
        line = model.inject(line, model.MAC_DEVICE, nonzero64())
        expected = (model.CORRECTED, model.MAC_DEVICE)
    else:
        first, second = generator.sample(range(model.DATA_DEVICES), 2)
        line = model.inject(model.inject(line, first, nonzero64()), second, nonzero64())
        expected = (model.POISONED, 0)
    outcome = model.decide(line, address, HINT, KEY0, KEY1)
    if (outcome.status, outcome.device) != expected or outcome.inline or len(outcome.passes) != 9:
        finish(False, f"the model decides the {kind} line as status {outcome.status} device "
                      f"{outcome.device} after {len(outcome.passes)} passes")
    return record(ROLE_FAILING, 0, line, address, outcome)


records = []
for kinds, allowance in SCENARIOS:
    records.append(record(ROLE_SCENARIO, allowance))
    records += [stream_record() for _ in range(LEAD_LINES)]
    for number, kind in enumerate(kinds):
        if number:
            records += [stream_record() for _ in range(BETWEEN_LINES)]
        records.append(failing_record(kind))
    records += [stream_record() for _ in range(TRAIL_LINES * len(kinds))]
lines_file = work / "lines.txt"
lines_file.write_text("".join(records))
line_total = len(records) - len(SCENARIOS)
failing_total = sum(len(kinds) for kinds, _ in SCENARIOS)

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
    print(f"starvation-release: {args.patch} applied to a copy in {copy}")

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
image = work / "starvation_release.vvp"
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
    print(f"starvation-release: iverilog: {line}")
if unknown:
    finish(False, f"{len(unknown)} unexpected iverilog messages")

try:
    result = subprocess.run(["vvp", "-n", str(image), f"+lines={lines_file}"],
                            capture_output=True, text=True, timeout=TIMEOUT_S)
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
scenarios = []
misses = []
unparsed = []
for line in run_log.splitlines():
    if not line.strip():
        continue
    match = SUMMARY.match(line)
    if match:
        summary = {key: int(value) for key, value in match.groupdict().items()}
        continue
    if SCENARIO.match(line):
        scenarios.append(line)
    elif MISS.match(line):
        misses.append(line)
    else:
        unparsed.append(line)
        continue
    print(line)

for line in unparsed:
    print(f"starvation-release: unparsed: {line}")
if unparsed:
    finish(False, f"{len(unparsed)} unparsed lines in {work / 'run.log'}")
if summary is None:
    finish(False, f"no summary line in {work / 'run.log'}")

figures = (f"{summary['scenarios']} of {len(SCENARIOS)} scenarios, {summary['lines']} of "
           f"{line_total} lines, {summary['misses']} misses")

if args.expect_fail:
    early = [line for line in misses if EARLY_FALL.match(line)]
    if early:
        finish(True, f"{args.patch} drops the flag before the final trial group as expected ({figures})")
    if misses:
        finish(False, f"{args.patch} failed for another reason ({figures})")
    finish(False, f"{args.patch} passed the check ({figures})")

problems = []
if summary["misses"] or misses:
    problems.append("misses")
if summary["scenarios"] != len(SCENARIOS) or len(scenarios) != failing_total:
    problems.append("scenarios missing")
if summary["lines"] != line_total:
    problems.append("lines missing")
finish(not problems, "; ".join(problems + [figures]))
