#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACROS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]
MACRO_LIBS = [os.path.join(KIT, "sg13g2_sram", "lib", m + "_slow_1p08V_125C.lib") for m in MACROS]
SKIPPED_GROUPS = {"timing", "internal_power", "leakage_power", "lu_table_template",
                  "power_lut_template", "output_current_template", "operating_conditions",
                  "wire_load", "ccsn_first_stage", "ccsn_last_stage"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]\-+*\'&|^]+|[(){}:;,]')


def fail(message):
    print(f"FAIL check_macro_inputs: {message}")
    sys.exit(1)


# LIBERTY
def liberty_cells(path):
    """Return {cell: {pins, sequential, clear, clock, gate_enables, tie}} from one Liberty file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    cells = {}
    stack = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i)
            args = [a.strip('"') for a in tokens[i + 2:close] if a != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                if token in SKIPPED_GROUPS:
                    depth = 1
                    i = close + 2
                    while depth:
                        depth += {"{": 1, "}": -1}.get(tokens[i], 0)
                        i += 1
                    continue
                stack.append((token, args[0] if args else ""))
                if token == "cell":
                    cells[args[0]] = {"pins": {}, "sequential": False, "clear": set(),
                                      "clock": set(), "gate_enables": set(), "tie": None}
                elif token == "pin" and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["pins"][args[0]] = {}
                elif token in ("ff", "latch", "statetable") and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["sequential"] = True
                i = close + 2
            else:
                i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == ":":
            end = tokens.index(";", i)
            value = " ".join(t.strip('"') for t in tokens[i + 2:end])
            groups = [g for g, _ in stack]
            if "cell" in groups:
                cell = cells[stack[groups.index("cell")][1]]
                owner = stack[-1]
                names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
                if owner[0] == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                    cell["pins"][owner[1]][token] = value
                    if token in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                        cell["gate_enables"].add(owner[1])
                    if token == "function" and value in ("0", "1"):
                        cell["tie"] = owner[1]
                elif owner[0] in ("ff", "latch"):
                    if token in ("clear", "preset"):
                        cell["clear"] |= names
                    elif token in ("clocked_on", "enable"):
                        cell["clock"] |= names
            i = end + 1
            continue
        i += 1
    return cells


# NETLIST
parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat gate netlist, Verilog (.v) or Yosys JSON (.json)")
parser.add_argument("--top", default="coconut_dcu")
parser.add_argument("--reset-ports", default="rst_n cfg_rst_n",
                    help="asynchronous reset ports that must not reach a macro input")
options = parser.parse_args()

if not os.path.isfile(options.netlist):
    fail(f"netlist {options.netlist} not found")
for path in [CELL_LIB] + MACRO_LIBS:
    if not os.path.isfile(path):
        fail(f"Liberty file {path} not found")

netlist_json = options.netlist
if not options.netlist.endswith(".json"):
    scratch = tempfile.mkdtemp(prefix="macro_inputs_", dir="/tmp")
    netlist_json = os.path.join(scratch, "netlist.json")
    libraries = "; ".join(f"read_liberty -lib {path}" for path in [CELL_LIB] + MACRO_LIBS)
    script = (f"{libraries}; read_verilog -defer {options.netlist}; "
              f"hierarchy -check -top {options.top}; flatten; opt_clean; write_json {netlist_json}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0 or not os.path.isfile(netlist_json):
        fail(f"yosys could not read {options.netlist}: {(run.stderr or run.stdout).strip()[-400:]}")

with open(netlist_json) as handle:
    design = json.load(handle)
if options.top not in design.get("modules", {}):
    fail(f"module {options.top} not in {netlist_json}")
module = design["modules"][options.top]
library = liberty_cells(CELL_LIB)
if not any(c["sequential"] for c in library.values()):
    fail(f"no sequential cell parsed from {CELL_LIB}")

bit_names = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and (bit not in bit_names or net.get("hide_name", 0) == 0):
            bit_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

drivers = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name)
macro_cells = []
for name, cell in module["cells"].items():
    if cell["type"] in MACROS:
        macro_cells.append(name)
    elif cell["type"] not in library:
        fail(f"cell {name} of type {cell['type']} is neither a kit cell nor a macro")
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if pin not in directions:
            fail(f"pin {pin} of {name} ({cell['type']}) has no direction")
        if directions[pin] == "output":
            for bit in bits:
                drivers[bit] = (name, pin)
if len(macro_cells) != 7:
    fail(f"{len(macro_cells)} SRAM macros in the netlist, 7 expected")


def net_name(bit):
    return bit_names.get(bit, f"bit {bit}") if isinstance(bit, int) else f"constant {bit}"


def is_constant(bit):
    """A constant bit, or a tie cell output behind any number of buffers or inverters."""
    while True:
        if not isinstance(bit, int):
            return bit in ("0", "1")
        source = drivers.get(bit)
        if source is None or source[0] == "port":
            return False
        cell = module["cells"][source[0]]
        master = library[cell["type"]]
        if master["tie"] == source[1]:
            return True
        inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
        if master["sequential"] or len(inputs) != 1:
            return False
        bit = cell["connections"][inputs[0]][0]


def start_points(bits):
    """Sequential cells and input ports that reach the given bits through combinational cells."""
    flops, ports = set(), set()
    seen = set()
    pending = [b for b in bits if isinstance(b, int)]
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = drivers.get(bit)
        if source is None:
            fail(f"net {net_name(bit)} has no driver")
        if source[0] == "port":
            ports.add(source[1])
            continue
        cell = module["cells"][source[0]]
        if cell["type"] in MACROS or library[cell["type"]]["sequential"]:
            flops.add(source[0])
            continue
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                pending.extend(b for b in cell["connections"][pin] if isinstance(b, int))
    return flops, ports


def clock_gate(flop):
    """The integrated clock gate that drives this flop's clock, through buffers and inverters."""
    cell = module["cells"][flop]
    clock_pins = library[cell["type"]]["clock"]
    if not clock_pins:
        return None
    bit = cell["connections"][sorted(clock_pins)[0]][0]
    while isinstance(bit, int):
        source = drivers.get(bit)
        if source is None or source[0] == "port":
            return None
        driver = module["cells"][source[0]]
        master = library[driver["type"]]
        if master["gate_enables"]:
            return source[0]
        inputs = [p for p, d in driver["port_directions"].items() if d == "input"]
        if master["sequential"] or len(inputs) != 1:
            return None
        bit = driver["connections"][inputs[0]][0]
    return None


