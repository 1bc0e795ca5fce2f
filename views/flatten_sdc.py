"""Writes a mode's constraints as one file, with the constraint files that it sources written in."""

import argparse
import os
import re
import sys

LOCAL_SOURCE = re.compile(
    r"^\s*source\s+(?:\[file join \[file dirname \[info script\]\]\s+(\S+)\]|\[file dirname \[info script\]\]/(\S+))\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--out", required=True)
parser.add_argument("--drop", action="append", default=[], help="command whose lines are left out")
arguments = parser.parse_args()


def flatten(path, seen):
    if path in seen:
        sys.exit(f"{path} sources itself")
    lines = []
    with open(path) as stream:
        for line in stream:
            match = LOCAL_SOURCE.match(line)
            if match:
                lines += flatten(os.path.join(os.path.dirname(path), match.group(1) or match.group(2)), seen + [path])
            elif "[info script]" in line:
                sys.exit(f"{path}: a file name that this script cannot follow: {line.strip()}")
            else:
                lines.append(line)
    return lines


lines = flatten(arguments.sdc, [])
for command in arguments.drop:
    kept = [line for line in lines if line.split()[:1] != [command]]
    if len(kept) == len(lines):
        sys.exit(f"no {command} line in {arguments.sdc}")
    lines = kept
    left = [line.strip() for line in lines if command in line]
    if left:
        sys.exit(f"{command} is still named after dropping its lines: {left[0]}")

with open(arguments.out, "w") as stream:
    stream.write(f"# {arguments.sdc} with the files that it sources written in\n")
    stream.writelines(lines)
