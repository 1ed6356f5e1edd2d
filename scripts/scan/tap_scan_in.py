import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one scan input also wired to a functional pin.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="scan_in[3]")
parser.add_argument("--instance", help="cell to tap, by default the middle scan flop in the file")
parser.add_argument("--pin", default="D")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

if arguments.instance:
    pattern = r"^\s*\w+\s+(" + re.escape(arguments.instance) + r")\s*\((.*?)\);"
else:
    pattern = r"^\s*SDF[HL]x\w+\s+(\\\S+|\w+)\s*\((.*?)\);"
cells = list(re.finditer(pattern, text, re.M | re.S))
if not cells:
    sys.exit(f"no cell to tap in {arguments.netlist}")
cell = cells[len(cells) // 2]

pins, count = re.subn(r"\." + arguments.pin + r"\((.*?)\)", lambda match: f".{arguments.pin}({arguments.port})",
                      cell.group(2))
if count != 1:
    sys.exit(f"{cell.group(1)} has {count} {arguments.pin} connections")
with open(arguments.output, "w") as handle:
    handle.write(text[:cell.start(2)] + pins + text[cell.end(2):])
was = re.search(r"\." + arguments.pin + r"\((.*?)\)", cell.group(2)).group(1)
print(f"wired {arguments.pin} of {cell.group(1)} to {arguments.port}, was {was}")
