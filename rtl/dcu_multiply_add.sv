// Booth multiply-add in a carry-save tree, cut into two pipeline stages.
module dcu_multiply_add #(
  parameter int DIGITS = 9,               // Booth digits of each multiplier
  parameter int PRODUCTS = 1,             // 1 or 2
  parameter int MULTIPLICAND_A = 18,
  parameter int MULTIPLICAND_B = 18,
  parameter int ADDEND_WIDTH = 18,
  parameter int ADDEND_SHIFT = 17,
  parameter int POSITION = 0,             // 1 adds an 18-bit position row
  parameter int POSITION_SHIFT = 21,
  parameter int WIDTH = 36,               // sum width, the exact result fits in it
  parameter int CUT = 4                   // 3:2 levels ahead of the pipeline register
) (
  input  logic                      clk,
  input  logic [DIGITS-1:0]         neg_a,
  input  logic [DIGITS-1:0]         one_a,
  input  logic [DIGITS-1:0]         two_a,
  input  logic [MULTIPLICAND_A-1:0] multiplicand_a,
  input  logic [DIGITS-1:0]         neg_b,
  input  logic [DIGITS-1:0]         one_b,
  input  logic [DIGITS-1:0]         two_b,
  input  logic [MULTIPLICAND_B-1:0] multiplicand_b,
  input  logic [ADDEND_WIDTH-1:0]   addend,
  input  logic [17:0]               position,
  input  logic [WIDTH-1:0]          rounding,
  output logic [WIDTH-1:0]          sum
);

  // ROW COUNTS
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Every signed row is added with its sign bit inverted, and this constant
  // removes the resulting offsets.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int i = 0; i < DIGITS; i++) begin
      constant = constant - (WIDTH'(1) << (MULTIPLICAND_A + 2 * i));
      if (PRODUCTS == 2) constant = constant - (WIDTH'(1) << (MULTIPLICAND_B + 2 * i));
    end
    constant = constant - (WIDTH'(1) << (ADDEND_SHIFT + ADDEND_WIDTH - 1));
    if (POSITION == 1) constant = constant - (WIDTH'(1) << (POSITION_SHIFT + 17));
    return constant;
  endfunction

  localparam int ROWS = DIGITS * PRODUCTS + 2 + ((PRODUCTS == 2) ? 1 : 0);
  localparam int LEVELS = level_count(ROWS);
  localparam int CUT_LEVEL = (CUT < LEVELS) ? CUT : LEVELS;
  localparam int ADDEND_ROW = DIGITS * PRODUCTS;
  localparam int CONSTANT_ROW = ROWS - 1;
  localparam int LAST_NEG = 2 * (DIGITS - 1);

  logic [WIDTH-1:0] heap [ROWS];

  // PARTIAL PRODUCTS
  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    localparam int M = (p == 0) ? MULTIPLICAND_A : MULTIPLICAND_B;

    logic [DIGITS-1:0] neg;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [M+1:0]      extended;         // sign-extended, with a zero below

    if (p == 0) begin : first
      assign neg = neg_a;
      assign one = one_a;
      assign two = two_a;
      assign extended = {multiplicand_a[M-1], multiplicand_a, 1'b0};
    end else begin : second
      assign neg = neg_b;
      assign one = one_b;
      assign two = two_b;
      assign extended = {multiplicand_b[M-1], multiplicand_b, 1'b0};
    end

    for (genvar i = 0; i < DIGITS; i++) begin : digit
      localparam int CARRY_BIT = (i > 0) ? 2 * i - 2 : 0;
      localparam int CARRY_DIGIT = (i > 0) ? i - 1 : 0;

      logic [M:0] selected;
      logic [WIDTH-1:0] row;

      for (genvar j = 0; j <= M; j++) begin : bit_select
        assign selected[j] = ((one[i] & extended[j+1]) | (two[i] & extended[j])) ^ neg[i];
      end

      always_comb begin
        row = '0;
        row[2*i +: M+1] = {~selected[M], selected[M-1:0]};
        // The previous digit's negation carry sits in the free bits below this row.
        if (i > 0) row[CARRY_BIT] = neg[CARRY_DIGIT];
      end

      assign heap[p*DIGITS+i] = row;
    end
  end

  // ADDEND, POSITION AND CONSTANT ROWS
  logic [WIDTH-1:0] addend_row;

  always_comb begin
    addend_row = '0;
    addend_row[ADDEND_SHIFT +: ADDEND_WIDTH] = {~addend[ADDEND_WIDTH-1], addend[ADDEND_WIDTH-2:0]};
    addend_row[LAST_NEG] = neg_a[DIGITS-1];
  end

  assign heap[ADDEND_ROW] = addend_row;

  if (PRODUCTS == 2) begin : negation
    logic [WIDTH-1:0] negation_row;
    logic [WIDTH-1:0] position_row;

    if (POSITION == 1) begin : placed
      always_comb begin
        position_row = '0;
        position_row[POSITION_SHIFT +: 18] = {~position[17], position[16:0]};
      end
    end else begin : absent
      assign position_row = '0;
    end

    always_comb begin
      negation_row = position_row;
      negation_row[LAST_NEG] = neg_b[DIGITS-1];
    end

    assign heap[ADDEND_ROW+1] = negation_row;
  end

  assign heap[CONSTANT_ROW] = sign_constant() + rounding;

  // CARRY-SAVE TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_after(ROWS, l);

    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : source
      for (genvar r = 0; r < ROWS; r++) begin : copy
        assign row[r] = heap[r];
      end
    end else begin : reduce
      localparam int PREVIOUS = rows_after(ROWS, l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      logic [WIDTH-1:0] result [COUNT];

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = level[l-1].row[3*g];
        assign y = level[l-1].row[3*g+1];
        assign z = level[l-1].row[3*g+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign result[2*g] = x ^ y ^ z;
        assign result[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign result[r-GROUPS] = level[l-1].row[r];
      end

      if (l == CUT_LEVEL) begin : stage_register
        always_ff @(posedge clk) begin
          for (int r = 0; r < COUNT; r++) row[r] <= result[r];
        end
      end else begin : direct
        for (genvar r = 0; r < COUNT; r++) begin : copy
          assign row[r] = result[r];
        end
      end
    end
  end

  // CARRY-PROPAGATE ADD
  assign sum = level[LEVELS].row[0] + level[LEVELS].row[1];

endmodule
