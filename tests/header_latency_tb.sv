`timescale 1ps / 1ps

module header_latency_tb;

  import tsr_pkg::*;

  localparam logic [15:0] TAG = 16'h1234;
  localparam logic [12:0] PID = 13'h0100;
  localparam logic [31:0] MARK = 32'h4C415445;  // transport bytes 4 to 7 of every header
  localparam int IDLE_GAP = 40;
  localparam int PACKETS_IDLE = 4;                // per port, alone on the bus
  localparam int PACKETS_BUSY = 12;               // per port, both ports saturated

  // CLOCKS
  // aclk toggles on every clk rising edge in the same process, so both edges share one time step.
  logic clk = 0;
  logic aclk = 0;

  initial begin
    #1;
    forever begin
      #488;
      clk = 1;
      aclk = ~aclk;
      #488;
      clk = 0;
    end
  end

  // DESIGN
  logic rst_n = 0;
  logic aresetn = 0;
  logic mclk_sync = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic ing0_valid, ing0_ready, ing0_sop, ing0_eop;
  logic ing1_valid, ing1_ready, ing1_sop, ing1_eop;
  logic [127:0] ing0_data, ing1_data;
  int queued_0, queued_1;

  logic eg0_valid, eg1_valid, eg2_valid, eg3_valid, eg4_valid, eg5_valid, eg6_valid, eg7_valid;
  logic eg0_sop, eg1_sop, eg2_sop, eg3_sop, eg4_sop, eg5_sop, eg6_sop, eg7_sop;
  logic eg0_eop, eg1_eop, eg2_eop, eg3_eop, eg4_eop, eg5_eop, eg6_eop, eg7_eop;
  logic [CW-1:0] eg0_channel, eg1_channel, eg2_channel, eg3_channel;
  logic [CW-1:0] eg4_channel, eg5_channel, eg6_channel, eg7_channel;
  logic [31:0] eg0_data, eg1_data, eg2_data, eg3_data, eg4_data, eg5_data, eg6_data, eg7_data;
  logic eg0_ready = 1, eg1_ready = 1, eg2_ready = 1, eg3_ready = 1;
  logic eg4_ready = 1, eg5_ready = 1, eg6_ready = 1, eg7_ready = 1;

  logic s_axi_awvalid = 0, s_axi_awready;
  logic [19:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 0, s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid, s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0, s_axi_arready;
  logic [19:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid, s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  froghopper_tsr dut (.*);

  tsr_ingress_driver u_port_0 (
    .clk    (clk),
    .ready  (ing0_ready),
    .hold   (1'b0),
    .valid  (ing0_valid),
    .sop    (ing0_sop),
    .eop    (ing0_eop),
    .data   (ing0_data),
    .queued (queued_0)
  );

  tsr_ingress_driver u_port_1 (
    .clk    (clk),
    .ready  (ing1_ready),
    .hold   (1'b0),
    .valid  (ing1_valid),
    .sop    (ing1_sop),
    .eop    (ing1_eop),
    .data   (ing1_data),
    .queued (queued_1)
  );

  // BANK 0 WRITES
  logic [7:0]       bank_write;
  logic [7:0][63:0] bank_tail;

  `define BANK_0(group) \
    assign bank_write[group] = dut.u_group_``group.u_banks.g_bank[0].u_sram.write; \
    assign bank_tail[group] = dut.u_group_``group.u_banks.g_bank[0].u_sram.write_data[63:0];

  `BANK_0(0)
  `BANK_0(1)
  `BANK_0(2)
  `BANK_0(3)
  `BANK_0(4)
  `BANK_0(5)
  `BANK_0(6)
  `BANK_0(7)

  // MASTER CLOCK
  // Pulses once every 100 cycles, so that the pacer releases packets and egress reads the
  // banks while headers are written.
  always @(posedge clk) begin
    mclk_sync <= rst_n && cycle % 100 == 0;
  end

  // MONITOR
  // Both sides are sampled before the edge, as the registers and the macro see them.
  int cycle = 0;
  int sent = 0;
  string phase = "reset";

  always @(posedge clk) begin
    cycle++;
    sent += (eg0_valid && eg0_sop) + (eg1_valid && eg1_sop) + (eg2_valid && eg2_sop) + (eg3_valid && eg3_sop)
          + (eg4_valid && eg4_sop) + (eg5_valid && eg5_sop) + (eg6_valid && eg6_sop) + (eg7_valid && eg7_sop);
    if (ing0_valid && ing0_ready && ing0_sop)
      $display("HEADER %s 0 %0d %0d", phase, ing0_data[31:0], cycle);
    if (ing1_valid && ing1_ready && ing1_sop)
      $display("HEADER %s 1 %0d %0d", phase, ing1_data[31:0], cycle);
    for (int group = 0; group < 8; group++) begin
      if (bank_write[group] === 1'b1 && bank_tail[group][63:32] == MARK)
        $display("WRITE %0d %0d %0d", group, bank_tail[group][31:0], cycle);
    end
  end

  // REGISTER ACCESS
  // Inputs change at the falling edge of aclk, and a ready seen there holds through the next
  // rising edge, because the bridge changes it only on rising edges.
  task automatic axi_write(input logic [19:0] address, input logic [31:0] value);
    bit address_taken, data_taken;
    @(negedge aclk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= value;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1;
    s_axi_bready <= 1;
    do begin
      @(negedge aclk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      @(negedge aclk);
      if (address_taken)
        s_axi_awvalid <= 0;
      if (data_taken)
        s_axi_wvalid <= 0;
    end while (s_axi_awvalid !== 0 || s_axi_wvalid !== 0);
    while (s_axi_bvalid !== 1)
      @(negedge aclk);
    if (s_axi_bresp !== 2'b00)
      $display("AXI ERROR %h %h", address, s_axi_bresp);
    @(negedge aclk);
    s_axi_bready <= 0;
  endtask

  // PACKETS
  task automatic send(int port, int id, int gap);
    logic [127:0] beat;
    beat = {TAG, 16'h0000, 8'h47, 3'b000, PID, 4'b0001, id[3:0], MARK, id[31:0]};
    for (int index = 0; index < BEATS; index++) begin
      if (port == 0)
        u_port_0.push(index == 0 ? beat : '0, index == 0, index == BEATS - 1, index == 0 ? gap : 0);
      else
        u_port_1.push(index == 0 ? beat : '0, index == 0, index == BEATS - 1, index == 0 ? gap : 0);
    end
  endtask

  task automatic drain();
    while (queued_0 != 0 || queued_1 != 0)
      @(posedge clk);
    repeat (3 * BEATS)
      @(posedge clk);
  endtask

  logic [63:0] entry;
  logic [7:0] set;

  initial begin
    repeat (16)
      @(posedge clk);
    rst_n <= 1;
    aresetn <= 1;
    while (dut.ready_all !== 1'b1)
      @(posedge clk);

    // Every group maps the test stream to channel 0 and paces it.
    set = TAG[15:8] ^ TAG[7:0] ^ PID[7:0] ^ {3'b000, PID[12:8]};
    entry = '0;
    entry[E_VALID] = 1;
    entry[E_TAG_LSB +: 16] = TAG;
    entry[E_IPID_LSB +: 13] = PID;
    entry[E_OPID_LSB +: 13] = 13'h0200;
    axi_write(20'hF0010, {24'h0, set});
    axi_write(20'hF0014, entry[31:0]);
    axi_write(20'hF0018, entry[63:32]);
    axi_write(20'hF001C, 32'd1);
    axi_write(20'hF0404, 32'hFFFF);
    axi_write(20'hF0408, 32'hFFFFFF);
    $display("TABLE WRITTEN %0d", cycle);

    phase = "idle";
    for (int packet = 0; packet < PACKETS_IDLE; packet++) begin
      send(0, 100 + packet, IDLE_GAP);
      drain();
      send(1, 200 + packet, IDLE_GAP);
      drain();
    end

    phase = "busy";
    for (int packet = 0; packet < PACKETS_BUSY; packet++) begin
      send(0, 300 + packet, 0);
      send(1, 400 + packet, 0);
    end
    drain();
    repeat (20)
      @(posedge clk);
    $display("EGRESS %0d", sent);
    $display("BENCH DONE %0d", cycle);
    $finish;
  end

endmodule
