import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("run", help="run folder of the sign-off command")
parser.add_argument("--output", help="report file, stdout if not given")
parser.add_argument("--source", default="", help="what the run was, such as the layout and commit")
parser.add_argument("--periods-from", help="report.json of a whole run of the same layout, for a power run without clock periods")
arguments = parser.parse_args()

core = "u_core"
idle_limit = 0.10
# A clock pin within 1% of its clock's rate is taken as ungated.
rate_tolerance = 0.01
agreement_mw = 0.01


def fail(text):
    print(f"FAIL  {text}", file=sys.stderr)
    sys.exit(1)


def need(path):
    full = os.path.join(arguments.run, path)
    if not os.path.isfile(full):
        fail(f"{full} is missing")
    return full


# RUN FIGURES
with open(need("report.json")) as handle:
    report = json.load(handle)
figures = {}
for key, value in report.get("figures", {}).items():
    figures[key] = value["value"] if isinstance(value, dict) else value
for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]:
    if not isinstance(figures.get(key), (int, float)):
        fail(f"report.json has no figure {key}")
with open(need("power/power.log")) as handle:
    power_log = handle.read()
if "SCRIPT FINISHED" not in power_log or "Error:" in power_log:
    fail("power/power.log does not show a finished power run")
with open(need("power/unannotated.txt")) as handle:
    unannotated = [line for line in handle.read().splitlines() if line.strip()]

# INSTANCES
instances = {}
with open(need("power/instances.tsv")) as handle:
    header = handle.readline().rstrip("\n")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"power/instances.tsv has an unexpected header: {header!r}")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"power/instances.tsv line {number} does not parse: {line.rstrip()!r}")
        if fields[0] in instances:
            fail(f"power/instances.tsv lists {fields[0]} twice")
        instances[fields[0]] = (fields[1], *values)
if not instances:
    fail("power/instances.tsv holds no instances")

# ACTIVITY
# Every pin line comes before the block that applies them, so a file cut short has no such block.
activity = {}
setter = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
applied = False
with open(need("activity/activity.tcl")) as handle:
    for number, line in enumerate(handle, start=1):
        line = line.rstrip("\n")
        match = setter.match(line)
        if match and not applied:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"activity/activity.tcl line {number} does not parse: {line!r}")
        elif line.startswith("foreach ") and not applied:
            applied = True
        elif not applied:
            fail(f"activity/activity.tcl line {number} does not parse: {line!r}")
        elif match:
            fail(f"activity/activity.tcl line {number} sets activity after the block that applies it")
if not applied:
    fail("activity/activity.tcl ends before the block that applies the activity (cut short?)")


# Activity names use dots for hierarchy and drop the escapes.
def pin_activity(instance, pin):
    return activity.get(f"{instance.replace('/', '.')}.{pin}")


# CLOCK RATES
period_figures = figures
if arguments.periods_from:
    if not os.path.isfile(arguments.periods_from):
        fail(f"{arguments.periods_from} is missing")
    with open(arguments.periods_from) as handle:
        period_figures = {key: value["value"] if isinstance(value, dict) else value
                          for key, value in json.load(handle).get("figures", {}).items()}
clock_rates = {}
for key, value in period_figures.items():
    match = re.fullmatch(r"period_(.+)_ns", key)
    if match and isinstance(value, (int, float)) and value > 0:
        clock_rates[match.group(1)] = 2e9 / value
if not clock_rates:
    fail("report.json gives no clock periods")
for clock, rate in clock_rates.items():
    port = activity.get(clock)
    if port is None:
        fail(f"activity/activity.tcl has no activity for the clock port {clock}")
    if abs(port[0] - rate) > rate_tolerance * rate:
        fail(f"clock port {clock} toggles {port[0]:.4g} times a second, its period gives {rate:.4g}")


def full_rate(transitions):
    return any(abs(transitions - rate) <= rate_tolerance * rate for rate in clock_rates.values())


# CELL CLASSES
classes = ["scan flops", "other flops and latches", "clock gates", "clock tree", "pads", "SRAMs", "logic",
           "fill, antenna, decap"]
clock_tree_names = re.compile(r"^(clkbuf_|clkload)|^(core|rx)_clk_root_|^core_clk_divider_buffer$"
                              r"|^shift_clk\d+_(core|ring|rx)_\d+$|^u_core\.u_test_clocks\.(.*\.)?u_\w+_mux\.u_cell$")
