// Coefficient set loader: macro reads into the shadow rows and register-port access.
module dcu_set_loader (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         list_head_valid,
  input  logic [5:0]   list_head_set,
  input  logic         list_head_replaced,
  input  logic         issue_pop,
  output logic         set_ready,
  output logic [125:0] shadow_row0,
  output logic [125:0] shadow_row1,
  output logic [125:0] shadow_row2,
  output logic [125:0] shadow_row3,
  output logic [5:0]   shadow_set0,
  output logic [5:0]   shadow_set1,
  output logic [5:0]   shadow_set2,
  output logic [5:0]   shadow_set3,
  output logic [3:0]   shadow_loaded,
  input  logic [3:0]   row_copied,
  input  logic         coef_req,
  input  logic         coef_write,
  input  logic [10:0]  coef_addr,
  input  logic [17:0]  coef_wdata,
  output logic         coef_done,
  output logic [17:0]  coef_rdata
);

  typedef struct packed {
    logic       load;                     // shadow row read
    logic       access;                   // register-port access
    logic       fetch;                    // access is a read
    logic       read;                     // access reads a macro
    logic [1:0] row;
    logic [5:0] set;
    logic [2:0] slot;
    logic [3:0] generation;
  } tag_t;

  // LOAD SEQUENCE
  // Rows are read 0, 1, 2, 3 on consecutive cycles, and a load is never
  // interrupted except by a restart for a replaced head.
  logic       load_busy;                  // drivers hold a row read of this load
  logic [1:0] load_row;
  logic       load_owned;                 // load is for the list head, not yet popped
  logic [5:0] load_set;
  logic [3:0] load_generation;
  logic       restart;
  logic       start;
  logic       load_next;
  logic [1:0] row_next;

  logic       write_hit;                  // a register write went to the set being loaded
  logic       head_differs;               // last cycle's head set differs from load_set

  // The head set comes from the marker list across the die, so its compare
  // with load_set is registered. While a load is owned the head set changes
  // only where list_head_replaced is high, so the head of one cycle earlier
  // gives the same restart.
  assign restart = load_owned & ~issue_pop & list_head_valid
                 & (list_head_replaced | head_differs | write_hit);
  assign start = list_head_valid & ~issue_pop & (~load_owned | restart)
               & (~load_busy | (load_row == 2'd3) | restart);
  assign load_next = start | (load_busy & (load_row != 2'd3) & ~restart);
  assign row_next = start ? 2'd0 : load_row + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_busy <= 1'b0;
      load_row <= 2'd0;
      load_owned <= 1'b0;
      load_set <= 6'd0;
      load_generation <= 4'd0;
      head_differs <= 1'b0;
    end else begin
      load_busy <= load_next;
      load_row <= row_next;
      load_owned <= start | (load_owned & ~issue_pop);
      head_differs <= ~start & (list_head_set != load_set);
      if (start) begin
        load_set <= list_head_set;
        load_generation <= load_generation + 4'd1;
      end
    end
  end

  // The issue decides two cycles ahead of the queue read, and the read of row 2
  // must reach the macro by that edge, so readiness starts with the read of row 1.
  assign set_ready = load_owned & ~restart & (~load_busy | (load_row != 2'd0));

  // REGISTER ACCESS
  logic       access_busy;
  logic       access_issue;
  logic [2:0] access_slot;
  logic [1:0] access_row;
  logic       access_reserved;
  logic [1:0] access_macros;

  assign access_slot = coef_addr[2:0];
  assign access_row = coef_addr[4:3];
  assign access_reserved = (access_slot == 3'd7) | ((access_slot == 3'd6) & access_row[1]);
  assign access_macros[0] = ~access_reserved & (access_slot <= 3'd3);
  assign access_macros[1] = ~access_reserved & (access_slot >= 3'd3);
  assign access_issue = coef_req & ~access_busy & ~load_next;

  // A write to the set of the list head reloads it, so that a write finished
  // before the field's first shot is read always reaches that field.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_busy <= 1'b0;
      write_hit <= 1'b0;
    end else begin
      access_busy <= access_issue | (access_busy & ~coef_done);
      write_hit <= access_issue & coef_write & ~access_reserved & (coef_addr[10:5] == load_set);
    end
  end

  // MACRO DRIVERS
  // These flops take no asynchronous reset, so that a reset never moves the
  // address or data inside the macro's sampling window.
  logic [1:0]   mem_enable;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [17:0]  mem_write_value;
  logic [6:0]   mem_write_slot;
  logic [127:0] mem_write_data;
  logic [127:0] mem_write_mask;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) mem_enable <= 2'b00;
    else if (load_next) mem_enable <= 2'b11;
    else if (access_issue) mem_enable <= access_macros;
    else mem_enable <= 2'b00;
    mem_write <= access_issue & coef_write;
    mem_addr <= load_next ? {start ? list_head_set : load_set, row_next} : coef_addr[10:3];
  end

  dcu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (access_issue & coef_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    mem_write_value <= coef_wdata;
    mem_write_slot <= 7'd1 << access_slot;
  end

  // The value is repeated in every slot and the mask picks one, so that the
  // macro inputs need no shifter.
  for (genvar k = 0; k < 7; k++) begin : slot_lane
    assign mem_write_data[18*k +: 18] = mem_write_value;
    assign mem_write_mask[18*k +: 18] = {18{mem_write_slot[k]}};
  end

  assign mem_write_data[127:126] = 2'b00;
  assign mem_write_mask[127:126] = 2'b00;

  // COEFFICIENT MACROS
  logic [127:0] mem_read_data;

  for (genvar m = 0; m < 2; m++) begin : macro
    dcu_sram_1p_256x64 u_sram (
      .clk        (clk),
      .enable     (mem_enable[m]),
      .write      (mem_write),
      .addr       (mem_addr),
      .write_data (mem_write_data[64*m +: 64]),
      .write_mask (mem_write_mask[64*m +: 64]),
      .read_data  (mem_read_data[64*m +: 64])
    );
  end

  // READ PIPELINE
  // The macro samples the drivers one edge after they load, read data is
  // captured at the pins one edge later, and the shadow takes it the edge after.
  tag_t drive;
  tag_t macro_cycle;
  tag_t capture_cycle;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drive <= '0;
      macro_cycle <= '0;
      capture_cycle <= '0;
    end else begin
      drive.load <= load_next;
      drive.access <= access_issue;
      drive.fetch <= access_issue & ~coef_write;
      drive.read <= access_issue & ~coef_write & ~access_reserved;
      drive.row <= row_next;
      drive.set <= start ? list_head_set : load_set;
      drive.slot <= access_reserved ? 3'd7 : access_slot;
      drive.generation <= start ? load_generation + 4'd1 : load_generation;
      macro_cycle <= drive;
      capture_cycle <= macro_cycle;
    end
  end

  // READ CAPTURE
  logic [127:0] captured;
  logic         capture_clk;

  dcu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (macro_cycle.load | macro_cycle.read),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) captured <= mem_read_data;

  // SHADOW ROWS
  logic [3:0] shadow_write;

  for (genvar k = 0; k < 4; k++) begin : shadow
    logic [125:0] row;
    logic [5:0]   set;
    logic         row_clk;

    assign shadow_write[k] = capture_cycle.load & (capture_cycle.row == k);

    dcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (shadow_write[k]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= captured[125:0];
      set <= capture_cycle.set;
    end
  end

  assign shadow_row0 = shadow[0].row;
  assign shadow_row1 = shadow[1].row;
  assign shadow_row2 = shadow[2].row;
  assign shadow_row3 = shadow[3].row;
  assign shadow_set0 = shadow[0].set;
  assign shadow_set1 = shadow[1].set;
  assign shadow_set2 = shadow[2].set;
  assign shadow_set3 = shadow[3].set;

  // REGISTER READ DATA
  logic [17:0] slot_value;
  logic        read_clk;

  assign slot_value = (capture_cycle.slot == 3'd7) ? 18'd0 : captured[18 * capture_cycle.slot +: 18];

  dcu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (capture_cycle.fetch),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) coef_rdata <= slot_value;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) coef_done <= 1'b0;
    else coef_done <= capture_cycle.access;
  end

  // LOAD CHECKS
  // Each row keeps the generations of popped loads that its consumers have
  // not yet copied, at most two.
  logic [1:0] due_count [4];
  logic [3:0] due_generation [4][2];
  logic [3:0] row_generation [4];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      shadow_loaded <= '0;
      for (int k = 0; k < 4; k++) due_count[k] <= 2'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (shadow_write[k]) begin
          shadow_loaded[k] <= 1'b1;
          row_generation[k] <= capture_cycle.generation;
        end else if (row_copied[k]) begin
          shadow_loaded[k] <= 1'b0;
        end

        case ({issue_pop, row_copied[k]})
          2'b10: begin
            due_generation[k][due_count[k][0]] <= load_generation;
            due_count[k] <= due_count[k] + 2'd1;
          end
          2'b01: begin
            due_generation[k][0] <= due_generation[k][1];
            due_count[k] <= due_count[k] - 2'd1;
          end
          2'b11: begin
            if (due_count[k] == 2'd2) begin
              due_generation[k][0] <= due_generation[k][1];
              due_generation[k][1] <= load_generation;
            end else begin
              due_generation[k][0] <= load_generation;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // An overwrite is reported two cycles late and only if the loader is still
  // out of reset then, because a reset drops the copies that the consumers
  // owed.
  logic [3:0] overwrite;
  logic [3:0] overwrite_late;
  logic [3:0] overwrite_seen;

  for (genvar k = 0; k < 4; k++) begin : overwrite_check
    assign overwrite[k] = shadow_write[k] & (due_count[k] != 2'd0)
                        & ~(row_copied[k] & (due_count[k] == 2'd1))
                        & (capture_cycle.generation != due_generation[k][row_copied[k] ? 1 : 0]);
  end

  always_ff @(posedge clk) begin
    overwrite_late <= rst_sync_n ? overwrite : 4'd0;
    overwrite_seen <= rst_sync_n ? overwrite_late : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      if (issue_pop) begin
        assert (set_ready) else $error("tagged shot read while the shadow was not ready");
      end
      if (load_owned && !issue_pop && list_head_valid && !list_head_replaced) begin
        assert (head_differs == (list_head_set != load_set))
          else $error("head set changed without a replace while its load was owned");
      end
      for (int k = 0; k < 4; k++) begin
        if (row_copied[k]) begin
          assert (due_count[k] != 2'd0 && shadow_loaded[k] && row_generation[k] == due_generation[k][0])
            else $error("row %0d copied before the load of its shot wrote it", k);
        end
        assert (!overwrite_seen[k]) else $error("row %0d overwritten before its consumers copied it", k);
        if (issue_pop && !row_copied[k]) begin
          assert (due_count[k] != 2'd2) else $error("row %0d owes more than two copies", k);
        end
      end
    end
  end

endmodule
