#!/usr/bin/env python3
"""Content stamp of a stage's inputs, rewritten only when that content changes."""

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_lines(paths):
    for path in paths:
        if os.path.isdir(path):
            for root, folders, files in os.walk(path):
                folders.sort()
                for name in sorted(files):
                    full = os.path.join(root, name)
                    yield f"{file_digest(full)}  {full}"
        else:
            yield f"{file_digest(path)}  {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file of the stage")
    parser.add_argument("inputs", nargs="*", help="files or folders that the stage reads")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that the stage depends on, such as tool versions")
    arguments = parser.parse_args()

    missing = [path for path in arguments.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")

    lines = [f"text  {text}" for text in arguments.text]
    lines += input_lines(arguments.inputs)
    content = "\n".join(lines) + "\n"

    if os.path.exists(arguments.stamp):
        with open(arguments.stamp, encoding="utf-8") as stream:
            if stream.read() == content:
                return

    # Written under another name first, so a stamp never holds half a list.
    partial = arguments.stamp + ".partial"
    with open(partial, "w", encoding="utf-8") as stream:
        stream.write(content)
    os.replace(partial, arguments.stamp)


if __name__ == "__main__":
    main()
