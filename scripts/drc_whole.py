#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck over a whole die, tile by tile.

Sign-off's deck checks a sample of a large die's windows (signoff/pending,
drc.whole_layout). This script stands in for the rest: it cuts the die into
square tiles, each with a halo around it, writes each tile as a clipped GDS,
runs the deck on it unchanged, and keeps the markers that touch the tile
itself, so that every point of the die is checked once and the cut edges in
the halo are ignored. Markers that two tiles share are counted once.

A macro that has no layout in the GDS (a black box) is drawn as the pin
shapes of its LEF, given with --lef. The same pins are drawn alone, once for
each macro and orientation placed in the die, and run through the deck. A
marker inside a black box's outline, in a rule that the pins alone break,
passes only if the pins alone give the same marker (same rule, same box
within 1 nm once moved to the placement); any other such marker is the
design's own, whatever the rule lists say. Every other marker is judged by
its rule: it counts as the design's own unless a list given with --stock
holds the rule (this script's result.json on a block that the stock flow
built, or the markers of a sign-off DRC run that passed on a sample of the
same die's windows).

Exit status: 0 when every tile ran and nothing of the design's own was
found, 1 when something was, 2 when a tile or a black box could not be run
or read.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from multiprocessing import Process

import klayout.db as kdb
import klayout.rdb as kdb_rdb

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)")
# Largest difference, in um, between a marker and one of the pins alone
TOLERANCE = 0.001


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
                        help="count the rules; fail only on tiles or black boxes that did not run")
    parser.add_argument("--inject", nargs="?", const="m2", choices=("m2", "macro"),
                        help="m2: an M2 width fault in the first tile; macro: an M4 wire 30 nm from a pin "
                             "inside the first black box")
    parser.add_argument("--resume", action="store_true", help="keep the tiles that an earlier run of the same GDS finished")
    parser.add_argument("--limit", type=int, default=0, help="run only the first N tiles (a trial)")
    parser.add_argument("--over", action="append", default=[],
                        help="run only the tiles whose tile and halo touch a placement of this black box macro")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for one tile")
    return parser.parse_args()


# The kit's metal layers in its GDS, as the deck reads them
METAL = {f"M{n}": (number, 0) for n, number in
         zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}

# KLayout's fixpoint transformations by their DEF names
ORIENTATION = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FE", 6: "FN", 7: "FW"}


def lef_macros(paths):
    """Each macro's size and pin rectangles from its LEF, as (layer, x0, y0, x1, y1) in um; obstructions are left out."""
    macros = {}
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
                    macros.setdefault(macro, {"size": None, "pins": []})
                elif words[0] == "SIZE" and macro:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN" and macro and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    sys.exit(f"drc_whole: {path}: macro {macro} has an ORIGIN other than 0 0, which is not handled")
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
                    macros[macro]["pins"].append((layer, *map(float, words[1:5])))
    for macro, data in macros.items():
        if data["size"] is None:
            sys.exit(f"drc_whole: LEF macro {macro} has no SIZE")
    return macros


def load(path, lefs=()):
    """Read the GDS, and draw the LEF pins of each macro that has no layout in it, as sign-off takes them.

    Returns the layout, its top cell, the black boxes' LEF data and their placements in the top cell, each as
    (macro, orientation, DCplxTrans, outline DBox).
    """
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_whole: {path} has {len(tops)} top cells, expected 1")
    top = tops[0]
    black_boxes = {}
    for macro, data in lef_macros(lefs).items():
        cell = layout.cell(macro)
        if cell is None or not cell.is_empty():
            continue
        for layer, x0, y0, x1, y1 in data["pins"]:
            cell.shapes(layout.layer(*METAL[layer])).insert(kdb.DBox(x0, y0, x1, y1))
        black_boxes[cell.cell_index()] = (macro, data)

    placements = []
    if black_boxes:
        walk = top.begin_instances_rec()
        walk.targets = list(black_boxes)
        while not walk.at_end():
            macro, data = black_boxes[walk.inst_cell().cell_index()]
            trans = walk.dtrans() * walk.inst_dtrans()
            if not trans.is_ortho() or abs(trans.mag - 1.0) > 1e-9:
                sys.exit(f"drc_whole: {macro} placed with {trans}, which is not a plain orientation")
            outline = kdb.DBox(0, 0, *data["size"]).transformed(trans)
            placements.append((macro, ORIENTATION[trans.rot()], trans, outline))
            walk.next()
    placements.sort(key=lambda p: (p[0], p[3].bottom, p[3].left))
    macros = {macro: data for macro, data in black_boxes.values()}
    return layout, top, macros, placements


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


