#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck over a whole die, tile by tile.

Sign-off's deck checks a sample of a large die's windows (signoff/pending,
drc.whole_layout). This script stands in for the rest: it cuts the die into
square tiles, each with a halo around it, writes each tile as a clipped GDS,
runs the deck on it unchanged, and keeps the markers that touch the tile
itself, so that every point of the die is checked once and the cut edges in
the halo are ignored. Markers that two tiles share are counted once.

It reads a GDS, not a database, and it judges nothing beyond the deck's own
rules. A macro that has no layout in the GDS (a black box) is drawn as the
pin shapes of its LEF, given with --lef, so that the wires and vias that
land on its pins meet metal there. A rule broken in the die is reported with its count; --stock names a
result file of the same script on a block that the stock flow built, and a
rule counts as the project's own only if that block does not break it, nor
does any other list given with --stock (the rules in the markers of a
sign-off DRC run that passed on a sample of the same die's windows).

Usage (with $PYTHON_EXE, which has the klayout module):
    drc_whole.py --gds TOP.gds --out DIR [--tile 20] [--halo 2] [--jobs 8]
                 [--stock DIR/result.json] [--inject] [--record-only]

--inject adds an M2 rectangle 10 nm wide in the middle of the first tile of
the layout as read, so that the script can be seen to fail on a bad input.

Exit status: 0 when every tile ran and no rule beyond the stock block's was
broken, 1 when a rule was broken, 2 when a tile could not be run or read.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from multiprocessing import Process

import klayout.db as kdb
import klayout.rdb as kdb_rdb

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--halo", type=float, default=2.0, help="halo around each tile in um")
    parser.add_argument("--jobs", type=int, default=8, help="tiles run side by side, one core each")
    parser.add_argument("--first-core", type=int, default=0, help="first core to pin the jobs to")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a macro that has no layout in the GDS: its pins are drawn in metal")
    parser.add_argument("--stock", action="append", default=[],
                        help="rules already judged: result.json of this script on a stock block, or the marker list "
                             "(violations.txt, rule first) of a passing sign-off DRC run on a window sample")
    parser.add_argument("--record-only", action="store_true",
                        help="count the rules of a stock block; fail only on tiles that did not run")
    parser.add_argument("--inject", action="store_true", help="add an M2 width fault in the first tile")
    parser.add_argument("--resume", action="store_true", help="keep the tiles that an earlier run of the same GDS finished")
    parser.add_argument("--limit", type=int, default=0, help="run only the first N tiles (a trial)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for one tile")
    return parser.parse_args()


# The kit's metal layers in its GDS, as the deck reads them
METAL = {f"M{n}": (number, 0) for n, number in
         zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}


def lef_pins(paths):
    """Each macro's pin rectangles from its LEF, as (layer, x0, y0, x1, y1) in um; obstructions are left out."""
    pins = {}
    for path in paths:
        macro = layer = None
        in_pin = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, [])
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "OBS":
                    in_pin = False
                elif words[0] == "END" and len(words) > 1 and macro and words[1] == macro:
                    macro = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and in_pin and macro:
                    if layer not in METAL:
                        sys.exit(f"drc_whole: {path}: pin on layer {layer}, which has no GDS layer here")
                    pins[macro].append((layer, *map(float, words[1:5])))
    return pins


