import sys

import pya

# klayout -b -r scripts/move_cell.py -rd gds=LAYOUT.gds -rd out=MOVED.gds [-rd master=SDFHx1_ASAP7_75t_L]
# Writes a copy of the layout with the first placed instance of the master moved one placement site (0.054 um) east.
if "gds" not in globals() or "out" not in globals():
    print("move cell: give -rd gds=... and -rd out=...")
    sys.exit(1)
master = globals().get("master", "SDFHx1_ASAP7_75t_L")
site_um = 0.054

layout = pya.Layout()
layout.read(gds)
top = sorted(layout.top_cells(), key=lambda cell: cell.bbox().area(), reverse=True)[0]
moved = None
for instance in top.each_inst():
    if instance.cell.name == master:
        before = instance.dcplx_trans
        instance.transform(pya.DTrans(site_um, 0))
        moved = (before, instance.dcplx_trans)
        break
if moved is None:
    print(f"move cell: no instance of {master} in {top.name}")
    sys.exit(1)
layout.write(out)
print(f"move cell: one {master} moved from {moved[0]} to {moved[1]}")
