# ============================================================================
# layout_picture.py : small PNG of a layout for the run records
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN -rd png=OUT [-rd lyp=LAYERS] [-rd width=PIXELS]

import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
size = int(width) if "width" in globals() and width else 760
box = view.active_cellview().cell.dbbox()
view.save_image(png, size, int(size * box.height() / box.width()))
