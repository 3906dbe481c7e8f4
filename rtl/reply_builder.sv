// Short replies of the slice: COOKIE-ACK to a client, SHUTDOWN-COMPLETE with the T bit to a server.
module reply_builder
  import kscp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // COOKIE-ACK, fields as received, ports swapped here
  input  logic        ack_load,
  input  logic [15:0] ack_src_port,
  input  logic [15:0] ack_dst_port,
  input  logic [31:0] ack_tag,           // header tag of the reply
  input  logic [15:0] ack_handle,
  output logic        ack_busy,

  // SHUTDOWN-COMPLETE, likewise
  input  logic        shutdown_load,
  input  logic [15:0] shutdown_src_port,
  input  logic [15:0] shutdown_dst_port,
  input  logic [31:0] shutdown_tag,
  input  logic [15:0] shutdown_handle,
  output logic        shutdown_busy,

  output logic        out_valid,
  input  logic        out_ready,
  output beat_t       out_beat
);

  typedef struct packed {
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] tag;
    logic [15:0] handle;
  } reply_t;

  logic         ack_valid_q;
  logic         shutdown_valid_q;
  logic         shutdown_first_q;      // both wait and the SHUTDOWN-COMPLETE came first
  reply_t       ack_q;
  reply_t       shutdown_q;
  logic         send_shutdown;
  logic         ack_stays;
  logic         shutdown_stays;
  reply_t       sent;
  logic [127:0] packet;
  logic [7:0]   chunk_type;
  logic [7:0]   chunk_flags;

  function automatic logic [255:0] bus_order(input logic [127:0] wire_bytes);
    logic [255:0] data;
    data = '0;
    for (int i = 0; i < 16; i++) begin
      data[8 * i +: 8] = wire_bytes[127 - 8 * i -: 8];
    end
    return data;
  endfunction

  // ONE SLOT PER KIND, sent in the order loaded
  assign send_shutdown = shutdown_valid_q && (!ack_valid_q || shutdown_first_q);
  assign ack_stays = ack_valid_q && !(out_ready && !send_shutdown);
  assign shutdown_stays = shutdown_valid_q && !(out_ready && send_shutdown);

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_q      <= 1'b0;
      shutdown_valid_q <= 1'b0;
      shutdown_first_q <= 1'b0;
    end else begin
      ack_valid_q      <= ack_stays || (ack_load && !ack_valid_q);
      shutdown_valid_q <= shutdown_stays || (shutdown_load && !shutdown_valid_q);
      if (!shutdown_stays || !ack_stays)
        shutdown_first_q <= !ack_stays;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_load && !ack_valid_q)
      ack_q <= '{ack_src_port, ack_dst_port, ack_tag, ack_handle};
    if (shutdown_load && !shutdown_valid_q)
      shutdown_q <= '{shutdown_src_port, shutdown_dst_port, shutdown_tag, shutdown_handle};
  end

  assign ack_busy = ack_valid_q;
  assign shutdown_busy = shutdown_valid_q;

  // PACKET: 16 bytes, the reply leaves in the direction opposite to its cause
  assign sent = send_shutdown ? shutdown_q : ack_q;
  assign chunk_type = send_shutdown ? CT_SHUTDOWN_COMPLETE : CT_COOKIE_ACK;
  assign chunk_flags = {7'd0, send_shutdown};
  assign packet = {sent.dst_port, sent.src_port, sent.tag, 32'd0, chunk_type, chunk_flags, 16'd4};

  assign out_valid = ack_valid_q || shutdown_valid_q;
  assign out_beat.data = bus_order(packet);
  assign out_beat.keep = 32'h0000_FFFF;
  assign out_beat.first = 1'b1;
  assign out_beat.last = 1'b1;
  assign out_beat.user = {sent.handle, !send_shutdown};

endmodule
