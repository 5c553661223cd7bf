module tsr_ingress_driver (
  input  logic         clk,
  input  logic         ready,
  input  logic         hold,                     // offers no new beat while high
  output logic         valid,
  output logic         sop,
  output logic         eop,
  output logic [127:0] data,
  output int           queued
);

  typedef struct {
    logic [127:0] data;
    logic sop;
    logic eop;
    int gap;                                     // idle cycles before the beat is offered
  } beat_t;

  beat_t beats[$];
  int idle;
  bit flush_request;

  initial begin
    valid = 0;
    sop = 0;
    eop = 0;
    data = '0;
    idle = 0;
    queued = 0;
    flush_request = 0;
  end

  task automatic push(logic [127:0] beat_data, logic beat_sop, logic beat_eop, int gap);
    beat_t b;
    b.data = beat_data;
    b.sop = beat_sop;
    b.eop = beat_eop;
    b.gap = gap;
    beats.push_back(b);
    queued = beats.size() + 1;
  endtask

  // Drops every beat not yet accepted, the one on offer included.
  task automatic flush();
    beats.delete();
    flush_request = 1;
    queued = 0;
  endtask

  always @(posedge clk) begin
    logic offering;
    beat_t b;
    offering = valid;
    if (valid && ready)
      offering = 0;
    if (flush_request) begin
      offering = 0;
      idle = 0;
      flush_request = 0;
    end
    if (!offering && !hold && beats.size() > 0) begin
      if (idle < beats[0].gap) begin
        idle++;
      end else begin
        b = beats.pop_front();
        data <= b.data;
        sop <= b.sop;
        eop <= b.eop;
        offering = 1;
        idle = 0;
      end
    end
    valid <= offering;
    queued = beats.size() + (offering ? 1 : 0);
  end

endmodule
