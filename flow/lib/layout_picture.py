import sys

import klayout.lay as lay

WIDTH = 1400  # pixels

# Routing layers by the platform's layer map, and the die outline
LAYERS = [
    ("20/0", 0x3060d0),  # M2
    ("30/0", 0x30a040),  # M3
    ("40/0", 0xe09020),  # M4
    ("50/0", 0xd03030),  # M5
]
OUTLINE = "235/0"


def main(gds, path):
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for source, colour in LAYERS:
        layer = lay.LayerProperties()
        layer.source = source
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 2
        view.insert_layer(view.end_layers(), layer)
    layer = lay.LayerProperties()
    layer.source = OUTLINE
    layer.frame_color = 0x000000
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(path, WIDTH, height)


if __name__ == "__main__":
    main(*sys.argv[1:3])
