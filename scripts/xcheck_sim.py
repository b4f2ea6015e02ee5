#!/usr/bin/env python3
# Hebe-RCU four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

from scan_shift_sim import CLOCK_GATE_MODEL

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = "tests/xcheck_tb.sv"
MACRO_MODELS = ["sim/fakeregfile_64x64.v", "sim/fakeregfile_32x46.v"]
SIMULATION_LIMIT = 300
CONTROL_OUTPUTS = ["dec_ready", "dec_flush", "ren_valid", "sq_valid", "sq_trap_valid", "stc_valid", "apb_pready",
                   "apb_pslverr"]

# The bad input drops the reset from the renamed-op valid flops in a copy of the rename stage
WITHHELD_FILE = "rtl/rcu_rename.sv"
WITHHELD_FROM = "if (reset || flush) begin\n      ren_valid <= '0;"
WITHHELD_TO = "if (flush) begin\n      ren_valid <= '0;"


def step(message):
    print(f"xcheck: {message}", flush=True)


def stop(message, status=2):
    print(f"xcheck: FAIL, {message}", flush=True)
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--work", default="build/own_checks/xcheck")
    parser.add_argument("--design", default="design.json", help="design description whose RTL is simulated")
    parser.add_argument("--withhold-reset", action="store_true",
                        help="simulate a copy in which ren_valid has no reset")
    args = parser.parse_args()
    started = time.time()

    # Check tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")

    # Refuse Icarus 12 and older, which stall before the resets are released on this RTL
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    match = re.search(r"Icarus Verilog version (\d+)", version.stdout + version.stderr)
    if match is None or int(match.group(1)) < 13:
        stop(f"{shutil.which('iverilog')} is not Icarus 13 or later")

    # Collect the sources
    with open(os.path.join(ROOT, args.design)) as design_file:
        design = json.load(design_file)
    sources = [TESTBENCH] + design["files"] + MACRO_MODELS
    for path in sources:
        if not os.path.isfile(os.path.join(ROOT, path)):
            stop(f"{path} is missing")
    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)
    sources = [os.path.join(ROOT, path) for path in sources]

    # Write the clock gate model
    clock_gate = os.path.join(work, "ICGx1_ASAP7_75t_L.v")
    with open(clock_gate, "w") as model:
        model.write(CLOCK_GATE_MODEL)
    sources.append(clock_gate)

    # Withhold one reset in a copy when asked
    name = "good"
    if args.withhold_reset:
        with open(os.path.join(ROOT, WITHHELD_FILE)) as original:
            text = original.read()
        if text.count(WITHHELD_FROM) != 1:
            stop(f"the ren_valid reset is no longer written as expected in {WITHHELD_FILE}")
        copy = os.path.join(work, "withheld", os.path.basename(WITHHELD_FILE))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as target:
            target.write(text.replace(WITHHELD_FROM, WITHHELD_TO))
        sources[sources.index(os.path.join(ROOT, WITHHELD_FILE))] = copy
        name = "withheld"
        step(f"ren_valid reset withheld in {os.path.relpath(copy, ROOT)}")

    # Compile
    # Icarus notes every always_* block whose constant part selects make it sensitive to the whole vector.
    # That costs only speed, so those notes stay in the log.
    image = os.path.join(work, f"xcheck_{name}.vvp")
    log = os.path.join(work, f"iverilog_{name}.log")
    with open(log, "w") as log_file:
        result = subprocess.run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image] + sources,
                                cwd=ROOT, stdout=log_file, stderr=subprocess.STDOUT)
    with open(log) as log_file:
        messages = [line for line in log_file if "constant selects in always_* processes" not in line]
    sys.stdout.write("".join(messages[:20]))
    if result.returncode != 0:
        stop(f"iverilog exited with {result.returncode}, see {os.path.relpath(log, ROOT)}")
    step(f"compiled {len(sources)} files in {time.time() - started:.0f} s")

    # Simulate
    run_start = time.time()
    log = os.path.join(work, f"vvp_{name}.log")
    lines = []
    with subprocess.Popen(["vvp", "-n", image], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True) as process, open(log, "w") as log_file:
        timer = threading.Timer(SIMULATION_LIMIT, process.kill)
        timer.start()
        for line in process.stdout:
            log_file.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("xcheck:") and " result " not in line:
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    if time.time() - run_start >= SIMULATION_LIMIT:
        stop(f"vvp ran past {SIMULATION_LIMIT} s, see {os.path.relpath(log, ROOT)}")
    if process.returncode != 0:
        stop(f"vvp exited with {process.returncode}, see {os.path.relpath(log, ROOT)}")
    step(f"simulation took {time.time() - run_start:.0f} s")

    # Judge the results
    results = []
    traffic = {}
    timeouts = None
    for line in lines:
        match = re.match(r"xcheck: result (\S+)\s+(.+?)\s+(\d+)\s+(\d+)$", line)
        if match:
            results.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
        match = re.match(r"xcheck: traffic (.*)$", line)
        if match:
            fields = match.group(1).split()
            traffic = dict(zip(fields[0::2], map(int, fields[1::2])))
        match = re.match(r"xcheck: timeouts (\d+)$", line)
        if match:
            timeouts = int(match.group(1))
    if not results or timeouts is None:
        stop("the testbench did not finish its report", 1)

    failures = []
    print(f"{'output':22}  {'checked when':17}  {'cycles':>6}  {'unknown':>7}  result")
    for output, when, cycles, unknown in results:
        result = "PASS" if cycles > 0 and unknown == 0 else "FAIL"
        if result == "FAIL":
            failures.append(output)
        print(f"{output:22}  {when:17}  {cycles:6d}  {unknown:7d}  {result}")
    checked = {output for output, _, cycles, _ in results if cycles > 0}
    missing = [output for output in CONTROL_OUTPUTS if output not in checked]
    if missing:
        failures.append(f"unchecked {', '.join(missing)}")
    for event in ("renamed", "flushes", "traps", "stores", "apb"):
        if traffic.get(event, 0) == 0:
            failures.append(f"no {event} seen")
    if timeouts:
        failures.append(f"{timeouts} timeouts")

    elapsed = time.time() - started
    if failures:
        step(f"FAIL, {'; '.join(failures)} ({elapsed:.0f} s)")
        sys.exit(1)
    step(f"PASS, no control output unknown after reset ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
