// Commit unit: every record change reads the newest copy, decides and writes the whole record.
module commit_unit
  import kscp_pkg::*;
#(
  parameter int unsigned NUM_BANKS  = 6,
  parameter int unsigned ID_BITS    = 4,
  parameter int unsigned DEPTH      = 4,
  parameter int unsigned BANK_BITS  = 4,
  parameter int unsigned FLIGHT     = 7,
  parameter int unsigned COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // ALLOCATE
  input  logic                     alloc_valid,
  output logic                     alloc_ready,
  input  logic [ID_BITS-1:0]       alloc_id,
  input  logic [31:0]              alloc_tag,
  input  logic [31:0]              alloc_client_tag,
  output logic                     alloc_done,
  output logic [ID_BITS-1:0]       alloc_done_id,
  output logic [1:0]               alloc_result,
  output logic [31:0]              alloc_server_tag,

  // ECHO
  input  logic                     echo_valid,
  output logic                     echo_ready,
  input  logic [ID_BITS-1:0]       echo_id,
  input  logic [31:0]              echo_tag,
  input  logic [31:0]              echo_server_tag,
  input  logic [31:0]              echo_itsn,
  output logic                     echo_done,
  output logic [ID_BITS-1:0]       echo_done_id,
  output logic                     echo_accepted,

  // OPEN
  input  logic                     open_valid,
  output logic                     open_ready,
  input  logic [ID_BITS-1:0]       open_id,
  input  logic [31:0]              open_tag,
  output logic                     open_done,
  output logic [ID_BITS-1:0]       open_done_id,
  output logic                     open_accepted,

  // FREE
  input  logic                     free_valid,
  output logic                     free_ready,
  input  logic [ID_BITS-1:0]       free_id,
  input  logic [31:0]              free_tag,
  output logic                     free_done,
  output logic [ID_BITS-1:0]       free_done_id,
  output logic                     free_accepted,

  // RELEASE READ
  input  logic                     rel_valid,
  output logic                     rel_ready,
  input  logic [ID_BITS-1:0]       rel_id,
  input  logic [31:0]              rel_tag,
  output logic                     rel_done,
  output logic [ID_BITS-1:0]       rel_done_id,
  output logic [1:0]               rel_state,
  output logic [31:0]              rel_server_tag,

  // TOUCH (packet on a marked OPEN record), with open and free from the same packet
  input  logic                     touch_valid,
  output logic                     touch_ready,
  input  logic [31:0]              touch_tag,

  // WRITE-BACK OF A CORRECTED RECORD (lookup, dropped while one waits)
  input  logic                     scrub_valid,
  input  logic [10:0]              scrub_index,
  input  logic [BANK_BITS-1:0]     scrub_bank,
  input  logic [6:0]               scrub_row,

  // SWEEP
  input  logic                     sweep_valid,
  input  logic [10:0]              sweep_index,
  input  logic [BANK_BITS-1:0]     sweep_bank,
  input  logic [6:0]               sweep_row,
  input  logic                     sweep_pending,
  input  logic                     sweep_idle,
  output logic                     sweep_accept,

  // PACKETS LOOKED UP AND NOT YET QUEUED, their records are skipped by the sweep
  input  logic [FLIGHT-1:0]        flight_valid,
  input  logic [10:0]              flight_index [FLIGHT],

  output logic                     hold,            // ingress must accept no beat from the next cycle

  // IN-FLIGHT LIST: index one cycle ahead of the decision
  output logic [10:0]              list_index,
  input  logic                     list_hit,
  input  logic [REC_DATA_BITS-1:0] list_data,
  input  logic [COUNT_BITS-1:0]    list_count,
  output logic                     push,
  output logic [10:0]              push_index,
  output logic [BANK_BITS-1:0]     push_bank,
  output logic [6:0]               push_row,
  output logic [REC_DATA_BITS-1:0] push_data,       // check bits are added on the way to the bank

  // MACRO READ
  output logic                     read_request,
  output logic [BANK_BITS-1:0]     read_bank,
  output logic [6:0]               read_row,
  input  logic [NUM_BANKS-1:0]     bank_free,       // banks that can take a read in this cycle
  input  logic [REC_DATA_BITS-1:0] read_data,       // corrected, 3 cycles after the grant
  input  logic                     read_single,
  input  logic                     read_double,

  // FREE MAP: the record's bit, asked in stage 2, and the update the cycle after the decision
  output logic [10:0]              map_query_index,
  input  logic                     map_query_free,
  output logic                     map_update,
  output logic [10:0]              map_index,
  output logic                     map_free,

  output logic                     freed_valid,
  output logic [10:0]              freed_index
);

  localparam int unsigned RECORDS = NUM_BANKS * 128;
  localparam int unsigned SOURCES = 8;
  localparam int unsigned PORTS   = 6;

  localparam logic [2:0] OP_ALLOC = 3'd0;
  localparam logic [2:0] OP_ECHO  = 3'd1;
  localparam logic [2:0] OP_OPEN  = 3'd2;
  localparam logic [2:0] OP_FREE  = 3'd3;
  localparam logic [2:0] OP_REL   = 3'd4;
  localparam logic [2:0] OP_TOUCH = 3'd5;
  localparam logic [2:0] OP_SCRUB = 3'd6;
  localparam logic [2:0] OP_SWEEP = 3'd7;

  localparam logic [1:0] RES_ALLOCATED  = 2'd0;
  localparam logic [1:0] RES_REPLAY     = 2'd1;
  localparam logic [1:0] RES_ANSWER_ACK = 2'd2;
  localparam logic [1:0] RES_BUSY       = 2'd3;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [31:0]        tag;
    logic [31:0]        arg0;
    logic [31:0]        arg1;
  } request_t;

  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [6:0]           row;
  } place_t;

  // arg0: client tag (alloc), server tag (echo), sweep kinds (sweep)
  // arg1: initial TSN (echo) in stage 1, the TSN offset from stage 2 on
  typedef struct packed {
    logic                     valid;
    logic [2:0]               kind;
    request_t                 request;
    place_t                   place;
    logic                     in_range;
  } stage_t;

  // QUEUE SIZES
  // Ingress is held while HOLD_AT or more requests wait in a queue. Packets accepted before
  // the hold is seen still add up to LATE + 1 requests (one per cycle, or one per two-beat
  // INIT-ACK for echo requests) to at most HOLD_AT - 1 waiting, so no queue overflows.
  localparam int unsigned PACKET_DEPTH   = 12;
  localparam int unsigned PACKET_LATE    = 7;
  localparam int unsigned PACKET_HOLD_AT = PACKET_DEPTH - PACKET_LATE;
  localparam int unsigned ECHO_DEPTH     = 7;
  localparam int unsigned ECHO_LATE      = 3;
  localparam int unsigned ECHO_HOLD_AT   = ECHO_DEPTH - ECHO_LATE;
  localparam int unsigned PACKET_BITS    = $clog2(PACKET_DEPTH);
  localparam int unsigned ECHO_BITS      = $clog2(ECHO_DEPTH);

  // Kinds of one packet's requests, in the bit order of the ports
  localparam int unsigned KIND_OPEN  = 0;
  localparam int unsigned KIND_FREE  = 1;
  localparam int unsigned KIND_TOUCH = 2;

  typedef struct packed {
    logic [2:0]         kinds;
    logic [ID_BITS-1:0] open_id;
    logic [ID_BITS-1:0] free_id;
    logic [31:0]        tag;
  } packet_request_t;

  logic                     alloc_full_q;
  logic                     rel_full_q;
  logic [PORTS-1:0]         waiting;
  logic [PORTS-1:0]         direct;
  logic [ID_BITS-1:0]       buffer_id [PORTS];
  logic [31:0]              buffer_tag [PORTS];
  logic [31:0]              alloc_client_q;
  request_t                 buffer [PORTS];
  place_t                   buffer_place [PORTS];
  logic                     scrub_full_q;
  logic [10:0]              scrub_index_q;
  place_t                   scrub_place_q;
  logic [2:0]               last_q;
  logic                     locked_q;
  logic [2:0]               locked_source_q;
  stage_t                   stage1_q;
  stage_t                   stage2_q;
  stage_t                   stage3_q;
  logic                     map_free_q;          // map bit FREE, the macro copy is not a record
  logic [ID_BITS-1:0]       done_id_q;
  logic [1:0]               result_q;
  logic [31:0]              server_tag_q;
  logic                     accepted_q;
  logic [10:0]              index_q;

  packet_request_t          packet_q [PACKET_DEPTH];
  logic [PACKET_DEPTH-1:0]  packet_used_q;
  logic [PACKET_BITS-1:0]   packet_head_q;
  logic [PACKET_BITS-1:0]   packet_tail_q;
  logic [PACKET_BITS:0]     packet_count_q;
  logic [2:0]               packet_done_q;       // kinds of the head already granted
  logic [2:0]               packet_left;
  logic                     packet_push;
  logic                     packet_pop;
  logic [2:0]               packet_granted;      // kind granted in this cycle
  packet_request_t          packet_new;
  packet_request_t          packet_head;

  request_t                 echo_q [ECHO_DEPTH];
  logic [ECHO_DEPTH-1:0]    echo_used;
  logic [ECHO_BITS:0]       echo_slot;
  logic [ECHO_BITS:0]       echo_count_q;
  logic                     echo_push;
  logic                     echo_pop;
  request_t                 echo_head;
  place_t                   echo_place;
  place_t                   packet_place;

  logic [10:0]              index3;
  logic [PORTS-1:0]         port_valid;
  request_t                 port_request [PORTS];
  place_t                   port_place [PORTS];
  logic [PORTS-1:0]         port_bank_free;
  logic [PORTS-1:0]         buffer_bank_free;
  logic                     scrub_bank_free;
  logic                     sweep_bank_free;
  logic                     selected_bank_free;
  logic [SOURCES-1:0]       pending;
  logic                     grant_any;
  logic [2:0]               grant;
  request_t                 selected;
  place_t                   selected_place;
  stage_t                   entry;
  logic                     conflict;
  logic [COUNT_BITS:0]      reserved;
  logic                     space;
  logic                     advance;
  logic                     flight2;
  logic                     flight3_q;           // stage 3 record has a packet in flight

  rec_data_t                newest;
  logic                     single;
  logic                     double;
  rec_data_t                updated;
  logic                     write;
  logic                     accepted;
  logic [1:0]               result;
  logic [31:0]              server_tag;
  logic [1:0]               release_state;
  logic [1:0]               current;
  logic                     in_use;
  logic                     check_match;
  logic                     attempt_match;
  logic                     client_match;

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [10:0] index);
    return BANK_BITS'(index % 11'(NUM_BANKS));
  endfunction

  function automatic logic [6:0] row_of(input logic [10:0] index);
    return 7'(index / 11'(NUM_BANKS));
  endfunction

  // REQUEST PORTS
  // Allocate, echo and release requests go straight into the pipeline when they can, else
  // they wait in a buffer or queue. Open, free and touch requests always pass their queue.
  assign port_valid = {touch_valid, rel_valid, free_valid, open_valid, echo_valid, alloc_valid} & {PORTS{!rst}};
  assign direct = 6'b010011;
  assign port_request[OP_ALLOC] = '{id: alloc_id, tag: alloc_tag, arg0: alloc_client_tag, arg1: '0};
  assign port_request[OP_ECHO] = '{id: echo_id, tag: echo_tag, arg0: echo_server_tag, arg1: echo_itsn};
  assign port_request[OP_OPEN] = '{id: open_id, tag: open_tag, arg0: '0, arg1: '0};
  assign port_request[OP_FREE] = '{id: free_id, tag: free_tag, arg0: '0, arg1: '0};
  assign port_request[OP_REL] = '{id: rel_id, tag: rel_tag, arg0: '0, arg1: '0};
  assign port_request[OP_TOUCH] = '{id: '0, tag: touch_tag, arg0: '0, arg1: '0};

  assign alloc_ready = !alloc_full_q && !rst;
  assign echo_ready = echo_count_q != (ECHO_BITS + 1)'(ECHO_DEPTH) && !rst;
  assign open_ready = packet_count_q != (PACKET_BITS + 1)'(PACKET_DEPTH) && !rst;
  assign free_ready = open_ready;
  assign rel_ready = !rel_full_q && !rst;
  assign touch_ready = open_ready;

  assign buffer[OP_ALLOC] = '{id: buffer_id[OP_ALLOC], tag: buffer_tag[OP_ALLOC], arg0: alloc_client_q, arg1: '0};
  assign buffer[OP_ECHO] = echo_head;
  assign buffer[OP_OPEN] = '{id: packet_head.open_id, tag: packet_head.tag, arg0: '0, arg1: '0};
  assign buffer[OP_FREE] = '{id: packet_head.free_id, tag: packet_head.tag, arg0: '0, arg1: '0};
  assign buffer[OP_REL] = '{id: buffer_id[OP_REL], tag: buffer_tag[OP_REL], arg0: '0, arg1: '0};
  assign buffer[OP_TOUCH] = '{id: '0, tag: packet_head.tag, arg0: '0, arg1: '0};

  assign waiting[OP_ALLOC] = alloc_full_q;
  assign waiting[OP_ECHO] = echo_count_q != '0;
  assign waiting[OP_OPEN] = packet_left[KIND_OPEN];
  assign waiting[OP_FREE] = packet_left[KIND_FREE];
  assign waiting[OP_REL] = rel_full_q;
  assign waiting[OP_TOUCH] = packet_left[KIND_TOUCH];

  assign pending = {sweep_valid, scrub_full_q, waiting | (port_valid & direct)};

  // BANK AND ROW OF EACH SOURCE
  // Worked out per port, before the grant, so that the division by NUM_BANKS stays off
  // the path from the grant to the bank schedule.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      port_place[s].bank = bank_of(port_request[s].tag[10:0]);
      port_place[s].row = row_of(port_request[s].tag[10:0]);
    end
  end

  assign echo_place = '{bank: bank_of(echo_head.tag[10:0]), row: row_of(echo_head.tag[10:0])};
  assign packet_place = '{bank: bank_of(packet_head.tag[10:0]), row: row_of(packet_head.tag[10:0])};

  // Whether each source's bank is free, found before the grant for the same reason
  always_comb begin
    port_bank_free = '0;
    buffer_bank_free = '0;
    scrub_bank_free = 1'b0;
    sweep_bank_free = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < PORTS; s++) begin
        port_bank_free[s] = port_bank_free[s] | (bank_free[b] && port_place[s].bank == BANK_BITS'(b));
        buffer_bank_free[s] = buffer_bank_free[s] | (bank_free[b] && buffer_place[s].bank == BANK_BITS'(b));
      end
      scrub_bank_free = scrub_bank_free | (bank_free[b] && scrub_place_q.bank == BANK_BITS'(b));
      sweep_bank_free = sweep_bank_free | (bank_free[b] && sweep_bank == BANK_BITS'(b));
    end
  end

  // SELECTION
  // Round robin. The grant stays only on a request that waits for its bank, which the
  // steal bounds, and moves on from one whose record is still in the pipeline or that
  // finds the in-flight list full, so that such a request never stalls the others.
  // Source numbers wrap at 8, so the search after last_q needs no range check.
  always_comb begin
    grant_any = 1'b0;
    grant = '0;
    if (locked_q && pending[locked_source_q]) begin
      grant_any = 1'b1;
      grant = locked_source_q;
    end else begin
      for (int k = SOURCES; k >= 1; k--) begin
        if (pending[last_q + 3'(k)]) begin
          grant_any = 1'b1;
          grant = last_q + 3'(k);
        end
      end
    end
  end

  // An AND-OR select over the sources, so that no read can pass the end of the port arrays
  always_comb begin
    selected = '0;
    selected_place = '0;
    selected_bank_free = 1'b0;
    for (int s = 0; s < PORTS; s++) begin
      selected = selected | ((waiting[s] ? buffer[s] : port_request[s]) & {$bits(request_t){grant == 3'(s)}});
      selected_place = selected_place | ((waiting[s] ? buffer_place[s] : port_place[s]) & {$bits(place_t){grant == 3'(s)}});
      selected_bank_free = selected_bank_free | ((waiting[s] ? buffer_bank_free[s] : port_bank_free[s]) && grant == 3'(s));
    end
    if (grant == OP_SCRUB) begin
      selected.tag = {21'd0, scrub_index_q};
      selected_place = scrub_place_q;
      selected_bank_free = scrub_bank_free;
    end
    if (grant == OP_SWEEP) begin
      selected.tag = {21'd0, sweep_index};
      selected.arg0 = {30'd0, sweep_idle, sweep_pending};
      selected_place = '{bank: sweep_bank, row: sweep_row};
      selected_bank_free = sweep_bank_free;
    end
  end

  // STAGE 0: macro read
  always_comb begin
    entry.valid = grant_any;
    entry.kind = grant;
    entry.request = selected;
    entry.place = selected_place;
    entry.in_range = selected.tag[10:0] < 11'(RECORDS);
  end

  // A request waits while an earlier one for the same record has not reached the list,
  // and while the list could not take the writes of all requests in flight.
  assign conflict = (stage1_q.valid && stage1_q.request.tag[10:0] == selected.tag[10:0]) || (stage2_q.valid && stage2_q.request.tag[10:0] == selected.tag[10:0]) || (stage3_q.valid && index3 == selected.tag[10:0]);
  assign reserved = (COUNT_BITS + 1)'(list_count) + (COUNT_BITS + 1)'(stage1_q.valid) + (COUNT_BITS + 1)'(stage2_q.valid) + (COUNT_BITS + 1)'(stage3_q.valid);
  assign space = reserved < (COUNT_BITS + 1)'(DEPTH);
  assign read_request = entry.valid && !conflict && space && entry.in_range;
  assign read_bank = selected_place.bank;
  assign read_row = selected_place.row;
  assign advance = entry.valid && !conflict && space && (!entry.in_range || selected_bank_free);
  assign sweep_accept = advance && grant == OP_SWEEP;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_full_q <= 1'b0;
      rel_full_q <= 1'b0;
      scrub_full_q <= 1'b0;
      last_q <= '0;
      locked_q <= 1'b0;
      locked_source_q <= '0;
    end else begin
      alloc_full_q <= (alloc_full_q || port_valid[OP_ALLOC]) && !(advance && grant == OP_ALLOC);
      rel_full_q <= (rel_full_q || port_valid[OP_REL]) && !(advance && grant == OP_REL);
      if (scrub_full_q) begin
        scrub_full_q <= !(advance && grant == OP_SCRUB);
      end else begin
        scrub_full_q <= scrub_valid;
      end
      if (grant_any) begin
        last_q <= grant;
      end
      locked_q <= read_request && !advance;
      locked_source_q <= grant;
    end
  end

  // PORT BUFFERS
  // Each buffer loads while its port is empty, on a clock gated by that. Synthesis
  // finds no enable in these holds, so the gates are placed here.
  for (genvar s = 0; s < PORTS; s++) begin : g_port
    if (s == OP_ALLOC || s == OP_REL) begin : g_buffer
      logic        port_clk;
      logic [31:0] tag_q;
      place_t      place_q;
      logic [ID_BITS-1:0] id_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!waiting[s]),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
      );

      always_ff @(posedge port_clk) begin
        tag_q <= port_request[s].tag;
        place_q <= port_place[s];
        id_q <= port_request[s].id;
      end

      if (s == OP_ALLOC) begin : g_client
        always_ff @(posedge port_clk) alloc_client_q <= alloc_client_tag;
      end

      assign buffer_tag[s] = tag_q;
      assign buffer_place[s] = place_q;
      assign buffer_id[s] = id_q;
    end else if (s == OP_ECHO) begin : g_echo
      assign buffer_tag[s] = echo_head.tag;
      assign buffer_place[s] = echo_place;
      assign buffer_id[s] = echo_head.id;
    end else begin : g_packet
      assign buffer_tag[s] = packet_head.tag;
      assign buffer_place[s] = packet_place;
      assign buffer_id[s] = '0;
    end
  end

  // PACKET REQUEST QUEUE
  // One entry per packet, holding its open, free and touch requests, which are granted
  // one at a time. The entry leaves when the last of them is granted.
  always_comb begin
    packet_new.kinds = {touch_valid, free_valid, open_valid};
    packet_new.open_id = open_id;
    packet_new.free_id = free_id;
    packet_new.tag = open_valid ? open_tag : (free_valid ? free_tag : touch_tag);
  end

  assign packet_head = packet_q[packet_head_q];
  assign packet_left = packet_used_q[packet_head_q] ? packet_head.kinds & ~packet_done_q : 3'b000;
  assign packet_push = |{touch_valid, free_valid, open_valid} && packet_count_q != (PACKET_BITS + 1)'(PACKET_DEPTH);

  assign packet_granted = advance ? {grant == OP_TOUCH, grant == OP_FREE, grant == OP_OPEN} : 3'b000;
  assign packet_pop = packet_granted != '0 && (packet_left & ~packet_granted) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_used_q <= '0;
      packet_head_q <= '0;
      packet_tail_q <= '0;
      packet_count_q <= '0;
      packet_done_q <= '0;
    end else begin
      if (packet_push) begin
        packet_used_q[packet_tail_q] <= 1'b1;
        packet_tail_q <= packet_tail_q == PACKET_BITS'(PACKET_DEPTH - 1) ? '0 : packet_tail_q + 1'b1;
      end
      if (packet_pop) begin
        packet_used_q[packet_head_q] <= 1'b0;
        packet_head_q <= packet_head_q == PACKET_BITS'(PACKET_DEPTH - 1) ? '0 : packet_head_q + 1'b1;
      end
      packet_done_q <= packet_pop ? '0 : packet_done_q | packet_granted;
      packet_count_q <= packet_count_q + (PACKET_BITS + 1)'(packet_push) - (PACKET_BITS + 1)'(packet_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_push) packet_q[packet_tail_q] <= packet_new;
  end

  // ECHO REQUEST QUEUE
  // A shift queue, its head always in entry 0
  assign echo_head = echo_q[0];
  assign echo_pop = advance && grant == OP_ECHO && echo_count_q != '0;
  assign echo_push = port_valid[OP_ECHO] && !(advance && grant == OP_ECHO && echo_count_q == '0)
                     && echo_count_q != (ECHO_BITS + 1)'(ECHO_DEPTH);
  assign echo_slot = echo_count_q - (ECHO_BITS + 1)'(echo_pop);

  always_ff @(posedge clk) begin
    if (rst) echo_count_q <= '0;
    else echo_count_q <= echo_count_q + (ECHO_BITS + 1)'(echo_push) - (ECHO_BITS + 1)'(echo_pop);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ECHO_DEPTH; i++) begin
      if (echo_push && echo_slot == (ECHO_BITS + 1)'(i)) begin
        echo_q[i] <= port_request[OP_ECHO];
      end else if (echo_pop && i < ECHO_DEPTH - 1) begin
        echo_q[i] <= echo_q[i+1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ECHO_DEPTH; i++) echo_used[i] = echo_count_q > (ECHO_BITS + 1)'(i);
  end

  // The hold leaves room for every request that can still arrive, so none is ever refused
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(|{touch_valid, free_valid, open_valid}) || open_ready);
      assert (!port_valid[OP_ECHO] || echo_ready);
    end
  end

  // INGRESS HOLD, registered with the steal in the table
  assign hold = packet_count_q >= (PACKET_BITS + 1)'(PACKET_HOLD_AT) || echo_count_q >= (ECHO_BITS + 1)'(ECHO_HOLD_AT);

  always_ff @(posedge clk) begin
    if (!scrub_full_q) begin
      scrub_index_q <= scrub_index;
      scrub_place_q <= '{bank: scrub_bank, row: scrub_row};
    end
  end

  // STAGES 1 TO 3: macro slot, read data and syndrome, decision
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q.valid <= 1'b0;
      stage2_q.valid <= 1'b0;
      stage3_q.valid <= 1'b0;
    end else begin
      stage1_q.valid <= advance;
      stage2_q.valid <= stage1_q.valid;
      stage3_q.valid <= stage2_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_q.kind <= entry.kind;
    stage1_q.request <= entry.request;
    stage1_q.place <= entry.place;
    stage1_q.in_range <= entry.in_range;
    stage2_q.kind <= stage1_q.kind;
    stage2_q.request.id <= stage1_q.request.id;
    stage2_q.request.tag <= stage1_q.request.tag;
    stage2_q.request.arg0 <= stage1_q.request.arg0;
    stage2_q.request.arg1 <= stage1_q.request.arg1 - {2'b00, stage1_q.request.tag[29:0]};
    stage2_q.place <= stage1_q.place;
    stage2_q.in_range <= stage1_q.in_range;
    stage3_q.kind <= stage2_q.kind;
    stage3_q.request <= stage2_q.request;
    stage3_q.place <= stage2_q.place;
    stage3_q.in_range <= stage2_q.in_range;
  end

  // Map bit and in-flight match of the record, asked in stage 2
  assign map_query_index = stage2_q.request.tag[10:0];
  assign list_index = stage2_q.request.tag[10:0];

  always_ff @(posedge clk) begin
    map_free_q <= map_query_free;
  end

  // Whether the stage 2 record has a packet looked up and not yet through the commit
  // unit: in the lookup pipeline, or with a request still queued. A sweep skips it.
  always_comb begin
    flight2 = 1'b0;
    for (int i = 0; i < FLIGHT; i++) begin
      flight2 = flight2 | (flight_valid[i] && flight_index[i] == stage2_q.request.tag[10:0]);
    end
    for (int i = 0; i < PACKET_DEPTH; i++) begin
      flight2 = flight2 | (packet_used_q[i] && packet_q[i].tag[10:0] == stage2_q.request.tag[10:0]);
    end
    for (int i = 0; i < ECHO_DEPTH; i++) begin
      flight2 = flight2 | (echo_used[i] && echo_q[i].tag[10:0] == stage2_q.request.tag[10:0]);
    end
  end

  always_ff @(posedge clk) begin
    flight3_q <= flight2;
  end

  // STAGE 3: correction, newest copy from the in-flight list, decision
  assign index3 = stage3_q.request.tag[10:0];
  assign newest = list_hit ? list_data : read_data;
  assign single = stage3_q.in_range && !list_hit && !map_free_q && read_single;
  assign double = stage3_q.in_range && !list_hit && !map_free_q && read_double;
  assign current = (double || (!list_hit && map_free_q)) ? ST_FREE : newest.state;
  assign in_use = stage3_q.in_range && current != ST_FREE;
  assign check_match = newest.tag_check == stage3_q.request.tag[29:11];
  assign attempt_match = newest.attempt == stage3_q.request.tag[31:30];
  assign client_match = newest.client_tag == stage3_q.request.arg0;

  always_comb begin
    updated = newest;
    updated.mark = 1'b0;
    write = 1'b0;
    accepted = 1'b0;
    result = RES_BUSY;
    server_tag = {newest.attempt, stage3_q.request.tag[29:0]};
    release_state = ST_FREE;
    case (stage3_q.kind)
      OP_ALLOC: begin
        if (stage3_q.in_range && !in_use) begin
          updated = '0;
          updated.state = ST_PENDING;
          updated.tag_check = stage3_q.request.tag[29:11];
          updated.client_tag = stage3_q.request.arg0;
          write = 1'b1;
          result = RES_ALLOCATED;
          server_tag = {2'b00, stage3_q.request.tag[29:0]};
        end else if (in_use && check_match && client_match && current == ST_OPEN) begin
          result = RES_ANSWER_ACK;
        end else if (in_use && check_match && client_match) begin
          updated.state = ST_PENDING;
          updated.attempt = newest.attempt + 1'b1;
          write = 1'b1;
          result = RES_REPLAY;
          server_tag = {newest.attempt + 1'b1, stage3_q.request.tag[29:0]};
        end
      end
      OP_ECHO: begin
        if (in_use && check_match && attempt_match && current == ST_PENDING) begin
          updated.state = ST_ECHOED;
          updated.server_tag = stage3_q.request.arg0;
          updated.tsn_offset = stage3_q.request.arg1;
          write = 1'b1;
          accepted = 1'b1;
        end
      end
      OP_OPEN: begin
        if (in_use && check_match && attempt_match && current == ST_ECHOED) begin
          updated.state = ST_OPEN;
          write = 1'b1;
          accepted = 1'b1;
        end
      end
      OP_FREE: begin
        if (in_use && check_match) begin
          updated = '0;
          write = 1'b1;
          accepted = 1'b1;
        end
      end
      OP_REL: begin
        if (in_use && check_match) begin
          release_state = current;
        end
      end
      OP_TOUCH: begin
        if (in_use && check_match && current == ST_OPEN && newest.mark) begin
          write = 1'b1;
        end
      end
      default: begin
        if (stage3_q.in_range && double) begin
          updated = '0;
          write = 1'b1;
        end else if (in_use && !flight3_q && ((stage3_q.request.arg0[0] && current != ST_OPEN) || (stage3_q.request.arg0[1] && current == ST_OPEN))) begin
          if (newest.mark) begin
            updated = '0;
          end else begin
            updated.mark = 1'b1;
          end
          write = 1'b1;
        end
      end
    endcase

    // A corrected single error is written back even when nothing else changed
    if (!write) begin
      updated = newest;
      write = single && !double;
    end
  end

  // WRITE AND MAP
  assign push = stage3_q.valid && write;
  assign push_index = index3;
  assign push_bank = stage3_q.place.bank;
  assign push_row = stage3_q.place.row;
  assign push_data = updated;


  // RESULTS, the cycle after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_done <= 1'b0;
      echo_done <= 1'b0;
      open_done <= 1'b0;
      free_done <= 1'b0;
      rel_done <= 1'b0;
      freed_valid <= 1'b0;
      map_update <= 1'b0;
    end else begin
      alloc_done <= stage3_q.valid && stage3_q.kind == OP_ALLOC;
      echo_done <= stage3_q.valid && stage3_q.kind == OP_ECHO;
      open_done <= stage3_q.valid && stage3_q.kind == OP_OPEN;
      free_done <= stage3_q.valid && stage3_q.kind == OP_FREE;
      rel_done <= stage3_q.valid && stage3_q.kind == OP_REL;
      freed_valid <= push && updated.state == ST_FREE && (in_use || double);
      map_update <= push;
    end
  end

  // One register per result, shared by the ports, because each is read only with its done pulse
  always_ff @(posedge clk) begin
    if (stage3_q.valid) begin
      done_id_q <= stage3_q.request.id;
      result_q <= (stage3_q.kind == OP_REL) ? release_state : result;
      server_tag_q <= (stage3_q.kind == OP_REL) ? newest.server_tag : server_tag;
      accepted_q <= accepted;
      index_q <= index3;
      map_free <= updated.state == ST_FREE;
    end
  end

  assign alloc_done_id = done_id_q;
  assign echo_done_id = done_id_q;
  assign open_done_id = done_id_q;
  assign free_done_id = done_id_q;
  assign rel_done_id = done_id_q;
  assign alloc_result = result_q;
  assign rel_state = result_q;
  assign alloc_server_tag = server_tag_q;
  assign rel_server_tag = server_tag_q;
  assign echo_accepted = accepted_q;
  assign open_accepted = accepted_q;
  assign free_accepted = accepted_q;
  assign freed_index = index_q;
  assign map_index = index_q;

endmodule
