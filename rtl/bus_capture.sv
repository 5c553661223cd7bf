// Boundary register of the broadcast bus, and the group's view of the master time.
module bus_capture
  import tsr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,          // table sweep done
  input  logic         bus_valid,
  input  logic         bus_sop,
  input  logic         bus_eop,
  input  logic         bus_abort,
  input  logic [127:0] bus_data,
  input  logic [7:0]   bus_hash,
  input  logic [31:0]  bus_time,
  output logic         beat_valid,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_abort,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_hash,
  output logic [31:0]  beat_time,
  output logic [31:0]  master_time,
  output logic         time_step
);

  logic header_on_bus;

  assign header_on_bus = bus_valid & bus_sop;

  // BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop   <= 1'b0;
      beat_eop   <= 1'b0;
      beat_abort <= 1'b0;
    end else begin
      beat_valid <= bus_valid & enable;
      beat_sop   <= bus_sop;
      beat_eop   <= bus_eop;
      beat_abort <= bus_abort;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= bus_data;
    beat_hash <= bus_hash;
    beat_time <= bus_time;
  end

  // MASTER TIME
  // A header beat carries its arrival stamp instead of the count, so the count
  // is held over that cycle. It only ever steps by one, so bit 0 shows a step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_time <= '0;
      time_step   <= 1'b0;
    end else begin
      time_step <= !header_on_bus && (bus_time[0] != master_time[0]);
      if (!header_on_bus)
        master_time <= bus_time;
    end
  end

endmodule
