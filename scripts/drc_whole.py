#!/usr/bin/env python3
"""Whole-die DRC of the top with the flow's KLayout deck, over all that sign-off's window draw leaves out."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"
DRAWN, PIN = 0, 251
WINDOW_UM = 10.0
BACK_END = {f"M{n}" for n in range(4, 10)} | {f"V{n}" for n in range(4, 9)}
END_OF_DECK = "drc_whole: end of deck"

# Every shape that comes this near a window is cut in whole. That is the
# deck's longest reach (M8.S.8 and M9.S.8, 1 um), so no cut edge or missing
# neighbour can change what is marked on the window itself.
MARGIN_UM = 1.0

# Tap cells within the latch-up distance are added to each window, since
# ACTIVE.LUP.1 would otherwise mark every window that holds no tap of its own.
TAP_REACH_UM = 30.0

# Rules that sign-off does not judge. This is the STOCK set of the sign-off
# command's ASAP7 DRC (/opt/signoff/signoff/asap7.py, from line 23, and
# 'signoff help decks', part ASAP7), written out rule by rule.
STOCK = set("""
    GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1
    V0.S.1 V1.S.4 M1.S.2 M1.S.4-5 M1.S.6
    M4.S.3 M4.S.4 M4.S.5 M5.S.3 M5.S.4 M5.S.5 M6.S.3 M6.S.4 M6.S.5 M7.S.3 M7.S.4 M7.S.5
    M8.S.3 M8.S.6 M8.S.7 M8.S.8 M8.W.2 M8.W.3 M8.W.4
    M9.S.3 M9.S.6 M9.S.7 M9.S.8 M9.W.2 M9.W.3 M9.W.4
    V8.M8.EN.1 V8.M9.EN.2
    V1.M2.AUX.2 V2.M3.AUX.2 V3.M4.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2
    M5.W.2
