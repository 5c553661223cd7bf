// Slot pool and per-channel queues of the packet buffer.
module buffer_manager
  import tsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // cycle 7 beat and lookup result
  input  logic                               stage_valid,
  input  logic                               stage_sop,
  input  logic                               stage_eop,
  input  logic                               stage_abort,
  input  logic                               stage_hit,
  input  logic                               stage_null,
  input  logic [CW-1:0]                      stage_channel,

  input  logic [CHANNELS-1:0][SLOT_W-1:0]    cap,

  // packet taken by the pacer in the cycle before
  input  logic                               pick_valid,
  input  logic [CW-1:0]                      pick_channel,
  input  logic [SLOT_W-1:0]                  pick_slot,

  // slot released by egress (word 46 accepted)
  input  logic                               release_valid,
  input  logic [SLOT_W-1:0]                  release_slot,

  // beat write, registered in the banks
  output logic                               write_enable,
  output logic [1:0]                         write_bank,
  output logic [7:0]                         write_address,

  output logic [CHANNELS-1:0]                queued,
  output logic [CHANNELS-1:0][SLOT_W-1:0]    head,
  output logic [CHANNELS-1:0][SLOT_W-1:0]    count,
  output logic [SLOT_W-1:0]                  free_slots,

  output logic                               enqueue_event,
  output logic [CW-1:0]                      enqueue_channel,   // valid with enqueue_event
  output logic                               miss_event,
  output logic                               cap_event,
  output logic                               full_event,
  output logic                               abort_event
);

  localparam int GROUP = 8;
  localparam int GROUPS_OF_SLOTS = SLOTS / GROUP;

  logic [SLOTS-1:0]                  free_q;
  logic [CHANNELS-1:0][SLOT_W-1:0]   tail;
  logic [SLOTS-1:0][SLOT_W-1:0]      next_slot;

  // current packet at cycle 7
  logic                              open_q;
  logic [SLOT_W-1:0]                 slot_q;
  logic [CW-1:0]                     channel_q;
  logic [7:1]                        base_q;       // bit 0 of 3 s is bit 0 of s
  logic [3:0]                        beat_q;

  // FIRST FREE SLOT
  // Two levels (groups of eight, then the slot inside the group) to keep the
  // header check within the cycle.
  logic [GROUPS_OF_SLOTS-1:0] group_any, group_first;
  logic [SLOTS-1:0]           first_free;
  logic                       any_free;
  logic [SLOT_W-1:0]          new_slot;
  logic [7:0]                 new_base;

  always_comb begin
    logic seen;
    for (int g = 0; g < GROUPS_OF_SLOTS; g++)
      group_any[g] = |free_q[g*GROUP +: GROUP];
    seen = 1'b0;
    for (int g = 0; g < GROUPS_OF_SLOTS; g++) begin
      group_first[g] = group_any[g] & !seen;
      seen = seen | group_any[g];
    end
    any_free = seen;
    for (int g = 0; g < GROUPS_OF_SLOTS; g++) begin
      logic inner_seen;
      inner_seen = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        first_free[g*GROUP + i] = group_first[g] & free_q[g*GROUP + i] & !inner_seen;
        inner_seen = inner_seen | free_q[g*GROUP + i];
      end
    end
  end

  always_comb begin
    new_slot = '0;
    new_base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      new_slot = new_slot | ({SLOT_W{first_free[s]}} & SLOT_W'(s));
      new_base = new_base | ({8{first_free[s]}} & 8'(3 * s));
    end
  end

  // HEADER CHECK
  // A pick registered in the cycle before lowers its channel's count at the
  // end of this cycle, and the check already sees that.
  logic                header;
  logic [SLOT_W-1:0]   count_now, cap_now;
  logic                pick_same, cap_pass, allocate;

  always_comb begin
    count_now = '0;
    cap_now   = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      count_now = count_now | ({SLOT_W{stage_channel == CW'(c)}} & count[c]);
      cap_now   = cap_now | ({SLOT_W{stage_channel == CW'(c)}} & cap[c]);
    end
  end

  assign header    = stage_valid & stage_sop;
  assign pick_same = pick_valid && pick_channel == stage_channel;
  assign cap_pass  = pick_same ? count_now <= cap_now : count_now < cap_now;
  assign allocate  = header & stage_hit & cap_pass & any_free;

  // BEAT WRITE
  logic data_beat;

  assign data_beat     = stage_valid & !stage_sop & open_q;
  assign write_enable  = allocate | data_beat;
  assign write_bank    = header ? 2'd0 : beat_q[1:0];
  assign write_address = header ? new_base : {base_q, slot_q[0]} + {6'd0, beat_q[3:2]};

  // LAST BEAT
  // A header beat with eop is a one-beat packet, which the top always marks
  // aborted, so it is dropped whatever its abort bit says. Only a data beat
  // links a packet, which keeps the header check off the link path.
  logic              aborted, linked;
  logic [SLOT_W-1:0] returned_slot;

  assign linked        = data_beat & stage_eop & !stage_abort;
  assign aborted       = stage_eop & (allocate | (data_beat & stage_abort));
  assign returned_slot = header ? new_slot : slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q    <= 1'b0;
      slot_q    <= '0;
      channel_q <= '0;
      base_q    <= '0;
      beat_q    <= '0;
    end else if (header) begin
      open_q    <= allocate & !stage_eop;
      slot_q    <= new_slot;
      channel_q <= stage_channel;
      base_q    <= new_base[7:1];
      beat_q    <= 4'd1;
    end else if (stage_valid) begin
      open_q    <= open_q & !stage_eop;
      beat_q    <= beat_q + 4'd1;
    end
  end

  // FREE SLOTS
  // Bit by bit, so a slot released and another taken in one cycle never meet.
  // The count of free slots follows one cycle late, to keep the header check
  // and egress ready away from its adder.
  logic [SLOTS-1:0] taken, returned, released;
  logic             taken_late, returned_late, release_late;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      taken[s]    = allocate & first_free[s];
      returned[s] = aborted & (returned_slot == SLOT_W'(s));
      released[s] = release_valid & (release_slot == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q        <= '1;
      free_slots    <= SLOT_W'(SLOTS);
      taken_late    <= 1'b0;
      returned_late <= 1'b0;
      release_late  <= 1'b0;
    end else begin
      free_q        <= (free_q & ~taken) | returned | released;
      free_slots    <= free_slots - SLOT_W'(taken_late) + SLOT_W'(returned_late)
                       + SLOT_W'(release_late);
      taken_late    <= allocate;
      returned_late <= aborted;
      release_late  <= release_valid;
    end
  end

  // CHANNEL QUEUES
  logic [SLOT_W-1:0] after_pick, last_tail;
  logic              last_queued;

  always_comb begin
    after_pick  = '0;
    last_tail   = '0;
    last_queued = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      after_pick = after_pick | ({SLOT_W{pick_slot == SLOT_W'(s)}} & next_slot[s]);
    for (int c = 0; c < CHANNELS; c++) begin
      last_tail   = last_tail | ({SLOT_W{channel_q == CW'(c)}} & tail[c]);
      last_queued = last_queued | (channel_q == CW'(c) && queued[c]);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic              added, lowered, link_here, pick_here, only_one;
    logic [SLOT_W-1:0] count_less;

    assign added      = allocate && !stage_eop && stage_channel == CW'(c);
    assign lowered    = data_beat && stage_eop && stage_abort && channel_q == CW'(c);
    assign link_here  = linked && channel_q == CW'(c);
    assign pick_here  = pick_valid && pick_channel == CW'(c);
    assign only_one   = head[c] == tail[c];
    assign count_less = count[c] - SLOT_W'(lowered) - SLOT_W'(pick_here);

    // The header check decides late in the cycle, so it only picks the sum.
    always_ff @(posedge clk) begin
      if (!rst_n)
        count[c] <= '0;
      else
        count[c] <= added ? count_less + SLOT_W'(1) : count_less;
    end

    // A packet linked while the pacer takes the only one queued becomes the
    // head, because the next pointer of the taken slot is not yet written.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[c] <= 1'b0;
        head[c]   <= '0;
        tail[c]   <= '0;
      end else if (pick_here) begin
        if (only_one) begin
          queued[c] <= link_here;
          head[c]   <= slot_q;
          tail[c]   <= slot_q;
        end else begin
          head[c] <= after_pick;
          if (link_here)
            tail[c] <= slot_q;
        end
      end else if (link_here) begin
        queued[c] <= 1'b1;
        tail[c]   <= slot_q;
        if (!queued[c])
          head[c] <= slot_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_slot <= '0;
    else if (linked && last_queued)
      next_slot[last_tail] <= slot_q;
  end

  // OUTCOMES
  // The channel of a linked packet stays in channel_q until the next header.
  assign enqueue_channel = channel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_event   <= 1'b0;
      miss_event      <= 1'b0;
      cap_event       <= 1'b0;
      full_event      <= 1'b0;
      abort_event     <= 1'b0;
    end else begin
      enqueue_event   <= linked;
      miss_event      <= header & !stage_hit & !stage_null;
      cap_event       <= header & stage_hit & !cap_pass;
      full_event      <= header & stage_hit & cap_pass & !any_free;
      abort_event     <= aborted;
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

  a_header_after_close: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    header |-> !open_q);
  a_beat_in_slot: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    data_beat |-> beat_q < 4'(BEATS));
  a_release_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    release_valid |-> !free_q[release_slot]);
  a_pick_is_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pick_valid |-> queued[pick_channel] && head[pick_channel] == pick_slot);
  a_free_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    free_slots <= SLOT_W'(SLOTS));

  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    a_count_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      count[c] <= SLOT_W'(SLOTS));
    a_queued_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      queued[c] |-> !free_q[head[c]] && !free_q[tail[c]] && count[c] != '0);
  end

endmodule