def load(path, lefs=()):
    """Read the GDS, and draw the LEF pins of each macro that has no layout in it, as sign-off takes them."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_whole: {path} has {len(tops)} top cells, expected 1")
    drawn = []
    for macro, rects in lef_pins(lefs).items():
        cell = layout.cell(macro)
        if cell is None or not cell.is_empty():
            continue
        for layer, x0, y0, x1, y1 in rects:
            cell.shapes(layout.layer(*METAL[layer])).insert(kdb.DBox(x0, y0, x1, y1))
        drawn.append(f"{macro} ({len(rects)} pin shapes)")
    return layout, tops[0], drawn


def tiles_of(box, edge):
    tiles = []
    columns = max(1, int(-(-box.width() // edge)))
    rows = max(1, int(-(-box.height() // edge)))
    for row in range(rows):
        for column in range(columns):
            left = box.left + column * edge
            bottom = box.bottom + row * edge
            inner = kdb.DBox(left, bottom, min(left + edge, box.right), min(bottom + edge, box.top))
            tiles.append((f"r{row:03d}c{column:03d}", inner))
    return tiles


def inject_fault(layout, top, inner):
    # An M2 rectangle 10 nm wide: the deck's M2.W.1 allows no less than 18 nm.
    m2 = layout.layer(20, 0)
    x = inner.center().x
    y = inner.center().y
    top.shapes(m2).insert(kdb.DBox(x, y, x + 0.5, y + 0.010))


def rule_name(name, description):
    """The rule's name as the deck's description starts it.

    The deck leaves one name blank (M1.S.2) and writes another twice, followed by its description
    (LIG.LISD.S.7).
    """
    text = name.strip() or description.strip()
    rule = text.split(" : ")[0].strip()
    half = len(rule) // 2
    if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
        rule = rule[:half]
    return rule


def stock_rules(paths):
    """Rules named in earlier results: this script's result.json, or a list of markers with the rule first."""
    rules = set()
    for path in paths:
        with open(path) as handle:
            if path.endswith(".json"):
                rules.update(json.load(handle)["counts"])
            else:
                rules.update(line.split()[0] for line in handle if line.strip())
    return rules


def marker_boxes(report):
    """Yield (rule, DBox in the top cell's coordinates) for every placement of every marker in a report.

    In deep mode the deck reports a marker once in the cell where it lies, with that cell's placements listed
    as references; each placement is one marker on the die. A rule whose name the deck leaves blank is named
    by the first word of its description.
    """
    database = kdb_rdb.ReportDatabase("")
    database.load(report)
    placements = {}

    def placed(cell_id):
        if cell_id not in placements:
            cell = database.cell_by_id(cell_id)
            references = list(cell.each_reference())
            if not references:
                placements[cell_id] = [kdb.DCplxTrans()]
            else:
                placements[cell_id] = [above * reference.trans
                                       for reference in references
                                       for above in placed(reference.parent_cell_id)]
        return placements[cell_id]

    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = rule_name(category.name(), category.description)
        points = []
        for value in item.each_value():
            points += [(float(a), float(b)) for a, b in NUMBER_PAIR.findall(str(value))]
        if not points:
            yield rule, None
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        local = kdb.DBox(min(xs), min(ys), max(xs), max(ys))
        for trans in placed(item.cell_id()):
            yield rule, local.transformed(trans)


