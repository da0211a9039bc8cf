// Reset synchronizer with an asynchronous-assert and a fully synchronous output.
module dcu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;

  // ASYNCHRONOUS ASSERT, SYNCHRONIZED RELEASE
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // SYNCHRONIZED ASSERT AND RELEASE
  // These stages have no reset of their own, so their output changes only at
  // a clock edge and can select the inputs of reset-free macro input flops.
  // The assertion arrives at any time, so it passes two flops like any other
  // asynchronous signal.
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
    fourth_stage <= third_stage;
  end

  // Scan test drives both resets straight from the pin.
  assign rst_n_async = test_mode ? rst_n_in : second_stage;
  assign rst_n_sync = test_mode ? rst_n_in : fourth_stage;

endmodule
