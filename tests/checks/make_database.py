# Small database from a hand-written LEF and DEF

import sys

import odb

lef, def_file, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_lef(db, lef)
odb.read_def(db.getTech(), def_file)
block = db.getChip().getBlock()

# record a starting utilization, as the floorplan stage does
if len(sys.argv) > 4:
    odb.dbStringProperty.create(block, "flow_start_utilization", sys.argv[4])
odb.write_db(db, out)
print(f"wrote {out}")
