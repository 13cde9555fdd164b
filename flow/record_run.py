import csv
import json
import os
import re
import subprocess
import sys

STAGES = ["synth", "floorplan", "scan", "pdn", "global_place", "place", "report_func"]
COLUMNS = ["run", "rtl", "stage", "cells", "cell_area_um2", "utilization_pct",
           "wns_clk_smp_ns", "wns_clk_core_ns", "wns_clk_cfg_ns", "wns_scan_clk_ns", "tns_ns",
           "hold_wns_ns", "routing_overflow", "congestion", "placement_violations", "minutes"]


def metrics(path):
    if not os.path.isfile(path):
        return {}
    with open(path) as handle:
        words = handle.read().split()
    return dict(zip(words[0::2], words[1::2]))


def last_match(path, pattern):
    found = ""
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                match = re.search(pattern, line)
                if match:
                    found = match.group(1)
    return found


def main():
    run, work, logs = sys.argv[1], sys.argv[2], sys.argv[3]
    variant = os.path.basename(os.path.normpath(logs))
    stamps = os.path.join(work, "stamps", variant)
    reached = ""
    seconds = 0
    for stage in STAGES:
        stamp = os.path.join(stamps, stage)
        if not os.path.isfile(stamp):
            break
        with open(stamp) as handle:
            seconds += json.load(handle)["seconds"]
        reached = stage
    func = metrics(os.path.join(work, "reports", "ihp-sg13g2", "hinterland_lwr", variant, "place_func.metrics"))
    shift = metrics(os.path.join(work, "reports", "ihp-sg13g2", "hinterland_lwr", variant, "place_shift.metrics"))
    tns = sum(float(value) for key, value in func.items() if key.endswith("_tns_ns"))
    holds = [float(value) for key, value in func.items() if key.endswith("_hold_ns") and value != "-"]
    gpl_log = os.path.join(logs, "3_1_global_place.log")
    place_log = os.path.join(logs, "3_place.log")
    violations = 0
    if os.path.isfile(place_log):
        with open(place_log) as handle:
            for line in handle:
                match = re.search(r"DPL-031[1-5]\] Found (\d+)", line)
                if match:
                    violations += int(match.group(1))
    rtl = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl", "design.json"],
                         capture_output=True, text=True).stdout.strip()
    row = {
        "run": run, "rtl": rtl, "stage": reached,
        "cells": func.get("cells", ""), "cell_area_um2": func.get("cell_area_um2", ""),
        "utilization_pct": func.get("utilization_pct", ""),
        "wns_clk_smp_ns": func.get("clk_smp_wns_ns", ""), "wns_clk_core_ns": func.get("clk_core_wns_ns", ""),
        "wns_clk_cfg_ns": func.get("clk_cfg_wns_ns", ""), "wns_scan_clk_ns": shift.get("scan_clk_wns_ns", ""),
        "tns_ns": f"{tns:.3f}" if func else "", "hold_wns_ns": f"{min(holds):.3f}" if holds else "",
        "routing_overflow": last_match(gpl_log, r"GPL-0041\] Total routing overflow: ([0-9.]+)"),
        "congestion": last_match(gpl_log, r"GPL-1005\] Routability final weighted congestion: ([0-9.]+)"),
        "placement_violations": str(violations), "minutes": f"{seconds / 60:.1f}",
    }
    path = os.path.join("runs", "runs.csv")
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            rows = [existing for existing in csv.DictReader(handle) if existing["run"] != run]
    rows.append(row)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(", ".join(f"{key} {value}" for key, value in row.items()))


if __name__ == "__main__":
    main()
