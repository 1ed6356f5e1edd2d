#!/usr/bin/env python3

import argparse
import re
import sys

CORNERS = ["FF", "TT", "SS"]
VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
LOAD_FF = 5.0


def interpolate(index, values, load):
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError(f"load {load} fF outside the table {index}")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_view(path):
    with open(path) as handle:
        text = handle.read()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+);", text, re.MULTILINE)
    if not voltage:
        raise ValueError(f"{path}: no nom_voltage")
    cell = re.search(r'^  cell \("([^"]+)"\)', text, re.MULTILINE)
    if not cell:
        raise ValueError(f"{path}: no cell")

    # output pin -> clock-to-output at the load, over both edges of every arc
    # input pin -> setup time of each clock edge, the larger of its two tables
    # clock pin -> latest insertion of each edge
    arcs = {}
    setups = {}
    insertions = {}
    earliest = {}
    pins = {}
    timed = set()
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.DOTALL):
        direction = re.search(r"direction : (\w+);", body)
        pins[pin] = direction.group(1) if direction else None
        if "timing()" in body:
            timed.add(pin)
        tree = re.search(r'timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"\);\s*\}'
                         r'\s*cell_fall\(\w+\) \{\s*values\("([^"]*)"\);', body)
        if tree:
            insertions[pin] = {"rising": max(numbers(tree.group(1))), "falling": max(numbers(tree.group(2)))}
        early = re.search(r'timing_type : min_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"\);\s*\}'
                          r'\s*cell_fall\(\w+\) \{\s*values\("([^"]*)"\);', body)
        if early:
            earliest[pin] = {"rising": min(numbers(early.group(1))), "falling": min(numbers(early.group(2)))}
        if bool(tree) != bool(early):
            raise ValueError(f"{path}: {pin} has only one of the max and min clock tree paths")
        for related, kind, tables in re.findall(
                r'related_pin : "([^"]+)";\s*timing_type : (\w+);(.*?)\n      \}', body, re.DOTALL):
            if kind in ("setup_rising", "setup_falling"):
                constraints = re.findall(r'(?:rise|fall)_constraint\(\w+\) \{.*?values\("([^"]*)"\);', tables, re.DOTALL)
                if len(constraints) != 2:
                    raise ValueError(f"{path}: {pin} from {related} has {len(constraints)} setup tables, not 2")
                setups[(pin, related, kind[6:])] = max(max(numbers(values)) for values in constraints)
                continue
            if kind not in ("rising_edge", "falling_edge"):
                continue
            delays = re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);', tables)
            if len(delays) != 2:
                raise ValueError(f"{path}: {pin} from {related} has {len(delays)} delay tables, not 2")
            delay = max(interpolate(numbers(index), numbers(values), LOAD_FF) for index, values in delays)
            arcs[(pin, related)] = delay
    if not arcs:
        raise ValueError(f"{path}: no clock-to-output arc")
    return {"voltage": float(voltage.group(1)), "cell": cell.group(1), "arcs": arcs, "setups": setups,
            "insertions": insertions, "earliest": earliest, "pins": pins,
            "timed": timed}


# time that the data needs inside the block once the clock edge has reached its registers
def setup_after_insertion(path, view):
    times = {}
    for (pin, clock, edge), setup in view["setups"].items():
        if clock not in view["insertions"]:
            raise ValueError(f"{path}: no clock insertion for {clock}")
        times[(pin, clock, edge)] = setup + view["insertions"][clock][edge]
    if not times:
        raise ValueError(f"{path}: no setup arc")
    return times


def read_module(text, path, name):
    module = re.search(rf"^module {re.escape(name)} \((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise ValueError(f"{path}: no module {name}")
    header = {port.strip() for port in module.group(1).split(",")}

    # port bit -> direction
    ports = {}
    declared = set()
    for direction, high, low, port in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module.group(2), re.MULTILINE):
        declared.add(port)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{port}[{bit}]"] = direction
        else:
            ports[port] = direction
    if declared != header:
        raise ValueError(f"{path}: module {name} declares {len(declared)} ports and lists {len(header)}")
    return ports


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.MULTILINE | re.DOTALL):
        use = re.search(r"^    USE (\w+) ;", body, re.MULTILINE)
        direction = re.search(r"^    DIRECTION (\w+) ;", body, re.MULTILINE)
        if not use or not direction:
            raise ValueError(f"{path}: pin {name} without USE or DIRECTION")
        pins[name] = (use.group(1), direction.group(1).lower())
    if not pins:
        raise ValueError(f"{path}: no pin")
    return pins


