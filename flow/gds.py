import os
import re
import sys

import klayout.db as db

# SETTINGS
# Passed by the Makefile as KLayout variables (-rd NAME=VALUE).
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
top_name = globals()["top_name"]
empty_cells = re.compile(globals().get("empty_cells", "^$"))
flavors = ["R", "L", "SL"]

# LAYERS
# Routing and pins as the kit's stream map has them: drawn shapes on datatype 0 and pins on 251.
layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
vias = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
mapping = ["BOUNDARY : 100/0", "DIEAREA : 235/0"]
for name, number in layers.items():
    mapping += [f"{name} : {number}/0", f"{name}.PIN : {number}/251", f"{name}.LABEL : {number}/2"]
mapping += [f"{name} : {number}/0" for name, number in vias.items()]

# DEF READER
# Every LEF is named by its full path, since paths in a technology file count from the DEF's folder and a
# via that is not found is dropped with only a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefdef.lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefdef.lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeregfile_128x64")]
lefdef.read_lef_with_def = False
lefdef.layer_map = db.LayerMap.from_string("\n".join(mapping))
lefdef.create_other_layers = False
lefdef.dbu = 0.00025
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_routing = True
lefdef.produce_lef_pins = False

layout = db.Layout()
layout.dbu = 0.00025
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# CELL VIEWS
# The placed cells and macros get the kit's layouts in place of their LEF views. Via cells keep what the DEF
# reader made of them.
masters = re.compile(r"_ASAP7_75t_(R|L|SL)$|^fakeram|^fakeregfile")
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if masters.search(cell.name):
        used.add(cell.name)
        cell.clear()

cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for flavor in flavors:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"), cell_options)

# Cells without a layout stop the stream, except the macros, which the kit ships as LEF and Liberty only.
missing = sorted(name for name in used
                 if layout.cell(layout.cell_by_name(name)).is_empty() and not empty_cells.search(name))
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")
left_empty = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).is_empty())
print(f"gds: {len(used)} cells, {len(left_empty)} left empty: {', '.join(left_empty)}")

# STREAM
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
save.write_context_info = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