def macro_fault(macros, placement):
    """An M4 wire of the top's own, 30 nm east of the smallest M4 pin of a black box that has room beside it.

    The deck's M4.S.2 asks for 40 nm between M4 shapes side by side, so the wire gives a spacing marker inside
    the outline that the pins alone do not. Returns the wire and the pin's box in the die.
    """
    macro, _, trans, outline = placement
    pins = [kdb.DBox(*rect[1:]) for rect in macros[macro]["pins"] if rect[0] == "M4"]
    for pin in sorted(pins, key=lambda box: box.area()):
        wire = kdb.DBox(pin.right + 0.030, pin.bottom, pin.right + 0.230, pin.top)
        room = wire.enlarged(0.040, 0.048)
        if any(other != pin and other.overlaps(room) for other in pins) or not wire.transformed(trans).inside(outline):
            continue
        return wire.transformed(trans), pin.transformed(trans)
    sys.exit(f"drc_whole: no M4 pin of {macro} has room for the injected wire")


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


def run_deck(args, gds, core):
    """Run the deck on one GDS pinned to one core; return its status and its report's path."""
    stem = os.path.splitext(gds)[0]
    report = stem + ".lyrdb"
    command = ["taskset", "-c", str(core), "klayout", "-b", "-r", args.deck,
               "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    try:
        with open(stem + ".log", "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return "timed out", report
    if code != 0:
        return f"deck exit {code}", report
    if not os.path.exists(report):
        return "no report", report
    return "ran", report


def write_cell(layout, cell, gds):
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(cell.cell_index() if isinstance(cell, kdb.Cell) else cell)
    layout.write(gds, options)


def run_tiles(args, tiles, worker, workers):
    core = args.first_core + worker
    os.sched_setaffinity(0, {core})
    layout, top, macros, placements = load(args.gds, args.lef)
    if args.inject == "m2":
        inject_fault(layout, top, tiles[0][1])
    elif args.inject == "macro":
        wire, _ = macro_fault(macros, placements[0])
        top.shapes(layout.layer(*METAL["M4"])).insert(wire)
    for index in range(worker, len(tiles), workers):
        name, inner = tiles[index]
        result_path = os.path.join(args.out, "tiles", name + ".json")
        if os.path.exists(result_path):
            continue
        outer = inner.enlarged(args.halo, args.halo)
        started = time.time()
        clip = layout.clip(top.cell_index(), outer)
        gds = os.path.join(args.out, "work", name + ".gds")
        # Flatten the tile, so that the deck reports each marker where it lies on the die: in a hierarchical
        # report a marker inside a cell names only one of the cell's placements.
        layout.flatten(clip, -1, True)
        write_cell(layout, clip, gds)
        layout.delete_cell(clip)
        status, report = run_deck(args, gds, core)
        markers = {}
        unplaced = 0
        if status == "ran":
            for rule, box in marker_boxes(report):
                if box is None:
                    unplaced += 1
                    markers.setdefault(rule, []).append(None)
                elif box.overlaps(inner) or inner.contains(box.center()):
                    markers.setdefault(rule, []).append([box.left, box.bottom, box.right, box.top])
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


def run_alone(args, macro, orientation, pins, dbu, core):
    """The markers of a black box's LEF pins drawn alone in one orientation, in the die's units.

    The pins are drawn at the origin. The deck's grid section is off, so its rules do not depend on where a
    shape lies, and the markers only need to be moved to each placement. The result is kept in the output
    folder and used again while the pins, the orientation, the deck and this script stay the same.
    """
    folder = os.path.join(args.out, "alone")
    stem = os.path.join(folder, f"{macro}_{orientation}")
    digest = hashlib.sha1(json.dumps([orientation, pins]).encode())
    for path in (args.deck, __file__):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    digest = digest.hexdigest()
    if os.path.exists(stem + ".json"):
        with open(stem + ".json") as handle:
            cached = json.load(handle)
        if cached.get("digest") == digest and cached["status"] == "ran":
            cached["cached"] = True
            return cached
    started = time.time()
    layout = kdb.Layout()
    layout.dbu = dbu
    cell = layout.create_cell(f"{macro}_{orientation}")
    code = [k for k, v in ORIENTATION.items() if v == orientation][0]
    trans = kdb.DTrans(code % 4, code >= 4, 0, 0)
    for layer, x0, y0, x1, y1 in pins:
        cell.shapes(layout.layer(*METAL[layer])).insert(kdb.DBox(x0, y0, x1, y1).transformed(trans))
    write_cell(layout, cell, stem + ".gds")
    status, report = run_deck(args, stem + ".gds", core)
    markers = {}
    if status == "ran":
        for rule, box in marker_boxes(report):
            if box is None:
                status = f"marker of {rule} without a place"
                break
            markers.setdefault(rule, []).append([box.left, box.bottom, box.right, box.top])
    result = {"macro": macro, "orientation": orientation, "digest": digest, "status": status,
              "seconds": round(time.time() - started, 1), "markers": markers, "cached": False}
    with open(stem + ".json", "w") as handle:
        json.dump(result, handle)
    return result


def judge_black_boxes(seen, placements, alone):
    """Split the markers that lie inside a black box's outline, in a rule its pins alone break.

    Returns the markers held by the pins alone, as (rule, box, placement), the unheld ones likewise, the set
    of (rule, box) that both lists cover, and the count by rule of the markers inside an outline in other
    rules, which are judged by rule as on the rest of the die.
    """
    grid = 10.0
    buckets = {}
    for placement in placements:
        outline = placement[3]
        for ix in range(int(outline.left // grid), int(outline.right // grid) + 1):
            for iy in range(int(outline.bottom // grid), int(outline.top // grid) + 1):
                buckets.setdefault((ix, iy), []).append(placement)
    held, unheld, decided, other = [], [], set(), {}
    for rule, boxes in seen.items():
        for box in boxes:
            left, bottom, right, top = box
            near = set()
            for ix in range(int(left // grid), int(right // grid) + 1):
                for iy in range(int(bottom // grid), int(top // grid) + 1):
                    near.update(id(p) for p in buckets.get((ix, iy), ()))
            if not near:
                continue
            centre = ((left + right) / 2, (bottom + top) / 2)
            for placement in placements:
                if id(placement) not in near:
                    continue
                macro, orientation, trans, outline = placement
                inside = (left < outline.right and right > outline.left and bottom < outline.top and top > outline.bottom) \
                    or (outline.left <= centre[0] <= outline.right and outline.bottom <= centre[1] <= outline.top)
                if not inside:
                    continue
                references = alone[(macro, orientation)]["markers"].get(rule)
                if not references:
                    other[rule] = other.get(rule, 0) + 1
                    break
                dx, dy = trans.disp.x, trans.disp.y
                match = any(abs(r[0] + dx - left) <= TOLERANCE and abs(r[1] + dy - bottom) <= TOLERANCE and
                            abs(r[2] + dx - right) <= TOLERANCE and abs(r[3] + dy - top) <= TOLERANCE
                            for r in references)
                (held if match else unheld).append((rule, box, placement))
                decided.add((rule, box))
                break
    return held, unheld, decided, other


def place_name(placement):
    macro, orientation, trans, _ = placement
    return f"{macro} {orientation} at ({trans.disp.x:.3f}, {trans.disp.y:.3f})"


def main():
    args = parse_args()
    # The deck opens its report relative to the GDS's folder, so give it whole paths.
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    # Keep the reading, clipping and judging on the check's own cores too, not only the deck.
    os.sched_setaffinity(0, set(range(args.first_core, args.first_core + max(1, args.jobs))))
    if not args.resume:
        shutil.rmtree(os.path.join(args.out, "tiles"), ignore_errors=True)
        shutil.rmtree(os.path.join(args.out, "work"), ignore_errors=True)
    for folder in ("tiles", "work", "alone"):
        os.makedirs(os.path.join(args.out, folder), exist_ok=True)
    layout, top, macros, placements = load(args.gds, args.lef)
    for macro, data in sorted(macros.items()):
        count = sum(1 for p in placements if p[0] == macro)
        print(f"drc_whole: black box drawn as its LEF pins: {macro} ({len(data['pins'])} pin shapes, "
              f"{count} placements)", flush=True)
    die = top.dbbox()
    dbu = layout.dbu
    top_name = top.name
    tiles = tiles_of(die, args.tile)
    if args.over:
        unknown = set(args.over) - set(macros)
        if unknown:
            sys.exit(f"drc_whole: --over names {', '.join(sorted(unknown))}, which is no black box of this GDS")
        outlines = [p[3] for p in placements if p[0] in args.over]
        tiles = [(name, inner) for name, inner in tiles
                 if any(inner.enlarged(args.halo, args.halo).overlaps(o) for o in outlines)]
    if args.limit:
        tiles = tiles[:args.limit]
    if args.inject == "macro":
        if not placements:
            sys.exit("drc_whole: --inject macro needs a black box in the GDS")
        wire, pin = macro_fault(macros, placements[0])
        print(f"drc_whole: injected M4 wire {wire} beside the pin {pin} of {place_name(placements[0])}", flush=True)
    del layout, top
    print(f"drc_whole: {args.gds} cell {top_name}, die {die.width():.1f} x {die.height():.1f} um, "
          f"{len(tiles)} tiles of {args.tile} um with a {args.halo} um halo, {args.jobs} jobs", flush=True)
    started = time.time()

    # Draw each black box's pins alone, once for each orientation placed
    failed = []
    alone = {}
    kinds = sorted({(p[0], p[1]) for p in placements})
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {kind: pool.submit(run_alone, args, kind[0], kind[1], macros[kind[0]]["pins"], dbu,
                                     args.first_core + index % max(1, args.jobs))
                   for index, kind in enumerate(kinds)}
        for kind, future in futures.items():
            alone[kind] = result = future.result()
            counts = ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(result["markers"].items()))
            how = "kept from an earlier run" if result["cached"] else f"{result['seconds']} s"
            print(f"drc_whole: {kind[0]} {kind[1]} pins alone {result['status']} ({how}): "
                  f"{counts or 'no markers'}", flush=True)
            if result["status"] != "ran":
                failed.append((f"{kind[0]} {kind[1]} alone", result["status"]))

    # Run the tiles that have no result yet
    pending = [t for t in tiles if not os.path.exists(os.path.join(args.out, "tiles", t[0] + ".json"))]
    if pending:
        workers = [Process(target=run_tiles, args=(args, tiles, w, args.jobs)) for w in range(args.jobs)]
        for worker in workers:
            worker.start()
        for worker in workers:
            worker.join()

    # Gather: a marker that two tiles share is counted once.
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

    # Judge the black boxes' markers one by one, and the rest by rule
    stock = stock_rules(args.stock)
    if len(alone) == len(kinds) and all(result["status"] == "ran" for result in alone.values()):
        held, unheld, decided, other = judge_black_boxes(seen, placements, alone)
    else:
        held, unheld, decided, other = [], [], set(), {}
    own = {}
    for rule, boxes in seen.items():
        for box in boxes:
            if (rule, box) not in decided and rule not in stock:
                own[rule] = own.get(rule, 0) + 1
    for rule, count in unplaced.items():
        if rule not in stock:
            own[rule] = own.get(rule, 0) + count
    for rule, _, _ in unheld:
        own[rule] = own.get(rule, 0) + 1
    abstract = {}
    for rule, _, placement in held:
        key = f"{placement[0]} {placement[1]} {rule}"
        abstract[key] = abstract.get(key, 0) + 1
    # List every marker inside a black box with its reason
    listed = [(rule, box, placement, f"the kit's own abstract of macro {placement[0]}, orientation {placement[1]}, "
               f"rule {rule}") for rule, box, placement in held]
    listed += [(rule, box, placement, "OWN, not given by its pins alone") for rule, box, placement in unheld]
    with open(os.path.join(args.out, "black_box_markers.txt"), "w") as handle:
        for rule, box, placement, reason in sorted(listed, key=lambda m: (m[0], m[1])):
            handle.write(f"{rule} {' '.join(f'{v:.4f}' for v in box)} inside {place_name(placement)}: {reason}\n")

    summary = {"gds": args.gds, "deck": args.deck, "tile_um": args.tile, "halo_um": args.halo,
               "tiles": len(tiles), "tile_names": [name for name, _ in tiles], "failed_tiles": failed,
               "counts": counts, "stock_rules": sorted(stock), "own": own, "inject": args.inject,
               "black_boxes": [place_name(p) for p in placements],
               "alone": {f"{k[0]} {k[1]}": {rule: len(b) for rule, b in v["markers"].items()}
                         for k, v in alone.items()},
               "abstract": abstract,
               "own_in_black_boxes": [[rule, list(box), place_name(p)] for rule, box, p in unheld],
               "by_rule_in_black_boxes": other,
               "seconds": round(time.time() - started)}
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    held_by_rule = {}
    for rule, _, _ in held:
        held_by_rule[rule] = held_by_rule.get(rule, 0) + 1
    for rule in sorted(counts):
        parts = []
        if held_by_rule.get(rule):
            parts.append(f"{held_by_rule[rule]} the black boxes' own")
        if own.get(rule):
            parts.append(f"{own[rule]} OWN")
        rest = counts[rule] - held_by_rule.get(rule, 0) - own.get(rule, 0)
        if rest:
            parts.append(f"{rest} stock")
        print(f"drc_whole: rule {rule} {counts[rule]} markers ({', '.join(parts)})")
    for key, count in sorted(abstract.items()):
        macro, orientation, rule = key.split()
        print(f"drc_whole: {count} markers: the kit's own abstract of macro {macro}, orientation {orientation}, "
              f"rule {rule}")
    if other:
        print(f"drc_whole: judged by rule, inside black boxes in rules that their pins alone do not break: "
              f"{', '.join(f'{rule} {count}' for rule, count in sorted(other.items()))}")
    for rule, box, placement in unheld[:50]:
        print(f"drc_whole: OWN {rule} at {' '.join(f'{v:.4f}' for v in box)} inside {place_name(placement)}, "
              f"not given by its pins alone")
    for name, status in failed:
        print(f"drc_whole: {name} FAILED: {status}")
    print(f"drc_whole: {len(tiles)} tiles, {len(failed)} failed, {sum(counts.values())} markers, "
          f"{len(held)} of the black boxes' own pins, {sum(own.values())} in {len(own)} rules of the design's own "
          f"({len(unheld)} inside black boxes), {summary['seconds']} s")
    if failed:
        print("drc_whole: FAIL (tiles or black boxes not run)")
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
