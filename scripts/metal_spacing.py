#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_spacing.py  Minimum spacing of M1 to M3 over a whole GDS
# ---------------------------------------------------------------------------
#
# The kit's rules M1.S.1, M2.S.1 and M3.S.1 set 18 nm between any two edges
# of a layer. The kit's deck drops every gap that touches an edge of 36 nm or
# less from those rules, and sign-off runs the deck on some windows of a
# large die. This check measures every gap of each layer over the whole
# layout, at edges of any length, with the kit deck's own space measure
# (KLayout's space check, Euclidean, on the merged shapes of datatype 0).
#
# Exit status: 0 when no gap is below the minimum, 1 when one is or when the
# check cannot run (no file, no layer, no single top cell).
#
#   metal_spacing.py --gds FILE [--report FILE] [--threads N]
#   metal_spacing.py --selftest DIR     (a drawn layout with known gaps)

import argparse
import os
import sys

import klayout.db as db

# name: (GDS layer, datatype, minimum spacing in um)
LAYERS = {
    "M1": (19, 0, 0.018),
    "M2": (20, 0, 0.018),
    "M3": (30, 0, 0.018),
}
PLACES_SHOWN = 10


def fail_run(message):
    print(f"FAIL  {'input':<10} {message}")
    sys.exit(1)


def measure(path, threads):
    """{layer: [(x, y, gap) in um]} of every gap below the layer's minimum."""
    if not os.path.isfile(path):
        fail_run(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_run(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_run(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    store = db.DeepShapeStore()
    store.threads = threads
    found = {}
    for name, (number, datatype, minimum) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            fail_run(f"{path} has no layer {name} ({number}/{datatype})")
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            fail_run(f"{path} has no shape on {name} ({number}/{datatype})")
        gaps = region.space_check(round(minimum / layout.dbu)).flatten()
        # Two shapes corner to corner give two edge pairs of one place
        places = {}
        for pair in gaps.each():
            centre = pair.bbox().center()
            key = (centre.x, centre.y)
            places[key] = min(places.get(key, pair.distance()), pair.distance())
        found[name] = sorted((x * layout.dbu, y * layout.dbu, gap * layout.dbu)
                             for (x, y), gap in places.items())
    return top.name, found


def report(path, top, found, out):
    lines = []
    failed = 0
    for name, places in found.items():
        minimum = LAYERS[name][2]
        if places:
            failed += 1
            worst = min(gap for _, _, gap in places)
            print(f"FAIL  {name:<10} {len(places)} gaps under {minimum * 1000:.0f} nm in {top} "
                  f"(narrowest {worst * 1000:.1f} nm), limit 0")
            for x, y, gap in places[:PLACES_SHOWN]:
                print(f"      {name:<10} ({x:.3f}, {y:.3f}) um  {gap * 1000:.1f} nm")
        else:
            print(f"PASS  {name:<10} 0 gaps under {minimum * 1000:.0f} nm in {top}, whole layout")
        lines += [f"{name} {x:.4f} {y:.4f} {gap * 1000:.2f}\n" for x, y, gap in places]
    if out:
        with open(out, "w") as stream:
            stream.write(f"# metal_spacing.py on {path}: layer, x and y (um), gap (nm)\n")
            stream.writelines(lines)
    print(f"metal_spacing {top}: {failed} failed, {len(found) - failed} passed")
    return failed


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Drawn gaps (nm) on each layer, which the check must find exactly. Each
# pattern sits in its own cell, placed once, so that the hierarchy is read:
#   side      two long parallel wires (the kind the deck keeps)
#   end_side  a wire's 18 nm end facing a long side (the kind it drops)
#   end_end   two 18 nm ends facing each other (dropped too)
#   corner    two wires diagonal to each other, corner to corner
# Each pattern is drawn once at the minimum, which must pass, and once below.
PATTERNS = ("side", "end_side", "end_end", "corner")


def draw_pattern(cell, layer, kind, gap):
    """Two shapes of one pattern with the given gap, in nm at 1 dbu = 1 nm."""
    if kind == "side":
        shapes = [db.Box(0, 0, 400, 18), db.Box(0, 18 + gap, 400, 36 + gap)]
    elif kind == "end_side":
        shapes = [db.Box(0, 0, 200, 18), db.Box(200 + gap, -100, 218 + gap, 100)]
    elif kind == "end_end":
        shapes = [db.Box(0, 0, 200, 18), db.Box(200 + gap, 0, 400 + gap, 18)]
    else:
        # on the 1 nm grid: 13 nm each way is 18.4 nm, 12 is 17.0 and 8 is 11.3
        step = round(gap / 2 ** 0.5)
        shapes = [db.Box(0, 0, 200, 18), db.Box(200 + step, 18 + step, 400 + step, 36 + step)]
    for shape in shapes:
        cell.shapes(layer).insert(shape)


def selftest(folder):
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spacing_selftest")
    expected = {}
    row = 0
    for name, (number, datatype, minimum) in LAYERS.items():
        layer = layout.layer(number, datatype)
        nm = round(minimum * 1000)
        expected[name] = 0
        for kind in PATTERNS:
            for gap in (nm, nm - 1, nm - 6):
                cell = layout.create_cell(f"{name}_{kind}_{gap}")
                draw_pattern(cell, layer, kind, gap)
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(row * 1000, 0))))
                row += 1
                expected[name] += gap < nm
    damaged = os.path.join(folder, "damaged.gds")
    layout.write(damaged)
    top_name, found = measure(damaged, 1)
    failed = report(damaged, top_name, found, os.path.join(folder, "damaged_gaps.txt"))
    status = 0
    for name, places in found.items():
        if len(places) != expected[name]:
            print(f"metal_spacing selftest: {name} found {len(places)} gaps, drawn {expected[name]}")
            status = 1
    if failed != len(LAYERS):
        print(f"metal_spacing selftest: {failed} layers failed, {len(LAYERS)} were damaged")
        status = 1
    if status == 0:
        print("metal_spacing failed the damaged layout on every drawn gap, as it must")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--report", help="file for every gap found")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", metavar="DIR")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(selftest(args.selftest))
    if not args.gds:
        fail_run("no --gds given")
    top, found = measure(args.gds, args.threads)
    sys.exit(1 if report(args.gds, top, found, args.report) else 0)


if __name__ == "__main__":
    main()
