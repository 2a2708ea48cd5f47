import argparse
import re
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


# {layer: (pitch, spacing)} from the technology LEF.
def tech_rules(path):
    rules = {}
    layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", "").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            rules.setdefault(layer, {})
        elif layer and len(words) >= 2 and words[0] in ("PITCH", "SPACING"):
            rules[layer].setdefault(words[0], float(words[1]))
        elif words[:1] == ["END"]:
            layer = None
    return {layer: (values["PITCH"], values["SPACING"]) for layer, values in rules.items()
            if "PITCH" in values and "SPACING" in values}


# The pins of the macro as {layer: [(x0, y0, x1, y1)]}, and its size.
def read_abstract(text):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("abstract_lef: no SIZE in the abstract")
    shapes = {}
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", "").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return float(size.group(1)), float(size.group(2)), shapes


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF with obstructions cut back around the pins.")
    parser.add_argument("abstract", help="write_abstract_lef -bloat_occupied_layers output")
    parser.add_argument("gds", help="the block's merged GDS")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    width, height, pins = read_abstract(text)
    rules = tech_rules(arguments.tech_lef)
    head, found, _ = text.partition("\n  OBS\n")
    if not found:
        sys.exit("abstract_lef: the abstract has no OBS section")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = db.Box(0, 0, round(width / dbu), round(height / dbu))

    def box(rectangle):
        return db.Box(*(round(value / dbu) for value in rectangle))

    # OBSTRUCTIONS
    # Whole layers from M1 to M7, less a cut-out around each pin shape so that
    # the chip's router reaches the pins from outside. A cut-out is the pin
    # grown by one track pitch, short of other metal of the block by the
    # layer's spacing. The implant layers of write_abstract_lef are left out.
    lines = ["  OBS"]
    for layer, number in LAYERS.items():
        shapes = db.Region([box(rectangle) for rectangle in pins.get(layer, [])])
        cut = db.Region()
        if not shapes.is_empty():
            pitch, spacing = rules[layer]
            cut = shapes.sized(round(pitch / dbu)) & db.Region(die)
            index = layout.find_layer(number, 0)
            if index is None:
                sys.exit(f"abstract_lef: no {layer} in {arguments.gds}")
            metal = db.Region(top.begin_shapes_rec_touching(index, cut.bbox()))
            metal.merge()
            other = metal.not_interacting(shapes)
            cut = (cut - other.sized(round(spacing / dbu))) | shapes
        obstruction = (db.Region(die) - cut).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        lines.append(f"    LAYER {layer} ;")
        for polygon in sorted(obstruction.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
            if not polygon.is_box():
                sys.exit(f"abstract_lef: an obstruction on {layer} is not a rectangle")
            rectangle = polygon.bbox()
            lines.append(f"     RECT  {rectangle.left * dbu:.3f} {rectangle.bottom * dbu:.3f} "
                         f"{rectangle.right * dbu:.3f} {rectangle.top * dbu:.3f} ;")
    lines += ["  END", "END fogbow_iqc", "END LIBRARY", ""]
    with open(arguments.output, "w") as handle:
        handle.write(head + "\n" + "\n".join(lines))


if __name__ == "__main__":
    main()
