import re
import sys

import odb

source, cluster, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# The spares and their tie nets are dont_touch, which odb's destroy refuses,
# so the flags are cleared first. Nets go before the cells, so that no cell is
# destroyed with routed wires on its pins.
prefix = re.compile(rf"spare_{int(cluster):02d}_")
insts = [inst for inst in block.getInsts() if prefix.match(inst.getName())]
nets = [net for net in block.getNets() if prefix.match(net.getName())]
if not insts:
    sys.exit(f"no spare cluster {cluster} in {source}")
for inst in insts:
    inst.setDoNotTouch(False)
for net in nets:
    net.setDoNotTouch(False)
    odb.dbNet.destroy(net)
for inst in insts:
    odb.dbInst.destroy(inst)

odb.write_db(db, target)
print(f"spare cluster {int(cluster):02d} removed: {len(insts)} cells and {len(nets)} nets")
