// Tap register set of the bus beside one service group.
module bus_tap (
  input  logic         clk,
  input  logic         rst_n,            // core reset from the source stage

  // SOURCE SIDE
  input  logic [171:0] beat_in,
  output logic         ready_out,

  // GROUP SIDE
  output logic         group_rst_n,
  output logic [171:0] beat_out,
  input  logic         group_ready
);

  logic         valid;
  logic [170:0] fields;

  assign beat_out = {valid, fields};

  always_ff @(posedge clk) begin
    group_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      ready_out <= 1'b0;
    end else begin
      valid <= beat_in[171];
      ready_out <= group_ready;
    end
  end

  always_ff @(posedge clk) begin
    fields <= beat_in[170:0];
  end

endmodule
