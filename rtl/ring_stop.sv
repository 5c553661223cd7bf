// Ring stop of a group: its registers, counters and table commands.
module ring_stop
  import tsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [RING_W-1:0]                  ring_in_flit,
  output logic [RING_W-1:0]                  ring_out_flit,

  // status and counter events
  input  logic                               table_ready,
  input  logic [SLOT_W-1:0]                  free_slots,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]    queue_count,
  input  logic [CHANNELS-1:0][TOKEN_W-1:0]   tokens,
  input  logic                               enqueue_event,
  input  logic [CW-1:0]                      enqueue_channel,
  input  logic                               miss_event,
  input  logic                               cap_event,
  input  logic                               full_event,
  input  logic                               abort_event,

  // channel settings
  output logic [CHANNELS-1:0][SLOT_W-1:0]    cap,
  output logic [CHANNELS-1:0][RATE_W-1:0]    rate,
  output logic [CHANNELS-1:0][TOKEN_W-1:0]   depth,
  output logic [15:0]                        pcr_offset,

  // table command, held until done
  output logic                               command_valid,
  output logic                               command_write,
  output logic                               command_way,
  output logic [7:0]                         command_set,
  output logic [ENTRY_W-1:0]                 command_entry,
  input  logic                               command_done,
  input  logic [ENTRY_W-1:0]                 command_read_entry
);

  // REGISTER KINDS
  typedef enum logic [4:0] {
    K_STATUS, K_SCRATCH, K_FREE, K_INDEX, K_LOW, K_HIGH, K_COMMAND,
    K_MISS, K_CAPPED, K_FULL, K_ABORT,
    K_CAP, K_RATE, K_DEPTH, K_QUEUE, K_ENQUEUED, K_TOKENS, K_NONE
  } kind_t;

  localparam logic [13:0] CHANNEL_BASE  = 14'h100;
  localparam logic [13:0] ENQUEUED_BASE = 14'h200;
  localparam logic [13:0] TOKENS_BASE   = 14'h300;

  ring_t in_q, out_q;

  // flit under local access
  logic        held_write, held_broadcast, held_error;
  logic [15:2] held_addr;
  logic [31:0] held_data;

  typedef enum logic [1:0] {IDLE, ACCESS, TABLE} state_t;
  state_t state;

  kind_t         kind_q;
  logic [CW-1:0] channel_q;
  logic          legal_q;
  logic          offset_selected;           // PCR_OFFSET, decoded beside the older registers

  // DECODE
  kind_t         kind;
  logic [CW-1:0] channel;
  logic          writable, legal, offset_here;
  logic [13:0]   channel_offset, enqueued_offset, tokens_offset;

  assign channel_offset  = in_q.addr - CHANNEL_BASE;
  assign enqueued_offset = in_q.addr - ENQUEUED_BASE;
  assign tokens_offset   = in_q.addr - TOKENS_BASE;

  always_comb begin
    channel = '0;
    case (in_q.addr)
      14'h000: kind = K_STATUS;
      14'h001: kind = K_SCRATCH;
      14'h002: kind = K_FREE;
      14'h004: kind = K_INDEX;
      14'h005: kind = K_LOW;
      14'h006: kind = K_HIGH;
      14'h007: kind = K_COMMAND;
      14'h008: kind = K_MISS;
      14'h009: kind = K_CAPPED;
      14'h00A: kind = K_FULL;
      14'h00B: kind = K_ABORT;
      default: kind = K_NONE;
    endcase
    if (in_q.addr >= CHANNEL_BASE && channel_offset < 14'(4 * CHANNELS)) begin
      channel = channel_offset[CW+1:2];
      case (channel_offset[1:0])
        2'd0:    kind = K_CAP;
        2'd1:    kind = K_RATE;
        2'd2:    kind = K_DEPTH;
        default: kind = K_QUEUE;
      endcase
    end
    if (in_q.addr >= ENQUEUED_BASE && enqueued_offset < 14'(CHANNELS)) begin
      channel = enqueued_offset[CW-1:0];
      kind    = K_ENQUEUED;
    end
    if (in_q.addr >= TOKENS_BASE && tokens_offset < 14'(CHANNELS)) begin
      channel = tokens_offset[CW-1:0];
      kind    = K_TOKENS;
    end
  end

  assign writable = kind inside {K_SCRATCH, K_INDEX, K_LOW, K_HIGH, K_COMMAND,
                                 K_CAP, K_RATE, K_DEPTH};
  assign offset_here = in_q.addr == 14'h003;
  assign legal       = offset_here
                       || (in_q.write ? writable && (kind != K_COMMAND || in_q.data == 32'd1
                                                    || in_q.data == 32'd2)
                                      : kind != K_NONE && kind != K_COMMAND);

  // FLIT HANDLING
  logic local_access, writing, table_start, table_load, respond;

  assign local_access = in_q.valid && !in_q.done && (in_q.group == 4'd0 || in_q.group == 4'd15);
  assign writing      = state == ACCESS && held_write && legal_q;
  assign table_start  = writing && kind_q == K_COMMAND;
  assign table_load   = state == TABLE && command_done && !command_write;
  assign respond      = (state == ACCESS && !table_start) || (state == TABLE && command_done);

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_q <= '0;
    else
      in_q <= ring_t'(ring_in_flit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      held_write     <= 1'b0;
      held_broadcast <= 1'b0;
      held_error     <= 1'b0;
      held_addr      <= '0;
      held_data      <= '0;
      kind_q         <= K_NONE;
      channel_q      <= '0;
      legal_q        <= 1'b0;
      offset_selected <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (local_access) begin
            state          <= ACCESS;
            held_write     <= in_q.write;
            held_broadcast <= in_q.group == 4'd15;
            held_error     <= in_q.error;
            held_addr      <= in_q.addr;
            held_data      <= in_q.data;
            kind_q         <= kind;
            channel_q      <= channel;
            legal_q        <= legal;
            offset_selected <= offset_here;
          end
        end
        ACCESS: begin
          state <= table_start ? TABLE : IDLE;
        end
        default: begin
          if (command_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE
  logic [31:0] read_value, read_data;
  ring_t       response;

  always_comb begin
    response.valid = 1'b1;
    response.write = held_write;
    response.addr  = held_addr;
    if (held_broadcast) begin
      response.group = 4'd15;
      response.data  = held_data;
      response.done  = 1'b0;
      response.error = held_error | !legal_q;
    end else begin
      response.group = 4'd0;
      response.data  = (held_write || !legal_q) ? 32'd0 : read_data;
      response.done  = 1'b1;
      response.error = !legal_q;
    end
  end

  // A flit for a later group, or one already answered, only passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else if (respond) begin
      out_q <= response;
    end else if (in_q.valid && !local_access) begin
      out_q <= in_q;
      if (!in_q.done)
        out_q.group <= in_q.group - 4'd1;
    end else begin
      out_q <= '0;
    end
  end

  assign ring_out_flit = out_q;

  // STAGED ENTRY AND SCRATCH
  logic [31:0] scratch, table_low, table_high;
  logic [8:0]  table_index;
  logic        clk_scratch, clk_index, clk_low, clk_high;

  clock_gate u_gate_scratch (.clk(clk), .enable((writing && kind_q == K_SCRATCH) || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_scratch));
  clock_gate u_gate_index   (.clk(clk), .enable((writing && kind_q == K_INDEX) || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_index));
  clock_gate u_gate_low     (.clk(clk), .enable((writing && kind_q == K_LOW) || table_load || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_low));
  clock_gate u_gate_high    (.clk(clk), .enable((writing && kind_q == K_HIGH) || table_load || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_high));

  always_ff @(posedge clk_scratch) begin
    if (!rst_n)
      scratch <= '0;
    else
      scratch <= held_data;
  end

  always_ff @(posedge clk_index) begin
    if (!rst_n)
      table_index <= '0;
    else
      table_index <= held_data[8:0];
  end

  always_ff @(posedge clk_low) begin
    if (!rst_n)
      table_low <= '0;
    else
      table_low <= table_load ? command_read_entry[31:0] : held_data;
  end

  always_ff @(posedge clk_high) begin
    if (!rst_n)
      table_high <= '0;
    else
      table_high <= table_load ? command_read_entry[63:32] : held_data;
  end

  // PCR OFFSET
  logic [15:0] offset_q;
  logic        clk_offset;

  clock_gate u_gate_offset  (.clk(clk), .enable((writing && offset_selected) || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_offset));

  always_ff @(posedge clk_offset) begin
    if (!rst_n)
      offset_q <= '0;
    else
      offset_q <= held_data[15:0];
  end

  assign pcr_offset = offset_q;

  assign command_valid = state == TABLE;
  assign command_write = held_data[0];
  assign command_way   = table_index[8];
  assign command_set   = table_index[7:0];
  assign command_entry = {table_high, table_low};

  // CHANNEL SETTINGS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic               here, clk_cap, clk_rate, clk_depth;
    logic [SLOT_W-1:0]  cap_q;
    logic [RATE_W-1:0]  rate_q;
    logic [TOKEN_W-1:0] depth_q;

    assign here = writing && channel_q == CW'(c);

    clock_gate u_gate_cap   (.clk(clk), .enable((here && kind_q == K_CAP) || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_cap));
    clock_gate u_gate_rate  (.clk(clk), .enable((here && kind_q == K_RATE) || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_rate));
    clock_gate u_gate_depth (.clk(clk), .enable((here && kind_q == K_DEPTH) || !rst_n),
                             .test_enable(scan_en), .gated_clk(clk_depth));

    always_ff @(posedge clk_cap) begin
      if (!rst_n)
        cap_q <= SLOT_W'(SLOTS);
      else
        cap_q <= held_data[SLOT_W-1:0];
    end

    always_ff @(posedge clk_rate) begin
      if (!rst_n)
        rate_q <= '0;
      else
        rate_q <= held_data[RATE_W-1:0];
    end

    always_ff @(posedge clk_depth) begin
      if (!rst_n)
        depth_q <= '0;
      else
        depth_q <= held_data[TOKEN_W-1:0];
    end

    assign cap[c]   = cap_q;
    assign rate[c]  = rate_q;
    assign depth[c] = depth_q;
  end

  // COUNTERS
  // One incrementer serves every ENQUEUED counter, as at most one packet is
  // linked in a cycle.
  logic [31:0] drop_miss, drop_cap, drop_full, drop_abort;
  logic [CHANNELS-1:0][31:0] enqueued;
  logic [31:0] enqueued_next;

  always_comb begin
    enqueued_next = '0;
    for (int c = 0; c < CHANNELS; c++)
      enqueued_next = enqueued_next | ({32{enqueue_channel == CW'(c)}} & enqueued[c]);
    enqueued_next = enqueued_next + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_miss  <= '0;
      drop_cap   <= '0;
      drop_full  <= '0;
      drop_abort <= '0;
      enqueued   <= '0;
    end else begin
      drop_miss  <= drop_miss + {31'd0, miss_event};
      drop_cap   <= drop_cap + {31'd0, cap_event};
      drop_full  <= drop_full + {31'd0, full_event};
      drop_abort <= drop_abort + {31'd0, abort_event};
      for (int c = 0; c < CHANNELS; c++)
        if (enqueue_event && enqueue_channel == CW'(c))
          enqueued[c] <= enqueued_next;
    end
  end

  // READ SELECT
  logic [SLOT_W-1:0]  cap_here, queue_here;
  logic [RATE_W-1:0]  rate_here;
  logic [TOKEN_W-1:0] depth_here, tokens_here;
  logic [31:0]        enqueued_here;

  always_comb begin
    cap_here      = '0;
    queue_here    = '0;
    rate_here     = '0;
    depth_here    = '0;
    tokens_here   = '0;
    enqueued_here = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      cap_here      = cap_here | ({SLOT_W{channel_q == CW'(c)}} & cap[c]);
      queue_here    = queue_here | ({SLOT_W{channel_q == CW'(c)}} & queue_count[c]);
      rate_here     = rate_here | ({RATE_W{channel_q == CW'(c)}} & rate[c]);
      depth_here    = depth_here | ({TOKEN_W{channel_q == CW'(c)}} & depth[c]);
      tokens_here   = tokens_here | ({TOKEN_W{channel_q == CW'(c)}} & tokens[c]);
      enqueued_here = enqueued_here | ({32{channel_q == CW'(c)}} & enqueued[c]);
    end
  end

  always_comb begin
    case (kind_q)
      K_STATUS:   read_value = {31'd0, table_ready};
      K_SCRATCH:  read_value = scratch;
      K_FREE:     read_value = 32'(free_slots);
      K_INDEX:    read_value = {23'd0, table_index};
      K_LOW:      read_value = table_low;
      K_HIGH:     read_value = table_high;
      K_MISS:     read_value = drop_miss;
      K_CAPPED:   read_value = drop_cap;
      K_FULL:     read_value = drop_full;
      K_ABORT:    read_value = drop_abort;
      K_CAP:      read_value = 32'(cap_here);
      K_RATE:     read_value = 32'(rate_here);
      K_DEPTH:    read_value = 32'(depth_here);
      K_QUEUE:    read_value = 32'(queue_here);
      K_ENQUEUED: read_value = enqueued_here;
      default:    read_value = 32'(tokens_here);
    endcase
  end

  // The offset joins the read data after the register select.
  assign read_data = offset_selected ? {16'd0, offset_q} : read_value;

  // ASSERTIONS
  // The checks wait for a first reset of the specified length, because the state before it is
  // arbitrary and a random start can pass a shorter pulse through the reset stages.
  int unsigned reset_length = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (!rst_n && reset_length >= 7)
      reset_seen <= 1'b1;
  end

  a_one_flit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    state != IDLE |-> !in_q.valid);

endmodule
