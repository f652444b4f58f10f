"""Compare the routing and cells of two DEFs of one block, to show which masks an ECO changed.

Every wire segment, patch and via of every net, special nets included, is compared as drawn. A via counts
for its cut layer and the two metals it joins. The verdict line is MASKS PASS or MASKS FAIL.
"""

import argparse
import re
import sys
from collections import defaultdict


FILL = re.compile(r"sg13g2_fill_\d+")


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def lef_via_layers(paths):
    layers = {}
    for path in paths:
        text = open(path).read()
        # The kit's LEF writes the keyword as "Via".
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            layers[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M | re.I)
    return layers


def def_via_layers(text):
    layers = {}
    vias = section(text, "VIAS")
    if vias is None:
        return layers
    for statement in vias.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        names = []
        if "+ LAYERS" in " ".join(tokens):
            position = tokens.index("LAYERS")
            names = tokens[position + 1:position + 4]
        for position, token in enumerate(tokens):
            if token in ("RECT", "POLYGON") and position > 0 and tokens[position - 1] == "+":
                names.append(tokens[position + 1])
        layers[tokens[1]] = sorted(set(names))
    return layers


def routing(statement_tokens, net):
    """Shapes of one net's ROUTED, FIXED, COVER or SHIELD wiring, as hashable tuples."""
    shapes = set()
    tokens = statement_tokens
    position = 0
    while position < len(tokens):
        if tokens[position] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or tokens[position] == "NEW":
            position += 1
            if position >= len(tokens):
                raise DefError(f"{net}: wiring ends after its keyword")
            layer = tokens[position]
            position += 1
            width = None
            last = None
            points = []
            while position < len(tokens) and tokens[position] not in ("NEW", ";"):
                token = tokens[position]
                if token == "+":
                    # A special wire's shape type may stand between its width and its points.
                    if position + 2 < len(tokens) and tokens[position + 1] == "SHAPE":
                        position += 3
                        continue
                    break
                if token == "(":
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    if len(values) < 2:
                        raise DefError(f"{net}: point {' '.join(values)}")
                    x = last[0] if values[0] == "*" and last else values[0]
                    y = last[1] if values[1] == "*" and last else values[1]
                    if "*" in (x, y):
                        raise DefError(f"{net}: '*' with no point before it")
                    last = (x, y)
                    points.append(last)
                    position = end + 1
                elif token == "RECT":
                    end = tokens.index(")", position)
                    values = tokens[position + 2:end]
                    if last is None or len(values) != 4:
                        raise DefError(f"{net}: patch without a point")
                    shapes.add(("rect", layer, last, tuple(values)))
                    position = end + 1
                elif token in ("MASK", "TAPERRULE", "STYLE"):
                    position += 2
                elif token in ("TAPER", "VIRTUAL"):
                    position += 1
                elif re.fullmatch(r"-?\d+", token) and not points:
                    width = token
                    position += 1
                else:
                    if last is None:
                        raise DefError(f"{net}: via {token} without a point")
                    shapes.add(("via", token, last))
                    position += 1
            for start, end in zip(points, points[1:]):
                shapes.add(("wire", layer, width) + tuple(sorted((start, end))))
            if len(points) == 1:
                shapes.add(("point", layer, width, points[0]))
        else:
            position += 1
    return shapes


def nets(text, name):
    body = section(text, name)
    if body is None:
        raise DefError(f"no {name} section")
    result = {}
    for statement in re.split(r";\s*(?=-|\Z)", body):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        result[tokens[1]] = routing(tokens[2:], tokens[1])
    return result


def components(text):
    body = section(text, "COMPONENTS")
    if body is None:
        raise DefError("no COMPONENTS section")
    result = {}
    for statement in body.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        place = ""
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                position = tokens.index(keyword)
                place = " ".join(tokens[position:position + 6])
        result[tokens[1]] = (tokens[2], place)
    return result


def shape_layers(shape, via_layers):
    if shape[0] == "via":
        if shape[1] not in via_layers:
            raise DefError(f"via {shape[1]} is in no VIAS section or LEF")
        return via_layers[shape[1]]
    return [shape[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias")
    parser.add_argument("--nets", help="file of the nets that may change, one a line; others changing fail")
    parser.add_argument("--cells-fixed", action="store_true", help="fail if any cell was added, removed or moved")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        before_text = open(arguments.before).read()
        after_text = open(arguments.after).read()
        via_layers = lef_via_layers(arguments.lef)
        via_layers.update(def_via_layers(before_text))
        via_layers.update(def_via_layers(after_text))

        changed_layers = defaultdict(lambda: [0, 0])
        changed_nets = []
        for kind in ("SPECIALNETS", "NETS"):
            before = nets(before_text, kind)
            after = nets(after_text, kind)
            for net in sorted(set(before) | set(after)):
                old = before.get(net, set())
                new = after.get(net, set())
                if old == new and (net in before) == (net in after):
                    continue
                changed_nets.append(net)
                for shape in old - new:
                    for layer in shape_layers(shape, via_layers):
                        changed_layers[layer][0] += 1
                for shape in new - old:
                    for layer in shape_layers(shape, via_layers):
                        changed_layers[layer][1] += 1

        cells_before = components(before_text)
        cells_after = components(after_text)
        added = sorted(set(cells_after) - set(cells_before))
        removed = sorted(set(cells_before) - set(cells_after))
        moved = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name] != cells_after[name])
    except (OSError, DefError, ValueError) as error:
        print(f"MASKS FAIL: {error}")
        return 1

    lines.append(f"Compared {arguments.after} with {arguments.before}")
    def is_fill(name):
        return FILL.fullmatch((cells_after.get(name) or cells_before[name])[0]) is not None

    for label, keep in (("cells, fill apart", False), ("fill cells", True)):
        counts = [sum(1 for name in group if is_fill(name) == keep) for group in (added, removed, moved)]
        lines.append(f"{label}: {counts[0]} added, {counts[1]} removed, {counts[2]} moved or changed")
    lines.append(f"nets with changed routing: {len(changed_nets)}")
    for net in changed_nets[:40]:
        lines.append(f"  {net}")
    if len(changed_nets) > 40:
        lines.append(f"  and {len(changed_nets) - 40} more")
    lines.append("layer            shapes removed   shapes added")
    for layer in sorted(changed_layers):
        removed_shapes, added_shapes = changed_layers[layer]
        lines.append(f"{layer:16} {removed_shapes:14} {added_shapes:14}")
    lines.append(f"changed masks: {' '.join(sorted(changed_layers)) or 'none'}")

    if arguments.cells_fixed and (added or removed or moved):
        failures.append(f"cells changed: {(added + removed + moved)[:10]}")
    if arguments.nets:
        allowed = {line.strip() for line in open(arguments.nets) if line.strip() and not line.startswith("#")}
        others = [net for net in changed_nets if net not in allowed]
        if others:
            failures.append(f"{len(others)} nets outside the list changed: {others[:10]}")
    lines += [f"  {failure}" for failure in failures]
    lines.append("MASKS FAIL" if failures else "MASKS PASS")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        open(arguments.output, "w").write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
