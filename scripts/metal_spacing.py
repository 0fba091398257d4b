#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# M1.S.1 of the ASAP7 PDK Design Rule Manual, section 3.12 (M1-M3 Design Rules), which holds for
# M2 and M3 as well. The tip and corner rules there are wider (20 to 31 nm), so any gap below it
# is an error whatever the length of its edges.
MINIMUM_SPACE_NM = 18.0
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30}
DATATYPES = (0, 251)  # drawing and pin
SHOWN_MARKERS = 5

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell; without it every top cell is checked on its own (a cell library)")
parser.add_argument("--design", help="name in the keys; the top cell or the file name by default")
parser.add_argument("--report", required=True, help="marker database (.lyrdb)")
parser.add_argument("--layers", default="M1,M2,M3")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

design = arguments.design or arguments.top or Path(arguments.gds).name.split(".")[0]
layer_names = arguments.layers.split(",")


def key(layer_name):
    return f"metal_spacing_{layer_name}_{design}"


def unreadable(detail):
    for layer_name in layer_names:
        print(f"OWN {key(layer_name)} FAIL n/a 0 {detail}")
    sys.exit(1)


def gap(pair):
    # EdgePair.distance gives 0 for edges clipped to a point, as at a corner just inside the
    # limit, so the gap is taken from the ends of the edges.
    ends = ((pair.first.p1, pair.second), (pair.first.p2, pair.second), (pair.second.p1, pair.first), (pair.second.p2, pair.first))
    return min(point.distance(edge.p1) if edge.is_degenerate() else edge.euclidian_distance(point) for point, edge in ends)


def places_of(pairs):
    # Two corners that face each other give two edge pairs through the same points, and a gap
    # between a child's shape and its parent's can be found in both cells. Edge pairs with a
    # common end are one place.
    parent = list(range(len(pairs)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first_at = {}
    for index, pair in enumerate(pairs):
        for point in (pair.first.p1, pair.first.p2, pair.second.p1, pair.second.p2):
            other = first_at.setdefault((point.x, point.y), index)
            parent[root(index)] = root(other)
    places = {}
    for index, pair in enumerate(pairs):
        places.setdefault(root(index), []).append(pair)
    return list(places.values())


def check():
    unknown = [name for name in layer_names if name not in METAL_LAYERS]
    if unknown:
        unreadable(f"no such layer: {' '.join(unknown)}")
    if not Path(arguments.gds).is_file():
        unreadable(f"no GDS: {arguments.gds}")

    # READING
    # Only the metals in question are read, which keeps the top's GDS small in memory.
    layer_map = db.LayerMap()
    wanted = [db.LayerInfo(METAL_LAYERS[name], datatype) for name in layer_names for datatype in DATATYPES]
    for logical, info in enumerate(wanted):
        layer_map.map(info, logical, info)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    started = time.time()
    layout.read(arguments.gds, options)
    print(f"read {arguments.gds} in {time.time() - started:.1f} s, database unit {layout.dbu} um")

    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            unreadable(f"no cell {arguments.top} in {arguments.gds}")
        cells = [top]
    else:
        cells = list(layout.top_cells())
        if not cells:
            unreadable(f"no cells in {arguments.gds}")

    # SPACING PER LAYER
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    limit = round(MINIMUM_SPACE_NM / 1000 / layout.dbu)
    to_um = db.CplxTrans(layout.dbu)
    report = rdb.ReportDatabase("metal spacing")
    report.original_file = arguments.gds
    report.top_cell_name = cells[0].name if len(cells) == 1 else ""
    report.description = f"M1 to M3 gaps below {MINIMUM_SPACE_NM:g} nm, Euclidean, gaps and notches"
    report_cells = {}
    outcomes = []

    for name in layer_names:
        started = time.time()
        indexes = [layout.find_layer(METAL_LAYERS[name], datatype) for datatype in DATATYPES]
        indexes = [index for index in indexes if index is not None]
        category = report.create_category(name)
        category.description = f"{name} gaps below {MINIMUM_SPACE_NM:g} nm"
        polygons = 0
        markers = []
        for cell in cells:
            if not indexes:
                continue
            metal = db.Region(db.RecursiveShapeIterator(layout, cell, indexes), store).merged()
            polygons += metal.count()
            found = metal.space_check(limit, False, db.Metrics.Euclidian)
            found.flatten()
            for pairs in places_of(list(found.each())):
                box = db.Box()
                for pair in pairs:
                    box += pair.bbox()
                markers.append((cell.name, box.center(), min(gap(pair) for pair in pairs), pairs))
        print(f"{name}: {polygons} merged polygons, {len(markers)} markers in {time.time() - started:.1f} s")

        if polygons == 0:
            outcomes.append(f"{key(name)} FAIL n/a 0 no shapes on {name} in {', '.join(cell.name for cell in cells[:3])}")
            continue
        if not markers:
            outcomes.append(f"{key(name)} PASS 0 0 no gap below {MINIMUM_SPACE_NM:g} nm in {polygons} merged polygons")
            continue

        # MARKERS
        markers.sort(key=lambda marker: (marker[0], marker[1].x, marker[1].y))
        for cell_name, center, smallest, pairs in markers:
            if cell_name not in report_cells:
                report_cells[cell_name] = report.create_cell(cell_name)
            item = report.create_item(report_cells[cell_name].rdb_id(), category.rdb_id())
            for pair in pairs:
                item.add_value(pair.transformed(to_um))
            item.add_value(f"gap {smallest * layout.dbu * 1000:.2f} nm")

        places = []
        for cell_name, center, _, _ in markers[:SHOWN_MARKERS]:
            place = f"({center.x * layout.dbu:.3f}, {center.y * layout.dbu:.3f})"
            places.append(place if len(cells) == 1 else f"{cell_name} {place}")
        smallest = min(marker[2] for marker in markers) * layout.dbu * 1000
        more = " and more" if len(markers) > SHOWN_MARKERS else ""
        outcomes.append(f"{key(name)} FAIL {len(markers)} 0 smallest gap {smallest:.1f} nm, "
                        f"below {MINIMUM_SPACE_NM:g} nm at {' '.join(places)} um{more}")

    # The report is saved first, so that a write error is not printed beside a pass.
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    report.save(arguments.report)
    print(f"markers in {arguments.report}")
    for outcome in outcomes:
        print(f"OWN {outcome}")
    return 0 if all(" PASS " in outcome for outcome in outcomes) else 1


try:
    sys.exit(check())
except Exception as error:
    unreadable(f"{type(error).__name__}: {str(error).splitlines()[0]}")
