// Service group partition: lookup, buffer, pacing and egress of one QAM group.
module service_group
  import tsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    bus_valid,
  input  logic                    bus_sop,
  input  logic                    bus_eop,
  input  logic                    bus_abort,
  input  logic [127:0]            bus_data,
  input  logic [7:0]              bus_hash,
  input  logic [31:0]             bus_time,
  output logic                    bus_ready,

  input  logic [RING_W-1:0]       ring_in_flit,
  output logic [RING_W-1:0]       ring_out_flit,

  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic                    eg_sop,
  output logic                    eg_eop,
  output logic [CW-1:0]           eg_channel,
  output logic [31:0]             eg_data,

  input  logic                    scan_en,
  input  logic [GROUP_CHAINS-1:0] scan_in,     // stitched in the layout
  output logic [GROUP_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // BUS REGISTER (cycle 5)
  logic         beat_valid, beat_sop, beat_eop, beat_abort;
  logic [127:0] beat_data;
  logic [7:0]   beat_hash;
  logic [31:0]  beat_time, master_time;
  logic [15:0]  pcr_offset;
  logic         time_step;

  bus_capture u_bus (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (bus_ready),
    .bus_valid   (bus_valid),
    .bus_sop     (bus_sop),
    .bus_eop     (bus_eop),
    .bus_abort   (bus_abort),
    .bus_data    (bus_data),
    .bus_hash    (bus_hash),
    .bus_time    (bus_time),
    .beat_valid  (beat_valid),
    .beat_sop    (beat_sop),
    .beat_eop    (beat_eop),
    .beat_abort  (beat_abort),
    .beat_data   (beat_data),
    .beat_hash   (beat_hash),
    .beat_time   (beat_time),
    .master_time (master_time),
    .time_step   (time_step)
  );

  // LOOKUP (cycles 5 to 7)
  logic               command_valid, command_write, command_way, command_done;
  logic [7:0]         command_set;
  logic [ENTRY_W-1:0] command_entry, command_read_entry;
  logic               stage_valid, stage_sop, stage_eop, stage_abort, stage_hit;
  logic               stage_null;
  logic [127:0]       stage_data;
  logic [CW-1:0]      stage_channel;

  table_lookup u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_abort         (beat_abort),
    .beat_data          (beat_data),
    .beat_hash          (beat_hash),
    .beat_time          (beat_time),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_way        (command_way),
    .command_set        (command_set),
    .command_entry      (command_entry),
    .command_done       (command_done),
    .command_read_entry (command_read_entry),
    .ready              (bus_ready),
    .stage_valid        (stage_valid),
    .stage_sop          (stage_sop),
    .stage_eop          (stage_eop),
    .stage_abort        (stage_abort),
    .stage_data         (stage_data),
    .stage_hit          (stage_hit),
    .stage_null         (stage_null),
    .stage_channel      (stage_channel)
  );

  // SLOTS AND QUEUES (cycle 7)
  logic [CHANNELS-1:0][SLOT_W-1:0]  cap, head, queue_count;
  logic [CHANNELS-1:0]              queued;
  logic [SLOT_W-1:0]                free_slots;
  logic                             pick_valid, release_valid;
  logic [CW-1:0]                    pick_channel;
  logic [SLOT_W-1:0]                pick_slot, release_slot;
  logic                             write_enable;
  logic [1:0]                       write_bank;
  logic [7:0]                       write_address;
  logic                             enqueue_event, miss_event, cap_event, full_event, abort_event;
  logic [CW-1:0]                    enqueue_channel;

  buffer_manager u_manager (
    .clk             (clk),
    .rst_n           (rst_n),
    .stage_valid     (stage_valid),
    .stage_sop       (stage_sop),
    .stage_eop       (stage_eop),
    .stage_abort     (stage_abort),
    .stage_hit       (stage_hit),
    .stage_null      (stage_null),
    .stage_channel   (stage_channel),
    .cap             (cap),
    .pick_valid      (pick_valid),
    .pick_channel    (pick_channel),
    .pick_slot       (pick_slot),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .queued          (queued),
    .head            (head),
    .count           (queue_count),
    .free_slots      (free_slots),
    .enqueue_event   (enqueue_event),
    .enqueue_channel (enqueue_channel),
    .miss_event      (miss_event),
    .cap_event       (cap_event),
    .full_event      (full_event),
    .abort_event     (abort_event)
  );

  // BANKS (header written in cycle 8)
  logic         read_request, read_grant, read_valid;
  logic [1:0]   read_bank;
  logic [7:0]   read_address;
  logic [127:0] read_data;

  buffer_banks u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (stage_data),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // PACING
  logic [CHANNELS-1:0][RATE_W-1:0]  rate;
  logic [CHANNELS-1:0][TOKEN_W-1:0] depth, tokens;
  logic                             can_take, grant_valid;
  logic [CW-1:0]                    grant_channel;
  logic [SLOT_W-1:0]                grant_slot;

  pacer u_pacer (
    .clk           (clk),
    .rst_n         (rst_n),
    .time_step     (time_step),
    .rate          (rate),
    .depth         (depth),
    .queued        (queued),
    .head          (head),
    .can_take      (can_take),
    .grant_valid   (grant_valid),
    .grant_channel (grant_channel),
    .grant_slot    (grant_slot),
    .pick_valid    (pick_valid),
    .pick_channel  (pick_channel),
    .pick_slot     (pick_slot),
    .tokens        (tokens)
  );

  // EGRESS
  egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .master_time   (master_time),
    .pcr_offset    (pcr_offset),
    .can_take      (can_take),
    .grant_valid   (grant_valid),
    .grant_channel (grant_channel),
    .grant_slot    (grant_slot),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_channel    (eg_channel),
    .eg_data       (eg_data)
  );

  // REGISTERS
  ring_stop u_ring (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ring_in_flit       (ring_in_flit),
    .ring_out_flit      (ring_out_flit),
    .table_ready        (bus_ready),
    .free_slots         (free_slots),
    .queue_count        (queue_count),
    .tokens             (tokens),
    .enqueue_event      (enqueue_event),
    .enqueue_channel    (enqueue_channel),
    .miss_event         (miss_event),
    .cap_event          (cap_event),
    .full_event         (full_event),
    .abort_event        (abort_event),
    .cap                (cap),
    .rate               (rate),
    .depth              (depth),
    .pcr_offset         (pcr_offset),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_way        (command_way),
    .command_set        (command_set),
    .command_entry      (command_entry),
    .command_done       (command_done),
    .command_read_entry (command_read_entry)
  );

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

  // The header's write enable reaches bank 0 four cycles after the header is
  // on the bus pins, with its arrival stamp in place of the tag.
  a_header_latency: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_enable && stage_sop |-> write_bank == 2'd0
      && $past(bus_valid && bus_sop, 3) && stage_data[127:96] == $past(bus_time, 3));
  a_bus_idle_in_sweep: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !bus_ready |-> !bus_valid);

endmodule
