#!/usr/bin/env python3
"""Write a block's clock insertion into the clock tree paths of its Liberty view.

write_timing_model gives each clock port of the view, as max_clock_tree_path and min_clock_tree_path, the network
delay to the sink whose latency is latest (earliest), and leaves out the clock tree path of a hardened block when
that sink lies in the block. A top that holds partitions then names a partition pin at one corner and a top register
at another, and its view understates the insertion by the partition's own tree.

handoff_timing.tcl lists the sinks in VIEW.sinks: the arrival at each pin of a hardened block, and of the other sinks
the latest and the earliest, for each clock port, side (max, min) and edge (rise, fall). This script adds each
block pin's own clock tree paths from the block's view and takes the latest of the max side and the earliest of the
min side. A block without a view given here, such as a memory macro, adds nothing. Where no block with a view is
a sink the view is left as written, and the measured range must equal the
model's within 0.5 ps, which shows that the list is complete. Otherwise the four values of each clock port are
written over the model's. Either way, the minimum may not exceed the maximum.
"""
import argparse
import re
import sys

TOLERANCE_PS = 0.5
SLOTS = [(side, edge) for side in ("max", "min") for edge in ("rise", "fall")]


def tree_paths(lines, path):
    """{(cell, pin): {(side, edge): (line index, value)}} of every clock tree path group."""
    found = {}
    cell = pin = side = None
    sense = None
    edge = None
    for index, line in enumerate(lines):
        match = re.match(r'^  cell \("([^"]+)"\) \{', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'^    pin\("([^"]+)"\) \{', line)
        if match:
            pin, side = match.group(1), None
            continue
        stripped = line.strip()
        if stripped == "timing() {":
            side = sense = edge = None
            continue
        match = re.match(r"timing_sense : (\w+);", stripped)
        if match:
            sense = match.group(1)
            continue
        match = re.match(r"timing_type : (max|min)_clock_tree_path;", stripped)
        if match:
            if sense != "positive_unate":
                raise ValueError(f"{path}: line {index + 1}: clock tree path of {pin} is {sense}, not positive_unate")
            side = match.group(1)
            continue
        if side is None:
            continue
        match = re.match(r"cell_(rise|fall)\(scalar\) \{", stripped)
        if match:
            edge = match.group(1)
            continue
        match = re.match(r'values\("([-0-9.eE+]+)"\);', stripped)
        if match and edge:
            slots = found.setdefault((cell, pin), {})
            if (side, edge) in slots:
                raise ValueError(f"{path}: {pin} has two {side} clock tree paths on {edge}")
            slots[(side, edge)] = (index, float(match.group(1)))
            edge = None
    return found


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def main():
    parser = argparse.ArgumentParser(description="write a block's clock insertion into its view's clock tree paths")
    parser.add_argument("--view", required=True, help="the view written by write_timing_model")
    parser.add_argument("--sinks", required=True, help="the sink list that handoff_timing.tcl wrote beside it")
    parser.add_argument("--block-view", action="append", default=[], help="view of a hardened block inside")
    arguments = parser.parse_args()

    lines = read_lines(arguments.view)
    model = tree_paths(lines, arguments.view)
    cells = {cell for cell, _ in model}
    if len(cells) != 1:
        raise SystemExit(f"{arguments.view}: clock tree paths in {len(cells)} cells, not one")

    blocks = {}
    for path in arguments.block_view:
        for (cell, pin), slots in tree_paths(read_lines(path), path).items():
            blocks[(cell, pin)] = {slot: value for slot, (_, value) in slots.items()}

    # a block without a view here, such as a memory macro, has no clock tree path of its own
    block_cells = {cell for cell, _ in blocks}
    measured = {}
    seen_masters = set()
    block_sinks = 0
    with open(arguments.sinks) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in ("rise", "fall") \
                    or fields[3] not in ("block", "register"):
                raise SystemExit(f"{arguments.sinks}: line {number} unread: {line.rstrip()}")
            port, side, edge, kind, pin, master, ps = fields
            seen_masters.add(master)
            latency = float(ps)
            if kind == "block" and master in block_cells:
                block_sinks += 1
                key = (master, pin.rsplit("/", 1)[-1])
                if key not in blocks or (side, edge) not in blocks[key]:
                    raise SystemExit(f"{arguments.sinks}: no {side} clock tree path on {edge} for {pin} in the views of {master}")
                latency += blocks[key][(side, edge)]
            slot = (side, edge)
            best = measured.setdefault(port, {}).get(slot)
            if best is None or (latency > best[0] if side == "max" else latency < best[0]):
                measured[port][slot] = (latency, pin)

    failures = 0
    cell = cells.pop()
    for port in sorted(measured):
        if (cell, port) not in model:
            raise SystemExit(f"{arguments.view}: clock port {port} has no clock tree paths")
        written = model[(cell, port)]
        for slot in SLOTS:
            if slot not in measured[port] or slot not in written:
                raise SystemExit(f"{arguments.view}: {port} lacks the {slot[0]} clock tree path on {slot[1]}")
        for side, edge in SLOTS:
            latency, pin = measured[port][(side, edge)]
            index, value = written[(side, edge)]
            print(f"{port} {side} {edge}: model {value:.1f} ps, measured {latency:.1f} ps at {pin}")
            if not block_sinks:
                if abs(latency - value) > TOLERANCE_PS:
                    print(f"FAIL {port} {side} {edge}: the sinks give {latency:.1f} ps, the model {value:.1f} ps")
                    failures += 1
                continue
            lines[index] = re.sub(r'values\("[^"]*"\)', f'values("{latency:.5f}")', lines[index])
        for edge in ("rise", "fall"):
            high, low = measured[port][("max", edge)][0], measured[port][("min", edge)][0]
            if low > high:
                print(f"FAIL {port} {edge}: min clock tree path {low:.1f} ps above max {high:.1f} ps")
                failures += 1
    missing = sorted(pin for (_, pin) in model if pin not in measured)
    if missing:
        print(f"FAIL clock ports with tree paths and no measured sink: {' '.join(missing)}")
        failures += 1
    unmet = sorted(block_cells - {cell for cell, _ in blocks if cell in seen_masters})
    if unmet:
        print(f"FAIL no sink in the block views' cells {' '.join(unmet)}")
        failures += 1
    if failures:
        return 1
    if block_sinks:
        with open(arguments.view, "w") as handle:
            handle.writelines(lines)
        print(f"{arguments.view}: insertion written over the model's, {block_sinks} block sink arrivals")
    else:
        print(f"{arguments.view}: no hardened block inside, the model's values stand and the sinks reproduce them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
