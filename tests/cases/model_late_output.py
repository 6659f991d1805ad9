#!/usr/bin/env python3
# Bad timing model: m_axis_tvalid 1 ns later after core_clk
# expect: model_check: FAIL func_r4 slow m_axis_tvalid setup

import os
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the output's clock-to-output arc
pin = text.index('pin("m_axis_tvalid")')
arc = text.index('related_pin : "core_clk";', pin)
if text.find("pin(", pin + 1) < arc or "rising_edge" not in text[arc:arc + 200]:
    sys.exit("model_late_output: m_axis_tvalid has no clock-to-output arc from core_clk")
end = min(position for position in (text.find("timing()", arc), text.find("pin(", arc)) if position > 0)


def later(match):
    values = [float(value) + 1.0 for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


# Raise the rise and fall delay tables by 1 ns
arc_text = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))', later, text[arc:end])
if len(re.findall(r"cell_(?:rise|fall)\(", arc_text)) != 2 or arc_text == text[arc:end]:
    sys.exit("model_late_output: the arc's delay tables were not found")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text[:arc] + arc_text + text[end:])
print("model_late_output: m_axis_tvalid clock-to-output raised by 1 ns in", target)
