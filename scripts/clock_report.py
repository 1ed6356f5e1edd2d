#!/usr/bin/env python3
"""Judge the clock sessions of scripts/clock_report.tcl against the insertion, skew and slew limits."""

import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def read_session(path):
    session = {"sinks": [], "unclocked": [], "trunks": {}, "slews": [], "over": [], "unlimited": None}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise ValueError(f"{path}: the session did not finish")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 6:
            session["level"], session["mode"], session["corner"] = fields[1:4]
            session["unannotated"], session["boundary"] = int(fields[4]), int(fields[5])
        elif kind == "sink" and len(fields) == 7:
            clock, group, sink_kind, early, late, pin = fields[1:]
            session["sinks"].append((clock, group, sink_kind, float(early), float(late), pin))
        elif kind == "unclocked" and len(fields) == 2:
            session["unclocked"].append(fields[1])
        elif kind == "trunk" and len(fields) == 5:
            session["trunks"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        elif kind == "slew" and len(fields) == 7:
            clock, limit, count, over, worst, pin = fields[1:]
            session["slews"].append((clock, float(limit), int(count), int(over), float(worst), pin))
        elif kind == "slew_over" and len(fields) == 5:
            session["over"].append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
        elif kind == "slew_unlimited" and len(fields) == 2:
            session["unlimited"] = fields[1]
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if "level" not in session:
        raise ValueError(f"{path}: no session line")
    return session


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines


def ps(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the sessions' MODE_CORNER.tsv files")
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--core-insertion-ps", type=float, default=595.0)
    parser.add_argument("--ctrl-insertion-ps", type=float, default=714.0)
    parser.add_argument("--skew-ps", type=float, default=100.0)
    parser.add_argument("--tree-offset-ps", type=float, default=20.0,
                        help="control against core mean register arrival in a partition")
    parser.add_argument("--trunk-offset-ps", type=float, default=10.0,
                        help="control against core arrival at each partition's clock pins")
    parser.add_argument("--report", type=Path, help="also write the tables to this file")
    args = parser.parse_args()

    insertion_limits = {"clk_core": args.core_insertion_ps, "clk_ctrl": args.ctrl_insertion_ps}
    out = []
    misses = []

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = args.folder / f"{mode}_{corner}.tsv"
            if not path.exists():
                misses.append(f"{mode} {corner}: no session result {path}")
                continue
            try:
                sessions[mode, corner] = read_session(path)
            except ValueError as error:
                misses.append(str(error))

    out.append(f"Clock report, {'partition osudm_part alone' if args.level == 'part' else 'osudm_top with its partitions'}")
    out.append("Late arrival of each sink's active clock edge, with 5% OCV (10% on the macros), in ps.")
    out.append("Insertion is the latest sink, skew the spread between the latest and the earliest.")
    if args.level == "part":
        out.append("The clock pins are driven by the top's trunk buffer (BUFx16f_ASAP7_75t_SL).")

    for corner in CORNERS:
        session = sessions.get(("func", corner))
        if session is None:
            continue
        out.append("")
        out.append(f"== func, {corner} corner")
        out.append(f"loaded nets without parasitics: {session['unannotated']}, "
                   f"nets across a partition pin: {session['boundary']}")
        for pin in session["unclocked"]:
            misses.append(f"func {corner}: no clock reaches {pin}")

        by_clock = defaultdict(list)
        for sink in session["sinks"]:
            by_clock[sink[0]].append(sink)
        rows = []
        for clock in sorted(by_clock):
            sinks = by_clock[clock]
            late = [sink[4] for sink in sinks]
            counts = defaultdict(int)
            for sink in sinks:
                counts[sink[2]] += 1
            insertion = max(late)
            skew = insertion - min(late)
            limit = insertion_limits.get(clock)
            verdict = "ok"
            if limit is None:
                misses.append(f"func {corner}: no insertion limit for clock {clock}")
                verdict = "MISS"
            elif insertion > limit:
                misses.append(f"func {corner}: {clock} insertion {ps(insertion)} ps over {ps(limit)} ps")
                verdict = "MISS"
            if skew > args.skew_ps:
                misses.append(f"func {corner}: {clock} skew {ps(skew)} ps over {ps(args.skew_ps)} ps")
                verdict = "MISS"
            rows.append([clock, counts["register"], counts["latch"], counts["macro"], ps(min(late)),
                         ps(statistics.mean(late)), ps(insertion), ps(limit or 0), ps(skew), ps(args.skew_ps), verdict])
        for clock in insertion_limits:
            if clock not in by_clock:
                misses.append(f"func {corner}: {clock} reaches no sink")
        out.append("whole level")
        out += table(["clock", "registers", "latches", "macros", "earliest", "mean", "insertion", "limit",
                      "skew", "limit", ""], rows)

        means = {clock: statistics.mean(sink[4] for sink in sinks) for clock, sinks in by_clock.items()}
        if args.level == "part" and {"clk_core", "clk_ctrl"} <= means.keys():
            offset = means["clk_ctrl"] - means["clk_core"]
            verdict = "ok"
            if abs(offset) > args.tree_offset_ps:
                misses.append(f"func {corner}: control tree {ps(offset)} ps from the core tree, over {ps(args.tree_offset_ps)} ps")
                verdict = "MISS"
            out.append("")
            out += table(["tree", "clk_core mean", "clk_ctrl mean", "offset", "limit", ""],
                         [["partition", ps(means["clk_core"]), ps(means["clk_ctrl"]), ps(offset),
                           ps(args.tree_offset_ps), verdict]])

        if args.level == "top":
            groups = sorted({sink[1] for sink in session["sinks"]}, key=lambda name: (name != "top", name))
            rows = []
            for group in groups:
                row = [group]
                for clock in ("clk_core", "clk_ctrl"):
                    late = [sink[4] for sink in by_clock[clock] if sink[1] == group]
                    row += [ps(statistics.mean(late)), ps(max(late)), ps(max(late) - min(late))] if late else ["-"] * 3
                rows.append(row)
            out.append("")
            out.append("by region")
            out += table(["region", "core mean", "core max", "core skew", "ctrl mean", "ctrl max", "ctrl skew"], rows)

            rows = []
            partitions = sorted({name for name, _ in session["trunks"]})
            for partition in partitions:
                core = session["trunks"].get((partition, "clk_core"))
                ctrl = session["trunks"].get((partition, "clk_ctrl"))
                if core is None or ctrl is None:
                    misses.append(f"func {corner}: no trunk arrival at {partition}")
                    continue
                offset = ctrl[1] - core[1]
                verdict = "ok"
                if abs(offset) > args.trunk_offset_ps:
                    misses.append(f"func {corner}: {partition} control trunk {ps(offset)} ps from the core trunk, over {ps(args.trunk_offset_ps)} ps")
                    verdict = "MISS"
                rows.append([partition, ps(core[1]), ps(ctrl[1]), ps(offset), ps(args.trunk_offset_ps), verdict])
            if not partitions:
                misses.append(f"func {corner}: no partition trunk measured")
            out.append("")
            out.append("trunk arrival at each partition's clock pins")
            out += table(["partition", "clk_core", "clk_ctrl", "offset", "limit", ""], rows)

            rows = []
            for clock in ("clk_core", "clk_ctrl"):
                registers = [sink for sink in by_clock[clock] if sink[2] != "macro"]
                own = [sink[4] for sink in registers if sink[1] == "top"]
                inside = [sink[4] for sink in registers if sink[1] != "top"]
                if not own or not inside:
                    misses.append(f"func {corner}: {clock} lacks top or partition registers")
                    continue
                rows.append([clock, len(own), ps(statistics.mean(own)), len(inside), ps(statistics.mean(inside)),
                             ps(statistics.mean(own) - statistics.mean(inside))])
            out.append("")
            out.append("top's own registers against the partitions' registers")
            out += table(["clock", "top", "top mean", "partitions", "partition mean", "difference"], rows)

    out.append("")
    out.append("== clock-path slew")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            session = sessions.get((mode, corner))
            if session is None:
                continue
            if session["unlimited"] is not None:
                rows.append([mode, corner, session["unlimited"].replace(" ", ","), "none in the SDC", "-", "-", "-", "-"])
            for clock, limit, count, over, worst, pin in session["slews"]:
                verdict = "ok" if over == 0 and worst <= limit else "MISS"
                if verdict == "MISS":
                    misses.append(f"{mode} {corner}: {over} pins of {clock} over {ps(limit)} ps slew, worst {ps(worst)} at {pin}")
                rows.append([mode, corner, clock, ps(limit), count, ps(worst), over, verdict])
            for clock, slew, limit, pin in session["over"][:20]:
                out.append(f"{mode} {corner} {clock}: {ps(slew)} ps at {pin}")
    out += table(["mode", "corner", "clock", "limit", "pins", "worst", "over", ""], rows)

    out.append("")
    if misses:
        out += [f"MISS {miss}" for miss in misses]
        out.append("CLOCK FAIL")
    else:
        out.append("CLOCK PASS")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
