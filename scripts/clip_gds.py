# Cut a window of a GDS's top cell into a GDS of its own, for a DRC run on that area
# Usage: klayout -b -r scripts/clip_gds.py -rd input=GDS -rd output=GDS -rd box=X1,Y1,X2,Y2 (um)

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
left, bottom, right, upper = (float(value) for value in box.split(","))
window = db.DBox(left, bottom, right, upper).to_itype(layout.dbu)

# The cut keeps the cells below it, so the deck runs on the hierarchy as on the whole die.
clip_index = layout.clip(top.cell_index(), window)
top.name = "ijroc_whole"
layout.cell(clip_index).name = "ijroc"

options = db.SaveLayoutOptions()
options.select_cell(clip_index)
options.write_context_info = False
layout.write(output, options)
print(f"clip: {window.to_dtype(layout.dbu)} um of the die into {output}")
