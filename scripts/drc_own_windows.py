#!/usr/bin/env python3
# Flow deck on the windows sign-off left out

import argparse
import collections
import concurrent.futures
import glob
import hashlib
import json
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import COLS, DIE_H, DIE_W, ROWS, check_die, window_of  # noqa: E402

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")
KLAYOUT = os.environ.get("KLAYOUT", "klayout")
WIDTH, HEIGHT = DIE_W / COLS, DIE_H / ROWS
MAX_JOBS = 6
TAP_PREFIX = "TAPCELL_ASAP7_75t_"
TAP_REACH = 30.0
ORIENTATIONS = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")

# The deck reaches 1 um at most outside ACTIVE.LUP.1 (M8.S.8 and M9.S.8
# space 1000 nm, M8.W.5 and M9.W.5 size by 1 um) and keeps the same border
# round its own tiles, so a shape further than that from the window cannot
# change a marker inside it.
MARGIN = 1.0


def say(text):
    print(f"drc_own_windows: {text}", flush=True)


def unreadable(text):
    say(text)
    sys.exit(2)


def grid_of(point):
    column = min(max(int(point.x // WIDTH), 0), COLS - 1)
    row = min(max(int(point.y // HEIGHT), 0), ROWS - 1)
    return column, row


def box_of(window):
    column, row = window
    return db.DBox(column * WIDTH, row * HEIGHT, (column + 1) * WIDTH, (row + 1) * HEIGHT)


def parse_window(text):
    try:
        column, row = map(int, text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not COLUMN,ROW")
    if not (0 <= column < COLS and 0 <= row < ROWS):
        raise argparse.ArgumentTypeError(f"{text} lies off the {COLS} x {ROWS} grid")
    return column, row


def digest_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rule_of(category):
    # The deck leaves M1.S.2 unnamed and runs some names into their text
    name = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if name == name[:half] * 2 else name


def read_run(folder, digest):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        unreadable(f"{folder}: no drc/window*.gds, an empty or foreign folder")
    try:
        with open(os.path.join(folder, "report.json")) as file:
            report = json.load(file)
        status = report["checks"]["drc"]["status"]
        layouts = [value for name, value in report["inputs"].items() if name.endswith(".gds")]
        markers = []
        with open(os.path.join(folder, "drc", "violations.txt")) as file:
            for line in file:
                rule, *box = line.split()
                if len(box) != 4:
                    raise ValueError(f"violations.txt: bad line {line.strip()!r}")
                markers.append((rule, *map(float, box)))
        windows = {window_of(file) for file in files}
    except (SystemExit, RuntimeError, OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        unreadable(f"{folder}: {error}")
    if digest not in layouts:
        unreadable(f"{folder}: a run of another GDS, whose sha256 is {', '.join(layouts) or 'not given'}")
    if status != "pass":
        unreadable(f"{folder}: drc check {status}, so its rules cannot be taken as stock")
    if len(windows) != len(files):
        unreadable(f"{folder}: {len(files)} window files fall on only {len(windows)} windows")
    return windows, markers


def read_taps(layout):
    taps = []
    for instance in layout.top_cell().each_inst():
        if instance.cell.name.startswith(TAP_PREFIX):
            taps.append((instance.cell, instance.cell_inst, instance.dbbox()))
    return taps


def write_clip(layout, taps, window, path):
    # Clip window and margin
    clip = db.Layout()
    clip.dbu = layout.dbu
    for index in layout.layer_indexes():
        clip.insert_layer_at(index, layout.get_info(index))
    area = box_of(window).enlarged(MARGIN, MARGIN)
    top = clip.cell(layout.clip_into(layout.top_cell().cell_index(), clip, area.to_itype(layout.dbu)))
    top.name = "mfit"

    # Drop the clipped taps
    cut = set()
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(TAP_PREFIX):
            cut.add(instance.cell_index)
            instance.delete()
    for index in cut:
        clip.delete_cell(index)

    # ACTIVE.LUP.1 looks 30 um for a tap, well past the margin, so every
    # tap within that reach of the window goes in whole
    reach = box_of(window).enlarged(TAP_REACH, TAP_REACH)
    cells, placed = {}, 0
    for cell, array, box in taps:
        if not box.touches(reach):
            continue
        if cell.name not in cells:
            cells[cell.name] = clip.create_cell(cell.name)
            cells[cell.name].copy_shapes(cell)
        whole = array.dup()
        whole.cell_index = cells[cell.name].cell_index()
        top.insert(whole)
        placed += 1
    clip.write(path)
    return placed


def run_deck(clip, lyrdb, log):
    # Remove a stale report
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run([KLAYOUT, "-b", "-r", DECK, "-rd", f"in_gds={clip}", "-rd", f"report_file={lyrdb}"],
                                stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    return status, time.time() - start


def shape_box(item):
    box = db.DBox()
    for value in item.each_value():
        for test, get in ((value.is_box, value.box), (value.is_edge, value.edge), (value.is_edge_pair, value.edge_pair),
                          (value.is_polygon, value.polygon), (value.is_path, value.path)):
            if test():
                box += get().bbox()
    return box


def read_markers(lyrdb, clip):
    # Read the items per cell
    database = rdb.ReportDatabase("")
    database.load(lyrdb)
    rules = {category.rdb_id(): rule_of(category) for category in database.each_category()}
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    local = collections.defaultdict(list)
    for item in database.each_item():
        box = shape_box(item)
        if box.empty():
            raise ValueError(f"an item of {rules[item.category_id()]} has no shape")
        local[item.cell_id()].append((rules[item.category_id()], box))

    # List placements by orientation
    layout = db.Layout()
    layout.read(clip)
    placed = collections.defaultdict(lambda: collections.defaultdict(list))
    search = layout.top_cell().begin_instances_rec()
    while not search.at_end():
        trans = search.dtrans() * search.inst_dtrans()
        placed[search.inst_cell().name][ORIENTATIONS[trans.rot()]].append(trans)
        search.next()

    # Repeat the items of a cell at each of its placements, since deep mode
    # writes them once with one example placement. A cell that the deck
    # split by orientation comes as variants named by it, each holding the
    # placements of that orientation. Its plain entry, if any, holds items
    # found before the split, which stand at every placement.
    markers = []
    for cell_id, boxes in local.items():
        cell, variant = cells[cell_id], cells[cell_id].variant()
        if cell.name() == "mfit":
            places = [db.DCplxTrans()]
        elif variant in ORIENTATIONS:
            example = next(iter(cell.each_reference()), None)
            if example is None or ORIENTATIONS[example.trans.rot()] != variant:
                raise ValueError(f"variant {cell.qname()} has an example placement of another orientation")
            places = placed[cell.name()][variant]
        elif not variant:
            places = [trans for group in placed[cell.name()].values() for trans in group]
        else:
            raise ValueError(f"cell {cell.qname()} is a variant of a kind this script does not place")
        if not places:
            raise ValueError(f"cell {cell.qname()} of the report has no placement in the clip")
        markers += [(rule, trans * box) for trans in places for rule, box in boxes]
    return markers


def show_windows(title, windows):
    say(f"{title}: {len(windows)}, by row (r: columns)")
    for row in range(ROWS - 1, -1, -1):
        columns = [column for column, r in sorted(windows) if r == row]
        if columns:
            print(f"  {row:2}: " + " ".join(map(str, columns)))


def main():
    parser = argparse.ArgumentParser(description="Run the flow's DRC deck on the windows that sign-off runs left out.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("jobs", type=int)
    parser.add_argument("runs", nargs="+", metavar="run_folder")
    parser.add_argument("--window", action="append", type=parse_window, metavar="COLUMN,ROW",
                        help="run only this window (repeat for more); one that sign-off ran is compared with its markers")
    parser.add_argument("--runs-gds", metavar="GDS",
                        help="the GDS that the runs read, where the GDS to check is an edited copy of it")
    arguments = parser.parse_args()
    start = time.time()
    if not 1 <= arguments.jobs <= MAX_JOBS:
        unreadable(f"jobs must be 1 to {MAX_JOBS}, not {arguments.jobs}")
    if not os.path.isfile(DECK):
        unreadable(f"deck {DECK} not found")

    # Check the runs' GDS
    original = arguments.runs_gds or arguments.gds
    try:
        digest = digest_of(original)
    except OSError as error:
        unreadable(f"{original}: {error}")
    say(f"{original}: sha256 {digest}")
    if arguments.runs_gds:
        say(f"checking {arguments.gds}, an edited copy of it")
    covered, stock, signoff = set(), set(), []
    for folder in arguments.runs:
        check_die(folder)
        windows, markers = read_run(folder, digest)
        covered |= windows
        stock |= {marker[0] for marker in markers}
        signoff += markers
        say(f"{folder}: drc passed, {len(windows)} windows, {len(markers)} markers")
    say(f"stock rules, as named in the violations.txt of a passed run: {len(stock)}")
    print("  " + " ".join(sorted(stock)))
    uncovered = {(column, row) for column in range(COLS) for row in range(ROWS)} - covered
    say(f"windows that the runs checked: {len(covered)} of {COLS * ROWS}")
    show_windows("windows that no run checked", uncovered)
    chosen = sorted(set(arguments.window or uncovered))
    compared = [window for window in chosen if window in covered]
    if arguments.window:
        say(f"running only {len(chosen)} chosen windows, {len(compared)} of which sign-off ran")

    # Hold this run to its cores, since the deck asks for threads(8) itself
    cores = sorted(os.sched_getaffinity(0))[-arguments.jobs:]
    os.sched_setaffinity(0, cores)
    say(f"{len(chosen)} windows, {arguments.jobs} at a time on cores {cores[0]}-{cores[-1]}, deck {DECK}")

    # Load the GDS
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
        taps = read_taps(layout)
    except RuntimeError as error:
        unreadable(f"{arguments.gds}: {error}")
    say(f"{len(taps)} taps in {layout.top_cell().name}")
    folder = os.path.join(os.path.abspath(arguments.output), "windows")
    os.makedirs(folder, exist_ok=True)

    # Cut and check each window
    counts = collections.defaultdict(collections.Counter)
    inside = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = {}
        for window in chosen:
            name = os.path.join(folder, f"c{window[0]}_r{window[1]}")
            try:
                write_clip(layout, taps, window, name + ".gds")
            except (RuntimeError, OSError) as error:
                pool.shutdown(cancel_futures=True)
                unreadable(f"{name}.gds: {error}")
            jobs[pool.submit(run_deck, name + ".gds", name + ".lyrdb", name + ".log")] = (window, name)
        for done, job in enumerate(concurrent.futures.as_completed(jobs), 1):
            window, name = jobs[job]
            status, seconds = job.result()
            label = f"window {window[0]},{window[1]} ({done} of {len(chosen)})"
            problem = None
            if status != 0:
                problem = f"klayout failed with status {status}, see {name}.log"
            elif not os.path.isfile(name + ".lyrdb"):
                problem = f"klayout wrote no report, see {name}.log"
            else:
                try:
                    markers = read_markers(name + ".lyrdb", name + ".gds")
                except (RuntimeError, ValueError) as error:
                    problem = f"{name}.lyrdb: {error}"
            if problem:
                pool.shutdown(cancel_futures=True)
                unreadable(f"{label}: {problem}; stopped, so nothing is judged")

            # Keep markers centred inside
            edge = box_of(window).enlarged(MARGIN - 0.001, MARGIN - 0.001)
            mine = [(rule, box) for rule, box in markers if grid_of(box.center()) == window]
            for rule, box in mine:
                counts[window][rule] += 1
                inside.append((rule, box, window))
            cut = sum(1 for _, box in mine if not box.inside(edge))
            say(f"{label}: {len(markers)} markers in the clip, {len(mine)} inside the window "
                f"in {len(counts[window])} rules" + (f", {cut} of them reaching the cut" if cut else "")
                + f", {seconds:.0f} s")

    # Compare with sign-off's windows
    distinct = set(signoff)
    for window in compared:
        theirs = collections.Counter(rule for rule, *box in distinct if grid_of(db.DBox(*box).center()) == window)
        say(f"window {window[0]},{window[1]}, which sign-off ran: markers inside it, here and in sign-off")
        print(f"  {'rule':28} {'here':>7} {'sign-off':>9}")
        for rule in sorted(set(counts[window]) | set(theirs)):
            print(f"  {rule:28} {counts[window][rule]:7} {theirs[rule]:9}")

    # Show each rule
    judged = [marker for marker in inside if marker[2] not in covered]
    total = collections.Counter(rule for rule, _, _ in judged)
    spread = {rule: len({window for r, _, window in judged if r == rule}) for rule in total}
    ran = len([window for window in chosen if window not in covered])
    say(f"markers inside the {ran} windows that no run checked, per rule")
    print(f"  {'rule':28} {'markers':>8} {'windows':>8}  stock")
    for rule in sorted(set(total) | stock):
        print(f"  {rule:28} {total[rule]:8} {spread.get(rule, 0):8}  {'yes' if rule in stock else 'no'}")

    # List markers in judged rules
    beyond = sorted((marker for marker in judged if marker[0] not in stock), key=lambda each: (each[0], each[2]))
    say(f"done in {time.time() - start:.0f} s")
    if beyond:
        say(f"markers of rules that sign-off did not name stock: {len(beyond)}")
        for rule, box, (column, row) in beyond:
            print(f"  {rule} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f} window {column},{row}")
        say(f"DRC OWN WINDOWS FAIL: {len(beyond)} markers in "
            f"{len({each[0] for each in beyond})} rules that sign-off did not name stock")
        return 1
    say(f"DRC OWN WINDOWS PASS: every marker in the {ran} windows lies in a rule that sign-off named stock")
    return 0


if __name__ == "__main__":
    # Let no Python error pass for the verdict of exit 1
    try:
        sys.exit(main())
    except Exception as error:
        say(f"{type(error).__name__}: {error}")
        sys.exit(2)
