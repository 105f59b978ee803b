# ============================================================================
# manifest.py
# Manifest of one level's hand-off views
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]

SRAM_TIMING = ("SRAM timing comes from typical-only views, derated by 10% "
               "at every corner")
SLICE_VIEW = "the slices are timed by their Liberty views, not by their netlists"
DROP = ("power at the timer's default switching activity with each SRAM at "
        "its stated power, not the workload's activity")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True,
                          text=True).stdout.strip()


def database(path):
    return {"path": path, "real_path": os.path.realpath(path),
            "sha256": digest(path)}


def timing_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(setup|hold) (WNS|TNS)\s+(-?[0-9.]+) ps", line)
            if match:
                figures[f"{match[1]}_{match[2].lower()}_ps"] = float(match[3])
            match = re.match(r"(setup|hold) ends\s+(\d+) failing", line)
            if match:
                figures[f"{match[1]}_failing_ends"] = int(match[2])
    if len(figures) != 6:
        raise ValueError(f"{path}: expected 6 figures, found {sorted(figures)}")
    return figures


def drop_figures(path):
    text = open(path).read()
    drop = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", text)
    power = re.search(r"Total power\s*:\s*(\S+)\s*W", text)
    if not drop or not power:
        raise ValueError(f"{path}: no drop or power figure")
    return {"drop_pct": float(drop[1]), "power_mw": round(float(power[1]) * 1e3, 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = args.level != "slice"
    source = args.source
    final_odb = database(os.path.join(source, "final.odb"))
    timing_notes = [SRAM_TIMING] + ([SLICE_VIEW] if top else [])

    def view(kind, name, made_from, step, corners=None, modes=None, estimate=None):
        path = os.path.join(args.dir, name)
        entry = {"view": kind, "file": name, "sha256": digest(path),
                 "made_from": made_from, "step": step}
        if corners:
            entry["corners"] = corners
        if modes:
            entry["modes"] = modes
        if estimate:
            entry["estimate"] = estimate
        return entry

    cell = args.cell
    odb = final_odb["real_path"]
    spef = os.path.realpath(os.path.join(source, "final.spef"))
    views = [
        view("GDS", f"{cell}.gds", os.path.realpath(os.path.join(source, "final.gds")),
             "copy of the flow's merged GDS"),
        view("netlist", f"{cell}.v", odb, "flow/handoff/layout.tcl"),
        view("netlist with supplies", f"{cell}.pg.v", odb, "flow/handoff/layout.tcl"),
        view("SPEF", f"{cell}.spef", spef, "copy of the flow's extraction of final.odb",
             corners=CORNERS),
    ]
    if top:
        views.append(view("abstract", f"{cell}.lef", odb, "flow/handoff/layout.tcl"))
    else:
        views.append(view("abstract", f"{cell}.lef", odb,
                          "copy of the flow's abstract, flow/slice/views.tcl"))
    for corner in CORNERS:
        step = "flow/handoff/liberty.tcl" if top else "copy of the flow's view, flow/slice/views.tcl"
        views.append(view("Liberty", f"{cell}_{corner}.lib", odb, step, corners=[corner],
                          estimate=timing_notes))
    for mode in MODES:
        views.append(view("SDC", f"{cell}.{mode}.sdc", odb,
                          "flow/handoff/timing.tcl, port references resolved at SS", modes=[mode]))

    reports = []
    for mode in MODES:
        for corner in ["SS", "FF"]:
            stem = f"reports/timing_{mode}_{corner}"
            for suffix in ["setup", "hold"]:
                views.append(view("timing report", f"{stem}.{suffix}.rpt", odb,
                                  "flow/handoff/timing.tcl", corners=[corner], modes=[mode],
                                  estimate=timing_notes))
            figures = timing_figures(os.path.join(args.dir, f"{stem}.summary.rpt"))
            reports.append({"report": f"{stem}.summary.rpt", "mode": mode, "corner": corner,
                            "figures": figures, "estimate": timing_notes})
    for net in ["VDD", "VSS"]:
        name = f"reports/ir_{net}.rpt"
        views.append(view("static drop report", name, odb, "flow/handoff/layout.tcl",
                          estimate=[DROP]))
        reports.append({"report": name, "net": net,
                        "figures": drop_figures(os.path.join(args.dir, name)),
                        "estimate": [DROP]})

    status = git("status", "--porcelain")
    manifest = {
        "level": args.level,
        "cell": cell,
        "commit": git("rev-parse", "HEAD"),
        "tree_clean": status == "",
        "stage_database": final_odb,
        "spef_note": ("one SPEF serves SS, TT and FF, because the kit has one "
                      "set of extraction rules"),
        "views": views,
        "figures": reports,
    }
    with open(args.out, "w") as target:
        json.dump(manifest, target, indent=2)
        target.write("\n")
    print(f"{args.out}: {len(views)} views, commit {manifest['commit'][:7]}"
          f"{'' if manifest['tree_clean'] else ' with local changes'}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL  manifest: {error}")
        sys.exit(1)
