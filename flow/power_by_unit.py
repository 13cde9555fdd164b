"""Power by unit and by group from a sign-off power folder (build/signoff/NAME/power, or the --out
folder of a run): instances.tsv gives each instance's internal, switching and leakage power in W,
and clocks.log the group that sign-off put each instance in (GROUP clock: an output that carries a
clock, that is clock buffers, clock gates and their drivers; GROUP sequential: a register). Macros
are the SRAMs; the rest is logic, as sign-off's own figures count them.

Units are the top-level instances by name prefix (u_capture/, u_sequence/, ..., each u_mem_*/);
instances at the top level (the clock tree that the tree stage builds, hold and repair buffers) are
"top". The clock network is also split by the clock that the tree stage named its buffers after
(clkbuf_*_NET). Prints three tables in reStructuredText list-table form, in mW:
units by group, the clock network by net, and the totals against report.json when it is beside
the folder. Fails (exit 1) when a file is missing, a line does not parse, clocks.log names no group,
or the groups do not add up to the total."""
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ["clock", "registers", "logic", "SRAMs"]
SIGNOFF = {"clock": "clock_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw",
           "SRAMs": "macro_power_mw"}


def fail(reason):
    print(f"POWER FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="sign-off power folders holding instances.tsv and clocks.log; with "
                    "two or more, the clock network table has a column for each")
args = parser.parse_args()


def read(folder):
    """(power[unit][group], clock network by net, instance count, mW by kind of power) of a power folder."""
    table = folder / "instances.tsv"
    log = folder / "clocks.log"
    for path in (table, log):
        if not path.is_file():
            fail(f"missing {path}")
    group_of = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            group_of[match[2]] = match[1]
    if "clock" not in group_of.values() or "sequential" not in group_of.values():
        fail(f"{log} names no clock or no sequential instance")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table} does not start with sign-off's header")
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    clock_nets = collections.defaultdict(float)
    kinds = collections.defaultdict(float)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table} line {number} has {len(fields)} fields")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, watts = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table} line {number}: {line[:120]}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, watts)) or \
                abs(internal + switching + leakage - watts) > 1e-12 + 1e-6 * abs(watts):
            fail(f"{table} line {number}: the parts do not add up to the total")
        if cell.startswith("RM_"):
            group = "SRAMs"
        else:
            group = {"clock": "clock", "sequential": "registers"}.get(group_of.get(instance), "logic")
        match = re.match(r"^(u_\w+)/", instance)
        unit = match[1] if match else "top"
        milliwatts = watts * 1e3
        power[unit][group] += milliwatts
        kinds["internal"] += internal * 1e3
        kinds["switching"] += switching * 1e3
        kinds["leakage"] += leakage * 1e3
        if group == "clock":
            net = re.match(r"^clkbuf_(?:leaf_)?(?:\d+_)*_?(?:f_)?(\S+)$", instance)
            if net:
                name = f"tree of {net[1]}"
            elif unit != "top":
                name = f"in {unit}"
            else:
                name = re.sub(r"_?\d+(_\S*)?$", "", instance) + " (top level)"
            clock_nets[name] += milliwatts
    if len(lines) < 2:
        fail(f"{table} has no instance")
    return power, clock_nets, len(lines) - 1, kinds


def rows(items, columns):
    out = []
    for label, values in items:
        out.append(f"   * - {label}")
        out += [f"     - {value:.3f}" if isinstance(value, float) else f"     - {value}" for value in values]
    return out


data = []
for name in args.folders:
    folder = Path(name)
    power, clock_nets, count, kinds = read(folder)
    sums = {group: sum(power[unit][group] for unit in power) for group in GROUPS}
    total = sum(sums.values())
    if abs(sum(clock_nets.values()) - sums["clock"]) > 1e-6 or abs(sum(kinds.values()) - total) > 1e-6:
        fail(f"{folder}: the groups do not add up to the total")
    data.append((folder, power, clock_nets, sums, total))
    print(f"POWER {folder}: {count} instances, {total:.3f} mW (internal {kinds['internal']:.3f}, "
          f"switching {kinds['switching']:.3f}, leakage {kinds['leakage']:.3f})")
    report = folder.parent / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} has no power_mw")
        print(f"POWER against {report}: total {total:.3f} / {figures['power_mw']:.3f} mW; " +
              "; ".join(f"{group} {sums[group]:.3f} / {figures.get(key, float('nan')):.3f}" for group, key in SIGNOFF.items()))
        if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
            fail(f"the instances add up to {total:.3f} mW, sign-off reports {figures['power_mw']:.3f}")
    else:
        print(f"POWER no report.json beside {folder}: the total is not compared with sign-off's")

for folder, power, clock_nets, sums, total in data:
    print()
    print(f".. list-table:: Power by unit and group (mW), {folder}")
    print("   :header-rows: 1")
    print()
    order = sorted(power, key=lambda unit: (unit == "top", -sum(power[unit].values())))
    body = [("unit", GROUPS + ["total"])]
    body += [(unit, [power[unit][group] for group in GROUPS] + [sum(power[unit].values())]) for unit in order]
    body += [("all", [sums[group] for group in GROUPS] + [total])]
    print("\n".join(rows(body, 5)))

print()
print(".. list-table:: Clock network by the clock it serves (mW), " + ", ".join(str(item[0]) for item in data))
print("   :header-rows: 1")
print()
names = sorted({name for item in data for name in item[2]}, key=lambda name: -data[0][2].get(name, 0.0))
shown = [name for name in names if max(item[2].get(name, 0.0) for item in data) >= 0.01]
body = [("clock tree or cells", [f"run {number + 1}" for number in range(len(data))])]
body += [(name, [item[2].get(name, 0.0) for item in data]) for name in shown]
body += [("others, each under 0.01 mW", [sum(value for name, value in item[2].items() if name not in shown)
                                        for item in data])]
body += [("clock network", [item[3]["clock"] for item in data])]
print("\n".join(rows(body, 1 + len(data))))
