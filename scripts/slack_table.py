#!/usr/bin/env python3
"""Writes the page of worst slack per clock pair from a flat timing run."""

import argparse
import csv
import json
import subprocess
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")
CLOCKS = ("clk_mac", "clk_upd", "clk_sym", "scan_clk", "none")
PORTS = {
    "west": "west inputs",
    "cfg": "north cfg",
    "sync_pulse": "sync_pulse",
    "scan": "scan ports",
    "rst_n": "rst_n",
    "east": "east outputs",
}
PLACES = ("top", "lane") + tuple(PORTS)
COLUMNS = ["mode", "corner", "check", "launch_clock", "launch_place", "capture_clock",
           "capture_place", "slack_ps", "status", "startpoint", "endpoint"]


def fail(text):
    sys.exit(f"slack_table: {text}")


def read_rows(flat):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = flat / f"slack_{mode}_{corner}.csv"
            if not path.exists():
                fail(f"{path} is missing")
            with path.open(newline="") as handle:
                reader = csv.DictReader(handle)
                if reader.fieldnames != COLUMNS:
                    fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
                found = 0
                for line, row in enumerate(reader, start=2):
                    where = f"{path}:{line}"
                    if None in row or None in row.values():
                        fail(f"{where}: {len(COLUMNS)} fields expected")
                    if (row["mode"], row["corner"]) != (mode, corner) or row["check"] not in CHECKS \
                            or row["launch_clock"] not in CLOCKS or row["capture_clock"] not in CLOCKS \
                            or row["launch_place"] not in PLACES or row["capture_place"] not in PLACES:
                        fail(f"{where}: unexpected row {list(row.values())}")
                    if row["status"] == "no path":
                        if row["slack_ps"] or row["startpoint"] or row["endpoint"]:
                            fail(f"{where}: a pair without a path has a slack or a path")
                        row["slack"] = None
                    elif row["status"] in ("met", "violated"):
                        try:
                            row["slack"] = float(row["slack_ps"])
                        except ValueError:
                            fail(f"{where}: slack {row['slack_ps']!r} is not a number")
                        wrong_sign = row["slack"] > 0 if row["status"] == "violated" else row["slack"] < 0
                        if wrong_sign:
                            fail(f"{where}: status {row['status']} with slack {row['slack']}")
                    else:
                        fail(f"{where}: status {row['status']!r} unknown")
                    rows.append(row)
                    found += 1
                if not found:
                    fail(f"{path} has no rows")
    return rows


def read_inputs(path):
    estimate = None
    files = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "estimate" and words[1] in ("0", "1"):
            estimate = words[1] == "1"
        elif len(words) == 2 and len(words[0]) == 64:
            files.append((words[1], words[0]))
        else:
            fail(f"{path}: line {line!r} not understood")
    if estimate is None or not files:
        fail(f"{path} names no inputs")
    return estimate, files


def read_lane_report(path):
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    fail(f"{path} has no figure {key}")
                slacks[mode, corner, check] = figures[key] * 1000.0
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("8_final.odb")]
    return report, slacks, layouts


