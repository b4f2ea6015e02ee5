# Hebe-RCU scan swap and stitching

import fnmatch
import os
import re
import sys

import odb

PLAIN_FLOP = re.compile(r"DFFHQNx([123])_ASAP7_75t_(\w+)")
SCAN_FLOP = re.compile(r"SDFHx[1-4]_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICGx\d+\w*_ASAP7_75t_\w+")
CLOCK_BUFFER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+")
CORE_CLOCK = "clk"
APB_CLOCK = "apb_pclk"
HILBERT_ORDER = 12
SCAN_ENABLE_LEAF = 32
SCAN_ENABLE_FANOUT = 8


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"Scan: port {name} is missing or unconnected")
    return bterm.getNet()


def is_sequential(master):
    return any(mterm.getSigType() == "CLOCK" or mterm.getName() == "CLK" for mterm in master.getMTerms()) \
        and not CLOCK_GATE.fullmatch(master.getName()) and not master.isBlock()


def swap(db, block):
    scan_enable = port_net(block, "scan_en")
    swapped = 0
    left = {}
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        match = PLAIN_FLOP.fullmatch(master.getName())
        if not match:
            if is_sequential(master) and not SCAN_FLOP.fullmatch(master.getName()):
                left.setdefault(master.getName(), []).append(inst.getName())
            continue

        # Replace the flop by its scan twin of the same drive and Vt
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            raise SystemExit(f"Scan: no scan twin for {master.getName()}")
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst.destroy(inst)
        scan_inst = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            if net is not None:
                scan_inst.findITerm(pin).connect(net)
        scan_inst.findITerm("SE").connect(scan_enable)
        swapped += 1

    print(f"Scan: swapped {swapped} flops to SDFH, scan enable on {scan_enable.getName()}")
    if left:
        for master_name, names in sorted(left.items()):
            print(f"Scan: {len(names)} x {master_name} have no scan twin, first {names[0]}")
        raise SystemExit("Scan: every flop must be scanned")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    # Walk back through clock gates and buffers to the clock port
    for _ in range(64):
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if CLOCK_GATE.fullmatch(master):
            net = source.getInst().findITerm("CLK").getNet()
        elif CLOCK_BUFFER.fullmatch(master):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
        if net is None:
            return None
    return None


def is_first_stage(inst, roots, sync_pattern):
    # A synchronizer input stage matches the name pattern, or takes D
    # straight from a flop of the other clock.
    if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), sync_pattern):
        return True
    net = inst.findITerm("D").getNet()
    source = driver(net) if net is not None else None
    if source is None or source.getInst() not in roots:
        return False
    return roots[source.getInst()] != roots[inst]


def hilbert_index(x, y, order):
    index = 0
    side = 1 << order
    step = side >> 1
    while step > 0:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step >>= 1
    return index


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def collapse_buffers(net):
    # Take out the buffers that global placement put on the net, and return its loads
    loads = []
    inner = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in list(current.getITerms()):
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("BUF"):
                loads.append(iterm)
                continue
            output = inst.getFirstOutput().getNet()
            odb.dbInst.destroy(inst)
            if output is not None:
                pending.append(output)
                inner.append(output)
    for iterm in loads:
        iterm.connect(net)
    for current in inner:
        odb.dbNet.destroy(current)
    return loads


def grid_position(inst, die, cell):
    x, y = centre(inst)
    return (x - die.xMin()) // cell, (y - die.yMin()) // cell


