// Issue control that reads one shot a slot and grants table slots.
module dcu_issue
  import dcu_pkg::*;
#(
  parameter int EVAL_MULTIPLIERS = 9
) (
  input  logic       clk,
  input  logic       rst_n_sync,

  // QUEUE AND MARKER LIST
  input  logic       queue_empty,
  input  logic [8:0] read_address,
  input  logic       list_head_valid,
  input  logic [8:0] list_head_addr,
  input  logic [5:0] list_head_set,
  input  logic       set_ready,
  output logic       queue_read,
  output logic       issue_pop,

  // SHOT START
  output logic       issue_start,
  output logic       issue_new_field,
  output logic [5:0] issue_set,

  // TABLE SLOTS
  input  logic       table_request,
  output logic       table_grant
);

  localparam int CYCLES = cycles_per_shot(EVAL_MULTIPLIERS);

  // SLOT DECISION
  // A table request takes the next slot in place of a shot. The granted
  // slot runs down the pipeline like a shot, so every table access falls
  // between the table reads of the shots before and after it.
  logic [1:0] slot_wait;
  logic       grant_taken;
  logic       slot_free;
  logic       first_of_field;
  logic       grant_now;
  logic       read_now;
  logic       pop_now;
  logic [2:0] since_read;                  // cycles since the last read, held at 5
  logic       spacing_ok;

  // READ SPACING
  // The six-multiplier schedule shares units between shots three cycles
  // apart, and a gap of exactly four cycles makes two shots meet in one unit.
  // Reads are therefore three cycles apart, or five and more.
  assign spacing_ok = (EVAL_MULTIPLIERS != 6) | (since_read != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      since_read <= 3'd5;
    end else if (read_now) begin
      since_read <= 3'd1;
    end else if (since_read != 3'd5) begin
      since_read <= since_read + 3'd1;
    end
  end

  assign slot_free = (slot_wait == 2'd0);
  assign first_of_field = list_head_valid & (list_head_addr == read_address);
  assign grant_now = slot_free & table_request & ~grant_taken;
  assign read_now = slot_free & spacing_ok & ~grant_now & ~queue_empty & (~first_of_field | set_ready);
  assign pop_now = read_now & first_of_field;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot_wait <= '0;
      grant_taken <= 1'b0;
    end else begin
      if (grant_now || read_now) begin
        slot_wait <= 2'(CYCLES - 1);
      end else if (!slot_free) begin
        slot_wait <= slot_wait - 2'd1;
      end
      if (grant_now) begin
        grant_taken <= 1'b1;
      end else if (!table_request) begin
        grant_taken <= 1'b0;
      end
    end
  end

  // CYCLE -1
  logic       grant_early;
  logic [5:0] set_early;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      queue_read <= 1'b0;
      issue_pop <= 1'b0;
      grant_early <= 1'b0;
    end else begin
      queue_read <= read_now;
      issue_pop <= pop_now;
      grant_early <= grant_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_now) begin
      set_early <= list_head_set;
    end
  end

  // CYCLE 0
  logic       read_edge;
  logic       new_field_edge;
  logic       grant_edge;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_edge <= 1'b0;
      new_field_edge <= 1'b0;
      grant_edge <= 1'b0;
    end else begin
      read_edge <= queue_read;
      new_field_edge <= issue_pop;
      grant_edge <= grant_early;
    end
  end

  // CYCLE 1
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_start <= 1'b0;
      issue_new_field <= 1'b0;
      table_grant <= 1'b0;
      issue_set <= '0;
    end else begin
      issue_start <= read_edge;
      issue_new_field <= new_field_edge;
      table_grant <= grant_edge;
      if (new_field_edge) begin
        issue_set <= set_early;
      end
    end
  end

endmodule
