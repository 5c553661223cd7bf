// Packet-by-packet round robin of the two ingress ports onto the bus.
module ingress_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_enable,

  // ARBITRATION
  input  logic [1:0]   sop_request,
  input  logic [1:0]   continues,
  output logic [1:0]   sop_grant,

  // PORT BEATS
  input  logic [1:0]   beat_valid,
  input  logic [1:0]   beat_sop,
  input  logic [1:0]   beat_eop,
  input  logic [1:0]   beat_abort,
  input  logic [127:0] beat_data_0,
  input  logic [127:0] beat_data_1,
  input  logic [7:0]   beat_hash_0,
  input  logic [7:0]   beat_hash_1,
  input  logic [31:0]  master_count,

  // BUS
  output logic         bus_valid,
  output logic         bus_sop,
  output logic         bus_eop,
  output logic         bus_abort,
  output logic [127:0] bus_data,
  output logic [7:0]   bus_hash,
  output logic [31:0]  bus_time
);

  localparam logic [3:0] SLOT_WAIT = 4'(tsr_pkg::BEATS - 2);

  // ROUND ROBIN
  logic       last_port;                 // port of the last sop grant
  logic [1:0] granted;                   // sop grant made in the last cycle
  logic [1:0] offered;                   // sop grant made two cycles ago
  logic [3:0] slot_wait;                 // cycles until the next sop grant may be made
  logic       unused;
  logic       slot_free;

  // A grant made at a port's last beat finds no sop beat when its front end pauses, and
  // the slot is then given back, so that the other port is not held for twelve cycles.
  assign unused = |(offered & ~beat_sop);
  assign slot_free = !continues[0] && !continues[1] && !(|granted) && (slot_wait == 4'd0 || unused)
                     && accept_enable;
  assign sop_grant[0] = slot_free && sop_request[0] && (!sop_request[1] || last_port);
  assign sop_grant[1] = slot_free && sop_request[1] && (!sop_request[0] || !last_port);

  // A grant made in cycle t opens a packet in cycle t + 1, so the next grant waits
  // until cycle t + 12 even when the packet ends early. The wait is loaded from the
  // registered grant to keep the link inputs off this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      offered <= '0;
      last_port <= 1'b1;
      slot_wait <= '0;
    end else begin
      granted <= sop_grant;
      offered <= granted;
      if (|granted) begin
        last_port <= granted[1];
        slot_wait <= SLOT_WAIT;
      end else if (unused) begin
        slot_wait <= '0;
      end else if (slot_wait != 4'd0) begin
        slot_wait <= slot_wait - 4'd1;
      end
    end
  end

  // MERGE REGISTER
  logic        select;
  logic [31:0] stamp;                    // master time at the acceptance edge

  assign select = beat_valid[1];

  always_ff @(posedge clk) begin
    stamp <= master_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= |beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_sop <= beat_sop[select];
    bus_eop <= beat_eop[select];
    bus_abort <= beat_abort[select];
    bus_data <= select ? beat_data_1 : beat_data_0;
    bus_hash <= select ? beat_hash_1 : beat_hash_0;
    bus_time <= stamp;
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

  one_port_on_bus: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(beat_valid[0] && beat_valid[1]));

  one_packet_owner: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(continues[0] && continues[1]));

  for (genvar distance = 1; distance < tsr_pkg::BEATS; distance++) begin : g_spacing
    sop_spacing: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      bus_valid && bus_sop |-> !$past(bus_valid && bus_sop, distance));
  end

  abort_with_eop: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bus_valid && bus_abort |-> bus_eop);

endmodule
