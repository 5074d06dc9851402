#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every scan chain
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

PERIOD_NS = 10.0
SEED = 1

# Two neighbours in the wrong order hold matching bits whenever the pattern
# alternates there, so every flop is read at several edges.
SNAPSHOTS = 16
SCAN_OUTPUT_PIN = "QN"
MODELS = "rtl/models"
KIT_FLAVOUR = "R"
TIMEOUT_S = 3600

# Icarus reports these for the kit's timing checks, which a zero-delay run
# does not use
COMPILE_NOTES = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
]

parser = argparse.ArgumentParser(
    usage="scan_shift.py --netlist FINAL.v --chains scan_chains.txt [--work DIR]",
    description="Shifts a random pattern through every chain of a stitched netlist with scan_en and "
                "test_mode high, and checks each chain's length, content and order.")
parser.add_argument("--netlist", required=True, help="Verilog netlist of ASAP7 cells after stitching")
parser.add_argument("--chains", required=True,
                    help="chain list written by the flow: 'chain CHAIN LENGTH CLOCK SCAN_OUT_INVERTED' "
                         "and 'flop CHAIN ORDER INSTANCE CLOCK' lines, order 0 next to scan_in")
parser.add_argument("--work", default="build/scan_shift", help="scratch folder (default build/scan_shift)")
args = parser.parse_args()


def finish(success, detail):
    print(f"{'PASS' if success else 'FAIL'} scan-shift: {detail}")
    sys.exit(0 if success else 1)


for path in (args.netlist, args.chains):
    if not pathlib.Path(path).is_file():
        finish(False, f"missing {path}")

work = pathlib.Path(args.work)
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

# =============================================================================
# Chain list
# =============================================================================

# Names are as in the database, where brackets carry a backslash.
chains = collections.defaultdict(dict)
clocks = {}
declared = {}
unparsed = []
for number, line in enumerate(pathlib.Path(args.chains).read_text().splitlines(), 1):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit() \
            and fields[4] in ("0", "1") and int(fields[1]) not in declared:
        declared[int(fields[1])] = (int(fields[2]), fields[3], int(fields[4]))
    elif fields[0] == "flop" and len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit() \
            and int(fields[2]) not in chains[int(fields[1])]:
        chain, position = int(fields[1]), int(fields[2])
        chains[chain][position] = re.sub(r"\\(.)", r"\1", fields[3])
        if clocks.setdefault(chain, fields[4]) != fields[4]:
            unparsed.append(f"{args.chains}:{number}: chain {chain} on {fields[4]} and {clocks[chain]}")
    else:
        unparsed.append(f"{args.chains}:{number}: {line}")
for line in unparsed[:10]:
    print(f"scan_shift: unparsed: {line}")
if unparsed:
    finish(False, f"{len(unparsed)} unparsed lines in {args.chains}")
if not chains:
    finish(False, f"no flops in {args.chains}")
for chain, flops in chains.items():
    if sorted(flops) != list(range(len(flops))):
        finish(False, f"chain {chain} in {args.chains} has gaps in its order")
    length, clock, inverted = declared.get(chain, (None, None, None))
    if (length, clock, inverted) != (len(flops), clocks[chain], len(flops) % 2):
        finish(False, f"chain {chain} is declared as {length} flops on {clock}, inverted {inverted}, "
                      f"but lists {len(flops)} flops on {clocks[chain]}")

# =============================================================================
# Netlist
# =============================================================================

text = pathlib.Path(args.netlist).read_text()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
modules = re.findall(r"\bmodule\s+(\w+)", text)
if len(modules) != 1:
    finish(False, f"{args.netlist} defines {len(modules)} modules, a flat netlist has one")
top = modules[0]

ports = {}
for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*0\s*\])?\s*([^;]+);",
                                          text):
    size = int(re.match(r"\[\s*(\d+)", width).group(1)) + 1 if width else 1
    for name in names.split(","):
        ports[name.strip()] = (direction, size)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
cells = {}
for statement in text.split(";"):
    match = INSTANCE.match(statement)
    if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        cells[match.group(2).lstrip("\\")] = match.group(1)

required = ["scan_en", "test_mode", "scan_in", "scan_out"] + sorted(set(clocks.values()))
missing = [name for name in required if name not in ports]
if missing:
    finish(False, f"{args.netlist} has no port {', '.join(missing)}")