def run_tiles(args, tiles, worker, workers):
    layout, top, _ = load(args.gds, args.lef)
    if args.inject:
        inject_fault(layout, top, tiles[0][1])
    core = args.first_core + worker
    for index in range(worker, len(tiles), workers):
        name, inner = tiles[index]
        result_path = os.path.join(args.out, "tiles", name + ".json")
        if os.path.exists(result_path):
            continue
        outer = inner.enlarged(args.halo, args.halo)
        started = time.time()
        clip = layout.clip(top.cell_index(), outer)
        gds = os.path.join(args.out, "work", name + ".gds")
        report = os.path.join(args.out, "work", name + ".lyrdb")
        log = os.path.join(args.out, "work", name + ".log")
        # Flatten the tile, so that the deck reports each marker where it lies on the die: in a hierarchical
        # report a marker inside a cell names only one of the cell's placements.
        layout.flatten(clip, -1, True)
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(clip)
        layout.write(gds, options)
        layout.delete_cell(clip)
        command = ["taskset", "-c", str(core), "klayout", "-b", "-r", args.deck,
                   "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
        status = "ran"
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
            status = "timed out"
        markers = {}
        unplaced = 0
        if code == 0 and os.path.exists(report):
            for rule, box in marker_boxes(report):
                if box is None:
                    unplaced += 1
                    markers.setdefault(rule, []).append(None)
                elif box.overlaps(inner) or inner.contains(box.center()):
                    markers.setdefault(rule, []).append([box.left, box.bottom, box.right, box.top])
        elif status == "ran":
            status = f"deck exit {code}" if code else "no report"
        result = {"tile": name, "inner": [inner.left, inner.bottom, inner.right, inner.top],
                  "halo": args.halo, "status": status, "seconds": round(time.time() - started, 1),
                  "markers": markers, "unplaced": unplaced}
        with open(result_path + ".tmp", "w") as handle:
            json.dump(result, handle)
        os.replace(result_path + ".tmp", result_path)
        if status == "ran":
            os.remove(gds)
        print(f"drc_whole: {name} {status} in {result['seconds']} s, "
              f"{sum(len(v) for v in markers.values())} markers", flush=True)


def main():
    args = parse_args()
    # The deck opens its report relative to the GDS's folder, so give it whole paths.
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    if not args.resume:
        shutil.rmtree(os.path.join(args.out, "tiles"), ignore_errors=True)
        shutil.rmtree(os.path.join(args.out, "work"), ignore_errors=True)
    os.makedirs(os.path.join(args.out, "tiles"), exist_ok=True)
    os.makedirs(os.path.join(args.out, "work"), exist_ok=True)
    layout, top, drawn = load(args.gds, args.lef)
    for text in drawn:
        print(f"drc_whole: black box drawn as its LEF pins: {text}", flush=True)
    die = top.dbbox()
    top_name = top.name
    tiles = tiles_of(die, args.tile)
    if args.limit:
        tiles = tiles[:args.limit]
    del layout
    print(f"drc_whole: {args.gds} cell {top_name}, die {die.width():.1f} x {die.height():.1f} um, "
          f"{len(tiles)} tiles of {args.tile} um with a {args.halo} um halo, {args.jobs} jobs", flush=True)
    started = time.time()
    workers = [Process(target=run_tiles, args=(args, tiles, w, args.jobs)) for w in range(args.jobs)]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()

    # Gather: a marker that two tiles share is counted once.
    failed = []
    seen = {}
    unplaced = {}
    for name, inner in tiles:
        path = os.path.join(args.out, "tiles", name + ".json")
        if not os.path.exists(path):
            failed.append((name, "no result"))
            continue
        with open(path) as handle:
            result = json.load(handle)
        if result["status"] != "ran":
            failed.append((name, result["status"]))
        for rule, boxes in result["markers"].items():
            for box in boxes:
                if box is None:
                    unplaced[rule] = unplaced.get(rule, 0) + 1
                    continue
                seen.setdefault(rule, set()).add(tuple(round(v, 4) for v in box))
    counts = {rule: len(boxes) for rule, boxes in seen.items()}
    for rule, count in unplaced.items():
        counts[rule] = counts.get(rule, 0) + count
    stock = stock_rules(args.stock)
    own = {rule: count for rule, count in counts.items() if rule not in stock}
    summary = {"gds": args.gds, "deck": args.deck, "tile_um": args.tile, "halo_um": args.halo,
               "tiles": len(tiles), "failed_tiles": failed, "counts": counts,
               "stock_rules": sorted(stock), "own": own, "inject": args.inject,
               "seconds": round(time.time() - started)}
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    for rule in sorted(counts):
        kind = "stock" if rule in stock else "OWN"
        print(f"drc_whole: rule {rule} {counts[rule]} markers ({kind})")
    for name, status in failed:
        print(f"drc_whole: tile {name} FAILED: {status}")
    print(f"drc_whole: {len(tiles)} tiles, {len(failed)} failed, {sum(counts.values())} markers, "
          f"{sum(own.values())} in {len(own)} rules beyond the stock block's, {summary['seconds']} s")
    if failed:
        print("drc_whole: FAIL (tiles not run)")
        return 2
    if args.record_only:
        print("drc_whole: recorded")
        return 0
    if own:
        print("drc_whole: FAIL")
        return 1
    print("drc_whole: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
