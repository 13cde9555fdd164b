import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
import time

CHAIN = ["synth", "floorplan", "scan", "pdn", "spares", "global_place", "place", "cts", "global_route",
         "detail_route", "finish", "gds", "route_report", "eco"]
ECO_ROUNDS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
COLUMNS = ["run", "rtl", "flow", "stage", "source", "timing_from", "cells", "cell_area_um2", "utilization_pct",
           "wns_clk_smp_ns", "wns_clk_core_ns", "wns_clk_cfg_ns", "wns_scan_clk_ns",
           "tns_clk_smp_ns", "tns_clk_core_ns", "tns_clk_cfg_ns", "tns_scan_clk_ns",
           "setup_wns_ns", "hold_wns_ns", "routing_overflow", "congestion", "placement_violations",
           "router_violations", "drc_markers", "verdict", "minutes", "note"]
HEADER = """\
# Written by flow/record_run.py (make record RUN=name); do not edit rows whose source is make record.
# A row whose source names a run record was typed from that record, and its empty fields were not recorded;
# its TNS is 0.000 where the record gives every WNS positive.
# Slack in ns. WNS and TNS per clock are setup at the slow corner: clk_core and clk_cfg include their
# forwarded clocks, scan_clk every scan clock. hold_wns_ns is the worst hold of every corner the stage reports.
# routing_overflow comes from global placement before the global route and from the global route after it.
# router_violations is the detailed router's last count, drc_markers sign-off's DRC count. A sign-off row
# gives the sign-off's own figures, which name no clock; minutes is its longest check.
"""
FAMILIES = [("clk_smp", r"clk_smp$"), ("clk_core", r"clk_core(_o)?$"), ("clk_cfg", r"clk_cfg(_o)?$"),
            ("scan_clk", r"scan_clk.*$")]


class Unrecorded(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unrecorded(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def last_match(path, pattern, what):
    found = re.findall(pattern, read_text(path), re.MULTILINE)
    if not found:
        raise Unrecorded(f"no {what} in {path}")
    return found[-1]


def stamp(stamps, name):
    path = os.path.join(stamps, name)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        record = json.load(handle)
    record["time"] = time.mktime(time.strptime(record["finished"], "%Y-%m-%d %H:%M:%S"))
    return record


def family(clock):
    for name, pattern in FAMILIES:
        if re.match(pattern, clock):
            return name
    raise Unrecorded(f"clock {clock} belongs to no column")


# TIMING TABLES
# The flow's summaries (flow/timing_summary.tcl): a title, a header, then one
# line per clock and corner until a blank line.
def summary_tables(path):
    tables = {}
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        if index + 1 < len(lines) and lines[index + 1].split()[:2] == ["clock", "corner"]:
            title = lines[index]
            entries = []
            index += 2
            while index < len(lines) and lines[index].strip():
                fields = lines[index].split()
                if len(fields) != 6:
                    raise Unrecorded(f"unparsed line in {path}: {lines[index]}")
                entries.append(fields)
                index += 1
            if not entries:
                raise Unrecorded(f"empty table '{title}' in {path}")
            tables[title] = entries
        index += 1
    if not tables:
        raise Unrecorded(f"no timing table in {path}")
    return tables


def table(path, title_start):
    for title, entries in summary_tables(path).items():
        if title.startswith(title_start):
            return entries
    raise Unrecorded(f"no table '{title_start}...' in {path}")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unrecorded(f"unparsed figure {text} in {path}")


# Setup from the slow corner's entries, hold from every entry.
def slack(entries_by_path):
    setup = {}
    tns = {}
    holds = []
    for path, entries in entries_by_path:
        for clock, corner, wns, total, violations, hold in entries:
            name = family(clock)
            if corner == "slow" and wns != "-":
                setup[name] = min(setup.get(name, float("inf")), number(wns, path))
            if corner == "slow":
                tns[name] = tns.get(name, 0.0) + number(total, path)
            if hold != "-":
                holds.append(number(hold, path))
    missing = [name for name, _ in FAMILIES if name not in setup]
    if missing:
        raise Unrecorded(f"no slow setup figure for {', '.join(missing)} in {', '.join(p for p, _ in entries_by_path)}")
    if not holds:
        raise Unrecorded(f"no hold figure in {', '.join(p for p, _ in entries_by_path)}")
    return setup, tns, min(holds)


def metrics_entries(path):
    words = read_text(path).split()
    values = dict(zip(words[0::2], words[1::2]))
    entries = []
    for key in values:
        if key.endswith("_wns_ns"):
            clock = key[:-len("_wns_ns")]
            entries.append([clock, "slow", values[key], values.get(f"{clock}_tns_ns", "-"), "-",
                            values.get(f"{clock}_hold_ns", "-")])
    if not entries:
        raise Unrecorded(f"no clock in {path}")
    return values, entries


# CELLS AND AREA
# Cells without fill and macros, their area, and utilization with the macros,
# read from the stage's database in an OpenROAD session of its own.
AREA_SCRIPT = """\
read_db $::env(RECORD_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "RECORD cells %d cell_area_um2 %.0f utilization_pct %.1f" $cells $cell_area \\
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
"""


def database_area(database):
    if not os.path.isfile(database):
        raise Unrecorded(f"{database} is missing")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "area.tcl")
        with open(script, "w") as handle:
            handle.write(AREA_SCRIPT)
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                env=dict(os.environ, RECORD_DB=database), capture_output=True, text=True)
    match = re.search(r"^RECORD cells (\d+) cell_area_um2 (\d+) utilization_pct ([0-9.]+)$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not match:
        raise Unrecorded(f"no cell count from {database} (openroad exit {result.returncode})")
    return {"cells": match.group(1), "cell_area_um2": match.group(2), "utilization_pct": match.group(3)}


# ROUTER VIOLATIONS
# The last DRT-0199 count of the route that last ran: an ECO pass whose
# rounds left every wire in place routes nothing and keeps the earlier count.
def router_violations(logs, eco_passes):
    for number_of_pass in reversed(eco_passes):
        log = os.path.join(logs, f"7_eco{number_of_pass}_route.log")
        unrouted = int(last_match(log, r"FLW-0086\] (\d+) signal nets without wires", "FLW-0086 line"))
        if unrouted > 0:
            return last_match(log, r"DRT-0199\]\s+Number of violations = (\d+)", "DRT-0199 count")
    return last_match(os.path.join(logs, "5_2_detail_route.log"), r"DRT-0199\]\s+Number of violations = (\d+)",
                      "DRT-0199 count")


def commits(args, inside):
    if args.rtl and args.flow:
        return args.rtl, args.flow, ""
    if not inside:
        raise Unrecorded("a build folder or report outside this checkout needs --rtl and --flow commits")

    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True).stdout.strip()

    rtl = git("log", "-1", "--format=%h", "--", "rtl", "design.json")
    flow = git("rev-parse", "--short", "HEAD")
    dirty = git("status", "--porcelain", "--", "rtl", "design.json", "flow", "constraints", "Makefile")
    return rtl, flow, "uncommitted changes in the flow or RTL" if dirty else ""


