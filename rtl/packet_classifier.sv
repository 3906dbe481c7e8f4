// Decides per packet whether it is forwarded, held, consumed or dropped, and issues its requests.
module packet_classifier
  import kscp_pkg::*;
#(
  parameter int unsigned ID_BITS      = 4,
  parameter int unsigned HOLD_ID_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst,                // synchronised, active high

  // BEAT AT k+5
  input  logic                    beat_valid,
  input  beat_t                   beat,

  // RECORD LOOKUP RESPONSE (k+4, registered here)
  input  logic                    rsp_valid,
  input  logic                    rsp_hit,
  input  logic [1:0]              rsp_state,
  input  logic [31:0]             rsp_client_tag,
  input  logic [31:0]             rsp_server_tag,
  input  logic [31:0]             rsp_offset,
  input  logic                    rsp_attempt_ok,
  input  logic                    rsp_mark,

  // CHUNK AND PARAMETER WALKERS (k+5)
  input  logic [7:0]              wk_first_type,
  input  logic [15:0]             wk_first_length,
  input  logic [PF_COUNT-1:0]     wk_pkt_flags,
  input  logic                    wk_malformed,
  input  logic                    pw_is_init_ack,
  input  logic                    pw_cookie_found,
  input  logic [15:0]             pw_cookie_length,
  input  logic                    pw_malformed,

  // INGRESS VERDICT (k+5)
  input  logic                    vd_valid,
  input  logic                    vd_crc_ok,
  input  logic                    vd_shape_ok,
  input  logic [13:0]             vd_bytes,

  // HELD-RECORD QUERY
  input  logic                    hq_match,

  // DECISION FOR THE BEAT AT k+5
  output logic [1:0]              cur_route,          // ROUTE_*
  output logic [1:0]              cur_mode,           // MODE_*
  output logic [1:0]              cur_keep,           // on the last beat: kept in the hold buffer, egress buffer

  // PACKET CONTEXT (from the cycle after the first beat)
  output logic                    ctx_dir,
  output logic [31:0]             ctx_client_tag,
  output logic [31:0]             ctx_server_tag,
  output logic [31:0]             ctx_shift,          // offset, negated for server packets
  output logic [31:0]             ctx_tag,            // received verification tag
  output logic [HOLD_ID_BITS-1:0] ctx_hold_id,
  output logic                    ctx_cleared,        // record already ECHOED or OPEN
  output logic                    ctx_await,          // bundled COOKIE-ECHO, verdict pending
  output logic                    ctx_realign,        // packet is a server INIT-ACK being converted

  // COOKIE ENGINE REQUESTS
  output logic                    init_valid,
  output logic [15:0]             init_src_port,
  output logic [15:0]             init_dst_port,
  output logic [31:0]             init_peer_tag,
  output logic [31:0]             init_window,
  output logic [15:0]             init_os,
  output logic [15:0]             init_mis,
  output logic [31:0]             init_itsn,
  output logic [15:0]             init_handle,
  output logic                    ce_valid,
  output logic [15:0]             ce_src_port,
  output logic [15:0]             ce_dst_port,
  output logic [31:0]             ce_tag,
  output logic [223:0]            ce_cookie,
  output logic [15:0]             ce_handle,
  output logic                    ce_bundled,
  output logic [HOLD_ID_BITS-1:0] ce_hold_id,
  output logic                    sa_valid,
  output logic [15:0]             sa_src_port,
  output logic [15:0]             sa_dst_port,
  output logic [31:0]             sa_tag,
  output logic [15:0]             sa_handle,

  // RECORD COMMITS
  output logic                    echo_valid,         // in the last beat's cycle
  input  logic                    echo_ready,
  output logic [ID_BITS-1:0]      echo_id,
  output logic [31:0]             echo_tag,
  output logic [31:0]             echo_server_tag,
  output logic [31:0]             echo_itsn,
  output logic                    open_valid,
  input  logic                    open_ready,
  output logic [ID_BITS-1:0]      open_id,
  output logic [31:0]             open_tag,
  output logic                    free_valid,
  input  logic                    free_ready,
  output logic [ID_BITS-1:0]      free_id,
  output logic [31:0]             free_tag,
  output logic                    touch_valid,        // OPEN record with its sweep mark set
  input  logic                    touch_ready,
  output logic [31:0]             touch_tag,

  output logic [EV_COUNT-1:0]     cnt_evt
);

  localparam logic [1:0] ROUTE_NONE   = 2'd0;     // bit 0 egress buffer, bit 1 hold buffer
  localparam logic [1:0] ROUTE_EGRESS = 2'd1;
  localparam logic [1:0] ROUTE_HOLD   = 2'd2;
  localparam logic [1:0] ROUTE_BOTH   = 2'd3;

  localparam logic [1:0] MODE_PLAIN   = 2'd0;
  localparam logic [1:0] MODE_REWRITE = 2'd1;
  localparam logic [1:0] MODE_PAD     = 2'd2;
  localparam logic [1:0] MODE_REALIGN = 2'd3;

  typedef enum logic [3:0] {
    KIND_DROP    = 4'd0,
    KIND_FORWARD = 4'd1,
    KIND_HOLD    = 4'd2,
    KIND_REALIGN = 4'd3,
    KIND_INIT    = 4'd4,
    KIND_ECHO    = 4'd5,
    KIND_SHUTACK = 4'd6,
    KIND_BEHIND  = 4'd7,              // record has held packets, chunk types decide
    KIND_ABORT   = 4'd8               // server packet of a PENDING record, forwarded if it holds ABORT
  } kind_e;

  logic rst_q;

  always_ff @(posedge clk) rst_q <= rst;

  // LOOKUP RESPONSE REGISTER
  logic        rsp_hit_q;
  logic        rsp_mark_q;
  logic [1:0]  rsp_state_q;
  logic [31:0] rsp_client_tag_q;
  logic [31:0] rsp_server_tag_q;
  logic [31:0] rsp_offset_q;

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      rsp_hit_q        <= rsp_hit && rsp_attempt_ok;
      rsp_mark_q       <= rsp_mark;
      rsp_state_q      <= rsp_state;
      rsp_client_tag_q <= rsp_client_tag;
      rsp_server_tag_q <= rsp_server_tag;
      rsp_offset_q     <= rsp_offset;
    end
  end

  // HEADER FIELDS OF THE FIRST BEAT
  function automatic logic [31:0] word_at(input logic [255:0] data, input int unsigned w);
    return {data[32*w +: 8], data[32*w+8 +: 8], data[32*w+16 +: 8], data[32*w+24 +: 8]};
  endfunction

  logic [31:0] vtag;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic        dir;
  logic        first_beat;
  logic        last_beat;

  assign vtag = word_at(beat.data, 1);
  assign src_port = {beat.data[7:0], beat.data[15:8]};
  assign dst_port = {beat.data[23:16], beat.data[31:24]};
  assign dir = beat.user[0];
  assign first_beat = beat_valid && beat.first;
  assign last_beat = beat_valid && beat.last;

  // FIRST-BEAT DECISION
  logic  state_pending;
  logic  state_forwardable;
  kind_e first_kind;
  logic [EV_COUNT-1:0] first_cause;

  // A packet held for its record reaches the hold buffer two cycles later; until then its
  // tag is matched here so that a following packet of the same record cannot overtake it.
  logic [31:0] recent_tag_q;
  logic [2:0]  recent_age_q;
  logic        held_here;
  logic [31:0] init_streams;
  logic        init_fields_ok;

  assign held_here = hq_match || (recent_age_q != 3'd0 && recent_tag_q == vtag);
  assign state_pending = rsp_state_q == ST_PENDING;
  assign state_forwardable = rsp_state_q == ST_ECHOED || rsp_state_q == ST_OPEN;
  assign init_streams = word_at(beat.data, 6);
  assign init_fields_ok = wk_first_length >= 16'd20 && word_at(beat.data, 4) != 32'd0
                          && init_streams[31:16] != 16'd0 && init_streams[15:0] != 16'd0;

  // Rows in the order of the interface's packet table. Chunk types past the first are
  // known only on the last beat, so rows that test them pick a kind here and decide there.
  always_comb begin
    first_kind = KIND_DROP;
    first_cause = '0;
    if (!dir) begin
      if (vtag == 32'd0) begin
        if (wk_first_type != CT_INIT) first_cause[EV_UNKNOWN_TAG] = 1'b1;
        else if (init_fields_ok) first_kind = KIND_INIT;
        else first_cause[EV_MALFORMED] = 1'b1;
      end else if (wk_first_type == CT_INIT) begin
        first_cause[EV_MALFORMED] = 1'b1;
      end else if (wk_first_type == CT_COOKIE_ECHO) begin
        if (wk_first_length == 16'd32) first_kind = KIND_ECHO;
        else first_cause[EV_MALFORMED] = 1'b1;
      end else if (!rsp_hit_q) begin
        first_cause[EV_UNKNOWN_TAG] = 1'b1;
      end else if (state_pending) begin
        first_kind = KIND_HOLD;
      end else if (state_forwardable) begin
        first_kind = held_here ? KIND_BEHIND : KIND_FORWARD;
      end else begin
        first_cause[EV_UNKNOWN_TAG] = 1'b1;
      end
    end else begin
      if (vtag == 32'd0) begin
        first_cause[EV_UNKNOWN_TAG] = 1'b1;
      end else if (!rsp_hit_q) begin
        if (wk_first_type == CT_SHUTDOWN_ACK) first_kind = KIND_SHUTACK;
        else first_cause[EV_UNKNOWN_TAG] = 1'b1;
      end else if (wk_first_type == CT_INIT_ACK) begin
        if (pw_is_init_ack && state_pending) first_kind = KIND_REALIGN;
        else first_cause[EV_UNKNOWN_TAG] = 1'b1;
      end else if (state_forwardable) begin
        first_kind = KIND_FORWARD;
      end else if (state_pending) begin
        first_kind = KIND_ABORT;
      end else begin
        first_cause[EV_UNKNOWN_TAG] = 1'b1;
      end
    end
  end

  // A packet behind held ones is written to both buffers, and its last beat commits it in one.
  function automatic logic [1:0] route_of(input kind_e kind);
    case (kind)
      KIND_FORWARD, KIND_REALIGN, KIND_ABORT: return ROUTE_EGRESS;
      KIND_HOLD, KIND_ECHO:                   return ROUTE_HOLD;
      KIND_BEHIND:                            return ROUTE_BOTH;
      default:                                return ROUTE_NONE;
    endcase
  endfunction

  function automatic logic [1:0] mode_of(input kind_e kind);
    case (kind)
      KIND_FORWARD, KIND_BEHIND, KIND_ABORT: return MODE_REWRITE;
      KIND_REALIGN: return MODE_REALIGN;
      KIND_ECHO:    return MODE_PAD;
      default:      return MODE_PLAIN;
    endcase
  endfunction

  // PACKET CONTEXT
  kind_e                   kind_q;
  logic [EV_COUNT-1:0]     cause_q;
  logic                    dir_q;
  logic [31:0]             vtag_q;
  logic [15:0]             src_port_q;
  logic [15:0]             dst_port_q;
  logic [15:0]             handle_q;
  logic [31:0]             client_tag_q;
  logic [31:0]             server_tag_q;
  logic [31:0]             offset_q;
  logic                    cleared_q;
  logic                    marked_q;
  logic [HOLD_ID_BITS-1:0] hold_id_q;
  logic [HOLD_ID_BITS-1:0] hold_seq_q;
  logic [31:0]             word4_q;
  logic [31:0]             word5_q;
  logic [31:0]             word6_q;
  logic [31:0]             word7_q;
  logic [95:0]             cookie_tail_q;      // cookie bytes 16..27 (packet bytes 32..43)
  logic                    second_beat_q;      // next beat is the packet's second

  kind_e kind_now;
  logic [EV_COUNT-1:0] cause_now;
  logic dir_cur;

  assign dir_cur = beat.first ? dir : dir_q;
  assign kind_now = beat.first ? first_kind : kind_q;
  assign cause_now = beat.first ? first_cause : cause_q;

  // A COOKIE-ECHO's copy belongs to no record before its verdict, so it is not remembered.
  logic held_for_record;

  assign held_for_record = first_beat && (first_kind == KIND_HOLD || first_kind == KIND_BEHIND);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      recent_age_q <= 3'd0;
    end else if (held_for_record) begin
      recent_age_q <= 3'd4;
    end else if (recent_age_q != 3'd0) begin
      recent_age_q <= recent_age_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (held_for_record) recent_tag_q <= vtag;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hold_seq_q    <= '0;
      second_beat_q <= 1'b0;
    end else if (beat_valid) begin
      second_beat_q <= beat.first && !beat.last;
      if (beat.first && route_of(first_kind) inside {ROUTE_HOLD, ROUTE_BOTH}) hold_seq_q <= hold_seq_q + 1'b1;
    end
  end

  logic [95:0] cookie_tail_now;

  always_comb begin
    cookie_tail_now = cookie_tail_q;
    if (second_beat_q) begin
      for (int i = 0; i < 12; i++) cookie_tail_now[95-8*i -: 8] = beat.data[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      kind_q       <= first_kind;
      cause_q      <= first_cause;
      dir_q        <= dir;
      vtag_q       <= vtag;
      src_port_q   <= src_port;
      dst_port_q   <= dst_port;
      handle_q     <= beat.user[16:1];
      client_tag_q <= rsp_client_tag_q;
      server_tag_q <= rsp_server_tag_q;
      offset_q     <= dir ? (32'd0 - rsp_offset_q) : rsp_offset_q;
      cleared_q    <= rsp_hit_q && state_forwardable;
      marked_q     <= rsp_hit_q && rsp_state_q == ST_OPEN && rsp_mark_q;
      hold_id_q    <= hold_seq_q;
      word4_q      <= word_at(beat.data, 4);
      word5_q      <= word_at(beat.data, 5);
      word6_q      <= word_at(beat.data, 6);
      word7_q      <= word_at(beat.data, 7);
    end
    if (beat_valid && second_beat_q) cookie_tail_q <= cookie_tail_now;
  end

  // PACKET VERDICT (last beat)
  logic                packet_fine;
  logic                bundled;
  logic                early_shift;
  logic                keep_now;
  logic                hold_now;            // a kept packet goes to the hold buffer
  logic                passes_held;
  logic [EV_COUNT-1:0] drop_cause;
  logic                want_init;
  logic                want_echo;
  logic                want_shutack;
  logic                want_open;
  logic                want_free;
  logic                cookie_ok;
  logic                ends_record;
  logic                want_touch;
  logic                marked_now;

  assign packet_fine = vd_valid && vd_crc_ok && vd_shape_ok && !wk_malformed;
  assign bundled = vd_bytes > 14'd44;
  assign early_shift = wk_pkt_flags[PF_SACK] || wk_pkt_flags[PF_SHUTDOWN];
  assign cookie_ok = pw_cookie_found && !pw_malformed && pw_cookie_length > 16'd4;
  assign ends_record = wk_pkt_flags[PF_ABORT] || wk_pkt_flags[PF_SHUTDOWN_COMPLETE];
  assign passes_held = early_shift || ends_record;
  assign marked_now = beat.first ? (rsp_hit_q && rsp_state_q == ST_OPEN && rsp_mark_q) : marked_q;

  always_comb begin
    keep_now = 1'b0;
    hold_now = 1'b0;
    drop_cause = '0;
    want_init = 1'b0;
    want_echo = 1'b0;
    want_shutack = 1'b0;
    want_open = 1'b0;
    want_free = 1'b0;
    want_touch = 1'b0;
    if (!vd_valid || !vd_shape_ok) begin
      drop_cause[EV_MALFORMED] = 1'b1;
    end else if (!vd_crc_ok) begin
      drop_cause[EV_CRC_BAD] = 1'b1;
    end else if (wk_malformed) begin
      drop_cause[EV_MALFORMED] = 1'b1;
    end else begin
      case (kind_now)
        KIND_FORWARD: begin
          keep_now = 1'b1;
          want_open = dir_cur && wk_pkt_flags[PF_COOKIE_ACK];
          want_free = ends_record;
          want_touch = marked_now;
        end
        KIND_HOLD: begin
          // a client ABORT or SHUTDOWN-COMPLETE is never held: it is consumed and frees the record
          keep_now = !early_shift && !ends_record;
          hold_now = 1'b1;
          want_free = ends_record && !early_shift;
          drop_cause[EV_EARLY_SACK_SHUTDOWN] = early_shift;
        end
        KIND_BEHIND: begin
          keep_now = 1'b1;
          hold_now = !passes_held;
          want_free = ends_record;
          want_touch = marked_now && passes_held;
        end
        KIND_ABORT: begin
          keep_now = wk_pkt_flags[PF_ABORT];
          want_free = wk_pkt_flags[PF_ABORT];
          drop_cause[EV_UNKNOWN_TAG] = !wk_pkt_flags[PF_ABORT];
        end
        KIND_REALIGN: begin
          keep_now = cookie_ok && !beat.first;
          drop_cause[EV_MALFORMED] = !cookie_ok;
        end
        KIND_INIT:    want_init = 1'b1;
        KIND_ECHO: begin
          keep_now = bundled;
          hold_now = 1'b1;
          want_echo = 1'b1;
        end
        KIND_SHUTACK: want_shutack = 1'b1;
        default:      drop_cause = cause_now;
      endcase
    end
  end

  assign cur_route = route_of(kind_now);
  assign cur_mode = mode_of(kind_now);
  assign cur_keep = {keep_now && hold_now, keep_now && !hold_now};

  assign ctx_dir = dir_q;
  assign ctx_client_tag = client_tag_q;
  assign ctx_server_tag = server_tag_q;
  assign ctx_shift = offset_q;
  assign ctx_tag = vtag_q;
  assign ctx_hold_id = hold_id_q;
  assign ctx_cleared = cleared_q;
  assign ctx_await = kind_q == KIND_ECHO;
  assign ctx_realign = kind_q == KIND_REALIGN;

  // Fields of a one-beat packet come from the beat itself, of longer ones from the context.
  logic [31:0]  tag_now;
  logic [15:0]  src_now;
  logic [15:0]  dst_now;
  logic [15:0]  handle_now;
  logic [31:0]  w4_now;
  logic [31:0]  w5_now;
  logic [31:0]  w6_now;
  logic [31:0]  w7_now;

  assign tag_now = beat.first ? vtag : vtag_q;
  assign src_now = beat.first ? src_port : src_port_q;
  assign dst_now = beat.first ? dst_port : dst_port_q;
  assign handle_now = beat.first ? beat.user[16:1] : handle_q;
  assign w4_now = beat.first ? word_at(beat.data, 4) : word4_q;
  assign w5_now = beat.first ? word_at(beat.data, 5) : word5_q;
  assign w6_now = beat.first ? word_at(beat.data, 6) : word6_q;
  assign w7_now = beat.first ? word_at(beat.data, 7) : word7_q;

  // COOKIE ENGINE REQUESTS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      init_valid <= 1'b0;
      ce_valid   <= 1'b0;
      sa_valid   <= 1'b0;
    end else begin
      init_valid <= last_beat && packet_fine && want_init;
      ce_valid   <= last_beat && packet_fine && want_echo;
      sa_valid   <= last_beat && packet_fine && want_shutack;
    end
  end

  // The three requests never come together, so they share one set of field registers.
  // Words 4 to 7 are the INIT's fixed fields and the first 16 cookie bytes of a
  // COOKIE-ECHO, which always has a second beat.
  logic [95:0] cookie_tail_req;

  always_ff @(posedge clk) begin
    if (last_beat) begin
      init_src_port   <= src_now;
      init_dst_port   <= dst_now;
      init_peer_tag   <= w4_now;
      init_window     <= w5_now;
      init_os         <= w6_now[31:16];
      init_mis        <= w6_now[15:0];
      init_itsn       <= w7_now;
      init_handle     <= handle_now;
      ce_tag          <= tag_now;
      cookie_tail_req <= cookie_tail_now;
      ce_bundled      <= bundled;
      ce_hold_id      <= beat.first ? hold_seq_q : hold_id_q;
    end
  end

  assign ce_src_port = init_src_port;
  assign ce_dst_port = init_dst_port;
  assign ce_cookie   = {init_peer_tag, init_window, init_os, init_mis, init_itsn, cookie_tail_req};
  assign ce_handle   = init_handle;
  assign sa_src_port = init_src_port;
  assign sa_dst_port = init_dst_port;
  assign sa_tag      = ce_tag;
  assign sa_handle   = init_handle;

  // RECORD COMMITS
  // A packet's open, free and touch requests go out together in the cycle after its last
  // beat. The commit unit queues every one of them, holding ingress back before its queue
  // could fill, so the ready inputs are never low here.
  logic        request_load;
  logic [31:0] request_tag_q;

  assign request_load = last_beat && packet_fine;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      open_valid  <= 1'b0;
      free_valid  <= 1'b0;
      touch_valid <= 1'b0;
      open_id     <= '0;
      free_id     <= '0;
    end else begin
      open_valid  <= request_load && want_open;
      free_valid  <= request_load && want_free;
      touch_valid <= request_load && want_touch;
      if (open_valid) open_id <= open_id + 1'b1;
      if (free_valid) free_id <= free_id + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) request_tag_q <= tag_now;
  end

  assign open_tag = request_tag_q;
  assign free_tag = request_tag_q;
  assign touch_tag = request_tag_q;

  // ECHO COMMIT
  // The request goes out in the last beat's own cycle, so that its answer is back before
  // the COOKIE-ECHO reaches the output. A converted INIT-ACK is never one beat long, so the
  // registered kind and the context registers feed it, and the first-beat decision stays
  // off this path into the commit unit.
  assign echo_valid = last_beat && !beat.first && kind_q == KIND_REALIGN && packet_fine && cookie_ok;
  assign echo_tag = vtag_q;
  assign echo_server_tag = word4_q;
  assign echo_itsn = word7_q;

  always_ff @(posedge clk) begin
    if (rst_q) echo_id <= '0;
    else if (echo_valid) echo_id <= echo_id + 1'b1;
  end

  logic unused_ready;
  assign unused_ready = echo_ready ^ open_ready ^ free_ready ^ touch_ready;

  logic unused_keep;
  assign unused_keep = ^beat.keep;

  // DROP COUNTS
  always_ff @(posedge clk) begin
    if (rst_q) cnt_evt <= '0;
    else cnt_evt <= last_beat ? drop_cause : '0;
  end

endmodule
