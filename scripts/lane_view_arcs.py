#!/usr/bin/env python3
# ============================================================================
# lane_view_arcs.py  Mode conditions and divided-clock arcs for lane views
# ============================================================================

import argparse
import re
import sys

MODE_CONDITIONS = {"clk_core": "!test_mode", "clk_test": "test_mode"}


def fail(message):
    sys.exit(f"lane_view_arcs: {message}")


CHECK_KINDS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
# Checks of pins on clk_core, which replace write_timing_model's scalars
CORE_KINDS = tuple(f"core_{kind}" for kind in CHECK_KINDS)


def read_arcs(path):
    index = None
    input_index = None
    checks = {}
    core_checks = {}
    outputs = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind == "index_1":
                index = [float(word) for word in words[1:]]
            elif kind == "input_index":
                input_index = [float(word) for word in words[1:]]
            elif (kind in CHECK_KINDS or kind in CORE_KINDS) and len(words) > 2:
                if input_index is None:
                    fail(f"{path} line {number}: a check before input_index")
                values = [float(word) for word in words[2:]]
                if len(values) != len(input_index):
                    fail(f"{path} line {number}: {len(values)} values for {len(input_index)} input slews")
                target = checks
                if kind in CORE_KINDS:
                    target = core_checks
                    kind = kind[len("core_"):]
                check, rf = kind.split("_")
                target.setdefault(words[1], {}).setdefault(check, {})[rf] = values
            elif kind == "output" and len(words) > 4 and words[2] in ("rise", "fall") \
                    and words[3] in ("delay", "transition"):
                table = outputs.setdefault(words[1], {})
                table[(words[2], words[3])] = [float(word) for word in words[4:]]
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    if outputs and index is None:
        fail(f"{path} gives output tables but no index_1")
    for pin, table in outputs.items():
        for key in [(rf, item) for rf in ("rise", "fall") for item in ("delay", "transition")]:
            if key not in table:
                fail(f"{path}: output {pin} has no {key[0]} {key[1]} table")
            if len(table[key]) != len(index):
                fail(f"{path}: output {pin} {key[0]} {key[1]} has {len(table[key])} values for {len(index)} loads")
    for table in (checks, core_checks):
        for pin, kinds in table.items():
            if pin in outputs:
                fail(f"{path}: {pin} has both checks and output tables")
            if "setup" not in kinds:
                fail(f"{path}: {pin} has no setup check")
            for check, edges in kinds.items():
                if set(edges) != {"rise", "fall"}:
                    fail(f"{path}: {pin} {check} lacks a rise or a fall table")
    both = sorted(set(checks) & set(core_checks))
    if both:
        fail(f"{path}: {', '.join(both[:5])} given both divided-clock and clk_core checks")
    return index, input_index, checks, core_checks, outputs


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def check_groups(pin, kinds, input_index):
    lines = []
    for kind in ("hold", "setup"):
        if kind not in kinds:
            continue
        lines += [
            "      timing() {",
            '        related_pin : "clk_core";',
            f"        timing_type : {kind}_rising;",
            f'        when : "{MODE_CONDITIONS["clk_core"]}";',
        ]
        for rf in ("rise", "fall"):
            lines += [
                f"        {rf}_constraint(divided_slew) {{",
                f'          index_1("{numbers(input_index)}");',
                f'          values("{numbers(kinds[kind][rf])}");',
                "        }",
            ]
        lines.append("      }")
    return lines


