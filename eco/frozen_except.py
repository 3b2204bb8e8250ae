#!/usr/bin/env python3
# ============================================================================
# frozen_except.py
# Writes the [frozen] except list of an ECO's sign-off configuration
# ============================================================================
"""Rewrites the generated part of [frozen] except in a sign-off
configuration from the ECO's patch report.

The cells that the ECO removes (the sweep of the old logic, lines
'removed NAME MASTER' of patch.rpt) are listed by name, one a line,
between the configuration's 'begin removed cells' and 'end removed cells'
comments; the lines around them are left as they are.

    python3 eco/frozen_except.py build/rev3/rev3/patch.rpt signoff/xdp_encoder_rev3.toml
"""

import argparse
import re
import sys

BEGIN = "  # begin removed cells: written by eco/frozen_except.py from the ECO's patch.rpt\n"
END = "  # end removed cells\n"


def removed_cells(report_path):
    names = []
    with open(report_path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "removed":
                if len(fields) != 3:
                    raise SystemExit(f"frozen_except: unparsed line in {report_path}: {line.rstrip()}")
                names.append(fields[1])
    if not names:
        raise SystemExit(f"frozen_except: {report_path} lists no removed cell")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("config")
    args = parser.parse_args()
    names = removed_cells(args.report)
    for name in names:
        if not re.fullmatch(r"[A-Za-z0-9_.$]+", name):
            raise SystemExit(f"frozen_except: name {name!r} needs quoting rules this script lacks")
    with open(args.config) as config:
        lines = config.readlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        raise SystemExit(f"frozen_except: {args.config} needs one begin and one end marker")
    first = lines.index(BEGIN) + 1
    last = lines.index(END)
    if last < first:
        raise SystemExit(f"frozen_except: the end marker stands before the begin marker in {args.config}")
    body = [f'  "{name}",\n' for name in names]
    with open(args.config, "w") as config:
        config.writelines(lines[:first] + body + lines[last:])
    print(f"frozen_except: {len(names)} removed cells written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
