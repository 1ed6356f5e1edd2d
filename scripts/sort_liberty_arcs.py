#!/usr/bin/env python3
"""Sort the timing groups of each pin of a Liberty view written by write_timing_model.

write_timing_model lists the groups of a pin that is timed against both clocks in either order from one run
to the next, so two runs on one database give views that differ in order only, and the top built on them
differs. Each run of sibling timing() groups is put in the order of its text, and nothing else is changed.
"""
import sys


def block_end(lines, start, indent):
    closing = " " * indent + "}"
    for index in range(start + 1, len(lines)):
        if lines[index].rstrip("\n") == closing:
            return index
    raise SystemExit(f"line {start + 1}: timing() group without its closing brace")


def sort_arcs(lines):
    result = []
    index = 0
    runs = 0
    while index < len(lines):
        stripped = lines[index].lstrip(" ")
        if not stripped.startswith("timing() {"):
            result.append(lines[index])
            index += 1
            continue
        indent = len(lines[index]) - len(stripped)
        blocks = []
        while index < len(lines) and lines[index] == " " * indent + "timing() {\n":
            end = block_end(lines, index, indent)
            blocks.append(lines[index:end + 1])
            index = end + 1
        if len(blocks) > 1:
            runs += 1
        for block in sorted(blocks, key="".join):
            result.extend(block)
    return result, runs


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: sort_liberty_arcs.py VIEW.lib")
    path = sys.argv[1]
    with open(path) as view:
        lines = view.readlines()
    if not any(line.strip() == "timing() {" for line in lines):
        raise SystemExit(f"{path}: no timing() group")
    result, runs = sort_arcs(lines)
    if sorted(result) != sorted(lines):
        raise SystemExit(f"{path}: sorting changed the lines themselves")
    with open(path, "w") as view:
        view.writelines(result)
    print(f"{path}: {runs} groups of timing arcs in order")


if __name__ == "__main__":
    main()
