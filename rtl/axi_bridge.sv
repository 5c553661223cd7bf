// AXI4-Lite slave on aclk that passes one access at a time to the ring master.
module axi_bridge (
  input  logic        aclk,
  input  logic        rst_n,             // aresetn, synchronized to aclk
  input  logic        core_rst_n,        // core reset register on clk

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // RING MASTER HANDSHAKE
  output logic        request,
  output logic        request_write,
  output logic [19:2] request_addr,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [3:0] FIRST_BAD_BLOCK = 4'd9;
  localparam logic [3:0] ALL_GROUPS = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    RING,
    WRITE_RESPONSE,
    READ_RESPONSE,
    DRAIN
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        access_write;             // the access in progress is a write

  // HELD REQUESTS
  logic        aw_held;
  logic        aw_cut;                   // the core was reset after the address was taken
  logic [19:2] aw_addr;
  logic        w_held;
  logic        w_full;                   // every byte strobe set
  logic [31:0] w_data;
  logic        ar_held;
  logic        ar_cut;
  logic [19:2] ar_addr;

  // OUTPUT REGISTERS
  logic awready;
  logic wready;
  logic arready;
  logic bvalid;
  logic rvalid;

  assign s_axi_awready = awready && rst_n;
  assign s_axi_wready = wready && rst_n;
  assign s_axi_arready = arready && rst_n;
  assign s_axi_bvalid = bvalid && rst_n;
  assign s_axi_rvalid = rvalid && rst_n;

  // HANDSHAKES
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_done = s_axi_bvalid && s_axi_bready;
  assign r_done = s_axi_rvalid && s_axi_rready;

  // ACCESS START
  // While the core is in reset nothing goes to the ring master, and a held access is
  // answered with SLVERR at once
  logic write_local;
  logic read_local;
  logic write_start;
  logic read_start;
  logic ring_start;
  logic ring_abort;
  logic ring_finish;

  assign write_local = aw_cut || !core_rst_n || !w_full
                       || (aw_addr[19:16] >= FIRST_BAD_BLOCK && aw_addr[19:16] != ALL_GROUPS);
  assign read_local = ar_cut || !core_rst_n || ar_addr[19:16] >= FIRST_BAD_BLOCK;
  assign write_start = phase == IDLE && aw_held && w_held && (write_local || !busy);
  assign read_start = phase == IDLE && ar_held && !aw_held && (read_local || !busy);
  assign ring_start = (write_start && !write_local) || (read_start && !read_local);
  assign ring_abort = phase == RING && !core_rst_n;
  assign ring_finish = phase == RING && core_rst_n && acknowledge;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (write_start) begin
          phase_next = write_local ? WRITE_RESPONSE : RING;
        end else if (read_start) begin
          phase_next = read_local ? READ_RESPONSE : RING;
        end
      end
      RING: begin
        if (ring_abort || ring_finish) begin
          phase_next = access_write ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (b_done) begin
          phase_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (r_done) begin
          phase_next = IDLE;
        end
      end
      default: begin                     // DRAIN
        if (!busy) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic accepting;

  assign aw_held_next = (aw_held && !write_start) || aw_take;
  assign w_held_next = (w_held && !write_start) || w_take;
  assign ar_held_next = (ar_held && !read_start) || ar_take;
  assign accepting = phase_next == IDLE && core_rst_n;

  // STATE
  // After aresetn the bridge drains: an access already with the ring master runs to its
  // end and its response is dropped before anything new is taken
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      phase <= DRAIN;
      access_write <= 1'b0;
      aw_held <= 1'b0;
      aw_cut <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      ar_cut <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      request <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      phase <= phase_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      aw_cut <= aw_held_next && (aw_cut || !core_rst_n);
      ar_cut <= ar_held_next && (ar_cut || !core_rst_n);
      awready <= accepting && !aw_held_next;
      wready <= accepting && !w_held_next;
      arready <= accepting && !ar_held_next;

      if (write_start) begin
        access_write <= 1'b1;
      end else if (read_start) begin
        access_write <= 1'b0;
      end

      if (ring_start) begin
        request <= 1'b1;
      end else if (ring_abort || ring_finish) begin
        request <= 1'b0;
      end

      if ((write_start && write_local) || ((ring_abort || ring_finish) && access_write)) begin
        bvalid <= 1'b1;
      end else if (b_done) begin
        bvalid <= 1'b0;
      end

      if ((read_start && read_local) || ((ring_abort || ring_finish) && !access_write)) begin
        rvalid <= 1'b1;
      end else if (r_done) begin
        rvalid <= 1'b0;
      end

      if (write_start && write_local) begin
        s_axi_bresp <= SLVERR;
      end else if ((ring_abort || ring_finish) && access_write) begin
        s_axi_bresp <= ring_abort || response_error ? SLVERR : OKAY;
      end

      if (read_start && read_local) begin
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= '0;
      end else if ((ring_abort || ring_finish) && !access_write) begin
        s_axi_rresp <= ring_abort || response_error ? SLVERR : OKAY;
        s_axi_rdata <= ring_abort || response_error ? '0 : response_data;
      end
    end
  end

  // DATA
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[19:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_full <= s_axi_wstrb == 4'hF;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[19:2];
    end

    if (ring_start) begin
      request_write <= write_start;
      request_addr <= write_start ? aw_addr : ar_addr;
      request_data <= w_data;
    end
  end

  // ASSERTIONS
  // The checks wait for a first reset of the specified length, because the state before it is
  // arbitrary and a random start can pass a shorter pulse through the reset stages.
  int unsigned reset_length = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge aclk) begin
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (!rst_n && reset_length >= 3)
      reset_seen <= 1'b1;
  end

  one_response: assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(bvalid && rvalid));

  request_only_on_ring: assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    request |-> phase == RING);

  closed_while_busy: assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    phase != IDLE |-> !awready && !wready && !arready);

endmodule
