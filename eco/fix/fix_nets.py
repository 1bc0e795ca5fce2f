#!/usr/bin/env python3
"""Nets whose wiring or pins differ between the stepping's DEF and the fix's, against the nets the fix touched."""

import argparse
import re
import sys


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0].replace("\\", "")
        body = block.strip().rstrip(";")
        pins = body.split("+", 1)[0]
        routing = body.split("+ ROUTED", 1)[1] if "+ ROUTED" in body else ""
        nets[name] = (pins, routing)
    if not nets:
        sys.exit(f"{path}: NETS section is empty")
    return nets


def layers_of(routing):
    return set(re.findall(r"\b(M\d+|V\d+|VIA\d+)\b", routing))


def frozen_segments(routing, frozen):
    """Wire and via statements of a net that lie on a frozen layer."""
    segments = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        via = next((w for w in words if re.match(r"^V(IA)?\d+", w) or "VIA" in w), None)
        on_frozen = layer in frozen
        if via:
            bottom = re.search(r"(\d)(\d)", via)
            if bottom and (f"M{bottom.group(2)}" in frozen or f"V{bottom.group(1)}" in frozen):
                on_frozen = True
        if on_frozen:
            segments.append(" ".join(words))
    return sorted(segments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the stepping's DEF")
    parser.add_argument("--fix", required=True, help="the fix's DEF")
    parser.add_argument("--touched", required=True, help="nets the fix touched, one a line")
    parser.add_argument("--frozen-layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    fix = read_nets(args.fix)
    with open(args.touched) as stream:
        touched = {line.strip().replace("\\", "") for line in stream if line.strip()}
    if not touched:
        sys.exit(f"{args.touched}: no nets")
    frozen = set(args.frozen_layers)

    new = sorted(set(fix) - set(start))
    removed = sorted(set(start) - set(fix))
    changed = sorted(n for n in set(start) & set(fix) if start[n] != fix[n])
    rerouted = sorted(set(changed) | set(new))
    untouched = [n for n in rerouted if n not in touched]
    frozen_moved = [n for n in set(start) & set(fix)
                    if frozen_segments(start[n][1], frozen) != frozen_segments(fix[n][1], frozen)]
    frozen_new = [n for n in new if frozen_segments(fix[n][1], frozen)]

    lines = [
        f"nets in the stepping {len(start)}, in the fix {len(fix)}",
        f"new nets {len(new)}, removed {len(removed)}, changed {len(changed)}",
        f"nets rerouted (new or changed) {len(rerouted)}, touched by the fix {len(touched)}",
        f"changed nets the fix did not touch {len(untouched)}",
        f"nets with wiring changed on frozen layers {' '.join(sorted(frozen))}: {len(frozen_moved) + len(frozen_new)}",
    ]
    for name in untouched:
        lines.append(f"untouched but changed: {name}")
    for name in sorted(frozen_moved) + frozen_new:
        lines.append(f"frozen layer wiring changed: {name}")
    for name in removed:
        lines.append(f"removed: {name}")
    lines.append("")
    lines.append("rerouted nets:")
    lines.extend(f"  {name}" for name in rerouted)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    if untouched or frozen_moved or frozen_new or removed:
        sys.exit("fix_nets: wiring changed outside the fix's own nets or on a frozen layer, see " + args.out)


if __name__ == "__main__":
    main()
