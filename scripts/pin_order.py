#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin order of the routed block from its DEF
# ============================================================================
"""Usage: pin_order.py DEF OUT

Writes every pin of the DEF's PINS section with its direction, side, layer
and position. Signal pins are grouped by die edge and ordered along it,
west to east on the north and south edges and south to north on the east
and west edges. Supply pins are straps over the die and are listed by
shape after the edges.
"""

import re
import sys

SIDES = ("north", "east", "south", "west")

# DEF orientation as a map of a shape's offset (x, y) from the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

HEADER_RE = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER_RE = re.compile(r"^\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
PLACE_RE = re.compile(r"^\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$")


class PinError(Exception):
    pass


def statements(lines):
    """DEF statements of the PINS section, each ended by ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise PinError("PINS section ends inside a statement: " + " ".join(text)[:80])


def read_def(path):
    units = None
    die = None
    count = None
    section = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise PinError("die area is not a rectangle: " + line.strip())
                die = numbers
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                else:
                    raise PinError("no END PINS")
                break
    if units is None or die is None or count is None:
        raise PinError("DEF has no UNITS, DIEAREA or PINS")
    return units, die, count, section


def parse_pin(statement):
    """Name, net, direction, use and a list of (layer, x0, y0, x1, y1, place)."""
    parts = [part.strip() for part in re.split(r"(?=\+\s)", statement.rstrip(";").strip())]
    match = HEADER_RE.match(parts[0] + " " + (parts[1] if len(parts) > 1 else ""))
    if not match:
        raise PinError("can't read pin: " + statement[:80])
    name = match.group(1)
    direction = None
    use = "SIGNAL"
    shapes = []
    current = []
    for part in parts[1:]:
        words = part.split()
        key = words[1] if len(words) > 1 else ""
        if key in ("NET", "SPECIAL"):
            continue
        if key == "DIRECTION":
            direction = words[2]
        elif key == "USE":
            use = words[2]
        elif key == "PORT":
            current = []
        elif key == "LAYER":
            layer = LAYER_RE.match(part)
            if not layer:
                raise PinError(f"{name}: can't read shape '{part}'")
            current.append((layer.group(1),) + tuple(int(layer.group(i)) for i in range(2, 6)))
        elif key in ("PLACED", "FIXED", "COVER"):
            place = PLACE_RE.match(part)
            if not place or place.group(4) not in ORIENT:
                raise PinError(f"{name}: can't read placement '{part}'")
            if not current:
                raise PinError(f"{name}: placement without a shape")
            origin = (int(place.group(2)), int(place.group(3)), place.group(4))
            shapes.extend(shape + (origin,) for shape in current)
            current = []
        else:
            raise PinError(f"{name}: unknown pin field '{part}'")
    if current:
        raise PinError(f"{name}: shape without a placement")
    if direction is None:
        raise PinError(f"{name}: no direction")
    if not shapes:
        raise PinError(f"{name}: no placed shape")
    return name, direction, use, shapes


def center(shape):
    layer, x0, y0, x1, y1, (ox, oy, orient) = shape
    ax, ay = ORIENT[orient](x0, y0)
    bx, by = ORIENT[orient](x1, y1)
    return layer, ox + (ax + bx) / 2, oy + (ay + by) / 2


def side_of(x, y, die, tolerance):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    side = min(SIDES, key=lambda name: distances[name])
    if distances[side] > tolerance:
        raise PinError(f"pin at ({x}, {y}) is not on the die's edge")
    return side


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    def_path, out_path = argv[1], argv[2]
    units, die, count, section = read_def(def_path)
    pins = [parse_pin(statement) for statement in statements(section)]
    if len(pins) != count:
        raise PinError(f"PINS declares {count} pins, {len(pins)} read")

    tolerance = units  # 1 um
    edges = {side: [] for side in SIDES}
    supplies = []
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            for shape in shapes:
                layer, x, y = center(shape)
                supplies.append((x, name, direction, layer, x, y))
            continue
        if len(shapes) != 1:
            raise PinError(f"{name}: signal pin with {len(shapes)} shapes")
        layer, x, y = center(shapes[0])
        side = side_of(x, y, die, tolerance)
        along = x if side in ("north", "south") else y
        edges[side].append((along, name, direction, layer, x, y))

    rows = []
    for side in SIDES:
        for index, (_, name, direction, layer, x, y) in enumerate(sorted(edges[side])):
            rows.append((side, index, name, direction.lower(), layer, x / units, y / units))
    for index, (_, name, direction, layer, x, y) in enumerate(sorted(supplies)):
        rows.append(("over", index, name, direction.lower(), layer, x / units, y / units))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    with open(out_path, "w") as out:
        out.write("# Generated by scripts/pin_order.py from the routed DEF; do not edit.\n")
        out.write(f"# Die {width:.3f} x {height:.3f} um. Positions are pin centers in um from the\n")
        out.write("# die's lower-left corner. North and south pins run west to east, east and\n")
        out.write("# west pins south to north; supply straps over the die ('over') run west\n")
        out.write("# to east.\n")
        counts = ", ".join(f"{side} {len(edges[side])}" for side in SIDES)
        out.write(f"# Signal pins: {counts}; supply shapes: {len(supplies)}\n")
        out.write(f"{'side':<6} {'index':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'x':>9} {'y':>9}\n")
        for side, index, name, direction, layer, x, y in rows:
            out.write(f"{side:<6} {index:>5}  {name:<24} {direction:<9} {layer:<5} {x:>9.3f} {y:>9.3f}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (PinError, ValueError, OSError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        sys.exit(1)