""".split())

# Every other rule of the deck is judged, by section of the deck
JUDGED = set("""
    WELL.W.1 WELL.W.2 WELL.S.1 WELL.S.2 WELL.A.1A WELL.A.1B WELL.GATE.EX.1 WELL.GATE.EX.2
    FIN.W.1a FIN.W.1 FIN.W.2 FIN.S.1 FIN.AUX.1
    GATE.W.1 GATE.W.2 GATE.S.3 GATE.S.2 GATE.AUX.1 GATE.AUX.2 GATE.AUX.3 GATE.ACTIVE.EX.1 GATE.ACTIVE.EX.2
    ACTIVE.FIN.EX.1 ACTIVE.W.1 ACTIVE.W.2 ACTIVE.W.3 ACTIVE.S.1 ACTIVE.S.2A ACTIVE.S.2B ACTIVE.WELL.S.4
    SRAM.ACTIVE.WELL.S.5 ACTIVE.WELL.EN.1 SRAM.ACTIVE.WELL.EN.2 ACTIVE.A.1A ACTIVE.A.1B SRAM.ACTIVE.A.1A
    SRAM.ACTIVE.A.1B ACTIVE.AUX.1 ACTIVE.AUX.1_edges SRAM.ACTIVE.AUX.2 ACTIVE.AUX.3 ACTIVE.LUP.1
    GCUT.W.1 GCUT.ACTIVE.S.1 GCUT.GATE.EX.1 GCUT.GATE.S.2 GCUT.S.3 GCUT.AUX.1 GCUT.AUX.2 GCUT.AUX.3
    NSELECT.W.2 NSELECT.ACTIVE.EN.1 NSELECT.ACTIVE.EN.2 SRAM.NSELECT.ACTIVE.EN.3-4 NSELECT.GATE.EX.1-2
    PSELECT.W.2 PSELECT.ACTIVE.EN.1 PSELECT.ACTIVE.EN.2 SRAM.PSELECT.ACTIVE.EN.3-4 PSELECT.GATE.EX.1-2
    NSELECT.PSELECT.AUX.1 VT.AUX.2
    SDT.W.1 SDT.W.2 SDT.W.3 SRAM.SDT.W.4 SDT.S.1 SDT.GATE.S.2
    LISD.W.1 LISD.S.1 LISD.S.2 LISD.S.3-4 LISD.A.1 SRAM.LISD.AUX.1
    LIG.W.1 LIG.S.1 LIG.S.3 LIG.LISD.S.6 LIG.LISD.S.9A LIG.LISD.S.9B LIG.GATE.S.10 LIG.GCUT.S.11 LIG.A.1
    LIG.LISD.A.2 LIG.GATE.A.3 LIG.GATE.A.4 LIG.GATE.AUX.1 SRAM.LIG.AUX.2 LIG.GATE.EX.1 LIG.LISD.OV.1
    SRAM.LIG.GATE.OV.2
    V0.W.1 V0.S.2 V0.S.3 V0.S.4 V0.M1.EN.1 V0.LISD.EN.2 V0.LISD.EN.3 V0.LIG.EN.4 V0.LIG.A.1 V0.AUX.1-2
    V0.M1.AUX.3
    M1.W.1 M1.S.1 M1.S.3 M1.A.1
    M2.W.1 M2.S.1 M2.S.2 M2.S.3 M2.S.4-5 M2.S.6 M2.A.1
    M3.W.1 M3.S.1 M3.S.2 M3.S.3 M3.S.4-5 M3.S.6 M3.A.1
    V1.W.1 V1.S.1 V1.S.2 V1.S.3 V1.M1.EN.1 V1.M2.EN.2 V1.AUX.1
    V2.W.1 V2.S.1 V2.S.2 V2.S.3 V2.S.4 V2.M2.EN.1 V2.M3.EN.2 V2.AUX.1
    V3.W.1 V3.S.1 V3.S.2 V3.S.3 V3.S.4 V3.M3.EN.1 V3.M4.EN.2 V3.AUX.1
    M4.W.1 M4.W.2 M4.W.3 M4.W.5 M4.S.1 M4.S.2 M4.AUX.3
    M5.W.1 M5.W.3 M5.W.5 M5.S.1 M5.S.2 M5.AUX.3
    V4.W.1 V4.S.1-2-3 V4.M4.EN.1 V4.AUX.1
    V5.W.1 V5.S.1-2-3 V5.M5.EN.1 V5.AUX.1
    M6.W.1 M6.W.2 M6.W.3 M6.W.5 M6.S.1 M6.S.2 M6.AUX.3
    M7.W.1 M7.W.2 M7.W.3 M7.W.5 M7.S.1 M7.S.2 M7.AUX.3
    V6.W.1 V6.S.1-2-3 V6.M6.EN.1 V6.AUX.1
    V7.W.1 V7.S.1-2-3 V7.M7.EN.1 V7.AUX.1
    M8.W.1 M8.W.5 M8.S.1 M8.S.2 M8.S.4 M8.S.5 M8.A.1 M8.L.1
    M9.W.1 M9.W.5 M9.S.1 M9.S.2 M9.S.4 M9.S.5 M9.A.1 M9.L.1
    V8.W.1 V8.S.1-2 V8.AUX.1
    V9.W.1 V9.S.1-2 V9.M9.EN.1 V9.PAD.EN.2 V9.AUX.1
