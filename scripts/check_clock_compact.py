import json
import operator
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
ARRIVAL_SLOW_NS = 1.9
PIN_CAPACITANCE_PF = 0.030
PORT_SKEW_NS = 0.339
PORT_SKEW_LIMIT_NS = 0.5
LATENCY_AGREEMENT_NS = 0.15
CLOCK_POWER_MW = 19.11
POWER_MW = 63.79
DIE_AREA_UM2 = 1_775_000

# Release 1.2's figures, typed in from its sign-off report of run R11
R11 = {
    "arrival_slow": 2.3623,
    "port_skew": 0.33845,
    "clock_power": 19.1129,
    "power": 63.785,
    "die_area": 1_928_934,
}


def fail(message):
    print(f"FAIL check_clock_compact: {message}")
    sys.exit(1)


def figures(path):
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the sign-off's figures from {path}: {error}")


def figure(table, name, path):
    if name not in table:
        fail(f"{path} has no figure {name}")
    try:
        return float(table[name])
    except (TypeError, ValueError):
        fail(f"{path} gives {name} as {table[name]!r}")


def shown(number):
    return f"{number:,.0f}" if abs(number) >= 1000 else f"{number:.5f}"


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


if len(sys.argv) != 3:
    fail("usage: check_clock_compact.py REPORT_JSON VIEWS_DIR")
report_path, views = sys.argv[1:]
report = figures(report_path)

# FIGURES
value = {}
for corner, name in CORNERS.items():
    value[f"capacitance_{corner}"] = pin_capacitance(views, corner)
    value[f"arrival_{corner}"] = figure(report, f"clock_arrival_clk_func_{name}_ns", report_path)
    value[f"latency_{corner}"] = abs(latency(views, corner) - value[f"arrival_{corner}"])
value["port_skew"] = figure(report, "port_skew_ns", report_path)
value["clock_power"] = figure(report, "clock_power_mw", report_path)
value["power"] = figure(report, "power_mw", report_path)
value["die_area"] = figure(report, "die_area_um2", report_path)
value["setup"] = figure(report, "setup_slack_ns", report_path)
value["hold"] = figure(report, "hold_slack_ns", report_path)

# TARGETS
targets = [
    ("arrival_slow", "clk mean arrival, slow (ns)", "<=", ARRIVAL_SLOW_NS),
    ("capacitance_slow", "clk pin capacitance, slow (pF)", "<=", PIN_CAPACITANCE_PF),
    ("capacitance_fast", "clk pin capacitance, fast (pF)", "<=", PIN_CAPACITANCE_PF),
    ("port_skew", "port-register spread (ns)", "<=", PORT_SKEW_NS),
    ("port_skew", "port-register spread, sign-off limit (ns)", "<=", PORT_SKEW_LIMIT_NS),
    ("latency_slow", "latency file from sign-off arrival, slow (ns)", "<=", LATENCY_AGREEMENT_NS),
    ("latency_fast", "latency file from sign-off arrival, fast (ns)", "<=", LATENCY_AGREEMENT_NS),
    ("clock_power", "clock power (mW)", "<", CLOCK_POWER_MW),
    ("power", "total power (mW)", "<=", POWER_MW),
    ("die_area", "die area (um2)", "<=", DIE_AREA_UM2),
    ("setup", "setup slack (ns)", ">=", 0.0),
    ("hold", "hold slack (ns)", ">=", 0.0),
]
compare = {"<=": operator.le, "<": operator.lt, ">=": operator.ge}
print(f"{'target':46s} {'2.0':>10s}    {'bound':>10s} {'1.2, R11':>10s}")
misses = []
for key, label, relation, bound in targets:
    passed = compare[relation](value[key], bound)
    before = shown(R11[key]) if key in R11 else ""
    print(f"{label:46s} {shown(value[key]):>10s} {relation:>2s} {shown(bound):>10s} {before:>10s} "
          f"{'PASS' if passed else 'FAIL'}")
    if not passed:
        misses.append(label)

if misses:
    fail(f"{len(misses)} of {len(targets)} targets missed: {'; '.join(misses)}")
print(f"PASS check_clock_compact: {len(targets)} targets, clk arrival {value['arrival_slow']:.3f} ns, "
      f"port spread {value['port_skew']:.3f} ns, clock power {value['clock_power']:.2f} mW, "
      f"power {value['power']:.2f} mW")
