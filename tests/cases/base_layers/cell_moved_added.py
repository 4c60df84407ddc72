# A copy of a GDS with one standard cell moved ten sites to the east and one inverter added beside it.
import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {source}")

moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        moved = instance
        break
inverter = layout.cell("sg13g2_inv_1")
if moved is None or inverter is None:
    sys.exit(f"no standard cell or no sg13g2_inv_1 in {source}")

place = moved.dcplx_trans
moved.dcplx_trans = db.DCplxTrans(4.8, 0) * place
top.insert(db.DCellInstArray(inverter.cell_index(), db.DCplxTrans(0, 7.56) * place))
layout.write(target)
print(f"{moved.cell.name} moved 4.8 um east from {place.disp}, sg13g2_inv_1 added at {(db.DCplxTrans(0, 7.56) * place).disp}")
