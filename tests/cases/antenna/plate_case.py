#!/usr/bin/env python3
# Antenna test layouts

import argparse
import os
import sys

import klayout.db as kdb

# Layers of the kit's layer map, as the antenna deck reads them
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

CELL = "sg13g2_inv_1"
PLATE_UM = 30.0
VIA_UM = 0.19
DRIVER_X_UM = 10.0


def pin_box(layout, cell, name):
    label_layer = layout.find_layer(8, 25)
    metal1 = layout.find_layer(*METAL1)
    for text in cell.shapes(label_layer).each():
        if text.is_text() and text.text_string == name:
            point = text.text_dpos
            for shape in cell.shapes(metal1).each_overlapping(kdb.DBox(point, point)):
                if shape.dpolygon.inside(point):
                    return shape.dbbox()
    return None


def main():
    parser = argparse.ArgumentParser(description="Write an inverter with or without a plate on its input")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", required=True, help="name of the top cell")
    variant = parser.add_mutually_exclusive_group()
    variant.add_argument("--clean", action="store_true", help="leave out the plate")
    variant.add_argument("--driven-above", action="store_true",
                         help="Metal1 plate only, with a second inverter driving input A through Metal2")
    parser.add_argument("--stdcells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"))
    args = parser.parse_args()

    # Read the kit's cells and place one inverter
    print(f"reading {CELL} from {args.stdcells}", flush=True)
    layout = kdb.Layout()
    layout.read(args.stdcells)
    inverter = layout.cell(CELL)
    if inverter is None:
        print(f"FAIL: {args.stdcells} has no cell {CELL}")
        return 2
    top = layout.create_cell(args.top)
    top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans()))

    # Find input A and output Y by their Metal1 labels
    metal1 = layout.find_layer(*METAL1)
    pin = pin_box(layout, inverter, "A")
    output = pin_box(layout, inverter, "Y")
    if pin is None or output is None:
        print(f"FAIL: no Metal1 shape under label A or Y in {CELL}")
        return 2
    print(f"input A on Metal1 at {pin}, output Y at {output}", flush=True)

    # Join a Metal1 plate to input A with a strip running west. Without the
    # driver, a Metal2 plate with a row of Via1 cuts is laid over it. No diode
    # is then on this net, so every ratio from Metal1 upwards is the plate
    # over one gate.
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    if not args.clean:
        west = -2.0
        plate = kdb.DBox(west - PLATE_UM, pin.center().y - PLATE_UM / 2, west, pin.center().y + PLATE_UM / 2)
        top.shapes(metal1).insert(kdb.DBox(west - 0.5, pin.bottom, pin.right, pin.top))
        top.shapes(metal1).insert(plate)
        if not args.driven_above:
            top.shapes(metal2).insert(plate)
            for step in range(5):
                x = plate.left + 1.0 + step * 0.5
                top.shapes(via1).insert(kdb.DBox(x, plate.bottom + 1.0, x + VIA_UM, plate.bottom + 1.0 + VIA_UM))
            print(f"Metal1 and Metal2 plate {PLATE_UM:g} x {PLATE_UM:g} um at {plate}", flush=True)
        else:
            print(f"Metal1 plate {PLATE_UM:g} x {PLATE_UM:g} um at {plate}", flush=True)

    # Drive input A from a second inverter whose output reaches the net only
    # on Metal2. The kit's deck takes the driver's drains as a diode on the
    # whole net and applies the limit with a diode, so it passes this layout,
    # but the Metal1 plate charges the gate before Metal2 joins the driver.
    if args.driven_above:
        top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(kdb.DVector(DRIVER_X_UM, 0))))
        y = pin.center().y
        cuts = [kdb.DBox(x - VIA_UM / 2, y - VIA_UM / 2, x + VIA_UM / 2, y + VIA_UM / 2)
                for x in (pin.center().x, DRIVER_X_UM + output.center().x)]
        if not (output.bottom < cuts[1].bottom and cuts[1].top < output.top):
            print(f"FAIL: output Y of {CELL} does not span y {y:g} um")
            return 2
        for cut in cuts:
            top.shapes(via1).insert(cut)
        top.shapes(metal2).insert(kdb.DBox(cuts[0].left - 0.05, y - 0.145, cuts[1].right + 0.05, y + 0.145))
        print(f"driver at x {DRIVER_X_UM:g} um, its output Y joined to input A by Metal2 at y {y:g} um", flush=True)

    # Write the top cell and the inverter only
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"wrote {args.out}, top cell {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