fill_cells = re.compile(r"^sg13g2_(fill|decap|antenna|Filler|Corner)|^bondpad_")
sequential_cells = re.compile(r"^sg13g2_s?(df|dl[hl])")
edge_cells = re.compile(r"^sg13g2_s?df")


def cell_class(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if fill_cells.match(cell):
        return "fill, antenna, decap"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if cell.startswith("sg13g2_sdfrbpq"):
        return "scan flops"
    if sequential_cells.match(cell):
        return "other flops and latches"
    if clock_tree_names.search(instance):
        return "clock tree"
    return "logic"


def unit_of(instance, kind):
    if kind == "clock tree":
        return "clock tree"
    first, dot, rest = instance.replace("/", ".").partition(".")
    if not dot:
        return f"top: {kind}"
    if first != core:
        return first
    return rest.split(".")[0] if "." in rest else "core level"


# POWER BY CLASS AND UNIT
class_cells = defaultdict(int)
class_mw = defaultdict(float)
unit_cells = defaultdict(int)
unit_mw = defaultdict(float)
unit_flops = defaultdict(int)
unit_flop_mw = defaultdict(float)
kinds = {}
for instance, (cell, *_, total) in instances.items():
    kind = cell_class(instance, cell)
    kinds[instance] = kind
    unit = unit_of(instance, kind)
    class_cells[kind] += 1
    class_mw[kind] += total * 1e3
    unit_cells[unit] += 1
    unit_mw[unit] += total * 1e3
    if kind in ("scan flops", "other flops and latches"):
        unit_flops[unit] += 1
        unit_flop_mw[unit] += total * 1e3

total_mw = sum(class_mw.values())
sums = {"power_mw": total_mw}
for column, key in [(1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")]:
    sums[key] = sum(row[column] for row in instances.values()) * 1e3
for key, value in sums.items():
    if abs(value - figures[key]) > agreement_mw:
        fail(f"instances add up to {value:.3f} mW of {key}, the run reports {figures[key]:.3f} mW")

# Buffers, inverters and muxes at a clock's full rate that the name rule missed
missed = []
for instance, (cell, *_) in instances.items():
    if kinds[instance] != "logic" or not re.match(r"^sg13g2_(buf|inv|mux|dlygate)", cell):
        continue
    for pin in ("X", "Y"):
        output = pin_activity(instance, pin)
        if output and full_rate(output[0]):
            missed.append(instance)

# IDLE CLOCKING
absent = []
flop_rows = defaultdict(lambda: defaultdict(float))
for instance, (cell, *_, total) in instances.items():
    if not edge_cells.match(cell):
        continue
    clock = pin_activity(instance, "CLK")
    output = pin_activity(instance, "Q")
    if clock is None or output is None:
        absent.append(f"{instance} ({'CLK' if clock is None else 'Q'})")
        continue
    row = flop_rows[unit_of(instance, kinds[instance])]
    row["flops"] += 1
    edges = clock[0] / 2
    if edges == 0:
        row["stopped"] += 1
        continue
    ungated = full_rate(clock[0])
    row["ungated" if ungated else "gated"] += 1
    row["edges"] += edges
    row["loads"] += min(output[0], edges)
    if output[0] < idle_limit * edges:
        row["idle"] += 1
        if ungated:
            row["idle ungated"] += 1
            row["idle ungated mw"] += total * 1e3
if absent:
    fail(f"{len(absent)} flops have no activity on a pin, such as " + ", ".join(absent[:5]))

# REPORT
out = []
source = arguments.source or f"the sign-off run in {arguments.run}"
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.splitlines()
tree = "clean" if not changes else "with these tracked files changed: " + ", ".join(line[3:] for line in changes)
out.append(f"Generated by scripts/power_table.py from {source}, in a checkout of commit {commit} ({tree}).")
out.append("")
out.append(f"Workload {figures['workload_ns'] / 1000:.1f} us, {figures['power_mw']:.2f} mW "
           f"(internal {figures['internal_power_mw']:.2f}, switching {figures['switching_power_mw']:.2f}, "
           f"leakage {figures['leakage_power_mw']:.2f}). Instances add up to {total_mw:.2f} mW.")
out.append(f"Pins without workload activity in the power run: {len(unannotated)}.")


def table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    lines = []
    for line in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


out.append("")
out.append("POWER BY CELL CLASS")
out.append("")
rows = [[kind, f"{class_cells[kind]:,}", f"{class_mw[kind]:.3f}", f"{100 * class_mw[kind] / total_mw:.1f}"]
        for kind in classes if class_cells[kind]]
rows.append(["total", f"{len(instances):,}", f"{total_mw:.3f}", "100.0"])
out += table(["class", "cells", "mW", "%"], rows)
out.append("")
out.append("Clock tree: cells named by the clock tree builder (clkbuf_*, clkload*), the flow's root, divider")
out.append("and shift-clock cells (*_clk_root_*, core_clk_divider_buffer, shift_clk*_core|ring|rx_*) and")
out.append("the clock muxes of u_test_clocks.")
out.append(f"Other buffers, inverters and muxes whose output runs at a clock's full rate: {len(missed)}"
           + (" (" + ", ".join(missed[:5]) + ")" if missed else "") + ".")

# Against the run's own split
groups = [("clock_power_mw", ["clock tree", "clock gates"]),
          ("sequential_power_mw", ["scan flops", "other flops and latches"]),
          ("combinational_power_mw", ["logic"]), ("macro_power_mw", ["SRAMs"]), ("pad_power_mw", ["pads"])]
out.append("")
rows = [[key, " + ".join(members), f"{sum(class_mw[member] for member in members):.3f}", f"{figures[key]:.3f}"]
        for key, members in groups if isinstance(figures.get(key), (int, float))]
out += table(["run's figure", "classes", "classes mW", "run mW"], rows)

out.append("")
out.append("POWER BY UNIT")
out.append("")
units = sorted(unit_mw, key=lambda unit: (unit.startswith("top: ") or unit == "clock tree", -unit_mw[unit]))
rows = [[unit, f"{unit_cells[unit]:,}", f"{unit_mw[unit]:.3f}", f"{100 * unit_mw[unit] / total_mw:.1f}",
         f"{unit_flops[unit]:,}", f"{unit_flop_mw[unit]:.3f}"] for unit in units]
rows.append(["total", f"{len(instances):,}", f"{total_mw:.3f}", "100.0", f"{sum(unit_flops.values()):,}",
             f"{sum(unit_flop_mw.values()):.3f}"])
out += table(["unit", "cells", "mW", "%", "flops", "flop mW"], rows)
out.append("")
out.append(f"Units are the first level below {core}. Flops include latches. Cells outside {core} are top level,")
out.append("which holds the logic that lost its hierarchical name when the netlist was flattened.")

out.append("")
out.append("IDLE CLOCKING")
out.append("")
rows = []
totals = defaultdict(float)
for unit in units:
    row = flop_rows.get(unit)
    if not row:
        continue
    for key, value in row.items():
        totals[key] += value
    rows.append([unit] + [f"{int(row[key]):,}" for key in ("flops", "ungated", "gated", "stopped", "idle",
                                                          "idle ungated")]
                + [f"{row['idle ungated mw']:.3f}",
                   f"{100 * (1 - row['loads'] / row['edges']):.1f}" if row["edges"] else "-"])
rows.append(["total"] + [f"{int(totals[key]):,}" for key in ("flops", "ungated", "gated", "stopped", "idle",
                                                            "idle ungated")]
            + [f"{totals['idle ungated mw']:.3f}", f"{100 * (1 - totals['loads'] / totals['edges']):.1f}"])
out += table(["unit", "flops", "ungated", "gated", "stopped", "Q<10%", "ungated Q<10%", "their mW",
              "idle %"], rows)
out.append("")
out.append("A flop is ungated when its CLK pin toggles within 1% of a clock's full rate, gated when it toggles")
out.append("slower and stopped when it never toggles. Q<10% counts clocked flops whose Q changes in under 10%")
out.append("of their rising clock edges. Idle % is the share of all rising edges of a unit's flops that")
out.append("change no Q (1 - Q transitions / rising edges, summed over the flops). A flop that loads its own")
out.append("value again counts as idle. Latches have no CLK pin and are left out.")

text = "\n".join(out) + "\n"
if arguments.output:
    with open(arguments.output, "w") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)
