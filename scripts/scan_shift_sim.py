#!/usr/bin/env python3
# Hebe-RCU scan shift simulation

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "hebe_rcu"
MACRO_MODELS = ["sim/fakeregfile_64x64.v", "sim/fakeregfile_32x46.v"]
CORE_CLOCK = "clk"
APB_CLOCK = "apb_pclk"

# Shift periods are in testbench units. The APB period is not a multiple of the core one,
# so the two clocks drift against each other during the flush.
CORE_PERIOD = 10
APB_PERIOD = 34
EXTRA_CYCLES = 16
SEED = 7
SIMULATION_LIMIT = 300

# Clock gate, latch open while CLK is low
CLOCK_GATE_MODEL = """\
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def step(message):
    print(f"scan-sim: {message}", flush=True)


def stop(message, status=2):
    print(f"scan-sim: FAIL, {message}", flush=True)
    sys.exit(status)


def run(command, log, cwd=ROOT, stdin=None, limit=None):
    with open(log, "w") as log_file:
        try:
            result = subprocess.run(command, cwd=cwd, input=stdin, text=True, stdout=log_file,
                                    stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            stop(f"{os.path.basename(command[0])} ran past {limit} s, see {os.path.relpath(log, ROOT)}")
    if result.returncode != 0:
        with open(log) as log_file:
            tail = log_file.readlines()[-15:]
        sys.stdout.write("".join(tail))
        stop(f"{command[0]} exited with {result.returncode}, see {os.path.relpath(log, ROOT)}")


def read_chains(path):
    chains = []
    header = re.compile(r"chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]")
    with open(path) as chain_file:
        for line in chain_file:
            match = header.match(line)
            if match:
                number, clock, length, port_in, port_out = match.groups()
                if not number == port_in == port_out:
                    stop(f"chain {number} does not run from scan_in[{number}] to scan_out[{number}]")
                chains.append({"number": int(number), "clock": clock, "length": int(length), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                stop(f"unexpected line in {path}: {line.strip()}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            stop(f"chain {chain['number']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if [chain["number"] for chain in chains] != list(range(len(chains))):
        stop("chains are not numbered from 0 in order")
    return chains


def verilog_name(name):
    # Turn an odb name such as a\[3\]_reg into the escaped Verilog identifier
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        return plain
    return "\\" + plain


def read_netlist(path):
    instances = {}
    ports = []
    with open(path) as netlist:
        statements = netlist.read().split(";")
    for statement in statements:
        match = PORT.match(statement + ";")
        if match:
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports.append((direction, name, width))
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", statement))
            instances[match.group(2)] = (match.group(1), pins)
    return instances, ports


def break_chain(netlist, broken, chain):
    # Tie the middle flop's scan input low, so that nothing upstream reaches scan_out
    target = verilog_name(chain["flops"][len(chain["flops"]) // 2])
    opening = re.compile(r"^\s*\w+\s+" + re.escape(target) + r"\s*\(")
    with open(netlist) as source:
        lines = source.readlines()
    inside = False
    for index, line in enumerate(lines):
        if not inside and opening.match(line):
            inside = True
        if inside:
            lines[index], count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", line)
            if count:
                break
            if line.rstrip().endswith(");"):
                stop(f"{target} has no SI pin")
    else:
        stop(f"{target} is not in the netlist")
    with open(broken, "w") as target_file:
        target_file.writelines(lines)
    return target


def write_cell_models(instances, work, library_dir):
    libraries = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_TT_*.lib")))
    if not libraries:
        stop(f"no Liberty files in {os.path.relpath(library_dir, ROOT)}, run make platform")
    models = os.path.join(work, "cells.v")

    # Convert the Liberty functions to Verilog
    # The clock gate has no function in Liberty, so it is skipped here and modelled by hand.
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    with open(models) as model_file:
        known = set(re.findall(r"^module\s+(\w+)", model_file.read(), re.M))

    # Add the clock gate and empty shells for physical cells
    macros = {os.path.splitext(os.path.basename(path))[0] for path in MACRO_MODELS}
    missing = sorted({cell for cell, _ in instances.values()} - known - macros - {"ICGx1_ASAP7_75t_L"})
    with open(models, "a") as model_file:
        model_file.write("\n" + CLOCK_GATE_MODEL)
        for cell in missing:
            if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                stop(f"no model for cell {cell}")
            model_file.write(f"\nmodule {cell};\nendmodule\n")
    return models


def write_testbench(path, ports, core_cycles, apb_cycles, core_width):
    drives = {
        CORE_CLOCK: "clk",
        APB_CLOCK: "apb_pclk",
        "scan_en": "1'b1",
        "scan_in": "{apb_in, core_in}",
        "scan_out": "scan_out",
        "rst_n": "1'b1",
        "apb_presetn": "1'b1",
    }
    connections = []
    for direction, name, _ in ports:
        if name in drives:
            connections.append(f"    .{name}({drives[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    scan_width = dict((name, width) for _, name, width in ports)["scan_out"]
    connections = ",\n".join(connections)
    text = f"""\
