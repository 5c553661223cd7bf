package tsr_model_pkg;

  import tsr_pkg::*;

  // TYPES
  typedef logic [1503:0] ts_t;                   // transport bytes 0 to 187, byte 0 at the top
  typedef logic [63:0] entry_t;

  localparam int HEADER_SLACK = 16;              // master-time uncertainty at either end of a residence

  // RANDOM NUMBERS
  // A plain xorshift keeps runs identical between simulators.
  class tsr_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e3779b9;
      if (state == 0)
        state = 32'h1234567;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // TRANSPORT PACKET FIELDS
  function automatic logic [7:0] ts_byte(ts_t packet, int index);
    return packet[1503 - 8 * index -: 8];
  endfunction

  function automatic ts_t ts_put(ts_t packet, int index, logic [7:0] value);
    ts_t result = packet;
    result[1503 - 8 * index -: 8] = value;
    return result;
  endfunction

  function automatic logic [12:0] ts_pid(ts_t packet);
    return {ts_byte(packet, 1)[4:0], ts_byte(packet, 2)};
  endfunction

  function automatic logic [1:0] ts_afc(ts_t packet);
    return ts_byte(packet, 3)[5:4];
  endfunction

  function automatic logic [3:0] ts_cc(ts_t packet);
    return ts_byte(packet, 3)[3:0];
  endfunction

  function automatic bit ts_has_payload(ts_t packet);
    return ts_afc(packet) == 2'b01 || ts_afc(packet) == 2'b11;
  endfunction

  function automatic bit ts_has_pcr(ts_t packet);
    return ts_afc(packet)[1] && ts_byte(packet, 4) != 8'h00 && ts_byte(packet, 5)[4];
  endfunction

  function automatic int unsigned ts_id(ts_t packet);
    return {ts_byte(packet, 184), ts_byte(packet, 185), ts_byte(packet, 186), ts_byte(packet, 187)};
  endfunction

  function automatic ts_t ts_set_pid_cc(ts_t packet, logic [12:0] pid, logic [3:0] cc);
    ts_t result = packet;
    result = ts_put(result, 1, {ts_byte(packet, 1)[7:5], pid[12:8]});
    result = ts_put(result, 2, pid[7:0]);
    result = ts_put(result, 3, {ts_byte(packet, 3)[7:4], cc});
    return result;
  endfunction

  // PCR
  function automatic logic [32:0] pcr_base(ts_t packet);
    return {ts_byte(packet, 6), ts_byte(packet, 7), ts_byte(packet, 8), ts_byte(packet, 9), ts_byte(packet, 10)[7]};
  endfunction

  function automatic logic [8:0] pcr_ext(ts_t packet);
    return {ts_byte(packet, 10)[0], ts_byte(packet, 11)};
  endfunction

  function automatic ts_t pcr_write(ts_t packet, logic [32:0] base, logic [8:0] ext);
    ts_t result = packet;
    result = ts_put(result, 6, base[32:25]);
    result = ts_put(result, 7, base[24:17]);
    result = ts_put(result, 8, base[16:9]);
    result = ts_put(result, 9, base[8:1]);
    result = ts_put(result, 10, {base[0], ts_byte(packet, 10)[6:1], ext[8]});
    result = ts_put(result, 11, ext[7:0]);
    return result;
  endfunction

  function automatic ts_t pcr_correct(ts_t packet, longint unsigned residence);
    longint unsigned d = residence & 64'hFFFF_FFFF;
    longint unsigned r = (9 * d) % 1024;
    longint unsigned ext = pcr_ext(packet) + (75 * r) / 256;
    longint unsigned base = pcr_base(packet) + (9 * d) / 1024;
    if (ext >= 300) begin
      base = base + 1;
      ext = ext - 300;
    end
    return pcr_write(packet, base[32:0], ext[8:0]);
  endfunction

  // LOOKUP
  function automatic logic [7:0] tsr_hash(logic [15:0] tag, logic [12:0] pid);
    return tag[15:8] ^ tag[7:0] ^ pid[7:0] ^ {3'b000, pid[12:8]};
  endfunction

  function automatic entry_t make_entry(bit valid, bit known, logic [15:0] tag, logic [12:0] in_pid,
                                        logic [4:0] channel, logic [12:0] out_pid, logic [3:0] out_cc,
                                        logic [3:0] last_cc, logic [6:0] spare = 7'h00);
    return {valid, known, tag, in_pid, channel, out_pid, out_cc, last_cc, spare};
  endfunction

  function automatic bit e_valid(entry_t e);
    return e[E_VALID];
  endfunction

  function automatic bit e_known(entry_t e);
    return e[E_KNOWN];
  endfunction

  function automatic logic [15:0] e_tag(entry_t e);
    return e[E_TAG_LSB +: 16];
  endfunction

  function automatic logic [12:0] e_in_pid(entry_t e);
    return e[E_IPID_LSB +: 13];
  endfunction

  function automatic logic [4:0] e_channel(entry_t e);
    return e[E_CHAN_LSB +: 5];
  endfunction

  function automatic logic [12:0] e_out_pid(entry_t e);
    return e[E_OPID_LSB +: 13];
  endfunction

  function automatic logic [3:0] e_out_cc(entry_t e);
    return e[E_OCC_LSB +: 4];
  endfunction

  function automatic logic [3:0] e_last_cc(entry_t e);
    return e[E_LCC_LSB +: 4];
  endfunction

  // Counter sent and entry after a hit, per the continuity counter table.
  function automatic void cc_rule(entry_t previous, ts_t packet, output logic [3:0] sent, output entry_t after);
    after = previous;
    sent = e_out_cc(previous);
    if (!ts_has_payload(packet))
      return;
    if (e_known(previous) && ts_cc(packet) == e_last_cc(previous))
      return;
    sent = e_out_cc(previous) + 4'd1;
    after[E_OCC_LSB +: 4] = sent;
    after[E_LCC_LSB +: 4] = ts_cc(packet);
    after[E_KNOWN] = 1'b1;
  endfunction

  // PACER
  function automatic longint token_step(longint tokens, longint rate, longint depth);
    return (tokens + rate < depth) ? tokens + rate : depth;
  endfunction

  // MASTER TIME
  // Clock edges at which the bench's mclk_sync pulse was sampled high.
  longint mclk_edges[$];

  function automatic longint master_count(longint edge_index);
    int low = 0;
    int high = mclk_edges.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (mclk_edges[middle] <= edge_index)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // EXPECTED PACKET
  class tsr_expect;
    int unsigned id;
    int group;
    int channel;
    logic [12:0] out_pid;
    logic [3:0] cc_sent;
    int cap;                                     // CAP of its channel at the header
    ts_t expected;                               // rewritten, PCR not yet corrected
    longint t_header;
    longint t_end;
    bit ended;
    bit aborted;
    bit emitted;
    bit dropped;
    longint t_word0_offer;
    longint t_word0_accept;
    longint t_word46_accept;
  endclass

  // PCR_OFFSET WRITES
  // The new value holds for every word 0 accepted from t_end on, and may hold from t_start on.
  class tsr_offset_write;
    longint value;
    longint t_start;                             // write address accepted
    longint t_end;                               // cycle after the write response
  endclass

  // SERVICE GROUP
  class tsr_group_model;
    int group;
    entry_t table_way[2][SETS];
    int cap[CHANNELS];
    longint rate[CHANNELS];
    longint depth[CHANNELS];
    tsr_expect waiting[$];                       // hits not yet sent or dropped, in header order
    tsr_expect all[$];
    int misses;
    int hits;
    int emitted[CHANNELS];
    int aborted_hits;
    int could_drop_count;
    int decision_slack = 24;                     // cycles either side of the nominal decision
    int take_slack = 24;                         // pick to word 0 offered, at most
    tsr_offset_write offset_writes[$];           // PCR_OFFSET since the last core reset, in order

    function new(int index);
      group = index;
      reset();
    endfunction

    function void reset();
      foreach (table_way[w, s])
        table_way[w][s] = '0;
      foreach (cap[c]) begin
        cap[c] = SLOTS;
        rate[c] = 0;
        depth[c] = 0;
        emitted[c] = 0;
      end
      all.delete();
      waiting.delete();
      offset_writes.delete();
      misses = 0;
      hits = 0;
      aborted_hits = 0;
      could_drop_count = 0;
    endfunction

    function int find_way(logic [15:0] tag, logic [12:0] pid);
      logic [7:0] set = tsr_hash(tag, pid);
      for (int w = 0; w < 2; w++) begin
        entry_t e = table_way[w][set];
        if (e_valid(e) && e_tag(e) == tag && e_in_pid(e) == pid)
          return w;
      end
      return -1;
    endfunction

    // Lookup at header acceptance. Returns the expected packet of a hit, null on a miss.
    function tsr_expect header(int unsigned id, logic [15:0] tag, ts_t partial, longint t_header);
      logic [12:0] pid = ts_pid(partial);
      logic [7:0] set = tsr_hash(tag, pid);
      int way = find_way(tag, pid);
      entry_t previous;
      entry_t after;
      tsr_expect x;
      // A null packet is neither looked up nor counted.
      if (pid == NULL_PID)
        return null;
      if (way < 0 || e_channel(table_way[way][set]) >= CHANNELS) begin
        misses++;
        return null;
      end
      previous = table_way[way][set];
      x = new();
      cc_rule(previous, partial, x.cc_sent, after);
      table_way[way][set] = after;
      x.id = id;
      x.group = group;
      x.channel = e_channel(previous);
      x.cap = cap[x.channel];
      x.out_pid = e_out_pid(previous);
      x.t_header = t_header;
      hits++;
      waiting.push_back(x);
      all.push_back(x);
      return x;
    endfunction

    function void finish(tsr_expect x, ts_t packet, bit aborted, longint t_end);
      x.id = ts_id(packet);
      x.ended = 1;
      x.aborted = aborted;
      x.t_end = t_end;
      if (aborted)
        aborted_hits++;
      else
        x.expected = ts_set_pid_cc(packet, x.out_pid, x.cc_sent);
    endfunction

    // Counted against the cap (or holding a slot) at time t, at most (upper) or at least (lower).
    function bit counted(tsr_expect y, longint t, bit upper, bit slot);
      longint leave;
      if (y.ended && y.aborted)
        return upper && y.t_end + 8 + decision_slack >= t;
      if (y.dropped)
        return 0;
      if (upper) begin
        if (!y.emitted)
          return 1;
        leave = slot ? y.t_word46_accept + 1 : y.t_word0_offer;
        return leave + decision_slack >= t;
      end
      if (!y.emitted)
        return 0;
      leave = slot ? y.t_word46_accept + 1 : y.t_word0_offer - take_slack;
      return leave > t + decision_slack;
    endfunction

    function int channel_count(int channel, tsr_expect x, bit upper);
      int n = 0;
      longint t = x.t_header + 8;
      foreach (all[i])
        if (all[i].channel == channel && all[i].t_header < x.t_header && counted(all[i], t, upper, 0))
          n++;
      return n;
    endfunction

    function int slots_held(tsr_expect x, bit upper);
      int n = 0;
      longint t = x.t_header + 8;
      foreach (all[i])
        if (all[i].t_header < x.t_header && counted(all[i], t, upper, 1))
          n++;
      return n;
    endfunction

    // Whether the cap or a full pool can explain that x was not sent.
    function bit drop_allowed(tsr_expect x);
      if (x.ended && x.aborted)
        return 1;
      return channel_count(x.channel, x, 1) >= x.cap || slots_held(x, 1) >= SLOTS;
    endfunction

    // Whether x could not have passed the cap or found a slot.
    function bit enqueue_impossible(tsr_expect x, output string why);
      int n = channel_count(x.channel, x, 0);
      int held = slots_held(x, 0);
      if (n >= x.cap) begin
        $sformat(why, "channel %0d held at least %0d packets against cap %0d", x.channel, n, x.cap);
        return 1;
      end
      if (held >= SLOTS) begin
        $sformat(why, "at least %0d slots were held", held);
        return 1;
      end
      return 0;
    endfunction

    // Find the expected packet on a channel; the ended packets ahead of it on that channel were dropped.
    function tsr_expect take(int channel, int unsigned id, output tsr_expect skipped[$]);
      int index = -1;
      tsr_expect keep[$];
      tsr_expect found;
      skipped.delete();
      foreach (waiting[i])
        if (waiting[i].channel == channel && waiting[i].id == id && waiting[i].ended && !waiting[i].aborted) begin
          index = i;
          break;
        end
      if (index < 0)
        return null;
      found = waiting[index];
      foreach (waiting[i])
        if (i < index && waiting[i].channel == channel && waiting[i].ended)
          skipped.push_back(waiting[i]);
        else if (i != index)
          keep.push_back(waiting[i]);
      waiting = keep;
      return found;
    endfunction

    function int pending();
      int n = 0;
      foreach (waiting[i])
        if (!waiting[i].aborted)
          n++;
      return n;
    endfunction

    // Values that PCR_OFFSET may hold at a word 0 accepted at t: the settled one, then any being written.
    function void offsets_at(longint t, ref longint values[$]);
      longint settled = 0;
      values.delete();
      foreach (offset_writes[i])
        if (offset_writes[i].t_end <= t)
          settled = offset_writes[i].value;
      values.push_back(settled);
      foreach (offset_writes[i])
        if (offset_writes[i].t_start <= t && offset_writes[i].t_end > t)
          values.push_back(offset_writes[i].value);
    endfunction

    // Forget packets that left before the oldest undecided one arrived, to keep the bounds cheap.
    function void prune(longint now);
      tsr_expect keep[$];
      longint oldest = now;
      foreach (waiting[i])
        if (waiting[i].t_header < oldest)
          oldest = waiting[i].t_header;
      foreach (all[i]) begin
        tsr_expect y = all[i];
        longint release_time;
        if (!y.ended || (!y.emitted && !y.dropped && !y.aborted))
          release_time = now;
        else if (y.emitted)
          release_time = y.t_word46_accept;
        else
          release_time = y.t_end;
        if (release_time + 100 > oldest)
          keep.push_back(y);
      end
      all = keep;
    endfunction
  endclass

endpackage
