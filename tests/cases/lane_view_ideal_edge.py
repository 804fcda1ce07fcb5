#!/usr/bin/env python3
# ============================================================================
# lane_view_ideal_edge.py  Lane view with one clk_core check at an ideal edge
# ============================================================================

# The clk_core setup tables of sg_ready are written as the scalar that
# write_timing_model gives, measured at an ideal input edge and without the
# lane's variation, at every input slew: the view that pass-10 used. The
# top would see more slack at that pin than flat timing does.

import re
import sys

view, model, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(view).read()
model_text = open(model).read()

scalar = re.search(r'pin\("sg_ready"\) \{(?:(?!\n    \}).)*?related_pin : "clk_core";\s+'
                   r'timing_type : setup_rising;\s+rise_constraint\(scalar\) \{\s+values\("([-0-9.]+)"\);\s+\}\s+'
                   r'fall_constraint\(scalar\) \{\s+values\("([-0-9.]+)"\)', model_text, re.S)
if not scalar:
    sys.exit(f"lane_view_ideal_edge: {model} has no scalar clk_core setup check of sg_ready")

pin = re.search(r'pin\("sg_ready"\) \{(?:(?!\n    \}).)*\n    \}', text, re.S)
if not pin:
    sys.exit(f"lane_view_ideal_edge: {view} has no pin sg_ready")
block = pin.group(0)
setup = re.search(r'related_pin : "clk_core";\s+timing_type : setup_rising;\s+when : "!test_mode";\s+'
                  r'rise_constraint\(divided_slew\) \{\s+index_1\("[^"]*"\);\s+values\("([-0-9., ]+)"\);\s+\}\s+'
                  r'fall_constraint\(divided_slew\) \{\s+index_1\("[^"]*"\);\s+values\("([-0-9., ]+)"\)', block, re.S)
if not setup:
    sys.exit(f"lane_view_ideal_edge: {view} has no clk_core setup table of sg_ready")

replaced = block
for group, value in ((2, scalar.group(2)), (1, scalar.group(1))):
    count = len(setup.group(group).split(","))
    flat = ", ".join([f"{float(value):.5f}"] * count)
    replaced = replaced[:setup.start(group)] + flat + replaced[setup.end(group):]
text = text[:pin.start()] + replaced + text[pin.end():]
open(target, "w").write(text)
print(f"lane_view_ideal_edge: sg_ready setup tables written as write_timing_model's scalars "
      f"{scalar.group(1)} and {scalar.group(2)} ps")
