#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Generate, compile and check the Murphi models
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import time

HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 300
THREADS = 2

# Each run is a model with some constants replaced. The starvation run keeps
# the threshold out of the way and sends only clean and failing lines, so that
# six tags can keep the lanes full while two lines wait for trials. The flow
# runs set THRESHOLD to QUEUE_DEPTH - AFTER_FLAG - 2 with more tags than the
# trial queue and the return path hold, the second with a trial queue deeper
# than the return FIFO.
RUNS = [
    ("messages",            "ckc_messages.m",  {}),
    ("messages_starvation", "ckc_messages.m",  {"TAGS": 6, "CHOICES": 3,
                                                "QUEUE_DEPTH": 6, "FIFO_DEPTH": 4}),
    ("messages_flow",       "ckc_messages.m",  {"TAGS": 5, "CHOICES": 5,
                                                "QUEUE_DEPTH": 3, "FIFO_DEPTH": 1,
                                                "THRESHOLD": 0}),
    ("messages_flow_queue", "ckc_messages.m",  {"TAGS": 6, "CHOICES": 3,
                                                "QUEUE_DEPTH": 4, "FIFO_DEPTH": 2,
                                                "AFTER_FLAG": 0, "THRESHOLD": 2}),
    ("sequencer",           "ckc_sequencer.m", {}),
]


def fail(message):
    print(f"run.py: {message}", file=sys.stderr)
    sys.exit(1)


def apply_constants(text, constants):
    for name, value in constants.items():
        pattern = re.compile(rf"^(\s+{name}\s*:\s*)-?\d+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            fail(f"constant {name} found {count} times")
    return text


def check(name, model, constants, work):
    source = work / f"{name}.m"
    verifier_c = work / f"{name}.c"
    verifier = work / name
    log = work / f"{name}.log"
    source.write_text(apply_constants((HERE / model).read_text(), constants))

    # generate and compile
    commands = [
        ["rumur", "--threads", str(THREADS), "--colour", "off",
         "--deadlock-detection", "stuttering", "--output", str(verifier_c), str(source)],
        ["gcc", "-O2", "-mcx16", "-o", str(verifier), str(verifier_c), "-lpthread"],
    ]
    for command in commands:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            return False, f"{command[0]} failed with exit code {result.returncode}"

    # explore
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(verifier)], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return False, f"time-out after {TIME_LIMIT} s"
    seconds = time.monotonic() - start
    text = log.read_text()

    explored = re.search(r"(\d+) states, (\d+) rules fired", text)
    states = f"{int(explored.group(1)):,} states" if explored else "no state count"
    summary = f"{states} in {seconds:.0f} s"
    if result.returncode == 0 and "No error found." in text and explored:
        return True, summary

    trace = text[text.find("The following is the error trace"):] if "error trace" in text else text
    lines = [line for line in trace.splitlines() if "states explored in" not in line]
    print("\n".join(lines[:400]))
    return False, f"{summary}, exit code {result.returncode}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", action="append", choices=[run[0] for run in RUNS],
                        help="run only this check (can be repeated)")
    parser.add_argument("--work", type=pathlib.Path,
                        help="keep the generated models, verifiers and logs here")
    arguments = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    selected = [run for run in RUNS if not arguments.only or run[0] in arguments.only]
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory(prefix="ckc_murphi_") as scratch:
        work = arguments.work or pathlib.Path(scratch)
        work.mkdir(parents=True, exist_ok=True)
        for name, model, constants in selected:
            ok, summary = check(name, model, constants, work)
            print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {summary}", flush=True)
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(selected) else 1


if __name__ == "__main__":
    sys.exit(main())