def check_netlist(path, abstract, read, fail, lines):
    cells = {view["cell"] for view in read.values()}
    if len(cells) != 1:
        raise ValueError(f"the views name {len(cells)} different cells")
    with open(path) as handle:
        text = handle.read()
    ports = read_module(text, path, cells.pop())

    # supply pins stand in the abstract and the views, never in the netlist
    supplies = set()
    if abstract:
        pins = read_abstract(abstract)
        supplies = {name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")}
        signals = {name: direction for name, (use, direction) in pins.items() if name not in supplies}
        if signals != ports:
            different = sorted(set(signals).symmetric_difference(ports)) or \
                sorted(name for name in ports if signals[name] != ports[name])
            fail(f"{abstract} and {path} differ in {len(different)} ports, first {different[0]}")
        else:
            lines.append(f"abstract {abstract}: {len(signals)} signal pins as in the netlist, "
                         f"supplies {' '.join(sorted(supplies))}")

    for corner, view in read.items():
        pins = view["pins"]
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports) - supplies)
        turned = sorted(port for port in set(ports) & set(pins) if pins[port] != ports[port])
        if missing:
            fail(f"{corner} view lacks {len(missing)} ports of {path}, first {missing[0]}")
        if extra:
            fail(f"{corner} view has {len(extra)} pins that {path} lacks, first {extra[0]}")
        if turned:
            fail(f"{corner} view gives {len(turned)} ports another direction than {path}, first {turned[0]}")

        # ports held constant or left unread have no arc, which is worth seeing in the report
        untimed = {}
        for port in sorted(set(ports) - view["timed"]):
            bus = re.sub(r"\[\d+\]$", "", port)
            untimed[bus] = untimed.get(bus, 0) + 1
        if untimed:
            lines.append(f"{corner}: {sum(untimed.values())} ports without an arc: "
                         + ", ".join(f"{bus} ({count})" for bus, count in untimed.items()))
    lines.append(f"netlist {path}: {len(ports)} ports, checked against every view")
    return text


