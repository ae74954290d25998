#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

# The kit's recommended rule TM2.bR: a TopMetal2 line wider than 5 um keeps
# 5 um to any TopMetal2 shape beside it over a run of more than 50 um. Lines
# over an inductor (IND) are exempt, as in the kit's rule deck.
TM2 = (134, 0)
IND = (27, 0)
TM1 = (126, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# The top level straps its supplies on TopMetal2; the partition stops at TopMetal1
REQUIRED_LAYER = {"fbg_top": ("TopMetal2", TM2), "fbg_fiber": ("TopMetal1", TM1)}


def miss(message):
    print(f"MISS: {message}", flush=True)


def write_case(case_path, gds_path, cell_name):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(cell_name)
    layer = layout.layer(*TM2)
    count = 0
    with open(case_path) as case:
        for number, line in enumerate(case, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise ValueError(f"{case_path}:{number}: expected x0 y0 x1 y1 in um, got '{line.strip()}'")
            x0, y0, x1, y1 = (float(field) for field in fields)
            cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
            count += 1
    if count == 0:
        raise ValueError(f"{case_path} holds no rectangles")
    os.makedirs(os.path.dirname(os.path.abspath(gds_path)), exist_ok=True)
    layout.write(gds_path)
    print(f"wrote {count} TopMetal2 rectangles of {case_path} to {gds_path}")


def layer_region(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index))


def check(gds_path, level):
    if not os.path.isfile(gds_path):
        miss(f"GDS {gds_path} is missing")
        return 1

    # Find the level's cell
    print(f"reading {gds_path}", flush=True)
    layout = kdb.Layout()
    layout.read(gds_path)
    cell = layout.cell(level)
    if cell is None:
        miss(f"{gds_path} has no cell {level}")
        return 1
    if cell.bbox().empty():
        miss(f"cell {level} in {gds_path} is empty")
        return 1
    dbu = layout.dbu

    # Flatten TopMetal2 and the layer that the level must carry
    required_name, required_spec = REQUIRED_LAYER[level]
    required = layer_region(layout, cell, required_spec)
    print(f"{required_name}: {required.count()} shapes", flush=True)
    if required.is_empty():
        miss(f"no {required_name} shapes in {level}, the level's supply straps are missing")
        return 1
    metal = layer_region(layout, cell, TM2).merged()
    metal = metal - layer_region(layout, cell, IND)
    print(f"TopMetal2: {metal.count()} polygons after merging", flush=True)

    # Keep the parts wider than the limit: shrinking by half the width
    # removes every line up to 5 um exactly, and growing back restores the rest
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half).merged()
    print(f"TopMetal2 lines wider than {WIDE_UM:g} um: {wide.count()}", flush=True)

    # Measure the space from every wide part to any TopMetal2 edge that faces
    # it over a run of more than 50 um. Shielding stays off: with it, a wide
    # line's own copy in the first layer hides it from the second, and two
    # wide lines side by side are never reported.
    pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, kdb.Metrics.Euclidian,
                                   None, round(RUN_UM / dbu) + 1, None, False)
    unique = {}
    for pair in pairs.each():
        unique.setdefault(pair.bbox().to_s(), pair)
    violations = [unique[key] for key in sorted(unique)]
    for pair in violations[:10]:
        box = pair.bbox()
        miss(f"TopMetal2 lines {pair.distance() * dbu:.2f} um apart over "
             f"{max(pair.first.length(), pair.second.length()) * dbu:.2f} um at "
             f"({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} {box.top * dbu:.2f}), "
             f"one of them wider than {WIDE_UM:g} um")
    summary = (f"{metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM:g} um, "
               f"{len(violations)} closer than {SPACE_UM:g} um over a run of more than {RUN_UM:g} um")
    if violations:
        print(f"check_layout: tm2_spacing FAIL: {summary}")
        return 1
    print(f"check_layout: tm2_spacing PASS {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing on a level's GDS")
    parser.add_argument("--level", required=True, choices=sorted(REQUIRED_LAYER))
    parser.add_argument("--gds", required=True, help="GDS to check, or to write with --write-case")
    parser.add_argument("--write-case", metavar="CASE", help="write a test GDS from a file of rectangles")
    args = parser.parse_args()
    if kdb is None:
        miss("the klayout module is missing; run this script with $PYTHON_EXE")
        return 1
    if args.write_case:
        write_case(args.write_case, args.gds, args.level)
        return 0
    try:
        status = check(args.gds, args.level)
    except Exception as error:
        miss(f"tm2_spacing stopped: {error}")
        status = 1
    if status:
        print(f"check_tm2_spacing {args.level}: fail")
    else:
        print(f"check_tm2_spacing {args.level}: pass")
    return status


if __name__ == "__main__":
    sys.exit(main())
