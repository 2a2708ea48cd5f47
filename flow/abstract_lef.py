import argparse
import re
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


# {layer: {"PITCH", "WIDTH", "SPACING", "TABLE"}} from the technology LEF, where
# TABLE holds the rows (width, spacing) of the layer's SPACINGTABLE, if any.
def tech_rules(path):
    rules = {}
    layer = None
    table = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) == 2 and not line[:1].isspace():
            layer = words[1]
            rules.setdefault(layer, {"TABLE": []})
            continue
        if not layer:
            continue
        if words[:1] == ["END"]:
            layer = None
            table = None
        elif words[:1] == ["SPACINGTABLE"]:
            table = True
        elif table and words[:1] == ["WIDTH"] and len(words) >= 3:
            rules[layer]["TABLE"].append((float(words[1]), float(words[-2] if words[-1] == ";" else words[-1])))
            if words[-1] == ";":
                table = None
        elif not table and len(words) >= 2 and words[0] in ("PITCH", "WIDTH", "SPACING"):
            try:
                rules[layer].setdefault(words[0], float(words[1]))
            except ValueError:
                pass
    return {layer: values for layer, values in rules.items()
            if all(key in values for key in ("PITCH", "WIDTH", "SPACING"))}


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
    # spacing that metal needs from a wire of minimum width: the layer's
    # spacing for narrow metal, and the last row of its spacing table for
    # metal at or above that row's width. The implant layers of
    # write_abstract_lef are left out.
    #
    # Each layer's obstruction carries DESIGNRULEWIDTH of the layer's minimum
    # width. Read as wide metal, the whole-layer obstruction would need the
    # wide spacing (0.072 um on M4 to M7) from a wire in a cut-out, which a
    # cut-out of one pitch does not give: OpenROAD's router found no access
    # point on any pin (run record "Pin access at the chip"). With the block's
    # metal kept a narrow or wide spacing inside each obstruction edge, a chip
    # wire one narrow spacing off the edge clears every shape of the block.
    # At the outline the obstruction edge is the block's edge, so no wide
    # metal other than a pin may lie nearer to it than the wide spacing less
    # the narrow one.
    lines = ["  OBS"]
    for layer, number in LAYERS.items():
        rule = rules[layer]
        narrow = rule["SPACING"]
        wide_from, wide = (rule["TABLE"][-1] if len(rule["TABLE"]) > 1 else (None, narrow))
        index = layout.find_layer(number, 0)
        shapes = db.Region([box(rectangle) for rectangle in pins.get(layer, [])])
        every_pin = shapes
        cut = db.Region()
        if not shapes.is_empty():
            cut = shapes.sized(round(rule["PITCH"] / dbu)) & db.Region(die)
            if index is None:
                sys.exit(f"abstract_lef: no {layer} in {arguments.gds}")
            metal = db.Region(top.begin_shapes_rec_touching(index, cut.bbox().enlarged(round(wide / dbu))))
            metal.merge()
            other = metal.not_interacting(shapes)
            keep = other.sized(round(narrow / dbu))
            if wide_from is not None:
                half = round(wide_from / dbu / 2)
                keep |= other.sized(-half).sized(half).sized(round(wide / dbu))
            cut = (cut - keep) | shapes
        if wide_from is not None and index is not None:
            band = db.Region(die) - db.Region(die.enlarged(-round((wide - narrow) / dbu)))
            metal = db.Region(top.begin_shapes_rec_touching(index, die))
            metal.merge()
            half = round(wide_from / dbu / 2)
            near = (metal.sized(-half).sized(half) - every_pin) & band
            if not near.is_empty():
                where = near.bbox()
                sys.exit(f"abstract_lef: wide {layer} metal at {where.left * dbu:.3f} {where.bottom * dbu:.3f} "
                         f"lies within {wide - narrow:.3f} um of the outline and belongs to no pin")
        obstruction = (db.Region(die) - cut).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {rule['WIDTH']:.3f} ;")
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
