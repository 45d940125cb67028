# Tiny hand-off block layout
#
# klayout -zz -rd out_gds=OUT -r tests/cases/handoff/tiny_gds.py
import pya

out_gds = out_gds  # noqa: F821, set by klayout's -rd

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tiny_block")
cell.shapes(layout.layer(2, 0)).insert(pya.Box(0, 0, 2160, 1080))
layout.write(out_gds)
print(f"tiny_gds: wrote {out_gds}")
