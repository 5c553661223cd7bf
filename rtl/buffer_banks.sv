// Four packet buffer banks; beat writes go first, egress reads take a free bank.
module buffer_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read_request,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  output logic         read_grant,
  output logic         read_valid,     // read_data holds the beat granted in the cycle before
  output logic [127:0] read_data
);

  // WRITE REGISTER (cycle 8 for a header)
  logic         write_q;
  logic [1:0]   write_bank_q;
  logic [7:0]   write_address_q;
  logic [127:0] write_data_q;
  logic [1:0]   read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q     <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_q     <= write_enable;
      read_valid  <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q    <= write_bank;
    write_address_q <= write_address;
    write_data_q    <= write_data;
    read_bank_q     <= read_bank;
  end

  assign read_grant = read_request & !(write_q && write_bank_q == read_bank);

  // BANKS
  logic [127:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_here, read_here;

    assign write_here = write_q && write_bank_q == bank;
    assign read_here  = read_grant && read_bank == bank;

    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (write_here ? write_address_q : read_address),
      .write_data (write_data_q),
      .read_data  (bank_data[bank])
    );
  end

  assign read_data = bank_data[read_bank_q];

endmodule
