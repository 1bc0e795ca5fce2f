#!/usr/bin/env python3
"""Design description of the fix revision: the base's, pointed at the patched copy of the sources."""

import argparse
import json
import os
import sys


def read_runs(path):
    runs = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            text = " ".join(line.split())
            if text and not text.startswith("#"):
                runs.append(text)
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the base's design.json")
    parser.add_argument("--source", required=True, help="folder of the patched rtl/, model/, tb/ and tests/cases/")
    parser.add_argument("--runs", required=True, help="directed runs of the patched bench, plusargs of one run a line")
    parser.add_argument("--bench-patched", action="store_true", help="the bench patch exists, so the runs file must")
    parser.add_argument("--flow-sdc", required=True, help="constraints of the level's main mode")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design, encoding="utf-8") as stream:
        design = json.load(stream)

    def patched(path):
        return os.path.join(arguments.source, path)

    directed = []
    if os.path.exists(arguments.runs):
        directed = read_runs(arguments.runs)
    elif arguments.bench_patched:
        sys.exit(f"design_json: the bench is patched but {arguments.runs} is missing")
    else:
        print(f"design_json: no {arguments.runs} yet, only the locked bench's runs")

    bench = design["bench"]
    runs = bench["plusargs"] + directed
    repeated = sorted({run for run in runs if runs.count(run) > 1})
    if repeated:
        sys.exit(f"design_json: runs listed twice: {'; '.join(repeated)}")

    # The bench opens its case files relative to the working folder, which is the repository's root in sign-off,
    # so every run names the patched copy's case folder.
    cases = patched("tests/cases")
    bench["plusargs"] = [f"{run} +case_dir={cases}" for run in runs]
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["data"] = [cases]
    design["files"] = [patched(path) for path in design["files"]]
    design["model"] = patched(design["model"])
    design["flow"]["sdc"] = [arguments.flow_sdc]

    partial = arguments.out + ".partial"
    with open(partial, "w", encoding="utf-8") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    os.replace(partial, arguments.out)
    print(f"design_json: {arguments.out}, {len(bench['plusargs'])} runs ({len(directed)} directed)")


if __name__ == "__main__":
    main()
