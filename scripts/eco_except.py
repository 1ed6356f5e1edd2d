#!/usr/bin/env python3
"""Write the [frozen] except list of an ECO's sign-off configuration from the ECO stage's patch report.

The ECO stage removes the old gates of the cones that it rebuilds and the registers that the new synthesis
no longer has. Those cells, and only those, may be missing from the start database's placement and clock
tree. This script lists them by name, as the sign-off command prints them (hierarchy joined by '.', no
escapes), between the markers of the configuration's except list. With --check it only compares and fails
(status 1) when the list and the report differ.
"""
import argparse
import re
import sys

BEGIN = "  # begin: cells that the ECO stage removed, written by scripts/eco_except.py from its patch report"
END = "  # end of the cells that the ECO stage removed"


def removed_cells(report_path):
    """Names of the cells under 'cells removed: N' in the patch report, with their count checked."""
    with open(report_path) as report:
        lines = report.read().splitlines()
    for index, line in enumerate(lines):
        found = re.fullmatch(r"cells removed: (\d+)", line)
        if found:
            count = int(found.group(1))
            break
    else:
        raise SystemExit(f"{report_path}: no 'cells removed' section")
    names = []
    for line in lines[index + 1:]:
        if not line.startswith("  "):
            break
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"{report_path}: unread line in 'cells removed': {line!r}")
        names.append(fields[0].replace("\\", "").replace("/", "."))
    if len(names) != count:
        raise SystemExit(f"{report_path}: 'cells removed: {count}' lists {len(names)} cells")
    if not names:
        raise SystemExit(f"{report_path}: the ECO removed no cell")
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", name)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the ECO stage's patch report (5_3_eco_patch.rpt)")
    parser.add_argument("config", help="the sign-off configuration whose except list holds the markers")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    names = removed_cells(args.report)
    block = [BEGIN] + [f'  "{name}",' for name in names] + [END]

    with open(args.config) as config:
        text = config.read().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"{args.config}: the except list's markers are missing or repeated")
    first, last = text.index(BEGIN), text.index(END)
    if last < first:
        raise SystemExit(f"{args.config}: the except list's markers are out of order")

    if args.check:
        current = text[first:last + 1]
        if current == block:
            print(f"{args.config}: except list equals the {len(names)} removed cells of {args.report}")
            return 0
        listed = {line.strip().strip('",') for line in current[1:-1]}
        missing = sorted(set(names) - listed)
        extra = sorted(listed - set(names))
        print(f"{args.config}: except list differs from {args.report}: "
              f"{len(missing)} removed cells not listed ({', '.join(missing[:3])}), "
              f"{len(extra)} listed cells not removed ({', '.join(extra[:3])})")
        return 1

    text[first:last + 1] = block
    with open(args.config, "w") as config:
        config.write("\n".join(text) + "\n")
    print(f"{args.config}: {len(names)} removed cells written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
