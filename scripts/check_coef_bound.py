import csv
import json
import re
import sys

PIN_CAPACITANCE_PF = 0.030
LATENCY_AGREEMENT_NS = 0.15
SLACK_TOLERANCE_NS = 0.020
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# The sign-off record keeps no clock arrival, so release 1.1's mean clk
# arrival is typed in from its sign-off report of run R10. The ECO adds a
# register to the clock tree, which can move the mean by about a picosecond,
# so 1.2 may arrive up to 5 ps later. A lost root buffer would cost 0.32 ns.
ARRIVAL_1_1_NS = {"slow": 2.362373, "fast": 1.119172}
ARRIVAL_TOLERANCE_NS = 0.005


def fail(message):
    print(f"FAIL check_coef_bound: {message}")
    sys.exit(1)


def figures(path):
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the sign-off's figures from {path}: {error}")


def figure(table, name, path):
    if name not in table:
        fail(f"{path} has no figure {name}")
    try:
        return float(table[name])
    except (TypeError, ValueError):
        fail(f"{path} gives {name} as {table[name]!r}")


def record(path, name):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = {}
    for row in rows:
        if None in row or None in row.values():
            fail(f"unparsed row in {path}: {row}")
        if row["name"] == name:
            table[row["figure"]] = row["value"]
    if not table:
        fail(f"{path} has no rows for {name}")
    return table


def pin_capacitance(views, corner):
    path = f"{views}/coconut_dcu_{corner}.lib"
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r'pin\("?clk"?\)\s*\{[^{}]*?capacitance\s*:\s*([0-9.eE+-]+)\s*;', text)
    if not match:
        fail(f"{path} gives no capacitance for pin clk")
    return float(match.group(1))


def latency(views, corner):
    path = f"{views}/clock_latency_{corner}.txt"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.fullmatch(rf"{corner} clk ([0-9.]+) ns", line.strip())
        if match:
            return float(match.group(1))
    fail(f"{path} has no line for clk")


if len(sys.argv) != 5:
    fail("usage: check_coef_bound.py REPORT_1.2 VIEWS_1.2 RECORD NAME_1.1")
report_path, views, record_path, old_name = sys.argv[1:]
report = figures(report_path)
old_record = record(record_path, old_name)

# FIGURES
new = {}
for corner, name in CORNERS.items():
    new[f"capacitance_{corner}"] = pin_capacitance(views, corner)
    new[f"latency_{corner}"] = latency(views, corner)
    new[f"arrival_{corner}"] = figure(report, f"clock_arrival_clk_func_{name}_ns", report_path)
new["setup"] = figure(report, "setup_slack_ns", report_path)
new["hold"] = figure(report, "hold_slack_ns", report_path)

old = {f"arrival_{corner}": value for corner, value in ARRIVAL_1_1_NS.items()}
old["setup"] = figure(old_record, "setup_slack_ns", record_path)
old["hold"] = figure(old_record, "hold_slack_ns", record_path)

labels = [
    ("capacitance_slow", "clk pin capacitance, slow (pF)"),
    ("capacitance_fast", "clk pin capacitance, fast (pF)"),
    ("latency_slow", "clk latency file, slow (ns)"),
    ("latency_fast", "clk latency file, fast (ns)"),
    ("arrival_slow", "clk mean arrival, sign-off, slow (ns)"),
    ("arrival_fast", "clk mean arrival, sign-off, fast (ns)"),
    ("setup", "setup slack, sign-off (ns)"),
    ("hold", "hold slack, sign-off (ns)"),
]
print(f"{'figure':40s} {'1.1, R10':>9s} {'1.2':>9s}")
for key, label in labels:
    before = f"{old[key]:9.3f}" if key in old else f"{'':9s}"
    print(f"{label:40s} {before} {new[key]:9.3f}")

# TARGETS
misses = []
for corner in CORNERS:
    capacitance = new[f"capacitance_{corner}"]
    if capacitance > PIN_CAPACITANCE_PF:
        misses.append(f"clk pin capacitance {capacitance:.4f} pF at the {corner} corner over {PIN_CAPACITANCE_PF} pF")
    arrival, before = new[f"arrival_{corner}"], old[f"arrival_{corner}"]
    if arrival > before + ARRIVAL_TOLERANCE_NS:
        misses.append(f"clk mean arrival {arrival:.3f} ns at the {corner} corner more than "
                      f"{ARRIVAL_TOLERANCE_NS * 1000:.0f} ps later than release 1.1's {before:.3f} ns")
difference = new["arrival_slow"] - new["latency_slow"]
if abs(difference) > LATENCY_AGREEMENT_NS:
    misses.append(f"sign-off's slow clk arrival {new['arrival_slow']:.3f} ns is {difference:+.3f} ns from "
                  f"the latency file's {new['latency_slow']:.3f} ns (within {LATENCY_AGREEMENT_NS} ns)")
for key in ("setup", "hold"):
    if new[key] < old[key] - SLACK_TOLERANCE_NS:
        misses.append(f"{key} slack {new[key]:.3f} ns more than {SLACK_TOLERANCE_NS * 1000:.0f} ps "
                      f"below release 1.1's {old[key]:.3f} ns")

for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(f"{len(misses)} of the ECO's targets missed")
print(f"PASS check_coef_bound: clk pin {new['capacitance_slow']:.4f}/{new['capacitance_fast']:.4f} pF, "
      f"arrival {new['arrival_slow']:.3f}/{new['arrival_fast']:.3f} ns, "
      f"setup {new['setup']:+.3f} ns, hold {new['hold']:+.3f} ns")
