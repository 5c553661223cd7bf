// Token buckets per channel and round-robin pick of the next packet to send.
module pacer
  import tsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               time_step,

  input  logic [CHANNELS-1:0][RATE_W-1:0]    rate,
  input  logic [CHANNELS-1:0][TOKEN_W-1:0]   depth,
  input  logic [CHANNELS-1:0]                queued,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]    head,

  // pick, made in one cycle
  input  logic                               can_take,
  output logic                               grant_valid,
  output logic [CW-1:0]                      grant_channel,
  output logic [SLOT_W-1:0]                  grant_slot,

  // the same pick, registered
  output logic                               pick_valid,
  output logic [CW-1:0]                      pick_channel,
  output logic [SLOT_W-1:0]                  pick_slot,

  output logic [CHANNELS-1:0][TOKEN_W-1:0]   tokens
);

  localparam logic [TOKEN_W-1:0] COST = TOKEN_W'(PACKET_COST);

  logic [CHANNELS-1:0]               eligible, above;
  logic [CHANNELS-1:1]               above_q;
  logic                              step_pending, refill, refill_q;

  // REFILL
  // A refill waits for a cycle without a subtraction.
  assign refill = step_pending & !pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
      refill_q     <= 1'b0;
    end else begin
      step_pending <= time_step | (step_pending & !refill);
      refill_q     <= refill;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_bucket
    logic [TOKEN_W:0] sum;

    assign sum = {1'b0, tokens[c]} + {{(TOKEN_W - RATE_W + 1){1'b0}}, rate[c]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        tokens[c] <= '0;
      else if (refill)
        tokens[c] <= sum > {1'b0, depth[c]} ? depth[c] : sum[TOKEN_W-1:0];
      else if (pick_valid && pick_channel == CW'(c))
        tokens[c] <= tokens[c] - COST;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        eligible[c] <= 1'b0;
      else
        eligible[c] <= queued[c] && tokens[c] >= COST;
    end
  end

  // ROUND ROBIN
  // Eligibility is one cycle old. It is exact whenever a pick is allowed,
  // since no pick is allowed in a refill cycle or the one after, and egress
  // is busy for many cycles after a pick.
  logic                allowed, wrap;
  logic [CHANNELS-1:0] after_last, first_after, first_any, chosen;
  logic [CHANNELS-1:1] above_chosen;

  assign above      = {above_q, 1'b0};
  assign allowed    = can_take & !refill & !refill_q;
  assign after_last = eligible & above;
  assign wrap       = after_last == '0;

  always_comb begin
    logic seen_after, seen_any;
    seen_after = 1'b0;
    seen_any   = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      first_after[c] = after_last[c] & !seen_after;
      first_any[c]   = eligible[c] & !seen_any;
      seen_after     = seen_after | after_last[c];
      seen_any       = seen_any | eligible[c];
    end
  end

  assign chosen      = wrap ? first_any : first_after;
  assign grant_valid = allowed & (eligible != '0);

  always_comb begin
    logic seen;
    seen = chosen[0];
    for (int c = 1; c < CHANNELS; c++) begin
      above_chosen[c] = seen;
      seen            = seen | chosen[c];
    end
  end

  always_comb begin
    grant_channel = '0;
    grant_slot    = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant_channel = grant_channel | ({CW{chosen[c]}} & CW'(c));
      grant_slot    = grant_slot | ({SLOT_W{chosen[c]}} & head[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q      <= '0;
      pick_valid   <= 1'b0;
      pick_channel <= '0;
      pick_slot    <= '0;
    end else begin
      pick_valid   <= grant_valid;
      pick_channel <= grant_channel;
      pick_slot    <= grant_slot;
      if (grant_valid)
        above_q <= above_chosen;
    end
  end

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

  a_pick_one_cycle: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    grant_valid |-> queued[grant_channel] && grant_slot == head[grant_channel]
                    && tokens[grant_channel] >= COST);
  a_tokens_cover_pick: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pick_valid |-> tokens[pick_channel] >= COST);

endmodule
