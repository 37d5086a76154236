#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

SITE = 0.054  # ASAP7 placement site, um
BOUNDARY = (100, 0)
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
PIN_LABEL = (19, 251)
# VIA12 of the ASAP7 technology LEF, um from the cut's centre
VIA12_M1 = (0.009, 0.011)
VIA12_CUT = (0.009, 0.009)
VIA12_M2 = (0.014, 0.009)


def stop(message):
    print(f"damage_gds: {message}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        stop(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cells()[0]


# Written beside the target and renamed over it, so a link to the signed-off GDS is replaced, never written through.
def save(layout, path):
    part = Path(str(path) + ".part")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(part), options)
    os.replace(part, path)


def kit_instances(layout, top, master=None):
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        stop("no cell boundaries in the GDS")
    found = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.shapes(boundary).is_empty() or (master and cell.name != master):
            continue
        found.append(instance)
    return sorted(found, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))


def layer(layout, key):
    return layout.layer(key[0], key[1])


def box(layout, x, y, half_width, half_height):
    return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height).to_itype(layout.dbu)


# DEF PLACEMENT
def placement(def_path, instance):
    units = 1000
    pattern = re.compile(rf"^\s*-\s+{re.escape(instance)}\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = pattern.match(line)
            if found:
                return found.group(1), int(found.group(2)) / units, int(found.group(3)) / units
    stop(f"{instance} not placed in {def_path}")


# The DEF places a cell's boundary, which the GDS holds on its own layer, and the wells stand past it.
def find_instance(layout, top, master, x, y):
    corner = db.DPoint(x, y).to_itype(layout.dbu)
    boundary = layout.find_layer(*BOUNDARY)
    for instance in kit_instances(layout, top, master):
        outline = db.Region(instance.cell.shapes(boundary)).transformed(instance.cplx_trans).bbox()
        if outline.p1 == corner:
            return instance
    stop(f"no {master} in the GDS with its corner at ({x:.3f}, {y:.3f})")


def pin_shape(layout, instance, pin):
    """The pin's M1 polygon in the top cell's coordinates, and its label's point."""
    cell = instance.cell
    label = None
    for shape in cell.shapes(layer(layout, PIN_LABEL)).each(db.Shapes.STexts):
        if shape.text.string == pin:
            label = shape.text.trans.disp
    if label is None:
        stop(f"{cell.name} has no {pin} label")
    for shape in cell.shapes(layer(layout, M1)).each():
        polygon = shape.polygon
        if polygon is not None and polygon.inside(db.Point(label.x, label.y)):
            trans = instance.cplx_trans
            return polygon.transformed(trans), trans * db.Point(label.x, label.y)
    stop(f"{cell.name} has no M1 under its {pin} label")


# FAULTS
def move_cell(layout, top, arguments):
    instances = kit_instances(layout, top, arguments.master)
    if not instances:
        stop(f"no {arguments.master or 'cell'} instance in {top.name}")
    instance = instances[0]
    before = instance.bbox().to_dtype(layout.dbu)
    shift = db.Vector(round(arguments.sites * SITE / layout.dbu), 0)
    instance.transform(db.Trans(shift))
    return f"{instance.cell.name} at ({before.left:.3f}, {before.bottom:.3f}) moved {arguments.sites} site east"


def add_rectangle(layout, top, arguments):
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    cell = layout.cell(arguments.cell) if arguments.cell else top
    if cell is None:
        stop(f"no cell {arguments.cell}")
    centre = cell.dbbox().center() if arguments.at is None else db.DPoint(*arguments.at)
    width, height = arguments.size
    cell.shapes(layout.layer(number, datatype)).insert(box(layout, centre.x, centre.y, width / 2, height / 2))
    return f"{width:.3f} x {height:.3f} um rectangle on {number}/{datatype} of {cell.name} at ({centre.x:.3f}, " \
           f"{centre.y:.3f})"


# A fix's connection to a spare pin: the old via on the pin is taken off, and a VIA12 is put at the pin's top end
# with a wire on M2, so the via's M1 stands past the pin's end.
def connect_pin(layout, top, arguments):
    master, x, y = placement(arguments.def_file, arguments.instance)
    instance = find_instance(layout, top, master, x, y)
    pin, label = pin_shape(layout, instance, arguments.pin)

    removed = 0
    cut_layer = layout.find_layer(*V1)
    for via in list(top.each_inst()):
        cell = via.cell
        if cut_layer is None or cell.shapes(cut_layer).is_empty() or cell.child_cells():
            continue
        cuts = db.Region(cell.begin_shapes_rec(cut_layer)).transformed(via.cplx_trans)
        if not cuts.interacting(db.Region(pin)).is_empty():
            via.delete()
            removed += 1

    column = db.Region(pin) & db.Region(db.Box(label.x - 1, pin.bbox().bottom, label.x + 1, pin.bbox().top))
    top_end = column.bbox().top * layout.dbu
    centre_x = label.x * layout.dbu
    centre_y = top_end - VIA12_CUT[1]
    top.shapes(layer(layout, M1)).insert(box(layout, centre_x, centre_y, *VIA12_M1))
    top.shapes(layer(layout, V1)).insert(box(layout, centre_x, centre_y, *VIA12_CUT))
    top.shapes(layer(layout, M2)).insert(box(layout, centre_x, centre_y, *VIA12_M2))
    wire = db.DBox(centre_x, centre_y - VIA12_M2[1], centre_x + arguments.wire, centre_y + VIA12_M2[1])
    top.shapes(layer(layout, M2)).insert(wire.to_itype(layout.dbu))
    return f"{arguments.instance} {arguments.pin}: {removed} vias taken off, a VIA12 at ({centre_x:.3f}, " \
           f"{centre_y:.3f}) with {arguments.wire:.3f} um of M2"


def drop_layer(layout, top, arguments):
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        stop(f"no layer {arguments.layer}")
    layout.delete_layer(index)
    return f"layer {arguments.layer} deleted"


def main():
    parser = argparse.ArgumentParser(description="Plant one change in a GDS, in place or into a new file.")
    commands = parser.add_subparsers(dest="change", required=True)
    command = commands.add_parser("move-cell", help="move the lowest cell instance of the top cell east")
    command.add_argument("--master", help="the cell's name, any kit cell unless given")
    command.add_argument("--sites", type=int, default=1)
    command = commands.add_parser("add-rect", help="add a rectangle to the top cell or another")
    command.add_argument("--cell", help="cell to draw in, such as a block inside the top")
    command.add_argument("--layer", required=True, help="layer/datatype, such as 7/0 for the gate layer")
    command.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"), help="um, the cell's centre unless given")
    command.add_argument("--size", type=float, nargs=2, default=(0.016, 0.2), metavar=("WIDTH", "HEIGHT"))
    command = commands.add_parser("connect-pin", help="take a pin's via off and put a new one at its top end")
    command.add_argument("--def", dest="def_file", required=True, help="DEF that places the instance")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", default="A")
    command.add_argument("--wire", type=float, default=1.0, help="um of M2 east of the via")
    command = commands.add_parser("drop-layer", help="delete a layer")
    command.add_argument("--layer", required=True)
    for command in commands.choices.values():
        command.add_argument("gds_file")
        command.add_argument("--out", help="file to write, the input itself unless given")
    arguments = parser.parse_args()

    layout, top = read(arguments.gds_file)
    plant = {"move-cell": move_cell, "add-rect": add_rectangle, "connect-pin": connect_pin,
             "drop-layer": drop_layer}[arguments.change]
    summary = plant(layout, top, arguments)
    target = arguments.out or arguments.gds_file
    save(layout, target)
    print(f"damage_gds: {target}: {summary}")


if __name__ == "__main__":
    main()