""".split())

MODE_LINE = re.compile(r"\s*(deep|flat|tiles\(.*\)|tile_borders\(.*\)|no_borders|threads\(.*\)|verbose\(.*\))\s*")
OPENS_BLOCK = re.compile(r"^(if|unless|def|class|begin|case|while)\b|\bdo(\s*\|[^|]*\|)?$")
OUTPUT = re.compile(r'\.output\(\s*((?:"[^"]*"\s*)+)(?:,\s*"([^"]*)")?')
VALUE = re.compile(r"(polygon|box|edge|edge-pair|path): (.*)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class CheckError(Exception):
    pass


def rule_name(category, description=""):
    name = category.split(" :")[0].strip()
    half = len(name) // 2
    # Two adjacent literals, as in output("V4.AUX.1" "V4.AUX.1 : ..."), run the name in twice
    if half and name[:half] == name[half:]:
        name = name[:half]
    # The deck gives M1.S.2 a blank name and names it in the description only
    return name or description.split(" :")[0].strip()


# Deck
class Deck:
    def __init__(self, path):
        text = ElementTree.parse(path).findtext("text")
        if not text:
            raise CheckError(f"{path} holds no deck text")
        switched_off = set(re.findall(r"^(\w+)\s*=\s*false\b", text, re.M))
        self.path = path
        self.preamble, self.sections = [], []
        self.categories = {}
        self.rules_of = {}
        skipping = 0
        for number, line in enumerate(text.splitlines(), 1):
            head = re.match(r"###\s+(\S.*?)\s*$", line)
            if head:
                self.sections.append((head.group(1), []))
            (self.sections[-1][1] if self.sections else self.preamble).append(line)
            code = line.strip()

            # Blocks under a flag that the deck sets false never run
            if skipping:
                skipping += bool(OPENS_BLOCK.search(code)) - (code == "end")
                continue
            flag = re.fullmatch(r"if\s+(\w+)", code)
            if flag and flag.group(1) in switched_off:
                skipping = 1
                continue
            if code.startswith("#") or ".output(" not in code:
                continue

            calls = list(OUTPUT.finditer(code))
            if len(calls) != code.count(".output(") or any("#{" in call.group(1) for call in calls):
                raise CheckError(f"deck line {number}: an output whose rule name this script cannot read: {code[:120]}")
            section = self.sections[-1][0] if self.sections else ""
            for call in calls:
                category = "".join(re.findall(r'"([^"]*)"', call.group(1)))
                rule = rule_name(category, call.group(2) or "")
                self.categories[category.strip()] = rule
                self.rules_of.setdefault(section, set()).add(rule)
        if skipping:
            raise CheckError(f"{path}: a block under a flag that is set false does not end")
        self.levels = {name: int(level) for name, level in re.findall(r"^(\w+)\s*=\s*input\((\d+),\s*0\)", text, re.M)}
        self.inputs = set(self.levels.values())
        self.conductors = {level for name, level in self.levels.items() if re.fullmatch(r"[mv]\d|pad", name)}

    def rules(self, sections=None):
        return set().union(*(rules for section, rules in self.rules_of.items() if sections is None or section in sections))

    def write(self, path, mode, sections=None):
        """The deck's own lines, with its run mode replaced and only the sections asked for."""
        body = [line for section, lines in self.sections if sections is None or section in sections for line in lines]
        preamble = self.preamble if sections is None else self.needed(self.preamble, body)
        lines, placed = [], False
        for line in preamble:
            if MODE_LINE.fullmatch(line):
                lines += [] if placed else mode
                placed = True
            else:
                lines.append(line)
        if not placed:
            raise CheckError(f"{self.path}: no deep, tiles or threads line to replace; the deck's setup has changed")
        lines += body + [f'puts "{END_OF_DECK}"']
        path.write_text("\n".join(lines) + "\n")
        return path

    @staticmethod
    def needed(preamble, body):
        # Drop the setup's derived layers that no kept line reads. On a whole
        # die the front-end ones (gate - gcut and the like) cost a minute for nothing.
        names = set(re.findall(r"\b[a-z_]\w*", "\n".join(line for line in body if not line.lstrip().startswith("#"))))
        kept, depth = [], 0
        for line in reversed(preamble):
            code = line.strip()
            depth += (code == "end") - bool(OPENS_BLOCK.search(code))
            target = re.fullmatch(r"\(?\s*(\w+(?:\s*,\s*\w+)*)\s*\)?\s*=\s*([^=].*)", code)
            if depth == 0 and target and "input(" not in code and not names & set(re.split(r"\s*,\s*", target.group(1))):
                continue
            kept.append(line)
            if not code.startswith("#"):
                names |= set(re.findall(r"\b[a-z_]\w*", code))
        return kept[::-1]


