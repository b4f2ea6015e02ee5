--- a/model/hebe_rcu_model.py
+++ b/model/hebe_rcu_model.py
@@ -174,6 +174,7 @@
         self.exception = None
         self.hold = False
         self.count_enable = True
+        self.single_commit = False
         self.multi_branch = False
         self.counters = dict.fromkeys(COUNTERS, 0)
         self.trap_seq = 0
@@ -378,7 +379,10 @@
         if self.exception is not None:
             return committed, False
 
-        for step in range(min(LANES, self.occupancy())):
+        # A CTRL write made between two steps is the load at the edge just taken. The
+        # decision of this cycle therefore follows the new SINGLE_COMMIT.
+        lanes = 1 if self.single_commit else LANES
+        for step in range(min(lanes, self.occupancy())):
             index = (self.commit + step) % SCOREBOARD_DEPTH
             if not self.done[index]:
                 break
@@ -597,7 +601,7 @@
         if name == "ID":
             return ID_VALUE, False
         if name == "CTRL":
-            return int(self.hold) | int(self.count_enable) << 1, False
+            return int(self.hold) | int(self.count_enable) << 1 | int(self.single_commit) << 2, False
         if name == "STATUS":
             empty = self.occupancy() == 0
             return int(self.multi_branch) | int(empty) << 8 | int(self.recovering()) << 9, False
@@ -616,6 +620,7 @@
         if name == "CTRL":
             self.hold = bool(value & 1)
             self.count_enable = bool(value & 2)
+            self.single_commit = bool(value & 4)
         elif name == "STATUS":
             if value & 1:
                 self.multi_branch = False
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -2,6 +2,7 @@
 # Hebe-RCU model checks
 
 import argparse
+import hashlib
 import importlib.util
 import os
 import random
@@ -33,6 +34,14 @@
         "        if len(branches) >= 2:\n",
         "        if len(branches) >= 5:\n",
     ),
+    "single-off": (
+        "        lanes = 1 if self.single_commit else LANES\n",
+        "        lanes = LANES\n",
+    ),
+    "single-kept": (
+        "        self.single_commit = False\n",
+        "        self.single_commit = getattr(self, \"single_commit\", False)\n",
+    ),
 }
 
 HELP = """\
@@ -49,6 +58,8 @@
   window-cut   a mispredict leaves the allocation pointer where it was
   walk-order   the exception walk runs oldest first
   split        a group with two branches is not split
+  single-off   the commit decision ignores SINGLE_COMMIT
+  single-kept  a core reset leaves SINGLE_COMMIT as it was
 """
 
 
@@ -174,6 +185,7 @@
     def __init__(self):
         self.rcu = rcu_model.HebeRcuModel()
         self.trace = []
+        self.commits = []
 
     @property
     def cycle(self):
@@ -185,8 +197,10 @@
             ports.update(decode_inputs(group))
         if reports:
             ports.update(report_inputs(reports))
+        before = self.rcu.commit
         out = self.rcu.step(ports)
         self.trace.append(out)
+        self.commits.append((self.rcu.commit - before) % 256)
         return out
 
     def reset(self):
@@ -831,6 +845,283 @@
               f"({counts['traps']} traps), {counts['stores']} store commits, no tag mapped twice")
 
 
