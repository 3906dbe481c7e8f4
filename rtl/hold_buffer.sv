// Held client packets and generated packets in one single-port memory, released per record.
module hold_buffer
  import kscp_pkg::*;
#(
  parameter int unsigned ID_BITS      = 4,
  parameter int unsigned HOLD_ID_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst,              // synchronised, active high
  input  logic                    scan_en,          // clock gate test enable

  // HELD PACKETS FROM THE REWRITE LANES (k+7)
  input  logic                    in_valid,
  input  beat_t                   in_beat,
  input  logic                    in_keep,          // with in_beat.last
  input  logic [31:0]             in_tag,           // with the first beat
  input  logic [HOLD_ID_BITS-1:0] in_hold_id,
  input  logic                    in_cleared,
  input  logic                    in_await,

  // HELD-RECORD QUERY
  input  logic [31:0]             hq_tag,           // tag of the next decision's first beat
  output logic                    hq_match,

  // GENERATED PACKETS
  input  logic                    gen_valid,
  output logic                    gen_ready,
  input  beat_t                   gen_beat,
  output logic                    gen_word_free,    // a generated word has been read for the output

  // BUNDLED COOKIE-ECHO VERDICTS
  input  logic                    bundle_valid,
  input  logic [HOLD_ID_BITS-1:0] bundle_hold_id,
  input  logic                    bundle_ok,

  // COOKIE-ECHO TOWARD THE SERVER HAS LEFT
  input  logic                    echo_left_valid,
  input  logic [10:0]             echo_left_index,

  // RELEASE READ OF THE RECORD
  output logic                    rel_valid,
  input  logic                    rel_ready,
  output logic [ID_BITS-1:0]      rel_id,
  output logic [31:0]             rel_tag,
  input  logic                    rel_done,
  input  logic [1:0]              rel_state,
  input  logic [31:0]             rel_server_tag,

  // OUTPUT STREAM
  output logic                    out_valid,
  input  logic                    out_ready,
  output beat_t                   out_beat,

  output logic [EV_COUNT-1:0]     cnt_evt
);

  localparam int unsigned GEN_WORDS     = 96;   // generated share, words 0..95
  localparam int unsigned HELD_WORDS    = 160;  // held share, words 96..255
  localparam int unsigned HELD_DESC     = 16;
  localparam int unsigned GEN_CRC_DEPTH = 8;
  localparam int unsigned VERDICT_SLOTS = 8;
  localparam int unsigned VERDICT_AGE   = 15;   // cycles an early verdict waits for its copy
  localparam int unsigned OUT_DEPTH     = 3;
  localparam int unsigned POLL_CYCLES   = 8;

  typedef enum logic [2:0] {
    JOB_NONE      = 3'd0,
    JOB_GEN       = 3'd1,                      // generated packet to the output
    JOB_CHECK     = 3'd2,                      // held packet through the side checksum
    JOB_SEND      = 3'd3,                      // held packet to the output
    JOB_GEN_CHECK = 3'd4                       // generated packet through the side checksum
  } job_e;

  typedef enum logic [2:0] {
    REL_IDLE  = 3'd0,
    REL_ASK   = 3'd1,
    REL_WAIT  = 3'd2,
    REL_DROP  = 3'd3,
    REL_CHECK = 3'd4,
    REL_SUM   = 3'd5,
    REL_SEND  = 3'd6
  } rel_e;

  function automatic logic [1:0] out_next(input logic [1:0] position);
    return position == 2'(OUT_DEPTH - 1) ? 2'd0 : position + 2'd1;
  endfunction

  function automatic logic [6:0] gen_next(input logic [6:0] position);
    return position == 7'(GEN_WORDS - 1) ? 7'd0 : position + 7'd1;
  endfunction

  function automatic logic [2:0] last_word_of(input logic [31:0] keep);
    logic [2:0] word;
    word = 3'd0;
    for (int w = 1; w < 8; w++) if (keep[4*w]) word = 3'(w);
    return word;
  endfunction

  function automatic logic [31:0] keep_of(input logic [2:0] last_word);
    logic [31:0] keep;
    for (int w = 0; w < 8; w++) keep[4*w +: 4] = (3'(w) <= last_word) ? 4'hF : 4'h0;
    return keep;
  endfunction

  // Flags are read through a zero-padded copy, so that no index can pass the end
  function automatic logic flag_at(input logic [127:0] flags, input logic [6:0] index);
    return flags[index];
  endfunction

  // position of the lowest set bit, 0 if none
  function automatic logic [4:0] lowest_one(input logic [31:0] bits);
    logic [4:0] position;
    position = 5'd0;
    for (int b = 31; b >= 0; b--) if (bits[b]) position = 5'(b);
    return position;
  endfunction

  // lowest free word of the held share, found in groups of 8
  function automatic logic [8:0] lowest_word(input logic [HELD_WORDS-1:0] bits);
    logic [31:0] groups;
    logic [7:0]  group_bits;
    logic [4:0]  group;
    logic [2:0]  group_low;
    groups = '0;
    for (int g = 0; g < HELD_WORDS / 8; g++) groups[g] = bits[8*g +: 8] != '0;
    group = lowest_one(groups);
    group_bits = '0;
    for (int g = 0; g < HELD_WORDS / 8; g++) group_bits = group_bits | (bits[8*g +: 8] & {8{group == 5'(g)}});
    group_low = 3'd0;
    for (int b = 7; b >= 0; b--) if (group_bits[b]) group_low = 3'(b);
    return {groups != '0, group, group_low};
  endfunction

  logic rst_q;

  always_ff @(posedge clk) rst_q <= rst;

  // DECLARATIONS
  // held space and the packet being received
  logic [HELD_WORDS-1:0]   word_live_q;        // words of held packets and of the open one
  logic [HELD_WORDS-1:0]   pkt_words_q;        // words of the packet being received
  logic [7:0]              word_link_q [HELD_WORDS];  // next word of the same packet
  logic [7:0]              spare_word_q;       // free word for the next held beat
  logic                    spare_any_q;
  logic [8:0]              spare_next;
  logic [HELD_WORDS-1:0]   spare_mask;
  logic [7:0]              pkt_word_q;         // last word written
  logic [7:0]              pkt_start_q;
  logic [8:0]              pkt_beats_q;
  logic                    pkt_over_q;
  logic                    pkt_open_q;
  logic [31:0]             pkt_tag_q;
  logic [HOLD_ID_BITS-1:0] pkt_id_q;
  logic                    pkt_cleared_q;
  logic                    pkt_await_q;
  logic [7:0]              in_word;
  logic                    in_over;
  logic                    in_alloc;
  logic [7:0]              in_start_word;
  logic [8:0]              in_beats;
  logic [HELD_WORDS-1:0]   in_taken;
  logic [HELD_WORDS-1:0]   in_words;
  logic                    in_close;
  logic                    in_commit;
  logic                    in_lost;
  logic                    in_copy_closes;
  logic [HOLD_ID_BITS-1:0] in_id;
  logic [31:0]             in_tag_now;
  logic                    in_cleared_now;
  logic                    in_await_now;
  logic [255:0]            in_stored;
  logic [HELD_WORDS-1:0]   words_freed;

  // held descriptors, chained per record
  logic [HOLD_ID_BITS-1:0] hd_id_q      [HELD_DESC];
  logic [31:0]             hd_tag_q     [HELD_DESC];
  logic [7:0]              hd_word_q    [HELD_DESC];   // first word
  logic [8:0]              hd_beats_q   [HELD_DESC];
  logic [2:0]              hd_words_q   [HELD_DESC];
  logic [3:0]              hd_next_q    [HELD_DESC];   // next packet of the record
  logic [HELD_DESC-1:0]    hd_valid_q;
  logic [HELD_DESC-1:0]    hd_await_q;
  logic [HELD_DESC-1:0]    hd_failed_q;
  logic [HELD_DESC-1:0]    hd_cleared_q;
  logic [HELD_DESC-1:0]    hd_linked_q;                 // hd_next_q is valid
  logic [HELD_DESC-1:0]    hd_blocked_q;                // an older packet of the record waits
  logic                    slot_any;
  logic [HELD_DESC-1:0]    free_descs;
  logic [3:0]              slot;
  logic [HELD_DESC-1:0]    tail_hit;
  logic                    tail_any;
  logic [3:0]              tail;
  logic                    held_pop;

  // bundled COOKIE-ECHO verdicts that have not met their copy
  logic [VERDICT_SLOTS-1:0] vt_valid_q;
  logic [VERDICT_SLOTS-1:0] vt_refused_q;              // copy refused, verdict awaited
  logic [VERDICT_SLOTS-1:0] vt_ok_q;
  logic [HOLD_ID_BITS-1:0]  vt_id_q [VERDICT_SLOTS];
  logic [3:0]               vt_age_q [VERDICT_SLOTS];
  logic [VERDICT_SLOTS-1:0] vt_expired;
  logic [VERDICT_SLOTS-1:0] vt_close_hit;
  logic [VERDICT_SLOTS-1:0] vt_bundle_hit;
  logic                     vt_close_ok;
  logic                     bundle_to_desc;
  logic                     bundle_to_copy;
  logic                     copy_verdict_known;
  logic                     copy_verdict_ok;
  logic                     keep_verdict;
  logic                     keep_refusal;
  logic                     refusal_stored;
  logic [VERDICT_SLOTS-1:0] free_slots;
  logic [VERDICT_SLOTS-1:0] free_slots_reversed;
  logic [2:0]               verdict_slot;
  logic [2:0]               refusal_slot;
  logic [1:0]               hold_full_now;
  logic [2:0]               hold_full_sum;
  logic [1:0]               hold_full_due_q;

  // generated packets
  logic [6:0]              gen_wp_q;
  logic [6:0]              gen_rp_q;
  logic [6:0]              gen_used_q;
  logic [6:0]              gen_done_q;         // packets with their checksum back, not yet read
  logic                    gen_open_q;
  logic [GEN_WORDS-1:0]    gw_last_q;          // word ends its packet
  logic [GEN_WORDS-1:0]    gw_kept_q;          // packet starting here has its checksum kept
  logic [2:0]              gw_words_q [GEN_WORDS];
  logic [31:0]             gcrc_q [GEN_CRC_DEPTH];
  logic [2:0]              gcrc_head_q;
  logic [2:0]              gcrc_tail_q;
  logic [3:0]              gcrc_count_q;
  logic [31:0]             gen_check_crc_q;
  logic                    gen_check_valid_q;
  logic                    gen_check_busy_q;
  logic                    gen_head_kept;
  logic                    gen_check_want;
  logic                    gen_check_start;
  logic                    gen_grant;
  logic                    gen_pop;
  logic                    gen_write_done;
  logic                    gen_check_done;
  logic [255:0]            gen_stored;

  // read jobs and memory arbitration
  job_e                    job_q;
  logic [7:0]              job_addr_q;         // generated word
  logic [7:0]              job_word_q;         // held word
  logic [7:0]              job_link;
  logic [8:0]              job_left_q;
  logic [8:0]              job_index_q;
  logic                    job_kept_q;
  logic                    job_of_gen;
  logic                    job_last_read;
  logic [2:0]              gen_words_read;
  logic                    job_idle;
  logic                    job_done;
  logic                    job_step;
  logic                    job_to_output;
  logic                    gen_start_job;
  logic                    read_want;
  logic                    read_grant;

  // walk of a dropped packet's links
  logic                    walk_busy_q;
  logic [7:0]              walk_word_q;
  logic [7:0]              walk_link;
  logic [8:0]              walk_left_q;
  logic                    walk_last;
  logic                    drop_start;

  // release control
  rel_e                    rel_q;
  logic [3:0]              sel_q;
  logic [3:0]              turn_q;
  logic [3:0]              pause_q;
  logic [31:0]             server_tag_q;
  logic [31:0]             check_crc_q;
  logic                    check_crc_valid_q;
  logic [HELD_DESC-1:0]    eligible;
  logic [HELD_DESC-1:0]    drop_mask;
  logic [HELD_DESC-1:0]    ready_mask;
  logic [HELD_DESC-1:0]    poll_mask;
  logic [HELD_DESC-1:0]    pick_mask;
  logic [HELD_DESC-1:0]    pick_upper;
  logic [3:0]              pick;
  logic                    held_discard;
  logic                    check_start;
  logic                    send_start;
  logic                    crc_busy_check;

  // side checksum
  logic                    crc_in_valid;
  logic                    crc_in_first;
  logic                    crc_in_last;
  logic [255:0]            crc_in_data;
  logic [31:0]             crc_in_keep;
  logic                    crc_out_valid;
  logic [31:0]             crc_out;
  logic                    crc_out_match;
  logic [CRC_LATENCY-1:0]  crc_owner_gen_q;
  logic [CRC_LATENCY-1:0]  crc_owner_gen_check_q;
  logic                    check_done;

  // memory and read return
  logic                    mem_ce_q;
  logic                    mem_we_q;
  logic [7:0]              mem_addr_q;
  logic [255:0]            mem_wdata_q;
  logic [255:0]            mem_rdata;
  logic                    mem_clk;
  logic [1:0]              ret_valid_q;
  job_e                    ret_job_q   [2];
  logic                    ret_first_q [2];
  logic                    ret_last_q  [2];
  logic [2:0]              ret_words_q [2];
  logic                    ret_now;
  job_e                    ret_job;
  logic                    ret_first;
  logic                    ret_last;
  logic [2:0]              ret_words;
  logic [255:0]            ret_data;
  logic [16:0]             ret_user;
  logic [16:0]             ret_user_q;

  // output queue
  logic [255:0]            out_data_q  [OUT_DEPTH];
  logic [2:0]              out_words_q [OUT_DEPTH];   // 7 on every beat but the last
  logic                    out_first_q [OUT_DEPTH];
  logic                    out_last_q  [OUT_DEPTH];
  logic [16:0]             out_user_q  [OUT_DEPTH];
  logic [1:0]              out_head_q;
  logic [1:0]              out_tail_q;
  logic [2:0]              out_count_q;
  logic [1:0]              out_inflight;
  logic                    out_push;
  logic                    out_pop;
  logic [255:0]            out_new_data;
  logic [2:0]              out_new_words;

  // HELD PACKET INTAKE
  // Held beats cannot wait, so each is written in its arrival cycle, into any free word
  // of the held share. The word for the next beat is chosen one cycle ahead, and each
  // written word is linked to the one before it. A packet that finds no free word for a
  // beat is refused, and a refused packet gives its words back at its last beat. The
  // packet's tuser travels in its checksum field, which the side checksum takes as zero.
  assign in_word = spare_word_q;
  assign in_over = (!in_beat.first && pkt_over_q) || !spare_any_q;
  assign in_alloc = in_valid && !in_over;
  assign in_start_word = in_beat.first ? spare_word_q : pkt_start_q;
  assign in_beats = in_beat.first ? 9'd1 : pkt_beats_q + 9'd1;
  assign in_close = in_valid && in_beat.last;
  assign in_commit = in_close && in_keep && !in_over && slot_any;
  assign in_lost = in_close && in_keep && !in_commit;
  assign in_id = in_beat.first ? in_hold_id : pkt_id_q;
  assign in_tag_now = in_beat.first ? in_tag : pkt_tag_q;
  assign in_cleared_now = in_beat.first ? in_cleared : pkt_cleared_q;
  assign in_await_now = in_beat.first ? in_await : pkt_await_q;
  assign in_copy_closes = in_close && in_keep && in_await_now;

  always_comb begin
    in_taken = '0;
    if (in_alloc) in_taken[in_word] = 1'b1;
    in_words = (in_beat.first ? '0 : pkt_words_q) | in_taken;
  end

  always_comb begin
    in_stored = in_beat.data;
    if (in_beat.first) in_stored[95:64] = {15'd0, in_beat.user};
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pkt_open_q  <= 1'b0;
      pkt_over_q  <= 1'b0;
      pkt_beats_q <= 9'd0;
      pkt_words_q <= '0;
    end else if (in_valid) begin
      pkt_open_q  <= !in_beat.last;
      pkt_over_q  <= in_over;
      pkt_beats_q <= in_beats;
      pkt_words_q <= in_words;
    end
  end

  always_ff @(posedge clk) begin
    if (in_alloc) pkt_word_q <= in_word;
    if (in_alloc && !in_beat.first) word_link_q[pkt_word_q] <= in_word;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pkt_start_q <= in_start_word;
      pkt_id_q    <= in_id;
      pkt_tag_q   <= in_tag_now;
      pkt_await_q <= in_await_now;
    end
    if (in_valid) pkt_cleared_q <= in_cleared_now || (echo_left_valid && echo_left_index == in_tag_now[10:0]);
    else if (echo_left_valid && echo_left_index == pkt_tag_q[10:0]) pkt_cleared_q <= 1'b1;
  end

  // HELD SPACE
  // A word is given back when the send pass reads it, when a discarded packet's words
  // are walked, or at the last beat of a refused packet. The spare word is taken from
  // the words free before this cycle, other than the spare itself.
  always_comb begin
    words_freed = (in_close && !in_commit) ? in_words : '0;
    if (job_step && job_q == JOB_SEND) words_freed[job_word_q] = 1'b1;
    if (walk_busy_q) words_freed[walk_word_q] = 1'b1;
  end

  always_comb begin
    spare_mask = '0;
    if (spare_any_q) spare_mask[spare_word_q] = 1'b1;
  end

  assign spare_next = lowest_word(~word_live_q & ~spare_mask);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      word_live_q  <= '0;
      spare_any_q  <= 1'b1;
      spare_word_q <= 8'd0;
    end else begin
      word_live_q <= (word_live_q | in_taken) & ~words_freed;
      if (in_alloc || !spare_any_q) begin
        spare_any_q  <= spare_next[8];
        spare_word_q <= spare_next[7:0];
      end
    end
  end

  // HELD DESCRIPTORS
  // Each record's packets form a chain in arrival order, and only the oldest of a chain
  // can be released. A new packet joins behind the newest one with its index.
  assign free_descs = ~hd_valid_q;
  assign slot_any = free_descs != '0;
  assign slot = 4'(lowest_one(32'(free_descs)));

  always_comb begin
    for (int d = 0; d < HELD_DESC; d++) begin
      tail_hit[d] = hd_valid_q[d] && !hd_linked_q[d] && hd_tag_q[d][10:0] == in_tag_now[10:0]
                    && !(held_pop && sel_q == 4'(d));
    end
  end

  assign tail_any = tail_hit != '0;
  assign tail = 4'(lowest_one(32'(tail_hit)));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hd_valid_q   <= '0;
      hd_await_q   <= '0;
      hd_failed_q  <= '0;
      hd_cleared_q <= '0;
      hd_linked_q  <= '0;
      hd_blocked_q <= '0;
    end else begin
      for (int d = 0; d < HELD_DESC; d++) begin
        if (bundle_valid && hd_valid_q[d] && hd_await_q[d] && hd_id_q[d] == bundle_hold_id) begin
          hd_await_q[d]  <= 1'b0;
          hd_failed_q[d] <= !bundle_ok;
        end
      end
      if (rel_q == REL_WAIT && rel_done && rel_state == ST_PENDING) hd_cleared_q[sel_q] <= 1'b0;
      for (int d = 0; d < HELD_DESC; d++) begin
        if (echo_left_valid && hd_valid_q[d] && hd_tag_q[d][10:0] == echo_left_index) hd_cleared_q[d] <= 1'b1;
      end
      if (held_pop) begin
        hd_valid_q[sel_q] <= 1'b0;
        if (hd_linked_q[sel_q]) hd_blocked_q[hd_next_q[sel_q]] <= 1'b0;
      end
      if (in_commit) begin
        hd_valid_q[slot]   <= 1'b1;
        hd_cleared_q[slot] <= in_cleared_now || (echo_left_valid && echo_left_index == in_tag_now[10:0]);
        hd_linked_q[slot]  <= 1'b0;
        hd_blocked_q[slot] <= tail_any;
        hd_await_q[slot]   <= in_await_now && !copy_verdict_known;
        hd_failed_q[slot]  <= in_await_now && copy_verdict_known && !copy_verdict_ok;
        if (tail_any) hd_linked_q[tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_commit) begin
      hd_id_q[slot]    <= in_id;
      hd_tag_q[slot]   <= in_tag_now;
      hd_word_q[slot]  <= in_start_word;
      hd_beats_q[slot] <= in_beats;
      hd_words_q[slot] <= last_word_of(in_beat.keep);
      if (tail_any) hd_next_q[tail] <= slot;
    end
  end

  // HELD-RECORD QUERY
  // The tag comes one cycle ahead of the decision that reads the match. Each compare is
  // made against the tag its descriptor will hold in that cycle and registered, so the
  // decision sees the full 32-bit compare through flag gating and an OR only. A bundled
  // COOKIE-ECHO's copy belongs to a record only once its cookie has passed.
  logic [HELD_DESC-1:0] hq_equal_q;
  logic                 hq_pkt_equal_q;
  logic                 hq_in_equal;

  assign hq_in_equal = in_tag_now == hq_tag;

  always_ff @(posedge clk) begin
    for (int d = 0; d < HELD_DESC; d++) begin
      hq_equal_q[d] <= (in_commit && slot == 4'(d)) ? hq_in_equal : hd_tag_q[d] == hq_tag;
    end
    hq_pkt_equal_q <= in_valid ? hq_in_equal : pkt_tag_q == hq_tag;
  end

  always_comb begin
    hq_match = pkt_open_q && !pkt_await_q && hq_pkt_equal_q;
    for (int d = 0; d < HELD_DESC; d++) begin
      if (hd_valid_q[d] && !hd_await_q[d] && !hd_failed_q[d] && hq_equal_q[d]) hq_match = 1'b1;
    end
  end

  // BUNDLED VERDICTS
  // A verdict can come before its copy closes here (a COOKIE-ECHO refused at arrival), or
  // after a refused copy was dropped. Either waits in a slot for the other, so that every
  // verdict meets its own copy and a refused copy is counted only if its cookie passed.
  // An early verdict's copy closes within a few cycles, so one left after VERDICT_AGE
  // cycles has no copy coming and is dropped before its hold id can come round again.
  always_comb begin
    bundle_to_desc = 1'b0;
    for (int d = 0; d < HELD_DESC; d++) begin
      if (hd_valid_q[d] && hd_await_q[d] && hd_id_q[d] == bundle_hold_id) bundle_to_desc = 1'b1;
    end
    bundle_to_copy = in_copy_closes && in_id == bundle_hold_id;
    vt_close_ok = 1'b0;
    for (int v = 0; v < VERDICT_SLOTS; v++) begin
      vt_close_hit[v] = in_copy_closes && vt_valid_q[v] && !vt_refused_q[v] && vt_id_q[v] == in_id;
      vt_bundle_hit[v] = bundle_valid && vt_valid_q[v] && vt_refused_q[v] && vt_id_q[v] == bundle_hold_id;
      vt_expired[v] = vt_valid_q[v] && !vt_refused_q[v] && vt_age_q[v] == 4'd0;
      if (vt_close_hit[v]) vt_close_ok = vt_ok_q[v];
    end
  end

  assign copy_verdict_known = (bundle_valid && bundle_to_copy) || vt_close_hit != '0;
  assign copy_verdict_ok = (bundle_valid && bundle_to_copy) ? bundle_ok : vt_close_ok;
  assign keep_verdict = bundle_valid && !bundle_to_desc && !bundle_to_copy && vt_bundle_hit == '0;
  assign keep_refusal = in_copy_closes && !in_commit && !copy_verdict_known;
  assign free_slots = ~vt_valid_q;

  always_comb
    for (int v = 0; v < VERDICT_SLOTS; v++) free_slots_reversed[v] = free_slots[VERDICT_SLOTS - 1 - v];

  assign verdict_slot = 3'(lowest_one(32'(free_slots)));
  assign refusal_slot = 3'(VERDICT_SLOTS - 1) - 3'(lowest_one(32'(free_slots_reversed)));
  assign refusal_stored = keep_refusal && vt_valid_q != '1 && !(keep_verdict && verdict_slot == refusal_slot);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      vt_valid_q <= '0;
    end else begin
      vt_valid_q <= vt_valid_q & ~vt_close_hit & ~vt_bundle_hit & ~vt_expired;
      if (keep_verdict && vt_valid_q != '1) vt_valid_q[verdict_slot] <= 1'b1;
      if (refusal_stored) vt_valid_q[refusal_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VERDICT_SLOTS; v++) if (vt_age_q[v] != 4'd0) vt_age_q[v] <= vt_age_q[v] - 4'd1;
    if (keep_verdict) begin
      vt_age_q[verdict_slot]     <= 4'(VERDICT_AGE);
      vt_id_q[verdict_slot]      <= bundle_hold_id;
      vt_ok_q[verdict_slot]      <= bundle_ok;
      vt_refused_q[verdict_slot] <= 1'b0;
    end
    if (refusal_stored) begin
      vt_id_q[refusal_slot]      <= in_id;
      vt_refused_q[refusal_slot] <= 1'b1;
    end
  end

  // hold_full: a refused packet, but a refused copy only once its cookie has passed
  assign hold_full_now = 2'(in_lost && (!in_await_now || (copy_verdict_known && copy_verdict_ok)
                                        || (keep_refusal && !refusal_stored)))
                       + 2'(vt_bundle_hit != '0 && bundle_ok);

  // two in one cycle are counted in turn
  assign hold_full_sum = 3'(hold_full_now) + 3'(hold_full_due_q);

  always_ff @(posedge clk) begin
    if (rst_q) hold_full_due_q <= 2'd0;
    else if (hold_full_sum != 3'd0) hold_full_due_q <= 2'(hold_full_sum - 3'd1);
  end

  // MEMORY ARBITRATION
  // One access a cycle. Held writes come first because ingress never waits, then generated
  // writes, then reads.
  assign gen_ready = !in_valid && gen_used_q != 7'(GEN_WORDS) && (gen_open_q || !crc_busy_check);
  assign gen_grant = gen_valid && gen_ready;
  assign read_grant = read_want && !in_alloc && !gen_grant;

  // GENERATED PACKETS
  // Packets follow each other in the generated share, and each word keeps its own end
  // and last-word flags. The first GEN_CRC_DEPTH checksums wait in a queue. A packet whose
  // checksum found the queue full is read once more through the side checksum before it
  // leaves, so that generated packets stop only for lack of words.
  always_comb begin
    gen_stored = gen_beat.data;
    if (gen_beat.first) gen_stored[95:64] = {15'd0, gen_beat.user};
  end

  always_ff @(posedge clk) begin
    if (rst_q) gen_word_free <= 1'b0;
    else gen_word_free <= ret_now && ret_job == JOB_GEN;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      gen_wp_q   <= 7'd0;
      gen_open_q <= 1'b0;
    end else if (gen_grant) begin
      gen_wp_q   <= gen_next(gen_wp_q);
      gen_open_q <= !gen_beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_grant) begin
      gw_last_q[gen_wp_q]  <= gen_beat.last;
      gw_words_q[gen_wp_q] <= last_word_of(gen_beat.keep);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) gen_used_q <= 7'd0;
    else gen_used_q <= gen_used_q + 7'(gen_grant) - 7'(ret_now && ret_job == JOB_GEN);
  end

  // SIDE CHECKSUM
  // The engine serves generated packets as they are written, and held packets (and
  // generated ones whose checksum was not kept) in a read pass, held ones with the
  // server's tag in place. Results return in packet order.
  crc32c_engine u_crc (
    .clk       (clk),
    .rst       (rst_q),
    .in_valid  (crc_in_valid),
    .in_first  (crc_in_first),
    .in_last   (crc_in_last),
    .in_data   (crc_in_data),
    .in_keep   (crc_in_keep),
    .out_valid (crc_out_valid),
    .out_crc   (crc_out),
    .out_match (crc_out_match)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      crc_owner_gen_q       <= '0;
      crc_owner_gen_check_q <= '0;
    end else begin
      crc_owner_gen_q       <= {crc_owner_gen_q[CRC_LATENCY-2:0], gen_grant && gen_beat.last};
      crc_owner_gen_check_q <= {crc_owner_gen_check_q[CRC_LATENCY-2:0],
                                ret_now && ret_last && ret_job == JOB_GEN_CHECK};
    end
  end

  assign gen_write_done = crc_out_valid && crc_owner_gen_q[CRC_LATENCY-1];
  assign gen_check_done = crc_out_valid && crc_owner_gen_check_q[CRC_LATENCY-1];
  assign check_done = crc_out_valid && !crc_owner_gen_q[CRC_LATENCY-1] && !crc_owner_gen_check_q[CRC_LATENCY-1];

  always_comb begin
    if (ret_now && (ret_job == JOB_CHECK || ret_job == JOB_GEN_CHECK)) begin
      crc_in_valid = 1'b1;
      crc_in_first = ret_first;
      crc_in_last  = ret_last;
      crc_in_data  = ret_data;
      crc_in_keep  = ret_last ? keep_of(ret_words) : 32'hFFFF_FFFF;
    end else begin
      crc_in_valid = gen_grant;
      crc_in_first = gen_beat.first;
      crc_in_last  = gen_beat.last;
      crc_in_data  = gen_beat.data;
      crc_in_keep  = gen_beat.keep;
    end
  end

  // each packet's first word waits in a short line for its checksum
  logic [6:0] gen_line_start_q [CRC_LATENCY];
  logic [6:0] gen_start_q;

  always_ff @(posedge clk) begin
    if (gen_grant && gen_beat.first) gen_start_q <= gen_wp_q;
    gen_line_start_q[0] <= gen_beat.first ? gen_wp_q : gen_start_q;
    for (int i = 1; i < CRC_LATENCY; i++) gen_line_start_q[i] <= gen_line_start_q[i-1];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      gcrc_tail_q  <= 3'd0;
      gcrc_head_q  <= 3'd0;
      gcrc_count_q <= 4'd0;
      gen_done_q   <= 7'd0;
    end else begin
      if (gen_write_done && gcrc_count_q != 4'(GEN_CRC_DEPTH)) gcrc_tail_q <= gcrc_tail_q + 3'd1;
      if (gen_pop && job_kept_q) gcrc_head_q <= gcrc_head_q + 3'd1;
      gcrc_count_q <= gcrc_count_q + 4'(gen_write_done && gcrc_count_q != 4'(GEN_CRC_DEPTH))
                                   - 4'(gen_pop && job_kept_q);
      gen_done_q   <= gen_done_q + 7'(gen_write_done) - 7'(gen_start_job);
    end
  end

  always_ff @(posedge clk) begin
    if (gen_write_done) begin
      gw_kept_q[gen_line_start_q[CRC_LATENCY-1]] <= gcrc_count_q != 4'(GEN_CRC_DEPTH);
      if (gcrc_count_q != 4'(GEN_CRC_DEPTH)) gcrc_q[gcrc_tail_q] <= crc_out;
    end
  end

  assign gen_head_kept = flag_at(128'(gw_kept_q), gen_rp_q);
  assign gen_check_want = gen_done_q != 7'd0 && !gen_head_kept && !gen_check_valid_q;
  assign gen_check_start = gen_check_want && job_idle && !gen_check_busy_q && !gen_open_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      gen_check_valid_q <= 1'b0;
      gen_check_busy_q  <= 1'b0;
    end else begin
      if (gen_check_start) gen_check_busy_q <= 1'b1;
      else if (gen_check_done) gen_check_busy_q <= 1'b0;
      if (gen_check_done) gen_check_valid_q <= 1'b1;
      else if (gen_start_job) gen_check_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_check_done) gen_check_crc_q <= crc_out;
  end

  // RELEASE CONTROL
  // The oldest packet of each record waits on its own. A failed copy is dropped at once.
  // A packet whose record's COOKIE-ECHO has left asks for its record first; the others
  // are polled in turn, one read per POLL_CYCLES. A read that finds the record OPEN, or
  // ECHOED with its COOKIE-ECHO gone, releases the packet; one that finds it FREE (or
  // with another tag_check) discards it. Release reads the packet twice: once through
  // the side checksum with the server's tag, once to the output. A dropped or discarded
  // packet's words are walked without reads.
  assign eligible = hd_valid_q & ~hd_blocked_q & ~hd_await_q;
  assign drop_mask = eligible & hd_failed_q;
  assign ready_mask = eligible & ~hd_failed_q & hd_cleared_q;
  assign poll_mask = (pause_q == 4'd0) ? (eligible & ~hd_failed_q & ~hd_cleared_q) : '0;
  assign pick_mask = drop_mask != '0 ? drop_mask : (ready_mask != '0 ? ready_mask : poll_mask);

  always_comb begin
    for (int d = 0; d < HELD_DESC; d++) pick_upper[d] = pick_mask[d] && 4'(d) >= turn_q;
    pick = 4'(lowest_one(32'(pick_upper != '0 ? pick_upper : pick_mask)));
  end

  assign held_discard = rel_q == REL_WAIT && rel_done && rel_state == ST_FREE;
  assign held_pop = drop_start || (ret_now && ret_last && ret_job == JOB_SEND);
  assign drop_start = rel_q == REL_DROP && (!walk_busy_q || walk_last);
  assign check_start = rel_q == REL_CHECK && job_idle && gen_done_q == 7'd0 && !gen_open_q;
  assign send_start = rel_q == REL_SUM && job_idle && gen_done_q == 7'd0 && check_crc_valid_q;
  assign crc_busy_check = rel_q == REL_SUM || (rel_q == REL_CHECK && gen_done_q == 7'd0)
                          || gen_check_want || gen_check_busy_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rel_q   <= REL_IDLE;
      sel_q   <= 4'd0;
      turn_q  <= 4'd0;
      pause_q <= 4'd0;
      rel_id  <= '0;
    end else begin
      if (pause_q != 4'd0) pause_q <= pause_q - 4'd1;
      case (rel_q)
        REL_IDLE: begin
          if (pick_mask != '0) begin
            sel_q  <= pick;
            turn_q <= pick + 4'd1;
            rel_q  <= drop_mask != '0 ? REL_DROP : REL_ASK;
          end
        end
        REL_ASK: if (rel_ready) rel_q <= REL_WAIT;
        REL_WAIT: begin
          if (rel_done) begin
            rel_id <= rel_id + 1'b1;
            if (rel_state == ST_FREE) rel_q <= REL_DROP;
            else if (rel_state == ST_OPEN || (rel_state == ST_ECHOED && hd_cleared_q[sel_q])) rel_q <= REL_CHECK;
            else begin
              rel_q   <= REL_IDLE;
              pause_q <= 4'(POLL_CYCLES);
            end
          end
        end
        REL_DROP: if (drop_start) rel_q <= REL_IDLE;
        REL_CHECK: if (check_start) rel_q <= REL_SUM;
        REL_SUM: if (send_start) rel_q <= REL_SEND;
        REL_SEND: if (ret_now && ret_last && ret_job == JOB_SEND) rel_q <= REL_IDLE;
        default: rel_q <= REL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rel_q == REL_WAIT && rel_done) server_tag_q <= rel_server_tag;
  end

  assign rel_valid = rel_q == REL_ASK;
  assign rel_tag = hd_tag_q[sel_q];

  always_ff @(posedge clk) begin
    if (rst_q) check_crc_valid_q <= 1'b0;
    else if (check_start) check_crc_valid_q <= 1'b0;
    else if (check_done) check_crc_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (check_done) check_crc_q <= crc_out;
  end

  // READ JOBS
  // Generated packets go ahead of held ones. A job reads one packet beat by beat, and the
  // next starts only after the last of its reads has returned.
  assign job_idle = job_q == JOB_NONE && ret_valid_q == 2'd0;
  assign job_to_output = job_q == JOB_GEN || job_q == JOB_SEND;
  assign job_of_gen = job_q == JOB_GEN || job_q == JOB_GEN_CHECK;
  assign gen_start_job = job_idle && gen_done_q != 7'd0 && (gen_head_kept || gen_check_valid_q);
  // A beat leaving the output queue in this cycle frees its place for a read granted now.
  assign read_want = job_q != JOB_NONE
                     && (!job_to_output || 3'(out_inflight) + out_count_q - 3'(out_pop) < 3'(OUT_DEPTH));
  assign job_last_read = job_of_gen ? flag_at(128'(gw_last_q), job_addr_q[6:0]) : job_left_q == 9'd1;
  assign job_step = read_grant;
  assign job_done = job_step && job_last_read;

  always_comb begin
    job_link = '0;
    for (int w = 0; w < HELD_WORDS; w++) job_link = job_link | (word_link_q[w] & {8{job_word_q == 8'(w)}});
  end

  always_comb begin
    gen_words_read = 3'd0;
    for (int w = 0; w < GEN_WORDS; w++) gen_words_read = gen_words_read | (gw_words_q[w] & {3{job_addr_q[6:0] == 7'(w)}});
  end
  assign gen_pop = ret_now && ret_last && ret_job == JOB_GEN;

  always_ff @(posedge clk) begin
    if (rst_q) job_q <= JOB_NONE;
    else if (gen_start_job) job_q <= JOB_GEN;
    else if (gen_check_start) job_q <= JOB_GEN_CHECK;
    else if (check_start) job_q <= JOB_CHECK;
    else if (send_start) job_q <= JOB_SEND;
    else if (job_done) job_q <= JOB_NONE;
  end

  always_ff @(posedge clk) begin
    if (rst_q) gen_rp_q <= 7'd0;
    else if (job_done && job_q == JOB_GEN) gen_rp_q <= gen_next(job_addr_q[6:0]);
  end

  always_ff @(posedge clk) begin
    if (gen_start_job) job_kept_q <= gen_head_kept;
  end

  always_ff @(posedge clk) begin
    if (gen_start_job || gen_check_start) begin
      job_addr_q  <= {1'b0, gen_rp_q};
      job_index_q <= 9'd0;
    end else if (check_start || send_start) begin
      job_word_q  <= hd_word_q[sel_q];
      job_left_q  <= hd_beats_q[sel_q];
      job_index_q <= 9'd0;
    end else if (job_step) begin
      if (job_of_gen) job_addr_q <= {1'b0, gen_next(job_addr_q[6:0])};
      else job_word_q <= job_link;
      job_left_q  <= job_left_q - 9'd1;
      job_index_q <= job_index_q + 9'd1;
    end
  end

  // LINK WALK
  // A dropped or discarded packet gives back one word a cycle beside the read jobs, so
  // that generated replies never wait for it.
  assign walk_last = walk_busy_q && walk_left_q == 9'd1;

  always_comb begin
    walk_link = '0;
    for (int w = 0; w < HELD_WORDS; w++) walk_link = walk_link | (word_link_q[w] & {8{walk_word_q == 8'(w)}});
  end

  always_ff @(posedge clk) begin
    if (rst_q) walk_busy_q <= 1'b0;
    else if (drop_start) walk_busy_q <= 1'b1;
    else if (walk_last) walk_busy_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (drop_start) begin
      walk_word_q <= hd_word_q[sel_q];
      walk_left_q <= hd_beats_q[sel_q];
    end else if (walk_busy_q) begin
      walk_word_q <= walk_link;
      walk_left_q <= walk_left_q - 9'd1;
    end
  end

  // MEMORY PORT
  always_ff @(posedge clk) begin
    if (rst_q) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_ce_q <= in_alloc || gen_grant || read_grant;
      mem_we_q <= in_alloc || gen_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (in_alloc) begin
      mem_addr_q  <= 8'(GEN_WORDS) + in_word;
      mem_wdata_q <= in_stored;
    end else if (gen_grant) begin
      mem_addr_q  <= {1'b0, gen_wp_q};
      mem_wdata_q <= gen_stored;
    end else if (read_grant) begin
      mem_addr_q  <= job_of_gen ? job_addr_q : 8'(GEN_WORDS) + job_word_q;
    end
  end

  // only cycles with an access clock the two macros
  clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (mem_ce_q),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x128 u_sram (
      .clk   (mem_clk),
      .ce    (mem_ce_q),
      .we    (mem_we_q),
      .addr  (mem_addr_q),
      .wdata (mem_wdata_q[128*m +: 128]),
      .rdata (mem_rdata[128*m +: 128])
    );
  end

  // READ RETURN
  // Data appears two cycles after the grant: one in the input registers, one in the macro.
  always_ff @(posedge clk) begin
    if (rst_q) ret_valid_q <= 2'd0;
    else ret_valid_q <= {ret_valid_q[0], read_grant};
  end

  always_ff @(posedge clk) begin
    ret_job_q[0]   <= job_q;
    ret_first_q[0] <= job_index_q == 9'd0;
    ret_last_q[0]  <= job_last_read;
    ret_words_q[0] <= job_of_gen ? gen_words_read : hd_words_q[sel_q];
    ret_job_q[1]   <= ret_job_q[0];
    ret_first_q[1] <= ret_first_q[0];
    ret_last_q[1]  <= ret_last_q[0];
    ret_words_q[1] <= ret_words_q[0];
  end

  assign out_inflight = 2'(ret_valid_q[0] && (ret_job_q[0] == JOB_GEN || ret_job_q[0] == JOB_SEND))
                      + 2'(ret_valid_q[1] && (ret_job_q[1] == JOB_GEN || ret_job_q[1] == JOB_SEND));
  assign ret_now = ret_valid_q[1];
  assign ret_job = ret_job_q[1];
  assign ret_first = ret_first_q[1];
  assign ret_last = ret_last_q[1];
  assign ret_words = ret_words_q[1];

  assign ret_user = ret_first ? mem_rdata[80:64] : ret_user_q;

  always_ff @(posedge clk) begin
    if (ret_now) ret_user_q <= ret_user;
  end

  always_comb begin
    ret_data = mem_rdata;
    if (ret_first && (ret_job == JOB_CHECK || ret_job == JOB_SEND)) begin
      ret_data[63:32] = {server_tag_q[7:0], server_tag_q[15:8], server_tag_q[23:16], server_tag_q[31:24]};
    end
  end

  // OUTPUT QUEUE
  assign out_push = ret_now && (ret_job == JOB_GEN || ret_job == JOB_SEND);
  assign out_pop = out_valid && out_ready;

  always_comb begin
    out_new_data = ret_data;
    if (ret_job == JOB_GEN) begin
      out_new_words = ret_last ? ret_words : 3'd7;
      if (ret_first) out_new_data[95:64] = job_kept_q ? gcrc_q[gcrc_head_q] : gen_check_crc_q;
    end else begin
      out_new_words = ret_last ? ret_words : 3'd7;
      if (ret_first) out_new_data[95:64] = check_crc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_head_q  <= 2'd0;
      out_tail_q  <= 2'd0;
      out_count_q <= 3'd0;
    end else begin
      if (out_push) out_tail_q <= out_next(out_tail_q);
      if (out_pop) out_head_q <= out_next(out_head_q);
      out_count_q <= out_count_q + 3'(out_push) - 3'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_data_q[out_tail_q]  <= out_new_data;
      out_words_q[out_tail_q] <= out_new_words;
      out_first_q[out_tail_q] <= ret_first;
      out_last_q[out_tail_q]  <= ret_last;
      out_user_q[out_tail_q]  <= ret_user;
    end
  end

  assign out_valid = out_count_q != 3'd0;

  // An AND-OR select over the entries, so that no read can pass the end of the queue
  logic [2:0] out_head_words;

  always_comb begin
    out_beat = '0;
    out_head_words = '0;
    for (int e = 0; e < OUT_DEPTH; e++) begin
      out_beat.data = out_beat.data | (out_data_q[e] & {256{out_head_q == 2'(e)}});
      out_beat.last = out_beat.last | (out_last_q[e] && out_head_q == 2'(e));
      out_beat.first = out_beat.first | (out_first_q[e] && out_head_q == 2'(e));
      out_beat.user = out_beat.user | (out_user_q[e] & {17{out_head_q == 2'(e)}});
      out_head_words = out_head_words | (out_words_q[e] & {3{out_head_q == 2'(e)}});
    end
    out_beat.keep = keep_of(out_head_words);
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cnt_evt <= '0;
    end else begin
      cnt_evt <= '0;
      cnt_evt[EV_HOLD_FULL] <= hold_full_sum != 3'd0;
      cnt_evt[EV_HELD_DISCARDED] <= held_discard;
    end
  end

  logic unused_signals;
  assign unused_signals = ^{crc_out_match, in_beat.first, in_beat.keep};

endmodule
