# Hebe-RCU pin placement

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import PLAN_SIDE, die_side  # noqa: E402

# Edges of the L, each as a fixed coordinate and the direction the pins face
EDGES = {
    "west": ("x", 0.0, "vertical"),
    "south": ("y", 0.0, "horizontal"),
    "east": ("x", 1.0, "vertical"),
    "notch": ("y", 1.0 / 3.0, "horizontal"),
    "north": ("y", 1.0, "horizontal"),
}

# Port groups: prefixes, edge, span along the edge on the 160 um plan
# Decoded ops stop at the lower part of the west edge, beside the rename corner and
# the checkpoint macros. Store commit leaves from the horizontal edge under the notch,
# straight above its registers in region E, not from the vertical edge beside region B.
PIN_GROUPS = [
    (("clk", "rst_n"), "west", (1.5, 4.5)),
    (("dec_",), "west", (6.0, 96.0)),
    (("ren_",), "south", (2.0, 78.0)),
    (("sq_",), "south", (82.0, 158.0)),
    (("cmp_",), "east", (2.0, 52.0)),
    (("stc_",), "notch", (122.0, 158.0)),
    (("apb_", "scan_"), "north", (2.0, 78.0)),
]

# Wide pass-through buses take the far end of their span
FAR_BUSES = ("dec_payload", "dec_pc", "ren_payload")


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def group_of(name):
    for prefixes, edge, span in PIN_GROUPS:
        base = bus_key(name)[0]
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            return prefixes, edge, span
    return None


def edge_layer(tech, edge):
    direction = EDGES[edge][2]
    name = os.environ["PIN_LAYER_VERTICAL_EDGE"] if direction == "vertical" else os.environ["PIN_LAYER_HORIZONTAL_EDGE"]
    return tech.findLayer(name)


def track_positions(block, layer, axis):
    grid = block.findTrackGrid(layer)
    return grid.getGridY() if axis == "y" else grid.getGridX()


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    side = die_side(block)
    scale = side / PLAN_SIDE
    side_dbu = block.getDieArea().dx()

    # Sort the signal ports into their groups
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = group_of(bterm.getName())
        if found is None:
            raise SystemExit(f"Pins: port {bterm.getName()} matches no edge")
        groups.setdefault(found, []).append(bterm)

    for (prefixes, edge, span), bterms in groups.items():
        bterms.sort(key=lambda bterm: (bus_key(bterm.getName())[0] in FAR_BUSES, bus_key(bterm.getName())))
        axis, fixed, _ = EDGES[edge]
        layer = edge_layer(tech, edge)
        width = layer.getMinWidth()
        length = int(math.ceil(layer.getArea() * dbu * dbu / width))
        along = "y" if axis == "x" else "x"
        tracks = track_positions(block, layer, along)
        start = span[0] * scale * dbu
        stop = span[1] * scale * dbu
        usable = [t for t in tracks if start <= t <= stop]
        pitch = (stop - start) / len(bterms)
        track_pitch = usable[1] - usable[0]
        if len(usable) < 2 * len(bterms):
            raise SystemExit(f"Pins: {len(bterms)} {'/'.join(prefixes)} pins need {2 * len(bterms)} tracks, "
                             f"{edge} edge span has {len(usable)}")

        # Spread the pins over the span, one free track between neighbours
        edge_position = int(round(fixed * side_dbu))
        taken = set()
        for index, bterm in enumerate(bterms):
            wanted = start + (index + 0.5) * pitch
            track = min((t for t in usable if t not in taken), key=lambda t: abs(t - wanted))
            taken.update(t for t in usable if abs(t - track) < 2 * track_pitch)
            half = width // 2
            if axis == "x":
                x1 = edge_position if fixed == 0.0 else edge_position - length
                box = (x1, track - half, x1 + length, track + half)
            else:
                y1 = edge_position if fixed == 0.0 else edge_position - length
                box = (track - half, y1, track + half, y1 + length)
            for pin in bterm.getBPins():
                odb.dbBPin.destroy(pin)
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, layer, *box)
            pin.setPlacementStatus("FIRM")
        print(f"Pins: {len(bterms):4d} {'/'.join(prefixes):12s} {edge:5s} edge on {layer.getName()}, "
              f"{span[0] * scale:.1f} to {span[1] * scale:.1f} um, pitch {pitch / dbu:.3f} um")

    odb.write_db(db, target)


if __name__ == "__main__":
    main()
