patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/coconut_dcu_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/coconut_dcu_scan_shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports have no budget in the specification. In shift the neighbouring
# test logic has a quarter of the 40 ns period, and in functional mode the
# chains carry no data but keep the same bound.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20

# Functional ports keep their functional budgets while shifting.
[[timing.port]]
name = "shot_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "dac_*"
modes = ["scan_shift"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "reg_*"
modes = ["scan_shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Loads: the shot generator beside the west edge, the DAC interfaces across
# the die on the east edge, the register master on the north edge.
[[timing.port]]
name = "shot_*"
load_ff = 10

[[timing.port]]
name = "dac_*"
load_ff = 60

[[timing.port]]
name = "reg_*"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.port_request", "reg_bank.bank_ack"]
reason = "four-phase request into clk and acknowledge back into cfg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["reg_port.port_write", "reg_port.port_addr", "reg_port.port_wdata"]
to = ["reg_bank.command_write", "reg_bank.command_addr", "reg_bank.command_wdata"]
reason = "held by the front end for the whole request and copied when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["reg_bank.bank_rdata"]
to = ["reg_port.reg_rdata"]
reason = "held by the compute side from before its acknowledge until the request falls, taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["compute_reset.first_stage", "compute_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["config_reset.first_stage", "config_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"
