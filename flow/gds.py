import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="ncal")
parser.add_argument("--allow-empty", default="fakeregfile_.*")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_64x64.lef",
]
cell_gds = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]

# layer map and units from the platform's technology, with the LEF paths made absolute, since the
# technology file counts them from the folder of the DEF
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# cells keep only their drawn layout, the LEF abstract is dropped
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_gds:
    layout.read(os.path.join(platform, name))

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(args.allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds: wrote {args.out} with {len(list(top.called_cells()))} cells below {args.top}")
