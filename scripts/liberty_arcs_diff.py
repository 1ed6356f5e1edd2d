#!/usr/bin/env python3
"""Report how far the timing arcs and the area of one Liberty view move against another view of the same cell.

Used on the hand-off views of two revisions (make handoff-arcs). Arcs are matched by pin, related pin, timing
type and table name; each table's values are compared entry by entry. An arc or pin that only one view has is
listed by name. It reports figures and judges nothing, but stops on a view that it cannot read.
"""
import argparse
import re
import sys

TABLE = re.compile(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(")


def block(text, start):
    """Text between the brace that follows start and its closing brace."""
    open_at = text.index("{", start)
    depth = 0
    for i in range(open_at, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:i], i + 1
    raise ValueError("unbalanced braces")


def groups(text, name):
    """Each group 'name (arg) { ... }' at the outer level of text, as (arg, body)."""
    out = []
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % name)
    pos = 0
    while True:
        m = pattern.search(text, pos)
        if not m:
            return out
        body, pos = block(text, m.start())
        out.append((m.group(1), body))


def arcs(path):
    try:
        return read_arcs(path)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")


def read_arcs(path):
    text = open(path).read()
    cells = groups(text, "cell")
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, expected one")
    cell_name, cell = cells[0]
    area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", cell)
    if not area:
        sys.exit(f"{path}: no area")
    result = {}
    for pin_name, pin in groups(cell, "pin"):
        for _, timing in groups(pin, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
            kind = kind.group(1).strip() if kind else "combinational"
            if not related and not kind.endswith("clock_tree_path"):
                sys.exit(f"{path}: a {kind} group of pin {pin_name} without related_pin")
            key_base = (pin_name, related.group(1).strip() if related else "-", kind)
            for m in TABLE.finditer(timing):
                body, _ = block(timing, m.start())
                values = re.search(r"values\s*\(([^)]*)\)", body)
                if not values:
                    sys.exit(f"{path}: {key_base} {m.group(1)} without values")
                numbers = [float(v) for v in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", values.group(1))]
                key = key_base + (m.group(1),)
                if key in result:
                    sys.exit(f"{path}: {key} twice")
                result[key] = numbers
    if not result:
        sys.exit(f"{path}: no timing tables")
    return cell_name, float(area.group(1)), result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--unit-ps", type=float, default=1.0, help="picoseconds in one time unit of the views")
    parser.add_argument("--top", type=int, default=3, help="arcs listed with the largest moves")
    args = parser.parse_args()
    base_name, base_area, base = arcs(args.base)
    other_name, other_area, other = arcs(args.other)
    if base_name != other_name:
        sys.exit(f"different cells: {base_name}, {other_name}")
    moves = []
    for key in sorted(base.keys() & other.keys()):
        a, b = base[key], other[key]
        if len(a) != len(b):
            sys.exit(f"{key}: {len(a)} values against {len(b)}")
        moves.append((max(abs(x - y) for x, y in zip(a, b)) * args.unit_ps, key))
    moves.sort(reverse=True)
    print(f"{args.other} against {args.base}")
    print(f"area {base_area:.2f} -> {other_area:.2f} ({other_area - base_area:+.2f})")
    print(f"tables compared {len(moves)}, only in the first {len(base.keys() - other.keys())}, "
          f"only in the second {len(other.keys() - base.keys())}")
    for key in sorted(base.keys() ^ other.keys()):
        print(f"  unmatched: {' '.join(key)}")
    for move, key in moves[:args.top]:
        print(f"  largest move {move:.2f} ps: {' '.join(key)}")
    rest = [m for m, key in moves if key[0] != moves[0][1][0]] if moves else []
    print(f"largest move {moves[0][0]:.2f} ps; arcs of other pins than {moves[0][1][0]}: "
          f"{max(rest) if rest else 0:.2f} ps")


if __name__ == "__main__":
    main()
