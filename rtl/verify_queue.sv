// COOKIE-ECHO verify queue: entries wait for the MAC, the record allocation and their reply.
module verify_queue
  import kscp_pkg::*;
#(
  parameter int unsigned ENTRIES      = 4,
  parameter int unsigned ID_BITS      = 4,
  parameter int unsigned HOLD_ID_BITS = 8,
  parameter int unsigned ENTRY_BITS   = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst,

  // ARRIVAL, confirmed or cancelled by the key and lifetime checks in the next cycle
  input  logic                    push,
  input  logic [15:0]             push_src_port,
  input  logic [15:0]             push_dst_port,
  input  logic [31:0]             push_tag,
  input  logic [223:0]            push_cookie,
  input  logic [127:0]            push_key,          // the key its check passed with
  input  logic [15:0]             push_handle,
  input  logic                    push_bundled,
  input  logic [HOLD_ID_BITS-1:0] push_hold_id,
  output logic                    full,
  input  logic                    confirm,
  input  logic                    cancel,

  // MAC (verify core)
  output logic                    mac_request,
  output logic [ENTRY_BITS-1:0]   mac_entry,
  output logic [207:0]            mac_message,
  output logic [127:0]            mac_key,
  input  logic                    mac_start,
  input  logic                    mac_done,
  input  logic [ENTRY_BITS-1:0]   mac_done_entry,
  input  logic [63:0]             mac_wire,

  // ALLOCATE (assoc table)
  output logic                    alloc_valid,
  input  logic                    alloc_ready,
  output logic [ID_BITS-1:0]      alloc_id,
  output logic [31:0]             alloc_tag,
  output logic [31:0]             alloc_client_tag,
  input  logic                    alloc_done,
  input  logic [ID_BITS-1:0]      alloc_done_id,
  input  logic [1:0]              alloc_result,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             alloc_server_tag,   // low 30 bits repeat the entry's tag
  /* verilator lint_on UNUSEDSIGNAL */

  // REPLIES
  output logic                    init_request,      // INIT toward the server
  output logic                    ack_request,       // COOKIE-ACK toward the client
  output logic [15:0]             reply_src_port,    // as in the COOKIE-ECHO
  output logic [15:0]             reply_dst_port,
  output logic [31:0]             reply_server_tag,
  output logic [127:0]            reply_fields,      // peer tag, window, OS, MIS, initial TSN
  output logic [15:0]             reply_handle,
  input  logic                    init_accept,
  input  logic                    ack_accept,

  // BUNDLED VERDICT
  input  logic                    report_blocked,    // an arrival drop reports in this cycle
  output logic                    report_valid,
  output logic [HOLD_ID_BITS-1:0] report_hold_id,
  output logic                    report_ok,

  output logic                    bad_mac,
  output logic                    record_busy
);

  localparam logic [1:0] RES_ANSWER_ACK = 2'd2;
  localparam logic [1:0] RES_BUSY       = 2'd3;

  typedef enum logic [2:0] {
    E_EMPTY,
    E_CHECK,      // for the arrival checks
    E_WAIT,       // for the verify core
    E_MAC,
    E_VERIFIED,   // for the allocation port
    E_ALLOC,
    E_REPLY,      // for its reply builder
    E_FINISH      // bundled verdict to report
  } entry_e;

  typedef struct packed {
    logic [15:0]             src_port;
    logic [15:0]             dst_port;
    logic [31:0]             tag;
    logic [223:0]            cookie;
    logic [127:0]            key;
    logic [15:0]             handle;
    logic                    bundled;
    logic [HOLD_ID_BITS-1:0] hold_id;
    logic [1:0]              result;
    logic [1:0]              attempt;      // server tag is {attempt, tag[29:0]}
    logic                    ok;
  } entry_t;

  entry_e                  state_q [ENTRIES];
  entry_t                  entry_q [ENTRIES];
  logic [ENTRIES-1:0]      older_q [ENTRIES];   // [i][j]: i arrived before j
  logic                    alloc_busy_q;

  logic [ENTRIES-1:0]      empty;
  logic [ENTRIES-1:0]      waiting;
  logic [ENTRIES-1:0]      verified;
  logic [ENTRIES-1:0]      replying;
  logic [ENTRIES-1:0]      finishing;
  logic                    free_found;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic                    wait_found;
  logic [ENTRY_BITS-1:0]   wait_entry;
  logic                    verified_found;
  logic [ENTRY_BITS-1:0]   verified_entry;
  logic                    reply_found;
  logic [ENTRY_BITS-1:0]   reply_entry;
  logic                    finish_found;
  logic [ENTRY_BITS-1:0]   finish_entry;
  logic                    mac_match;
  logic                    alloc_issue;
  logic                    reply_taken;
  logic                    report_taken;
  entry_t                  pushed;

  // OLDEST OF A SET
  function automatic logic [ENTRY_BITS-1:0] oldest(input logic [ENTRIES-1:0] set, input logic [ENTRIES-1:0] older [ENTRIES]);
    logic [ENTRY_BITS-1:0] pick;
    pick = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (set[i] && ((older[i] | ~set) | (ENTRIES'(1) << i)) == '1) begin
        pick = ENTRY_BITS'(i);
      end
    end
    return pick;
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      empty[i] = state_q[i] == E_EMPTY;
      waiting[i] = state_q[i] == E_WAIT;
      verified[i] = state_q[i] == E_VERIFIED;
      replying[i] = state_q[i] == E_REPLY;
      finishing[i] = state_q[i] == E_FINISH;
    end
  end

  always_comb begin
    free_found = |empty;
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (empty[i]) begin
        free_entry = ENTRY_BITS'(i);
      end
    end
  end

  assign full = !free_found;
  assign wait_found = |waiting;
  assign wait_entry = oldest(waiting, older_q);
  assign verified_found = |verified;
  assign verified_entry = oldest(verified, older_q);
  assign reply_found = |replying;
  assign reply_entry = oldest(replying, older_q);
  assign finish_found = |finishing;
  assign finish_entry = oldest(finishing, older_q);

  // ARRIVAL ORDER
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        older_q[i] <= '0;
      end
    end else if (push && free_found) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (ENTRY_BITS'(i) == free_entry) begin
          older_q[i] <= '0;
        end else begin
          older_q[i][free_entry] <= 1'b1;
        end
      end
    end
  end

  // MAC REQUEST, oldest waiting entry
  assign mac_request = wait_found;
  assign mac_entry = wait_entry;
  assign mac_message = {entry_q[wait_entry].tag, entry_q[wait_entry].cookie[223:192], entry_q[wait_entry].cookie[159:128], entry_q[wait_entry].cookie[127:96], entry_q[wait_entry].cookie[191:160], entry_q[wait_entry].cookie[95:64], entry_q[wait_entry].handle};
  assign mac_key = entry_q[wait_entry].key;
  assign mac_match = mac_wire == entry_q[mac_done_entry].cookie[63:0];

  // ALLOCATION, one at a time
  assign alloc_valid = verified_found && !alloc_busy_q;
  assign alloc_id = ID_BITS'(verified_entry);
  assign alloc_tag = entry_q[verified_entry].tag;
  assign alloc_client_tag = entry_q[verified_entry].cookie[223:192];
  assign alloc_issue = alloc_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_busy_q <= 1'b0;
    end else if (alloc_issue) begin
      alloc_busy_q <= 1'b1;
    end else if (alloc_done) begin
      alloc_busy_q <= 1'b0;
    end
  end

  // REPLY REQUEST, oldest entry with a result
  assign init_request = reply_found && entry_q[reply_entry].result != RES_ANSWER_ACK;
  assign ack_request = reply_found && entry_q[reply_entry].result == RES_ANSWER_ACK;
  assign reply_src_port = entry_q[reply_entry].src_port;
  assign reply_dst_port = entry_q[reply_entry].dst_port;
  assign reply_server_tag = {entry_q[reply_entry].attempt, entry_q[reply_entry].tag[29:0]};
  assign reply_fields = entry_q[reply_entry].cookie[223:96];
  assign reply_handle = entry_q[reply_entry].handle;
  assign reply_taken = (init_request && init_accept) || (ack_request && ack_accept);

  // BUNDLED VERDICT
  assign report_taken = finish_found && !report_blocked;
  assign report_valid = report_taken;
  assign report_hold_id = entry_q[finish_entry].hold_id;
  assign report_ok = entry_q[finish_entry].ok;

  // ENTRY STATES
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state_q[i] <= E_EMPTY;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        case (state_q[i])
          E_EMPTY: begin
            if (push && ENTRY_BITS'(i) == free_entry) begin
              state_q[i] <= E_CHECK;
            end
          end
          E_CHECK: begin
            if (confirm) begin
              state_q[i] <= E_WAIT;
            end else if (cancel) begin
              state_q[i] <= E_EMPTY;
            end
          end
          E_WAIT: begin
            if (mac_start && ENTRY_BITS'(i) == wait_entry) begin
              state_q[i] <= E_MAC;
            end
          end
          E_MAC: begin
            if (mac_done && ENTRY_BITS'(i) == mac_done_entry) begin
              if (mac_match) begin
                state_q[i] <= E_VERIFIED;
              end else begin
                state_q[i] <= entry_q[i].bundled ? E_FINISH : E_EMPTY;
              end
            end
          end
          E_VERIFIED: begin
            if (alloc_issue && ENTRY_BITS'(i) == verified_entry) begin
              state_q[i] <= E_ALLOC;
            end
          end
          E_ALLOC: begin
            if (alloc_done && alloc_done_id == ID_BITS'(i)) begin
              if (alloc_result == RES_BUSY) begin
                state_q[i] <= entry_q[i].bundled ? E_FINISH : E_EMPTY;
              end else begin
                state_q[i] <= E_REPLY;
              end
            end
          end
          E_REPLY: begin
            if (reply_taken && ENTRY_BITS'(i) == reply_entry) begin
              state_q[i] <= entry_q[i].bundled ? E_FINISH : E_EMPTY;
            end
          end
          E_FINISH: begin
            if (report_taken && ENTRY_BITS'(i) == finish_entry) begin
              state_q[i] <= E_EMPTY;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ENTRY FIELDS
  always_comb begin
    pushed.src_port = push_src_port;
    pushed.dst_port = push_dst_port;
    pushed.tag = push_tag;
    pushed.cookie = push_cookie;
    pushed.key = push_key;
    pushed.handle = push_handle;
    pushed.bundled = push_bundled;
    pushed.hold_id = push_hold_id;
    pushed.result = '0;
    pushed.attempt = '0;
    pushed.ok = 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && state_q[i] == E_EMPTY && ENTRY_BITS'(i) == free_entry) begin
        entry_q[i] <= pushed;
      end else if (state_q[i] == E_ALLOC && alloc_done && alloc_done_id == ID_BITS'(i)) begin
        entry_q[i].result <= alloc_result;
        entry_q[i].attempt <= alloc_server_tag[31:30];
        entry_q[i].ok <= alloc_result != RES_BUSY;
      end
    end
  end

  // EVENTS
  assign bad_mac = mac_done && !mac_match;
  assign record_busy = alloc_done && alloc_result == RES_BUSY;

endmodule
