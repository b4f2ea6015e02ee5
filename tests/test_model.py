#!/usr/bin/env python3
# Hebe-RCU model checks

import argparse
import importlib.util
import os
import random
import shutil
import sys
import tempfile
from pathlib import Path

MODEL_PATH = Path(__file__).resolve().parent.parent / "model" / "hebe_rcu_model.py"

MUTATIONS = {
    "free-order": (
        "        for tag in freed:\n",
        "        for tag in reversed(freed):\n",
    ),
    "dependency": (
        "        return local.get(register, self.map_table[register])\n",
        "        return self.map_table[register]\n",
    ),
    "window-cut": (
        "        self.alloc = (report.seq + 1) % SEQUENCE_SPACE\n",
        "        self.alloc = self.alloc\n",
    ),
    "walk-order": (
        "        walk = [(start - step) % SEQUENCE_SPACE",
        "        walk = [(fault + step) % SEQUENCE_SPACE",
    ),
    "split": (
        "        if len(branches) >= 2:\n",
        "        if len(branches) >= 5:\n",
    ),
}

HELP = """\
Checks the Hebe-RCU reference model against hand-worked cases from the
interface and against a random run. Every case runs, and the exit status is
non-zero when any of them fails.

To see the checks catch a broken model, pass --mutate NAME (or set
HEBE_MODEL_MUTATION=NAME). The model is then copied to a temporary directory
with one rule changed by a text substitution, and every case runs on that
copy. The run is expected to fail. Names:
  free-order   freed tags join the free list in reverse commit order
  dependency   sources ignore older lanes of the same group
  window-cut   a mispredict leaves the allocation pointer where it was
  walk-order   the exception walk runs oldest first
  split        a group with two branches is not split
"""


