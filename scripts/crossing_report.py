#!/usr/bin/env python3
# ============================================================================
# crossing_report.py  Crossing report from the flat-timing summary
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

MODE = "func"
CORNERS = ("SS", "FF")
LANES = tuple(f"u_lane{index}" for index in range(8))
LEVEL_TARGET = 80
HIERARCHY_TARGET = 100
RATIOS = ("clk_half / clk_core", "clk_qtr / clk_core")
CROSSINGS = (("top", RATIOS[0]),) + tuple((lane, ratio) for lane in LANES for ratio in RATIOS)

TITLE = "Flat timing of snap_top with eight snap_lane instances"
COLUMNS = ["mode", "corner", "kind", "scope", "clocks", "setup_ps", "hold_ps", "skew_ps", "target", "result"]

FIGURE = r"-|-?\d+\.\d"
ROW = re.compile(
    r"^(?P<mode>func|shift)\s+(?P<corner>[A-Z]+)\s+(?P<kind>check|group|crossing|interface)\s+"
    r"(?P<scope>-|top|u_lane\d+)\s+(?P<clocks>\S.*?)\s+"
    rf"(?P<setup>{FIGURE})\s+(?P<hold>{FIGURE})\s+(?P<skew>{FIGURE})\s+(?P<target>-|\d+)\s+"
    r"(?P<result>met|MISS|no paths)$")
PARASITICS = re.compile(r"^Parasitics: top (\S+) at SS, (\S+) at FF; lane (\S+) at SS, (\S+) at FF$")
TARGETS = re.compile(r"^Skew is .* targets (\d+) ps within a level, (\d+) ps between levels$")
FOOTER = re.compile(r"^(\d+) of (\d+) rows miss their targets$")
CHECK = re.compile(r"^check_setup, (\d+) lines$")


def stop(message):
    sys.exit(f"crossing_report: {message}")


# ============================================================================
# Summary
# ============================================================================

def figure(text):
    return None if text == "-" else float(text)


def read_summary(path):
    try:
        with open(path) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        stop(f"cannot read the flat-timing summary: {error}")

    def line(number):
        return lines[number - 1] if number <= len(lines) else "(end of file)"

    def refuse(number, what):
        stop(f"{path} line {number}: {what}: {line(number)}")

    if line(1) != TITLE:
        refuse(1, "not a flat-timing summary")
    if not line(2).startswith("Netlists: "):
        refuse(2, "no netlist line")
    parasitics = PARASITICS.match(line(3))
    if not parasitics:
        refuse(3, "parasitics line not understood")
    if not line(4).startswith("Ideal clock networks: "):
        refuse(4, "no ideal clock line")
    targets = TARGETS.match(line(5))
    if not targets:
        refuse(5, "skew target line not understood")
    if (int(targets[1]), int(targets[2])) != (LEVEL_TARGET, HIERARCHY_TARGET):
        refuse(5, f"targets differ from {LEVEL_TARGET} and {HIERARCHY_TARGET} ps")
    if line(6) != "":
        refuse(6, "no blank line after the header")
    if line(7).split() != COLUMNS:
        refuse(7, "table heading not understood")
    if not line(8) or set(line(8)) != {"-"}:
        refuse(8, "no rule under the table heading")

    # Rows run to the first blank line
    rows = []
    number = 9
    while number <= len(lines) and lines[number - 1] != "":
        match = ROW.match(lines[number - 1])
        if not match:
            refuse(number, "row not understood")
        row = match.groupdict()
        row["line"] = number
        for name in ("setup", "hold", "skew"):
            row[name] = figure(row[name])
        row["target"] = None if row["target"] == "-" else int(row["target"])
        rows.append(row)
        number += 1
    if not rows:
        refuse(number, "no table rows")

    # Footer counts every table row, so a cut table shows here
    footer = FOOTER.match(line(number + 1))
    if not footer:
        refuse(number + 1, "no row count after the table")
    misses = sum(row["result"] == "MISS" for row in rows)
    if (int(footer[1]), int(footer[2])) != (misses, len(rows)):
        refuse(number + 1, f"the table holds {len(rows)} rows and {misses} misses")
    for rest in range(number + 2, len(lines) + 1):
        if lines[rest - 1].strip():
            refuse(rest, "text after the row count")

    return {
        "netlists": line(2).split(": ", 1)[1],
        "parasitics": {"top": parasitics.group(1, 2), "lane": parasitics.group(3, 4)},
        "ideal": line(4).split(": ", 1)[1],
        "rows": rows,
    }


