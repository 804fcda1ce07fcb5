#!/usr/bin/env python3
# ============================================================================
# pending_cover.py  Judged misses of an own check against pending rows
# ============================================================================

import argparse
import re
import sys

FIGURE = re.compile(r"([0-9]+(?:\.[0-9]+)?) ([a-z]+)")


def read_misses(path):
    """Pairs each FAIL line of a check's log with the MISS line after it."""
    misses = []
    bare = []
    with open(path) as channel:
        lines = [line.rstrip("\n") for line in channel]
    for number, line in enumerate(lines):
        if line.startswith("MISS ") and (number == 0 or not lines[number - 1].startswith("FAIL ")):
            raise ValueError(f"line {number + 1}: MISS without its FAIL line: {line}")
        if not line.startswith("FAIL "):
            continue
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if not following.startswith("MISS "):
            bare.append(line[5:])
            continue
        words = following.split()
        if len(words) < 4 or len(words) % 2:
            raise ValueError(f"line {number + 2}: unparsed MISS line: {following}")
        figures = []
        for value, unit in zip(words[2::2], words[3::2]):
            try:
                figures.append((float(value), unit))
            except ValueError:
                raise ValueError(f"line {number + 2}: unparsed figure '{value}' in: {following}")
        misses.append((words[1], figures, line[5:]))
    return misses, bare


def read_rows(path, check):
    """Rows CHECK/ITEM of the pending file, with the figures that open their reasons."""
    rows = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split(None, 1)
            if not words or not words[0].startswith(check + "/"):
                continue
            item = words[0][len(check) + 1:]
            reason = words[1] if len(words) > 1 else ""
            figures = []
            rest = reason
            while True:
                match = FIGURE.match(rest)
                if not match:
                    break
                figures.append((float(match.group(1)), match.group(2)))
                rest = rest[match.end():]
                if rest.startswith(", "):
                    rest = rest[2:]
                    continue
                break
            if not figures or not rest.startswith(":"):
                raise ValueError(f"{path}:{number}: row {words[0]} must open with its figures "
                                 f"('612.6 ps, 36 sinks: ...')")
            rows[item] = figures
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="row prefix, e.g. snap_top.check_clock_tree")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    try:
        misses, bare = read_misses(options.log)
        rows = read_rows(options.pending, options.check)
    except (OSError, ValueError) as error:
        print(f"{options.check}: {error}")
        return 1

    failed = False
    for text in bare:
        print(f"{options.check}: not coverable by a row: {text}")
        failed = True
    if not misses and not bare:
        print(f"{options.check}: the log holds no judged miss, so no row can cover its failure")
        failed = True

    seen = set()
    for item, figures, text in misses:
        seen.add(item)
        if item not in rows:
            print(f"{options.check}: miss of {item} is listed in no row: {text}")
            failed = True
            continue
        allowed = rows[item]
        if [unit for _, unit in allowed] != [unit for _, unit in figures]:
            print(f"{options.check}/{item}: row gives {allowed}, the check measures {figures}")
            failed = True
            continue
        worse = [(value, limit, unit) for (value, unit), (limit, _) in zip(figures, allowed) if value > limit + 1e-6]
        if worse:
            for value, limit, unit in worse:
                print(f"{options.check}/{item}: {value:g} {unit}, worse than the row's {limit:g} {unit}")
            failed = True
            continue
        shown = ", ".join(f"{value:g} {unit}" for value, unit in figures)
        print(f"{options.check}/{item}: open at {shown}, within its row")

    for item in sorted(set(rows) - seen):
        print(f"{options.check}/{item}: not missed here, its row may go")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
