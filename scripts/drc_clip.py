# Cuts a GDS into windows for the rule deck, run in the layout viewer's batch
# mode: klayout -b -r scripts/drc_clip.py -rd in_gds=F -rd out_dir=D
# -rd window_um=W -rd border_um=B
#
# The top cell's bounding box is split into a grid of equal windows no larger
# than W x W um. Each window is written as D/NAME.gds, clipped to the window
# grown by B um on every side, so that a rule near the window's edge sees the
# shapes beyond it. D/windows.txt lists each window as "NAME x1 y1 x2 y2" in
# um, without the border: a marker belongs to the window that holds the
# centre of its bounding box. The windows are written flat, since the deck
# would report a marker inside a cell in that cell's own frame.
import math
import os
import sys

import pya


def fail(text):
    sys.stderr.write(f"drc_clip: {text}\n")
    sys.exit(1)


try:
    source, out_dir = in_gds, out_dir
    window, border = float(window_um), float(border_um)
except NameError as error:
    fail(f"missing setting: {error}")
if window <= 0 or border < 0:
    fail("the window must be positive and the border not negative")

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells, not one")
top = tops[0]
die = top.dbbox()
if die.empty():
    fail(f"{source}: the top cell {top.name} is empty")

columns = max(1, math.ceil(die.width() / window - 1e-9))
rows = max(1, math.ceil(die.height() / window - 1e-9))
width, height = die.width() / columns, die.height() / rows
os.makedirs(out_dir, exist_ok=True)
with open(os.path.join(out_dir, "windows.txt"), "w") as listing:
    for row in range(rows):
        for column in range(columns):
            name = f"w{row:02d}_{column:03d}"
            box = pya.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            clip = layout.clip(top.cell_index(), box.enlarged(border, border).to_itype(layout.dbu))
            # flat, so that every marker of the deck is placed in the die's frame
            layout.flatten(clip, -1, True)
            options = pya.SaveLayoutOptions()
            options.format = "GDS2"
            options.select_cell(clip)
            layout.write(os.path.join(out_dir, f"{name}.gds"), options)
            layout.prune_cell(clip, -1)
            listing.write(f"{name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
print(f"drc_clip: {top.name} {die.width():.3f} x {die.height():.3f} um in {rows} x {columns} windows "
      f"of {width:.3f} x {height:.3f} um, border {border} um")
