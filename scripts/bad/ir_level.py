#!/usr/bin/env python3
"""Copy a sign-off folder's IR drop figures with every rail's drop raised, as a bad input for make ir-sum."""

import argparse
import json
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="a sign-off output folder")
    parser.add_argument("target", help="the folder to write")
    parser.add_argument("--percent", type=float, required=True, help="the drop to write on each rail")
    parser.add_argument("--supply-v", type=float, default=0.7)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "report.json")) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
    raised = 0
    for item in items:
        if re.match(r"drop/\w+$", item.get("name", "")):
            item["text"] = re.sub(r"^\s*[0-9.]+ %", f"{arguments.percent:.3f} %", item["text"])
            raised += 1
    if raised == 0:
        sys.exit(f"{arguments.source}: no drop items to raise")

    os.makedirs(os.path.join(arguments.target, "ir"), exist_ok=True)
    with open(os.path.join(arguments.target, "report.json"), "w") as handle:
        json.dump(report, handle)
    volts = arguments.percent / 100 * arguments.supply_v
    for name in os.listdir(os.path.join(arguments.source, "ir")):
        if not name.endswith(".log"):
            continue
        with open(os.path.join(arguments.source, "ir", name)) as handle:
            text = handle.read()
        text = re.sub(r"^(Worstcase IR drop\s*:\s*)\S+ V", rf"\g<1>{volts:.6f} V", text, flags=re.MULTILINE)
        with open(os.path.join(arguments.target, "ir", name), "w") as handle:
            handle.write(text)
    print(f"{raised} rails raised to {arguments.percent}% in {arguments.target}")


if __name__ == "__main__":
    main()