def read_divider_log(path):
    """Steps of the divider phase log, each with its phases.

    A step ends in a line of phases, one per divider. The bench prints
    during a step an indented row "at R + n" for each edge at which the
    dividers disagreed, and after the step's line an indented line that
    ends in "(information only)" when the step lies outside the checked
    cases. Every other step must show all dividers in one phase, and any
    other line fails.
    """
    lines = path.read_text().splitlines()
    if [line for line in lines if line.startswith("DIVIDER PHASE")] != ["DIVIDER PHASE PASS"]:
        fail(f"{path} does not show the divider phase simulation passing")
    start = next((index for index, line in enumerate(lines) if line.startswith("phase after")), None)
    if start is None:
        fail(f"{path} has no table of phases")
    dividers = lines[start].split()[2:]
    steps = []
    notes = []
    pending = []
    for line in lines[start + 1:]:
        if line.startswith("DIVIDER PHASE"):
            break
        if line.endswith("(information only)"):
            if not line.startswith(" "):
                notes.append(line.strip())
            elif not steps or steps[-1]["information"] or len(steps[-1]["rows"]) < 2 or pending:
                fail(f"{path}: line {line!r} follows no step with rows out of phase")
            else:
                steps[-1]["information"] = line.strip()
            continue
        words = line.split()
        if len(words) <= len(dividers) or not all(word.isdigit() for word in words[-len(dividers):]):
            fail(f"{path}: line {line!r} not understood")
        phases = words[-len(dividers):]
        label = " ".join(words[:-len(dividers)])
        if line.startswith(" "):
            if not label.startswith("at R + "):
                fail(f"{path}: line {line!r} not understood")
            pending.append((label, phases))
        else:
            steps.append({"name": label, "rows": pending + [(label, phases)], "information": None})
            pending = []
    if pending:
        fail(f"{path}: rows {pending[0][0]!r} and on end no step")
    if not steps:
        fail(f"{path} has no phases")
    for step in steps:
        if step["information"]:
            continue
        for label, phases in step["rows"]:
            if len(set(phases)) != 1:
                fail(f"{path}: step {step['name']!r} ({label}) does not show every divider in one phase")
    if notes and not any(step["information"] for step in steps):
        fail(f"{path}: {notes[0]!r} names no step")
    return dividers, steps, notes


def name(clock, place, by_level):
    if place in PORTS:
        return f"{PORTS[place]} ({clock})" if clock != "none" else f"{PORTS[place]} (no clock)"
    return f"{place} {clock}" if by_level else clock


def rank(clock, place):
    return (PLACES.index(place) if place in PORTS else 0, CLOCKS.index(clock), PLACES.index(place))


def pairs(rows, mode, by_level):
    found = {}
    for row in rows:
        if row["mode"] != mode:
            continue
        launch = (row["launch_clock"], row["launch_place"])
        capture = (row["capture_clock"], row["capture_place"])
        key = (name(*launch, by_level), name(*capture, by_level))
        entry = found.setdefault(key, {"rank": (rank(*launch), rank(*capture)), "slack": {}})
        if row["slack"] is not None:
            slot = (row["corner"], row["check"])
            entry["slack"][slot] = min(row["slack"], entry["slack"].get(slot, row["slack"]))
    return sorted(found.items(), key=lambda item: item[1]["rank"])


def figure(slack):
    return "no path" if slack is None else f"{slack:+.1f}"


def table(title, first, second, entries):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", f"   * - {first}", f"     - {second}"]
    lines += [f"     - {check} {corner}" for check in CHECKS for corner in CORNERS]
    for (left, right), entry in entries:
        lines += [f"   * - {left}", f"     - {right}"]
        lines += [f"     - {figure(entry['slack'].get((corner, check)))}" for check in CHECKS for corner in CORNERS]
    return lines + [""]


