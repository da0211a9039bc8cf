// Coconut-DCU deflection distortion correction unit.
module coconut_dcu
  import dcu_pkg::*;
#(
  parameter int EVAL_MULTIPLIERS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // WEST EDGE
  input  logic         shot_valid,
  output logic         shot_ready,
  input  logic         shot_marker,
  input  logic [79:0]  shot_data,

  // EAST EDGE
  output logic         dac_valid,
  output logic [107:0] dac_data,

  // NORTH EDGE
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst_n_async;
  logic rst_n_sync;
  logic cfg_rst_n_async;
  logic unused_cfg_rst_n_sync;

  dcu_reset_sync compute_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_async (rst_n_async),
    .rst_n_sync  (rst_n_sync)
  );

  dcu_reset_sync config_reset (
    .clk         (cfg_clk),
    .rst_n_in    (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_async (cfg_rst_n_async),
    .rst_n_sync  (unused_cfg_rst_n_sync)
  );

  // SCAN
  // The chains are stitched after synthesis.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // SHOT QUEUE AND MARKER LIST
  logic        queue_read;
  logic        queue_empty;
  logic [8:0]  read_address;
  logic [79:0] read_record;
  logic        issue_pop;
  logic        list_head_valid;
  logic [8:0]  list_head_addr;
  logic [5:0]  list_head_set;
  logic        list_head_replaced;
  logic [8:0]  queue_occupancy;
  logic [2:0]  list_occupancy;

  dcu_shot_queue shot_queue (
    .clk                (clk),
    .rst_n_async        (rst_n_async),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .shot_valid         (shot_valid),
    .shot_ready         (shot_ready),
    .shot_marker        (shot_marker),
    .shot_data          (shot_data),
    .queue_read         (queue_read),
    .queue_empty        (queue_empty),
    .read_address       (read_address),
    .read_record        (read_record),
    .issue_pop          (issue_pop),
    .list_head_valid    (list_head_valid),
    .list_head_addr     (list_head_addr),
    .list_head_set      (list_head_set),
    .list_head_replaced (list_head_replaced),
    .queue_occupancy    (queue_occupancy),
    .list_occupancy     (list_occupancy)
  );

  // ISSUE
  logic       set_ready;
  logic       issue_start;
  logic       issue_new_field;
  logic [5:0] issue_set;
  logic       table_request;
  logic       table_grant;

  dcu_issue #(
    .EVAL_MULTIPLIERS (EVAL_MULTIPLIERS)
  ) issue (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .queue_empty     (queue_empty),
    .read_address    (read_address),
    .list_head_valid (list_head_valid),
    .list_head_addr  (list_head_addr),
    .list_head_set   (list_head_set),
    .set_ready       (set_ready),
    .queue_read      (queue_read),
    .issue_pop       (issue_pop),
    .issue_start     (issue_start),
    .issue_new_field (issue_new_field),
    .issue_set       (issue_set),
    .table_request   (table_request),
    .table_grant     (table_grant)
  );

  // SET LOADER
  logic         coef_req;
  logic         coef_write;
  logic [10:0]  coef_addr;
  logic [17:0]  coef_wdata;
  logic [17:0]  coef_rdata;
  logic         coef_done;
  logic [125:0] shadow_row0;
  logic [125:0] shadow_row1;
  logic [125:0] shadow_row2;
  logic [125:0] shadow_row3;
  logic [5:0]   shadow_set0;
  logic [5:0]   shadow_set1;
  logic [5:0]   shadow_set2;
  logic [5:0]   shadow_set3;
  logic [3:0]   shadow_loaded;
  logic         row0_copied;
  logic         row1_copied;
  logic         row2_copied;
  logic         row3_copied;

  dcu_set_loader set_loader (
    .clk                (clk),
    .rst_sync_n         (rst_n_sync),
    .scan_en            (scan_en),
    .list_head_valid    (list_head_valid),
    .list_head_set      (list_head_set),
    .list_head_replaced (list_head_replaced),
    .issue_pop          (issue_pop),
    .set_ready          (set_ready),
    .shadow_row0        (shadow_row0),
    .shadow_row1        (shadow_row1),
    .shadow_row2        (shadow_row2),
    .shadow_row3        (shadow_row3),
    .shadow_set0        (shadow_set0),
    .shadow_set1        (shadow_set1),
    .shadow_set2        (shadow_set2),
    .shadow_set3        (shadow_set3),
    .shadow_loaded      (shadow_loaded),
    .row_copied         ({row3_copied, row2_copied, row1_copied, row0_copied}),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_done          (coef_done),
    .coef_rdata         (coef_rdata)
  );

  // MAIN-FIELD EVALUATOR
  logic [19:0] eval_x;
  logic [19:0] eval_y;

  dcu_evaluator #(
    .EVAL_MULTIPLIERS (EVAL_MULTIPLIERS)
  ) evaluator (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .read_record     (read_record),
    .issue_start     (issue_start),
    .issue_new_field (issue_new_field),
    .issue_set       (issue_set),
    .shadow_row0     (shadow_row0),
    .shadow_row1     (shadow_row1),
    .shadow_row3     (shadow_row3),
    .shadow_set0     (shadow_set0),
    .shadow_set1     (shadow_set1),
    .shadow_set3     (shadow_set3),
    .shadow_loaded   (shadow_loaded),
    .row0_copied     (row0_copied),
    .row1_copied     (row1_copied),
    .row3_copied     (row3_copied),
    .eval_x          (eval_x),
    .eval_y          (eval_y)
  );

  // SUBFIELD
  logic [13:0] sub_x;
  logic [13:0] sub_y;

  dcu_subfield subfield (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .read_record     (read_record),
    .issue_start     (issue_start),
    .issue_new_field (issue_new_field),
    .issue_set       (issue_set),
    .shadow_row2     (shadow_row2),
    .shadow_set2     (shadow_set2),
    .shadow_loaded   (shadow_loaded),
    .row2_copied     (row2_copied),
    .sub_x           (sub_x),
    .sub_y           (sub_y)
  );

  // SHAPING
  logic        shaping_grant;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] shaping_rdata;
  logic [11:0] width;
  logic [11:0] height;

  dcu_shaping shaping (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .issue_start (issue_start),
    .read_size   (read_record[19:0]),
    .width       (width),
    .height      (height),
    .table_grant (shaping_grant),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (shaping_rdata)
  );

  // SETTLING
  logic        settling_grant;
  logic [15:0] settling_rdata;
  logic [15:0] settle;

  dcu_settling settling (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (scan_en),
    .issue_start   (issue_start),
    .read_position (read_record[79:44]),
    .settle        (settle),
    .table_grant   (settling_grant),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata[15:0]),
    .table_rdata   (settling_rdata)
  );

  // OUTPUT
  dcu_output #(
    .EVAL_MULTIPLIERS (EVAL_MULTIPLIERS)
  ) output_stage (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .scan_en     (scan_en),
    .issue_start (issue_start),
    .eval_x      (eval_x),
    .eval_y      (eval_y),
    .sub_x       (sub_x),
    .sub_y       (sub_y),
    .width       (width),
    .height      (height),
    .settle      (settle),
    .dac_valid   (dac_valid),
    .dac_data    (dac_data)
  );

  // REGISTER PORT
  logic        port_request;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        bank_ack;
  logic [31:0] bank_rdata;

  dcu_reg_port reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n_async (cfg_rst_n_async),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .port_request    (port_request),
    .port_write      (port_write),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .bank_ack        (bank_ack),
    .bank_rdata      (bank_rdata)
  );

  dcu_reg_bank reg_bank (
    .clk             (clk),
    .rst_n_async     (rst_n_async),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .port_request    (port_request),
    .port_write      (port_write),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .bank_ack        (bank_ack),
    .bank_rdata      (bank_rdata),
    .queue_occupancy (queue_occupancy),
    .list_occupancy  (list_occupancy),
    .issue_start     (issue_start),
    .issue_new_field (issue_new_field),
    .issue_set       (issue_set),
    .dac_valid       (dac_valid),
    .table_request   (table_request),
    .table_grant     (table_grant),
    .shaping_grant   (shaping_grant),
    .settling_grant  (settling_grant),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .shaping_rdata   (shaping_rdata),
    .settling_rdata  (settling_rdata),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata),
    .coef_done       (coef_done)
  );

endmodule
