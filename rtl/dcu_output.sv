// Output stage that aligns the results of one shot and drives the DAC bus.
module dcu_output
  import dcu_pkg::*;
#(
  parameter int EVAL_MULTIPLIERS = 9
) (
  input  logic         clk,
  input  logic         rst_n_async,
  input  logic         scan_en,

  // RESULTS
  input  logic         issue_start,
  input  logic [19:0]  eval_x,
  input  logic [19:0]  eval_y,
  input  logic [13:0]  sub_x,
  input  logic [13:0]  sub_y,
  input  logic [11:0]  width,
  input  logic [11:0]  height,
  input  logic [15:0]  settle,

  // DAC BUS
  output logic         dac_valid,
  output logic [107:0] dac_data
);

  localparam int CYCLES = cycles_per_shot(EVAL_MULTIPLIERS);
  localparam int DAC_EDGE = dac_edge(EVAL_MULTIPLIERS);
  localparam int FIELDS = 7;

  // FIELD LAYOUT, IN DAC ORDER
  localparam int FIELD_WIDTH [FIELDS] = '{20, 20, 14, 14, 12, 12, 16};
  localparam int FIELD_LSB [FIELDS] = '{88, 68, 54, 40, 28, 16, 0};
  localparam int FIELD_EDGE [FIELDS] = '{
    eval_x_edge(EVAL_MULTIPLIERS),
    eval_y_edge(EVAL_MULTIPLIERS),
    SUB_X_EDGE,
    SUB_Y_EDGE,
    WIDTH_EDGE,
    HEIGHT_EDGE,
    SETTLE_EDGE
  };

  logic [107:0] result;

  assign result = {eval_x, eval_y, sub_x, sub_y, width, height, settle};

  // SHOT CYCLES
  // shot_cycle[n] is high in cycle n of a shot.
  logic [DAC_EDGE-1:2] shot_history;
  logic [DAC_EDGE-1:1] shot_cycle;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      shot_history <= '0;
    end else begin
      shot_history <= shot_cycle[DAC_EDGE-2:1];
    end
  end

  assign shot_cycle = {shot_history, issue_start};

  // DELAY REGISTERS
  // A result stands in its unit's register for one shot period. Each delay
  // stage takes it over at the edge where that register is reloaded, until
  // the last stage covers the cycle before the DAC edge.
  logic [107:0] aligned;

  for (genvar f = 0; f < FIELDS; f++) begin : field
    localparam int W = FIELD_WIDTH[f];
    localparam int LSB = FIELD_LSB[f];
    localparam int EDGE = FIELD_EDGE[f];
    localparam int STAGES = (DAC_EDGE - EDGE - 1) / CYCLES;

    if (STAGES == 0) begin : direct
      assign aligned[LSB +: W] = result[LSB +: W];
    end else begin : delayed
      logic [W-1:0] stage [STAGES];

      for (genvar s = 0; s < STAGES; s++) begin : delay
        if (s == 0) begin : first
          always_ff @(posedge clk) begin
            if (shot_cycle[EDGE + CYCLES - 1]) begin
              stage[0] <= result[LSB +: W];
            end
          end
        end else begin : next
          always_ff @(posedge clk) begin
            if (shot_cycle[EDGE + (s + 1) * CYCLES - 1]) begin
              stage[s] <= stage[s-1];
            end
          end
        end
      end

      assign aligned[LSB +: W] = stage[STAGES-1];
    end
  end

  // EAST EDGE REGISTERS
  logic dac_clk;

  dcu_clock_gate dac_gate (
    .clk       (clk),
    .enable    (shot_cycle[DAC_EDGE-1]),
    .scan_en   (scan_en),
    .gated_clk (dac_clk)
  );

  always_ff @(posedge dac_clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      dac_data <= '0;
    end else begin
      dac_data <= aligned;
    end
  end

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= shot_cycle[DAC_EDGE-1];
    end
  end

endmodule