module scan_shift_tb;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [{core_width - 1}:0] core_in = '0;
  logic apb_in = 1'b0;
  wire [{scan_width - 1}:0] scan_out;
  logic [{core_width - 1}:0] core_pattern [0:{core_cycles - 1}];
  logic apb_pattern [0:{apb_cycles - 1}];
  bit core_done = 1'b0;
  bit apb_done = 1'b0;
  int core_log;
  int apb_log;

  {DESIGN} dut (
{connections}
  );

  // Shift the core chains
  initial begin
    $readmemh("core_pattern.hex", core_pattern);
    core_log = $fopen("core_out.hex", "w");
    #1;
    for (int cycle = 0; cycle < {core_cycles}; cycle++) begin
      $fwrite(core_log, "%h\\n", scan_out[{core_width - 1}:0]);
      core_in = core_pattern[cycle];
      #{CORE_PERIOD // 2} clk = 1'b1;
      #{CORE_PERIOD // 2} clk = 1'b0;
    end
    $fclose(core_log);
    core_done = 1'b1;
  end

  // Shift the APB chain
  initial begin
    $readmemh("apb_pattern.hex", apb_pattern);
    apb_log = $fopen("apb_out.hex", "w");
    #1;
    for (int cycle = 0; cycle < {apb_cycles}; cycle++) begin
      $fwrite(apb_log, "%h\\n", scan_out[{core_width}]);
      apb_in = apb_pattern[cycle];
      #{APB_PERIOD // 2} apb_pclk = 1'b1;
      #{APB_PERIOD // 2} apb_pclk = 1'b0;
    end
    $fclose(apb_log);
    apb_done = 1'b1;
  end

  initial begin
    wait (core_done && apb_done);
    $finish;
  end

