// Master-time count of mclk_sync rising edges.
module master_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mclk_sync,
  output logic [31:0] count
);

  logic sample;
  logic previous;
  logic step;

  // mclk_sync arrives late in the cycle, so it is registered before the edge detect
  always_ff @(posedge clk) begin
    sample <= mclk_sync;
    previous <= sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= sample && !previous;
    end
  end

  event_counter u_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (step),
    .count     (count)
  );

endmodule
