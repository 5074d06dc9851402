#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench_lanes5.py
# Testbench run of the design built with five lanes
# -----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import subprocess
import sys

LANES = 5

parser = argparse.ArgumentParser()
parser.add_argument("--config", default="signoff/maracayo_ckc.toml")
parser.add_argument("--work", default="build/lanes5")
parser.add_argument("--threads", default="2")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
design = json.loads(pathlib.Path("design.json").read_text())

# Top file with the new default
# The testbench may not override parameters, so the top is copied with its
# default changed and the RTL in rtl/ stays untouched.
top_pattern = re.compile(r"^\s*module\s+" + re.escape(design["top"]) + r"\b", re.MULTILINE)
top_files = [name for name in design["files"] if top_pattern.search(pathlib.Path(name).read_text())]
if len(top_files) != 1:
    sys.exit(f"bench_lanes5: expected one file with module {design['top']}, found {top_files}")
top_file = top_files[0]

lanes_pattern = re.compile(r"(\bparameter\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*)(\d+)")
source = pathlib.Path(top_file).read_text()
matches = lanes_pattern.findall(source)
if len(matches) != 1:
    sys.exit(f"bench_lanes5: expected one LANES parameter in {top_file}, found {len(matches)}")
print(f"bench_lanes5: {top_file} sets LANES = {matches[0][1]}, built here with {LANES}")

copied_top = work / pathlib.Path(top_file).name
copied_top.write_text(lanes_pattern.sub(lambda match: match.group(1) + str(LANES), source))

# Design description and sign-off configuration
design["files"] = [str(copied_top) if name == top_file else name for name in design["files"]]
copied_design = work / "design.json"
copied_design.write_text(json.dumps(design, indent=2) + "\n")

config = pathlib.Path(args.config).read_text()
design_line = re.compile(r'^design\s*=\s*"[^"]*"', re.MULTILINE)
if len(design_line.findall(config)) != 1:
    sys.exit(f"bench_lanes5: expected one design line in {args.config}")
# Its own name keeps the main configuration's pending rows off this run.
copied_config = work / (pathlib.Path(args.config).stem + "_lanes5.toml")
copied_config.write_text(design_line.sub(f'design = "{copied_design}"', config))

# Testbench
command = ["signoff", "run", str(copied_config), "--only", "design,bench",
           "-j", args.threads, "--out", str(work / "signoff")]
print("bench_lanes5:", " ".join(command), flush=True)
sys.exit(subprocess.run(command).returncode)
