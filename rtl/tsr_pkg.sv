// Sizes and field layouts shared by the top level and the service groups.
package tsr_pkg;

  // SIZING
  localparam int CHANNELS = 24;                  // per service group, 12 to 24
  localparam int CW = $clog2(CHANNELS);          // egress channel number width
  localparam int GROUPS = 8;
  localparam int SLOTS = 80;
  localparam int SLOT_W = 7;
  localparam int BEATS = 12;                     // 128-bit beats per packet
  localparam int WORDS = 47;                     // 32-bit egress words per packet
  localparam int SETS = 256;
  localparam logic [12:0] NULL_PID = 13'h1FFF;  // stuffing, never a hit

  // SCAN
  localparam int GROUP_CHAINS = 20;              // chains per service group
  localparam int TOP_CHAINS = 16;                // chains of the top's own logic
  localparam int SCAN_CHAINS = GROUPS * GROUP_CHAINS + TOP_CHAINS;

  // TABLE ENTRY
  localparam int ENTRY_W = 64;
  localparam int E_VALID = 63;
  localparam int E_KNOWN = 62;                   // last input counter is known
  localparam int E_TAG_LSB = 46;                 // tag[15:0] at [61:46]
  localparam int E_IPID_LSB = 33;                // input PID[12:0] at [45:33]
  localparam int E_CHAN_LSB = 28;                // channel[4:0] at [32:28]
  localparam int E_OPID_LSB = 15;                // output PID[12:0] at [27:15]
  localparam int E_OCC_LSB = 11;                 // output counter[3:0] at [14:11]
  localparam int E_LCC_LSB = 7;                  // last input counter[3:0] at [10:7]

  // RING
  localparam int RING_W = 1 + 1 + 4 + 14 + 32 + 1 + 1;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  group;                          // hops left, or 15 for every group
    logic [15:2] addr;
    logic [31:0] data;
    logic        done;
    logic        error;
  } ring_t;

  // PACING
  localparam int TOKEN_W = 24;
  localparam int RATE_W = 16;
  localparam int PACKET_COST = 188 * 256;        // tokens are 1/256 byte

endpackage
