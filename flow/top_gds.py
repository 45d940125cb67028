# Put the routed partition's layout into the top's GDS.
#
# The top's stream (from its DEF, with the kit's cells) leaves the partition's cell empty. The
# partition's GDS holds that cell and the kit's cells that it uses; reading it into the top's layout
# would add each shared kit cell's shapes a second time, so those cells are emptied first and then
# filled once from the partition's GDS, where they are the same kit layouts.
#
# klayout -zz -rd top_gds=IN -rd partition_gds=PART -rd out_gds=OUT -r flow/top_gds.py
import pya

top_gds = top_gds  # noqa: F821, set by klayout's -rd
partition_gds = partition_gds  # noqa: F821
out_gds = out_gds  # noqa: F821

layout = pya.Layout()
layout.read(top_gds)
partition = pya.Layout()
partition.read(partition_gds)
if not partition.has_cell("ecs_partition"):
    raise SystemExit(f"top_gds: {partition_gds} has no cell ecs_partition")
if not layout.has_cell("ecs_partition"):
    raise SystemExit(f"top_gds: {top_gds} has no cell ecs_partition")
if not layout.cell("ecs_partition").is_empty():
    raise SystemExit("top_gds: the top's ecs_partition cell is not empty before the merge")

shared = 0
for cell in partition.each_cell():
    if layout.has_cell(cell.name):
        layout.cell(cell.name).clear()
        shared += 1
layout.read(partition_gds)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeregfile")]
if empty:
    raise SystemExit(f"top_gds: cells left empty: {' '.join(empty[:10])}")
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != ["ecs_top"]:
    raise SystemExit(f"top_gds: top cells are {top_cells}, not ecs_top alone")
layout.write(out_gds)
print(f"top_gds: {shared} cells taken from {partition_gds}, written {out_gds}")
