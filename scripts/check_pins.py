"""Every port of a routed DEF must be reached by its own net's wiring on the pin's layer.

The detailed router once rerouted the partition's clk net after a repair and ended it short of the port
with no marker. Only LVS found it, as clk in two pieces. We read the DEF the flow writes and fail on any
port whose pin shape no wire segment of its net touches.
"""

import re
import sys

TOLERANCE = 300  # database units, half a wire width and some


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not (name and shape and place):
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(shape.group(i)) for i in range(2, 6))
        px, py = int(place.group(1)), int(place.group(2))
        pins[name.group(1)] = (name.group(2), layer, (px + x0, py + y0, px + x1, py + y1))

    wires = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        segments = []
        for layer, body in re.findall(r"(?:ROUTED|NEW) (\S+)((?: TAPER| STYLE \d+)?(?: \( [^)]*\)| \S+)*)", entry):
            points = []
            last = [None, None]
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = [x, y]
                points.append((x, y))
            segments.append((layer, points))
        wires[name.group(1)] = segments
    return units, pins, wires


def touches(box, layer, segments):
    x0, y0, x1, y1 = box
    for segment_layer, points in segments:
        if segment_layer != layer:
            continue
        for i, (x, y) in enumerate(points):
            nx, ny = points[i + 1] if i + 1 < len(points) else (x, y)
            sx0, sx1 = sorted((x, nx))
            sy0, sy1 = sorted((y, ny))
            if (sx0 - TOLERANCE <= x1 and sx1 + TOLERANCE >= x0
                    and sy0 - TOLERANCE <= y1 and sy1 + TOLERANCE >= y0):
                return True
    return False


def main():
    path = sys.argv[1]
    units, pins, wires = read_def(path)
    if not pins:
        print(f"FAIL {path}: no pins read")
        return 1
    open_ports = []
    for port, (net, layer, box) in sorted(pins.items()):
        if not touches(box, layer, wires.get(net, [])):
            open_ports.append(f"{port} ({net} on {layer} at {box[0] / units:.3f} {box[1] / units:.3f})")
    if open_ports:
        print(f"FAIL {path}: {len(open_ports)} of {len(pins)} ports not reached by their net: " + ", ".join(open_ports[:10]))
        return 1
    print(f"PASS {path}: {len(pins)} ports reached by their nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