def flow_row(args):
    work = args.work
    logs = args.logs
    variant = os.path.basename(os.path.normpath(logs))
    stamps = os.path.join(work, "stamps", variant)
    reports = os.path.join(work, "reports", "ihp-sg13g2", "hinterland_lwr", variant)
    results = os.path.join(work, "results", "ihp-sg13g2", "hinterland_lwr", variant)
    notes = []

    # STAGE REACHED
    # Each stage of the chain needs its stamp. A report is used only when its
    # stamp is no older than that of the stage that wrote its database.
    done = {}
    eco_passes = []
    for stage in CHAIN:
        if args.stage and CHAIN.index(stage) > CHAIN.index(args.stage):
            break
        if stage == "route_report":
            made = done["finish"]["time"]
            runs = [stamp(stamps, f"route_report_{mode}") for mode in ("func", "shift")]
            if all(runs) and all(record["time"] >= made for record in runs):
                done[stage] = {"seconds": sum(record["seconds"] for record in runs), "time": max(r["time"] for r in runs)}
            elif args.stage == stage:
                raise Unrecorded(f"no routed timing report in {stamps} as new as its finish stage")
            elif any(runs):
                notes.append("routed timing report older than the finish stage, not used")
            continue
        if stage == "eco":
            names = sorted(name for name in os.listdir(stamps) if re.match(r"eco\d+_route$", name))
            eco_passes = [int(re.match(r"eco(\d+)_", name).group(1)) for name in names]
            needed = [f"eco{n}_{round}" for n in eco_passes for round in ECO_ROUNDS] + names + ["eco_gds"]
            records = [stamp(stamps, name) for name in needed]
            if not eco_passes or not all(records):
                break
            done[stage] = {"seconds": sum(record["seconds"] for record in records), "time": max(r["time"] for r in records)}
            continue
        record = stamp(stamps, stage)
        if record is None:
            break
        done[stage] = record
    reached = [stage for stage in CHAIN if stage in done][-1:] or [""]
    reached = reached[0]
    if args.stage and reached != args.stage:
        raise Unrecorded(f"stage {args.stage} asked for, {reached or 'nothing'} reached in {stamps}")
    if CHAIN.index(reached or "synth") < CHAIN.index("place"):
        raise Unrecorded(f"{stamps} reaches {reached or 'no stage'}; a row needs the placed design")

    # TIMING
    seconds = sum(record["seconds"] for stage, record in done.items() if not (stage == "route_report" and reached == "eco"))
    eco_reports = [stamp(stamps, f"eco_report_{mode}") for mode in ("func", "shift")] if reached == "eco" else []
    if reached == "eco" and all(eco_reports) and all(record["time"] >= done["eco"]["time"] for record in eco_reports):
        sources = [(path, table(path, "Routed timing"))
                   for path in (os.path.join(reports, f"timing_eco_{mode}_{corner}.txt")
                                for mode in ("func", "shift") for corner in ("slow", "typ", "fast"))]
        timing_from = "make eco, routed timing of the ECO database, extracted parasitics"
    elif reached == "eco":
        last = eco_passes[-1]
        sources = [(path, table(path, "After the ECO round"))
                   for path in (os.path.join(reports, f"eco_{round}_pass{last}.txt") for round in ECO_ROUNDS)]
        timing_from = f"ECO pass {last} rounds, after each round, before its route"
    elif "route_report" in done:
        sources = [(path, table(path, "Routed timing"))
                   for path in (os.path.join(reports, f"timing_route_{mode}_{corner}.txt")
                                for mode in ("func", "shift") for corner in ("slow", "fast"))]
        timing_from = "make route-report, extracted parasitics"
    elif CHAIN.index(reached) >= CHAIN.index("global_route"):
        path = os.path.join(reports, "global_route_timing.txt")
        sources = [(path, table(path, "After global route"))]
        timing_from = "global route, its parasitics"
    elif reached == "cts":
        path = os.path.join(reports, "cts_timing.txt")
        sources = [(path, table(path, "After the tree"))]
        timing_from = "tree stage, placement parasitics"
    else:
        runs = [stamp(stamps, f"report_{mode}") for mode in ("func", "shift")]
        if not all(runs) or any(record["time"] < done["place"]["time"] for record in runs):
            raise Unrecorded(f"no placed timing report in {stamps} as new as the place stage")
        seconds += sum(record["seconds"] for record in runs)
        values, func = metrics_entries(os.path.join(reports, "place_func.metrics"))
        _, shift = metrics_entries(os.path.join(reports, "place_shift.metrics"))
        sources = [(os.path.join(reports, "place_func.metrics"), func), (os.path.join(reports, "place_shift.metrics"), shift)]
        timing_from = "make report, placement parasitics"
    setup, tns, hold = slack(sources)

    # SIZE
    if reached == "place":
        size = {key: values[key] for key in ("cells", "cell_area_um2", "utilization_pct") if key in values}
        if len(size) != 3:
            raise Unrecorded("cells, cell area or utilization missing from place_func.metrics")
    else:
        database = {"cts": os.path.join(results, "4_cts.odb"), "global_route": os.path.join(results, "5_1_grt.odb"),
                    "detail_route": os.path.join(results, "5_2_route.odb"),
                    "eco": os.path.join(work, "eco", "hinterland_lwr.odb")}.get(reached, os.path.join(work, "final", "hinterland_lwr.odb"))
        size = database_area(database)

    # ROUTING
    global_place_log = os.path.join(logs, "3_1_global_place.log")
    if CHAIN.index(reached) >= CHAIN.index("global_route"):
        overflow = last_match(os.path.join(logs, "5_1_global_route.log"),
                              r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", "overflow total")
        congestion = ""
    else:
        overflow = last_match(global_place_log, r"GPL-0041\] Total routing overflow: ([0-9.]+)", "GPL-0041 overflow")
        congestion = last_match(global_place_log, r"GPL-1005\] Routability final weighted congestion: ([0-9.]+)",
                                "GPL-1005 congestion")
    checks = re.findall(r"DPL-031[1-5]\] Found (\d+)", read_text(os.path.join(logs, "3_place.log")))
    if len(checks) < 5:
        raise Unrecorded(f"placement check lines DPL-0311 to DPL-0315 missing from {os.path.join(logs, '3_place.log')}")
    routed = ""
    if CHAIN.index(reached) >= CHAIN.index("detail_route"):
        routed = router_violations(logs, eco_passes if reached == "eco" else [])

    inside = os.path.realpath(work) == os.path.realpath(os.path.join("build", "flow"))
    rtl, flow, dirty = commits(args, inside)
    notes += [text for text in (dirty, args.note) if text]
    row = {
        "run": args.run, "rtl": rtl, "flow": flow, "stage": reached, "source": "make record", "timing_from": timing_from,
        **size,
        **{f"wns_{name}_ns": f"{setup[name]:.3f}" for name, _ in FAMILIES},
        **{f"tns_{name}_ns": f"{tns.get(name, 0.0):.3f}" for name, _ in FAMILIES},
        "setup_wns_ns": f"{min(setup.values()):.3f}", "hold_wns_ns": f"{hold:.3f}",
        "routing_overflow": overflow, "congestion": congestion,
        "placement_violations": str(sum(int(count) for count in checks[-5:])), "router_violations": routed,
        "minutes": f"{seconds / 60:.1f}", "note": "; ".join(notes),
    }
    return row


# SIGN-OFF
# A figure of a check that did not run stays empty and the row says which did
# not; a figure missing from a check that ran stops the record.
def signoff_row(args):
    try:
        report = json.loads(read_text(args.signoff))
    except json.JSONDecodeError as error:
        raise Unrecorded(f"{args.signoff} is not JSON: {error}")
    for key in ("verdict", "release", "not_run", "checks", "figures"):
        if key not in report:
            raise Unrecorded(f"no {key} in {args.signoff}")
    checks = report["checks"]
    ran = {name for name, check in checks.items() if check.get("status") not in ("n/a", None)}

    def figure(check, name):
        if check not in checks or check in report["not_run"]:
            return None
        value = checks[check].get("figures", {}).get(name, {}).get("value")
        if value is None:
            raise Unrecorded(f"check {check} ran without figure {name} in {args.signoff}")
        return value

    values = {
        "cells": figure("placement", "placed_cells"), "cell_area_um2": figure("placement", "cell_area_um2"),
        "utilization_pct": figure("placement", "utilisation_pct"), "setup_wns_ns": figure("slack", "setup_slack_ns"),
        "hold_wns_ns": figure("slack", "hold_slack_ns"), "router_violations": figure("routing", "router_violations"),
        "drc_markers": figure("drc", "drc_violations"),
    }
    formats = {"cells": "{:.0f}", "cell_area_um2": "{:.0f}", "utilization_pct": "{:.1f}", "setup_wns_ns": "{:.3f}",
               "hold_wns_ns": "{:.4f}", "router_violations": "{:.0f}", "drc_markers": "{:.0f}"}
    seconds = [check.get("seconds", 0.0) for check in checks.values()]
    stage = "signoff release" if report["release"] else "signoff"
    if report["not_run"]:
        stage = "signoff partial"
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    failed = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a", "open"))
    opened = sorted(name for name, check in checks.items() if check.get("status") == "open")
    verdict = (f"{report['verdict']}, {passed} passed" + (f", failed {' '.join(failed)}" if failed else "")
               + (f", open {' '.join(opened)}" if opened else ""))
    inside = os.path.realpath(args.signoff).startswith(os.path.realpath(os.path.join("build", "signoff")) + os.sep)
    rtl, flow, dirty = commits(args, inside)
    notes = [text for text in (dirty, args.note) if text]
    if report["not_run"]:
        notes.append(f"{len(ran)} checks ran ({' '.join(sorted(ran))})")
    return {
        "run": args.run, "rtl": rtl, "flow": flow, "stage": stage, "source": "make record", "timing_from": "sign-off",
        **{key: "" if value is None else formats[key].format(value) for key, value in values.items()},
        "verdict": verdict, "minutes": f"{max(seconds) / 60:.1f}" if seconds else "", "note": "; ".join(notes),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("work")
    parser.add_argument("logs")
    parser.add_argument("--signoff", help="a sign-off report.json to record instead of the build folder")
    parser.add_argument("--stage", choices=CHAIN, help="record the build as of this stage")
    parser.add_argument("--rtl", help="RTL commit of a build outside this checkout")
    parser.add_argument("--flow", help="flow commit of a build outside this checkout")
    parser.add_argument("--note", default="")
    parser.add_argument("--table", default=os.path.join("runs", "runs.csv"))
    args = parser.parse_args()
    try:
        row = signoff_row(args) if args.signoff else flow_row(args)
    except Unrecorded as reason:
        sys.exit(f"record: {args.run} not recorded: {reason}")

    rows = []
    if os.path.isfile(args.table):
        with open(args.table) as handle:
            lines = [line for line in handle if not line.startswith("#")]
        for existing in csv.DictReader(lines):
            if existing["run"] != args.run:
                rows.append(existing)
    rows.append(row)
    with open(args.table, "w", newline="") as handle:
        handle.write(HEADER)
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, restval="")
        writer.writeheader()
        writer.writerows(rows)
    print(", ".join(f"{key} {value}" for key, value in row.items() if value != ""))


if __name__ == "__main__":
    main()
