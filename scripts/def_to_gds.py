# =============================================================================
# def_to_gds.py   GDS of the routed block from its DEF
# =============================================================================
#
# klayout -zz -r scripts/def_to_gds.py -rd def=FINAL.def -rd gds=FINAL.gds
#         -rd platform=PLATFORM_DIR

import os
import sys

import pya

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def fail(message):
    print(f"def_to_gds: {message}")
    sys.exit(1)


for name in ("def", "gds", "platform"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

def_path = os.path.abspath(globals()["def"])
gds_path = os.path.abspath(globals()["gds"])
platform = os.path.abspath(globals()["platform"])

flavours = ["R", "L", "SL", "SRAM"]
macros = ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]

# LEF paths are given in full. The kit's .lyt names them relative to the DEF's
# folder, and a DEF elsewhere would then lose its vias with only a warning.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]

for path in [def_path, *lef_files, *cell_gds_files]:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# -----------------------------------------------------------------------------
# DEF with the kit's layer map
# -----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_path, options)

top_cells = list(layout.each_top_cell())
if len(top_cells) != 1:
    fail(f"the DEF gives {len(top_cells)} top cells")
top = layout.cell(top_cells[0])
design = top.name

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# The DEF reader leaves an empty cell for every LEF macro, and the library's
# layout of each cell takes its place
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds_files:
    layout.read(path, merge)

# Library cells that the block does not use are dropped
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The fake memories have no layout in the kit and stay empty cells, as black
# boxes. Every other cell must have drawn shapes.
empty = []
black_boxes = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in macros:
        cell.ghost_cell = False
        black_boxes.append(cell.name)
    elif cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"cells without layout: {', '.join(sorted(empty)[:20])}")

# Signal wires use the technology LEF's vias. A LEF that is not found leaves
# them out with only a warning, so each one on M1 to M7 must be drawn and used.
via_cuts = {"VIA12": 21, "VIA23": 25, "VIA34": 35, "VIA45": 45, "VIA56": 55, "VIA67": 65}
via_counts = {}
for via, cut in via_cuts.items():
    cell = layout.cell(f"VIA_{via}")
    index = layout.find_layer(cut, 0)
    if cell is None or index is None or cell.shapes(index).is_empty():
        fail(f"via {via} has no cut shapes in the GDS")
    via_counts[via] = sum(1 for _ in cell.each_parent_inst())
    if via_counts[via] == 0:
        fail(f"via {via} is not used in {design}")

instances = top.child_instances()

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_path, save)

print(f"def_to_gds: {design} with {instances} instances written to {gds_path}")
print(f"def_to_gds: macros without layout, left empty: {', '.join(sorted(black_boxes))}")
for via, count in via_counts.items():
    print(f"def_to_gds: {via:6s} {count:9d} placed")
