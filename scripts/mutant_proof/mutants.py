#!/usr/bin/env python3
# Mutated copy of the RTL for one mutant
#
# usage: mutants.py NUMBER SOURCE_ROOT TARGET_FOLDER
# Writes TARGET_FOLDER/rtl with the change applied, and TARGET_FOLDER/resetless
# with the register whose reset the mutant drops (empty when none).

import pathlib
import shutil
import sys

# Text changes: file, old text, new text. Instance-bound mutants get a
# parameter that only the mutated instance sets.
TEXT = {
    3: [
        ("puw_match.sv",
         "assign next_last[m] = (f1_col[2:0] == 3'd7);",
         "assign next_last[m] = (m == 4) || (f1_col[2:0] == 3'd7);"),
    ],
    16: [
        ("puw_sram.sv",
         "parameter  int WORDS = 512,",
         "parameter  int WORDS = 512,\n  parameter  bit MUTANT = 1'b0,"),
        ("puw_sram.sv",
         "assign b_men = b_en & ~test_mode;",
         "assign b_men = b_en & (MUTANT | ~test_mode);"),
        ("puw_win_store.sv",
         ".WORDS (WORDS)\n    ) u_ram (",
         ".WORDS  (WORDS),\n      .MUTANT (m == 0)\n    ) u_ram ("),
    ],
    21: [
        ("puw_win_store.sv",
         "assign b_en = (slot_go & warp_en & warp_macros[m])",
         "assign b_en = (slot_go & warp_en & (warp_macros[m] | (m == 5)))"),
    ],
    24: [
        ("puw_sad_lane.sv",
         "module puw_sad_lane (",
         "module puw_sad_lane #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("puw_sad_lane.sv",
         ".enable      (step && second && last && (bank == 1'(p))),",
         ".enable      (((MUTANT && p == 0) || (step && second)) && last && (bank == 1'(p))),"),
        ("puw_match.sv",
         "puw_sad_lane u_lane (",
         "puw_sad_lane #(\n        .MUTANT (row_offset == 2 && m == 3)\n      ) u_lane ("),
    ],
}

# Lost resets, applied to the read netlist
RESETLESS = {
    8: "u_puw.u_ctrl.thresh_q",
    11: "u_puw.u_f1_store.p1_macro_q",
    23: "u_puw.u_unwrap.test_difference_q",
    # Known to change irq: shows that the miter finds a difference
    97: "u_puw.u_regs.irq_q",
}

number = int(sys.argv[1])
source = pathlib.Path(sys.argv[2])
target = pathlib.Path(sys.argv[3])
if number not in TEXT and number not in RESETLESS:
    sys.exit(f"mutants.py: no mutant {number}")

shutil.rmtree(target / "rtl", ignore_errors=True)
shutil.copytree(source / "rtl", target / "rtl")
for name, old, new in TEXT.get(number, []):
    path = target / "rtl" / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"mutants.py: '{old}' is not found exactly once in {name}")
    path.write_text(text.replace(old, new))
(target / "resetless").write_text(RESETLESS.get(number, "") + "\n")