width = ports["scan_in"][1]
if ports["scan_out"][1] != width or sorted(chains) != list(range(width)):
    finish(False, f"{width} scan_in bits, {ports['scan_out'][1]} scan_out bits and chains "
                  f"{sorted(chains)} in the list")

# Every scan flop in the netlist must be listed exactly once
listed = collections.Counter(instance for flops in chains.values() for instance in flops.values())
twice = [instance for instance, count in listed.items() if count > 1]
absent = [instance for instance in listed if instance not in cells]
plain = [instance for instance in listed if instance in cells and not cells[instance].startswith("SDF")]
unlisted = [instance for instance, cell in cells.items() if cell.startswith("SDF") and instance not in listed]
faults = ([f"{instance} listed twice" for instance in twice[:5]]
          + [f"{instance} is not in the netlist" for instance in absent[:5]]
          + [f"{instance} is a {cells[instance]}, not a scan flop" for instance in plain[:5]]
          + [f"{instance} ({cells[instance]}) is in no chain" for instance in unlisted[:5]])
for fault in faults:
    print(f"scan_shift: {fault}")
if twice or absent or plain or unlisted:
    finish(False, f"chain list against netlist: {len(twice)} listed twice, {len(absent)} absent, "
                  f"{len(plain)} not scan flops, {len(unlisted)} scan flops unlisted")

# =============================================================================
# Cell models
# =============================================================================

# The kit describes its R cells only. The cells that the netlist uses are
# written under their own flavour's name, with each primitive once, into the
# scratch folder. dff.v holds Verilator stand-ins of the same names.
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
kit = flow_home / "platforms/asap7/verilog/stdcell"
kit_files = sorted(path for path in kit.glob("*.v") if path.name != "dff.v")
if not kit_files:
    finish(False, f"no cell models in {kit}")
kit_modules = {}
primitives = {}
for path in kit_files:
    source = path.read_text()
    for match in re.finditer(rf"\bmodule\s+(\w+)_ASAP7_75t_{KIT_FLAVOUR}\b.*?\bendmodule\b", source, re.S):
        kit_modules.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"\bprimitive\s+(\w+)\b.*?\bendprimitive\b", source, re.S):
        primitives.setdefault(match.group(1), match.group(0))

used = sorted(set(cells.values()))
cell_name = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
models = sorted(str(path) for path in pathlib.Path(MODELS).glob("*.sv"))
model_names = {path.stem for path in map(pathlib.Path, models)}
library = ["`timescale 1ns/10ps"] + list(primitives.values())
unknown = []
for cell in used:
    match = cell_name.match(cell)
    if match and match.group(1) in kit_modules:
        library.append(kit_modules[match.group(1)].replace(f"_ASAP7_75t_{KIT_FLAVOUR}",
                                                           f"_ASAP7_75t_{match.group(2)}", 1))
    elif cell not in model_names:
        unknown.append(cell)
if unknown:
    finish(False, f"no model for {', '.join(unknown[:10])}")
cell_file = work / "cells.v"
cell_file.write_text("\n\n".join(library) + "\n")

# =============================================================================
# Testbench
# =============================================================================

lengths = {chain: len(chains[chain]) for chain in range(width)}
longest = max(lengths.values())
cycles = 2 * longest + SNAPSHOTS
generator = random.Random(SEED)
stimulus = [[generator.randint(0, 1) for chain in range(width)] for cycle in range(cycles)]
(work / "stimulus.txt").write_text(
    "".join("".join(str(row[chain]) for chain in reversed(range(width))) + "\n" for row in stimulus))

clock_ports = sorted(set(clocks.values()))
driven = {"scan_en": "1'b1", "test_mode": "1'b1"}
lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
connections = []
for name, (direction, size) in ports.items():
    kind = "reg" if direction == "input" else "wire"
    lines.append(f"  {kind} [{size - 1}:0] {name};")
    connections.append(f"    .{name}({name})")
lines += ["", f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;", "",
          f"  {top} dut (", ",\n".join(connections), "  );", "", "  initial begin",
          '    $readmemb("stimulus.txt", stimulus);']
for name, (direction, size) in ports.items():
    if direction != "input":
        continue
    # Resets held inactive, which test mode passes straight through
    value = driven.get(name, "'1" if name.endswith("rst_n") else "'0")
    lines.append(f"    {name} = {value};")
half = PERIOD_NS / 2
lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
          "      scan_in = stimulus[cycle];",
          f"      #{half};"]
