# Small picture of a placed level: macros dark, standard cells light, signal pins red

import pya

# LEF paths must be absolute, since the reader looks for relative ones beside the DEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
placed = pya.Layout()
placed.read(globals()["def"], options)
top = placed.top_cell()

# Instances redrawn as plain boxes, so that the picture needs no cell views
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
pins = picture.layer(3, 0)
outline = picture.layer(4, 0)
canvas.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    large = box.width() * placed.dbu > 5 and box.height() * placed.dbu > 5
    canvas.shapes(macros if large else cells).insert(box)
# Signal pins only: supply pins are whole straps
for index in placed.layer_indexes():
    if placed.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) * placed.dbu < 5:
                canvas.shapes(pins).insert(box.enlarged(int(0.3 / placed.dbu)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
number = view.create_layout(True)
view.cellview(number).layout().assign(picture)
view.select_cell(view.cellview(number).layout().top_cell().cell_index(), number)
for layer, fill, frame in ((4, 0xffffff, 0x000000), (1, 0xa8c4e0, 0xa8c4e0), (2, 0x404a5a, 0x202020), (3, 0xd02020, 0xd02020)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@{number + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width) if "width" in globals() else 1000, int(height) if "height" in globals() else 400)
