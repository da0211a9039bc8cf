// Radix-4 Booth recoding of a signed operand into digits of -2 to +2.
module dcu_booth_recode #(
  parameter int WIDTH = 18                // even
) (
  input  logic [WIDTH-1:0]   operand,
  output logic [WIDTH/2-1:0] neg,         // digit is negative
  output logic [WIDTH/2-1:0] one,         // magnitude 1
  output logic [WIDTH/2-1:0] two          // magnitude 2
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] padded;

  assign padded = {operand, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*i+2];
    assign middle = padded[2*i+1];
    assign low = padded[2*i];

    // Code 111 is zero and stays positive, so a zero digit never needs a carry-in.
    assign neg[i] = high & ~(middle & low);
    assign one[i] = middle ^ low;
    assign two[i] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
