# Renders a DEF with its LEFs into a PNG (klayout -z -r): cell pins, macro pins on M4 and the straps above
import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_obstructions = True
options.lefdef_config.produce_labels = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.clear_layers()
layout = view.cellview(0).layout()

# Layer styles by name: frame colour, fill colour, dither pattern (0 solid, 1 hollow)
styles = {
    "OUTLINE": (0xa0a0a0, 0x000000, 1),
    "M1": (0x909090, 0x909090, 0),
    "M4": (0x3070ff, 0x3070ff, 0),
    "M5": (0xff4040, 0xff4040, 1),
    "M6": (0x40c040, 0x40c040, 1),
    "M7": (0xe0c000, 0xe0c000, 1),
    "M8": (0xc060ff, 0xc060ff, 1),
    "M9": (0x40d0d0, 0x40d0d0, 1),
}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in styles:
        continue
    frame, fill, dither = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ.get("IMAGE_WIDTH", "1400")), int(os.environ.get("IMAGE_HEIGHT", "1200")))