endmodule
"""
    with open(path, "w") as testbench:
        testbench.write(text)


def write_patterns(work, core_cycles, apb_cycles, core_width):
    generator = random.Random(SEED)
    core = [generator.getrandbits(core_width) for _ in range(core_cycles)]
    apb = [generator.getrandbits(1) for _ in range(apb_cycles)]
    digits = (core_width + 3) // 4
    with open(os.path.join(work, "core_pattern.hex"), "w") as pattern:
        pattern.writelines(f"{value:0{digits}x}\n" for value in core)
    with open(os.path.join(work, "apb_pattern.hex"), "w") as pattern:
        pattern.writelines(f"{value:x}\n" for value in apb)
    return core, apb


def read_samples(path, count):
    with open(path) as samples:
        values = [int(line, 16) for line in samples if line.strip()]
    if len(values) != count:
        stop(f"{os.path.basename(path)} holds {len(values)} samples, not {count}")
    return values


def find_delay(sent, seen, longest):
    # Return the delay and inversion at which scan_out repeats scan_in, or None
    matches = []
    for delay in range(1, longest + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, len(seen))):
                matches.append((delay, inverted))
    return matches[0] if len(matches) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of the placed netlist")
    parser.add_argument("--database", default="build/pnr/3_place.odb")
    parser.add_argument("--chains", default="build/pnr/reports/scan_chains.txt")
    parser.add_argument("--liberty-dir", default="build/platform/asap7/lib/NLDM")
    parser.add_argument("--work", default="build/own_checks/scan")
    parser.add_argument("--break-chain", type=int, metavar="N", help="cut chain N in a copy of the netlist")
    args = parser.parse_args()
    started = time.time()

    # Check tools and inputs
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    database = os.path.join(ROOT, args.database)
    chain_path = os.path.join(ROOT, args.chains)
    for path in [database, chain_path] + [os.path.join(ROOT, model) for model in MACRO_MODELS]:
        if not os.path.isfile(path):
            stop(f"{os.path.relpath(path, ROOT)} is missing")
    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)

    # Read the chain order
    chains = read_chains(chain_path)
    core_chains = [chain for chain in chains if chain["clock"] == CORE_CLOCK]
    apb_chains = [chain for chain in chains if chain["clock"] == APB_CLOCK]
    if len(apb_chains) != 1 or apb_chains[0] is not chains[-1] or len(core_chains) != len(chains) - 1:
        stop(f"expected chains on {CORE_CLOCK} followed by one on {APB_CLOCK}")
    step(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops in {args.chains}")

    # Write the placed netlist
    netlist = os.path.join(work, f"{DESIGN}.v")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"], os.path.join(work, "write_verilog.log"),
        stdin=f"read_db {database}\nwrite_verilog {netlist}\n")
    instances, ports = read_netlist(netlist)
    step(f"netlist written from {args.database}, {len(instances)} instances")

    # Match the chain file against the scan flops
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    listed = [verilog_name(name) for chain in chains for name in chain["flops"]]
    unknown = [name for name in listed if name not in scan_flops]
    if unknown:
        stop(f"{len(unknown)} chain entries are not scan flops in the netlist, first {unknown[0]}", 1)
    if len(set(listed)) != len(listed) or set(listed) != scan_flops:
        stop(f"the chains hold {len(set(listed))} distinct flops and the netlist {len(scan_flops)}", 1)
    step(f"chain file matches the {len(scan_flops)} scan flops of the netlist")

    # Count the flops behind clock gates, which shift only if the gates pass the clock
    gated_clocks = {pins.get("GCLK") for cell, pins in instances.values() if cell.startswith("ICG")}
    gated_flops = sum(instances[name][1].get("CLK") in gated_clocks for name in scan_flops)
    step(f"{gated_flops} scan flops behind {len(gated_clocks)} clock gates")

    # Cut one chain in a copy when asked
    sources = netlist
    build_name = "good"
    if args.break_chain is not None:
        if not 0 <= args.break_chain < len(chains):
            stop(f"there is no chain {args.break_chain}")
        sources = os.path.join(work, f"{DESIGN}_broken.v")
        target = break_chain(netlist, sources, chains[args.break_chain])
        build_name = f"broken_{args.break_chain}"
        step(f"chain {args.break_chain} cut at {target}, SI tied low")

    # Write the models, the patterns and the testbench
    models = write_cell_models(instances, work, os.path.join(ROOT, args.liberty_dir))
    core_width = len(core_chains)
    core_cycles = 2 * max(chain["length"] for chain in core_chains) + EXTRA_CYCLES
    apb_cycles = 2 * apb_chains[0]["length"] + EXTRA_CYCLES
    core_pattern, apb_pattern = write_patterns(work, core_cycles, apb_cycles, core_width)
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, ports, core_cycles, apb_cycles, core_width)
    step(f"shifting {core_cycles} cycles on {CORE_CLOCK} and {apb_cycles} on {APB_CLOCK}, scan_en high")

    # Build with Verilator
    # Compile the C++ without optimization. It then builds in about 20 s instead of 95 s, and the flush
    # still runs in well under a second.
    object_dir = os.path.join(work, f"obj_{build_name}")
    build_start = time.time()
    run(["verilator", "--binary", "-j", "4", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", object_dir, "-o", "scan_shift_tb",
         testbench, sources, models] + [os.path.join(ROOT, model) for model in MACRO_MODELS],
        os.path.join(work, f"verilator_{build_name}.log"))
    step(f"Verilator build took {time.time() - build_start:.0f} s")

    # Run the flush
    for name in ("core_out.hex", "apb_out.hex"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    run_start = time.time()
    run([os.path.join(object_dir, "scan_shift_tb")], os.path.join(work, f"run_{build_name}.log"), cwd=work,
        limit=SIMULATION_LIMIT)
    step(f"simulation took {time.time() - run_start:.1f} s")

    # Compare each scan_out with its scan_in
    core_seen = read_samples(os.path.join(work, "core_out.hex"), core_cycles)
    apb_seen = read_samples(os.path.join(work, "apb_out.hex"), apb_cycles)
    failures = 0
    core_longest = max(chain["length"] for chain in core_chains)
    print(f"{'chain':>5}  {'clock':8}  {'listed':>6}  {'found':>5}  {'inverted':8}  result")
    for chain in chains:
        number = chain["number"]
        if chain["clock"] == CORE_CLOCK:
            sent = [(value >> number) & 1 for value in core_pattern]
            seen = [(value >> number) & 1 for value in core_seen]
            longest = core_cycles - core_longest
        else:
            sent = apb_pattern
            seen = apb_seen
            longest = apb_cycles - chain["length"]
        match = find_delay(sent, seen, longest)
        expected = (chain["length"], chain["length"] % 2)
        result = "PASS" if match == expected else "FAIL"
        failures += result == "FAIL"
        found = f"{match[0]:5d}  {'yes' if match[1] else 'no':8}" if match else f"{'none':>5}  {'-':8}"
        print(f"{number:5d}  {chain['clock']:8}  {chain['length']:6d}  {found}  {result}")

    elapsed = time.time() - started
    if failures:
        step(f"FAIL, {failures} of {len(chains)} chains do not shift ({elapsed:.0f} s)")
        sys.exit(1)
    step(f"PASS, {len(chains)} chains shift end to end ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
