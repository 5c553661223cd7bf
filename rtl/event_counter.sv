// Wrapping 32-bit event counter built as two halves with a look-ahead carry.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;                 // low half is all ones

  assign count = {high, low};

  // The carry into the high half is registered one event ahead, so neither half
  // waits for the other's adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

endmodule
