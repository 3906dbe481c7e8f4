// Association table: banked record store with lookup, commit unit, free map and sweep.
module assoc_table
  import kscp_pkg::*;
#(
  parameter int unsigned NUM_BANKS = 6,
  parameter int unsigned ID_BITS   = 4
) (
  input  logic                clk,
  input  logic                rst,                 // synchronous, active high
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                cfg,                 // pending_timeout, idle_timeout used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                tick,                // one pulse per timestamp tick

  // LOOKUP
  input  logic                lk_valid,            // first beat at k+1
  input  logic [31:0]         lk_tag,              // header verification tag
  input  logic                lk_dir,              // 0 client to server, 1 server to client
  input  logic                lk_last_valid,       // a last beat at k+1
  output logic                rsp_valid,           // lk_valid + 3 cycles, not registered here
  output logic                rsp_hit,             // in range, not FREE, tag_check matches
  output logic [1:0]          rsp_state,
  output logic [31:0]         rsp_client_tag,
  output logic [31:0]         rsp_server_tag,
  output logic [31:0]         rsp_offset,
  output logic [1:0]          rsp_attempt,
  output logic                rsp_attempt_ok,      // dir 0: tag[31:30] == 0, dir 1: == attempt
  output logic                rsp_mark,            // sweep mark, a passing packet on OPEN sends a touch
  output logic                lookup_hold,         // registered, ingress accepts no beat

  // ALLOCATE (cookie engine)
  input  logic                alloc_valid,
  output logic                alloc_ready,
  input  logic [ID_BITS-1:0]  alloc_id,
  input  logic [31:0]         alloc_tag,           // slice tag T
  input  logic [31:0]         alloc_client_tag,
  output logic                alloc_done,          // one pulse per request
  output logic [ID_BITS-1:0]  alloc_done_id,
  output logic [1:0]          alloc_result,        // 0 ALLOCATED, 1 REPLAY, 2 ANSWER_ACK, 3 BUSY
  output logic [31:0]         alloc_server_tag,    // {attempt, T[29:0]}

  // ECHO (server INIT-ACK)
  input  logic                echo_valid,
  output logic                echo_ready,
  input  logic [ID_BITS-1:0]  echo_id,
  input  logic [31:0]         echo_tag,            // received tag {attempt, T[29:0]}
  input  logic [31:0]         echo_server_tag,     // INIT-ACK initiate tag S
  input  logic [31:0]         echo_itsn,           // INIT-ACK initial TSN
  output logic                echo_done,
  output logic [ID_BITS-1:0]  echo_done_id,
  output logic                echo_accepted,       // record now ECHOED

  // OPEN (server COOKIE-ACK)
  input  logic                open_valid,
  output logic                open_ready,
  input  logic [ID_BITS-1:0]  open_id,
  input  logic [31:0]         open_tag,            // received tag {attempt, T[29:0]}
  output logic                open_done,
  output logic [ID_BITS-1:0]  open_done_id,
  output logic                open_accepted,       // record now OPEN

  // FREE (SHUTDOWN-COMPLETE, ABORT)
  input  logic                free_valid,
  output logic                free_ready,
  input  logic [ID_BITS-1:0]  free_id,
  input  logic [31:0]         free_tag,            // T or {attempt, T[29:0]}, attempt not checked
  output logic                free_done,
  output logic [ID_BITS-1:0]  free_done_id,
  output logic                free_accepted,       // record was in use and is now FREE

  // TOUCH (packet that passed its checks on a marked OPEN record)
  input  logic                touch_valid,
  output logic                touch_ready,         // may be ignored, the touch is then dropped
  input  logic [31:0]         touch_tag,

  // RELEASE READ (hold buffer)
  input  logic                rel_valid,
  output logic                rel_ready,
  input  logic [ID_BITS-1:0]  rel_id,
  input  logic [31:0]         rel_tag,             // slice tag T of the held packets
  output logic                rel_done,
  output logic [ID_BITS-1:0]  rel_done_id,
  output logic [1:0]          rel_state,           // FREE when tag_check differs
  output logic [31:0]         rel_server_tag,

  // FREED RECORDS (hold buffer discard)
  output logic                freed_valid,         // a record became FREE
  output logic [10:0]         freed_index,

  // ALLOCATOR HINT (cookie engine)
  output logic                hint_valid,          // hint_index is free in the map
  output logic [10:0]         hint_index,
  input  logic                hint_take,           // advance past hint_index

  output logic                ready,               // out of reset
  output logic [EV_COUNT-1:0] cnt_evt              // bank_steal
);

  localparam int unsigned RECORDS   = NUM_BANKS * 128;
  localparam int unsigned BANK_BITS = 4;
  localparam int unsigned DEPTH     = 4;
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);
  localparam int unsigned FLIGHT     = 7;      // the open packet and six cycles after a last beat
  localparam int unsigned HOLD_AFTER = 4;      // cycles a bank access waits before it steals a slot

  typedef struct packed {
    logic                 valid;
    logic                 read;                // the bank was read for this lookup
    logic                 dir;
    logic [31:0]          tag;
    logic [BANK_BITS-1:0] bank;
    logic [6:0]           row;
  } lookup_t;

  logic                     reset_q;

  lookup_t                  lookup_q [3];
  logic [10:0]              lookup_index;
  logic [BANK_BITS-1:0]     lookup_bank;
  logic [6:0]               lookup_row;
  logic                     lookup_read;

  logic                     write_request;
  logic [BANK_BITS-1:0]     write_bank;
  logic [6:0]               write_row;
  logic [REC_DATA_BITS-1:0] write_data;
  logic [REC_ECC_BITS-1:0]  write_ecc;
  logic                     write_go;
  logic                     read_request;
  logic [BANK_BITS-1:0]     read_bank;
  logic [6:0]               read_row;
  logic                     read_go;
  logic                     write_free;
  logic [NUM_BANKS-1:0]     bank_free;           // neither a lookup nor a list write takes the bank
  logic                     read_first;
  logic [BANK_BITS-1:0]     waiting_bank_q;
  logic [3:0]               write_wait_q;
  logic [3:0]               read_wait_q;
  logic                     hold_q;
  logic                     steal;
  logic [REC_BITS-1:0]      wdata_q;

  logic [NUM_BANKS-1:0]     bank_access;
  logic [NUM_BANKS-1:0]     bank_write;
  logic [6:0]               bank_row [NUM_BANKS];
  logic [REC_BITS-1:0]      bank_rdata [NUM_BANKS];

  logic [REC_BITS-1:0]      lookup_word;
  rec_data_t                lookup_fixed;
  logic                     lookup_single;
  logic                     lookup_map_free;
  logic                     lookup_map_free_q;
  logic                     commit_map_free;
  logic [10:0]              commit_map_index;
  logic                     lookup_double;
  logic                     list_lookup_hit;
  rec_data_t                list_lookup_data;
  rec_data_t                newest;
  logic                     usable;

  logic [BANK_BITS-1:0]     background_bank_q [2];
  logic [REC_BITS-1:0]      background_word;
  logic [REC_DATA_BITS-1:0] background_fixed;
  logic                     background_single;
  logic                     background_double;

  logic [10:0]              list_commit_index;
  logic                     list_commit_hit;
  logic [REC_DATA_BITS-1:0] list_commit_data;
  logic [COUNT_BITS-1:0]    list_count;
  logic                     push;
  logic [10:0]              push_index;
  logic [BANK_BITS-1:0]     push_bank;
  logic [6:0]               push_row;
  logic [REC_DATA_BITS-1:0] push_data;

  logic                     scrub_valid;
  logic                     map_update;
  logic [10:0]              map_index;
  logic                     map_free;
  logic [10:0]              query_index;
  logic                     query_free;
  logic                     sweep_valid;
  logic [10:0]              sweep_index;
  logic [BANK_BITS-1:0]     sweep_bank;
  logic [6:0]               sweep_row;
  logic                     sweep_pending;
  logic                     sweep_idle;
  logic                     sweep_accept;
  logic                     commit_hold;

  logic                     packet_open_q;       // first beat looked up, last beat not yet in
  logic [10:0]              packet_index_q;
  logic [10:0]              packet_index;
  logic [FLIGHT-2:0]        after_last_q;        // last beats of the past cycles
  logic [10:0]              last_index_q [FLIGHT-1];
  logic [FLIGHT-1:0]        flight_valid;
  logic [10:0]              flight_index [FLIGHT];

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [10:0] index);
    return BANK_BITS'(index % 11'(NUM_BANKS));
  endfunction

  function automatic logic [6:0] row_of(input logic [10:0] index);
    return 7'(index / 11'(NUM_BANKS));
  endfunction

  // RESET COPY
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // The free-record map decides which records are in use, so the macros are not
  // cleared after reset and a record never written reads as FREE whatever they hold.
  assign ready = !reset_q;

  // LOOKUP DECODE (k+1)
  assign lookup_index = lk_tag[10:0];
  assign lookup_bank = bank_of(lookup_index);
  assign lookup_row = row_of(lookup_index);
  assign lookup_read = lk_valid && lookup_index < 11'(RECORDS);

  // BANK SCHEDULE
  // A lookup always gets its bank. A write from the in-flight list or a commit read
  // takes any other bank, and when both want the same bank the one that has waited
  // longer goes first. A read that has waited is still presented, on the same bank,
  // so the write decides from registers alone. After HOLD_AFTER cycles lookup_hold
  // empties the slot two cycles on.
  assign write_free = !(lookup_read && lookup_bank == write_bank);
  assign read_first = read_wait_q > write_wait_q && waiting_bank_q == write_bank && !(lookup_read && lookup_bank == waiting_bank_q);
  assign write_go = write_request && write_free && !read_first;

  // The commit unit looks up its request's bank in bank_free before its grant settles,
  // so no bank compare follows the grant.
  always_comb begin
    read_go = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_free[b] = !(lookup_read && lookup_bank == BANK_BITS'(b)) && !(write_go && write_bank == BANK_BITS'(b));
      read_go = read_go | (read_request && bank_free[b] && read_bank == BANK_BITS'(b));
    end
  end
  assign steal = !hold_q && ((write_request && !write_go && write_wait_q >= 4'(HOLD_AFTER)) || (read_request && !read_go && read_wait_q >= 4'(HOLD_AFTER)));

  always_ff @(posedge clk) begin
    waiting_bank_q <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_wait_q <= '0;
      read_wait_q <= '0;
      hold_q <= 1'b0;
    end else begin
      write_wait_q <= (write_request && !write_go) ? write_wait_q + 1'b1 : '0;
      read_wait_q <= (read_request && !read_go) ? read_wait_q + 1'b1 : '0;
      hold_q <= steal;
    end
  end

  // One register drives lookup_hold, to keep the path to s_axis_tready short
  always_ff @(posedge clk) begin
    if (reset_q) lookup_hold <= 1'b0;
    else lookup_hold <= steal || commit_hold;
  end


  always_comb begin
    cnt_evt = '0;
    cnt_evt[EV_BANK_STEAL] = hold_q;
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_access[b] = (lookup_read && lookup_bank == BANK_BITS'(b)) || (write_go && write_bank == BANK_BITS'(b)) || (read_go && read_bank == BANK_BITS'(b));
      bank_write[b] = write_go && write_bank == BANK_BITS'(b);
      if (lookup_read && lookup_bank == BANK_BITS'(b)) begin
        bank_row[b] = lookup_row;
      end else if (write_go && write_bank == BANK_BITS'(b)) begin
        bank_row[b] = write_row;
      end else begin
        bank_row[b] = read_row;
      end
    end
  end

  // Shared by every bank, because only one bank is written in a cycle
  secded_enc u_encode (
    .data (write_data),
    .ecc  (write_ecc)
  );

  always_ff @(posedge clk) begin
    wdata_q <= {write_ecc, write_data};
  end

  // BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assoc_bank u_bank (
      .clk    (clk),
      .rst    (reset_q),
      .access (bank_access[b]),
      .write  (bank_write[b]),
      .row    (bank_row[b]),
      .wdata  (wdata_q),
      .rdata  (bank_rdata[b])
    );
  end

  // LOOKUP PIPELINE: slot at k+2, read data and syndrome at k+3, correction at k+4
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_q[0].valid <= 1'b0;
      lookup_q[1].valid <= 1'b0;
      lookup_q[2].valid <= 1'b0;
    end else begin
      lookup_q[0].valid <= lk_valid;
      lookup_q[1].valid <= lookup_q[0].valid;
      lookup_q[2].valid <= lookup_q[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_q[0].read <= lookup_read;
    lookup_q[0].dir <= lk_dir;
    lookup_q[0].tag <= lk_tag;
    lookup_q[0].bank <= lookup_bank;
    lookup_q[0].row <= lookup_row;
    lookup_q[1].read <= lookup_q[0].read;
    lookup_q[1].dir <= lookup_q[0].dir;
    lookup_q[1].tag <= lookup_q[0].tag;
    lookup_q[1].bank <= lookup_q[0].bank;
    lookup_q[1].row <= lookup_q[0].row;
    lookup_q[2].read <= lookup_q[1].read;
    lookup_q[2].dir <= lookup_q[1].dir;
    lookup_q[2].tag <= lookup_q[1].tag;
    lookup_q[2].bank <= lookup_q[1].bank;
    lookup_q[2].row <= lookup_q[1].row;
  end

  always_comb begin
    lookup_word = bank_rdata[0];
    for (int b = 1; b < NUM_BANKS; b++) begin
      if (lookup_q[1].bank == BANK_BITS'(b)) begin
        lookup_word = bank_rdata[b];
      end
    end
  end

  // Map bit of the record, taken with the syndrome
  always_ff @(posedge clk) begin
    lookup_map_free_q <= lookup_map_free;
  end

  secded_dec u_lookup_check (
    .clk    (clk),
    .word   (lookup_word),
    .data   (lookup_fixed),
    .single (lookup_single),
    .double (lookup_double)
  );

  // LOOKUP RESPONSE (k+4, registered by the receiver)
  assign newest = list_lookup_hit ? list_lookup_data : lookup_fixed;
  assign usable = lookup_q[2].read && (list_lookup_hit || (!lookup_map_free_q && !lookup_double));

  assign rsp_valid = lookup_q[2].valid;
  assign rsp_hit = lookup_q[2].valid && usable && newest.state != ST_FREE && newest.tag_check == lookup_q[2].tag[29:11];
  assign rsp_state = rsp_hit ? newest.state : ST_FREE;
  assign rsp_client_tag = newest.client_tag;
  assign rsp_server_tag = newest.server_tag;
  assign rsp_offset = newest.tsn_offset;
  assign rsp_attempt = newest.attempt;
  assign rsp_attempt_ok = rsp_hit && lookup_q[2].tag[31:30] == (lookup_q[2].dir ? newest.attempt : 2'b00);

  assign rsp_mark = rsp_hit && newest.mark;

  // A record that a lookup found with one bit in error is written back corrected
  assign scrub_valid = rsp_hit && lookup_single && !list_lookup_hit;

  // BACKGROUND READ PIPELINE: slot, read data and syndrome, correction in the commit unit
  always_ff @(posedge clk) begin
    background_bank_q[0] <= read_bank;
    background_bank_q[1] <= background_bank_q[0];
  end

  always_comb begin
    background_word = bank_rdata[0];
    for (int b = 1; b < NUM_BANKS; b++) begin
      if (background_bank_q[1] == BANK_BITS'(b)) begin
        background_word = bank_rdata[b];
      end
    end
  end

  secded_dec u_background_check (
    .clk    (clk),
    .word   (background_word),
    .data   (background_fixed),
    .single (background_single),
    .double (background_double)
  );

  // PACKETS IN FLIGHT
  // A packet's record index is kept from its lookup until its requests are in the commit
  // unit's queues, 6 cycles after its last beat here.
  assign packet_index = lk_valid ? lk_tag[10:0] : packet_index_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      packet_open_q <= 1'b0;
      after_last_q <= '0;
    end else begin
      packet_open_q <= (lk_valid || packet_open_q) && !lk_last_valid;
      after_last_q <= {after_last_q[FLIGHT-3:0], lk_last_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) packet_index_q <= lk_tag[10:0];
    last_index_q[0] <= packet_index;
    for (int i = 1; i < FLIGHT - 1; i++) last_index_q[i] <= last_index_q[i-1];
  end

  assign flight_valid = {after_last_q, packet_open_q};
  assign flight_index[0] = packet_index_q;

  for (genvar i = 1; i < FLIGHT; i++) begin : g_flight
    assign flight_index[i] = last_index_q[i-1];
  end

  // IN-FLIGHT LIST
  inflight_list #(
    .DEPTH     (DEPTH),
    .BANK_BITS (BANK_BITS)
  ) u_list (
    .clk          (clk),
    .rst          (reset_q),
    .push         (push),
    .push_index   (push_index),
    .push_bank    (push_bank),
    .push_row     (push_row),
    .push_data    (push_data),
    .count        (list_count),
    .head_valid   (write_request),
    .head_bank    (write_bank),
    .head_row     (write_row),
    .head_data    (write_data),
    .pop          (write_go),
    .lookup_index (lookup_q[1].tag[10:0]),
    .lookup_hit   (list_lookup_hit),
    .lookup_data  (list_lookup_data),
    .commit_index (list_commit_index),
    .commit_hit   (list_commit_hit),
    .commit_data  (list_commit_data)
  );

  // COMMIT UNIT
  commit_unit #(
    .NUM_BANKS (NUM_BANKS),
    .ID_BITS   (ID_BITS),
    .DEPTH     (DEPTH),
    .BANK_BITS (BANK_BITS),
    .FLIGHT    (FLIGHT)
  ) u_commit (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst              (reset_q),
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
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_id           (rel_id),
    .rel_tag          (rel_tag),
    .rel_done         (rel_done),
    .rel_done_id      (rel_done_id),
    .rel_state        (rel_state),
    .rel_server_tag   (rel_server_tag),
    .touch_valid      (touch_valid),
    .touch_ready      (touch_ready),
    .touch_tag        (touch_tag),
    .scrub_valid      (scrub_valid),
    .scrub_index      (lookup_q[2].tag[10:0]),
    .scrub_bank       (lookup_q[2].bank),
    .scrub_row        (lookup_q[2].row),
    .sweep_valid      (sweep_valid),
    .sweep_index      (sweep_index),
    .sweep_bank       (sweep_bank),
    .sweep_row        (sweep_row),
    .sweep_pending    (sweep_pending),
    .sweep_idle       (sweep_idle),
    .sweep_accept     (sweep_accept),
    .flight_valid     (flight_valid),
    .flight_index     (flight_index),
    .hold             (commit_hold),
    .list_index       (list_commit_index),
    .list_hit         (list_commit_hit),
    .list_data        (list_commit_data),
    .list_count       (list_count),
    .push             (push),
    .push_index       (push_index),
    .push_bank        (push_bank),
    .push_row         (push_row),
    .push_data        (push_data),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .bank_free        (bank_free),
    .read_data        (background_fixed),
    .read_single      (background_single),
    .read_double      (background_double),
    .map_query_index  (commit_map_index),
    .map_query_free   (commit_map_free),
    .map_update       (map_update),
    .map_index        (map_index),
    .map_free         (map_free),
    .freed_valid      (freed_valid),
    .freed_index      (freed_index)
  );

  // FREE MAP AND SWEEP
  free_map #(
    .RECORDS (RECORDS)
  ) u_map (
    .clk          (clk),
    .rst          (reset_q),
    .update       (map_update),
    .update_index (map_index),
    .update_free  (map_free),
    .hint_valid   (hint_valid),
    .hint_index   (hint_index),
    .hint_take    (hint_take),
    .query_index  (query_index),
    .query_free   (query_free),
    .lookup_index (lookup_q[1].tag[10:0]),
    .lookup_free  (lookup_map_free),
    .commit_index (commit_map_index),
    .commit_free  (commit_map_free)
  );

  record_sweep #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_sweep (
    .clk             (clk),
    .rst             (reset_q),
    .tick            (tick),
    .pending_timeout (cfg.pending_timeout),
    .idle_timeout    (cfg.idle_timeout),
    .query_index     (query_index),
    .query_free      (query_free),
    .sweep_valid     (sweep_valid),
    .sweep_index     (sweep_index),
    .sweep_bank      (sweep_bank),
    .sweep_row       (sweep_row),
    .sweep_pending   (sweep_pending),
    .sweep_idle      (sweep_idle),
    .sweep_accept    (sweep_accept)
  );

endmodule
