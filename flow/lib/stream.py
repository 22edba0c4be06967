# GDS of a level from its DEF, through the kit's layer map
import pya

# DEF with the kit's layer map and the level's LEFs. The map puts each pin on the drawn metal (datatype 0)
# and on the pin layer (datatype 2), and its name on the label layer (datatype 25), where the decks look
# for ports.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)

# The cells read from LEF are only outlines. They are emptied and filled from the kit's GDS and from any
# partition's, and a cell that is already drawn is never drawn again.
outlines = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        outlines.append(cell.name)
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, gds_options)

# A LEF cell that no GDS has drawn would leave a hole in the layout.
empty = [name for name in outlines if layout.cell(name).is_empty()]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))

# Only the top cell's tree is written, so that no cell of the LEFs is left behind as an orphan.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(top)
result.write(out_file)
