# Bump sites on the M9 straps, printed as signoff power sources (openroad -python)
import sys

import odb

BUMP_PITCH_UM = 40.0
PAD_UM = 16.0
POINT_STEP_UM = 2.0
LAYER = "M9"

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_height = (die.yMax() - die.yMin()) / dbu


def strap_centers(net_name):
    centers = []
    for special_wire in block.findNet(net_name).getSWires():
        for wire in special_wire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                continue
            centers.append(((wire.xMin() + wire.xMax()) / 2 / dbu, wire.yMin() / dbu, wire.yMax() / dbu))
    return sorted(centers)


# One bump per rail every 40 um along and across the straps
# VSS bumps sit half a pitch off the VDD ones in both directions, as in a staggered array. Each
# bump is centred on the strap of its rail nearest to its column. Its pad is 16 um square and
# feeds every strap of its rail under it, at points 2 um apart along each strap (a single point
# per bump put the whole current through one spot of the thin M9).
first_column = strap_centers("VDD")[0][0] if strap_centers("VDD") else 0.0
sites = {}
for net_name, phase in (("VDD", 0.0), ("VSS", 0.5)):
    straps = strap_centers(net_name)
    if not straps:
        sys.exit(f"no {LAYER} straps on {net_name}")
    columns = []
    target = first_column + phase * BUMP_PITCH_UM
    while target <= die.xMax() / dbu:
        nearest = min(straps, key=lambda strap: abs(strap[0] - target))
        if abs(nearest[0] - target) <= BUMP_PITCH_UM / 4 and nearest not in columns:
            columns.append(nearest)
        target += BUMP_PITCH_UM
    center = die.yMin() / dbu + die_height / 2 + phase * BUMP_PITCH_UM
    reach = int(die_height // BUMP_PITCH_UM) + 1
    half = PAD_UM / 2
    offsets = [step * POINT_STEP_UM - half for step in range(int(PAD_UM / POINT_STEP_UM) + 1)]
    points = []
    for x, y_low, y_high in columns:
        under_pad = [strap for strap in straps if abs(strap[0] - x) <= half]
        for row in range(-reach, reach + 1):
            y = center + row * BUMP_PITCH_UM
            if not y_low <= y <= y_high:
                continue
            for strap_x, strap_low, strap_high in under_pad:
                points.extend((strap_x, y + offset) for offset in offsets if strap_low <= y + offset <= strap_high)
    sites[net_name] = points

for net_name, points in sites.items():
    listed = [f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points]
    lines = [", ".join(listed[start:start + 6]) for start in range(0, len(listed), 6)]
    print(f"sources.{net_name} = [\n    " + ",\n    ".join(lines) + ",\n]")
