#!/usr/bin/env python3
# ============================================================================
# coupled_report.py
# Flat timing with and without context, compared
# ============================================================================

import argparse
import os
import re
import sys

FIGURES = ("setup WNS", "setup TNS", "hold WNS", "hold TNS")
FIGURE_LINE = re.compile(r"^flat timing (\S+) (\S+) (\S+)\s+(setup WNS|setup TNS|hold WNS|hold TNS)\s+(-?[0-9.]+) ps$")
WORST_LINE = re.compile(r"^flat timing (\S+) (\S+) (\S+)\s+worst (setup|hold)\s+(-?[0-9.]+) ps  (.*)$")

# Endpoints listed per check and run, and the change (ps) that counts
WORST_COUNT = 3
CHANGE_LIMIT = 1.0

# Endpoints whose plain slack is below 5% of the 640 ps period
NEAR = 32.0


class Unusable(Exception):
    pass


def read_log(path, case):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    title = "flat timing " + " ".join(case)
    verdicts = [line for line in lines if line in (f"{title}: PASS", f"{title}: FAIL")]
    if not verdicts:
        raise Unusable(f"{path}: the session ended without a verdict")
    figures = {}
    worst = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match and match.group(1, 2, 3) == case:
            figures[match.group(4)] = float(match.group(5))
        match = WORST_LINE.match(line)
        if match and match.group(1, 2, 3) == case:
            worst[match.group(4)] = (float(match.group(5)), match.group(6))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        failures = [line for line in lines if line.startswith("FAIL")]
        raise Unusable(f"{path}: no {', '.join(missing)} ({'; '.join(failures) or 'no reason given'})")
    return verdicts[-1].endswith("PASS"), figures, worst


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["endpoint", "setup_ps", "hold_ps"]:
                raise Unusable(f"{path}: not an endpoint slack table")
            for line_number, line in enumerate(handle, 2):
                row = line.rstrip("\n").split("\t")
                if len(row) != 3:
                    raise Unusable(f"{path}:{line_number}: unparsed row")
                slacks[row[0]] = tuple(None if value == "-" else float(value) for value in row[1:])
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    if not slacks:
        raise Unusable(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare flat timing with and without the context.")
    parser.add_argument("--flow", required=True, help="folder of the sessions with the flows' SPEFs")
    parser.add_argument("--plain", required=True, help="folder of the sessions with the reference SPEFs")
    parser.add_argument("--context", required=True, help="folder of the sessions with context")
    parser.add_argument("--revisions", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slices", nargs="+", required=True, help="slice instances")
    parser.add_argument("--loads", nargs="+", required=True, help="the context load summaries")
    args = parser.parse_args()
    slice_prefixes = tuple(f"{instance}/" for instance in args.slices)

    failures = []

    # ------------------------------------------------------------------------
    # Added load
    # ------------------------------------------------------------------------
    for path in args.loads:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unusable(f"{path}: {error}")
        if not lines or not lines[-1].endswith(": PASS"):
            raise Unusable(f"{path}: the load check did not pass")
        for line in lines:
            if "added load" in line or "less load" in line or "reference to flow" in line:
                print(line)

    # ------------------------------------------------------------------------
    # Slack figures
    # ------------------------------------------------------------------------
    print()
    print(f"{'coupled timing':<15} {'':<10} " + "  ".join(f"{name + ' (ps)':>30}" for name in FIGURES))
    print(f"{'':<15} {'':<10} " + "  ".join(f"{'plain':>10}{'context':>10}{'change':>10}" for _ in FIGURES))
    paths = []
    references = []
    for revision in args.revisions:
        for mode in args.modes:
            for corner in args.corners:
                case = (revision, mode, corner)
                name = "_".join(case)
                _, flow, _ = read_log(os.path.join(args.flow, f"flat_{name}.log"), case)
                _, plain, plain_worst = read_log(os.path.join(args.plain, f"flat_{name}.log"), case)
                references.append((case, flow, plain))
                context_pass, context, context_worst = read_log(os.path.join(args.context, f"flat_{name}.log"), case)
                if not context_pass:
                    failures.append(f"{' '.join(case)} with context: setup WNS {context['setup WNS']:.1f} ps, "
                                    f"hold WNS {context['hold WNS']:.1f} ps")
                cells = []
                for figure in FIGURES:
                    cells.append(f"{plain[figure]:>10.1f}{context[figure]:>10.1f}"
                                 f"{context[figure] - plain[figure]:>+10.1f}")
                print(f"{'coupled timing':<15} {' '.join(case):<10} " + "  ".join(cells))
                paths.append((case, name, plain_worst, context_worst))

    # The reference extraction against the flows' own SPEFs
    print()
    print(f"{'flow spef':<15} {'':<10} " + "  ".join(f"{name + ' (ps)':>30}" for name in FIGURES))
    print(f"{'':<15} {'':<10} " + "  ".join(f"{'flow':>10}{'plain':>10}{'change':>10}" for _ in FIGURES))
    for case, flow, plain in references:
        cells = [f"{flow[figure]:>10.1f}{plain[figure]:>10.1f}{plain[figure] - flow[figure]:>+10.1f}"
                 for figure in FIGURES]
        print(f"{'flow spef':<15} {' '.join(case):<10} " + "  ".join(cells))

    # ------------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------------
    for case, name, plain_worst, context_worst in paths:
        plain = read_slacks(os.path.join(args.plain, f"slacks_{name}.tsv"))
        context = read_slacks(os.path.join(args.context, f"slacks_{name}.tsv"))
        if set(plain) != set(context):
            raise Unusable(f"{' '.join(case)}: the two runs time different endpoints")
        print()
        for column, check in enumerate(("setup", "hold")):
            pairs = [(endpoint, plain[endpoint][column], context[endpoint][column]) for endpoint in plain
                     if plain[endpoint][column] is not None and context[endpoint][column] is not None]
            if not pairs:
                raise Unusable(f"{' '.join(case)}: no endpoint has a {check} slack in both runs")
            listed = sorted(pairs, key=lambda pair: pair[2])[:WORST_COUNT]
            listed += [pair for pair in sorted(pairs, key=lambda pair: pair[1])[:WORST_COUNT] if pair not in listed]
            for endpoint, before, after in listed:
                print(f"{' '.join(case):<14} {check:<5} endpoint {before:>8.1f} {after:>8.1f} "
                      f"{after - before:>+7.1f} ps  {endpoint}")
            for level in ("top", "slice"):
                group = [pair for pair in pairs if (level == "slice") == pair[0].startswith(slice_prefixes)]
                worse = sum(1 for _, before, after in group if after - before <= -CHANGE_LIMIT)
                near = [pair for pair in group if pair[1] < NEAR]
                for label, members in (("largest loss", group), (f"within {NEAR:.0f} ps", near)):
                    if not members:
                        print(f"{' '.join(case):<14} {check:<5} {level:<5} {label:<14} none")
                        continue
                    endpoint, before, after = min(members, key=lambda pair: pair[2] - pair[1])
                    print(f"{' '.join(case):<14} {check:<5} {level:<5} {label:<14} {after - before:>+7.1f} ps  "
                          f"{before:.1f} to {after:.1f} ps  {endpoint}")
                print(f"{' '.join(case):<14} {check:<5} {level:<5} {'endpoints':<14} {len(group):>7d}, "
                      f"{worse} lose {CHANGE_LIMIT:.0f} ps or more, {len(near)} within {NEAR:.0f} ps")
            for run, worst in (("plain", plain_worst), ("context", context_worst)):
                if check in worst:
                    print(f"{' '.join(case):<14} {check:<5} worst path, {run:<7} {worst[check][0]:>8.1f} ps  "
                          f"{worst[check][1]}")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"coupled timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as error:
        print(f"FAIL  {error}")
        print("coupled timing: FAIL")
        sys.exit(1)
