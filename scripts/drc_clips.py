"""Run the platform's DRC deck on the die windows that a list leaves out."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from drc_windows import listed

# Rules that sign-off's drc check lists in drc/violations.txt and does not
# count, since stock blocks break them: the union over its 29 passing draws on
# release 1.0 (runs/drc_clips_release.rst). Any other rule fails a window.
STOCK_RULES = {
    "GATE.ACTIVE.S.4", "LIG.LISD.S.7", "LIG.S.4-5", "M1.S.2", "M1.S.4-5",
    "M1.S.6", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5", "V0.S.1", "V1.S.4",
    "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2", "V6.M7.AUX.2", "V7.M8.AUX.2",
}

# Rules that reach further than the rim, with their reach in um and the
# layers that they read: a window where one fires is judged again on these,
# from a clip of those layers with a rim of the reach and 1 um more. Latch-up:
# nwell, gate, active, nselect and pselect.
LONG_RULES = {"ACTIVE.LUP.1": (30.0, [(1, 0), (7, 0), (11, 0), (12, 0), (13, 0)])}

# Judge the long rules first from a rim of 14 um, over half the platform's
# 25 um tap pitch. A cut removes taps and adds none, so a window that passes
# there passes at any wider rim. A clip of the full reach takes 10 to 18 min.
NEAR_RIM = 14.0

# Let a marker reach this far (um) past its instance. The deck's edge pairs
# on a via that the clip cuts reach a few nm past the cut cell's box.
PLACE_TOLERANCE = 0.05

# Place a fault for the check's own test: an M3 bar 10 nm wide, against
# the rule's 18 nm
FAULT_LAYER = (30, 0)
NUMBER = r"-?\d+(?:\.\d+)?"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the layout to judge")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die width and height in um")
    parser.add_argument("--windows", type=int, required=True, help="windows in the die's square grid")
    parser.add_argument("--judged", required=True, help="'column row' list of windows judged already")
    parser.add_argument("--deck", required=True, help="the platform's KLayout deck")
    parser.add_argument("--out", required=True, help="folder for clips, logs and reports, emptied first")
    parser.add_argument("--rim", type=float, default=1.0, help="um of layout kept round each window")
    parser.add_argument("-j", type=int, default=4, help="deck runs side by side")
    parser.add_argument("--long-j", type=int, help="deck runs side by side for the long rules (default -j)")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one clip")
    parser.add_argument("--fault", action="store_true", help="place a width fault in the first window")
    parser.add_argument("--write", help="write the result table here")
    return parser.parse_args()


# Cut each window and its rim out of the layout into a file of its own
def write_clips(args, left, pitch, rim_um, folder, layers=None):
    pitch_x, pitch_y = pitch
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    clips = []
    for index, (column, row) in enumerate(left):
        window = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
        # Let a rim at the die's edge reach past it
        rim = window.enlarged(rim_um, rim_um)
        clip = layout.cell(layout.clip(top.cell_index(), rim.to_itype(dbu)))
        clip.name = f"{top.name}_w{column}_{row}"
        if args.fault and index == 0:
            layer = layout.layer(*FAULT_LAYER)
            x = window.center().x
            y = window.center().y
            clip.shapes(layer).insert(db.DBox(x, y, x + 0.010, y + 0.2))
        path = os.path.join(folder, f"clip_{column}_{row}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clip.cell_index())
        if layers:
            options.deselect_all_layers()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if (info.layer, info.datatype) in layers:
                    options.add_layer(index, info)
        layout.write(path, options)
        clips.append((column, row, window, path))
    return clips


# Run the deck on one clip and return its exit code, seconds and log
def run_deck(args, path):
    report = path.replace(".gds", ".lyrdb")
    log = path.replace(".gds", ".log")
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=args.timeout, cwd=os.path.dirname(path)).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return code, time.time() - start, report


# Return the bounding box of one marker value in um, or None if unparsed
def value_box(text):
    kind = text.split(":", 1)[0].strip()
    if kind not in ("box", "polygon", "edge", "edge-pair", "edge_pair", "path", "text"):
        return None
    numbers = [float(n) for n in re.findall(NUMBER, text.split(":", 1)[1])]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


# Map each cell of a clip to its placements at the clip's top, in database
# units. A deck in deep mode reports a cell's markers once, in the cell's own
# coordinates, and its report names only one of the cell's instances.
def placements(layout, index, top, memo):
    if index == top:
        return [db.ICplxTrans()]
    if index not in memo:
        found = []
        for parent in layout.cell(index).each_parent_inst():
            array = parent.child_inst().cell_inst
            for outer in placements(layout, parent.parent_cell_index(), top, memo):
                for inner in array.each_cplx_trans():
                    found.append(outer * inner)
        memo[index] = found
    return memo[index]


# Count one report's markers by rule, inside the window and in its rim.
# A marker in a cell counts once for each instance whose marker reaches the
# window; markers in the rim belong to the neighbours, judged in their own
# clips.
def read_report(report, window, clip_path):
    layout = db.Layout()
    layout.read(clip_path)
    top = layout.top_cell()
    dbu = layout.dbu
    window_dbu = window.to_itype(dbu)
    memo = {}
    inside = {}
    rim = {}
    unparsed = 0
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None or root.find("categories") is None:
        return inside, rim, 1
    # Name each rule; the deck gives one M1.S.2 check a blank name, and its
    # description the rule's
    categories = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name", "")
        rule = name.strip().strip("'").strip()
        if not rule:
            rule = category.findtext("description", "").split(" ", 1)[0].strip()

        # Undo a name joined to its description
        # The deck writes LIG.LISD.S.7's name and description as one string,
        # the name twice and the description after " : ".
        if " : " in rule:
            head = rule.split(" : ", 1)[0].strip()
            half = len(head) // 2
            if len(head) % 2 == 0 and head[:half] == head[half:]:
                head = head[:half]
            rule = head
        categories[name] = rule
        categories[f"'{name}'"] = rule
    for item in items.iter("item"):
        rule = categories.get(item.findtext("category", ""), "")
        cell = item.findtext("cell", "").strip()
        boxes = [value_box(v.text or "") for v in item.iter("value")]
        if not rule or not cell or not boxes or any(part is None for part in boxes):
            unparsed += 1
            continue
        box = db.DBox()
        for part in boxes:
            box += part
        if cell == top.name:
            where = inside if box.overlaps(window) else rim
            where[rule] = where.get(rule, 0) + 1
            continue
        if rule in STOCK_RULES:
            inside[rule] = inside.get(rule, 0) + 1
            continue
        # A variant "CELL:ORIENT" stands for some of the cell's instances, its
        # markers in the cell's own coordinates: place them at every instance
        target = layout.cell(cell.partition(":")[0])
        if target is None:
            unparsed += 1
            continue
        cell_box = target.bbox()
        tolerance = round(PLACE_TOLERANCE / dbu)
        for trans in placements(layout, target.cell_index(), top.cell_index(), memo):
            placed = trans * box.to_itype(dbu)
            # Stop on a marker that lands outside its own instance
            reach = (trans * cell_box).enlarged(tolerance, tolerance)
            if not reach.contains(placed.p1) or not reach.contains(placed.p2):
                unparsed += 1
                continue
            where = inside if placed.overlaps(window_dbu) else rim
            where[rule] = where.get(rule, 0) + 1
    return inside, rim, unparsed


def main():
    args = parse_args()
    side = round(args.windows ** 0.5)
    if side * side != args.windows:
        sys.exit(f"drc_clips: {args.windows} windows make no square grid")
    pitch = (args.die[0] / side, args.die[1] / side)
    judged = listed(args.judged, side)
    left = [(c, r) for c in range(side) for r in range(side) if (c, r) not in judged]
    with open(args.gds, "rb") as gds:
        digest = hashlib.sha256(gds.read()).hexdigest()
    print(f"drc_clips: {args.gds}: SHA-256 {digest}")
    print(f"drc_clips: {len(judged)} of {args.windows} windows judged already, {len(left)} left")
    if not left:
        sys.exit("drc_clips: FAIL no window left to judge")

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        path = os.path.join(args.out, name)
        if os.path.isdir(path):
            for inner in os.listdir(path):
                os.remove(os.path.join(path, inner))
            os.rmdir(path)
        else:
            os.remove(path)

    # Judge every window with the short rim
    results = judge(args, left, pitch, args.rim, args.out)

    # Judge again with a wider rim where a long rule fired, first the near
    # rim and then the rules' full reach, and take those rules from that run
    wide = max(reach for reach, _ in LONG_RULES.values()) + 1.0
    layers = {layer for _, read in LONG_RULES.values() for layer in read}
    for rim_um in (NEAR_RIM, wide):
        again = [w for w, r in results.items() if any(rule in LONG_RULES for rule in r["counted"])]
        if not again:
            break
        folder = os.path.join(args.out, f"rim_{rim_um:g}")
        os.makedirs(folder)
        print(f"drc_clips: {len(again)} windows again with a rim of {rim_um:g} um for {', '.join(sorted(LONG_RULES))}")
        second = judge(args, again, pitch, rim_um, folder, layers, args.long_j or args.j)
        for window in again:
            first = results[window]
            for rule in LONG_RULES:
                first["inside"].pop(rule, None)
                if rule in second[window]["inside"]:
                    first["inside"][rule] = second[window]["inside"][rule]
            first["unparsed"] += second[window]["unparsed"]
            if second[window]["code"] != 0:
                first["code"] = second[window]["code"]
            first["seconds"] += second[window]["seconds"]
            verdict(first)

    failed = 0
    lines = [f"# Generated by scripts/drc_clips.py on {os.path.basename(args.gds)}, SHA-256 {digest}",
             "# column row result stock_markers rim_markers seconds"]
    for (column, row), result in sorted(results.items()):
        if result["status"] != "clean":
            failed += 1
        lines.append(f"{column} {row} {result['status'].replace(' ', '_')} {result['stock']} "
                     f"{result['rim_new']} {result['seconds']:.0f}")
    if args.write:
        with open(args.write, "w") as out:
            out.write("\n".join(lines) + "\n")
    print(f"drc_clips: {'PASS' if failed == 0 else 'FAIL'} {len(results) - failed} of {len(results)} windows clean")
    sys.exit(0 if failed == 0 else 1)


# Set a window's status from its counts
def verdict(result):
    counted = {rule: n for rule, n in result["inside"].items() if rule not in STOCK_RULES}
    result["counted"] = counted
    result["stock"] = sum(n for rule, n in result["inside"].items() if rule in STOCK_RULES)
    result["rim_new"] = sum(n for rule, n in result["rim"].items() if rule not in STOCK_RULES)
    if result["code"] != 0:
        result["status"] = f"FAIL deck exit {result['code']}"
    elif result["unparsed"]:
        result["status"] = f"FAIL {result['unparsed']} unparsed markers"
    elif counted:
        result["status"] = "FAIL " + ", ".join(f"{rule} {n}" for rule, n in sorted(counted.items()))
    else:
        result["status"] = "clean"


# Clip the windows with a rim, run the deck on each and count its markers
def judge(args, windows, pitch, rim_um, folder, layers=None, jobs=None):
    clips = write_clips(args, windows, pitch, rim_um, folder, layers)
    print(f"drc_clips: {len(clips)} clips with a rim of {rim_um:g} um written to {folder}", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs or args.j) as pool:
        runs = {pool.submit(run_deck, args, clip[3]): clip for clip in clips}
        for done in concurrent.futures.as_completed(runs):
            column, row, window, path = runs[done]
            code, seconds, report = done.result()
            result = {"code": code, "seconds": seconds, "inside": {}, "rim": {}, "unparsed": 0}
            if code == 0 and not os.path.isfile(report):
                result["code"] = "no report"
            if result["code"] == 0:
                result["inside"], result["rim"], result["unparsed"] = read_report(report, window, path)
            # Keep only the long rules from a clip of their layers
            if layers:
                for counts in (result["inside"], result["rim"]):
                    for rule in [r for r in counts if r not in LONG_RULES]:
                        del counts[rule]
            verdict(result)
            results[(column, row)] = result
            print(f"drc_clips: window {column} {row}, rim {rim_um:g} um: {result['status']}, "
                  f"{result['stock']} stock markers, {result['rim_new']} other markers in the rim, "
                  f"{seconds:.0f} s", flush=True)
    return results


if __name__ == "__main__":
    main()