def pair_tables(rows, by_level):
    lines = []
    for mode in MODES:
        entries = pairs(rows, mode, by_level)
        shown = [entry for entry in entries if entry[1]["slack"] or not any(
            side.split(" (")[0] in PORTS.values() for side in entry[0])]
        lines += table(f"{mode} mode", "launch", "capture", shown)
    lines += ["A port group has no path to or from any group that it is not listed with. The CSV files of",
              "the run mark every such pair.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, default=Path("build/checks/flat"),
                        help="folder of the flat timing run, with slack_MODE_CORNER.csv and inputs.txt")
    parser.add_argument("--lane-report", type=Path, default=Path("build/signoff/ec_lane/report.json"))
    parser.add_argument("--divider-log", type=Path, default=Path("build/divider_phase/run.log"))
    parser.add_argument("--out", type=Path, default=Path("doc/slack_table.rst"))
    arguments = parser.parse_args()

    for path in (arguments.flat / "inputs.txt", arguments.lane_report, arguments.divider_log):
        if not path.exists():
            fail(f"{path} is missing")
    rows = read_rows(arguments.flat)
    estimate, files = read_inputs(arguments.flat / "inputs.txt")
    report, lane, layouts = read_lane_report(arguments.lane_report)
    dividers, steps, notes = read_divider_log(arguments.divider_log)
    checked = [step["name"] for step in steps if not step["information"]]
    information = [step for step in steps if step["information"]]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()

    worst = {}
    for row in rows:
        slot = (row["mode"], row["corner"], row["check"])
        if row["slack"] is not None and (slot not in worst or row["slack"] < worst[slot]["slack"]):
            worst[slot] = row
    violated = sorted((row for row in rows if row["status"] == "violated"), key=lambda row: row["slack"])

    out = [
        f".. Generated by scripts/slack_table.py at commit {commit} from the flat timing run in "
        f"{arguments.flat}, with {arguments.lane_report} and {arguments.divider_log}. Do not edit.",
        "",
        "Slack per clock pair",
        "====================",
        "",
        "The block is timed flat, with the top's final netlist and parasitics and the lane's final",
        "netlist and parasitics read into each of the eight lane instances. The clocks are the real",
        "generated ones, so the nine clk_sym gates (the top's and one in each lane) carry one clk_sym",
        "and each lane's clk_upd gate carries clk_upd. The constraints are those of",
        "``constraints/ec_top.func.sdc`` and ``constraints/ec_top.shift.sdc``, with the lanes' own",
        "SRAM derate. As in sign-off, the clock gates' falling-edge arc is read without its condition,",
        "which would otherwise stop every rising edge at a gate in shift mode. Each mode is timed at",
        "SS, TT and FF, setup and hold at each corner, by ``scripts/flat_timing.tcl``",
        "(``make flat-timing``). All slacks are in ps.",
        "",
    ]
    if estimate:
        out += [
            "These figures are an ESTIMATE ONLY. The netlists come from databases before routing, and",
            "their parasitics are estimated from placement, not extracted.",
            "",
        ]
    out += ["The run read these files (first 12 digits of each SHA-256):", ""]
    out += [f"* ``{path}`` ({digest[:12]})" for path, digest in files]
    out += ["", "The worst slack of the whole block is:", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - mode", "     - check"]
    out += [f"     - {corner}" for corner in CORNERS]
    for mode in MODES:
        for check in CHECKS:
            out += [f"   * - {mode}", f"     - {check}"]
            out += [f"     - {figure(worst[mode, corner, check]['slack'] if (mode, corner, check) in worst else None)}"
                    for corner in CORNERS]
    out += [""]
    if violated:
        out += [f"The check fails. {len(violated)} of the run's rows have negative slack, and the worst are:", ""]
        out += [f"* {row['mode']} {row['corner']} {row['check']} {row['slack']:+.1f} ps, ``{row['startpoint']}`` "
                f"to ``{row['endpoint']}``" for row in violated[:5]]
        out += [""]
    else:
        out += ["No clock pair has negative slack in either mode or at any corner.", ""]

    named = {}
    for row in rows:
        if row["mode"] == "func" and row["launch_clock"] == row["capture_clock"] == "clk_sym" \
                and (row["launch_place"], row["capture_place"]) in (("top", "lane"), ("lane", "top")):
            pair = "top to lane" if row["launch_place"] == "top" else "lane to top"
            multicycle = "setup 4, hold 3, -end" if pair == "top to lane" else "setup 4, hold 3, -start"
            entry = named.setdefault((pair, multicycle), {"rank": pair != "top to lane", "slack": {}})
            entry["slack"][row["corner"], row["check"]] = row["slack"]
    if len(named) != 2:
        fail("the function mode rows lack the top-to-lane or lane-to-top clk_sym pair")
    phase = (f"The log ``{arguments.divider_log}`` shows all {len(dividers)} dividers in one phase at the end "
             f"of each of its {len(steps)} steps ({', '.join(step['name'] for step in steps)}) and ends in "
             f"``DIVIDER PHASE PASS``.")
    if information:
        phase += (" During " + "; ".join(
            f"step \"{step['name']}\" they were "
            + step["information"].replace(" (information only)", "").replace("out of phase after release on ",
                                                                              "out of phase on ")
            for step in information) + ", which the bench reports for information only")
        phase += "".join(f", and it counts {note.replace(' (information only)', '')}" for note in notes)
        phase += (". ``doc/interface.rst`` (Reset and start-up) asks for ``rst_n`` low across nine clk_mac "
                  "edges: after a shorter low level the top's clk_sym can be out of phase with the lanes' "
                  "until the next ``sync_pulse``.")
    out += [
        "Top to lane on clk_sym",
        "----------------------",
        "",
        "The top's clk_sym registers launch the lane inputs (``rx_``, ``tx_``, ``word_valid``, ``cfg_``",
        "and ``load_``), and the lanes' clk_sym registers launch their outputs (``out_``, ``sts_`` and",
        "``save_``) to the top's clk_sym registers. In the top's own timing each lane is a Liberty view",
        "that times these pins against its clk_mac pin, so the top's SDC declares them as multicycle",
        "paths of clk_mac (setup 4 and hold 3, with ``-end`` into the lanes and ``-start`` out of",
        "them). In the flat run both ends are real clk_sym registers, so the flat script leaves those",
        "multicycles out. The clock gives the same relation by itself, with the capture edge one",
        "clk_sym period (3,750 ps, four clk_mac cycles) after launch for setup and at the launch edge",
        "for hold.",
        "",
        "Both forms are correct only while every lane's divider runs in phase with the top's. All nine",
        "dividers leave reset and realign on the same clk_mac edge, and ``tests/divider_phase``",
        "simulates this after reset and after sync realignments.",
    ]
    out += textwrap.wrap(phase, 96) + [""]
    out += table("Function mode", "pair", "multicycle", sorted(named.items(), key=lambda item: item[1]["rank"]))

    out += [
        "Clock pairs across the block",
        "----------------------------",
        "",
        "Each row is the worst path from one clock to another anywhere in the block, the top's and the",
        "lanes' registers together. The port groups stand on their own and are named with the clock",
        "of their input or output delay. A pair without a path in the run is marked \"no path\".",
        "",
    ]
    out += pair_tables(rows, by_level=False)
    if any(row["launch_place"] == "rst_n" and row["slack"] is not None for row in rows):
        out += ["The rst_n rows show the bound of one clk_mac period (937.5 ps) that ``set_max_delay`` puts",
                "on the reset wire. Release is resynchronized, so the pin has no hold check.", ""]

    out += [
        "Clock pairs by level",
        "--------------------",
        "",
        "The same paths are split here by where they start and end: the top's registers, the lanes'",
        "registers (the worst of the eight instances) and the port groups.",
        "",
    ]
    out += pair_tables(rows, by_level=True)

    layout = f" of the layout with SHA-256 {layouts[0][:12]}" if len(layouts) == 1 else ""
    out += ["The lane on its own", "-------------------", ""]
    out += textwrap.wrap(
        f"The lane's sign-off{layout} times ``{report.get('name')}`` alone, against its own port "
        f"budgets. Its worst slack over all clocks is taken from ``{arguments.lane_report}`` (verdict "
        f"{report.get('verdict')}), which gives no split by clock pair.", 96)
    out += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - mode",
        "     - check",
    ]
    out += [f"     - {corner}" for corner in CORNERS]
    for mode in MODES:
        for check in CHECKS:
            out += [f"   * - {mode}", f"     - {check}"]
            out += [f"     - {figure(lane[mode, corner, check])}" for corner in CORNERS]
    out += [""]

    arguments.out.write_text("\n".join(out))
    print(f"slack_table: wrote {arguments.out} from {len(rows)} rows, {len(violated)} with negative slack")


if __name__ == "__main__":
    main()
