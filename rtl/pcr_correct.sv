// PCR correction by the residence time, over three register stages.
module pcr_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,            // word 0 accepted
  input  logic [31:0] master_time,
  input  logic [31:0] stamp,
  input  logic [15:0] offset,           // master-time steps after the egress link
  input  logic [32:0] base_in,          // held from start to done
  input  logic [8:0]  extension_in,
  output logic        done,
  output logic [32:0] base_out,
  output logic [8:0]  extension_out
);

  logic        residence_valid, nine_valid, split_valid;
  logic [31:0] residence;
  logic [31:0] time_ahead;                  // count plus offset
  logic [35:0] nine;
  logic [8:0]  fraction;
  logic [32:0] base_plain;

  // STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residence_valid <= 1'b0;
      nine_valid      <= 1'b0;
      split_valid     <= 1'b0;
    end else begin
      residence_valid <= start;
      nine_valid      <= residence_valid;
      split_valid     <= nine_valid;
    end
  end

  // COUNT AHEAD
  // The count plus the offset is registered here, so the residence takes a count one cycle old.
  always_ff @(posedge clk)
    time_ahead <= master_time + {16'd0, offset};

  // 75 r / 256 is below 300, so nine bits hold it.
  always_ff @(posedge clk) begin
    residence  <= time_ahead - stamp;
    nine       <= {1'b0, residence, 3'b000} + {4'b0000, residence};
    fraction   <= 9'((17'd75 * {7'd0, nine[9:0]}) >> 8);
    base_plain <= base_in + {7'd0, nine[35:10]};
  end

  // EXTENSION CARRY
  logic [9:0] extension_sum;
  logic       carry;

  assign extension_sum = {1'b0, extension_in} + {1'b0, fraction};
  assign carry         = extension_sum >= 10'd300;
  assign extension_out = carry ? 9'(extension_sum - 10'd300) : extension_sum[8:0];
  assign base_out      = carry ? base_plain + 33'd1 : base_plain;
  assign done          = split_valid;

endmodule
