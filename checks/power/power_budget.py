#!/usr/bin/env python3
# ============================================================================
# power_budget.py
# Sign-off power figures against the plan's budgets
# ============================================================================

import hashlib
import json
import math
import re
import sys
from pathlib import Path

# Budgets in mW at the SS workload. The top's share holds its own SRAMs.
TOTAL_BUDGET = 300.0
SLICE_BUDGET = 66.0
TOP_BUDGET   = 36.0
SLICE_COPIES = 4

SLICE_NOTE = re.compile(r"^each hda_slice counts with the (\S+) mW of its own run$")


class Unusable(Exception):
    pass


def read_report(path, top):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: {error}")
    if not isinstance(report, dict) or report.get("top") != top:
        raise Unusable(f"{path} is no sign-off report of {top}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "power" in report.get("not_run", []):
        raise Unusable(f"{path}: the power check was not run")
    if power.get("status") != "pass":
        raise Unusable(f"{path}: the power check ended as {power.get('status')}, so it gives no figure")
    return report


def figure(report, path, name):
    entry = report["checks"]["power"].get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unusable(f"{path}: the figure {name} is missing or not a number ({value!r})")
    if value <= 0:
        raise Unusable(f"{path}: the figure {name} is {value}, which no workload gives")
    return float(value)


# A figure holds only for the files that it was measured on.
def stale_inputs(report):
    changed = []
    for name, digest in report.get("inputs", {}).items():
        file = Path(name)
        if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return changed


def judge(label, value, budget):
    verdict = "ok  " if value <= budget else "FAIL"
    print(f"{verdict}  {label:<22} {value:8.2f} mW (at most {budget:.0f} mW)")
    return value <= budget


def main(arguments):
    if len(arguments) < 2 or any("=" not in argument for argument in arguments[1:]):
        print("usage: power_budget.py SLICE_REPORT REVISION=TOP_REPORT ...")
        print("power budget: FAIL")
        return 1
    slice_path = arguments[0]
    tops = dict(argument.split("=", 1) for argument in arguments[1:])
    passed = True

    slice_power = None
    try:
        slice_report = read_report(slice_path, "hda_slice")
        slice_power = figure(slice_report, slice_path, "power_mw")
        for name in stale_inputs(slice_report):
            print(f"FAIL  {name} changed after the slice's run in {slice_path}")
            passed = False
        passed &= judge("slice", slice_power, SLICE_BUDGET)
    except Unusable as error:
        print(f"FAIL  {error}")
        passed = False

    for revision, path in tops.items():
        try:
            report = read_report(path, "hda_top")
            total = figure(report, path, "power_mw")
        except Unusable as error:
            print(f"FAIL  {error}")
            passed = False
            continue
        for name in stale_inputs(report):
            print(f"FAIL  {name} changed after the {revision} run in {path}")
            passed = False

        # The top's figure holds each slice copy at the power of the slice's
        # own run, and says so in a note. Without that note the copies are
        # counted only by their Liberty, which gives no total.
        counted = [SLICE_NOTE.match(note) for note in report["checks"]["power"].get("notes", [])]
        counted = [match[1] for match in counted if match]
        if len(counted) != 1:
            print(f"FAIL  {path}: no note of the slice power counted into the top's figure")
            passed = False
            continue
        try:
            copy_power = float(counted[0])
        except ValueError:
            print(f"FAIL  {path}: the slice power counted at the top is not a number ({counted[0]})")
            passed = False
            continue
        if slice_power is None:
            print(f"FAIL  the {revision} run counted a slice at {copy_power:.4g} mW, with no slice report to match")
            passed = False
            continue
        # The note gives four significant digits.
        if not math.isclose(copy_power, slice_power, rel_tol=1e-3):
            print(f"FAIL  the {revision} run counted a slice at {copy_power:.4g} mW, the slice's report gives {slice_power:.4g} mW")
            passed = False
            continue

        print(f"note  top {revision} figure {total:.2f} mW counts {SLICE_COPIES} slices at {copy_power:.4g} mW")
        passed &= judge(f"top {revision} own", total - SLICE_COPIES * copy_power, TOP_BUDGET)
        passed &= judge(f"block {revision} total", total, TOTAL_BUDGET)

    print(f"power budget: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# A crash still ends in the verdict line.
if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Exception as error:
        print(f"FAIL  {error!r}")
        print("power budget: FAIL")
        status = 1
    sys.exit(status)
