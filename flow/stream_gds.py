import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF AND LAYER MAP
# The platform's technology file carries the DEF layer map. LEF paths are given in full, since the
# technology file would count them from the DEF's folder.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")],
    *[os.path.join(platform, "lef", "%s.lef" % m) for m in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")],
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Every cell but the top and the DEF's vias is emptied and filled from the library GDS. The
# fakeram macros have no GDS in the platform and stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" not in gds:
        layout.read(gds)

out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(design).copy_tree(top)
empty = sorted(c.name for c in out.each_cell() if c.is_empty() and c.name != design)
print("cells without layout: " + (", ".join(empty) if empty else "none"))
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise SystemExit("cells without a GDS: " + ", ".join(unexpected))
out.write(gds_file)
