# Layout picture drawing shared by the placement and routed pictures
"""Render a layout that a picture script has built, one entry of
(layer index, fill colour, frame colour, dither pattern) for each layer to
show, in that order."""
import klayout.lay as lay


def save(layout, layers, png_path, width, height, config=()):
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.active_cellview_index = index
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "pimc"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for key, value in config:
        view.set_config(key, value)

    for layer_index, colour, frame, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layer_index).layer
        properties.source_datatype = 0
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, width, height)
