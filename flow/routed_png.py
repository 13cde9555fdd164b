import sys

import klayout.db as db
import klayout.lay as lay

# Metal2 to Metal5 and TopMetal1 of the final GDS (IHP layer numbers), no
# cell interiors below Metal2, at 800 pixels across.
LAYERS = [(10, 0, "#3060ff"), (30, 0, "#30c030"), (50, 0, "#e0a000"), (67, 0, "#e03030"), (126, 0, "#a0a0a0")]


def main():
    gds, picture = sys.argv[1], sys.argv[2]
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.max_hier()
    view.clear_layers()
    for layer, datatype, colour in LAYERS:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(picture, 800, 534)


if __name__ == "__main__":
    main()
