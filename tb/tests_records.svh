// Directed tests of record changes, held packets and the rows that take packets. Included in the bench module.

  localparam int COUNT_HOLD_FULL      = 10;
  localparam int COUNT_EARLY_SACK     = 11;
  localparam int COUNT_HELD_DISCARDED = 12;
  localparam int SWEEP_TICK_SHIFT     = 15;
  localparam int SWEEP_TICK           = 1 << SWEEP_TICK_SHIFT;
  localparam int PASS_DELAY           = 4;      // clk edges from rst_release to a tick's pass
  localparam int TEST_CYCLES          = 400000; // watchdog budget of each test in a group

  bit          found_ok;
  logic [31:0] counter_value;

  function automatic void fault(string rule, string input_text, string got, string want);
    fail({rule, ". Input: ", input_text, ". Out: ", got, ". Expected: ", want, "."});
  endfunction

  // SETUP
  // Every test starts from both resets, so that tests run alone or as one group alike.
  task automatic records_start(int seed);
    watchdog_cycles = cycle + TEST_CYCLES;
    reset_both();
    capture_left.delete();
    captured.delete();
    configure(seed, 0);
  endtask

  task automatic pending_assoc(output kscp_assoc a);
    bit ok;
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    peer_init(a, key_value[0], 0, 1, ok);
    if (ok)
      peer_echo(a, 0, ok);
    if (!ok)
      fail($sformatf("handle %h: could not make a PENDING record", a.handle));
  endtask

  task automatic echoed_assoc(output kscp_assoc a);
    pending_assoc(a);
    expect_packet(a.server_cookie_echo());
    send_packet(a.server_initack(0));
    wait_expected(REPLY_TIMEOUT, "server INIT-ACK of a new record");
  endtask

  // INITs answered and never echoed move the allocator on without taking a record.
  task automatic skip_indices(int count);
    kscp_assoc a;
    bit ok;
    for (int i = 0; i < count; i++) begin
      peer_handles++;
      a = new_assoc(16'h0100 + peer_handles);
      peer_init(a, key_value[0], 0, 1, ok);
    end
  endtask

  function automatic kscp_packet client_data(kscp_assoc a, int payload, bit through,
                                             output kscp_packet forwarded);
    kscp_packet sent;
    a.data_pair(0, payload, sent, forwarded);
    sent.through = through;
    forwarded.through = through;
    return sent;
  endfunction

  // A packet sent alone, whose output on tuser user is caught and not matched.
  task automatic probe(kscp_packet packet, logic [16:0] user, int timeout, output kscp_packet got);
    packet.through = 0;
    captured[int'(user)].delete();
    capture_left[int'(user)] = 1;
    send_packet(packet);
    wait_capture(user, timeout, got);
    capture_left[int'(user)] = 0;
  endtask

  // A repeated COOKIE-ECHO shows the record's state: the slice's COOKIE-ACK when it is
  // OPEN, an INIT toward the server when it is PENDING or ECHOED.
  task automatic echo_answer(kscp_assoc a, output string answer);
    kscp_packet reply;
    captured[int'({a.handle, 1'b0})].delete();
    capture_left[int'({a.handle, 1'b0})] = 1;
    probe(a.client_cookie_echo(), {a.handle, 1'b1}, 150, reply);
    capture_left[int'({a.handle, 1'b0})] = 0;
    if (reply != null && same_packet(a.cookie_ack(1), reply))
      answer = "COOKIE-ACK";
    else if (captured[int'({a.handle, 1'b0})].size() != 0)
      answer = "INIT";
    else
      answer = "nothing";
    captured[int'({a.handle, 1'b0})].delete();
  endtask

  // Packets of one tuser taken off the output whatever their order.
  task automatic collect(logic [16:0] user, int count, int timeout, output kscp_packet got [$]);
    int waited;
    waited = 0;
    while (captured[int'(user)].size() < count && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    got = captured[int'(user)];
    captured[int'(user)].delete();
    capture_left[int'(user)] = 0;
  endtask

  function automatic int find_packet(kscp_packet packets [$], kscp_packet want);
    foreach (packets[i])
      if (packets[i].bytes == want.bytes)
        return i;
    return -1;
  endfunction

  // SWEEP TIMING
  // Ticks count from the end of rst_n, and with IDLE_TIMEOUT or PENDING_TIMEOUT at 1 a
  // pass starts at every tick. The bench only places packets around a pass by this
  // figure, it does not check it.
  function automatic longint next_pass(longint after);
    longint k;
    k = (after - rst_release - PASS_DELAY) / SWEEP_TICK + 1;
    return rst_release + PASS_DELAY + k * SWEEP_TICK;
  endfunction

  task automatic wait_until(longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  task automatic sweep_every_tick(bit pending);
    cfg_write(REG_TICK_SHIFT, SWEEP_TICK_SHIFT);
    if (pending) begin
      cfg_write(REG_PENDING_TIMEOUT, 32'd1);
      cfg_write(REG_IDLE_TIMEOUT, 32'd0);
    end else begin
      cfg_write(REG_PENDING_TIMEOUT, 32'd0);
      cfg_write(REG_IDLE_TIMEOUT, 32'd1);
    end
    wait_snapshot();
  endtask

  // 1A. ONE-BEAT RECORD CHANGES BACK TO BACK
  // Twelve one-beat packets that each change their record, in twelve consecutive
  // cycles. Every change must be made, which the records show by what they do next.
  task automatic commit_burst();
    kscp_assoc a [12];
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet got;
    string answer;
    int kept;
    string which;

    // server COOKIE-ACKs of ECHOED records: each record becomes OPEN
    records_start(101);
    for (int i = 0; i < 12; i++)
      echoed_assoc(a[i]);
    for (int i = 0; i < 12; i++) begin
      expect_packet(a[i].cookie_ack(1));
      queue_packet(a[i].cookie_ack(0));
    end
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "twelve server COOKIE-ACKs back to back");
    kept = 0;
    which = "";
    for (int i = 0; i < 12; i++) begin
      echo_answer(a[i], answer);
      if (answer != "COOKIE-ACK") begin
        kept++;
        which = {which, $sformatf(" %0d (%s)", a[i].tag[10:0], answer)};
      end
    end
    if (kept > 0)
      fault("Record pipeline, COOKIE-ACK on ECHOED makes the record OPEN",
            "twelve ECHOED records, their one-beat server COOKIE-ACKs in twelve consecutive cycles, then a repeated COOKIE-ECHO each",
            $sformatf("%0d records answered as not OPEN:%s", kept, which),
            "the slice's COOKIE-ACK for all twelve");

    // client ABORTs of OPEN records: each record is freed
    records_start(102);
    for (int i = 0; i < 12; i++)
      open_assoc(a[i]);
    for (int i = 0; i < 12; i++) begin
      sent = a[i].bare(0, 8'd6, 8'h00, a[i].tag);
      sent.through = 1;
      forwarded = a[i].bare(0, 8'd6, 8'h00, a[i].server_tag);
      forwarded.through = 1;
      expect_packet(forwarded);
      queue_packet(sent);
    end
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "twelve client ABORTs back to back");
    kept = 0;
    which = "";
    for (int i = 0; i < 12; i++) begin
      probe(client_data(a[i], 4, 0, forwarded), {a[i].handle, 1'b0}, 60, got);
      if (got != null) begin
        kept++;
        which = {which, $sformatf(" %0d", a[i].tag[10:0])};
      end
    end
    if (kept > 0)
      fault("Record pipeline, client ABORT of an OPEN record frees it",
            "twelve one-beat client ABORTs of OPEN records in consecutive cycles, then a client DATA each",
            $sformatf("%0d records still forward DATA:%s", kept, which),
            "all twelve freed, DATA dropped as unknown_tag");

    // server ABORTs of PENDING records: each record is freed
    records_start(103);
    for (int i = 0; i < 12; i++)
      pending_assoc(a[i]);
    for (int i = 0; i < 12; i++) begin
      sent = a[i].bare(1, 8'd6, 8'h00, a[i].server_side_tag);
      sent.through = 1;
      forwarded = a[i].bare(1, 8'd6, 8'h00, a[i].client_tag);
      forwarded.through = 1;
      expect_packet(forwarded);
      queue_packet(sent);
    end
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "twelve server ABORTs back to back");
    kept = 0;
    which = "";
    for (int i = 0; i < 12; i++) begin
      probe(a[i].server_initack(0), {a[i].handle, 1'b0}, 60, got);
      if (got != null) begin
        kept++;
        which = {which, $sformatf(" %0d", a[i].tag[10:0])};
      end
    end
    if (kept > 0)
      fault("Record pipeline, server ABORT of a PENDING record frees it",
            "twelve one-beat server ABORTs of PENDING records in consecutive cycles, then a server INIT-ACK each",
            $sformatf("%0d records still echo the INIT-ACK:%s", kept, which),
            "all twelve freed, INIT-ACK dropped as unknown_tag");
  endtask

  // 1B. SWEEP MARKS CLEARED BACK TO BACK
  task automatic touch_burst();
    kscp_assoc a [12];
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet got;
    longint first_pass;
    int lost;
    string which;
    records_start(111);
    sweep_every_tick(0);
    for (int i = 0; i < 12; i++)
      open_assoc(a[i]);

    // the first pass marks the twelve, one DATA each clears the marks
    first_pass = next_pass(cycle);
    wait_until(first_pass + 3000);
    for (int i = 0; i < 12; i++) begin
      sent = client_data(a[i], 4, 1, forwarded);
      expect_packet(forwarded);
      queue_packet(sent);
    end
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "twelve one-beat client DATA back to back");

    // the second pass only marks them again
    wait_until(first_pass + SWEEP_TICK + 3000);
    lost = 0;
    which = "";
    for (int i = 0; i < 12; i++) begin
      probe(client_data(a[i], 4, 0, forwarded), {a[i].handle, 1'b0}, 60, got);
      if (got == null) begin
        lost++;
        which = {which, $sformatf(" %0d", a[i].tag[10:0])};
      end
    end
    if (lost > 0)
      fault("Registers (sweep), a packet that hits a marked OPEN record clears the mark",
            "TICK_SHIFT 15, IDLE_TIMEOUT 1, twelve marked OPEN records, one-beat client DATA of each in consecutive cycles 3000 cycles after the pass",
            $sformatf("the next pass freed %0d:%s", lost, which),
            "none freed");
  endtask

  // 1C. SERVER INIT-ACKS BACK TO BACK BEHIND HELD PACKETS
  // Each INIT-ACK must leave as a COOKIE-ECHO with its record's held packet behind it, or
  // else be counted. With a spacing of 6 all records share one bank.
  task automatic initack_burst_phase(int spacing, int phase);
    kscp_assoc a [16];
    kscp_packet held [16];
    kscp_packet sent;
    kscp_packet got [$];
    logic [31:0] counts_before [13];
    logic [31:0] value;
    int drops;
    int refused;
    string which;
    records_start(121 + phase);
    for (int i = 0; i < 16; i++) begin
      pending_assoc(a[i]);
      a[i].server_cookie.delete();
      for (int j = 0; j < 8; j++)
        a[i].server_cookie.push_back(8'(8'hC0 + 8 * i + j));
      send_packet(client_data(a[i], 4, 0, held[i]));
      if (i < 15)
        skip_indices(spacing - 1);
    end
    repeat (40) @(negedge clk);
    for (int c = 0; c < 13; c++)
      read_counter(c, counts_before[c]);
    repeat (phase) @(negedge clk);

    // 44-byte INIT-ACKs, two beats each, oldest held packet first
    for (int i = 0; i < 16; i++) begin
      capture_left[int'({a[i].handle, 1'b0})] = 2;
      sent = a[i].server_initack(0);
      sent.through = 0;
      queue_packet(sent);
    end
    wait_sent();
    repeat (2 * REPLY_TIMEOUT) @(negedge clk);
    refused = 0;
    which = "";
    for (int i = 0; i < 16; i++) begin
      collect({a[i].handle, 1'b0}, 2, 0, got);
      if (got.size() == 0) begin
        refused++;
        which = {which, $sformatf(" %0d", a[i].tag[10:0])};
      end else if (got.size() != 2 || got[0].bytes != a[i].server_cookie_echo().bytes ||
                   got[1].bytes != held[i].bytes) begin
        fail($sformatf("record %0d: %0d packets after its server INIT-ACK, expected its COOKIE-ECHO and its held packet",
                       a[i].tag[10:0], got.size()));
      end
    end
    drops = 0;
    for (int c = 0; c < 13; c++) begin
      read_counter(c, value);
      drops += int'(value - counts_before[c]);
    end
    if (refused != drops)
      fault("server, PENDING, first chunk INIT-ACK leaves as a COOKIE-ECHO, each drop counted once",
            $sformatf("sixteen PENDING records %0d apart holding one packet each, their 44-byte server INIT-ACKs back to back after %0d idle cycles", spacing, phase),
            $sformatf("%0d INIT-ACKs did not leave:%s, %0d drops counted", refused, which, drops),
            "every INIT-ACK leaves as a COOKIE-ECHO, or is counted");
  endtask

  // The held packets' release reads meet the echo commits at a different phase in each run.
  task automatic initack_burst();
    for (int phase = 0; phase < 6; phase++)
      initack_burst_phase(1, phase);
    for (int phase = 0; phase < 4; phase++)
      initack_burst_phase(TABLE_BANKS, phase);
  endtask

  // 1D. THE SWEEP AGAINST A PACKET IT RACES
  // idle pass: a long DATA spans the start of the pass that would free its marked record
  task automatic sweep_race_idle();
    kscp_assoc a [6];
    kscp_packet sent;
    kscp_packet forwarded;
    longint pass;
    records_start(131);
    sweep_every_tick(0);
    for (int i = 0; i < 6; i++)
      open_assoc(a[i]);
    pass = next_pass(next_pass(cycle));
    sent = client_data(a[5], 120 * 32 - 28, 1, forwarded);
    expect_packet(forwarded);
    wait_until(pass - 59);
    send_packet(sent);
    wait_expected(REPLY_TIMEOUT, "120-beat client DATA across an idle pass");
    wait_until(pass + SWEEP_TICK / 2);
    a[5].data_pair(1, 40, sent, forwarded);
    sent.through = 0;
    forwarded.through = 0;
    expect_packet(forwarded);
    send_packet(sent);
    wait_expected_ok(200, "server DATA half a tick later", found_ok);
    if (!found_ok)
      fault("Registers (sweep), an OPEN record lives IDLE_TIMEOUT ticks after its last packet",
            $sformatf("TICK_SHIFT 15, IDLE_TIMEOUT 1, record %0d marked, its 120-beat client DATA from 58 cycles before the next pass to 61 after", a[5].tag[10:0]),
            "the DATA was forwarded, and half a tick later the server DATA was dropped",
            "the server DATA forwarded");
  endtask

  // pending pass: a server COOKIE-ACK a few cycles into the pass that frees its record
  task automatic sweep_race_pending(int offset);
    kscp_assoc a;
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet got;
    logic [31:0] unknown;
    longint pass;
    records_start(132 + offset);
    sweep_every_tick(1);
    skip_indices(5);
    echoed_assoc(a);
    pass = next_pass(next_pass(cycle));
    read_counter(COUNT_UNKNOWN_TAG, unknown);
    wait_until(pass + offset - 1);
    probe(a.cookie_ack(0), {a.handle, 1'b1}, 100, got);
    if (got == null) begin
      expect_counter(COUNT_UNKNOWN_TAG, unknown + 1, "COOKIE-ACK of a swept record");
      probe(client_data(a, 4, 0, forwarded), {a.handle, 1'b0}, 60, got);
      if (got != null)
        fail($sformatf("sweep against COOKIE-ACK at %0d: COOKIE-ACK dropped, record still forwards",
                       offset));
      return;
    end
    if (!same_packet(a.cookie_ack(1), got))
      return;
    probe(client_data(a, 4, 0, forwarded), {a.handle, 1'b0}, 60, got);
    if (got == null)
      fault("server, ECHOED, first chunk COOKIE-ACK: record becomes OPEN, forward",
            $sformatf("PENDING_TIMEOUT 1, ECHOED record %0d marked, its one-beat COOKIE-ACK %0d cycles after the next pass starts", a.tag[10:0], offset),
            "COOKIE-ACK forwarded to the client, then the client's DATA dropped (record FREE)",
            "record OPEN, or the COOKIE-ACK dropped");
  endtask

  task automatic sweep_race();
    sweep_race_idle();
    for (int offset = 5; offset <= 9; offset += 2)
      sweep_race_pending(offset);
  endtask

  // 1E. A RETRANSMITTED COOKIE-ECHO AGAINST LOOKUPS OF ITS BANK
  // The COOKIE-ECHO is followed by one-beat DATA of an OPEN record in the same bank, so
  // that its echo change meets a lookup of that bank in every cycle and must wait.
  task automatic echo_behind_lookups();
    kscp_assoc owner;
    kscp_assoc a;
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet reply;
    records_start(104);
    open_assoc(owner);
    skip_indices(TABLE_BANKS - 1);
    pending_assoc(a);
    if (a.tag[10:0] % TABLE_BANKS != owner.tag[10:0] % TABLE_BANKS)
      fail($sformatf("records %0d and %0d are not in one bank", owner.tag[10:0], a.tag[10:0]));

    captured[int'({a.handle, 1'b0})].delete();
    capture_left[int'({a.handle, 1'b0})] = 1;
    queue_packet(a.client_cookie_echo());
    for (int n = 0; n < 80; n++) begin
      sent = client_data(owner, 4, 1, forwarded);
      expect_packet(forwarded);
      queue_packet(sent);
    end
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "80 one-beat client DATA of an OPEN record behind a COOKIE-ECHO");
    wait_capture({a.handle, 1'b0}, REPLY_TIMEOUT, reply);
    capture_left[int'({a.handle, 1'b0})] = 0;
    if (reply == null)
      fault("Association handshake, a retransmitted COOKIE-ECHO of a PENDING record sends the INIT again with the next attempt",
            $sformatf("repeated COOKIE-ECHO of PENDING record %0d, then 80 one-beat client DATA of OPEN record %0d in the same bank",
                      a.tag[10:0], owner.tag[10:0]),
            "no INIT toward the server", "an INIT toward the server with attempt 1");
    else
      void'(server_init_fits(a, reply, 1));
  endtask

  // 1F. TWO SERVER INIT-ACKS AMID LINE-RATE TRAFFIC
  // Records O[b] are OPEN, one in each bank, so that the one-beat DATA behind the pair
  // can always go to A's bank. Ingress may only stall for a counted bank steal here:
  // the egress buffer stays nearly empty and only two packets change records.
  task automatic initack_pair_case(kscp_assoc r, kscp_assoc owners [TABLE_BANKS], int beats,
                                   int idle_cycles, int short_packets, output int stalls,
                                   output int steals);
    kscp_assoc a;
    kscp_assoc b;
    kscp_assoc owner;
    kscp_packet forwarded;
    logic [31:0] steals_before;
    longint stalls_before;
    pending_assoc(a);
    pending_assoc(b);
    owner = owners[a.tag[10:0] % TABLE_BANKS];

    // 44 bytes at two beats, 32 more for each further beat
    a.server_cookie.delete();
    b.server_cookie.delete();
    for (int j = 0; j < 32 * beats - 56; j++) begin
      a.server_cookie.push_back(8'(8'h40 + j));
      b.server_cookie.push_back(8'(8'h80 + j));
    end

    read_counter(COUNT_BANK_STEAL, steals_before);
    stalls_before = stall_cycles;
    for (int n = 0; n < 6; n++) begin
      queue_packet(client_data(r, 100, 1, forwarded));
      expect_packet(forwarded);
    end
    expect_packet(a.server_cookie_echo());
    queue_packet(a.server_initack(0));
    if (idle_cycles > 0)
      queue_gap(idle_cycles);
    expect_packet(b.server_cookie_echo());
    queue_packet(b.server_initack(0));
    for (int n = 0; n < short_packets; n++) begin
      queue_packet(client_data(owner, 4, 1, forwarded));
      expect_packet(forwarded);
    end
    for (int n = 0; n < 10; n++) begin
      queue_packet(client_data(r, 100, 1, forwarded));
      expect_packet(forwarded);
    end
    wait_sent();
    stalls = int'(stall_cycles - stalls_before);
    read_counter(COUNT_BANK_STEAL, counter_value);
    steals = int'(counter_value - steals_before);
    wait_expected(REPLY_TIMEOUT, "traffic around two server INIT-ACKs");
  endtask

  // All 84 cases: INIT-ACKs of 2 to 4 beats, 0 to 3 idle cycles apart, 0 to 6 one-beat
  // DATA behind them.
  task automatic initack_pair_line_rate();
    kscp_assoc r;
    kscp_assoc owners [TABLE_BANKS];
    int stalls;
    int steals;
    int failed;
    string which;
    records_start(105);
    for (int i = 0; i < TABLE_BANKS; i++)
      open_assoc(owners[i]);
    for (int i = 0; i < TABLE_BANKS; i++)
      if (owners[i].tag[10:0] % TABLE_BANKS != i)
        fail($sformatf("OPEN record %0d is not in bank %0d", owners[i].tag[10:0], i));
    open_assoc(r);

    failed = 0;
    which = "";
    for (int beats = 2; beats <= 4; beats++)
      for (int idle_cycles = 0; idle_cycles <= 3; idle_cycles++)
        for (int short_packets = 0; short_packets <= 6; short_packets++) begin
          initack_pair_case(r, owners, beats, idle_cycles, short_packets, stalls, steals);
          if (verbose || stalls > 0)
            $display("INIT-ACK pair of %0d beats, %0d idle cycles apart, %0d one-beat DATA behind: %0d stall cycles, bank_steal +%0d",
                     beats, idle_cycles, short_packets, stalls, steals);
          if (stalls > steals) begin
            failed++;
            which = {which, $sformatf(" (%0d, %0d, %0d)", beats, idle_cycles, short_packets)};
            if (failed == 1)
              fault("Both streams, s_axis_tready falls only for reset, a counted bank steal, a full egress buffer or runs of short record-changing packets",
                    $sformatf("4-beat client DATA of OPEN record %0d at line rate, two %0d-beat server INIT-ACKs of PENDING records %0d idle cycles apart, %0d one-beat client DATA of an OPEN record in the first one's bank behind them",
                              r.tag[10:0], beats, idle_cycles, short_packets),
                    $sformatf("s_axis_tready low for %0d cycles with s_axis_tvalid high, bank_steal +%0d",
                              stalls, steals),
                    "s_axis_tready high throughout but for counted bank steals");
          end
        end
    if (failed > 0)
      fail($sformatf("INIT-ACK pairs: ingress held back outside bank steals in %0d of 84 cases (beats, idle cycles, one-beat DATA):%s",
                     failed, which));
  endtask

  // 2A. A PACKET RIGHT BEHIND A COOKIE-ECHO THAT NAMES ITS INDEX
  task automatic forged_echo(kscp_assoc a, output kscp_packet echo);
    echo = a.client_cookie_echo();
    echo.put8(36, echo.get8(36) ^ 8'h5A);
    echo.seal();
    echo.through = 0;
  endtask

  task automatic echo_shadow();
    kscp_assoc r;
    kscp_assoc b;
    kscp_packet echo;
    kscp_packet sent;
    kscp_packet forwarded_r;
    kscp_packet forwarded_b;
    logic [31:0] early;
    records_start(141);
    open_assoc(r);
    open_assoc(b);

    // client DATA of the record in the cycle after the COOKIE-ECHO's last beat
    forged_echo(r, echo);
    queue_packet(echo);
    queue_packet(client_data(r, 40, 1, forwarded_r));
    expect_packet(forwarded_r);
    queue_packet(client_data(b, 40, 1, forwarded_b));
    expect_packet(forwarded_b);
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "DATA behind a forged COOKIE-ECHO");
    if (forwarded_r.matched && forwarded_b.matched &&
        forwarded_r.first_cycle > forwarded_b.first_cycle)
      fault("Order and timing at egress, forwarded packets leave in arrival order",
            $sformatf("client COOKIE-ECHO with record %0d's tag and a wrong MAC, the record's DATA in the next cycle, then DATA of record %0d", r.tag[10:0], b.tag[10:0]),
            $sformatf("the first DATA left at cycle %0d, after the second at %0d", forwarded_r.first_cycle, forwarded_b.first_cycle),
            "first, within 14 cycles");

    // client SACK two cycles after the COOKIE-ECHO's last beat
    read_counter(COUNT_EARLY_SACK, early);
    forged_echo(r, echo);
    queue_packet(echo);
    queue_gap(1);
    r.sack_pair(sent, forwarded_r);
    expect_packet(forwarded_r);
    queue_packet(sent);
    wait_sent();
    wait_expected_ok(REPLY_TIMEOUT, "SACK behind a forged COOKIE-ECHO", found_ok);
    read_counter(COUNT_EARLY_SACK, counter_value);
    if (!found_ok)
      fault("client, ECHOED or OPEN, other: forward",
            $sformatf("client COOKIE-ECHO with record %0d's tag and a wrong MAC, the record's SACK 2 cycles later", r.tag[10:0]),
            $sformatf("not forwarded, early_sack_shutdown %0d to %0d", early, counter_value),
            "forwarded");

    // client ABORT in the next cycle: forwarded, and it frees the record
    forged_echo(r, echo);
    queue_packet(echo);
    sent = r.bare(0, 8'd6, 8'h00, r.tag);
    sent.through = 1;
    forwarded_r = r.bare(0, 8'd6, 8'h00, r.server_tag);
    forwarded_r.through = 1;
    expect_packet(forwarded_r);
    queue_packet(sent);
    wait_sent();
    wait_expected_ok(REPLY_TIMEOUT, "ABORT behind a forged COOKIE-ECHO", found_ok);
    if (!found_ok)
      fault("client, ECHOED or OPEN, other: forward, ABORT frees the record",
            $sformatf("client COOKIE-ECHO with record %0d's tag and a wrong MAC, the record's ABORT in the next cycle", r.tag[10:0]),
            "the ABORT did not reach the server",
            "forwarded");
  endtask

  // 2B. THE HELD-RECORD QUERY
  task automatic held_query();
    kscp_assoc p;
    kscp_assoc r;
    kscp_assoc forger;
    kscp_packet sent;
    kscp_packet held;
    kscp_packet forwarded;
    logic [31:0] unknown;
    logic [31:0] discarded;
    records_start(151);

    // a client packet with a PENDING record's index and another tag_check
    pending_assoc(p);
    send_packet(client_data(p, 40, 0, held));
    repeat (20) @(negedge clk);
    read_counter(COUNT_UNKNOWN_TAG, unknown);
    read_counter(COUNT_HELD_DISCARDED, discarded);
    forger = new_assoc(16'h0BAD);
    forger.tag = {2'b00, p.tag[29:11] ^ 19'h00401, p.tag[10:0]};
    send_packet(client_data(forger, 40, 0, forwarded));
    repeat (60) @(negedge clk);
    read_counter(COUNT_UNKNOWN_TAG, counter_value);
    if (counter_value != unknown + 1)
      fault("client, tag misses: dropped, unknown_tag",
            $sformatf("PENDING record %0d holding a packet, a client DATA with its index and another tag_check", p.tag[10:0]),
            $sformatf("unknown_tag %0d to %0d", unknown, counter_value),
            "unknown_tag counted at once");
    expect_packet(p.server_cookie_echo());
    expect_packet(held);
    send_packet(p.server_initack(0));
    wait_expected(REPLY_TIMEOUT, "held packet of the PENDING record");
    expect_counter(COUNT_HELD_DISCARDED, discarded, "packet that missed its record");

    // a failed bundled COOKIE-ECHO with an OPEN record's index while another record holds
    open_assoc(r);
    pending_assoc(p);
    send_packet(client_data(p, 40, 0, held));
    forger = new_assoc(r.handle);
    forger.tag = {2'b00, r.tag[29:11] ^ 19'h00401, r.tag[10:0]};
    forger.cookie = r.cookie;
    forger.cookie[20] = forger.cookie[20] ^ 8'h5A;
    sent = forger.client_cookie_echo(40);
    sent.through = 0;
    queue_packet(sent);
    queue_gap(20);
    queue_packet(client_data(r, 40, 1, forwarded));
    expect_packet(forwarded);
    wait_sent();
    wait_expected_ok(100, "OPEN record's DATA after a failed bundled COOKIE-ECHO", found_ok);
    if (!found_ok)
      fault("client, OPEN record without held packets: forward within 14 cycles",
            $sformatf("bundled COOKIE-ECHO with record %0d's index, another tag_check and a wrong MAC while record %0d holds a packet, the record's DATA 20 cycles later", r.tag[10:0], p.tag[10:0]),
            "not forwarded within 100 cycles",
            "forwarded");
  endtask

  // 2C. A RECORD WITH HELD PACKETS AFTER ITS SERVER INIT-ACK
  task automatic held_pending_setup(output kscp_assoc a, output kscp_packet held [$]);
    kscp_packet echo;
    kscp_packet released;
    kscp_packet reply;
    kscp_packet forwarded;
    bit ok;
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    peer_init(a, key_value[0], 0, 1, ok);
    capture_left[int'({a.handle, 1'b0})] = 1;
    echo = a.client_cookie_echo(40);
    a.client_tsn++;
    send_packet(echo);
    wait_capture({a.handle, 1'b0}, REPLY_TIMEOUT, reply);
    if (reply == null)
      fail("bundled COOKIE-ECHO not answered");
    else
      void'(server_init_fits(a, reply, 0));
    released = echo.copy();
    released.put8(12, 8'd132);
    released.put32(4, a.server_tag);
    released.through = 0;
    released.seal();
    held.delete();
    held.push_back(released);
    for (int i = 0; i < 3; i++) begin
      send_packet(client_data(a, 40 + 40 * i, 0, forwarded));
      held.push_back(forwarded);
    end
  endtask

  task automatic held_sack();
    kscp_assoc a;
    kscp_packet held [$];
    kscp_packet got [$];
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet echo_out;
    kscp_packet initack;
    logic [31:0] early;
    int at;
    records_start(161);

    // SACK 20 cycles after the server INIT-ACK
    held_pending_setup(a, held);
    read_counter(COUNT_EARLY_SACK, early);
    echo_out = a.server_cookie_echo();
    initack = a.server_initack(0);
    initack.through = 0;
    a.sack_pair(sent, forwarded);
    sent.through = 0;
    capture_left[int'({a.handle, 1'b0})] = 6;
    queue_packet(initack);
    queue_gap(20);
    queue_packet(sent);
    wait_sent();
    collect({a.handle, 1'b0}, 6, REPLY_TIMEOUT, got);
    at = find_packet(got, forwarded);
    if (at < 0) begin
      read_counter(COUNT_EARLY_SACK, counter_value);
      fault("client, ECHOED, SACK of a record with held packets: forward with the cumulative TSN shifted",
            "PENDING record holding a bundled copy and three DATA, its server INIT-ACK, its client SACK 20 cycles later",
            $sformatf("SACK not forwarded, early_sack_shutdown %0d to %0d", early, counter_value),
            "forwarded, ahead of the held packets or after them");
    end else begin
      got.delete(at);
    end
    if (got.size() == 0 || got[0].bytes != echo_out.bytes)
      fail("ECHOED record with held packets: the COOKIE-ECHO toward the server did not lead");
    else
      got.delete(0);
    if (got.size() != held.size())
      fail($sformatf("ECHOED record with held packets: %0d of %0d held packets left", got.size(),
                     held.size()));
    else
      foreach (held[i])
        if (got[i].bytes != held[i].bytes)
          fail($sformatf("ECHOED record with held packets: held packet %0d left out of order", i));

    // ABORT while the COOKIE-ECHO and the held packets wait for the output
    held_pending_setup(a, held);
    latency_on = 0;
    force m_axis_tready = 1'b0;
    expect_packet(a.server_cookie_echo());
    send_packet(a.server_initack(0));
    repeat (20) @(negedge clk);
    sent = a.bare(0, 8'd6, 8'h00, a.tag);
    sent.through = 1;
    forwarded = a.bare(0, 8'd6, 8'h00, a.server_tag);
    forwarded.through = 1;
    expect_packet(forwarded);
    send_packet(sent);
    repeat (60) @(negedge clk);
    release m_axis_tready;
    wait_expected_ok(REPLY_TIMEOUT, "ABORT of an ECHOED record with held packets", found_ok);
    if (!found_ok)
      fault("client, ECHOED, holds ABORT: forward, record freed, held packets discarded",
            $sformatf("record %0d holding four packets, m_axis_tready low, its server INIT-ACK, its client ABORT", a.tag[10:0]),
            "the ABORT never reached the server",
            "forwarded");
  endtask

  // 2D. HELD PACKETS OF TWO RECORDS
  task automatic held_order();
    kscp_assoc a;
    kscp_assoc b;
    kscp_packet held_a;
    kscp_packet held_b;
    records_start(171);
    pending_assoc(a);
    pending_assoc(b);
    send_packet(client_data(a, 40, 0, held_a));
    send_packet(client_data(b, 40, 0, held_b));
    expect_packet(b.server_cookie_echo());
    expect_packet(held_b);
    send_packet(b.server_initack(0));
    wait_expected_ok(1000, "held packet of the second record", found_ok);
    if (!found_ok)
      fault("held packets of a record are released once its COOKIE-ECHO has left",
            $sformatf("records %0d and %0d PENDING, one client DATA held for each, the server INIT-ACK of %0d only", a.tag[10:0], b.tag[10:0], b.tag[10:0]),
            "its held DATA did not leave within 1000 cycles",
            "released after its COOKIE-ECHO, whatever the other server does");
    latency_on = 0;
    expect_packet(a.server_cookie_echo());
    expect_packet(held_a);
    send_packet(a.server_initack(0));
    wait_expected(REPLY_TIMEOUT, "held packet of the first record");
  endtask

  // 2E. A BUNDLED COOKIE-ECHO AFTER THE HOLD ID HAS COME ROUND
  task automatic early_verdict();
    kscp_assoc p;
    kscp_assoc first;
    kscp_assoc last;
    kscp_assoc forger;
    kscp_packet echo;
    kscp_packet released;
    kscp_packet reply;
    kscp_packet held [16];
    logic [31:0] value;
    logic [31:0] discarded;
    bit ok;
    records_start(181);
    peer_handles++;
    first = new_assoc(16'h0100 + peer_handles);
    peer_init(first, key_value[0], 0, 1, ok);
    peer_handles++;
    last = new_assoc(16'h0100 + peer_handles);
    peer_init(last, key_value[0], 0, 1, ok);

    // sixteen held packets fill the held descriptors
    pending_assoc(p);
    for (int i = 0; i < 16; i++)
      send_packet(client_data(p, 4, 0, held[i]));
    repeat (20) @(negedge clk);
    read_counter(COUNT_HOLD_FULL, value);

    // a valid bundled COOKIE-ECHO whose copy is refused, verdict after the refusal
    capture_left[int'({first.handle, 1'b0})] = 1;
    echo = first.client_cookie_echo(40);
    echo.through = 0;
    send_packet(echo);
    wait_capture({first.handle, 1'b0}, REPLY_TIMEOUT, reply);
    if (reply == null)
      fail("bundled COOKIE-ECHO with its copy refused: no INIT to the server");
    expect_counter(COUNT_HOLD_FULL, value + 1, "bundled copy with the held descriptors full");
    expect_packet(p.server_cookie_echo());
    foreach (held[i])
      expect_packet(held[i]);
    send_packet(p.server_initack(0));
    wait_expected(REPLY_TIMEOUT, "sixteen held packets");

    // 255 more packets to the hold path, then a valid bundled COOKIE-ECHO
    forger = new_assoc(16'h0ACE);
    for (int n = 0; n < 255; n++) begin
      forger.tag = {2'b00, 19'(n * 2654435 + 7), 11'(600 + n % 100)};
      forger.cookie.delete();
      for (int i = 0; i < 28; i++)
        forger.cookie.push_back(8'(n * 29 + i));
      forger.cookie[16] = 8'h00;
      echo = forger.client_cookie_echo();
      echo.through = 0;
      queue_packet(echo);
    end
    wait_sent();
    repeat (600) @(negedge clk);
    read_counter(COUNT_HELD_DISCARDED, discarded);
    capture_left[int'({last.handle, 1'b0})] = 1;
    echo = last.client_cookie_echo(40);
    last.client_tsn++;
    echo.through = 0;
    send_packet(echo);
    wait_capture({last.handle, 1'b0}, REPLY_TIMEOUT, reply);
    if (reply == null)
      fail("256th bundled COOKIE-ECHO: no INIT to the server");
    else
      void'(server_init_fits(last, reply, 0));
    released = echo.copy();
    released.put8(12, 8'd132);
    released.put32(4, last.server_tag);
    released.through = 0;
    released.seal();
    expect_packet(last.server_cookie_echo());
    expect_packet(released);
    send_packet(last.server_initack(0));
    wait_expected_ok(REPLY_TIMEOUT, "bundled copy after the hold id came round", found_ok);
    read_counter(COUNT_HELD_DISCARDED, value);
    if (!found_ok)
      fault("The client COOKIE-ECHO, bundled chunks released like any held packet",
            "bundled COOKIE-ECHO refused as hold_full, 255 packets to the hold path, then a valid bundled COOKIE-ECHO and its server INIT-ACK",
            $sformatf("the copy did not leave, held_discarded %0d to %0d", discarded, value),
            "released after the COOKIE-ECHO toward the server");
  endtask

  // 2F. A RECORD TAKEN AT THE ALLOCATOR'S NEXT INDEX
  // The bench signs a cookie for the index the allocator offers next, and its
  // COOKIE-ECHO takes that record. The next INIT must get the free index after it.
  task automatic taken_hint();
    kscp_assoc a;
    kscp_assoc next;
    logic [10:0] taken;
    bit ok;
    records_start(191);
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    peer_init(a, key_value[0], 0, 1, ok);
    taken = a.tag[10:0] + 11'd1;
    a.tag[10:0] = taken;
    sign_cookie(a, key_value[0]);
    peer_echo(a, 0, ok);
    if (!ok)
      fail($sformatf("COOKIE-ECHO signed by the bench for index %0d: no INIT to the server", taken));
    record_held[taken] = 1;               // allocated ahead of the bench's index model

    peer_handles++;
    next = new_assoc(16'h0100 + peer_handles);
    peer_init(next, key_value[0], 0, 1, ok);
    if (next.tag[10:0] != taken + 11'd1)
      fault("Association handshake, the index of an INIT is the next free record found by the search",
            $sformatf("a valid COOKIE-ECHO allocating index %0d, the next free one, then a client INIT", taken),
            $sformatf("an INIT-ACK for index %0d", next.tag[10:0]),
            $sformatf("index %0d", taken + 11'd1));
  endtask

  // 2G. THE HELD SHARE BY WORDS
  // The held share is 160 words, and a packet may take free words wherever they lie.
  function automatic kscp_packet held_beats(kscp_assoc a, int beats, output kscp_packet released);
    return client_data(a, 32 * beats - 28, 0, released);
  endfunction

  task automatic release_held(kscp_assoc a, kscp_packet held);
    expect_packet(a.server_cookie_echo());
    if (held != null)
      expect_packet(held);
    send_packet(a.server_initack(0));
  endtask

  // After A's release the share holds B's one word, and two packets of 9 and 40 beats
  // of other records must still be held.
  task automatic held_share_free_words();
    kscp_assoc a;
    kscp_assoc b;
    kscp_assoc c;
    kscp_assoc d;
    kscp_packet held_a;
    kscp_packet held_b;
    kscp_packet held_c;
    kscp_packet held_d;
    kscp_packet packet;
    logic [31:0] full_before;
    records_start(201);
    pending_assoc(a);
    pending_assoc(b);
    pending_assoc(c);
    pending_assoc(d);
    send_packet(held_beats(a, 1, held_a));
    send_packet(held_beats(b, 1, held_b));
    release_held(a, held_a);
    wait_expected(REPLY_TIMEOUT, "first record's COOKIE-ECHO and held packet");
    repeat (20) @(negedge clk);

    read_counter(COUNT_HOLD_FULL, full_before);
    queue_packet(held_beats(c, 9, held_c));
    packet = held_beats(d, 40, held_d);
    packet.gap = 50;
    queue_packet(packet);
    wait_sent();
    repeat (60) @(negedge clk);
    read_counter(COUNT_HOLD_FULL, counter_value);
    if (counter_value != full_before)
      fault("Hold buffer shares, a packet is held if it fits the held share's free words and finds a free descriptor",
            $sformatf("records %0d and %0d each holding one one-beat packet, %0d's released, then a 9-beat client DATA of PENDING record %0d and 50 idle cycles after it a 40-beat one of PENDING record %0d",
                      a.tag[10:0], b.tag[10:0], a.tag[10:0], c.tag[10:0], d.tag[10:0]),
            $sformatf("hold_full %0d to %0d with 1 of 160 words and 1 of 16 descriptors in use",
                      full_before, counter_value),
            "both held, hold_full unchanged");

    release_held(c, held_c);
    wait_expected_ok(REPLY_TIMEOUT, "9-beat held packet", found_ok);
    if (!found_ok)
      fail($sformatf("record %0d: 9-beat held packet not released after its COOKIE-ECHO", c.tag[10:0]));
    release_held(d, held_d);
    wait_expected_ok(REPLY_TIMEOUT, "40-beat held packet", found_ok);
    if (!found_ok)
      fail($sformatf("record %0d: 40-beat held packet not released after its COOKIE-ECHO", d.tag[10:0]));
    release_held(b, held_b);
    wait_expected(REPLY_TIMEOUT, "one-beat held packet of the second record");
  endtask

  // Held packets of 32, 32, 32, 32, 31 and 1 beats fill the 160 words exactly. One
  // more beat is then refused.
  task automatic held_share_full_words();
    int beats [6] = '{32, 32, 32, 32, 31, 1};
    kscp_assoc p [7];
    kscp_packet held [6];
    kscp_packet extra;
    kscp_packet unused;
    logic [31:0] full_before;
    records_start(202);
    for (int i = 0; i < 7; i++)
      pending_assoc(p[i]);

    read_counter(COUNT_HOLD_FULL, full_before);
    for (int i = 0; i < 6; i++)
      queue_packet(held_beats(p[i], beats[i], held[i]));
    wait_sent();
    repeat (60) @(negedge clk);
    read_counter(COUNT_HOLD_FULL, counter_value);
    if (counter_value != full_before)
      fault("Hold buffer shares, a packet is held if it fits the held share's free words and finds a free descriptor",
            "client DATA of 32, 32, 32, 32, 31 and 1 beats of six PENDING records back to back, 160 words in all",
            $sformatf("hold_full %0d to %0d", full_before, counter_value),
            "all six held, hold_full unchanged");

    extra = held_beats(p[6], 1, unused);
    send_packet(extra);
    repeat (60) @(negedge clk);
    expect_counter(COUNT_HOLD_FULL, counter_value + 1, "one-beat packet to hold with 160 held words");

    for (int i = 0; i < 6; i++)
      release_held(p[i], held[i]);
    release_held(p[6], null);
    wait_expected_ok(REPLY_TIMEOUT, "160 held words", found_ok);
    if (!found_ok)
      fail("held packets of 160 words in all: not all released after their COOKIE-ECHOs");
  endtask

  // 1G. A SERVER INIT-ACK AGAINST LOOKUPS OF ITS BANK
  // One-beat DATA of an OPEN record in the same bank follows the INIT-ACK, so that its
  // echo change reaches the commit unit while a lookup holds that bank.
  task automatic initack_behind_lookups();
    kscp_assoc owner;
    kscp_assoc a;
    kscp_packet initack;
    kscp_packet echo;
    kscp_packet sent;
    kscp_packet forwarded;
    logic [31:0] unknown;
    records_start(106);
    open_assoc(owner);
    skip_indices(TABLE_BANKS - 1);
    pending_assoc(a);
    if (a.tag[10:0] % TABLE_BANKS != owner.tag[10:0] % TABLE_BANKS)
      fail($sformatf("records %0d and %0d are not in one bank", owner.tag[10:0], a.tag[10:0]));

    // the COOKIE-ECHO waits for its answer, so latency is not measured here
    initack = a.server_initack(0);
    initack.through = 0;
    echo = a.server_cookie_echo();
    echo.through = 0;
    read_counter(COUNT_UNKNOWN_TAG, unknown);
    expect_packet(echo);
    queue_packet(initack);
    for (int n = 0; n < 40; n++) begin
      sent = client_data(owner, 4, 0, forwarded);
      expect_packet(forwarded);
      queue_packet(sent);
    end
    wait_sent();
    wait_expected_ok(REPLY_TIMEOUT, "server INIT-ACK with 40 one-beat DATA of its bank behind it", found_ok);
    if (!found_ok)
      fault("server, PENDING, first chunk INIT-ACK: record becomes ECHOED, packet leaves toward the server as a COOKIE-ECHO",
            $sformatf("44-byte server INIT-ACK of PENDING record %0d, then 40 one-beat client DATA of OPEN record %0d in the same bank",
                      a.tag[10:0], owner.tag[10:0]),
            "no COOKIE-ECHO toward the server", "the COOKIE-ECHO, and every DATA forwarded");
    expect_counter(COUNT_UNKNOWN_TAG, unknown, "server INIT-ACK of a PENDING record amid lookups of its bank");
  endtask

  // 2H. REPLIES BEHIND A DISCARDED HELD PACKET
  // A bundled COOKIE-ECHO whose MAC fails is held while its cookie is checked and then
  // discarded. The walk that gives its words back reads nothing, so a reply asked for
  // at any distance behind it keeps its answer time.
  localparam int DISCARD_PAYLOAD = 3776;   // DATA bytes, 120 beats with the COOKIE-ECHO chunk

  // One case from an idle slice. The answer time is -1 when no reply comes.
  task automatic discard_case(kscp_assoc forger, kscp_packet request, logic [16:0] reply_user,
                              int idle_cycles, output kscp_packet reply, output int answer);
    longint request_last;
    string what;
    watch_output({forger.handle, 1'b0});
    watch_output({forger.handle, 1'b1});
    captured[int'(reply_user)].delete();
    capture_left[int'(reply_user)] = 1;
    queue_packet(forger.client_cookie_echo(DISCARD_PAYLOAD));
    if (idle_cycles > 0)
      queue_gap(idle_cycles);
    queue_packet(request);
    wait_sent();
    request_last = last_in;
    wait_capture(reply_user, REPLY_TIMEOUT, reply);
    answer = (reply == null) ? -1 : int'(reply.first_cycle - request_last);

    // held copy gone before the next case
    drain();
    what = $sformatf("rule: the held copy of a COOKIE-ECHO whose cookie fails is discarded; input 120-beat bundled COOKIE-ECHO with a wrong MAC, %0d idle cycles, then a one-beat request",
                     idle_cycles);
    expect_no_output({forger.handle, 1'b0}, what);
    expect_no_output({forger.handle, 1'b1}, what);
  endtask

  function automatic void note_discard_answer(string request, int bound, int idle_cycles,
                                              int answer, inout string over);
    string what;
    what = {request, " behind a discarded packet"};
    if (!answer_max.exists(what) || answer > answer_max[what])
      answer_max[what] = answer;
    if (verbose || answer > bound)
      $display("discard_reply_time: %s %0d idle cycles behind the COOKIE-ECHO answered after %0d cycles, bound %0d",
               request, idle_cycles, answer, bound);
    if (answer > bound)
      over = {over, $sformatf(" %0d (%0d)", idle_cycles, answer)};
  endfunction

  task automatic discard_reply_time();
    kscp_assoc forger;
    kscp_assoc peer;
    kscp_assoc client;
    kscp_packet reply;
    logic [31:0] counts_before [16];
    logic [31:0] sent_after;
    string echo_text;
    string what;
    string over;
    int answer;
    int cases;
    bit ok;
    records_start(211);
    echo_text = $sformatf("idle slice, a 120-beat client COOKIE-ECHO with one MAC bit flipped and %0d bytes of DATA bundled, g idle cycles",
                          DISCARD_PAYLOAD);

    // cookie of a free index, one MAC bit flipped
    peer_handles++;
    forger = new_assoc(16'h0100 + peer_handles);
    peer_init(forger, key_value[0], 0, 1, ok);
    forger.cookie[20] ^= 8'h01;
    drain();

    // SHUTDOWN-ACK whose tag misses
    peer = new_assoc(16'h0E21);
    what = {"rule: a failed cookie's held copy is discarded and only the cookie's cause counts; input ",
            echo_text, ", then a server SHUTDOWN-ACK whose tag misses, g from 10 to 180"};
    read_all_counters(counts_before);
    cases = 0;
    over = "";
    for (int gap = 10; gap <= 180; gap += 5) begin
      discard_case(forger, peer.bare(1, 8'd8, 8'h00, missing_tag(gap)), {peer.handle, 1'b0}, gap,
                   reply, answer);
      cases++;
      if (reply == null) begin
        fail($sformatf("%s; got no SHUTDOWN-COMPLETE at g = %0d, expected one", what, gap));
        continue;
      end
      void'(same_packet(peer.bare(0, 8'd14, 8'h01, missing_tag(gap)), reply));
      note_discard_answer("SHUTDOWN-ACK", ANSWER_SHUTDOWN, gap, answer, over);
    end
    if (over != "")
      fault($sformatf("Answer times, SHUTDOWN-ACK to SHUTDOWN-COMPLETE within %0d cycles, and Memories, a discarded held packet gives its words back by a walk that reads nothing, so the hold buffer's port stays free",
                      ANSWER_SHUTDOWN),
            {echo_text, ", then a one-beat server SHUTDOWN-ACK whose tag misses, g from 10 to 180 in steps of 5"},
            {"answer times over the bound at g (cycles):", over},
            $sformatf("at most %0d cycles at every g", ANSWER_SHUTDOWN));
    expect_drops(counts_before, "echo_bad_mac", cases, what);

    // client INIT
    what = {"rule: a failed cookie's held copy is discarded and only the cookie's cause counts; input ",
            echo_text, ", then a client INIT, g from 0 to 150"};
    read_all_counters(counts_before);
    cases = 0;
    over = "";
    for (int gap = 0; gap <= 150; gap += 10) begin
      peer_handles++;
      client = new_assoc(16'h0100 + peer_handles);
      discard_case(forger, client.client_init(), {client.handle, 1'b1}, gap, reply, answer);
      cases++;
      if (reply == null) begin
        fail($sformatf("%s; got no INIT-ACK at g = %0d, expected one", what, gap));
        continue;
      end
      void'(initack_fits(client, reply, key_value[0], 0));
      note_discard_answer("INIT", ANSWER_INIT, gap, answer, over);
    end
    if (over != "")
      fault($sformatf("Answer times, INIT to INIT-ACK within %0d cycles, and Memories, a discarded held packet gives its words back by a walk that reads nothing, so the hold buffer's port stays free",
                      ANSWER_INIT),
            {echo_text, ", then a one-beat client INIT, g from 0 to 150 in steps of 10"},
            {"answer times over the bound at g (cycles):", over},
            $sformatf("at most %0d cycles at every g", ANSWER_INIT));
    expect_drops(counts_before, "echo_bad_mac", cases, what);
    read_counter(COUNT_INITACK_SENT, sent_after);
    if (sent_after - counts_before[COUNT_INITACK_SENT] != cases)
      fail($sformatf("%s; got initack_sent +%0d, expected +%0d", what,
                     sent_after - counts_before[COUNT_INITACK_SENT], cases));
  endtask

  // NAMES
  // Each test is called from one place only, since the simulator copies a task into
  // every call site.
  string records_tables_names[] = '{"commit_burst", "touch_burst", "initack_burst"};
  string records_held_names[] = '{"echo_behind_lookups", "echo_shadow", "held_query",
                                   "held_sack", "held_order", "early_verdict", "taken_hint",
                                   "initack_pair_line_rate", "held_share_free_words",
                                   "held_share_full_words", "initack_behind_lookups",
                                   "discard_reply_time"};

  task automatic run_records_test(string name, output bit found);
    found = 1;
    case (name)
      "commit_burst":  commit_burst();
      "touch_burst":   touch_burst();
      "initack_burst": initack_burst();
      "sweep_race":    sweep_race();
      "echo_behind_lookups": echo_behind_lookups();
      "echo_shadow":   echo_shadow();
      "held_query":    held_query();
      "held_sack":     held_sack();
      "held_order":    held_order();
      "early_verdict": early_verdict();
      "taken_hint":    taken_hint();
      "initack_pair_line_rate": initack_pair_line_rate();
      "held_share_free_words": held_share_free_words();
      "held_share_full_words": held_share_full_words();
      "initack_behind_lookups": initack_behind_lookups();
      "discard_reply_time": discard_reply_time();
      default: found = 0;
    endcase
  endtask

  // The records group runs the table tests, sweep_race and the held-packet tests
  task automatic records_tests(string name, output bit found);
    string names[$];
    bit    known;
    case (name)
      "records_tables": names = records_tables_names;
      "records_held":   names = records_held_names;
      "records":        names = {records_tables_names, "sweep_race", records_held_names};
      default:          names = '{name};
    endcase
    found = 1;
    foreach (names[i]) begin
      run_records_test(names[i], known);
      found &= known;
    end
  endtask
