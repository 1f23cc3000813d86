# Spare-cell map of a placed database as CSV (openroad -python)
import csv
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    group = name.split("_")[1]
    x, y = inst.getLocation()
    clock = ""
    clock_pin = inst.findITerm("CLK")
    if clock_pin is not None and clock_pin.getNet() is not None:
        clock = clock_pin.getNet().getName()
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    used = any(iterm.getNet() is not None and len(iterm.getNet().getITerms()) + len(iterm.getNet().getBTerms()) > 1
               for iterm in outputs if not inst.getMaster().getName().startswith("TIE"))
    rows.append((int(group), name, inst.getMaster().getName(), x / dbu, y / dbu, inst.getOrient(), clock,
                 "used" if used else "free"))

if not rows:
    sys.exit("no spare cells")
writer = csv.writer(open(sys.argv[2], "w", newline=""))
writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "clock_net", "state"])
for row in sorted(rows):
    writer.writerow(row[:3] + (f"{row[3]:.3f}", f"{row[4]:.3f}") + row[5:])
print(f"{len(rows)} spare cells in {len({row[0] for row in rows})} groups, {sum(row[7] == 'used' for row in rows)} used")
