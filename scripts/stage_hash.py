#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys


def tool_version(tool):
    flags = {"yosys": ["-V"], "openroad": ["-version"], "klayout": ["-v"], "sta": ["-version"]}
    result = subprocess.run([tool, *flags.get(tool, ["--version"])],
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def stage_digest(inputs, settings, tools, command, root):
    digest = hashlib.sha256()

    def add(text):
        digest.update(text.replace(root, ".").encode())
        digest.update(b"\0")

    for path in inputs:
        add(os.path.relpath(os.path.abspath(path), root))
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        add(setting)
    for tool in tools:
        add(tool_version(tool))
    add(" ".join(command))
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="run a flow stage again only when the content of its inputs changed")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--input", nargs="*", action="extend", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--tool", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command after --")
    missing = [path for path in arguments.input if not os.path.isfile(path)]
    if missing:
        print(f"{arguments.name}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    root = os.getcwd()
    digest = stage_digest(arguments.input, arguments.setting, arguments.tool, command, root)
    outputs_present = all(os.path.exists(path) for path in arguments.output)
    if outputs_present and os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            if handle.read().strip() == digest:
                print(f"{arguments.name}: inputs unchanged, skipped")
                return 0

    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    print(f"{arguments.name}: running")
    status = subprocess.call(command)
    if status != 0:
        print(f"{arguments.name}: failed with status {status}", file=sys.stderr)
        return status
    missing = [path for path in arguments.output if not os.path.exists(path)]
    if missing:
        print(f"{arguments.name}: no output {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.stamp)), exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        handle.write(digest + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
