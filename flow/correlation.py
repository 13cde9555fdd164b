"""Flow-to-sign-off timing correlation table.

Reads the endpoint tables that flow/correlation.tcl writes for each sign-off
mode and corner, once with the flow's parasitics (FLOW folder) and once with
sign-off's (SIGNOFF folder), and writes, for the 20 worst setup and hold
endpoints of sign-off's timer, the two slacks and their difference split into
clock arrival, data delay and library check:

    python3 flow/correlation.py FLOW SIGNOFF SUMMARY DETAIL TITLE

SUMMARY is a reStructuredText table of one row a mode, corner and check;
DETAIL the endpoint rows. A missing or unreadable table, or a sign-off
endpoint that the flow's table lacks, is an error.
"""
import csv
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
WORST = 20
FIELDS = ["slack", "launch_clock", "data", "capture_clock", "library_check", "rest"]


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"correlation: {path} is missing")
    rows = {"setup": [], "hold": []}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    for row in reader:
        if row["check"] not in rows:
            sys.exit(f"correlation: {path}: unknown check {row['check']!r}")
        try:
            values = {field: float(row[field]) for field in FIELDS}
        except (KeyError, TypeError, ValueError):
            sys.exit(f"correlation: {path}: unreadable row {row}")
        rows[row["check"]].append((row["endpoint"], values))
    if not rows["setup"] or not rows["hold"]:
        sys.exit(f"correlation: {path} has no setup or no hold rows")
    return rows


def split(check, flow, signoff):
    """Slack difference (flow less sign-off) and its parts, which add up to it."""
    delta = {field: flow[field] - signoff[field] for field in FIELDS}
    if check == "setup":
        clock = delta["capture_clock"] - delta["launch_clock"] + delta["rest"]
        data = -delta["data"]
    else:
        clock = delta["launch_clock"] - delta["capture_clock"] - delta["rest"]
        data = delta["data"]
    library = -delta["library_check"]
    return delta["slack"], clock, data, library


def main():
    flow_dir, signoff_dir, summary_path, detail_path, title = sys.argv[1:6]
    summary = []
    detail = [f"# {title}",
              "# Slack and its difference (flow less sign-off) split into clock arrival, data delay and",
              "# library check, in ns, for sign-off's 20 worst endpoints of each check. Written by",
              "# flow/correlation.py (make correlation).", ""]
    for mode in MODES:
        for corner in CORNERS:
            flow = read_table(os.path.join(flow_dir, f"{mode}_{corner}.tsv"))
            signoff = read_table(os.path.join(signoff_dir, f"{mode}_{corner}.tsv"))
            for check in ["setup", "hold"]:
                flow_rows = dict(flow[check])
                worst = signoff[check][:WORST]
                detail.append(f"{mode} {corner} {check}")
                detail.append(f"{'endpoint':60s} {'sign-off':>9s} {'flow':>9s} {'diff':>8s} "
                              f"{'clock':>8s} {'data':>8s} {'library':>8s}")
                parts = []
                for endpoint, values in worst:
                    if endpoint not in flow_rows:
                        sys.exit(f"correlation: {mode} {corner} {check}: {endpoint} is not among the "
                                 f"flow's {len(flow[check])} worst endpoints")
                    difference = split(check, flow_rows[endpoint], values)
                    parts.append(difference)
                    detail.append(f"{endpoint:60s} {values['slack']:9.4f} {flow_rows[endpoint]['slack']:9.4f} "
                                  + " ".join(f"{part:8.4f}" for part in difference))
                detail.append("")
                count = len(parts)
                mean = [sum(part[index] for part in parts) / count for index in range(4)]
                largest = max(parts, key=lambda part: abs(part[0]))
                summary.append([mode, corner, check,
                                f"{worst[0][1]['slack']:.4f}", f"{flow[check][0][1]['slack']:.4f}",
                                f"{mean[0]:+.4f}", f"{largest[0]:+.4f}",
                                f"{mean[1]:+.4f}", f"{mean[2]:+.4f}", f"{mean[3]:+.4f}"])
    header = ["mode", "corner", "check", "sign-off worst", "flow worst", "mean diff", "largest diff",
              "clock", "data", "library"]
    widths = [max(len(row[index]) for row in summary + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in summary]
    lines.append(rule)
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(detail_path, "w") as handle:
        handle.write("\n".join(detail) + "\n")


if __name__ == "__main__":
    main()
