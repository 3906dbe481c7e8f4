// Register port, configuration snapshot to clk, event counters and timestamp.
module reg_port
  import kscp_pkg::*;
(
  // cfg_clk domain
  input  logic                cfg_clk,
  input  logic                cfg_rst,        // cfg_clk domain reset, synchronous, active high
  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [9:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  // clk domain
  input  logic                clk,
  input  logic                rst,            // clk domain reset, synchronous, active high
  output cfg_t                cfg,            // configuration snapshot
  input  logic [EV_COUNT-1:0] cnt_evt,        // one pulse per event
  output logic [30:0]         timestamp,      // ticks of 2^tick_shift cycles
  output logic                tick,           // one cycle per timestamp step
  output logic                cfg_update      // one cycle, the first with a new snapshot in cfg
);

  localparam logic [31:0] ID_VALUE = 32'h4B534350;

  localparam logic [9:0] A_ID         = 10'h000;
  localparam logic [9:0] A_CONTROL    = 10'h001;
  localparam logic [9:0] A_STATUS     = 10'h002;
  localparam logic [9:0] A_EPOCH      = 10'h003;
  localparam logic [9:0] A_LIFETIME   = 10'h010;
  localparam logic [9:0] A_PENDING    = 10'h011;
  localparam logic [9:0] A_IDLE       = 10'h012;
  localparam logic [9:0] A_TICK_SHIFT = 10'h013;
  localparam logic [9:0] A_ARWND      = 10'h014;
  localparam logic [9:0] A_STREAMS    = 10'h015;
  localparam logic [9:0] A_BACKLOG    = 10'h016;

  // Snapshot as it crosses: the configuration without cfg_ready
  localparam int unsigned SNAP_BITS = $bits(cfg_t) - 1;

  // RESETS SEEN FROM THE OTHER DOMAIN
  logic clk_rst_seen;   // cfg_clk domain: clk domain in reset
  logic cfg_rst_seen;   // clk domain: cfg_clk domain in reset
  logic link_rst_cfg;   // cfg_clk end of both crossings
  logic link_rst_clk;   // clk end of both crossings

  sync_cell #(.WIDTH(1)) u_rst_in_cfg (
    .clk_dst (cfg_clk),
    .rst     (1'b0),
    .d       (rst),
    .q       (clk_rst_seen)
  );

  sync_cell #(.WIDTH(1)) u_cfg_rst_in_clk (
    .clk_dst (clk),
    .rst     (1'b0),
    .d       (cfg_rst),
    .q       (cfg_rst_seen)
  );

  assign link_rst_cfg = cfg_rst || clk_rst_seen;
  assign link_rst_clk = rst || cfg_rst_seen;

  // RESET EPOCH
  // The flag resets to 1, so an rst_n that overlaps cfg_rst_n is not counted. The count
  // changes only while clk_rst_seen holds both ends of the snapshot crossing in reset.
  logic clk_rst_seen_q;
  logic epoch_step;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) clk_rst_seen_q <= 1'b1;
    else         clk_rst_seen_q <= clk_rst_seen;
  end

  assign epoch_step = clk_rst_seen && !clk_rst_seen_q;

  // CONFIGURATION REGISTERS
  cfg_t settings;       // cfg_ready unused on this side
  logic dirty_q;        // a change not yet sent
  logic copied_q;       // STATUS bit1
  logic no_clk_q;       // STATUS bit4
  logic copy_pending;   // STATUS bit5

  // REQUEST DECODE
  logic is_key, is_counter, is_setting, key_select, key_last_word;
  logic [1:0] key_word;

  always_comb begin
    is_key        = cfg_addr[9:4] == 6'h00 && (cfg_addr[3:2] == 2'b01 || cfg_addr[3:2] == 2'b10);
    key_select    = cfg_addr[3];
    key_word      = cfg_addr[1:0];
    key_last_word = key_word == 2'd3;
    is_counter    = cfg_addr[9:4] == 6'h02;
    is_setting    = is_key || cfg_addr == A_CONTROL || (cfg_addr >= A_LIFETIME && cfg_addr <= A_BACKLOG);
  end

  // SNAPSHOT CROSSING, settings held stable while it is busy
  logic snap_idle, snap_done;
  logic snap_send;
  logic snap_valid;
  logic snap_reply;     // no reply on this crossing
  logic [SNAP_BITS-1:0] snap_data;

  assign snap_send = dirty_q && !link_rst_cfg;

  cfg_crossing #(.WIDTH(SNAP_BITS), .REPLY_WIDTH(1), .HOLD(1'b0)) u_snapshot (
    .src_clk   (cfg_clk),
    .src_rst   (link_rst_cfg),
    .src_send  (snap_send),
    .src_data  (settings[$bits(cfg_t)-1:1]),
    .src_idle  (snap_idle),
    .src_done  (snap_done),
    .src_reply (snap_reply),
    .dst_clk   (clk),
    .dst_rst   (link_rst_clk),
    .dst_valid (snap_valid),
    .dst_data  (snap_data),
    .dst_reply (1'b0)
  );

  // COUNTER CROSSING, {clear, index} out and the count back
  logic        count_idle, count_done, count_send;
  logic [31:0] count_reply;
  logic        count_valid;
  logic [4:0]  count_request;
  logic [31:0] count_value;

  cfg_crossing #(.WIDTH(5), .REPLY_WIDTH(32), .HOLD(1'b1)) u_counter_link (
    .src_clk   (cfg_clk),
    .src_rst   (link_rst_cfg),
    .src_send  (count_send),
    .src_data  ({cfg_we, cfg_addr[3:0]}),
    .src_idle  (count_idle),
    .src_done  (count_done),
    .src_reply (count_reply),
    .dst_clk   (clk),
    .dst_rst   (link_rst_clk),
    .dst_valid (count_valid),
    .dst_data  (count_request),
    .dst_reply (count_value)
  );

  // REQUEST HANDLING
  typedef enum logic [1:0] {IDLE, COUNT_WAIT, DONE} port_state_e;
  port_state_e state_q;
  logic        local_go;
  logic        config_write;

  // Configuration writes wait while a snapshot is on its way, so the
  // crossing can take the registers themselves as its stable data.
  assign local_go     = !is_counter && (!cfg_we || !is_setting || snap_idle || link_rst_cfg);
  assign config_write = state_q == IDLE && cfg_req && cfg_we && is_setting && local_go;
  assign copy_pending = dirty_q || !snap_idle;
  assign count_send   = state_q == IDLE && cfg_req && is_counter && !clk_rst_seen && count_idle;

  logic [31:0] local_data;

  always_comb begin
    case (cfg_addr)
      A_ID:         local_data = ID_VALUE;
      A_CONTROL:    local_data = {31'd0, settings.active_key};
      A_STATUS:     local_data = {26'd0, copy_pending, no_clk_q, settings.key_valid, copied_q, clk_rst_seen};
      A_EPOCH:      local_data = {16'd0, settings.epoch};
      A_LIFETIME:   local_data = {1'b0, settings.lifetime};
      A_PENDING:    local_data = {1'b0, settings.pending_timeout};
      A_IDLE:       local_data = {1'b0, settings.idle_timeout};
      A_TICK_SHIFT: local_data = {27'd0, settings.tick_shift};
      A_ARWND:      local_data = settings.initack_arwnd;
      A_STREAMS:    local_data = {settings.initack_os, settings.initack_mis};
      A_BACKLOG:    local_data = {22'd0, settings.backlog_threshold};
      default:      local_data = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state_q   <= IDLE;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      no_clk_q  <= 1'b0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      case (state_q)
        IDLE: begin
          if (cfg_req && is_counter && clk_rst_seen) begin
            // clk domain in reset: answer at once
            cfg_ack  <= 1'b1;
            no_clk_q <= 1'b1;
            state_q  <= DONE;
          end else if (count_send) begin
            state_q <= COUNT_WAIT;
          end else if (cfg_req && local_go) begin
            cfg_ack   <= 1'b1;
            cfg_rdata <= cfg_we ? 32'd0 : local_data;
            state_q   <= DONE;
          end
        end
        COUNT_WAIT: begin
          if (count_done || clk_rst_seen) begin
            cfg_ack   <= 1'b1;
            cfg_rdata <= (cfg_we || !count_done) ? 32'd0 : count_reply;
            no_clk_q  <= !count_done;
            state_q   <= DONE;
          end
        end
        default: state_q <= IDLE;   // cfg_req is low in the cycle after cfg_ack
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      settings                   <= '0;
      settings.lifetime          <= 31'd1000;
      settings.pending_timeout   <= 31'd100;
      settings.idle_timeout      <= 31'd100000;
      settings.tick_shift        <= 5'd16;
      settings.initack_arwnd     <= 32'd65536;
      settings.initack_os        <= 16'd10;
      settings.initack_mis       <= 16'd10;
      settings.backlog_threshold <= 10'd384;
    end else begin
      if (epoch_step)
        settings.epoch <= settings.epoch + 16'd1;
      if (config_write) begin
        if (is_key) begin
          for (int word = 0; word < 4; word++) begin
            if (key_word == 2'(word) && key_select)
              settings.key1[32*word +: 32] <= cfg_wdata;
            if (key_word == 2'(word) && !key_select)
              settings.key0[32*word +: 32] <= cfg_wdata;
          end
          if (key_select)
            settings.key_valid[1] <= key_last_word;
          else
            settings.key_valid[0] <= key_last_word;
        end
        case (cfg_addr)
          A_CONTROL:    settings.active_key        <= cfg_wdata[0];
          A_LIFETIME:   settings.lifetime          <= cfg_wdata[30:0];
          A_PENDING:    settings.pending_timeout   <= cfg_wdata[30:0];
          A_IDLE:       settings.idle_timeout      <= cfg_wdata[30:0];
          A_TICK_SHIFT: settings.tick_shift        <= cfg_wdata[4:0];
          A_ARWND:      settings.initack_arwnd     <= cfg_wdata;
          A_STREAMS:    {settings.initack_os, settings.initack_mis} <= cfg_wdata;
          A_BACKLOG:    settings.backlog_threshold <= cfg_wdata[9:0];
          default: ;
        endcase
      end
    end
  end

  // A copy goes out after every change and after either reset
  always_ff @(posedge cfg_clk) begin
    if (link_rst_cfg) begin
      dirty_q  <= 1'b1;
      copied_q <= 1'b0;
    end else begin
      if (config_write)                dirty_q <= 1'b1;
      else if (snap_send && snap_idle) dirty_q <= 1'b0;
      if (snap_done) copied_q <= 1'b1;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = snap_reply ^ settings.cfg_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // CLK DOMAIN: SNAPSHOT
  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst)             ready_q <= 1'b0;
    else if (snap_valid) ready_q <= 1'b1;
  end

  assign cfg_update = snap_valid;

  // Fields are undefined until the first copy; key_valid and cfg_ready say so
  always_comb begin
    cfg           = {snap_data, 1'b0};
    cfg.key_valid = ready_q ? cfg.key_valid : 2'b00;
    cfg.cfg_ready = ready_q;
  end

  // CLK DOMAIN: EVENT COUNTERS
  logic [EV_COUNT-1:0][31:0] counters_q;

  assign count_value = counters_q[count_request[3:0]];

  always_ff @(posedge clk) begin
    for (int i = 0; i < EV_COUNT; i++) begin
      if (rst)
        counters_q[i] <= '0;
      else if (count_valid && count_request[4] && count_request[3:0] == 4'(i))
        counters_q[i] <= '0;
      else if (cnt_evt[i] && counters_q[i] != 32'hFFFFFFFF)
        counters_q[i] <= counters_q[i] + 32'd1;
    end
  end

  // CLK DOMAIN: TIMESTAMP
  // The prescaler runs from the end of rst_n, but the tick length is known only once the
  // first snapshot has arrived. Ticks wait until then, and the snapshot loads the count of
  // whole ticks already past, so the timestamp still counts from the end of rst_n.
  // tick_shift is held to 4..24, the range the register map gives.
  logic [23:0] prescale_q, tick_mask_q;
  logic [23:0] prescale_next;
  logic [23:0] ticks_past;
  logic [4:0]  shift;

  assign prescale_next = prescale_q + 24'd1;
  assign ticks_past = prescale_next >> shift;

  always_comb begin
    shift = cfg.tick_shift;
    if (shift < 5'd4)       shift = 5'd4;
    else if (shift > 5'd24) shift = 5'd24;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_q  <= '0;
      tick_mask_q <= 24'hF;
      tick        <= 1'b0;
      timestamp   <= '0;
    end else begin
      prescale_q  <= prescale_next;
      tick_mask_q <= 24'((32'd1 << shift) - 32'd1);
      tick        <= ready_q && &(prescale_q | ~tick_mask_q);
      if (snap_valid && !ready_q) timestamp <= {7'd0, ticks_past};
      else if (tick)              timestamp <= timestamp + 31'd1;
    end
  end

endmodule
