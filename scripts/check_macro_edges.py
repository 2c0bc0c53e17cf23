"""Spacing and width of met3 and met4 at the SRAM macros' pin edges.

Sign-off checks the macros as black boxes, so it sees nothing inside their
outlines. The flow routes to the turned macros' met4 pins with vias up to
0.76 um inside an outline, using an abstract whose obstructions near those
edges come from the macro's GDS. This check reads the final GDS, with the
macros' own layout merged, and runs the kit's met3 and met4 width and
spacing rules (m3.1, m3.2, m3.3d: 0.3 um, 0.3 um, 0.4 um beside metal 3 um
wide; m4 the same) on everything within 3 um of each macro's west and east
edges.

Usage: check_macro_edges.py GDS [--plant]
  --plant adds a met4 square 0.2 um east of the first small met4 shape near
  a pin edge, and the check must then fail.
"""

import sys

import klayout.db as db

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
LAYERS = {"met3": (70, 20), "met4": (71, 20)}
MIN_WIDTH = 0.3
MIN_SPACE = 0.3
WIDE = 3.0
WIDE_SPACE = 0.4
REACH = 3.0


def main(path, plant):
    layout = db.Layout()
    layout.read(path)
    dbu = layout.dbu
    top = layout.top_cell()
    macro = layout.cell(MACRO)
    if macro is None:
        sys.exit(f"FAIL no {MACRO} cell in {path}")

    # Pin edges of every placed macro, as windows across each edge
    windows = db.Region()
    margins = db.Region()
    placed = 0
    for path_iter in top.begin_instances_rec():
        inst = path_iter.current_inst_element().inst()
        if inst.cell_index != macro.cell_index():
            continue
        box = path_iter.trans() * inst.cplx_trans * macro.bbox()
        box = db.Box(round(box.left), round(box.bottom), round(box.right), round(box.top))
        reach = round(REACH / dbu)
        margin = round((REACH + 2) / dbu)
        for x in (box.left, box.right):
            windows.insert(db.Box(x - reach, box.bottom, x + reach, box.top))
            margins.insert(db.Box(x - margin, box.bottom - margin, x + margin, box.top + margin))
        placed += 1
    if placed != 6:
        sys.exit(f"FAIL {placed} placed {MACRO} macros, expected 6")

    failures = 0
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"FAIL no {name} layer ({number}/{datatype}) in {path}")
        metal = db.Region(top.begin_shapes_rec(index)).merged()
        # Metal is cut 2 um beyond each window, so that the cut's own edges
        # give no marker inside it
        near = metal & margins
        if plant and name == "met4":
            metal = metal + planted(metal, windows, dbu)
            near = metal & margins
        # Judge shapes near the edges against everything around them, and
        # count only markers inside the windows
        width = near.width_check(round(MIN_WIDTH / dbu)).edges().inside_part(windows)
        space = metal.space_check(round(MIN_SPACE / dbu)).edges().inside_part(windows)
        wide = metal.sized(-round(WIDE / 2 / dbu)).sized(round(WIDE / 2 / dbu))
        wide_space = wide.separation_check(metal - wide, round(WIDE_SPACE / dbu)).edges().inside_part(windows)
        counts = (width.count(), space.count(), wide_space.count())
        print(f"{name}: {(metal & windows).count()} shapes within {REACH} um of the pin edges; "
              f"width {counts[0]}, spacing {counts[1]}, wide spacing {counts[2]} markers")
        for edge in list(space.each())[:5] + list(width.each())[:5] + list(wide_space.each())[:5]:
            print(f"  at {edge.to_dtype(dbu)}")
        failures += sum(counts)
    if failures:
        print(f"FAIL {failures} markers at the macros' pin edges")
        return 1
    print(f"PASS no marker at the pin edges of {placed} macros")
    return 0


def planted(metal, windows, dbu):
    """A free 0.3 um met4 square 0.2 um beside a small shape near a pin edge"""
    small = round(1.5 / dbu)
    gap = round(0.2 / dbu)
    side = round(0.3 / dbu)
    for polygon in (metal & windows).each():
        box = polygon.bbox()
        if box.width() >= small or box.height() >= small:
            continue
        for x, y in ((box.right + gap, box.bottom), (box.left - gap - side, box.bottom),
                     (box.left, box.top + gap), (box.left, box.bottom - gap - side)):
            square = db.Region(db.Box(x, y, x + side, y + side))
            if (square - windows).is_empty() and metal.interacting(square).is_empty():
                print(f"planted met4 {square.bbox().to_dtype(dbu)}")
                return square
    sys.exit("FAIL found no free place to plant the met4 square")


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    if len(arguments) != 1:
        sys.exit("usage: check_macro_edges.py GDS [--plant]")
    sys.exit(main(arguments[0], "--plant" in sys.argv))
