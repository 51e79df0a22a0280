# The hand-off GDS against the level's abstract: the top cell's outline and,
# for every pin of the abstract, each of its rectangles as a pin shape of the
# same layer and a label with the pin's name on one of them. Pin shapes in the
# GDS that the abstract lacks fail too. Run as a script of the layout viewer:
#   klayout -zz -r checks/gds_pins.py -rd gds=F -rd lef=F -rd macro=NAME -rd tech=F.lyt -rd checks=DIR
import re
import sys

import klayout.db as db

sys.path.insert(0, checks)  # noqa: F821 (set by -rd)
from views import ViewError, read_lef  # noqa: E402


def fail(text):
    print(f"FAIL views gds: {text}")
    sys.exit(1)


def layer_numbers(tech_file):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    mapping = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            mapping[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return mapping


def main():
    try:
        size, pins, _ = read_lef(lef, macro)  # noqa: F821
    except (OSError, ViewError) as error:
        fail(str(error))
    mapping = layer_numbers(tech)  # noqa: F821
    layout = db.Layout()
    try:
        layout.read(gds)  # noqa: F821
    except RuntimeError as error:
        fail(f"{gds}: {error}")  # noqa: F821
    cell = layout.cell(macro)  # noqa: F821
    if cell is None:
        fail(f"{gds} has no cell {macro}")  # noqa: F821
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    failures = []
    box = cell.bbox()
    expected = db.Box(0, 0, units(size[0]), units(size[1]))
    if box != expected:
        failures.append(f"outline {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um at "
                        f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}), abstract {size[0]:.3f} x {size[1]:.3f} um")

    # pin shapes and labels by layer, in the top cell only
    shapes = {}
    labels = {}
    for name in sorted({shape[0] for values in pins.values() for shape in values["shapes"]}):
        for kind, store in ((".PIN", shapes), (".LABEL", labels)):
            if name + kind not in mapping:
                fail(f"no GDS layer for {name}{kind} in {tech}")  # noqa: F821
            layer = layout.find_layer(*mapping[name + kind])
            store[name] = [] if layer is None else list(cell.shapes(layer).each())
    found = {name: {} for name in shapes}
    for name, items in shapes.items():
        for item in items:
            if item.is_box() or item.is_polygon():
                key = (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top)
                found[name][key] = found[name].get(key, 0) + 1
    texts = {name: [(item.text.string, item.text.x, item.text.y) for item in items if item.is_text()]
             for name, items in labels.items()}

    matched = 0
    count = 0
    for pin, values in sorted(pins.items()):
        labelled = False
        for layer, x0, y0, x1, y1 in values["shapes"]:
            count += 1
            key = (units(x0), units(y0), units(x1), units(y1))
            if found[layer].get(key, 0) > 0:
                found[layer][key] -= 1
                matched += 1
            else:
                failures.append(f"{pin}: no {layer} pin shape at ({x0:.3f}, {y0:.3f}, {x1:.3f}, {y1:.3f})")
            if any(text == pin and key[0] <= x <= key[2] and key[1] <= y <= key[3]
                   for text, x, y in texts[layer]):
                labelled = True
        if not labelled:
            failures.append(f"{pin}: no label on any of its shapes")
    extra = sum(left for layer in found.values() for left in layer.values() if left > 0)
    if extra:
        failures.append(f"{extra} pin shapes in the GDS that the abstract lacks")

    summary = (f"{macro} GDS {gds} against the abstract {lef}: outline {size[0]:.3f} x {size[1]:.3f} um, "  # noqa: F821
               f"{matched} of {count} pin shapes of {len(pins)} pins found with their labels")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        fail(f"{len(failures)} differences; {summary}")
    print(f"PASS views gds: {summary}")


main()
