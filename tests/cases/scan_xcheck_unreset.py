#!/usr/bin/env python3
# ============================================================================
# scan_xcheck_unreset.py
# RTL copy with the pr_valid reset removed
# ============================================================================

import argparse
import os
import re
import shutil
import sys

TARGET_FILE = "xdp_readout.sv"
PORT_RESET = re.compile(r"if \(port_reset\)\s*\n\s*pr_valid <= 1'b0;\s*\n(\s*)else if")


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and take the reset off pr_valid")
    parser.add_argument("out_dir")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.out_dir, exist_ok=True)
    changed = 0
    for path in arguments.rtl:
        target = os.path.join(arguments.out_dir, os.path.basename(path))
        shutil.copyfile(path, target)
        if os.path.basename(path) != TARGET_FILE:
            continue
        with open(target) as stream:
            text = stream.read()
        text, changed = PORT_RESET.subn("if", text)
        with open(target, "w") as stream:
            stream.write(text)

    if changed != 1:
        sys.exit(f"scan_xcheck_unreset: the pr_valid reset was not found in {TARGET_FILE}")
    print(f"scan_xcheck_unreset: pr_valid has no reset in {arguments.out_dir}/{TARGET_FILE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
