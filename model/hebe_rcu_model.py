# Hebe-RCU reference model

from dataclasses import dataclass

LANES = 4
PORTS = 6
QUEUES = 6
REGISTERS = 64
TAGS = 256
FREE_DEPTH = 192
CHECKPOINTS = 64
WINDOW = 128
SEQUENCE_SPACE = 256
SCOREBOARD_DEPTH = 128
WALK_PER_CYCLE = 4

INPUT_WIDTHS = {
    "rst_n": 1,
    "scan_en": 1,
    "scan_in": 17,
    "dec_valid": 4,
    "dec_src1": 24,
    "dec_src1_en": 4,
    "dec_src2": 24,
    "dec_src2_en": 4,
    "dec_dst": 24,
    "dec_dst_en": 4,
    "dec_branch": 4,
    "dec_store": 4,
    "dec_queue": 12,
    "dec_payload": 128,
    "dec_pc": 184,
    "ren_ready": 1,
    "cmp_valid": 6,
    "cmp_seq": 48,
    "cmp_exc": 6,
    "cmp_cause": 30,
    "cmp_mispredict": 6,
    "cmp_ckpt": 36,
}

OUTPUT_WIDTHS = {
    "scan_out": 17,
    "dec_ready": 1,
    "dec_flush": 1,
    "dec_flush_seq": 8,
    "ren_valid": 4,
    "ren_seq": 32,
    "ren_src1_tag": 32,
    "ren_src2_tag": 32,
    "ren_dst_tag": 32,
    "ren_src1_en": 4,
    "ren_src2_en": 4,
    "ren_dst_en": 4,
    "ren_branch": 4,
    "ren_store": 4,
    "ren_queue": 12,
    "ren_ckpt": 24,
    "ren_payload": 128,
    "sq_valid": 6,
    **{f"sq_seq_q{queue}": 8 for queue in range(QUEUES)},
    "sq_trap_valid": 1,
    "sq_trap_cause": 5,
    "sq_trap_seq": 8,
    "sq_trap_pc": 46,
    "stc_valid": 4,
    "stc_seq": 32,
}

REGISTER_MAP = {
    0x000: "ID",
    0x004: "CTRL",
    0x008: "STATUS",
    0x00C: "WINDOW",
    0x010: "FREE",
    0x014: "COMMITS",
    0x018: "RENAMES",
    0x01C: "MISPRED",
    0x020: "EXCEPT",
    0x024: "STALE",
    0x028: "TRAP",
}

COUNTERS = ("COMMITS", "RENAMES", "MISPRED", "EXCEPT", "STALE")
ID_VALUE = 0x48524355


def field(bus, index, width):
    return (bus >> (index * width)) & ((1 << width) - 1)


def pack(values, width):
    bus = 0
    for index, value in enumerate(values):
        bus |= (value & ((1 << width) - 1)) << (index * width)
    return bus


@dataclass
class Op:
    lane: int
    src1: int
    src1_en: bool
    src2: int
    src2_en: bool
    dst: int
    dst_en: bool
    branch: bool
    store: bool
    queue: int
    payload: int
    pc: int


@dataclass
class Record:
    op: Op
    seq: int
    src1_tag: int
    src2_tag: int
    dst_tag: int
    old_tag: int
    ckpt: int


@dataclass
class Checkpoint:
    map_table: tuple
    free_head: int
    branch_seq: int


@dataclass
class Report:
    seq: int
    exc: bool
    cause: int
    mispredict: bool
    ckpt: int


