# ============================================================================
# layout_picture.py : small PNG of a layout for the run records
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN -rd png=OUT [-rd lyp=LAYERS] [-rd width=PIXELS]
#     or: klayout -zz -r scripts/layout_picture.py -rd in_def=IN -rd tech=LYT -rd png=OUT -rd shown="235/0 60/0 ..." [-rd dropped="FILLER DECAP"] [-rd macros="fakeregfile"]

import klayout.db as pya
import klayout.lay as lay

view = lay.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# A DEF is read with the kit's layer map and LEFs, so cell and macro outlines,
# pins and supply straps stay on layers of their own
if "tech" in globals() and tech:
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.produce_routing = "routing" in globals() and routing == "1"
    options.lefdef_config.macro_resolution_mode = 1
    view.load_layout(in_def, options, "", True)
else:
    view.load_layout(gds, 0)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)

# Instances of the named cells (fill, decap) are left out of the picture
if "dropped" in globals() and dropped:
    layout = view.active_cellview().layout()
    prefixes = tuple(dropped.split())
    top = view.active_cellview().cell
    gone = [instance for instance in top.each_inst() if instance.cell.name.startswith(prefixes)]
    for instance in gone:
        instance.delete()

# Outlines of the named macros go on a layer of their own, drawn last, since
# the kit's SRAM has no layout and its LEF outline is hard to see
if "macros" in globals() and macros:
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    outline = layout.layer(1000, 0)
    for instance in top.each_inst():
        if instance.cell.name.startswith(tuple(macros.split())):
            top.shapes(outline).insert(instance.bbox())
    shown = (shown + " 1000/0").strip() if "shown" in globals() and shown else "1000/0"
    view.add_missing_layers()

# Only the listed layers, each in its own colour, outlines unfilled
if "shown" in globals() and shown:
    palette = [0xc8c8c8, 0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd, 0xff7f0e]
    if "macros" in globals() and macros:
        palette[(len(shown.split()) - 1) % len(palette)] = 0xff7f0e
    wanted = shown.split()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        source = "%d/%d" % (node.source_layer, node.source_datatype)
        node.visible = source in wanted
        if node.visible:
            colour = palette[wanted.index(source) % len(palette)]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1 if wanted.index(source) == 0 else 0
            node.width = 1 if wanted.index(source) == 0 else 2
        view.set_layer_properties(layers, node)
        layers.next()

view.max_hier()
view.zoom_fit()
size = int(width) if "width" in globals() and width else 760
box = view.active_cellview().cell.dbbox()
view.save_image(png, size, int(size * box.height() / box.width()))
