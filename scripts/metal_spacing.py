#!/usr/bin/env python3
"""Find metal gaps under the kit's minimum spacing anywhere in a GDS."""

import argparse
import pathlib
import sys
import time

import klayout.db as db

# Layer numbers of the platform's layer map. Every pair of edges, short ones
# included, must stand at least this far apart (M1.S.1, M2.S.1 and M3.S.1 of
# the ASAP7 design rule manual). The flow's KLayout deck drops a gap that
# touches an edge of 36 nm or less from its S.1 rule, and the S.2 to S.5 rules
# drop most of the rest, so a wire end 15 nm from a strap passes that deck.
RULES = [
    ("M1.S.1", 19, 18),
    ("M2.S.1", 20, 18),
    ("M3.S.1", 30, 18),
]
PLACES = 50                         # places listed a rule


def nearest_on(edge, point):
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
    return (edge.p1.x + t * dx, edge.p1.y + t * dy)


def gap_middle(first, second):
    candidates = []
    for edge, other in ((first, second), (second, first)):
        for point in (other.p1, other.p2):
            x, y = nearest_on(edge, point)
            candidates.append(((x - point.x) ** 2 + (y - point.y) ** 2, (x + point.x) / 2, (y + point.y) / 2))
    _, x, y = min(candidates)
    return (round(x), round(y))


def measure(layout, top, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    results = []
    for rule, number, space_nm in RULES:
        index = layout.find_layer(number, 0)
        if index is None:
            raise RuntimeError(f"{rule}: layer {number}/0 is not in the layout")
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            raise RuntimeError(f"{rule}: layer {number}/0 has no shapes under {top.name}")
        distance = int(round(space_nm / 1000.0 / layout.dbu))
        pairs = region.space_check(distance, False, db.Metrics.Euclidian)
        # A corner-to-corner gap comes as two pairs of edges with one pair of
        # nearest points, and is counted once.
        places = {}
        for pair in pairs.each():
            x, y = gap_middle(pair.first, pair.second)
            gap_nm = pair.distance() * layout.dbu * 1000.0
            places[(x, y)] = (x * layout.dbu, y * layout.dbu, gap_nm)
        places = sorted(places.values())
        results.append((rule, space_nm, places))
    return results


def self_test():
    """A wire end 15 nm from a strap, a diagonal 12 nm corner and a clean pair."""
    layout = db.Layout()
    layout.dbu = 0.00025                                          # as the flow's GDS
    top = layout.create_cell("test")
    shapes = [
        (0, 0, 2000, 72),                                         # strap
        (500, 87, 518, 400),                                      # wire end 15 nm above it
        (3000, 0, 3018, 300),
        (3026, 309, 3044, 600),                                   # corner to corner 12 nm
        (5000, 0, 5018, 300),
        (5036, 0, 5054, 300),                                     # 18 nm, legal
    ]
    for _, number, _ in RULES:
        layer = layout.layer(number, 0)
        for box in shapes:
            top.shapes(layer).insert(db.Box(*[4 * value for value in box]))
    found = {rule: places for rule, _, places in measure(layout, top, 1)}
    failures = []
    for rule, _, _ in RULES:
        gaps = sorted(round(gap) for _, _, gap in found[rule])
        if gaps != [12, 15]:
            failures.append(f"{rule}: found gaps {gaps}, expected [12, 15]")
    for line in failures:
        print(f"self-test: {line}")
    print(f"METAL SPACING SELF-TEST {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="*", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.gds:
        print("metal spacing: no GDS given")
        return 2

    lines = []
    markers = 0
    for path in arguments.gds:
        if not path.is_file():
            print(f"metal spacing: {path} is missing")
            return 2
        start = time.time()
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"metal spacing: {path} has {len(tops)} top cells")
            return 2
        top = tops[0]
        try:
            results = measure(layout, top, arguments.threads)
        except RuntimeError as error:
            print(f"metal spacing: {path}: {error}")
            return 2
        box = top.dbbox()
        lines.append(f"{path} (cell {top.name}, {box.width():.1f} x {box.height():.1f} um, "
                     f"read whole in {time.time() - start:.0f} s)")
        for rule, space_nm, places in results:
            markers += len(places)
            lines.append(f"  {rule}  under {space_nm} nm: {len(places)}")
            for x, y, gap in places[:PLACES]:
                lines.append(f"    ({x:.3f}, {y:.3f}) um  {gap:.1f} nm")
            if len(places) > PLACES:
                lines.append(f"    and {len(places) - PLACES} more")

    verdict = "METAL SPACING PASS" if markers == 0 else f"METAL SPACING FAIL ({markers} gaps)"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    print(text, end="")
    return 0 if markers == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
