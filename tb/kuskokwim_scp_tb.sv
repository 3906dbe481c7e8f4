`timescale 1ns / 1ps
module kuskokwim_scp_tb;
  import kscp_bench_pkg::*;

  // REGISTER MAP
  localparam logic [9:0] REG_ID                = 10'h000;
  localparam logic [9:0] REG_CONTROL           = 10'h001;
  localparam logic [9:0] REG_STATUS            = 10'h002;
  localparam logic [9:0] REG_EPOCH             = 10'h003;
  localparam logic [9:0] REG_KEY0              = 10'h004;
  localparam logic [9:0] REG_KEY1              = 10'h008;
  localparam logic [9:0] REG_LIFETIME          = 10'h010;
  localparam logic [9:0] REG_PENDING_TIMEOUT   = 10'h011;
  localparam logic [9:0] REG_IDLE_TIMEOUT      = 10'h012;
  localparam logic [9:0] REG_TICK_SHIFT        = 10'h013;
  localparam logic [9:0] REG_INITACK_ARWND     = 10'h014;
  localparam logic [9:0] REG_INITACK_STREAMS   = 10'h015;
  localparam logic [9:0] REG_BACKLOG_THRESHOLD = 10'h016;
  localparam logic [9:0] REG_COUNT             = 10'h020;

  localparam int COUNT_UNKNOWN_TAG     = 2;
  localparam int COUNT_INIT_NO_KEY     = 3;
  localparam int COUNT_INIT_BUSY       = 4;
  localparam int COUNT_ECHO_QUEUE_FULL = 5;
  localparam int COUNT_ECHO_BAD_KEY    = 7;
  localparam int COUNT_ECHO_BAD_MAC    = 8;
  localparam int COUNT_BANK_STEAL      = 13;
  localparam int COUNT_INITACK_SENT    = 15;

  localparam logic [31:0] ID_VALUE = 32'h4B53_4350;
  localparam int BACKLOG_RESET = 384;    // BACKLOG_THRESHOLD after cfg_rst_n
  localparam int BACKLOG_BOUND = 400;    // BACKLOG_THRESHOLD values above it act as it

  localparam int STATUS_CLK_RESET  = 0;
  localparam int STATUS_COPIED     = 1;
  localparam int STATUS_KEY0_VALID = 2;
  localparam int STATUS_KEY1_VALID = 3;

  // BENCH LIMITS
  localparam int STIM_DEPTH          = 1 << 17;
  localparam int TABLE_BANKS         = 6;      // record bank = index mod 6
  localparam int TABLE_RECORDS       = TABLE_BANKS * 128;
  localparam int RESET_ACT_CYCLES    = 8;      // clk edges from pin low until ports must be closed
  localparam int RESET_ACT_CFG       = 4;      // cfg_clk edges, same for the register port
  localparam int RESET_NS            = 80;     // minimum reset length
  localparam int LATENCY_BOUND       = 14;
  localparam int ANSWER_INIT         = 44;     // answer-time bounds of generated replies
  localparam int ANSWER_ECHO         = 50;
  localparam int ANSWER_SHUTDOWN     = 17;
  localparam int DRAIN_IDLE          = 200;
  localparam int CFG_ACK_TIMEOUT     = 400;    // cfg_clk cycles
  localparam int BEAT_STALL_TIMEOUT  = 20000;  // clk cycles
  localparam int REPLY_TIMEOUT       = 600;    // clk cycles
  localparam int REFUSED_WAIT        = 2500;   // clk cycles after an INIT has gone in
  localparam int BACKLOG_MARGIN      = 48;     // beats, error of the bench's backlog estimate
  localparam real CFG_HALF_NS        = 5.0;
  localparam real CFG_PHASE_NS       = 3.3;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [16:0]  s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [16:0]  m_axis_tuser;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kuskokwim_scp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk edges fall at x.3 ns, away from every clk edge.
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // BENCH STATE
  string  test_name;
  string  case_dir;
  int     errors;
  int     max_errors;
  bit     verbose;
  longint cycle;
  longint cfg_cycle;
  longint watchdog_cycles;

  logic [327:0] stim_mem [STIM_DEPTH];
  logic [327:0] exp_mem  [STIM_DEPTH];
  int           exp_next;               // first expected line after the loaded part

  kscp_packet expected [longint][$];    // by tuser and verification tag, in order
  int         expected_left;
  int         capture_left [int];       // packets of a tuser taken by the peer
  kscp_packet captured [int][$];
  longint     through_in [$];           // last-beat cycles of pass-through input packets

  // checks
  bit     clk_checks_on;
  bit     cfg_checks_on;
  int     rst_low_edges;
  int     cfg_rst_low_edges;
  bit     latency_on;
  bit     latency_wanted;
  bit     backpressure_on;
  logic [15:0] ready_lfsr;

  // output collection
  kscp_packet out_packet;
  bit     out_busy;
  longint previous_last_out;
  longint rst_release;                  // first edge with rst_n high
  bit     tick_fixed;                   // TICK_SHIFT unchanged since both resets
  int     packets_out;
  int     beats_out;
  int     latency_max;
  int     latency_count;
  int     answer_max [string];          // longest answer time by request
  int     initack_count;
  int     initack_index;                // index of the last INIT-ACK since rst_n, -1 for none
  bit     record_held [TABLE_RECORDS];  // records in use that the allocator passes over
  longint initack_first;
  longint initack_last;
  bit     hold_pending;
  logic [306:0] hold_value;

  // ingress accounting
  logic   s_through;                    // beat belongs to a pass-through packet
  bit     s_first;                      // next beat taken starts a packet
  bit     s_init;                       // packet being taken is a client INIT
  longint through_beats_in;
  longint through_beats_out;            // all beats out less generated packets
  int     init_backlog [$];             // egress backlog estimate at each INIT taken
  longint last_in;                      // edge of the last tlast beat taken
  bit     measure_on;
  longint offered_cycles;
  longint accepted_beats;
  longint stall_cycles;
  int     stall_run;
  longint output_idle;
  longint output_idle_stalled;
  longint window_first;
  longint window_last;
  longint beats_in;

  // register shadows
  logic [31:0]  shadow [1024];
  logic [127:0] key_value [2];
  bit           key_valid [2];
  logic [127:0] signing_keys [2][$];
  bit           cfg_prev_ack;
  longint       cfg_reset_last;
  longint       any_reset_last;
  longint       configuration_written;
  bit           cfg_prev_req;
  int           epoch_count;            // what EPOCH must read

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    cfg_cycle = 0;
    expected_left = 0;
    clk_checks_on = 0;
    cfg_checks_on = 0;
    rst_low_edges = 0;
    cfg_rst_low_edges = 0;
    latency_on = 0;
    latency_wanted = 0;
    backpressure_on = 0;
    ready_lfsr = 16'hACE1;
    out_busy = 0;
    previous_last_out = -1;
    rst_release = 0;
    tick_fixed = 1;
    packets_out = 0;
    beats_out = 0;
    latency_max = 0;
    latency_count = 0;
    initack_count = 0;
    initack_index = -1;
    initack_first = 0;
    initack_last = 0;
    hold_pending = 0;
    hold_value = '0;
    measure_on = 0;
    offered_cycles = 0;
    accepted_beats = 0;
    stall_cycles = 0;
    stall_run = 0;
    output_idle = 0;
    output_idle_stalled = 0;
    window_first = -1;
    window_last = -1;
    beats_in = 0;
    cfg_prev_ack = 0;
    cfg_reset_last = 0;
    any_reset_last = 0;
    configuration_written = 0;
    peer_handles = 0;
    answer_check = 0;
    cfg_prev_req = 0;
    epoch_count = 0;
    cfg_waited = 0;
    s_through = 0;
    s_first = 1;
    s_init = 0;
    through_beats_in = 0;
    through_beats_out = 0;
    last_in = 0;
    reset_shadow();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
  end

  // REPORTING
  event stop_run;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= max_errors)
      -> stop_run;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    -> stop_run;
  endfunction

  initial begin : stopper
    @(stop_run);
    finish_run();
  end

  function automatic void finish_run();
    $display("%s: %0d beats in, %0d beats and %0d packets out", test_name, beats_in, beats_out,
             packets_out);
    foreach (answer_max[what])
      $display("%s: longest answer to %s %0d cycles", test_name, what, answer_max[what]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && expected_left == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench %s failed", test_name);
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fatal($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
    end
  end

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // RESET AND PORT CHECKS
  // Outputs are judged only once a reset has acted, because gate simulation starts
  // from random flip-flop states.
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges <= rst_low_edges + 1;
      if (rst_low_edges >= RESET_ACT_CYCLES)
        clk_checks_on <= 1;
    end else begin
      if (rst_low_edges > 0)
        rst_release <= cycle;
      rst_low_edges <= 0;
    end

    if (clk_checks_on) begin
      assert (!$isunknown({s_axis_tready, m_axis_tvalid}))
        else fail("s_axis_tready or m_axis_tvalid unknown");
      if (!rst_n && rst_low_edges >= RESET_ACT_CYCLES) begin
        assert (!s_axis_tready) else fail("s_axis_tready high in reset");
        assert (!m_axis_tvalid) else fail("m_axis_tvalid high in reset");
      end
      if (m_axis_tvalid === 1'b1)
        assert (!$isunknown({m_axis_tlast, m_axis_tkeep, m_axis_tuser}) &&
                !$isunknown(m_axis_tdata & keep_mask(m_axis_tkeep)))
          else fail("m_axis beat has unknown bits");

      // AXI-Stream: a beat offered and not taken stays as it is
      if (hold_pending && rst_n) begin
        assert (m_axis_tvalid === 1'b1)
          else fail("m_axis_tvalid fell before the beat was taken");
        assert ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} === hold_value)
          else fail("m_axis beat changed while tvalid && !tready");
      end
    end
    hold_pending <= rst_n && (m_axis_tvalid === 1'b1) && !m_axis_tready;
    hold_value <= {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || !rst_n)
      any_reset_last <= cfg_cycle;
    if (!cfg_rst_n) begin
      cfg_reset_last <= cfg_cycle;
      cfg_rst_low_edges <= cfg_rst_low_edges + 1;
      if (cfg_rst_low_edges >= RESET_ACT_CFG)
        cfg_checks_on <= 1;
    end else begin
      cfg_rst_low_edges <= 0;
    end

    if (cfg_checks_on) begin
      assert (!$isunknown(cfg_ack)) else fail("cfg_ack unknown");
      if (!cfg_rst_n && cfg_rst_low_edges >= RESET_ACT_CFG)
        assert (!cfg_ack) else fail("cfg_ack high in reset");
      if (cfg_ack === 1'b1) begin
        assert (cfg_prev_req && cfg_req) else fail("cfg_ack without cfg_req");
        assert (!cfg_prev_ack) else fail("cfg_ack high for more than one cycle");
        if (!cfg_we)
          assert (!$isunknown(cfg_rdata)) else fail("cfg_rdata unknown at cfg_ack");
      end
    end
    cfg_prev_ack <= (cfg_ack === 1'b1);
    cfg_prev_req <= cfg_req;
  end

  function automatic logic [255:0] keep_mask(logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // INGRESS ACCOUNTING
  // The egress backlog is estimated as pass-through beats in less those out, which
  // also counts the few beats inside the pipeline.
  function automatic int backlog_estimate();
    return int'(through_beats_in - through_beats_out);
  endfunction

  function automatic int effective_threshold(int written);
    return written > BACKLOG_BOUND ? BACKLOG_BOUND : written;
  endfunction

  // Beats that the port still takes in the first cycles of rst_n are lost with the
  // reset and are not counted.
  always @(posedge clk) begin
    bit init_now;
    if (!rst_n)
      s_first = 1;
    if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      init_now = s_first ? (!s_axis_tuser[0] && s_axis_tdata[63:32] == 32'h0 &&
                            s_axis_tdata[103:96] == 8'd1) : s_init;
      s_init = init_now;
      s_first = s_axis_tlast;
      if (s_axis_tlast && init_now)
        init_backlog.push_back(backlog_estimate());
      if (s_through)
        through_beats_in++;
      beats_in <= beats_in + 1;
      if (s_axis_tlast && s_through)
        through_in.push_back(cycle);
      if (s_axis_tlast)
        last_in <= cycle;
      if (measure_on) begin
        accepted_beats <= accepted_beats + 1;
        if (window_first < 0)
          window_first <= cycle;
        window_last <= cycle;
      end
    end
    if (measure_on && s_axis_tvalid)
      offered_cycles <= offered_cycles + 1;
    if (measure_on && m_axis_tvalid !== 1'b1)
      output_idle <= output_idle + 1;
    if (measure_on && m_axis_tvalid !== 1'b1 && s_axis_tvalid && s_axis_tready !== 1'b1)
      output_idle_stalled <= output_idle_stalled + 1;
    if (rst_n && s_axis_tvalid && s_axis_tready !== 1'b1) begin
      stall_cycles <= stall_cycles + 1;
      stall_run <= stall_run + 1;
    end else begin
      if (verbose && stall_run > 0)
        $display("ingress stalled %0d cycles up to cycle %0d", stall_run, cycle);
      stall_run <= 0;
    end
  end

  // EGRESS READY
  always @(posedge clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (backpressure_on)
      m_axis_tready <= (ready_lfsr[2:0] != 3'b000) && !(ready_lfsr[15:11] == 5'b11111);
    else
      m_axis_tready <= 1'b1;
  end

  // OUTPUT COLLECTION
  always @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 0;
    end else if (clk_checks_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      kscp_packet packet;
      int count;
      if (!out_busy) begin
        packet = new();
        packet.user = m_axis_tuser;
        packet.first_cycle = cycle;
        out_packet = packet;
      end else begin
        packet = out_packet;
        if (m_axis_tuser !== packet.user)
          fail($sformatf("m_axis_tuser changed inside a packet (%h to %h)", packet.user, m_axis_tuser));
      end
      if (!keep_legal(m_axis_tkeep, m_axis_tlast))
        fail($sformatf("illegal m_axis_tkeep %h (tlast %0d)", m_axis_tkeep, m_axis_tlast));
      count = keep_bytes(m_axis_tkeep);
      for (int i = 0; i < count; i++)
        packet.bytes.push_back(m_axis_tdata[8*i +: 8]);
      beats_out++;
      through_beats_out++;
      if (packet.bytes.size() > 9216)
        fail("output packet longer than 9216 bytes");
      if (m_axis_tlast) begin
        packet.last_cycle = cycle;
        out_busy <= 0;
        packet_done(packet);
      end else begin
        out_busy <= 1;
      end
    end
  end

  function automatic void packet_done(kscp_packet packet);
    logic [31:0] crc;
    packets_out++;
    if (packet.length() < 16)
      fail($sformatf("output packet of %0d bytes", packet.length()));
    crc = packet.crc();
    if (packet.stored_crc() !== crc)
      fail($sformatf("output packet tuser %h: checksum %h, computed %h",
                     packet.user, packet.stored_crc(), crc));
    if (is_slice_initack(packet)) begin
      check_initack_mac(packet);
      check_initack_index(packet);
      initack_count++;
      if (initack_count == 1)
        initack_first = packet.first_cycle;
      initack_last = packet.first_cycle;
    end

    if (capture_left.exists(packet.user) && capture_left[packet.user] > 0) begin
      capture_left[packet.user]--;
      captured[packet.user].push_back(packet);
      through_beats_out -= (packet.length() + 31) / 32;
    end else begin
      match_expected(packet);
    end
    previous_last_out = packet.last_cycle;
  endfunction

  function automatic void match_expected(kscp_packet packet);
    kscp_packet want;
    longint start;
    int latency;
    longint key;
    key = order_key(packet);
    if (!expected.exists(key) || expected[key].size() == 0) begin
      fail($sformatf("unexpected output packet tuser %h, %0d bytes: %s",
                     packet.user, packet.length(), packet_head(packet)));
      // Pass-through packets are paired with their inputs by order, which a stray
      // packet may have upset, so latency is not taken again until rst_n.
      if (latency_on)
        $display("latency not measured from here until the next rst_n");
      latency_on = 0;
      return;
    end
    want = expected[key].pop_front();
    expected_left--;
    want.first_cycle = packet.first_cycle;
    want.last_cycle = packet.last_cycle;
    want.matched = 1;
    if (want.through) begin
      if (through_in.size() == 0) begin
        fail("pass-through output without a pass-through input");
        return;
      end
      start = through_in.pop_front();
    end
    if (!same_packet(want, packet))
      return;
    if (want.through && latency_on) begin
      if (verbose)
        $display("pass-through tuser %h: last beat in %0d, previous packet out %0d", packet.user,
                 start, previous_last_out);
      if (previous_last_out + 1 > start)
        start = previous_last_out + 1;
      latency = int'(packet.first_cycle - start);
      if (verbose)
        $display("latency %0d: tuser %h out %0d..%0d, %0d still in flight", latency, packet.user,
                 packet.first_cycle, packet.last_cycle, through_in.size());
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("pass-through latency %0d cycles (tuser %h)", latency, packet.user));
    end
  endfunction

  function automatic longint order_key(kscp_packet packet);
    return {15'd0, packet.user, packet.get32(4)};
  endfunction

  function automatic void expect_packet(kscp_packet packet);
    expected[order_key(packet)].push_back(packet);
    expected_left++;
  endfunction

  function automatic void flush_expected();
    expected.delete();
    expected_left = 0;
    through_in.delete();
  endfunction

  function automatic bit same_packet(kscp_packet want, kscp_packet got);
    if (want.length() != got.length()) begin
      fail($sformatf("tuser %h: %0d bytes, expected %0d\n  got      %s\n  expected %s",
                     got.user, got.length(), want.length(), packet_head(got), packet_head(want)));
      return 0;
    end
    for (int i = 0; i < want.length(); i++)
      if (want.bytes[i] !== got.bytes[i]) begin
        fail($sformatf("tuser %h: byte %0d (beat %0d word %0d) is %h, expected %h\n  got      %s\n  expected %s",
                       got.user, i, i / 32, (i % 32) / 4, got.bytes[i], want.bytes[i],
                       packet_words(got, (i / 32) * 32), packet_words(want, (i / 32) * 32)));
        if (verbose)
          for (int at = 32; at < want.length(); at += 32)
            $display("  beat %0d\n  got      %s\n  expected %s", at / 32, packet_words(got, at),
                     packet_words(want, at));
        return 0;
      end
    return 1;
  endfunction

  function automatic string packet_words(kscp_packet packet, int from);
    string text;
    text = "";
    for (int i = from; i < from + 32 && i < packet.length(); i += 4)
      text = {text, $sformatf("%h ", packet.get32(i))};
    return text;
  endfunction

  function automatic string packet_head(kscp_packet packet);
    return packet_words(packet, 0);
  endfunction

  // INIT-ACKs leave in the order they were built, and each takes the first free index at
  // or after the allocator's pointer, which then moves past it. No run allocates records
  // ahead of the pointer, and records that a run keeps while the pointer passes them
  // are marked held, so the next record that is not held is always free.
  function automatic void check_initack_index(kscp_packet packet);
    int index;
    int next;
    index = packet.get32(16) & 32'h7FF;
    next = (initack_index + 1) % TABLE_RECORDS;
    while (record_held[next] && next != initack_index)
      next = (next + 1) % TABLE_RECORDS;
    if (initack_index >= 0 && index != next)
      fail($sformatf("INIT-ACK tuser %h takes index %0d after %0d", packet.user, index,
                     initack_index));
    initack_index = index;
  endfunction

  // An INIT-ACK toward the client with one State Cookie and nothing else was built here.
  function automatic bit is_slice_initack(kscp_packet packet);
    return packet.user[0] && packet.length() == 64 && packet.get8(12) == 8'd2 &&
           packet.get16(14) == 16'd52 && packet.get16(32) == 16'd7 && packet.get16(34) == 16'd32;
  endfunction

  function automatic logic [63:0] cookie_mac(logic [127:0] key, logic [31:0] tag,
                                             logic [31:0] peer_tag, logic [15:0] os,
                                             logic [15:0] mis, logic [31:0] itsn,
                                             logic [31:0] window, logic [31:0] ts_word,
                                             logic [15:0] handle);
    byte unsigned message[$];
    logic [207:0] fields;
    fields = {tag, peer_tag, os, mis, itsn, window, ts_word, handle};
    for (int i = 25; i >= 0; i--)
      message.push_back(fields[8*i +: 8]);
    return siphash24(key, message);
  endfunction

  function automatic logic [63:0] initack_mac_field(kscp_packet packet);
    logic [63:0] mac;
    for (int i = 0; i < 8; i++)
      mac[8*i +: 8] = packet.get8(56 + i);
    return mac;
  endfunction

  function automatic logic [63:0] initack_mac(kscp_packet packet, logic [127:0] key);
    return cookie_mac(key, packet.get32(16), packet.get32(36), packet.get16(44), packet.get16(46),
                      packet.get32(48), packet.get32(40), packet.get32(52), packet.user[16:1]);
  endfunction

  function automatic void check_initack_mac(kscp_packet packet);
    int index;
    bit found;
    index = packet.get8(52) >> 7;
    found = 0;
    for (int i = 0; i < signing_keys[index].size(); i++)
      if (initack_mac(packet, signing_keys[index][i]) == initack_mac_field(packet))
        found = 1;
    if (!found)
      fail($sformatf("INIT-ACK tuser %h: MAC %h matches no key %0d written", packet.user,
                     initack_mac_field(packet), index));
  endfunction

  // CASE FILES
  task automatic load_case(string name, output bit found);
    string stim_path;
    string exp_path;
    int handle;
    stim_path = {case_dir, "/", name, ".stim.hex"};
    exp_path = {case_dir, "/", name, ".exp.hex"};
    found = 0;
    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      fail({"missing case file ", stim_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(exp_path, "r");
    if (handle == 0) begin
      fail({"missing case file ", exp_path});
      return;
    end
    $fclose(handle);
    stim_mem[0] = {8'hFF, 320'h0};
    exp_mem[0] = {8'hFF, 320'h0};
    $readmemh(stim_path, stim_mem);
    $readmemh(exp_path, exp_mem);
    exp_next = load_expected(0);
    found = 1;
  endtask

  // Expected packets up to the next reset mark, which the stimulus has at the same place.
  function automatic int load_expected(int from);
    kscp_packet packet;
    logic [327:0] record;
    int count;
    int line;
    packet = null;
    for (line = from; line < STIM_DEPTH; line++) begin
      record = exp_mem[line];
      if (record[327:320] == 8'hFF)
        break;
      if (record[327:320] == 8'h07) begin
        line++;
        break;
      end
      if (record[327:320] != 8'h01) begin
        fail($sformatf("expected file line %0d: op %h", line + 1, record[327:320]));
        break;
      end
      if (packet == null) begin
        packet = new();
        packet.user = record[304:288];
        packet.through = record[313];
      end
      count = keep_bytes(record[287:256]);
      for (int i = 0; i < count; i++)
        packet.bytes.push_back(record[8*i +: 8]);
      if (record[312]) begin
        expect_packet(packet);
        packet = null;
      end
    end
    if (packet != null)
      fail("expected file ends inside a packet");
    return line;
  endfunction

  // INGRESS DRIVER
  // Bench processes change inputs on the falling edge and sample outputs a quarter
  // period later. Simulators differ in when a process resumed on the rising edge runs
  // against the design's registers, so nothing is driven or sampled there.
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  // taken is 0 when rst_n cuts the beat off.
  task automatic drive_beat(logic [255:0] data, logic [31:0] keep, logic last, logic [16:0] user,
                            bit through, output bit taken);
    int waited;
    bit ready;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_through = through;
    waited = 0;
    taken = 0;
    forever begin
      settle();
      ready = (s_axis_tready === 1'b1);
      @(negedge clk);
      if (ready) begin
        taken = 1;
        break;
      end
      if (!rst_n)
        break;
      waited++;
      if (waited == BEAT_STALL_TIMEOUT) begin
        fatal("s_axis_tready low for too long");
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic idle(longint cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int quiet;
    longint start;
    s_axis_tvalid = 1'b0;
    quiet = 0;
    start = cycle;
    while (quiet < DRAIN_IDLE) begin
      settle();
      quiet = (m_axis_tvalid === 1'b1) ? 0 : quiet + 1;
      @(negedge clk);
      if (cycle - start > 200000) begin
        fatal("egress never went idle");
      end
    end
  endtask

  // Bench packets go through one transmitter, so packets queued together leave back to
  // back. A packet cut by rst_n is abandoned, and packets queued while rst_n is low
  // start on the edge where it rises.
  kscp_packet tx_queue [$];
  longint     tx_queued;
  longint     tx_done;
  bit         tx_busy;

  initial begin : transmitter
    kscp_packet packet;
    logic [255:0] data;
    logic [31:0] keep;
    bit taken;
    tx_queued = 0;
    tx_done = 0;
    tx_busy = 0;
    forever begin
      if (tx_queue.size() == 0) begin
        @(negedge clk);
      end else if (!rst_n) begin
        @(posedge rst_n);
      end else begin
        packet = tx_queue.pop_front();
        tx_busy = 1;
        repeat (packet.gap) @(negedge clk);
        for (int beat = 0; beat * 32 < packet.length(); beat++) begin
          data = '0;
          keep = '0;
          for (int i = 0; i < 32 && beat * 32 + i < packet.length(); i++) begin
            data[8*i +: 8] = packet.bytes[beat * 32 + i];
            keep[i] = 1'b1;
          end
          if (beat > 0)
            repeat (packet.beat_gap) @(negedge clk);
          drive_beat(data, keep, (beat + 1) * 32 >= packet.length(), packet.user, packet.through,
                     taken);
          if (!taken)
            break;
        end
        tx_busy = 0;
        tx_done++;
      end
    end
  end

  function automatic void queue_packet(kscp_packet packet);
    tx_queue.push_back(packet);
    tx_queued++;
  endfunction

  task automatic wait_sent();
    while (tx_done < tx_queued)
      @(negedge clk);
  endtask

  function automatic void queue_gap(int cycles);
    kscp_packet gap;
    gap = new();
    gap.gap = cycles;
    queue_packet(gap);
  endfunction

  task automatic send_packet(kscp_packet packet);
    queue_packet(packet);
    wait_sent();
  endtask

  function automatic void flush_transmitter();
    tx_queue.delete();
    tx_done = tx_queued - (tx_busy ? 1 : 0);
  endfunction

  task automatic run_stim();
    logic [327:0] record;
    logic [31:0] value;
    bit taken;
    @(negedge clk);
    for (int line = 0; line < STIM_DEPTH; line++) begin
      record = stim_mem[line];
      case (record[327:320])
        8'h01: begin
          drive_beat(record[255:0], record[287:256], record[312], record[304:288], record[313],
                     taken);
        end
        8'h02, 8'h06:
          idle(record[31:0]);
        8'h03: begin
          cfg_write(record[41:32], record[31:0]);
          @(negedge clk);
        end
        8'h04: begin
          cfg_read(record[41:32], value);
          if (((value ^ record[31:0]) & record[287:256]) != 0)
            fail($sformatf("stimulus line %0d: register %h read %h, expected %h under mask %h",
                           line + 1, record[41:32], value, record[31:0], record[287:256]));
          @(negedge clk);
        end
        8'h05:
          drain();
        8'h07: begin
          check_leftovers();
          if (record[1:0] == 2'b11 && record[47:32] != 0)
            reset_overlap(record[2], int'(record[47:32]));
          else
            reset_pulse(record[0], record[1]);
          exp_next = load_expected(exp_next);
        end
        8'hFF:
          return;
        default: begin
          fatal($sformatf("stimulus line %0d: unknown op %h", line + 1, record[327:320]));
        end
      endcase
    end
  endtask

  // REGISTER PORT
  function automatic void reset_shadow();
    for (int i = 0; i < 1024; i++)
      shadow[i] = '0;
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_LIFETIME] = 32'd1000;
    shadow[REG_PENDING_TIMEOUT] = 32'd100;
    shadow[REG_IDLE_TIMEOUT] = 32'd100000;
    shadow[REG_TICK_SHIFT] = 32'd16;
    shadow[REG_INITACK_ARWND] = 32'd65536;
    shadow[REG_INITACK_STREAMS] = 32'h000A_000A;
    shadow[REG_BACKLOG_THRESHOLD] = BACKLOG_RESET;
    key_value[0] = '0;
    key_value[1] = '0;
    key_valid[0] = 0;
    key_valid[1] = 0;
  endfunction

  // One process drives the register port. The request is dropped in the cycle after
  // cfg_ack, as a master clocked by cfg_clk would. A request may wait for a reset to
  // end and is then raised on the very edge where it rises.
  typedef struct {
    logic       write;
    logic [9:0] address;
    logic [31:0] wdata;
    int         start;                  // 0 next cfg_clk edge, 1 rst_n rising, 2 cfg_rst_n rising
  } cfg_request_t;

  cfg_request_t cfg_requests [$];
  logic [31:0]  cfg_results [$];
  int           cfg_waits [$];
  event         cfg_kick;
  int           cfg_waited;             // cycles the last access waited for cfg_ack

  function automatic bit is_configuration(logic [9:0] address);
    return address == REG_CONTROL || (address >= REG_KEY0 && address < REG_KEY1 + 4) ||
           (address >= REG_LIFETIME && address <= REG_BACKLOG_THRESHOLD);
  endfunction

  initial begin : register_master
    cfg_request_t request;
    int waited;
    bit snapshot_quiet;
    forever begin
      while (cfg_requests.size() == 0)
        @(cfg_kick);
      request = cfg_requests.pop_front();
      case (request.start)
        1: if (!rst_n) @(posedge rst_n);
        2: if (!cfg_rst_n) @(posedge cfg_rst_n);
        default: @(negedge cfg_clk);
      endcase
      snapshot_quiet = cfg_cycle - configuration_written > 24 && cfg_cycle - any_reset_last > 24;
      cfg_req = 1'b1;
      cfg_we = request.write;
      cfg_addr = request.address;
      cfg_wdata = request.wdata;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (waited > CFG_ACK_TIMEOUT) begin
          fatal($sformatf("no cfg_ack for register %h", request.address));
        end
      end while (cfg_ack !== 1'b1);
      cfg_results.push_back(cfg_rdata);
      cfg_waits.push_back(waited);
      if (verbose)
        $display("register %h %s %h after %0d cycles", request.address,
                 request.write ? "written" : "read", request.write ? request.wdata : cfg_rdata, waited);
      // Register port answer times. A write to the configuration may wait for a
      // snapshot in flight, which can only follow a reset or an earlier such write.
      if (cfg_cycle - cfg_reset_last > 12) begin
        if (request.address >= REG_COUNT && request.address < REG_COUNT + 16 ||
            request.write && is_configuration(request.address) && !snapshot_quiet) begin
          if (waited > 10)
            fail($sformatf("register %h answered after %0d cycles", request.address, waited));
        end else if (waited > 3) begin
          fail($sformatf("register %h answered after %0d cycles", request.address, waited));
        end
      end
      if (request.write && is_configuration(request.address))
        configuration_written = cfg_cycle;
      if (request.write)
        note_write(request.address, request.wdata);
      @(negedge cfg_clk);
      cfg_req = 1'b0;
    end
  end

  // Callers take turns, so answers come back in the order of the requests.
  function automatic void cfg_post(logic write, logic [9:0] address, logic [31:0] wdata, int start);
    cfg_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.start = start;
    cfg_requests.push_back(request);
    -> cfg_kick;
  endfunction

  function automatic logic [31:0] cfg_take();
    cfg_waited = cfg_waits.pop_front();
    return cfg_results.pop_front();
  endfunction

  task automatic cfg_access(logic write, logic [9:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, input int start = 0);
    cfg_post(write, address, wdata, start);
    while (cfg_results.size() == 0)
      @(negedge clk);
    rdata = cfg_take();
  endtask

  task automatic cfg_write(logic [9:0] address, logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused);
  endtask

  task automatic cfg_read(logic [9:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, '0, value);
  endtask

  function automatic void note_write(logic [9:0] address, logic [31:0] value);
    int index;
    int word;
    if (!cfg_rst_n)
      return;
    if (address == REG_TICK_SHIFT && value != shadow[REG_TICK_SHIFT])
      tick_fixed = 0;
    shadow[address] = value;
    if (address >= REG_KEY0 && address < REG_KEY1 + 4) begin
      index = (address - REG_KEY0) / 4;
      word = (address - REG_KEY0) % 4;
      key_value[index][32*word +: 32] = value;
      key_valid[index] = (word == 3);
      if (word == 3)
        signing_keys[index].push_back(key_value[index]);
    end
  endfunction

  // SELF TEST
  function automatic void self_test();
    byte unsigned message[$];
    logic [127:0] key;
    if (crc32c_string("123456789") != 32'hE306_9283)
      fail("bench CRC32c check value wrong");
    for (int i = 0; i < 16; i++)
      key[8*i +: 8] = i;
    for (int i = 0; i < 15; i++)
      message.push_back(i);
    if (siphash24(key, message) != 64'ha129ca6149be45e5)
      fail("bench SipHash-2-4 test vector wrong");
  endfunction

  // RESETS
  function automatic int reset_clk_cycles();
    int cycles;
    cycles = $rtoi($ceil(RESET_NS / period_ns));
    return cycles < 8 ? 8 : cycles;
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    initack_index = -1;
    epoch_count = 0;
    #(RESET_NS + 1.0);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reset_shadow();
    signing_keys[0].delete();
    signing_keys[1].delete();
  endtask


  // PEER
  int  peer_handles;
  bit  answer_check;                    // slice idle, so answer times are bounded

  function automatic kscp_assoc new_assoc(logic [15:0] handle);
    kscp_assoc a;
    a = new();
    a.handle = handle;
    a.client_port = 16'd5000 + handle;
    a.server_port = 16'd3868 + handle;
    a.client_tag = {handle, 16'hC1A7} ^ 32'h0005_0000;
    a.window = 32'd200000 + handle;
    a.os = 16'd16;
    a.mis = 16'd12;
    a.client_itsn = 32'h1000_0000 + handle;
    a.client_tsn = a.client_itsn;
    a.server_tag = {16'h5E7E, handle};
    a.server_itsn = 32'hFFFF_FF00 - {handle, 8'h00};
    a.server_tsn = a.server_itsn;
    for (int i = 0; i < 24; i++)
      a.server_cookie.push_back(8'hA0 + i + handle[3:0]);
    return a;
  endfunction

  task automatic wait_capture(logic [16:0] user, int timeout, output kscp_packet packet);
    int waited;
    waited = 0;
    packet = null;
    while (captured[int'(user)].size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        capture_left[int'(user)] = 0;
        return;
      end
    end
    packet = captured[int'(user)].pop_front();
  endtask

  task automatic wait_expected_ok(int timeout, string what, output bit ok);
    int errors_then;
    errors_then = errors;
    wait_expected(timeout, what);
    ok = (errors == errors_then);
  endtask

  task automatic wait_expected(int timeout, string what);
    int waited;
    waited = 0;
    while (expected_left > 0 && waited <= timeout) begin
      @(negedge clk);
      waited++;
    end
    if (verbose)
      $display("%s: %0d expected packets left after %0d cycles", what, expected_left, waited);
    if (expected_left > 0) begin
      fail({what, ": expected packets missing"});
      check_leftovers();
    end
  endtask

  task automatic check_answer_time(kscp_packet reply, int bound, string what);
    int time_taken;
    time_taken = int'(reply.first_cycle - last_in);
    if (!answer_check || backpressure_on)
      return;
    if (!answer_max.exists(what) || time_taken > answer_max[what])
      answer_max[what] = time_taken;
    if (time_taken > bound)
      fail($sformatf("%s answered after %0d cycles, bound %0d", what, time_taken, bound));
  endtask

  // The timestamp counts ticks from the end of rst_n; one tick either way covers the
  // snapshot's travel and the time from signing to output.
  function automatic bit timestamp_fits(logic [31:0] ts_word, longint seen);
    longint ticks;
    longint stamp;
    int shift;
    shift = shadow[REG_TICK_SHIFT][4:0];
    shift = shift < 4 ? 4 : (shift > 24 ? 24 : shift);
    ticks = (seen - rst_release) >> shift;
    stamp = ts_word[30:0];
    return stamp >= ticks - 1 && stamp <= ticks;
  endfunction

  // The slice's INIT-ACK against the INIT that caused it. Takes T and the cookie.
  function automatic bit initack_fits(kscp_assoc a, kscp_packet reply, logic [127:0] key,
                                      bit key_index);
    // A wrong field is reported, and the handshake goes on with the slice's own cookie
    // unless the packet is no INIT-ACK at all.
    a.tag = reply.get32(16);
    a.cookie.delete();
    for (int i = 0; i < 28; i++)
      a.cookie.push_back(reply.get8(36 + i));
    if (!is_slice_initack(reply)) begin
      fail($sformatf("handle %h: INIT answered by %s", a.handle, packet_head(reply)));
      return 0;
    end
    if (reply.get16(0) != a.server_port || reply.get16(2) != a.client_port ||
        reply.get32(4) != a.client_tag || reply.get8(13) != 8'h00 ||
        reply.get32(20) != shadow[REG_INITACK_ARWND] ||
        reply.get32(24) != shadow[REG_INITACK_STREAMS] || reply.get32(28) != a.tag ||
        a.tag[31:30] != 2'b00 || a.tag[29:11] == '0 ||
        reply.get32(36) != a.client_tag || reply.get32(40) != a.window ||
        reply.get16(44) != a.os || reply.get16(46) != a.mis ||
        reply.get32(48) != a.client_itsn)
      fail($sformatf("INIT-ACK on handle %h has wrong fields: %s %s", a.handle,
                     packet_words(reply, 0), packet_words(reply, 32)));
    if (tick_fixed && !timestamp_fits(reply.get32(52), reply.first_cycle))
      fail($sformatf("INIT-ACK on handle %h: timestamp %0d, %0d cycles after rst_n at a tick of %0d",
                     a.handle, reply.get32(52) & 32'h7FFF_FFFF, reply.first_cycle - rst_release,
                     1 << shadow[REG_TICK_SHIFT][4:0]));
    if (reply.get8(52) >> 7 != key_index)
      fail($sformatf("INIT-ACK signed with key index %0d, CONTROL gives %0d",
                     reply.get8(52) >> 7, key_index));
    else if (initack_mac(reply, key) != initack_mac_field(reply))
      fail($sformatf("INIT-ACK on handle %h: MAC %h, expected %h under key %h", a.handle,
                     initack_mac_field(reply), initack_mac(reply, key), key));
    return 1;
  endfunction

  // The INIT sent to the server against the cookie it came from.
  function automatic bit server_init_fits(kscp_assoc a, kscp_packet reply, int attempt);
    a.server_side_tag = {attempt[1:0], a.tag[29:0]};
    if (reply.length() != 32 || reply.get32(12) != {8'd1, 8'd0, 16'd20}) begin
      fail($sformatf("handle %h: COOKIE-ECHO answered by %s", a.handle, packet_head(reply)));
      return 0;
    end
    if (reply.get16(0) != a.client_port || reply.get16(2) != a.server_port ||
        reply.get32(4) != 32'h0 || reply.get32(16) != a.server_side_tag ||
        reply.get32(20) != a.window || reply.get16(24) != a.os || reply.get16(26) != a.mis ||
        reply.get32(28) != a.client_itsn)
      fail($sformatf("INIT to the server on handle %h has wrong fields: %s", a.handle,
                     packet_words(reply, 0)));
    return 1;
  endfunction

  // INIT to INIT-ACK. The key is the one that must sign, or absent when none may.
  task automatic peer_init(kscp_assoc a, logic [127:0] key, bit key_index, bit answered,
                           output bit ok);
    kscp_packet reply;
    logic [16:0] reply_user;
    ok = 0;
    reply_user = {a.handle, 1'b1};
    capture_left[int'(reply_user)] = 1;
    send_packet(a.client_init());
    wait_capture(reply_user, answered ? REPLY_TIMEOUT : 150, reply);
    if (!answered) begin
      if (reply != null)
        fail($sformatf("INIT on handle %h answered, none expected", a.handle));
      return;
    end
    if (reply == null) begin
      fail($sformatf("INIT on handle %h not answered", a.handle));
      return;
    end
    check_answer_time(reply, ANSWER_INIT, "INIT");
    ok = initack_fits(a, reply, key, key_index);
  endtask

  // COOKIE-ECHO to the INIT sent to the server.
  task automatic peer_echo(kscp_assoc a, int attempt, output bit ok);
    kscp_packet reply;
    logic [16:0] reply_user;
    ok = 0;
    reply_user = {a.handle, 1'b0};
    capture_left[int'(reply_user)] = 1;
    send_packet(a.client_cookie_echo());
    wait_capture(reply_user, REPLY_TIMEOUT, reply);
    if (reply == null) begin
      fail($sformatf("COOKIE-ECHO on handle %h not answered", a.handle));
      return;
    end
    check_answer_time(reply, ANSWER_ECHO, "COOKIE-ECHO");
    ok = server_init_fits(a, reply, attempt);
  endtask

  task automatic peer_handshake(kscp_assoc a, logic [127:0] key, bit key_index,
                                output bit ok, input int addresses = 0);
    peer_init(a, key, key_index, 1, ok);
    if (!ok)
      return;
    peer_echo(a, 0, ok);
    if (!ok)
      return;
    expect_packet(a.server_cookie_echo());
    send_packet(a.server_initack(addresses));
    wait_expected_ok(REPLY_TIMEOUT, "server INIT-ACK", ok);
    if (!ok)
      return;
    expect_packet(a.cookie_ack(1));
    send_packet(a.cookie_ack(0));
    wait_expected_ok(REPLY_TIMEOUT, "server COOKIE-ACK", ok);
    a.open = ok;
  endtask

  // Back-to-back DATA and SACK on an open association, forwarded with rewrites. rst_n
  // abandons what is still queued.
  task automatic peer_stream(kscp_assoc a, int packets, int seed);
    kscp_packet sent;
    kscp_packet forwarded;
    int choice;
    for (int n = 0; n < packets; n++) begin
      choice = (n * 7 + seed) % 5;
      if (choice == 4)
        a.sack_pair(sent, forwarded);
      else
        a.data_pair(choice[0], 12 + ((n * 13 + seed) % 70) * 4, sent, forwarded);
      expect_packet(forwarded);
      queue_packet(sent);
    end
    wait_sent();
  endtask

  task automatic wait_snapshot_body();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      cfg_read(REG_STATUS, status);
      if (status[STATUS_COPIED] && !status[5] && !status[STATUS_CLK_RESET])
        return;
    end
    fail("configuration snapshot never arrived");
  endtask

  task automatic write_key(int index, logic [127:0] key);
    for (int word = 0; word < 4; word++)
      cfg_write((index ? REG_KEY1 : REG_KEY0) + word, key[32*word +: 32]);
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    cfg_read(REG_COUNT + index, value);
  endtask

  task automatic expect_counter(int index, logic [31:0] value, string what);
    logic [31:0] got;
    read_counter(index, got);
    if (got !== value)
      fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, got, value));
  endtask

  function automatic logic [127:0] bench_key(int seed);
    logic [127:0] key;
    for (int i = 0; i < 4; i++)
      key[32*i +: 32] = 32'h9E37_79B9 * (seed * 4 + i + 1);
    return key;
  endfunction

  // RESET PROGRAM
  // Resets are applied on a clk falling edge for exactly the minimum length. rst_n
  // loses everything in flight, so expectations are dropped when it falls.
  function automatic void clk_reset_falls();
    rst_n = 1'b0;
    initack_index = -1;
    foreach (record_held[i])
      record_held[i] = 0;
    flush_expected();
    flush_transmitter();
    latency_on = latency_wanted;
  endfunction

  function automatic void cfg_reset_falls();
    cfg_rst_n = 1'b0;
    if (shadow[REG_TICK_SHIFT] != 32'd16)
      tick_fixed = 0;
    reset_shadow();
  endfunction

  task automatic reset_pulse(bit clk_reset, bit cfg_reset, input kscp_packet first = null);
    if (clk_reset)
      clk_reset_falls();
    if (cfg_reset)
      cfg_reset_falls();
    if (clk_reset && cfg_reset)
      tick_fixed = 1;
    if (cfg_reset)
      epoch_count = 0;
    else if (clk_reset)
      epoch_count = (epoch_count + 1) % 65536;
    repeat (reset_clk_cycles() - 1) @(negedge clk);
    if (first != null)
      queue_packet(first);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // One reset falls stagger cycles after the other and rises as long after it, so each
  // lasts exactly the minimum and the two overlap. An rst_n that overlaps cfg_rst_n is
  // not counted in EPOCH.
  task automatic reset_overlap(bit clk_first, int stagger);
    int length;
    length = reset_clk_cycles();
    if (stagger >= length) begin
      fatal($sformatf("resets %0d cycles apart do not overlap", stagger));
      return;
    end
    if (clk_first)
      clk_reset_falls();
    else
      cfg_reset_falls();
    repeat (stagger) @(negedge clk);
    if (clk_first)
      cfg_reset_falls();
    else
      clk_reset_falls();
    tick_fixed = 1;
    epoch_count = 0;
    repeat (length - stagger) @(negedge clk);
    if (clk_first)
      rst_n = 1'b1;
    else
      cfg_rst_n = 1'b1;
    repeat (stagger) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // s_axis_tready must be high again within 8 cycles of rst_n rising.
  task automatic check_ready_after_reset();
    bit seen;
    seen = 0;
    for (int i = 0; i < 9 && !seen; i++) begin
      settle();
      seen = (s_axis_tready === 1'b1);
      @(negedge clk);
    end
    if (!seen)
      fail("s_axis_tready not back within 8 cycles of rst_n rising");
  endtask

  // INIT whose outcome the register shadows decide.
  task automatic init_by_shadow_body(kscp_assoc a, output bit ok);
    bit index;
    index = shadow[REG_CONTROL][0];
    peer_init(a, key_value[index], index, key_valid[index], ok);
  endtask

  task automatic open_assoc_body(output kscp_assoc a, input int addresses);
    bit ok;
    bit index;
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    index = shadow[REG_CONTROL][0];
    answer_check = 1;
    peer_handshake(a, key_value[index], index, ok, addresses);
    answer_check = 0;
    if (!ok)
      fail($sformatf("handshake on handle %h failed", a.handle));
  endtask

  task automatic configure_body(int seed, bit index);
    write_key(index, bench_key(seed));
    cfg_write(REG_CONTROL, {31'd0, index});
    wait_snapshot_body();
  endtask

  task automatic test_resets();
    kscp_assoc a;
    kscp_assoc b;
    kscp_packet sent;
    kscp_packet forwarded;
    logic [31:0] value;
    logic [31:0] no_key;
    longint stalls;
    bit ok;
    int span;
    int step;
    if (!$value$plusargs("sweep_span=%d", span))
      span = 48;
    if (!$value$plusargs("sweep_step=%d", step))
      step = 1;
    run_case("resets");

    // rst_n alone in mid-traffic, then an INIT offered and a counter read in the
    // first cycle after it
    configure(1, 0);
    open_assoc(a);
    b = new_assoc(16'h00F1);
    capture_left[int'({b.handle, 1'b1})] = 1;
    fork
      peer_stream(a, 60, 1);
      begin
        repeat (70) @(negedge clk);
        reset_pulse(1, 0, b.client_init());
        fork
          begin
            cfg_access(1'b0, REG_COUNT + COUNT_INIT_NO_KEY, '0, value, 1);
            if (value !== 0)
              fail($sformatf("counter read just after rst_n gave %h", value));
          end
          check_ready_after_reset();
        join
      end
    join
    wait_sent();
    repeat (150) @(negedge clk);
    if (captured[int'({b.handle, 1'b1})].size() != 0)
      fail("INIT answered before the snapshot that follows rst_n");
    capture_left[int'({b.handle, 1'b1})] = 0;
    expect_counter(COUNT_INIT_NO_KEY, 1, "INIT before the snapshot");
    wait_snapshot();
    a.data_pair(0, 20, sent, forwarded);
    sent.through = 0;
    send_packet(sent);
    repeat (60) @(negedge clk);
    expect_counter(COUNT_UNKNOWN_TAG, 1, "DATA of an association older than rst_n");
    open_assoc(b);

    // cfg_rst_n alone in mid-traffic: forwarding goes on untouched
    stalls = stall_cycles;
    fork
      peer_stream(b, 80, 2);
      begin
        repeat (90) @(negedge clk);
        reset_pulse(0, 1);
        cfg_access(1'b0, REG_LIFETIME, '0, value, 2);
        if (value !== 32'd1000)
          fail($sformatf("LIFETIME read just after cfg_rst_n gave %h", value));
        if (cfg_waited > 7)
          fail($sformatf("first access after cfg_rst_n took %0d cycles", cfg_waited));
      end
    join
    wait_expected(REPLY_TIMEOUT, "forwarding through cfg_rst_n");
    if (stall_cycles != stalls)
      fail($sformatf("ingress stalled %0d cycles during cfg_rst_n", stall_cycles - stalls));
    wait_snapshot();
    peer_stream(b, 6, 3);
    wait_expected(REPLY_TIMEOUT, "forwarding after the keyless snapshot");
    read_counter(COUNT_INIT_NO_KEY, no_key);
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    init_by_shadow(a, ok);
    expect_counter(COUNT_INIT_NO_KEY, no_key + 1, "INIT after cfg_rst_n");
    configure(2, 1);
    open_assoc(a, 1);

    // both together in mid-traffic
    fork
      peer_stream(a, 60, 4);
      begin
        repeat (50) @(negedge clk);
        reset_pulse(1, 1);
        fork
          begin
            cfg_access(1'b0, REG_ID, '0, value, 1);
            if (value !== ID_VALUE)
              fail($sformatf("ID read just after both resets gave %h", value));
          end
          check_ready_after_reset();
        join
      end
    join
    wait_sent();
    configure(3, 0);
    open_assoc(a, 2);
    peer_stream(a, 10, 5);
    wait_expected(REPLY_TIMEOUT, "traffic after both resets");

    // key snapshot with a reset at each cycle of its transfer, then a counter read
    for (int d = 0; d < span; d += step)
      snapshot_sweep(d, 1, 100 + d);
    for (int d = 0; d < span; d += step)
      snapshot_sweep(d, 0, 300 + d);
    for (int d = 0; d < span; d += step)
      counter_sweep(d, 1);
    for (int d = 0; d < span; d += step)
      counter_sweep(d, 0);
    configure(7, 0);
    open_assoc(a);
    peer_stream(a, 10, 6);
    wait_expected(REPLY_TIMEOUT, "traffic after the sweeps");
  endtask

  task automatic snapshot_sweep(int delay, bit clk_reset, int seed);
    logic [127:0] key;
    kscp_assoc a;
    bit ok;
    key = bench_key(seed);
    for (int word = 0; word < 3; word++)
      cfg_write(REG_KEY0 + word, key[32*word +: 32]);
    fork
      cfg_write(REG_KEY0 + 3, key[127:96]);
      begin
        @(negedge cfg_clk);
        @(negedge clk);
        repeat (delay) @(negedge clk);
        reset_pulse(clk_reset, !clk_reset);
      end
    join
    repeat (60) @(negedge clk);
    wait_snapshot();
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    init_by_shadow(a, ok);
    if (!ok && key_valid[shadow[REG_CONTROL][0]])
      $display("snapshot sweep: reset %s at %0d cycles", clk_reset ? "rst_n" : "cfg_rst_n", delay);
  endtask

  // Bad checksums give the counter a known value, and neither reset may hang the read.
  task automatic counter_sweep(int delay, bit clk_reset);
    kscp_packet packet;
    logic [31:0] previous;
    logic [31:0] value;
    int bad;
    bad = 1 + delay % 3;
    for (int i = 0; i < bad; i++) begin
      packet = new();
      packet.header(16'h0EEE, 0, 16'd1, 16'd2, 32'h0000_1234);
      packet.data_chunk(32'd7, 16);
      packet.seal();
      packet.put8(9, packet.get8(9) ^ 8'h01);
      queue_packet(packet);
    end
    wait_sent();
    repeat (20) @(negedge clk);
    read_counter(0, previous);
    fork
      read_counter(0, value);
      begin
        @(negedge cfg_clk);
        repeat (delay) @(negedge clk);
        reset_pulse(clk_reset, !clk_reset);
      end
    join
    if (clk_reset ? (value !== previous && value !== 0) : value !== previous)
      fail($sformatf("counter read across %s at %0d cycles gave %0d, counter was %0d",
                     clk_reset ? "rst_n" : "cfg_rst_n", delay, value, previous));
  endtask

  // COOKIE-ECHO FLOOD
  // Forged COOKIE-ECHOs at line rate between forwarded packets. Each forged one is
  // dropped once, for lack of a queue place or for its MAC, and ingress only stalls
  // in counted bank-steal cycles.
  task automatic cookie_flood(int echoes);
    kscp_assoc a;
    kscp_assoc forger;
    kscp_packet sent;
    kscp_packet forwarded;
    logic [31:0] full_before, mac_before, steal_before, full_after, mac_after, steal_after;
    longint stalls;
    configure(11, 1);
    open_assoc(a);
    forger = new_assoc(16'h0ACE);
    read_counter(COUNT_ECHO_QUEUE_FULL, full_before);
    read_counter(COUNT_ECHO_BAD_MAC, mac_before);
    read_counter(COUNT_BANK_STEAL, steal_before);
    stalls = stall_cycles;
    for (int n = 0; n < echoes; n++) begin
      forger.tag = {2'b00, 19'(n * 2654435 + 1), 11'(n)};
      forger.cookie.delete();
      for (int i = 0; i < 28; i++)
        forger.cookie.push_back(8'(n * 31 + i));
      forger.cookie[16] = {1'b1, 7'h00};
      forger.cookie[17] = 8'h00;
      forger.cookie[18] = 8'h00;
      forger.cookie[19] = 8'h00;
      queue_packet(forger.client_cookie_echo());
      if (n % 4 == 3) begin
        a.data_pair(n % 8 == 3, 40, sent, forwarded);
        expect_packet(forwarded);
        queue_packet(sent);
      end
    end
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "forwarded traffic in the COOKIE-ECHO flood");
    repeat (400) @(negedge clk);
    stalls = stall_cycles - stalls;
    read_counter(COUNT_ECHO_QUEUE_FULL, full_after);
    read_counter(COUNT_ECHO_BAD_MAC, mac_after);
    read_counter(COUNT_BANK_STEAL, steal_after);
    $display("cookie flood: %0d COOKIE-ECHOs, %0d queue full, %0d bad MAC, %0d stalls, %0d steals",
             echoes, full_after - full_before, mac_after - mac_before, stalls,
             steal_after - steal_before);
    if (full_after - full_before == 0)
      fail("COOKIE-ECHO flood: no excess counted in echo_queue_full");
    if ((full_after - full_before) + (mac_after - mac_before) != echoes)
      fail("COOKIE-ECHO flood: drops do not add up to the forged COOKIE-ECHOs");
    if (stalls != longint'(steal_after - steal_before))
      fail("COOKIE-ECHO flood: ingress stalled outside counted bank steals");
  endtask

  // INIT FLOOD
  // One-beat INITs back to back on eight handles. Every INIT-ACK is checked against
  // its INIT, and the rate is taken between the first and the last.
  task automatic init_flood(int inits);
    kscp_assoc a [8];
    kscp_packet reply;
    logic [31:0] busy_before, busy_after, sent_before, sent_after;
    int answered;
    configure(21, 0);
    read_counter(COUNT_INIT_BUSY, busy_before);
    read_counter(COUNT_INITACK_SENT, sent_before);
    initack_count = 0;
    for (int h = 0; h < 8; h++) begin
      a[h] = new_assoc(16'h0200 + h);
      capture_left[int'({a[h].handle, 1'b1})] = inits;
    end
    for (int n = 0; n < inits; n++) begin
      a[n % 8].client_tag = 32'h7000_0000 + n;
      queue_packet(a[n % 8].client_init());
    end
    wait_sent();
    repeat (600) @(negedge clk);
    answered = 0;
    for (int h = 0; h < 8; h++) begin
      while (captured[int'({a[h].handle, 1'b1})].size() > 0) begin
        reply = captured[int'({a[h].handle, 1'b1})].pop_front();
        answered++;
        if (!is_slice_initack(reply) || reply.get32(4) != reply.get32(36) ||
            reply.get32(4) < 32'h7000_0000 || reply.get32(4) >= 32'h7000_0000 + inits ||
            (reply.get32(4) - 32'h7000_0000) % 8 != h)
          fail($sformatf("INIT flood: reply on handle %h fits no INIT: %s", a[h].handle,
                         packet_head(reply)));
      end
      capture_left[int'({a[h].handle, 1'b1})] = 0;
    end
    read_counter(COUNT_INIT_BUSY, busy_after);
    read_counter(COUNT_INITACK_SENT, sent_after);
    $display("INIT flood: %0d INITs, %0d answered, %0d init_busy, %0d initack_sent",
             inits, answered, busy_after - busy_before, sent_after - sent_before);
    if (answered + (busy_after - busy_before) != inits)
      fail("INIT flood: answers and init_busy do not add up to the INITs");
    if (sent_after - sent_before != answered)
      fail("INIT flood: initack_sent differs from the INIT-ACKs seen");
  endtask

  // One INIT every 16 cycles is within the sign rate, so each is answered in order, and
  // the allocator's pointer passes once round the whole table.
  task automatic init_stream(int inits);
    kscp_assoc a;
    kscp_packet packet;
    kscp_packet reply;
    logic [31:0] busy_before, busy_after;
    int answered;
    a = new_assoc(16'h0300);
    read_counter(COUNT_INIT_BUSY, busy_before);
    capture_left[int'({a.handle, 1'b1})] = inits;
    for (int n = 0; n < inits; n++) begin
      a.client_tag = 32'h7200_0000 + n;
      packet = a.client_init();
      packet.gap = 15;
      queue_packet(packet);
    end
    wait_sent();
    repeat (600) @(negedge clk);
    answered = 0;
    while (captured[int'({a.handle, 1'b1})].size() > 0) begin
      reply = captured[int'({a.handle, 1'b1})].pop_front();
      if (!is_slice_initack(reply) || reply.get32(4) != 32'h7200_0000 + answered)
        fail($sformatf("INIT stream: reply %0d fits no INIT: %s", answered, packet_head(reply)));
      answered++;
    end
    capture_left[int'({a.handle, 1'b1})] = 0;
    read_counter(COUNT_INIT_BUSY, busy_after);
    $display("INIT stream: %0d INITs, %0d answered, %0d init_busy", inits, answered,
             busy_after - busy_before);
    if (answered != inits || busy_after != busy_before)
      fail("INIT stream: an INIT within the sign rate was not answered");
  endtask

  // Four valid COOKIE-ECHOs back to back fill the verify queue, and each INIT to the
  // server must carry its own client's fields.
  task automatic echo_burst();
    kscp_assoc a [4];
    kscp_packet reply;
    bit ok;
    bit index;
    index = shadow[REG_CONTROL][0];
    for (int i = 0; i < 4; i++) begin
      peer_handles++;
      a[i] = new_assoc(16'h0100 + peer_handles);
      peer_init(a[i], key_value[index], index, 1, ok);
    end
    for (int i = 0; i < 4; i++) begin
      capture_left[int'({a[i].handle, 1'b0})] = 1;
      queue_packet(a[i].client_cookie_echo());
    end
    wait_sent();
    for (int i = 0; i < 4; i++) begin
      wait_capture({a[i].handle, 1'b0}, REPLY_TIMEOUT, reply);
      if (reply == null)
        fail($sformatf("COOKIE-ECHO %0d of a burst not answered", i));
      else
        void'(server_init_fits(a[i], reply, 0));
    end
  endtask

  // REGISTER CHECKS
  task automatic check_register_map();
    logic [31:0] value;
    logic [31:0] writable [8];
    logic [9:0]  address [8];
    logic [9:0]  unmapped [5];
    unmapped = '{10'h00C, 10'h017, 10'h01F, 10'h030, 10'h3FF};
    address = '{REG_CONTROL, REG_LIFETIME, REG_PENDING_TIMEOUT, REG_IDLE_TIMEOUT,
                REG_TICK_SHIFT, REG_INITACK_ARWND, REG_INITACK_STREAMS, REG_BACKLOG_THRESHOLD};
    writable = '{32'h1, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h1F, 32'hFFFF_FFFF,
                 32'hFFFF_FFFF, 32'h3FF};
    cfg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    expect_epoch("register map");
    cfg_write(REG_EPOCH, 32'hFFFF_FFFF);
    expect_epoch("register map, after a write to EPOCH");
    for (int i = 0; i < 8; i++) begin
      cfg_read(address[i], value);
      if (value !== shadow[address[i]])
        fail($sformatf("register %h resets to %h, expected %h", address[i], value, shadow[address[i]]));
      cfg_write(address[i], 32'hA5C3_5A3C);
      cfg_read(address[i], value);
      if (value !== (32'hA5C3_5A3C & writable[i]))
        fail($sformatf("register %h reads %h after writing a5c35a3c", address[i], value));
      cfg_write(address[i], ~32'hA5C3_5A3C);
      cfg_read(address[i], value);
      if (value !== (~32'hA5C3_5A3C & writable[i]))
        fail($sformatf("register %h reads %h after writing 5a3ca5c3", address[i], value));
    end
    reset_registers();
    cfg_read(REG_STATUS, value);
    if (value[STATUS_KEY1_VALID] !== 1'b0 || value[STATUS_KEY0_VALID] !== 1'b0)
      fail($sformatf("STATUS %h shows a key valid after reset", value));
    for (int word = 0; word < 8; word++) begin
      cfg_write(REG_KEY0 + word, 32'h1234_5678 + word);
      cfg_read(REG_KEY0 + word, value);
      if (value !== 0)
        fail($sformatf("key word %h reads %h", REG_KEY0 + word, value));
      cfg_read(REG_STATUS, value);
      if (value[STATUS_KEY0_VALID] !== (word >= 3) || value[STATUS_KEY1_VALID] !== (word == 7))
        fail($sformatf("STATUS %h after writing key word %0d", value, word));
    end
    cfg_write(REG_KEY1, 32'h0);
    cfg_read(REG_STATUS, value);
    if (value[STATUS_KEY1_VALID] !== 1'b0 || value[STATUS_KEY0_VALID] !== 1'b1)
      fail($sformatf("STATUS %h after rewriting key 1 word 0", value));
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_read(unmapped[i], value);
      if (value !== 0)
        fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
    end
    for (int i = 0; i < 16; i++) begin
      cfg_read(REG_COUNT + i, value);
      if (value !== 0)
        fail($sformatf("counter %0d reads %0d after reset", i, value));
    end
  endtask

  task automatic reset_registers();
    logic [31:0] values [8];
    logic [9:0]  address [8];
    address = '{REG_CONTROL, REG_LIFETIME, REG_PENDING_TIMEOUT, REG_IDLE_TIMEOUT,
                REG_TICK_SHIFT, REG_INITACK_ARWND, REG_INITACK_STREAMS, REG_BACKLOG_THRESHOLD};
    values = '{32'd0, 32'd1000, 32'd100, 32'd100000, 32'd16, 32'd65536, 32'h000A_000A,
               BACKLOG_RESET};
    for (int i = 0; i < 8; i++)
      cfg_write(address[i], values[i]);
  endtask

  // Counters clear on write, and a counted bad checksum shows.
  task automatic check_counters();
    kscp_packet packet;
    for (int i = 0; i < 3; i++) begin
      packet = new();
      packet.header(16'h0EEE, 0, 16'd1, 16'd2, 32'h0000_1234);
      packet.data_chunk(32'd7, 16);
      packet.seal();
      packet.put8(8, packet.get8(8) ^ 8'h80);
      send_packet(packet);
    end
    repeat (30) @(negedge clk);
    expect_counter(0, 3, "three bad checksums");
    cfg_write(REG_COUNT, 32'h0);
    expect_counter(0, 0, "crc_bad after its clearing write");
  endtask

  // SUSTAINED WORKLOAD
  // Back-to-back DATA and SACK of mixed sizes on open associations, at one beat per
  // cycle, with handshakes mixed in as their replies come back. Replies are acted on
  // at once, and the transmitter is kept two packets ahead so that ingress never idles.
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Packet length in bytes: mostly short, some long, a few at the 9,216-byte limit.
  function automatic int filler_length();
    int unsigned pick;
    pick = next_random() % 100;
    if (pick < 30)
      return 32;
    if (pick < 55)
      return 36 + 4 * (next_random() % 16);
    if (pick < 80)
      return 100 + 4 * (next_random() % 72);
    if (pick < 95)
      return 400 + 4 * (next_random() % 300);
    if (pick < 99)
      return 1600 + 4 * (next_random() % 1000);
    return 9216;
  endfunction

  localparam int MIXED       = 0;
  localparam int ONE_BANK    = 1;
  localparam int HELD_OUTPUT = 2;

  task automatic sustained_workload(int window, int mode);
    kscp_assoc pool [$];
    kscp_assoc starting [$];
    int        step [$];
    kscp_packet awaited [$];
    kscp_packet bundled [$];
    longint    ticket [$];
    longint    sent_at [$];
    int        init_number [$];
    int        first_init;
    int        backlog_at;
    int        threshold;
    int        backlog_most;
    kscp_assoc a;
    kscp_packet reply;
    kscp_packet sent;
    kscp_packet forwarded;
    longint start;
    longint next_handshake;
    int handshakes;
    int refused;
    int packets;
    bit acted;
    logic [16:0] user;
    logic [31:0] steals;
    logic [31:0] busy;
    logic [31:0] busy_after;
    logic [31:0] value;
    longint stalls;
    int bank;
    random_state = 32'h2545_F491;
    configure(41, 0);
    for (int i = 0; i < 16; i++) begin
      open_assoc(a);
      pool.push_back(a);
    end
    wait_expected(REPLY_TIMEOUT, "workload set-up");

    // One-bank flood: traffic only on the bank that the next handshake will use, since
    // records are allocated in index order.
    if (mode == ONE_BANK) begin
      bank = (a.tag[10:0] + 1) % TABLE_BANKS;
      for (int i = pool.size() - 1; i >= 0; i--)
        if (pool[i].tag[10:0] % TABLE_BANKS != bank)
          pool.delete(i);
      if (pool.size() == 0) begin
        fail("no association in the flooded bank");
        return;
      end
    end
    handshakes = 0;
    refused = 0;
    packets = 0;
    threshold = effective_threshold(shadow[REG_BACKLOG_THRESHOLD]);
    backlog_most = 0;
    through_beats_in = 0;
    through_beats_out = 0;
    first_init = init_backlog.size();
    read_counter(COUNT_BANK_STEAL, steals);
    read_counter(COUNT_INIT_BUSY, busy);
    stalls = stall_cycles;
    measure_on = 1;
    start = cycle;
    next_handshake = cycle + 100;
    while (cycle - start < window || starting.size() > 0) begin
      if (backlog_estimate() > backlog_most)
        backlog_most = backlog_estimate();
      if (cycle - start > window + 4000) begin
        fail("workload handshakes did not complete");
        break;
      end
      if (tx_queue.size() >= 2) begin
        @(negedge clk);
        continue;
      end

      // replies of handshakes in progress
      acted = 0;
      for (int i = 0; i < starting.size() && !acted; i++) begin
        a = starting[i];
        case (step[i])
          0: begin
            user = {a.handle, 1'b1};
            if (sent_at[i] < 0 && tx_done >= ticket[i])
              sent_at[i] = cycle;
            backlog_at = -1;
            if (init_backlog.size() > first_init + init_number[i])
              backlog_at = init_backlog[first_init + init_number[i]];
            if (captured[int'(user)].size() > 0) begin
              reply = captured[int'(user)].pop_front();
              void'(initack_fits(a, reply, key_value[0], 0));
              if (backlog_at > threshold + BACKLOG_MARGIN)
                fail($sformatf("workload INIT answered with a backlog of about %0d beats, threshold %0d",
                               backlog_at, threshold));
              capture_left[int'({a.handle, 1'b0})] = 1;
              // every other COOKIE-ECHO carries DATA, which waits in the hold buffer
              bundled[i] = null;
              if (a.handle[0]) begin
                bundled[i] = a.client_cookie_echo(20 + 4 * (next_random() % 40));
                a.client_tsn++;
                queue_packet(bundled[i]);
              end else begin
                queue_packet(a.client_cookie_echo());
              end
              step[i] = 1;
              acted = 1;
            end else if (sent_at[i] >= 0 && cycle - sent_at[i] > REFUSED_WAIT) begin
              // With the output held back the backlog can pass BACKLOG_THRESHOLD, and
              // the INIT is then dropped as init_busy. A late INIT-ACK still fails as
              // unexpected.
              capture_left[int'(user)] = 0;
              refused++;
              if (mode != HELD_OUTPUT)
                fail($sformatf("workload INIT on handle %h not answered", a.handle));
              else if (backlog_at + BACKLOG_MARGIN < threshold)
                fail($sformatf("workload INIT refused with a backlog of about %0d beats, threshold %0d",
                               backlog_at, threshold));
              starting.delete(i);
              step.delete(i);
              awaited.delete(i);
              bundled.delete(i);
              ticket.delete(i);
              sent_at.delete(i);
              init_number.delete(i);
              acted = 1;
            end
          end
          1: begin
            user = {a.handle, 1'b0};
            if (captured[int'(user)].size() > 0) begin
              reply = captured[int'(user)].pop_front();
              void'(server_init_fits(a, reply, 0));
              awaited[i] = a.server_cookie_echo();
              expect_packet(awaited[i]);
              if (bundled[i] != null) begin
                bundled[i] = bundled[i].copy();
                bundled[i].put8(12, 8'd132);
                bundled[i].put32(4, a.server_tag);
                bundled[i].through = 0;
                bundled[i].seal();
                expect_packet(bundled[i]);
              end
              queue_packet(a.server_initack(handshakes % 3));
              step[i] = 2;
              acted = 1;
            end
          end
          2: begin
            if (awaited[i].matched) begin
              awaited[i] = a.cookie_ack(1);
              expect_packet(awaited[i]);
              queue_packet(a.cookie_ack(0));
              step[i] = 3;
              acted = 1;
            end
          end
          default: begin
            if (awaited[i].matched) begin
              if (mode != ONE_BANK)
                pool.push_back(a);
              starting.delete(i);
              step.delete(i);
              awaited.delete(i);
              bundled.delete(i);
              ticket.delete(i);
              sent_at.delete(i);
              init_number.delete(i);
              acted = 1;
            end
          end
        endcase
      end
      if (acted)
        continue;

      // a new handshake now and then, otherwise forwarded traffic
      if (cycle - start < window && cycle >= next_handshake && starting.size() < 3) begin
        peer_handles++;
        a = new_assoc(16'h0100 + peer_handles);
        capture_left[int'({a.handle, 1'b1})] = 1;
        queue_packet(a.client_init());
        starting.push_back(a);
        step.push_back(0);
        awaited.push_back(null);
        bundled.push_back(null);
        ticket.push_back(tx_queued);
        sent_at.push_back(-1);
        init_number.push_back(handshakes);
        handshakes++;
        next_handshake = cycle + 150 + next_random() % 200;
      end else if (cycle - start < window) begin
        a = pool[next_random() % pool.size()];
        if (mode == ONE_BANK)
          a.data_pair(next_random() % 2, 4, sent, forwarded);
        else if (next_random() % 8 == 0)
          a.sack_pair(sent, forwarded);
        else if (next_random() % 8 == 0)
          a.mixed_pair(next_random() % 2, next_random(), sent, forwarded);
        else
          a.data_pair(next_random() % 2, filler_length() - 28, sent, forwarded);
        expect_packet(forwarded);
        queue_packet(sent);
        packets++;
      end else begin
        @(negedge clk);
      end
    end
    wait_sent();
    measure_on = 0;
    wait_expected(REPLY_TIMEOUT, "sustained workload");
    stalls = stall_cycles - stalls;
    read_counter(COUNT_BANK_STEAL, value);
    $display("sustained workload: %0d packets, %0d handshakes started, %0d INITs refused, %0d associations",
             packets, handshakes, refused, pool.size());
    $display("sustained workload: egress backlog up to about %0d beats, threshold %0d",
             backlog_most, threshold);
    read_counter(COUNT_INIT_BUSY, busy_after);
    if (busy_after - busy != refused)
      fail($sformatf("workload: %0d INITs unanswered, init_busy counted %0d", refused,
                     busy_after - busy));
    if (handshakes == refused)
      fail("workload: no handshake completed");
    if (through_in.size() != 0)
      fail($sformatf("%0d pass-through inputs were never paired with an output", through_in.size()));
    $display("sustained workload: ingress stalled %0d cycles, bank_steal counted %0d", stalls,
             value - steals);
    if (mode != HELD_OUTPUT && stalls != longint'(value - steals))
      fail($sformatf("ingress stalled %0d cycles with m_axis_tready high, bank_steal counted %0d",
                     stalls, value - steals));
    if (mode == ONE_BANK && value == steals)
      fail("one-bank flood: no bank steal counted");
  endtask

  // MIXED FLOOD
  // Forwarded packets of 11 beats, each followed by a one-beat INIT, back to back with
  // m_axis_tready high. Every INIT answered adds a two-beat INIT-ACK, so 13 beats must
  // leave in 12 cycles and the egress backlog grows by one beat in 12 until the
  // threshold refuses INITs. A threshold above 400 acts as 400, which keeps the backlog
  // under the 496 beats at which ingress is held back. Where it does not, the backlog
  // reaches 496 after about 6,000 cycles, or later where the sign queue refuses INITs,
  // so the rate is taken from cycle 8,000.
  localparam int FLOOD_FILL    = 8000;   // cycles before the rate is taken
  localparam int FLOOD_WINDOW  = 3000;
  localparam int FLOOD_PAYLOAD = 320;    // DATA bytes, 348-byte packets of 11 beats
  localparam int FLOOD_POOL    = 4;

  int flood_answered [$];               // numbers of the INITs answered in the last flood
  int bound_answered [$];               // the same for the last flood at BACKLOG_BOUND
  bit bound_flooded;

  // With write 0 the register is left as it is, and threshold is what it must read.
  task automatic mixed_flood(int threshold, bit write);
    kscp_assoc pool [FLOOD_POOL];
    kscp_assoc client;
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet reply;
    logic [16:0] user;
    logic [31:0] busy_before, busy_after, sent_before, sent_after, steals_before, steals_after;
    longint start;
    longint window_start;
    longint stalls_start;
    longint stalls_window;
    longint first_hold;
    int first_init;
    int inits;
    int answered;
    int number;
    int previous;
    int backlog_at;
    int backlog_most;
    int effective;
    int over;
    int over_most;
    longint rate;

    // Both resets fall on one phase of cfg_clk, so that every flood starts from the same
    // state and floods at two thresholds can be compared INIT by INIT.
    @(posedge cfg_clk);
    @(negedge clk);
    reset_both();
    configure(91, 0);
    for (int i = 0; i < FLOOD_POOL; i++) begin
      open_assoc(pool[i]);
      record_held[pool[i].tag[10:0]] = 1;
    end
    wait_expected(REPLY_TIMEOUT, "mixed flood set-up");
    if (write)
      cfg_write(REG_BACKLOG_THRESHOLD, threshold);
    expect_threshold(threshold, "before the mixed flood");
    effective = effective_threshold(threshold);
    wait_snapshot();
    read_counter(COUNT_INIT_BUSY, busy_before);
    read_counter(COUNT_INITACK_SENT, sent_before);
    read_counter(COUNT_BANK_STEAL, steals_before);

    // flood
    client = new_assoc(16'h0400);
    user = {client.handle, 1'b1};
    capture_left[int'(user)] = 2 * TABLE_RECORDS;
    through_beats_in = 0;
    through_beats_out = 0;
    first_init = init_backlog.size();
    backlog_most = 0;
    stalls_start = stall_cycles;
    stalls_window = 0;
    window_start = -1;
    first_hold = -1;
    offered_cycles = 0;
    accepted_beats = 0;
    inits = 0;
    start = cycle;
    while (cycle - start < FLOOD_FILL + FLOOD_WINDOW) begin
      if (backlog_estimate() > backlog_most)
        backlog_most = backlog_estimate();
      if (first_hold < 0 && stall_cycles > stalls_start)
        first_hold = cycle - start;
      if (window_start < 0 && cycle - start >= FLOOD_FILL) begin
        window_start = cycle - start;
        stalls_window = stall_cycles;
        measure_on = 1;
      end
      if (tx_queue.size() >= 2) begin
        @(negedge clk);
        continue;
      end
      pool[inits % FLOOD_POOL].data_pair(inits % 2, FLOOD_PAYLOAD, sent, forwarded);
      expect_packet(forwarded);
      queue_packet(sent);
      client.client_tag = 32'h7400_0000 + inits;
      queue_packet(client.client_init());
      inits++;
    end
    measure_on = 0;
    stalls_window = stall_cycles - stalls_window;
    wait_sent();
    wait_expected(REPLY_TIMEOUT, "forwarded traffic in the mixed flood");
    repeat (600) @(negedge clk);

    // INIT-ACKs in order, none for an INIT taken at a backlog at or above the
    // threshold that acts
    answered = 0;
    previous = -1;
    over = 0;
    over_most = 0;
    flood_answered.delete();
    while (captured[int'(user)].size() > 0) begin
      reply = captured[int'(user)].pop_front();
      number = int'(reply.get32(4) - 32'h7400_0000);
      answered++;
      if (!is_slice_initack(reply) || reply.get32(4) != reply.get32(36) || number <= previous ||
          number >= inits) begin
        fail($sformatf("mixed flood: reply fits no INIT: %s", packet_head(reply)));
        continue;
      end
      previous = number;
      flood_answered.push_back(number);
      backlog_at = init_backlog[first_init + number];
      if (backlog_at >= effective + BACKLOG_MARGIN) begin
        over++;
        if (backlog_at > over_most)
          over_most = backlog_at;
      end
    end
    if (over > 0)
      fail($sformatf("mixed flood at BACKLOG_THRESHOLD %0d: %0d INITs answered with a backlog of up to about %0d beats, threshold %0d acts",
                     threshold, over, over_most, effective));
    capture_left[int'(user)] = 0;
    read_counter(COUNT_INIT_BUSY, busy_after);
    read_counter(COUNT_INITACK_SENT, sent_after);
    read_counter(COUNT_BANK_STEAL, steals_after);
    expect_threshold(threshold, "after the mixed flood");
    $display("mixed flood: %0d INITs, %0d answered, %0d init_busy, %0d initack_sent", inits,
             answered, busy_after - busy_before, sent_after - sent_before);
    if (first_hold < 0)
      $display("mixed flood: egress backlog up to about %0d beats, ingress never held back",
               backlog_most);
    else
      $display("mixed flood: egress backlog up to about %0d beats, ingress first held back at cycle %0d of the flood",
               backlog_most, first_hold);
    if (answered + (busy_after - busy_before) != inits)
      fail("mixed flood: answers and init_busy do not add up to the INITs");
    if (sent_after - sent_before != answered)
      fail("mixed flood: initack_sent differs from the INIT-ACKs seen");
    if (threshold == BACKLOG_BOUND) begin
      bound_answered = flood_answered;
      bound_flooded = 1;
    end else if (threshold > BACKLOG_BOUND) begin
      compare_with_bound(threshold);
    end

    // ingress rate over the window
    if (offered_cycles == 0) begin
      fail("mixed flood: no beat offered in the measured window");
      return;
    end
    rate = (accepted_beats * 1000) / offered_cycles;
    $display("mixed flood at BACKLOG_THRESHOLD %0d: %0d beats taken in %0d cycles offered (cycles %0d to %0d of the flood), %0d stall cycles, bank_steal counted %0d",
             threshold, accepted_beats, offered_cycles, window_start, FLOOD_FILL + FLOOD_WINDOW,
             stalls_window, steals_after - steals_before);
    $display("mixed flood at BACKLOG_THRESHOLD %0d: ingress %0d beats per 1000 cycles", threshold,
             rate);
    if (rate < 1000)
      fail($sformatf("mixed flood at BACKLOG_THRESHOLD %0d: ingress %0d beats per 1000 cycles, below line rate",
                     threshold, rate));
  endtask

  task automatic expect_threshold(int threshold, string what);
    logic [31:0] value;
    cfg_read(REG_BACKLOG_THRESHOLD, value);
    if (value !== threshold)
      fail($sformatf("BACKLOG_THRESHOLD reads %0d %s, %0d expected", value, what, threshold));
  endtask

  // A threshold above the bound must answer exactly the INITs that the bound answers
  // in a flood from the same state after both resets.
  function automatic void compare_with_bound(int threshold);
    int first;
    if (!bound_flooded) begin
      fail($sformatf("mixed flood at BACKLOG_THRESHOLD %0d: no flood at %0d to compare with",
                     threshold, BACKLOG_BOUND));
      return;
    end
    first = -1;
    for (int i = 0; first < 0 && (i < flood_answered.size() || i < bound_answered.size()); i++)
      if (i >= flood_answered.size() || i >= bound_answered.size() ||
          flood_answered[i] != bound_answered[i])
        first = i;
    if (first < 0) begin
      $display("mixed flood at BACKLOG_THRESHOLD %0d: the same %0d INITs answered as at %0d",
               threshold, flood_answered.size(), BACKLOG_BOUND);
    end else if (first >= bound_answered.size() ||
                 (first < flood_answered.size() && flood_answered[first] < bound_answered[first])) begin
      fail($sformatf("mixed flood at BACKLOG_THRESHOLD %0d: %0d INITs answered, %0d at %0d, the first difference INIT %0d, refused at %0d",
                     threshold, flood_answered.size(), bound_answered.size(), BACKLOG_BOUND,
                     flood_answered[first], BACKLOG_BOUND));
    end else begin
      fail($sformatf("mixed flood at BACKLOG_THRESHOLD %0d: %0d INITs answered, %0d at %0d, the first difference INIT %0d, answered at %0d",
                     threshold, flood_answered.size(), bound_answered.size(), BACKLOG_BOUND,
                     bound_answered[first], BACKLOG_BOUND));
    end
  endfunction

  // Every threshold of the mixed flood in one run, after the INIT flood, because the
  // sign-off bench takes twelve runs at most.
  task automatic mixed_floods();
    mixed_flood(BACKLOG_BOUND, 1);
    mixed_flood(BACKLOG_BOUND + 1, 1);
    mixed_flood(1023, 1);
    mixed_flood(BACKLOG_RESET, 0);
  endtask

  // HELD AND BUNDLED DATA
  // DATA bundled with the COOKIE-ECHO and DATA sent while the record is PENDING wait in
  // the hold buffer, and leave after the COOKIE-ECHO to the server with S and a new
  // checksum. A SACK for a PENDING record is dropped.
  task automatic held_handshake();
    kscp_assoc a;
    kscp_assoc b;
    kscp_packet echo;
    kscp_packet released;
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet reply;
    logic [31:0] early;
    bit ok;
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    peer_init(a, key_value[shadow[REG_CONTROL][0]], shadow[REG_CONTROL][0], 1, ok);
    if (!ok)
      return;
    capture_left[int'({a.handle, 1'b0})] = 1;
    echo = a.client_cookie_echo(40);
    a.client_tsn++;
    send_packet(echo);
    wait_capture({a.handle, 1'b0}, REPLY_TIMEOUT, reply);
    if (reply == null) begin
      fail("COOKIE-ECHO with bundled DATA not answered");
      return;
    end
    void'(server_init_fits(a, reply, 0));
    released = echo.copy();
    released.put8(12, 8'd132);
    released.put32(4, a.server_tag);
    released.seal();
    expect_packet(a.server_cookie_echo());
    expect_packet(released);
    read_counter(11, early);
    for (int i = 0; i < 2; i++) begin
      a.data_pair(0, 60 + 40 * i, sent, forwarded);
      sent.through = 0;
      sent.beat_gap = 1 + i;
      forwarded.through = 0;
      expect_packet(forwarded);
      send_packet(sent);
    end

    // A long held packet keeps the hold buffer's port busy while the INIT for another
    // client's COOKIE-ECHO is written, so the INIT waits for the port.
    do begin
      peer_handles++;
      b = new_assoc(16'h0100 + peer_handles);
    end while (!b.client_port[1]);
    peer_init(b, key_value[shadow[REG_CONTROL][0]], shadow[REG_CONTROL][0], 1, ok);
    if (ok) begin
      capture_left[int'({b.handle, 1'b0})] = 1;
      queue_packet(b.client_cookie_echo());
      queue_gap(12);
      a.data_pair(0, 2400, sent, forwarded);
      sent.through = 0;
      forwarded.through = 0;
      expect_packet(forwarded);
      queue_packet(sent);
      wait_sent();
      wait_capture({b.handle, 1'b0}, REPLY_TIMEOUT, reply);
      if (reply == null)
        fail("COOKIE-ECHO behind a long held packet not answered");
      else
        void'(server_init_fits(b, reply, 0));
    end
    a.sack_pair(sent, forwarded);
    sent.through = 0;
    send_packet(sent);
    repeat (40) @(negedge clk);
    expect_counter(11, early + 1, "SACK for a PENDING record");
    send_packet(a.server_initack(1));
    wait_expected(REPLY_TIMEOUT, "held packets after the server INIT-ACK");
    expect_packet(a.cookie_ack(1));
    send_packet(a.cookie_ack(0));
    peer_stream(a, 8, 7);
    wait_expected(REPLY_TIMEOUT, "traffic after held packets");
  endtask

  // LOST HANDSHAKE PACKETS
  task automatic lost_packets();
    kscp_assoc a;
    kscp_packet reply;
    kscp_packet answer;
    logic [31:0] unknown;
    logic [31:0] received;
    bit ok;
    bit index;
    index = shadow[REG_CONTROL][0];

    // INIT to the server lost: the retransmitted COOKIE-ECHO sends it again with
    // attempt 1, and a server INIT-ACK of attempt 0 is then dropped
    peer_handles++;
    a = new_assoc(16'h0100 + peer_handles);
    peer_init(a, key_value[index], index, 1, ok);
    peer_echo(a, 0, ok);
    peer_echo(a, 1, ok);
    read_counter(COUNT_UNKNOWN_TAG, unknown);
    a.server_side_tag = {2'd0, a.tag[29:0]};
    answer = a.server_initack(0);
    answer.through = 0;
    send_packet(answer);
    repeat (40) @(negedge clk);
    expect_counter(COUNT_UNKNOWN_TAG, unknown + 1, "server INIT-ACK of an older attempt");
    a.server_side_tag = {2'd1, a.tag[29:0]};
    expect_packet(a.server_cookie_echo());
    send_packet(a.server_initack(0));
    wait_expected(REPLY_TIMEOUT, "server INIT-ACK after a lost INIT");

    // COOKIE-ECHO to the server lost: the client's retransmission replays the INIT
    // with attempt 2, and the server's new INIT-ACK completes the association
    peer_echo(a, 2, ok);
    expect_packet(a.server_cookie_echo());
    send_packet(a.server_initack(2));
    wait_expected(REPLY_TIMEOUT, "server INIT-ACK after a lost COOKIE-ECHO");
    expect_packet(a.cookie_ack(1));
    send_packet(a.cookie_ack(0));
    wait_expected(REPLY_TIMEOUT, "server COOKIE-ACK");

    // COOKIE-ACK lost: the retransmitted COOKIE-ECHO is answered by the slice
    answer_check = 1;
    capture_left[int'({a.handle, 1'b1})] = 1;
    send_packet(a.client_cookie_echo());
    wait_capture({a.handle, 1'b1}, REPLY_TIMEOUT, reply);
    if (reply == null)
      fail("COOKIE-ECHO after the association opened not answered");
    else if (same_packet(a.cookie_ack(1), reply))
      check_answer_time(reply, ANSWER_ECHO, "COOKIE-ECHO of an open association");
    answer_check = 0;
    peer_stream(a, 8, 8);
    wait_expected(REPLY_TIMEOUT, "traffic after the losses");

    // SHUTDOWN-COMPLETE lost: the server's repeated SHUTDOWN-ACK misses and is answered
    // with a SHUTDOWN-COMPLETE carrying its tag and the T bit
    answer = a.bare(0, 8'd14, 8'h00, a.server_tag);
    answer.through = 1;
    expect_packet(answer);
    answer = a.bare(0, 8'd14, 8'h00, a.tag);
    answer.through = 1;
    send_packet(answer);
    wait_expected(REPLY_TIMEOUT, "client SHUTDOWN-COMPLETE");
    answer_check = 1;
    capture_left[int'({a.handle, 1'b0})] = 1;
    send_packet(a.bare(1, 8'd8, 8'h00, a.server_side_tag));
    wait_capture({a.handle, 1'b0}, REPLY_TIMEOUT, reply);
    answer = a.bare(0, 8'd14, 8'h01, a.server_side_tag);
    if (reply == null)
      fail("SHUTDOWN-ACK of a freed association not answered");
    else if (!same_packet(answer, reply))
      fail("SHUTDOWN-COMPLETE built by the slice is wrong");
    else
      check_answer_time(reply, ANSWER_SHUTDOWN, "SHUTDOWN-ACK");
    answer_check = 0;
  endtask

  // TWO COOKIE-ECHOS FOR ONE RECORD
  // The same COOKIE-ECHO twice, 0 to 29 idle cycles apart: the first allocates and the
  // second is a retransmission, so the server sees attempt 0 and then attempt 1.
  task automatic duplicate_echoes(int gaps);
    kscp_assoc a;
    kscp_packet reply;
    bit ok;
    bit index;
    index = shadow[REG_CONTROL][0];
    for (int gap = 0; gap < gaps; gap++) begin
      peer_handles++;
      a = new_assoc(16'h0100 + peer_handles);
      peer_init(a, key_value[index], index, 1, ok);
      if (!ok)
        continue;
      capture_left[int'({a.handle, 1'b0})] = 2;
      queue_packet(a.client_cookie_echo());
      queue_gap(gap);
      queue_packet(a.client_cookie_echo());
      wait_sent();
      for (int attempt = 0; attempt < 2; attempt++) begin
        wait_capture({a.handle, 1'b0}, REPLY_TIMEOUT, reply);
        if (reply == null)
          fail($sformatf("COOKIE-ECHOs %0d cycles apart: INIT of attempt %0d missing", gap, attempt));
        else if (!server_init_fits(a, reply, attempt))
          fail($sformatf("COOKIE-ECHOs %0d cycles apart: INIT of attempt %0d wrong", gap, attempt));
      end
    end
  endtask

  // RECORD SWEEP
  // With a tick of 16 cycles, PENDING records must outlive PENDING_TIMEOUT ticks and be
  // gone after twice that plus a pass, and likewise idle OPEN records with IDLE_TIMEOUT.
  // An OPEN record with traffic stays.
  task automatic record_sweep();
    kscp_assoc pending [8];
    kscp_assoc busy;
    kscp_assoc idle_assoc;
    kscp_packet sent;
    kscp_packet forwarded;
    kscp_packet answer;
    logic [31:0] unknown;
    bit ok;
    longint created;
    int tick;
    int pending_ticks;
    int idle_ticks;
    int pass_cycles;
    tick = 16;
    pending_ticks = 20;
    idle_ticks = 60;
    pass_cycles = 24 * 1024;
    configure(51, 0);
    open_assoc(busy);
    open_assoc(idle_assoc);
    cfg_write(REG_TICK_SHIFT, 32'd4);
    cfg_write(REG_PENDING_TIMEOUT, pending_ticks);
    cfg_write(REG_IDLE_TIMEOUT, idle_ticks);
    wait_snapshot();
    for (int i = 0; i < 8; i++) begin
      peer_handles++;
      pending[i] = new_assoc(16'h0100 + peer_handles);
      peer_init(pending[i], key_value[0], 0, 1, ok);
      peer_echo(pending[i], 0, ok);
    end
    created = cycle;

    // the last PENDING record is still there just before its timeout
    while (cycle - created < (pending_ticks - 2) * tick) begin
      busy.data_pair(cycle % 2, 40, sent, forwarded);
      expect_packet(forwarded);
      send_packet(sent);
      repeat (40) @(negedge clk);
    end
    expect_packet(pending[7].server_cookie_echo());
    send_packet(pending[7].server_initack(0));
    wait_expected(REPLY_TIMEOUT, "server INIT-ACK inside the pending timeout");

    // the others are gone after twice the timeout and a pass, the busy association is not
    while (cycle - created < 2 * pending_ticks * tick + 2 * pass_cycles) begin
      busy.data_pair(cycle % 2, 40, sent, forwarded);
      expect_packet(forwarded);
      send_packet(sent);
      repeat (idle_ticks * tick / 4) @(negedge clk);
    end
    wait_expected(REPLY_TIMEOUT, "traffic of a busy association");
    read_counter(COUNT_UNKNOWN_TAG, unknown);
    for (int i = 0; i < 7; i++) begin
      answer = pending[i].server_initack(0);
      answer.through = 0;
      send_packet(answer);
    end
    idle_assoc.data_pair(0, 40, sent, forwarded);
    sent.through = 0;
    send_packet(sent);
    repeat (60) @(negedge clk);
    expect_counter(COUNT_UNKNOWN_TAG, unknown + 8, "packets of swept records");
    wait_expected(REPLY_TIMEOUT, "after the sweep");
    reset_registers();
  endtask

  // TAGS ACROSS RESETS
  localparam logic [127:0] EQUAL_KEY = {2{64'h0F1E_2D3C_4B5A_6978}};

  // Under a key with equal halves G holds {EPOCH, EPOCH, EPOCH, EPOCH} after the first
  // snapshot of an epoch, and its first INIT takes index 0.
  function automatic logic [31:0] epoch_first_tag(int epoch);
    logic [63:0] state;
    logic [18:0] check;
    state = {4{16'(epoch)}};
    check = (state[18:0] == '0) ? 19'd1 : state[18:0];
    return {2'b00, check, 11'd0};
  endfunction

  task automatic expect_epoch(string what);
    logic [31:0] value;
    cfg_read(REG_EPOCH, value);
    if (value !== {16'd0, 16'(epoch_count)})
      fail($sformatf("%s: EPOCH reads %h, expected %h", what, value, 16'(epoch_count)));
  endtask

  // The key goes into key 1 while the all-zero key 0 is active, so no snapshot of a
  // half-written key changes G.
  task automatic select_key1(logic [127:0] key);
    cfg_write(REG_CONTROL, 32'd0);
    write_key(1, key);
    cfg_write(REG_CONTROL, 32'd1);
    wait_snapshot();
  endtask

  // The same client opens again at index 0, and its server gives a new tag. With
  // check_first set, T must be the first tag of the epoch under a key with equal halves.
  task automatic reopen_body(kscp_assoc a, bit check_first);
    bit ok;
    bit index;
    index = shadow[REG_CONTROL][0];
    a.open = 0;
    a.server_tag += 32'h0001_0000;
    answer_check = 1;
    peer_handshake(a, key_value[index], index, ok);
    answer_check = 0;
    if (!ok)
      fail($sformatf("epoch %0d: handshake on handle %h failed", epoch_count, a.handle));
    if (a.tag[10:0] != 11'd0)
      fail($sformatf("epoch %0d: first INIT took index %0d", epoch_count, a.tag[10:0]));
    if (check_first && a.tag !== epoch_first_tag(epoch_count))
      fail($sformatf("epoch %0d: first T is %h, expected %h", epoch_count, a.tag,
                     epoch_first_tag(epoch_count)));
  endtask

  // rst_n alone, with EPOCH read while it is still low. cfg_req rises half a cycle after
  // the fourth cfg_clk edge that follows the fall, so the port takes the value no
  // earlier than 4 cycles after it.
  task automatic clk_reset_reading_epoch();
    fork
      reset_pulse(1, 0);
      begin
        repeat (4) @(posedge cfg_clk);
        expect_epoch("EPOCH read during rst_n");
      end
    join
  endtask

  // rst_n alone, or both resets, 70 cycles into a stream of the association's packets
  task automatic reset_in_traffic(kscp_assoc a, int seed, bit cfg_reset);
    fork
      peer_stream(a, 60, seed);
      begin
        repeat (70) @(negedge clk);
        if (cfg_reset)
          reset_pulse(1, 1);
        else
          clk_reset_reading_epoch();
      end
    join
    wait_sent();
  endtask

  // A server SHUTDOWN-ACK with the server-side tag of an association from an earlier
  // epoch goes back to the server as a SHUTDOWN-COMPLETE with the T bit. Anything
  // toward the client would be an unexpected packet.
  task automatic old_shutdown_ack(kscp_assoc a, logic [31:0] old_tag);
    kscp_packet reply;
    capture_left[int'({a.handle, 1'b0})] = 1;
    send_packet(a.bare(1, 8'd8, 8'h00, old_tag));
    wait_capture({a.handle, 1'b0}, REPLY_TIMEOUT, reply);
    if (reply == null)
      fail($sformatf("SHUTDOWN-ACK with the old tag %h not answered", old_tag));
    else if (!same_packet(a.bare(0, 8'd14, 8'h01, old_tag), reply))
      fail($sformatf("SHUTDOWN-ACK with the old tag %h answered wrongly", old_tag));
    repeat (100) @(negedge clk);
  endtask

  // A key whose halves differ, written once, then rst_n alone twice, the first time in
  // mid-traffic. The same client opens at index 0 in each epoch.
  task automatic test_resetepoch();
    kscp_assoc a;
    logic [127:0] key;
    logic [31:0] tags [3];
    logic [31:0] server_side [3];
    run_case("resetepoch");
    key = bench_key(81);
    if (key[63:0] == key[127:64])
      fatal("bench key for resetepoch has equal halves");
    select_key1(key);
    a = new_assoc(16'h0161);
    for (int epoch = 0; epoch < 3; epoch++) begin
      if (epoch == 1) begin
        reset_in_traffic(a, 12, 0);
      end else if (epoch == 2) begin
        clk_reset_reading_epoch();
      end
      if (epoch > 0)
        wait_snapshot();
      expect_epoch($sformatf("epoch %0d", epoch));
      reopen(a, 0);
      tags[epoch] = a.tag;
      server_side[epoch] = a.server_side_tag;
      if (epoch > 0) begin
        if (tags[epoch] == tags[epoch - 1])
          fail($sformatf("first T after rst_n %h repeats the one before it", tags[epoch]));
        if (server_side[epoch] == server_side[epoch - 1])
          fail($sformatf("server-side tag after rst_n %h repeats the one before it",
                         server_side[epoch]));
        old_shutdown_ack(a, server_side[epoch - 1]);
      end
      peer_stream(a, 8, epoch);
      wait_expected(REPLY_TIMEOUT, $sformatf("traffic in epoch %0d", epoch));
    end
    $display("resetepoch: first T %h, %h, %h under a key whose halves differ", tags[0], tags[1],
             tags[2]);
  endtask

  // Both resets in mid-traffic, cfg_rst_n alone and then rst_n, and rst_n overlapping
  // cfg_rst_n at every offset, under a key with equal halves.
  task automatic test_resetboth();
    kscp_assoc a;
    kscp_packet reply;
    logic [31:0] value;
    bit ok;
    int step;
    int boundary;
    if (!$value$plusargs("overlap_step=%d", step))
      step = 1;
    run_case("resetboth");
    select_key1(EQUAL_KEY);
    clk_reset_reading_epoch();
    wait_snapshot();
    a = new_assoc(16'h0171);
    reopen(a, 1);

    // both resets in mid-traffic
    reset_in_traffic(a, 13, 1);
    expect_epoch("after both resets");
    wait_snapshot();
    cfg_read(REG_STATUS, value);
    if (value[STATUS_KEY0_VALID] !== 1'b0 || value[STATUS_KEY1_VALID] !== 1'b0)
      fail($sformatf("STATUS %h shows a key valid after both resets", value));
    peer_init(a, '0, 1, 0, ok);
    repeat (50) @(negedge clk);
    expect_counter(COUNT_INIT_NO_KEY, 1, "INIT before a key is written");
    capture_left[int'({a.handle, 1'b0})] = 1;
    send_packet(a.client_cookie_echo());
    wait_capture({a.handle, 1'b0}, 150, reply);
    if (reply != null)
      fail("COOKIE-ECHO accepted before a key was written");
    expect_counter(COUNT_ECHO_BAD_KEY, 1, "COOKIE-ECHO before a key is written");
    select_key1(EQUAL_KEY);
    reopen(a, 1);

    // cfg_rst_n alone sets EPOCH to 0, and an rst_n 4 cfg_clk cycles after it ends counts
    boundary = $rtoi($ceil(4 * 2 * CFG_HALF_NS / period_ns));
    reset_pulse(1, 0);
    expect_epoch("after rst_n");
    reset_pulse(0, 1);
    expect_epoch("after cfg_rst_n alone");
    reset_pulse(0, 1);
    repeat (boundary) @(negedge clk);
    reset_pulse(1, 0);
    expect_epoch("rst_n 4 cfg_clk cycles after cfg_rst_n");
    wait_snapshot();
    select_key1(EQUAL_KEY);
    reopen(a, 1);

    // rst_n falling inside cfg_rst_n and rising after it, and the reverse, each after an
    // rst_n that has made EPOCH 1
    for (int clk_first = 0; clk_first < 2; clk_first++)
      for (int stagger = 1; stagger < reset_clk_cycles(); stagger += step) begin
        repeat (boundary) @(negedge clk);
        reset_pulse(1, 0);
        repeat (100) @(negedge clk);
        reset_overlap(clk_first, stagger);
        if (clk_first)
          expect_epoch($sformatf("cfg_rst_n %0d cycles into rst_n", stagger));
        else
          expect_epoch($sformatf("rst_n %0d cycles into cfg_rst_n", stagger));
      end
    wait_snapshot();
    select_key1(EQUAL_KEY);
    reopen(a, 1);
    peer_stream(a, 8, 14);
    wait_expected(REPLY_TIMEOUT, "traffic after the overlapping resets");
  endtask

  // PEER AGENT
  // Long peer procedures run in one process and are called through it, which keeps
  // the simulator from copying them into every place they are used.
  localparam int AGENT_HANDSHAKE = 1;
  localparam int AGENT_INIT      = 2;
  localparam int AGENT_CONFIGURE = 3;
  localparam int AGENT_SNAPSHOT  = 4;
  localparam int AGENT_REOPEN    = 5;

  int        agent_kind;
  int        agent_argument;
  kscp_assoc agent_assoc;
  bit        agent_ok;
  bit        agent_pending;
  event      agent_kick;

  initial begin : peer_agent
    agent_pending = 0;
    forever begin
      while (!agent_pending)
        @(agent_kick);
      case (agent_kind)
        AGENT_HANDSHAKE: open_assoc_body(agent_assoc, agent_argument);
        AGENT_INIT:      init_by_shadow_body(agent_assoc, agent_ok);
        AGENT_CONFIGURE: configure_body(agent_argument / 2, agent_argument % 2);
        AGENT_REOPEN:    reopen_body(agent_assoc, agent_argument[0]);
        default:         wait_snapshot_body();
      endcase
      agent_pending = 0;
    end
  end

  task automatic agent_call(int kind, int argument);
    agent_kind = kind;
    agent_argument = argument;
    agent_pending = 1;
    -> agent_kick;
    while (agent_pending)
      @(negedge clk);
  endtask

  task automatic open_assoc(output kscp_assoc a, input int addresses = 0);
    agent_call(AGENT_HANDSHAKE, addresses);
    a = agent_assoc;
  endtask

  task automatic init_by_shadow(kscp_assoc a, output bit ok);
    agent_assoc = a;
    agent_call(AGENT_INIT, 0);
    ok = agent_ok;
  endtask

  task automatic configure(int seed, bit index);
    agent_call(AGENT_CONFIGURE, seed * 2 + index);
  endtask

  task automatic wait_snapshot();
    agent_call(AGENT_SNAPSHOT, 0);
  endtask

  task automatic reopen(kscp_assoc a, bit check_first);
    agent_assoc = a;
    agent_call(AGENT_REOPEN, check_first);
  endtask

  // RUNS
  // The model's case from power-up, then both resets at their minimum length so that
  // the bench's own part starts from a known state.
  task automatic run_case(string name, bit measure = 0);
    bit found;
    load_case(name, found);
    if (found) begin
      measure_on = measure;
      run_stim();
      measure_on = 0;
      drain();
      check_leftovers();
    end
    reset_both();
  endtask

  task automatic reset_both();
    reset_pulse(1, 1);
    repeat (20) @(negedge clk);
  endtask

  task automatic test_workload();
    longint rate;
    run_case("workload", 1);
    sustained_workload(18000, MIXED);
    rate = offered_cycles > 0 ? (accepted_beats * 1000) / offered_cycles : 0;
    $display("FIGURE beats_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("workload: %0d beats taken in %0d cycles offered (cycles %0d to %0d), latency over %0d packets",
             accepted_beats, offered_cycles, window_first, window_last, latency_count);
    $display("workload: output idle %0d cycles, %0d of them with ingress stalled", output_idle,
             output_idle_stalled);
    if (latency_count == 0)
      fail("no pass-through packet to measure latency on");
  endtask

  task automatic test_initflood();
    longint span;
    int rate;
    run_case("initflood");
    initack_count = 0;
    init_flood(1000);
    if (initack_count < 65) begin
      fail($sformatf("only %0d INIT-ACKs in the flood, 65 needed", initack_count));
    end else begin
      span = initack_last - initack_first;
      rate = int'((span + initack_count - 2) / (initack_count - 1));
      $display("FIGURE cycles_per_initack %0d", rate);
      $display("INIT flood: %0d INIT-ACKs, first at cycle %0d, last at %0d", initack_count,
               initack_first, initack_last);
    end
    init_stream(800);
    if ($test$plusargs("mixed_floods"))
      mixed_floods();
  endtask

  task automatic test_backpressure();
    latency_on = 0;
    latency_wanted = 0;
    backpressure_on = 1;
    run_case("backpressure");
    sustained_workload(6000, HELD_OUTPUT);
    backpressure_on = 0;
  endtask

  task automatic test_losses();
    run_case("losses");
    configure(61, 0);
    lost_packets();
  endtask

  // A threshold above the bound is flooded after a flood at the bound, for comparison.
  task automatic test_mixedflood(int threshold, bit write = 1);
    run_case(test_name);
    if (threshold > BACKLOG_BOUND)
      mixed_flood(BACKLOG_BOUND, 1);
    mixed_flood(threshold, write);
  endtask

  task automatic test_collide();
    run_case("collide");
    configure(71, 0);
    duplicate_echoes(30);
    sustained_workload(3000, ONE_BANK);
  endtask

  task automatic test_sweep();
    run_case("sweep");
    record_sweep();
  endtask

  task automatic test_handshake();
    kscp_assoc a;
    run_case("handshake");
    configure(31, 0);
    for (int addresses = 0; addresses < 3; addresses++) begin
      open_assoc(a, addresses);
      peer_stream(a, 12, addresses);
      wait_expected(REPLY_TIMEOUT, "traffic after a bench handshake");
    end
    held_handshake();
    echo_burst();
  endtask

  task automatic test_attack();
    run_case("attack");
    cookie_flood(160);
  endtask

  // rst_n alone first, so that EPOCH reads 1 and not the 0 of an unmapped address
  task automatic test_regs();
    run_case("regs");
    reset_pulse(1, 0);
    wait_snapshot();
    check_register_map();
    check_counters();
  endtask

  // Directed tests of the repaired faults, each run by its own name. Each file's tests run
  // in a process of their own, started from the main one: the simulator inlines every
  // task call into its process, and one process holding them all took the C++ compiler
  // over 20 minutes.
  event  extra_start;
  string extra_records;
  string extra_ports;
  bit    extra_both;
  bit    records_found;
  bit    records_done;
  bit    ports_found;
  bit    ports_done;

  `include "tests_records.svh"
  `include "tests_ports.svh"

  initial begin : records_process
    forever begin
      @(extra_start);
      records_tests(extra_records, records_found);
      records_done = 1;
    end
  end

  initial begin : ports_process
    forever begin
      @(extra_start);
      wait (records_done);
      if (!records_found || extra_both)
        ports_tests(extra_ports, ports_found);
      ports_done = 1;
    end
  end

  // A name of either file, or with both set a records name and then a ports name
  task automatic run_extra(string records_name, string ports_name, bit both);
    records_found = 0;
    records_done = 0;
    ports_found = 0;
    ports_done = 0;
    extra_records = records_name;
    extra_ports = ports_name;
    extra_both = both;
    -> extra_start;
    wait (ports_done);
    @(posedge clk);
  endtask

  initial begin : main
    string more_name;
    bit    named_extra;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    latency_on = 1;
    latency_wanted = 1;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    self_test();
    power_up();
    case (test_name)
      "workload":        test_workload();
      "initflood":       test_initflood();
      "backpressure":    test_backpressure();
      "handshake":       test_handshake();
      "attack":          test_attack();
      "regs":            test_regs();
      "resets":          test_resets();
      "losses":          test_losses();
      "collide":         test_collide();
      "sweep":           test_sweep();
      "resetepoch":      test_resetepoch();
      "resetboth":       test_resetboth();
      "mixedflood":      test_mixedflood(1023);
      "mixedflood401":   test_mixedflood(401);
      "mixedflood400":   test_mixedflood(400);
      "mixedfloodreset": test_mixedflood(BACKLOG_RESET, 0);
      default: begin
        named_extra = 1;
        run_extra(test_name, test_name, 0);
        if (!records_found && !ports_found)
          fail({"unknown test ", test_name});
      end
    endcase
    check_leftovers();

    // +repairs runs both groups of directed tests after the named test, and +more=NAME
    // one test or group of either file. The sign-off command allows twelve runs and
    // its gate-level runs stop at 20 minutes, so its runs share the groups with +more.
    if ($test$plusargs("repairs") && !named_extra) begin
      run_extra("records", "ports", 1);
      check_leftovers();
    end
    if ($value$plusargs("more=%s", more_name)) begin
      capture_left.delete();
      captured.delete();
      reset_both();
      run_extra(more_name, more_name, 0);
      if (!records_found && !ports_found)
        fail({"unknown test ", more_name});
      check_leftovers();
    end
    finish_run();
  end

  function automatic void check_leftovers();
    foreach (expected[key])
      if (expected[key].size() > 0)
        fail($sformatf("%0d expected packets of tuser %h never came, first: %s",
                       expected[key].size(), expected[key][0].user, packet_head(expected[key][0])));
    flush_expected();
  endfunction

endmodule