def load_model(mutation):
    source = MODEL_PATH.read_text()
    if mutation:
        old, new = MUTATIONS[mutation]
        if source.count(old) != 1:
            sys.exit(f"mutation {mutation} no longer matches the model source")
        source = source.replace(old, new)
    directory = tempfile.mkdtemp(prefix="hebe_model_")
    path = Path(directory) / "hebe_rcu_model.py"
    path.write_text(source)
    spec = importlib.util.spec_from_file_location("hebe_rcu_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    shutil.rmtree(directory)
    return module


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def expect_equal(actual, expected, what):
    if actual == expected:
        return

    # Point at the first difference of a long list
    if isinstance(actual, list) and isinstance(expected, list) and max(len(actual), len(expected)) > 12:
        index = next((k for k, pair in enumerate(zip(actual, expected)) if pair[0] != pair[1]), None)
        if index is None:
            raise CheckFailed(f"{what}: expected {len(expected)} entries, got {len(actual)}")
        raise CheckFailed(f"{what}: entry {index} expected {expected[index]}, got {actual[index]}")
    raise CheckFailed(f"{what}: expected {expected}, got {actual}")


# Stimulus builders

def lane(dst=None, src1=None, src2=None, branch=False, store=False, payload=0, pc=0, queue=0):
    return {
        "dst": dst, "src1": src1, "src2": src2, "branch": branch,
        "store": store, "payload": payload, "pc": pc, "queue": queue,
    }


def decode_inputs(lanes):
    ports = {}
    fields = {
        "dec_valid": [], "dec_src1": [], "dec_src1_en": [], "dec_src2": [], "dec_src2_en": [],
        "dec_dst": [], "dec_dst_en": [], "dec_branch": [], "dec_store": [], "dec_queue": [],
        "dec_payload": [], "dec_pc": [],
    }
    for entry in lanes:
        entry = entry or {}
        fields["dec_valid"].append(1 if entry else 0)
        fields["dec_src1"].append(entry.get("src1") or 0)
        fields["dec_src1_en"].append(int(entry.get("src1") is not None))
        fields["dec_src2"].append(entry.get("src2") or 0)
        fields["dec_src2_en"].append(int(entry.get("src2") is not None))
        fields["dec_dst"].append(entry.get("dst") or 0)
        fields["dec_dst_en"].append(int(entry.get("dst") is not None))
        fields["dec_branch"].append(int(entry.get("branch", False)))
        fields["dec_store"].append(int(entry.get("store", False)))
        fields["dec_queue"].append(entry.get("queue", 0))
        fields["dec_payload"].append(entry.get("payload", 0))
        fields["dec_pc"].append(entry.get("pc", 0))
    widths = {"dec_src1": 6, "dec_src2": 6, "dec_dst": 6, "dec_queue": 3, "dec_payload": 32, "dec_pc": 46}
    for name, values in fields.items():
        ports[name] = rcu_model.pack(values, widths.get(name, 1))
    return ports


def report_inputs(reports):
    values = {"cmp_valid": [], "cmp_seq": [], "cmp_exc": [], "cmp_cause": [], "cmp_mispredict": [], "cmp_ckpt": []}
    for entry in reports:
        values["cmp_valid"].append(1)
        values["cmp_seq"].append(entry["seq"])
        values["cmp_exc"].append(int(entry.get("exc", False)))
        values["cmp_cause"].append(entry.get("cause", 0))
        values["cmp_mispredict"].append(int(entry.get("mispredict", False)))
        values["cmp_ckpt"].append(entry.get("ckpt", 0))
    widths = {"cmp_seq": 8, "cmp_cause": 5, "cmp_ckpt": 6}
    return {name: rcu_model.pack(items, widths.get(name, 1)) for name, items in values.items()}


def done(*seqs):
    return [{"seq": seq} for seq in seqs]


def renamed_lanes(out):
    lanes = []
    for index in range(4):
        if not (out["ren_valid"] >> index) & 1:
            continue
        entry = {
            "lane": index,
            "seq": rcu_model.field(out["ren_seq"], index, 8),
            "ckpt": rcu_model.field(out["ren_ckpt"], index, 6),
            "payload": rcu_model.field(out["ren_payload"], index, 32),
            "branch": bool((out["ren_branch"] >> index) & 1),
            "store": bool((out["ren_store"] >> index) & 1),
            "src1": None, "src2": None, "dst": None,
        }
        for name in ("src1", "src2", "dst"):
            if (out[f"ren_{name}_en"] >> index) & 1:
                entry[name] = rcu_model.field(out[f"ren_{name}_tag"], index, 8)
        lanes.append(entry)
    return lanes


def store_commits(out):
    return [rcu_model.field(out["stc_seq"], slot, 8) for slot in range(4) if (out["stc_valid"] >> slot) & 1]


class Bench:

    def __init__(self):
        self.rcu = rcu_model.HebeRcuModel()
        self.trace = []

    @property
    def cycle(self):
        return self.rcu.cycle

    def step(self, group=None, reports=(), ren_ready=1, rst_n=1):
        ports = {"ren_ready": ren_ready, "rst_n": rst_n}
        if group is not None:
            ports.update(decode_inputs(group))
        if reports:
            ports.update(report_inputs(reports))
        out = self.rcu.step(ports)
        self.trace.append(out)
        return out

    def reset(self):
        for _ in range(2):
            self.step(rst_n=0)
        released = self.cycle
        while not self.rcu.outputs()["dec_ready"]:
            self.step()
            expect(self.cycle < released + 10, "dec_ready never rose after reset")
        return self.cycle - released

    def send(self, group):
        expect(self.rcu.outputs()["dec_ready"], f"dec_ready low in cycle {self.cycle}")
        return self.step(group=group)

    def run_until_renamed(self, count, since=None, limit=20):
        seen = []
        for out in self.trace[since:] if since is not None else []:
            seen.extend(renamed_lanes(out))
        for _ in range(limit):
            if len(seen) >= count:
                return seen
            seen.extend(renamed_lanes(self.step()))
        raise CheckFailed(f"only {len(seen)} of {count} ops renamed")

    def idle(self, cycles, reports=()):
        outs = []
        for _ in range(cycles):
            outs.append(self.step(reports=reports))
            reports = ()
        return outs


def tags_of(lanes):
    return [(entry["seq"], entry["src1"], entry["src2"], entry["dst"], entry["ckpt"]) for entry in lanes]


# Reset, rename and commit

def case_rename_commit():
    bench = Bench()
    latency = bench.reset()
    expect_equal(latency, 3, "cycles from rst_n high to dec_ready high")

    group_a = [
        lane(dst=1, src1=2, src2=3),
        lane(dst=2, src1=1, src2=4),
        lane(src1=2, store=True),
        lane(dst=1, src1=1),
    ]
    group_b = [lane(dst=3, src1=1), None, lane(dst=1, src1=2, src2=3), None]

    # Check the two-cycle rename latency
    start = bench.cycle
    out = bench.send(group_a)
    expect_equal(out["ren_valid"], 0, "ren_valid in the send cycle")
    out = bench.send(group_b)
    expect_equal(out["ren_valid"], 0, "ren_valid in the capture cycle")
    out = bench.step()
    expect_equal(bench.cycle - 1 - start, 2, "cycles from decode to ren_*")
    expect_equal(tags_of(renamed_lanes(out)), [
        (0, 2, 3, 64, 63),
        (1, 64, 4, 65, 63),
        (2, 65, None, None, 63),
        (3, 64, None, 66, 63),
    ], "group A")
    out = bench.step()
    expect_equal(out["ren_valid"], 0b0101, "group B ren_valid")
    expect_equal(tags_of(renamed_lanes(out)), [
        (4, 66, None, 67, 63),
        (5, 65, 67, 68, 63),
    ], "group B")

    # Complete out of order and watch four commits in one cycle
    bench.step(reports=done(3, 1, 0, 2))
    bench.step(reports=done(5, 4))
    commits = []
    for _ in range(6):
        bench.step()
        commits.append(bench.rcu.counters["COMMITS"])
    # COMMITS counts at the edge that loads the stores into stc_*, two edges after the decision
    expect_equal(commits[:4], [0, 4, 6, 6], "COMMITS after each cycle")
    stores = [(index, store_commits(out)) for index, out in enumerate(bench.trace[-6:]) if out["stc_valid"]]
    expect_equal(stores, [(2, [2])], "store commit two cycles after its commit")

    # Check the free-list order
    free = bench.rcu.free_tags()
    expect_equal(free[-5:], [1, 2, 64, 3, 66], "tail of the free list")
    expect_equal(free[:3], [69, 70, 71], "head of the free list")
    expect_equal(len(free), 192, "free tags with an empty window")
    expect_equal(bench.rcu.map_table[1:4], [68, 65, 67], "map entries r1 to r3")

    # Wrap the free list with a stream that writes r8 to r15
    total = 272
    stream = [lane(dst=8 + index % 8, payload=index) for index in range(total)]
    renamed = []
    pending = []
    while len(renamed) < total:
        group = stream[:4] if stream and bench.rcu.outputs()["dec_ready"] else None
        out = bench.step(group=group, reports=done(*pending[:4]))
        pending = pending[4:]
        if group is not None:
            del stream[:4]
        lanes = renamed_lanes(out)
        renamed.extend(lanes)
        pending.extend(entry["seq"] for entry in lanes)
        expect(bench.cycle < 400, f"stream stalled after {len(renamed)} ops")
    tags = [entry["dst"] for entry in renamed]
    expected = [69 + index for index in range(187)] + [1, 2, 64, 3, 66] + list(range(8, 16))
    expected += [69 + index for index in range(total - len(expected))]
    expect_equal(tags, expected, "tags handed out over a free-list wrap")
    print("  renamed 278 ops, free list wrapped in commit order")


# Mispredict recovery

def build_branch_window(bench):
    since = len(bench.trace)
    bench.send([lane(dst=1, payload=1), lane(dst=2, branch=True, payload=2), lane(dst=3), lane(dst=1)])
    bench.send([lane(dst=4), lane(dst=5), lane(dst=6), lane(dst=7)])
    lanes = bench.run_until_renamed(8, since)
    expect_equal([entry["ckpt"] for entry in lanes], [63, 0, 0, 0, 0, 0, 0, 0], "checkpoints of the window")
    expect_equal([entry["dst"] for entry in lanes], list(range(64, 72)), "destination tags of the window")
    return lanes


def case_mispredict():
    bench = Bench()
    bench.reset()
    build_branch_window(bench)

    # Report the mispredict in cycle 0 and keep decode busy
    wrong_path = [lane(dst=9, payload=0xBAD)] * 4
    report_cycle = bench.cycle
    outs = [bench.step(group=wrong_path, reports=[{"seq": 0}, {"seq": 1, "mispredict": True, "ckpt": 0}])]
    for _ in range(3):
        outs.append(bench.step(group=wrong_path))
    ready_cycle = bench.cycle
    outs.append(bench.send([lane(dst=3, src1=1, src2=3), lane(dst=1, src1=4), None, None]))
    outs.extend(bench.idle(3))

    squash = [index for index, out in enumerate(outs) if out["sq_valid"]]
    expect_equal(squash, [2], "squash cycles after the report")
    out = outs[2]
    expect_equal(out["sq_valid"], 0x3F, "sq_valid")
    expect_equal([out[f"sq_seq_q{queue}"] for queue in range(6)], [2] * 6, "sq_seq copies")
    expect_equal((out["dec_flush"], out["dec_flush_seq"]), (1, 2), "dec_flush")
    expect_equal(out["ren_valid"], 0, "ren_valid in the squash cycle")
    expect_equal([out["dec_ready"] for out in outs[:5]], [1, 1, 0, 0, 1], "dec_ready in cycles 0 to 4")
    expect_equal(ready_cycle - report_cycle, 4, "recovery cycles")

    # Only the correct-path group appears, in cycle 6
    renamed = [(index, renamed_lanes(out)) for index, out in enumerate(outs) if out["ren_valid"]]
    expect_equal(len(renamed), 1, "groups on ren_* after the report")
    expect_equal(renamed[0][0], 6, "cycle of the first correct-path group")
    expect_equal(tags_of(renamed[0][1]), [(2, 64, 3, 66, 0), (3, 4, None, 67, 0)], "correct-path group")

    # The branch committed and released its checkpoint
    expect_equal(bench.rcu.commit, 2, "commit pointer")
    expect_equal(bench.rcu.live_checkpoints(), 0, "live checkpoints")
    expect_equal(bench.rcu.counters["MISPRED"], 1, "MISPRED")
    print("  squash in cycle 2, dec_ready back in cycle 4, restored tags exact")

    # An older mispredict restarts the recovery
    bench = Bench()
    bench.reset()
    bench.send([lane(dst=1, branch=True), lane(dst=2), lane(dst=3, branch=True), lane(dst=4)])
    bench.send([lane(dst=5, branch=True), lane(dst=6), None, None])
    bench.run_until_renamed(6)
    outs = [bench.step(reports=[{"seq": 4, "mispredict": True, "ckpt": 2}, {"seq": 5}])]
    outs.append(bench.step(reports=[{"seq": 2, "mispredict": True, "ckpt": 1}]))
    outs.extend(bench.idle(6))
    squash = [(index, out["sq_seq_q0"]) for index, out in enumerate(outs) if out["sq_valid"]]
    expect_equal(squash, [(2, 5), (3, 3)], "squash cycles and numbers")
    first_ready = next(index for index, out in enumerate(outs) if index > 2 and out["dec_ready"])
    expect_equal(first_ready, 5, "dec_ready after the older report")
    expect_equal(bench.rcu.alloc, 3, "allocation pointer")
    expect_equal(bench.rcu.map_table[1:7], [64, 65, 66, 4, 5, 6], "map after the older restore")

    # Two mispredicts in one cycle take the older
    bench = Bench()
    bench.reset()
    bench.send([lane(dst=1, branch=True), lane(dst=2), lane(dst=3, branch=True), lane(dst=4)])
    bench.run_until_renamed(4)
    outs = [bench.step(reports=[
        {"seq": 2, "mispredict": True, "ckpt": 1},
        {"seq": 0, "mispredict": True, "ckpt": 0},
    ])]
    outs.extend(bench.idle(5))
    squash = [(index, out["sq_seq_q0"]) for index, out in enumerate(outs) if out["sq_valid"]]
    expect_equal(squash, [(2, 1)], "squash for two reports in one cycle")
    expect_equal(bench.rcu.map_table[1:5], [64, 2, 3, 4], "map after the older branch")
    print("  older mispredict restarts the recovery, same-cycle reports take the older")


# Exception walk-back

def case_exception():
    bench = Bench()
    bench.reset()
    since = len(bench.trace)
    bench.send([lane(dst=5), lane(dst=6), lane(dst=5, src1=5, pc=0x1234), lane(dst=7)])
    bench.send([lane(dst=5), lane(dst=8, branch=True), lane(dst=6), lane(dst=5)])
    bench.send([lane(dst=9), lane(dst=10), lane(dst=11), lane(dst=12)])
    lanes = bench.run_until_renamed(12, since)
    expect_equal([entry["dst"] for entry in lanes], list(range(64, 76)), "tags before the fault")

    # Fault at seq 2 with every op done
    bench.step(reports=done(0, 1, 3, 4, 5) + [{"seq": 2, "exc": True, "cause": 13}])
    outs = bench.idle(12, reports=done(6, 7, 8, 9, 10, 11))
    trap = [index for index, out in enumerate(outs) if out["sq_trap_valid"]]
    expect_equal(len(trap), 1, "trap reports")
    out = outs[trap[0]]
    expect_equal((out["sq_trap_seq"], out["sq_trap_cause"], out["sq_trap_pc"]), (2, 13, 0x1234), "trap report")
    expect_equal((out["sq_valid"], out["sq_seq_q3"], out["dec_flush_seq"]), (0x3F, 2, 2), "exception squash")
    detected = trap[0] - 2
    expect_equal(outs[detected]["dec_ready"], 1, "dec_ready in the detection cycle")
    expect_equal([out["dec_ready"] for out in outs[detected + 1:detected + 6]], [0, 0, 0, 0, 1], "dec_ready during the walk")

    # Map and free list stand as before seq 2 was renamed
    expected_map = list(range(64))
    expected_map[5] = 64
    expected_map[6] = 65
    expect_equal(bench.rcu.map_table, expected_map, "map after the walk")
    expect_equal(bench.rcu.free_tags(), list(range(66, 256)) + [5, 6], "free list after the walk")
    expect_equal((bench.rcu.commit, bench.rcu.alloc), (2, 2), "window after the walk")
    expect_equal(bench.rcu.live_checkpoints(), 0, "live checkpoints after the walk")

    # The next group restarts at the faulting op
    bench.send([lane(dst=5, src1=5, src2=6), lane(dst=8, branch=True), None, None])
    lanes = bench.run_until_renamed(2)
    expect_equal(tags_of(lanes), [(2, 64, 65, 66, 63), (3, None, None, 67, 0)], "group after the exception")
    print("  walk restored map and free list, dec_ready back 5 cycles after detection")

    # No live checkpoint: the walk starts at the youngest op
    bench = Bench()
    bench.reset()
    since = len(bench.trace)
    bench.send([lane(dst=1), lane(dst=2), lane(dst=1), lane(dst=3)])
    bench.send([lane(dst=1), lane(dst=2), lane(dst=4), lane(dst=1)])
    bench.send([lane(dst=2), lane(dst=5), None, None])
    bench.run_until_renamed(10, since)
    bench.step(reports=done(0, 2, 3, 4, 5) + [{"seq": 1, "exc": True, "cause": 2}])
    outs = bench.idle(16, reports=done(6, 7, 8, 9))
    trap = next(index for index, out in enumerate(outs) if out["sq_trap_valid"])
    detected = trap - 2
    ready = next(index for index, out in enumerate(outs) if index > detected and out["dec_ready"])
    expect_equal(ready - detected, 4 + 3, "walk of nine ops")
    expected_map = list(range(64))
    expected_map[1] = 64
    expect_equal(bench.rcu.map_table, expected_map, "map after a walk from the youngest op")
    expect_equal(bench.rcu.free_tags(), list(range(65, 256)) + [1], "free list after a walk from the youngest op")
    print("  walk of nine ops without a checkpoint ends 7 cycles after detection")


# Squash number at the ends of a full window

def advance_window(bench, target):
    left = (target - bench.rcu.alloc) % 256
    pending = []
    limit = bench.cycle + 200
    while left or bench.rcu.commit != target or bench.rcu.alloc != target:
        group = None
        if left and bench.rcu.outputs()["dec_ready"]:
            count = min(4, left)
            group = [lane(dst=8 + slot) for slot in range(count)] + [None] * (4 - count)
            left -= count
        out = bench.step(group=group, reports=done(*pending[:6]))
        pending = pending[6:]
        pending.extend(entry["seq"] for entry in renamed_lanes(out))
        expect(bench.cycle < limit, f"window did not reach {target}")
    bench.idle(3)


def fill_window(bench, branch_at=None):
    since = len(bench.trace)
    for index in range(32):
        group = [lane(dst=(4 * index + slot) % 64, src1=slot, branch=4 * index + slot == branch_at) for slot in range(4)]
        while not bench.rcu.outputs()["dec_ready"]:
            bench.step()
        bench.send(group)
    lanes = bench.run_until_renamed(128, since)
    expect_equal(bench.rcu.occupancy(), 128, "live ops after the fill")
    return lanes


def squash_numbers(out):
    return [out[f"sq_seq_q{queue}"] for queue in range(6)] + [out["dec_flush_seq"]]


def removed_by_rule(seqs, squash_seq):
    return [seq for seq in seqs if (seq - squash_seq) % 256 < 128]


def case_full_window():
    for start in (0, 200):
        last = (start + 127) % 256

        # Exception on the oldest op
        bench = Bench()
        bench.reset()
        advance_window(bench, start)
        map_before = list(bench.rcu.map_table)
        free_before = bench.rcu.free_tags()
        lanes = fill_window(bench)
        live = [entry["seq"] for entry in lanes]
        outs = [bench.step(reports=[{"seq": start, "exc": True, "cause": 9}])]
        outs.extend(bench.idle(44))
        squash = [index for index, out in enumerate(outs) if out["sq_valid"]]
        expect_equal(len(squash), 1, "squashes for the fault")
        out = outs[squash[0]]
        expect_equal(squash_numbers(out), [start] * 7, f"squash numbers for a fault on {start}")
        expect_equal((out["sq_trap_valid"], out["sq_trap_seq"], out["sq_trap_cause"]), (1, start, 9), "trap report")
        expect_equal(len(removed_by_rule(live, out["sq_seq_q0"])), 128, "ops the rule removes")
        detected = squash[0] - 2
        ready = next(index for index, out in enumerate(outs) if index > detected and out["dec_ready"])
        expect(ready - detected <= 40, f"walk of 128 ops took {ready - detected} cycles")
        expect_equal(bench.rcu.map_table, map_before, "map after the walk")
        expect_equal(bench.rcu.free_tags(), free_before, "free list after the walk")
        bench.send([lane(dst=1, src1=8), lane(dst=2), None, None])
        lanes = bench.run_until_renamed(2)
        expect_equal([entry["seq"] for entry in lanes], [start, (start + 1) % 256], "numbers after the walk")
        expect_equal(lanes[0]["src1"], map_before[8], "source r8 after the walk")
        print(f"  ops {start} to {last} live, fault on {start}: sq_seq {start}, all 128 removed, "
              f"dec_ready back {ready - detected} cycles after detection")

        # Mispredict by the youngest op
        bench = Bench()
        bench.reset()
        advance_window(bench, start)
        lanes = fill_window(bench, branch_at=127)
        live = [entry["seq"] for entry in lanes]
        branch = lanes[-1]
        expect(branch["branch"] and branch["seq"] == last, "youngest op is the branch")
        outs = [bench.step(reports=[{"seq": last, "mispredict": True, "ckpt": branch["ckpt"]}])]
        outs.extend(bench.idle(5))
        squash = [out for out in outs if out["sq_valid"]]
        expect_equal(len(squash), 1, "squashes for the mispredict")
        first = (last + 1) % 256
        expect_equal(squash_numbers(squash[0]), [first] * 7, f"squash numbers for a mispredict by {last}")
        expect_equal(removed_by_rule(live, squash[0]["sq_seq_q0"]), [], "ops the rule removes")
        expect_equal(bench.rcu.occupancy(), 128, "live ops after the mispredict")
        for index in range(0, 127, 6):
            bench.step(reports=done(*live[index:min(index + 6, 127)]))
        bench.idle(3)
        bench.send([lane(dst=1), None, None, None])
        lanes = bench.run_until_renamed(1)
        expect_equal(lanes[0]["seq"], first, "number after the mispredict")
        print(f"  ops {start} to {last} live, mispredict by {last}: sq_seq {first}, none removed")


# Group with two branches

def case_split():
    group = [
        lane(dst=1, branch=True, payload=10),
        lane(dst=2, payload=11),
        lane(dst=3, branch=True, payload=12),
        lane(dst=1, payload=13),
    ]
    follow = [lane(dst=4, payload=14), None, None, None]

    # Branch X commits with its report, branch Y waits behind lanes 0 and 1
    for mispredicted, seq, ckpt, live, expected_map in (
        ("X", 0, 0, 0, [64, 2, 3, 4]),
        ("Y", 2, 1, 2, [64, 65, 66, 4]),
    ):
        bench = Bench()
        bench.reset()
        outs = [bench.send(group), bench.send(follow)]
        outs.extend(bench.idle(4))
        rows = [(index, out["ren_valid"], tags_of(renamed_lanes(out))) for index, out in enumerate(outs) if out["ren_valid"]]
        expect_equal(rows, [
            (2, 0b0011, [(0, None, None, 64, 0), (1, None, None, 65, 0)]),
            (3, 0b1100, [(2, None, None, 66, 1), (3, None, None, 67, 1)]),
            (4, 0b0001, [(4, None, None, 68, 1)]),
        ], "split group on ren_*")
        expect_equal([out["dec_ready"] for out in outs[:4]], [1, 1, 0, 1], "dec_ready around the split")
        value, error = bench.rcu.read_register(0x008)
        expect_equal((value & 1, error), (1, False), "MULTI_BRANCH")

        bench.step(reports=[{"seq": seq, "mispredict": True, "ckpt": ckpt}])
        bench.idle(4)
        expect_equal(bench.rcu.map_table[1:5], expected_map, f"map after branch {mispredicted} mispredicts")
        expect_equal(bench.rcu.live_checkpoints(), live, "live checkpoints")
        bench.send([lane(dst=6, src1=1, src2=2), lane(dst=7, src1=3), None, None])
        lanes = bench.run_until_renamed(2)
        expect_equal([entry["seq"] for entry in lanes], [seq + 1, seq + 2], "seq after the restore")
        expect_equal(lanes[0]["src1"], expected_map[0], "source r1 after the restore")
        expect_equal(lanes[0]["src2"], expected_map[1], "source r2 after the restore")
        expect_equal(lanes[1]["src1"], expected_map[2], "source r3 after the restore")
        expect_equal(lanes[0]["dst"], 64 + seq + 1, "first tag after the restore")
    print("  split at the second branch, both branches restore exactly")


# Registers and core reset

def case_registers():
    bench = Bench()
    expect_equal(bench.rcu.read_register(0x000), (0, True), "ID read in reset")
    bench.reset()
    expect_equal(bench.rcu.read_register(0x000), (0x48524355, False), "ID")
    expect_equal(bench.rcu.read_register(0x004), (0x2, False), "CTRL after reset")
    expect_equal(bench.rcu.read_register(0x010), (192, False), "FREE after reset")
    expect_equal(bench.rcu.read_register(0x008), (1 << 8, False), "STATUS after reset")
    expect_equal(bench.rcu.write_register(0x000, 1), True, "write to ID")
    expect_equal(bench.rcu.write_register(0x02C, 1), True, "write to an unlisted address")

    # HOLD drops dec_ready at the next edge
    expect_equal(bench.rcu.write_register(0x004, 0x3), False, "HOLD write")
    outs = [bench.step(group=[lane(dst=1), None, None, None])]
    outs.append(bench.step(group=[lane(dst=1), None, None, None]))
    expect_equal([out["dec_ready"] for out in outs], [1, 0], "dec_ready around HOLD")
    outs = bench.idle(3)
    expect_equal(sum(out["ren_valid"] for out in outs), 0, "renames while HOLD is set")
    bench.rcu.write_register(0x004, 0x2)
    lanes = bench.run_until_renamed(1)
    expect_equal(tags_of(lanes), [(0, None, None, 64, 63)], "group held by HOLD")

    # Counters and window after one commit
    bench.step(reports=done(0))
    bench.idle(3)
    expect_equal(bench.rcu.read_register(0x014), (1, False), "COMMITS")
    expect_equal(bench.rcu.read_register(0x018), (1, False), "RENAMES")
    expect_equal(bench.rcu.read_register(0x00C), (0x0101, False), "WINDOW")
    bench.step(reports=done(200))
    bench.idle(2)
    expect_equal(bench.rcu.read_register(0x024), (1, False), "STALE")

    # Core reset reaches the outputs three cycles after rst_n falls
    bench.send([lane(dst=2), None, None, None])
    outs = [bench.step(rst_n=0, group=[lane(dst=3), None, None, None])]
    outs.append(bench.step(rst_n=0))
    outs.extend(bench.idle(4))
    expect_equal([out["dec_ready"] for out in outs], [1, 1, 1, 0, 0, 1], "dec_ready across a core reset")
    expect_equal(bench.rcu.map_table[1:4], [1, 2, 3], "map after a core reset")
    expect_equal(bench.rcu.read_register(0x018), (0, False), "RENAMES after a core reset")
    print("  registers, HOLD, counters and a mid-traffic core reset behave as listed")


# Sustained rate

def case_sustained_rate():
    bench = Bench()
    bench.reset()
    renames = []
    commits = []
    pending = []
    for index in range(300):
        group = [lane(dst=(4 * index + slot) % 64, src1=(4 * index + slot + 7) % 64) for slot in range(4)]
        out = bench.step(group=group, reports=done(*pending[:6]))
        pending = pending[6:]
        lanes = renamed_lanes(out)
        pending.extend(entry["seq"] for entry in lanes)
        renames.append(len(lanes))
        commits.append(bench.rcu.counters["COMMITS"])
    steady = slice(50, 250)
    rename_rate = sum(renames[steady]) / 200
    commit_rate = (commits[249] - commits[49]) / 200
    expect_equal(rename_rate, 4.0, "rename rate")
    expect_equal(commit_rate, 4.0, "commit rate")
    print(f"  rename rate {rename_rate:.2f}, commit rate {commit_rate:.2f} per cycle")


# Random run

class RandomBench:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.rcu = rcu_model.HebeRcuModel()
        self.map = list(range(64))
        self.program = []
        self.by_seq = {}
        self.pending = []
        self.sources = {}
        self.expected_payloads = []
        self.offered = None
        self.next_payload = 0
        self.order = 0
        self.last_store_order = -1
        self.counts = {"renamed": 0, "squashes": 0, "traps": 0, "stores": 0}

    def make_group(self):
        draw = self.random.random
        group = []
        for _ in range(4):
            if draw() < 0.2:
                group.append(None)
                continue
            self.next_payload += 1
            group.append(lane(
                dst=self.random.randrange(64) if draw() < 0.75 else None,
                src1=self.random.randrange(64) if draw() < 0.7 else None,
                src2=self.random.randrange(64) if draw() < 0.7 else None,
                branch=draw() < 0.12,
                store=draw() < 0.2,
                payload=self.next_payload,
                pc=self.random.randrange(1 << 46),
            ))
        return group if any(group) else None

    def squash(self, seq):
        position = None
        for index in range(len(self.program) - 1, max(-1, len(self.program) - 130), -1):
            if self.program[index]["seq"] == seq:
                position = index
                break
        if position is None:
            return

        # Undo the squashed ops youngest first
        for entry in reversed(self.program[position:]):
            if entry["dst"] is not None:
                self.map[entry["register"]] = entry["old"]
            self.by_seq.pop(entry["seq"], None)
        cut = self.program[position]["order"]
        del self.program[position:]
        self.pending = [entry for entry in self.pending if entry["order"] < cut]

    def check_tags(self):
        values = self.rcu.map_table
        expect(len(set(values)) == 64, f"cycle {self.rcu.cycle}: a tag is mapped twice")
        free = self.rcu.free_tags()
        expect(not set(free) & set(values), f"cycle {self.rcu.cycle}: a mapped tag is free")
        if self.rcu.recovering():
            return
        held = [record.old_tag for record in self.rcu.live_records() if record.op.dst_en]
        every = list(values) + free + held + self.rcu.pending_free_tags()
        expect(sorted(every) == list(range(256)), f"cycle {self.rcu.cycle}: tag accounting broken")

    def accept(self, entry):
        lane_index, payload = self.expected_payloads.pop(0)
        expect_equal((entry["lane"], entry["payload"]), (lane_index, payload), "lane and payload order")
        source = self.sources.pop(payload)

        # Check sources against the bench's own map
        for name in ("src1", "src2"):
            if source[name] is not None:
                expect_equal(entry[name], self.map[source[name]], f"{name} tag of seq {entry['seq']}")
        old = None
        if source["dst"] is not None:
            expect(entry["dst"] not in self.map, f"seq {entry['seq']} got mapped tag {entry['dst']}")
            old = self.map[source["dst"]]
            self.map[source["dst"]] = entry["dst"]

        record = {
            "seq": entry["seq"], "order": self.order, "dst": entry["dst"], "old": old,
            "register": source["dst"], "branch": entry["branch"], "store": entry["store"],
            "ckpt": entry["ckpt"], "cause": None, "mispredict": False,
        }
        self.order += 1
        self.program.append(record)
        self.by_seq[entry["seq"]] = record
        self.pending.append(record)
        self.counts["renamed"] += 1
        if len(self.program) > 1000:
            del self.program[:700]

    def cycle(self):
        out = self.rcu.outputs()
        draw = self.random.random

        # Squash and flush
        if out["sq_valid"]:
            expect(out["ren_valid"] == 0, "ren_valid with sq_valid")
            expect(out["dec_flush"] and out["dec_flush_seq"] == out["sq_seq_q0"], "dec_flush with the squash")
            seq = out["sq_seq_q0"]
            if out["sq_trap_valid"]:
                expect_equal(out["sq_trap_seq"], seq, "trap and squash numbers")
                record = self.by_seq.get(seq)
                expect(record is not None and record["cause"] is not None, f"trap for seq {seq} without an exception")
                expect_equal(out["sq_trap_cause"], record["cause"], "trap cause")
                self.counts["traps"] += 1
            else:
                record = self.by_seq.get((seq - 1) % 256)
                expect(record is not None and record["mispredict"], f"squash at {seq} after no mispredict")
            self.squash(seq)
            self.expected_payloads.clear()
            self.offered = None
            self.counts["squashes"] += 1

        # Renamed ops
        ren_ready = int(draw() < 0.8)
        if out["ren_valid"] and ren_ready:
            for entry in renamed_lanes(out):
                self.accept(entry)

        # Store commits
        for seq in store_commits(out):
            record = self.by_seq.get(seq)
            expect(record is not None and record["store"], f"store commit of seq {seq} that is not a live store")
            expect(record["order"] > self.last_store_order, "store commits out of order")
            self.last_store_order = record["order"]
            self.counts["stores"] += 1

        # Completion reports
        reports = []
        self.random.shuffle(self.pending)
        for entry in list(self.pending):
            if len(reports) == 6 or draw() < 0.5:
                continue
            report = {"seq": entry["seq"]}
            if draw() < 0.004:
                entry["cause"] = self.random.randrange(32)
                report.update(exc=True, cause=entry["cause"])
            elif entry["branch"] and draw() < 0.25:
                entry["mispredict"] = True
                report.update(mispredict=True, ckpt=entry["ckpt"])
            reports.append(report)
            self.pending.remove(entry)

        # Decoded group
        if self.offered is None and draw() < 0.9:
            self.offered = self.make_group()
        group = self.offered
        if group is not None and out["dec_ready"]:
            for index, entry in enumerate(group):
                if entry:
                    self.expected_payloads.append((index, entry["payload"]))
                    self.sources[entry["payload"]] = entry
            self.offered = None

        ports = {"ren_ready": ren_ready, **report_inputs(reports)}
        if group is not None:
            ports.update(decode_inputs(group))
        self.rcu.step(ports)
        self.check_tags()

    def run(self, cycles):
        while self.rcu.in_reset() or not self.rcu.outputs()["dec_ready"]:
            self.rcu.step({})
        for _ in range(cycles):
            self.cycle()
        return self.counts


def case_random():
    for seed in (1, 2, 3):
        counts = RandomBench(seed).run(6000)
        expect(counts["traps"] > 0 and counts["squashes"] > counts["traps"], f"seed {seed} exercised no recovery")
        print(f"  seed {seed}: {counts['renamed']} ops renamed, {counts['squashes']} squashes "
              f"({counts['traps']} traps), {counts['stores']} store commits, no tag mapped twice")


CASES = [
    ("reset, rename and commit", case_rename_commit),
    ("mispredict recovery", case_mispredict),
    ("exception walk-back", case_exception),
    ("full window", case_full_window),
    ("two-branch split", case_split),
    ("registers and core reset", case_registers),
    ("sustained rate", case_sustained_rate),
    ("random run", case_random),
]


def main():
    global rcu_model
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--mutate", choices=sorted(MUTATIONS), default=os.environ.get("HEBE_MODEL_MUTATION") or None)
    arguments = parser.parse_args()

    rcu_model = load_model(arguments.mutate)
    if arguments.mutate:
        print(f"model mutation: {arguments.mutate}")

    failed = 0
    for name, case in CASES:
        print(f"case {name}")
        try:
            case()
        except CheckFailed as error:
            print(f"  FAIL {error}")
            failed += 1
            continue
        print("  pass")

    print(f"{len(CASES) - failed} of {len(CASES)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
