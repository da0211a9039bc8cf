// Shared constants of the Coconut-DCU pipeline.
package dcu_pkg;

  // SHOT RATE
  function automatic int cycles_per_shot(input int multipliers);
    return (multipliers == 6) ? 3 : 2;
  endfunction

  // RESULT EDGES, COUNTED FROM THE QUEUE READ EDGE
  function automatic int eval_x_edge(input int multipliers);
    return (multipliers == 6) ? 9 : 8;
  endfunction

  function automatic int eval_y_edge(input int multipliers);
    return 9;
  endfunction

  function automatic int dac_edge(input int multipliers);
    return eval_y_edge(multipliers) + 1;
  endfunction

  localparam int SUB_X_EDGE = 6;
  localparam int SUB_Y_EDGE = 7;
  localparam int WIDTH_EDGE = 7;
  localparam int HEIGHT_EDGE = 8;
  localparam int SETTLE_EDGE = 6;

  // REGISTER MAP
  localparam logic [31:0] DCU_ID = 32'h4443_5531;
  localparam int MARKER_LIST_DEPTH = 4;

endpackage
