#!/usr/bin/env python3
"""Write a speed grade's design files from its RTL tree's, with only the clock periods and the flow entries changed.

The tree is revision C's with the grade's own RTL patch, so its bench must equal revision C's apart from the
folder that the files stand in."""

import argparse
import json
import os


def tree_of(files):
    for path in files:
        for folder in ("/rtl/", "/tb/"):
            if folder in path:
                return path[:path.index(folder)]
    raise SystemExit("no file of the design stands in an rtl/ or tb/ folder")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="folder of revision C's design files")
    parser.add_argument("--source", required=True, help="folder of the grade tree's design files")
    parser.add_argument("--out", required=True, help="folder for the grade's design files")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period; clk_ctrl is twice it")
    parser.add_argument("--grade", required=True, help="suffix of the grade's flow folder and constraints")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    periods = {"clk_core": arguments.period_ns, "clk_ctrl": 2 * arguments.period_ns}
    for level in ("osudm_part", "osudm_top"):
        with open(os.path.join(arguments.source, f"{level}.json")) as handle:
            design = json.load(handle)
        with open(os.path.join(arguments.revision, f"{level}.json")) as handle:
            revision = json.load(handle)

        tree = tree_of(design["files"])
        revision_tree = tree_of(revision["files"])
        bench = json.loads(json.dumps(design["bench"]).replace(f'"{tree}/', f'"{revision_tree}/'))
        if bench != revision["bench"]:
            raise SystemExit(f"{level}: the bench section differs from {arguments.revision}/{level}.json")

        clocks = [clock["port"] for clock in design["clocks"]]
        if clocks[:1] != ["clk_core"] or not set(clocks) <= set(periods):
            raise SystemExit(f"{level}: clocks {clocks}, expected clk_core first and no clock but {sorted(periods)}")
        for clock in design["clocks"]:
            clock["period_ns"] = round(periods[clock["port"]], 6)
            clock["target_ns"] = round(periods[clock["port"]], 6)

        modes = [os.path.basename(path) for path in design["flow"]["sdc"]]
        design["flow"]["config"] = f"flow/{level}_{arguments.grade}/config.mk"
        design["flow"]["sdc"] = [f"constraints/grade_{arguments.grade}/{level}/{mode}" for mode in modes]
        for path in [design["flow"]["config"], *design["flow"]["sdc"]]:
            if not os.path.isfile(path):
                raise SystemExit(f"{level}: {path} does not exist")

        with open(os.path.join(arguments.out, f"{level}.json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
