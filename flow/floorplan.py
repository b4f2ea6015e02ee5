# Hebe-RCU macro placement

import os
import sys

import odb

# Regions on the 160 um plan, scaled to the real box
PLAN_SIDE = 160.0
REGIONS = {
    "A": (0.0, 0.0, 72.0, 54.0),
    "B": (0.0, 54.0, 80.0, 132.0),
    "C": (0.0, 132.0, 80.0, 160.0),
    "D": (72.0, 0.0, 120.0, 54.0),
    "E": (120.0, 0.0, 160.0, 54.0),
}
BANK_REGION = {
    "fakeregfile_64x64": "B",
    "fakeregfile_32x46": "D",
}
BANK_SIZE = 8
BANK_ROWS = 2
ALLOWED_ORIENTS = ("R0", "MY")

# Macro origins snap to 2.16 um in y (rows of 0.27 and M4 tracks of 0.048)
# and to the 0.054 um site in x.
SNAP_X = 0.054
SNAP_Y = 2.16


def setting(name):
    return float(os.environ[name])


def die_side(block):
    box = block.getDieArea()
    return box.dx() / block.getDbUnitsPerMicron()


def region_boxes(block):
    scale = die_side(block) / PLAN_SIDE
    return {name: tuple(value * scale for value in box) for name, box in REGIONS.items()}


def notch_box(block):
    side = die_side(block)
    return (side / 2, side / 3, side, side)


def macro_pin_side(inst):
    return "east" if inst.getOrient() == "MY" else "west"


def snap(value, grid):
    return round(value / grid) * grid


def bank_slots(region, width, height, count, channel, channel_min):
    x0, y0, x1, y1 = region
    per_row = count // BANK_ROWS
    pairs = per_row // 2
    spare_x = (x1 - x0) - pairs * 2 * width
    channel = min(channel, spare_x / pairs)
    if channel < channel_min:
        raise SystemExit(f"Macro: region {region} has room for only {channel:.2f} um channels")
    gap_x = (spare_x - pairs * channel) / (pairs + 1)
    gap_y = ((y1 - y0) - BANK_ROWS * height) / (BANK_ROWS + 1)
    if gap_y < 0:
        raise SystemExit(f"Macro: region {region} is too short for {BANK_ROWS} rows")
    slots = []
    for row in range(BANK_ROWS):
        y = y0 + gap_y + row * (height + gap_y)
        for pair in range(pairs):
            left = x0 + gap_x + pair * (2 * width + channel + gap_x)
            slots.append((left, y, "MY"))
            slots.append((left + width + channel, y, "R0"))
    return slots, channel


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    halo = int(round(setting("MACRO_HALO") * dbu))
    regions = region_boxes(block)
    print(f"Macro: die side {die_side(block):.2f} um, region scale {die_side(block) / PLAN_SIDE:.3f}")

    # Find the banks by master
    banks = {master: [] for master in BANK_REGION}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() not in banks:
            raise SystemExit(f"Macro: {inst.getName()} ({master.getName()}) has no region")
        banks[master.getName()].append(inst)

    for master_name, insts in banks.items():
        if len(insts) != BANK_SIZE:
            raise SystemExit(f"Macro: found {len(insts)} x {master_name}, expected {BANK_SIZE}")
        insts.sort(key=lambda inst: inst.getName())
        master = insts[0].getMaster()
        width = master.getWidth() / dbu
        height = master.getHeight() / dbu
        region = regions[BANK_REGION[master_name]]
        slots, channel = bank_slots(region, width, height, len(insts),
                                    setting("MACRO_CHANNEL"), setting("MACRO_CHANNEL_MIN"))

        # Place each macro on the grid
        for inst, (x, y, orient) in zip(insts, slots):
            inst.setOrient(orient)
            inst.setLocation(int(round(snap(x, SNAP_X) * dbu)), int(round(snap(y, SNAP_Y) * dbu)))
            inst.setPlacementStatus("FIRM")
            odb.dbBox_create(inst, halo, halo, halo, halo)
            box = inst.getBBox()
            print(f"Macro: {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) "
                  f"region {BANK_REGION[master_name]}, pins {macro_pin_side(inst)}")

        # Keep part of each pin channel free for hold buffers
        # The partial blockage holds placement density there to CHANNEL_DENSITY percent,
        # so that hold repair after the clock tree finds room next to the macro pins.
        for left, right in zip(insts[0::2], insts[1::2]):
            west = left.getBBox()
            east = right.getBBox()
            blockage = odb.dbBlockage_create(block, west.xMax() + halo, west.yMin(),
                                             east.xMin() - halo, west.yMax())
            blockage.setMaxDensity(setting("CHANNEL_DENSITY"))
        print(f"Macro: {len(insts)} x {master_name}, pin channels {channel:.2f} um")

    odb.write_db(db, target)


if __name__ == "__main__":
    main()
