import argparse
import re
import sys
import tomllib

# Sign-off turns each feed point into a 1.6 um square on the layer named.
FEED_HALF = 0.8


def straps(def_path):
    units = 1000
    shapes = {}
    net = None
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not inside:
                inside = line.startswith("SPECIALNETS")
                continue
            if line.startswith("END SPECIALNETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
            if wire and net:
                layer, width, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                x0, y0, x1, y1 = (int(v) / units for v in (x0, y0, x1, y1))
                half /= units
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                shapes.setdefault((net, layer), []).append(box)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    shapes = straps(args.def_path)
    faults = []
    if not sources:
        faults.append("no power.sources")
    for net, points in sources.items():
        if not points:
            faults.append(f"{net} has no feed points")
        for layer, x, y in points:
            boxes = shapes.get((net, layer), [])
            if not any(x0 <= x - FEED_HALF and x + FEED_HALF <= x1 and y0 <= y - FEED_HALF and y + FEED_HALF <= y1
                       for x0, y0, x1, y1 in boxes):
                faults.append(f"{net} feed point ({x}, {y}) is not on a {layer} strap of {net}")
        print(f"{net}: {len(points)} feed points, {len(shapes.get((net, 'M9'), []))} M9 straps")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
