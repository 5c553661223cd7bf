// Froghopper-TSR top level: ingress, bus spine, register ring and eight service groups.
module froghopper_tsr
  import tsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  // INGRESS
  input  logic                   ing0_valid,
  output logic                   ing0_ready,
  input  logic                   ing0_sop,
  input  logic                   ing0_eop,
  input  logic [127:0]           ing0_data,
  input  logic                   ing1_valid,
  output logic                   ing1_ready,
  input  logic                   ing1_sop,
  input  logic                   ing1_eop,
  input  logic [127:0]           ing1_data,

  // EGRESS
  output logic                   eg0_valid,
  input  logic                   eg0_ready,
  output logic                   eg0_sop,
  output logic                   eg0_eop,
  output logic [CW-1:0]          eg0_channel,
  output logic [31:0]            eg0_data,
  output logic                   eg1_valid,
  input  logic                   eg1_ready,
  output logic                   eg1_sop,
  output logic                   eg1_eop,
  output logic [CW-1:0]          eg1_channel,
  output logic [31:0]            eg1_data,
  output logic                   eg2_valid,
  input  logic                   eg2_ready,
  output logic                   eg2_sop,
  output logic                   eg2_eop,
  output logic [CW-1:0]          eg2_channel,
  output logic [31:0]            eg2_data,
  output logic                   eg3_valid,
  input  logic                   eg3_ready,
  output logic                   eg3_sop,
  output logic                   eg3_eop,
  output logic [CW-1:0]          eg3_channel,
  output logic [31:0]            eg3_data,
  output logic                   eg4_valid,
  input  logic                   eg4_ready,
  output logic                   eg4_sop,
  output logic                   eg4_eop,
  output logic [CW-1:0]          eg4_channel,
  output logic [31:0]            eg4_data,
  output logic                   eg5_valid,
  input  logic                   eg5_ready,
  output logic                   eg5_sop,
  output logic                   eg5_eop,
  output logic [CW-1:0]          eg5_channel,
  output logic [31:0]            eg5_data,
  output logic                   eg6_valid,
  input  logic                   eg6_ready,
  output logic                   eg6_sop,
  output logic                   eg6_eop,
  output logic [CW-1:0]          eg6_channel,
  output logic [31:0]            eg6_data,
  output logic                   eg7_valid,
  input  logic                   eg7_ready,
  output logic                   eg7_sop,
  output logic                   eg7_eop,
  output logic [CW-1:0]          eg7_channel,
  output logic [31:0]            eg7_data,

  // REGISTER INTERFACE
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [19:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [19:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // MASTER TIME
  input  logic                   mclk_sync,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;                      // clk domain
  logic axi_rst_n;                       // aclk domain

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk        (aclk),
    .rst_n      (aresetn),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n)
  );

  // MASTER TIME
  logic [31:0] master_count;

  master_time u_master_time (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .mclk_sync (mclk_sync),
    .count     (master_count)
  );

  // INGRESS PORTS
  logic                  ready_all;
  logic [1:0]            sop_request;
  logic [1:0]            sop_grant;
  logic [1:0]            continues;
  logic [1:0]            beat_valid;
  logic [1:0]            beat_sop;
  logic [1:0]            beat_eop;
  logic [1:0]            beat_abort;
  logic [127:0]          beat_data_0;
  logic [127:0]          beat_data_1;
  logic [7:0]            beat_hash_0;
  logic [7:0]            beat_hash_1;
  logic [1:0][3:0][31:0] port_counters;
  logic [1:0]            header_accepted;

  ingress_port u_ingress_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .accept_enable   (ready_all),
    .in_valid        (ing0_valid),
    .in_ready        (ing0_ready),
    .in_sop          (ing0_sop),
    .in_eop          (ing0_eop),
    .in_data         (ing0_data),
    .sop_request     (sop_request[0]),
    .sop_grant       (sop_grant[0]),
    .continues       (continues[0]),
    .beat_valid      (beat_valid[0]),
    .beat_sop        (beat_sop[0]),
    .beat_eop        (beat_eop[0]),
    .beat_abort      (beat_abort[0]),
    .beat_data       (beat_data_0),
    .beat_hash       (beat_hash_0),
    .packets         (port_counters[0][0]),
    .sync_errors     (port_counters[0][1]),
    .framing_errors  (port_counters[0][2]),
    .stray_beats     (port_counters[0][3]),
    .header_accepted (header_accepted[0])
  );

  ingress_port u_ingress_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .accept_enable   (ready_all),
    .in_valid        (ing1_valid),
    .in_ready        (ing1_ready),
    .in_sop          (ing1_sop),
    .in_eop          (ing1_eop),
    .in_data         (ing1_data),
    .sop_request     (sop_request[1]),
    .sop_grant       (sop_grant[1]),
    .continues       (continues[1]),
    .beat_valid      (beat_valid[1]),
    .beat_sop        (beat_sop[1]),
    .beat_eop        (beat_eop[1]),
    .beat_abort      (beat_abort[1]),
    .beat_data       (beat_data_1),
    .beat_hash       (beat_hash_1),
    .packets         (port_counters[1][0]),
    .sync_errors     (port_counters[1][1]),
    .framing_errors  (port_counters[1][2]),
    .stray_beats     (port_counters[1][3]),
    .header_accepted (header_accepted[1])
  );

  // MERGE
  logic         bus_valid;
  logic         bus_sop;
  logic         bus_eop;
  logic         bus_abort;
  logic [127:0] bus_data;
  logic [7:0]   bus_hash;
  logic [31:0]  bus_time;

  ingress_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .accept_enable (ready_all),
    .sop_request   (sop_request),
    .continues     (continues),
    .sop_grant     (sop_grant),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_abort    (beat_abort),
    .beat_data_0   (beat_data_0),
    .beat_data_1   (beat_data_1),
    .beat_hash_0   (beat_hash_0),
    .beat_hash_1   (beat_hash_1),
    .master_count  (master_count),
    .bus_valid     (bus_valid),
    .bus_sop       (bus_sop),
    .bus_eop       (bus_eop),
    .bus_abort     (bus_abort),
    .bus_data      (bus_data),
    .bus_hash      (bus_hash),
    .bus_time      (bus_time)
  );

  // BUS SPINE
  logic [7:0]        group_rst_n;
  logic [7:0][171:0] group_beat;          // valid, sop, eop, abort, data, hash, time
  logic [7:0]        group_ready;

  bus_spine u_spine (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bus_valid   (bus_valid),
    .bus_sop     (bus_sop),
    .bus_eop     (bus_eop),
    .bus_abort   (bus_abort),
    .bus_data    (bus_data),
    .bus_hash    (bus_hash),
    .bus_time    (bus_time),
    .ready_all   (ready_all),
    .group_rst_n (group_rst_n),
    .group_beat  (group_beat),
    .group_ready (group_ready)
  );

  // REGISTER INTERFACE
  logic        request;
  logic        request_write;
  logic [19:2] request_addr;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        busy;
  logic        response_error;
  logic [31:0] response_data;

  axi_bridge u_bridge (
    .aclk           (aclk),
    .rst_n          (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .busy           (busy),
    .response_error (response_error),
    .response_data  (response_data)
  );

  // REGISTER RING
  // ring_flit[g] enters group g; ring_flit[8] leaves group 7
  ring_t       ring_launch;
  ring_t       ring_return;
  ring_t [8:0] ring_flit;

  ring_master u_ring_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .busy           (busy),
    .response_error (response_error),
    .response_data  (response_data),
    .ring_out       (ring_launch),
    .ring_in        (ring_return),
    .master_count   (master_count),
    .port_counters  (port_counters)
  );

  // The end registers sit north of u_group_0 and south of u_group_7 and take the
  // reset of the group beside them
  ring_register u_ring_north (
    .clk      (clk),
    .rst_n    (group_rst_n[0]),
    .flit_in  (ring_launch),
    .flit_out (ring_flit[0])
  );

  ring_register u_ring_south (
    .clk      (clk),
    .rst_n    (group_rst_n[7]),
    .flit_in  (ring_flit[8]),
    .flit_out (ring_return)
  );

  // SERVICE GROUPS
  logic [GROUPS*GROUP_CHAINS-1:0] group_scan_out;

  service_group u_group_0 (
    .clk           (clk),
    .rst_n         (group_rst_n[0]),
    .bus_valid     (group_beat[0][171]),
    .bus_sop       (group_beat[0][170]),
    .bus_eop       (group_beat[0][169]),
    .bus_abort     (group_beat[0][168]),
    .bus_data      (group_beat[0][167:40]),
    .bus_hash      (group_beat[0][39:32]),
    .bus_time      (group_beat[0][31:0]),
    .bus_ready     (group_ready[0]),
    .ring_in_flit  (ring_flit[0]),
    .ring_out_flit (ring_flit[1]),
    .eg_valid      (eg0_valid),
    .eg_ready      (eg0_ready),
    .eg_sop        (eg0_sop),
    .eg_eop        (eg0_eop),
    .eg_channel    (eg0_channel),
    .eg_data       (eg0_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[0*GROUP_CHAINS+:GROUP_CHAINS])
  );

  service_group u_group_1 (
    .clk           (clk),
    .rst_n         (group_rst_n[1]),
    .bus_valid     (group_beat[1][171]),
    .bus_sop       (group_beat[1][170]),
    .bus_eop       (group_beat[1][169]),
    .bus_abort     (group_beat[1][168]),
    .bus_data      (group_beat[1][167:40]),
    .bus_hash      (group_beat[1][39:32]),
    .bus_time      (group_beat[1][31:0]),
    .bus_ready     (group_ready[1]),
    .ring_in_flit  (ring_flit[1]),
    .ring_out_flit (ring_flit[2]),
    .eg_valid      (eg1_valid),
    .eg_ready      (eg1_ready),
    .eg_sop        (eg1_sop),
    .eg_eop        (eg1_eop),
    .eg_channel    (eg1_channel),
    .eg_data       (eg1_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[1*GROUP_CHAINS+:GROUP_CHAINS])
  );

  service_group u_group_2 (
    .clk           (clk),
    .rst_n         (group_rst_n[2]),
    .bus_valid     (group_beat[2][171]),
    .bus_sop       (group_beat[2][170]),
    .bus_eop       (group_beat[2][169]),
    .bus_abort     (group_beat[2][168]),
    .bus_data      (group_beat[2][167:40]),
    .bus_hash      (group_beat[2][39:32]),
    .bus_time      (group_beat[2][31:0]),
    .bus_ready     (group_ready[2]),
    .ring_in_flit  (ring_flit[2]),
    .ring_out_flit (ring_flit[3]),
    .eg_valid      (eg2_valid),
    .eg_ready      (eg2_ready),
    .eg_sop        (eg2_sop),
    .eg_eop        (eg2_eop),
    .eg_channel    (eg2_channel),
    .eg_data       (eg2_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[2*GROUP_CHAINS+:GROUP_CHAINS])
  );

  service_group u_group_3 (
    .clk           (clk),
    .rst_n         (group_rst_n[3]),
    .bus_valid     (group_beat[3][171]),
    .bus_sop       (group_beat[3][170]),
    .bus_eop       (group_beat[3][169]),
    .bus_abort     (group_beat[3][168]),
    .bus_data      (group_beat[3][167:40]),
    .bus_hash      (group_beat[3][39:32]),
    .bus_time      (group_beat[3][31:0]),
    .bus_ready     (group_ready[3]),
    .ring_in_flit  (ring_flit[3]),
    .ring_out_flit (ring_flit[4]),
    .eg_valid      (eg3_valid),
    .eg_ready      (eg3_ready),
    .eg_sop        (eg3_sop),
    .eg_eop        (eg3_eop),
    .eg_channel    (eg3_channel),
    .eg_data       (eg3_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[3*GROUP_CHAINS+:GROUP_CHAINS])
  );

  service_group u_group_4 (
    .clk           (clk),
    .rst_n         (group_rst_n[4]),
    .bus_valid     (group_beat[4][171]),
    .bus_sop       (group_beat[4][170]),
    .bus_eop       (group_beat[4][169]),
    .bus_abort     (group_beat[4][168]),
    .bus_data      (group_beat[4][167:40]),
    .bus_hash      (group_beat[4][39:32]),
    .bus_time      (group_beat[4][31:0]),
    .bus_ready     (group_ready[4]),
    .ring_in_flit  (ring_flit[4]),
    .ring_out_flit (ring_flit[5]),
    .eg_valid      (eg4_valid),
    .eg_ready      (eg4_ready),
    .eg_sop        (eg4_sop),
    .eg_eop        (eg4_eop),
    .eg_channel    (eg4_channel),
    .eg_data       (eg4_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[4*GROUP_CHAINS+:GROUP_CHAINS])
  );

  service_group u_group_5 (
    .clk           (clk),
    .rst_n         (group_rst_n[5]),
    .bus_valid     (group_beat[5][171]),
    .bus_sop       (group_beat[5][170]),
    .bus_eop       (group_beat[5][169]),
    .bus_abort     (group_beat[5][168]),
    .bus_data      (group_beat[5][167:40]),
    .bus_hash      (group_beat[5][39:32]),
    .bus_time      (group_beat[5][31:0]),
    .bus_ready     (group_ready[5]),
    .ring_in_flit  (ring_flit[5]),
    .ring_out_flit (ring_flit[6]),
    .eg_valid      (eg5_valid),
    .eg_ready      (eg5_ready),
    .eg_sop        (eg5_sop),
    .eg_eop        (eg5_eop),
    .eg_channel    (eg5_channel),
    .eg_data       (eg5_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[5*GROUP_CHAINS+:GROUP_CHAINS])
  );

  service_group u_group_6 (
    .clk           (clk),
    .rst_n         (group_rst_n[6]),
    .bus_valid     (group_beat[6][171]),
    .bus_sop       (group_beat[6][170]),
    .bus_eop       (group_beat[6][169]),
    .bus_abort     (group_beat[6][168]),
    .bus_data      (group_beat[6][167:40]),
    .bus_hash      (group_beat[6][39:32]),
    .bus_time      (group_beat[6][31:0]),
    .bus_ready     (group_ready[6]),
    .ring_in_flit  (ring_flit[6]),
    .ring_out_flit (ring_flit[7]),
    .eg_valid      (eg6_valid),
    .eg_ready      (eg6_ready),
    .eg_sop        (eg6_sop),
    .eg_eop        (eg6_eop),
    .eg_channel    (eg6_channel),
    .eg_data       (eg6_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[6*GROUP_CHAINS+:GROUP_CHAINS])
  );

  service_group u_group_7 (
    .clk           (clk),
    .rst_n         (group_rst_n[7]),
    .bus_valid     (group_beat[7][171]),
    .bus_sop       (group_beat[7][170]),
    .bus_eop       (group_beat[7][169]),
    .bus_abort     (group_beat[7][168]),
    .bus_data      (group_beat[7][167:40]),
    .bus_hash      (group_beat[7][39:32]),
    .bus_time      (group_beat[7][31:0]),
    .bus_ready     (group_ready[7]),
    .ring_in_flit  (ring_flit[7]),
    .ring_out_flit (ring_flit[8]),
    .eg_valid      (eg7_valid),
    .eg_ready      (eg7_ready),
    .eg_sop        (eg7_sop),
    .eg_eop        (eg7_eop),
    .eg_channel    (eg7_channel),
    .eg_data       (eg7_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*GROUP_CHAINS+:GROUP_CHAINS]),
    .scan_out      (group_scan_out[7*GROUP_CHAINS+:GROUP_CHAINS])
  );

  // SCAN
  // The top's own chains are stitched in the layout
  assign scan_out = {{TOP_CHAINS{1'b0}}, group_scan_out};

  // ASSERTIONS
  // The checks wait for a first reset of the specified length, because the state before it is
  // arbitrary and a random start can pass a shorter pulse through the reset stages.
  int unsigned reset_length = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_length <= core_rst_n ? 0 : reset_length + 1;
    if (!core_rst_n && reset_length >= 7)
      reset_seen <= 1'b1;
  end

  header_on_taps: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    $past(|header_accepted, 4) |-> group_beat[0][171] && group_beat[0][170]
                                   && group_beat[7][171] && group_beat[7][170]);

endmodule