# ============================================================================
# Selection and verdicts
# ============================================================================

def expected_keys():
    return ([("check", "-", None)] + [("crossing", scope, ratio) for scope, ratio in CROSSINGS]
            + [("interface", lane, None) for lane in LANES])


def row_key(row):
    if row["kind"] == "crossing":
        return (row["kind"], row["scope"], row["clocks"])
    return (row["kind"], row["scope"], None)


def describe(corner, key):
    kind, scope, clocks = key
    if kind == "check":
        return f"the {MODE} {corner} check_setup row"
    if kind == "crossing":
        return f"the {MODE} {corner} crossing row of {scope}, {clocks}"
    return f"the {MODE} {corner} interface row of {scope}"


def select(path, rows):
    problems = []
    chosen = {}
    for corner in CORNERS:
        found = {}
        for row in rows:
            if row["mode"] != MODE or row["corner"] != corner or row["kind"] == "group":
                continue
            key = row_key(row)
            if key in found:
                problems.append(f"{path} line {row['line']}: {describe(corner, key)} appears twice")
            found[key] = row
        if not found:
            problems.append(f"{path} has no {MODE} {corner} rows")
            continue
        expected = expected_keys()
        for key in expected:
            if key not in found:
                problems.append(f"{path} lacks {describe(corner, key)}")
        for key, row in found.items():
            if key not in expected:
                problems.append(f"{path} line {row['line']}: unexpected {MODE} {corner} {row['kind']} row "
                                f"{row['scope']} {row['clocks']}")
        chosen[corner] = found
    if problems:
        stop("\ncrossing_report: ".join(problems))
    return chosen


def judge(path, row, target):
    if row["target"] != target:
        stop(f"{path} line {row['line']}: target {row['target']} ps where {target} ps applies")
    if row["result"] == "no paths" or None in (row["setup"], row["hold"], row["skew"]):
        row["misses"] = ["no paths"]
        return row
    misses = []
    if row["setup"] < 0:
        misses.append("setup")
    if row["hold"] < 0:
        misses.append("hold")
    if abs(row["skew"]) > target:
        misses.append("skew")
    if misses and row["result"] == "met":
        stop(f"{path} line {row['line']}: figures miss the target but the row reads met")

    # A miss by less than the last printed digit shows only in the result
    if not misses and row["result"] == "MISS":
        misses.append("under 0.1 ps")
    row["misses"] = misses
    return row


def verdict(row):
    misses = row["misses"]
    if not misses:
        return "met"
    if misses == ["no paths"]:
        return "no paths, missed"
    if misses == ["under 0.1 ps"]:
        return "missed by under 0.1 ps"
    return " and ".join(misses) + " missed"


# ============================================================================
# Report
# ============================================================================

def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def plain(value):
    return "-" if value is None else f"{value:.1f}"


