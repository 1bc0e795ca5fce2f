#!/usr/bin/env python3
"""Summary of the fix: spares used, nets rerouted, and timing at the fix's ends and nets against the stepping."""

import argparse
import collections
import csv
import sys


def read_tsv(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def number(text):
    return None if text in ("", "-") else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--max-transition", type=float, required=True, help="ps")
    args = parser.parse_args()

    failures = []
    spares = read_tsv(args.spares)
    print(f"Spares used: {len(spares)}")
    by_kind = collections.Counter(row["cell"] for row in spares)
    for cell, count in sorted(by_kind.items()):
        print(f"  {cell:24s} {count}")
    by_cluster = collections.Counter(row["cluster"] for row in spares)
    print(f"Clusters drawn on: {len(by_cluster)}")
    for cluster, count in sorted(by_cluster.items()):
        rows = [row for row in spares if row["cluster"] == cluster]
        kinds = ", ".join(f"{row['gate']} ({row['cell'].split('_')[0]})" for row in rows)
        print(f"  {cluster} {count}: {kinds}")
    distances = [float(row["distance_um"]) for row in spares]
    reaches = [float(row["reach_um"]) for row in spares]
    print(f"Distance from each gate's place to its spare: mean {sum(distances) / len(distances):.1f} um, "
          f"max {max(distances):.1f} um")
    print(f"Reach of a spare's output to its farthest load: mean {sum(reaches) / len(reaches):.1f} um, "
          f"max {max(reaches):.1f} um")

    with open(args.nets) as stream:
        nets = [line.rstrip("\n") for line in stream]
    print()
    for line in nets:
        if not line.startswith(" ") and line:
            print(line)
        if line == "rerouted nets:":
            break

    stepping = {(row["name"], row["corner"]): row for row in read_tsv(args.stepping) if row["kind"] == "end"}
    fix = read_tsv(args.fix)
    print()
    print("Ends of the fix (ps; setup and hold slack, transition at D), stepping -> fix")
    print(f"  {'register':32s} {'corner':6s} {'setup':>17s} {'hold':>15s} {'transition':>13s}")
    for row in fix:
        if row["kind"] != "end":
            continue
        key = (row["name"], row["corner"])
        if key not in stepping:
            sys.exit(f"{args.stepping}: no row for {key}")
        old = stepping[key]
        cells = []
        for field in ("setup_ps", "hold_ps", "slew_ps"):
            cells.append(f"{old[field]:>7s} -> {row[field]:>7s}")
        print(f"  {row['name']:32s} {row['corner']:6s} {cells[0]:>17s} {cells[1]:>15s} {cells[2]:>13s}")
        for field in ("setup_ps", "hold_ps"):
            value = number(row[field])
            if value is None:
                failures.append(f"{row['name']} {row['corner']}: no {field.split('_')[0]} path")
            elif value < 0:
                failures.append(f"{row['name']} {row['corner']}: {field.split('_')[0]} {value} ps")
        if number(row["slew_ps"]) is None or number(row["slew_ps"]) > args.max_transition:
            failures.append(f"{row['name']} {row['corner']}: transition {row['slew_ps']} ps")

    print()
    print(f"New nets, worst transition at each corner (limit {args.max_transition:.0f} ps)")
    worst = collections.defaultdict(lambda: (0.0, ""))
    for row in fix:
        if row["kind"] != "net":
            continue
        value = number(row["slew_ps"])
        if value is None:
            failures.append(f"{row['name']} {row['corner']}: no transition")
            continue
        if value > worst[row["corner"]][0]:
            worst[row["corner"]] = (value, row["name"])
        if value > args.max_transition:
            failures.append(f"{row['name']} {row['corner']}: transition {value} ps")
    for corner in ("SS", "TT", "FF"):
        value, name = worst[corner]
        print(f"  {corner}: {value:.1f} ps ({name})")

    print()
    print(f"Nets of the layout that the fix touched, worst transition at each corner, stepping -> fix "
          f"(limit {args.max_transition:.0f} ps)")
    before = {(row["name"], row["corner"]): number(row["slew_ps"])
              for row in read_tsv(args.stepping) if row["kind"] == "read"}
    read_rows = [row for row in fix if row["kind"] == "read"]
    if not read_rows:
        failures.append("no transition of the touched nets of the layout")
    for corner in ("SS", "TT", "FF"):
        rows = [row for row in read_rows if row["corner"] == corner]
        if not rows:
            continue
        worst = max(rows, key=lambda row: number(row["slew_ps"]) or 0.0)
        old = before.get((worst["name"], corner))
        print(f"  {corner}: {worst['slew_ps']} ps on {worst['name']} (stepping {old if old is not None else '-'} ps)")
    for row in read_rows:
        value = number(row["slew_ps"])
        if value is None:
            failures.append(f"{row['name']} {row['corner']}: no transition")
        elif value > args.max_transition:
            failures.append(f"{row['name']} {row['corner']}: transition {value} ps")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print("fix report: every end meets setup and hold, and every new or touched net the transition limit")


if __name__ == "__main__":
    main()
