#!/usr/bin/env python3
import argparse
import multiprocessing
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

import klayout.db as db

# ASAP7 GDS LAYERS
# Numbers as the kit's KLayout layer properties and the flow's DEF layer map give them. Any layer that is not
# routing, M1, or a pin or label purpose is a base layer, so an unknown layer is held like the cells' own.
ROUTING = {
    (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5", (60, 0): "M6", (70, 0): "M7", (80, 0): "M8",
    (90, 0): "M9", (21, 0): "V1", (25, 0): "V2", (35, 0): "V3", (45, 0): "V4", (55, 0): "V5", (65, 0): "V6",
    (75, 0): "V7", (85, 0): "V8",
}
M1 = (19, 0)
V1 = (21, 0)
BASE_NAMES = {
    (1, 0): "NW", (2, 0): "FIN", (3, 0): "P_SUB", (7, 0): "GATE", (8, 0): "DUMMY", (10, 0): "GCUT", (11, 0): "ACTIVE",
    (12, 0): "NSELECT", (13, 0): "PSELECT", (16, 0): "LIG", (17, 0): "LISD", (18, 0): "V0", (88, 0): "SDT",
    (95, 0): "V9", (96, 0): "PAD", (97, 0): "SLVT", (98, 0): "LVT", (99, 0): "SRAMDRC", (100, 0): "BOUNDARY",
    (101, 0): "TEXT", (110, 0): "SRAMVT", (235, 0): "DIEAREA",
}
PIN_PURPOSES = {251: "pin", 2: "label", 3: "net"}
BOUNDARY = (100, 0)
SHOWN_PIECES = 5
SPLIT_LIMIT = 20000


def layer_name(key):
    layer, datatype = key
    if key in ROUTING:
        return ROUTING[key]
    if key == M1:
        return "M1"
    if key in BASE_NAMES:
        return BASE_NAMES[key]
    base = ROUTING.get((layer, 0)) or BASE_NAMES.get((layer, 0)) or ("M1" if layer == M1[0] else str(layer))
    return f"{base}.{PIN_PURPOSES.get(datatype, datatype)}"


def layer_kind(key, held):
    if key in ROUTING:
        return "held" if ROUTING[key] in held else "routing"
    if key == M1:
        return "M1"
    if key[1] in PIN_PURPOSES:
        return "pin"
    return "base"


def box_text(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"


# INPUTS
def read_gds(path, label):
    if not Path(path).is_file():
        return None, f"{label} GDS {path} missing"
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        return None, f"{label} GDS {path} cannot be read: {str(error).splitlines()[0]}"
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{label} GDS {path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})"
    return layout, None


# With a single top cell every cell lies under it, so the cells' own shapes tell which layers are used. A walk
# through the instances of the top takes minutes per layer.
def used_layers(layout):
    """Layers that hold a polygon or a text, and whether they hold polygons and texts."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = texts = False
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            texts = texts or next(shapes.each(db.Shapes.STexts), None) is not None
            polygons = polygons or next(shapes.each(db.Shapes.SAll - db.Shapes.STexts), None) is not None
        if polygons or texts:
            found[(info.layer, info.datatype)] = (index, polygons, texts)
    return found


# The M1 of a via enclosure reaches past its cut by the largest overhang among the technology LEF's vias that
# join M1 and V1.
def m1_reach_from_lef(path):
    reach = None
    via = None
    layer = None
    rects = {}
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via, layer, rects = words[1], None, {}
            elif via is None:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in ("M1", "V1"):
                rects.setdefault(layer, []).append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                if "M1" in rects and "V1" in rects:
                    metal = rects["M1"][0]
                    for cut in rects["V1"]:
                        overhang = max(cut[0] - metal[0], cut[1] - metal[1], metal[2] - cut[2], metal[3] - cut[3])
                        reach = overhang if reach is None else max(reach, overhang)
                via = None
    return reach


# COMPARISON
# The layouts are read once and the workers are forked, so each one compares its share of layers in its own
# deep shape store without reading the files again.
BEFORE = AFTER = None
SETTINGS = {}


def deep_region(layout, key, store):
    top = layout.top_cells()[0]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.SAll - db.Shapes.STexts
    return db.Region(iterator, store)


def kit_cells(layout):
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        return set()
    return {cell.cell_index() for cell in layout.each_cell() if not cell.shapes(index).is_empty()}


def local_region(layout, key, box, cells=None):
    """Flat shapes of a layer near a box, from the given cells only when cells are named."""
    index = layout.find_layer(*key)
    region = db.Region()
    if index is None:
        return region
    iterator = db.RecursiveShapeIterator(layout, layout.top_cells()[0], index, box, False)
    iterator.shape_flags = db.Shapes.SAll - db.Shapes.STexts
    while not iterator.at_end():
        if cells is None or iterator.cell_index() in cells:
            region.insert(iterator.shape().polygon.transformed(iterator.trans()))
        iterator.next()
    return region


def judge_m1(pieces, via_layout, reach, cells):
    """Pieces of M1 difference that are via enclosures: on a 2.0 cell's M1 and within reach of a V1 cut."""
    good = []
    bad = []
    for polygon in pieces.each():
        box = polygon.bbox().enlarged(reach + 1, reach + 1)
        piece = db.Region(polygon)
        cell_m1 = local_region(BEFORE, M1, box, cells)
        cuts = local_region(via_layout, V1, box).sized(reach)
        if piece.interacting(cell_m1).is_empty():
            bad.append((polygon.bbox(), "on no cell M1"))
        elif not (piece - cuts).is_empty():
            bad.append((polygon.bbox(), "not within a via enclosure"))
        else:
            good.append(polygon.bbox())
    return good, bad


def compare_layer(key):
    started = time.time()
    store = SETTINGS["store"]
    before = deep_region(BEFORE, key, store)
    after = deep_region(AFTER, key, store)
    result = {"key": key, "added": 0, "removed": 0, "area": 0, "first": None}
    changed = before ^ after
    if changed.is_empty():
        result["seconds"] = time.time() - started
        return result

    # The difference is split into what the fix adds and what it takes away piece by piece, against each file's
    # own shapes around the piece. A deep subtraction of the whole layer took four times as long as the XOR.
    changed = changed.flatten().merged()
    result.update(area=changed.area(), first=next(changed.each()).bbox(), pieces=changed.count())
    if result["pieces"] > SPLIT_LIMIT:
        result.update(added=None, removed=None)
        if key == M1:
            result["m1"] = {"added": 0, "removed": 0, "bad": [(changed.bbox(), f"one of {result['pieces']} pieces, "
                                                               f"too many to be via enclosures", "changed")]}
        result["seconds"] = time.time() - started
        return result
    added = db.Region()
    removed = db.Region()
    for polygon in changed.each():
        piece = db.Region(polygon)
        box = polygon.bbox()
        added += piece & local_region(AFTER, key, box)
        removed += piece & local_region(BEFORE, key, box)
    added.merge()
    removed.merge()
    result.update(added=added.count(), removed=removed.count())
    if key == M1:
        reach = SETTINGS["reach"]
        cells = SETTINGS["kit_cells"]
        added_good, added_bad = judge_m1(added, AFTER, reach, cells)
        removed_good, removed_bad = judge_m1(removed, BEFORE, reach, cells)
        result["m1"] = {"added": len(added_good), "removed": len(removed_good),
                        "bad": [(box, why, "added") for box, why in added_bad]
                        + [(box, why, "removed") for box, why in removed_bad]}
    result["seconds"] = time.time() - started
    return result


def start_worker():
    SETTINGS["store"] = db.DeepShapeStore()


# TEXTS
def text_differences(before, after, keys):
    """Texts are compared by count under the top cell and as own texts of every cell that both files hold."""
    faults = []
    top_before, top_after = before.top_cells()[0], after.top_cells()[0]
    store = db.DeepShapeStore()
    for key in keys:
        counts = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(*key)
            if index is None:
                counts.append(0)
                continue
            iterator = top.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            counts.append(db.Texts(iterator, store).count())
        if counts[0] != counts[1]:
            faults.append(f"{layer_name(key)} ({key[0]}/{key[1]}) holds {counts[0]} texts in 2.0 and {counts[1]} in "
                          f"the fix")
    for cell in before.each_cell():
        other = after.cell(cell.name)
        if other is None:
            continue
        for key in keys:
            own = []
            for layout, found in ((before, cell), (after, other)):
                index = layout.find_layer(*key)
                texts = Counter()
                if index is not None:
                    for shape in found.shapes(index).each(db.Shapes.STexts):
                        text = shape.text
                        texts[(text.string, text.x, text.y)] += 1
                own.append(texts)
            if own[0] != own[1]:
                changed = sorted((own[0] - own[1]) + (own[1] - own[0]))
                faults.append(f"cell {cell.name} {layer_name(key)} ({key[0]}/{key[1]}) labels differ, such as "
                              f"'{changed[0][0]}'")
    return faults


def run(args, lines, faults):
    global BEFORE, AFTER
    BEFORE, problem = read_gds(args.before, "2.0")
    if problem:
        faults.append(problem)
    AFTER, problem = read_gds(args.after, "fix")
    if problem:
        faults.append(problem)
    if faults:
        return None

    top_before, top_after = BEFORE.top_cells()[0].name, AFTER.top_cells()[0].name
    if top_before != top_after:
        faults.append(f"top cell {top_after} of {args.after} is not {top_before} of {args.before}")
        return None
    if args.top and top_before != args.top:
        faults.append(f"top cell {top_before}, wanted {args.top}")
        return None
    if abs(BEFORE.dbu - AFTER.dbu) > 1e-12:
        faults.append(f"database unit {AFTER.dbu} um of the fix is not {BEFORE.dbu} um")
        return None
    dbu = BEFORE.dbu
    lines.append(f"top cell {top_before}, database unit {dbu} um")

    if args.m1_reach is not None:
        reach_um = args.m1_reach
    else:
        reach_um = m1_reach_from_lef(args.lef)
        if reach_um is None:
            faults.append(f"no via joining M1 and V1 in {args.lef}")
            return None
    SETTINGS["reach"] = round(reach_um / dbu)
    SETTINGS["kit_cells"] = kit_cells(BEFORE)
    if not SETTINGS["kit_cells"]:
        faults.append(f"no cell of {args.before} holds a boundary on {BOUNDARY[0]}/{BOUNDARY[1]}, so M1 cannot be judged")
        return None

    # Layers
    layers_before, layers_after = used_layers(BEFORE), used_layers(AFTER)
    for key in sorted(set(layers_before) ^ set(layers_after)):
        where = "2.0" if key in layers_before else "the fix"
        faults.append(f"layer {layer_name(key)} ({key[0]}/{key[1]}) is only in {where}")
    shared = sorted(set(layers_before) & set(layers_after))
    polygon_layers = [key for key in shared if layers_before[key][1] or layers_after[key][1]]
    text_layers = [key for key in shared if layers_before[key][2] or layers_after[key][2]]

    # Polygons
    SETTINGS["store"] = None
    if args.jobs > 1:
        with multiprocessing.get_context("fork").Pool(args.jobs, initializer=start_worker) as pool:
            results = pool.map(compare_layer, polygon_layers, chunksize=1)
    else:
        start_worker()
        results = [compare_layer(key) for key in polygon_layers]

    held = set(args.held)
    lines.append("")
    lines.append(f"{'layer':<10} {'gds':<8} {'kind':<8} {'changed':<8} {'added':>8} {'removed':>8} {'area um2':>12}")
    masks = []
    m1_note = None
    for result in results:
        key = result["key"]
        kind = layer_kind(key, held)
        changed = result["first"] is not None
        area = result["area"] * dbu * dbu
        counts = [str(result[side]) if result[side] is not None else "-" for side in ("added", "removed")]
        lines.append(f"{layer_name(key):<10} {f'{key[0]}/{key[1]}':<8} {kind:<8} {'yes' if changed else 'no':<8} "
                     f"{counts[0]:>8} {counts[1]:>8} {area:>12.6f}")
        if not changed:
            continue
        if kind != "pin":
            masks.append(layer_name(key))
        where = box_text(result["first"], dbu)
        if kind == "base":
            faults.append(f"base layer {layer_name(key)} ({key[0]}/{key[1]}) changed: {result['pieces']} pieces, "
                          f"{area:.6f} um2, the first at {where}")
        elif kind == "held":
            faults.append(f"held layer {layer_name(key)} changed: {result['pieces']} pieces, {area:.6f} um2, "
                          f"the first at {where}")
        elif kind == "pin":
            faults.append(f"pin shapes {layer_name(key)} ({key[0]}/{key[1]}) changed: {result['pieces']} pieces, "
                          f"the first at {where}")
        elif kind == "M1":
            judged = result["m1"]
            m1_note = f"M1 changed in {result['pieces']} pieces"
            if result["added"] is not None:
                m1_note = (f"M1 changed in {result['added']} pieces added and {result['removed']} taken away, of "
                           f"which {judged['added']} and {judged['removed']} are via enclosures on cell M1 within "
                           f"{reach_um:.3f} um of a V1 cut")
            for box, why, side in judged["bad"][:SHOWN_PIECES]:
                faults.append(f"M1 {side} at {box_text(box, dbu)} is {why}")
            if len(judged["bad"]) > SHOWN_PIECES:
                faults.append(f"and {len(judged['bad']) - SHOWN_PIECES} more M1 pieces that are no via enclosure")

    lines.append("")
    lines.append(f"masks changed: {' '.join(masks) if masks else 'none'}")
    if m1_note:
        lines.append(m1_note)
    elif M1 in layers_before:
        lines.append("M1 unchanged")

    # Texts
    faults += text_differences(BEFORE, AFTER, text_layers)
    lines.append(f"texts compared on {len(text_layers)} layers: "
                 + " ".join(f"{layer_name(key)}" for key in text_layers))
    slowest = max(results, key=lambda result: result["seconds"]) if results else None
    if slowest:
        lines.append(f"{len(results)} layers compared, the slowest {layer_name(slowest['key'])} in "
                     f"{slowest['seconds']:.1f} s")
    return masks


def main():
    parser = argparse.ArgumentParser(description="Compares the masks of a metal-only fix with its base release.")
    parser.add_argument("--before", required=True, help="GDS of the base release")
    parser.add_argument("--after", required=True, help="GDS of the fix")
    parser.add_argument("--top", help="top cell that both files must have")
    parser.add_argument("--held", nargs="*", default=[], metavar="LAYER",
                        help="routing layers that must not change either, such as M8 M9")
    reach = parser.add_mutually_exclusive_group(required=True)
    reach.add_argument("--lef", help="technology LEF, for the M1 enclosure of the M1 to M2 vias")
    reach.add_argument("--m1-reach", type=float, help="um that a via's M1 may stand past its V1 cut")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    started = time.time()
    lines = [f"mask check: {args.before} against {args.after}"]
    faults = []
    masks = None
    unknown = [name for name in args.held if name not in ROUTING.values()]
    if unknown:
        faults.append(f"--held names no routing layer: {' '.join(unknown)}")
    elif args.lef and not Path(args.lef).is_file():
        faults.append(f"LEF {args.lef} missing")
    else:
        try:
            masks = run(args, lines, faults)
        except Exception:
            traceback.print_exc()
            faults.append("the check stopped")

    lines += [f"FAULT {fault}" for fault in faults]
    seconds = time.time() - started
    if faults or masks is None:
        first = faults[0] if faults else "no result"
        lines.append(f"MASK FAIL: {len(faults)} faults in {args.after}, the first: {first} ({seconds:.0f} s)")
    else:
        lines.append(f"MASK PASS: base layers unchanged, masks changed: {' '.join(masks) if masks else 'none'} "
                     f"({seconds:.0f} s)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 0 if lines[-1].startswith("MASK PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
