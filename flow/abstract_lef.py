import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def tech_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return pitches


# The pins of the macro as {layer: [(x0, y0, x1, y1)]}, and its size.
def read_abstract(text):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("abstract_lef: no SIZE in the abstract")
    shapes = {}
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", "").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return float(size.group(1)), float(size.group(2)), shapes


# The box less the cut-outs, as rectangles in horizontal bands.
def subtract(box, cuts):
    x0, y0, x1, y1 = box
    edges = sorted({y0, y1} | {y for cut in cuts for y in (cut[1], cut[3]) if y0 < y < y1})
    rectangles = []
    for bottom, top in zip(edges, edges[1:]):
        blocked = sorted((cut[0], cut[2]) for cut in cuts if cut[1] < top and cut[3] > bottom)
        x = x0
        for left, right in blocked:
            if left > x:
                rectangles.append((x, bottom, min(left, x1), top))
            x = max(x, right)
            if x >= x1:
                break
        if x < x1:
            rectangles.append((x, bottom, x1, top))
    # Join rectangles of equal width that stack.
    joined = []
    for rectangle in sorted(rectangles, key=lambda r: (r[0], r[2], r[1])):
        last = joined[-1] if joined else None
        if last and last[0] == rectangle[0] and last[2] == rectangle[2] and abs(last[3] - rectangle[1]) < 1e-9:
            joined[-1] = (last[0], last[1], last[2], rectangle[3])
        else:
            joined.append(rectangle)
    return joined


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF with obstructions cut back around the pins.")
    parser.add_argument("abstract", help="write_abstract_lef -bloat_occupied_layers output")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    width, height, pins = read_abstract(text)
    pitches = tech_pitches(arguments.tech_lef)
    head, found, _ = text.partition("\n  OBS\n")
    if not found:
        sys.exit("abstract_lef: the abstract has no OBS section")

    # OBSTRUCTIONS
    # Whole layers from M1 to M7, each less its pin shapes grown by one track
    # pitch, so that the chip's router reaches every pin from outside. The
    # implant layers that write_abstract_lef adds are left out.
    lines = ["  OBS"]
    for layer in LAYERS:
        pitch = pitches[layer]
        cuts = [(max(0.0, x0 - pitch), max(0.0, y0 - pitch), min(width, x1 + pitch), min(height, y1 + pitch))
                for x0, y0, x1, y1 in pins.get(layer, [])]
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in subtract((0.0, 0.0, width, height), cuts):
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines += ["  END", "END fogbow_iqc", "END LIBRARY", ""]
    with open(arguments.output, "w") as handle:
        handle.write(head + "\n" + "\n".join(lines))


if __name__ == "__main__":
    main()
