// Register stage of the register ring at one end of the group column.
module ring_register
  import tsr_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  ring_t flit_in,
  output ring_t flit_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_out <= '0;
    end else begin
      flit_out <= flit_in;
    end
  end

endmodule
