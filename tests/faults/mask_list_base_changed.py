# deliberate test bug: deletes one fin drawn in the first scan flop of the release GDS, so
# that a base layer differs and the mask list must fail
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
instance = next(inst for inst in top.each_inst() if inst.cell.name.startswith("SDFH"))
copy = layout.cell(layout.add_cell(instance.cell.name + "_FAULT"))
copy.copy_shapes(instance.cell)
fins = copy.shapes(layout.find_layer(kdb.LayerInfo(2, 0)))
fins.erase(next(iter(fins.each())))
instance.cell_index = copy.cell_index()
layout.write(target)
print(f"mask_list_base_changed: one fin deleted in {instance.cell.name} at {instance.trans}")
