// Directed tests of replies, keys and the register port. Included in the bench module.

  // COUNTER NAMES
  string port_counter_names [16] = '{"crc_bad", "malformed", "unknown_tag", "init_no_key",
                                     "init_busy", "echo_queue_full", "echo_expired",
                                     "echo_bad_key", "echo_bad_mac", "echo_record_busy",
                                     "hold_full", "early_sack_shutdown", "held_discarded",
                                     "bank_steal", "reply_dropped", "initack_sent"};

  function automatic int port_counter(string name);
    foreach (port_counter_names[i])
      if (port_counter_names[i] == name)
        return i;
    $fatal(1, "no counter named %s", name);
    return 0;
  endfunction

  task automatic read_all_counters(output logic [31:0] values [16]);
    for (int i = 0; i < 16; i++)
      read_counter(i, values[i]);
  endtask

  // Every drop counter but the one named must stay as it was, and that one must rise by
  // amount. bank_steal and initack_sent count no dropped packet and are left out.
  task automatic expect_drops(logic [31:0] counts_before [16], string cause, int amount,
                              string what);
    logic [31:0] counts_after [16];
    int want;
    read_all_counters(counts_after);
    for (int i = 0; i < 16; i++) begin
      if (port_counter_names[i] == "bank_steal" || port_counter_names[i] == "initack_sent")
        continue;
      want = (port_counter_names[i] == cause) ? amount : 0;
      if (counts_after[i] - counts_before[i] != want)
        fail($sformatf("%s; got %s +%0d, expected +%0d", what, port_counter_names[i],
                       counts_after[i] - counts_before[i], want));
    end
  endtask

  // OUTPUT WATCH
  // Packets of a tuser that must not leave are captured, so that one that does is
  // reported against its rule.
  function automatic void watch_output(logic [16:0] user);
    capture_left[int'(user)] = 16;
    captured[int'(user)].delete();
  endfunction

  function automatic void expect_no_output(logic [16:0] user, string what);
    while (captured[int'(user)].size() > 0)
      fail($sformatf("%s; got tuser %h out: %s; expected nothing", what, user,
                     packet_head(captured[int'(user)].pop_front())));
    capture_left[int'(user)] = 0;
  endfunction

  // COOKIES MADE BY THE BENCH
  function automatic logic [31:0] cookie_word(kscp_assoc a, int at);
    return {a.cookie[at], a.cookie[at + 1], a.cookie[at + 2], a.cookie[at + 3]};
  endfunction

  function automatic void put_cookie_word(kscp_assoc a, int at, logic [31:0] value);
    for (int i = 0; i < 4; i++)
      a.cookie[at + i] = value[31 - 8*i -: 8];
  endfunction

  // The MAC over the cookie's fields, the association's T and its path handle
  function automatic void sign_cookie(kscp_assoc a, logic [127:0] key);
    logic [63:0] mac;
    mac = cookie_mac(key, a.tag, cookie_word(a, 0), cookie_word(a, 8) >> 16,
                     cookie_word(a, 8) & 32'hFFFF, cookie_word(a, 12), cookie_word(a, 4),
                     cookie_word(a, 16), a.handle);
    for (int i = 0; i < 8; i++)
      a.cookie[20 + i] = mac[8*i +: 8];
  endfunction

  task automatic new_cookie(output kscp_assoc a);
    bit ok;
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    peer_init(a, key_value[0], 0, 1, ok);
  endtask

  task automatic new_pending(output kscp_assoc a);
    bit ok;
    new_cookie(a);
    peer_echo(a, 0, ok);
  endtask

  // Expected packets that have not come by the timeout are reported with the count.
  task automatic wait_replies(int timeout, string what);
    int wanted;
    wanted = expected_left;
    for (int waited = 0; waited < timeout && expected_left > 0; waited++)
      @(negedge clk);
    if (expected_left > 0)
      fail($sformatf("%s; got %0d of the %0d packets expected, expected all", what,
                     wanted - expected_left, wanted));
    flush_expected();
  endtask

  // A tag that no record can take: index 2047 is above the last record
  function automatic logic [31:0] missing_tag(int seed);
    return {2'b00, 19'(32'h5_0000 + seed), 11'h7FF};
  endfunction

  // ROWS OF THE PACKET TABLE

  task automatic zero_tag_cookie_echo();
    kscp_assoc a;
    logic [31:0] counts_before [16];
    string rule;
    rule = "rule: client tag 0 is dropped as unknown_tag ahead of the COOKIE-ECHO row";
    configure(81, 0);
    new_cookie(a);
    a.tag = 32'h0;

    // cookie as issued, so its MAC is over the slice's T and not 0
    read_all_counters(counts_before);
    watch_output({a.handle, 1'b0});
    send_packet(a.client_cookie_echo());
    repeat (200) @(negedge clk);
    expect_no_output({a.handle, 1'b0}, {rule, "; input tag 0, COOKIE-ECHO with a wrong MAC"});
    expect_drops(counts_before, "unknown_tag", 1, {rule, "; input tag 0, COOKIE-ECHO with a wrong MAC"});

    // MAC over T = 0
    sign_cookie(a, key_value[0]);
    read_all_counters(counts_before);
    watch_output({a.handle, 1'b0});
    send_packet(a.client_cookie_echo());
    repeat (200) @(negedge clk);
    expect_no_output({a.handle, 1'b0}, {rule, "; input tag 0, COOKIE-ECHO with a MAC over T = 0"});
    expect_drops(counts_before, "unknown_tag", 1, {rule, "; input tag 0, COOKIE-ECHO with a MAC over T = 0"});
  endtask

  task automatic zero_tag_shutdown_ack();
    kscp_assoc a;
    logic [31:0] counts_before [16];
    string what;
    what = "rule: server tag 0 is dropped as unknown_tag ahead of the SHUTDOWN-ACK row; input server SHUTDOWN-ACK with tag 0";
    a = new_assoc(16'h0E01);
    read_all_counters(counts_before);
    watch_output({a.handle, 1'b0});
    send_packet(a.bare(1, 8'd8, 8'h00, 32'h0));
    repeat (200) @(negedge clk);
    expect_no_output({a.handle, 1'b0}, what);
    expect_drops(counts_before, "unknown_tag", 1, what);
  endtask

  // A PENDING record's server packet holding an ABORT after another chunk is forwarded
  // with C in its header and frees the record, so the server's INIT-ACK then misses.
  task automatic server_abort_after_chunk();
    kscp_assoc a;
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet answer;
    logic [31:0] counts_before [16];
    string what;
    string first;
    configure(82, 0);
    for (int heartbeat = 0; heartbeat < 2; heartbeat++) begin
      first = heartbeat ? "HEARTBEAT" : "ERROR";
      what = {"rule: server, PENDING, holds ABORT forwards and frees the record; input ", first,
              " then ABORT"};
      new_pending(a);
      sent = new();
      sent.header(a.handle, 1, a.server_port, a.client_port, a.server_side_tag);
      sent.chunk(heartbeat ? 8'd4 : 8'd9, 8'h00, 12);
      sent.put16(16, 16'd1);                  // Heartbeat Info, or Invalid Stream Identifier
      sent.put16(18, 16'd8);
      sent.put32(20, 32'h0003_0000);
      sent.chunk(8'd6, 8'h00, 4);
      sent.seal();
      forwarded = sent.copy();
      forwarded.put32(4, a.client_tag);
      forwarded.seal();
      expect_packet(forwarded);
      read_all_counters(counts_before);
      send_packet(sent);
      wait_replies(REPLY_TIMEOUT, {what, " (ABORT toward the client)"});

      answer = a.server_initack(0);
      answer.through = 0;
      watch_output({a.handle, 1'b0});
      send_packet(answer);
      repeat (200) @(negedge clk);
      expect_no_output({a.handle, 1'b0},
                       {what, ", then the server INIT-ACK (record must be FREE)"});
      expect_drops(counts_before, "unknown_tag", 1,
                   {what, ", then the server INIT-ACK (ABORT forwarded, INIT-ACK misses)"});
    end
  endtask

  task automatic init_zero_fields();
    kscp_assoc a;
    logic [31:0] counts_before [16];
    string field;
    string what;
    configure(83, 0);
    for (int n = 0; n < 3; n++) begin
      peer_handles++;
      a = new_assoc(16'h0100 + peer_handles);
      case (n)
        0: begin a.client_tag = 32'h0; field = "initiate tag"; end
        1: begin a.os = 16'd0;         field = "OS"; end
        default: begin a.mis = 16'd0;  field = "MIS"; end
      endcase
      what = $sformatf("rule: an INIT with %s 0 is malformed; input client INIT with %s 0",
                       field, field);
      read_all_counters(counts_before);
      watch_output({a.handle, 1'b1});
      send_packet(a.client_init());
      repeat (200) @(negedge clk);
      expect_no_output({a.handle, 1'b1}, what);
      expect_drops(counts_before, "malformed", 1, what);
    end
  endtask

  // A bundled COOKIE-ECHO whose cookie fails is counted under the cookie's cause alone,
  // whatever becomes of its copy.
  task automatic failed_echo_counted_once();
    kscp_assoc owner;
    kscp_assoc a;
    kscp_assoc pending;
    kscp_packet sent;
    kscp_packet forwarded;
    logic [31:0] counts_before [16];
    logic [31:0] counts_after [16];
    logic [31:0] stamp;
    string causes [4];
    string rule;
    string what;
    int full;
    int mac;
    causes = '{"echo_bad_mac", "echo_expired", "echo_bad_key", "echo_record_busy"};
    rule = "rule: a failed cookie's held copy is discarded and only the cookie's cause counts";
    configure(84, 0);
    open_assoc(owner);

    // one of each failure, with 16 bytes of DATA bundled
    foreach (causes[n]) begin
      new_cookie(a);
      case (n)
        0: a.cookie[20] ^= 8'h01;
        1: begin
          stamp = cookie_word(a, 16);
          put_cookie_word(a, 16, {stamp[31], 31'(stamp[30:0] - 31'd2000)});
          sign_cookie(a, key_value[0]);
        end
        2: begin
          stamp = cookie_word(a, 16);
          put_cookie_word(a, 16, {1'b1, stamp[30:0]});
          sign_cookie(a, key_value[0]);
        end
        default: begin
          a.tag = owner.tag;
          sign_cookie(a, key_value[0]);
        end
      endcase
      what = $sformatf("%s; input bundled COOKIE-ECHO failing as %s", rule, causes[n]);
      read_all_counters(counts_before);
      watch_output({a.handle, 1'b0});
      send_packet(a.client_cookie_echo(16));
      repeat (300) @(negedge clk);
      expect_no_output({a.handle, 1'b0}, what);
      expect_drops(counts_before, causes[n], 1, what);
    end

    // twelve back to back with wrong MACs: the verify queue fills, and each is counted
    // once, as echo_queue_full or echo_bad_mac
    a = new_assoc(16'h0E04);
    read_all_counters(counts_before);
    for (int n = 0; n < 12; n++) begin
      a.tag = {2'b00, 19'(n * 7919 + 3), 11'(n + 40)};
      a.cookie.delete();
      for (int i = 0; i < 28; i++)
        a.cookie.push_back(8'(n * 29 + i));
      a.cookie[16] = 8'h00;
      a.cookie[17] = 8'h00;
      a.cookie[18] = 8'h00;
      a.cookie[19] = 8'h00;
      queue_packet(a.client_cookie_echo(16));
    end
    wait_sent();
    repeat (600) @(negedge clk);
    read_all_counters(counts_after);
    full = counts_after[port_counter("echo_queue_full")] - counts_before[port_counter("echo_queue_full")];
    mac = counts_after[port_counter("echo_bad_mac")] - counts_before[port_counter("echo_bad_mac")];
    what = {rule, "; input 12 bundled COOKIE-ECHOs with wrong MACs back to back"};
    if (full == 0)
      fail({what, "; got no echo_queue_full, so the verify queue never filled"});
    for (int i = 0; i < 16; i++)
      if (port_counter_names[i] != "echo_queue_full" && port_counter_names[i] != "echo_bad_mac" &&
          port_counter_names[i] != "bank_steal" && port_counter_names[i] != "initack_sent" &&
          counts_after[i] != counts_before[i])
        fail($sformatf("%s; got %s +%0d, expected +0", what, port_counter_names[i],
                       counts_after[i] - counts_before[i]));
    if (full + mac != 12)
      fail($sformatf("%s; got echo_queue_full +%0d and echo_bad_mac +%0d, expected 12 in all",
                     what, full, mac));

    // the held share full: a PENDING record holds 16 one-beat packets
    new_pending(pending);
    read_all_counters(counts_before);
    for (int n = 0; n < 16; n++) begin
      pending.data_pair(0, 4, sent, forwarded);
      sent.through = 0;
      queue_packet(sent);
    end
    wait_sent();
    repeat (100) @(negedge clk);
    expect_drops(counts_before, "", 0, "16 client DATA of a PENDING record are held");
    new_cookie(a);
    a.cookie[21] ^= 8'h10;
    what = {rule, "; input bundled COOKIE-ECHO with a wrong MAC while the held share is full"};
    read_all_counters(counts_before);
    watch_output({a.handle, 1'b0});
    send_packet(a.client_cookie_echo(16));
    repeat (300) @(negedge clk);
    expect_no_output({a.handle, 1'b0}, what);
    expect_drops(counts_before, "echo_bad_mac", 1, what);
  endtask

  // REPLIES AND KEYS

  // With the output held back, the 96 generated words take 20 SHUTDOWN-COMPLETEs and
  // 40 INIT-ACKs, whatever the number of packets.
  task automatic generated_share();
    kscp_assoc a;
    kscp_packet packet;
    kscp_packet reply;
    logic [31:0] counts_before [16];
    logic [31:0] counts_after [16];
    string what;
    bit answers [40];
    int answered;

    what = "rule: generated space is taken per request, 96 words; input m_axis_tready low, 20 server SHUTDOWN-ACKs whose tags miss, 20 cycles apart";
    a = new_assoc(16'h0E02);
    read_all_counters(counts_before);
    force m_axis_tready = 1'b0;
    for (int n = 0; n < 20; n++) begin
      expect_packet(a.bare(0, 8'd14, 8'h01, missing_tag(n)));
      packet = a.bare(1, 8'd8, 8'h00, missing_tag(n));
      packet.gap = 19;
      queue_packet(packet);
    end
    wait_sent();
    repeat (100) @(negedge clk);
    release m_axis_tready;
    wait_replies(REPLY_TIMEOUT, {what, " (SHUTDOWN-COMPLETEs)"});
    expect_drops(counts_before, "", 0, what);

    what = "rule: generated space is taken per request, 96 words; input m_axis_tready low, 40 client INITs 30 cycles apart";
    configure(85, 0);
    a = new_assoc(16'h0E03);
    read_all_counters(counts_before);
    capture_left[int'({a.handle, 1'b1})] = 40;
    captured[int'({a.handle, 1'b1})].delete();
    force m_axis_tready = 1'b0;
    for (int n = 0; n < 40; n++) begin
      a.client_tag = 32'h7300_0000 + n;
      packet = a.client_init();
      packet.gap = 29;
      queue_packet(packet);
    end
    wait_sent();
    repeat (100) @(negedge clk);
    release m_axis_tready;
    repeat (600) @(negedge clk);
    answered = 0;
    while (captured[int'({a.handle, 1'b1})].size() > 0) begin
      reply = captured[int'({a.handle, 1'b1})].pop_front();
      if (!is_slice_initack(reply) || reply.get32(4) - 32'h7300_0000 >= 40 ||
          answers[reply.get32(4) - 32'h7300_0000])
        fail($sformatf("%s; got %s, expected one INIT-ACK for each INIT", what, packet_head(reply)));
      else
        answers[reply.get32(4) - 32'h7300_0000] = 1;
      answered++;
    end
    capture_left[int'({a.handle, 1'b1})] = 0;
    read_all_counters(counts_after);
    if (answered != 40)
      fail($sformatf("%s; got %0d INIT-ACKs and init_busy +%0d, expected 40 INIT-ACKs", what,
                     answered, counts_after[port_counter("init_busy")] - counts_before[port_counter("init_busy")]));
    if (counts_after[port_counter("initack_sent")] - counts_before[port_counter("initack_sent")] != answered)
      fail($sformatf("%s; got initack_sent +%0d, expected +%0d", what,
                     counts_after[port_counter("initack_sent")] - counts_before[port_counter("initack_sent")],
                     answered));
    expect_drops(counts_before, "", 0, what);
  endtask

  // A server SHUTDOWN-ACK that arrives while the reply builder makes the slice's
  // COOKIE-ACK is still answered. The distance is swept across the builder's work.
  task automatic shutdown_against_cookie_ack();
    kscp_assoc a;
    kscp_packet acknowledge;
    logic [31:0] counts_before [16];
    string what;
    configure(86, 0);
    open_assoc(a);
    read_all_counters(counts_before);
    for (int distance = 24; distance <= 44; distance++) begin
      what = $sformatf("rule: a SHUTDOWN-ACK is refused only for the rate limit or no space; input retransmitted COOKIE-ECHO of an OPEN record, server SHUTDOWN-ACK whose tag misses %0d cycles after its last beat",
                       distance);
      acknowledge = a.cookie_ack(1);
      acknowledge.through = 0;
      expect_packet(acknowledge);
      expect_packet(a.bare(0, 8'd14, 8'h01, missing_tag(distance)));
      queue_packet(a.client_cookie_echo());
      queue_gap(distance - 1);
      queue_packet(a.bare(1, 8'd8, 8'h00, missing_tag(distance)));
      wait_sent();
      wait_replies(REPLY_TIMEOUT, {what, " (COOKIE-ACK and SHUTDOWN-COMPLETE)"});
      repeat (100) @(negedge clk);
    end
    expect_drops(counts_before, "", 0, "rule: a SHUTDOWN-ACK is refused only for the rate limit or no space; input 21 SHUTDOWN-ACKs 24 to 44 cycles behind a COOKIE-ECHO of an OPEN record");
  endtask

  // A write of KEY0_0 lands around a valid COOKIE-ECHO's key check. The COOKIE-ECHO is
  // accepted or counted as echo_bad_key, never failed on a MAC made with the new key.
  task automatic key_past_check();
    kscp_assoc a;
    kscp_packet reply;
    logic [127:0] key;
    logic [31:0] bad_key_before, bad_mac_before, bad_key_after, bad_mac_after;
    longint raised;
    longint last_beat;
    string what;
    configure(87, 0);
    key = key_value[0];
    for (int delay = 0; delay <= 30; delay++) begin
      new_cookie(a);
      read_counter(port_counter("echo_bad_key"), bad_key_before);
      read_counter(port_counter("echo_bad_mac"), bad_mac_before);
      capture_left[int'({a.handle, 1'b0})] = 1;
      captured[int'({a.handle, 1'b0})].delete();

      // cfg_req rises on the cfg_clk falling edge after the one the write is posted at
      @(negedge cfg_clk);
      fork
        cfg_write(REG_KEY0, ~key[31:0]);
        begin
          @(posedge cfg_req);
          raised = cycle;
        end
        begin
          repeat (delay) @(negedge clk);
          send_packet(a.client_cookie_echo());
          last_beat = last_in;
        end
      join
      what = $sformatf("rule: a COOKIE-ECHO past its key check is verified with that key; input valid COOKIE-ECHO under key 0, KEY0_0 written with cfg_req %0d cycles before its last beat",
                       last_beat - raised);
      wait_capture({a.handle, 1'b0}, 300, reply);
      read_counter(port_counter("echo_bad_key"), bad_key_after);
      read_counter(port_counter("echo_bad_mac"), bad_mac_after);
      if (bad_mac_after != bad_mac_before)
        fail({what, "; got echo_bad_mac, expected accepted or echo_bad_key"});
      else if (reply == null && bad_key_after == bad_key_before)
        fail({what, "; got neither an INIT to the server nor echo_bad_key"});
      else if (reply != null)
        void'(server_init_fits(a, reply, 0));
      write_key(0, key);
      wait_snapshot();
    end
  endtask

  // A write of KEY0_0 clears key 0's valid bit while two INITs one idle cycle apart are
  // signed, the second waiting for the first's MAC. Each INIT is answered under the
  // old key or dropped as init_no_key, and none is signed with the new word 0.
  task automatic init_key_write();
    kscp_assoc a [2];
    kscp_packet reply;
    logic [127:0] key;
    logic [127:0] invalid_key;
    logic [31:0] no_key_before;
    logic [31:0] no_key_after;
    longint raised;
    longint last_beat;
    bit covered [17];
    int offset;
    int dropped;
    string which [2];
    string what;
    configure(89, 0);
    key = key_value[0];
    invalid_key = {key[127:32], ~key[31:0]};
    which = '{"first", "second"};

    // offsets run from -2 to 18, which covers both INITs answered and both dropped
    for (int delay = 5; delay <= 25; delay++) begin
      for (int i = 0; i < 2; i++) begin
        peer_handles++;
        a[i] = new_assoc(16'h0100 + peer_handles);
        capture_left[int'({a[i].handle, 1'b1})] = 1;
        captured[int'({a[i].handle, 1'b1})].delete();
      end
      read_counter(port_counter("init_no_key"), no_key_before);

      // cfg_req rises on the cfg_clk falling edge after the one the write is posted at
      @(negedge cfg_clk);
      fork
        cfg_write(REG_KEY0, invalid_key[31:0]);
        begin
          @(posedge cfg_req);
          raised = cycle;
        end
        begin
          repeat (delay) @(negedge clk);
          queue_packet(a[0].client_init());
          queue_gap(1);
          queue_packet(a[1].client_init());
          wait_sent();
          last_beat = last_in;
        end
      join
      offset = int'(last_beat - raised);
      if (offset >= 0 && offset < 17)
        covered[offset] = 1;
      what = $sformatf("rule: no INIT is signed with an invalid key; input key 0 valid and active, KEY0_0 written with a new value, two client INITs one idle cycle apart, the second's last beat taken %0d clk cycles after cfg_req rose",
                       offset);

      dropped = 0;
      for (int i = 0; i < 2; i++) begin
        wait_capture({a[i].handle, 1'b1}, 300, reply);
        if (reply == null) begin
          dropped++;
        end else if (!is_slice_initack(reply) || reply.get32(4) != a[i].client_tag ||
                     reply.get8(52) >> 7 != 0) begin
          fail($sformatf("%s; got for the %s INIT %s, expected an INIT-ACK under key 0 or init_no_key",
                         what, which[i], packet_head(reply)));
        end else if (initack_mac_field(reply) == initack_mac(reply, invalid_key)) begin
          fail($sformatf("%s; got for the %s INIT an INIT-ACK whose MAC %h is that of key 0 with the new word 0, expected the old key's MAC %h or init_no_key",
                         what, which[i], initack_mac_field(reply), initack_mac(reply, key)));
        end else if (initack_mac_field(reply) != initack_mac(reply, key)) begin
          fail($sformatf("%s; got for the %s INIT an INIT-ACK with MAC %h, expected the old key's MAC %h or init_no_key",
                         what, which[i], initack_mac_field(reply), initack_mac(reply, key)));
        end
        capture_left[int'({a[i].handle, 1'b1})] = 0;
      end
      read_counter(port_counter("init_no_key"), no_key_after);
      if (no_key_after - no_key_before != dropped)
        fail($sformatf("%s; got %0d INITs unanswered and init_no_key +%0d, expected each unanswered INIT counted as init_no_key",
                       what, dropped, no_key_after - no_key_before));
      if (verbose)
        $display("init_key_write: offset %0d, %0d of 2 INITs dropped", offset, dropped);

      write_key(0, key);
      wait_snapshot();
    end
    foreach (covered[i])
      if (!covered[i])
        fail($sformatf("init_key_write: no run with the second INIT's last beat %0d cycles after cfg_req rose",
                       i));
  endtask

  // REGISTER PORT

  task automatic read_data_zero();
    logic [31:0] value;
    cfg_read(REG_ID, value);
    for (int i = 0; i < 4; i++) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
        fail($sformatf("rule: cfg_rdata is zero without cfg_ack; input read of ID, then the port idle; got %h %0d cycles after, expected 0",
                       cfg_rdata, i + 1));
    end
  endtask

  task automatic writes_without_change();
    logic [9:0] addresses [3];
    logic [31:0] value;
    int waited [3];
    addresses = '{10'h00C, 10'h00D, REG_ID};
    wait_snapshot();
    repeat (30) @(negedge cfg_clk);
    foreach (addresses[i]) begin
      cfg_write(addresses[i], 32'hFFFF_FFFF);
      waited[i] = cfg_waited;
    end
    foreach (addresses[i])
      if (waited[i] > 3)
        fail($sformatf("rule: a register of its own is answered 1 to 3 cycles after cfg_req; input writes to 00c, 00d and ID back to back; got %03h answered after %0d cycles, expected 3 at most",
                       addresses[i], waited[i]));
    cfg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("rule: ID is read-only; input a write to ID; got %h, expected %h", value, ID_VALUE));

    // Every snapshot XORs k0 ^ k1 into G, so a snapshot sent for an unmapped write
    // shows in the first tag of the epoch. The first epoch checks the bench's G.
    configure(88, 0);
    for (int unmapped = 0; unmapped < 2; unmapped++) begin
      reset_pulse(1, 0);
      wait_snapshot();
      repeat (30) @(negedge cfg_clk);
      if (unmapped)
        cfg_write(10'h00C, 32'hFFFF_FFFF);
      repeat (30) @(negedge cfg_clk);
      first_tag_check(unmapped);
    end
  endtask

  // First INIT after rst_n: index 0, tag_check from G after one snapshot
  task automatic first_tag_check(bit unmapped);
    kscp_assoc a;
    logic [63:0] state;
    logic [18:0] check;
    logic [31:0] want;
    bit ok;
    state = {4{16'(epoch_count)}} ^ key_value[0][63:0] ^ key_value[0][127:64];
    check = (state[18:0] == '0) ? 19'd1 : state[18:0];
    want = {2'b00, check, 11'd0};
    new_cookie(a);
    if (a.tag !== want && unmapped)
      fail($sformatf("rule: unmapped writes are ignored and send no snapshot; input rst_n, a write to 00c, an INIT; got T %h, expected %h",
                     a.tag, want));
    else if (a.tag !== want)
      fail($sformatf("rule: G after rst_n is EPOCH x 4 XOR k0 XOR k1; input rst_n, an INIT; got T %h, expected %h",
                     a.tag, want));
  endtask

  // rst_n held low while the register port works. EPOCH counts it, as reset_pulse does.
  task automatic hold_clk_reset();
    logic [31:0] status;
    clk_reset_falls();
    epoch_count = (epoch_count + 1) % 65536;
    status = '0;
    for (int i = 0; i < 20 && !status[STATUS_CLK_RESET]; i++)
      cfg_read(REG_STATUS, status);
    if (!status[STATUS_CLK_RESET])
      fail("STATUS bit 0 never showed rst_n low");
  endtask

  task automatic end_clk_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_snapshot();
  endtask

  task automatic status_bit4();
    logic [31:0] value;
    logic [31:0] status [2];
    wait_snapshot();

    // counter read answered in reset, then STATUS twice
    hold_clk_reset();
    read_counter(3, value);
    cfg_read(REG_STATUS, status[0]);
    cfg_read(REG_STATUS, status[1]);
    for (int i = 0; i < 2; i++)
      if (!status[i][4])
        fail($sformatf("rule: STATUS bit 4 is set by a counter access answered without clk, and reading STATUS leaves it; input rst_n low, read COUNT_3, STATUS read %0d; got STATUS %h, expected bit 4 set",
                       i + 1, status[i]));
    end_clk_reset();

    // a counter access that clk answers clears it
    read_counter(3, value);
    cfg_read(REG_STATUS, status[0]);
    if (status[0][4])
      fail($sformatf("rule: STATUS bit 4 is cleared by a counter access that clk answers; input read COUNT_3 after rst_n; got STATUS %h, expected bit 4 clear",
                     status[0]));

    // counter write answered in reset
    hold_clk_reset();
    cfg_write(REG_COUNT + 3, 32'h0);
    cfg_read(REG_STATUS, status[0]);
    if (!status[0][4])
      fail($sformatf("rule: STATUS bit 4 is set by a counter access answered without clk; input rst_n low, write COUNT_3, read STATUS; got STATUS %h, expected bit 4 set",
                     status[0]));
    end_clk_reset();
  endtask

  task automatic status_bit5();
    logic [31:0] status;
    bit seen;
    bit copied;
    wait_snapshot();

    // configuration write, then STATUS eight times
    cfg_write(REG_LIFETIME, 32'd2000);
    seen = 0;
    for (int i = 0; i < 8; i++) begin
      cfg_read(REG_STATUS, status);
      seen |= status[5];
    end
    if (!seen)
      fail("rule: STATUS bit 5 shows a configuration copy waiting or in flight; input LIFETIME written, STATUS read 8 times back to back; got bit 5 clear in every read, expected it set at first");
    wait_snapshot();

    // configuration write while rst_n holds the copy back
    hold_clk_reset();
    cfg_write(REG_LIFETIME, 32'd1000);
    cfg_read(REG_STATUS, status);
    if (!status[5])
      fail($sformatf("rule: STATUS bit 5 shows a configuration copy waiting or in flight; input rst_n low, LIFETIME written, STATUS read; got STATUS %h, expected bit 5 set",
                     status));

    // STATUS from the end of rst_n until the copy has arrived
    @(negedge clk);
    rst_n = 1'b1;
    seen = 0;
    copied = 0;
    for (int i = 0; i < 100 && !copied; i++) begin
      cfg_read(REG_STATUS, status);
      copied = status[STATUS_COPIED];
      if (!copied)
        seen |= status[5];
    end
    if (!copied)
      fail("configuration snapshot never arrived after rst_n");
    else if (!seen)
      fail("rule: STATUS bit 5 shows a configuration copy waiting or in flight; input STATUS read from the end of rst_n until bit 1 sets; got bit 5 clear in every read, expected it set");
  endtask

  // TEST LIST
  string port_test_names [13] = '{"zero_tag_cookie_echo", "zero_tag_shutdown_ack",
                                  "server_abort_after_chunk", "init_zero_fields",
                                  "failed_echo_counted_once", "generated_share",
                                  "shutdown_against_cookie_ack", "key_past_check",
                                  "init_key_write", "read_data_zero",
                                  "writes_without_change", "status_bit4", "status_bit5"};

  task automatic run_port_test(string name);
    case (name)
      "zero_tag_cookie_echo":        zero_tag_cookie_echo();
      "zero_tag_shutdown_ack":       zero_tag_shutdown_ack();
      "server_abort_after_chunk":    server_abort_after_chunk();
      "init_zero_fields":            init_zero_fields();
      "failed_echo_counted_once":    failed_echo_counted_once();
      "generated_share":             generated_share();
      "shutdown_against_cookie_ack": shutdown_against_cookie_ack();
      "key_past_check":              key_past_check();
      "init_key_write":              init_key_write();
      "read_data_zero":              read_data_zero();
      "writes_without_change":       writes_without_change();
      "status_bit4":                 status_bit4();
      "status_bit5":                 status_bit5();
      default: ;
    endcase
  endtask

  // Both resets between tests, and nothing left captured from the last one
  task automatic ports_group();
    foreach (port_test_names[i]) begin
      $display("ports: %s", port_test_names[i]);
      run_port_test(port_test_names[i]);
      check_leftovers();
      capture_left.delete();
      captured.delete();
      reset_both();
    end
  endtask

  task automatic ports_tests(string name, output bit found);
    found = 1;
    if (name == "ports")
      ports_group();
    else begin
      found = 0;
      foreach (port_test_names[i])
        found |= (name == port_test_names[i]);
      if (found)
        run_port_test(name);
    end
  endtask
