#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from layout_files import read_def  # noqa: E402

UNITS = [
    ("Interpolator", "u_front"),
    ("FIR", "u_fir"),
    ("Coefficients", "u_lms"),
]
BAND_ORDER = ["south", "middle", "north"]
EDGE_ORDER = ["south", "north", "west", "east"]


class TableError(Exception):
    pass


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


# SLICE PLAN
def read_plan(path):
    text = Path(path).read_text()
    columns = re.search(r"set slice_columns \{([^}]*)\}", text)
    block = re.search(r"set slice_registers \{\n(.*?)\n\}", text, re.S)
    if not columns or not block:
        raise TableError(f"{path}: no slice_columns or slice_registers")
    bands = {}
    for line in block.group(1).splitlines():
        words = line.split(None, 1)
        if len(words) != 2:
            raise TableError(f"{path}: unreadable plan line '{line.strip()}'")
        pattern = re.match(r"\{(\S+)\}", words[1])
        if not pattern:
            raise TableError(f"{path}: unreadable plan line '{line.strip()}'")
        bands[pattern.group(1)] = words[0]
    return columns.group(1).split(), bands


def read_sites(path):
    sites = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise TableError(f"{path}: unreadable line '{line}'")
        instance, band, column, bit, x, y = fields
        sites.append((instance, band, column, int(bit), float(x), float(y)))
    if not sites:
        raise TableError(f"{path} lists no slice flops")
    return sites


# The stage 8 register of the FIR takes the name of the eq_data port that it drives.
def register_of(instance):
    if instance.startswith("eq_data["):
        return "u_fir", "eq_data"
    match = re.match(r"(u_\w+)[./](\w+?)\[", instance)
    if not match:
        raise TableError(f"{instance}: not a register of a unit")
    return match.group(1), match.group(2)


def slice_tables(plan_path, sites_path, row_height):
    columns, plan_bands = read_plan(plan_path)
    sites = read_sites(sites_path)

    # Each site must follow a pattern of the plan, in the plan's band.
    for instance, band, *_ in sites:
        name = instance.replace("\\", "")
        matched = [planned for pattern, planned in plan_bands.items() if re.search(pattern, name)]
        if matched != [band]:
            raise TableError(f"{instance}: band {band} in the sites, {matched or 'no pattern'} in the plan")

    # Column spans
    spans = defaultdict(list)
    for _, _, column, _, x, _ in sites:
        spans[column].append(x)
    unknown = set(spans) - set(columns)
    if unknown:
        raise TableError(f"columns {sorted(unknown)} are not in the plan")
    output = [list_table("Slice columns, west to east", ["Column", "Flops at x (um)", "Flops"],
                         [[f"``{column}``", f"{min(spans[column]):.3f} to {max(spans[column]):.3f}",
                           f"{len(spans[column]):,}"] for column in columns if column in spans])]

    # One table per unit. Every lane column holds the same slices, so one row stands for all columns, and
    # consecutive bits that hold the same flops share a row.
    owners = {instance: register_of(instance) for instance, *_ in sites}
    slices = defaultdict(list)
    for instance, band, column, bit, x, y in sites:
        slices[(band, column, bit)].append((owners[instance], y))
    for title, unit in UNITS:
        keys = sorted({(band, bit) for (band, column, bit), flops in slices.items()
                       if any(owner == unit for (owner, _), _ in flops)},
                      key=lambda key: (BAND_ORDER.index(key[0]), key[1]))
        if not keys:
            raise TableError(f"no slice flops of {unit}")
        column_names = [column for column in columns
                        if any(owner == unit for (band, other, _), flops in slices.items() if other == column
                               for (owner, _), _ in flops)]
        # A slice reaches up to the next bit's first row. The last slice of a band is as tall as the one below it
        # where both hold the same flops, and otherwise ends with its last flop row.
        def shape_of(band, column, bit):
            flops = slices.get((band, column, bit), [])
            counts = defaultdict(int)
            for (owner, register), _ in flops:
                counts[(owner == unit, register)] += 1
            heights = {y for _, y in flops}
            above = slices.get((band, column, bit + 1))
            rows = round((min(y for _, y in above) - min(heights)) / row_height) if above else None
            return tuple(sorted(counts.items())), rows, len(heights), min(heights)

        groups = []
        for band, bit in keys:
            shapes = set()
            for column in column_names:
                counts, rows, flop_rows, bottom = shape_of(band, column, bit)
                if rows is None:
                    below = shape_of(band, column, bit - 1) if (band, column, bit - 1) in slices else None
                    same = below and below[0] == counts and below[2] == flop_rows
                    rows = below[1] if same else flop_rows
                shapes.add((counts, rows, flop_rows, bottom))
            if len({shape[:3] for shape in shapes}) != 1:
                raise TableError(f"{unit} {band} bit {bit}: the columns hold different slices")
            counts, rows, flop_rows, bottom = min(shapes)
            shape = (counts, rows, flop_rows)
            top = bottom + rows * row_height
            if groups and groups[-1]["band"] == band and groups[-1]["shape"] == shape and groups[-1]["last"] == bit - 1:
                groups[-1].update(last=bit, top=top)
            else:
                groups.append({"band": band, "shape": shape, "first": bit, "last": bit, "bottom": bottom, "top": top})
        rows = []
        for group in groups:
            counts, slice_rows, flop_rows = group["shape"]
            own = ", ".join(f"``{register}`` {count}" for (mine, register), count in counts if mine)
            others = sum(count for (mine, _), count in counts if not mine)
            if others:
                own += f" (and {others} of other units)"
            bits = str(group["first"]) if group["first"] == group["last"] else f"{group['first']} to {group['last']}"
            rows.append([group["band"], bits, own, f"{slice_rows} ({flop_rows} with flops)",
                         f"{group['bottom']:.2f} to {group['top']:.2f}"])
        output.append(list_table(f"{title} (``{unit}``), columns {', '.join(column_names)}",
                                 ["Band", "Bits", "Flops a bit", "Rows a bit", "y (um)"], rows))
    return "\n".join(output)


