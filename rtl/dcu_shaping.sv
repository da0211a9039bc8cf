// Width and height correction through the interpolated shaping table.
module dcu_shaping (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // SHOT
  input  logic        issue_start,
  input  logic [19:0] read_size,       // {width u10, height u10} of read_record
  output logic [11:0] width,
  output logic [11:0] height,

  // TABLE PORT
  input  logic        table_grant,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata
);

  // SHOT CYCLES
  logic [7:2] shot_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      shot_cycle <= '0;
    end else begin
      shot_cycle <= {shot_cycle[6:2], issue_start};
    end
  end

  // TABLE ADDRESS
  // The width entry is read at edge 3 and the height entry at edge 4. A
  // granted slot uses the width read's edge, which no shot needs then.
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= issue_start | shot_cycle[2] | table_grant;
      macro_write <= table_grant & table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      macro_addr <= {1'b0, read_size[19:13]};
    end else if (shot_cycle[2]) begin
      macro_addr <= {1'b1, read_size[9:3]};
    end else if (table_grant) begin
      macro_addr <= table_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (table_grant) begin
      macro_wdata <= table_wdata;
    end
  end

  dcu_sram_1p_256x32 table_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .addr       (macro_addr),
    .write_data (macro_wdata),
    .read_data  (macro_rdata)
  );

  // FRACTIONS
  // The fraction travels two cycles behind the segment address so that it
  // meets its entry.
  logic [2:0] fraction_address;
  logic [2:0] fraction_read;
  logic [2:0] fraction_entry;

  always_ff @(posedge clk) begin
    if (issue_start) begin
      fraction_address <= read_size[12:10];
    end else begin
      fraction_address <= read_size[2:0];
    end
    fraction_read <= fraction_address;
    fraction_entry <= fraction_read;
  end

  // ENTRY CAPTURE
  logic read_pending;
  logic entry_clk;
  logic [31:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
    end
  end

  dcu_clock_gate entry_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= macro_rdata;
  end

  assign table_rdata = entry;

  // INTERPOLATION
  logic        [15:0] base;
  logic signed [15:0] slope;
  logic signed [20:0] slope_row0;
  logic signed [20:0] slope_row1;
  logic signed [20:0] slope_row2;
  logic signed [20:0] sum;
  logic signed [13:0] rounded;
  logic signed [13:0] width_rounded;
  logic signed [13:0] height_rounded;

  assign base = entry[15:0];
  assign slope = entry[31:16];
  assign slope_row0 = fraction_entry[0] ? 21'(slope) : 21'sd0;
  assign slope_row1 = fraction_entry[1] ? 21'(slope) <<< 1 : 21'sd0;
  assign slope_row2 = fraction_entry[2] ? 21'(slope) <<< 2 : 21'sd0;

  // Rounding constant for the seven dropped bits
  assign sum = $signed({2'b00, base, 3'b000}) + slope_row0 + slope_row1 + slope_row2 + 21'sd64;

  assign rounded = 14'(sum >>> 7);

  always_ff @(posedge clk) begin
    if (shot_cycle[4]) begin
      width_rounded <= rounded;
    end
    if (shot_cycle[5]) begin
      height_rounded <= rounded;
    end
  end

  // SATURATION
  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value < 0) begin
      return 12'd0;
    end else if (value > 14'sd4095) begin
      return 12'd4095;
    end else begin
      return value[11:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (shot_cycle[6]) begin
      width <= saturate(width_rounded);
    end
    if (shot_cycle[7]) begin
      height <= saturate(height_rounded);
    end
  end

endmodule
