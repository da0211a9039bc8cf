#!/bin/bash
set -uo pipefail

fail() {
  echo "FAIL sim_four_state: $*"
  exit 1
}

netlist=${1:-}
work=${2:-build/checks/four_state}
cycles=${CHECK_CYCLES:-200}
reset_cycles=${RESET_CYCLES:-4}
clock_to_q=${CLOCK_TO_Q_NS:-0.1}
sample_scan_out=${SAMPLE_SCAN_OUT:-0}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
[ -f "$netlist" ] || fail "netlist '$netlist' not found (usage: sim_four_state.sh NETLIST [WORK_DIR])"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not installed"
done
[[ $sample_scan_out =~ ^[01]$ ]] || fail "SAMPLE_SCAN_OUT is '$sample_scan_out', 0 or 1 expected"
mkdir -p "$work" || fail "cannot make $work"

# CELL MODELS
# With zero delays, Icarus lets a flop behind a deeper branch of the clock tree
# take the value that its driver loaded at the same edge. A copy of the kit
# model with a small delay on every flop and latch output keeps each edge's
# data in place; clock gates and buffers stay at zero delay.
model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[ -f "$model" ] || fail "kit model $model not found"
awk -v delay="$clock_to_q" '
  /^module/ { name = $2 }
  name ~ /^sg13g2_(s?df|dl)/ && /buf \(Q/ { sub(/buf \(Q/, "buf #(" delay ") (Q"); patched++ }
  { print }
  END { if (!patched) exit 1 }
' "$model" > "$work/sg13g2_stdcell_delayed.v" || fail "no flop output found to delay in $model"
sram_models=()
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
  sram_models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
sram_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
              "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sram_models[@]}"; do
  [ -f "$file" ] || fail "kit model $file not found"
done

# BENCH
# Idle inputs, both resets from the first nanosecond for their minimum length
# with clocks running, then eight shots and one register read. Every control
# output is sampled at each falling edge of its clock. The run passes only
# when traffic flowed while the outputs were sampled: at least one shot
# taken, one dac_valid cycle seen and the register read acknowledged.
cat > "$work/four_state_bench.sv" <<EOF
\`timescale 1ns/10ps
module four_state_bench;
  localparam real CLK_NS = 7.30;
  localparam real CFG_NS = 20.0;
  logic clk = 0, cfg_clk = 0, rst_n = 1, cfg_rst_n = 1;
  logic shot_valid = 0, shot_marker = 0, reg_req = 0, reg_write = 0;
  logic test_mode = 0, scan_en = 0;
  logic [79:0] shot_data = '0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [7:0] scan_in = '0;
  wire shot_ready, dac_valid, reg_ack;
  wire [107:0] dac_data;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;
  integer samples = 0, unknown = 0, checking = 0, shots = 0, valids = 0, acks = 0;

  coconut_dcu dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(CFG_NS / 2) cfg_clk = ~cfg_clk;

  task automatic sample(input string name, input logic [7:0] value);
    samples++;
    if (\$isunknown(value)) begin
      unknown++;
      if (unknown <= 20) \$display("UNKNOWN %s = %b at %0.2f ns", name, value, \$realtime);
    end
  endtask

  always @(posedge clk) if (checking && shot_valid && shot_ready === 1'b1) shots++;
  always @(posedge clk) if (checking && dac_valid === 1'b1) valids++;
  always @(posedge reg_ack) if (checking) acks++;

  // scan_out is test data, not a control output. Up to release 2.0 it shows
  // the last flop of each chain in functional mode, and chains may end on
  // flops without reset, so it is sampled only with SAMPLE_SCAN_OUT=1, for a
  // netlist that holds it at 0 while test_mode is low.
  always @(negedge clk) if (checking) begin
    sample("shot_ready", shot_ready);
    sample("dac_valid", dac_valid);
  end
  always @(negedge cfg_clk) if (checking) begin
    sample("reg_ack", reg_ack);
  end

\`ifdef SAMPLE_SCAN_OUT
  integer scan_samples = 0, scan_unknown = 0, scan_ones = 0;
  integer bit_unknown [8], bit_ones [8];
  real first_wrong [8];
  logic [7:0] scan_wrong = '0;

  initial for (int i = 0; i < 8; i++) begin
    bit_unknown[i] = 0;
    bit_ones[i] = 0;
  end

  always @(negedge clk) if (checking) begin
    scan_samples++;
    for (int i = 0; i < 8; i++) begin
      if (scan_out[i] !== 1'b0) begin
        if (scan_out[i] === 1'b1) bit_ones[i]++;
        else bit_unknown[i]++;
        if (!scan_wrong[i]) first_wrong[i] = \$realtime;
        scan_wrong[i] = 1'b1;
      end
    end
  end
\`endif

  initial begin
    #1 rst_n = 0;
    cfg_rst_n = 0;
    fork
      begin repeat ($reset_cycles) @(posedge clk); #(CLK_NS / 4) rst_n = 1; end
      begin repeat ($reset_cycles) @(posedge cfg_clk); #(CFG_NS / 4) cfg_rst_n = 1; end
    join
    checking = 1;
    \$display("RESET released at %0.2f ns", \$realtime);
    fork
      begin
        repeat (8) begin
          @(negedge clk) shot_valid = 1;
          for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
            @(posedge clk);
            if (shot_ready === 1'b1) break;
          end
          @(negedge clk) shot_valid = 0;
        end
      end
      begin
        @(negedge cfg_clk) reg_req = 1;
        for (int wait_cycles = 0; wait_cycles < 50 && reg_ack !== 1'b1; wait_cycles++) @(posedge cfg_clk);
        @(negedge cfg_clk) reg_req = 0;
        for (int wait_cycles = 0; wait_cycles < 50 && reg_ack !== 1'b0; wait_cycles++) @(posedge cfg_clk);
      end
    join
    repeat ($cycles) @(posedge clk);
\`ifdef SAMPLE_SCAN_OUT
    for (int i = 0; i < 8; i++) begin
      scan_unknown += bit_unknown[i];
      scan_ones += bit_ones[i];
      if (scan_wrong[i])
        \$display("NONZERO scan_out[%0d] first at %0.2f ns, %0d of %0d samples X or Z, %0d at 1",
                  i, first_wrong[i], bit_unknown[i], scan_samples, bit_ones[i]);
    end
    \$display("SCAN_OUT samples %0d unknown %0d ones %0d wrong %b", scan_samples, scan_unknown, scan_ones, scan_wrong);
\`endif
    \$display("RESULT samples %0d unknown %0d shots %0d valids %0d acks %0d", samples, unknown, shots, valids, acks);
    \$finish;
  end
endmodule
EOF

# RUN
defines=(-DFUNCTIONAL)
[ "$sample_scan_out" = 1 ] && defines+=(-DSAMPLE_SCAN_OUT)
iverilog -g2012 "${defines[@]}" -o "$work/four_state.vvp" -s four_state_bench \
  "$work/four_state_bench.sv" "$netlist" "$work/sg13g2_stdcell_delayed.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "${sram_models[@]}" \
  > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log: $(grep -v -m1 'ifnone\|Timing checks' "$work/compile.log")"
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || fail "vvp failed or timed out, see $work/sim.log"
grep '^UNKNOWN' "$work/sim.log"
result=$(grep '^RESULT' "$work/sim.log") || fail "no result line in $work/sim.log"
read -r tag _ samples _ unknown _ shots _ valids _ acks extra <<< "$result"
for count in "$samples" "$unknown" "$shots" "$valids" "$acks"; do
  [[ $count =~ ^[0-9]+$ ]] || fail "result line not understood: $result"
done
[ -z "$extra" ] || fail "result line not understood: $result"
[ "$samples" -gt 0 ] || fail "no sample taken ($result)"
if [ "$unknown" -ne 0 ]; then
  fail "$unknown of $samples samples of shot_ready, dac_valid, reg_ack unknown after reset ($reset_cycles cycles of each clock, flop outputs delayed $clock_to_q ns)"
fi
# TRAFFIC
# Outputs that never move prove nothing: a netlist held in reset, with its
# outputs tied or with a hung handshake gives known samples too.
idle=()
[ "$shots" -gt 0 ] || idle+=("0 shots taken (shot_valid never met shot_ready at a clk edge)")
[ "$valids" -gt 0 ] || idle+=("0 dac_valid cycles seen")
[ "$acks" -gt 0 ] || idle+=("0 register acknowledges (reg_ack never rose for the read)")
if [ ${#idle[@]} -gt 0 ]; then
  fail "no traffic while sampling: $(IFS=';'; echo "${idle[*]}" | sed 's/;/; /g') ($result)"
fi

# SCAN OUTPUTS
scan_note=""
if [ "$sample_scan_out" = 1 ]; then
  grep '^NONZERO' "$work/sim.log"
  scan_result=$(grep '^SCAN_OUT' "$work/sim.log") || fail "no scan_out result line in $work/sim.log"
  read -r _ _ scan_samples _ scan_unknown _ scan_ones _ scan_wrong <<< "$scan_result"
  [ "$scan_samples" -gt 0 ] 2>/dev/null || fail "no sample of scan_out taken ($scan_result)"
  if [ "$scan_unknown" -ne 0 ] || [ "$scan_ones" -ne 0 ]; then
    fail "scan_out not 0 with test_mode low after reset: bits $scan_wrong (scan_out[7:0]) wrong, $scan_unknown of $((scan_samples * 8)) bit samples X or Z and $scan_ones at 1"
  fi
  scan_note="; $scan_samples samples of scan_out[7:0] with test_mode low, every bit 0"
fi
echo "PASS sim_four_state: $samples samples of shot_ready, dac_valid, reg_ack over $cycles cycles after reset ($reset_cycles cycles of each clock), none X or Z ($shots shots taken, $valids dac_valid cycles, $acks register acknowledges); flop outputs delayed $clock_to_q ns$scan_note"
