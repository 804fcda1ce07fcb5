#!/usr/bin/env python3
# ============================================================================
# lane_view_wrong_arc.py  Lane view with one divided-clock arc wrong
# ============================================================================

# The clk_core setup arc of sr_rsp_data[3] is written as if it were referred
# to the divided clock's root: the lane's clock insertion is left out, so the
# margin grows by that insertion at every input slew of its rise table and
# the top would see too little slack.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

insertion = re.search(r'pin\("clk_core"\) \{.*?timing_type : max_clock_tree_path;\s+'
                      r'cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)', text, re.S)
arc = re.search(r'(pin\("sr_rsp_data\[3\]"\) \{(?:(?!\n    \}).)*?related_pin : "clk_core";\s+'
                r'timing_type : setup_rising;\s+when : "!test_mode";\s+'
                r'rise_constraint\(divided_slew\) \{\s+index_1\("[^"]*"\);\s+values\(")'
                r'([-0-9., ]+)"', text, re.S)
if not insertion or not arc:
    sys.exit(f"lane_view_wrong_arc: {source} has no clk_core insertion or no setup table of sr_rsp_data[3]")

values = [float(value) for value in arc.group(2).split(",")]
wrong = ", ".join(f"{value + float(insertion.group(1)):.5f}" for value in values)
text = text[:arc.start(2)] + wrong + text[arc.end(2):]
open(target, "w").write(text)
print(f"lane_view_wrong_arc: sr_rsp_data[3] setup rise ({arc.group(2)}) ps written as ({wrong}) ps")
