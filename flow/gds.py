"""Streams a routed DEF to GDS with KLayout, taking each standard cell's layout from the kit.

klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd platform=...
"""
import glob
import os

import pya

platform = globals()["platform"]
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
    [os.path.join(platform, "lef", "fakeram7_256x256.lef")]
config.read_lef_with_def = False
options.lefdef_config = config

top = pya.Layout()
top.read(globals()["def_file"], options)
top_cell = top.top_cell()

# cell layouts replace the abstracts of the same name; the macros have none and stay abstract
replaced = 0
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = top.cell(cell.name)
        if target is None or target.cell_index() == top_cell.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced += 1

missing = [cell.name for cell in top.each_cell()
           if cell.is_empty() and cell.name != top_cell.name and cell.name != "fakeram7_256x256"
           and any(True for _ in cell.each_parent_inst())]
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
top.write(globals()["gds_file"])
print(f"gds: {replaced} cell layouts merged into {globals()['gds_file']}")
