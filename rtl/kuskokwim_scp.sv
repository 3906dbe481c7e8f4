// SCTP INIT cookie proxy and association verification slice.
module kuskokwim_scp
  import kscp_pkg::*;
#(
  parameter int unsigned NUM_BANKS = 6
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // INGRESS
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [16:0]  s_axis_tuser,

  // EGRESS
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [16:0]  m_axis_tuser,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int unsigned ID_BITS      = 4;
  localparam int unsigned HOLD_ID_BITS = 8;

  // RESET SYNCHRONISERS
  logic rst;
  logic cfg_rst;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .rst       (cfg_rst)
  );

  // Scan chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 16'd0;

  // INTERCONNECT
  cfg_t        cfg;
  logic [30:0] timestamp;
  logic        tick;

  logic        beat_valid;
  beat_t       beat;
  logic        lk_valid;
  logic [31:0] lk_tag;
  logic        lk_dir;
  logic        lookup_hold;
  logic        verdict_valid;
  logic        verdict_crc_ok;
  logic        verdict_shape_ok;
  logic [13:0] verdict_bytes;

  logic               wk_valid;
  logic               wk_first;
  logic               wk_last;
  field_e [7:0]       wk_field;
  logic [7:0]         wk_starts;
  logic [7:0]         wk_first_type;
  logic [7:0]         wk_first_flags;
  logic [15:0]        wk_first_length;
  logic [PF_COUNT-1:0] wk_pkt_flags;
  logic               wk_malformed;
  logic [255:0]       wk_tap_data;

  logic        pw_valid;
  logic        pw_first;
  logic        pw_last;
  logic        pw_is_init_ack;
  logic        pw_cookie_here;
  logic [2:0]  pw_cookie_word;
  logic        pw_cookie_found;
  logic [8:0]  pw_cookie_beat;
  logic [15:0] pw_cookie_length;
  logic        pw_malformed;

  logic        rsp_valid;
  logic        rsp_hit;
  logic [1:0]  rsp_state;
  logic [31:0] rsp_client_tag;
  logic [31:0] rsp_server_tag;
  logic [31:0] rsp_offset;
  logic [1:0]  rsp_attempt;
  logic        rsp_attempt_ok;
  logic        rsp_mark;
  logic        touch_valid;
  logic        touch_ready;
  logic [31:0] touch_tag;
  logic        egress_full;

  logic [31:0] hq_tag;
  logic        hq_match;

  logic                    lane_valid;
  beat_t                   lane_beat;
  logic                    lane_to_egress;
  logic                    lane_to_hold;
  logic                    lane_keep;
  logic                    lane_hold_keep;
  logic                    lane_echo;
  logic [31:0]             lane_tag;
  logic [HOLD_ID_BITS-1:0] lane_hold_id;
  logic                    lane_cleared;
  logic                    lane_await;

  logic        init_valid;
  logic [15:0] init_src_port;
  logic [15:0] init_dst_port;
  logic [31:0] init_peer_tag;
  logic [31:0] init_window;
  logic [15:0] init_os;
  logic [15:0] init_mis;
  logic [31:0] init_itsn;
  logic [15:0] init_handle;
  logic                    ce_valid;
  logic [15:0]             ce_src_port;
  logic [15:0]             ce_dst_port;
  logic [31:0]             ce_tag;
  logic [223:0]            ce_cookie;
  logic [15:0]             ce_handle;
  logic                    ce_bundled;
  logic [HOLD_ID_BITS-1:0] ce_hold_id;
  logic        sa_valid;
  logic [15:0] sa_src_port;
  logic [15:0] sa_dst_port;
  logic [31:0] sa_tag;
  logic [15:0] sa_handle;

  logic               echo_valid;
  logic               echo_ready;
  logic [ID_BITS-1:0] echo_id;
  logic [31:0]        echo_tag;
  logic [31:0]        echo_server_tag;
  logic [31:0]        echo_itsn;
  logic               echo_done;
  logic [ID_BITS-1:0] echo_done_id;
  logic               echo_accepted;
  logic               open_valid;
  logic               open_ready;
  logic [ID_BITS-1:0] open_id;
  logic [31:0]        open_tag;
  logic               open_done;
  logic [ID_BITS-1:0] open_done_id;
  logic               open_accepted;
  logic               free_valid;
  logic               free_ready;
  logic [ID_BITS-1:0] free_id;
  logic [31:0]        free_tag;
  logic               free_done;
  logic [ID_BITS-1:0] free_done_id;
  logic               free_accepted;
  logic               rel_valid;
  logic               rel_ready;
  logic [ID_BITS-1:0] rel_id;
  logic [31:0]        rel_tag;
  logic               rel_done;
  logic [ID_BITS-1:0] rel_done_id;
  logic [1:0]         rel_state;
  logic [31:0]        rel_server_tag;
  logic               freed_valid;
  logic [10:0]        freed_index;
  logic               hint_valid;
  logic [10:0]        hint_index;
  logic               hint_take;
  logic               alloc_valid;
  logic               alloc_ready;
  logic [ID_BITS-1:0] alloc_id;
  logic [31:0]        alloc_tag;
  logic [31:0]        alloc_client_tag;
  logic               alloc_done;
  logic [ID_BITS-1:0] alloc_done_id;
  logic [1:0]         alloc_result;
  logic [31:0]        alloc_server_tag;
  logic               table_ready;

  logic                    bundle_valid;
  logic [HOLD_ID_BITS-1:0] bundle_hold_id;
  logic                    bundle_ok;
  logic                    gen_valid;
  logic                    gen_ready;
  beat_t                   gen_beat;
  logic                    gen_word_free;
  logic                    cfg_update;
  logic [9:0]              backlog;

  logic        hold_valid;
  logic        hold_ready;
  beat_t       hold_beat;
  logic        echo_left_valid;
  logic [10:0] echo_left_index;

  logic [EV_COUNT-1:0] lane_evt;
  logic [EV_COUNT-1:0] hold_evt;
  logic [EV_COUNT-1:0] assoc_evt;
  logic [EV_COUNT-1:0] cookie_evt;
  logic [EV_COUNT-1:0] cnt_evt;

  logic [2:0]          refused_q;            // refused echo commits not yet counted
  logic                refused_merge;

  assign cnt_evt = lane_evt | hold_evt | assoc_evt | cookie_evt | (EV_COUNT'(refused_merge) << EV_UNKNOWN_TAG);

  // REFUSED ECHO COMMITS
  // An INIT-ACK whose echo commit is refused is dropped as unknown_tag. Its event waits
  // for a cycle in which the classifier reports no unknown_tag drop of its own, so the
  // two never meet in one counter increment.
  assign refused_merge = refused_q != 3'd0 && !lane_evt[EV_UNKNOWN_TAG];

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_q <= 3'd0;
    end else begin
      refused_q <= refused_q + 3'((echo_done && !echo_accepted && refused_q != 3'd7) ? 1 : 0)
                             - 3'(refused_merge ? 1 : 0);
    end
  end

  // INGRESS
  ingress_stage u_ingress (
    .clk              (clk),
    .rst              (rst),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .lookup_hold      (lookup_hold),
    .egress_full      (egress_full),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .lk_valid         (lk_valid),
    .lk_tag           (lk_tag),
    .lk_dir           (lk_dir),
    .verdict_valid    (verdict_valid),
    .verdict_crc_ok   (verdict_crc_ok),
    .verdict_shape_ok (verdict_shape_ok),
    .verdict_bytes    (verdict_bytes)
  );

  // WALKERS
  chunk_walker u_walker (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (beat_valid),
    .in_beat          (beat),
    .out_valid        (wk_valid),
    .out_first        (wk_first),
    .out_last         (wk_last),
    .out_field        (wk_field),
    .out_starts       (wk_starts),
    .out_first_type   (wk_first_type),
    .out_first_flags  (wk_first_flags),
    .out_first_length (wk_first_length),
    .out_pkt_flags    (wk_pkt_flags),
    .out_malformed    (wk_malformed),
    .out_tap_data     (wk_tap_data)
  );

  param_walker u_params (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (beat_valid),
    .in_beat           (beat),
    .out_valid         (pw_valid),
    .out_first         (pw_first),
    .out_last          (pw_last),
    .out_is_init_ack   (pw_is_init_ack),
    .out_cookie_here   (pw_cookie_here),
    .out_cookie_word   (pw_cookie_word),
    .out_cookie_found  (pw_cookie_found),
    .out_cookie_beat   (pw_cookie_beat),
    .out_cookie_length (pw_cookie_length),
    .out_malformed     (pw_malformed)
  );

  // ASSOCIATION TABLE
  assoc_table #(
    .NUM_BANKS (NUM_BANKS),
    .ID_BITS   (ID_BITS)
  ) u_assoc (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .tick             (tick),
    .lk_valid         (lk_valid),
    .lk_tag           (lk_tag),
    .lk_dir           (lk_dir),
    .lk_last_valid    (beat_valid && beat.last),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_state        (rsp_state),
    .rsp_client_tag   (rsp_client_tag),
    .rsp_server_tag   (rsp_server_tag),
    .rsp_offset       (rsp_offset),
    .rsp_attempt      (rsp_attempt),
    .rsp_attempt_ok   (rsp_attempt_ok),
    .rsp_mark         (rsp_mark),
    .lookup_hold      (lookup_hold),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_id         (alloc_id),
    .alloc_tag        (alloc_tag),
    .alloc_client_tag (alloc_client_tag),
    .alloc_done       (alloc_done),
    .alloc_done_id    (alloc_done_id),
    .alloc_result     (alloc_result),
    .alloc_server_tag (alloc_server_tag),
    .echo_valid       (echo_valid),
    .echo_ready       (echo_ready),
    .echo_id          (echo_id),
    .echo_tag         (echo_tag),
    .echo_server_tag  (echo_server_tag),
    .echo_itsn        (echo_itsn),
    .echo_done        (echo_done),
    .echo_done_id     (echo_done_id),
    .echo_accepted    (echo_accepted),
    .open_valid       (open_valid),
    .open_ready       (open_ready),
    .open_id          (open_id),
    .open_tag         (open_tag),
    .open_done        (open_done),
    .open_done_id     (open_done_id),
    .open_accepted    (open_accepted),
    .free_valid       (free_valid),
    .free_ready       (free_ready),
    .free_id          (free_id),
    .free_tag         (free_tag),
    .free_done        (free_done),
    .free_done_id     (free_done_id),
    .free_accepted    (free_accepted),
    .touch_valid      (touch_valid),
    .touch_ready      (touch_ready),
    .touch_tag        (touch_tag),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_id           (rel_id),
    .rel_tag          (rel_tag),
    .rel_done         (rel_done),
    .rel_done_id      (rel_done_id),
    .rel_state        (rel_state),
    .rel_server_tag   (rel_server_tag),
    .freed_valid      (freed_valid),
    .freed_index      (freed_index),
    .hint_valid       (hint_valid),
    .hint_index       (hint_index),
    .hint_take        (hint_take),
    .ready            (table_ready),
    .cnt_evt          (assoc_evt)
  );

  // REWRITE LANES
  rewrite_lanes #(
    .ID_BITS      (ID_BITS),
    .HOLD_ID_BITS (HOLD_ID_BITS)
  ) u_rewrite (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (beat_valid),
    .in_beat          (beat),
    .in_tap_data      (wk_tap_data),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_state        (rsp_state),
    .rsp_client_tag   (rsp_client_tag),
    .rsp_server_tag   (rsp_server_tag),
    .rsp_offset       (rsp_offset),
    .rsp_attempt_ok   (rsp_attempt_ok),
    .rsp_mark         (rsp_mark),
    .wk_field         (wk_field),
    .wk_first_type    (wk_first_type),
    .wk_first_length  (wk_first_length),
    .wk_pkt_flags     (wk_pkt_flags),
    .wk_malformed     (wk_malformed),
    .pw_is_init_ack   (pw_is_init_ack),
    .pw_cookie_here   (pw_cookie_here),
    .pw_cookie_word   (pw_cookie_word),
    .pw_cookie_found  (pw_cookie_found),
    .pw_cookie_length (pw_cookie_length),
    .pw_malformed     (pw_malformed),
    .vd_valid         (verdict_valid),
    .vd_crc_ok        (verdict_crc_ok),
    .vd_shape_ok      (verdict_shape_ok),
    .vd_bytes         (verdict_bytes),
    .hq_tag           (hq_tag),
    .hq_match         (hq_match),
    .out_valid        (lane_valid),
    .out_beat         (lane_beat),
    .out_to_egress    (lane_to_egress),
    .out_to_hold      (lane_to_hold),
    .out_keep         (lane_keep),
    .out_hold_keep    (lane_hold_keep),
    .out_echo         (lane_echo),
    .out_tag          (lane_tag),
    .out_hold_id      (lane_hold_id),
    .out_cleared      (lane_cleared),
    .out_await        (lane_await),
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
    .cnt_evt          (lane_evt)
  );

  // COOKIE ENGINE
  cookie_engine #(
    .ID_BITS      (ID_BITS),
    .HOLD_ID_BITS (HOLD_ID_BITS)
  ) u_cookie (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .timestamp        (timestamp),
    .backlog          (backlog),
    .cfg_update       (cfg_update),
    .gen_word_free    (gen_word_free),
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
    .bundle_valid     (bundle_valid),
    .bundle_hold_id   (bundle_hold_id),
    .bundle_ok        (bundle_ok),
    .gen_valid        (gen_valid),
    .gen_ready        (gen_ready),
    .gen_beat         (gen_beat),
    .hint_valid       (hint_valid),
    .hint_index       (hint_index),
    .hint_take        (hint_take),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_id         (alloc_id),
    .alloc_tag        (alloc_tag),
    .alloc_client_tag (alloc_client_tag),
    .alloc_done       (alloc_done),
    .alloc_done_id    (alloc_done_id),
    .alloc_result     (alloc_result),
    .alloc_server_tag (alloc_server_tag),
    .cnt_evt          (cookie_evt)
  );

  // EGRESS
  egress_stage u_egress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (lane_valid && lane_to_egress),
    .in_beat         (lane_beat),
    .in_keep         (lane_keep),
    .in_echo         (lane_echo),
    .in_index        (lane_tag[10:0]),
    .echo_done       (echo_done),
    .echo_accepted   (echo_accepted),
    .hold_valid      (hold_valid),
    .hold_ready      (hold_ready),
    .hold_beat       (hold_beat),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .backlog         (backlog),
    .nearly_full     (egress_full),
    .echo_left_valid (echo_left_valid),
    .echo_left_index (echo_left_index)
  );

  // HOLD BUFFER
  hold_buffer #(
    .ID_BITS      (ID_BITS),
    .HOLD_ID_BITS (HOLD_ID_BITS)
  ) u_hold (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (lane_valid && lane_to_hold),
    .in_beat         (lane_beat),
    .in_keep         (lane_hold_keep),
    .in_tag          (lane_tag),
    .in_hold_id      (lane_hold_id),
    .in_cleared      (lane_cleared),
    .in_await        (lane_await),
    .hq_tag          (hq_tag),
    .hq_match        (hq_match),
    .gen_valid       (gen_valid),
    .gen_ready       (gen_ready),
    .gen_beat        (gen_beat),
    .gen_word_free   (gen_word_free),
    .bundle_valid    (bundle_valid),
    .bundle_hold_id  (bundle_hold_id),
    .bundle_ok       (bundle_ok),
    .echo_left_valid (echo_left_valid),
    .echo_left_index (echo_left_index),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_id          (rel_id),
    .rel_tag         (rel_tag),
    .rel_done        (rel_done),
    .rel_state       (rel_state),
    .rel_server_tag  (rel_server_tag),
    .out_valid       (hold_valid),
    .out_ready       (hold_ready),
    .out_beat        (hold_beat),
    .cnt_evt         (hold_evt)
  );

  // REGISTER PORT
  reg_port u_regs (
    .cfg_clk   (cfg_clk),
    .cfg_rst   (cfg_rst),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .clk       (clk),
    .rst           (rst),
    .cfg           (cfg),
    .cnt_evt   (cnt_evt),
    .timestamp     (timestamp),
    .tick          (tick),
    .cfg_update    (cfg_update)
  );

  logic unused_signals;
  assign unused_signals = ^{scan_in, wk_valid, wk_first, wk_last, wk_starts, wk_first_flags,
                            pw_valid, pw_first, pw_last, pw_cookie_beat, rsp_attempt,
                            echo_done_id, open_done, open_done_id,
                            open_accepted, free_done, free_done_id, free_accepted, rel_done_id,
                            freed_valid, freed_index, table_ready};

endmodule
