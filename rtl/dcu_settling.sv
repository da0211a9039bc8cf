// Settling count from the log-binned main-field step.
module dcu_settling (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // SHOT
  input  logic        issue_start,
  input  logic [35:0] read_position,   // {main X s18, main Y s18} of read_record
  output logic [15:0] settle,

  // TABLE PORT
  input  logic        table_grant,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [15:0] table_wdata,
  output logic [15:0] table_rdata
);

  // SHOT CYCLES
  logic [5:2] shot_cycle;
  logic       grant_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      shot_cycle <= '0;
      grant_cycle <= 1'b0;
    end else begin
      shot_cycle <= {shot_cycle[4:2], issue_start};
      grant_cycle <= table_grant;
    end
  end

  // STEP
  // The magnitudes are registered at edge 2 and their maximum is taken in
  // the cycle of the log bin, for timing. Both differences are formed at
  // once, so that each magnitude is a select.
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] previous_x;
  logic signed [17:0] previous_y;
  logic signed [18:0] x_difference;
  logic signed [18:0] y_difference;
  logic signed [18:0] x_reverse;
  logic signed [18:0] y_reverse;
  logic        [17:0] x_step;
  logic        [17:0] y_step;
  logic        [17:0] step;

  assign x = read_position[35:18];
  assign y = read_position[17:0];
  assign x_difference = 19'(x) - 19'(previous_x);
  assign y_difference = 19'(y) - 19'(previous_y);
  assign x_reverse = 19'(previous_x) - 19'(x);
  assign y_reverse = 19'(previous_y) - 19'(y);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      previous_x <= '0;
      previous_y <= '0;
    end else if (issue_start) begin
      previous_x <= x;
      previous_y <= y;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      x_step <= x_difference[18] ? x_reverse[17:0] : x_difference[17:0];
      y_step <= y_difference[18] ? y_reverse[17:0] : y_difference[17:0];
    end
  end

  assign step = (x_step > y_step) ? x_step : y_step;

  // LOG BIN
  // Steps below 64 map one to one. Above, each octave from bit 6 to bit 17
  // gets 16 bins from the four bits below its leading one.
  logic [7:0] bin;

  always_comb begin
    bin = step[7:0];
    for (int e = 6; e < 18; e++) begin
      if (step[e]) begin
        bin = 8'(64 + 16 * (e - 6)) | {4'd0, step[e-1 -: 4]};
      end
    end
  end

  // TABLE READ
  // The bin is read at edge 4. A granted slot uses edge 4 of its own slot,
  // which no shot needs then.
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [15:0] macro_wdata;
  logic [15:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= shot_cycle[2] | grant_cycle;
      macro_write <= grant_cycle & table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (shot_cycle[2]) begin
      macro_addr <= bin;
    end else if (grant_cycle) begin
      macro_addr <= table_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_cycle) begin
      macro_wdata <= table_wdata;
    end
  end

  dcu_sram_1p_256x16 table_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .addr       (macro_addr),
    .write_data (macro_wdata),
    .read_data  (macro_rdata)
  );

  // CAPTURE
  logic        read_pending;
  logic        capture_clk;
  logic [15:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
    end
  end

  dcu_clock_gate capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    count <= macro_rdata;
  end

  assign table_rdata = count;

  always_ff @(posedge clk) begin
    if (shot_cycle[5]) begin
      settle <= count;
    end
  end

endmodule
