// Cookie engine: signs INITs, verifies COOKIE-ECHOs and builds the slice's own packets.
module cookie_engine
  import kscp_pkg::*;
#(
  parameter int unsigned ID_BITS      = 4,
  parameter int unsigned HOLD_ID_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst,                // synchronous, active high
  input  logic                    scan_en,            // clock gate test enable
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                    cfg,                // idle and pending timeouts unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [30:0]             timestamp,          // tick count
  input  logic                    cfg_update,         // a configuration snapshot was applied
  input  logic [9:0]              backlog,            // egress buffer beats in use
  input  logic                    gen_word_free,      // a generated word has left the hold buffer

  // INIT (client, after the CRC verdict)
  input  logic                    init_valid,
  input  logic [15:0]             init_src_port,
  input  logic [15:0]             init_dst_port,
  input  logic [31:0]             init_peer_tag,      // initiate tag
  input  logic [31:0]             init_window,        // a_rwnd
  input  logic [15:0]             init_os,
  input  logic [15:0]             init_mis,
  input  logic [31:0]             init_itsn,
  input  logic [15:0]             init_handle,

  // COOKIE-ECHO (client, after the CRC verdict)
  input  logic                    ce_valid,
  input  logic [15:0]             ce_src_port,
  input  logic [15:0]             ce_dst_port,
  input  logic [31:0]             ce_tag,             // header tag T
  input  logic [223:0]            ce_cookie,          // cookie byte 0 in [223:216]
  input  logic [15:0]             ce_handle,
  input  logic                    ce_bundled,         // packet held with its chunk as PAD
  input  logic [HOLD_ID_BITS-1:0] ce_hold_id,

  // SHUTDOWN-ACK with no record (server)
  input  logic                    sa_valid,
  input  logic [15:0]             sa_src_port,
  input  logic [15:0]             sa_dst_port,
  input  logic [31:0]             sa_tag,
  input  logic [15:0]             sa_handle,

  // BUNDLED COOKIE-ECHO VERDICT (hold buffer)
  output logic                    bundle_valid,       // one per bundled request
  output logic [HOLD_ID_BITS-1:0] bundle_hold_id,
  output logic                    bundle_ok,          // 0: discard the held packet

  // GENERATED PACKETS (hold buffer, checksum left zero)
  output logic                    gen_valid,
  input  logic                    gen_ready,
  output beat_t                   gen_beat,

  // ALLOCATOR HINT (assoc table)
  input  logic                    hint_valid,
  input  logic [10:0]             hint_index,
  output logic                    hint_take,

  // ALLOCATE (assoc table)
  output logic                    alloc_valid,
  input  logic                    alloc_ready,
  output logic [ID_BITS-1:0]      alloc_id,
  output logic [31:0]             alloc_tag,
  output logic [31:0]             alloc_client_tag,
  input  logic                    alloc_done,
  input  logic [ID_BITS-1:0]      alloc_done_id,
  input  logic [1:0]              alloc_result,
  input  logic [31:0]             alloc_server_tag,

  output logic [EV_COUNT-1:0]     cnt_evt             // init and echo drops, initack_sent
);

  localparam int unsigned QUEUE_ENTRIES = 4;
  localparam int unsigned SIGN_SLOTS    = 4;       // two waiting, two inside the core
  localparam int unsigned SIGN_WAITING  = 2;
  localparam int unsigned GEN_WORDS     = 96;      // generated share of the hold buffer
  localparam int unsigned REPLY_GAP     = 16;      // cycles between two SHUTDOWN-COMPLETEs
  localparam int unsigned HOLD_BACK     = 496;     // egress backlog that holds ingress back
  localparam logic [9:0]  BACKLOG_BOUND = 10'(HOLD_BACK - GEN_WORDS);

  typedef struct packed {
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    logic [29:0]  tag;          // T, bits 31:30 are zero
    logic [127:0] fields;       // peer tag, window, OS, MIS, initial TSN
    logic [31:0]  ts_word;
    logic [15:0]  handle;
  } slot_t;

  logic                    reset_q;
  logic [63:0]             tag_bits_q;
  slot_t                   slot_q [SIGN_SLOTS];
  logic [SIGN_SLOTS-1:0]   slot_done_q;
  logic [63:0]             slot_mac_q [SIGN_SLOTS];
  logic [127:0]            sign_key_q [SIGN_WAITING];  // key checked at admission
  logic [2:0]              slot_head_q;            // oldest, INIT-ACK being sent or next
  logic [2:0]              slot_start_q;           // next to start in the core
  logic [2:0]              slot_tail_q;            // next free
  logic [1:0]              verify_inflight_q;
  logic [1:0]              sign_inflight_q;
  logic [6:0]              credits_q;
  logic [3:0]              reply_gap_q;
  logic [EV_COUNT-1:0]     events_q;

  // SIGN SIDE
  logic                    init_key_ok;
  logic                    init_room;
  logic                    init_accept;
  logic [18:0]             tag_check;
  logic [29:0]             slice_tag;          // T, bits 31:30 are zero
  logic [31:0]             ts_word;
  logic [1:0]              tail_slot;
  logic [1:0]              start_slot;
  logic [1:0]              head_slot;
  logic                    sign_start;
  logic [207:0]            sign_message;
  logic                    sign_gclk;
  logic                    sign_enable;
  logic                    sign_ready;
  logic                    sign_done;
  logic [1:0]              sign_done_tag;
  logic [63:0]             sign_mac_wire;
  logic [63:0]             sign_mix;
  logic                    head_done;
  logic                    initack_load;
  logic                    initack_busy;
  logic                    initack_sent;

  // VERIFY SIDE
  logic [31:0]             echo_ts_word;
  logic                    echo_key_ok;
  logic [127:0]            echo_key;
  logic                    echo_expired;
  logic                    queue_full;
  logic                    queue_push;
  logic                    arrival_drop;
  logic                    arrived_q;
  logic                    pushed_q;
  logic                    echo_key_ok_q;
  logic [30:0]             echo_age_q;           // ticks, modulo 2^31
  logic                    arrived_bundled_q;
  logic [HOLD_ID_BITS-1:0] arrived_hold_id_q;
  logic                    echo_confirm;
  logic                    echo_cancel;
  logic [6:0]              credits_free;
  logic                    mac_request;
  logic [1:0]              mac_entry;
  logic [207:0]            mac_message;
  logic [127:0]            mac_key;
  logic                    verify_start;
  logic                    verify_gclk;
  logic                    verify_enable;
  logic                    verify_ready;
  logic                    verify_done;
  logic [1:0]              verify_done_tag;
  logic [63:0]             verify_mac_wire;
  logic                    init_request;
  logic                    ack_request;
  logic [15:0]             reply_src_port;
  logic [15:0]             reply_dst_port;
  logic [31:0]             reply_server_tag;
  logic [127:0]            reply_fields;
  logic [15:0]             reply_handle;
  logic                    init_busy;
  logic                    init_accepted;
  logic                    ack_accepted;
  logic                    report_valid;
  logic [HOLD_ID_BITS-1:0] report_hold_id;
  logic                    report_ok;
  logic                    bad_mac;
  logic                    record_busy;

  // REPLIES
  logic                    ack_busy;
  logic                    shutdown_busy;
  logic                    shutdown_accept;

  // GENERATED SHARE
  logic [2:0]              credits_taken;
  logic [1:0]              credits_returned;

  // OUTPUT
  logic                    initack_valid;
  logic                    initack_ready;
  beat_t                   initack_beat;
  logic                    init_valid_out;
  logic                    init_ready_out;
  beat_t                   init_beat;
  logic                    reply_valid;
  logic                    reply_ready;
  beat_t                   reply_beat;
  logic                    locked_q;
  logic [1:0]              owner_q;
  logic [1:0]              owner;

  // RESET COPY
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // TAG BITS
  // G gives 19 bits to each accepted INIT and rotates. It is stirred with v1 ^ v3 of
  // every finished sign MAC and with k0 ^ k1 of the active key at every snapshot, so
  // the tags cannot be predicted from the slice's packets without the key. The first
  // snapshot after rst_n, which arrives while cfg_ready is still low, also brings the
  // reset epoch, repeated every 16 bits so that every 19-bit field an INIT takes
  // differs from the previous epoch's.
  logic [63:0] snapshot_mix;

  always_comb begin
    snapshot_mix = cfg.active_key ? cfg.key1[63:0] ^ cfg.key1[127:64] : cfg.key0[63:0] ^ cfg.key0[127:64];
    if (!cfg.cfg_ready)
      snapshot_mix = snapshot_mix ^ {4{cfg.epoch}};
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tag_bits_q <= '0;
    end else if (init_accept || sign_done || cfg_update) begin
      tag_bits_q <= (init_accept ? {tag_bits_q[44:0], tag_bits_q[63:45]} : tag_bits_q) ^ (sign_done ? sign_mix : '0) ^ (cfg_update ? snapshot_mix : '0);
    end
  end

  // INIT ADMISSION
  // A threshold above BACKLOG_BOUND acts as the bound. INIT-ACKs already admitted can
  // still add GEN_WORDS beats to the backlog, which must stay under HOLD_BACK.
  assign init_key_ok = cfg.cfg_ready && cfg.key_valid[cfg.active_key];
  assign init_room = backlog < cfg.backlog_threshold && backlog < BACKLOG_BOUND && credits_free >= 7'd2 && hint_valid;
  assign init_accept = init_valid && init_key_ok && init_room && slot_tail_q - slot_start_q < 3'(SIGN_WAITING) && slot_tail_q - slot_head_q < 3'(SIGN_SLOTS);
  assign hint_take = init_accept;

  assign tag_check = (tag_bits_q[18:0] == '0) ? 19'd1 : tag_bits_q[18:0];
  assign slice_tag = {tag_check, hint_index};
  assign ts_word = {cfg.active_key, timestamp};

  // SIGN QUEUE: slots in arrival order, the core finishes them in the same order
  assign tail_slot = slot_tail_q[1:0];
  assign start_slot = slot_start_q[1:0];
  assign head_slot = slot_head_q[1:0];
  assign sign_start = slot_start_q != slot_tail_q && sign_ready;
  assign head_done = slot_head_q != slot_start_q && (slot_done_q[head_slot] || (sign_done && sign_done_tag == head_slot));
  assign initack_load = head_done && !initack_busy;
  assign initack_sent = initack_valid && initack_ready && initack_beat.last;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_head_q <= '0;
      slot_start_q <= '0;
      slot_tail_q <= '0;
      slot_done_q <= '0;
    end else begin
      if (init_accept) begin
        slot_tail_q <= slot_tail_q + 1'b1;
      end
      if (sign_start) begin
        slot_start_q <= slot_start_q + 1'b1;
      end
      if (initack_sent) begin
        slot_head_q <= slot_head_q + 1'b1;
      end
      for (int i = 0; i < SIGN_SLOTS; i++) begin
        if (initack_sent && head_slot == 2'(i)) begin
          slot_done_q[i] <= 1'b0;
        end else if (sign_done && sign_done_tag == 2'(i)) begin
          slot_done_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIGN_SLOTS; i++) begin
      if (init_accept && tail_slot == 2'(i)) begin
        slot_q[i].src_port <= init_src_port;
        slot_q[i].dst_port <= init_dst_port;
        slot_q[i].tag <= slice_tag;
        slot_q[i].fields <= {init_peer_tag, init_window, init_os, init_mis, init_itsn};
        slot_q[i].ts_word <= ts_word;
        slot_q[i].handle <= init_handle;
      end
      if (sign_done && sign_done_tag == 2'(i)) begin
        slot_mac_q[i] <= sign_mac_wire;
      end
    end
  end

  // The key is copied when its valid bit is checked, so that a write before the MAC
  // starts cannot change it. At most two INITs wait, in slots of unlike parity.
  always_ff @(posedge clk) begin
    if (init_accept) sign_key_q[slot_tail_q[0]] <= cfg.active_key ? cfg.key1 : cfg.key0;
  end

  // MAC message: T, peer tag, OS, MIS, initial TSN, window, ts_word, handle
  assign sign_message = {2'b00, slot_q[start_slot].tag, slot_q[start_slot].fields[127:96], slot_q[start_slot].fields[63:32], slot_q[start_slot].fields[31:0], slot_q[start_slot].fields[95:64], slot_q[start_slot].ts_word, slot_q[start_slot].handle};

  // SIGN CORE on its own gated clock, running from start until the cycle after done
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sign_inflight_q <= '0;
    end else begin
      sign_inflight_q <= sign_inflight_q + 2'(sign_start) - 2'(sign_done);
    end
  end

  assign sign_enable = reset_q || sign_start || sign_inflight_q != '0 || sign_done;

  clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (sign_enable),
    .test_enable (scan_en),
    .gated_clk   (sign_gclk)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  siphash_core #(
    .TAG_WIDTH (2)
  ) u_sign (
    .clk      (sign_gclk),
    .rst      (reset_q),
    .start    (sign_start),
    .ready    (sign_ready),
    .key      (sign_key_q[slot_start_q[0]]),
    .msg      (sign_message),
    .tag      (start_slot),
    .done     (sign_done),
    .done_tag (sign_done_tag),
    .mac      (),
    .mac_wire (sign_mac_wire),
    .mix      (sign_mix)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  init_ack_builder u_init_ack (
    .clk           (clk),
    .rst           (reset_q),
    .load          (initack_load),
    .src_port      (slot_q[head_slot].src_port),
    .dst_port      (slot_q[head_slot].dst_port),
    .tag           (slot_q[head_slot].tag),
    .cookie_fields (slot_q[head_slot].fields),
    .ts_word       (slot_q[head_slot].ts_word),
    .mac_wire      (slot_mac_q[head_slot]),
    .handle        (slot_q[head_slot].handle),
    .arwnd         (cfg.initack_arwnd),
    .os            (cfg.initack_os),
    .mis           (cfg.initack_mis),
    .busy          (initack_busy),
    .out_valid     (initack_valid),
    .out_ready     (initack_ready),
    .out_beat      (initack_beat)
  );

  // COOKIE-ECHO ADMISSION
  // The request is written into a free queue entry as it arrives, and its key and
  // lifetime checks, registered, confirm or cancel the entry in the next cycle.
  // A cookie that fails them never reaches the verify core. The entry keeps the key
  // it was checked against, so a snapshot before its MAC starts cannot change it.
  assign echo_ts_word = ce_cookie[95:64];
  assign echo_key_ok = cfg.cfg_ready && cfg.key_valid[echo_ts_word[31]];
  assign echo_key = echo_ts_word[31] ? cfg.key1 : cfg.key0;
  assign queue_push = ce_valid && !queue_full;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      arrived_q <= 1'b0;
      pushed_q <= 1'b0;
    end else begin
      arrived_q <= ce_valid;
      pushed_q <= queue_push;
    end
  end

  always_ff @(posedge clk) begin
    echo_key_ok_q <= echo_key_ok;
    echo_age_q <= timestamp - echo_ts_word[30:0];
    arrived_bundled_q <= ce_bundled;
    arrived_hold_id_q <= ce_hold_id;
  end

  assign echo_expired = echo_age_q > cfg.lifetime;
  assign echo_confirm = pushed_q && echo_key_ok_q && !echo_expired && credits_q != '0;
  assign echo_cancel = pushed_q && !echo_confirm;
  assign arrival_drop = arrived_q && arrived_bundled_q && !echo_confirm;

  verify_queue #(
    .ENTRIES      (QUEUE_ENTRIES),
    .ID_BITS      (ID_BITS),
    .HOLD_ID_BITS (HOLD_ID_BITS)
  ) u_queue (
    .clk              (clk),
    .rst              (reset_q),
    .push             (queue_push),
    .push_src_port    (ce_src_port),
    .push_dst_port    (ce_dst_port),
    .push_tag         (ce_tag),
    .push_cookie      (ce_cookie),
    .push_key         (echo_key),
    .push_handle      (ce_handle),
    .push_bundled     (ce_bundled),
    .push_hold_id     (ce_hold_id),
    .full             (queue_full),
    .confirm          (echo_confirm),
    .cancel           (echo_cancel),
    .mac_request      (mac_request),
    .mac_entry        (mac_entry),
    .mac_message      (mac_message),
    .mac_key          (mac_key),
    .mac_start        (verify_start),
    .mac_done         (verify_done),
    .mac_done_entry   (verify_done_tag),
    .mac_wire         (verify_mac_wire),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_id         (alloc_id),
    .alloc_tag        (alloc_tag),
    .alloc_client_tag (alloc_client_tag),
    .alloc_done       (alloc_done),
    .alloc_done_id    (alloc_done_id),
    .alloc_result     (alloc_result),
    .alloc_server_tag (alloc_server_tag),
    .init_request     (init_request),
    .ack_request      (ack_request),
    .reply_src_port   (reply_src_port),
    .reply_dst_port   (reply_dst_port),
    .reply_server_tag (reply_server_tag),
    .reply_fields     (reply_fields),
    .reply_handle     (reply_handle),
    .init_accept      (init_accepted),
    .ack_accept       (ack_accepted),
    .report_blocked   (arrival_drop),
    .report_valid     (report_valid),
    .report_hold_id   (report_hold_id),
    .report_ok        (report_ok),
    .bad_mac          (bad_mac),
    .record_busy      (record_busy)
  );

  // VERIFY CORE on its own gated clock
  assign verify_start = mac_request && verify_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      verify_inflight_q <= '0;
    end else begin
      verify_inflight_q <= verify_inflight_q + 2'(verify_start) - 2'(verify_done);
    end
  end

  assign verify_enable = reset_q || verify_start || verify_inflight_q != '0 || verify_done;

  clock_gate u_verify_gate (
    .clk         (clk),
    .enable      (verify_enable),
    .test_enable (scan_en),
    .gated_clk   (verify_gclk)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  siphash_core #(
    .TAG_WIDTH (2)
  ) u_verify (
    .clk      (verify_gclk),
    .rst      (reset_q),
    .start    (verify_start),
    .ready    (verify_ready),
    .key      (mac_key),
    .msg      (mac_message),
    .tag      (mac_entry),
    .done     (verify_done),
    .done_tag (verify_done_tag),
    .mac      (),
    .mac_wire (verify_mac_wire),
    .mix      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // INIT TOWARD THE SERVER
  assign init_accepted = init_request && !init_busy;

  init_builder u_init (
    .clk           (clk),
    .rst           (reset_q),
    .load          (init_accepted),
    .src_port      (reply_src_port),
    .dst_port      (reply_dst_port),
    .server_tag    (reply_server_tag),
    .cookie_fields (reply_fields[95:0]),
    .handle        (reply_handle),
    .busy          (init_busy),
    .out_valid     (init_valid_out),
    .out_ready     (init_ready_out),
    .out_beat      (init_beat)
  );

  // SHORT REPLIES: a SHUTDOWN-COMPLETE is dropped when it cannot go, a COOKIE-ACK
  // waits in its queue entry. Each has its own slot in the builder. The rate limit
  // does not end while the previous SHUTDOWN-COMPLETE still waits in its slot, so a
  // SHUTDOWN-ACK is refused only by the limit or for generated space.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      reply_gap_q <= '0;
    end else if (shutdown_accept) begin
      reply_gap_q <= 4'(REPLY_GAP - 1);
    end else if (reply_gap_q > 4'd1 || (reply_gap_q == 4'd1 && !shutdown_busy)) begin
      reply_gap_q <= reply_gap_q - 1'b1;
    end
  end

  assign shutdown_accept = sa_valid && reply_gap_q == '0 && credits_free != '0;
  assign ack_accepted = ack_request && !ack_busy;

  reply_builder u_reply (
    .clk               (clk),
    .rst               (reset_q),
    .ack_load          (ack_accepted),
    .ack_src_port      (reply_src_port),
    .ack_dst_port      (reply_dst_port),
    .ack_tag           (reply_fields[127:96]),
    .ack_handle        (reply_handle),
    .ack_busy          (ack_busy),
    .shutdown_load     (shutdown_accept),
    .shutdown_src_port (sa_src_port),
    .shutdown_dst_port (sa_dst_port),
    .shutdown_tag      (sa_tag),
    .shutdown_handle   (sa_handle),
    .shutdown_busy     (shutdown_busy),
    .out_valid         (reply_valid),
    .out_ready         (reply_ready),
    .out_beat          (reply_beat)
  );

  // GENERATED SHARE: words are taken when a request is accepted, so the hold buffer
  // always has room for what was accepted. A COOKIE-ECHO that fails gives its word back.
  assign credits_free = credits_q - 7'(echo_confirm);
  assign credits_taken = 3'(echo_confirm) + (init_accept ? 3'd2 : 3'd0) + 3'(shutdown_accept);
  assign credits_returned = 2'(bad_mac) + 2'(record_busy);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credits_q <= 7'(GEN_WORDS);
    end else begin
      credits_q <= credits_q - 7'(credits_taken) + 7'(credits_returned) + 7'(gen_word_free);
    end
  end

  // GENERATED PACKET STREAM: whole packets, replies first, then INITs, then INIT-ACKs
  always_comb begin
    owner = 2'd2;
    if (locked_q) begin
      owner = owner_q;
    end else if (reply_valid) begin
      owner = 2'd0;
    end else if (init_valid_out) begin
      owner = 2'd1;
    end
  end

  always_comb begin
    case (owner)
      2'd0: begin
        gen_valid = reply_valid;
        gen_beat = reply_beat;
      end
      2'd1: begin
        gen_valid = init_valid_out;
        gen_beat = init_beat;
      end
      default: begin
        gen_valid = initack_valid;
        gen_beat = initack_beat;
      end
    endcase
  end

  assign reply_ready = gen_ready && owner == 2'd0;
  assign init_ready_out = gen_ready && owner == 2'd1;
  assign initack_ready = gen_ready && owner == 2'd2;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      locked_q <= 1'b0;
      owner_q <= '0;
    end else if (gen_valid && gen_ready) begin
      locked_q <= !gen_beat.last;
      owner_q <= owner;
    end
  end

  // BUNDLED VERDICTS: drops at arrival first, queue results in the next free cycle
  always_ff @(posedge clk) begin
    if (reset_q) begin
      bundle_valid <= 1'b0;
    end else begin
      bundle_valid <= arrival_drop || report_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_drop) begin
      bundle_hold_id <= arrived_hold_id_q;
      bundle_ok <= 1'b0;
    end else if (report_valid) begin
      bundle_hold_id <= report_hold_id;
      bundle_ok <= report_ok;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      events_q <= '0;
    end else begin
      events_q <= '0;
      events_q[EV_INIT_NO_KEY] <= init_valid && !init_key_ok;
      events_q[EV_INIT_BUSY] <= init_valid && init_key_ok && !init_accept;
      events_q[EV_ECHO_QUEUE_FULL] <= arrived_q && echo_key_ok_q && !echo_expired && !echo_confirm;
      events_q[EV_ECHO_EXPIRED] <= arrived_q && echo_key_ok_q && echo_expired;
      events_q[EV_ECHO_BAD_KEY] <= arrived_q && !echo_key_ok_q;
      events_q[EV_ECHO_BAD_MAC] <= bad_mac;
      events_q[EV_ECHO_RECORD_BUSY] <= record_busy;
      events_q[EV_REPLY_DROPPED] <= sa_valid && !shutdown_accept;
      events_q[EV_INITACK_SENT] <= initack_sent;
    end
  end

  assign cnt_evt = events_q;

endmodule
