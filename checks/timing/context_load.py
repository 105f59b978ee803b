#!/usr/bin/env python3
# ============================================================================
# context_load.py
# Load that the context adds, net by net
# ============================================================================

import argparse
import sys

PREFIX = "context_"

# SPEF capacitance units in fF
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}

# A net whose capacitance moves by less than this (fF) counts as unchanged,
# since the extractor writes six digits.
RESOLUTION = 0.01


class Unusable(Exception):
    pass


def totals(path):
    """Total capacitance of every net of a SPEF, in fF, by name."""
    names = {}
    nets = {}
    scale = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise Unusable(f"{path}:{number}: unknown unit: {line.strip()}")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key in ("*PORTS", "*D_NET"):
                section = None
            elif section == "names":
                if len(words) != 2 or not key.startswith("*"):
                    raise Unusable(f"{path}:{number}: unparsed name: {line.strip()}")
                names[key] = words[1]
            if key == "*D_NET":
                if len(words) != 3 or scale is None:
                    raise Unusable(f"{path}:{number}: unparsed net: {line.strip()}")
                name = names.get(words[1], words[1]).replace("\\", "")
                try:
                    nets[name] = float(words[2]) * scale
                except ValueError:
                    raise Unusable(f"{path}:{number}: unparsed net: {line.strip()}")
    if not nets:
        raise Unusable(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare a SPEF extracted with context against the plain one.")
    parser.add_argument("spef", help="SPEF extracted with the context wiring")
    parser.add_argument("--plain", required=True, help="SPEF of the same layout without context")
    parser.add_argument("--flow", help="the layout's own SPEF from its flow, for a comparison only")
    parser.add_argument("--table", required=True, help="capacitance per net, in fF, written here")
    parser.add_argument("--title", required=True, help="name of the run in the printed lines")
    args = parser.parse_args()

    after = totals(args.spef)
    before = totals(args.plain)

    # The extractor leaves the context nets out, having no terminal, and
    # counts their metal as ground. A context net in the file would be
    # timed as a stray net, so it fails.
    stray = sorted(name for name in after if name.startswith(PREFIX))
    if stray:
        raise Unusable(f"{args.spef} holds {len(stray)} context nets, such as {stray[0]}")
    if set(after) != set(before):
        differ = sorted(set(after) ^ set(before))
        raise Unusable(f"{len(differ)} nets are in only one of {args.spef} and {args.plain}, such as {differ[0]}")

    rows = sorted(((after[name] - before[name], before[name], after[name], name) for name in after),
                  reverse=True)
    with open(args.table, "w") as handle:
        handle.write("net\tplain_ff\tcontext_ff\tadded_ff\n")
        for change, old, new, name in rows:
            handle.write(f"{name}\t{old:.4f}\t{new:.4f}\t{change:.4f}\n")

    risen = [row for row in rows if row[0] >= RESOLUTION]
    fallen = [row for row in rows if row[0] <= -RESOLUTION]
    title = f"context load {args.title}"
    print(f"{title:<30} {'nets with added load':<22} {len(risen):>7d} of {len(rows)}, "
          f"{sum(row[0] for row in risen):.1f} fF")
    print(f"{title:<30} {'nets with less load':<22} {len(fallen):>7d}, "
          f"{sum(row[0] for row in fallen):.1f} fF")
    if not risen:
        print(f"FAIL  no net of {args.spef} gains load from the context")
        print(f"{title}: FAIL")
        sys.exit(1)
    change, old, new, name = rows[0]
    print(f"{title:<30} {'largest added load':<22} {change:>7.2f} fF  {name} ({old:.2f} to {new:.2f} fF)")

    # The reference against the flow's own SPEF, which is extracted in a
    # session of the flow's, for the record only
    if args.flow:
        flow = totals(args.flow)
        if set(flow) != set(before):
            raise Unusable(f"{args.flow} and {args.plain} hold different nets")
        offsets = sorted((abs(before[name] - flow[name]), before[name] - flow[name], name) for name in flow)
        _, offset, name = offsets[-1]
        moved = sum(1 for row in offsets if row[0] >= RESOLUTION)
        largest = f", largest {offset:+.2f} fF on {name}" if moved else ""
        print(f"{title:<30} {'reference to flow':<22} {moved:>7d} nets differ, "
              f"{sum(before.values()) - sum(flow.values()):+.1f} fF in all{largest}")
    if fallen:
        change, old, new, name = rows[-1]
        print(f"{title:<30} {'largest fall':<22} {change:>7.2f} fF  {name} ({old:.2f} to {new:.2f} fF)")
    print(f"{title}: PASS")


if __name__ == "__main__":
    try:
        main()
    except Unusable as error:
        print(f"FAIL  {error}")
        print("context load: FAIL")
        sys.exit(1)
