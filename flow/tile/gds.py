import os

import klayout.db as db

# INPUTS
# def_file and gds come from klayout's -rd options.
platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "SL", "R")]

# READER
# The platform's layer map gives each layer's drawing, pin and label datatypes. The LEF files are named by full
# path, because the technology file names them relative to the DEF's folder and the vias would be lost.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# PINS AS METAL
# The pin shapes are copied from the pin datatype to the drawing one, so that the decks and the top's wires see
# them as metal.
pin_datatype = lefdef.pins_datatype
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# OUTPUT
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells, such as {missing[:5]}")
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds, save)
print(f"{gds}: top cell {top.name}, {top.child_instances()} instances, {layout.cells()} cells")
