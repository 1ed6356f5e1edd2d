import argparse
import glob
import gzip
import itertools
import os
import re
import sys

from scan_shift import SetupError, bit_names, connect, read_netlists

PARTITION_INSTANCE = re.compile(r"^u_part(\d+)$")
LOCKUP_LATCH = re.compile(r"^scan_lockup_(\d+)$")
CORNER = re.compile(r"_(TT|SS|FF)_")


# liberty reading
# only the groups that carry function are read, and every other group is skipped by matching its braces

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")
SPACE = re.compile(r"(?:\s|\\\n)*")
# the kit ends some simple attributes at the end of the line, without a semicolon
SIMPLE_VALUE = re.compile(r'[ \t]*("[^"]*"|[^;"\n]*[^;"\s])[ \t]*(?:;|(?=\n)|$)')
BRACE_OR_QUOTE = re.compile(r'[{}"()]')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
READ_GROUPS = {"library": {"cell", "type"}, "cell": {"pin", "bus", "ff", "latch", "statetable"}, "bus": {"pin"}}


class LibertyError(SetupError):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


class LibertyReader:
    def __init__(self, text, path, wanted_cells):
        self.text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
        self.path = path
        self.wanted_cells = wanted_cells
        self.position = 0

    def fail(self, message, position=None):
        line = self.text.count("\n", 0, self.position if position is None else position) + 1
        raise LibertyError(f"{self.path}:{line}: {message}")

    def skip_space(self):
        self.position = SPACE.match(self.text, self.position).end()

    def arguments(self):
        start = self.position
        depth = 1
        while depth:
            match = BRACE_OR_QUOTE.search(self.text, self.position)
            if match is None or match.group() in "{}":
                self.fail("unclosed argument list", start)
            if match.group() == '"':
                end = self.text.find('"', match.end())
                if end < 0:
                    self.fail("unclosed string", match.start())
                self.position = end + 1
                continue
            depth += 1 if match.group() == "(" else -1
            self.position = match.end()
        inner = self.text[start:self.position - 1].replace("\\\n", " ")
        return [part.strip().strip('"') for part in inner.split(",") if part.strip()]

    def skip_group(self):
        start = self.position
        depth = 1
        while depth:
            match = BRACE_OR_QUOTE.search(self.text, self.position)
            if match is None:
                self.fail("unclosed group", start)
            if match.group() == '"':
                end = self.text.find('"', match.end())
                if end < 0:
                    self.fail("unclosed string", match.start())
                self.position = end + 1
                continue
            if match.group() in "{}":
                depth += 1 if match.group() == "{" else -1
            self.position = match.end()

    def group_body(self, group):
        while True:
            self.skip_space()
            if self.position >= len(self.text):
                self.fail(f"{group.kind} ({', '.join(group.arguments)}) is not closed")
            if self.text[self.position] == "}":
                self.position += 1
                return
            name = NAME.match(self.text, self.position)
            if name is None:
                self.fail(f"cannot read '{self.text[self.position:self.position + 30].splitlines()[0]}'")
            self.position = name.end()
            self.skip_space()
            separator = self.text[self.position:self.position + 1]
            if separator == ":":
                value = SIMPLE_VALUE.match(self.text, self.position + 1)
                if value is None:
                    self.fail(f"attribute {name.group()} has no value")
                group.attributes[name.group()] = value.group(1).strip('"')
                self.position = value.end()
                continue
            if separator != "(":
                self.fail(f"expected ':' or '(' after {name.group()}")
            self.position += 1
            arguments = self.arguments()
            self.skip_space()
            following = self.text[self.position:self.position + 1]
            if following == ";":
                self.position += 1
                group.attributes.setdefault(name.group(), arguments)
                continue
            if following != "{":
                self.fail(f"expected ';' or '{{' after {name.group()} (...)")
            self.position += 1
            kind = name.group()
            if kind in READ_GROUPS.get(group.kind, ()) and (kind != "cell" or arguments[0] in self.wanted_cells):
                inner = Group(kind, arguments)
                self.group_body(inner)
                group.groups.append(inner)
            else:
                self.skip_group()

    def library(self):
        self.skip_space()
        name = NAME.match(self.text, self.position)
        if name is None or name.group() != "library":
            self.fail("the file does not start with a library group")
        self.position = name.end()
        self.skip_space()
        if self.text[self.position:self.position + 1] != "(":
            self.fail("library has no name")
        self.position += 1
        library = Group("library", self.arguments())
        self.skip_space()
        if self.text[self.position:self.position + 1] != "{":
            self.fail("library has no body")
        self.position += 1
        self.group_body(library)
        self.skip_space()
        if self.position != len(self.text):
            self.fail("text after the end of the library")
        return library