# Markers
def read_markers(report, deck):
    """(rule, box in um) for each marker of a KLayout report database."""
    names = {}
    items = None
    for event, element in ElementTree.iterparse(report, events=("start", "end")):
        if event == "start":
            if element.tag == "items":
                items = element
            continue
        if element.tag == "category" and element.find("name") is not None:
            category = element.findtext("name").strip()
            names[category] = deck.categories.get(category) or rule_name(category, element.findtext("description") or "")
        if element.tag != "item":
            continue
        category = (element.findtext("category") or "").strip().strip("'").strip()
        if category not in names:
            raise CheckError(f"{report}: a marker of category '{category}', which the report does not list")
        numbers = []
        for value in element.iter("value"):
            found = VALUE.fullmatch((value.text or "").strip())
            if not found:
                raise CheckError(f"{report}: a marker value this script cannot read: {(value.text or '')[:80]}")
            numbers += [float(number) for number in NUMBER.findall(found.group(2))]
        if not numbers or len(numbers) % 2:
            raise CheckError(f"{report}: a marker of {category} without coordinates")
        xs, ys = numbers[0::2], numbers[1::2]
        yield names[category], (min(xs), min(ys), max(xs), max(ys))
        items.clear()


class Tally:
    """Markers of one part, each counted once however many windows hold it."""

    def __init__(self):
        self.judged, self.stock, self.unknown = {}, {}, {}

    def add(self, rule, box):
        key = tuple(round(value, 4) for value in box)
        bucket = self.judged if rule in JUDGED else self.stock if rule in STOCK else self.unknown
        bucket.setdefault(rule, set()).add(key)


def touches(box, window):
    return box[0] <= window.right and box[2] >= window.left and box[1] <= window.top and box[3] >= window.bottom


# Runs
def run_deck(deck, gds, report, log, timeout):
    """None when the deck ran to its end and wrote its report, else what went wrong."""
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    if result.returncode:
        return f"klayout exited with {result.returncode}"
    if END_OF_DECK not in log.read_text(errors="replace"):
        return "the deck did not run to its end"
    if not report.exists():
        return "no report written"
    return None


def merge_pins(layout, conductors):
    # Pin shapes are metal too. The lane's M4 pins exist on the pin datatype
    # only, so without them every via onto a pin would lack its enclosure.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == PIN and info.layer in conductors:
            layout.copy_layer(index, layout.layer(info.layer, DRAWN))


def grid(box):
    columns = math.ceil(box.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(box.height() / WINDOW_UM - 1e-6)
    for column in range(columns):
        for row in range(rows):
            left, bottom = box.left + column * WINDOW_UM, box.bottom + row * WINDOW_UM
            yield db.DBox(left, bottom, min(left + WINDOW_UM, box.right), min(bottom + WINDOW_UM, box.top))


class Cutter:
    """Writes one window of a layout as a flat GDS of every shape near it, with the taps within reach."""

    def __init__(self, path, deck):
        self.layout = db.Layout()
        self.layout.read(str(path))
        if len(self.layout.top_cells()) != 1:
            raise CheckError(f"{path} has {len(self.layout.top_cells())} top cells")
        self.top = self.layout.top_cell()
        merge_pins(self.layout, deck.conductors)
        self.layers = [(index, info.layer) for index, info in
                       ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())
                       if info.datatype == DRAWN and info.layer in deck.inputs]
        self.devices = [(index, level) for index, level in self.layers if level not in deck.conductors]
        self.taps = [cell.cell_index() for cell in self.layout.each_cell() if cell.name.startswith("TAPCELL")]

    def cut(self, window, area, path):
        part = db.Layout()
        part.dbu = self.layout.dbu
        cell = part.create_cell(self.top.name)
        zone = db.Region([box.enlarged(MARGIN_UM, MARGIN_UM).to_itype(self.layout.dbu) for box in area])
        reach = window.enlarged(TAP_REACH_UM, TAP_REACH_UM).to_itype(self.layout.dbu)
        for index, level in self.layers:
            shapes = db.RecursiveShapeIterator(self.layout, self.top, index, zone, False)
            cell.shapes(part.layer(level, DRAWN)).insert(shapes)
        if self.taps:
            for index, level in self.devices:
                shapes = self.top.begin_shapes_rec_touching(index, reach)
                shapes.unselect_all_cells()
                shapes.select_cells(self.taps)
                cell.shapes(part.layer(level, DRAWN)).insert(shapes)
        part.write(str(path))
        return path


