#!/usr/bin/env python3
# ----------------------------------------------------------------
# lef_notch_test.py    Notch of the hand-off LEF kept free
# ----------------------------------------------------------------

import re
import sys


def read_macro(path):
    text = re.sub(r"#.*", "", open(path).read())
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL lef: no MACRO in {path}")
    body = macro.group(2)

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = shapes(pin.group(2))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes(obstruction.group(1)) if obstruction else []
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


# Shapes as (layer, kind, coordinates), in the order written.
def shapes(text):
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        # A statement may follow a bare PORT or END on its line.
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            found.append((layer, words[0], [float(word) for word in words[1:]]))
    return found


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def bounds(kind, values):
    if kind == "RECT":
        x1, y1, x2, y2 = values
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# The notch of an L-shaped outline: the corner of the bounding box that the
# polygon leaves out, or None where the polygon is not such an L.
def notch_of(polygon, width, height):
    points = list(zip(polygon[0::2], polygon[1::2]))
    if len(points) != 6:
        return None
    inner = [p for p in points if 0 < p[0] < width and 0 < p[1] < height]
    if len(inner) != 1:
        return None
    x, y = inner[0]
    corners = {(width, height): (x, y, width, height), (0, height): (0, y, x, height),
               (width, 0): (x, 0, width, y), (0, 0): (0, 0, x, y)}
    for corner, rect in corners.items():
        if corner not in points:
            return rect
    return None


def on_boundary(rect, width, height, notch):
    x1, y1, x2, y2 = rect
    edges = [x1 <= 0, y1 <= 0, x2 >= width, y2 >= height]
    nx1, ny1, nx2, ny2 = notch
    edges += [x2 >= nx1 and x1 < nx1 and y1 >= ny1 - 1e-6 and y2 <= ny2,
              y2 >= ny1 and y1 < ny1 and x1 >= nx1 - 1e-6 and x2 <= nx2]
    return any(edges)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: lef_notch_test.py LEF")
    name, (width, height), pins, obstructions = read_macro(sys.argv[1])
    failures = []

    outline = [values for layer, kind, values in obstructions if layer == "OVERLAP" and kind == "POLYGON"]
    notch = notch_of(outline[0], width, height) if len(outline) == 1 else None
    if notch is None:
        print(f"FAIL outline: {name} has no L-shaped OVERLAP polygon")
        return 1
    print(f"PASS outline: L of {width} by {height} um, notch {notch}")

    blocked = [(layer, bounds(kind, values)) for layer, kind, values in obstructions
               if layer != "OVERLAP" and overlap(bounds(kind, values), notch)]
    for layer, box in blocked[:10]:
        failures.append(f"notch: obstruction on {layer} at {box}")
    if not blocked:
        print("PASS notch: no obstruction in the notch")

    hit_pins = {pin: found for pin, found in pins.items() if pin.startswith("hit_")}
    if not hit_pins:
        failures.append("pins: no hit_* pin in the LEF")
    unreachable = 0
    for pin, found in sorted(hit_pins.items()):
        if not found:
            failures.append(f"pins: {pin} has no shape")
            continue
        for layer, kind, values in found:
            box = bounds(kind, values)
            covered = [o for o in obstructions if o[0] == layer and overlap(bounds(o[1], o[2]), box)]
            if covered or overlap(box, notch) or not on_boundary(box, width, height, notch):
                unreachable += 1
                if unreachable <= 10:
                    failures.append(f"pins: {pin} on {layer} at {box} cannot be reached from the notch")
    if hit_pins and not unreachable:
        print(f"PASS pins: {len(hit_pins)} hit pins on the outline, clear of obstructions")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