class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.pins = {}
        self.states = []
        self.kind = "logic"


def liberty_paths(entries, corner):
    paths = []
    for entry in entries:
        if os.path.isdir(entry):
            found = sorted(path for path in glob.glob(os.path.join(entry, "*.lib*"))
                           if re.search(r"\.lib(\.gz)?$", path)
                           and (CORNER.search(os.path.basename(path)) is None
                                or CORNER.search(os.path.basename(path)).group(1) == corner))
            if not found:
                raise SetupError(f"no liberty files of corner {corner} in {entry}")
            paths += found
        elif os.path.isfile(entry):
            paths.append(entry)
        else:
            raise SetupError(f"no liberty file or folder {entry}")
    return paths


def read_liberty(paths, wanted_cells):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            library = LibertyReader(handle.read(), path, wanted_cells).library()
        bus_types = {}
        for group in library.groups:
            if group.kind == "type":
                try:
                    bus_types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
                except (KeyError, ValueError):
                    raise LibertyError(f"{path}: type {group.arguments[0]} has no bit range")
        for group in library.groups:
            if group.kind != "cell":
                continue
            cell = Cell(group.arguments[0], path)
            for member in group.groups:
                if member.kind == "pin":
                    for pin in member.arguments:
                        cell.pins[pin] = {"direction": member.attributes.get("direction"),
                                          "function": member.attributes.get("function"), "width": None}
                elif member.kind == "bus":
                    bus_type = member.attributes.get("bus_type")
                    if bus_type not in bus_types:
                        raise LibertyError(f"{path}: bus {member.arguments[0]} of {cell.name} has no known bus_type")
                    cell.pins[member.arguments[0]] = {"direction": member.attributes.get("direction"),
                                                      "function": None, "width": bus_types[bus_type]}
                else:
                    cell.states.append(member)
            for pin, attributes in cell.pins.items():
                if attributes["direction"] not in ("input", "output", "inout", "internal"):
                    raise LibertyError(f"{path}: pin {pin} of {cell.name} has no direction")
            previous = cells.get(cell.name)
            if previous and describe(previous) != describe(cell):
                raise LibertyError(f"{cell.name} differs between {previous.path} and {path}")
            cells.setdefault(cell.name, cell)
    return cells


def describe(cell):
    states = sorted((group.kind, tuple(group.arguments), tuple(sorted(group.attributes.items())))
                    for group in cell.states)
    return sorted((pin, tuple(sorted((key, str(value)) for key, value in attributes.items())))
                  for pin, attributes in cell.pins.items()), states


# boolean functions
# liberty precedence: inversion first, then xor, then and (also written as a space), then or

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&+|^()]))")


class FunctionError(SetupError):
    pass


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise FunctionError(f"cannot read '{text}' at '{text[position:].strip()}'")
        tokens.append(("name", match.group(1)) if match.group(1) else
                      ("constant", match.group(2) == "1") if match.group(2) else ("operator", match.group(3)))
        position = match.end()
    if not tokens:
        raise FunctionError("empty function")
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal index
        token = peek()
        if token[0] is None or (expected and token != ("operator", expected)):
            raise FunctionError(f"cannot read '{text}': expected {expected or 'an operand'} at token {index + 1}")
        index += 1
        return token

    def either():
        terms = [both()]
        while peek() in (("operator", "+"), ("operator", "|")):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in (("operator", "*"), ("operator", "&")):
                take()
            elif not (token[0] in ("name", "constant") or token in (("operator", "!"), ("operator", "("))):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [inverted()]
        while peek() == ("operator", "^"):
            take()
            terms.append(inverted())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def inverted():
        if peek() == ("operator", "!"):
            take()
            return ("not", inverted())
        token = take()
        if token == ("operator", "("):
            node = either()
            take(")")
        elif token[0] in ("name", "constant"):
            node = token
        else:
            raise FunctionError(f"cannot read '{text}': unexpected '{token[1]}'")
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise FunctionError(f"cannot read '{text}': '{tokens[index][1]}' after the end of the expression")
    return tree