def run_windows(name, gds, windows, deck_file, deck, folder, jobs, timeout, tally, record):
    """Runs the full deck on each window. Markers count when they touch the window's checked area."""
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    cutter = Cutter(gds, deck)
    print(f"{name}: {len(windows)} windows of {gds}, {jobs} jobs", flush=True)

    # Windows are cut one at a time as jobs free up, to keep the disk use to one GDS a job
    lock = threading.Lock()

    def one(number, window, area):
        with lock:
            path = cutter.cut(window, area, folder / f"window{number:04d}.gds")
        began = time.time()
        problem = run_deck(deck_file, path, path.with_suffix(".lyrdb"), path.with_suffix(".log"), timeout)
        return number, window, area, path, problem, time.time() - began

    failures, seconds, times = [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(one, number, window, area) for number, window, area in windows]
        for future in concurrent.futures.as_completed(futures):
            number, window, area, path, problem, elapsed = future.result()
            seconds.append(elapsed)
            times.append(f"{number} {window.left:g} {window.bottom:g} {elapsed:.1f}\n")
            where = f"window {number} ({window.left:g}, {window.bottom:g}) um"
            if problem:
                failures.append(f"{where}: {problem}, see {path.with_suffix('.log')}")
                continue
            try:
                judged = 0
                for rule, box in read_markers(path.with_suffix(".lyrdb"), deck):
                    if any(touches(box, piece) for piece in area):
                        tally.add(rule, box)
                        judged += rule in JUDGED
            except (CheckError, ElementTree.ParseError) as error:
                failures.append(f"{where}: {error}")
                continue
            path.unlink()
            if not judged:
                path.with_suffix(".lyrdb").unlink()
            if len(seconds) % 20 == 0:
                print(f"{name}: {len(seconds)} of {len(windows)} windows, {time.time() - start:.0f} s", flush=True)
    wall = time.time() - start
    (folder / "times.txt").write_text("".join(sorted(times, key=lambda line: int(line.split()[0]))))
    record.append((name, f"{len(windows)} windows, {jobs} jobs", wall, sum(seconds), failures))
    print(f"{name}: {wall:.0f} s wall, {sum(seconds) / max(len(seconds), 1):.1f} s per window per job", flush=True)


# Parts
def whole_die(arguments, deck, folder, tally, record):
    folder.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(str(arguments.top_gds))
    merge_pins(layout, deck.conductors)
    gds = folder / "die.gds"
    layout.write(str(gds))
    deck_file = deck.write(folder / "back_end.drc", ["deep", f"threads({arguments.jobs})", "verbose(true)"], BACK_END)
    report, log = folder / "back_end.lyrdb", folder / "back_end.log"
    print(f"part 1: back-end rules on the whole of {arguments.top_gds}, deep, {arguments.jobs} threads", flush=True)
    start = time.time()
    problem = run_deck(deck_file, gds, report, log, arguments.die_timeout)
    failures = [f"whole die: {problem}, see {log}"] if problem else []
    if not problem:
        try:
            for rule, box in read_markers(report, deck):
                tally.add(rule, box)
        except (CheckError, ElementTree.ParseError) as error:
            failures.append(f"whole die: {error}")
    wall = time.time() - start
    record.append(("part 1", f"whole die, back-end rules, {arguments.jobs} threads", wall, wall, failures))
    gds.unlink()
    print(f"part 1: {wall:.0f} s", flush=True)


