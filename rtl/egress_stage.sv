// Egress checksum, store-and-forward buffer with alternating write and read cycles, output select.
module egress_stage
  import kscp_pkg::*;
#(
  parameter int unsigned HEAD_DEPTH = 8     // descriptors held in flip-flops ahead of the output
) (
  input  logic         clk,
  input  logic         rst,                 // synchronised, active high
  input  logic         scan_en,             // clock gate test enable

  // BEATS FROM THE REWRITE LANES (k+7)
  input  logic         in_valid,
  input  beat_t        in_beat,
  input  logic         in_keep,             // with in_beat.last: commit, else rewind
  input  logic         in_echo,             // COOKIE-ECHO toward the server
  input  logic [10:0]  in_index,            // record index, with the first beat

  // ECHO COMMIT ANSWERS, one per kept COOKIE-ECHO toward the server, in packet order
  input  logic         echo_done,
  input  logic         echo_accepted,

  // HOLD BUFFER STREAM (checksum already in place)
  input  logic         hold_valid,
  output logic         hold_ready,
  input  beat_t        hold_beat,

  // AXI4-STREAM OUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [16:0]  m_axis_tuser,

  output logic [9:0]   backlog,             // buffer beats in use
  output logic         nearly_full,         // fewer than 16 free beats or 8 free descriptors
  output logic         echo_left_valid,     // a COOKIE-ECHO toward the server has left
  output logic [10:0]  echo_left_index
);

  localparam int unsigned HEAD_BITS  = $clog2(HEAD_DEPTH);
  localparam int unsigned RING_SLOTS = 256;     // descriptors, two 128x64 macros
  localparam int unsigned ECHO_DEPTH = 10;      // COOKIE-ECHOs and echo answers waiting to be matched
  localparam int unsigned OUT_DEPTH  = 3;

  function automatic logic [1:0] out_next(input logic [1:0] position);
    return position == 2'(OUT_DEPTH - 1) ? 2'd0 : position + 2'd1;
  endfunction

  logic rst_q;

  always_ff @(posedge clk) rst_q <= rst;

  // CYCLE PHASE
  // Macro inputs hold a write in cycles with phase 0 and a read in cycles with phase 1.
  logic phase_q;

  always_ff @(posedge clk) begin
    if (rst_q) phase_q <= 1'b0;
    else phase_q <= !phase_q;
  end

  // EGRESS CHECKSUM
  logic        crc_valid;
  logic [31:0] crc_value;
  logic        crc_match;

  crc32c_engine u_crc (
    .clk       (clk),
    .rst       (rst_q),
    .in_valid  (in_valid),
    .in_first  (in_beat.first),
    .in_last   (in_beat.last),
    .in_data   (in_beat.data),
    .in_keep   (in_beat.keep),
    .out_valid (crc_valid),
    .out_crc   (crc_value),
    .out_match (crc_match)
  );

  // SLOT ALLOCATION
  // Slots are beats; slot s sits in half s[0] at word s[8:1]. Pointers carry a wrap bit.
  logic [9:0]  write_ptr_q;
  logic [9:0]  read_ptr_q;
  logic [9:0]  commit_ptr_q;
  logic [9:0]  start_ptr_q;
  logic        overflow_q;
  logic [8:0]  beat_count_q;

  logic [9:0]  start_ptr;
  logic        room;
  logic        over_now;
  logic        alloc;
  logic [8:0]  beats_now;
  logic        closing;
  logic        commit_now;
  logic        rewind_now;
  logic [8:0]  desc_used;                  // committed packets whose first beat has not left

  assign start_ptr = in_beat.first ? write_ptr_q : start_ptr_q;
  assign room = (write_ptr_q - read_ptr_q) != 10'd512;
  assign over_now = (!in_beat.first && overflow_q) || !room;
  assign alloc = in_valid && !over_now;
  assign beats_now = in_beat.first ? 9'd1 : beat_count_q + 9'd1;
  assign closing = in_valid && in_beat.last;
  assign commit_now = closing && in_keep && !over_now && desc_used != 9'(RING_SLOTS);
  assign rewind_now = closing && !commit_now;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr_q  <= 10'd0;
      start_ptr_q  <= 10'd0;
      overflow_q   <= 1'b0;
      beat_count_q <= 9'd0;
    end else if (in_valid) begin
      start_ptr_q  <= start_ptr;
      overflow_q   <= over_now;
      beat_count_q <= beats_now;
      if (rewind_now) write_ptr_q <= start_ptr;
      else if (alloc) write_ptr_q <= write_ptr_q + 10'd1;
    end
  end

  // IN-BAND PACKET DATA
  // The checksum field of the first beat carries the packet's tuser and echo index through
  // the buffer; the output stage replaces it with the checksum.
  logic [255:0] stored_data;

  always_comb begin
    stored_data = in_beat.data;
    if (in_beat.first) stored_data[95:64] = {3'd0, in_index, in_echo, in_beat.user};
  end

  // WRITE PAIRING
  // A beat that arrives in a write cycle waits one cycle and is written with the next one.
  logic         pend_valid_q;
  logic [255:0] pend_data_q;
  logic [9:0]   pend_ptr_q;
  logic         pend_commit_q;
  logic         pend_drop;

  assign pend_drop = rewind_now && !in_beat.first;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pend_valid_q <= 1'b0;
    end else if (!phase_q) begin
      pend_valid_q <= alloc && !rewind_now;
    end else begin
      pend_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_q && alloc) begin
      pend_ptr_q    <= write_ptr_q;
      pend_commit_q <= commit_now;
    end
  end

  // The wide write-pairing registers run on a clock that pulses only when they load.
  logic pair_clk;
  logic pair_load;
  logic write_half_valid [2];

  assign pair_load = (!phase_q && alloc) || (phase_q && (write_half_valid[0] || write_half_valid[1]));

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!phase_q && alloc) pend_data_q <= stored_data;
  end

  // DESCRIPTOR RING
  // Slot s of the ring holds the descriptor of one committed packet. The slots from
  // out_slot_q on are either held in the head queue (entry s mod HEAD_DEPTH) or wait in
  // the two 128x64 macros, slot s in macro s[0] at word s[7:1]. While nothing waits in the
  // macros, a packet that commits goes straight to the head queue, so an empty ring adds
  // no latency. Otherwise its descriptor is written to the ring once its checksum is known,
  // and read back into the head queue in slot order as entries there free up.
  typedef struct packed {
    logic [31:0] crc;
    logic [2:0]  words;
    logic [8:0]  beats;
  } descriptor_t;

  logic [8:0]             desc_tail_q;      // slot of the next packet to commit
  logic [8:0]             out_slot_q;       // slot of the next packet to leave
  logic [8:0]             head_end_q;       // slots from here up to desc_tail_q wait in the ring
  logic [8:0]             crc_slot_q;       // slot of the next checksum
  logic                   direct_now;
  logic                   echo_in_q;
  logic                   echo_closing;

  assign direct_now = head_end_q == desc_tail_q && (desc_tail_q - out_slot_q) < 9'(HEAD_DEPTH);
  assign echo_closing = in_beat.first ? in_echo : echo_in_q;

  always_ff @(posedge clk) begin
    if (in_valid && in_beat.first) echo_in_q <= in_echo;
  end

  // CHECKSUM ALIGNMENT
  // A checksum arrives CRC_LATENCY cycles after its packet closes; only committed packets
  // take one. Beat and word counts wait beside it for packets bound for the ring.
  logic [CRC_LATENCY-1:0] crc_commit_q;
  logic [CRC_LATENCY-1:0] crc_direct_q;
  logic [8:0]             crc_beats_q [CRC_LATENCY];
  logic [2:0]             crc_words_q [CRC_LATENCY];
  logic                   crc_push;
  logic                   ring_write;
  logic [2:0]             last_word;

  always_comb begin
    last_word = 3'd0;
    for (int w = 1; w < 8; w++) if (in_beat.keep[4*w]) last_word = 3'(w);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      crc_commit_q <= '0;
      crc_direct_q <= '0;
    end else begin
      crc_commit_q <= {crc_commit_q[CRC_LATENCY-2:0], commit_now};
      crc_direct_q <= {crc_direct_q[CRC_LATENCY-2:0], commit_now && direct_now};
    end
  end

  always_ff @(posedge clk) begin
    crc_beats_q[0] <= beats_now;
    crc_words_q[0] <= last_word;
    for (int i = 1; i < CRC_LATENCY; i++) begin
      crc_beats_q[i] <= crc_beats_q[i-1];
      crc_words_q[i] <= crc_words_q[i-1];
    end
  end

  assign crc_push = crc_valid && crc_commit_q[CRC_LATENCY-1];
  assign ring_write = crc_push && !crc_direct_q[CRC_LATENCY-1];

  // RING READS
  // Slots are read back in order, up to one per macro per cycle. The ring write of the
  // cycle takes its macro first, and since consecutive slots alternate between the macros,
  // a read finds the other one free.
  logic       fetch_go [2];
  logic [8:0] fetch_slot [2];
  logic       fetch_port [2];

  function automatic logic fetchable(input logic [8:0] slot, input logic [8:0] base,
                                     input logic [8:0] written);
    return (slot - base) < (written - base) && (slot - base) < 9'(HEAD_DEPTH);
  endfunction

  always_comb begin
    fetch_slot[0] = head_end_q;
    fetch_slot[1] = head_end_q + 9'd1;
    for (int f = 0; f < 2; f++) fetch_port[f] = ring_write && crc_slot_q[0] == fetch_slot[f][0];
    fetch_go[0] = fetchable(fetch_slot[0], out_slot_q, crc_slot_q) && !fetch_port[0];
    fetch_go[1] = fetch_go[0] && fetchable(fetch_slot[1], out_slot_q, crc_slot_q) && !fetch_port[1];
  end

  // RING MACROS
  // One write a cycle at most, so both macros share the write-data register.
  logic              ring_ce_q [2];
  logic              ring_we_q [2];
  logic [6:0]        ring_addr_q [2];
  descriptor_t       ring_wdata_q;
  logic [63:0]       ring_rdata [2];
  logic              fetch_issued_q [2];
  logic              fetch_back_q [2];
  logic [HEAD_BITS-1:0] fetch_entry_q [2];
  logic [HEAD_BITS-1:0] fetch_back_entry_q [2];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int m = 0; m < 2; m++) begin
        ring_ce_q[m]      <= 1'b0;
        ring_we_q[m]      <= 1'b0;
        fetch_issued_q[m] <= 1'b0;
        fetch_back_q[m]   <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        ring_we_q[m]      <= ring_write && crc_slot_q[0] == m[0];
        ring_ce_q[m]      <= (ring_write && crc_slot_q[0] == m[0])
                             || (fetch_go[0] && fetch_slot[0][0] == m[0])
                             || (fetch_go[1] && fetch_slot[1][0] == m[0]);
        fetch_issued_q[m] <= (fetch_go[0] && fetch_slot[0][0] == m[0])
                             || (fetch_go[1] && fetch_slot[1][0] == m[0]);
        fetch_back_q[m]   <= fetch_issued_q[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (ring_write && crc_slot_q[0] == m[0]) ring_addr_q[m] <= crc_slot_q[7:1];
      for (int f = 0; f < 2; f++) begin
        if (fetch_go[f] && fetch_slot[f][0] == m[0]) begin
          ring_addr_q[m]   <= fetch_slot[f][7:1];
          fetch_entry_q[m] <= fetch_slot[f][HEAD_BITS-1:0];
        end
      end
      fetch_back_entry_q[m] <= fetch_entry_q[m];
    end
    if (ring_write) ring_wdata_q <= '{crc: crc_value, words: crc_words_q[CRC_LATENCY-1],
                                      beats: crc_beats_q[CRC_LATENCY-1]};
  end

  for (genvar m = 0; m < 2; m++) begin : g_ring
    sram_128x64 u_sram (
      .clk   (clk),
      .ce    (ring_ce_q[m]),
      .we    (ring_we_q[m]),
      .addr  (ring_addr_q[m]),
      .wdata ({20'd0, ring_wdata_q}),
      .rdata (ring_rdata[m])
    );
  end

  // HEAD QUEUE
  logic [8:0]            head_beats_q [HEAD_DEPTH];
  logic [2:0]            head_words_q [HEAD_DEPTH];
  logic [31:0]           head_crc_q   [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0] head_valid_q;        // beat and word counts present
  logic [HEAD_DEPTH-1:0] head_crc_valid_q;    // checksum present
  logic [HEAD_BITS-1:0]  tail_entry;
  logic [HEAD_BITS-1:0]  crc_entry;
  logic [HEAD_BITS-1:0]  out_entry;
  logic                  packet_out;          // first beat of a buffered packet enters the output
  descriptor_t           fetched [2];

  assign tail_entry = desc_tail_q[HEAD_BITS-1:0];
  assign crc_entry  = crc_slot_q[HEAD_BITS-1:0];
  assign out_entry  = out_slot_q[HEAD_BITS-1:0];

  for (genvar m = 0; m < 2; m++) begin : g_fetched
    assign fetched[m] = ring_rdata[m][$bits(descriptor_t)-1:0];
  end

  // A slot leaves the head queue when its packet's first beat is chosen for the output;
  // that clear wins over its checksum arriving in the same cycle.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid_q     <= '0;
      head_crc_valid_q <= '0;
    end else begin
      if (commit_now && direct_now) head_valid_q[tail_entry] <= 1'b1;
      if (crc_push && crc_direct_q[CRC_LATENCY-1]) head_crc_valid_q[crc_entry] <= 1'b1;
      for (int m = 0; m < 2; m++) begin
        if (fetch_back_q[m]) begin
          head_valid_q[fetch_back_entry_q[m]]     <= 1'b1;
          head_crc_valid_q[fetch_back_entry_q[m]] <= 1'b1;
        end
      end
      if (packet_out) begin
        head_valid_q[out_entry]     <= 1'b0;
        head_crc_valid_q[out_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now && direct_now) begin
      head_beats_q[tail_entry] <= beats_now;
      head_words_q[tail_entry] <= last_word;
    end
    if (crc_push && crc_direct_q[CRC_LATENCY-1]) head_crc_q[crc_entry] <= crc_value;
    for (int m = 0; m < 2; m++) begin
      if (fetch_back_q[m]) begin
        head_beats_q[fetch_back_entry_q[m]] <= fetched[m].beats;
        head_words_q[fetch_back_entry_q[m]] <= fetched[m].words;
        head_crc_q[fetch_back_entry_q[m]]   <= fetched[m].crc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      desc_tail_q <= 9'd0;
      out_slot_q  <= 9'd0;
      head_end_q  <= 9'd0;
      crc_slot_q  <= 9'd0;
    end else begin
      if (commit_now) desc_tail_q <= desc_tail_q + 9'd1;
      if (packet_out) out_slot_q <= out_slot_q + 9'd1;
      if (crc_push) crc_slot_q <= crc_slot_q + 9'd1;
      if (commit_now && direct_now) head_end_q <= head_end_q + 9'd1;
      else head_end_q <= head_end_q + 9'(fetch_go[0]) + 9'(fetch_go[1]);
    end
  end

  // READ SCHEDULING
  // Reads are decided in write cycles; their data returns in the following write cycle.
  // A packet's first read needs its descriptor in the head queue, and the beat and word
  // counts of the packet being read are kept here once it has started.
  logic [8:0]             desc_head_q;      // slot of the packet being read
  logic [8:0]             remain_q;
  logic [2:0]             words_q;

  logic [2:0]             out_count_q;
  logic [1:0]             return_count;
  logic [9:0]             ready_beats;
  logic [1:0]             read_count;
  logic [8:0]             desc_next;
  logic [HEAD_BITS-1:0]   entry_a;
  logic [HEAD_BITS-1:0]   entry_b;
  logic                   held_a;
  logic                   held_b;
  logic [8:0]             rem_a;
  logic                   first_a;
  logic                   last_a;
  logic [2:0]             words_a;
  logic [8:0]             rem_b;
  logic                   first_b;
  logic                   last_b;
  logic [2:0]             words_b;
  logic [8:0]             remain_next;
  logic [2:0]             words_next;
  logic [1:0]             desc_pops;
  logic                   egress_pop;

  assign ready_beats = commit_ptr_q - read_ptr_q;
  assign desc_next = desc_head_q + 9'd1;
  assign entry_a = desc_head_q[HEAD_BITS-1:0];
  assign entry_b = desc_next[HEAD_BITS-1:0];
  assign held_a = (desc_head_q - out_slot_q) < 9'(HEAD_DEPTH) && head_valid_q[entry_a];
  assign held_b = (desc_next - out_slot_q) < 9'(HEAD_DEPTH) && head_valid_q[entry_b];

  always_comb begin
    first_a = remain_q == 9'd0;
    rem_a = first_a ? head_beats_q[entry_a] : remain_q;
    last_a = rem_a == 9'd1;
    words_a = first_a ? head_words_q[entry_a] : words_q;
    first_b = last_a;
    rem_b = last_a ? head_beats_q[entry_b] : rem_a - 9'd1;
    last_b = rem_b == 9'd1;
    words_b = last_a ? head_words_q[entry_b] : words_a;
  end

  always_comb begin
    desc_pops = 2'd0;
    remain_next = remain_q;
    words_next = words_q;
    if (read_count == 2'd1) begin
      desc_pops = {1'b0, last_a};
      remain_next = rem_a - 9'd1;
      words_next = words_a;
    end else if (read_count == 2'd2) begin
      desc_pops = {1'b0, last_a} + {1'b0, last_b};
      remain_next = rem_b - 9'd1;
      words_next = words_b;
    end
  end

  always_comb begin
    read_count = 2'd0;
    if ({1'b0, out_count_q} + {2'b0, return_count} - {3'b0, egress_pop} + 4'd2 <= OUT_DEPTH[3:0]
        && (held_a || !first_a)) begin
      if (ready_beats >= 10'd2 && (held_b || !last_a)) read_count = 2'd2;
      else if (ready_beats != 10'd0) read_count = 2'd1;
    end
  end

  // MACRO INPUT REGISTERS
  logic         mem_ce_q [2];
  logic         mem_we_q [2];
  logic [7:0]   mem_addr_q [2];
  logic [255:0] mem_wdata_q [2];
  logic [255:0] mem_rdata [2];

  logic [255:0] write_half_data [2];
  logic [8:0]   write_half_slot [2];
  logic         write_commit;
  logic [9:0]   write_commit_ptr;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_half_valid[h] = 1'b0;
      write_half_data[h] = pend_data_q;
      write_half_slot[h] = pend_ptr_q[8:0];
    end
    write_commit = 1'b0;
    write_commit_ptr = commit_ptr_q;
    if (pend_valid_q && !pend_drop) begin
      write_half_valid[pend_ptr_q[0]] = 1'b1;
      write_half_data[pend_ptr_q[0]] = pend_data_q;
      write_half_slot[pend_ptr_q[0]] = pend_ptr_q[8:0];
      if (pend_commit_q) begin
        write_commit = 1'b1;
        write_commit_ptr = pend_ptr_q + 10'd1;
      end
    end
    if (alloc && !rewind_now) begin
      write_half_valid[write_ptr_q[0]] = 1'b1;
      write_half_data[write_ptr_q[0]] = stored_data;
      write_half_slot[write_ptr_q[0]] = write_ptr_q[8:0];
      if (commit_now) begin
        write_commit = 1'b1;
        write_commit_ptr = write_ptr_q + 10'd1;
      end
    end
  end

  logic [9:0] slot_b;

  assign slot_b = read_ptr_q + 10'd1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int h = 0; h < 2; h++) begin
        mem_ce_q[h] <= 1'b0;
        mem_we_q[h] <= 1'b0;
      end
    end else if (phase_q) begin
      for (int h = 0; h < 2; h++) begin
        mem_ce_q[h] <= write_half_valid[h];
        mem_we_q[h] <= 1'b1;
      end
    end else begin
      for (int h = 0; h < 2; h++) mem_we_q[h] <= 1'b0;
      mem_ce_q[read_ptr_q[0]] <= read_count != 2'd0;
      mem_ce_q[slot_b[0]]     <= read_count == 2'd2;
    end
  end

  always_ff @(posedge pair_clk) begin
    if (phase_q) begin
      for (int h = 0; h < 2; h++) begin
        if (write_half_valid[h]) mem_wdata_q[h] <= write_half_data[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q) begin
      for (int h = 0; h < 2; h++) mem_addr_q[h] <= write_half_slot[h][8:1];
    end else begin
      mem_addr_q[read_ptr_q[0]] <= read_ptr_q[8:1];
      mem_addr_q[slot_b[0]]     <= slot_b[8:1];
    end
  end

  // BUFFER MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (mem_ce_q[m/2]),
      .we    (mem_we_q[m/2]),
      .addr  (mem_addr_q[m/2]),
      .wdata (mem_wdata_q[m/2][128*(m%2) +: 128]),
      .rdata (mem_rdata[m/2][128*(m%2) +: 128])
    );
  end

  // BUFFER POINTERS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_ptr_q   <= 10'd0;
      commit_ptr_q <= 10'd0;
      desc_head_q  <= 9'd0;
      remain_q     <= 9'd0;
    end else begin
      if (phase_q && write_commit) commit_ptr_q <= write_commit_ptr;
      if (!phase_q) begin
        read_ptr_q  <= read_ptr_q + {8'd0, read_count};
        desc_head_q <= desc_head_q + 9'(desc_pops);
        remain_q    <= remain_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_q) words_q <= words_next;
  end

  // READ RETURN
  logic       return_first_q [2];
  logic       return_last_q [2];
  logic [2:0] return_words_q [2];
  logic       return_half_a_q;
  logic [1:0] return_count_q;

  always_ff @(posedge clk) begin
    if (rst_q) return_count_q <= 2'd0;
    else if (!phase_q) return_count_q <= read_count;
    else return_count_q <= 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!phase_q) begin
      return_half_a_q   <= read_ptr_q[0];
      return_first_q[0] <= first_a;
      return_last_q[0]  <= last_a;
      return_words_q[0] <= words_a;
      return_first_q[1] <= first_b;
      return_last_q[1]  <= last_b;
      return_words_q[1] <= words_b;
    end
  end

  // return_count_q is set at the end of a write cycle and names the beats of the read
  // cycle that follows; the data appears one cycle after that.
  logic [1:0] data_count_q;

  always_ff @(posedge clk) begin
    if (rst_q) data_count_q <= 2'd0;
    else data_count_q <= return_count_q;
  end

  logic [2:0]   data_words_q [2];
  logic         data_first_q [2];
  logic         data_last_q [2];
  logic         data_half_a_q;

  always_ff @(posedge clk) begin
    data_half_a_q <= return_half_a_q;
    for (int i = 0; i < 2; i++) begin
      data_first_q[i] <= return_first_q[i];
      data_last_q[i]  <= return_last_q[i];
      data_words_q[i] <= return_words_q[i];
    end
  end

  assign return_count = data_count_q;

  logic [255:0] data_a;
  logic [255:0] data_b;

  assign data_a = mem_rdata[data_half_a_q];
  assign data_b = mem_rdata[!data_half_a_q];

  // OUTPUT FIFO
  logic [255:0] out_data_q  [OUT_DEPTH];
  logic [2:0]   out_words_q [OUT_DEPTH];
  logic         out_first_q [OUT_DEPTH];
  logic         out_last_q  [OUT_DEPTH];
  logic [1:0]   out_head_q;
  logic [1:0]   out_tail_q;

  logic         egress_avail;
  logic         bypass;
  logic [255:0] egress_data;
  logic [2:0]   egress_words;
  logic         egress_first;
  logic         egress_last;
  logic         egress_void;

  assign egress_avail = out_count_q != 3'd0 || data_count_q != 2'd0;

  always_comb begin
    if (out_count_q != 3'd0) begin
      egress_data  = out_data_q[out_head_q];
      egress_words = out_words_q[out_head_q];
      egress_first = out_first_q[out_head_q];
      egress_last  = out_last_q[out_head_q];
    end else begin
      egress_data  = data_a;
      egress_words = data_words_q[0];
      egress_first = data_first_q[0];
      egress_last  = data_last_q[0];
    end
  end

  // CHECKSUM OF THE LEAVING PACKET
  // The first beat takes the checksum from the head queue, or from the engine in the cycle
  // it arrives.
  logic        crc_avail;
  logic [31:0] crc_now;

  assign crc_avail = head_crc_valid_q[out_entry] || (crc_push && crc_slot_q == out_slot_q);
  assign crc_now = head_crc_valid_q[out_entry] ? head_crc_q[out_entry] : crc_value;

  // OUTPUT SELECT
  logic        out_load;
  logic        mid_packet_q;
  logic        from_hold_q;
  logic        last_from_hold_q;
  logic        pick_hold;
  logic        take_egress;
  logic        take_hold;
  logic [16:0] packet_user_q;
  logic        packet_echo_q;
  logic [10:0] packet_index_q;

  // The output select sees only the skid register's state, never m_axis_tready itself.
  logic skid_valid_q;

  assign out_load = !skid_valid_q;

  always_comb begin
    if (mid_packet_q) pick_hold = from_hold_q;
    else if (hold_valid && egress_avail) pick_hold = !last_from_hold_q;
    else pick_hold = hold_valid;
  end

  // ECHO COMMIT ANSWERS
  // A COOKIE-ECHO toward the server leaves only after its echo commit has answered, and a
  // refused one makes the whole packet void. Answers come in packet order, but a packet
  // that the realigner has shifted by whole beats can commit here after its answer, so a
  // small queue holds whichever side comes first: slots waiting for answers, or answers
  // waiting for slots. The answer is then kept by slot in a flip-flop, because it often
  // comes after the descriptor has gone to the ring, whose macros have no write mask. A
  // kept COOKIE-ECHO that the buffer could not take still has its answer, which is dropped.
  localparam int unsigned ECHO_BITS = $clog2(ECHO_DEPTH);

  function automatic logic [ECHO_BITS-1:0] match_next(input logic [ECHO_BITS-1:0] position);
    return position == ECHO_BITS'(ECHO_DEPTH - 1) ? '0 : position + 1'b1;
  endfunction

  logic [7:0] match_head_slot;
  logic       match_head_drop;
  logic       match_head_accept;

  logic [7:0]            match_slot_q [ECHO_DEPTH];
  logic [ECHO_DEPTH-1:0] match_drop_q;
  logic [ECHO_DEPTH-1:0] match_accept_q;
  logic [ECHO_BITS-1:0]  match_head_q;
  logic [ECHO_BITS-1:0]  match_tail_q;
  logic [ECHO_BITS:0]    match_count_q;
  logic                  match_answers_q;   // the queue holds answers, not slots
  logic [RING_SLOTS-1:0] answer_q;
  logic                  echo_packet;
  logic                  echo_answer;
  logic                  match_push;
  logic                  match_pop;
  logic                  answer_load;
  logic [7:0]            answer_slot;
  logic                  answer_value;
  logic                  answer_wait;
  logic                  void_q;
  logic                  egress_echo;
  logic                  take_void;

  // head entry by an AND-OR select, so that no read can pass the end of the queue
  always_comb begin
    match_head_slot = '0;
    match_head_drop = 1'b0;
    match_head_accept = 1'b0;
    for (int e = 0; e < ECHO_DEPTH; e++) begin
      match_head_slot = match_head_slot | (match_slot_q[e] & {8{match_head_q == ECHO_BITS'(e)}});
      match_head_drop = match_head_drop | (match_drop_q[e] && match_head_q == ECHO_BITS'(e));
      match_head_accept = match_head_accept | (match_accept_q[e] && match_head_q == ECHO_BITS'(e));
    end
  end

  assign echo_packet = closing && in_keep && echo_closing;
  assign echo_answer = echo_done;

  always_comb begin
    match_push   = 1'b0;
    match_pop    = 1'b0;
    answer_load  = 1'b0;
    answer_slot  = desc_tail_q[7:0];
    answer_value = echo_accepted;
    if (match_count_q == '0) begin
      if (echo_packet && echo_answer) answer_load = commit_now;
      else match_push = echo_packet || echo_answer;
    end else if (!match_answers_q) begin
      match_push = echo_packet;
      match_pop = echo_answer;
      answer_load = echo_answer && !match_head_drop;
      answer_slot = match_head_slot;
    end else begin
      match_push = echo_answer;
      match_pop = echo_packet;
      answer_load = echo_packet && commit_now;
      answer_value = match_head_accept;
    end
  end

  assign egress_echo = egress_first && egress_data[81];
  assign answer_wait = egress_echo && match_count_q != '0 && !match_answers_q
                       && (match_head_drop || match_head_slot == out_slot_q[7:0]);

  // The answer of the leaving slot is looked up a cycle ahead, for the slot and for the
  // one after it, so that the wide select stays off the output decision.
  logic [7:0] slot_now;
  logic [7:0] slot_after;
  logic       accept_now;
  logic       accept_after;
  logic       out_accept_q;

  assign slot_now = out_slot_q[7:0];
  assign slot_after = out_slot_q[7:0] + 8'd1;
  assign accept_now = answer_load && answer_slot == slot_now ? answer_value : answer_q[slot_now];
  assign accept_after = answer_load && answer_slot == slot_after ? answer_value : answer_q[slot_after];

  always_ff @(posedge clk) out_accept_q <= packet_out ? accept_after : accept_now;

  assign egress_void = egress_echo ? !out_accept_q : (!egress_first && void_q);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      match_head_q    <= '0;
      match_tail_q    <= '0;
      match_count_q   <= '0;
      match_answers_q <= 1'b0;
      void_q          <= 1'b0;
    end else begin
      if (match_push) match_tail_q <= match_next(match_tail_q);
      if (match_pop) match_head_q <= match_next(match_head_q);
      match_count_q <= match_count_q + (ECHO_BITS+1)'(match_push) - (ECHO_BITS+1)'(match_pop);
      if (match_count_q == '0 && match_push) match_answers_q <= echo_answer;
      if (egress_pop) void_q <= egress_void;
    end
  end

  always_ff @(posedge clk) begin
    if (match_push) begin
      match_slot_q[match_tail_q]   <= desc_tail_q[7:0];
      match_drop_q[match_tail_q]   <= !commit_now;
      match_accept_q[match_tail_q] <= echo_accepted;
    end
    if (answer_load) answer_q[answer_slot] <= answer_value;
  end

  // The commit unit's echo queue bounds the outstanding answers to ECHO_DEPTH
  always_ff @(posedge clk) begin
    if (!rst_q) assert (!(match_push && !match_pop && match_count_q == (ECHO_BITS+1)'(ECHO_DEPTH)));
  end

  assign take_egress = out_load && !pick_hold && egress_avail && !answer_wait && !egress_void
                       && (!egress_first || crc_avail);
  assign take_void = !pick_hold && egress_avail && !answer_wait && egress_void && (!egress_first || crc_avail);
  assign egress_pop = take_egress || take_void;
  assign take_hold = out_load && pick_hold && hold_valid;
  assign hold_ready = take_hold;
  assign bypass = egress_pop && out_count_q == 3'd0;
  assign packet_out = egress_pop && egress_first;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mid_packet_q     <= 1'b0;
      from_hold_q      <= 1'b0;
      last_from_hold_q <= 1'b0;
    end else if (egress_pop || take_hold) begin
      mid_packet_q     <= egress_pop ? !egress_last : !hold_beat.last;
      from_hold_q      <= take_hold;
      if (!take_void) last_from_hold_q <= take_hold;
    end
  end

  // OUTPUT FIFO UPDATE
  logic [1:0] push_count;
  logic       push_from_b;

  assign push_from_b = bypass;
  assign push_count = data_count_q - {1'b0, bypass};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_head_q  <= 2'd0;
      out_tail_q  <= 2'd0;
      out_count_q <= 3'd0;
    end else begin
      if (egress_pop && !bypass) out_head_q <= out_next(out_head_q);
      if (push_count == 2'd1) out_tail_q <= out_next(out_tail_q);
      else if (push_count == 2'd2) out_tail_q <= out_next(out_next(out_tail_q));
      out_count_q <= out_count_q + {1'b0, push_count} - {2'd0, egress_pop && !bypass};
    end
  end

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      out_data_q[out_tail_q]  <= push_from_b ? data_b : data_a;
      out_words_q[out_tail_q] <= push_from_b ? data_words_q[1] : data_words_q[0];
      out_first_q[out_tail_q] <= push_from_b ? data_first_q[1] : data_first_q[0];
      out_last_q[out_tail_q]  <= push_from_b ? data_last_q[1] : data_last_q[0];
    end
    if (push_count == 2'd2) begin
      out_data_q[out_next(out_tail_q)]  <= data_b;
      out_words_q[out_next(out_tail_q)] <= data_words_q[1];
      out_first_q[out_next(out_tail_q)] <= data_first_q[1];
      out_last_q[out_next(out_tail_q)]  <= data_last_q[1];
    end
  end

  // OUTPUT REGISTERS
  logic [255:0] egress_out_data;
  logic [31:0]  egress_out_keep;
  logic [16:0]  egress_out_user;

  always_comb begin
    egress_out_data = egress_data;
    if (egress_first) egress_out_data[95:64] = crc_now;
    for (int w = 0; w < 8; w++) egress_out_keep[4*w +: 4] = (!egress_last || w <= egress_words) ? 4'hF : 4'h0;
    egress_out_user = egress_first ? egress_data[80:64] : packet_user_q;
  end

  // OUTPUT AND SKID REGISTERS
  // A beat chosen while the port stalls waits in the skid register; the port takes it
  // first, and nothing new is chosen while it waits.
  logic         main_free;
  logic         choose;
  logic [255:0] chosen_data;
  logic [31:0]  chosen_keep;
  logic         chosen_last;
  logic [16:0]  chosen_user;
  logic         chosen_echo;
  logic [10:0]  chosen_index;
  logic [255:0] skid_data_q;
  logic [31:0]  skid_keep_q;
  logic         skid_last_q;
  logic [16:0]  skid_user_q;
  logic         skid_echo_q;
  logic [10:0]  skid_index_q;
  logic         m_echo_q;
  logic [10:0]  m_index_q;

  assign main_free = !m_axis_tvalid || m_axis_tready;
  assign choose = take_egress || take_hold;

  always_comb begin
    if (take_egress) begin
      chosen_data  = egress_out_data;
      chosen_keep  = egress_out_keep;
      chosen_last  = egress_last;
      chosen_user  = egress_out_user;
      chosen_echo  = egress_first ? egress_data[81] : packet_echo_q;
      chosen_index = egress_first ? egress_data[92:82] : packet_index_q;
    end else begin
      chosen_data  = hold_beat.data;
      chosen_keep  = hold_beat.keep;
      chosen_last  = hold_beat.last;
      chosen_user  = hold_beat.user;
      chosen_echo  = 1'b0;
      chosen_index = packet_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else if (main_free) begin
      m_axis_tvalid <= skid_valid_q || choose;
      skid_valid_q  <= 1'b0;
      if (skid_valid_q) begin
        m_axis_tlast <= skid_last_q;
      end else if (choose) begin
        m_axis_tlast <= chosen_last;
      end
    end else if (choose) begin
      skid_valid_q  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid_q) begin
        m_axis_tdata <= skid_data_q;
        m_axis_tkeep <= skid_keep_q;
        m_axis_tuser <= skid_user_q;
        m_echo_q     <= skid_echo_q;
        m_index_q    <= skid_index_q;
      end else if (choose) begin
        m_axis_tdata <= chosen_data;
        m_axis_tkeep <= chosen_keep;
        m_axis_tuser <= chosen_user;
        m_echo_q     <= chosen_echo;
        m_index_q    <= chosen_index;
      end
    end
    if (!main_free && choose) begin
      skid_data_q  <= chosen_data;
      skid_keep_q  <= chosen_keep;
      skid_last_q  <= chosen_last;
      skid_user_q  <= chosen_user;
      skid_echo_q  <= chosen_echo;
      skid_index_q <= chosen_index;
    end
    if (take_egress && egress_first) begin
      packet_user_q  <= egress_data[80:64];
      packet_echo_q  <= egress_data[81];
      packet_index_q <= egress_data[92:82];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) echo_left_valid <= 1'b0;
    else echo_left_valid <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_echo_q;
  end

  always_ff @(posedge clk) echo_left_index <= m_index_q;

  assign backlog = write_ptr_q - read_ptr_q;

  // Up to 7 one-beat packets are between the ingress pins and the commit when ingress
  // stops, so the descriptor count includes this cycle's commit to keep one slot spare.
  assign desc_used = desc_tail_q - out_slot_q;

  always_ff @(posedge clk) begin
    if (rst_q) nearly_full <= 1'b0;
    else nearly_full <= (write_ptr_q - read_ptr_q) > 10'd496
                        || desc_used + 9'(commit_now) >= 9'(RING_SLOTS - 8);
  end

  logic unused_signals;
  assign unused_signals = ^{crc_match, slot_b[9], egress_data[95:93], hold_beat.first,
                            ring_rdata[0][63:$bits(descriptor_t)], ring_rdata[1][63:$bits(descriptor_t)]};

endmodule
