// Bus spine from the merge to a tap register set beside each group.
module bus_spine (
  input  logic              clk,
  input  logic              rst_n,

  // MERGE SIDE
  input  logic              bus_valid,
  input  logic              bus_sop,
  input  logic              bus_eop,
  input  logic              bus_abort,
  input  logic [127:0]      bus_data,
  input  logic [7:0]        bus_hash,
  input  logic [31:0]       bus_time,
  output logic              ready_all,   // every group has cleared its table

  // GROUP SIDE
  output logic [7:0]        group_rst_n,
  output logic [7:0][171:0] group_beat,
  input  logic [7:0]        group_ready
);

  // SOURCE REGISTER SET
  logic         source_rst_n;
  logic         source_valid;
  logic [170:0] source_fields;
  logic [171:0] source_beat;
  logic [7:0]   tap_ready;

  assign source_beat = {source_valid, source_fields};

  always_ff @(posedge clk) begin
    source_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      ready_all <= 1'b0;
    end else begin
      source_valid <= bus_valid;
      ready_all <= &tap_ready;
    end
  end

  always_ff @(posedge clk) begin
    source_fields <= {bus_sop, bus_eop, bus_abort, bus_data, bus_hash, bus_time};
  end

  // TAP REGISTER SETS
  // One instance per group, north to south, each placed beside its group
  bus_tap u_tap_0 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[0]),
    .group_rst_n (group_rst_n[0]),
    .beat_out    (group_beat[0]),
    .group_ready (group_ready[0])
  );

  bus_tap u_tap_1 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[1]),
    .group_rst_n (group_rst_n[1]),
    .beat_out    (group_beat[1]),
    .group_ready (group_ready[1])
  );

  bus_tap u_tap_2 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[2]),
    .group_rst_n (group_rst_n[2]),
    .beat_out    (group_beat[2]),
    .group_ready (group_ready[2])
  );

  bus_tap u_tap_3 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[3]),
    .group_rst_n (group_rst_n[3]),
    .beat_out    (group_beat[3]),
    .group_ready (group_ready[3])
  );

  bus_tap u_tap_4 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[4]),
    .group_rst_n (group_rst_n[4]),
    .beat_out    (group_beat[4]),
    .group_ready (group_ready[4])
  );

  bus_tap u_tap_5 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[5]),
    .group_rst_n (group_rst_n[5]),
    .beat_out    (group_beat[5]),
    .group_ready (group_ready[5])
  );

  bus_tap u_tap_6 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[6]),
    .group_rst_n (group_rst_n[6]),
    .beat_out    (group_beat[6]),
    .group_ready (group_ready[6])
  );

  bus_tap u_tap_7 (
    .clk         (clk),
    .rst_n       (source_rst_n),
    .beat_in     (source_beat),
    .ready_out   (tap_ready[7]),
    .group_rst_n (group_rst_n[7]),
    .beat_out    (group_beat[7]),
    .group_ready (group_ready[7])
  );

endmodule