# PINS
def pin_table(def_path):
    design = read_def(def_path)
    left, bottom, right, top = design.die
    groups = defaultdict(list)
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        gaps = {"west": pin.x - left, "east": right - pin.x, "south": pin.y - bottom, "north": top - pin.y}
        edge = min(gaps, key=gaps.get)
        base = re.sub(r"\[\d+\]$", "", pin.name)
        groups[(base, edge, ",".join(pin.layers))].append(pin)
    if not groups:
        raise TableError(f"{def_path}: no signal pins")
    rows = []
    for (base, edge, layer), pins in sorted(groups.items(), key=lambda item: (EDGE_ORDER.index(item[0][1]), item[0][0])):
        along = [design.microns(pin.x if edge in ("south", "north") else pin.y) for pin in pins]
        place = f"{min(along):.3f}" if len(pins) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        rows.append([f"``{base}``", str(len(pins)), edge, layer or "none", place])
    die = f"{design.microns(right - left):.3f} x {design.microns(top - bottom):.3f} um"
    return list_table(f"Signal pins of the routed top (die {die})",
                      ["Port", "Pins", "Edge", "Layer", "Along the edge (um)"], rows)


# SPARE CELLS
# One row a group: where its cells stand, what its flops take and which chains they are in.
def spare_table(level, path):
    import csv
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise TableError(f"{path} lists no spares")
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    table = []
    for group in sorted(groups, key=lambda name: int(name.rsplit("g", 1)[1])):
        cells = groups[group]
        xs = [float(cell["x_um"]) for cell in cells]
        ys = [float(cell["y_um"]) for cell in cells]
        flops = [cell for cell in cells if cell["master"].startswith("SDFH")]
        clocks = sorted({cell["clock"] for cell in flops})
        chains = sorted({cell["chain"] for cell in flops})
        table.append([f"``{group}``", len(cells), f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}",
                      ", ".join(f"``{clock.split()[0]}``{clock[len(clock.split()[0]):]}" for clock in clocks),
                      ", ".join(chains)])
    return list_table(f"Spare groups of {level}", ["Group", "Cells", "x (um)", "y (um)", "Flops' clock", "Flops' chain"],
                      table)


# One row a group of a metal-only release: the spares its fix uses and those that remain free.
def spare_use_table(level, release, path):
    import csv
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or "use" not in rows[0]:
        raise TableError(f"{path} lists no spares with their use")
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    table = []
    for group in sorted(groups, key=lambda name: int(name.rsplit("g", 1)[1])):
        cells = [cell for cell in groups[group] if not cell["master"].startswith("TIELO")]
        used = [cell for cell in cells if cell["use"] != "-"]
        free = defaultdict(int)
        for cell in cells:
            if cell["use"] == "-":
                free[cell["master"].split("_")[0]] += 1
        table.append([f"``{group}``",
                      ", ".join(f"``{cell['instance']}`` ({cell['master'].split('_')[0]})" for cell in used) or "none",
                      str(len(cells) - len(used)),
                      ", ".join(f"{count} {master}" for master, count in free.items())])
    return list_table(f"Spares of {level} after release {release}", ["Group", "Used", "Free", "Free cells"], table)


def main():
    parser = argparse.ArgumentParser(description="Tables of the physical notes, from the plan and the layouts.")
    parser.add_argument("table", choices=["slices", "pins", "spares", "spare-use"])
    parser.add_argument("--release", default="2.1")
    parser.add_argument("--level", default="xtc_tile")
    parser.add_argument("--spares", default="build/xtc_tile/final_spares.tsv")
    parser.add_argument("--plan", default="flow/xtc_tile/slice_plan.tcl")
    parser.add_argument("--sites", default="build/xtc_tile/slice_sites.tsv")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--def", dest="def_file", default="build/xtc_top/final.def")
    args = parser.parse_args()
    try:
        if args.table == "slices":
            print(slice_tables(args.plan, args.sites, args.row_height))
        elif args.table == "spares":
            print(spare_table(args.level, args.spares))
        elif args.table == "spare-use":
            print(spare_use_table(args.level, args.release, args.spares))
        else:
            print(pin_table(args.def_file))
    except (OSError, TableError) as error:
        print(f"doc tables: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
