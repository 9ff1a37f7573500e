#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

TOPMETAL2 = (134, 0)
MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 100.0


def say(cell_name, text):
    print(f"tm2: {cell_name}: {text}", flush=True)


def point_text(x, y):
    return f"({x:.3f}, {y:.3f})"


def run_on(edge, other):
    """Length of edge projected onto the line of other, clipped to other's extent"""
    length = other.length()
    if length == 0:
        return 0.0
    ux, uy = other.dx() / length, other.dy() / length
    a = (edge.p1.x - other.p1.x) * ux + (edge.p1.y - other.p1.y) * uy
    b = (edge.p2.x - other.p1.x) * ux + (edge.p2.y - other.p1.y) * uy
    low, high = max(min(a, b), 0.0), min(max(a, b), length)
    return max(high - low, 0.0)


def wide_run(edge, other, wide_edges):
    """Run of the wide part of edge alongside other"""
    return sum(run_on(part, other) for part in (db.Edges([edge]) & wide_edges).each())


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing on a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--allow-empty", metavar="REASON",
                        help="pass a layout without TopMetal2, for the reason given")
    parser.add_argument("--markers", help="write the violations to this KLayout marker database")
    args = parser.parse_args()

    # Read the layout
    if not os.path.isfile(args.gds):
        print(f"tm2: no GDS at {args.gds}")
        return 1
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"tm2: cannot read {args.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    name = args.top or (tops[0] if len(tops) == 1 else None)
    if name is None or not layout.has_cell(name):
        print(f"tm2: top cell {args.top or '(none given)'} not found in {args.gds}, top cells: {' '.join(tops)}")
        return 1
    top = layout.cell(name)
    dbu = layout.dbu
    print(f"tm2: reading {args.gds}, top cell {name}, database unit {dbu} um", flush=True)

    # Merge the layer, through every level of the hierarchy
    layer = layout.find_layer(*TOPMETAL2)
    shapes = db.Region(top.begin_shapes_rec(layer)) if layer is not None else db.Region()
    if shapes.is_empty():
        if args.allow_empty:
            say(name, f"no TopMetal2 shapes on {TOPMETAL2[0]}/{TOPMETAL2[1]}, which is expected since {args.allow_empty}")
            say(name, "violations: 0, no TopMetal2 to check")
            return 0
        say(name, f"no TopMetal2 shapes on {TOPMETAL2[0]}/{TOPMETAL2[1]}, so the check cannot run")
        return 1
    metal = shapes.merged()
    say(name, f"{shapes.count()} TopMetal2 shapes, {metal.count()} polygons after merging")

    # Find the wide parts
    # A line counts as wider than 5.0 um where it survives shrinking the merged layer by 2.5 um and growing it back
    # (an opening). On a Manhattan layout this keeps exactly the parts of 5.0 um plus one database unit and more,
    # and a 5.0 um strap, a crossing or a tee of 5.0 um straps drops out. Only the outline edges of those parts
    # count towards the run, so a narrow line that ends in a wide pad runs wide only along the pad.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = metal.edges() & wide
    say(name, f"parts wider than {WIDE_UM} um: {wide.count()}")

    # Measure the widest line over a long run
    run = round(RUN_UM / dbu)
    search = round(SEARCH_UM / dbu)
    widths = metal.width_check(search, False, db.Metrics.Projection, None, run + 1, None)
    if widths.is_empty():
        say(name, f"no line narrower than {SEARCH_UM} um runs for more than {RUN_UM} um")
    else:
        widest = max(pair.distance() for pair in widths.each()) * dbu
        say(name, f"widest line over a run of more than {RUN_UM} um: {widest:.3f} um")

    # Space between facing edges with more than 50 um of run
    # The run is the projection of one edge onto the other, taken edge by edge: a jog in a line starts a new edge.
    # min_projection counts from its value up, so one database unit is added to make the run strictly longer.
    pairs = metal.space_check(search, False, db.Metrics.Projection, None, run + 1, None)
    if not pairs.is_empty():
        closest = min(pair.distance() for pair in pairs.each()) * dbu
        say(name, f"closest lines over a run of more than {RUN_UM} um: {closest:.3f} um")

    # Keep the pairs in which a wide part runs alongside the other line for more than 50 um
    wide_pairs = []
    for pair in pairs.each():
        length = max(wide_run(pair.first, pair.second, wide_edges), wide_run(pair.second, pair.first, wide_edges))
        if length > run:
            wide_pairs.append((pair.distance(), length, pair))
    wide_pairs.sort(key=lambda item: item[0])
    violations = [item for item in wide_pairs if item[0] < round(MIN_SPACE_UM / dbu)]

    # Report
    for number, (space, length, pair) in enumerate(violations, 1):
        box = pair.bbox()
        if number <= 20:
            say(name, f"violation {number}: space {space * dbu:.3f} um over a run of {length * dbu:.3f} um, "
                      f"gap {point_text(box.left * dbu, box.bottom * dbu)} to {point_text(box.right * dbu, box.top * dbu)}")
    say(name, f"violations: {len(violations)}, space under {MIN_SPACE_UM} um beside a line wider than {WIDE_UM} um "
              f"over a run of more than {RUN_UM} um")
    if wide_pairs:
        space, length, pair = wide_pairs[0]
        say(name, f"worst wide-line spacing: {space * dbu:.3f} um over a run of {length * dbu:.3f} um")
    elif wide.is_empty():
        say(name, f"worst wide-line spacing: none, no line is wider than {WIDE_UM} um")
    else:
        say(name, f"worst wide-line spacing: none, no line within {SEARCH_UM} um of a wide line "
                  f"over a run of more than {RUN_UM} um")

    # Write the markers
    if args.markers:
        markers = rdb.ReportDatabase("TM2 wide-line spacing")
        markers.top_cell_name = name
        category = markers.create_category("TM2 wide-line spacing")
        category.description = (f"TopMetal2 space under {MIN_SPACE_UM} um where a line is wider than {WIDE_UM} um "
                                f"over a run of more than {RUN_UM} um")
        marker_cell = markers.create_cell(name)
        for space, length, pair in violations:
            item = markers.create_item(marker_cell.rdb_id(), category.rdb_id())
            item.add_value(pair.to_dtype(dbu))
            item.add_value(f"space {space * dbu:.3f} um, run {length * dbu:.3f} um")
        markers.save(args.markers)
        say(name, f"markers in {args.markers}")

    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
