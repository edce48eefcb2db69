# N-well taps of a GDS, the top's own rows apart from the partitions

import os
import sys

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL"

gds = os.environ["WELLS_GDS"]
block_name = os.environ.get("WELLS_BLOCK", "")
drop_taps = os.environ.get("WELLS_DROP_TAPS", "0") == "1"

# Read the layout and its merged n-wells
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
wells = db.Region(top.begin_shapes_rec(layout.layer(*NWELL)))
wells.merge()
print(f"check wells: {gds}: {wells.count()} merged n-wells in {top.name}")

# Boxes of the tap cells and of the hardened blocks placed in the top cell
# WELLS_DROP_TAPS leaves the taps out, to see the check fail.
taps = db.Region()
blocks = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    box = instance.bbox()
    if name.startswith(TAP_PREFIX) and not drop_taps:
        taps.insert(box)
    elif block_name and name == block_name:
        blocks.insert(box)
print(f"check wells: {taps.count()} taps and {blocks.count()} {block_name or 'block'} instances in the top cell")

# Every n-well of the top's own rows holds a tap; wells inside a block are the block's own run's
own = wells.not_inside(blocks) if blocks.count() else wells
inside = wells.count() - own.count()
untapped = own.not_interacting(taps)
print(f"check wells: {own.count()} n-wells in the top's own rows, {inside} inside blocks")
for polygon in list(untapped.each())[:5]:
    box = polygon.bbox()
    print(f"  no tap: n-well {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} to "
          f"{box.right * layout.dbu:.3f},{box.top * layout.dbu:.3f} um")
if own.count() == 0 or untapped.count():
    print(f"check wells FAIL: {untapped.count()} of {own.count()} n-wells reach no tap")
    sys.exit(1)
print(f"check wells PASS: every one of {own.count()} n-wells holds a tap")
