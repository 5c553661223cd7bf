module tsr_egress_monitor
  import tsr_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic          clk,
  input  logic          in_reset,                // core reset window, held by the bench
  input  longint        cycle,
  input  int            ready_percent,           // 100 keeps ready high
  input  logic          stall,
  input  logic          valid,
  input  logic          sop,
  input  logic          eop,
  input  logic [CW-1:0] channel,
  input  logic [31:0]   data,
  output logic          ready,
  output logic          done,                    // one cycle, with the packet below
  output logic [1503:0] packet,
  output logic [CW-1:0] packet_channel,
  output longint        t_word0_offer,
  output longint        t_word0_accept,
  output longint        t_word46_accept,
  output int            errors,
  output int            packets
);

  int unsigned random_state;
  int word;
  logic [1503:0] words;
  logic [CW-1:0] first_channel;
  longint offer_time;
  longint accept_time;
  logic ready_held;
  logic last_valid;
  logic last_ready;
  logic last_sop;
  logic last_eop;
  logic [CW-1:0] last_channel;
  logic [31:0] last_data;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (seed * 32'h01000193) ^ (GROUP * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
    ready = 0;
    done = 0;
    errors = 0;
    packets = 0;
    word = 0;
    last_valid = 0;
    last_ready = 0;
  end

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d eg%0d: %s", cycle, GROUP, message);
  endtask

  always @(posedge clk) begin
    done <= 0;

    // HOLD RULE
    if (!in_reset && last_valid && !last_ready) begin
      if (valid !== 1'b1)
        report("valid fell while ready was low");
      else if (sop !== last_sop || eop !== last_eop || channel !== last_channel || data !== last_data)
        report($sformatf("sop/eop/channel/data changed while ready was low (%h -> %h)", last_data, data));
    end
    if (!in_reset && valid === 1'bx)
      report("valid is unknown");

    // WORDS
    if (in_reset) begin
      word = 0;
    end else begin
      if (valid === 1'b1 && word == 0 && !(last_valid && !last_ready)) begin
        offer_time = cycle;
        ready_held = 1;
      end
      if (valid === 1'b1 && !ready)
        ready_held = 0;
      if (valid === 1'b1 && ready) begin
        if (word == 0) begin
          if (sop !== 1'b1)
            report("word without sop between packets");
          if (eop !== 1'b0)
            report("eop on word 0");
          first_channel = channel;
          accept_time = cycle;
          words = '0;
        end else begin
          if (sop !== 1'b0)
            report($sformatf("sop on word %0d", word));
          if (eop !== (word == WORDS - 1))
            report($sformatf("eop %b on word %0d", eop, word));
          if (channel !== first_channel)
            report($sformatf("channel changed from %0d to %0d on word %0d", first_channel, channel, word));
        end
        words[1503 - 32 * word -: 32] = data;
        if (word == WORDS - 1 || (word > 0 && sop === 1'b1)) begin
          if (ready_held && cycle - offer_time + 1 > 51)
            report($sformatf("packet took %0d cycles with ready high", cycle - offer_time + 1));
          done <= 1;
          packet <= words;
          packet_channel <= first_channel;
          t_word0_offer <= offer_time;
          t_word0_accept <= accept_time;
          t_word46_accept <= cycle;
          packets++;
          word = 0;
        end else begin
          word = word + 1;
        end
      end
      if (word > 0 && !ready)
        ready_held = 0;
    end

    last_valid = in_reset ? 1'b0 : (valid === 1'b1);
    last_ready = ready;
    last_sop = sop;
    last_eop = eop;
    last_channel = channel;
    last_data = data;

    // READY
    if (stall)
      ready <= 0;
    else if (ready_percent >= 100)
      ready <= 1;
    else
      ready <= (draw() % 100) < ready_percent;
  end

endmodule
