// Subfield gain-and-rotation matrix and offset, X and Y on alternate cycles.
module dcu_subfield (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [79:0]  read_record,
  input  logic         issue_start,
  input  logic         issue_new_field,
  input  logic [5:0]   issue_set,
  input  logic [125:0] shadow_row2,
  input  logic [5:0]   shadow_set2,
  input  logic [3:0]   shadow_loaded,
  output logic         row2_copied,
  output logic [13:0]  sub_x,
  output logic [13:0]  sub_y
);

  typedef struct packed {
    logic [5:0] neg;
    logic [5:0] one;
    logic [5:0] two;
  } booth_t;

  function automatic logic [13:0] saturate(input logic [18:0] value);
    if (value[18:13] != {6{value[13]}}) return value[18] ? 14'h2000 : 14'h1fff;
    return value[13:0];
  endfunction

  // SHOT TIMING
  logic [6:1] shot;
  logic [3:1] first;
  logic [5:0] shot_set [1:3];

  assign shot[1] = issue_start;
  assign first[1] = issue_start & issue_new_field;
  assign shot_set[1] = issue_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot[6:2] <= '0;
      first[3:2] <= '0;
    end else begin
      shot[6:2] <= shot[5:1];
      first[3:2] <= first[2:1];
    end
  end

  always_ff @(posedge clk) begin
    shot_set[2] <= shot_set[1];
    shot_set[3] <= shot_set[2];
  end

  assign row2_copied = first[3];

  // OPERAND STAGE
  booth_t sub_x_digits;
  booth_t sub_y_digits;
  booth_t x_operand;
  booth_t y_operand;
  logic   operand_clk;

  dcu_booth_recode #(.WIDTH(12)) u_recode_x (
    .operand (read_record[43:32]),
    .neg     (sub_x_digits.neg),
    .one     (sub_x_digits.one),
    .two     (sub_x_digits.two)
  );

  dcu_booth_recode #(.WIDTH(12)) u_recode_y (
    .operand (read_record[31:20]),
    .neg     (sub_y_digits.neg),
    .one     (sub_y_digits.one),
    .two     (sub_y_digits.two)
  );

  dcu_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (shot[2]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_operand <= sub_x_digits;
    y_operand <= sub_y_digits;
  end

  // ACTIVE COEFFICIENTS
  // X takes gxx, gxy and ox at edge 3, Y takes gyx, gyy and oy at edge 4.
  logic [53:0] matrix_x;
  logic [53:0] matrix_y;
  logic [1:0]  copy_clk;

  for (genvar n = 0; n < 2; n++) begin : copy_gate
    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (first[n+2]),
      .scan_en   (scan_en),
      .gated_clk (copy_clk[n])
    );
  end

  always_ff @(posedge copy_clk[0]) matrix_x <= {shadow_row2[89:72], shadow_row2[35:0]};
  always_ff @(posedge copy_clk[1]) matrix_y <= {shadow_row2[107:90], shadow_row2[71:36]};

  // MULTIPLY-ADD
  logic [53:0] matrix;
  logic [32:0] sum;
  logic        stage_clk;

  assign matrix = shot[4] ? matrix_y : matrix_x;

  dcu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (shot[3] | shot[4]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  dcu_multiply_add #(
    .DIGITS         (6),
    .PRODUCTS       (2),
    .MULTIPLICAND_A (18),
    .MULTIPLICAND_B (18),
    .ADDEND_SHIFT   (14),
    .WIDTH          (33),
    .CUT            (3)
  ) u_matrix (
    .clk            (stage_clk),
    .neg_a          (x_operand.neg),
    .one_a          (x_operand.one),
    .two_a          (x_operand.two),
    .multiplicand_a (matrix[17:0]),
    .neg_b          (y_operand.neg),
    .one_b          (y_operand.one),
    .two_b          (y_operand.two),
    .multiplicand_b (matrix[35:18]),
    .addend         (matrix[53:36]),
    .position       ('0),
    .rounding       (33'd1 << 13),
    .sum            (sum)
  );

  // SATURATION STAGE
  // The sum is registered before saturation, for timing, so that X loads at
  // edge 6 and Y at edge 7.
  logic [18:0] rounded;
  logic        rounded_clk;
  logic [1:0]  result_clk;

  dcu_clock_gate u_rounded_gate (
    .clk       (clk),
    .enable    (shot[4] | shot[5]),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  always_ff @(posedge rounded_clk) rounded <= sum[32:14];

  // RESULTS
  for (genvar n = 0; n < 2; n++) begin : result_gate
    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (shot[n+5]),
      .scan_en   (scan_en),
      .gated_clk (result_clk[n])
    );
  end

  always_ff @(posedge result_clk[0] or negedge rst_n) begin
    if (!rst_n) sub_x <= '0;
    else sub_x <= saturate(rounded);
  end

  always_ff @(posedge result_clk[1] or negedge rst_n) begin
    if (!rst_n) sub_y <= '0;
    else sub_y <= saturate(rounded);
  end

  // COPY CHECKS
  always_ff @(posedge clk) begin
    for (int n = 2; n <= 3; n++) begin
      if (rst_n && first[n]) begin
        assert (shadow_loaded[2] && shadow_set2 == shot_set[n])
          else $error("subfield copy in cycle %0d took row 2 of set %0d for set %0d", n, shadow_set2, shot_set[n]);
      end
    end
  end

endmodule
