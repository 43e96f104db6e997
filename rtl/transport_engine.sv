// =============================================================================
// transport_engine.sv : reliable transport of one Ethernet port
// =============================================================================
module transport_engine
  import rnic_pkg::*;
#(
  parameter int PORT      = 0,
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  // ---------------------------------------------------------------------------
  // MAC
  // ---------------------------------------------------------------------------
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [2:0]   rx_bytes,
  input  logic         rx_error,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [63:0]  tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [2:0]   tx_bytes,
  output logic         tx_error,

  input  logic         port_up,
  input  logic         port_down,

  // ---------------------------------------------------------------------------
  // Receive mover (slice 2n)
  // ---------------------------------------------------------------------------
  output logic         recv_cmd_valid,
  input  logic         recv_cmd_ready,
  output logic [31:0]  recv_cmd_key,
  output logic [47:0]  recv_cmd_va,
  output logic [15:0]  recv_cmd_len,
  output logic [15:0]  recv_cmd_tag,

  output logic         recv_pay_valid,
  input  logic         recv_pay_ready,
  output logic [63:0]  recv_pay_data,
  output logic         recv_pay_last,
  output logic [2:0]   recv_pay_bytes,

  input  logic         recv_done_valid,
  input  logic [2:0]   recv_done_status,
  input  logic [15:0]  recv_done_tag,
  input  logic [15:0]  recv_done_passed_count,

  // ---------------------------------------------------------------------------
  // Transmit mover (slice 2n+1)
  // ---------------------------------------------------------------------------
  output logic         send_cmd_valid,
  input  logic         send_cmd_ready,
  output logic [31:0]  send_cmd_key,
  output logic [47:0]  send_cmd_va,
  output logic [15:0]  send_cmd_len,
  output logic [15:0]  send_cmd_tag,

  input  logic         send_pay_valid,
  output logic         send_pay_ready,
  input  logic [63:0]  send_pay_data,
  input  logic         send_pay_last,
  input  logic [2:0]   send_pay_bytes,
  input  logic         send_pay_error,

  input  logic         send_done_valid,
  input  logic [2:0]   send_done_status,
  input  logic [15:0]  send_done_tag,

  // ---------------------------------------------------------------------------
  // Host packets
  // ---------------------------------------------------------------------------
  output logic         host_valid,
  input  logic         host_ready,
  output logic [63:0]  host_data,
  output logic         host_sop,
  output logic         host_eop,
  output logic         host_poison,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [63:0]  cpl_data,
  input  logic         cpl_sop,
  input  logic         cpl_eop,

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  input  logic [47:0]  port_mac,
  input  logic [47:0]  port_peer,
  input  logic [63:0]  sq_base,
  input  logic         sq_doorbell,
  input  logic [15:0]  sq_producer,
  input  logic [63:0]  cq_base,
  input  logic [15:0]  cq_head,
  input  logic         conn_ctrl_write,
  input  logic [31:0]  conn_ctrl,

  // ---------------------------------------------------------------------------
  // Host link and time base
  // ---------------------------------------------------------------------------
  input  logic         link_up,
  input  logic         link_down,
  input  logic [15:0]  arb_passed_count,
  input  logic [15:0]  tx_acked_count,
  input  logic [15:0]  host_accepted_count,
  input  logic         host_accepted_valid,
  input  logic         tick_us
);

  logic        flush;
  logic        run;

  assign flush = link_down || port_down;
  assign run   = link_up && port_up;

  // ---------------------------------------------------------------------------
  // Receive to transmit
  // ---------------------------------------------------------------------------
  logic        node_ack_valid;
  logic [5:0]  node_ack_conn;
  logic [23:0] node_ack_psn;
  logic        node_nak_valid;
  logic        node_reply_valid;
  logic [23:0] node_reply_psn;
  logic [7:0]  node_reply_tag;
  logic        control_valid;
  logic        control_take;
  logic        control_nak;
  logic [5:0]  control_conn;
  logic [23:0] control_psn;
  logic [5:0]  piggy_conn;
  logic        piggy_valid;
  logic [23:0] piggy_psn;
  logic        piggy_take;

  // ---------------------------------------------------------------------------
  // Cache fill and completions
  // ---------------------------------------------------------------------------
  logic         cache_wr_en;
  logic [7:0]   cache_wr_addr;
  logic [31:0]  cache_wr_data;
  logic [5:0]   fill_slot;
  logic [5:0]   head_slot;
  logic         scpl_valid;
  logic         scpl_ready;
  logic [127:0] scpl_entry;
  logic         rcpl_valid;
  logic         rcpl_ready;
  logic [127:0] rcpl_entry;

  // ===========================================================================
  // Receive
  // ===========================================================================
  // The MAC stream passes a register slice, so that the parser's ready does
  // not run into the MAC's FIFO read logic. The parser holds a beat while
  // it is flushed, so the slice is never flushed.
  logic        frame_valid;
  logic        frame_ready;
  logic [63:0] frame_data;
  logic        frame_sop;
  logic        frame_eop;
  logic [2:0]  frame_bytes;
  logic        frame_error;

  // Streams to and from the movers and the MAC as those units see them. The
  // testbench can hold each beat for a few random cycles here.
  logic mac_valid;
  logic mac_ready;
  logic recv_cmd_offer;
  logic recv_cmd_take;
  logic recv_pay_offer;
  logic recv_pay_take;
  logic send_cmd_offer;
  logic send_cmd_take;

