// Beat delay line, packet decision, tag and TSN rewrite lanes and the cookie realigner.
module rewrite_lanes
  import kscp_pkg::*;
#(
  parameter int unsigned ID_BITS      = 4,
  parameter int unsigned HOLD_ID_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst,                // synchronised, active high

  // REGISTERED INGRESS BEAT (k+1)
  input  logic                    in_valid,
  input  beat_t                   in_beat,
  input  logic [255:0]            in_tap_data,        // in_beat.data two cycles later, from the chunk walker

  // RECORD LOOKUP RESPONSE (k+4)
  input  logic                    rsp_valid,
  input  logic                    rsp_hit,
  input  logic [1:0]              rsp_state,
  input  logic [31:0]             rsp_client_tag,
  input  logic [31:0]             rsp_server_tag,
  input  logic [31:0]             rsp_offset,
  input  logic                    rsp_attempt_ok,
  input  logic                    rsp_mark,

  // CHUNK WALKER (k+5)
  input  field_e [7:0]            wk_field,
  input  logic [7:0]              wk_first_type,
  input  logic [15:0]             wk_first_length,
  input  logic [PF_COUNT-1:0]     wk_pkt_flags,
  input  logic                    wk_malformed,

  // PARAMETER WALKER (k+5)
  input  logic                    pw_is_init_ack,
  input  logic                    pw_cookie_here,
  input  logic [2:0]              pw_cookie_word,
  input  logic                    pw_cookie_found,
  input  logic [15:0]             pw_cookie_length,
  input  logic                    pw_malformed,

  // INGRESS VERDICT (k+5)
  input  logic                    vd_valid,
  input  logic                    vd_crc_ok,
  input  logic                    vd_shape_ok,
  input  logic [13:0]             vd_bytes,

  // HELD-RECORD QUERY (k+4, match at k+5)
  output logic [31:0]             hq_tag,
  input  logic                    hq_match,

  // OUTPUT BEAT (k+7)
  output logic                    out_valid,
  output beat_t                   out_beat,
  output logic                    out_to_egress,
  output logic                    out_to_hold,
  output logic                    out_keep,           // with out_beat.last: keep the packet in the egress buffer
  output logic                    out_hold_keep,      // with out_beat.last: keep the packet in the hold buffer
  output logic                    out_echo,           // COOKIE-ECHO toward the server
  output logic [31:0]             out_tag,            // received tag, with the first beat
  output logic [HOLD_ID_BITS-1:0] out_hold_id,
  output logic                    out_cleared,
  output logic                    out_await,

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
  output logic                    echo_valid,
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
  output logic                    touch_valid,
  input  logic                    touch_ready,
  output logic [31:0]             touch_tag,

  output logic [EV_COUNT-1:0]     cnt_evt
);

  localparam logic [1:0] ROUTE_NONE   = 2'd0;     // bit 0 egress buffer, bit 1 hold buffer
  localparam logic [1:0] MODE_REWRITE = 2'd1;
  localparam logic [1:0] MODE_PAD     = 2'd2;
  localparam logic [1:0] MODE_REALIGN = 2'd3;

  logic rst_q;

  always_ff @(posedge clk) rst_q <= rst;

  // DELAY LINE (k+2 .. k+5)
  // As long as the walkers, so that their outputs meet the beat they describe. The data
  // of the first two stages is the chunk walker's own delay line, taken from its tap.
  typedef struct packed {
    logic [31:0] keep;
    logic        last;
    logic        first;
    logic [16:0] user;
  } side_t;

  logic [WALK_LATENCY-1:0] delay_valid_q;
  side_t                   delay_side_q [WALK_LATENCY];
  logic [255:0]            delay_data_q [2];

  always_ff @(posedge clk) begin
    if (rst_q) delay_valid_q <= '0;
    else delay_valid_q <= {delay_valid_q[WALK_LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    if (in_valid) delay_side_q[0] <= '{keep: in_beat.keep, last: in_beat.last, first: in_beat.first, user: in_beat.user};
    for (int i = 1; i < WALK_LATENCY; i++) begin
      if (delay_valid_q[i-1]) delay_side_q[i] <= delay_side_q[i-1];
    end
    if (delay_valid_q[1]) delay_data_q[0] <= in_tap_data;
    if (delay_valid_q[2]) delay_data_q[1] <= delay_data_q[0];
  end

  logic unused_data;
  assign unused_data = ^in_beat.data;

  logic  r5_valid;
  beat_t r5_beat;

  // The hold buffer registers its compares, so it is asked with the tag of the beat that
  // reaches the decision in the next cycle.
  assign hq_tag = {delay_data_q[0][39:32], delay_data_q[0][47:40], delay_data_q[0][55:48], delay_data_q[0][63:56]};

  assign r5_valid = delay_valid_q[WALK_LATENCY-1];
  assign r5_beat = '{data: delay_data_q[1], keep: delay_side_q[WALK_LATENCY-1].keep,
                     last: delay_side_q[WALK_LATENCY-1].last, first: delay_side_q[WALK_LATENCY-1].first,
                     user: delay_side_q[WALK_LATENCY-1].user};

  // PACKET DECISION (k+5)
  logic [1:0]              cur_route;
  logic [1:0]              cur_mode;
  logic [1:0]              cur_keep;
  logic                    ctx_dir;
  logic [31:0]             ctx_client_tag;
  logic [31:0]             ctx_server_tag;
  logic [31:0]             ctx_shift;
  logic [31:0]             ctx_tag;
  logic [HOLD_ID_BITS-1:0] ctx_hold_id;
  logic                    ctx_cleared;
  logic                    ctx_await;
  logic                    ctx_realign;

  packet_classifier #(
    .ID_BITS      (ID_BITS),
    .HOLD_ID_BITS (HOLD_ID_BITS)
  ) u_classifier (
    .clk              (clk),
    .rst              (rst_q),
    .beat_valid       (r5_valid),
    .beat             (r5_beat),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_state        (rsp_state),
    .rsp_client_tag   (rsp_client_tag),
    .rsp_server_tag   (rsp_server_tag),
    .rsp_offset       (rsp_offset),
    .rsp_attempt_ok   (rsp_attempt_ok),
    .rsp_mark         (rsp_mark),
    .wk_first_type    (wk_first_type),
    .wk_first_length  (wk_first_length),
    .wk_pkt_flags     (wk_pkt_flags),
    .wk_malformed     (wk_malformed),
    .pw_is_init_ack   (pw_is_init_ack),
    .pw_cookie_found  (pw_cookie_found),
    .pw_cookie_length (pw_cookie_length),
    .pw_malformed     (pw_malformed),
    .vd_valid         (vd_valid),
    .vd_crc_ok        (vd_crc_ok),
    .vd_shape_ok      (vd_shape_ok),
    .vd_bytes         (vd_bytes),
    .hq_match         (hq_match),
    .cur_route        (cur_route),
    .cur_mode         (cur_mode),
    .cur_keep         (cur_keep),
    .ctx_dir          (ctx_dir),
    .ctx_client_tag   (ctx_client_tag),
    .ctx_server_tag   (ctx_server_tag),
    .ctx_shift        (ctx_shift),
    .ctx_tag          (ctx_tag),
    .ctx_hold_id      (ctx_hold_id),
    .ctx_cleared      (ctx_cleared),
    .ctx_await        (ctx_await),
    .ctx_realign      (ctx_realign),
    .init_valid       (init_valid),
    .init_src_port    (init_src_port),
    .init_dst_port    (init_dst_port),
    .init_peer_tag    (init_peer_tag),
    .init_window      (init_window),
    .init_os          (init_os),
    .init_mis         (init_mis),
    .init_itsn        (init_itsn),
    .init_handle      (init_handle),
    .ce_valid         (ce_valid),
    .ce_src_port      (ce_src_port),
    .ce_dst_port      (ce_dst_port),
    .ce_tag           (ce_tag),
    .ce_cookie        (ce_cookie),
    .ce_handle        (ce_handle),
    .ce_bundled       (ce_bundled),
    .ce_hold_id       (ce_hold_id),
    .sa_valid         (sa_valid),
    .sa_src_port      (sa_src_port),
    .sa_dst_port      (sa_dst_port),
    .sa_tag           (sa_tag),
    .sa_handle        (sa_handle),
    .echo_valid       (echo_valid),
    .echo_ready       (echo_ready),
    .echo_id          (echo_id),
    .echo_tag         (echo_tag),
    .echo_server_tag  (echo_server_tag),
    .echo_itsn        (echo_itsn),
    .open_valid       (open_valid),
    .open_ready       (open_ready),
    .open_id          (open_id),
    .open_tag         (open_tag),
    .free_valid       (free_valid),
    .free_ready       (free_ready),
    .free_id          (free_id),
    .free_tag         (free_tag),
    .touch_valid      (touch_valid),
    .touch_ready      (touch_ready),
    .touch_tag        (touch_tag),
    .cnt_evt          (cnt_evt)
  );

  // LANE STAGE REGISTERS (k+6)
  // The beat register keeps its value across bubbles, so the realigner always sees the
  // packet's previous beat there.
  logic         r6_new_q;
  beat_t        r6_beat_q;
  logic [1:0]   r6_route_q;
  logic [1:0]   r6_mode_q;
  logic [1:0]   r6_keep_q;
  field_e [7:0] r6_field_q;

  always_ff @(posedge clk) begin
    if (rst_q) r6_new_q <= 1'b0;
    else r6_new_q <= r5_valid;
  end

  always_ff @(posedge clk) begin
    if (r5_valid) begin
      r6_beat_q  <= r5_beat;
      r6_route_q <= cur_route;
      r6_mode_q  <= cur_mode;
      r6_keep_q  <= cur_keep;
      r6_field_q <= wk_field;
    end
  end

  // REWRITE LANES
  beat_t lane_beat;

  always_comb begin
    logic [31:0] value;
    logic        apply_shift;
    lane_beat = r6_beat_q;
    for (int w = 0; w < 8; w++) begin
      value = {r6_beat_q.data[32*w +: 8], r6_beat_q.data[32*w+8 +: 8],
               r6_beat_q.data[32*w+16 +: 8], r6_beat_q.data[32*w+24 +: 8]};
      apply_shift = ctx_dir ? (r6_field_q[w] == FIELD_DATA_TSN || r6_field_q[w] == FIELD_FWD_CUM)
                            : (r6_field_q[w] == FIELD_SACK_CUM || r6_field_q[w] == FIELD_SACK_DUP ||
                               r6_field_q[w] == FIELD_SHUT_CUM);
      if (r6_mode_q == MODE_REWRITE) begin
        if (r6_beat_q.first && w == 1) value = ctx_dir ? ctx_client_tag : ctx_server_tag;
        else if (apply_shift) value = value + ctx_shift;
      end
      lane_beat.data[32*w +: 32] = {value[7:0], value[15:8], value[23:16], value[31:24]};
    end
    if (r6_mode_q == MODE_PAD && r6_beat_q.first) lane_beat.data[103:96] = CT_PAD;
  end

  // COOKIE REALIGNER
  logic  realign_load;
  logic  realign_valid;
  beat_t realign_beat;
  logic  realign_keep;

  cookie_realigner u_realigner (
    .clk              (clk),
    .rst              (rst_q),
    .old_new          (r6_new_q),
    .old_beat         (r6_beat_q),
    .old_realign      (r6_mode_q == MODE_REALIGN),
    .old_keep         (r6_keep_q[0]),
    .new_valid        (r5_valid),
    .new_beat         (r5_beat),
    .new_realign      (r5_beat.first ? cur_mode == MODE_REALIGN : ctx_realign),
    .new_next_realign (ctx_realign),
    .new_keep         (cur_keep[0]),
    .pw_cookie_here   (pw_cookie_here),
    .pw_cookie_word   (pw_cookie_word),
    .pw_cookie_length (pw_cookie_length),
    .out_load         (realign_load),
    .out_valid        (realign_valid),
    .out_beat         (realign_beat),
    .out_keep         (realign_keep)
  );

  // OUTPUT REGISTERS (k+7)
  logic lane_take;

  assign lane_take = r6_new_q && r6_mode_q != MODE_REALIGN;

  always_ff @(posedge clk) begin
    if (rst_q) out_valid <= 1'b0;
    else out_valid <= (lane_take && r6_route_q != ROUTE_NONE) || realign_valid;
  end

  always_ff @(posedge clk) begin
    if (lane_take) begin
      out_beat      <= lane_beat;
      out_keep      <= r6_keep_q[0];
      out_hold_keep <= r6_keep_q[1];
    end else if (realign_load) begin
      out_beat      <= realign_beat;
      out_keep      <= realign_keep;
      out_hold_keep <= 1'b0;
    end else if (realign_valid) begin
      out_keep <= realign_keep;
    end
    if (lane_take || realign_load) begin
      out_to_egress <= r6_route_q[0];
      out_to_hold   <= r6_route_q[1];
      out_echo      <= r6_mode_q == MODE_REALIGN;
      out_tag       <= ctx_tag;
      out_hold_id   <= ctx_hold_id;
      out_cleared   <= ctx_cleared;
      out_await     <= ctx_await;
    end
  end

endmodule