def offenders(flops):
    found = []
    for flop in sorted(flops):
        cell = module["cells"][flop]
        if cell["type"] in MACROS:
            continue
        for pin in sorted(library[cell["type"]]["clear"]):
            bit = cell["connections"][pin][0]
            if not is_constant(bit):
                found.append(f"{flop} ({cell['type']}) {pin} on {net_name(bit)}")
    return found


# MACRO INPUT CONES
# Clock pins are left out: the macros' clocks come from the clock tree, not from flops.
macro_bits = []
macro_pins = 0
for name in macro_cells:
    cell = module["cells"][name]
    for pin, direction in cell["port_directions"].items():
        if direction == "input" and not pin.endswith("CLK"):
            macro_bits.extend(cell["connections"][pin])
            macro_pins += len(cell["connections"][pin])
macro_flops, macro_ports = start_points(macro_bits)
macro_flops = {f for f in macro_flops if module["cells"][f]["type"] not in MACROS}
if not macro_flops:
    fail(f"no flop reaches any of {macro_pins} macro input bits")
bad = offenders(macro_flops)
reset_ports = set(options.reset_ports.split())
bad += [f"reset port {p} reaches a macro input" for p in sorted(macro_ports & reset_ports)]

# CLOCK GATE ENABLE CONES
gates = sorted({g for g in map(clock_gate, macro_flops) if g})
gate_flops = set()
print(f"{len(macro_flops)} flops reach {macro_pins} input bits of {len(macro_cells)} macros")
print(f"input ports in those cones: {' '.join(sorted(macro_ports)) or 'none'}")
for gate in gates:
    cell = module["cells"][gate]
    enables = sorted(library[cell["type"]]["gate_enables"])
    for pin in enables:
        bits = cell["connections"][pin]
        flops, ports = start_points(bits)
        gate_flops |= flops
        sources = sorted(flops)[:4] + sorted(ports)
        more = f" and {len(flops) - 4} more" if len(flops) > 4 else ""
        print(f"clock gate {gate} {pin} on {net_name(bits[0])}: {len(flops)} flops, ports "
              f"{' '.join(sorted(ports)) or 'none'} ({' '.join(sources)}{more})")
gate_flops = {f for f in gate_flops if module["cells"][f]["type"] not in MACROS}
bad += offenders(gate_flops - macro_flops)

# STATE BEHIND THE MACRO INPUT FLOPS
# An asynchronous clear one flop back still reaches the macro input flops inside
# their setup window when the reset falls just before an edge. The scan data
# and enable pins are left out, since scan_en is low in functional operation.
SCAN_PINS = {"SCD", "SCE"}
data_bits = []
for flop in sorted(macro_flops | gate_flops):
    cell = module["cells"][flop]
    clears = library[cell["type"]]["clear"]
    clocks = library[cell["type"]]["clock"]
    for pin, direction in cell["port_directions"].items():
        if direction == "input" and pin not in clears and pin not in clocks and pin not in SCAN_PINS:
            data_bits.extend(cell["connections"][pin])
state_flops, _ = start_points(data_bits)
state_flops = {f for f in state_flops if module["cells"][f]["type"] not in MACROS}
bad += offenders(state_flops - macro_flops - gate_flops)
print(f"{len(state_flops)} flops feed the data inputs of those flops")

# RESULT
for line in bad:
    print(f"asynchronous reset or set: {line}")
summary = (f"{len(macro_flops)} flops drive {macro_pins} macro input bits, "
           f"{len(gates)} clock gates with {len(gate_flops)} flops in their enable cones")
if bad:
    print(f"FAIL check_macro_inputs: {len(bad)} with an asynchronous reset or set; {summary}")
    sys.exit(1)
print(f"PASS check_macro_inputs: none with an asynchronous reset or set; {summary}")