def check_blocks(text, path, blocks, fail, lines):
    for block in blocks:
        with open(block) as handle:
            block_text = handle.read()
        names = re.findall(r"^module (\S+) \(", block_text, re.MULTILINE)
        if not names:
            fail(f"{block}: no module")
        for name in names:
            ports = read_module(block_text, block, name)
            if re.search(rf"^module {re.escape(name)} \(", text, re.MULTILINE):
                fail(f"{path} defines {name} itself")
            buses = {re.sub(r"\[\d+\]$", "", port) for port in ports}
            instances = re.findall(rf"^\s*{re.escape(name)}\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
            if not instances:
                fail(f"{path} has no instance of {name}")
                continue
            for instance, connections in instances:
                unknown = sorted(set(re.findall(r"\.(\w+)\s*\(", connections)) - buses)
                if unknown:
                    fail(f"{instance} connects {len(unknown)} pins that {name} in {block} lacks, first {unknown[0]}")
            lines.append(f"netlist {path}: {len(instances)} instances of {name}, completed by {block}")


def main():
    parser = argparse.ArgumentParser(description="check a block's Liberty views across corners and against its netlist and abstract")
    parser.add_argument("--view", nargs=2, action="append", metavar=("CORNER", "LIB"), required=True)
    parser.add_argument("--setup", action="store_true", help="compare the setup arcs too")
    parser.add_argument("--netlist", help="netlist whose ports every view must have")
    parser.add_argument("--lef", help="abstract of the same block, whose supply pins the views may have")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that --netlist instantiates")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    views = dict(arguments.view)
    lines = []
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        lines.append(f"FAIL {message}")

    read = {}
    for corner in CORNERS:
        if corner not in views:
            fail(f"no {corner} view")
            continue
        try:
            read[corner] = read_view(views[corner])
        except (OSError, ValueError) as error:
            fail(str(error))

    for corner, view in read.items():
        voltage, arcs = view["voltage"], view["arcs"]
        if abs(voltage - VOLTAGES[corner]) > 0.005:
            fail(f"{corner} view is characterised at {voltage} V, not {VOLTAGES[corner]} V")
        # the insertion of each clock pin runs from its earliest sink to its latest
        for clock_pin, latest in sorted(view["insertions"].items()):
            for edge in ("rising", "falling"):
                low, high = view["earliest"][clock_pin][edge], latest[edge]
                if low > high:
                    fail(f"{corner} view: {clock_pin} {edge} min clock tree path {low:.1f} ps above the max, {high:.1f} ps")
                else:
                    lines.append(f"{corner}: {clock_pin} {edge} clock tree paths {low:.1f} to {high:.1f} ps")
        pin, clock = max(arcs, key=arcs.get)
        lines.append(f"{corner}: worst clock-to-output {arcs[(pin, clock)]:.1f} ps at {LOAD_FF:g} fF "
                     f"({pin} from {clock}), {len(arcs)} arcs")

    # every arc must be faster at each faster corner
    for faster, slower in zip(CORNERS, CORNERS[1:]):
        if faster not in read or slower not in read:
            continue
        fast_arcs, slow_arcs = read[faster]["arcs"], read[slower]["arcs"]
        if set(fast_arcs) != set(slow_arcs):
            fail(f"{faster} and {slower} views have different clock-to-output arcs")
            continue
        wrong = [arc for arc in fast_arcs if fast_arcs[arc] >= slow_arcs[arc]]
        if wrong:
            pin, clock = wrong[0]
            fail(f"{len(wrong)} arcs are no faster at {faster} than at {slower}, first {pin} from {clock}: "
                 f"{fast_arcs[wrong[0]]:.1f} ps against {slow_arcs[wrong[0]]:.1f} ps")
        else:
            ratio = max(fast_arcs[arc] / slow_arcs[arc] for arc in fast_arcs)
            lines.append(f"{faster} against {slower}: every arc faster, at most {100 * ratio:.0f}% of the {slower} delay")

    # A setup time is the data path less the clock insertion, and both shrink at a faster corner, so the
    # setup time itself can grow there. It is compared with the view's own insertion added back.
    if arguments.setup:
        times = {}
        for corner, view in read.items():
            try:
                times[corner] = setup_after_insertion(views[corner], view)
            except ValueError as error:
                fail(str(error))
                continue
            early = [arc for arc, time in times[corner].items() if time <= 0]
            if early:
                fail(f"{len(early)} setup arcs of the {corner} view end before the clock insertion, first {early[0][0]}")
            pin, clock, edge = max(times[corner], key=times[corner].get)
            insertion = " ".join(f"{name} {edges['rising']:.1f} ps" for name, edges in sorted(view["insertions"].items()))
            lines.append(f"{corner}: clock insertion {insertion}, worst setup {times[corner][(pin, clock, edge)]:.1f} ps "
                         f"after it ({pin} to {clock}), {len(times[corner])} arcs")
        for faster, slower in zip(CORNERS, CORNERS[1:]):
            if faster not in times or slower not in times:
                continue
            fast_times, slow_times = times[faster], times[slower]
            if set(fast_times) != set(slow_times):
                fail(f"{faster} and {slower} views have different setup arcs")
                continue
            wrong = [arc for arc in fast_times if fast_times[arc] >= slow_times[arc]]
            if wrong:
                pin, clock, _ = wrong[0]
                fail(f"{len(wrong)} setup arcs are no faster at {faster} than at {slower}, first {pin} to {clock}: "
                     f"{fast_times[wrong[0]]:.1f} ps against {slow_times[wrong[0]]:.1f} ps after the insertion")
            else:
                ratio = max(fast_times[arc] / slow_times[arc] for arc in fast_times)
                lines.append(f"{faster} against {slower}: every setup arc faster, at most {100 * ratio:.0f}% "
                             f"of the {slower} time after the insertion")

    if arguments.netlist:
        try:
            text = check_netlist(arguments.netlist, arguments.lef, read, fail, lines)
            check_blocks(text, arguments.netlist, arguments.block, fail, lines)
        except (OSError, ValueError) as error:
            fail(str(error))
    elif arguments.block or arguments.lef:
        fail("--block and --lef need --netlist")

    lines.append("views: fail" if failures else "views: pass")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