+# SINGLE_COMMIT bit
+
+CTRL = 0x004
+CTRL_RESET = 0x2
+CTRL_SINGLE = 0x6
+
+
+def case_single_commit_register():
+    bench = Bench()
+    bench.reset()
+    expect_equal(bench.rcu.read_register(CTRL), (CTRL_RESET, False), "CTRL after reset")
+
+    # Write and read back each value of the bit
+    for value in (0x6, 0x4, 0x7, 0x3, 0x2):
+        expect_equal(bench.rcu.write_register(CTRL, value), False, f"CTRL write of {value:#x}")
+        expect_equal(bench.rcu.read_register(CTRL), (value, False), f"CTRL after a write of {value:#x}")
+    bench.rcu.write_register(CTRL, CTRL_SINGLE)
+
+    # Keep the bit through traffic, a mispredict and an exception
+    build_branch_window(bench)
+    bench.step(reports=[{"seq": 0}, {"seq": 1, "mispredict": True, "ckpt": 0}])
+    bench.idle(6)
+    expect_equal(bench.rcu.read_register(CTRL), (CTRL_SINGLE, False), "CTRL after a mispredict")
+    bench.send([lane(dst=3), lane(dst=4), None, None])
+    bench.run_until_renamed(2)
+    bench.step(reports=[{"seq": 2, "exc": True, "cause": 4}, {"seq": 3}])
+    bench.idle(12)
+    expect_equal(bench.rcu.counters["EXCEPT"], 1, "EXCEPT")
+    expect_equal(bench.rcu.read_register(CTRL), (CTRL_SINGLE, False), "CTRL after an exception walk")
+
+    # Clear it with a core reset, which also refuses writes
+    bench.step(rst_n=0)
+    bench.step(rst_n=0)
+    expect_equal(bench.rcu.write_register(CTRL, CTRL_SINGLE), True, "CTRL write in core reset")
+    bench.reset()
+    expect_equal(bench.rcu.read_register(CTRL), (CTRL_RESET, False), "CTRL after a core reset")
+
+    # The model has no APB reset. Fail if one is added, because the bit must then be checked across it.
+    expect("apb_presetn" not in rcu_model.INPUT_WIDTHS, "apb_presetn is a model input, check SINGLE_COMMIT across it")
+    print("  CTRL bit 2 reads back, survives recovery, cleared by rst_n (apb_presetn is not modelled)")
+
+
+def case_single_commit_timing():
+    bench = Bench()
+    bench.reset()
+    since = len(bench.trace)
+    for base in (0, 4, 8):
+        bench.send([lane(dst=8 + base + slot, store=True) for slot in range(4)])
+    bench.run_until_renamed(12, since)
+
+    # Set the bit at edge w after the four-op commit, clear it three cycles later
+    start = bench.cycle
+    reports = [done(0, 1, 2, 3, 4, 5), done(6, 7, 8, 9, 10, 11)]
+    writes = {3: CTRL_SINGLE, 6: CTRL_RESET}
+    for offset in range(10):
+        if offset in writes:
+            bench.rcu.write_register(CTRL, writes[offset])
+        bench.step(reports=reports[offset] if offset < len(reports) else ())
+
+    # Compare commits and store commits cycle by cycle
+    rows = list(zip(bench.commits[-10:], [store_commits(out) for out in bench.trace[-10:]]))
+    expect_equal(rows, [
+        (0, []), (0, []), (4, []),
+        (1, []), (1, [0, 1, 2, 3]), (1, [4]),
+        (4, [5]), (1, [6]), (0, [7, 8, 9, 10]), (0, [11]),
+    ], "commits and stc_seq from the report cycle")
+    print(f"  set at edge {start + 3}: one commit from cycle {start + 3}, four stores on stc_* in cycle "
+          f"{start + 4}, then slot 0 only; cleared at edge {start + 6}: four commits in cycle {start + 6}")
+
+
+def case_single_commit_rate():
+    bench = Bench()
+    bench.reset()
+    bench.rcu.write_register(CTRL, CTRL_SINGLE)
+    cleared = 300
+    pending = []
+    slots = []
+    index = 0
+    for cycle in range(2 * cleared):
+        if cycle == cleared:
+            bench.rcu.write_register(CTRL, CTRL_RESET)
+
+        # Offer a group of four, half of them stores, whenever dec_ready is high
+        group = None
+        if bench.rcu.outputs()["dec_ready"]:
+            group = [lane(dst=(4 * index + slot) % 64, src1=(4 * index + slot + 7) % 64, store=slot % 2 == 1)
+                     for slot in range(4)]
+            index += 1
+        out = bench.step(group=group, reports=done(*pending[:6]))
+        pending = pending[6:]
+        pending.extend(entry["seq"] for entry in renamed_lanes(out))
+        slots.append(out["stc_valid"])
+
+    # Measure both rates over 200 cycles clear of the start and of the write
+    commits = bench.commits[-2 * cleared:]
+    single_rate = sum(commits[50:250]) / 200
+    full_rate = sum(commits[cleared + 50:cleared + 250]) / 200
+    expect_equal(max(commits[:cleared]), 1, "most commits in a cycle with SINGLE_COMMIT set")
+    expect_equal(single_rate, 1.0, "commit rate with SINGLE_COMMIT set")
+    expect_equal(sorted(set(slots[:cleared + 2])), [0, 1], "stc_valid with SINGLE_COMMIT set")
+    expect_equal(commits[cleared], 4, "commits in the cycle of the clearing write")
+    expect_equal(full_rate, 4.0, "commit rate after SINGLE_COMMIT is cleared")
+    expect(max(slots[cleared + 2:]) > 1, "stc_* never used a slot above 0 after the clear")
+    print(f"  SINGLE_COMMIT set: commit rate {single_rate:.2f}, stc_* slot 0 only; "
+          f"cleared: commit rate {full_rate:.2f} per cycle")
+
+
+class ProgramRun:
+
+    def __init__(self, bench, since):
+        self.bench = bench
+        self.since = since
+        self.written = since
+        self.ready = None
+
+    def squash_cycles(self):
+        return [index for index, out in enumerate(self.bench.trace[self.since:]) if out["sq_valid"]]
+
+    def commits_after_write(self):
+        return self.bench.commits[self.written:]
+
+
+def wait_recovery(run, write):
+    bench = run.bench
+    limit = bench.cycle + 50
+    squashed = False
+    while not (squashed and bench.rcu.outputs()["dec_ready"]):
+        out = bench.step()
+        expect(bench.cycle < limit, "no squash, or dec_ready stayed low after it")
+        if not out["sq_valid"]:
+            continue
+        squashed = True
+
+        # Write CTRL while the restore or the walk is under way
+        if write is not None:
+            expect(bench.rcu.recovering(), "no recovery under way after the squash")
+            bench.rcu.write_register(CTRL, write)
+            run.written = len(bench.trace)
+    run.ready = len(bench.trace) - run.since
+
+
+def architectural_result(run):
+    outs = run.bench.trace[run.since:]
+    rcu = run.bench.rcu
+    return {
+        "renamed ops": [entry for out in outs for entry in tags_of(renamed_lanes(out))],
+        "squash numbers": [(out["sq_seq_q0"], out["dec_flush_seq"]) for out in outs if out["sq_valid"]],
+        "trap reports": [
+            (out["sq_trap_seq"], out["sq_trap_cause"], out["sq_trap_pc"]) for out in outs if out["sq_trap_valid"]
+        ],
+        "store commits": [seq for out in outs for seq in store_commits(out)],
+        "map": list(rcu.map_table),
+        "free list": rcu.free_tags(),
+        "window": (rcu.commit, rcu.alloc, rcu.live_checkpoints()),
+        "counters": dict(rcu.counters),
+    }
+
+
+def mispredict_program(control, during=None):
+    bench = Bench()
+    bench.reset()
+    bench.rcu.write_register(CTRL, control)
+    run = ProgramRun(bench, len(bench.trace))
+    bench.send([lane(dst=1, store=True), lane(dst=2, branch=True), lane(dst=3), lane(dst=1, store=True)])
+    bench.send([lane(dst=4), lane(dst=5, store=True), lane(dst=6), lane(dst=7)])
+    bench.run_until_renamed(8, run.since)
+
+    # Mispredict at seq 1, then the correct path and its reports
+    bench.step(reports=[{"seq": 0}, {"seq": 1, "mispredict": True, "ckpt": 0}])
+    wait_recovery(run, during)
+    bench.send([lane(dst=3, src1=1, src2=3, store=True), lane(dst=1, src1=4), lane(dst=2, src1=1, store=True), None])
+    bench.idle(2)
+    bench.step(reports=done(2, 3, 4))
+    bench.idle(8)
+    return run
+
+
+def exception_program(control, during=None):
+    bench = Bench()
+    bench.reset()
+    bench.rcu.write_register(CTRL, control)
+    run = ProgramRun(bench, len(bench.trace))
+    bench.send([lane(dst=5, store=True), lane(dst=6), lane(dst=5, src1=5, pc=0x1234), lane(dst=7, store=True)])
+    bench.send([lane(dst=5), lane(dst=8, branch=True), lane(dst=6, store=True), lane(dst=5)])
+    bench.send([lane(dst=9), lane(dst=10), lane(dst=11), lane(dst=12)])
+    bench.run_until_renamed(12, run.since)
+
+    # Fault at seq 2 behind two done ops, then restart at the faulting op
+    bench.step(reports=done(0, 1, 3, 4, 5) + [{"seq": 2, "exc": True, "cause": 13}])
+    bench.step(reports=done(6, 7, 8, 9, 10, 11))
+    wait_recovery(run, during)
+    bench.send([lane(dst=5, src1=5, src2=6, store=True), lane(dst=8, branch=True), None, None])
+    bench.idle(2)
+    bench.step(reports=done(2, 3))
+    bench.idle(8)
+    return run
+
+
+def case_single_commit_recovery():
+    for name, program, renamed, stores, delay in (
+        ("mispredict", mispredict_program, 11, [0, 2, 4], 0),
+        ("exception", exception_program, 14, [0, 2], 1),
+    ):
+        # Run the release behaviour first
+        clear = program(CTRL_RESET)
+        clear_result = architectural_result(clear)
+        expect_equal(len(clear_result["renamed ops"]), renamed, f"ops renamed around the {name}")
+        expect_equal(clear_result["store commits"], stores, f"store commits around the {name}")
+        expect_equal(clear_result["window"][0], clear_result["window"][1], f"window drained after the {name}")
+
+        # Set the bit before the program, then during the restore or walk
+        for when, run, shift in (
+            ("from the start", program(CTRL_SINGLE), delay),
+            ("during the recovery", program(CTRL_RESET, CTRL_SINGLE), 0),
+        ):
+            what = f"the {name} with the bit set {when}"
+            expect(max(clear.bench.commits[run.written:]) > 1, f"no cycle with two commits to compare with {what}")
+            expect_equal(max(run.commits_after_write()), 1, f"most commits in a cycle after the write, {what}")
+            expect_equal(run.bench.rcu.read_register(CTRL), (CTRL_SINGLE, False), f"CTRL after {what}")
+
+            # Compare everything the core leaves behind, and the recovery timing
+            result = architectural_result(run)
+            for key, value in clear_result.items():
+                expect_equal(result[key], value, f"{key} after {what}")
+            shifted = [cycle + shift for cycle in clear.squash_cycles()]
+            expect_equal(run.squash_cycles(), shifted, f"squash cycles of {what}")
+            expect_equal(run.ready, clear.ready + shift, f"dec_ready after {what}")
+            later = f"{shift} cycle later" if shift else "in the same cycle"
+            print(f"  {name}, bit set {when}: same result, squash and dec_ready {later}, "
+                  f"store commits {result['store commits']}")
+
+
+class SingleCommitBench(RandomBench):
+
+    def __init__(self, seed, writes):
+        super().__init__(seed)
+        self.writes = writes
+        self.digest = hashlib.sha256()
+        self.most_commits = 0
+
+    def run(self, cycles):
+        while self.rcu.in_reset():
+            self.rcu.step({})
+        for value in self.writes:
+            expect_equal(self.rcu.write_register(CTRL, value), False, f"CTRL write of {value:#x}")
+        return super().run(cycles)
+
+    def cycle(self):
+        self.digest.update(repr(sorted(self.rcu.outputs().items())).encode())
+        before = self.rcu.commit
+        super().cycle()
+        self.most_commits = max(self.most_commits, (self.rcu.commit - before) % 256)
+
+
+# Outputs of the release 2.0 model over 3000 cycles of random seed 4
+RELEASE_DIGEST = "7711de1744471fb1f3aeeafe5270952332b2e2434098a31f5830d604681ada6e"
+
+
+def case_single_commit_random():
+    # Run with the bit set
+    bench = SingleCommitBench(1, [CTRL_SINGLE])
+    counts = bench.run(4000)
+    expect(counts["traps"] > 0 and counts["squashes"] > counts["traps"], "seed 1 exercised no recovery")
+    expect_equal(bench.most_commits, 1, "most commits in a cycle with SINGLE_COMMIT set")
+    expect_equal(bench.rcu.read_register(CTRL), (CTRL_SINGLE, False), "CTRL after the random run")
+    print(f"  seed 1, bit set: {counts['renamed']} ops renamed, {counts['squashes']} squashes "
+          f"({counts['traps']} traps), {counts['stores']} store commits, one commit per cycle at most")
+
+    # Match release 2.0 with the bit clear, also after a set and clear
+    for writes in ([], [CTRL_RESET], [CTRL_SINGLE, CTRL_RESET]):
+        bench = SingleCommitBench(4, writes)
+        bench.run(3000)
+        label = ", ".join(f"{value:#x}" for value in writes) or "no write"
+        expect_equal(bench.digest.hexdigest(), RELEASE_DIGEST, f"outputs of seed 4 after CTRL {label}")
+    print("  seed 4, bit clear: outputs match release 2.0 cycle for cycle")
+
+
 CASES = [
     ("reset, rename and commit", case_rename_commit),
     ("mispredict recovery", case_mispredict),
@@ -840,6 +1131,11 @@
     ("registers and core reset", case_registers),
     ("sustained rate", case_sustained_rate),
     ("random run", case_random),
+    ("SINGLE_COMMIT register and resets", case_single_commit_register),
+    ("SINGLE_COMMIT write timing", case_single_commit_timing),
+    ("SINGLE_COMMIT commit rate", case_single_commit_rate),
+    ("SINGLE_COMMIT recovery", case_single_commit_recovery),
+    ("SINGLE_COMMIT random run", case_single_commit_random),
 ]
 
 