def variables(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def depends_on(tree, names, variable, fixed):
    free = [name for name in names if name != variable and name not in fixed]
    for combination in itertools.product((False, True), repeat=len(free)):
        values = dict(zip(free, combination), **fixed)
        if evaluate(tree, dict(values, **{variable: False})) != evaluate(tree, dict(values, **{variable: True})):
            return True
    return False


# cell classes

def classify(cell):
    inputs = [pin for pin, attributes in cell.pins.items() if attributes["direction"] == "input"]
    outputs = [pin for pin, attributes in cell.pins.items() if attributes["direction"] == "output"]
    trees = {}
    for pin in outputs:
        function = cell.pins[pin]["function"]
        if function is not None:
            try:
                trees[pin] = parse_function(function)
            except FunctionError as error:
                raise FunctionError(f"{cell.name} pin {pin}: {error}")
    cell.inputs = inputs
    cell.outputs = outputs
    cell.trees = trees
    kinds = [group.kind for group in cell.states]
    if "ff" in kinds and "SI" in inputs and "SE" in inputs:
        cell.kind = "scan flop"
    elif kinds == ["latch"]:
        cell.kind = "latch"
    elif kinds:
        cell.kind = "sequential"
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in trees \
            and variables(trees[outputs[0]]) == {inputs[0]}:
        tree = trees[outputs[0]]
        low, high = (evaluate(tree, {inputs[0]: value}) for value in (False, True))
        if (low, high) == (False, True):
            cell.kind = "buffer"
        elif (low, high) == (True, False):
            cell.kind = "inverter"
    elif "SI" in inputs:
        raise SetupError(f"{cell.name} has an SI pin but is not a flop with SE and SI")


def check_scan_flop(cell, say):
    problems = []
    flops = [group for group in cell.states if group.kind == "ff"]
    if len(flops) != 1 or len(cell.states) != 1:
        return [f"{cell.name} has {len(cell.states)} state groups, not one ff group"]
    flop = flops[0]
    states = set(flop.arguments)
    text = flop.attributes.get("next_state")
    if text is None:
        return [f"{cell.name} has no next_state"]
    try:
        tree = parse_function(text)
    except FunctionError as error:
        raise FunctionError(f"{cell.name} next_state: {error}")
    names = sorted(variables(tree))
    unknown = [name for name in names if name not in cell.inputs and name not in states]
    if unknown:
        problems.append(f"{cell.name} next_state names {', '.join(unknown)}, which are neither inputs nor state")
        return problems
    for key in ("clocked_on", "clear", "preset"):
        if key in flop.attributes and "SI" in variables(parse_function(flop.attributes[key])):
            problems.append(f"{cell.name} {key} depends on SI")
    for pin, output in cell.trees.items():
        if not variables(output) <= states:
            problems.append(f"{cell.name} output {pin} ({cell.pins[pin]['function']}) is not a function of the state alone")
    combinations = 2 ** len([name for name in names if name != "SE"])
    functional = {"SE": False}
    shift = {"SE": True}
    if depends_on(tree, names, "SI", functional):
        problems.append(f"{cell.name} next state depends on SI with SE = 0")
    if not depends_on(tree, names, "D", functional):
        problems.append(f"{cell.name} next state does not depend on D with SE = 0")
    if depends_on(tree, names, "D", shift) or not depends_on(tree, names, "SI", shift):
        problems.append(f"{cell.name} next state with SE = 1 is not taken from SI alone")
    say(f"  {cell.name:<22} ff ({', '.join(flop.arguments)}) next_state \"{text}\", output "
        + ", ".join(f"{pin} = \"{cell.pins[pin]['function']}\"" for pin in cell.trees))
    say(f"  {'':<22} {combinations} combinations with SE = 0 and {combinations} with SE = 1: "
        + ("FAIL" if problems else "SI has no effect at SE = 0, D none at SE = 1"))
    return problems


# connectivity

class Netlist:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.instances = {instance.name: instance for instance in module.instances}
        self.fanout = {}
        self.outputs = {}
        self.aliases = {}
        for (name, pin, index), bit in module.loads.items():
            if not bit.startswith("'"):
                self.fanout.setdefault(bit, []).append((self.instances[name], pin, index))
        for bit, driver in module.drivers.items():
            if driver[0] == "cell":
                self.outputs[(driver[1].name, driver[2], driver[3])] = bit
            elif driver[0] == "alias":
                self.aliases.setdefault(driver[1], []).append(bit)
        self.output_ports = set()
        for name in module.ports:
            declaration = module.declarations[name]
            if declaration[0] == "output":
                self.output_ports.update(bit_names(name, declaration))

    def kind(self, instance):
        if instance.cell in self.modules:
            return "module"
        return self.cells[instance.cell].kind

    def net(self, instance, pin, index=None):
        return self.module.loads.get((instance.name, pin, index))

    def forward(self, bit):
        sinks = []
        passed = []
        visited = set()
        pending = [bit]
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in self.output_ports:
                sinks.append(("port", bit))
            pending += self.aliases.get(bit, [])
            for instance, pin, index in self.fanout.get(bit, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    passed.append(instance)
                    output = self.outputs.get((instance.name, self.cells[instance.cell].outputs[0], None))
                    if output is not None:
                        pending.append(output)
                    else:
                        sinks.append(("open", instance))
                else:
                    sinks.append(("pin", instance, pin, index))
        return sinks, passed

    def backward(self, bit):
        passed = []
        inversions = 0
        visited = set()
        while True:
            if bit is None:
                return ("open",), passed, inversions
            if bit in visited:
                return ("loop", bit), passed, inversions
            visited.add(bit)
            driver = self.module.drivers.get(bit)
            if driver is None:
                return ("undriven", bit), passed, inversions
            if driver[0] == "alias":
                bit = driver[1]
                continue
            if driver[0] in ("port", "constant"):
                return driver, passed, inversions
            instance, pin, index = driver[1], driver[2], driver[3]
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return ("pin", instance, pin, index), passed, inversions
            passed.append(instance)
            inversions += kind == "inverter"
            bit = self.net(instance, self.cells[instance.cell].inputs[0])


def instance_name(instance):
    return instance.name.lstrip("\\")


def pin_name(instance, pin, index=None):
    name = instance_name(instance)
    return f"{name}/{pin}" if index is None else f"{name}/{pin}[{index}]"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def origin_name(origin):
    if origin[0] == "pin":
        return f"{pin_name(origin[1], origin[2], origin[3])} ({origin[1].cell})"
    if origin[0] == "port":
        return f"port {origin[1]}"
    if origin[0] == "constant":
        return f"constant 1'b{origin[1][1:]}"
    if origin[0] == "open":
        return "an unconnected pin"
    return f"{origin[0]} net {origin[1]}"


def sink_name(sink):
    if sink[0] == "port":
        return f"port {sink[1]}"
    if sink[0] == "open":
        return f"unconnected output of {sink[1].name}"
    return f"{pin_name(sink[1], sink[2], sink[3])} ({sink[1].cell})"


def port_bits(module, name):
    declaration = module.declarations.get(name)
    if declaration is None or declaration[0] not in ("input", "output") or name not in module.ports:
        raise SetupError(f"{module.name} has no port {name}")
    bits = bit_names(name, declaration)
    if len(bits) > 1 and sorted(bits) != sorted(f"{name}[{index}]" for index in range(len(bits))):
        raise SetupError(f"port {name} of {module.name} is not numbered from 0")
    return sorted(bits, key=lambda bit: int(bit.rsplit("[", 1)[1][:-1]) if "[" in bit else 0)


def check_enables(netlist, pins, label, say):
    problems = []
    shapes = {}
    for instance, pin, index in pins:
        origin, passed, inversions = netlist.backward(netlist.net(instance, pin, index))
        where = pin_name(instance, pin, index)
        if origin != ("port", "scan_en"):
            problems.append(f"{where} is driven by {origin_name(origin)}, not from port scan_en through buffers "
                            f"and inverters")
        elif inversions % 2:
            problems.append(f"{where} is driven from scan_en through {plural(inversions, 'inverter')}, an odd number")
        else:
            shape = (len(passed), inversions)
            shapes[shape] = shapes.get(shape, 0) + 1
    if shapes:
        depths = sorted(cells for cells, _ in shapes)
        inverters = sorted({inversions for _, inversions in shapes})
        say(f"  {len(pins)} {label}, {sum(shapes.values())} of them driven from scan_en through {depths[0]} to "
            f"{depths[-1]} buffers and inverters, with {' or '.join(map(str, inverters))} inverters")
    else:
        say(f"  {len(pins)} {label}, none of them driven from scan_en")
    return problems


# partition checks

def check_partition(netlist, say):
    module = netlist.module
    problems = []
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    port_bits(module, "scan_en")
    flops = [instance for instance in module.instances if netlist.kind(instance) == "scan flop"]
    say(f"{module.name}: {len(module.instances)} cells, {len(flops)} scan flops")

    say("  scan inputs, through buffers and inverters to SI pins only")
    for port in scan_in:
        sinks, passed = netlist.forward(port)
        good = [sink for sink in sinks if sink[0] == "pin" and sink[2] == "SI"
                and netlist.kind(sink[1]) == "scan flop"]
        for sink in sinks:
            if sink not in good:
                problems.append(f"{port} reaches {sink_name(sink)}, which is not the SI pin of a scan flop")
        if not good:
            problems.append(f"{port} reaches no SI pin")
        cells = sorted({instance.cell for instance in passed})
        say(f"    {port:<12} through {plural(len(passed), 'cell')} ({', '.join(cells) or 'none'}) to "
            f"{', '.join(sink_name(sink) for sink in sinks) or 'nothing'}")

    problems += check_enables(netlist, [(instance, "SE", None) for instance in flops], "scan flop SE pins", say)

    say("  lockup latches and scan outputs")
    latches = [instance for instance in module.instances if LOCKUP_LATCH.match(instance.name)]
    for latch in latches:
        if netlist.kind(latch) != "latch" or netlist.cells[latch.cell].outputs != ["Q"]:
            problems.append(f"lockup latch {latch.name} is a {latch.cell}, not a latch with output Q")
            continue
        sinks, passed = netlist.forward(netlist.outputs.get((latch.name, "Q", None)))
        for sink in sinks:
            if sink[0] != "port" or sink[1] not in scan_out:
                problems.append(f"lockup latch {latch.name} feeds {sink_name(sink)}, not only scan_out")
        if not sinks:
            problems.append(f"lockup latch {latch.name} feeds nothing")
    for port in scan_out:
        origin, passed, inversions = netlist.backward(port)
        if origin[0] != "pin" or origin[1] not in latches or origin[2] != "Q":
            problems.append(f"{port} is driven by {origin_name(origin)}, not from a lockup latch through buffers "
                            f"and inverters")
            continue
        say(f"    {port:<12} from {origin[1].name} ({origin[1].cell}) through {plural(len(passed), 'cell')}, "
            f"{plural(inversions, 'inverter')}")
    if len(latches) != len(scan_out):
        problems.append(f"{len(latches)} lockup latches for {len(scan_out)} scan outputs")
    return problems


# top checks
# the partitions are black boxes here, and their scan pins are the ends of every link

def check_top(netlist, say):
    module = netlist.module
    problems = []
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    port_bits(module, "scan_en")
    partitions = {}
    for instance in module.instances:
        match = PARTITION_INSTANCE.match(instance.name)
        if match and instance.cell in netlist.modules:
            partitions[int(match.group(1))] = instance
        elif instance.cell in netlist.modules:
            raise SetupError(f"module instance {instance.name} is not named u_partN")
    if sorted(partitions) != list(range(len(partitions))) or not partitions:
        raise SetupError(f"partition instances {sorted(partitions)} are not numbered from 0 without gaps")
    last = len(partitions) - 1
    chains = len(scan_out)
    if len(scan_in) != chains:
        raise SetupError(f"{module.name} has {len(scan_in)} scan inputs and {chains} scan outputs")
    flops = [instance for instance in module.instances if netlist.kind(instance) == "scan flop"]
    latches = {instance.name: instance for instance in module.instances if LOCKUP_LATCH.match(instance.name)}
    say(f"{module.name}: {len(module.instances)} cells, {len(partitions)} partitions, {len(flops)} scan flops "
        f"of its own, {len(latches)} lockup latches")

    def expect_sinks(bit, source, wanted):
        sinks, _ = netlist.forward(bit)
        found = [sink_name(sink) for sink in sinks]
        if found != [wanted]:
            problems.append(f"{source} feeds {', '.join(found) or 'nothing'}, not only {wanted}")
            return False
        return True

    def summary(sources, lengths, inversions):
        span = plural(lengths[0], "cell") if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)} cells"
        return f"from {sources}, through {span}, {' or '.join(map(str, sorted(set(inversions))))} inverters"

    say("  links into the partition scan inputs, each the only sink of its source")
    links = 0
    for number, partition in sorted(partitions.items()):
        lengths = []
        inversions = []
        for chain in range(chains):
            pin = pin_name(partition, "scan_in", chain)
            origin, passed, inverted = netlist.backward(netlist.net(partition, "scan_in", chain))
            if number == 0:
                source = ("port", scan_in[chain])
                source_bit = scan_in[chain]
            else:
                source = ("pin", partitions[number - 1], "scan_out", chain)
                source_bit = netlist.outputs.get((partitions[number - 1].name, "scan_out", chain))
            if origin_name(origin) != origin_name(source):
                problems.append(f"{pin} is driven by {origin_name(origin)}, not from {origin_name(source)} "
                                f"through buffers and inverters")
                continue
            if expect_sinks(source_bit, origin_name(source), f"{pin} ({partition.cell})"):
                links += 1
                lengths.append(len(passed))
                inversions.append(inverted)
        if lengths:
            if number:
                names = f"{partitions[number - 1].name}/scan_out[{chains - 1}:0]"
            else:
                names = f"ports scan_in[{chains - 1}:0]"
            say(f"    {partition.name}/scan_in[{chains - 1}:0] {summary(names, lengths, inversions)}")
    say(f"    {links} links of {len(partitions) * chains}")

    say(f"  links from {partitions[last].name}/scan_out to the top's segments, each segment to its lockup latch")
    on_segments = set()
    for chain in range(chains):
        source = pin_name(partitions[last], "scan_out", chain)
        sinks, passed = netlist.forward(netlist.outputs.get((partitions[last].name, "scan_out", chain)))
        starts = [sink for sink in sinks if sink[0] == "pin" and sink[2] == "SI" and netlist.kind(sink[1]) == "scan flop"]
        if len(sinks) != 1 or len(starts) != 1:
            problems.append(f"{source} feeds {', '.join(sink_name(sink) for sink in sinks) or 'nothing'}, "
                            f"not only the SI pin of a scan flop of the top")
        if len(starts) != 1:
            continue
        first = starts[0][1]

        # segment trace
        # a scan flop's output also feeds functional logic, so the next link is the one SI or lockup input it reaches
        flop = first
        segment = []
        end = None
        while True:
            if flop.name in on_segments:
                problems.append(f"segment {chain} runs into {pin_name(flop, 'SI')}, which is already on a segment")
                break
            segment.append(flop)
            on_segments.add(flop.name)
            following = []
            for pin in netlist.cells[flop.cell].outputs:
                found, _ = netlist.forward(netlist.outputs.get((flop.name, pin, None)))
                following += [sink for sink in found if sink[0] == "pin"
                              and ((sink[2] == "SI" and netlist.kind(sink[1]) == "scan flop")
                                   or (sink[2] == "D" and sink[1].name in latches))]
            if not following:
                problems.append(f"segment {chain} ends at {instance_name(flop)} ({flop.cell}), whose output reaches "
                                f"no SI pin and no lockup latch")
                break
            if len(following) > 1:
                problems.append(f"segment {chain} forks at {instance_name(flop)} ({flop.cell}), whose output reaches "
                                f"{', '.join(sink_name(sink) for sink in following)}")
                break
            if following[0][2] == "D":
                end = following[0][1]
                break
            flop = following[0][1]
        if end is None:
            continue
        if end.name != f"scan_lockup_{chain}":
            problems.append(f"segment {chain} from {pin_name(first, 'SI')} ends in {end.name}, not in scan_lockup_{chain}")
            continue
        say(f"    {source:<20} through {plural(len(passed), 'cell')} to {pin_name(first, 'SI')} ({first.cell}), "
            f"{plural(len(segment), 'flop')} to {end.name}")
    if len(on_segments) != len(flops):
        problems.append(f"{len(flops) - len(on_segments)} scan flops of the top are on no segment that starts at "
                        f"{partitions[last].name}/scan_out")
    say(f"    {len(on_segments)} of {len(flops)} scan flops on the segments")

    say("  lockup latches and scan outputs")
    for chain, port in enumerate(scan_out):
        name = f"scan_lockup_{chain}"
        latch = latches.get(name)
        if latch is None:
            problems.append(f"no lockup latch {name} for {port}")
            continue
        if netlist.kind(latch) != "latch" or netlist.cells[latch.cell].outputs != ["Q"]:
            problems.append(f"lockup latch {name} is a {latch.cell}, not a latch with output Q")
            continue
        expect_sinks(netlist.outputs.get((name, "Q", None)), f"lockup latch {name}", f"port {port}")
        origin, passed, inverted = netlist.backward(port)
        if origin[0] != "pin" or origin[1] is not latch or origin[2] != "Q":
            problems.append(f"{port} is driven by {origin_name(origin)}, not from {name}/Q through buffers "
                            f"and inverters")
            continue
        say(f"    {port:<12} from {name} ({latch.cell}) through {plural(len(passed), 'cell')}, "
            f"{plural(inverted, 'inverter')}")
    if len(latches) != chains:
        problems.append(f"{len(latches)} lockup latches for {chains} scan outputs")

    problems += check_enables(netlist, [(instance, "SE", None) for instance in flops], "scan flop SE pins", say)
    problems += check_enables(netlist, [(partition, "scan_en", None) for partition in partitions.values()],
                              "partition scan_en pins", say)

    say("  setup checks that these links cover in functional mode")
    say(f"    through {partitions[0].name} .. {partitions[last - 1].name}/scan_out[*] to the next partition's "
        f"scan_in[*] ({last * chains} links)")
    say(f"    through {partitions[last].name}/scan_out[*] to the SI pin that starts the top's segment "
        f"({chains} links)")
    say(f"    not the links from the top's scan_in[*] to {partitions[0].name}/scan_in[*], which keep their setup "
        f"check ({chains} links)")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Show that the scan links carry no functional path while scan_en is low.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then the netlist of its partition")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--liberty", action="append", required=True, help="liberty file or folder, may be repeated")
    parser.add_argument("--corner", default="SS", help="corner of the liberty files taken from a folder")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def write_report():
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise SetupError(f"no module {arguments.top} in {', '.join(arguments.netlists)}")
        used = {instance.cell for module in modules.values() for instance in module.instances
                if instance.cell not in modules}
        paths = liberty_paths(arguments.liberty, arguments.corner)
        cells = read_liberty(paths, used)
        missing = sorted(used - set(cells))
        if missing:
            raise SetupError(f"no liberty cell for {', '.join(missing)}")
        for name in sorted(used):
            classify(cells[name])
        port_table = {name: {pin: (attributes["direction"], attributes["width"])
                             for pin, attributes in cell.pins.items() if attributes["direction"] != "internal"}
                      for name, cell in cells.items()}
        connect(modules, port_table)

        problems = []
        say(f"liberty: {len(paths)} files, {len(used)} cell types used")
        kinds = {}
        for name in used:
            kinds.setdefault(cells[name].kind, []).append(name)
        for kind in ("buffer", "inverter", "scan flop", "latch", "sequential"):
            say(f"  {kind}: {', '.join(sorted(kinds.get(kind, []))) or 'none'}")
        say(f"  other logic and macros: {len(kinds.get('logic', []))} types")
        say()

        say("scan flop function")
        for name in sorted(kinds.get("scan flop", [])):
            problems += check_scan_flop(cells[name], say)
        if not kinds.get("scan flop"):
            problems.append("no scan flop in the netlists")
        say()

        top = modules[arguments.top]
        below = sorted({instance.cell for instance in top.instances if instance.cell in modules})
        for name in below:
            problems += check_partition(Netlist(modules[name], modules, cells), say)
            say()
        if below:
            problems += check_top(Netlist(top, modules, cells), say)
        else:
            problems += check_partition(Netlist(top, modules, cells), say)
        say()
    except SetupError as error:
        say(f"scan inputs ERROR: {error}")
        write_report()
        return 2
    except (OSError, ValueError, KeyError, IndexError, EOFError) as error:
        say(f"scan inputs ERROR: {type(error).__name__}: {error}")
        write_report()
        return 2

    for problem in problems:
        say(problem)
    if problems:
        say("scan inputs FAIL")
        write_report()
        return 1
    if below:
        say("With scan_en held at 0 (functional mode), a value through a partition's scan output reaches only the next "
            "partition's scan input or the SI pin that starts the top's segment, and so no register's next state. "
            "The setup checks dropped through these pins cannot hide a functional path.")
    else:
        say(f"With scan_en held at 0 (functional mode), no value on scan_in of {top.name} reaches any register's next "
            f"state, and scan_out carries only its lockup latches. The links between partitions are proved on the "
            f"top.")
    say("scan inputs PASS")
    write_report()
    return 0


if __name__ == "__main__":
    sys.exit(main())
