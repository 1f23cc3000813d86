# Layer-by-layer XOR of the base and respin GDS: the respin may differ only on V1 and above
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch, by the platform's names
METAL_ONLY = re.compile(r"(M[2-9]|V[1-9])")


def platform_layers(platform):
    names = {}

    # Layer properties: "19 / 0 M1 drawing"
    properties = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp")).getroot()
    for entry in properties.iter("properties"):
        source = entry.findtext("source") or ""
        words = (entry.findtext("name") or "").split()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if match and len(words) > 3:
            names[(int(match[1]), int(match[2]))] = (words[3], " ".join(words[4:]))

    # The technology's LEF/DEF map names a few layers that the properties leave blank (DIEAREA)
    technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt")).getroot()
    for text in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.lower()))

    if not names:
        sys.exit(f"FAIL: no layers read from the layer map under {platform}")
    return names


def read_layout(path, label):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL: {label} {path} cannot be read: {error}")
        return None, None
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL: {label} {path} has {len(tops)} top cells, expected one")
        return None, None
    return layout, tops[0]


def texts_of(layout, top, index):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("respin")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
parser.add_argument("--picture", help="PNG of where the layers differ, inside the die outline")
arguments = parser.parse_args()

started = time.time()
names = platform_layers(arguments.platform)
base, base_top = read_layout(arguments.base, "base")
respin, respin_top = read_layout(arguments.respin, "respin")
if base is None or respin is None:
    sys.exit(1)
if base_top.name != respin_top.name:
    sys.exit(f"FAIL: top cell {base_top.name} of the base is missing from the respin (its top is {respin_top.name})")
if abs(base.dbu - respin.dbu) > 1e-9:
    sys.exit(f"FAIL: database units differ ({base.dbu} and {respin.dbu} um)")
print(f"read both files in {time.time() - started:.1f} s, top cell {base_top.name}")

# Every layer of either file, created empty in the other where it is missing
keys = sorted({(info.layer, info.datatype) for layout in (base, respin)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
layers = [(key, base.layer(*key), respin.layer(*key)) for key in keys]

# Polygon XOR of all layers in one tiled pass
processor = db.TilingProcessor()
processor.dbu = base.dbu
processor.threads = arguments.threads
processor.tile_size(arguments.tile, arguments.tile)
results = {}
for number, (key, base_index, respin_index) in enumerate(layers):
    processor.input(f"a{number}", base, base_top.cell_index(), base_index)
    processor.input(f"b{number}", respin, respin_top.cell_index(), respin_index)
    results[key] = db.Region()
    processor.output(f"x{number}", results[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number}, true)")
processor.execute("layout XOR")
print(f"polygon XOR of {len(layers)} layers on {arguments.threads} threads with {arguments.tile:g} um tiles, "
      f"{time.time() - started:.1f} s in all")

# Compare and judge each layer
failed = False
differing = 0
differences = {}
for key, base_index, respin_index in layers:
    difference = results[key].merged()
    base_texts = texts_of(base, base_top, base_index)
    respin_texts = texts_of(respin, respin_top, respin_index)
    text_changes = sum(((base_texts - respin_texts) + (respin_texts - base_texts)).values())
    name, purpose = names.get(key, (None, ""))
    label = f"{key[0]}/{key[1]} {name or 'unknown'} {purpose}".rstrip()

    if name is None:
        print(f"FAIL {label}: layer is not in the platform's layer map")
        failed = True
    if difference.is_empty() and text_changes == 0:
        continue
    differing += 1
    differences[name or label] = difference
    allowed = name is not None and METAL_ONLY.fullmatch(name.upper())
    verdict = "differs (allowed)" if allowed else "FAIL"
    print(f"{verdict} {label}: XOR polygons {difference.count()} ({difference.area() * base.dbu ** 2:.4f} um2), "
          f"texts {text_changes}")
    for polygon in list(difference.each())[:3]:
        box = polygon.bbox().to_dtype(base.dbu)
        print(f"    at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if not allowed:
        failed = True

print(f"{len(layers)} layers compared, {differing} differ, {time.time() - started:.1f} s")

# Picture: each difference grown to half a micron a side, so that a single cut shows
if arguments.picture:
    import klayout.lay as lay

    picture = db.Layout()
    picture.dbu = base.dbu
    cell = picture.create_cell("xor")
    grow = int(0.5 / base.dbu)
    outline = picture.layer(1, 0)
    cell.shapes(outline).insert(db.Region(base_top.bbox()) - db.Region(base_top.bbox()).sized(-int(0.3 / base.dbu)))
    colors = [0xD02020, 0x2060D0, 0x20A040, 0xD08000, 0x8030B0, 0x109090, 0x606060]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, True)
    node = lay.LayerPropertiesNode()
    node.source = "1/0@1"
    node.fill_color = node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    for number, (name, difference) in enumerate(sorted(differences.items())):
        layer = picture.layer(10 + number, 0)
        cell.shapes(layer).insert(difference.sized(grow).merged())
        node = lay.LayerPropertiesNode()
        node.source = f"{10 + number}/0@1"
        node.name = name
        node.fill_color = node.frame_color = colors[number % len(colors)]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        print(f"picture: {name} in {colors[number % len(colors)]:06X}")
    view.select_cell(cell.cell_index(), index)
    view.max_hier()
    die = base_top.dbbox()
    view.zoom_box(die)
    view.save_image(arguments.picture, 900, int(900 * die.height() / die.width()))
    print(f"picture: {arguments.picture}")
if failed:
    print("LAYOUT XOR FAIL: a difference lies below V1 or on a layer outside the map")
    sys.exit(1)
print("LAYOUT XOR PASS: every difference lies on V1 and above")
