# Picture of a metal-only change (runs/r38): the base's M2 to M5 in grey
# inside a window (x1,y1,x2,y2 in um), and in colour the shapes that the
# change added or removed on each of M1 to M6, from an XOR of the two GDS.
import sys

import klayout.db as db
import klayout.lay as lay

base_gds, changed_gds, lyp, out = sys.argv[1:5]
window = db.DBox(*[float(value) for value in sys.argv[5].split(",")])

metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}
colours = {"M1": 0xb0b0b0, "M2": 0x3fdf5f, "M3": 0x4f9dff, "M4": 0xff6a4f, "M5": 0xf0e040, "M6": 0xff40ff}


def flat_region(layout, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_overlapping(index, box.to_itype(layout.dbu)))
    return region & db.Region(box.to_itype(layout.dbu))


base = db.Layout()
base.read(base_gds)
changed = db.Layout()
changed.read(changed_gds)

picture = db.Layout()
picture.dbu = base.dbu
top = picture.create_cell("change")
for name in ("M2", "M3", "M4", "M5"):
    top.shapes(picture.layer(200 + metals[name], 0)).insert(flat_region(base, metals[name], window))
for name, number in metals.items():
    difference = flat_region(base, number, window) ^ flat_region(changed, number, window)
    # Widened so that single wires show at this scale
    top.shapes(picture.layer(100 + number, 0)).insert(difference.sized(int(0.06 / base.dbu)))
    print(f"{name}: {difference.count()} shapes differ")
temporary = out + ".gds"
picture.write(temporary)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(temporary, True)
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    if node.source_layer >= 200:
        node.fill_color = 0x282828
        node.frame_color = 0x282828
        node.dither_pattern = 0
    else:
        name = next(key for key, value in metals.items() if value == node.source_layer - 100)
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
    it.next()
# Later layers of the list are drawn on top, so the differences go last
order = sorted(view.each_layer(), key=lambda node: -node.source_layer)
view.clear_layers()
for node in order:
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
view.save_image(out, 1000, round(1000 * window.height() / window.width()))
