#!/usr/bin/env python3
# Bad timing model: m_axis_tvalid 1 ns later after core_clk
# expect: model_check: FAIL func_r4 slow m_axis_tvalid setup

import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the output's pin group
start = text.find('pin ("m_axis_tvalid") {')
if start < 0:
    sys.exit("model_late_output: no pin m_axis_tvalid in " + source)
ends = [text.find(mark, start + 1) for mark in ("\n    pin (", "\n    bus (", "\n  }\n}")]
end = min(position for position in ends if position > 0)


def later(match):
    return match.group(1) + f"{float(match.group(2)) + 1.0:.4f}" + match.group(3)


# Raise the cell_rise and cell_fall of each clock-to-output arc from core_clk by 1 ns
arcs = 0
pin_text = text[start:end]
pieces = re.split(r"(?=timing \(\) \{)", pin_text)
for index, piece in enumerate(pieces):
    if 'related_pin : "core_clk";' in piece and "timing_type : rising_edge;" in piece:
        piece, count = re.subn(r'(cell_(?:rise|fall) \(scalar\) \{ values \(")([-0-9.]+)("\); \})', later, piece)
        if count != 2:
            sys.exit("model_late_output: an arc from core_clk lacks its cell_rise or cell_fall")
        pieces[index] = piece
        arcs += 1
if arcs == 0:
    sys.exit("model_late_output: m_axis_tvalid has no clock-to-output arc from core_clk")

# Write the bad late delays beside copies of the early delays and of the mode's clocks for the top
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text[:start] + "".join(pieces) + text[end:])
shutil.copy(source.replace(".lib", "_early.lib"), target.replace(".lib", "_early.lib"))
clocks = "raton_rp3_func_r4_top.sdc"
shutil.copy(os.path.join(os.path.dirname(os.path.abspath(source)), clocks),
            os.path.join(os.path.dirname(os.path.abspath(target)), clocks))
print(f"model_late_output: m_axis_tvalid raised by 1 ns after core_clk ({arcs} arc) in", target)
