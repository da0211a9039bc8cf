import json
import re
import sys

PIN_CAPACITANCE_PF = 0.030
LATENCY_AGREEMENT_NS = 0.15
SLACK_TOLERANCE_NS = 0.020
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def fail(message):
    print(f"FAIL check_clock_root: {message}")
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
    return float(table[name])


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
    fail("usage: check_clock_root.py REPORT_1.0 REPORT_1.1 VIEWS_1.0 VIEWS_1.1")
report_paths = {"1.0": sys.argv[1], "1.1": sys.argv[2]}
views = {"1.0": sys.argv[3], "1.1": sys.argv[4]}
reports = {release: figures(path) for release, path in report_paths.items()}

# FIGURES
rows = []
values = {}
for release in ("1.0", "1.1"):
    table, path = reports[release], report_paths[release]
    entry = {}
    for corner, name in CORNERS.items():
        entry[f"capacitance_{corner}"] = pin_capacitance(views[release], corner)
        entry[f"latency_{corner}"] = latency(views[release], corner)
        entry[f"arrival_{corner}"] = figure(table, f"clock_arrival_clk_func_{name}_ns", path)
    entry["port_skew"] = figure(table, "port_skew_ns", path)
    entry["clock_slew"] = figure(table, "clock_slew_ps", path)
    entry["setup"] = figure(table, "setup_slack_ns", path)
    entry["hold"] = figure(table, "hold_slack_ns", path)
    values[release] = entry

labels = [
    ("capacitance_slow", "clk pin capacitance, slow (pF)"),
    ("capacitance_fast", "clk pin capacitance, fast (pF)"),
    ("latency_slow", "clk latency file, slow (ns)"),
    ("latency_fast", "clk latency file, fast (ns)"),
    ("arrival_slow", "clk mean arrival, sign-off, slow (ns)"),
    ("arrival_fast", "clk mean arrival, sign-off, fast (ns)"),
    ("port_skew", "port skew, sign-off (ns)"),
    ("clock_slew", "clock-pin slew, sign-off (ps)"),
    ("setup", "setup slack, sign-off (ns)"),
    ("hold", "hold slack, sign-off (ns)"),
]
print(f"{'figure':40s} {'1.0':>9s} {'1.1':>9s}")
for key, label in labels:
    print(f"{label:40s} {values['1.0'][key]:9.3f} {values['1.1'][key]:9.3f}")

# TARGETS
old, new = values["1.0"], values["1.1"]
misses = []
for corner in CORNERS:
    if new[f"capacitance_{corner}"] > PIN_CAPACITANCE_PF:
        misses.append(f"clk pin capacitance {new[f'capacitance_{corner}']:.4f} pF at the {corner} corner "
                      f"over {PIN_CAPACITANCE_PF} pF")
    if new[f"arrival_{corner}"] > old[f"arrival_{corner}"]:
        misses.append(f"clk mean arrival {new[f'arrival_{corner}']:.3f} ns at the {corner} corner "
                      f"later than release 1.0's {old[f'arrival_{corner}']:.3f} ns")
difference = new["arrival_slow"] - new["latency_slow"]
if abs(difference) > LATENCY_AGREEMENT_NS:
    misses.append(f"sign-off's slow clk arrival {new['arrival_slow']:.3f} ns is {difference:+.3f} ns from "
                  f"the latency file's {new['latency_slow']:.3f} ns (within {LATENCY_AGREEMENT_NS} ns)")
for key in ("setup", "hold"):
    if new[key] < old[key] - SLACK_TOLERANCE_NS:
        misses.append(f"{key} slack {new[key]:.3f} ns more than {SLACK_TOLERANCE_NS * 1000:.0f} ps "
                      f"below release 1.0's {old[key]:.3f} ns")

for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(f"{len(misses)} of the ECO's targets missed")
print(f"PASS check_clock_root: clk pin {new['capacitance_slow']:.4f}/{new['capacitance_fast']:.4f} pF, "
      f"slow arrival {new['arrival_slow']:.3f} ns against latency file {new['latency_slow']:.3f} ns")
