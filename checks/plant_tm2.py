import sys

import klayout.db as kdb

# Two 6 um TopMetal2 lines, 80 um long and 3 um apart, just right of the top cell's outline, where no
# other TopMetal2 can join them.
# The spacing check must fail on the copy.
source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
index = layout.layer(134, 0)
box = top.dbbox()
x = box.right + 20.0
y = box.bottom
for offset in (0.0, 9.0):
    top.shapes(index).insert(kdb.DBox(x + offset, y, x + offset + 6.0, y + 80.0))
layout.write(target)
print(f"planted two close TopMetal2 lines at ({x:.1f}, {y:.1f}) in {target}")
