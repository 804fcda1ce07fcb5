#!/usr/bin/env python3
# ============================================================================
# compare_lane_views.py  Lane view slacks against flat timing
# ============================================================================

import argparse
import re
import sys

COLUMNS = ("setup rise", "setup fall", "hold rise", "hold fall")


def read_slacks(path):
    slacks = {}
    try:
        channel = open(path)
    except OSError as error:
        sys.exit(f"compare_lane_views: {error}")
    with channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5 or not re.match(r"^u_lane\d/\w+(\[\d+\])?$", words[0]):
                sys.exit(f"compare_lane_views: {path} line {number} is not understood: {line.strip()}")
            values = []
            for word in words[1:]:
                try:
                    values.append(None if word == "-" else float(word))
                except ValueError:
                    sys.exit(f"compare_lane_views: {path} line {number} has no slack: {word}")
            slacks[words[0]] = values
    if not slacks:
        sys.exit(f"compare_lane_views: {path} holds no slack")
    return slacks


def kind_of(pin):
    name = pin.split("/")[1]
    if name.startswith("rst_"):
        return "reset"
    if name.startswith(("wd_stall", "sr_req_valid", "sr_req_segment", "bm_set_valid", "bm_set_index",
                        "bm_set_mask", "bm_scan_ready", "sg_valid", "sg_last", "sg_data", "sg_segment",
                        "sg_crc", "st_drained", "st_idle", "st_owned_count")):
        return "output"
    return "input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, either way")
    parser.add_argument("--output-hold", type=float, required=True,
                        help="ps by which the view may read an output's hold slack higher")
    parser.add_argument("--reset", type=float, required=True, help="ps, either way, at the reset pins")
    arguments = parser.parse_args()

    view = read_slacks(arguments.view)
    flat = read_slacks(arguments.flat)
    failures = []
    if set(view) != set(flat):
        for pin in sorted(set(view) ^ set(flat)):
            failures.append(f"FAIL {pin} is in only one of the runs")

    worst = {}
    for pin in sorted(set(view) & set(flat)):
        kind = kind_of(pin)
        for column, view_slack, flat_slack in zip(COLUMNS, view[pin], flat[pin]):
            if (view_slack is None) != (flat_slack is None):
                failures.append(f"FAIL {pin} {column}: a path in only one run (view {view_slack}, flat {flat_slack})")
                continue
            if view_slack is None:
                continue
            difference = view_slack - flat_slack
            low, high = -arguments.tolerance, arguments.tolerance
            if kind == "reset":
                low, high = -arguments.reset, arguments.reset
            elif kind == "output" and column.startswith("hold"):
                high = arguments.output_hold
            key = (kind, column)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, pin)
            if not low <= difference <= high:
                failures.append(f"FAIL {pin} {column}: view {view_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                f"difference {difference:+.1f} ps outside {low:+.0f} to {high:+.0f} ps")

    print(f"Lane view against flat timing at {arguments.corner}: {len(view)} lane pins, slack of the view less flat slack")
    for (kind, column), (difference, pin) in sorted(worst.items()):
        print(f"  {kind:7s} {column:11s} worst {difference:+7.1f} ps at {pin}")
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL {len(failures)} of the lane pins' slacks differ from flat timing")
        sys.exit(1)
    print(f"PASS every slack within {arguments.tolerance:.0f} ps of flat timing "
          f"(output hold up to {arguments.output_hold:.0f} ps higher, resets {arguments.reset:.0f} ps)")


if __name__ == "__main__":
    main()