lines += [f"      {clock} = 1'b1;" for clock in clock_ports]
lines += [f"      #{half};"]
lines += [f"      {clock} = 1'b0;" for clock in clock_ports]
lines += ['      $display("SCAN out %0d %b", cycle + 1, scan_out);',
          f"      if (cycle + 1 >= {longest} && cycle + 1 < {longest + SNAPSHOTS}) begin"]
for chain in range(width):
    for position, instance in sorted(chains[chain].items()):
        lines.append(f'        $display("SCAN flop %0d {chain} {position} %b", cycle + 1, '
                     f'dut.\\{instance} .{SCAN_OUTPUT_PIN});')
lines += ["      end", "    end", '    $display("SCAN done");', "    $finish(0);", "  end", "", "endmodule", ""]
bench = work / "scan_shift_tb.v"
bench.write_text("\n".join(lines))

# =============================================================================
# Build and run
# =============================================================================

image = work / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench),
           args.netlist, str(cell_file)] + models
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
for line in unknown[:10]:
    print(f"scan_shift: iverilog: {line}")
if unknown:
    finish(False, f"{len(unknown)} unexpected iverilog messages, see {work / 'compile.log'}")

try:
    result = subprocess.run(["vvp", "-n", image.name], cwd=work, capture_output=True, text=True,
                            timeout=TIMEOUT_S)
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

outputs = {}
states = {}
done = False
unparsed = []
for line in run_log.splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[:2] == ["SCAN", "out"] and len(fields[3]) == width:
        outputs[int(fields[2])] = fields[3]
    elif len(fields) == 6 and fields[:2] == ["SCAN", "flop"]:
        states[(int(fields[2]), int(fields[3]), int(fields[4]))] = fields[5]
    elif fields == ["SCAN", "done"]:
        done = True
    elif line.strip():
        unparsed.append(line)
for line in unparsed[:10]:
    print(f"scan_shift: unparsed: {line}")
if unparsed:
    finish(False, f"{len(unparsed)} unparsed lines in {work / 'run.log'}")
if not done or sorted(outputs) != list(range(1, cycles + 1)):
    finish(False, f"the run ended early, see {work / 'run.log'}")

# After edge e, the flop at position p holds the bit applied before edge
# e - p, inverted p + 1 times, because every SDFH drives QN.
faults = []
for chain in range(width):
    length = lengths[chain]
    parity = length % 2
    column = width - 1 - chain
    observed = [outputs[edge][column] for edge in range(1, cycles + 1)]
    first_known = next((edge for edge, value in enumerate(observed, 1) if value in "01"), None)
    wrong = [edge for edge in range(length, cycles + 1)
             if observed[edge - 1] != str(stimulus[edge - length][chain] ^ parity)]
    misplaced = []
    for position in chains[chain]:
        expected = [str(stimulus[edge - 1 - position][chain] ^ ((position + 1) % 2))
                    for edge in range(longest, longest + SNAPSHOTS)]
        held = [states.get((edge, chain, position)) for edge in range(longest, longest + SNAPSHOTS)]
        if held != expected:
            misplaced.append(position)
    if first_known != length:
        faults.append(f"chain {chain} ({clocks[chain]}): first known scan_out after {first_known} edges, "
                      f"{length} flops listed")
    if wrong:
        faults.append(f"chain {chain}: scan_out wrong at {len(wrong)} of {cycles - length + 1} edges "
                      f"from edge {wrong[0]} on")
    if misplaced:
        first = min(misplaced)
        faults.append(f"chain {chain}: {len(misplaced)} flops hold another position's bit, first "
                      f"{chains[chain][first]} at position {first}")
    print(f"scan_shift: chain {chain:2d} on {clocks[chain]:8s} {length:5d} flops, "
          f"{'inverting' if parity else 'non-inverting'}, "
          f"{'ok' if first_known == length and not wrong and not misplaced else 'FAULT'}")

for fault in faults:
    print(f"scan_shift: {fault}")
summary = (f"{width} chains of {min(lengths.values())} to {longest} flops ({sum(lengths.values())} in all), "
           f"{cycles} shift cycles at {1000 / PERIOD_NS:g} MHz with scan_en and test_mode high")
finish(not faults, summary if not faults else f"{len(faults)} fault{'s' if len(faults) > 1 else ''} in {summary}")
