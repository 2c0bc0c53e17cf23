"""Run-time copy of the SRAM macro's LEF for the flow.

Two changes to the kit's view:
  * every input pin gets ANTENNAGATEAREA 0.06, so that the antenna check sees
    the nets that end on the macro;
  * on met3 and met4, the obstructions within 1.66 um of the master's south
    and north edges (the edges with the met4 pins) are replaced by the metal
    that the kit's GDS actually has there, less the pins.

The kit's abstract blocks that band with met4 fingers between the pins from
0.62 um inward and a met3 strip 0.62 to 0.76 um inward along the whole edge.
The GDS has neither: near those edges met4 holds only the pins' own wires, and
met3 starts 1.36 um inward with the vssd1 ring, which is a pin of the view. With the abstract, no via onto a turned macro's
pin could keep its met3 clear of the strip, and the router reached the pins
with met4 jogs beside the fingers instead (runs r10 and r11).

Usage: sram_lef.py KIT_LEF KIT_GDS OUT_LEF
"""

import re
import sys

import klayout.db as db

BAND = 1.66
LAYERS = {"met3": [(70, 20), (70, 16)], "met4": [(71, 20), (71, 16)]}


def fail(message):
    sys.exit(f"sram_lef.py: {message}")


def main(kit_lef, kit_gds, out_lef):
    text = open(kit_lef).read()
    macro = re.search(r"^MACRO (\S+)$", text, re.M)
    if not macro:
        fail("no MACRO in the LEF")
    name = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(kit_gds)
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in {kit_gds}")
    box = cell.dbbox()
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 \
            or abs(box.top - height) > 1e-6:
        fail(f"GDS outline {box} differs from the LEF's {width} x {height}")
    dbu = layout.dbu

    def to_box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    band = db.Region(to_box(0, 0, width, BAND)) + db.Region(to_box(0, height - BAND, width, height))

    # Pin shapes by layer
    pins = {layer: db.Region() for layer in LAYERS}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in pins:
                pins[layer].insert(to_box(*map(float, words[1:5])))

    # Metal in the band from the GDS
    metal = {}
    for layer, sources in LAYERS.items():
        region = db.Region()
        for number, datatype in sources:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(cell.begin_shapes_rec(index))
        metal[layer] = (region.merged() & band) - pins[layer]

    # Obstructions
    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        fail("no OBS section")
    lines = obs.group(2).splitlines()
    out = []
    layer = None
    kept = {layer: db.Region() for layer in LAYERS}
    removed = {layer: 0 for layer in LAYERS}
    indent = "         "
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            if layer in LAYERS:
                out.extend(band_rects(metal[layer], dbu, indent))
            layer = words[1]
            out.append(line)
            continue
        if words[:1] == ["RECT"] and layer in LAYERS:
            indent = line[:len(line) - len(line.lstrip())]
            rect = to_box(*map(float, words[1:5]))
            outside = db.Region(rect) - band
            if outside.area() == rect.area():
                kept[layer].insert(rect)
                out.append(line)
                continue
            removed[layer] += 1
            for piece in outside.each():
                piece_box = piece.bbox()
                kept[layer].insert(piece_box)
                out.append(f"{indent}RECT {fmt(piece_box.left * dbu)} {fmt(piece_box.bottom * dbu)} "
                           f"{fmt(piece_box.right * dbu)} {fmt(piece_box.top * dbu)} ;")
            continue
        out.append(line)
    if layer in LAYERS:
        out.extend(band_rects(metal[layer], dbu, indent))

    # Every piece of GDS metal in the band, and nothing of a pin, is covered
    for layer in LAYERS:
        covered = db.Region()
        for entry in band_rects(metal[layer], dbu, ""):
            covered.insert(to_box(*map(float, entry.split()[1:5])))
        if not (metal[layer] - covered).is_empty():
            fail(f"{layer}: band metal left uncovered")
        if not (covered & pins[layer]).is_empty():
            fail(f"{layer}: a band obstruction overlaps a pin")
        print(f"{layer}: {removed[layer]} obstructions cut at the pin edges, "
              f"{len(band_rects(metal[layer], dbu, ''))} taken from the GDS")

    text = text[:obs.start(2)] + "\n".join(out) + "\n" + text[obs.end(2):]

    # Antenna gate area on every input
    inputs = len(re.findall(r"DIRECTION INPUT\s*;", text))
    text = re.sub(r"(DIRECTION INPUT\s*;\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", text)
    if inputs == 0 or text.count("ANTENNAGATEAREA 0.06") != inputs:
        fail("antenna gate area not added to every input")
    open(out_lef, "w").write(text)


def band_rects(region, dbu, indent):
    rects = []
    for piece in region.decompose_trapezoids_to_region().each():
        if not piece.is_box():
            fail(f"band metal is not rectilinear at {piece}")
        box = piece.bbox()
        rects.append(f"{indent}RECT {fmt(box.left * dbu)} {fmt(box.bottom * dbu)} "
                     f"{fmt(box.right * dbu)} {fmt(box.top * dbu)} ;")
    return rects


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: sram_lef.py KIT_LEF KIT_GDS OUT_LEF")
    main(*sys.argv[1:])
