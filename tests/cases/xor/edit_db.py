import sys

import odb

# Writes a copy of a routed database with one ordinary signal net renamed or unrouted. The net is
# the first by name that has wires, no port and no spare cell.
source, target, action = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
chosen = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getSigType() != "SIGNAL" or net.getWire() is None or len(net.getBTerms()) > 0:
        continue
    if any(iterm.getInst().getName().startswith("spare_") for iterm in net.getITerms()):
        continue
    chosen = net
    break
if chosen is None:
    sys.exit(f"{source} has no routed signal net to edit")
name = chosen.getName()
if action == "rename":
    chosen.rename(name + "_renamed")
elif action == "unroute":
    odb.dbWire_destroy(chosen.getWire())
else:
    sys.exit(f"unknown action {action}")
odb.write_db(database, target)
print(f"{action} {name}")
