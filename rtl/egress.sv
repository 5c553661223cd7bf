// Egress link: reads a slot's twelve beats and sends 47 words with PCR corrected.
module egress
  import tsr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        master_time,
  input  logic [15:0]        pcr_offset,

  // pick from the pacer
  output logic               can_take,
  input  logic               grant_valid,
  input  logic [CW-1:0]      grant_channel,
  input  logic [SLOT_W-1:0]  grant_slot,

  // buffer reads
  output logic               read_request,
  output logic [1:0]         read_bank,
  output logic [7:0]         read_address,
  input  logic               read_grant,
  input  logic               read_valid,
  input  logic [127:0]       read_data,

  // slot free once word 46 is accepted
  output logic               release_valid,
  output logic [SLOT_W-1:0]  release_slot,

  output logic               eg_valid,
  input  logic               eg_ready,
  output logic               eg_sop,
  output logic               eg_eop,
  output logic [CW-1:0]      eg_channel,
  output logic [31:0]        eg_data
);

  // READER
  logic              reading;
  logic [SLOT_W-1:0] read_slot;
  logic [CW-1:0]     read_channel;
  logic [3:0]        read_beat;
  logic [CW-1:0]     issued_channel;
  logic [SLOT_W-1:0] issued_slot;
  logic [1:0]        queue_count;

  assign can_take = !reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_slot    <= '0;
      read_channel <= '0;
      read_beat    <= '0;
    end else if (grant_valid) begin
      reading      <= 1'b1;
      read_slot    <= grant_slot;
      read_channel <= grant_channel;
      read_beat    <= '0;
    end else if (read_grant) begin
      reading      <= read_beat != 4'(BEATS - 1);
      read_beat    <= read_beat + 4'd1;
    end
  end

  // Room for two beats, counting the one on its way from the banks.
  assign read_request = reading && ({1'b0, queue_count} + {2'b00, read_valid}) < 3'd2;
  assign read_bank    = read_beat[1:0];
  assign read_address = {read_slot, 1'b0} + {1'b0, read_slot} + {6'd0, read_beat[3:2]};

  always_ff @(posedge clk) begin
    issued_channel <= read_channel;
    issued_slot    <= read_slot;
  end

  // BEAT QUEUE
  // Two entries with pointers, so a pop driven by eg_ready moves no data.
  logic [127:0]      queue_data    [2];
  logic [CW-1:0]     queue_channel [2];
  logic [SLOT_W-1:0] queue_slot    [2];
  logic              write_pointer, read_pointer, pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      queue_count   <= queue_count + {1'b0, read_valid} - {1'b0, pop};
      write_pointer <= write_pointer ^ read_valid;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue_data[write_pointer]    <= read_data;
      queue_channel[write_pointer] <= issued_channel;
      queue_slot[write_pointer]    <= issued_slot;
    end
  end

  // PCR
  logic [127:0] head_data;
  logic         word_0_taken, has_pcr, pcr_done;
  logic [32:0]  pcr_base;
  logic [8:0]   pcr_extension;
  logic [31:0]  word_1, word_2, word_2_q;

  assign word_0_taken = eg_valid & eg_ready & eg_sop;
  assign head_data    = queue_data[read_pointer];
  assign has_pcr      = head_data[69] && head_data[63:56] != 8'd0 && head_data[52];

  pcr_correct u_pcr (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (word_0_taken),
    .master_time   (master_time),
    .stamp         (head_data[127:96]),
    .offset        (pcr_offset),
    .base_in       (head_data[47:15]),
    .extension_in  (head_data[8:0]),
    .done          (pcr_done),
    .base_out      (pcr_base),
    .extension_out (pcr_extension)
  );

  assign word_1 = has_pcr ? {head_data[63:48], pcr_base[32:17]} : head_data[63:32];
  assign word_2 = has_pcr ? {pcr_base[16:0], head_data[14:9], pcr_extension} : head_data[31:0];

  always_ff @(posedge clk) begin
    if (pcr_done)
      word_2_q <= word_2;
  end

  // WRITER
  // Beat 0 gives words 0 to 2 from its last three lanes, as its first lane
  // holds the arrival stamp.
  logic [1:0]        word_in_beat, lane;
  logic [3:0]        send_beat;
  logic              first_beat, last_word, word_ready, load, out_free;
  logic [31:0]       word;
  logic [SLOT_W-1:0] out_slot;

  assign first_beat = send_beat == 4'd0;
  assign lane       = word_in_beat + {1'b0, first_beat};
  assign last_word  = lane == 2'd3;
  assign word_ready = queue_count != 2'd0
                      && !(first_beat && word_in_beat == 2'd1 && !pcr_done);
  assign out_free   = !eg_valid | eg_ready;
  assign load       = out_free & word_ready;
  assign pop        = load & last_word;

  always_comb begin
    case (lane)
      2'd0:    word = head_data[127:96];
      2'd1:    word = head_data[95:64];
      2'd2:    word = first_beat ? word_1 : head_data[63:32];
      default: word = first_beat ? word_2_q : head_data[31:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid     <= 1'b0;
      word_in_beat <= '0;
      send_beat    <= '0;
      eg_sop       <= 1'b0;
      eg_eop       <= 1'b0;
      eg_channel   <= '0;
      eg_data      <= '0;
      out_slot     <= '0;
    end else if (load) begin
      eg_valid     <= 1'b1;
      word_in_beat <= last_word ? 2'd0 : word_in_beat + 2'd1;
      if (last_word)
        send_beat <= send_beat == 4'(BEATS - 1) ? 4'd0 : send_beat + 4'd1;
      eg_sop       <= first_beat && word_in_beat == 2'd0;
      eg_eop       <= last_word && send_beat == 4'(BEATS - 1);
      eg_channel   <= queue_channel[read_pointer];
      eg_data      <= word;
      out_slot     <= queue_slot[read_pointer];
    end else if (out_free) begin
      eg_valid     <= 1'b0;
    end
  end

  assign release_valid = eg_valid & eg_ready & eg_eop;
  assign release_slot  = out_slot;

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

  // Word 1 follows word 0 after exactly three cycles with valid low.
  a_word_1_waits: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(word_0_taken, 1) || $past(word_0_taken, 2) || $past(word_0_taken, 3) |-> !eg_valid);
  a_word_1_offered: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(word_0_taken, 4) |-> eg_valid && !eg_sop);
  a_queue_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_valid |-> queue_count != 2'd2);

endmodule
