`timescale 1ns / 1ps

module froghopper_tsr_tb;

  import tsr_pkg::*;
  import tsr_model_pkg::*;

  // RUN OPTIONS
  string test_name = "workload";
  int seed = 1;
  int mclk_period = 100;
  int scale = 100;                               // percent of each run's packet count
  real period_ns = 0.9765625;
  longint watchdog = 150000;                     // cycles for each test of a run
  longint watchdog_end = 150000;                 // cycle at which the current test is stopped

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mclk_period=%d", mclk_period));
    void'($value$plusargs("scale=%d", scale));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // CLOCKS
  // aclk toggles on every clk rising edge in the same process, so both edges share one time step.
  logic clk = 0;
  logic aclk = 0;
  longint cycle = 0;
  longint acycle = 0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge aclk)
    acycle <= acycle + 1;

  // RESETS AND MASTER CLOCK
  logic rst_n;
  logic aresetn;
  logic mclk_sync = 0;
  bit mclk_auto = 1;
  int mclk_requests = 0;
  int mclk_phase = 0;
  longint core_fall_edge = -1;                   // edge count since rst_n fell, while low
  longint core_release_cycle = 0;
  logic in_core_reset = 1;
  int core_edges_low = 0;
  int axi_edges_core_low = 0;
  int axi_edges_areset_low = 0;

  // Both resets fall shortly after time zero, so that asynchronous resets see an edge.
  initial begin
    #0.1;
    rst_n = 0;
    aresetn = 0;
  end

  always @(posedge clk) begin
    if (mclk_sync)
      mclk_edges.push_back(cycle);
    if (mclk_requests > 0 && !mclk_sync) begin
      mclk_sync <= 1;
      mclk_requests--;
    end else if (mclk_auto && !mclk_sync && mclk_phase >= mclk_period - 1) begin
      mclk_sync <= 1;
      mclk_phase = 0;
    end else begin
      mclk_sync <= 0;
      mclk_phase++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_low++;
      in_core_reset <= 1;
    end else begin
      if (core_edges_low > 0)
        core_release_cycle = cycle;
      core_edges_low = 0;
      in_core_reset <= 0;
    end
  end

  // The reset checks on the register interface start after the first release, because the
  // four-state start-up is covered elsewhere.
  bit aresetn_seen_high = 0;

  always @(posedge aclk) begin
    if (aresetn === 1'b1)
      aresetn_seen_high = 1;
    axi_edges_core_low = rst_n ? 0 : axi_edges_core_low + 1;
    axi_edges_areset_low = aresetn ? 0 : axi_edges_areset_low + 1;
  end

  // DEVICE UNDER TEST
  logic         ing_valid[2];
  logic         ing_ready[2];
  logic         ing_sop[2];
  logic         ing_eop[2];
  logic [127:0] ing_data[2];
  logic         ing_hold[2];
  int           ing_queued[2];

  logic          eg_valid[GROUPS];
  logic          eg_ready[GROUPS];
  logic          eg_sop[GROUPS];
  logic          eg_eop[GROUPS];
  logic [CW-1:0] eg_channel[GROUPS];
  logic [31:0]   eg_data[GROUPS];

  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [19:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [19:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 0;

  froghopper_tsr dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_sop      (ing_sop[0]),
    .ing0_eop      (ing_eop[0]),
    .ing0_data     (ing_data[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_sop      (ing_sop[1]),
    .ing1_eop      (ing_eop[1]),
    .ing1_data     (ing_data[1]),
    .eg0_valid     (eg_valid[0]),
    .eg0_ready     (eg_ready[0]),
    .eg0_sop       (eg_sop[0]),
    .eg0_eop       (eg_eop[0]),
    .eg0_channel   (eg_channel[0]),
    .eg0_data      (eg_data[0]),
    .eg1_valid     (eg_valid[1]),
    .eg1_ready     (eg_ready[1]),
    .eg1_sop       (eg_sop[1]),
    .eg1_eop       (eg_eop[1]),
    .eg1_channel   (eg_channel[1]),
    .eg1_data      (eg_data[1]),
    .eg2_valid     (eg_valid[2]),
    .eg2_ready     (eg_ready[2]),
    .eg2_sop       (eg_sop[2]),
    .eg2_eop       (eg_eop[2]),
    .eg2_channel   (eg_channel[2]),
    .eg2_data      (eg_data[2]),
    .eg3_valid     (eg_valid[3]),
    .eg3_ready     (eg_ready[3]),
    .eg3_sop       (eg_sop[3]),
    .eg3_eop       (eg_eop[3]),
    .eg3_channel   (eg_channel[3]),
    .eg3_data      (eg_data[3]),
    .eg4_valid     (eg_valid[4]),
    .eg4_ready     (eg_ready[4]),
    .eg4_sop       (eg_sop[4]),
    .eg4_eop       (eg_eop[4]),
    .eg4_channel   (eg_channel[4]),
    .eg4_data      (eg_data[4]),
    .eg5_valid     (eg_valid[5]),
    .eg5_ready     (eg_ready[5]),
    .eg5_sop       (eg_sop[5]),
    .eg5_eop       (eg_eop[5]),
    .eg5_channel   (eg_channel[5]),
    .eg5_data      (eg_data[5]),
    .eg6_valid     (eg_valid[6]),
    .eg6_ready     (eg_ready[6]),
    .eg6_sop       (eg_sop[6]),
    .eg6_eop       (eg_eop[6]),
    .eg6_channel   (eg_channel[6]),
    .eg6_data      (eg_data[6]),
    .eg7_valid     (eg_valid[7]),
    .eg7_ready     (eg_ready[7]),
    .eg7_sop       (eg_sop[7]),
    .eg7_eop       (eg_eop[7]),
    .eg7_channel   (eg_channel[7]),
    .eg7_data      (eg_data[7]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .mclk_sync     (mclk_sync),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // LINK DRIVERS
  tsr_ingress_driver u_ing0 (
    .clk    (clk),
    .ready  (ing_ready[0]),
    .hold   (ing_hold[0]),
    .valid  (ing_valid[0]),
    .sop    (ing_sop[0]),
    .eop    (ing_eop[0]),
    .data   (ing_data[0]),
    .queued (ing_queued[0])
  );

  tsr_ingress_driver u_ing1 (
    .clk    (clk),
    .ready  (ing_ready[1]),
    .hold   (ing_hold[1]),
    .valid  (ing_valid[1]),
    .sop    (ing_sop[1]),
    .eop    (ing_eop[1]),
    .data   (ing_data[1]),
    .queued (ing_queued[1])
  );

  initial begin
    ing_hold[0] = 0;
    ing_hold[1] = 0;
  end

  // EGRESS MONITORS
  int            eg_ready_percent[GROUPS];
  logic          eg_stall[GROUPS];
  logic          mon_done[GROUPS];
  logic [1503:0] mon_packet[GROUPS];
  logic [CW-1:0] mon_channel[GROUPS];
  longint        mon_word0_offer[GROUPS];
  longint        mon_word0_accept[GROUPS];
  longint        mon_word46_accept[GROUPS];
  int            mon_errors[GROUPS];
  int            mon_packets[GROUPS];

  initial
    for (int g = 0; g < GROUPS; g++) begin
      eg_ready_percent[g] = 100;
      eg_stall[g] = 0;
    end

  for (genvar g = 0; g < GROUPS; g++) begin : g_egress
    tsr_egress_monitor #(.GROUP(g)) u_monitor (
      .clk             (clk),
      .in_reset        (in_core_reset),
      .cycle           (cycle),
      .ready_percent   (eg_ready_percent[g]),
      .stall           (eg_stall[g]),
      .valid           (eg_valid[g]),
      .sop             (eg_sop[g]),
      .eop             (eg_eop[g]),
      .channel         (eg_channel[g]),
      .data            (eg_data[g]),
      .ready           (eg_ready[g]),
      .done            (mon_done[g]),
      .packet          (mon_packet[g]),
      .packet_channel  (mon_channel[g]),
      .t_word0_offer   (mon_word0_offer[g]),
      .t_word0_accept  (mon_word0_accept[g]),
      .t_word46_accept (mon_word46_accept[g]),
      .errors          (mon_errors[g]),
      .packets         (mon_packets[g])
    );
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == 61)
      $display("ERROR further messages suppressed");
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s is %0d, expected %0d", what, got, expected));
  endfunction

  // REGISTER MAP
  localparam int TOP = 8;
  localparam int BROADCAST = 15;

  localparam int G_STATUS = 'h000;
  localparam int G_SCRATCH = 'h004;
  localparam int G_FREE_SLOTS = 'h008;
  localparam int G_PCR_OFFSET = 'h00C;
  localparam int G_TABLE_INDEX = 'h010;
  localparam int G_TABLE_LO = 'h014;
  localparam int G_TABLE_HI = 'h018;
  localparam int G_TABLE_CMD = 'h01C;
  localparam int G_DROP_MISS = 'h020;
  localparam int G_DROP_CAP = 'h024;
  localparam int G_DROP_FULL = 'h028;
  localparam int G_DROP_ABORT = 'h02C;

  localparam int T_ID = 'h000;
  localparam int T_CONFIG = 'h004;
  localparam int T_MASTER_TIME = 'h008;
  localparam int T_SCRATCH = 'h00C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [19:0] reg_addr(int block, int offset);
    return {block[3:0], offset[15:0]};
  endfunction

  function automatic int g_cap(int c);
    return 'h400 + 'h10 * c;
  endfunction

  function automatic int g_rate(int c);
    return 'h404 + 'h10 * c;
  endfunction

  function automatic int g_depth(int c);
    return 'h408 + 'h10 * c;
  endfunction

  function automatic int g_queue(int c);
    return 'h40C + 'h10 * c;
  endfunction

  function automatic int g_enqueued(int c);
    return 'h800 + 4 * c;
  endfunction

  function automatic int g_tokens(int c);
    return 'hC00 + 4 * c;
  endfunction

  function automatic int t_port(int port, int index);
    return 'h010 + 'h10 * port + 4 * index;
  endfunction

  // AXI4-LITE MASTER
  // One process drives the bus and serves requests in order, so the tasks below stay small.
  localparam int AXI_TIMEOUT = 4000;             // aclk cycles for one handshake
  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_WRITE_READ = 2;             // write and read offered at one edge

  typedef struct {
    int kind;
    logic [19:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axi_request_t;

  axi_request_t axi_queue[$];
  int axi_ready_percent = 100;                   // bready and rready while a response is due
  bit axi_hold_responses = 0;                    // bready and rready low
  int axi_issued = 0;
  int axi_completed = 0;
  logic [1:0] axi_resp_of[int];
  logic [31:0] axi_data_of[int];
  longint axi_aw_edge_of[int];                   // clk edges of the handshakes, as the egress monitors count them
  longint axi_w_edge_of[int];
  longint axi_response_edge_of[int];
  int writes_open = 0;
  int reads_open = 0;
  longint last_aw_accept = -1;
  longint last_ar_accept = -1;
  int axi_accesses = 0;
  longint axi_cycles = 0;

  initial begin
    axi_request_t r;
    bit address_done, data_done, read_done, write_answered, read_answered, cut;
    bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
    int waited;
    longint start;
    forever begin
      // Drive and sample a quarter cycle after the edge, where every value is settled.
      @(posedge aclk);
      #(period_ns / 4.0);
      if (axi_queue.size() == 0 || !aresetn)
        continue;
      r = axi_queue.pop_front();
      start = acycle;
      address_done = r.kind == AXI_READ;
      data_done = r.kind == AXI_READ;
      read_done = r.kind == AXI_WRITE;
      write_answered = r.kind == AXI_READ;
      read_answered = r.kind == AXI_WRITE;
      cut = 0;
      waited = 0;
      axi_resp_of[axi_completed] = 2'bxx;
      axi_data_of[axi_completed] = 'x;
      axi_aw_edge_of[axi_completed] = -1;
      axi_w_edge_of[axi_completed] = -1;
      axi_response_edge_of[axi_completed] = -1;
      if (r.kind != AXI_READ) begin
        s_axi_awaddr = r.addr;
        s_axi_awprot = 3'(r.addr[4:2]);
        s_axi_awvalid = 1;
        s_axi_wdata = r.data;
        s_axi_wstrb = r.strb;
        s_axi_wvalid = 1;
        writes_open++;
      end
      if (r.kind != AXI_WRITE) begin
        s_axi_araddr = r.addr;
        s_axi_arprot = 3'(r.addr[4:2]);
        s_axi_arvalid = 1;
        reads_open++;
      end
      while (!(write_answered && read_answered)) begin
        s_axi_bready = !axi_hold_responses && (axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent);
        s_axi_rready = !axi_hold_responses && (axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent);
        aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
        w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
        ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
        b_fire = !write_answered && s_axi_bvalid === 1'b1 && s_axi_bready;
        r_fire = !read_answered && s_axi_rvalid === 1'b1 && s_axi_rready;
        if (b_fire) begin
          if (r.kind == AXI_WRITE)
            axi_resp_of[axi_completed] = s_axi_bresp;
          else if (s_axi_bresp !== OKAY)
            fail("write of a write-and-read pair refused");
        end
        if (r_fire) begin
          axi_resp_of[axi_completed] = s_axi_rresp;
          axi_data_of[axi_completed] = s_axi_rdata;
          if (r.kind == AXI_WRITE_READ && !write_answered && !b_fire)
            fail("read answered before the write accepted at the same edge");
          if (s_axi_rresp === SLVERR && s_axi_rdata !== 32'h0)
            fail($sformatf("read of %h: SLVERR with rdata %h, expected 0", r.addr, s_axi_rdata));
        end
        @(posedge aclk);
        #(period_ns / 4.0);
        if (!aresetn) begin
          cut = 1;
          break;
        end
        // The clk edge of a handshake is one below the cycle count seen here, after the edge.
        if (aw_fire) begin
          address_done = 1;
          last_aw_accept = acycle;
          axi_aw_edge_of[axi_completed] = cycle - 1;
          s_axi_awvalid = 0;
        end
        if (w_fire) begin
          data_done = 1;
          axi_w_edge_of[axi_completed] = cycle - 1;
          s_axi_wvalid = 0;
        end
        if (b_fire || r_fire)
          axi_response_edge_of[axi_completed] = cycle - 1;
        if (ar_fire) begin
          read_done = 1;
          last_ar_accept = acycle;
          s_axi_arvalid = 0;
        end
        if (b_fire) begin
          write_answered = 1;
          writes_open--;
        end
        if (r_fire) begin
          read_answered = 1;
          reads_open--;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("access to %h: no handshake or response in %0d aclk cycles", r.addr, AXI_TIMEOUT));
          cut = 1;
          break;
        end
      end
      s_axi_bready = 1;
      s_axi_rready = 1;
      if (cut) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        writes_open = 0;
        reads_open = 0;
      end
      axi_accesses++;
      axi_cycles += acycle - start;
      axi_completed++;
    end
  end

  function automatic int axi_submit(int kind, logic [19:0] addr, logic [31:0] data, logic [3:0] strb);
    axi_request_t r;
    r.kind = kind;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    axi_queue.push_back(r);
    return axi_issued++;
  endfunction

  task automatic axi_write(input logic [19:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF);
    int id = axi_submit(AXI_WRITE, addr, data, strb);
    wait (axi_completed > id);
    resp = axi_resp_of[id];
  endtask

  task automatic axi_read(input logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id = axi_submit(AXI_READ, addr, 0, 0);
    wait (axi_completed > id);
    resp = axi_resp_of[id];
    data = axi_data_of[id];
  endtask



  // AXI CHECKS
  logic       held_bvalid = 0;
  logic       held_rvalid = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  always @(posedge aclk) begin
    if (aresetn && held_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
      fail("bvalid or bresp changed while bready was low");
    if (aresetn && held_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
      fail("rvalid, rresp or rdata changed while rready was low");
    held_bvalid = aresetn && s_axi_bvalid === 1'b1 && !s_axi_bready;
    held_rvalid = aresetn && s_axi_rvalid === 1'b1 && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;
    if (aresetn && s_axi_bvalid === 1'b1 && s_axi_bready && writes_open == 0)
      fail("write response with no write outstanding");
    if (aresetn && s_axi_rvalid === 1'b1 && s_axi_rready && reads_open == 0)
      fail("read response with no read outstanding");
    if (aresetn && acycle > 4 && (s_axi_awready === 1'bx || s_axi_wready === 1'bx || s_axi_arready === 1'bx
                                  || s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx))
      fail("AXI control output unknown");
    if (aresetn_seen_high && axi_edges_areset_low >= 3 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                                      || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("AXI ready or valid output not low while aresetn is low (aclk edge %0d of the reset): awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_edges_areset_low, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (aresetn && axi_edges_core_low >= 3 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("awready, wready or arready high while rst_n is low");
  end

  // REFERENCE MODEL
  tsr_group_model groups[GROUPS];
  bit capture_mode = 0;                          // egress packets are kept for the run instead of matched

  initial
    for (int g = 0; g < GROUPS; g++)
      groups[g] = new(g);

  // Port model counters, as the registers should read.
  int port_packets[2];
  int port_sync_errors[2];
  int port_framing_errors[2];
  int port_stray_beats[2];
  int port_nulls[2];                             // null packets among port_packets

  localparam logic [12:0] NULL_PACKET_PID = 13'h1FFF;

  // INGRESS OBSERVER
  bit port_inside[2];
  int port_beat[2];
  bit port_bad_sync[2];
  ts_t port_packet[2];
  logic [15:0] port_tag[2];
  longint port_header_time[2];
  tsr_expect port_expect[2][GROUPS];
  longint last_slot_sop = -100;
  int last_grant = -1;
  longint ask_start[2];
  longint first_sop_accept = -1;
  longint last_sop_accept = -1;
  int bus_packets = 0;
  longint header_log[$];                         // header acceptance cycles in bus order
  longint null_header_log[$];
  int header_port_log[$];

  typedef struct {
    int group;
    int channel;
    ts_t packet;
    longint t_word0_offer;
    longint t_word0_accept;
    longint t_word46_accept;
  } captured_t;

  captured_t captured[$];

  function automatic void clear_port_model();
    for (int p = 0; p < 2; p++) begin
      port_inside[p] = 0;
      port_beat[p] = 0;
      port_packets[p] = 0;
      port_sync_errors[p] = 0;
      port_framing_errors[p] = 0;
      port_stray_beats[p] = 0;
      port_nulls[p] = 0;
      for (int g = 0; g < GROUPS; g++)
        port_expect[p][g] = null;
    end
    last_grant = -1;
    last_slot_sop = -100;
  endfunction

  initial
    clear_port_model();

  function automatic void end_packet(int p, bit aborted, longint t);
    for (int g = 0; g < GROUPS; g++) begin
      if (port_expect[p][g] != null)
        groups[g].finish(port_expect[p][g], port_packet[p], aborted, t);
      port_expect[p][g] = null;
    end
    port_inside[p] = 0;
  endfunction

  function automatic void accept_beat(int p, logic [127:0] data, logic sop, logic eop, longint t);
    if (!port_inside[p]) begin
      if (!sop) begin
        port_stray_beats[p]++;
        return;
      end
      if (t - last_slot_sop < BEATS)
        fail($sformatf("port %0d sop accepted %0d cycles after the previous one", p, t - last_slot_sop));
      if (last_grant == p && ing_valid[1 - p] && ing_sop[1 - p] && !port_inside[1 - p] && ask_start[1 - p] <= t - BEATS)
        fail($sformatf("port %0d granted twice while port %0d waited since cycle %0d", p, 1 - p, ask_start[1 - p]));
      last_grant = p;
      last_slot_sop = t;
      if (first_sop_accept < 0)
        first_sop_accept = t;
      last_sop_accept = t;
      bus_packets++;
      header_log.push_back(t);
      header_port_log.push_back(p);
      port_packet[p] = '0;
      port_packet[p][1503 -: 96] = data[95:0];
      port_tag[p] = data[127:112];
      port_header_time[p] = t;
      port_bad_sync[p] = data[95:88] != 8'h47;
      port_beat[p] = 1;
      port_inside[p] = 1;
      if (port_bad_sync[p]) begin
        port_sync_errors[p]++;
      end else begin
        port_packets[p]++;
        if (ts_pid(port_packet[p]) == NULL_PACKET_PID) begin
          port_nulls[p]++;
          null_header_log.push_back(t);
        end
        if (!capture_mode)
          for (int g = 0; g < GROUPS; g++)
            port_expect[p][g] = groups[g].header(0, data[127:112], port_packet[p], t);
      end
      if (eop) begin
        if (!port_bad_sync[p])
          port_framing_errors[p]++;
        end_packet(p, 1, t);
      end
      return;
    end
    if (sop || (eop && port_beat[p] < BEATS - 1) || (!eop && port_beat[p] == BEATS - 1)) begin
      if (!port_bad_sync[p])
        port_framing_errors[p]++;
      end_packet(p, 1, t);
      return;
    end
    port_packet[p][1503 - 96 - 128 * (port_beat[p] - 1) -: 128] = data;
    if (port_beat[p] == BEATS - 1)
      end_packet(p, port_bad_sync[p], t);
    else
      port_beat[p]++;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!(ing_valid[p] && ing_sop[p] && !port_inside[p]))
        ask_start[p] = cycle + 1;
      if (core_edges_low >= 3 && ing_ready[p] !== 1'b0)
        fail($sformatf("ing%0d_ready high in core reset (edge %0d after the fall)", p, core_edges_low));
      if (rst_n && core_edges_low == 0 && cycle - core_release_cycle < SETS && ing_ready[p] === 1'b1 && core_release_cycle > 0)
        fail($sformatf("ing%0d_ready high %0d cycles after rst_n rose, before the table clear", p, cycle - core_release_cycle));
      if (!in_core_reset && ing_ready[p] === 1'bx)
        fail($sformatf("ing%0d_ready unknown", p));
      if (rst_n && !in_core_reset && port_inside[p] && ing_ready[p] !== 1'b1)
        fail($sformatf("ing%0d_ready low inside a packet (beat %0d)", p, port_beat[p]));
    end
    if (core_edges_low == 3)
      reset_models();
    for (int p = 0; p < 2; p++)
      if (ing_valid[p] && ing_ready[p] === 1'b1 && core_edges_low < 3)
        accept_beat(p, ing_data[p], ing_sop[p], ing_eop[p], cycle);
    for (int g = 0; g < GROUPS; g++)
      if (core_edges_low >= 6 && eg_valid[g] !== 1'b0)
        fail($sformatf("eg%0d_valid high in core reset", g));
  end

  // Everything in the core is lost at a core reset, and the tables are cleared.
  function automatic void reset_models();
    for (int g = 0; g < GROUPS; g++)
      groups[g].reset();
    clear_port_model();
  endfunction

  // EGRESS SCOREBOARD
  int egress_matched = 0;
  int pcr_offset_either = 0;                     // PCR packets whose word 0 met a PCR_OFFSET write
  int pcr_offset_either_new = 0;
  longint last_egress = 0;
  int latency_min[GROUPS];
  bit check_latency = 0;
  int latency_of_id[int unsigned];
  int latency_max[GROUPS];
  int sent_order[GROUPS][$];

  initial
    for (int g = 0; g < GROUPS; g++) begin
      latency_min[g] = 1 << 30;
      latency_max[g] = -1;
    end

  function automatic string first_difference(ts_t got, ts_t expected);
    for (int i = 0; i < 188; i++)
      if (ts_byte(got, i) !== ts_byte(expected, i))
        return $sformatf("byte %0d is %h, expected %h", i, ts_byte(got, i), ts_byte(expected, i));
    return "no difference";
  endfunction

  function automatic void egress_packet(int g, ts_t got, int channel, longint offer, longint accept, longint last);
    tsr_expect x;
    tsr_expect skipped[$];
    int unsigned id = ts_id(got);
    string why;
    bit matched = 0;
    ts_t expected;
    longint d_low, d_high;
    longint offsets[$];

    last_egress = cycle;
    if (capture_mode) begin
      captured_t c;
      c.group = g;
      c.channel = channel;
      c.packet = got;
      c.t_word0_offer = offer;
      c.t_word0_accept = accept;
      c.t_word46_accept = last;
      captured.push_back(c);
      return;
    end

    x = groups[g].take(channel, id, skipped);
    foreach (skipped[i]) begin
      skipped[i].dropped = 1;
      if (!skipped[i].aborted)
        groups[g].could_drop_count++;
      if (!groups[g].drop_allowed(skipped[i]))
        fail($sformatf("eg%0d: packet %0d on channel %0d (header %0d) dropped with at most %0d queued (cap %0d) and %0d slots held",
                       g, skipped[i].id, channel, skipped[i].t_header, groups[g].channel_count(channel, skipped[i], 1),
                       skipped[i].cap, groups[g].slots_held(skipped[i], 1)));
    end
    if (x == null) begin
      foreach (groups[g].waiting[i])
        if (groups[g].waiting[i].id == id) begin
          fail($sformatf("eg%0d: packet %0d sent on channel %0d, expected channel %0d", g, id, channel,
                         groups[g].waiting[i].channel));
          return;
        end
      fail($sformatf("eg%0d: unexpected packet %0d on channel %0d (PID %h)", g, id, channel, ts_pid(got)));
      return;
    end

    x.emitted = 1;
    x.t_word0_offer = offer;
    x.t_word0_accept = accept;
    x.t_word46_accept = last;
    groups[g].emitted[channel]++;
    egress_matched++;
    if (groups[g].enqueue_impossible(x, why))
      fail($sformatf("eg%0d: packet %0d enqueued although %s", g, id, why));
    if (groups[g].drop_allowed(x))
      groups[g].could_drop_count++;

    // content, with the PCR over the residence window and every PCR_OFFSET the group may hold
    expected = x.expected;
    if (ts_has_pcr(expected)) begin
      d_low = master_count(accept - HEADER_SLACK) - master_count(x.t_header + HEADER_SLACK);
      d_high = master_count(accept + HEADER_SLACK) - master_count(x.t_header - HEADER_SLACK);
      if (d_low < 0)
        d_low = 0;
      groups[g].offsets_at(accept, offsets);
      foreach (offsets[k])
        for (longint d = d_low; d <= d_high && !matched; d++)
          if (got === pcr_correct(expected, d + offsets[k])) begin
            matched = 1;
            if (offsets.size() > 1) begin
              pcr_offset_either++;
              if (k > 0)
                pcr_offset_either_new++;
            end
          end
      if (!matched)
        fail($sformatf("eg%0d: packet %0d channel %0d PCR or content wrong for residence %0d to %0d and PCR_OFFSET %p: %s",
                       g, id, channel, d_low, d_high, offsets,
                       first_difference(got, pcr_correct(expected, d_low + offsets[offsets.size() - 1]))));
    end else if (got !== expected) begin
      fail($sformatf("eg%0d: packet %0d channel %0d content wrong: %s", g, id, channel, first_difference(got, expected)));
    end

    // latency and order
    if (check_latency) begin
      if (!latency_of_id.exists(id))
        latency_of_id[id] = int'(offer - x.t_header);
      else if (latency_of_id[id] != int'(offer - x.t_header))
        fail($sformatf("eg%0d: packet %0d header to word 0 in %0d cycles, another group took %0d", g, id,
                       offer - x.t_header, latency_of_id[id]));
    end
    if (offer - x.t_header < latency_min[g])
      latency_min[g] = int'(offer - x.t_header);
    if (offer - x.t_header > latency_max[g])
      latency_max[g] = int'(offer - x.t_header);
    sent_order[g].push_back(channel);
    if (groups[g].all.size() > 400)
      groups[g].prune(cycle);
  endfunction

  always @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      if (mon_done[g])
        egress_packet(g, mon_packet[g], int'(mon_channel[g]), mon_word0_offer[g], mon_word0_accept[g], mon_word46_accept[g]);

  // STIMULUS
  localparam int NORMAL = 0;
  localparam int SHORT = 1;                      // eop on beat 'where'
  localparam int LONG = 2;                       // no eop on beat 11, then 'where' stray beats
  localparam int SOP_MID = 3;                    // sop on beat 'where', the rest as stray beats
  localparam int BAD_SYNC = 4;

  typedef struct {
    logic [15:0] tag;
    logic [12:0] pid;
    int channel;
    logic [12:0] out_pid;
    int way;
    logic [3:0] next_cc;
  } stream_t;

  typedef struct {
    logic [127:0] data;
    logic sop;
    logic eop;
    int gap;
  } beat_t;

  class tsr_stimulus;
    tsr_random rng;
    int unsigned next_id = 1;
    stream_t streams[$];
    int set_use[SETS];

    function new(int seed);
      rng = new(seed);
    endfunction

    // Random packet with the packet number in its last four bytes.
    function ts_t build_packet(logic [12:0] pid, logic [1:0] afc, logic [3:0] cc, bit pcr = 0,
                               logic [32:0] base = '0, logic [8:0] ext = '0);
      ts_t p;
      int unsigned id = next_id++;
      for (int i = 0; i < 47; i++)
        p[1503 - 32 * i -: 32] = rng.next();
      p = ts_put(p, 0, 8'h47);
      p = ts_put(p, 1, {1'b0, 2'(rng.next()), pid[12:8]});
      p = ts_put(p, 2, pid[7:0]);
      p = ts_put(p, 3, {2'(rng.next()), afc, cc});
      if (afc[1]) begin
        p = ts_put(p, 4, afc == 2'b10 ? 8'd183 : 8'd7);
        p = ts_put(p, 5, {ts_byte(p, 5)[7:5], pcr, ts_byte(p, 5)[3:0]});
        if (pcr)
          p = pcr_write(p, base, ext);
      end
      p[31:0] = id;
      return p;
    endfunction

    function logic [127:0] beat_of(logic [15:0] tag, ts_t p, int beat);
      if (beat == 0)
        return {tag, 16'(rng.next()), p[1503 -: 96]};
      return p[1503 - 96 - 128 * (beat - 1) -: 128];
    endfunction

    function void add_beat(ref beat_t list[$], input logic [127:0] data, logic sop, logic eop, int gap);
      beat_t b;
      b.data = data;
      b.sop = sop;
      b.eop = eop;
      b.gap = gap;
      list.push_back(b);
    endfunction

    function void make_beats(logic [15:0] tag, ts_t p, int gap, int kind, int where, ref beat_t list[$]);
      ts_t q = p;
      list.delete();
      if (kind == BAD_SYNC)
        q = ts_put(q, 0, 8'h47 ^ 8'(1 << rng.range(0, 7)));
      for (int b = 0; b < BEATS; b++) begin
        if (kind == SHORT && b == where) begin
          add_beat(list, beat_of(tag, q, b), b == 0, 1, b == 0 ? gap : 0);
          return;
        end
        if (kind == SOP_MID && b == where) begin
          ts_t other = build_packet(13'(rng.next()), 2'b01, 4'(rng.next()));
          add_beat(list, beat_of(tag, other, 0), 1, 0, 0);
          for (int k = 1; k < BEATS; k++)
            add_beat(list, beat_of(tag, other, k), 0, k == BEATS - 1, 0);
          return;
        end
        add_beat(list, beat_of(tag, q, b), b == 0, b == BEATS - 1 && kind != LONG, b == 0 ? gap : 0);
      end
      if (kind == LONG)
        for (int k = 0; k < where; k++)
          add_beat(list, {rng.next(), rng.next(), rng.next(), rng.next()}, 0, k == where - 1, 0);
    endfunction

    // Picks a tag and PID whose set has room, and places the stream in the next free way.
    function int add_stream(int channel, int preferred_set = -1);
      stream_t s;
      logic [7:0] set;
      do begin
        s.tag = 16'(rng.next());
        s.pid = 13'(rng.next());
        if (s.pid == 13'h1FFF)
          s.pid = 13'h0100;
        if (preferred_set >= 0)
          s.tag[7:0] = s.tag[15:8] ^ s.pid[7:0] ^ {3'b000, s.pid[12:8]} ^ 8'(preferred_set);
        set = tsr_hash(s.tag, s.pid);
      end while (set_use[set] >= 2);
      s.way = set_use[set];
      set_use[set]++;
      s.channel = channel;
      s.out_pid = 13'(rng.next());
      s.next_cc = 4'(rng.next());
      streams.push_back(s);
      return streams.size() - 1;
    endfunction

    // A stream with a given tag and PID, in the next way of its set. The caller checks that the set has room.
    function int add_pid_stream(logic [15:0] tag, logic [12:0] pid, int channel);
      stream_t s;
      logic [7:0] set = tsr_hash(tag, pid);
      s.tag = tag;
      s.pid = pid;
      s.way = set_use[set];
      set_use[set]++;
      s.channel = channel;
      s.out_pid = 13'(rng.next());
      s.next_cc = 4'(rng.next());
      streams.push_back(s);
      return streams.size() - 1;
    endfunction

    function logic [7:0] stream_set(int index);
      return tsr_hash(streams[index].tag, streams[index].pid);
    endfunction

    function entry_t stream_entry(int index, bit known = 0, logic [3:0] out_cc = 0, logic [3:0] last_cc = 0,
                                  int channel = -1);
      return make_entry(1, known, streams[index].tag, streams[index].pid,
                        5'(channel < 0 ? streams[index].channel : channel), streams[index].out_pid,
                        out_cc, last_cc, 7'(rng.next()));
    endfunction

    // Next packet of a stream; a duplicate repeats the last input counter.
    function ts_t stream_packet(int index, logic [1:0] afc, bit duplicate, bit pcr);
      logic [3:0] cc = streams[index].next_cc;
      logic [32:0] base = {1'(rng.next()), rng.next()};
      logic [8:0] ext = 9'(rng.range(0, 299));
      if (duplicate)
        cc = cc - 1;
      else if (afc[0])
        streams[index].next_cc = cc + 1;
      return build_packet(streams[index].pid, afc, cc, pcr, base, ext);
    endfunction
  endclass

  tsr_stimulus stim;

  task automatic flush_ingress();
    u_ing0.flush();
    u_ing1.flush();
  endtask

  task automatic push_beat(int port, beat_t b);
    if (port == 0)
      u_ing0.push(b.data, b.sop, b.eop, b.gap);
    else
      u_ing1.push(b.data, b.sop, b.eop, b.gap);
  endtask

  // TABLE AND CHANNEL SETTINGS

  // RESETS

  // WAITING

  function automatic int pending_packets();
    int n = 0;
    for (int g = 0; g < GROUPS; g++)
      n += groups[g].pending();
    return n;
  endfunction

  function automatic bit egress_busy();
    for (int g = 0; g < GROUPS; g++)
      if (eg_valid[g] === 1'b1)
        return 1;
    return 0;
  endfunction

  // Opens every channel and waits until egress has sent all it will.

  // END OF RUN CHECKS

  // 1. WORKLOAD
  localparam int WORKLOAD_CHANNELS = 4;

  // 2. RANDOM MIXED TRAFFIC

  // 3. MALFORMED PACKETS

  // 4. BUFFER FULL AND CAPS

  // 5. TABLE WRITES AROUND LOOKUPS

  // 6. PCR AND CONTINUITY COUNTERS
  logic [3:0] last_cc_seen[GROUPS];
  ts_t last_packet_seen[GROUPS];

  always @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      if (mon_done[g]) begin
        last_cc_seen[g] = ts_cc(mon_packet[g]);
        last_packet_seen[g] = mon_packet[g];
      end

  // 7. PACER

  // 8. EGRESS BACKPRESSURE

  // 9. CORE RESET ALONE
  longint first_ready_after_release = -1;

  always @(posedge clk)
    if (rst_n && core_release_cycle > 0 && first_ready_after_release < 0 && (ing_ready[0] === 1'b1 || ing_ready[1] === 1'b1))
      first_ready_after_release = cycle;

  // 10. REGISTER INTERFACE RESET ALONE

  // 11. LATENCY AND ARBITRATION

  // 12. REGISTER MAP

  // 13. ENQUEUED PAST BIT 12
  // One stream hits in every group, each group on a channel of its own (channel 20 in group 4), so
  // that every group links ENQUEUE_PACKETS packets to one channel. A slot is freed only by egress,
  // at 47 words a packet, so the run takes about 50 cycles a packet. The bench keeps at most
  // ENQUEUE_IN_FLIGHT packets between its queue and the end of egress in any group, which keeps
  // egress busy and every packet clear of the cap and a full pool.
  localparam int ENQUEUE_PACKETS = 4100;
  localparam int ENQUEUE_IN_FLIGHT = 8;
  localparam int ENQUEUE_MCLK_PERIOD = 32;       // RATE 0xFFFF then gives a packet's tokens in 24 cycles

  function automatic int enqueue_channel(int g);
    return (5 * g) % CHANNELS;
  endfunction

  // 14. EVENT COUNTERS PAST BIT 16
  // The high half of an event counter moves only at the 65,536th event. A stray beat and a master-clock
  // step each take two cycles at the least, so the run spends about 131,000 cycles on them.
  localparam int CARRY_EVENTS = 65540;

  // 15. ONE LINK ALONE AND THE SLOT GIVEN BACK
  // Each link alone sends LONE_PACKETS packets back to back, so that 159 sop beats each follow the
  // one before at exactly 12 cycles. Group g holds streams g and g + 8 on channels of their own, so
  // no group takes more than one hit in 96 cycles, and none reaches LONE_CAP or a full pool.
  localparam int LONE_PACKETS = 160;
  localparam int LONE_STREAMS = 16;
  localparam int LONE_CAP = 6;

  // what the first port offers after its second packet
  localparam int TAIL_AT_ONCE = 0;               // its third packet at once
  localparam int TAIL_PAUSE = 1;                 // its third packet after one idle cycle
  localparam int TAIL_STRAY = 2;                 // a beat without sop, then its third packet

  typedef struct {
    longint cycle;
    logic [1:0] valid;
    logic [1:0] ready;
    logic [1:0] sop;
    logic [1:0] eop;
  } link_sample_t;

  link_sample_t link_trace[$];
  bit link_trace_on = 0;

  always @(posedge clk)
    if (link_trace_on) begin
      link_sample_t s;
      s.cycle = cycle;
      for (int p = 0; p < 2; p++) begin
        s.valid[p] = ing_valid[p];
        s.ready[p] = ing_ready[p];
        s.sop[p] = ing_sop[p];
        s.eop[p] = ing_eop[p];
      end
      link_trace.push_back(s);
    end

  function automatic link_sample_t link_at(longint t);
    link_sample_t found;
    found.cycle = -1;
    found.valid = 'x;
    found.ready = 'x;
    found.sop = 'x;
    found.eop = 'x;
    foreach (link_trace[i])
      if (link_trace[i].cycle == t)
        found = link_trace[i];
    return found;
  endfunction

  // First cycle from 'from' on with a beat of port p accepted, its sop and eop as asked (x: either), or -1.
  function automatic longint next_accept(int p, longint from, logic want_sop, logic want_eop);
    foreach (link_trace[i]) begin
      link_sample_t s = link_trace[i];
      if (s.cycle >= from && s.valid[p] === 1'b1 && s.ready[p] === 1'b1
          && (want_sop === 1'bx || s.sop[p] === want_sop) && (want_eop === 1'bx || s.eop[p] === want_eop))
        return s.cycle;
    end
    return -1;
  endfunction

  // First cycle from 'from' on in which port p offers a sop beat, or -1.
  function automatic longint next_ask(int p, longint from);
    foreach (link_trace[i])
      if (link_trace[i].cycle >= from && link_trace[i].valid[p] === 1'b1 && link_trace[i].sop[p] === 1'b1)
        return link_trace[i].cycle;
    return -1;
  endfunction

  // 16. RESETS IN TEST MODE
  // With the synchronizers bypassed, a domain's ready and valid outputs are low at every edge of its
  // clock at which its reset is low, the first edge after the fall included.
  int bypass_core_edges = 0;                     // edges of the current rst_n pulse
  int bypass_axi_edges = 0;
  int bypass_core_checked = 0;
  int bypass_axi_checked = 0;

  always @(posedge clk) begin
    bypass_core_edges = rst_n === 1'b0 ? bypass_core_edges + 1 : 0;
    if (test_mode && rst_n === 1'b0) begin
      bypass_core_checked++;
      for (int p = 0; p < 2; p++)
        if (ing_ready[p] !== 1'b0)
          fail($sformatf("test mode: ing%0d_ready %b at clk edge %0d after rst_n fell", p, ing_ready[p], bypass_core_edges));
    end
  end

  always @(posedge aclk) begin
    bypass_axi_edges = aresetn === 1'b0 ? bypass_axi_edges + 1 : 0;
    if (test_mode && aresetn === 1'b0) begin
      bypass_axi_checked++;
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
          || s_axi_rvalid !== 1'b0)
        fail($sformatf("test mode: at aclk edge %0d after aresetn fell awready %b wready %b arready %b bvalid %b rvalid %b",
                       bypass_axi_edges, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // register interface when aresetn falls
  localparam int BRIDGE_IDLE = 0;
  localparam int BRIDGE_WRITE_ON_ITS_WAY = 1;
  localparam int BRIDGE_READ_ON_ITS_WAY = 2;
  localparam int BRIDGE_WRITE_OFFERED = 3;
  localparam int BRIDGE_READ_OFFERED = 4;

  // 17. MASTER TIME ACROSS A CORE RESET
  // Clk edges are counted from the fall of rst_n: edge 0 is the last one before it, edge 1 the first
  // with rst_n low. The release follows edge MASTER_RESET_EDGES.
  localparam int MASTER_RESET_EDGES = 20;
  localparam int MASTER_READ_EDGE = 14;          // MASTER_TIME read offered, held until the bridge takes it
  localparam int MASTER_LEAD_EDGES = 10;
  localparam int MASTER_PULSES_AFTER = 3;

  // TEST SEQUENCES
  class tsr_bench;

    task automatic write_expect(int block, int offset, logic [31:0] data, logic [1:0] expected = OKAY,
                                logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      axi_write(reg_addr(block, offset), data, resp, strb);
      if (resp !== expected)
        fail($sformatf("write of %h to block %0d offset %h: response %b, expected %b", data, block, offset, resp, expected));
    endtask


    task automatic read_expect(int block, int offset, logic [31:0] expected, logic [1:0] expected_resp = OKAY,
                               logic [31:0] mask = 32'hFFFF_FFFF);
      logic [1:0] resp;
      logic [31:0] data;
      axi_read(reg_addr(block, offset), data, resp);
      if (resp !== expected_resp)
        fail($sformatf("read of block %0d offset %h: response %b, expected %b", block, offset, resp, expected_resp));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("read of block %0d offset %h: %h, expected %h", block, offset, data, expected));
    endtask


    task automatic read_value(int block, int offset, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(reg_addr(block, offset), data, resp);
      if (resp !== OKAY)
        fail($sformatf("read of block %0d offset %h: response %b", block, offset, resp));
    endtask


    task automatic send(int port, logic [15:0] tag, ts_t p, int gap = 0, int kind = NORMAL, int where = 0);
      beat_t list[$];
      stim.make_beats(tag, p, gap, kind, where, list);
      foreach (list[i])
        push_beat(port, list[i]);
    endtask


    task automatic send_stray(int port, int gap = 0);
      beat_t b;
      b.data = {stim.rng.next(), stim.rng.next(), stim.rng.next(), stim.rng.next()};
      b.sop = 0;
      b.eop = stim.rng.chance(50);
      b.gap = gap;
      push_beat(port, b);
    endtask


    task automatic send_stream(int port, int index, int gap = 0, logic [1:0] afc = 2'b01, bit duplicate = 0,
                               bit pcr = 0, int kind = NORMAL, int where = 0);
      send(port, stim.streams[index].tag, stim.stream_packet(index, afc, duplicate, pcr), gap, kind, where);
    endtask


    task automatic load_entry(int block, int way, int set, entry_t e);
      write_expect(block, G_TABLE_INDEX, {23'd0, 1'(way), 8'(set)});
      write_expect(block, G_TABLE_LO, e[31:0]);
      write_expect(block, G_TABLE_HI, e[63:32]);
      write_expect(block, G_TABLE_CMD, 1);
      for (int g = 0; g < GROUPS; g++)
        if (block == BROADCAST || block == g)
          groups[g].table_way[way][set] = e;
    endtask


    task automatic load_stream(int block, int index, bit known = 0, logic [3:0] out_cc = 0, logic [3:0] last_cc = 0,
                               int channel = -1);
      load_entry(block, stim.streams[index].way, stim.stream_set(index), stim.stream_entry(index, known, out_cc, last_cc, channel));
    endtask


    task automatic read_entry(int g, int way, int set, output entry_t e);
      logic [31:0] low, high;
      write_expect(g, G_TABLE_INDEX, {23'd0, 1'(way), 8'(set)});
      write_expect(g, G_TABLE_CMD, 2);
      read_value(g, G_TABLE_LO, low);
      read_value(g, G_TABLE_HI, high);
      e = {high, low};
    endtask


    task automatic set_pacing(int block, int channel, int rate, int depth);
      write_expect(block, g_rate(channel), rate);
      write_expect(block, g_depth(channel), depth);
      for (int g = 0; g < GROUPS; g++)
        if (block == BROADCAST || block == g) begin
          groups[g].rate[channel] = rate;
          groups[g].depth[channel] = depth;
        end
    endtask


    task automatic set_depth(int channel, int depth);
      write_expect(BROADCAST, g_depth(channel), depth);
      for (int g = 0; g < GROUPS; g++)
        groups[g].depth[channel] = depth;
    endtask


    task automatic open_pacing(int block = BROADCAST);
      for (int c = 0; c < CHANNELS; c++)
        set_pacing(block, c, 'hFFFF, 'hFF_FFFF);
    endtask


    task automatic set_cap(int block, int channel, int cap);
      write_expect(block, g_cap(channel), cap);
      for (int g = 0; g < GROUPS; g++)
        if (block == BROADCAST || block == g)
          groups[g].cap[channel] = cap;
    endtask


    // The model takes the new value from the write address on and for certain after the response.
    task automatic write_pcr_offset(int block, logic [31:0] value);
      tsr_offset_write change[$];
      int id;
      for (int g = 0; g < GROUPS; g++)
        if (block == BROADCAST || block == g) begin
          tsr_offset_write w;
          w = new();
          w.value = value[15:0];
          w.t_start = cycle;
          w.t_end = 64'h7FFF_FFFF_FFFF_FFFF;
          groups[g].offset_writes.push_back(w);
          change.push_back(w);
        end
      id = axi_submit(AXI_WRITE, reg_addr(block, G_PCR_OFFSET), value, 4'hF);
      wait (axi_completed > id);
      if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY)
        fail($sformatf("write of %h to PCR_OFFSET of block %0d: response %b", value, block, axi_resp_of[id]));
      foreach (change[i]) begin
        change[i].t_start = axi_aw_edge_of[id];
        change[i].t_end = axi_response_edge_of[id] + 1;
      end
    endtask


    task automatic expect_pcr_offsets(string step, logic [15:0] expected[GROUPS]);
      for (int g = 0; g < GROUPS; g++)
        read_expect(g, G_PCR_OFFSET, expected[g]);
      note($sformatf("%s: PCR_OFFSET read back in every group", step));
    endtask


    task automatic start_up();
      rst_n = 0;
      aresetn = 0;
      repeat (20) @(posedge clk);
      #(period_ns * 0.3);
      aresetn = 1;
      rst_n = 1;
      wait_tables_cleared();
    endtask


    task automatic wait_tables_cleared();
      logic [31:0] status;
      int done = 0;
      int polls = 0;
      while (done < GROUPS) begin
        done = 0;
        for (int g = 0; g < GROUPS; g++) begin
          read_value(g, G_STATUS, status);
          if (status[0] === 1'b1)
            done++;
        end
        if (++polls > 100) begin
          fail("STATUS[0] never read 1 in every group");
          break;
        end
      end
    endtask


    task automatic core_reset(int low_cycles = 20);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      repeat (low_cycles) @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1;
    endtask


    task automatic wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask


    task automatic wait_ingress_idle();
      int waited = 0;
      wait_cycles(2);
      while (ing_queued[0] > 0 || ing_queued[1] > 0 || port_inside[0] || port_inside[1]) begin
        @(posedge clk);
        if (++waited > 200000) begin
          fail("ingress never went idle");
          return;
        end
      end
    endtask


    task automatic drain(bit open = 1, int quiet = 400);
      int waited = 0;
      wait_ingress_idle();
      for (int g = 0; g < GROUPS; g++) begin
        eg_stall[g] = 0;
        eg_ready_percent[g] = 100;
      end
      if (open)
        open_pacing();
      mclk_auto = 1;
      forever begin
        wait_cycles(20);
        waited += 20;
        if (pending_packets() == 0 && !egress_busy() && cycle - last_egress > 60)
          break;
        if (!egress_busy() && cycle - last_egress > quiet)
          break;
        if (waited > 100000) begin
          fail("egress never drained");
          break;
        end
      end
    endtask


    task automatic check_port_counters();
      for (int p = 0; p < 2; p++) begin
        read_expect(TOP, t_port(p, 0), port_packets[p]);
        read_expect(TOP, t_port(p, 1), port_sync_errors[p]);
        read_expect(TOP, t_port(p, 2), port_framing_errors[p]);
        read_expect(TOP, t_port(p, 3), port_stray_beats[p]);
      end
    endtask


    task automatic check_group_counters(int g, bit channels);
      logic [31:0] value;
      logic [31:0] drop_miss, drop_cap, drop_full, drop_abort;
      longint enqueued_total = 0;
      int emitted_total = 0;
      int total = port_packets[0] + port_packets[1] - port_nulls[0] - port_nulls[1];
      bit used[CHANNELS];

      foreach (used[c])
        used[c] = groups[g].emitted[c] > 0;
      for (int w = 0; w < 2; w++)
        for (int s = 0; s < SETS; s++)
          if (e_valid(groups[g].table_way[w][s]) && e_channel(groups[g].table_way[w][s]) < CHANNELS)
            used[e_channel(groups[g].table_way[w][s])] = 1;

      // left in the queues: a drop by cap or a full pool, or a loss
      foreach (groups[g].waiting[i]) begin
        tsr_expect y;
        y = groups[g].waiting[i];
        if (y.aborted)
          continue;
        y.dropped = 1;
        groups[g].could_drop_count++;
        if (!groups[g].drop_allowed(y))
          fail($sformatf("group %0d: packet %0d on channel %0d never sent", g, y.id, y.channel));
      end
      groups[g].waiting.delete();

      read_value(g, G_DROP_MISS, drop_miss);
      read_value(g, G_DROP_CAP, drop_cap);
      read_value(g, G_DROP_FULL, drop_full);
      read_value(g, G_DROP_ABORT, drop_abort);
      check_equal($sformatf("group %0d DROP_MISS", g), drop_miss, groups[g].misses);
      for (int c = 0; c < CHANNELS; c++) begin
        emitted_total += groups[g].emitted[c];
        if (!channels)
          enqueued_total += groups[g].emitted[c];
        if (!used[c] || !channels)
          continue;
        read_value(g, g_enqueued(c), value);
        check_equal($sformatf("group %0d ENQUEUED[%0d]", g, c), value, groups[g].emitted[c]);
        enqueued_total += value;
        read_value(g, g_queue(c), value);
        check_equal($sformatf("group %0d QUEUE[%0d]", g, c), value, 0);
      end
      read_value(g, G_FREE_SLOTS, value);
      check_equal($sformatf("group %0d FREE_SLOTS", g), value, SLOTS);
      check_equal($sformatf("group %0d decisions", g), enqueued_total + drop_miss + drop_cap + drop_full + drop_abort, total);
      check_equal($sformatf("group %0d drops after a hit", g), drop_cap + drop_full + drop_abort,
                  groups[g].hits - emitted_total);
      if (groups[g].could_drop_count == 0) begin
        check_equal($sformatf("group %0d DROP_CAP", g), drop_cap, 0);
        check_equal($sformatf("group %0d DROP_FULL", g), drop_full, 0);
        check_equal($sformatf("group %0d DROP_ABORT", g), drop_abort, groups[g].aborted_hits);
      end
    endtask


    // Without channels, ENQUEUED and QUEUE are not read, and the packets sent stand in for ENQUEUED.
    task automatic check_counters(bit channels = 1);
      check_port_counters();
      for (int g = 0; g < GROUPS; g++)
        check_group_counters(g, channels);
    endtask


    task automatic read_decisions(output longint decisions[GROUPS]);
      logic [31:0] value;
      for (int g = 0; g < GROUPS; g++) begin
        decisions[g] = 0;
        for (int offset = G_DROP_MISS; offset <= G_DROP_ABORT; offset += 4) begin
          read_value(g, offset, value);
          decisions[g] += value;
        end
        for (int c = 0; c < WORKLOAD_CHANNELS; c++) begin
          read_value(g, g_enqueued(c), value);
          decisions[g] += value;
        end
      end
    endtask


    task automatic test_workload();
      int packets = 480 * scale / 100;
      int lone_packets = 240 * scale / 100;
      int mark;
      longint earlier[GROUPS];
      longint after[GROUPS];
      longint window;
      longint lone_window;
      longint slowest;
      real bus_figure, group_figure;
      real lone_bus_figure, lone_group_figure;
      start_up();
      for (int i = 0; i < 2 * WORKLOAD_CHANNELS; i++)
        load_stream(BROADCAST, stim.add_stream(i % WORKLOAD_CHANNELS));
      for (int c = 0; c < WORKLOAD_CHANNELS; c++)
        set_pacing(BROADCAST, c, 'hFFFF, 'hFF_FFFF);
      wait_cycles(3 * mclk_period);
      read_decisions(earlier);
      for (int i = 0; i < packets; i++) begin
        int pick, index;
        pick = stim.rng.range(0, 9);
        index = stim.rng.range(0, 2 * WORKLOAD_CHANNELS - 1);
        if (pick == 0)
          send_stream(i % 2, index, 0, 2'b11, 0, 1);
        else if (pick == 1)
          send_stream(i % 2, index, 0, 2'b10, 0, 1);
        else
          send_stream(i % 2, index);
      end
      wait_ingress_idle();
      wait_cycles(40);
      read_decisions(after);
      window = last_sop_accept + BEATS - first_sop_accept;
      slowest = after[0] - earlier[0];
      for (int g = 1; g < GROUPS; g++)
        if (after[g] - earlier[g] < slowest)
          slowest = after[g] - earlier[g];
      check_equal("packets on the bus", bus_packets, packets);
      check_equal("decisions of the slowest group", slowest, packets);
      bus_figure = real'(window) / real'(bus_packets);
      group_figure = slowest > 0 ? real'(window) / real'(slowest) : 1.0e9;

      // port 0 alone
      mark = header_log.size();
      read_decisions(earlier);
      for (int i = 0; i < lone_packets; i++) begin
        int pick, index;
        pick = stim.rng.range(0, 9);
        index = stim.rng.range(0, 2 * WORKLOAD_CHANNELS - 1);
        if (pick == 0)
          send_stream(0, index, 0, 2'b11, 0, 1);
        else if (pick == 1)
          send_stream(0, index, 0, 2'b10, 0, 1);
        else
          send_stream(0, index);
      end
      wait_ingress_idle();
      wait_cycles(40);
      read_decisions(after);
      check_equal("packets on the bus from port 0 alone", header_log.size() - mark, lone_packets);
      for (int i = mark; i < header_log.size(); i++)
        if (header_port_log[i] != 0)
          fail($sformatf("header from port %0d while port 0 ran alone", header_port_log[i]));
      lone_window = header_log.size() > mark ? header_log[header_log.size() - 1] + BEATS - header_log[mark] : 0;
      slowest = after[0] - earlier[0];
      for (int g = 1; g < GROUPS; g++)
        if (after[g] - earlier[g] < slowest)
          slowest = after[g] - earlier[g];
      check_equal("decisions of the slowest group, port 0 alone", slowest, lone_packets);
      lone_bus_figure = header_log.size() > mark ? real'(lone_window) / real'(header_log.size() - mark) : 1.0e9;
      lone_group_figure = slowest > 0 ? real'(lone_window) / real'(slowest) : 1.0e9;

      $display("workload: %0d packets, window %0d cycles, bus %0.3f and slowest group %0.3f cycles per packet",
               packets, window, bus_figure, group_figure);
      $display("FIGURE cycles_per_packet %0.3f", bus_figure > group_figure ? bus_figure : group_figure);
      $display("workload, one link: %0d packets, window %0d cycles, bus %0.3f and slowest group %0.3f cycles per packet",
               lone_packets, lone_window, lone_bus_figure, lone_group_figure);
      $display("FIGURE cycles_per_packet_one_link %0.3f",
               lone_bus_figure > lone_group_figure ? lone_bus_figure : lone_group_figure);
      if ((bus_figure > group_figure ? bus_figure : group_figure) > 12.0)
        fail("throughput below one packet every 12 cycles");
      if ((lone_bus_figure > lone_group_figure ? lone_bus_figure : lone_group_figure) > 12.0)
        fail("throughput of one link alone below one packet every 12 cycles");
      drain(0);
      check_counters();
    endtask


    task automatic test_random();
      int packets = 360 * scale / 100;
      int count;
      start_up();
      for (int i = 0; i < 20; i++) begin
        int s;
        s = stim.add_stream(stim.rng.range(0, CHANNELS - 1));
        if (i < 14) begin
          load_stream(BROADCAST, s, stim.rng.chance(50), 4'(stim.rng.next()), 4'(stim.rng.next()));
        end else if (i < 18) begin
          for (int g = 0; g < GROUPS; g++)
            if (stim.rng.chance(60))
              load_stream(g, s, 0, 4'(stim.rng.next()), 0, stim.rng.range(0, CHANNELS - 1));
        end else if (i == 18) begin
          load_stream(BROADCAST, s, 0, 0, 0, CHANNELS + 3);
        end
      end

      // Two streams in way 1 of sets that hold one stream. Near misses of a stream (tag or PID changed
      // in two bits that cancel in the hash) fall in the same set and must not hit.
      for (int j = 0, added = 0; j < 14 && added < 2; j++)
        if (stim.set_use[stim.stream_set(j)] == 1) begin
          load_stream(BROADCAST, stim.add_stream(stim.rng.range(0, CHANNELS - 1), stim.stream_set(j)));
          added++;
        end
      open_pacing();
      for (int k = 0; k < 4; k++)
        set_cap(BROADCAST, stim.rng.range(0, CHANNELS - 1), stim.rng.range(1, 4));
      set_cap(2, 5, 2);
      for (int k = 0; k < 3; k++)
        set_pacing(BROADCAST, stim.rng.range(0, CHANNELS - 1), stim.rng.range(2000, 9000), stim.rng.range(48128, 120000));
      set_pacing(6, 1, 0, 0);
      for (int g = 0; g < GROUPS; g++)
        eg_ready_percent[g] = stim.rng.range(55, 100);
      for (int i = 0; i < packets; i++) begin
        int port, index, gap, pick;
        port = stim.rng.range(0, 1);
        index = stim.rng.range(0, stim.streams.size() - 1);
        gap = stim.rng.chance(60) ? 0 : stim.rng.range(1, 30);
        pick = stim.rng.range(0, 19);
        if (pick == 0)
          send(port, 16'(stim.rng.next()), stim.build_packet(13'(stim.rng.next()), 2'b01, 4'(stim.rng.next())), gap);
        else if (pick == 5 && stim.rng.chance(50))
          send(port, stim.streams[index].tag ^ 16'h0101,
               stim.build_packet(stim.streams[index].pid, 2'b01, 4'(stim.rng.next())), gap);
        else if (pick == 5)
          send(port, stim.streams[index].tag,
               stim.build_packet(stim.streams[index].pid ^ 13'h0101, 2'b01, 4'(stim.rng.next())), gap);
        else if (pick == 1)
          send_stream(port, index, gap, 2'b10, 0, 1);
        else if (pick == 2)
          send_stream(port, index, gap, 2'b11, 0, stim.rng.chance(70));
        else if (pick == 3)
          send_stream(port, index, gap, 2'b01, 1);
        else if (pick == 4)
          send_stream(port, index, gap, 2'b00);
        else
          send_stream(port, index, gap);
      end
      wait_ingress_idle();
      drain();
      check_counters();
    endtask


    task automatic test_malformed();
      int a, b, c;
      start_up();
      a = stim.add_stream(1);
      b = stim.add_stream(2);
      c = stim.add_stream(3);
      load_stream(BROADCAST, a);
      load_stream(BROADCAST, b);
      load_stream(BROADCAST, c);
      open_pacing();

      // one port at a time
      send_stream(0, a);
      send_stream(0, a, 5, 2'b01, 0, 0, BAD_SYNC);
      send_stream(0, a, 5);
      send_stream(0, b, 5, 2'b01, 0, 0, SHORT, 4);
      send_stream(0, b, 5);
      send_stream(0, c, 5, 2'b01, 0, 0, LONG, 3);
      send_stream(0, c, 5);
      send_stream(0, a, 5, 2'b01, 0, 0, SOP_MID, 6);
      send_stream(0, a, 5);
      send_stray(0, 5);
      send_stray(0, 0);
      send_stream(0, b, 0);
      send_stream(0, b, 5, 2'b01, 0, 0, SHORT, 10);
      send_stream(0, c, 5, 2'b01, 0, 0, SOP_MID, 1);
      send_stream(0, c, 5, 2'b01, 0, 0, SOP_MID, 11);
      send_stream(0, a, 5, 2'b01, 0, 0, BAD_SYNC, 0);
      send(0, 16'(stim.rng.next()), stim.build_packet(13'(stim.rng.next()), 2'b01, 0), 5, BAD_SYNC);
      send(0, 16'(stim.rng.next()), stim.build_packet(13'(stim.rng.next()), 2'b01, 0), 5, SHORT, 0);
      send_stream(0, a, 5);
      send_stream(1, b, 0);
      send_stream(1, b, 3, 2'b01, 0, 0, SHORT, 7);
      send_stream(1, b, 3);
      wait_ingress_idle();
      wait_cycles(200);

      // both ports busy, one short packet among them
      for (int i = 0; i < 16; i++)
        send_stream(1, i % 2 ? b : c);
      for (int i = 0; i < 8; i++)
        send_stream(0, a, 0, 2'b01, 0, 0, i == 2 ? SHORT : (i == 5 ? LONG : NORMAL), i == 2 ? 6 : 1);
      wait_ingress_idle();
      drain(0);

      // Every channel at cap 1 takes an aborted packet, then a one-beat packet, then one that must pass the
      // cap. The one-beat packets carry no payload, so the entry stays the same whether they update it or not.
      begin
        int all[CHANNELS];
        int kinds[4] = '{SHORT, LONG, SOP_MID, SHORT};
        for (int ch = 0; ch < CHANNELS; ch++) begin
          all[ch] = ch == 1 ? a : (ch == 2 ? b : (ch == 3 ? c : stim.add_stream(ch)));
          if (ch == 0 || ch > 3)
            load_stream(BROADCAST, all[ch]);
          set_cap(BROADCAST, ch, 1);
        end
        for (int ch = 0; ch < CHANNELS; ch++)
          send_stream(ch % 2, all[ch], 0, 2'b01, 0, 0, kinds[ch % 4], kinds[ch % 4] == LONG ? ch % 3 : 1 + ch % 10);
        for (int ch = 0; ch < CHANNELS; ch++)
          send_stream(ch % 2, all[ch], 0, 2'b10, 0, 0, SHORT, 0);
        for (int ch = 0; ch < CHANNELS; ch++)
          send_stream(ch % 2, all[ch]);
        wait_ingress_idle();
        drain(0);

        // Caps of 1 to 3, different for any two channels whose numbers differ in one bit, and one
        // packet over the cap on every channel while a DEPTH of 0 keeps every packet in the group.
        for (int ch = 0; ch < CHANNELS; ch++)
          set_depth(ch, 0);
        wait_cycles(2 * mclk_period);
        for (int ch = 0; ch < CHANNELS; ch++)
          set_cap(BROADCAST, ch, 1 + ch % 3);
        for (int ch = 0; ch < CHANNELS; ch++)
          for (int k = 0; k < 2 + ch % 3; k++)
            send_stream(k % 2, all[ch]);
        wait_ingress_idle();
        wait_cycles(30);
        for (int g = 0; g < GROUPS; g++) begin
          read_expect(g, G_DROP_CAP, CHANNELS);
          read_expect(g, G_DROP_FULL, 0);
          read_expect(g, G_DROP_ABORT, groups[g].aborted_hits);
          read_expect(g, G_FREE_SLOTS, SLOTS - 2 * CHANNELS);
        end
        for (int ch = 0; ch < CHANNELS; ch++)
          set_depth(ch, 'hFF_FFFF);
      end
      drain(0);
      check_counters();
    endtask


    task automatic expect_group_state(string step, int free, int cap_drops, int full_drops, int abort_drops);
      for (int g = 0; g < GROUPS; g++) begin
        read_expect(g, G_FREE_SLOTS, free);
        read_expect(g, G_DROP_CAP, cap_drops);
        read_expect(g, G_DROP_FULL, full_drops);
        read_expect(g, G_DROP_ABORT, abort_drops);
      end
      note($sformatf("%s checked", step));
    endtask


    task automatic expect_channel_state(int channel, int queue, int enqueued);
      for (int g = 0; g < GROUPS; g++) begin
        read_expect(g, g_queue(channel), queue);
        read_expect(g, g_enqueued(channel), enqueued);
      end
    endtask


    task automatic test_buffer();
      int s[4];
      int miss = 0;
      start_up();
      for (int i = 0; i < 4; i++) begin
        s[i] = stim.add_stream(i);
        load_stream(BROADCAST, s[i]);
      end

      // Aborted packets go ahead of the packets that take slots, on one port, so that every slot is
      // taken once by a packet that gives it back.
      set_cap(BROADCAST, 0, 3);
      for (int i = 0; i < 5; i++) begin
        if (i < 3)
          send_stream(0, s[0], 0, 2'b01, 0, 0, LONG, 0);
        send_stream(0, s[0]);
      end
      wait_ingress_idle();
      wait_cycles(30);
      expect_channel_state(0, 3, 3);
      expect_group_state("cap 3", SLOTS - 3, 2, 0, 3);

      set_cap(BROADCAST, 1, 1);
      send_stream(0, s[1], 0, 2'b01, 0, 0, LONG, 0);
      wait_ingress_idle();
      for (int i = 0; i < 4; i++)
        send_stream(i % 2, s[1]);
      wait_ingress_idle();
      wait_cycles(30);
      expect_channel_state(1, 1, 1);
      expect_group_state("cap 1, back to back", SLOTS - 4, 5, 0, 4);

      // an aborted packet gives its count back to the header right behind it
      set_cap(BROADCAST, 2, 1);
      send_stream(0, s[2], 0, 2'b01, 0, 0, LONG, 0);
      send_stream(0, s[2]);
      wait_ingress_idle();
      wait_cycles(30);
      expect_channel_state(2, 1, 1);
      expect_group_state("abort then hit at cap 1", SLOTS - 5, 5, 0, 5);
      set_cap(BROADCAST, 2, SLOTS);

      // fill to 79 slots on channel 0, each packet behind an aborted one, then a miss and a hit: the
      // hit takes the last slot
      set_cap(BROADCAST, 0, SLOTS);
      for (int i = 0; i < SLOTS - 6; i++) begin
        send_stream(0, s[0], 0, 2'b01, 0, 0, LONG, 0);
        send_stream(0, s[0]);
      end
      wait_ingress_idle();
      wait_cycles(30);
      expect_channel_state(0, SLOTS - 3, SLOTS - 3);
      expect_group_state("79 slots held", 1, 5, 0, SLOTS - 1);
      send(0, 16'(stim.rng.next()), stim.build_packet(13'(stim.rng.next()), 2'b01, 0));
      send_stream(0, s[3]);
      send_stream(0, s[3]);
      wait_ingress_idle();
      wait_cycles(30);
      expect_group_state("miss, hit into the last slot, then full", 0, 5, 1, SLOTS - 1);
      for (int g = 0; g < GROUPS; g++)
        read_expect(g, G_DROP_MISS, 1);

      // free one slot, then an aborted packet into it with a hit right behind
      set_pacing(BROADCAST, 3, 48128, 48128);
      wait_cycles(2 * mclk_period + 200);
      set_pacing(BROADCAST, 3, 0, 0);
      wait_cycles(2 * mclk_period + 20);
      expect_group_state("one packet sent", 1, 5, 1, SLOTS - 1);
      send_stream(0, s[2], 0, 2'b01, 0, 0, LONG, 0);
      send_stream(0, s[3]);
      send_stream(0, s[3]);
      wait_ingress_idle();
      wait_cycles(30);
      expect_group_state("abort into the last slot, hit behind it, then full", 0, 5, 2, SLOTS);
      drain();
      check_counters();
    endtask


    task automatic test_table();
      int s, t;
      entry_t old_entry, new_entry, seen;
      logic [7:0] set;
      start_up();
      open_pacing();
      s = stim.add_stream(1);
      set = stim.stream_set(s);
      capture_mode = 1;
      for (int offset = 0; offset < 14; offset++) begin
        longint issue, response;
        int first_id;
        int burst;
        int new_count[GROUPS];
        logic [3:0] old_cc;
        logic [3:0] new_cc;
        bit known;
        first_id = stim.next_id;
        burst = 5;
        old_cc = 4'(stim.rng.next());
        new_cc = 4'(stim.rng.next());
        known = stim.rng.chance(50);
        old_entry = make_entry(1, 1, stim.streams[s].tag, stim.streams[s].pid, 5'd1, 13'h0A1, old_cc, 4'(stim.rng.next()), 7'h11);
        new_entry = make_entry(1, known, stim.streams[s].tag, stim.streams[s].pid, 5'd2, 13'h1B2, new_cc,
                               stim.streams[s].next_cc - 4'd1, 7'h22);
        load_entry(BROADCAST, stim.streams[s].way, set, old_entry);
        captured.delete();
        fork
          begin
            wait_cycles(offset * 3);
            for (int i = 0; i < burst; i++)
              send_stream(i % 2, s);
          end
          begin
            logic [1:0] resp;
            write_expect(BROADCAST, G_TABLE_INDEX, {23'd0, 1'(stim.streams[s].way), set});
            write_expect(BROADCAST, G_TABLE_LO, new_entry[31:0]);
            write_expect(BROADCAST, G_TABLE_HI, new_entry[63:32]);
            issue = cycle;
            axi_write(reg_addr(BROADCAST, G_TABLE_CMD), 1, resp);
            response = cycle;
            if (resp !== OKAY)
              fail("table command refused");
          end
        join
        wait_ingress_idle();
        wait_cycles(burst * 60 + 100);
        foreach (new_count[g])
          new_count[g] = 0;
        if (captured.size() != burst * GROUPS)
          fail($sformatf("offset %0d: %0d packets sent, expected %0d", offset, captured.size(), burst * GROUPS));
        foreach (captured[i]) begin
          captured_t k;
          int unsigned id;
          int order;
          longint header;
          bit is_new, is_old;
          k = captured[i];
          id = ts_id(k.packet);
          order = int'(id) - first_id;
          header = header_log[header_log.size() - burst + order];
          is_new = k.channel == 2 && ts_pid(k.packet) == 13'h1B2;
          is_old = k.channel == 1 && ts_pid(k.packet) == 13'h0A1;
          if (!is_new && !is_old)
            fail($sformatf("offset %0d eg%0d: packet %0d on channel %0d with PID %h matches neither entry",
                           offset, k.group, id, k.channel, ts_pid(k.packet)));
          if (is_new && header < issue)
            fail($sformatf("offset %0d eg%0d: header at %0d saw the entry written at %0d", offset, k.group, header, issue));
          if (is_old && header > response)
            fail($sformatf("offset %0d eg%0d: header at %0d saw the old entry after the response at %0d",
                           offset, k.group, header, response));
          if (is_old && new_count[k.group] > 0)
            fail($sformatf("offset %0d eg%0d: old entry seen after the new one", offset, k.group));
          if (is_new) begin
            logic [3:0] expect_cc;
            expect_cc = new_cc + 4'(new_count[k.group]) + 4'd1;
            if (known && new_count[k.group] == 0 && ts_cc(k.packet) == new_entry[E_LCC_LSB +: 4])
              expect_cc = new_cc;
            if (ts_cc(k.packet) !== expect_cc && !(known && new_count[k.group] == 0))
              fail($sformatf("offset %0d eg%0d: counter %0d after the write, expected %0d", offset, k.group,
                             ts_cc(k.packet), expect_cc));
            new_count[k.group]++;
          end
        end
        note($sformatf("offset %0d: write issued at %0d, answered at %0d, group 0 saw the new entry in %0d of %0d",
                       offset, issue, response, new_count[0], burst));
        for (int g = offset % 4; g < GROUPS; g += 4) begin
          read_entry(g, stim.streams[s].way, set, seen);
          if (seen[63:E_OCC_LSB + 4] !== new_entry[63:E_OCC_LSB + 4] && seen[61:0] !== new_entry[61:0])
            fail($sformatf("offset %0d group %0d: entry %h read back, written %h", offset, g, seen, new_entry));
          else if (seen[E_TAG_LSB +: 16] !== new_entry[E_TAG_LSB +: 16] || seen[E_CHAN_LSB +: 5] !== 5'd2
                   || seen[E_OPID_LSB +: 13] !== 13'h1B2 || seen[6:0] !== 7'h22)
            fail($sformatf("offset %0d group %0d: written entry did not survive, read %h", offset, g, seen));
          else if (new_count[g] > 0 && !seen[E_KNOWN])
            fail($sformatf("offset %0d group %0d: known bit clear after a hit", offset, g));
        end
      end
      capture_mode = 0;

      // a commit to the last set issued while the table is being cleared
      t = stim.add_stream(4, SETS - 1);
      fork
        core_reset(12);
        begin
          wait (rst_n == 0);
          wait_cycles(6);
          write_expect(BROADCAST, G_TABLE_INDEX, {23'd0, 1'(stim.streams[t].way), 8'(SETS - 1)});
        end
      join
      begin
        entry_t e = stim.stream_entry(t);
        longint issue;
        write_expect(BROADCAST, G_TABLE_LO, e[31:0]);
        write_expect(BROADCAST, G_TABLE_HI, e[63:32]);
        issue = cycle;
        write_expect(BROADCAST, G_TABLE_CMD, 1);
        note($sformatf("last-set commit issued %0d cycles after rst_n rose, answered %0d cycles after",
                       issue - core_release_cycle, cycle - core_release_cycle));
        if (issue - core_release_cycle >= SETS)
          fail("the commit was issued after the table clear had ended, so the case was not exercised");
        for (int g = 0; g < GROUPS; g++)
          groups[g].table_way[stim.streams[t].way][SETS - 1] = e;
        for (int g = 0; g < GROUPS; g++) begin
          read_entry(g, stim.streams[t].way, SETS - 1, seen);
          if (seen !== e)
            fail($sformatf("group %0d: entry committed during the clear read back %h, written %h", g, seen, e));
        end
      end
      wait_tables_cleared();
      open_pacing();
      for (int i = 0; i < 4; i++)
        send_stream(i % 2, t);
      drain(0);
      check_counters();
    endtask


    task automatic expect_sent_cc(string what, logic [3:0] cc);
      for (int g = 0; g < GROUPS; g++)
        if (last_cc_seen[g] !== cc)
          fail($sformatf("%s: group %0d sent counter %0d, expected %0d", what, g, last_cc_seen[g], cc));
    endtask


    task automatic send_and_wait(int index, logic [1:0] afc, bit duplicate = 0, bit pcr = 0);
      int earlier = mon_packets[0];
      send_stream(0, index, 0, afc, duplicate, pcr);
      wait_ingress_idle();
      for (int i = 0; i < 400 && mon_packets[0] == earlier; i++)
        @(posedge clk);
      wait_cycles(4);
    endtask


    // The expected PCR is checked in every group, or in 'group' alone where the groups' offsets differ.
    task automatic pcr_case(int index, logic [32:0] base, logic [8:0] ext, int residence, logic [32:0] want_base,
                            logic [8:0] want_ext, int group = -1);
      int earlier = mon_packets[0];
      ts_t p;
      for (int g = 0; g < GROUPS; g++)
        eg_stall[g] = 1;
      p = stim.build_packet(stim.streams[index].pid, 2'b11, stim.streams[index].next_cc, 1, base, ext);
      stim.streams[index].next_cc++;
      send(0, stim.streams[index].tag, p);
      wait_ingress_idle();
      wait_cycles(60);
      mclk_requests = residence;
      while (mclk_requests > 0)
        @(posedge clk);
      wait_cycles(60);
      for (int g = 0; g < GROUPS; g++)
        eg_stall[g] = 0;
      for (int i = 0; i < 400 && mon_packets[0] == earlier; i++)
        @(posedge clk);
      wait_cycles(4);
      for (int g = 0; g < GROUPS; g++)
        if ((group < 0 || g == group)
            && (pcr_base(last_packet_seen[g]) !== want_base || pcr_ext(last_packet_seen[g]) !== want_ext))
          fail($sformatf("group %0d: residence %0d gave PCR %h/%0d, expected %h/%0d", g, residence,
                         pcr_base(last_packet_seen[g]), pcr_ext(last_packet_seen[g]), want_base, want_ext));
    endtask


    // A PCR packet waits at word 0 in every group while PCR_OFFSET is written, and egress takes word 0
    // at the first clk edge after the write response, the earliest edge at which the new value is due.
    // bready stays high, so the response follows the write as closely as the bridge allows.
    task automatic offset_at_response(int index, int block, logic [15:0] value);
      int earlier[GROUPS];
      longint due;
      for (int g = 0; g < GROUPS; g++) begin
        eg_stall[g] = 1;
        earlier[g] = mon_packets[g];
      end
      send_stream(0, index, 0, 2'b11, 0, 1);
      wait_ingress_idle();
      wait_cycles(60);

      // bvalid rises at an aclk edge and is taken at the next one, two clk edges on. Egress ready
      // is raised at that edge, so word 0 goes at the edge after.
      fork
        write_pcr_offset(block, value);
        begin
          do begin
            @(posedge clk);
            #(period_ns * 0.3);
          end while (s_axi_bvalid !== 1'b1);
          if (aclk) begin
            @(posedge clk);
            #(period_ns * 0.3);
          end
          for (int g = 0; g < GROUPS; g++)
            eg_stall[g] = 0;
        end
      join
      for (int i = 0; i < 200 && mon_packets[GROUPS - 1] == earlier[GROUPS - 1]; i++)
        @(posedge clk);
      wait_cycles(4);

      due = groups[block == BROADCAST ? 0 : block].offset_writes[$].t_end;
      for (int g = 0; g < GROUPS; g++)
        if (mon_packets[g] != earlier[g] + 1 || mon_word0_accept[g] != due)
          fail($sformatf("group %0d: word 0 accepted at %0d, not at %0d right after the PCR_OFFSET response, so the case was not exercised",
                         g, mon_word0_accept[g], due));
    endtask


    task automatic test_pcr();
      int s1, s2, s3;
      entry_t seen;
      ts_t p;
      logic [15:0] offsets[GROUPS] = '{16'hFFFF, 16'h0001, 16'h0100, 16'h8000, 16'h00FF, 16'h1234, 16'hA5A5, 16'h7F00};
      start_up();
      open_pacing();
      s1 = stim.add_stream(1);
      s2 = stim.add_stream(2);
      s3 = stim.add_stream(3);
      stim.streams[s1].next_cc = 5;
      load_stream(BROADCAST, s1, 0, 9, 5);
      stim.streams[s2].next_cc = 3;
      load_stream(BROADCAST, s2, 1, 0, 3);
      stim.streams[s3].next_cc = 14;
      load_stream(BROADCAST, s3, 1, 15, 13);
      wait_cycles(3 * mclk_period);

      // counters; known = 0 with a matching last counter is a new source
      send_and_wait(s1, 2'b01);
      expect_sent_cc("first packet of a new source", 10);
      send_and_wait(s1, 2'b01, 1);
      expect_sent_cc("duplicate", 10);
      send_and_wait(s1, 2'b10, 0, 1);
      expect_sent_cc("adaptation only", 10);
      send_and_wait(s1, 2'b01);
      expect_sent_cc("payload after adaptation only", 11);
      send_and_wait(s1, 2'b00);
      expect_sent_cc("reserved field control", 11);
      send_and_wait(s1, 2'b11, 0, 1);
      expect_sent_cc("payload with adaptation", 12);
      for (int i = 0; i < 5; i++)
        send_and_wait(s1, 2'b01);
      expect_sent_cc("output counter wrap", 1);
      send_and_wait(s2, 2'b01);
      expect_sent_cc("known duplicate", 0);
      send_and_wait(s2, 2'b01);
      expect_sent_cc("after a known duplicate", 1);
      send_and_wait(s3, 2'b01);
      send_and_wait(s3, 2'b01);
      send_and_wait(s3, 2'b01);
      expect_sent_cc("input counter wrap", 2);
      for (int g = 0; g < GROUPS; g++) begin
        read_entry(g, stim.streams[s1].way, stim.stream_set(s1), seen);
        if (seen !== groups[g].table_way[stim.streams[s1].way][stim.stream_set(s1)])
          fail($sformatf("group %0d: entry after the counter sequence %h, expected %h", g, seen,
                         groups[g].table_way[stim.streams[s1].way][stim.stream_set(s1)]));
        if (e_out_cc(seen) !== 4'd1 || e_last_cc(seen) !== 4'd12 || !e_known(seen))
          fail($sformatf("group %0d: entry counters out %0d last %0d known %0d", g, e_out_cc(seen), e_last_cc(seen),
                         e_known(seen)));
      end

      // PCR without a PCR: field control 01, zero adaptation length, flag clear
      p = stim.build_packet(stim.streams[s1].pid, 2'b01, stim.streams[s1].next_cc++);
      p = ts_put(p, 4, 8'h07);
      p = ts_put(p, 5, 8'h10);
      send(0, stim.streams[s1].tag, p, 40);
      p = stim.build_packet(stim.streams[s1].pid, 2'b11, stim.streams[s1].next_cc++, 1, 33'h12345, 9'd100);
      p = ts_put(p, 4, 8'h00);
      send(0, stim.streams[s1].tag, p, 40);
      p = stim.build_packet(stim.streams[s1].pid, 2'b11, stim.streams[s1].next_cc++, 0);
      send(0, stim.streams[s1].tag, p, 40);
      wait_ingress_idle();
      wait_cycles(300);

      // exact residences, with the master clock under control and egress stalled
      mclk_auto = 0;
      wait_cycles(40);
      pcr_case(s1, 33'h0_0000_1000, 9'd123, 0, 33'h0_0000_1000, 9'd123);
      pcr_case(s1, 33'h0_0000_1000, 9'd10, 1, 33'h0_0000_1000, 9'd12);
      pcr_case(s1, 33'h0_0000_1000, 9'd297, 1, 33'h0_0000_1000, 9'd299);
      pcr_case(s1, 33'h0_0000_1000, 9'd298, 1, 33'h0_0000_1001, 9'd0);
      pcr_case(s1, 33'h0_0000_1000, 9'd10, 113, 33'h0_0000_1001, 9'd7);
      pcr_case(s1, 33'h0_0000_1000, 9'd10, 114, 33'h0_0000_1001, 9'd10);
      pcr_case(s1, 33'h1_FFFF_FFFF, 9'd250, 300, 33'h0_0000_0002, 9'd141);
      pcr_case(s1, 33'h0_ABCD_0123, 9'd299, 700, 33'h0_ABCD_012A, 9'd44);

      // a PCR_OFFSET of its own in every group, 0xFFFF in group 0 and 1 in group 1
      foreach (offsets[g])
        write_pcr_offset(g, {16'hDEAD, offsets[g]});
      expect_pcr_offsets("offsets of each group", offsets);
      pcr_case(s1, 33'h0_0000_1000, 9'd10, 0, 33'h0_0000_1240, 9'd7, 0);
      pcr_case(s1, 33'h1_FFFF_FFFF, 9'd299, 3, 33'h0_0000_0000, 9'd9, 1);
      pcr_case(s1, 33'h1_FFFF_FE00, 9'd200, 700, 33'h0_0000_0046, 9'd243, 0);
      mclk_auto = 1;

      // PCR_OFFSET rewritten in steps of 1000 while packets leave every group
      begin
        int either = pcr_offset_either;
        int either_new = pcr_offset_either_new;
        wait_cycles(2 * mclk_period);
        fork
          for (int i = 0; i < 36; i++)
            send_stream(i % 2, s1, stim.rng.range(0, 20), 2'b11, 0, 1);
          for (int k = 0; k < 12; k++) begin
            wait_cycles(stim.rng.range(40, 120));
            write_pcr_offset(k % 9 == 8 ? BROADCAST : k % 9, 1000 * (k + 1));
          end
        join
        wait_ingress_idle();
        drain(0);
        note($sformatf("PCR_OFFSET writes: %0d packets had word 0 accepted between write address and response, %0d of them took the new value",
                       pcr_offset_either - either, pcr_offset_either_new - either_new));
      end

      // word 0 right after the response: a broadcast write, then the last group and the first
      offset_at_response(s1, BROADCAST, 16'h5A5A);
      offset_at_response(s1, GROUPS - 1, 16'h0F0F);
      offset_at_response(s1, 0, 16'hC3C3);
      check_counters();
    endtask


    task automatic pulse_master_clock(int steps);
      mclk_requests = steps;
      while (mclk_requests > 0)
        @(posedge clk);
      wait_cycles(30);
    endtask


    task automatic expect_tokens(string step, longint expected[CHANNELS]);
      for (int g = 0; g < GROUPS; g++)
        for (int ch = 0; ch < CHANNELS; ch++)
          read_expect(g, g_tokens(ch), 32'(expected[ch]));
      note($sformatf("%s: TOKENS checked in every group and channel", step));
    endtask


    // Two packets on every channel wait behind a stalled egress, then leave in round-robin order. The
    // master clock is stopped, so no refill lands between the picks.
    task automatic round_robin_all(int s[CHANNELS]);
      int target[GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        eg_stall[g] = 1;
        target[g] = mon_packets[g] + 2 * CHANNELS;
      end
      for (int i = 0; i < 2 * CHANNELS; i++)
        send_stream(i % 2, s[i % CHANNELS]);
      wait_ingress_idle();
      wait_cycles(60);
      for (int g = 0; g < GROUPS; g++) begin
        sent_order[g].delete();
        eg_stall[g] = 0;
      end
      for (int waited = 0; waited < 4000; waited += 20) begin
        bit done = 1;
        for (int g = 0; g < GROUPS; g++)
          done &= mon_packets[g] >= target[g];
        if (done)
          break;
        wait_cycles(20);
      end
      for (int g = 0; g < GROUPS; g++) begin
        int left[CHANNELS];
        int last;
        if (sent_order[g].size() != 2 * CHANNELS) begin
          fail($sformatf("group %0d sent %0d of %0d backed-up packets", g, sent_order[g].size(), 2 * CHANNELS));
          continue;
        end
        foreach (left[ch])
          left[ch] = 2;
        last = sent_order[g][0];
        left[last]--;
        for (int i = 1; i < 2 * CHANNELS; i++) begin
          int want = -1;
          for (int k = 1; k <= CHANNELS && want < 0; k++)
            if (left[(last + k) % CHANNELS] > 0)
              want = (last + k) % CHANNELS;
          if (sent_order[g][i] != want) begin
            fail($sformatf("group %0d: pick %0d went to channel %0d, round robin after %0d gives %0d", g, i,
                           sent_order[g][i], last, want));
            break;
          end
          last = want;
          left[last]--;
        end
      end
    endtask


    task automatic test_pacer();
      int s[CHANNELS];
      longint tokens = 0;
      int queued = 3;
      int sent = 0;
      longint rate[CHANNELS];
      longint depth[CHANNELS];
      longint expected[CHANNELS];
      start_up();
      for (int c = 0; c < CHANNELS; c++) begin
        s[c] = stim.add_stream(c);
        load_stream(BROADCAST, s[c]);
      end

      // token arithmetic, one master-time step at a time
      mclk_auto = 0;
      set_pacing(BROADCAST, 3, 12032, 50000);
      set_pacing(BROADCAST, 5, 7000, 20000);
      for (int i = 0; i < 3; i++)
        send_stream(i % 2, s[3]);
      wait_ingress_idle();
      wait_cycles(100);
      for (int step = 1; step <= 14; step++) begin
        if (step == 11) begin
          set_pacing(BROADCAST, 3, 30000, 50000);
          send_stream(0, s[3]);
          send_stream(1, s[3]);
          queued += 2;
          wait_ingress_idle();
          wait_cycles(60);
        end
        mclk_requests = 1;
        wait_cycles(150);
        tokens = token_step(tokens, groups[0].rate[3], groups[0].depth[3]);
        while (queued > 0 && tokens >= PACKET_COST) begin
          tokens -= PACKET_COST;
          queued--;
          sent++;
        end
        for (int g = 0; g < GROUPS; g++)
          check_equal($sformatf("step %0d group %0d packets sent on channel 3", step, g), groups[g].emitted[3], sent);
        read_expect(step % GROUPS, g_tokens(3), 32'(tokens));
        read_expect((step + 3) % GROUPS, g_tokens(5), step * 7000 < 20000 ? step * 7000 : 20000);
      end
      mclk_auto = 1;
      drain();

      // Deep buckets: emptied through a DEPTH of 0, then 253 steps at rates near the top of RATE, so that
      // every bucket passes 2^23 without reaching DEPTH. The last two steps land one above a DEPTH and
      // then one below the next.
      mclk_auto = 0;
      wait_cycles(2 * mclk_period);
      for (int c = 0; c < CHANNELS; c++) begin
        rate[c] = 'hF000 | stim.rng.range(0, 'hFFF) | (1 << (c % 16));
        set_pacing(BROADCAST, c, rate[c], 0);
      end
      pulse_master_clock(1);
      for (int c = 0; c < CHANNELS; c++)
        set_depth(c, 'hFF_FFFF);
      pulse_master_clock(253);
      for (int c = 0; c < CHANNELS; c++)
        set_depth(c, 254 * rate[c] - 1);
      pulse_master_clock(1);
      for (int c = 0; c < CHANNELS; c++) begin
        set_depth(c, 255 * rate[c]);
        expected[c] = 255 * rate[c] - 1;
      end
      pulse_master_clock(1);
      expect_tokens("253 steps into a deep bucket, then one above and one below DEPTH", expected);

      // Each bucket is cut down, lands one above a DEPTH and one below the next at a value V, and loses
      // two packets. V is random in one round and its complement in the other, so that every bit of
      // the bucket and the low ten bits of every pick result are seen at 0 and at 1 (the packet cost
      // has none of those bits).
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          depth[c] = round == 0 ? stim.rng.range('h10_F000, 'hEF_0000) : ~depth[c] & 'hFF_FFFF;
          set_depth(c, depth[c] - 2 * rate[c] + 1);
          expected[c] = depth[c] - 2 * PACKET_COST;
        end
        pulse_master_clock(1);
        for (int c = 0; c < CHANNELS; c++)
          set_depth(c, depth[c] - rate[c]);
        pulse_master_clock(1);
        for (int c = 0; c < CHANNELS; c++)
          set_depth(c, depth[c] + 1);
        pulse_master_clock(1);
        round_robin_all(s);
        expect_tokens(round == 0 ? "two picks after a random value" : "two picks after its complement", expected);
        if (round == 0) begin
          for (int c = 0; c < CHANNELS; c++)
            set_depth(c, 'hFF_FFFF);
          pulse_master_clock(260);
        end
      end
      mclk_auto = 1;
      wait_cycles(2 * mclk_period);

      // a packet linked to a channel as its only packet is taken, swept over the cycle of the take
      begin
        int seen;
        longint header;
        longint lone;
        seen = mon_packets[0];
        send_stream(0, s[8]);
        wait_ingress_idle();
        header = header_log[header_log.size() - 1];
        while (mon_packets[0] == seen)
          @(posedge clk);
        lone = mon_word46_accept[0] - header;
        note($sformatf("lone packet: header to word 46 in %0d cycles", lone));
        for (int offset = -8; offset <= 8; offset++) begin
          int count;
          count = header_log.size();
          send_stream(0, s[8]);
          send_stream(1, s[9]);
          while (header_log.size() == count)
            @(posedge clk);
          header = header_log[count];
          while (cycle < header + lone + 1 - 21 + offset)
            @(posedge clk);
          send_stream(0, s[9]);
          wait_ingress_idle();
          wait_cycles(120);
        end
      end
      drain(0);

      // The backpressure run reads the channel counters after traffic on every channel.
      check_counters(0);
    endtask


    task automatic test_backpressure();
      int packets = 200 * scale / 100;
      start_up();
      for (int c = 0; c < CHANNELS; c++)
        load_stream(BROADCAST, stim.add_stream(c));
      open_pacing();
      for (int g = 0; g < GROUPS; g++)
        eg_ready_percent[g] = 15 + 12 * g;
      for (int i = 0; i < packets; i++)
        send_stream(stim.rng.range(0, 1), stim.rng.range(0, CHANNELS - 1), stim.rng.chance(50) ? 0 : stim.rng.range(1, 40),
                    stim.rng.chance(20) ? 2'b11 : 2'b01, 0, 1);
      wait_ingress_idle();
      drain(0);
      check_counters();
    endtask


    // A PCR_OFFSET access whose response is on offer when rst_n falls. bready and rready are held low
    // until well into the reset, so the handshake completes while rst_n is low.
    task automatic response_through_core_reset(int kind, int block, logic [31:0] data, logic [31:0] expected);
      int id;
      axi_hold_responses = 1;
      id = axi_submit(kind, reg_addr(block, G_PCR_OFFSET), data, 4'hF);
      if (kind == AXI_READ)
        wait (s_axi_rvalid === 1'b1);
      else
        wait (s_axi_bvalid === 1'b1);
      fork
        core_reset(24);
        begin
          wait_cycles(14);
          axi_hold_responses = 0;
        end
      join
      wait (axi_completed > id);
      if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY || (kind == AXI_READ && axi_data_of[id] !== expected))
        fail($sformatf("%s of PCR_OFFSET offered before rst_n fell answered %b with %h", kind == AXI_READ ? "read" : "write",
                       axi_resp_of[id], axi_data_of[id]));
      wait_tables_cleared();
      if (axi_response_edge_of[id] >= core_release_cycle)
        fail("the response was not taken while rst_n was low, so the case was not exercised");
    endtask


    task automatic test_core_reset();
      int packets = 60 * scale / 100;
      int s[4];
      logic [31:0] value;
      logic [1:0] resp;
      longint accepted;
      int miss_stream;
      logic [15:0] offsets[GROUPS];
      logic [15:0] cleared[GROUPS];
      start_up();

      // responses on offer keep through rst_n, which clears PCR_OFFSET
      foreach (offsets[g]) begin
        offsets[g] = 16'h1C00 + 16'h0E1 * g;
        cleared[g] = 0;
        write_pcr_offset(g, offsets[g]);
      end
      response_through_core_reset(AXI_READ, 2, 0, offsets[2]);
      expect_pcr_offsets("after rst_n with a read response on offer", cleared);
      response_through_core_reset(AXI_WRITE, 5, 16'h0BAD, 0);
      expect_pcr_offsets("after rst_n with a write response on offer", cleared);

      for (int i = 0; i < 4; i++) begin
        s[i] = stim.add_stream(i + 4);
        load_stream(BROADCAST, s[i]);
      end
      miss_stream = stim.add_stream(9);
      open_pacing();
      write_expect(3, G_SCRATCH, 32'h1111_2222);
      foreach (offsets[g])
        write_pcr_offset(g, offsets[g]);
      for (int i = 0; i < packets; i++)
        send_stream(i % 2, s[stim.rng.range(0, 3)], stim.rng.range(0, 8), stim.rng.chance(30) ? 2'b11 : 2'b01, 0, 1);
      wait_cycles(400);

      // cut a register read off with the core reset
      fork
        begin
          axi_read(reg_addr(7, g_tokens(2)), value, resp);
          if (resp !== SLVERR)
            fail($sformatf("read cut off by rst_n answered %b, expected SLVERR", resp));
        end
        begin
          longint mark = last_ar_accept;
          while (last_ar_accept == mark)
            @(posedge aclk);
          @(posedge aclk);
          #(period_ns * 0.3);
          rst_n = 0;
          first_ready_after_release = -1;
        end
      join
      wait_cycles(2);
      flush_ingress();
      wait_cycles(2);
      send_stream(0, miss_stream);
      send_stream(1, miss_stream);
      fork
        begin
          wait_cycles(24);
          #(period_ns * 0.4);
          rst_n = 1;
        end
        begin
          write_pcr_offset(3, 32'h3333_4444);
          accepted = last_aw_accept;
        end
      join
      note($sformatf("write held through rst_n accepted %0d aclk cycles after the release", accepted - core_release_cycle / 2));
      if (accepted - core_release_cycle / 2 > 4)
        fail("write held through rst_n was not accepted in the first aclk cycles after the release");

      // ingress stays closed until every group has cleared its table
      begin
        int done = 0;
        int polls = 0;
        while (done < GROUPS && polls < 60) begin
          done = 0;
          polls++;
          for (int g = 0; g < GROUPS; g++) begin
            longint asked;
            asked = cycle;
            read_value(g, G_STATUS, value);
            if (value[0] === 1'b1)
              done++;
            else if (first_ready_after_release >= 0 && first_ready_after_release < asked)
              fail($sformatf("ingress ready rose at %0d while group %0d read STATUS 0 at %0d", first_ready_after_release,
                             g, asked));
          end
        end
        note($sformatf("ingress ready first high %0d cycles after the release", first_ready_after_release - core_release_cycle));
      end
      read_expect(3, G_SCRATCH, 0);
      cleared[3] = 16'h4444;
      expect_pcr_offsets("after rst_n in mid-traffic", cleared);
      read_value(TOP, T_MASTER_TIME, value);
      if (longint'(value) > master_count(cycle) - master_count(core_release_cycle) + 1
          || longint'(value) + 2 < master_count(cycle) - master_count(core_release_cycle))
        fail($sformatf("MASTER_TIME %0d after the release, %0d pulses counted by the bench", value,
                       master_count(cycle) - master_count(core_release_cycle)));

      // reload and send right away
      for (int i = 0; i < 4; i++)
        load_stream(BROADCAST, s[i]);
      open_pacing();
      for (int i = 0; i < packets; i++)
        send_stream(i % 2, s[stim.rng.range(0, 3)], 0, stim.rng.chance(50) ? 2'b11 : 2'b01, 0, 1);
      drain(0);
      check_counters();
    endtask


    task automatic areset_pulse();
      #(period_ns * 0.3);
      aresetn = 0;
      wait_cycles(20);
      #(period_ns * 0.3);
      aresetn = 1;
    endtask


    task automatic test_axi_reset();
      int packets = 80 * scale / 100;
      logic [31:0] value;
      logic [1:0] resp;
      logic [15:0] offsets[GROUPS];
      start_up();
      for (int c = 0; c < 8; c++)
        load_stream(BROADCAST, stim.add_stream(c));
      open_pacing();
      write_expect(0, G_SCRATCH, 32'hA0A0_0000);
      write_expect(7, G_SCRATCH, 32'h0707_0000);
      foreach (offsets[g]) begin
        offsets[g] = 16'h0400 * (g + 1) + 16'h0011 * g;
        write_pcr_offset(g, offsets[g]);
      end
      for (int i = 0; i < packets; i++)
        send_stream(i % 2, stim.rng.range(0, 7), stim.rng.range(0, 10), stim.rng.chance(30) ? 2'b11 : 2'b01, 0, 1);
      wait_cycles(300);

      // a write on its way when aresetn falls still lands
      fork
        axi_write(reg_addr(7, G_SCRATCH), 32'h0707_BEEF, resp);
        begin
          longint mark = last_aw_accept;
          while (last_aw_accept == mark)
            @(posedge aclk);
          areset_pulse();
        end
      join
      axi_read(reg_addr(0, G_SCRATCH), value, resp);
      if (resp !== OKAY || value !== 32'hA0A0_0000)
        fail($sformatf("first read after aresetn: %h (%b), expected A0A00000", value, resp));
      read_expect(7, G_SCRATCH, 32'h0707_BEEF);
      expect_pcr_offsets("after aresetn during a write", offsets);

      // a read on its way when aresetn falls: its data never reaches the next access
      fork
        axi_read(reg_addr(7, G_SCRATCH), value, resp);
        begin
          longint mark = last_ar_accept;
          while (last_ar_accept == mark)
            @(posedge aclk);
          areset_pulse();
        end
      join
      axi_write(reg_addr(0, G_SCRATCH), 32'hA0A0_1111, resp);
      if (resp !== OKAY)
        fail($sformatf("first write after aresetn answered %b", resp));
      read_expect(0, G_SCRATCH, 32'hA0A0_1111);
      read_expect(7, G_SCRATCH, 32'h0707_BEEF);

      // A PCR_OFFSET write still on its way when aresetn falls, its address and data accepted at the
      // third aclk edge before the fall, lands, and the first access after the release reads it.
      // Its response is dropped, so the model allows either value until then.
      begin
        tsr_offset_write change = new();
        int id;
        change.value = 16'h3A98;
        change.t_start = cycle;
        change.t_end = 64'h7FFF_FFFF_FFFF_FFFF;
        groups[6].offset_writes.push_back(change);
        id = axi_submit(AXI_WRITE, reg_addr(6, G_PCR_OFFSET), 32'h0000_3A98, 4'hF);
        begin
          longint mark = last_aw_accept;
          while (last_aw_accept == mark)
            @(posedge aclk);
          @(posedge aclk);
          areset_pulse();
        end
        wait (axi_completed > id);
        if (axi_aw_edge_of[id] < 0 || axi_w_edge_of[id] != axi_aw_edge_of[id] || axi_response_edge_of[id] >= 0)
          fail("PCR_OFFSET write not accepted whole, or answered, before aresetn fell, so the case was not exercised");
        change.t_start = axi_aw_edge_of[id];
        id = axi_submit(AXI_READ, reg_addr(6, G_PCR_OFFSET), 0, 0);
        wait (axi_completed > id);
        if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY || axi_data_of[id] !== 32'h3A98)
          fail($sformatf("first read of PCR_OFFSET after aresetn: %h (%b), expected 00003a98", axi_data_of[id],
                         axi_resp_of[id]));
        change.t_end = axi_response_edge_of[id] + 1;
        offsets[6] = 16'h3A98;
        expect_pcr_offsets("after aresetn during a PCR_OFFSET write", offsets);
      end
      wait_ingress_idle();
      drain(0);
      check_counters();

      // Both resets: aresetn falls with a write on its way, rst_n falls inside it and ends last. A
      // PCR_OFFSET read offered while rst_n is still low is taken in the first aclk cycles after.
      begin
        int id;
        logic [15:0] cleared[GROUPS];
        foreach (cleared[g])
          cleared[g] = 0;
        id = axi_submit(AXI_WRITE, reg_addr(7, G_SCRATCH), 32'h0707_CAFE, 4'hF);
        begin
          longint mark = last_aw_accept;
          while (last_aw_accept == mark)
            @(posedge aclk);
          #(period_ns * 0.3);
          aresetn = 0;
          wait_cycles(6);
          #(period_ns * 0.3);
          rst_n = 0;
          wait_cycles(14);
          #(period_ns * 0.3);
          aresetn = 1;
        end
        id = axi_submit(AXI_READ, reg_addr(5, G_PCR_OFFSET), 0, 0);
        wait_cycles(10);
        #(period_ns * 0.4);
        rst_n = 1;
        wait (axi_completed > id);
        if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY || axi_data_of[id] !== 0)
          fail($sformatf("first read of PCR_OFFSET after both resets: %h (%b), expected 0", axi_data_of[id],
                         axi_resp_of[id]));
        note($sformatf("read after both resets accepted %0d aclk cycles after rst_n rose", last_ar_accept - core_release_cycle / 2));
        if (last_ar_accept - core_release_cycle / 2 > 4)
          fail("read after both resets was not accepted in the first aclk cycles after rst_n rose");
        expect_pcr_offsets("after both resets", cleared);
        wait_tables_cleared();
        for (int c = 0; c < 8; c++)
          load_stream(BROADCAST, c);
        open_pacing();
        write_pcr_offset(BROADCAST, 16'h2710);
        for (int i = 0; i < 16; i++)
          send_stream(i % 2, i % 8, 0, 2'b11, 0, 1);
        wait_ingress_idle();
        drain(0);
        check_equal("packets left in the model after both resets", pending_packets(), 0);
      end
    endtask


    task automatic both_sop(int first, int second, int expected_first);
      int earlier = header_log.size();
      wait_cycles(1);
      send_stream(0, first);
      send_stream(1, second);
      wait_ingress_idle();
      if (header_log.size() < earlier + 2)
        fail("simultaneous sop beats were not both accepted");
      else begin
        if (header_port_log[earlier] != expected_first)
          fail($sformatf("simultaneous sop: port %0d went first, expected port %0d", header_port_log[earlier], expected_first));
        if (header_log[earlier + 1] - header_log[earlier] < BEATS)
          fail("second sop accepted less than 12 cycles after the first");
      end
      wait_cycles(300);
    endtask


    task automatic test_latency();
      int a, b, c;
      int value = -1;
      check_latency = 1;
      start_up();
      a = stim.add_stream(3);
      b = stim.add_stream(5);
      c = stim.add_stream(6);
      for (int g = 0; g < GROUPS; g++)
        load_stream(g, g < 4 ? a : b);
      load_stream(BROADCAST, c);
      open_pacing();
      wait_cycles(3 * mclk_period);
      both_sop(a, b, 0);
      send_stream(1, c);
      wait_ingress_idle();
      wait_cycles(300);
      both_sop(a, b, 0);
      send_stream(0, c);
      wait_ingress_idle();
      wait_cycles(300);
      both_sop(b, a, 1);
      for (int i = 0; i < 4; i++) begin
        send_stream(i % 2, c, 0, i == 2 ? 2'b11 : 2'b01, 0, 1);
        wait_ingress_idle();
        wait_cycles(300);
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (latency_max[g] > value)
          value = latency_max[g];
        note($sformatf("group %0d: header to word 0 from %0d to %0d cycles", g, latency_min[g], latency_max[g]));
      end
      if (value > 40)
        fail($sformatf("header to word 0 latency %0d cycles, above 40", value));
      $display("FIGURE header_to_word0_cycles %0d", value);
      drain(0);
      check_counters();
    endtask


    // Packets sent by the bench and not yet out of egress, in the group furthest behind.
    function automatic int enqueue_in_flight(int sent, int base[GROUPS]);
      int most = 0;
      for (int g = 0; g < GROUPS; g++)
        if (sent - (mon_packets[g] - base[g]) > most)
          most = sent - (mon_packets[g] - base[g]);
      return most;
    endfunction


    task automatic test_enqueue_count();
      int packets = ENQUEUE_PACKETS * scale / 100;
      int base[GROUPS];
      int s;
      logic [31:0] value;
      longint start;
      start_up();
      mclk_period = ENQUEUE_MCLK_PERIOD;
      s = stim.add_stream(enqueue_channel(0));
      for (int g = 0; g < GROUPS; g++) begin
        load_stream(g, s, 0, 0, 0, enqueue_channel(g));
        set_pacing(g, enqueue_channel(g), 'hFFFF, 'hFF_FFFF);
      end
      // The run takes about 50 cycles a packet, well beyond the watchdog of the shorter runs.
      watchdog_end = cycle + watchdog + 52 * packets;
      foreach (base[g])
        base[g] = mon_packets[g];
      start = cycle;
      for (int i = 0; i < packets; i++) begin
        while (enqueue_in_flight(i, base) >= ENQUEUE_IN_FLIGHT)
          @(posedge clk);
        send_stream(i % 2, s);
      end
      wait_ingress_idle();
      wait_cycles(60);
      $display("enqueue_count: %0d packets linked in %0d cycles, %0.2f cycles a packet", packets, cycle - start,
               real'(cycle - start) / real'(packets));
      if (packets < 4096)
        note($sformatf("%0d packets do not reach bit 12 of ENQUEUED", packets));
      // Every packet is linked once its last beat is in, whether or not egress has sent it.
      for (int g = 0; g < GROUPS; g++) begin
        read_value(g, g_enqueued(enqueue_channel(g)), value);
        check_equal($sformatf("group %0d ENQUEUED[%0d] with the last packets still queued", g, enqueue_channel(g)),
                    value, packets);
      end
      drain(0);
      for (int g = 0; g < GROUPS; g++)
        check_equal($sformatf("group %0d packets sent on channel %0d", g, enqueue_channel(g)),
                    groups[g].emitted[enqueue_channel(g)], packets);
      check_counters();
    endtask


    // Stray beats back to back on both ports while mclk_sync toggles every cycle, so that both
    // PORTn_STRAY_BEATS and MASTER_TIME carry into their high half in one window.
    task automatic test_counter_carry();
      int events = CARRY_EVENTS * scale / 100;
      logic [31:0] time_start, time_end;
      beat_t b;
      start_up();
      mclk_auto = 0;
      wait_cycles(8);
      read_value(TOP, T_MASTER_TIME, time_start);
      watchdog_end = cycle + watchdog + 2 * events;

      b.sop = 0;
      b.eop = 0;
      b.gap = 0;
      for (int i = 0; i < events; i++) begin
        b.data = {4{32'(i)}};
        push_beat(0, b);
        push_beat(1, b);
      end
      mclk_requests = events;
      wait (mclk_requests == 0);
      wait_ingress_idle();
      wait_cycles(8);

      if (events < 65536)
        note($sformatf("%0d events do not reach the high half of the counters", events));
      read_value(TOP, T_MASTER_TIME, time_end);
      check_equal("MASTER_TIME steps over the burst", longint'(time_end - time_start), events);
      check_equal("stray beats seen at port 0", port_stray_beats[0], events);
      check_equal("stray beats seen at port 1", port_stray_beats[1], events);
      check_counters();
    endtask


    task automatic write_read_same_edge(int block, int offset, logic [31:0] data);
      int id = axi_submit(AXI_WRITE_READ, reg_addr(block, offset), data, 4'hF);
      wait (axi_completed > id);
      if (axi_resp_of[id] !== OKAY || axi_data_of[id] !== data)
        fail($sformatf("read offered with a write at one edge returned %h (%b), expected %h", axi_data_of[id],
                       axi_resp_of[id], data));
      if (last_aw_accept != last_ar_accept)
        note($sformatf("write and read addresses accepted at aclk %0d and %0d, not at one edge", last_aw_accept,
                       last_ar_accept));
    endtask


    task automatic check_rw(int block, int offset, logic [31:0] mask, logic [31:0] reset_value);
      read_expect(block, offset, reset_value);
      write_expect(block, offset, 32'hFFFF_FFFF);
      read_expect(block, offset, mask);
      write_expect(block, offset, reset_value);
      read_expect(block, offset, reset_value);
    endtask

    task automatic check_ro(int block, int offset, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
      read_expect(block, offset, value, OKAY, mask);
      write_expect(block, offset, ~value, SLVERR);
      read_expect(block, offset, value, OKAY, mask);
    endtask


    // CAP, RATE and DEPTH of every channel in every group: the reset values, then values written to every
    // group at once. Each value is distinct per channel and has the bits opposite to the reset value,
    // apart from one or two bits that tell the channels apart, and sets every bit above its field.
    task automatic sweep_channel_settings();
      logic [31:0] value[CHANNELS][3];
      logic [31:0] mask[3] = '{32'h7F, 32'hFFFF, 32'hFF_FFFF};
      int ready = axi_ready_percent;
      int pairs = 0;
      axi_ready_percent = 100;
      for (int g = 0; g < GROUPS; g++)
        for (int c = 0; c < CHANNELS; c++) begin
          read_expect(g, g_cap(c), SLOTS);
          read_expect(g, g_rate(c), 0);
          read_expect(g, g_depth(c), 0);
        end
      for (int c = 0; c < CHANNELS; c++) begin
        value[c][0] = ~32'h7F | (7'(~SLOTS));
        value[c][1] = 32'hFFFF_FFFF ^ (32'd1 << (c % 16));
        value[c][2] = 32'hFFFF_FFFF ^ (32'd1 << c);
        if (c >= 16)
          value[c][1] ^= 32'd1 << ((c + 8) % 16);
      end
      for (int i = 0; i < 7; i++)
        value[1 + i][0] ^= 32'd1 << i;
      for (int i = 0; i < 7 && pairs < CHANNELS - 8; i++)
        for (int j = i + 1; j < 7 && pairs < CHANNELS - 8; j++) begin
          value[8 + pairs][0] ^= (32'd1 << i) | (32'd1 << j);
          pairs++;
        end
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 3; k++)
          write_expect(BROADCAST, g_cap(c) + 4 * k, value[c][k]);
      for (int g = 0; g < GROUPS; g++)
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < 3; k++)
            read_expect(g, g_cap(c) + 4 * k, value[c][k] & mask[k]);
      axi_ready_percent = ready;
    endtask


    task automatic test_registers();
      logic [31:0] value;
      logic [1:0] resp;
      entry_t seen;
      start_up();
      axi_ready_percent = 40;

      // top level
      check_ro(TOP, T_ID, 32'h5453_5201);
      check_ro(TOP, T_CONFIG, {8'd0, 8'(SLOTS), 8'(GROUPS), 8'(CHANNELS)});
      read_value(TOP, T_MASTER_TIME, value);
      if (longint'(value) > master_count(cycle) || longint'(value) + 2 < master_count(cycle - 200))
        fail($sformatf("MASTER_TIME %0d, bench counted %0d pulses", value, master_count(cycle)));
      write_expect(TOP, T_MASTER_TIME, 0, SLVERR);
      check_rw(TOP, T_SCRATCH, 32'hFFFF_FFFF, 0);
      write_expect(TOP, T_SCRATCH, 32'h5A5A_A5A5);
      read_expect(TOP, T_SCRATCH, 32'h5A5A_A5A5);
      write_expect(TOP, T_SCRATCH, 0);
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 4; k++)
          check_ro(TOP, t_port(p, k), 0);

      // groups: the read-only channel registers of every channel in group 0, of the last one elsewhere
      for (int g = 0; g < GROUPS; g++) begin
        check_ro(g, G_STATUS, 1);
        check_rw(g, G_SCRATCH, 32'hFFFF_FFFF, 0);
        check_ro(g, G_FREE_SLOTS, SLOTS);
        check_rw(g, G_PCR_OFFSET, 32'hFFFF, 0);
        check_rw(g, G_TABLE_INDEX, 32'h1FF, 0);
        check_rw(g, G_TABLE_LO, 32'hFFFF_FFFF, 0);
        check_rw(g, G_TABLE_HI, 32'hFFFF_FFFF, 0);
        for (int offset = G_DROP_MISS; offset <= G_DROP_ABORT; offset += 4)
          check_ro(g, offset, 0);
        for (int c = 0; c < CHANNELS; c++) begin
          if (c == CHANNELS - 1) begin
            check_ro(g, g_queue(c), 0);
            check_ro(g, g_enqueued(c), 0);
            check_ro(g, g_tokens(c), 0);
          end else if (g == 0) begin
            read_expect(g, g_queue(c), 0);
            read_expect(g, g_enqueued(c), 0);
            read_expect(g, g_tokens(c), 0);
          end
        end
        write_expect(g, G_TABLE_CMD, 0, SLVERR);
        write_expect(g, G_TABLE_CMD, 3, SLVERR);
        read_expect(g, G_TABLE_CMD, 0, SLVERR);
      end
      sweep_channel_settings();

      // refused accesses change nothing
      write_expect(4, G_SCRATCH, 32'h4444_4444);
      write_expect(4, G_SCRATCH, 32'h1234_5678, SLVERR, 4'b0111);
      write_expect(4, G_SCRATCH, 32'h1234_5678, SLVERR, 4'b1000);
      write_expect(4, G_SCRATCH, 32'h1234_5678, SLVERR, 4'b0000);
      write_expect(TOP, T_SCRATCH, 32'h1234_5678, SLVERR, 4'b1110);
      read_expect(4, G_SCRATCH, 32'h4444_4444);
      read_expect(TOP, T_SCRATCH, 0);
      begin
        int group_holes[7] = '{'h030, 'h0FC, 'h400 + 'h10 * CHANNELS, 'h800 + 4 * CHANNELS, 'hC00 + 4 * CHANNELS, 'h8000, 'hFFFC};
        int top_holes[4] = '{'h030, 'h034, 'h100, 'hFFFC};
        foreach (group_holes[i]) begin
          read_expect(2, group_holes[i], 0, SLVERR);
          write_expect(2, group_holes[i], 1, SLVERR);
          write_expect(BROADCAST, group_holes[i], 1, SLVERR);
        end
        foreach (top_holes[i]) begin
          read_expect(TOP, top_holes[i], 0, SLVERR);
          write_expect(TOP, top_holes[i], 1, SLVERR);
        end
      end
      for (int block = 9; block <= 14; block++) begin
        read_expect(block, G_SCRATCH, 0, SLVERR);
        write_expect(block, G_SCRATCH, 1, SLVERR);
      end
      read_expect(BROADCAST, G_SCRATCH, 0, SLVERR);
      read_expect(BROADCAST, G_STATUS, 0, SLVERR);
      read_expect(4, G_SCRATCH, 32'h4444_4444);

      // address bits [1:0] are ignored
      write_expect(5, G_SCRATCH + 2, 32'h5555_0002);
      read_expect(5, G_SCRATCH + 1, 32'h5555_0002);
      read_expect(5, G_SCRATCH + 3, 32'h5555_0002);

      // broadcast writes
      write_expect(BROADCAST, G_SCRATCH, 32'hB0B0_1515);
      write_expect(BROADCAST, g_cap(2), 5);
      write_expect(BROADCAST, G_FREE_SLOTS, 3, SLVERR);
      for (int g = 0; g < GROUPS; g++) begin
        read_expect(g, G_SCRATCH, 32'hB0B0_1515);
        read_expect(g, g_cap(2), 5);
        read_expect(g, G_FREE_SLOTS, SLOTS);
      end
      write_expect(BROADCAST, g_cap(2), SLOTS);

      // PCR_OFFSET: broadcast, one group apart, a partial strobe refused
      write_expect(BROADCAST, G_PCR_OFFSET, 32'h8421_A5C3);
      write_expect(4, G_PCR_OFFSET + 2, 32'h7BDE_5A3C);
      write_expect(4, G_PCR_OFFSET, 32'h0000_FFFF, SLVERR, 4'b0011);
      write_expect(BROADCAST, G_PCR_OFFSET, 32'h0000_FFFF, SLVERR, 4'b1101);
      for (int g = 0; g < GROUPS; g++)
        read_expect(g, G_PCR_OFFSET, g == 4 ? 32'h5A3C : 32'hA5C3);
      write_read_same_edge(3, G_PCR_OFFSET, 32'h0000_C35A);
      write_expect(BROADCAST, G_PCR_OFFSET, 0);
      read_expect(3, G_PCR_OFFSET, 0);

      // ordering
      for (int g = 0; g < GROUPS; g++) begin
        write_expect(g, G_SCRATCH, 32'hC0DE_0000 + g);
        read_expect(g, G_SCRATCH, 32'hC0DE_0000 + g);
        write_read_same_edge(g, G_SCRATCH, 32'hD00D_0000 + g);
      end
      write_read_same_edge(TOP, T_SCRATCH, 32'hD00D_0008);

      // table read command returns the entry
      load_entry(6, 1, 200, 64'hC123_4567_89AB_CDEF);
      write_expect(6, G_TABLE_LO, 0);
      write_expect(6, G_TABLE_HI, 0);
      read_entry(6, 1, 200, seen);
      if (seen !== 64'hC123_4567_89AB_CDEF)
        fail($sformatf("table entry read back %h", seen));
      read_entry(5, 1, 200, seen);
      if (seen !== 64'h0)
        fail($sformatf("group 5 entry changed by a write to group 6: %h", seen));
      load_entry(6, 1, 200, 64'h0);
    endtask


    task automatic expect_null_entry(string step, int g, int index, entry_t written);
      entry_t seen;
      read_entry(g, stim.streams[index].way, stim.stream_set(index), seen);
      if (seen !== written)
        fail($sformatf("%s: group %0d entry %h read back, written %h (output counter %0d, last input counter %0d, known %0d, written %0d, %0d, %0d)",
                       step, g, seen, written, e_out_cc(seen), e_last_cc(seen), e_known(seen), e_out_cc(written),
                       e_last_cc(written), e_known(written)));
    endtask


    task automatic expect_model_entry(string step, int g, int index);
      entry_t seen, want;
      want = groups[g].table_way[stim.streams[index].way][stim.stream_set(index)];
      read_entry(g, stim.streams[index].way, stim.stream_set(index), seen);
      if (seen !== want)
        fail($sformatf("%s: group %0d entry of PID %h read back %h, expected %h", step, g, stim.streams[index].pid, seen, want));
    endtask


    task automatic expect_enqueued(int sent_on[CHANNELS]);
      for (int g = 0; g < GROUPS; g++)
        for (int c = 0; c < CHANNELS; c++)
          if (sent_on[c] > 0)
            read_expect(g, g_enqueued(c), sent_on[c]);
    endtask


    task automatic expect_misses(int misses);
      for (int g = 0; g < GROUPS; g++)
        read_expect(g, G_DROP_MISS, misses);
    endtask


    task automatic test_null_packets();
      int r[4];
      int victim[3];
      int fill[8];
      int n1, nall, same, near_low, near_high, partner;
      logic [15:0] tag;
      logic [12:0] pid;
      entry_t n1_entry[GROUPS];
      entry_t nall_entry;
      int sent_on[CHANNELS];
      int misses = 0;
      int aborted = 0;
      int first_null;
      int kinds[4] = '{SHORT, LONG, SOP_MID, SHORT};
      int wheres[4] = '{3, 2, 6, 0};
      start_up();
      foreach (stim.set_use[s])
        stim.set_use[s] = 0;
      foreach (sent_on[c])
        sent_on[c] = 0;

      // NULLS AT THE FIRST READY AFTER RESET
      // Both ports offer a null from inside rst_n on, so the first header taken after the table clear
      // is a null. A broadcast entry for its tag with input PID 0x1FFF is committed during the clear.
      nall = stim.add_pid_stream(16'(stim.rng.next()), NULL_PACKET_PID, 8);
      nall_entry = make_entry(1, 0, stim.streams[nall].tag, NULL_PACKET_PID, 5'd8, 13'(stim.rng.next()),
                              4'(stim.rng.next()), stim.streams[nall].next_cc, 7'(stim.rng.next()));
      first_null = null_header_log.size();
      fork
        core_reset(12);
        begin
          wait (rst_n == 0);
          wait_cycles(6);
          first_ready_after_release = -1;
          send_stream(0, nall);
          send_stream(1, nall, 0, 2'b11, 0, 1);
          write_expect(BROADCAST, G_TABLE_INDEX, {23'd0, 1'(stim.streams[nall].way), stim.stream_set(nall)});
        end
      join
      begin
        longint issue;
        write_expect(BROADCAST, G_TABLE_LO, nall_entry[31:0]);
        write_expect(BROADCAST, G_TABLE_HI, nall_entry[63:32]);
        issue = cycle;
        write_expect(BROADCAST, G_TABLE_CMD, 1);
        if (issue - core_release_cycle >= SETS)
          fail("the null entry was committed after the table clear, so the case was not exercised");
        for (int g = 0; g < GROUPS; g++)
          groups[g].table_way[stim.streams[nall].way][stim.stream_set(nall)] = nall_entry;
      end
      wait_ingress_idle();
      wait_cycles(40);
      if (null_header_log.size() != first_null + 2 || null_header_log[first_null] != first_ready_after_release)
        fail($sformatf("first null header at %0d, first ingress ready at %0d, so the case was not exercised",
                       null_header_log.size() > first_null ? null_header_log[first_null] : -1, first_ready_after_release));
      note($sformatf("nulls taken %0d and %0d cycles after rst_n rose", null_header_log[first_null] - core_release_cycle,
                     null_header_log[first_null + 1] - core_release_cycle));
      for (int g = 0; g < GROUPS; g++)
        expect_null_entry("nulls at the first ready", g, nall, nall_entry);
      expect_group_state("nulls at the first ready", SLOTS, 0, 0, 0);
      expect_misses(0);
      check_port_counters();

      // STREAMS
      // n1 is a null stream in way 1 of a set whose way 0 holds a stream of channel 10. Its entry is
      // in four groups: channel 4 in groups 1 and 3, channel 7 in group 5 and an invalid channel in
      // group 6. PIDs 0x1FFE and 0x0FFF with its tag are streams in every group.
      for (int c = 0; c < 4; c++) begin
        r[c] = stim.add_stream(c);
        load_stream(BROADCAST, r[c]);
      end
      foreach (victim[i]) begin
        victim[i] = stim.add_stream(i == 0 ? 4 : i == 1 ? 7 : 8);
        load_stream(BROADCAST, victim[i]);
      end
      do begin
        tag = 16'(stim.rng.next());
        tag[7:0] = tag[15:8] ^ 8'hE0 ^ 8'(stim.rng.next());
      end while (stim.set_use[tsr_hash(tag, NULL_PACKET_PID)] != 0 || stim.set_use[tsr_hash(tag, 13'h1FFE)] != 0
                 || stim.set_use[tsr_hash(tag, 13'h0FFF)] != 0);
      same = stim.add_stream(10, tsr_hash(tag, NULL_PACKET_PID));
      load_stream(BROADCAST, same);
      n1 = stim.add_pid_stream(tag, NULL_PACKET_PID, 4);
      foreach (n1_entry[g])
        n1_entry[g] = '0;
      n1_entry[1] = stim.stream_entry(n1, 0, 4'(stim.rng.next()), stim.streams[n1].next_cc);
      n1_entry[3] = stim.stream_entry(n1, 1, 4'(stim.rng.next()), stim.streams[n1].next_cc + 4'd8);
      n1_entry[5] = stim.stream_entry(n1, 1, 4'(stim.rng.next()), stim.streams[n1].next_cc + 4'd3, 7);
      n1_entry[6] = stim.stream_entry(n1, 0, 4'(stim.rng.next()), 0, CHANNELS + 2);
      foreach (n1_entry[g])
        if (n1_entry[g] != 0)
          load_entry(g, stim.streams[n1].way, stim.stream_set(n1), n1_entry[g]);
      near_low = stim.add_pid_stream(tag, 13'h1FFE, 5);
      load_stream(BROADCAST, near_low, 1, 4'(stim.rng.next()), stim.streams[near_low].next_cc - 4'd1);
      near_high = stim.add_pid_stream(tag, 13'h0FFF, 6);
      load_stream(BROADCAST, near_high, 0, 4'(stim.rng.next()), 0);
      do
        pid = 13'(stim.rng.next());
      while (pid == NULL_PACKET_PID || stim.set_use[tsr_hash(stim.streams[nall].tag, pid)] != 0);
      partner = stim.add_pid_stream(stim.streams[nall].tag, pid, 9);
      load_stream(BROADCAST, partner);
      fill = '{r[0], r[1], r[2], r[3], near_low, near_high, partner, same};
      open_pacing();

      // NULLS IN MID-TRAFFIC
      for (int i = 0; i < 64; i++) begin
        int port, gap, index;
        logic [1:0] afc;
        port = stim.rng.range(0, 1);
        gap = stim.rng.chance(50) ? 0 : stim.rng.range(1, 24);
        afc = 2'(stim.rng.next());
        index = -1;
        case (i % 8)
          0: send_stream(port, n1, gap, afc, 0, afc[1]);
          3: send_stream(port, nall, gap, afc, 0, afc[1]);
          2: index = near_low;
          5: index = near_high;
          6: index = i % 16 == 6 ? partner : same;
          default: index = r[stim.rng.range(0, 3)];
        endcase
        if (i % 16 == 15) begin
          send_stream(port, i % 32 == 15 ? n1 : nall, gap, 2'b01, 0, 0, kinds[i / 16], wheres[i / 16]);
        end else if (i % 16 == 7) begin
          do
            pid = 13'(stim.rng.next());
          while (pid == NULL_PACKET_PID);
          send(port, 16'(stim.rng.next()), stim.build_packet(pid, 2'b01, 4'(stim.rng.next())), gap);
          misses++;
        end else if (i == 50) begin
          send_stream(port, r[0], gap, 2'b01, 0, 0, SHORT, 5);
          aborted++;
        end else if (index >= 0) begin
          send_stream(port, index, gap, afc == 2'b00 ? 2'b01 : afc, (index == near_low || index == near_high) && i % 5 == 0,
                      afc[1]);
          sent_on[stim.streams[index].channel]++;
        end
      end
      wait_ingress_idle();
      drain(0);
      expect_misses(misses);
      expect_group_state("nulls in mid-traffic", SLOTS, 0, 0, aborted);
      for (int g = 0; g < GROUPS; g++) begin
        expect_null_entry("nulls in mid-traffic", g, n1, n1_entry[g]);
        if (g == 0 || g == GROUPS - 1)
          expect_null_entry("nulls in mid-traffic", g, nall, nall_entry);
        expect_model_entry("nulls in mid-traffic", g, g % 2 ? near_high : near_low);
      end

      // TABLE COMMANDS AROUND NULL LOOKUPS
      // The n1 entry is written or read while a burst of nulls of its set, with one hit on way 0 among
      // them, is looked up. The entry holds PID 0x1FFF before the command, after it, or both. The
      // burst starts from 12 cycles ahead of the command to 32 cycles after it.
      begin
        logic [7:0] set = stim.stream_set(n1);
        int way = stim.streams[n1].way;
        int exercised = 0;
        for (int offset = 0; offset < 8; offset++) begin
          entry_t null_like, other, old_entry, new_entry;
          bit read_command = offset % 4 == 1;
          int reader = offset % GROUPS;
          int first = null_header_log.size();
          int in_window = 0;
          longint issue, response;
          null_like = make_entry(1, stim.rng.chance(50), tag, NULL_PACKET_PID, 5'd4, 13'(stim.rng.next()),
                                 4'(stim.rng.next()), 4'(stim.rng.next()), 7'(stim.rng.next()));
          other = make_entry(1, 0, tag ^ 16'h0101, NULL_PACKET_PID ^ 13'h0101, 5'd4, 13'(stim.rng.next()),
                             4'(stim.rng.next()), 4'(stim.rng.next()), 7'(stim.rng.next()));
          old_entry = offset % 3 == 1 ? other : null_like;
          new_entry = offset % 3 == 2 ? other : null_like ^ 64'h0000_0000_0000_7F80;
          load_entry(BROADCAST, way, set, old_entry);
          if (read_command) begin
            write_expect(reader, G_TABLE_LO, ~old_entry[31:0]);
            write_expect(reader, G_TABLE_HI, ~old_entry[63:32]);
          end
          write_expect(read_command ? reader : BROADCAST, G_TABLE_INDEX, {23'd0, 1'(way), set});
          if (!read_command) begin
            write_expect(BROADCAST, G_TABLE_LO, new_entry[31:0]);
            write_expect(BROADCAST, G_TABLE_HI, new_entry[63:32]);
          end
          fork
            begin
              wait_cycles(offset * 4);
              for (int i = 0; i < 5; i++)
                if (i == 2)
                  send_stream(i % 2, same);
                else
                  send_stream(i % 2, n1);
              sent_on[stim.streams[same].channel]++;
            end
            begin
              logic [1:0] resp;
              wait_cycles(12);
              issue = cycle;
              axi_write(reg_addr(read_command ? reader : BROADCAST, G_TABLE_CMD), read_command ? 2 : 1, resp);
              response = cycle;
              if (resp !== OKAY)
                fail("table command refused");
            end
          join
          wait_ingress_idle();
          wait_cycles(60);
          for (int k = first; k < null_header_log.size(); k++)
            if (null_header_log[k] >= issue && null_header_log[k] <= response)
              in_window++;
          if (in_window > 0)
            exercised++;
          if (read_command) begin
            logic [31:0] low, high;
            read_value(reader, G_TABLE_LO, low);
            read_value(reader, G_TABLE_HI, high);
            if ({high, low} !== old_entry)
              fail($sformatf("offset %0d group %0d: read command around nulls returned %h, entry %h", offset, reader,
                             {high, low}, old_entry));
            new_entry = old_entry;
          end
          for (int g = 0; g < GROUPS; g++)
            groups[g].table_way[way][set] = new_entry;
          for (int g = offset % 4; g < GROUPS; g += 4)
            expect_null_entry($sformatf("%s command at offset %0d", read_command ? "read" : "write", offset), g, n1, new_entry);
          note($sformatf("offset %0d: %s command issued at %0d, answered at %0d, %0d null headers in between", offset,
                         read_command ? "read" : "write", issue, response, in_window));
        end
        if (exercised < 7)
          fail($sformatf("null headers fell between a table command and its response at %0d offsets only", exercised));
      end

      drain(0);
      expect_misses(misses);
      for (int g = 0; g < GROUPS; g++)
        expect_null_entry("after the table commands", g, nall, nall_entry);
      check_counters();

      // CAPS AND A FULL POOL
      // Nothing leaves the groups. Nulls of both tags go ahead of one hit on each channel at cap 1,
      // then sit behind 79 held slots and behind a full pool. The run ends with the packets held,
      // because draining 80 packets would take over 4,000 cycles.
      for (int c = 0; c <= 10; c++)
        set_depth(c, 0);
      wait_cycles(2 * mclk_period);
      foreach (victim[i])
        set_cap(BROADCAST, stim.streams[victim[i]].channel, 1);
      for (int k = 0; k < 3; k++) begin
        send_stream(k % 2, n1);
        send_stream(1 - k % 2, nall);
      end
      foreach (victim[i]) begin
        send_stream(0, victim[i]);
        sent_on[stim.streams[victim[i]].channel]++;
      end
      foreach (victim[i])
        send_stream(1, victim[i]);
      wait_ingress_idle();
      wait_cycles(30);
      foreach (victim[i])
        expect_channel_state(stim.streams[victim[i]].channel, 1, sent_on[stim.streams[victim[i]].channel]);
      expect_group_state("nulls ahead of hits at cap 1", SLOTS - 3, 3, 0, aborted);

      for (int i = 0; i < SLOTS - 4; i++) begin
        send_stream(i % 2, fill[i % 8]);
        sent_on[stim.streams[fill[i % 8]].channel]++;
      end
      wait_ingress_idle();
      for (int k = 0; k < 2; k++) begin
        send_stream(k, n1);
        send_stream(1 - k, nall, 0, 2'b11, 0, 1);
      end
      wait_ingress_idle();
      wait_cycles(30);
      expect_group_state("nulls behind 79 held slots", 1, 3, 0, aborted);
      send_stream(0, r[0]);
      sent_on[0]++;
      send_stream(1, n1);
      send_stream(0, nall);
      send_stream(1, n1, 0, 2'b01, 0, 0, SHORT, 4);
      send_stream(0, r[1]);
      wait_ingress_idle();
      wait_cycles(30);
      expect_group_state("nulls and a hit behind a full pool", 0, 3, 1, aborted);
      expect_misses(misses);
      expect_enqueued(sent_on);
    endtask


    // Returns 0.3 of a cycle after clk edge 'clk_edge', with 'cycle' one above it.
    task automatic after_edge(longint clk_edge);
      while (cycle <= clk_edge) begin
        @(posedge clk);
        #(period_ns * 0.3);
      end
    endtask


    // Cycle of the n-th header of port p in header_log from index 'mark' on, waiting for it.
    task automatic wait_header(int p, int mark, int n, output longint t);
      int waited = 0;
      t = -1;
      forever begin
        int seen = 0;
        for (int i = mark; i < header_log.size(); i++) begin
          if (header_port_log[i] == p)
            seen++;
          if (header_port_log[i] == p && seen == n) begin
            t = header_log[i];
            return;
          end
        end
        @(posedge clk);
        #(period_ns * 0.3);
        if (++waited > 4000) begin
          fail($sformatf("header %0d of port %0d never accepted", n, p));
          return;
        end
      end
    endtask


    task automatic lone_link(int port, int s[LONE_STREAMS]);
      int mark = header_log.size();
      int spaced = 0;
      longint first, last;
      @(posedge clk);
      #(period_ns * 0.3);
      link_trace.delete();
      link_trace_on = 1;
      for (int i = 0; i < LONE_PACKETS; i++) begin
        if (i % 23 == 22)
          send(port, 16'(stim.rng.next()), stim.build_packet(13'(stim.rng.next()), 2'b01, 4'(stim.rng.next())));
        else if (i % 7 == 3)
          send_stream(port, s[i % LONE_STREAMS], 0, 2'b11, 0, 1);
        else
          send_stream(port, s[i % LONE_STREAMS]);
      end
      wait_ingress_idle();
      link_trace_on = 0;

      check_equal($sformatf("headers of link %0d alone", port), header_log.size() - mark, LONE_PACKETS);
      if (header_log.size() - mark != LONE_PACKETS)
        return;
      for (int i = mark; i < header_log.size(); i++) begin
        if (header_port_log[i] != port)
          fail($sformatf("header from port %0d while link %0d ran alone", header_port_log[i], port));
        if (i > mark && header_log[i] - header_log[i - 1] != BEATS)
          fail($sformatf("link %0d alone: sop %0d accepted %0d cycles after the one before, expected %0d", port,
                         i - mark, header_log[i] - header_log[i - 1], BEATS));
        else if (i > mark)
          spaced++;
      end

      // the stimulus is one saturated link
      first = header_log[mark];
      last = header_log[header_log.size() - 1] + BEATS - 1;
      foreach (link_trace[k]) begin
        if (link_trace[k].valid[1 - port] !== 1'b0)
          fail($sformatf("port %0d offered a beat at %0d while link %0d ran alone", 1 - port, link_trace[k].cycle, port));
        if (link_trace[k].cycle >= first && link_trace[k].cycle <= last && link_trace[k].valid[port] !== 1'b1)
          fail($sformatf("link %0d front end paused at %0d", port, link_trace[k].cycle));
      end
      note($sformatf("link %0d alone: %0d sop beats at 12 cycles from the one before, %0d cycles for %0d packets",
                     port, spaced, last + 1 - first, LONE_PACKETS));
    endtask


    // Port 'first' sends two packets and then the tail. Unless 'ask' is -1, the other port holds one
    // packet back and offers its sop beat from 'ask' cycles after the first port's last beat. The sop
    // beats that follow are expected 'other_sop' and 'first_sop' cycles after that last beat.
    task automatic slot_case(string name, int first, int tail, int ask, int other_sop, int first_sop,
                             int s[LONE_STREAMS]);
      int other = 1 - first;
      int mark = header_log.size();
      logic [31:0] strays_before[2];
      logic [31:0] strays;
      longint start, t_sop, t_last, t_ask, t_other, t_next;
      link_sample_t x;

      if (tail == TAIL_STRAY)
        for (int p = 0; p < 2; p++)
          read_value(TOP, t_port(p, 3), strays_before[p]);
      @(posedge clk);
      #(period_ns * 0.3);
      link_trace.delete();
      link_trace_on = 1;
      start = cycle;
      if (ask >= 0) begin
        ing_hold[other] = 1;
        send_stream(other, s[8 + other]);
      end
      send_stream(first, s[first]);
      send_stream(first, s[2 + first]);
      if (tail == TAIL_STRAY)
        send_stray(first, 0);
      send_stream(first, s[4 + first], tail == TAIL_PAUSE ? 1 : 0);

      // the driver offers a released beat two edges later
      wait_header(first, mark, 2, t_sop);
      if (ask >= 0) begin
        after_edge(t_sop + BEATS - 3 + ask);
        ing_hold[other] = 0;
      end
      wait_ingress_idle();
      wait_cycles(4);
      link_trace_on = 0;
      if (t_sop < 0)
        return;

      t_last = next_accept(first, t_sop + 1, 1'b0, 1'b1);
      if (t_last - t_sop != BEATS - 1) begin
        fail($sformatf("%s: beat 11 of port %0d at %0d, %0d cycles after its sop", name, first, t_last, t_last - t_sop));
        return;
      end
      if (ask >= 0) begin
        t_ask = next_ask(other, start);
        if (t_ask != t_last + ask)
          fail($sformatf("%s: port %0d asked %0d cycles after the last beat of port %0d, not %0d, so the case was not exercised",
                         name, other, t_ask - t_last, first, ask));
        t_other = next_accept(other, start, 1'b1, 1'bx);
        if (t_other - t_last != other_sop)
          fail($sformatf("%s: sop of port %0d accepted %0d cycles after the last beat of port %0d, expected %0d", name,
                         other, t_other - t_last, first, other_sop));
      end
      t_next = next_accept(first, t_last + 1, 1'b1, 1'bx);
      if (t_next - t_last != first_sop)
        fail($sformatf("%s: next sop of port %0d accepted %0d cycles after its last beat, expected %0d", name, first,
                       t_next - t_last, first_sop));

      if (ask == 0 && link_at(t_last + 1).ready[first] !== 1'b0)
        fail($sformatf("%s: ing%0d_ready still high after its last beat", name, first));
      if (tail == TAIL_PAUSE) begin
        x = link_at(t_last + 1);
        if (x.valid[first] !== 1'b0)
          fail($sformatf("%s: front end of port %0d did not pause", name, first));
        if (x.ready[first] !== 1'b1)
          fail($sformatf("%s: ing%0d_ready low in the cycle after its last beat, with the other port idle then", name, first));
        x = link_at(t_last + 2);
        if (x.ready[first] !== 1'b0)
          fail($sformatf("%s: ing%0d_ready high two cycles after its last beat, no sop beat taken", name, first));
        if (x.valid[first] !== 1'b1 || x.sop[first] !== 1'b1)
          fail($sformatf("%s: port %0d did not ask again two cycles after its last beat", name, first));
      end
      if (tail == TAIL_STRAY) begin
        x = link_at(t_last + 1);
        if (x.valid[first] !== 1'b1 || x.ready[first] !== 1'b1 || x.sop[first] !== 1'b0)
          fail($sformatf("%s: the beat without sop was not accepted in the cycle after the last beat", name));
        if (link_at(t_last + 2).ready[first] !== 1'b0)
          fail($sformatf("%s: ing%0d_ready high after the stray beat", name, first));
        for (int p = 0; p < 2; p++) begin
          read_value(TOP, t_port(p, 3), strays);
          check_equal($sformatf("%s: PORT%0d_STRAY_BEATS added", name, p), strays - strays_before[p], p == first);
        end
      end
      for (int i = mark + 1; i < header_log.size(); i++)
        if (header_log[i] - header_log[i - 1] < BEATS)
          fail($sformatf("%s: sop beats %0d cycles apart", name, header_log[i] - header_log[i - 1]));
      note($sformatf("%s, port %0d first: last beat at %0d, other sop +%0d, next sop +%0d", name, first, t_last,
                     ask >= 0 ? t_other - t_last : 0, t_next - t_last));
      wait_cycles(100);
    endtask


    task automatic test_single_link();
      int s[LONE_STREAMS];
      start_up();
      for (int i = 0; i < LONE_STREAMS; i++) begin
        s[i] = stim.add_stream(i);
        load_stream(i % GROUPS, s[i]);
      end
      open_pacing();
      for (int c = 0; c < LONE_STREAMS; c++)
        set_cap(BROADCAST, c, LONE_CAP);
      wait_cycles(3 * mclk_period);

      lone_link(0, s);
      lone_link(1, s);

      for (int first = 0; first < 2; first++) begin
        slot_case("other port asks at beat 11", first, TAIL_AT_ONCE, 0, 1, BEATS + 1, s);
        slot_case("other port asks after beat 11, first continues", first, TAIL_AT_ONCE, 1, BEATS + 1, 1, s);
        slot_case("other port asks after beat 11, first pauses", first, TAIL_PAUSE, 1, 3, BEATS + 3, s);
        slot_case("stray beat after beat 11, other port idle", first, TAIL_STRAY, -1, 0, 3, s);
        slot_case("stray beat after beat 11, other port asks", first, TAIL_STRAY, 1, 3, BEATS + 3, s);
      end

      drain(0);
      for (int g = 0; g < GROUPS; g++) begin
        read_expect(g, G_DROP_CAP, 0);
        read_expect(g, G_DROP_FULL, 0);
      end
      check_counters();
    endtask


    // A core reset while port 'port' is inside a packet and the other port waits with its sop beat.
    task automatic bypass_core_reset(int port, int s[8]);
      int waited = 0;
      int beat;
      for (int i = 0; i < 6; i++) begin
        send_stream(0, s[i % 8], 0, 2'b11, 0, 1);
        send_stream(1, s[(i + 3) % 8]);
      end
      do begin
        @(posedge clk);
        #(period_ns * 0.3);
        waited++;
      end while (waited < 1000 && !(port_inside[port] && port_beat[port] >= 5 && !port_inside[1 - port]
                                    && ing_valid[1 - port] && ing_sop[1 - port]));
      if (ing_ready[port] !== 1'b1 || !port_inside[port])
        fail($sformatf("test mode: port %0d not inside a packet at the fall, so the case was not exercised", port));
      beat = port_beat[port];
      rst_n = 0;
      wait_cycles(2);
      flush_ingress();
      wait_cycles(18);
      #(period_ns * 0.4);
      rst_n = 1;
      wait_tables_cleared();
      for (int i = 0; i < 8; i++)
        load_stream(BROADCAST, s[i]);
      open_pacing();
      note($sformatf("test mode: rst_n fell with port %0d at beat %0d and port %0d waiting", port, beat, 1 - port));
    endtask


    task automatic bypass_axi_reset(string name, int kind);
      int id = -1;
      longint mark;
      logic [4:0] at_fall;
      logic [4:0] needed;
      int checked;
      int queued;
      logic [31:0] value;
      logic [1:0] resp;

      @(posedge aclk);
      #(period_ns * 0.3);
      case (kind)
        BRIDGE_WRITE_ON_ITS_WAY: begin
          mark = last_aw_accept;
          id = axi_submit(AXI_WRITE, reg_addr(7, G_SCRATCH), 32'h0707_7E57, 4'hF);
          while (last_aw_accept == mark)
            @(posedge aclk);
          #(period_ns * 0.3);
        end
        BRIDGE_READ_ON_ITS_WAY: begin
          mark = last_ar_accept;
          id = axi_submit(AXI_READ, reg_addr(7, G_SCRATCH), 0, 0);
          while (last_ar_accept == mark)
            @(posedge aclk);
          #(period_ns * 0.3);
        end
        BRIDGE_WRITE_OFFERED, BRIDGE_READ_OFFERED: begin
          axi_hold_responses = 1;
          id = axi_submit(kind == BRIDGE_WRITE_OFFERED ? AXI_WRITE : AXI_READ, reg_addr(3, G_SCRATCH), 32'h0303_0303, 4'hF);
          if (kind == BRIDGE_WRITE_OFFERED)
            wait (s_axi_bvalid === 1'b1);
          else
            wait (s_axi_rvalid === 1'b1);
          @(posedge aclk);
          #(period_ns * 0.3);
        end
        default: ;
      endcase

      // awready, wready, arready, bvalid, rvalid
      at_fall = {s_axi_awready === 1'b1, s_axi_wready === 1'b1, s_axi_arready === 1'b1, s_axi_bvalid === 1'b1,
                s_axi_rvalid === 1'b1};
      case (kind)
        BRIDGE_IDLE: needed = 5'b11100;
        BRIDGE_WRITE_OFFERED: needed = 5'b00010;
        BRIDGE_READ_OFFERED: needed = 5'b00001;
        default: needed = 5'b00000;
      endcase
      if ((at_fall & needed) != needed)
        fail($sformatf("test mode, %s: outputs %b before the fall, expected %b high, so the case was not exercised",
                       name, at_fall, needed));
      queued = ing_queued[0] + ing_queued[1];
      checked = bypass_axi_checked;
      aresetn = 0;
      wait_cycles(20);
      #(period_ns * 0.3);
      aresetn = 1;
      axi_hold_responses = 0;
      if (bypass_axi_checked - checked < 9)
        fail($sformatf("test mode, %s: %0d aclk edges checked in aresetn", name, bypass_axi_checked - checked));
      if (id >= 0)
        wait (axi_completed > id);

      // the bridge is whole again
      axi_write(reg_addr(0, G_SCRATCH), 32'hB0B0_0000 + kind, resp);
      if (resp !== OKAY)
        fail($sformatf("test mode, %s: first write after aresetn answered %b", name, resp));
      read_expect(0, G_SCRATCH, 32'hB0B0_0000 + kind);
      if (kind == BRIDGE_WRITE_ON_ITS_WAY) begin
        read_value(7, G_SCRATCH, value);
        if (value !== 32'h0707_7E57 && value !== 32'h0707_0000)
          fail($sformatf("test mode, %s: SCRATCH of group 7 reads %h", name, value));
      end
      note($sformatf("test mode, %s: outputs %b before aresetn fell, checked at %0d aclk edges, %0d beats queued at ingress",
                     name, at_fall, bypass_axi_checked - checked, queued));
    endtask


    task automatic send_mixed(int packets, int s[8]);
      for (int i = 0; i < packets; i++)
        send_stream(i % 2, s[stim.rng.range(0, 7)], stim.rng.range(0, 6), stim.rng.chance(30) ? 2'b11 : 2'b01, 0, 1);
    endtask


    task automatic test_reset_bypass();
      int s[8];
      int checked;
      test_mode = 1;
      start_up();
      for (int c = 0; c < 8; c++) begin
        s[c] = stim.add_stream(c);
        load_stream(BROADCAST, s[c]);
      end
      open_pacing();
      wait_cycles(2 * mclk_period);

      // rst_n alone, a packet on its way on each link
      checked = bypass_core_checked;
      bypass_core_reset(0, s);
      bypass_core_reset(1, s);
      if (bypass_core_checked - checked < 36)
        fail($sformatf("test mode: %0d clk edges checked in rst_n", bypass_core_checked - checked));
      send_mixed(40, s);
      wait_ingress_idle();
      drain(0);
      check_counters();

      // aresetn alone, with traffic running
      write_expect(7, G_SCRATCH, 32'h0707_0000);
      send_mixed(150, s);
      bypass_axi_reset("interface idle", BRIDGE_IDLE);
      bypass_axi_reset("write address taken, response not yet", BRIDGE_WRITE_ON_ITS_WAY);
      bypass_axi_reset("read on its way", BRIDGE_READ_ON_ITS_WAY);
      bypass_axi_reset("write response offered", BRIDGE_WRITE_OFFERED);
      bypass_axi_reset("read response offered", BRIDGE_READ_OFFERED);
      wait_ingress_idle();
      drain(0);
      check_counters();

      // functional mode again, with traffic
      @(posedge clk);
      #(period_ns * 0.3);
      test_mode = 0;
      start_up();
      for (int c = 0; c < 8; c++)
        load_stream(BROADCAST, s[c]);
      open_pacing();
      send_mixed(60, s);
      wait_ingress_idle();
      drain(0);
      check_counters();
    endtask


    function automatic void check_master_time(string name, string when, int id, logic [31:0] expected);
      if (axi_resp_of[id] !== OKAY || axi_data_of[id] !== expected)
        fail($sformatf("master time, %s: MASTER_TIME %s read %0d (%h, response %b), expected %0d", name, when,
                       axi_data_of[id], axi_data_of[id], axi_resp_of[id], expected));
    endfunction


    // One core reset with mclk_sync sampled high at 'pulses' edges from edge 'first', 'spacing' apart,
    // and the automatic pulses on from edge stream_from to edge stream_to. Requests are made two edges
    // ahead, because the pulse generator drives mclk_sync at the next edge and the RTL samples it one later.
    task automatic master_time_case(string name, int first, int pulses, int spacing, int stream_from = 0,
                                    int stream_to = -1);
      int start = -MASTER_LEAD_EDGES;
      int early_read, late_read, count_read;
      longint taken;

      if (first - 2 < start)
        start = first - 2;
      if (stream_from <= stream_to && stream_from < start)
        start = stream_from;

      for (int edge_number = start; edge_number <= MASTER_RESET_EDGES; edge_number++) begin
        @(posedge clk);
        #(period_ns * 0.3);
        if (edge_number + 2 >= first && (edge_number + 2 - first) % spacing == 0
            && (edge_number + 2 - first) / spacing < pulses)
          mclk_requests++;
        if (edge_number == stream_from && stream_from <= stream_to)
          mclk_auto = 1;
        if (edge_number == stream_to)
          mclk_auto = 0;
        if (edge_number == 0)
          rst_n = 0;
        if (edge_number == MASTER_READ_EDGE)
          early_read = axi_submit(AXI_READ, reg_addr(TOP, T_MASTER_TIME), 0, 0);
      end
      rst_n = 1;

      // read at the release and later
      wait (axi_completed > early_read);
      taken = last_ar_accept - core_release_cycle / 2;
      check_master_time(name, "at the release", early_read, 0);
      if (taken > 4)
        fail($sformatf("master time, %s: read offered during rst_n taken %0d aclk cycles after the release", name, taken));
      wait_cycles(40);
      late_read = axi_submit(AXI_READ, reg_addr(TOP, T_MASTER_TIME), 0, 0);
      wait (axi_completed > late_read);
      check_master_time(name, "40 cycles after the release", late_read, 0);

      // count from zero
      pulse_master_clock(MASTER_PULSES_AFTER);
      count_read = axi_submit(AXI_READ, reg_addr(TOP, T_MASTER_TIME), 0, 0);
      wait (axi_completed > count_read);
      check_master_time(name, $sformatf("after %0d pulses", MASTER_PULSES_AFTER), count_read, MASTER_PULSES_AFTER);
    endtask


    task automatic test_master_time_reset();
      int resets = 0;
      start_up();
      mclk_auto = 0;
      wait_cycles(20);

      // one pulse, swept across the fall
      for (int position = -6; position <= 6; position++) begin
        master_time_case($sformatf("pulse at clk edge %0d of the fall", position), position, 1, 2);
        resets++;
      end

      // pulses deep in the reset
      master_time_case("pulses at clk edges 8, 10 and 12 of the fall", 8, 3, 2);
      resets++;

      // The automatic pulses come every other cycle, so between the two phases every edge from -28 to 7
      // has a pulse sampled at it.
      mclk_period = 2;
      master_time_case("automatic pulses on at clk edge -30, off at 6", 0, 0, 2, -30, 6);
      master_time_case("automatic pulses on at clk edge -29, off at 6", 0, 0, 2, -29, 6);
      resets += 2;
      if (!$value$plusargs("mclk_period=%d", mclk_period))
        mclk_period = 100;
      note($sformatf("master time: %0d core resets, MASTER_TIME read at each release and after %0d pulses", resets,
                     MASTER_PULSES_AFTER));
    endtask

  endclass

  tsr_bench bench;

  // RUN
  // +test= names one test, or several separated by commas, which run one after the other in one
  // simulation. Each starts with both resets. A test that fails ends the run.
  string tests[$];

  function automatic void split_tests();
    int from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > from)
          tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  function automatic int all_errors();
    int n = errors;
    for (int g = 0; g < GROUPS; g++)
      n += mon_errors[g];
    return n;
  endfunction

  // The settings that a test may leave behind, back to their defaults for the next one.
  task automatic between_tests();
    if (!$value$plusargs("mclk_period=%d", mclk_period))
      mclk_period = 100;
    mclk_auto = 1;
    mclk_requests = 0;
    axi_ready_percent = 100;
    axi_hold_responses = 0;
    capture_mode = 0;
    check_latency = 0;
    ing_hold[0] = 0;
    ing_hold[1] = 0;
    test_mode = 0;
    for (int g = 0; g < GROUPS; g++) begin
      eg_ready_percent[g] = 100;
      eg_stall[g] = 0;
    end
  endtask

  task automatic finish_run();
    int monitor_errors = 0;
    for (int g = 0; g < GROUPS; g++)
      monitor_errors += mon_errors[g];
    errors += monitor_errors;
    $display("run %s: %0d cycles, %0d bus packets, %0d egress packets matched, %0d register accesses (%0.1f aclk each)",
             test_name, cycle, bus_packets, egress_matched, axi_accesses,
             axi_accesses > 0 ? real'(axi_cycles) / real'(axi_accesses) : 0.0);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog));
    #2;
    stim = new(seed);
    bench = new();
    split_tests();
    if (tests.size() == 0)
      fail($sformatf("no test in +test=%s", test_name));
    foreach (tests[i]) begin
      longint from;
      from = cycle;
      if (i > 0) begin
        if (all_errors() > 0)
          break;
        between_tests();
      end
      watchdog_end = cycle + watchdog;
      case (tests[i])
        "workload": bench.test_workload();
        "random": bench.test_random();
        "malformed": bench.test_malformed();
        "buffer": bench.test_buffer();
        "table": bench.test_table();
        "pcr": bench.test_pcr();
        "pacer": bench.test_pacer();
        "backpressure": bench.test_backpressure();
        "core_reset": bench.test_core_reset();
        "axi_reset": bench.test_axi_reset();
        "latency": bench.test_latency();
        "registers": bench.test_registers();
        "enqueue_count": bench.test_enqueue_count();
        "counter_carry": bench.test_counter_carry();
        "null_packets": bench.test_null_packets();
        "single_link": bench.test_single_link();
        "reset_bypass": bench.test_reset_bypass();
        "master_time_reset": bench.test_master_time_reset();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
      if (tests.size() > 1)
        $display("test %s: %0d cycles", tests[i], cycle - from);
    end
    finish_run();
  end

  always @(posedge clk)
    if (cycle > watchdog_end) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
      finish_run();
    end

endmodule
