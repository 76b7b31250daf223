#!/usr/bin/env python3
# ============================================================================
# check_flow.py : required and forbidden settings of the FPGA flow
# ============================================================================

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Settings the implementation runs depend on. Each entry is a file, a
# pattern that must occur in it, and why.
REQUIRED = [
    ("flow/synth.tcl", r"synth_ecp5\s+-nowidelut\b", "synthesis without wide LUTs"),
    ("flow/synth.tcl", r"read_slang\b", "the design is read with slang"),
    ("flow/fpga.mk", r"--placer static\s+--seed \$\*", "placer and the seed of the run"),
    ("flow/fpga.mk", r"--report \$\(dir \$@\)report\.json", "timing report for every run"),
    ("flow/fpga.mk", r"--textcfg \$\(dir \$@\)csv_top\.config", "routed configuration for ecppack"),
    ("flow/fpga.mk", r"--pre-route \$\(FPGA_ROOT\)/flow/place_dump\.py", "placement dump"),
    ("flow/fpga.mk", r"--lpf \$\(FPGA_LPF\) --lpf \$\(FPGA_OUT\)/grade\.lpf", "pin and clock constraints"),
    ("flow/fpga.mk", r"--85k --package CABGA554 --speed \$\(GRADE\)", "device, package and grade"),
    ("flow/fpga.mk", r"pack\.stamp:.*\|.*\$\(FPGA_OUT\)/lane_sharing\.txt", "lane sharing check before packing"),
    ("flow/fpga.mk", r"pack\.stamp:.*\|.*\$\(FPGA_OUT\)/reset_tree\.txt", "reset tree check before packing"),
    ("flow/synth.tcl", r"setattr -set keep 1 c:\*g_lane\*rdreg\*", "own read address registers of every lane"),
]

# Options that would hide a failure.
FORBIDDEN = [
    r"--timing-allow-fail",
    r"--ignore-loops",
    r"--no-tmdriv",
    r"allow-unconstrained",
    r"--force\b",
]


def main() -> int:
    errors = []
    texts = {}
    for name in sorted({entry[0] for entry in REQUIRED}):
        try:
            texts[name] = (ROOT / name).read_text()
        except OSError as error:
            errors.append(f"cannot read {name}: {error}")

    for name, pattern, reason in REQUIRED:
        if name in texts and not re.search(pattern, texts[name]):
            errors.append(f"{name}: missing setting for {reason} ({pattern})")
    for name, text in texts.items():
        for pattern in FORBIDDEN:
            if re.search(pattern, text):
                errors.append(f"{name}: forbidden option {pattern}")

    for error in errors:
        print(f"ERROR: {error}")
    print(f"check_flow: {len(REQUIRED)} required settings, {len(errors)} violations")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
