import argparse
import os
import re
import sys

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
LABEL_DATATYPE = 2
SUPPLIES = {"VDD", "VSS"}


def read_order(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        rows.append(words)
    return rows


# {pin: [(layer, (x0, y0, x1, y1))]}, {layer: [rectangles]} of OBS, and the size.
def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", "").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(pin.group(1), []).append((layer, tuple(float(word) for word in words[1:5])))
    obstructions = {}
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.replace(";", "").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(word) for word in words[1:5]))
    return pins, obstructions, float(size.group(1)), float(size.group(2))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="LEF pins against the pin order file and the GDS labels.")
    parser.add_argument("views_dir")
    parser.add_argument("report")
    arguments = parser.parse_args()
    lef_path = os.path.join(arguments.views_dir, "fogbow_iqc.lef")
    gds_path = os.path.join(arguments.views_dir, "fogbow_iqc.gds")
    order_path = os.path.join(arguments.views_dir, "pins.order")

    problems = []
    lines = []
    pins, obstructions, width, height = read_lef(lef_path)
    order = read_order(order_path)

    # LEF AGAINST THE PIN ORDER FILE
    signals = {name: shapes for name, shapes in pins.items() if name not in SUPPLIES}
    listed = {row[3] for row in order}
    for name in sorted(listed - set(signals)):
        problems.append(f"{name} is in the pin order file but not in the LEF")
    for name in sorted(set(signals) - listed):
        problems.append(f"{name} is in the LEF but not in the pin order file")
    for side in ("south", "north"):
        expected = [row for row in order if row[0] == side]
        placed = []
        for _, group, layer, name in expected:
            if name not in signals:
                continue
            shapes = signals[name]
            if len(shapes) != 1:
                problems.append(f"{name} has {len(shapes)} shapes in the LEF")
                continue
            lef_layer, box = shapes[0]
            if lef_layer != layer:
                problems.append(f"{name} is on {lef_layer} in the LEF, {layer} in the pin order file")
            on_edge = box[1] == 0.0 if side == "south" else abs(box[3] - height) < 1e-6
            if not on_edge:
                problems.append(f"{name} is not on the {side} edge in the LEF")
            placed.append(((box[0] + box[2]) / 2, name))
        names = [name for _, name in sorted(placed)]
        wanted = [row[3] for row in expected if row[3] in signals]
        misplaced = [(index, got, want) for index, (got, want) in enumerate(zip(names, wanted)) if got != want]
        for index, got, want in misplaced[:5]:
            problems.append(f"{side} edge, position {index}: the LEF has {got} where the pin order file has {want}")
        if len(misplaced) > 5:
            problems.append(f"{side} edge: {len(misplaced)} positions differ in all")
        lines.append(f"{side}: {len(names)} LEF pins, {len(misplaced)} out of the file's order")

    # OBSTRUCTIONS
    # Exactly M1 to M7, clear of every pin shape on its layer.
    if sorted(obstructions) != sorted(LAYERS):
        problems.append(f"OBS layers are {sorted(obstructions)}, M1 to M7 expected")
    for name, shapes in pins.items():
        for layer, box in shapes:
            if any(overlaps(box, blocked) for blocked in obstructions.get(layer, [])):
                problems.append(f"an obstruction on {layer} covers pin {name}")
                break

    # GDS LABELS AND FREE METAL
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    labels = {}
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.each_shape(index):
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append(
                    (layer, shape.text_pos.x * dbu, shape.text_pos.y * dbu))
    for name, shapes in signals.items():
        found = labels.get(name, [])
        layer, box = shapes[0]
        inside = [label for label in found
                  if label[0] == layer and box[0] - 1e-6 <= label[1] <= box[2] + 1e-6
                  and box[1] - 1e-6 <= label[2] <= box[3] + 1e-6]
        if not found:
            problems.append(f"{name} has no label in the GDS")
        elif not inside:
            problems.append(f"the GDS label of {name} ({found[0][0]} at {found[0][1]:.3f} {found[0][2]:.3f}) "
                            f"lies outside its LEF pin on {layer}")
        elif len(found) > 1:
            problems.append(f"{name} has {len(found)} labels in the GDS")
    for name in sorted(set(labels) - set(pins)):
        problems.append(f"the GDS labels {name}, which the LEF has no pin for")
    lines.append(f"GDS: {sum(len(found) for found in labels.values())} labels on "
                 f"{', '.join(layer for layer in LAYERS if any(label[0] == layer for found in labels.values() for label in found))}")

    # Metal of the block where the LEF leaves a layer free must belong to a
    # pin, or the chip's router could be led onto it.
    foreign = 0
    die = db.Box(0, 0, round(width / dbu), round(height / dbu))
    for layer, number in LAYERS.items():
        free = db.Region(die) - db.Region([db.Box(*(round(v / dbu) for v in box))
                                           for box in obstructions.get(layer, [])])
        if free.is_empty():
            continue
        index = layout.find_layer(number, 0)
        metal = db.Region(top.begin_shapes_rec_touching(index, free.bbox())) if index is not None else db.Region()
        metal.merge()
        pin_shapes = db.Region([db.Box(*(round(v / dbu) for v in box))
                                for shapes in pins.values() for pin_layer, box in shapes if pin_layer == layer])
        stray = metal.interacting(free).not_interacting(pin_shapes)
        for polygon in list(stray.each())[:3]:
            box = polygon.bbox()
            problems.append(f"{layer} metal at {box.left * dbu:.3f} {box.bottom * dbu:.3f} lies in a pin cut-out "
                            "and belongs to no pin")
        foreign += stray.count()
        lines.append(f"{layer}: {free.area() * dbu * dbu:.1f} um2 left free for pin access, "
                     f"{stray.count()} stray shapes in it")

    lines.append("")
    for problem in problems[:30]:
        lines.append(f"problem: {problem}")
    text = (f"{len(signals)} LEF pins as in the pin order file and labelled in the GDS, "
            f"obstructions on M1 to M7 clear of pins")
    if problems:
        verdict = f"RESULT FAIL {len(problems)} problems, first: {problems[0]}"
    else:
        verdict = f"RESULT PASS {text}"
    lines.append(verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
