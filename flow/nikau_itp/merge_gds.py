import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="put a partition's GDS into the empty partition cell of the top's GDS")
parser.add_argument("top_gds")
parser.add_argument("partition_gds")
parser.add_argument("partition")
parser.add_argument("output")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.top_gds)
top_cells = [cell.name for cell in layout.top_cells()]
empty = layout.cell(arguments.partition)
if empty is None:
    sys.exit(f"merge: {arguments.top_gds} has no cell {arguments.partition}")
if not empty.is_empty():
    sys.exit(f"merge: cell {arguments.partition} of {arguments.top_gds} is not empty")

# Cells of the same name are the kit's, which both files stream from the same
# library, so the partition's copy overwrites the top's, and the empty
# partition cell takes the partition's layout.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(arguments.partition_gds, options)

merged = layout.cell(arguments.partition)
if merged.is_empty():
    sys.exit(f"merge: {arguments.partition_gds} gave no layout for {arguments.partition}")
if [cell.name for cell in layout.top_cells()] != top_cells:
    sys.exit(f"merge: top cells changed from {top_cells} to {[cell.name for cell in layout.top_cells()]}")
instances = sum(1 for _ in layout.cell(top_cells[0]).each_inst() if _.cell.name == arguments.partition)
# The GDS headers carry no write time, so that a rebuild gives the same bytes
# and the hand-off sums repeat.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.output, save_options)
print(f"merge: {instances} instances of {arguments.partition} in {top_cells[0]}, "
      f"{merged.bbox().width() * layout.dbu:.2f} x {merged.bbox().height() * layout.dbu:.2f} um, written to {arguments.output}")
