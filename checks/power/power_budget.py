#!/usr/bin/env python3
# ============================================================================
# power_budget.py
# Sign-off power figures against the plan's budgets
# ============================================================================

import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Budgets in mW at the SS workload. The top's share holds its own SRAMs.
TOTAL_BUDGET = 300.0
SLICE_BUDGET = 66.0
TOP_BUDGET   = 36.0
SLICE_COPIES = 4

SLICE_NOTE = re.compile(r"^each hda_slice counts with the (\S+) mW of its own run$")

# The sign-off figure adds power.macro_mw to each SRAM's own Liberty power,
# whose clock pins alone draw about 4 mW each at 1.5625 GHz. The budgets
# count each SRAM at the power that the specification states for it, so the
# SRAM rows of the run's instance table, which hold the Liberty power alone,
# are taken out of the figure and the stated additions stay.
SLICE_LIMITS = "signoff/hda_slice.limits.toml"
TOP_LIMITS   = "signoff/hda_top_{}.limits.toml"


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


def stated_power(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: {error}")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise Unusable(f"{path} states no SRAM power (power.macro_mw)")
    for cell, value in stated.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            raise Unusable(f"{path}: the stated power of {cell} is not a number ({value!r})")
    return {cell: float(value) for cell, value in stated.items()}


# mW of the run's SRAM rows, and the same SRAMs at their stated power
def sram_power(report_path, stated):
    table = Path(report_path).parent / "power" / "instances.tsv"
    try:
        rows = list(csv.DictReader(table.read_text().splitlines(), delimiter="\t"))
    except OSError as error:
        raise Unusable(f"{table}: {error}")
    measured = 0.0
    counted = {cell: 0 for cell in stated}
    for number, row in enumerate(rows, 2):
        if row.get("cell") not in stated:
            continue
        try:
            value = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            raise Unusable(f"{table}:{number}: unreadable total_w for {row.get('instance')}")
        if not math.isfinite(value) or value < 0:
            raise Unusable(f"{table}:{number}: total_w of {row.get('instance')} is {value}")
        measured += value * 1e3
        counted[row["cell"]] += 1
    missing = [cell for cell, count in counted.items() if count == 0]
    if missing:
        raise Unusable(f"{table} has no instance of {', '.join(missing)}")
    for cell, count in counted.items():
        print(f"note  {table}: {count} x {cell}")
    return measured, sum(stated[cell] * count for cell, count in counted.items())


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
    slice_counted = None
    try:
        slice_report = read_report(slice_path, "hda_slice")
        slice_power = figure(slice_report, slice_path, "power_mw")
        for name in stale_inputs(slice_report):
            print(f"FAIL  {name} changed after the slice's run in {slice_path}")
            passed = False
        measured, stated = sram_power(slice_path, stated_power(SLICE_LIMITS))
        slice_counted = slice_power - measured
        print(f"note  slice figure {slice_power:.2f} mW holds {measured:.2f} mW of SRAM Liberty power"
              f" besides their stated {stated:.2f} mW")
        passed &= judge("slice", slice_counted, SLICE_BUDGET)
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

        if slice_counted is None:
            print(f"FAIL  the {revision} run needs the slice's SRAM power, which its report did not give")
            passed = False
            continue
        try:
            measured, stated = sram_power(path, stated_power(TOP_LIMITS.format(revision)))
        except Unusable as error:
            print(f"FAIL  {error}")
            passed = False
            continue
        own = total - SLICE_COPIES * copy_power - measured
        print(f"note  top {revision} figure {total:.2f} mW counts {SLICE_COPIES} slices at {copy_power:.4g} mW"
              f" and holds {measured:.2f} mW of its own SRAMs' Liberty power besides their stated {stated:.2f} mW")
        passed &= judge(f"top {revision} own", own, TOP_BUDGET)
        passed &= judge(f"block {revision} total", own + SLICE_COPIES * slice_counted, TOTAL_BUDGET)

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
