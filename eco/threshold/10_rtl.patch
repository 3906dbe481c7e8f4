--- a/rtl/cookie_engine.sv
+++ b/rtl/cookie_engine.sv
@@ -78,6 +78,8 @@
   localparam int unsigned SIGN_WAITING  = 2;
   localparam int unsigned GEN_WORDS     = 96;      // generated share of the hold buffer
   localparam int unsigned REPLY_GAP     = 16;      // cycles between two SHUTDOWN-COMPLETEs
+  localparam int unsigned HOLD_BACK     = 496;     // egress backlog that holds ingress back
+  localparam logic [9:0]  BACKLOG_BOUND = 10'(HOLD_BACK - GEN_WORDS);
 
   typedef struct packed {
     logic [15:0]  src_port;
@@ -221,8 +223,10 @@
   end
 
   // INIT ADMISSION
+  // A threshold above BACKLOG_BOUND acts as the bound. INIT-ACKs already admitted can
+  // still add GEN_WORDS beats to the backlog, which must stay under HOLD_BACK.
   assign init_key_ok = cfg.cfg_ready && cfg.key_valid[cfg.active_key];
-  assign init_room = backlog < cfg.backlog_threshold && credits_free >= 7'd2 && hint_valid;
+  assign init_room = backlog < cfg.backlog_threshold && backlog < BACKLOG_BOUND && credits_free >= 7'd2 && hint_valid;
   assign init_accept = init_valid && init_key_ok && init_room && slot_tail_q - slot_start_q < 3'(SIGN_WAITING) && slot_tail_q - slot_head_q < 3'(SIGN_SLOTS);
   assign hint_take = init_accept;
 