class HebeRcuModel:

    def __init__(self):
        self.cycle = 0
        self.reset_pipeline = [0, 0]
        self._reset_core()

    # Core-domain reset state

    def _reset_core(self):
        self.map_table = list(range(REGISTERS))
        self.free_slots = list(range(REGISTERS, TAGS))
        self.free_head = 0
        self.free_tail = FREE_DEPTH
        self.alloc = 0
        self.commit = 0
        self.done = [False] * SCOREBOARD_DEPTH
        self.exception_flag = [False] * SCOREBOARD_DEPTH
        self.cause = [0] * SCOREBOARD_DEPTH
        self.records = [None] * SCOREBOARD_DEPTH
        self.checkpoints = [None] * CHECKPOINTS
        self.checkpoint_next = 0
        self.checkpoint_count = 0
        self.decode_buffer = []
        self.renamed_group = None
        self.dec_ready = False
        self.captured = []
        self.commit_stage = []
        self.store_commits = []
        self.flush_seq = None
        self.trap = None
        self.recovery = []
        self.exception = None
        self.hold = False
        self.count_enable = True
        self.multi_branch = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.trap_seq = 0
        self.trap_cause = 0

        # Effects that land one edge after the step that decides them
        self.returning_tags = []
        self.counts_due = dict.fromkeys(COUNTERS, 0)
        self.multi_branch_due = False
        self.multi_branch_edge = None

    # Window arithmetic

    def _age(self, seq):
        return (seq - self.commit) % SEQUENCE_SPACE

    def occupancy(self):
        return (self.alloc - self.commit) % SEQUENCE_SPACE

    def in_window(self, seq):
        return self._age(seq) < self.occupancy()

    def in_reset(self):
        return not self.reset_pipeline[1]

    def recovering(self):
        return bool(self.recovery) or self.exception is not None

    # State views for benches

    def free_tags(self):
        return [self.free_slots[slot % FREE_DEPTH] for slot in range(self.free_head, self.free_tail)]

    def live_records(self):
        return [self.records[(self.commit + step) % SCOREBOARD_DEPTH] for step in range(self.occupancy())]

    def pending_free_tags(self):
        return [record.old_tag for record in self.commit_stage if record.op.dst_en] + self.returning_tags

    def live_checkpoints(self):
        return self.checkpoint_count

    # Cycle step

    def outputs(self):
        out = dict.fromkeys(OUTPUT_WIDTHS, 0)
        out["dec_ready"] = int(self.dec_ready)

        if self.flush_seq is not None:
            out["dec_flush"] = 1
            out["dec_flush_seq"] = self.flush_seq
            out["sq_valid"] = (1 << QUEUES) - 1
            for queue in range(QUEUES):
                out[f"sq_seq_q{queue}"] = self.flush_seq

        if self.trap is not None:
            out["sq_trap_valid"] = 1
            out["sq_trap_cause"], out["sq_trap_seq"], out["sq_trap_pc"] = self.trap

        for record in self.renamed_group or []:
            lane = record.op.lane
            out["ren_valid"] |= 1 << lane
            out["ren_seq"] |= record.seq << (8 * lane)
            out["ren_ckpt"] |= record.ckpt << (6 * lane)
            out["ren_queue"] |= record.op.queue << (3 * lane)
            out["ren_payload"] |= record.op.payload << (32 * lane)
            out["ren_branch"] |= int(record.op.branch) << lane
            out["ren_store"] |= int(record.op.store) << lane
            if record.op.src1_en:
                out["ren_src1_en"] |= 1 << lane
                out["ren_src1_tag"] |= record.src1_tag << (8 * lane)
            if record.op.src2_en:
                out["ren_src2_en"] |= 1 << lane
                out["ren_src2_tag"] |= record.src2_tag << (8 * lane)
            if record.op.dst_en:
                out["ren_dst_en"] |= 1 << lane
                out["ren_dst_tag"] |= record.dst_tag << (8 * lane)

        for slot, seq in self.store_commits:
            out["stc_valid"] |= 1 << slot
            out["stc_seq"] |= seq << (8 * slot)

        return out

    def step(self, inputs):
        ports = {name: 0 for name in INPUT_WIDTHS}
        ports["rst_n"] = 1
        for name, value in inputs.items():
            if name not in INPUT_WIDTHS:
                raise KeyError(f"unknown input port {name}")
            ports[name] = value & ((1 << INPUT_WIDTHS[name]) - 1)

        out = self.outputs()
        self._edge(ports)
        self.cycle += 1
        return out

    # Clock edge

    def _edge(self, ports):
        core_reset = self.in_reset()
        self.reset_pipeline = [ports["rst_n"], self.reset_pipeline[0]]
        if core_reset:
            self._reset_core()
            return

        # Land what the edge before decided: freed tags at the tail, counts, MULTI_BRANCH
        self._land()

        # Decide from this cycle's state
        writes, stale, selected = self._filter_reports()
        committed, fault = self._decide_commit()
        exception_squash = self.exception is not None and self.exception["phase"] == "detected"
        mispredict_squash = selected is not None and not exception_squash
        part = self._next_part(ports["ren_ready"])

        # A split sets MULTI_BRANCH even when the squash at this edge drops its group
        if part is not None and part[1]:
            self.multi_branch_due = True
        if exception_squash or mispredict_squash:
            part = None

        # Clear one-cycle outputs
        self.flush_seq = None
        self.trap = None

        # Free old tags and send store commits
        self._retire(self.commit_stage)

        # Advance the commit pointer
        self._commit(committed)

        # Write the scoreboard
        for report in writes:
            index = report.seq % SCOREBOARD_DEPTH
            self.done[index] = True
            self.exception_flag[index] = report.exc
            self.cause[index] = report.cause
        self._count_later("STALE", stale)

        # Capture completion ports
        self.captured = self._capture(ports)

        # Hand the renamed group to the queues
        if self.renamed_group is not None and ports["ren_ready"]:
            self._count_later("RENAMES", len(self.renamed_group))
            self.renamed_group = None

        # Rename
        if part is not None:
            self._rename(*part)

        # Take a decoded group
        if self.dec_ready and ports["dec_valid"]:
            self.decode_buffer.append(self._decode(ports))

        # Run scheduled restores and walk steps
        self._advance_recovery()
        self._advance_walk()

        # Squash
        if exception_squash:
            self._take_exception()
        elif mispredict_squash:
            self._start_recovery(selected)

        # Detect an exception at the commit pointer
        if fault:
            self.exception = {"phase": "detected"}

        # Register dec_ready
        self.dec_ready = (
            not self.hold
            and not self.recovering()
            and len(self.decode_buffer) <= 1
        )

    # Completion

    def _capture(self, ports):
        reports = []
        for port in range(PORTS):
            if not (ports["cmp_valid"] >> port) & 1:
                continue
            reports.append(Report(
                seq=field(ports["cmp_seq"], port, 8),
                exc=bool((ports["cmp_exc"] >> port) & 1),
                cause=field(ports["cmp_cause"], port, 5),
                mispredict=bool((ports["cmp_mispredict"] >> port) & 1),
                ckpt=field(ports["cmp_ckpt"], port, 6),
            ))
        return reports

    def _filter_reports(self):
        writes = []
        mispredicts = []
        stale = 0
        for report in self.captured:
            if not self.in_window(report.seq):
                stale += 1
                continue
            writes.append(report)
            if report.mispredict and not report.exc:
                mispredicts.append(report)

        # An exception in progress drops every mispredict.
        selected = None
        if mispredicts and self.exception is None:
            selected = min(mispredicts, key=lambda report: self._age(report.seq))
        return writes, stale, selected

    # Commit

    def _decide_commit(self):
        committed = []
        if self.exception is not None:
            return committed, False

        for step in range(min(LANES, self.occupancy())):
            index = (self.commit + step) % SCOREBOARD_DEPTH
            if not self.done[index]:
                break
            if self.exception_flag[index]:
                return committed, step == 0
            committed.append(self.records[index])
        return committed, False

    def _commit(self, committed):
        self.commit_stage = committed
        self.commit = (self.commit + len(committed)) % SEQUENCE_SPACE

    # At the edge after the commit pointer moves: stores on stc_*, COMMITS,
    # checkpoints of committed branches released, old tags on their way to the tail
    def _retire(self, committed):
        self.returning_tags = [record.old_tag for record in committed if record.op.dst_en]
        self.store_commits = [(slot, record.seq) for slot, record in enumerate(committed) if record.op.store]
        self._count("COMMITS", len(committed))
        for record in committed:
            if record.op.branch:
                self.checkpoint_count -= 1

    def _land(self):
        freed = self.returning_tags
        for tag in freed:
            self.free_slots[self.free_tail % FREE_DEPTH] = tag
            self.free_tail += 1
        self.returning_tags = []

        for name, amount in self.counts_due.items():
            self._count(name, amount)
        self.counts_due = dict.fromkeys(COUNTERS, 0)

        if self.multi_branch_due:
            self.multi_branch = True
            self.multi_branch_edge = self.cycle
            self.multi_branch_due = False

    # Rename

    def _decode(self, ports):
        group = []
        for lane in range(LANES):
            if not (ports["dec_valid"] >> lane) & 1:
                continue
            group.append(Op(
                lane=lane,
                src1=field(ports["dec_src1"], lane, 6),
                src1_en=bool((ports["dec_src1_en"] >> lane) & 1),
                src2=field(ports["dec_src2"], lane, 6),
                src2_en=bool((ports["dec_src2_en"] >> lane) & 1),
                dst=field(ports["dec_dst"], lane, 6),
                dst_en=bool((ports["dec_dst_en"] >> lane) & 1),
                branch=bool((ports["dec_branch"] >> lane) & 1),
                store=bool((ports["dec_store"] >> lane) & 1),
                queue=field(ports["dec_queue"], lane, 3),
                payload=field(ports["dec_payload"], lane, 32),
                pc=field(ports["dec_pc"], lane, 46),
            ))
        return group

    def _next_part(self, ren_ready):
        if not self.decode_buffer:
            return None

        # Split the group at its second branch
        group = self.decode_buffer[0]
        branches = [index for index, op in enumerate(group) if op.branch]
        part, rest = group, []
        if len(branches) >= 2:
            part, rest = group[:branches[1]], group[branches[1]:]

        # Check the stall conditions
        if self.hold or self.recovering():
            return None
        if self.renamed_group is not None and not ren_ready:
            return None
        if self.occupancy() + len(part) > WINDOW:
            return None
        if self.free_tail - self.free_head < sum(op.dst_en for op in part):
            return None
        if any(op.branch for op in part) and self.checkpoint_count == CHECKPOINTS:
            return None
        return part, rest

    def _lookup(self, local, register):
        return local.get(register, self.map_table[register])

    def _rename(self, part, rest):
        local = {}
        current = (self.checkpoint_next - 1) % CHECKPOINTS
        group = []
        for op in part:
            seq = self.alloc
            self.alloc = (self.alloc + 1) % SEQUENCE_SPACE
            src1_tag = self._lookup(local, op.src1) if op.src1_en else 0
            src2_tag = self._lookup(local, op.src2) if op.src2_en else 0

            # Allocate the destination tag
            dst_tag = 0
            old_tag = 0
            if op.dst_en:
                dst_tag = self.free_slots[self.free_head % FREE_DEPTH]
                self.free_head += 1
                old_tag = self._lookup(local, op.dst)
                local[op.dst] = dst_tag

            # Snapshot the map just after the branch
            if op.branch:
                snapshot = list(self.map_table)
                for register, tag in local.items():
                    snapshot[register] = tag
                current = self.checkpoint_next
                self.checkpoints[current] = Checkpoint(tuple(snapshot), self.free_head, seq)
                self.checkpoint_next = (current + 1) % CHECKPOINTS
                self.checkpoint_count += 1

            # Write the op record and clear the scoreboard entry
            record = Record(op, seq, src1_tag, src2_tag, dst_tag, old_tag, current)
            index = seq % SCOREBOARD_DEPTH
            self.records[index] = record
            self.done[index] = False
            self.exception_flag[index] = False
            self.cause[index] = 0
            group.append(record)

        for register, tag in local.items():
            self.map_table[register] = tag
        self.renamed_group = group

        if rest:
            self.decode_buffer[0] = rest
        else:
            self.decode_buffer.pop(0)

    # Mispredict recovery

    def _start_recovery(self, report):
        self.flush_seq = (report.seq + 1) % SEQUENCE_SPACE
        self.alloc = (report.seq + 1) % SEQUENCE_SPACE
        self.decode_buffer.clear()
        self.renamed_group = None

        # The snapshot is read in the next cycle and restored at the edge after it.
        # A restore still pending takes place at its own edge.
        self.recovery.append({"edges": 2, "checkpoint": report.ckpt})
        self._count_later("MISPRED", 1)

    def _advance_recovery(self):
        for pending in self.recovery:
            pending["edges"] -= 1
        while self.recovery and self.recovery[0]["edges"] == 0:
            branch = self.recovery.pop(0)["checkpoint"]
            self._restore(branch)

            # Keep the branch checkpoint and release every younger one. A branch
            # that committed and was released at this edge takes them all.
            oldest = (self.checkpoint_next - self.checkpoint_count) % CHECKPOINTS
            kept = (branch - oldest) % CHECKPOINTS + 1
            self.checkpoint_count = kept if kept <= self.checkpoint_count else 0
            self.checkpoint_next = (branch + 1) % CHECKPOINTS

    def _restore(self, index):
        checkpoint = self.checkpoints[index]
        self.map_table = list(checkpoint.map_table)
        self.free_head = checkpoint.free_head

    # Exception walk-back

    def _take_exception(self):
        fault = self.commit
        index = fault % SCOREBOARD_DEPTH
        record = self.records[index]
        self.flush_seq = fault
        self.trap = (self.cause[index], fault, record.op.pc)
        self.trap_seq = fault
        self.trap_cause = self.cause[index]
        self._count_later("EXCEPT", 1)

        # Start from the oldest live checkpoint, else from the youngest op
        restore = None
        start = (self.alloc - 1) % SEQUENCE_SPACE
        if self.checkpoint_count:
            restore = (self.checkpoint_next - self.checkpoint_count) % CHECKPOINTS
            start = self.checkpoints[restore].branch_seq
        walk = [(start - step) % SEQUENCE_SPACE for step in range((start - fault) % SEQUENCE_SPACE + 1)]

        self.alloc = fault
        self.decode_buffer.clear()
        self.renamed_group = None
        self.recovery = []
        self.exception = {"phase": "walk", "edges": 0, "restore": restore, "walk": walk}

    def _advance_walk(self):
        if self.exception is None or self.exception["phase"] != "walk":
            return
        self.exception["edges"] += 1
        edges = self.exception["edges"]

        # Restore the checkpoint at the second edge after the squash
        if edges == 2 and self.exception["restore"] is not None:
            self._restore(self.exception["restore"])

        # Walk four op records per cycle, youngest first
        if edges >= 3:
            walk = self.exception["walk"]
            for seq in walk[:WALK_PER_CYCLE]:
                record = self.records[seq % SCOREBOARD_DEPTH]
                if record.op.dst_en:
                    self.map_table[record.op.dst] = record.old_tag
                    self.free_head -= 1
            del walk[:WALK_PER_CYCLE]

            # The last step releases every checkpoint
            if not walk:
                if self.exception["restore"] is not None:
                    self.checkpoint_next = self.exception["restore"]
                self.checkpoint_count = 0
                self.exception = None

    # Registers

    def _count(self, name, amount):
        if self.count_enable and amount:
            self.counters[name] = (self.counters[name] + amount) % (1 << 32)

    def _count_later(self, name, amount):
        self.counts_due[name] += amount

    def read_register(self, offset):
        name = REGISTER_MAP.get(offset)
        if name is None or self.in_reset():
            return 0, True
        if name == "ID":
            return ID_VALUE, False
        if name == "CTRL":
            return int(self.hold) | int(self.count_enable) << 1, False
        if name == "STATUS":
            empty = self.occupancy() == 0
            return int(self.multi_branch) | int(empty) << 8 | int(self.recovering()) << 9, False
        if name == "WINDOW":
            return self.commit | self.alloc << 8 | self.checkpoint_count << 16, False
        if name == "FREE":
            return self.free_tail - self.free_head, False
        if name == "TRAP":
            return self.trap_seq | self.trap_cause << 8, False
        return self.counters[name], False

    def write_register(self, offset, value):
        name = REGISTER_MAP.get(offset)
        if name is None or self.in_reset() or name in ("ID", "WINDOW", "FREE", "TRAP"):
            return True
        if name == "CTRL":
            self.hold = bool(value & 1)
            self.count_enable = bool(value & 2)
        elif name == "STATUS":
            if value & 1:
                self.multi_branch = False
                # A MULTI_BRANCH set at the edge of the write wins over the clear
                self.multi_branch = self.multi_branch_edge == self.cycle - 1
        else:
            self.counters[name] = value & 0xFFFFFFFF
        return False
