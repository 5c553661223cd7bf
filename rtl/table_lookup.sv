// Two-way hash table: clear sweep, lookup, header rewrite, write-back and table commands.
module table_lookup
  import tsr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // bus register, cycle 5
  input  logic          beat_valid,
  input  logic          beat_sop,
  input  logic          beat_eop,
  input  logic          beat_abort,
  input  logic [127:0]  beat_data,
  input  logic [7:0]    beat_hash,
  input  logic [31:0]   beat_time,

  // table command from the ring stop, held until done
  input  logic          command_valid,
  input  logic          command_write,
  input  logic          command_way,
  input  logic [7:0]    command_set,
  input  logic [ENTRY_W-1:0] command_entry,
  output logic          command_done,
  output logic [ENTRY_W-1:0] command_read_entry,

  output logic          ready,           // sweep done

  // cycle 7, header rewritten
  output logic          stage_valid,
  output logic          stage_sop,
  output logic          stage_eop,
  output logic          stage_abort,
  output logic [127:0]  stage_data,
  output logic          stage_hit,
  output logic          stage_null,      // input PID is the null PID
  output logic [CW-1:0] stage_channel
);

  // CYCLE 6 REGISTERS
  logic         valid_6, sop_6, eop_6, abort_6;
  logic [127:0] data_6;
  logic [15:0]  tag_6;
  logic [7:0]   set_6;

  // CYCLE 7 REGISTERS
  logic               sop_7;
  logic [127:0]       data_7;
  logic [7:0]         set_7;
  logic               hit_7, way_7;
  logic [ENTRY_W-1:0] entry_7;

  logic [7:0]   sweep_set;
  logic         read_pending;

  logic               lookup_read, write_back, command_go;
  logic               lookup_window;
  logic [ENTRY_W-1:0] way_data [2];
  logic [ENTRY_W-1:0] entry_new;
  logic               way_hit [2];
  logic               header_6;
  logic               null_6;

  // SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      ready     <= 1'b0;
    end else if (!ready) begin
      sweep_set <= sweep_set + 8'd1;
      ready     <= sweep_set == 8'(SETS - 1);
    end
  end

  // PORT SCHEDULE
  // Lookups own the memories from their read (cycle 5) to their write-back
  // (cycle 7). A command waits for a cycle outside every such window.
  assign lookup_read   = beat_valid & beat_sop;
  assign header_6      = valid_6 & sop_6;
  assign write_back    = stage_hit;
  assign lookup_window = lookup_read | header_6 | (stage_valid & sop_7);
  assign command_go    = command_valid & ready & !lookup_window & !read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= command_go & !command_write;
  end

  assign command_done       = (command_go & command_write) | read_pending;
  assign command_read_entry = command_way ? way_data[1] : way_data[0];

  // MEMORIES
  for (genvar way = 0; way < 2; way++) begin : g_way
    logic wb_here, command_here;
    logic enable, write;
    logic [7:0] address;
    logic [ENTRY_W-1:0] write_data;

    assign wb_here      = write_back & (way_7 == way);
    assign command_here = command_go & (command_way == way);
    assign enable       = !ready | lookup_read | wb_here | command_here;
    assign write        = !ready | wb_here | (command_here & command_write);

    always_comb begin
      if (!ready) begin
        address    = sweep_set;
        write_data = '0;
      end else if (lookup_read) begin
        address    = beat_hash;
        write_data = command_entry;
      end else if (write_back) begin
        address    = set_7;
        write_data = entry_new;
      end else begin
        address    = command_set;
        write_data = command_entry;
      end
    end

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (way_data[way])
    );

    assign way_hit[way] = way_data[way][E_VALID]
                        && way_data[way][E_TAG_LSB +: 16] == tag_6
                        && way_data[way][E_IPID_LSB +: 13] == data_6[84:72];
  end

  // CYCLE 6: READ AND COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      sop_6   <= 1'b0;
      eop_6   <= 1'b0;
      abort_6 <= 1'b0;
    end else begin
      valid_6 <= beat_valid;
      sop_6   <= beat_sop;
      eop_6   <= beat_eop;
      abort_6 <= beat_abort;
    end
  end

  // The arrival stamp takes the place of tag and reserved bytes.
  always_ff @(posedge clk) begin
    data_6 <= beat_sop ? {beat_time, beat_data[95:0]} : beat_data;
    tag_6  <= beat_data[127:112];
    set_6  <= beat_hash;
  end

  // CYCLE 7: HIT REGISTERED
  // A null packet never hits, whatever its set holds, so it takes no slot and
  // its entry is not written back.
  assign null_6 = data_6[84:72] == NULL_PID;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      sop_7       <= 1'b0;
      stage_eop   <= 1'b0;
      stage_abort <= 1'b0;
      hit_7       <= 1'b0;
    end else begin
      stage_valid <= valid_6;
      sop_7       <= sop_6;
      stage_eop   <= eop_6;
      stage_abort <= abort_6;
      hit_7       <= header_6 & (way_hit[0] | way_hit[1]) & !null_6;
    end
  end

  always_ff @(posedge clk) begin
    data_7  <= data_6;
    set_7   <= set_6;
    way_7   <= !way_hit[0];
    entry_7 <= way_hit[0] ? way_data[0] : way_data[1];
  end

  assign stage_sop  = sop_7;
  assign stage_null = data_7[84:72] == NULL_PID;

  // CYCLE 7: CONTINUITY AND REWRITE
  logic       payload, duplicate, advance;
  logic [3:0] counter_in, counter_out;

  assign counter_in  = data_7[67:64];
  assign payload     = data_7[68];
  assign duplicate   = entry_7[E_KNOWN] && counter_in == entry_7[E_LCC_LSB +: 4];
  assign advance     = payload & !duplicate;
  assign counter_out = entry_7[E_OCC_LSB +: 4] + {3'b000, advance};

  always_comb begin
    entry_new = entry_7;
    if (advance) begin
      entry_new[E_KNOWN]          = 1'b1;
      entry_new[E_OCC_LSB +: 4]   = counter_out;
      entry_new[E_LCC_LSB +: 4]   = counter_in;
    end
  end

  assign stage_hit     = hit_7 && entry_7[E_CHAN_LSB +: 5] < 5'(CHANNELS);
  assign stage_channel = entry_7[E_CHAN_LSB +: CW];

  always_comb begin
    stage_data = data_7;
    if (sop_7) begin
      stage_data[84:72] = entry_7[E_OPID_LSB +: 13];
      stage_data[67:64] = counter_out;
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

  a_command_outside_lookup: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    command_go |-> !lookup_read && !header_6 && !(stage_valid && sop_7));

endmodule