`ifdef TB_LATENCY_JITTER
  stream_jitter #(
    .LANES (4),
    .SITE  (3 + PORT)
  ) mover_jitter (
    .clk       (clk),
    .hold      (4'b1111),
    .in_valid  ({rx_valid, recv_cmd_offer, recv_pay_offer, send_cmd_offer}),
    .in_ready  ({rx_ready, recv_cmd_take, recv_pay_take, send_cmd_take}),
    .out_valid ({mac_valid, recv_cmd_valid, recv_pay_valid, send_cmd_valid}),
    .out_ready ({mac_ready, recv_cmd_ready, recv_pay_ready, send_cmd_ready})
  );
`else
  assign mac_valid      = rx_valid;
  assign rx_ready       = mac_ready;
  assign recv_cmd_valid = recv_cmd_offer;
  assign recv_cmd_take  = recv_cmd_ready;
  assign recv_pay_valid = recv_pay_offer;
  assign recv_pay_take  = recv_pay_ready;
  assign send_cmd_valid = send_cmd_offer;
  assign send_cmd_take  = send_cmd_ready;
`endif

  stream_slice #(
    .WIDTH (70)
  ) rx_slice (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .in_valid  (mac_valid),
    .in_ready  (mac_ready),
    .in_data   ({rx_error, rx_bytes, rx_eop, rx_sop, rx_data}),
    .out_valid (frame_valid),
    .out_ready (frame_ready),
    .out_data  ({frame_error, frame_bytes, frame_eop, frame_sop, frame_data})
  );

  transport_rx #(
    .SIM_SHORT (SIM_SHORT)
  ) receive (
    .clk                 (clk),
    .rst                 (rst),
    .rx_valid            (frame_valid),
    .rx_ready            (frame_ready),
    .rx_data             (frame_data),
    .rx_sop              (frame_sop),
    .rx_eop              (frame_eop),
    .rx_bytes            (frame_bytes),
    .rx_error            (frame_error),
    .port_mac            (port_mac),
    .conn_ctrl_write     (conn_ctrl_write),
    .conn_ctrl           (conn_ctrl),
    .link_up             (link_up),
    .link_down           (link_down),
    .flush               (flush),
    .tick_us             (tick_us),
    .cmd_valid           (recv_cmd_offer),
    .cmd_ready           (recv_cmd_take),
    .cmd_key             (recv_cmd_key),
    .cmd_va              (recv_cmd_va),
    .cmd_len             (recv_cmd_len),
    .cmd_tag             (recv_cmd_tag),
    .pay_valid           (recv_pay_offer),
    .pay_ready           (recv_pay_take),
    .pay_data            (recv_pay_data),
    .pay_last            (recv_pay_last),
    .pay_bytes           (recv_pay_bytes),
    .done_valid          (recv_done_valid),
    .done_status         (recv_done_status),
    .done_tag            (recv_done_tag),
    .done_passed_count   (recv_done_passed_count),
    .tx_acked_count      (tx_acked_count),
    .host_accepted_count (host_accepted_count),
    .host_accepted_valid (host_accepted_valid),
    .node_ack_valid      (node_ack_valid),
    .node_ack_conn       (node_ack_conn),
    .node_ack_psn        (node_ack_psn),
    .node_nak_valid      (node_nak_valid),
    .node_reply_valid    (node_reply_valid),
    .node_reply_psn      (node_reply_psn),
    .node_reply_tag      (node_reply_tag),
    .control_valid       (control_valid),
    .control_take        (control_take),
    .control_nak         (control_nak),
    .control_conn        (control_conn),
    .control_psn         (control_psn),
    .piggy_conn          (piggy_conn),
    .piggy_valid         (piggy_valid),
    .piggy_psn           (piggy_psn),
    .piggy_take          (piggy_take),
    .rcpl_valid          (rcpl_valid),
    .rcpl_ready          (rcpl_ready),
    .rcpl_entry          (rcpl_entry)
  );

  // ===========================================================================
  // Transmit
  // ===========================================================================
  transport_tx #(
    .SIM_SHORT (SIM_SHORT)
  ) transmit (
    .clk             (clk),
    .rst             (rst),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_sop          (tx_sop),
    .tx_eop          (tx_eop),
    .tx_bytes        (tx_bytes),
    .tx_error        (tx_error),
    .port_mac        (port_mac),
    .port_peer       (port_peer),
    .conn_ctrl_write (conn_ctrl_write),
    .conn_ctrl       (conn_ctrl),
    .run             (run),
    .flush           (flush),
    .tick_us         (tick_us),
    .receive_held    (rx_valid && !rx_ready),
    .cmd_valid       (send_cmd_offer),
    .cmd_ready       (send_cmd_take),
    .cmd_key         (send_cmd_key),
    .cmd_va          (send_cmd_va),
    .cmd_len         (send_cmd_len),
    .cmd_tag         (send_cmd_tag),
    .pay_valid       (send_pay_valid),
    .pay_ready       (send_pay_ready),
    .pay_data        (send_pay_data),
    .pay_last        (send_pay_last),
    .pay_bytes       (send_pay_bytes),
    .pay_error       (send_pay_error),
    .done_valid      (send_done_valid),
    .done_status     (send_done_status),
    .done_tag        (send_done_tag),
    .node_ack_valid  (node_ack_valid),
    .node_ack_conn   (node_ack_conn),
    .node_ack_psn    (node_ack_psn),
    .node_nak_valid  (node_nak_valid),
    .node_reply_valid (node_reply_valid),
    .node_reply_psn  (node_reply_psn),
    .node_reply_tag  (node_reply_tag),
    .control_valid   (control_valid),
    .control_take    (control_take),
    .control_nak     (control_nak),
    .control_conn    (control_conn),
    .control_psn     (control_psn),
    .piggy_conn      (piggy_conn),
    .piggy_valid     (piggy_valid),
    .piggy_psn       (piggy_psn),
    .piggy_take      (piggy_take),
    .cache_wr_en     (cache_wr_en),
    .cache_wr_addr   (cache_wr_addr),
    .cache_wr_data   (cache_wr_data),
    .fill_slot       (fill_slot),
    .head_slot       (head_slot),
    .scpl_valid      (scpl_valid),
    .scpl_ready      (scpl_ready),
    .scpl_entry      (scpl_entry)
  );

  // ===========================================================================
  // Host side
  // ===========================================================================
  // Read completions come straight from the router's output slice, whose
  // valid and data are registers. The intake's ready leaves flops.
  logic        reply_valid;
  logic        reply_ready;
  logic [63:0] reply_data;
  logic        reply_sop;
  logic        reply_eop;

  assign reply_valid = cpl_valid;
  assign reply_data  = cpl_data;
  assign reply_sop   = cpl_sop;
  assign reply_eop   = cpl_eop;
  assign cpl_ready   = reply_ready;

  transport_host #(
    .PORT (PORT)
  ) host (
    .clk                 (clk),
    .rst                 (rst),
    .host_valid          (host_valid),
    .host_ready          (host_ready),
    .host_data           (host_data),
    .host_sop            (host_sop),
    .host_eop            (host_eop),
    .host_poison         (host_poison),
    .cpl_valid           (reply_valid),
    .cpl_ready           (reply_ready),
    .cpl_data            (reply_data),
    .cpl_sop             (reply_sop),
    .cpl_eop             (reply_eop),
    .sq_base_in             (sq_base),
    .sq_doorbell         (sq_doorbell),
    .sq_producer         (sq_producer),
    .cq_base_in             (cq_base),
    .cq_head_in             (cq_head),
    .link_up             (link_up),
    .link_down           (link_down),
    .arb_passed_count    (arb_passed_count),
    .tx_acked_count      (tx_acked_count),
    .host_accepted_count (host_accepted_count),
    .host_accepted_valid (host_accepted_valid),
    .cache_wr_en         (cache_wr_en),
    .cache_wr_addr       (cache_wr_addr),
    .cache_wr_data       (cache_wr_data),
    .fill_slot           (fill_slot),
    .head_slot           (head_slot),
    .scpl_valid          (scpl_valid),
    .scpl_ready          (scpl_ready),
    .scpl_entry          (scpl_entry),
    .rcpl_valid          (rcpl_valid),
    .rcpl_ready          (rcpl_ready),
    .rcpl_entry          (rcpl_entry)
  );

endmodule