def place_at(inst, loads):
    points = [centre(load) for load in loads]
    inst.setLocation(sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    inst.setPlacementStatus("PLACED")


def split(items, count):
    size, extra = divmod(len(items), count)
    parts = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        parts.append(items[start:end])
        start = end
    return parts


def stitch(db, block):
    sync_pattern = os.environ["SYNC_PATTERN"]
    core_chains = int(os.environ["SCAN_CHAINS_CORE"])
    buffer_master = db.findMaster(os.environ["BUFFER_CELL"])
    die = block.getDieArea()
    cell = (max(die.dx(), die.dy()) >> HILBERT_ORDER) + 1

    # Sort the scan flops by clock
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
    roots = {}
    for inst in flops:
        if not inst.isPlaced():
            raise SystemExit(f"Scan: {inst.getName()} is not placed, stitch after global placement")
        clock_net = inst.findITerm("CLK").getNet()
        roots[inst] = clock_root(clock_net) if clock_net is not None else None
    domains = {}
    for inst, root in roots.items():
        domains.setdefault(root, []).append(inst)
    unknown = set(domains) - {CORE_CLOCK, APB_CLOCK}
    if unknown:
        raise SystemExit(f"Scan: flops on clocks other than {CORE_CLOCK} and {APB_CLOCK}: {sorted(map(str, unknown))}")

    # Cut each clock's flops into chains along a Hilbert curve
    chains = []
    for root, count in ((CORE_CLOCK, core_chains), (APB_CLOCK, 1)):
        ordered = sorted(domains.get(root, []),
                         key=lambda inst: hilbert_index(*grid_position(inst, die, cell), HILBERT_ORDER))
        parts = split(ordered, count)
        parts.sort(key=lambda part: sum(centre(inst)[0] for inst in part) / max(1, len(part)))
        chains.extend((root, part) for part in parts)

    # Keep synchronizer input stages off the chain ends
    for root, chain in chains:
        if not chain:
            raise SystemExit(f"Scan: an empty chain on {root}")
        if is_first_stage(chain[-1], roots, sync_pattern):
            for index in range(len(chain) - 2, -1, -1):
                if not is_first_stage(chain[index], roots, sync_pattern):
                    chain[index], chain[-1] = chain[-1], chain[index]
                    break
            else:
                raise SystemExit(f"Scan: chain on {root} holds only synchronizer stages")

    # Connect SI along each chain and drive scan_out from the last QN
    report = []
    for number, (root, chain) in enumerate(chains):
        previous = port_net(block, f"scan_in[{number}]")
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = inst.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_q_{number}_{len(report)}")
                inst.findITerm("QN").connect(previous)
        out_net = port_net(block, f"scan_out[{number}]")
        old = driver(out_net)
        if old is not None and old.getInst().getMaster().getName() == buffer_master.getName():
            old.getInst().findITerm("A").connect(previous)
            buffer = old.getInst()
        else:
            if old is not None:
                old.disconnect()
            buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{number}")
            buffer.findITerm("A").connect(previous)
            buffer.findITerm("Y").connect(out_net)
        place_at(buffer, chain[-1:])
        report.append(f"chain {number} clock {root} length {len(chain)} "
                      f"in scan_in[{number}] out scan_out[{number}]")
        report.extend(f"  {inst.getName()}" for inst in chain)
        print(f"Scan: chain {number:2d} on {root:8s} {len(chain):4d} flops, ends at {chain[-1].getName()}")

    # Build the scan enable tree by location
    # Repairing the bare scan_en net strings thousands of loads on one long line of
    # buffers, so the loads are clustered along the Hilbert curve, bottom up, with a
    # buffer at the centre of each cluster.
    scan_enable = port_net(block, "scan_en")
    enable_master = db.findMaster(os.environ["SCAN_ENABLE_BUFFER"])
    loads = collapse_buffers(scan_enable)
    level = 0
    while len(loads) > SCAN_ENABLE_FANOUT:
        size = SCAN_ENABLE_LEAF if level == 0 else SCAN_ENABLE_FANOUT
        loads.sort(key=lambda iterm: hilbert_index(*grid_position(iterm.getInst(), die, cell), HILBERT_ORDER))
        drivers = []
        for index in range(0, len(loads), size):
            group = loads[index:index + size]
            name = f"scan_en_{level}_{index // size}"
            net = odb.dbNet_create(block, name)
            buffer = odb.dbInst_create(block, enable_master, f"{name}_buffer")
            buffer.findITerm("Y").connect(net)
            for iterm in group:
                iterm.connect(net)
            place_at(buffer, [iterm.getInst() for iterm in group])
            drivers.append(buffer.findITerm("A"))
        for iterm in drivers:
            iterm.connect(scan_enable)
        print(f"Scan: scan enable level {level}, {len(drivers)} buffers")
        loads = drivers
        level += 1

    # Remove tie cells that drove the scan outputs
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("TIE"):
            continue
        loads = [iterm for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.isOutputSignal()
                 and len(iterm.getNet().getITerms()) + len(iterm.getNet().getBTerms()) > 1]
        if not loads:
            odb.dbInst.destroy(inst)

    os.makedirs(os.path.join(os.environ["PNR_DIR"], "reports"), exist_ok=True)
    with open(os.path.join(os.environ["PNR_DIR"], "reports", "scan_chains.txt"), "w") as chain_file:
        chain_file.write("\n".join(report) + "\n")
    print(f"Scan: {len(chains)} chains, {sum(len(chain) for _, chain in chains)} flops")


def main():
    step, source, target = sys.argv[1:4]
    db, block = load(source)
    if step == "swap":
        swap(db, block)
    elif step == "stitch":
        stitch(db, block)
    else:
        raise SystemExit(f"Scan: unknown step {step}")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