def output_group(pin, table, index):
    lines = [
        "      timing() {",
        '        related_pin : "clk_core";',
        "        timing_type : rising_edge;",
        f'        when : "{MODE_CONDITIONS["clk_core"]}";',
    ]
    for rf in ("rise", "fall"):
        for item, group in (("delay", f"cell_{rf}"), ("transition", f"{rf}_transition")):
            lines += [
                f"        {group}(divided_load) {{",
                f'          index_1("{numbers(index)}");',
                f'          values("{numbers(table[(rf, item)])}");',
                "        }",
            ]
    lines.append("      }")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty from write_timing_model")
    parser.add_argument("--arcs", required=True, help="measured divided-clock arcs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    index, input_index, checks, core_checks, outputs = read_arcs(arguments.arcs)
    wanted = set(checks) | set(outputs)
    with open(arguments.model) as channel:
        lines = channel.read().split("\n")

    result = []
    pin = None
    pin_related = set()
    related = None
    found = set()
    # The timing group being read, held back until its end for a pin whose
    # clk_core checks are replaced by tables
    group = None
    group_related = None
    group_type = None
    replaced = {}
    template_written = False
    for line in lines:
        if not template_written and re.match(r"^  (lu_table_template|type|cell) ?\(", line) \
                and (outputs or checks or core_checks):
            if outputs:
                result += [
                    "  lu_table_template(divided_load) {",
                    "    variable_1 : total_output_net_capacitance;",
                    f'    index_1("{numbers(index)}");',
                    "  }",
                ]
            if checks or core_checks:
                result += [
                    "  lu_table_template(divided_slew) {",
                    "    variable_1 : constrained_pin_transition;",
                    f'    index_1("{numbers(input_index)}");',
                    "  }",
                ]
            template_written = True
        target = result if group is None else group
        match = re.match(r'^    pin\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(1)
            pin_related = set()
        if pin in core_checks and line == "      timing() {":
            group = [line]
            group_related = None
            group_type = None
            continue
        related_match = re.match(r'^        related_pin : "([^"]+)";$', line)
        if related_match:
            related = related_match.group(1)
            pin_related.add(related)
            target.append(line)
            if related in MODE_CONDITIONS:
                target.append(f'        when : "{MODE_CONDITIONS[related]}";')
            if group is not None:
                group_related = related
            continue
        if re.match(r"^        when :", line):
            fail(f"{arguments.model}: pin {pin} already has a when condition")
        type_match = re.match(r"^        timing_type : (setup|hold)_rising;$", line)
        if type_match and group is not None:
            group_type = type_match.group(1)
        if group is not None and line == "      }":
            group.append(line)
            if group_related == "clk_core" and group_type in core_checks[pin]:
                replaced.setdefault(pin, set()).add(group_type)
            else:
                result += group
            group = None
            continue
        if group is not None:
            group.append(line)
            continue
        if pin is not None and line == "    }":
            if pin in wanted:
                if "clk_core" in pin_related:
                    fail(f"{arguments.model}: {pin} already has a clk_core arc, so it is no divided-clock pin")
                if pin in checks:
                    result += check_groups(pin, checks[pin], input_index)
                else:
                    result += output_group(pin, outputs[pin], index)
                found.add(pin)
            if pin in core_checks:
                if replaced.get(pin, set()) != set(core_checks[pin]):
                    fail(f"{arguments.model}: {pin} has no clk_core {' or '.join(sorted(core_checks[pin]))} "
                         f"check to replace, so it is no clk_core pin")
                result += check_groups(pin, core_checks[pin], input_index)
            pin = None
        result.append(line)

    missing = sorted(wanted - found) + sorted(set(core_checks) - set(replaced))
    if missing:
        fail(f"{arguments.model} has no pin {', '.join(missing[:5])}")
    conditions = {name: 0 for name in MODE_CONDITIONS}
    for line in result:
        condition = re.match(r'^        when : "([^"]+)";$', line)
        for name, text in MODE_CONDITIONS.items():
            if condition and condition.group(1) == text:
                conditions[name] += 1
    if not conditions["clk_core"] or not conditions["clk_test"]:
        fail(f"{arguments.model} lacks arcs of clk_core or clk_test ({conditions})")

    result.insert(0, f"/* Written by scripts/lane_view_arcs.py from {arguments.model} and {arguments.arcs} */")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(result))
    print(f"lane_view_arcs: {conditions['clk_core']} clk_core and {conditions['clk_test']} clk_test arcs "
          f"conditioned on test_mode; {len(checks)} divided-clock inputs and {len(outputs)} outputs "
          f"given clk_core arcs; {len(core_checks)} clk_core inputs given checks tabled over the input "
          f"slew; written to {arguments.out}")


if __name__ == "__main__":
    main()