def lane_boxes(top, lane):
    """Outlines of the lane's placements in the top, from the GDS's instances."""
    boxes = []
    for instance in top.each_inst():
        if re.sub(r"\$\d+$", "", instance.cell.name) == lane:
            if instance.is_regular_array():
                raise CheckError(f"the top places {lane} as an array, which this script does not unfold")
            boxes.append(instance.dbbox())
    return boxes


def foreign_shapes(layout, top, lane, boxes, deck):
    """Boxes of the top's own shapes inside a lane on layers that the whole-die part does not cover."""
    lanes = [cell.cell_index() for cell in layout.each_cell() if re.sub(r"\$\d+$", "", cell.name) == lane]
    found = []
    back_end = {deck.levels[name.lower()] for name in BACK_END}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in deck.inputs or info.layer in back_end or info.datatype not in (DRAWN, PIN):
            continue
        for box in boxes:
            shapes = top.begin_shapes_rec_overlapping(index, box.to_itype(layout.dbu))
            shapes.unselect_cells(lanes)
            found += [shape.shape().dbbox().transformed(shape.dtrans()) for shape in shapes.each()]
    return found


def same_lane(layout, lane, lane_gds):
    """True when the top's lane cell holds exactly the lane's GDS."""
    other = db.Layout()
    other.read(str(lane_gds))
    # The top has layers that the lane lacks, and the comparison counts a missing layer as a difference
    for index in layout.layer_indexes():
        other.layer(layout.get_info(index))
    cell = next(cell for cell in layout.each_cell() if re.sub(r"\$\d+$", "", cell.name) == lane)
    return db.LayoutDiff().compare(cell, other.top_cell(), db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent)


def top_windows(arguments, deck):
    layout = db.Layout()
    layout.read(str(arguments.top_gds))
    top = layout.top_cell()
    boxes = lane_boxes(top, arguments.lane_cell)
    if not boxes:
        raise CheckError(f"{arguments.top_gds} places no cell {arguments.lane_cell}")
    if not same_lane(layout, arguments.lane_cell, arguments.lane_gds):
        raise CheckError(f"the top's {arguments.lane_cell} differs from {arguments.lane_gds}, so part 2 does not cover its lanes")
    foreign = foreign_shapes(layout, top, arguments.lane_cell, boxes, deck)

    # A window that reaches into a lane is checked outside the lane only,
    # with the lane's shapes within the margin, since part 2 covers the rest
    dbu = layout.dbu
    lanes = db.Region([box.to_itype(dbu) for box in boxes])
    chosen, inside = [], 0
    for number, window in enumerate(grid(top.dbbox())):
        if any(window.touches(shape) for shape in foreign):
            chosen.append((number, window, [window]))
            continue
        outside = (db.Region(window.to_itype(dbu)) - lanes).merged()
        if outside.is_empty():
            inside += 1
            continue
        chosen.append((number, window, [piece.bbox().to_dtype(dbu) for piece in outside.decompose_trapezoids_to_region().each()]))
    note = (f"{len(chosen)} of {len(chosen) + inside} windows, outside the lanes only; {inside} lie wholly inside the"
            f" {len(boxes)} placements of {arguments.lane_cell}; {len(foreign)} shapes of the top's own below M4 lie inside them")
    return chosen, note


