// Unit test of the association table against a record-level model.
`timescale 1ns/1ps
module assoc_table_tb #(
  parameter int unsigned NUM_BANKS = 6
);
  import kscp_pkg::*;

  localparam int unsigned RECORDS = NUM_BANKS * 128;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  cfg_t        cfg;
  logic        tick = 1'b0;
  logic        lk_valid = 1'b0;
  logic        lk_last_valid;
  logic [31:0] lk_tag = '0;
  logic        lk_dir = 1'b0;
  logic        rsp_valid;
  logic        rsp_hit;
  logic [1:0]  rsp_state;
  logic [31:0] rsp_client_tag;
  logic [31:0] rsp_server_tag;
  logic [31:0] rsp_offset;
  logic [1:0]  rsp_attempt;
  logic        rsp_attempt_ok;
  logic        rsp_mark;
  logic        lookup_hold;
  logic        alloc_valid = 1'b0;
  logic        alloc_ready;
  logic [3:0]  alloc_id = '0;
  logic [31:0] alloc_tag = '0;
  logic [31:0] alloc_client_tag = '0;
  logic        alloc_done;
  logic [3:0]  alloc_done_id;
  logic [1:0]  alloc_result;
  logic [31:0] alloc_server_tag;
  logic        echo_valid = 1'b0;
  logic        echo_ready;
  logic [3:0]  echo_id = '0;
  logic [31:0] echo_tag = '0;
  logic [31:0] echo_server_tag = '0;
  logic [31:0] echo_itsn = '0;
  logic        echo_done;
  logic [3:0]  echo_done_id;
  logic        echo_accepted;
  logic        open_valid = 1'b0;
  logic        open_ready;
  logic [3:0]  open_id = '0;
  logic [31:0] open_tag = '0;
  logic        open_done;
  logic [3:0]  open_done_id;
  logic        open_accepted;
  logic        free_valid = 1'b0;
  logic        free_ready;
  logic [3:0]  free_id = '0;
  logic [31:0] free_tag = '0;
  logic        free_done;
  logic [3:0]  free_done_id;
  logic        free_accepted;
  logic        touch_valid = 1'b0;
  logic        touch_ready;
  logic [31:0] touch_tag = '0;
  logic        rel_valid = 1'b0;
  logic        rel_ready;
  logic [3:0]  rel_id = '0;
  logic [31:0] rel_tag = '0;
  logic        rel_done;
  logic [3:0]  rel_done_id;
  logic [1:0]  rel_state;
  logic [31:0] rel_server_tag;
  logic        freed_valid;
  logic [10:0] freed_index;
  logic        hint_valid;
  logic [10:0] hint_index;
  logic        hint_take = 1'b0;
  logic        ready;
  logic [15:0] cnt_evt;

  assoc_table #(
    .NUM_BANKS (NUM_BANKS),
    .ID_BITS   (4)
  ) dut (
    .*
  );

  // every lookup is a one-beat packet
  assign lk_last_valid = lk_valid;

  always #0.5 clk = ~clk;

  // MODEL
  typedef struct {
    logic [1:0]  state;
    logic [31:0] client;
    logic [31:0] server;
    logic [31:0] offset;
    logic [18:0] check;
    logic [1:0]  attempt;
  } model_t;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] tag;
    logic [31:0] arg0;
    logic [31:0] arg1;
  } request_t;

  typedef struct {
    logic [31:0] tag;
    logic        dir;
    int          cycle;
  } lookup_t;

  model_t      model [RECORDS];
  request_t    alloc_queue [$];
  request_t    echo_queue [$];
  request_t    open_queue [$];
  request_t    free_queue [$];
  request_t    rel_queue [$];
  lookup_t     lookup_queue [$];

  int          cycle = 0;
  int          errors = 0;
  int          lookups_checked = 0;
  int          hits_checked = 0;
  int          bypass_hits = 0;
  int          steals = 0;
  int          write_wait = 0;
  int          read_wait = 0;
  int          write_wait_max = 0;
  int          read_wait_max = 0;
  int          results [4];
  int          sweep_frees = 0;
  int          alloc_cycle = 0;
  int          alloc_latency = 0;
  int          last_freed_cycle = 0;
  int          last_freed_index = -1;

  // Lookup driver controls
  logic        lookup_on = 1'b0;
  int          lookup_mode = 0;     // 0 random index, 1 one bank, 2 focus tag
  int          lookup_bank = 0;
  logic [31:0] focus_tag = '0;
  logic        hold_seen = 1'b0;
  logic        hold_before = 1'b0;

  function automatic model_t empty();
    model_t r;
    r.state = ST_FREE;
    r.client = '0;
    r.server = '0;
    r.offset = '0;
    r.check = '0;
    r.attempt = '0;
    return r;
  endfunction

  function automatic logic in_range(input logic [10:0] index);
    return index < 11'(RECORDS);
  endfunction

  function automatic model_t record_of(input logic [10:0] index);
    return in_range(index) ? model[index] : empty();
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // MONITOR: dones update the model, then the lookup answered in the same cycle is checked
  always @(posedge clk) begin
    if (!rst) begin
      if (alloc_done) begin
        request_t q;
        model_t r;
        logic [1:0] expect_result;
        logic [31:0] expect_tag;
        logic [10:0] index;
        q = alloc_queue.pop_front();
        index = q.tag[10:0];
        r = index < RECORDS ? model[index] : empty();
        expect_result = 2'd3;
        expect_tag = {r.attempt, q.tag[29:0]};
        if (index < RECORDS && r.state == ST_FREE) begin
          r = empty();
          r.state = ST_PENDING;
          r.client = q.arg0;
          r.check = q.tag[29:11];
          expect_result = 2'd0;
          expect_tag = {2'b00, q.tag[29:0]};
        end else if (index < RECORDS && r.check == q.tag[29:11] && r.client == q.arg0) begin
          if (r.state == ST_OPEN) begin
            expect_result = 2'd2;
          end else begin
            r.attempt = r.attempt + 1'b1;
            r.state = ST_PENDING;
            expect_result = 2'd1;
            expect_tag = {r.attempt, q.tag[29:0]};
          end
        end
        if (alloc_done_id != q.id) fail("alloc id");
        if (alloc_result != expect_result) fail($sformatf("alloc %h result %0d expected %0d", q.tag, alloc_result, expect_result));
        if (expect_result != 2'd3 && alloc_server_tag != expect_tag) fail($sformatf("alloc server tag %h expected %h", alloc_server_tag, expect_tag));
        results[alloc_result]++;
        if (index < RECORDS) model[index] = r;
      end

      if (echo_done) begin
        request_t q;
        model_t r;
        logic ok;
        q = echo_queue.pop_front();
        r = record_of(q.tag[10:0]);
        ok = in_range(q.tag[10:0]) && r.state == ST_PENDING && r.check == q.tag[29:11] && r.attempt == q.tag[31:30];
        if (echo_done_id != q.id) fail("echo id");
        if (echo_accepted != ok) fail($sformatf("echo %h accepted %0b expected %0b", q.tag, echo_accepted, ok));
        if (ok) begin
          r.state = ST_ECHOED;
          r.server = q.arg0;
          r.offset = q.arg1 - {2'b00, q.tag[29:0]};
          model[q.tag[9:0]] = r;
        end
      end

      if (open_done) begin
        request_t q;
        model_t r;
        logic ok;
        q = open_queue.pop_front();
        r = record_of(q.tag[10:0]);
        ok = in_range(q.tag[10:0]) && r.state == ST_ECHOED && r.check == q.tag[29:11] && r.attempt == q.tag[31:30];
        if (open_done_id != q.id) fail("open id");
        if (open_accepted != ok) fail($sformatf("open %h accepted %0b expected %0b", q.tag, open_accepted, ok));
        if (ok) begin
          r.state = ST_OPEN;
          model[q.tag[9:0]] = r;
        end
      end

      if (free_done) begin
        request_t q;
        model_t r;
        logic ok;
        q = free_queue.pop_front();
        r = record_of(q.tag[10:0]);
        ok = in_range(q.tag[10:0]) && r.state != ST_FREE && r.check == q.tag[29:11];
        if (free_done_id != q.id) fail("free id");
        if (free_accepted != ok) fail($sformatf("free %h accepted %0b expected %0b", q.tag, free_accepted, ok));
        if (ok) model[q.tag[9:0]] = empty();
      end

      if (rel_done) begin
        request_t q;
        model_t r;
        logic [1:0] expect_state;
        q = rel_queue.pop_front();
        r = record_of(q.tag[10:0]);
        expect_state = (in_range(q.tag[10:0]) && r.state != ST_FREE && r.check == q.tag[29:11]) ? r.state : ST_FREE;
        if (rel_done_id != q.id) fail("release id");
        if (rel_state != expect_state) fail($sformatf("release %h state %0d expected %0d", q.tag, rel_state, expect_state));
        if (expect_state != ST_FREE && rel_server_tag != r.server) fail("release server tag");
      end

      if (freed_valid) begin
        if (!free_done) begin
          sweep_frees++;
        end
        model[freed_index[9:0]] = empty();
        last_freed_cycle = cycle;
        last_freed_index = int'(freed_index);
      end

      // LOOKUP RESPONSE
      if (rsp_valid) begin
        lookup_t l;
        model_t r;
        logic hit;
        if (lookup_queue.size() == 0) begin
          fail("response without lookup");
        end else begin
          l = lookup_queue.pop_front();
          if (cycle != l.cycle + 3) fail($sformatf("lookup latency %0d", cycle - l.cycle));
          r = record_of(l.tag[10:0]);
          hit = in_range(l.tag[10:0]) && r.state != ST_FREE && r.check == l.tag[29:11];
          if (rsp_hit != hit) fail($sformatf("lookup %h hit %0b expected %0b", l.tag, rsp_hit, hit));
          if (hit) begin
            hits_checked++;
            if (rsp_state != r.state) fail($sformatf("lookup %h state %0d expected %0d", l.tag, rsp_state, r.state));
            if (rsp_client_tag != r.client) fail("lookup client tag");
            if (rsp_server_tag != r.server) fail("lookup server tag");
            if (rsp_offset != r.offset) fail("lookup offset");
            if (rsp_attempt != r.attempt) fail("lookup attempt");
            if (rsp_attempt_ok != (l.tag[31:30] == (l.dir ? r.attempt : 2'b00))) fail("lookup attempt check");
            if (dut.list_lookup_hit) bypass_hits++;
          end
          lookups_checked++;
        end
      end

      // NEW REQUESTS
      if (lk_valid) lookup_queue.push_back('{tag: lk_tag, dir: lk_dir, cycle: cycle});
      if (alloc_valid && alloc_ready) alloc_cycle = cycle;
      if (alloc_done) alloc_latency = cycle - alloc_cycle;
      if (alloc_valid && alloc_ready) alloc_queue.push_back('{id: alloc_id, tag: alloc_tag, arg0: alloc_client_tag, arg1: '0});
      if (echo_valid && echo_ready) echo_queue.push_back('{id: echo_id, tag: echo_tag, arg0: echo_server_tag, arg1: echo_itsn});
      if (open_valid && open_ready) open_queue.push_back('{id: open_id, tag: open_tag, arg0: '0, arg1: '0});
      if (free_valid && free_ready) free_queue.push_back('{id: free_id, tag: free_tag, arg0: '0, arg1: '0});
      if (rel_valid && rel_ready) rel_queue.push_back('{id: rel_id, tag: rel_tag, arg0: '0, arg1: '0});

      // BANK WAITS, counted from the first cycle a request is presented
      if (dut.write_request && !dut.write_go) begin
        write_wait++;
      end else begin
        if (dut.write_go && write_wait > write_wait_max) write_wait_max = write_wait;
        write_wait = 0;
      end
      if (dut.read_request && !dut.read_go) begin
        read_wait++;
      end else begin
        if (dut.read_go && read_wait > read_wait_max) read_wait_max = read_wait;
        read_wait = 0;
      end
      if (cnt_evt[EV_BANK_STEAL]) steals++;
      if (lk_valid && hold_before) fail("lookup in the cycle after lookup_hold");
      hold_before = lookup_hold;
    end
    cycle <= cycle + 1;
  end

  // TOUCH on every hit of a marked OPEN record, as the packet path does after the checks
  always @(negedge clk) begin
    touch_valid = rsp_hit && rsp_attempt_ok && rsp_state == ST_OPEN && rsp_mark;
    touch_tag = lookup_queue.size() > 0 ? lookup_queue[0].tag : '0;
  end

  // LOOKUP DRIVER, which stops for one cycle after each lookup_hold like ingress
  always @(negedge clk) begin
    logic [10:0] index;
    logic [31:0] tag;
    if (lookup_on && !hold_seen) begin
      case (lookup_mode)
        1: index = 11'($urandom_range(127) * NUM_BANKS + lookup_bank);
        2: index = focus_tag[10:0];
        default: index = 11'($urandom_range(RECORDS - 1));
      endcase
      if (lookup_mode == 2) begin
        tag = focus_tag;
      end else if (model[index[9:0]].state != ST_FREE && $urandom_range(3) != 0) begin
        tag = {2'b00, model[index[9:0]].check, index};
      end else begin
        tag = {2'b00, 19'($urandom), index};
      end
      lk_valid = 1'b1;
      lk_tag = tag;
      lk_dir = 1'b0;
      if ($urandom_range(1) == 1 && lookup_mode != 2) begin
        lk_dir = 1'b1;
        lk_tag[31:30] = model[index[9:0]].attempt;
      end
    end else begin
      lk_valid = 1'b0;
    end
    hold_seen = lookup_hold;
  end

  // REQUEST TASKS (drive at the falling edge, the handshake happens at the next rising edge with ready)
  task automatic send_alloc(input logic [31:0] tag, input logic [31:0] client);
    @(negedge clk);
    alloc_valid = 1'b1;
    alloc_tag = tag;
    alloc_client_tag = client;
    alloc_id = alloc_id + 1'b1;
    while (!alloc_ready) @(negedge clk);
    @(negedge clk);
    alloc_valid = 1'b0;
  endtask

  task automatic send_echo(input logic [31:0] tag, input logic [31:0] server, input logic [31:0] itsn);
    @(negedge clk);
    echo_valid = 1'b1;
    echo_tag = tag;
    echo_server_tag = server;
    echo_itsn = itsn;
    echo_id = echo_id + 1'b1;
    while (!echo_ready) @(negedge clk);
    @(negedge clk);
    echo_valid = 1'b0;
  endtask

  task automatic send_open(input logic [31:0] tag);
    @(negedge clk);
    open_valid = 1'b1;
    open_tag = tag;
    open_id = open_id + 1'b1;
    while (!open_ready) @(negedge clk);
    @(negedge clk);
    open_valid = 1'b0;
  endtask

  task automatic send_free(input logic [31:0] tag);
    @(negedge clk);
    free_valid = 1'b1;
    free_tag = tag;
    free_id = free_id + 1'b1;
    while (!free_ready) @(negedge clk);
    @(negedge clk);
    free_valid = 1'b0;
  endtask

  task automatic send_release(input logic [31:0] tag);
    @(negedge clk);
    rel_valid = 1'b1;
    rel_tag = tag;
    rel_id = rel_id + 1'b1;
    while (!rel_ready) @(negedge clk);
    @(negedge clk);
    rel_valid = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_result(input logic [1:0] value, input string text);
    @(posedge alloc_done);
    @(negedge clk);
    if (alloc_result != value) fail($sformatf("%s: result %0d", text, alloc_result));
  endtask

  function automatic logic [31:0] slice_tag(input int index, input int check);
    return {2'b00, 19'(check), 11'(index)};
  endfunction

  // TICKS
  int tick_period = 0;
  always @(posedge clk) begin
    if (tick_period != 0 && cycle % tick_period == 0) begin
      tick <= 1'b1;
    end else begin
      tick <= 1'b0;
    end
  end

  // FAULT INJECTION into the behavioural macros
  task automatic flip(input int index, input int bit_position);
    int bank;
    int row;
    bank = index % NUM_BANKS;
    row = index / NUM_BANKS;
    case (bank)
      0: if (bit_position < 64) dut.g_bank[0].u_bank.u_low.u_macro.memory[row][bit_position] ^= 1'b1; else dut.g_bank[0].u_bank.u_high.u_macro.memory[row][bit_position - 64] ^= 1'b1;
      1: if (bit_position < 64) dut.g_bank[1].u_bank.u_low.u_macro.memory[row][bit_position] ^= 1'b1; else dut.g_bank[1].u_bank.u_high.u_macro.memory[row][bit_position - 64] ^= 1'b1;
      2: if (bit_position < 64) dut.g_bank[2].u_bank.u_low.u_macro.memory[row][bit_position] ^= 1'b1; else dut.g_bank[2].u_bank.u_high.u_macro.memory[row][bit_position - 64] ^= 1'b1;
      3: if (bit_position < 64) dut.g_bank[3].u_bank.u_low.u_macro.memory[row][bit_position] ^= 1'b1; else dut.g_bank[3].u_bank.u_high.u_macro.memory[row][bit_position - 64] ^= 1'b1;
      default: fail("fault injection reaches banks 0 to 3 only");
    endcase
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] t;
    logic [31:0] s;
    int start_cycle;
    int freed_at;
    logic [63:0] saved;
    cfg = '0;
    cfg.pending_timeout = 31'd1000000;
    cfg.idle_timeout = 31'd1000000;
    for (int i = 0; i < RECORDS; i++) model[i] = empty();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    settle(2);

    // Macros hold arbitrary data after reset, and every lookup misses
    lookup_on = 1'b1;
    settle(200);
    if (!ready) fail("not ready after reset");
    lookup_on = 1'b0;
    settle(8);
    if (!hint_valid) fail("no allocator hint after clear");

    // ALLOCATE, LOOK UP, ECHO, OPEN, FREE
    t = slice_tag(37, 'h5a5a5);
    send_alloc(t, 32'hC1C1_0001);
    expect_result(2'd0, "first allocate");
    settle(2);
    if (alloc_latency != 4) fail($sformatf("request to result %0d cycles, 4 expected", alloc_latency));
    focus_tag = t;
    lookup_mode = 2;
    lookup_on = 1'b1;
    settle(10);
    send_alloc(t, 32'hC1C1_0001);
    expect_result(2'd1, "replay");
    s = {2'b01, t[29:0]};
    send_echo({2'b00, t[29:0]}, 32'h5E5E_0001, 32'h1000_0000);
    settle(6);
    send_echo(s, 32'h5E5E_0002, 32'h2000_0000);
    settle(6);
    // a second INIT-ACK of the same attempt finds ECHOED and is refused
    send_echo(s, 32'h5E5E_0003, 32'h3000_0000);
    settle(6);
    focus_tag = s;
    settle(6);
    send_open(s);
    settle(6);
    send_alloc(t, 32'hC1C1_0001);
    expect_result(2'd2, "answer ack");
    send_alloc(t, 32'hC1C1_0002);
    expect_result(2'd3, "busy");
    send_release(t);
    settle(8);
    send_free(s);
    settle(30);
    if (model[37].state != ST_FREE) fail("record 37 not freed");
    lookup_on = 1'b0;
    settle(10);
    $display("directed: lookups %0d hits %0d", lookups_checked, hits_checked);

    // BYPASS: one bank flooded so that writes wait in the in-flight list
    lookup_mode = 1;
    lookup_bank = 3;
    lookup_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      t = slice_tag(NUM_BANKS * i + 3, 1000 + i);
      send_alloc(t, 32'hC000_0000 + i);
    end
    for (int i = 0; i < 40; i++) begin
      t = slice_tag(NUM_BANKS * i + 3, 1000 + i);
      send_echo(t, 32'h5000_0000 + i, 32'h7000_0000 + i);
      send_open(t);
    end
    settle(30);
    lookup_on = 1'b0;
    settle(10);
    $display("bank flood: lookups %0d hits %0d from list %0d, steals %0d, waits write %0d read %0d", lookups_checked, hits_checked, bypass_hits, steals, write_wait_max, read_wait_max);
    if (bypass_hits == 0) fail("no lookup took its record from the in-flight list");
    if (steals == 0) fail("no bank steal under a one-bank flood");

    // RANDOM MIX over a small set of indices so that requests collide
    lookup_mode = 0;
    lookup_on = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      int index;
      int op;
      logic [31:0] tag;
      index = $urandom_range(15) * NUM_BANKS + $urandom_range(1);
      if ($urandom_range(63) == 0) index = RECORDS + $urandom_range(100);
      tag = (index < RECORDS && model[index].state != ST_FREE && $urandom_range(7) != 0) ? slice_tag(index, int'(model[index].check)) : slice_tag(index, $urandom_range(3));
      op = $urandom_range(9);
      case (op)
        0, 1: send_alloc(tag, (index < RECORDS && $urandom_range(1) == 1) ? model[index].client : 32'($urandom_range(3)));
        2, 3: send_echo({(index < RECORDS) ? model[index].attempt - 2'($urandom_range(1)) : 2'b00, tag[29:0]}, $urandom, $urandom);
        4, 5: send_open({(index < RECORDS) ? model[index].attempt : 2'b00, tag[29:0]});
        6: send_free(tag);
        7: send_release(tag);
        default: settle($urandom_range(6));
      endcase
    end
    lookup_on = 1'b0;
    settle(40);
    $display("random: lookups %0d hits %0d from list %0d, results %0d/%0d/%0d/%0d, steals %0d, waits write %0d read %0d", lookups_checked, hits_checked, bypass_hits, results[0], results[1], results[2], results[3], steals, write_wait_max, read_wait_max);

    // CONCURRENT requests on every port, few records, so that the pipeline holds several
    lookup_on = 1'b1;
    fork
      for (int i = 0; i < 400; i++) begin
        int index;
        index = $urandom_range(7) * NUM_BANKS + $urandom_range(1);
        send_alloc(slice_tag(index, $urandom_range(1)), 32'($urandom_range(1)));
      end
      for (int i = 0; i < 400; i++) begin
        int index;
        index = $urandom_range(7) * NUM_BANKS + $urandom_range(1);
        send_echo({model[index].attempt, slice_tag(index, int'(model[index].check))[29:0]}, $urandom, $urandom);
      end
      for (int i = 0; i < 400; i++) begin
        int index;
        index = $urandom_range(7) * NUM_BANKS + $urandom_range(1);
        send_open({model[index].attempt, slice_tag(index, int'(model[index].check))[29:0]});
      end
      for (int i = 0; i < 200; i++) begin
        int index;
        index = $urandom_range(7) * NUM_BANKS + $urandom_range(1);
        send_free(slice_tag(index, int'(model[index].check)));
        settle($urandom_range(8));
      end
      for (int i = 0; i < 400; i++) begin
        int index;
        index = $urandom_range(7) * NUM_BANKS + $urandom_range(1);
        send_release(slice_tag(index, int'(model[index].check)));
      end
    join
    lookup_on = 1'b0;
    settle(40);
    $display("concurrent: lookups %0d hits %0d from list %0d, results %0d/%0d/%0d/%0d", lookups_checked, hits_checked, bypass_hits, results[0], results[1], results[2], results[3]);

    // SINGLE ERROR: corrected on lookup and written back
    t = slice_tag(2, 77);
    send_free(t);
    send_alloc(t, 32'hABCD_0002);
    settle(20);
    saved = dut.g_bank[2].u_bank.u_low.u_macro.memory[0];
    flip(2, 40);
    if (dut.g_bank[2].u_bank.u_low.u_macro.memory[0] === saved) fail("fault not injected");
    focus_tag = t;
    lookup_mode = 2;
    lookup_on = 1'b1;
    settle(20);
    lookup_on = 1'b0;
    settle(10);
    if (dut.g_bank[2].u_bank.u_low.u_macro.memory[0] !== saved) fail("corrected record not written back");

    // DOUBLE ERROR: lookup misses, the sweep frees the record
    t = slice_tag(3, 78);
    send_free(t);
    send_alloc(t, 32'hABCD_0003);
    settle(20);
    flip(3, 10);
    flip(3, 90);
    model[3] = empty();
    focus_tag = t;
    lookup_on = 1'b1;
    settle(10);
    lookup_on = 1'b0;
    settle(10);

    // SWEEP: pending records freed between one and two periods after their last change
    cfg.pending_timeout = 31'd4;
    cfg.idle_timeout = 31'd8;
    tick_period = 400;
    t = slice_tag(100, 4242);
    send_alloc(t, 32'h0000_0100);
    start_cycle = cycle;
    last_freed_index = -1;
    while (last_freed_index != 100 && cycle < start_cycle + 20000) @(negedge clk);
    freed_at = last_freed_cycle - start_cycle;
    $display("sweep: pending record freed after %0d cycles (%0d ticks of %0d)", freed_at, freed_at / tick_period, tick_period);
    if (freed_at < 4 * tick_period - 1200 || freed_at > 8 * tick_period + 1200) fail("pending timeout");

    // SWEEP: an OPEN record kept alive by traffic, then left idle
    t = slice_tag(200, 99);
    send_alloc(t, 32'h0000_0200);
    send_echo(t, 32'h5555_0200, 32'h0);
    send_open(t);
    focus_tag = t;
    lookup_mode = 2;
    start_cycle = cycle;
    last_freed_index = -1;
    for (int i = 0; i < 60; i++) begin
      lookup_on = 1'b1;
      settle(1);
      lookup_on = 1'b0;
      settle(199);
    end
    if (last_freed_index == 200) fail("active OPEN record freed");
    if (model[200].state != ST_OPEN) fail("active OPEN record lost");
    start_cycle = cycle;
    while (last_freed_index != 200 && cycle < start_cycle + 40000) @(negedge clk);
    freed_at = last_freed_cycle - start_cycle;
    $display("sweep: idle record freed %0d cycles after its last packet", freed_at);
    if (last_freed_index != 200 || freed_at > 16 * tick_period + 1200) fail("idle timeout");
    tick_period = 0;
    settle(50);

    // FINAL
    if (lookup_queue.size() != 0 || alloc_queue.size() != 0 || echo_queue.size() != 0) fail("requests left unanswered");
    if (write_wait_max > 8 || read_wait_max > 8) fail($sformatf("bank wait %0d/%0d over 8 cycles", write_wait_max, read_wait_max));
    $display("lookups %0d, hits %0d, from in-flight list %0d, sweep frees %0d, steals %0d, longest bank wait %0d (write) %0d (read)", lookups_checked, hits_checked, bypass_hits, sweep_frees, steals, write_wait_max, read_wait_max);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("0 passed, 1 failed");
    $error("watchdog");
    $finish;
  end

endmodule
