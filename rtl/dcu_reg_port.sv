// Register port front end on the configuration clock.
module dcu_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_async,

  // NORTH EDGE
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TOWARD THE COMPUTE CLOCK
  output logic        port_request,
  output logic        port_write,
  output logic [11:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        bank_ack,
  input  logic [31:0] bank_rdata
);

  // INPUT REGISTERS
  logic        request_in;
  logic        write_in;
  logic [11:0] addr_in;
  logic [31:0] wdata_in;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n_async) begin
    if (!cfg_rst_n_async) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_sync;

  dcu_sync #(
    .WIDTH (1)
  ) ack_synchronizer (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n_async),
    .d     (bank_ack),
    .q     (ack_sync)
  );

  // HANDSHAKE
  // The request stays low for at least two cycles between transfers and
  // after reset, so the compute side always sees it fall. reg_ack stays high
  // until the compute side has dropped its acknowledge, so a new transfer
  // never meets the acknowledge of the previous one.
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic [1:0] gap;
  logic       start;
  logic       finish;

  assign start = (state == IDLE) & request_in & ~ack_sync & (gap == 2'd0);
  assign finish = (state == REQUEST) & ack_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n_async) begin
    if (!cfg_rst_n_async) begin
      state <= IDLE;
      gap <= 2'd2;
      port_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            port_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (finish) begin
            state <= ACKNOWLEDGE;
            port_request <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_in && !ack_sync) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
      if (finish) begin
        gap <= 2'd2;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // HELD TRANSFER
  // These registers take no reset and load only when a transfer starts, so
  // a reset of either side never changes what the other side is reading.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      port_write <= write_in;
      port_addr <= addr_in;
      port_wdata <= wdata_in;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (finish) begin
      reg_rdata <= bank_rdata;
    end
  end

endmodule
