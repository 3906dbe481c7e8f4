// Shared types, constants and helper functions of the slice.
package kscp_pkg;

  // BEAT
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         first;
    logic [16:0]  user;   // [0] direction, [16:1] path handle
  } beat_t;

  // FIXED LATENCIES (cycles from the input beat or start to the result)
  localparam int unsigned CRC_LATENCY  = 3;   // last beat in to crc32c_engine result
  localparam int unsigned WALK_LATENCY = 4;   // beat in to chunk_walker/param_walker output
  /* verilator lint_off UNUSEDPARAM */
  localparam int unsigned SIP_LATENCY  = 25;  // siphash_core start to done, checked by its unit test
  /* verilator lint_on UNUSEDPARAM */

  // CHUNK TYPES
  localparam logic [7:0] CT_DATA              = 8'd0;
  localparam logic [7:0] CT_INIT              = 8'd1;
  localparam logic [7:0] CT_INIT_ACK          = 8'd2;
  localparam logic [7:0] CT_SACK              = 8'd3;
  localparam logic [7:0] CT_ABORT             = 8'd6;
  localparam logic [7:0] CT_SHUTDOWN          = 8'd7;
  localparam logic [7:0] CT_SHUTDOWN_ACK      = 8'd8;
  localparam logic [7:0] CT_COOKIE_ECHO       = 8'd10;
  localparam logic [7:0] CT_COOKIE_ACK        = 8'd11;
  localparam logic [7:0] CT_SHUTDOWN_COMPLETE = 8'd14;
  localparam logic [7:0] CT_PAD               = 8'd132;
  localparam logic [7:0] CT_FORWARD_TSN       = 8'd192;

  localparam logic [15:0] PT_STATE_COOKIE     = 16'd7;

  // LANE FIELD CODES (chunk_walker to rewrite_lanes, one per word)
  typedef enum logic [2:0] {
    FIELD_NONE     = 3'd0,
    FIELD_VTAG     = 3'd1,  // common header verification tag, word 1 of beat 0
    FIELD_DATA_TSN = 3'd2,  // DATA TSN
    FIELD_SACK_CUM = 3'd3,  // SACK cumulative TSN ack
    FIELD_SACK_DUP = 3'd4,  // SACK duplicate TSN
    FIELD_SHUT_CUM = 3'd5,  // SHUTDOWN cumulative TSN ack
    FIELD_FWD_CUM  = 3'd6   // FORWARD-TSN new cumulative TSN
  } field_e;

  // Per-packet chunk summary bits (chunk_walker pkt_flags)
  localparam int unsigned PF_DATA              = 0;
  localparam int unsigned PF_INIT              = 1;
  localparam int unsigned PF_INIT_ACK          = 2;
  localparam int unsigned PF_SACK              = 3;
  localparam int unsigned PF_ABORT             = 4;
  localparam int unsigned PF_SHUTDOWN          = 5;
  localparam int unsigned PF_SHUTDOWN_ACK      = 6;
  localparam int unsigned PF_COOKIE_ECHO       = 7;
  localparam int unsigned PF_COOKIE_ACK        = 8;
  localparam int unsigned PF_SHUTDOWN_COMPLETE = 9;
  localparam int unsigned PF_FORWARD_TSN       = 10;
  localparam int unsigned PF_COUNT             = 11;

  // ASSOCIATION RECORD
  localparam int unsigned REC_DATA_BITS  = 120;
  localparam int unsigned REC_ECC_BITS   = 8;
  localparam int unsigned REC_BITS       = 128;

  localparam logic [1:0] ST_FREE    = 2'd0;
  localparam logic [1:0] ST_PENDING = 2'd1;
  localparam logic [1:0] ST_ECHOED  = 2'd2;
  localparam logic [1:0] ST_OPEN    = 2'd3;

  typedef struct packed {
    logic        mark;        // [119]
    logic [1:0]  state;       // [118:117]
    logic [1:0]  attempt;     // [116:115]
    logic [18:0] tag_check;   // [114:96]
    logic [31:0] tsn_offset;  // [95:64]
    logic [31:0] server_tag;  // [63:32]
    logic [31:0] client_tag;  // [31:0]
  } rec_data_t;

  typedef struct packed {
    logic [7:0] ecc;          // [127:120]
    rec_data_t  data;         // [119:0]
  } record_t;

  // COUNTER EVENTS (cnt_evt index)
  localparam int unsigned EV_CRC_BAD             = 0;
  localparam int unsigned EV_MALFORMED           = 1;
  localparam int unsigned EV_UNKNOWN_TAG         = 2;
  localparam int unsigned EV_INIT_NO_KEY         = 3;
  localparam int unsigned EV_INIT_BUSY           = 4;
  localparam int unsigned EV_ECHO_QUEUE_FULL     = 5;
  localparam int unsigned EV_ECHO_EXPIRED        = 6;
  localparam int unsigned EV_ECHO_BAD_KEY        = 7;
  localparam int unsigned EV_ECHO_BAD_MAC        = 8;
  localparam int unsigned EV_ECHO_RECORD_BUSY    = 9;
  localparam int unsigned EV_HOLD_FULL           = 10;
  localparam int unsigned EV_EARLY_SACK_SHUTDOWN = 11;
  localparam int unsigned EV_HELD_DISCARDED      = 12;
  localparam int unsigned EV_BANK_STEAL          = 13;
  localparam int unsigned EV_REPLY_DROPPED       = 14;
  localparam int unsigned EV_INITACK_SENT        = 15;
  localparam int unsigned EV_COUNT               = 16;

  // CONFIGURATION SNAPSHOT (clk domain)
  typedef struct packed {
    logic [127:0] key0;
    logic [127:0] key1;
    logic [1:0]   key_valid;          // [0] key0, [1] key1
    logic         active_key;
    logic [30:0]  lifetime;
    logic [30:0]  pending_timeout;
    logic [30:0]  idle_timeout;
    logic [4:0]   tick_shift;
    logic [31:0]  initack_arwnd;
    logic [15:0]  initack_os;
    logic [15:0]  initack_mis;
    logic [9:0]   backlog_threshold;
    logic [15:0]  epoch;              // rst_n count since cfg_rst_n
    logic         cfg_ready;          // first copy arrived since rst_n
  } cfg_t;

  // Word w of a beat as a network-order value
  function automatic logic [31:0] beat_word(input logic [255:0] data, input int unsigned w);
    return {data[32*w +: 8], data[32*w+8 +: 8], data[32*w+16 +: 8], data[32*w+24 +: 8]};
  endfunction

  // CRC32C
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;  // reflected

  // One byte into a reflected CRC32c state (no init, no final xor)
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] b);
    logic [31:0] c;
    c = crc ^ {24'd0, b};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ CRC32C_POLY) : (c >> 1);
    return c;
  endfunction

  // SECDED: Hamming (127,120) over code positions 1..127, check bits at the
  // powers of two, plus overall parity in ecc[7].
  function automatic logic [6:0] secded_hamming(input logic [119:0] d);
    logic [6:0] s;
    int unsigned k;
    s = '0;
    k = 0;
    for (int p = 1; p < 128; p++) begin
      if ((p & (p - 1)) != 0) begin
        for (int b = 0; b < 7; b++) if (((p >> b) & 1) != 0) s[b] = s[b] ^ d[k];
        k++;
      end
    end
    return s;
  endfunction

  function automatic logic [7:0] secded_encode(input logic [119:0] d);
    logic [6:0] h;
    h = secded_hamming(d);
    return {^{d, h}, h};
  endfunction

  // Syndrome of a stored record: {overall parity error, 7-bit position}
  function automatic logic [7:0] secded_syndrome(input logic [127:0] r);
    logic [6:0] h;
    h = secded_hamming(r[119:0]) ^ r[126:120];
    return {^r, h};
  endfunction

  // Corrects a single error in the data bits; double errors are left alone
  function automatic logic [119:0] secded_correct(input logic [119:0] data, input logic [7:0] syn);
    logic [119:0] d;
    int unsigned k;
    d = data;
    k = 0;
    for (int p = 1; p < 128; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (syn[7] && syn[6:0] == p[6:0]) d[k] = ~d[k];
        k++;
      end
    end
    return d;
  endfunction

  // Uncorrectable (double) error; syn[7] alone marks a single, corrected error
  function automatic logic secded_double(input logic [7:0] syn);
    return !syn[7] && (syn[6:0] != '0);
  endfunction

endpackage