def list_table(widths, heading, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for cells in [heading] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    return lines + [""]


def heading(text, rule):
    return [text, rule * len(text), ""]


def scope_name(scope):
    return "snap_top" if scope == "top" else f"``{scope}``"


def clock_pairs(clocks):
    return ", ".join(pair.replace(">", " to ") for pair in clocks.split(","))


def worst(rows):
    setups = [row["setup"] for row in rows if row["setup"] is not None]
    holds = [row["hold"] for row in rows if row["hold"] is not None]
    skews = [row["skew"] for row in rows if row["skew"] is not None]
    return (min(setups) if setups else None, min(holds) if holds else None,
            max(skews, key=abs) if skews else None)


def row_name(corner, row):
    if row["kind"] == "crossing":
        return f"Crossing of {row['clocks'].replace(' / ', ' and ')} in {scope_name(row['scope'])} at {corner}"
    return f"Interface of {scope_name(row['scope'])} at {corner}"


def miss_figures(row):
    figures = {"setup": f"setup {signed(row['setup'])} ps", "hold": f"hold {signed(row['hold'])} ps",
               "skew": f"skew {plain(row['skew'])} ps", "under 0.1 ps": "missed by under 0.1 ps"}
    return " and ".join(figures.get(miss, miss) for miss in row["misses"])


def spef(name):
    return "none" if name == "none" else f"``{name}``"


def write_report(arguments, summary, crossings, interfaces, checks):
    every = [(corner, row) for corner in CORNERS for row in crossings[corner] + interfaces[corner]]
    missed = [(corner, row) for corner, row in every if row["misses"]]
    skew_missed = [(corner, row) for corner, row in missed if "skew" in row["misses"]]
    slack_missed = [(corner, row) for corner, row in missed if set(row["misses"]) - {"skew"}]
    unchecked = {corner: count for corner, count in checks.items() if count}
    estimate = "none" in summary["parasitics"]["top"] + summary["parasitics"]["lane"]
    overall = "met" if not missed and not unchecked else "missed"

    text = [
        ".. Generated by scripts/crossing_report.py (make crossing-report) from",
        "   the flat-timing summary. It must not be edited by hand.",
        "",
        "============================",
        "Prairie-SNAP Crossing Report",
        "============================",
        "",
    ]

    # Source
    text += heading("1 Source", "=")
    text += [
        "This report gives the setup slack, hold slack and skew at every ratio",
        "crossing of Prairie-SNAP in the func mode, at the SS and FF corners. The",
        "figures come from flat timing of snap_top with its eight snap_lane",
        "instances. Skew is the capturing register's clock latency less the",
        "launching one's. The target is 80 ps for the crossings between a divided",
        "clock and ``clk_core`` inside one level, and 100 ps for the paths through",
        "a lane's interface with the top (specification, section 9.4). A row",
        "meets its target when its setup and hold slacks are not negative and its",
        "skew is within the target either way.",
        "",
        "The report was produced from the run given in the following table.",
        "",
    ]
    top_ss, top_ff = summary["parasitics"]["top"]
    lane_ss, lane_ff = summary["parasitics"]["lane"]
    text += list_table([32, 68], ["Item", "Value"], [
        ["Run", arguments.run],
        ["Commit", arguments.commit],
        ["Summary", f"``{arguments.summary}``"],
        ["Netlists", ", ".join(f"``{name.strip()}``" for name in summary["netlists"].split(","))],
        ["Parasitics of snap_top", f"{spef(top_ss)} at SS, {spef(top_ff)} at FF"],
        ["Parasitics of snap_lane", f"{spef(lane_ss)} at SS, {spef(lane_ff)} at FF"],
        ["Clock networks", "propagated in both levels"],
        ["Constraint check (check_setup)", ", ".join(f"{checks[corner]} lines at {corner}" for corner in CORNERS)],
    ])
    if estimate:
        text += [
            "A level without parasitics is timed without wire delay, so these",
            "figures are estimates.",
            "",
        ]
    text += [
        "The register pairs behind each worst figure are listed in the files",
        "``crossings.txt`` and ``interfaces.txt`` of each flat-timing session.",
        "",
    ]

    # Verdict
    text += heading("2 Verdict", "=")
    count = len(every)
    if skew_missed:
        text.append(f"The skew misses its target at {len(skew_missed)} of {count} rows.")
    else:
        text.append(f"The skew is within its target at all {count} rows.")
    if slack_missed:
        text.append(f"Setup or hold misses its target at {len(slack_missed)} of {count} rows.")
    else:
        text.append("Setup and hold slack are not negative at any row.")
    for corner, findings in unchecked.items():
        text.append(f"At {corner}, check_setup reported {findings} lines in flat timing, and the paths"
                    " that they name may be unconstrained.")
    text.append(f"The overall verdict is **{overall}**" + (", as an estimate." if estimate else "."))
    text += ["", "The rows are summarized by group and corner in the following table.", ""]
    groups = []
    for title, table, target in (("Ratio crossings within a level", crossings, LEVEL_TARGET),
                                 ("Lane interfaces with the top", interfaces, HIERARCHY_TARGET)):
        for corner in CORNERS:
            rows = table[corner]
            setup, hold, skew = worst(rows)
            misses = sum(bool(row["misses"]) for row in rows)
            groups.append([title, corner, str(len(rows)), signed(setup), signed(hold), plain(skew), str(target),
                           "met" if not misses else f"{misses} missed"])
    text += list_table([30, 8, 8, 12, 12, 12, 8, 10],
                       ["Group", "Corner", "Rows", "Worst setup (ps)", "Worst hold (ps)", "Largest skew (ps)",
                        "Target (ps)", "Verdict"], groups)
    if missed:
        text += ["The rows that miss are the following.", ""]
        text += [f"* {row_name(corner, row)}, {miss_figures(row)}" for corner, row in missed] + [""]

    # Crossings
    text += heading("3 Ratio crossings within a level", "=")
    text += [
        "Each row covers the register pairs of one divided clock and ``clk_core``",
        "with both ends in the level that holds the clock's divider, in both",
        "directions.",
        "",
    ]
    for index, corner in enumerate(CORNERS, 1):
        text += heading(f"3.{index} {corner} corner", "-")
        text += [f"The ratio crossings at {corner} are given in the following table.", ""]
        text += list_table([14, 22, 13, 13, 13, 10, 15],
                           ["Level", "Clocks", "Setup (ps)", "Hold (ps)", "Skew (ps)", "Target (ps)", "Verdict"],
                           [[scope_name(row["scope"]), row["clocks"], signed(row["setup"]), signed(row["hold"]),
                             plain(row["skew"]), str(LEVEL_TARGET), verdict(row)] for row in crossings[corner]])

    # Interfaces
    text += heading("4 Lane interfaces with the top", "=")
    text += [
        "Each row covers every register pair on a path through the lane's pins",
        "other than its south ports, clocks, resets, ``test_mode`` and",
        "``scan_en``. The clock column lists the launching and capturing clocks",
        "that those pairs use.",
        "",
    ]
    for index, corner in enumerate(CORNERS, 1):
        text += heading(f"4.{index} {corner} corner", "-")
        text += [f"The lane interfaces at {corner} are given in the following table.", ""]
        text += list_table([11, 33, 11, 11, 11, 9, 14],
                           ["Lane", "Clocks", "Setup (ps)", "Hold (ps)", "Skew (ps)", "Target (ps)", "Verdict"],
                           [[scope_name(row["scope"]), clock_pairs(row["clocks"]), signed(row["setup"]),
                             signed(row["hold"]), plain(row["skew"]), str(HIERARCHY_TARGET), verdict(row)]
                            for row in interfaces[corner]])

    while text[-1] == "":
        text.pop()
    output = arguments.output
    try:
        with open(output + ".new", "w") as channel:
            channel.write("\n".join(text) + "\n")
        os.replace(output + ".new", output)
    except OSError as error:
        stop(f"cannot write the report: {error}")
    return overall, len(missed), count


# ============================================================================
# Main
# ============================================================================

def head_commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"no --commit given, and git rev-parse failed: {error}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Write the crossing report from a flat-timing summary.")
    parser.add_argument("--summary", required=True, help="summary.txt of make flat")
    parser.add_argument("--output", required=True, help="report, reStructuredText")
    parser.add_argument("--run", required=True, help="name of the run that gave the layout")
    parser.add_argument("--commit", help="commit of that run, by default the checkout's")
    arguments = parser.parse_args()

    if not arguments.run.strip():
        stop("the run name is empty")
    if arguments.commit is None:
        arguments.commit = head_commit()
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        stop(f"commit {arguments.commit!r} is not a commit hash")

    summary = read_summary(arguments.summary)

    # Skew on an ideal clock network is zero by construction
    if summary["ideal"] != "none":
        stop(f"{arguments.summary} times {summary['ideal']} with ideal clocks, which gives no skew to report")

    chosen = select(arguments.summary, summary["rows"])
    crossings = {}
    interfaces = {}
    checks = {}
    for corner in CORNERS:
        found = chosen[corner]
        check = CHECK.match(found[("check", "-", None)]["clocks"])
        if not check:
            stop(f"{arguments.summary} line {found[('check', '-', None)]['line']}: check_setup row not understood")
        checks[corner] = int(check[1])
        crossings[corner] = [judge(arguments.summary, found[("crossing", scope, ratio)], LEVEL_TARGET)
                             for scope, ratio in CROSSINGS]
        interfaces[corner] = [judge(arguments.summary, found[("interface", lane, None)], HIERARCHY_TARGET)
                              for lane in LANES]

    overall, missed, count = write_report(arguments, summary, crossings, interfaces, checks)
    print(f"crossing report: {arguments.output}, {count} rows, {missed} missed, overall {overall}")


if __name__ == "__main__":
    main()
