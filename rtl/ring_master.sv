// Register ring master with the top-level registers of block 8.
module ring_master
  import tsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // BRIDGE HANDSHAKE
  input  logic                  request,
  input  logic                  request_write,
  input  logic [19:2]           request_addr,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output logic                  busy,
  output logic                  response_error,
  output logic [31:0]           response_data,

  // RING
  output ring_t                 ring_out,
  input  ring_t                 ring_in,

  // TOP REGISTERS
  input  logic [31:0]           master_count,
  input  logic [1:0][3:0][31:0] port_counters    // packets, sync, framing, stray
);

  localparam logic [31:0] ID = 32'h5453_5201;
  localparam logic [31:0] CONFIG = {8'd0, 8'(SLOTS), 8'(GROUPS), 8'(CHANNELS)};
  localparam logic [3:0]  TOP_BLOCK = 4'd8;

  logic        taken;                    // request registered in the last cycle
  logic        waiting;                  // flit out on the ring
  logic [31:0] scratch;

  // REQUEST REGISTER
  // The request crosses from aclk, so it is registered before the decode
  logic        start;
  logic        command_write;
  logic [19:2] command_addr;
  logic [31:0] command_data;

  assign busy = taken || waiting || acknowledge;
  assign start = request && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= request_write;
      command_addr <= request_addr;
      command_data <= request_data;
    end
  end

  // RETURN REGISTER
  // The returning flit has crossed half the die, so it is registered before any logic
  logic        return_valid;
  logic        return_error;
  logic [31:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ring_in.valid;
    end
  end

  always_ff @(posedge clk) begin
    return_error <= ring_in.error;
    return_data <= ring_in.data;
  end

  // TOP REGISTER DECODE
  logic [13:0] offset;
  logic        local_error;
  logic [31:0] local_data;

  assign offset = command_addr[15:2];

  always_comb begin
    local_error = 1'b0;
    local_data = '0;
    if (offset[13:4] != '0) begin
      local_error = 1'b1;
    end else begin
      case (offset[3:0])
        4'd0: local_data = ID;
        4'd1: local_data = CONFIG;
        4'd2: local_data = master_count;
        4'd3: local_data = scratch;
        4'd4, 4'd5, 4'd6, 4'd7: local_data = port_counters[0][offset[1:0]];
        4'd8, 4'd9, 4'd10, 4'd11: local_data = port_counters[1][offset[1:0]];
        default: local_error = 1'b1;
      endcase
      if (command_write && offset[3:0] != 4'd3) begin
        local_error = 1'b1;
      end
    end
    if (local_error || command_write) begin
      local_data = '0;
    end
  end

  // HANDSHAKE AND RING
  logic finish_top;
  logic launch;
  logic returned;

  assign finish_top = taken && command_addr[19:16] == TOP_BLOCK;
  assign launch = taken && command_addr[19:16] != TOP_BLOCK;
  assign returned = waiting && return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      scratch <= '0;
    end else begin
      if (launch) begin
        waiting <= 1'b1;
      end else if (returned) begin
        waiting <= 1'b0;
      end

      if (finish_top || returned) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end

      if (finish_top) begin
        response_error <= local_error;
        response_data <= local_data;
      end else if (returned) begin
        response_error <= return_error;
        response_data <= return_error ? '0 : return_data;
      end

      if (finish_top && command_write && !local_error) begin
        scratch <= command_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_out.valid <= rst_n && launch;
    ring_out.write <= command_write;
    ring_out.group <= command_addr[19:16];
    ring_out.addr <= command_addr[15:2];
    ring_out.data <= command_data;
    ring_out.done <= 1'b0;
    ring_out.error <= 1'b0;
  end

  // ASSERTIONS
  // The checks wait for a first reset of the specified length, because the state before it is
  // arbitrary and a random start can pass a shorter pulse through the reset stages.
  int unsigned reset_length = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (!rst_n && reset_length >= 7)
      reset_seen <= 1'b1;
  end

  flit_only_when_waiting: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    return_valid |-> waiting);

  one_access: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot0({taken, waiting, acknowledge}));

endmodule
