// Register bank on the compute clock behind the register port.
module dcu_reg_bank
  import dcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_async,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // FROM THE REGISTER PORT
  input  logic        port_request,
  input  logic        port_write,
  input  logic [11:0] port_addr,
  input  logic [31:0] port_wdata,
  output logic        bank_ack,
  output logic [31:0] bank_rdata,

  // STATUS
  input  logic [8:0]  queue_occupancy,
  input  logic [2:0]  list_occupancy,
  input  logic        issue_start,
  input  logic        issue_new_field,
  input  logic [5:0]  issue_set,
  input  logic        dac_valid,

  // TABLE PORT
  output logic        table_request,
  input  logic        table_grant,
  output logic        shaping_grant,
  output logic        settling_grant,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] shaping_rdata,
  input  logic [15:0] settling_rdata,

  // COEFFICIENT PORT
  output logic        coef_req,
  output logic        coef_write,
  output logic [10:0] coef_addr,
  output logic [17:0] coef_wdata,
  input  logic [17:0] coef_rdata,
  input  logic        coef_done
);

  // Settling data reaches its capture flops four cycles after the grant.
  localparam logic [1:0] TABLE_READ_WAIT = 2'd3;

  // REQUEST SYNCHRONIZER
  // This synchronizer takes no reset. An asynchronous clear here could
  // reach the command clock gate inside its setup window, and the state
  // machine is held in reset for longer than the synchronizer needs to
  // settle.
  logic request_sync;

  dcu_sync #(
    .WIDTH (1)
  ) request_synchronizer (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (port_request),
    .q     (request_sync)
  );

  // STATE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_WAIT,
    TABLE_READ,
    COEF_WAIT,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic [1:0] read_wait;
  logic       cancelled;
  logic       start;
  logic       load_rdata;

  assign start = (state == IDLE) & request_sync;

  // COMMAND COPY
  logic        command_clk;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;

  dcu_clock_gate command_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= port_write;
    command_addr <= port_addr;
    command_wdata <= port_wdata;
  end

  // DECODE
  logic is_table;
  logic is_shaping;
  logic is_settling;
  logic is_coef;
  logic is_reserved;

  assign is_shaping = (command_addr[11:8] == 4'h1);
  assign is_settling = (command_addr[11:8] == 4'h2);
  assign is_table = is_shaping | is_settling;
  assign is_coef = command_addr[11];
  assign is_reserved = (command_addr[2:0] == 3'd7) | ((command_addr[2:0] == 3'd6) & command_addr[4]);

  // SEQUENCE
  // A request that falls before the acknowledge cancels the transfer. The
  // access still completes, but no acknowledge is given and the next high
  // request is a new transfer.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= IDLE;
      read_wait <= '0;
      cancelled <= 1'b0;
      table_request <= 1'b0;
      coef_req <= 1'b0;
      bank_ack <= 1'b0;
    end else begin
      if (start) begin
        cancelled <= 1'b0;
      end else if (!request_sync) begin
        cancelled <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_table) begin
            state <= TABLE_WAIT;
            table_request <= 1'b1;
          end else if (is_coef && !is_reserved) begin
            state <= COEF_WAIT;
            coef_req <= 1'b1;
          end else begin
            state <= FINISH;
          end
        end
        TABLE_WAIT: begin
          if (table_grant) begin
            state <= TABLE_READ;
            table_request <= 1'b0;
            read_wait <= TABLE_READ_WAIT;
          end
        end
        TABLE_READ: begin
          if (read_wait == 2'd0) begin
            state <= FINISH;
          end else begin
            read_wait <= read_wait - 2'd1;
          end
        end
        COEF_WAIT: begin
          if (coef_done) begin
            state <= FINISH;
            coef_req <= 1'b0;
          end
        end
        FINISH: begin
          if (cancelled || !request_sync) begin
            state <= IDLE;
          end else begin
            state <= ACKNOWLEDGE;
            bank_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            bank_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ACCESS PORTS
  assign shaping_grant = table_grant & is_shaping;
  assign settling_grant = table_grant & is_settling;
  assign table_write = command_write;
  assign table_addr = command_addr[7:0];
  assign table_wdata = command_wdata;

  assign coef_write = command_write;
  assign coef_addr = command_addr[10:0];
  assign coef_wdata = command_wdata[17:0];

  // STATUS REGISTERS
  logic [5:0]  field_set;
  logic [31:0] shot_count;
  logic        count_clk;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      field_set <= '0;
    end else if (issue_start && issue_new_field) begin
      field_set <= issue_set;
    end
  end

  dcu_clock_gate count_gate (
    .clk       (clk),
    .enable    (dac_valid),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      shot_count <= '0;
    end else begin
      shot_count <= shot_count + 32'd1;
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    read_value = '0;
    if (is_coef) begin
      if (!is_reserved) begin
        read_value = {{14{coef_rdata[17]}}, coef_rdata};
      end
    end else if (is_shaping) begin
      read_value = shaping_rdata;
    end else if (is_settling) begin
      read_value = {16'd0, settling_rdata};
    end else if (command_addr == 12'h000) begin
      read_value = DCU_ID;
    end else if (command_addr == 12'h001) begin
      read_value = {10'd0, field_set, 4'd0, list_occupancy, queue_occupancy};
    end else if (command_addr == 12'h002) begin
      read_value = shot_count;
    end
  end

  // Read data is taken once per transfer, where each path has its data.
  assign load_rdata = ((state == DECODE) & ~is_table & ~(is_coef & ~is_reserved))
                    | ((state == TABLE_READ) & (read_wait == 2'd0))
                    | ((state == COEF_WAIT) & coef_done);

  dcu_clock_gate rdata_gate (
    .clk       (clk),
    .enable    (load_rdata),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    bank_rdata <= read_value;
  end

endmodule
