// Unit test of the cookie engine together with the association table.
`timescale 1ns/1ps
module cookie_engine_tb #(
  parameter int unsigned NUM_BANKS = 6
);
  import kscp_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  cfg_t         cfg;
  logic         cfg_update = 1'b0;
  logic [30:0]  timestamp = '0;
  logic [9:0]   backlog = '0;
  logic         gen_word_free = 1'b0;
  logic         tick = 1'b0;

  logic         init_valid = 1'b0;
  logic [15:0]  init_src_port = '0;
  logic [15:0]  init_dst_port = '0;
  logic [31:0]  init_peer_tag = '0;
  logic [31:0]  init_window = '0;
  logic [15:0]  init_os = '0;
  logic [15:0]  init_mis = '0;
  logic [31:0]  init_itsn = '0;
  logic [15:0]  init_handle = '0;
  logic         ce_valid = 1'b0;
  logic [15:0]  ce_src_port = '0;
  logic [15:0]  ce_dst_port = '0;
  logic [31:0]  ce_tag = '0;
  logic [223:0] ce_cookie = '0;
  logic [15:0]  ce_handle = '0;
  logic         ce_bundled = 1'b0;
  logic [7:0]   ce_hold_id = '0;
  logic         sa_valid = 1'b0;
  logic [15:0]  sa_src_port = '0;
  logic [15:0]  sa_dst_port = '0;
  logic [31:0]  sa_tag = '0;
  logic [15:0]  sa_handle = '0;
  logic         bundle_valid;
  logic [7:0]   bundle_hold_id;
  logic         bundle_ok;
  logic         gen_valid;
  logic         gen_ready = 1'b1;
  beat_t        gen_beat;
  logic         hint_valid;
  logic [10:0]  hint_index;
  logic         hint_take;
  logic         alloc_valid;
  logic         alloc_ready;
  logic [3:0]   alloc_id;
  logic [31:0]  alloc_tag;
  logic [31:0]  alloc_client_tag;
  logic         alloc_done;
  logic [3:0]   alloc_done_id;
  logic [1:0]   alloc_result;
  logic [31:0]  alloc_server_tag;
  logic [15:0]  cookie_evt;
  logic [15:0]  table_evt;

  logic         echo_valid = 1'b0;
  logic         echo_ready;
  logic [31:0]  echo_tag = '0;
  logic         open_valid = 1'b0;
  logic         open_ready;
  logic [31:0]  open_tag = '0;
  logic         table_ready;

  cookie_engine dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .cfg              (cfg),
    .cfg_update       (cfg_update),
    .timestamp        (timestamp),
    .backlog          (backlog),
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

  /* verilator lint_off PINCONNECTEMPTY */
  assoc_table #(
    .NUM_BANKS (NUM_BANKS)
  ) u_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .cfg              (cfg),
    .tick             (tick),
    .lk_valid         (1'b0),
    .lk_tag           (32'd0),
    .lk_dir           (1'b0),
    .rsp_valid        (),
    .rsp_hit          (),
    .rsp_state        (),
    .rsp_client_tag   (),
    .rsp_server_tag   (),
    .rsp_offset       (),
    .rsp_attempt      (),
    .rsp_attempt_ok   (),
    .rsp_mark         (),
    .lookup_hold      (),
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
    .echo_id          (4'd0),
    .echo_tag         (echo_tag),
    .echo_server_tag  (32'h5E5E5E5E),
    .echo_itsn        (32'h1234_0000),
    .echo_done        (),
    .echo_done_id     (),
    .echo_accepted    (),
    .open_valid       (open_valid),
    .open_ready       (open_ready),
    .open_id          (4'd0),
    .open_tag         (open_tag),
    .open_done        (),
    .open_done_id     (),
    .open_accepted    (),
    .free_valid       (1'b0),
    .free_ready       (),
    .free_id          (4'd0),
    .free_tag         (32'd0),
    .free_done        (),
    .free_done_id     (),
    .free_accepted    (),
    .touch_valid      (1'b0),
    .touch_ready      (),
    .touch_tag        (32'd0),
    .rel_valid        (1'b0),
    .rel_ready        (),
    .rel_id           (4'd0),
    .rel_tag          (32'd0),
    .rel_done         (),
    .rel_done_id      (),
    .rel_state        (),
    .rel_server_tag   (),
    .freed_valid      (),
    .freed_index      (),
    .hint_valid       (hint_valid),
    .hint_index       (hint_index),
    .hint_take        (hint_take),
    .ready            (table_ready),
    .cnt_evt          (table_evt)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #0.5 clk = ~clk;

  // REFERENCE SIPHASH-2-4 over a byte string of up to 32 bytes
  function automatic logic [63:0] rotl(input logic [63:0] x, input int n);
    return (x << n) | (x >> (64 - n));
  endfunction

  function automatic logic [63:0] siphash(input logic [127:0] key, input logic [7:0] message [], input int length);
    logic [63:0] v0;
    logic [63:0] v1;
    logic [63:0] v2;
    logic [63:0] v3;
    logic [63:0] m;
    int blocks;
    v0 = key[63:0] ^ 64'h736f6d6570736575;
    v1 = key[127:64] ^ 64'h646f72616e646f6d;
    v2 = key[63:0] ^ 64'h6c7967656e657261;
    v3 = key[127:64] ^ 64'h7465646279746573;
    blocks = length / 8 + 1;
    for (int b = 0; b < blocks; b++) begin
      m = '0;
      for (int j = 0; j < 8; j++) begin
        if (b * 8 + j < length) m[8 * j +: 8] = message[b * 8 + j];
      end
      if (b == blocks - 1) m[63:56] = 8'(length);
      v3 = v3 ^ m;
      for (int r = 0; r < 2; r++) begin
        v0 = v0 + v1; v1 = rotl(v1, 13); v1 = v1 ^ v0; v0 = rotl(v0, 32);
        v2 = v2 + v3; v3 = rotl(v3, 16); v3 = v3 ^ v2;
        v0 = v0 + v3; v3 = rotl(v3, 21); v3 = v3 ^ v0;
        v2 = v2 + v1; v1 = rotl(v1, 17); v1 = v1 ^ v2; v2 = rotl(v2, 32);
      end
      v0 = v0 ^ m;
    end
    v2 = v2 ^ 64'hFF;
    for (int r = 0; r < 4; r++) begin
      v0 = v0 + v1; v1 = rotl(v1, 13); v1 = v1 ^ v0; v0 = rotl(v0, 32);
      v2 = v2 + v3; v3 = rotl(v3, 16); v3 = v3 ^ v2;
      v0 = v0 + v3; v3 = rotl(v3, 21); v3 = v3 ^ v0;
      v2 = v2 + v1; v1 = rotl(v1, 17); v1 = v1 ^ v2; v2 = rotl(v2, 32);
    end
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  function automatic logic [63:0] cookie_mac(input logic [127:0] key, input logic [31:0] t, input logic [127:0] fields, input logic [31:0] ts_word, input logic [15:0] handle);
    logic [7:0] message [];
    logic [207:0] wire_bytes;
    message = new[26];
    wire_bytes = {t, fields[127:96], fields[63:32], fields[31:0], fields[95:64], ts_word, handle};
    for (int i = 0; i < 26; i++) message[i] = wire_bytes[207 - 8 * i -: 8];
    return siphash(key, message, 26);
  endfunction

  // Bytes of a collected packet
  logic [7:0]  packet [$];
  logic [16:0] packet_user;
  int          packets = 0;
  int          initacks = 0;
  int          first_beat_cycle = 0;
  int          cycle = 0;
  int          errors = 0;
  int          events [16];

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [31:0] word_at(input int at);
    return {packet[at], packet[at + 1], packet[at + 2], packet[at + 3]};
  endfunction

  function automatic logic [15:0] half_at(input int at);
    return {packet[at], packet[at + 1]};
  endfunction

  // Collected packets wait here for the sequence to check them
  typedef struct {
    logic [7:0]  bytes [$];
    logic [16:0] user;
    int          cycle;
  } captured_t;

  captured_t   captured [$];
  logic [7:0]  collecting [$];
  int          collect_cycle = 0;
  int          free_delay [$];
  logic [8:0]  verdicts [$];

  always @(posedge clk) begin
    if (bundle_valid) verdicts.push_back({bundle_ok, bundle_hold_id});
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 16; i++) if (cookie_evt[i] || table_evt[i]) events[i]++;
    if (gen_valid && gen_ready) begin
      if (gen_beat.first) begin
        collecting.delete();
        collect_cycle = cycle;
      end
      for (int i = 0; i < 32; i++) if (gen_beat.keep[i]) collecting.push_back(gen_beat.data[8 * i +: 8]);
      free_delay.push_back(cycle + 5);
      if (gen_beat.last) begin
        captured.push_back('{bytes: collecting, user: gen_beat.user, cycle: collect_cycle});
        packets++;
      end
    end
    gen_word_free <= free_delay.size() > 0 && free_delay[0] <= cycle;
    if (free_delay.size() > 0 && free_delay[0] <= cycle) void'(free_delay.pop_front());
  end

  // Timestamp, one tick every 64 cycles
  always @(posedge clk) begin
    tick <= cycle % 64 == 63;
    if (cycle % 64 == 63) timestamp <= timestamp + 1'b1;
  end

  task automatic take_packet(output captured_t c, input int limit);
    int start;
    start = cycle;
    while (captured.size() == 0 && cycle < start + limit) @(negedge clk);
    if (captured.size() == 0) begin
      fail("expected packet missing");
      c.bytes.delete();
      c.user = '0;
      c.cycle = 0;
    end else begin
      c = captured.pop_front();
    end
  endtask

  task automatic send_init(input logic [31:0] peer, input logic [15:0] handle);
    @(negedge clk);
    init_valid = 1'b1;
    init_src_port = 16'd5000;
    init_dst_port = 16'd2905;
    init_peer_tag = peer;
    init_window = 32'h0001_0000;
    init_os = 16'd10;
    init_mis = 16'd5;
    init_itsn = 32'h5566_7788;
    init_handle = handle;
    @(negedge clk);
    init_valid = 1'b0;
  endtask

  task automatic send_echo(input logic [31:0] t, input logic [223:0] cookie, input logic bundled, input logic [7:0] hold_id);
    @(negedge clk);
    ce_valid = 1'b1;
    ce_src_port = 16'd5000;
    ce_dst_port = 16'd2905;
    ce_tag = t;
    ce_cookie = cookie;
    ce_handle = 16'hBEEF;
    ce_bundled = bundled;
    ce_hold_id = hold_id;
    @(negedge clk);
    ce_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    captured_t c;
    logic [31:0] t;
    logic [223:0] cookie;
    logic [223:0] good;
    logic [63:0] mac;
    int start;
    int answer;
    cfg = '0;
    cfg.key0 = {32'h0F0E0D0C, 32'h0B0A0908, 32'h07060504, 32'h03020100};
    cfg.key_valid = 2'b01;
    cfg.lifetime = 31'd1000;
    cfg.pending_timeout = 31'd0;
    cfg.idle_timeout = 31'd0;
    cfg.initack_arwnd = 32'd65536;
    cfg.initack_os = 16'd10;
    cfg.initack_mis = 16'd10;
    cfg.backlog_threshold = 10'd384;
    cfg.cfg_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // No INIT is answered before the first snapshot
    repeat (10) @(negedge clk);
    send_init(32'h11223344, 16'hBEEF);
    repeat (40) @(negedge clk);
    if (events[EV_INIT_NO_KEY] != 1 || packets != 0) fail("INIT answered before the configuration arrived");
    cfg.cfg_ready = 1'b1;
    cfg_update = 1'b1;
    @(negedge clk);
    cfg_update = 1'b0;
    while (!table_ready) @(negedge clk);
    repeat (4) @(negedge clk);

    // INIT TO INIT-ACK
    start = cycle + 1;
    send_init(32'h11223344, 16'hBEEF);
    take_packet(c, 100);
    packet = c.bytes;
    answer = c.cycle - start;
    $display("INIT to INIT-ACK first beat: %0d cycles", answer);
    if (packet.size() != 64) fail($sformatf("INIT-ACK is %0d bytes", packet.size()));
    if (c.user != {16'hBEEF, 1'b1}) fail("INIT-ACK tuser");
    if (half_at(0) != 16'd2905 || half_at(2) != 16'd5000) fail("INIT-ACK ports");
    if (word_at(4) != 32'h11223344 || word_at(8) != 32'd0) fail("INIT-ACK tag or checksum");
    if (word_at(12) != 32'h0200_0034) fail("INIT-ACK chunk header");
    t = word_at(16);
    if (t == 0 || t[31:30] != 2'b00 || word_at(28) != t) fail("INIT-ACK T or initial TSN");
    if (word_at(20) != 32'd65536 || word_at(24) != 32'h000A_000A) fail("INIT-ACK window or streams");
    if (word_at(32) != 32'h0007_0020) fail("State Cookie parameter header");
    for (int i = 0; i < 28; i++) cookie[223 - 8 * i -: 8] = packet[36 + i];
    if (cookie[223:96] != {32'h11223344, 32'h0001_0000, 16'd10, 16'd5, 32'h5566_7788}) fail("cookie fields");
    if (cookie[95] != 1'b0) fail("cookie key index");
    mac = cookie_mac(cfg.key0, t, cookie[223:96], cookie[95:64], 16'hBEEF);
    for (int i = 0; i < 8; i++) if (cookie[63 - 8 * i -: 8] != mac[8 * i +: 8]) fail("cookie MAC");
    repeat (3) @(negedge clk);
    if (events[EV_INITACK_SENT] != 1) fail("initack_sent not counted");

    // The reference function against the example of the interface document
    begin
      logic [7:0] message [];
      logic [207:0] example;
      message = new[26];
      example = 208'h00abc12311223344000a0005556677880001000080012345beef;
      for (int i = 0; i < 26; i++) message[i] = example[207 - 8 * i -: 8];
      if (siphash(cfg.key0, message, 26) != 64'hB49A12AB3309C81F) fail("reference SipHash");
    end

    // COOKIE-ECHO TO INIT
    start = cycle + 1;
    send_echo(t, cookie, 1'b1, 8'd7);
    take_packet(c, 100);
    packet = c.bytes;
    answer = c.cycle - start;
    $display("COOKIE-ECHO to INIT first beat: %0d cycles", answer);
    if (packet.size() != 32 || c.user != {16'hBEEF, 1'b0}) fail("INIT size or tuser");
    if (half_at(0) != 16'd5000 || half_at(2) != 16'd2905 || word_at(4) != 0) fail("INIT header");
    if (word_at(12) != 32'h0100_0014 || word_at(16) != t) fail("INIT chunk or initiate tag");
    if (word_at(20) != 32'h0001_0000 || word_at(24) != 32'h000A_0005 || word_at(28) != 32'h5566_7788) fail("INIT fields");
    repeat (5) @(negedge clk);
    if (verdicts.size() != 1 || verdicts[0] != {1'b1, 8'd7}) fail("bundled verdict after a good cookie");
    verdicts.delete();

    // Retransmission: INIT again with attempt 1
    send_echo(t, cookie, 1'b0, 8'd0);
    take_packet(c, 100);
    packet = c.bytes;
    if (word_at(16) != {2'b01, t[29:0]}) fail("replayed INIT tag");

    // Record OPEN, then the retransmission gets a COOKIE-ACK
    @(negedge clk);
    echo_valid = 1'b1;
    echo_tag = {2'b01, t[29:0]};
    @(negedge clk);
    echo_valid = 1'b0;
    repeat (10) @(negedge clk);
    open_valid = 1'b1;
    open_tag = {2'b01, t[29:0]};
    @(negedge clk);
    open_valid = 1'b0;
    repeat (10) @(negedge clk);
    send_echo(t, cookie, 1'b0, 8'd0);
    take_packet(c, 100);
    packet = c.bytes;
    if (packet.size() != 16 || c.user != {16'hBEEF, 1'b1}) fail("COOKIE-ACK size or tuser");
    if (half_at(0) != 16'd2905 || word_at(4) != 32'h11223344 || word_at(12) != 32'h0B00_0004) fail("COOKIE-ACK fields");

    // Bad MAC, bad key, expired cookie
    good = cookie;
    cookie[0] = ~cookie[0];
    send_echo(t, cookie, 1'b1, 8'd9);
    repeat (60) @(negedge clk);
    if (events[EV_ECHO_BAD_MAC] != 1) fail("bad MAC not counted");
    if (verdicts.size() != 1 || verdicts[0] != {1'b0, 8'd9}) fail("bundled verdict after a bad MAC");
    cookie[0] = ~cookie[0];
    cookie[95] = 1'b1;
    send_echo(t, cookie, 1'b0, 8'd0);
    cookie[95] = 1'b0;
    cookie[94:64] = timestamp - 31'd1001;
    send_echo(t, cookie, 1'b0, 8'd0);
    repeat (60) @(negedge clk);
    if (events[EV_ECHO_BAD_KEY] != 1 || events[EV_ECHO_EXPIRED] != 1) fail("bad key or expired cookie not counted");
    if (captured.size() != 0) fail("packet built for a failed cookie");
    cookie = good;

    // SHUTDOWN-COMPLETE, at most one per 16 cycles
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      sa_valid = 1'b1;
      sa_src_port = 16'd2905;
      sa_dst_port = 16'd5000;
      sa_tag = 32'hDEAD_0000 + i;
      sa_handle = 16'h0042;
      @(negedge clk);
      sa_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    repeat (30) @(negedge clk);
    if (captured.size() != 1 || events[EV_REPLY_DROPPED] != 3) fail($sformatf("SHUTDOWN-COMPLETE rate: %0d sent, %0d dropped", captured.size(), events[EV_REPLY_DROPPED]));
    take_packet(c, 10);
    packet = c.bytes;
    if (packet.size() != 16 || c.user != {16'h0042, 1'b0} || half_at(0) != 16'd5000 || word_at(4) != 32'hDEAD_0000 || word_at(12) != 32'h0E01_0004) fail("SHUTDOWN-COMPLETE fields");

    // INIT FLOOD, one INIT a cycle
    captured.delete();
    initacks = events[EV_INITACK_SENT];
    start = cycle;
    @(negedge clk);
    init_valid = 1'b1;
    for (int i = 0; i < 1200; i++) begin
      init_peer_tag = 32'h7000_0000 + i;
      @(negedge clk);
    end
    init_valid = 1'b0;
    initacks = events[EV_INITACK_SENT] - initacks;
    $display("INIT flood: %0d INIT-ACKs in 1200 cycles, %0d cycles each, init_busy %0d", initacks, (1200 + initacks - 1) / initacks, events[EV_INIT_BUSY]);
    if (initacks < 64 || (1200 + initacks - 1) / initacks > 16) fail("INIT-ACK rate under a flood");
    repeat (100) @(negedge clk);
    captured.delete();

    // COOKIE-ECHO FLOOD, one every two cycles, all valid: the queue sheds the excess
    begin
      int full_before;
      full_before = events[EV_ECHO_QUEUE_FULL];
      for (int i = 0; i < 200; i++) begin
        send_echo(t, cookie, 1'b0, 8'd0);
      end
      repeat (200) @(negedge clk);
      $display("COOKIE-ECHO flood: %0d dropped as queue full, %0d packets built", events[EV_ECHO_QUEUE_FULL] - full_before, captured.size());
      if (events[EV_ECHO_QUEUE_FULL] - full_before < 100) fail("COOKIE-ECHO flood not shed");
    end

    // Credits all returned
    repeat (50) @(negedge clk);
    if (dut.credits_q != 7'd96) fail($sformatf("generated share credits %0d after drain", dut.credits_q));

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("0 passed, 1 failed");
    $error("watchdog");
    $finish;
  end

endmodule