def write_results(folder, tally_by_part, record, notes, deck):
    failures = [failure for *_, part_failures in record for failure in part_failures]
    unknown = sorted({rule for tally in tally_by_part.values() for rule in tally.unknown})
    if unknown:
        failures.append(f"rules that the script cannot classify: {' '.join(unknown)}")

    lines = [f"deck {deck.path}: {len(deck.rules())} rules, {len(deck.rules() & STOCK)} stock (not judged)"]
    lines += notes
    for name, scope, wall, busy, part_failures in record:
        state = f"{len(part_failures)} failed" if part_failures else "ran"
        lines.append(f"{name}: {scope}, {wall:.0f} s wall, {busy:.0f} s of deck runs, {state}")
    lines.append("")
    lines.append(f"{'part':8} {'rule':22} {'markers':>8}  positions (um, lane parts in the lane's own frame)")
    judged_total, rules_failed = 0, set()
    database = rdb.ReportDatabase("drc_whole")
    violations = []
    for part, tally in tally_by_part.items():
        cell = database.create_cell(part.replace(" ", "_"))
        for rule in sorted(tally.judged):
            boxes = sorted(tally.judged[rule])
            judged_total += len(boxes)
            rules_failed.add(rule)
            places = ", ".join(f"({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})" for box in boxes[:4])
            lines.append(f"{part:8} {rule:22} {len(boxes):8}  {places}{' ...' if len(boxes) > 4 else ''}")
            category = database.category_by_path(rule) or database.create_category(rule)
            for box in boxes:
                database.create_item(cell, category).add_value(db.DBox(*box))
                violations.append(f"{part.replace(' ', '_')} {rule} {' '.join(f'{value:.4f}' for value in box)}")
    lines.append("")
    for part, tally in tally_by_part.items():
        stock = ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(tally.stock.items()))
        lines.append(f"{part}: not judged (stock): {stock or 'none'}")
    lines.append("")
    for failure in failures:
        lines.append(f"error: {failure}")
    passed = not failures and not judged_total
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"DRC WHOLE {verdict}: {judged_total} markers of {len(rules_failed)} judged rules, {len(failures)} runs failed")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    (folder / "violations.txt").write_text("".join(line + "\n" for line in violations))
    database.save(str(folder / "violations.lyrdb"))
    print("\n".join(lines), flush=True)
    return passed


# Part 2 ahead of the top
# The lane's windows need only the lane's GDS, so make signoff runs them
# while the top is still being built, and the whole run then reads them
# back. The saved part names the lane GDS and the full deck by content
# hash, and a run whose lane GDS or deck differs fails rather than use it.
def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def save_lane_part(path, lane_gds, full, tally, record, notes):
    """Writes part 2's markers and runs; 0 when every window ran."""
    data = {
        "lane_gds": str(lane_gds), "lane_gds_sha256": sha256(lane_gds), "deck_sha256": sha256(full),
        "notes": notes,
        "record": [list(entry) for entry in record],
        "tally": {kind: {rule: sorted(map(list, boxes)) for rule, boxes in getattr(tally, kind).items()}
                  for kind in ("judged", "stock", "unknown")},
    }
    Path(path).write_text(json.dumps(data, indent=1) + "\n")
    failures = [failure for *_, part_failures in record for failure in part_failures]
    judged = sum(len(boxes) for boxes in tally.judged.values())
    for failure in failures:
        print(f"error: {failure}", flush=True)
    print(f"DRC WHOLE part 2 saved to {path}: {judged} judged markers, {len(failures)} runs failed;"
          f" the whole run judges them", flush=True)
    return 1 if failures else 0


