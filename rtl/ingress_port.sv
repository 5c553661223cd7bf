// Ingress link port with framing, sync check and port counters.
module ingress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_enable,    // every group has cleared its table

  // LINK
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [127:0] in_data,

  // ARBITRATION
  output logic         sop_request,
  input  logic         sop_grant,
  output logic         continues,        // owns the bus in the next cycle

  // BEAT TO THE MERGE
  output logic         beat_valid,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_abort,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_hash,

  // COUNTERS
  output logic [31:0]  packets,
  output logic [31:0]  sync_errors,
  output logic [31:0]  framing_errors,
  output logic [31:0]  stray_beats,

  output logic         header_accepted   // good header taken at this edge
);

  localparam logic [3:0] LAST_BEAT = 4'(tsr_pkg::BEATS - 1);
  localparam logic [7:0] SYNC_BYTE = 8'h47;

  logic       ready;
  logic       granted;                   // ready was raised by a sop grant
  logic       in_packet;
  logic       packet_good;               // sync byte of beat 0 was right
  logic [3:0] beat_index;                // next beat inside a packet

  logic accept;
  logic sync_ok;
  logic start;
  logic stray;
  logic ends;
  logic normal_end;
  logic stray_grant;
  logic in_packet_next;

  // ACCEPTANCE
  assign in_ready = ready && rst_n;
  assign accept = in_valid && in_ready;
  assign sync_ok = in_data[95:88] == SYNC_BYTE;

  // A beat taken on a stray grant is discarded even if it carries sop, so only a
  // granted slot can open a packet
  assign start = accept && !in_packet && granted && in_sop;
  assign stray = accept && !in_packet && !(granted && in_sop);
  assign ends = accept && in_packet && (in_sop || in_eop || beat_index == LAST_BEAT);
  assign normal_end = in_eop && !in_sop && beat_index == LAST_BEAT;
  assign in_packet_next = start ? !in_eop : in_packet && !ends;

  assign continues = in_packet && !ends;
  assign header_accepted = start && sync_ok;

  // GRANTS
  // A port also asks at its last beat, so that a lone link that sends the next sop beat at
  // once keeps ready high and loses no cycle between packets. Stray beats use no bus slot,
  // so they are taken without the merge.
  assign sop_request = in_valid && in_sop && !in_packet && !ready
                       || accept && in_packet && normal_end;
  assign stray_grant = in_valid && !in_sop && !in_packet && !ready && accept_enable;

  // FRAMING STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      granted <= 1'b0;
      in_packet <= 1'b0;
      packet_good <= 1'b0;
      beat_index <= '0;
    end else begin
      ready <= in_packet_next || sop_grant || stray_grant;
      granted <= sop_grant;
      in_packet <= in_packet_next;
      if (start) begin
        packet_good <= sync_ok;
        beat_index <= 4'd1;
      end else if (accept && in_packet) begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= start ? sync_ok : accept && in_packet && packet_good;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop <= start;
    beat_eop <= start ? in_eop : ends;
    beat_abort <= start ? in_eop : ends && !normal_end;
    beat_data <= in_data;
  end

  // HASH OF TAG AND PID
  logic [15:0] tag;
  logic [12:0] pid;

  assign tag = beat_data[127:112];
  assign pid = beat_data[84:72];
  assign beat_hash = tag[15:8] ^ tag[7:0] ^ pid[7:0] ^ {3'b000, pid[12:8]};

  // COUNTERS
  logic count_packet;
  logic count_sync;
  logic count_framing;
  logic count_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_packet <= 1'b0;
      count_sync <= 1'b0;
      count_framing <= 1'b0;
      count_stray <= 1'b0;
    end else begin
      count_packet <= start && sync_ok;
      count_sync <= start && !sync_ok;
      count_framing <= start ? sync_ok && in_eop : ends && !normal_end && packet_good;
      count_stray <= stray;
    end
  end

  event_counter u_packets (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_packet),
    .count     (packets)
  );

  event_counter u_sync_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_sync),
    .count     (sync_errors)
  );

  event_counter u_framing_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_framing),
    .count     (framing_errors)
  );

  event_counter u_stray_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_stray),
    .count     (stray_beats)
  );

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

  beat_index_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_packet |-> beat_index >= 4'd1 && beat_index <= LAST_BEAT);

  grant_only_on_request: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    sop_grant |-> sop_request);

endmodule
