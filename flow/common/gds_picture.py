# Draws a merged GDS with KLayout, every level of the hierarchy shown, for the README's picture.
# Run: klayout -zz -rd gds=FILE -rd png=FILE -rd pixels=N -r gds_picture.py
# Only the signal metals M2 to M7 and the cell and macro outlines are drawn, each metal in a colour of
# its own over a black ground: the rails on M1, the devices and the supply straps and bump pads on M8
# and M9 would cover the die. The long side of the die gets the given pixels.
import pya

# GDS layer: (colour, dither pattern); pattern 0 is solid and drawn see-through, 1 is hollow.
STYLES = {
    20: (0x3050ff, 0),  # M2
    30: (0x20c040, 0),  # M3
    40: (0xe0c020, 0),  # M4
    50: (0xff7020, 0),  # M5
    60: (0xff2040, 0),  # M6
    70: (0xd040ff, 0),  # M7
    100: (0x909090, 1),  # cell and macro outlines
}

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 (set by -rd)
view.clear_layers()
layout = view.active_cellview().layout()
drawn = 0
for number, (colour, pattern) in STYLES.items():
    index = layout.find_layer(pya.LayerInfo(number, 0))
    if index is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 0
    properties.transparent = pattern == 0
    view.insert_layer(view.end_layers(), properties)
    drawn += 1
if drawn == 0:
    raise RuntimeError(f"{gds} has none of the layers {sorted(STYLES)}")  # noqa: F821

view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
long_side = int(pixels)  # noqa: F821
if box.width() >= box.height():
    width, height = long_side, max(1, round(long_side * box.height() / box.width()))
else:
    width, height = max(1, round(long_side * box.width() / box.height())), long_side
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)  # noqa: F821
print(f"wrote {png}: {width} x {height} pixels, {drawn} layers drawn")  # noqa: F821