def load_lane_part(path, lane_gds, full, tally, record):
    """Reads a saved part 2 into tally and record; fails on another lane GDS or deck."""
    if not Path(path).is_file():
        raise CheckError(f"no saved part 2 {path}")
    try:
        data = json.loads(Path(path).read_text())
        if data["lane_gds_sha256"] != sha256(lane_gds):
            raise CheckError(f"saved part 2 {path} was run on another lane GDS than {lane_gds}")
        if data["deck_sha256"] != sha256(full):
            raise CheckError(f"saved part 2 {path} was run with another deck")
        for kind in ("judged", "stock", "unknown"):
            for rule, boxes in data["tally"][kind].items():
                getattr(tally, kind)[rule] = {tuple(box) for box in boxes}
        for name, scope, wall, busy, failures in data["record"]:
            record.append((name, f"{scope}, saved before this run", wall, busy, failures))
        return f"part 2: read from {path}; " + "; ".join(note for note in data["notes"] if note.startswith("part 2"))
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"saved part 2 {path} cannot be read: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", type=Path, default=None, help="needed except with --lane-part-out")
    parser.add_argument("--lane-gds", type=Path, required=True)
    parser.add_argument("--lane-cell", default="ec_lane")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--parts", default="1,2,3", help="a subset runs while working, and never passes")
    parser.add_argument("--windows", default=None, help="START:STOP[:STEP] of each windowed part, while working")
    parser.add_argument("--lane-part-out", type=Path, default=None,
                        help="run part 2 alone and save it to this JSON file, for a later run's --lane-part")
    parser.add_argument("--lane-part", type=Path, default=None,
                        help="part 2 as saved by --lane-part-out, used in place of running it again")
    parser.add_argument("--window-timeout", type=int, default=1800)
    parser.add_argument("--die-timeout", type=int, default=4 * 3600)
    arguments = parser.parse_args()
    parts = set(arguments.parts.split(","))
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for old in ("summary.txt", "violations.txt", "violations.lyrdb"):
        (folder / old).unlink(missing_ok=True)

    try:
        if not DECK.is_file():
            raise CheckError(f"no deck {DECK}")
        deck = Deck(DECK)
        unknown = deck.rules() - STOCK - JUDGED
        if unknown:
            raise CheckError(f"the deck has rules that are neither stock nor judged here: {' '.join(sorted(unknown))}")
        if not deck.rules(BACK_END):
            raise CheckError("the deck has no sections M4 to M9, V4 to V8")
        if arguments.top_gds is None and not arguments.lane_part_out:
            raise CheckError("no --top-gds given")
        for path in (arguments.lane_gds,) if arguments.lane_part_out else (arguments.top_gds, arguments.lane_gds):
            if not path.is_file():
                raise CheckError(f"no file {path}")
        notes, record, tally_by_part = [], [], {}
        if parts - {"1", "2", "3"}:
            raise CheckError(f"unknown parts {arguments.parts}")
        if arguments.lane_part_out and (parts != {"2"} or arguments.windows or arguments.lane_part):
            raise CheckError("--lane-part-out runs part 2 alone, over every window")
        span = slice(*(int(value) if value else None for value in arguments.windows.split(":"))) if arguments.windows else slice(None)

        if "1" in parts:
            tally_by_part["part 1"] = Tally()
            whole_die(arguments, deck, folder / "part1", tally_by_part["part 1"], record)

        full = deck.write(folder / "full.drc", ["flat"])
        if arguments.lane_part and "2" in parts:
            tally_by_part["part 2"] = Tally()
            notes.append(load_lane_part(arguments.lane_part, arguments.lane_gds, full, tally_by_part["part 2"], record))
        elif "2" in parts:
            lane = db.Layout()
            lane.read(str(arguments.lane_gds))
            windows = [(number, window, [window]) for number, window in enumerate(grid(lane.top_cell().dbbox()))]
            notes.append(f"part 2: {len(windows)} windows of {arguments.lane_gds}, {lane.top_cell().name}")
            del lane
            tally_by_part["part 2"] = Tally()
            run_windows("part 2", arguments.lane_gds, windows[span], full, deck, folder / "part2",
                        arguments.jobs, arguments.window_timeout, tally_by_part["part 2"], record)
        if "3" in parts:
            windows, note = top_windows(arguments, deck)
            notes.append(f"part 3: {note}")
            tally_by_part["part 3"] = Tally()
            run_windows("part 3", arguments.top_gds, windows[span], full, deck, folder / "part3",
                        arguments.jobs, arguments.window_timeout, tally_by_part["part 3"], record)

        if arguments.lane_part_out:
            return save_lane_part(arguments.lane_part_out, arguments.lane_gds, full, tally_by_part["part 2"], record, notes)
        if parts != {"1", "2", "3"} or arguments.windows:
            notes.append(f"partial run: parts {arguments.parts}, windows {arguments.windows or 'all'}")
            record.append(("coverage", "partial", 0, 0, ["a partial run is never a pass"]))
    except CheckError as error:
        print(f"error: {error}\nDRC WHOLE FAIL", flush=True)
        (folder / "summary.txt").write_text(f"error: {error}\nDRC WHOLE FAIL\n")
        return 1
    return 0 if write_results(folder, tally_by_part, record, notes, deck) else 1


if __name__ == "__main__":
    sys.exit(main())
