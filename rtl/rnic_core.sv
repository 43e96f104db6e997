// =============================================================================
// rnic_core.sv : adapter units and their connections
// =============================================================================
module rnic_core
  import rnic_pkg::*;
#(
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        gtx_clk,
  input  logic        gtx_rst,
  input  logic        sram_clk,
  input  logic        sram_clk_shift,
  input  logic        sram_rst,
  input  logic        htx_pll_clk,
  input  logic        htx_reset_request,
  input  logic        ref_clk,
  input  logic        ref_rst,
  input  logic        ref_tick,
  input  logic        ref_us_tick,
  input  logic        pll_core_lock,
  input  logic        pll_io_lock,
  input  logic        pll_htx_lock,
  input  logic        ref_clk_lost,

  output logic        sram_clk_out,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,

  output logic [9:0]  htx_data,
  output logic        htx_clk,
  input  logic [9:0]  hrx_data,
  input  logic        hrx_clk,

  output logic [15:0] rgmii_txd,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [3:0]  rgmii_txc,
  input  logic [15:0] rgmii_rxd,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxc,

  output logic        mdc,
  inout  wire         mdio,
  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_int_n,
  output logic [3:0]  led
);

  localparam int SOURCES      = 15;
  localparam int SRC_TRANSPORT = 8;
  localparam int SRC_REGISTER = 12;
  localparam int SRC_FENCE    = 13;
  localparam int SRC_BRIDGE   = 14;
  localparam int REQUESTERS   = 9;

  logic clk;
  logic rst;

  assign clk = core_clk;

  // Core reset copies, one for the shared units, one per port and one per
  // slice, each placed near its loads. The single net from the clock unit reached every
  // corner of the die and started the longest core paths. The keep goes on
  // the process, because synthesis merges flops of equal input whose nets
  // alone are kept.
  logic center_rst;

  (* keep *) always_ff @(posedge clk)
    center_rst <= core_rst;

  assign rst = center_rst;

  // ---------------------------------------------------------------------------
  // Host link
  // ---------------------------------------------------------------------------
  logic        link_tx_valid;
  logic        link_tx_ready;
  logic [63:0] link_tx_data;
  logic        link_tx_sop;
  logic        link_tx_eop;
  logic        link_tx_poison;

  logic        rx_cpl_valid,   rx_cpl_ready,   rx_cpl_sop,   rx_cpl_eop;
  logic        rx_reg_valid,   rx_reg_ready,   rx_reg_sop,   rx_reg_eop;
  logic        rx_inval_valid, rx_inval_ready, rx_inval_sop, rx_inval_eop;
  logic [63:0] rx_cpl_data, rx_reg_data, rx_inval_data;

  logic        link_up;
  logic        link_down;
  logic [23:0] tx_bytes_sent;
  logic [15:0] tx_acked_count;
  logic [15:0] host_last_seq;
  logic        link_rx_overflow;
  logic        host_credit_valid;
  logic [63:0] host_credit;
  logic        credit_wait;

  host_link #(
    .SIM_SHORT (SIM_SHORT)
  ) link (
    .clk               (clk),
    .rst               (rst),
    .ref_clk           (ref_clk),
    .ref_rst           (ref_rst),
    .us_tick           (ref_us_tick),
    .htx_pll_clk       (htx_pll_clk),
    .htx_pll_lock      (pll_htx_lock && !htx_reset_request),
    .htx_lane          (htx_data),
    .htx_clk           (htx_clk),
    .hrx_clk           (hrx_clk),
    .hrx_lane          (hrx_data),
    .tx_valid          (link_tx_valid),
    .tx_ready          (link_tx_ready),
    .tx_data           (link_tx_data),
    .tx_sop            (link_tx_sop),
    .tx_eop            (link_tx_eop),
    .tx_poison         (link_tx_poison),
    .tx_credit_wait    (credit_wait),
    .host_credit_valid (host_credit_valid),
    .host_credit       (host_credit),
    .rx_cpl_valid      (rx_cpl_valid),
    .rx_cpl_ready      (rx_cpl_ready),
    .rx_cpl_data       (rx_cpl_data),
    .rx_cpl_sop        (rx_cpl_sop),
    .rx_cpl_eop        (rx_cpl_eop),
    .rx_reg_valid      (rx_reg_valid),
    .rx_reg_ready      (rx_reg_ready),
    .rx_reg_data       (rx_reg_data),
    .rx_reg_sop        (rx_reg_sop),
    .rx_reg_eop        (rx_reg_eop),
    .rx_inval_valid    (rx_inval_valid),
    .rx_inval_ready    (rx_inval_ready),
    .rx_inval_data     (rx_inval_data),
    .rx_inval_sop      (rx_inval_sop),
    .rx_inval_eop      (rx_inval_eop),
    .link_up           (link_up),
    .link_down         (link_down),
    .tx_bytes_sent     (tx_bytes_sent),
    .tx_acked_count    (tx_acked_count),
    .host_last_seq     (host_last_seq),
    .rx_overflow       (link_rx_overflow)
  );

  // ---------------------------------------------------------------------------
  // Transmit arbiter
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0]    src_valid;
  logic [SOURCES-1:0]    src_ready;
  logic [SOURCES*64-1:0] src_data;
  logic [SOURCES-1:0]    src_sop;
  logic [SOURCES-1:0]    src_eop;
  logic [SOURCES-1:0]    src_poison;
  logic [15:0]           arb_passed_count;
  logic                  read_passed;
  logic [3:0]            read_requester;
  // Queue occupancy is observed by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]           queued_bytes;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sources as the arbiter sees them. The testbench can hold each header
  // for a few random cycles here.
  logic [SOURCES-1:0]    arb_src_valid;
  logic [SOURCES-1:0]    arb_src_ready;

`ifdef TB_LATENCY_JITTER
  stream_jitter #(
    .LANES (SOURCES),
    .SITE  (0)
  ) source_jitter (
    .clk       (clk),
    .hold      (src_sop),
    .in_valid  (src_valid),
    .in_ready  (src_ready),
    .out_valid (arb_src_valid),
    .out_ready (arb_src_ready)
  );
`else
  assign arb_src_valid = src_valid;
  assign src_ready     = arb_src_ready;
`endif

  host_arbiter #(
    .SOURCES     (SOURCES),
    .RETIRE_PORT (SRC_FENCE)
  ) arbiter (
    .clk              (clk),
    .rst              (rst),
    .src_valid        (arb_src_valid),
    .src_ready        (arb_src_ready),
    .src_data         (src_data),
    .src_sop          (src_sop),
    .src_eop          (src_eop),
    .src_poison       (src_poison),
    .out_valid        (link_tx_valid),
    .out_ready        (link_tx_ready),
    .out_data         (link_tx_data),
    .out_sop          (link_tx_sop),
    .out_eop          (link_tx_eop),
    .out_poison       (link_tx_poison),
    .link_up          (link_up),
    .tx_bytes_sent    (tx_bytes_sent),
    .credit_valid     (host_credit_valid),
    .credit_limit     (host_credit),
    .credit_wait      (credit_wait),
    .arb_passed_count (arb_passed_count),
    .read_passed      (read_passed),
    .read_requester   (read_requester),
    .queued_bytes     (queued_bytes)
  );

  // ---------------------------------------------------------------------------
  // Packets the host accepted in the last session
  // ---------------------------------------------------------------------------
  // Sequence numbers restart with every session, so the host's report of
  // its last accepted sequence number is turned into the arbiter's count
  // from the count at the start of that session. The report is settled
  // during training, before link_up rises and the router and the transport
  // engines read it.
  logic        link_up_q;
  logic [15:0] session_base;
  logic [15:0] host_accepted_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q    <= 1'b0;
      session_base <= '0;
    end else begin
      link_up_q <= link_up;
      if (link_up && !link_up_q)
        session_base <= arb_passed_count;
    end
  end

  assign host_accepted_count = session_base + host_last_seq + 16'd1;

  // ---------------------------------------------------------------------------
  // Receive routing
  // ---------------------------------------------------------------------------
  logic [REQUESTERS-1:0]    req_cpl_valid;
  logic [REQUESTERS-1:0]    req_cpl_ready;
  logic [63:0]              req_cpl_data;
  logic                     req_cpl_sop;
  logic                     req_cpl_eop;
  logic                     inval_valid;
  logic                     inval_ready;
  logic [KEY_INDEX_W-1:0]   inval_index;
  logic [GEN_W-1:0]         inval_generation;

  host_rx_router #(
    .REQUESTERS (REQUESTERS)
  ) router (
    .clk                 (clk),
    .rst                 (rst),
    .link_up             (link_up),
    .read_passed         (read_passed),
    .read_requester      (read_requester),
    .arb_passed_count    (arb_passed_count),
    .host_accepted_count (host_accepted_count),
    .cpl_valid           (rx_cpl_valid),
    .cpl_ready           (rx_cpl_ready),
    .cpl_data            (rx_cpl_data),
    .cpl_sop             (rx_cpl_sop),
    .cpl_eop             (rx_cpl_eop),
    .req_cpl_valid       (req_cpl_valid),
    .req_cpl_ready       (req_cpl_ready),
    .req_cpl_data        (req_cpl_data),
    .req_cpl_sop         (req_cpl_sop),
    .req_cpl_eop         (req_cpl_eop),
    .inv_valid           (rx_inval_valid),
    .inv_ready           (rx_inval_ready),
    .inv_data            (rx_inval_data),
    .inv_sop             (rx_inval_sop),
    .inv_eop             (rx_inval_eop),
    .inval_valid         (inval_valid),
    .inval_ready         (inval_ready),
    .inval_index         (inval_index),
    .inval_generation    (inval_generation)
  );

  // ---------------------------------------------------------------------------
  // Register bridge
  // ---------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]    port_up;
  logic [NUM_PORTS-1:0]    port_down;
  logic                    sweep_done;
  logic [NUM_SLICES-1:0]   stamp_parity_error;
  logic                    sram_ok;
  logic [31:0]             epoch32;
  logic [31:0]             retired32;
  logic [9:0]              pending_count;
  logic [NUM_PORTS*64-1:0] port_counters;
  logic [47:0]             reg_va;
  logic [63:0]             reg_list;
  logic [63:0]             reg_param;
  logic                    reg_go;
  logic [63:0]             reg_result;
  logic [NUM_PORTS*48-1:0] port_mac;
  logic [NUM_PORTS*48-1:0] port_peer;
  logic [NUM_PORTS*64-1:0] sq_base;
  logic [NUM_PORTS-1:0]    sq_doorbell;
  logic [NUM_PORTS*16-1:0] sq_producer;
  logic [NUM_PORTS*64-1:0] cq_base;
  // The transport engines read the CQ head level, not its write strobe
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0]    cq_head_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PORTS*16-1:0] cq_head;
  logic [NUM_PORTS-1:0]    conn_ctrl_write;
  logic [NUM_PORTS*32-1:0] conn_ctrl;

  reg_bridge bridge (
    .clk                (clk),
    .rst                (rst),
    .req_valid          (rx_reg_valid),
    .req_ready          (rx_reg_ready),
    .req_data           (rx_reg_data),
    .req_sop            (rx_reg_sop),
    .req_eop            (rx_reg_eop),
    .cpl_valid          (src_valid[SRC_BRIDGE]),
    .cpl_ready          (src_ready[SRC_BRIDGE]),
    .cpl_data           (src_data[SRC_BRIDGE*64 +: 64]),
    .cpl_sop            (src_sop[SRC_BRIDGE]),
    .cpl_eop            (src_eop[SRC_BRIDGE]),
    .cpl_poison         (src_poison[SRC_BRIDGE]),
    .link_up            (link_up),
    .port_up            (port_up),
    .sweep_done         (sweep_done),
    .stamp_parity_error (|stamp_parity_error),
    .sram_ok            (sram_ok),
    .health             ({link_rx_overflow, ref_clk_lost, pll_htx_lock, pll_io_lock, pll_core_lock}),
    .epoch              (epoch32),
    .retired_through    (retired32),
    .pending_count      (pending_count),
    .port_counters      (port_counters),
    .reg_va             (reg_va),
    .reg_list           (reg_list),
    .reg_param          (reg_param),
    .reg_go             (reg_go),
    .reg_result         (reg_result),
    .port_mac           (port_mac),
    .port_peer          (port_peer),
    .sq_base            (sq_base),
    .sq_doorbell        (sq_doorbell),
    .sq_producer        (sq_producer),
    .cq_base            (cq_base),
    .cq_head_write      (cq_head_write),
    .cq_head            (cq_head),
    .conn_ctrl_write    (conn_ctrl_write),
    .conn_ctrl          (conn_ctrl)
  );

  // ---------------------------------------------------------------------------
  // Key table hub and broadcast bus
  // ---------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]             hub_req_valid;
  logic [NUM_SLICES-1:0]             hub_req_ready;
  logic [NUM_SLICES*KEY_INDEX_W-1:0] hub_req_index;
  logic [NUM_SLICES*HUB_TAG_W-1:0]   hub_req_tag;

  logic                    reg_ctx_valid;
  logic                    reg_ctx_ready;
  logic [KEY_INDEX_W-1:0]  reg_ctx_index;
  logic [63:0]             reg_ctx_word0;
  logic [63:0]             reg_ctx_word1;
  logic                    reg_ctx_done;
  logic                    reg_ctx_ok;
  logic [GEN_W-1:0]        reg_ctx_generation;

  logic                    inval_issued;
  logic [EPOCH_W-1:0]      inval_epoch;
  logic [KEY_INDEX_W-1:0]  inval_issued_index;
  logic                    pending_clear;
  logic                    pending_clear_ready;
  logic [KEY_INDEX_W-1:0]  pending_clear_index;
  logic [EPOCH_W-1:0]      pending_clear_epoch;
  logic                    fence_queue_full;
  logic                    hub_inval_ready;

  // An invalidate waits in the router while the pending queue is full
  assign inval_ready = hub_inval_ready && !fence_queue_full;

  logic [EPOCH_W-1:0]      bus_epoch;
  logic                    bus_lookup;
  logic [2:0]              bus_slice;
  logic [HUB_TAG_W-1:0]    bus_tag;
  logic                    bus_flush;
  logic [63:0]             bus_ctx_word0;
  logic [63:0]             bus_ctx_word1;
  logic                    bus_ctx_error;
  logic [EPOCH_W-1:0]      hub_epoch;

  key_table hub (
    .clk                 (clk),
    .rst                 (rst),
    .hub_req_valid       (hub_req_valid),
    .hub_req_ready       (hub_req_ready),
    .hub_req_index       (hub_req_index),
    .hub_req_tag         (hub_req_tag),
    .reg_ctx_valid       (reg_ctx_valid),
    .reg_ctx_ready       (reg_ctx_ready),
    .reg_ctx_index       (reg_ctx_index),
    .reg_ctx_word0       (reg_ctx_word0),
    .reg_ctx_word1       (reg_ctx_word1),
    .reg_ctx_done        (reg_ctx_done),
    .reg_ctx_ok          (reg_ctx_ok),
    .reg_ctx_generation  (reg_ctx_generation),
    .inval_valid         (inval_valid && !fence_queue_full),
    .inval_ready         (hub_inval_ready),
    .inval_index         (inval_index),
    .inval_generation    (inval_generation),
    .inval_issued        (inval_issued),
    .inval_epoch         (inval_epoch),
    .inval_issued_index  (inval_issued_index),
    .pending_clear       (pending_clear),
    .pending_clear_ready (pending_clear_ready),
    .pending_clear_index (pending_clear_index),
    .pending_clear_epoch (pending_clear_epoch),
    .retired_through     (retired32[EPOCH_W-1:0]),
    .bus_epoch           (bus_epoch),
    .bus_lookup          (bus_lookup),
    .bus_slice           (bus_slice),
    .bus_tag             (bus_tag),
    .bus_flush           (bus_flush),
    .bus_ctx_word0       (bus_ctx_word0),
    .bus_ctx_word1       (bus_ctx_word1),
    .bus_ctx_error       (bus_ctx_error),
    .epoch               (hub_epoch),
    .sweep_done          (sweep_done),
    .ecc_single_count    (),
    .ecc_double_count    ()
  );

  // ---------------------------------------------------------------------------
  // Fence engine
  // ---------------------------------------------------------------------------
  logic [NUM_SLICES*EPOCH_W-1:0] low_water;

  fence_engine fence (
    .clk                 (clk),
    .rst                 (rst),
    .low_water           (low_water),
    .stamp_parity_error  (stamp_parity_error),
    .epoch               (hub_epoch),
    .inval_issued        (inval_issued),
    .inval_epoch         (inval_epoch),
    .inval_issued_index  (inval_issued_index),
    .pending_clear       (pending_clear),
    .pending_clear_ready (pending_clear_ready),
    .pending_clear_index (pending_clear_index),
    .pending_clear_epoch (pending_clear_epoch),
    .queue_full          (fence_queue_full),
    .retire_valid        (src_valid[SRC_FENCE]),
    .retire_ready        (src_ready[SRC_FENCE]),
    .retire_data         (src_data[SRC_FENCE*64 +: 64]),
    .retire_sop          (src_sop[SRC_FENCE]),
    .retire_eop          (src_eop[SRC_FENCE]),
    .link_up             (link_up),
    .epoch32             (epoch32),
    .retired_through     (retired32),
    .pending_count       (pending_count)
  );

  assign src_poison[SRC_FENCE] = 1'b0;

  // ---------------------------------------------------------------------------
  // SRAM controller
  // ---------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]               fill_req_valid;
  logic [NUM_SLICES-1:0]               fill_req_ready;
  logic [NUM_SLICES*ENTRY_INDEX_W-1:0] fill_req_index;
  logic [NUM_SLICES*FILL_TAG_W-1:0]    fill_req_tag;
  logic [NUM_SLICES-1:0]               fill_rsp_valid;
  logic [63:0]                         fill_rsp_data;
  logic [7:0]                          fill_rsp_check;
  logic [FILL_TAG_W-1:0]               fill_rsp_tag;
  logic                                sw_valid;
  logic                                sw_ready;
  logic [ENTRY_INDEX_W-1:0]            sw_index;
  logic [63:0]                         sw_data;
  logic                                sw_ack;
  logic                                sram_abort_all;

  sram_ctrl sram (
    .clk            (clk),
    .rst            (rst),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_index (fill_req_index),
    .fill_req_tag   (fill_req_tag),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_data  (fill_rsp_data),
    .fill_rsp_check (fill_rsp_check),
    .fill_rsp_tag   (fill_rsp_tag),
    .sw_valid       (sw_valid),
    .sw_ready       (sw_ready),
    .sw_index       (sw_index),
    .sw_data        (sw_data),
    .sw_ack         (sw_ack),
    .sram_abort_all (sram_abort_all),
    .sram_ok        (sram_ok),
    .sram_clk       (sram_clk),
    .sram_clk_shift (sram_clk_shift),
    .sram_rst       (sram_rst),
    .sram_clk_out   (sram_clk_out),
    .sram_addr      (sram_addr),
    .sram_dq        (sram_dq),
    .sram_bw_n      (sram_bw_n),
    .sram_we_n      (sram_we_n),
    .sram_ce_n      (sram_ce_n),
    .sram_oe_n      (sram_oe_n),
    .sram_adv_n     (sram_adv_n)
  );

  // ---------------------------------------------------------------------------
  // Registration engine
  // ---------------------------------------------------------------------------
  registration_engine registration (
    .clk                (clk),
    .rst                (rst),
    .reg_va             (reg_va),
    .reg_list           (reg_list),
    .reg_param          (reg_param),
    .reg_go             (reg_go),
    .reg_result         (reg_result),
    .host_req_valid     (src_valid[SRC_REGISTER]),
    .host_req_ready     (src_ready[SRC_REGISTER]),
    .host_req_data      (src_data[SRC_REGISTER*64 +: 64]),
    .host_req_sop       (src_sop[SRC_REGISTER]),
    .host_req_eop       (src_eop[SRC_REGISTER]),
    .host_req_poison    (src_poison[SRC_REGISTER]),
    .host_cpl_valid     (req_cpl_valid[REQ_REGISTER]),
    .host_cpl_ready     (req_cpl_ready[REQ_REGISTER]),
    .host_cpl_data      (req_cpl_data),
    .host_cpl_sop       (req_cpl_sop),
    .host_cpl_eop       (req_cpl_eop),
    .sw_valid           (sw_valid),
    .sw_ready           (sw_ready),
    .sw_index           (sw_index),
    .sw_data            (sw_data),
    .sw_ack             (sw_ack),
    .reg_ctx_valid      (reg_ctx_valid),
    .reg_ctx_ready      (reg_ctx_ready),
    .reg_ctx_index      (reg_ctx_index),
    .reg_ctx_word0      (reg_ctx_word0),
    .reg_ctx_word1      (reg_ctx_word1),
    .reg_ctx_done       (reg_ctx_done),
    .reg_ctx_ok         (reg_ctx_ok),
    .reg_ctx_generation (reg_ctx_generation),
    .link_down          (link_down),
    .sram_abort_all     (sram_abort_all)
  );

  // ---------------------------------------------------------------------------
  // PHY management
  // ---------------------------------------------------------------------------
  logic       mdio_o;
  logic       mdio_oe;
  logic [3:0] phy_down;

  phy_mgmt #(
    .SIM_SHORT (SIM_SHORT)
  ) management (
    .clk               (clk),
    .rst               (rst),
    .ref_tick          (ref_tick),
    .phy_reset_n       (phy_reset_n),
    .phy_int_n         (phy_int_n),
    .mdc               (mdc),
    .mdio_o            (mdio_o),
    .mdio_oe           (mdio_oe),
    .mdio_i            (mdio),
    .phy_reset_request (4'b0000),
    .phy_down          (phy_down),
    .phy_cause         (),
    .mdio_req_valid    (1'b0),
    .mdio_req_ready    (),
    .mdio_req_write    (1'b0),
    .mdio_req_phy      (5'd0),
    .mdio_req_reg      (5'd0),
    .mdio_req_data     (16'd0),
    .mdio_rsp_valid    (),
    .mdio_rsp_data     ()
  );

  assign mdio = mdio_oe ? mdio_o : 1'bz;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic port_rst;

    (* keep *) always_ff @(posedge clk)
      port_rst <= core_rst;

    // Receive clock domain reset. The request has a copy of its own, whose
    // only loads are the receive reset flops, so that it is placed beside
    // them and the asynchronous request stays short.
    logic rx_rst;
    logic rx_reset_request;

    (* keep *) always_ff @(posedge clk)
      rx_reset_request <= core_rst;

    clock_reset_domain #(
      .STRETCH_LOG2 (4)
    ) rx_reset (
      .clk     (rgmii_rxc[port]),
      .request (rx_reset_request),
      .rst     (rx_rst)
    );

    // MAC
    logic        mac_rx_valid, mac_rx_ready, mac_rx_sop, mac_rx_eop, mac_rx_error;
    logic [63:0] mac_rx_data;
    logic [2:0]  mac_rx_bytes;
    logic        mac_tx_valid, mac_tx_ready, mac_tx_sop, mac_tx_eop, mac_tx_error;
    logic [63:0] mac_tx_data;
    logic [2:0]  mac_tx_bytes;
    logic        stats_valid;
    logic [31:0] stats_frames_ok;
    logic [31:0] stats_fcs_errors;

    rgmii_mac #(
      .SIM_SHORT (SIM_SHORT)
    ) mac (
      .clk                (clk),
      .rst                (port_rst),
      .rx_clk             (rgmii_rxc[port]),
      .rx_rst             (rx_rst),
      .gtx_clk            (gtx_clk),
      .gtx_rst            (gtx_rst),
      .ref_tick           (ref_tick),
      .rgmii_rxd          (rgmii_rxd[4*port +: 4]),
      .rgmii_rx_ctl       (rgmii_rx_ctl[port]),
      .rgmii_txd          (rgmii_txd[4*port +: 4]),
      .rgmii_tx_ctl       (rgmii_tx_ctl[port]),
      .rgmii_txc          (rgmii_txc[port]),
      .rx_valid           (mac_rx_valid),
      .rx_ready           (mac_rx_ready),
      .rx_data            (mac_rx_data),
      .rx_sop             (mac_rx_sop),
      .rx_eop             (mac_rx_eop),
      .rx_bytes           (mac_rx_bytes),
      .rx_error           (mac_rx_error),
      .rx_length          (),
      .tx_valid           (mac_tx_valid),
      .tx_ready           (mac_tx_ready),
      .tx_data            (mac_tx_data),
      .tx_sop             (mac_tx_sop),
      .tx_eop             (mac_tx_eop),
      .tx_bytes           (mac_tx_bytes),
      .tx_error           (mac_tx_error),
      .phy_down           (phy_down[port]),
      .port_up            (port_up[port]),
      .port_down          (port_down[port]),
      .stats_request      (1'b0),
      .stats_valid        (stats_valid),
      .stats_frames_ok    (stats_frames_ok),
      .stats_fcs_errors   (stats_fcs_errors),
      .stats_overruns     (),
      .stats_frame_errors ()
    );

    logic [63:0] counters;

    always_ff @(posedge clk) begin
      if (port_rst)
        counters <= '0;
      else if (stats_valid)
        counters <= {stats_fcs_errors, stats_frames_ok};
    end

    assign port_counters[64*port +: 64] = counters;

    // Port copies of the link and abort state
    // The transport engine, both movers and both slices of the port take the
    // link and abort state one cycle late and in the same cycle, so their
    // order towards each other is kept. host_accepted_count is delayed with
    // link_up, because the engine samples it in its first cycle of link_up,
    // before session_base moves on.
    logic        port_link_up;
    logic        port_link_down;
    logic        port_up_late;
    logic        port_abort;
    logic [15:0] port_accepted_count;

    (* keep *) always_ff @(posedge clk) begin
      port_link_up        <= link_up;
      port_link_down      <= link_down;
      port_up_late        <= port_up[port];
      port_abort          <= port_down[port] || sram_abort_all;
      port_accepted_count <= host_accepted_count;
    end

    // Transport engine
    logic        recv_cmd_valid, recv_cmd_ready;
    logic [31:0] recv_cmd_key;
    logic [47:0] recv_cmd_va;
    logic [15:0] recv_cmd_len, recv_cmd_tag;
    logic        recv_pay_valid, recv_pay_ready, recv_pay_last;
    logic [63:0] recv_pay_data;
    logic [2:0]  recv_pay_bytes;
    logic        recv_done_valid;
    logic [2:0]  recv_done_status;
    logic [15:0] recv_done_tag, recv_done_passed_count;

    logic        send_cmd_valid, send_cmd_ready;
    logic [31:0] send_cmd_key;
    logic [47:0] send_cmd_va;
    logic [15:0] send_cmd_len, send_cmd_tag;
    logic        send_pay_valid, send_pay_ready, send_pay_last, send_pay_error;
    logic [63:0] send_pay_data;
    logic [2:0]  send_pay_bytes;
    logic        send_done_valid;
    logic [2:0]  send_done_status;
    logic [15:0] send_done_tag;

    transport_engine #(
      .PORT      (port),
      .SIM_SHORT (SIM_SHORT)
    ) transport (
      .clk                    (clk),
      .rst                    (port_rst),
      .rx_valid               (mac_rx_valid),
      .rx_ready               (mac_rx_ready),
      .rx_data                (mac_rx_data),
      .rx_sop                 (mac_rx_sop),
      .rx_eop                 (mac_rx_eop),
      .rx_bytes               (mac_rx_bytes),
      .rx_error               (mac_rx_error),
      .tx_valid               (mac_tx_valid),
      .tx_ready               (mac_tx_ready),
      .tx_data                (mac_tx_data),
      .tx_sop                 (mac_tx_sop),
      .tx_eop                 (mac_tx_eop),
      .tx_bytes               (mac_tx_bytes),
      .tx_error               (mac_tx_error),
      .port_up                (port_up_late),
      .port_down              (port_abort),
      .recv_cmd_valid         (recv_cmd_valid),
      .recv_cmd_ready         (recv_cmd_ready),
      .recv_cmd_key           (recv_cmd_key),
      .recv_cmd_va            (recv_cmd_va),
      .recv_cmd_len           (recv_cmd_len),
      .recv_cmd_tag           (recv_cmd_tag),
      .recv_pay_valid         (recv_pay_valid),
      .recv_pay_ready         (recv_pay_ready),
      .recv_pay_data          (recv_pay_data),
      .recv_pay_last          (recv_pay_last),
      .recv_pay_bytes         (recv_pay_bytes),
      .recv_done_valid        (recv_done_valid),
      .recv_done_status       (recv_done_status),
      .recv_done_tag          (recv_done_tag),
      .recv_done_passed_count (recv_done_passed_count),
      .send_cmd_valid         (send_cmd_valid),
      .send_cmd_ready         (send_cmd_ready),
      .send_cmd_key           (send_cmd_key),
      .send_cmd_va            (send_cmd_va),
      .send_cmd_len           (send_cmd_len),
      .send_cmd_tag           (send_cmd_tag),
      .send_pay_valid         (send_pay_valid),
      .send_pay_ready         (send_pay_ready),
      .send_pay_data          (send_pay_data),
      .send_pay_last          (send_pay_last),
      .send_pay_bytes         (send_pay_bytes),
      .send_pay_error         (send_pay_error),
      .send_done_valid        (send_done_valid),
      .send_done_status       (send_done_status),
      .send_done_tag          (send_done_tag),
      .host_valid             (src_valid[SRC_TRANSPORT + port]),
      .host_ready             (src_ready[SRC_TRANSPORT + port]),
      .host_data              (src_data[(SRC_TRANSPORT + port)*64 +: 64]),
      .host_sop               (src_sop[SRC_TRANSPORT + port]),
      .host_eop               (src_eop[SRC_TRANSPORT + port]),
      .host_poison            (src_poison[SRC_TRANSPORT + port]),
      .cpl_valid              (req_cpl_valid[REQ_TRANSPORT + port]),
      .cpl_ready              (req_cpl_ready[REQ_TRANSPORT + port]),
      .cpl_data               (req_cpl_data),
      .cpl_sop                (req_cpl_sop),
      .cpl_eop                (req_cpl_eop),
      .port_mac               (port_mac[48*port +: 48]),
      .port_peer              (port_peer[48*port +: 48]),
      .sq_base                (sq_base[64*port +: 64]),
      .sq_doorbell            (sq_doorbell[port]),
      .sq_producer            (sq_producer[16*port +: 16]),
      .cq_base                (cq_base[64*port +: 64]),
      .cq_head                (cq_head[16*port +: 16]),
      .conn_ctrl_write        (conn_ctrl_write[port]),
      .conn_ctrl              (conn_ctrl[32*port +: 32]),
      .link_up                (port_link_up),
      .link_down              (port_link_down),
      .arb_passed_count       (arb_passed_count),
      .tx_acked_count         (tx_acked_count),
      .host_accepted_count    (port_accepted_count),
      .host_accepted_valid    (1'b1),
      .tick_us                (ref_tick)
    );

    // Receive and transmit directions
    for (genvar direction = 0; direction < 2; direction++) begin : g_dir
      localparam int SLICE = 2 * port + direction;

      logic        xl_req_valid, xl_req_ready, xl_req_first;
      logic [31:0] xl_req_key;
      logic [47:0] xl_req_va;
      logic [15:0] xl_req_len;
      logic        xl_rsp_valid, xl_rsp_ok;
      logic [2:0]  xl_rsp_error;
      logic [47:0] xl_rsp_pa;
      logic        stamp_release;

      // Each direction uses only its own half of the mover ports
      /* verilator lint_off UNUSEDSIGNAL */
      logic        cmd_valid, cmd_ready;
      logic [31:0] cmd_key;
      logic [47:0] cmd_va;
      logic [15:0] cmd_len, cmd_tag;
      logic        pay_valid, pay_ready, pay_last;
      logic [63:0] pay_data;
      logic [2:0]  pay_bytes;
      logic        read_valid, read_ready, read_last, read_error;
      logic [63:0] read_data;
      logic [2:0]  read_bytes;
      logic        cpl_valid, cpl_ready;
      logic        done_valid;
      logic [2:0]  done_status;
      logic [15:0] done_tag, done_passed_count;
      /* verilator lint_on UNUSEDSIGNAL */

      // Reset and abort copies of the slice, shared by its mover and
      // translation slice. The reset copy is taken from core_rst beside the
      // port copy, so that every unit leaves reset in the same cycle.
      logic direction_rst;
      logic slice_abort;
      logic direction_link_down;

      (* keep *) always_ff @(posedge clk)
        direction_rst <= core_rst;

      (* keep *) always_ff @(posedge clk) begin
        slice_abort         <= port_down[port] || link_down || sram_abort_all;
        direction_link_down <= link_down;
      end

      if (direction == 0) begin : g_recv
        assign cmd_valid               = recv_cmd_valid;
        assign recv_cmd_ready          = cmd_ready;
        assign cmd_key                 = recv_cmd_key;
        assign cmd_va                  = recv_cmd_va;
        assign cmd_len                 = recv_cmd_len;
        assign cmd_tag                 = recv_cmd_tag;
        assign pay_valid               = recv_pay_valid;
        assign recv_pay_ready          = pay_ready;
        assign pay_data                = recv_pay_data;
        assign pay_last                = recv_pay_last;
        assign pay_bytes               = recv_pay_bytes;
        assign read_ready              = 1'b1;
        assign cpl_valid               = 1'b0;
        assign recv_done_valid         = done_valid;
        assign recv_done_status        = done_status;
        assign recv_done_tag           = done_tag;
        assign recv_done_passed_count  = done_passed_count;
      end else begin : g_send
        assign cmd_valid        = send_cmd_valid;
        assign send_cmd_ready   = cmd_ready;
        assign cmd_key          = send_cmd_key;
        assign cmd_va           = send_cmd_va;
        assign cmd_len          = send_cmd_len;
        assign cmd_tag          = send_cmd_tag;
        assign pay_valid        = 1'b0;
        assign pay_data         = '0;
        assign pay_last         = 1'b0;
        assign pay_bytes        = '0;
        assign send_pay_valid   = read_valid;
        assign read_ready       = send_pay_ready;
        assign send_pay_data    = read_data;
        assign send_pay_last    = read_last;
        assign send_pay_bytes   = read_bytes;
        assign send_pay_error   = read_error;
        assign cpl_valid        = req_cpl_valid[REQ_TX_MOVER + port];
        assign req_cpl_ready[REQ_TX_MOVER + port] = cpl_ready;
        assign send_done_valid  = done_valid;
        assign send_done_status = done_status;
        assign send_done_tag    = done_tag;
      end

      dma_mover #(
        .DIR  (direction == 1),
        .PORT (port)
      ) mover (
        .clk               (clk),
        .rst               (direction_rst),
        .slice_abort       (slice_abort),
        .link_down         (direction_link_down),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_key           (cmd_key),
        .cmd_va            (cmd_va),
        .cmd_len           (cmd_len),
        .cmd_tag           (cmd_tag),
        .pay_valid         (pay_valid),
        .pay_ready         (pay_ready),
        .pay_data          (pay_data),
        .pay_last          (pay_last),
        .pay_bytes         (pay_bytes),
        .read_valid        (read_valid),
        .read_ready        (read_ready),
        .read_data         (read_data),
        .read_last         (read_last),
        .read_bytes        (read_bytes),
        .read_error        (read_error),
        .xl_req_valid      (xl_req_valid),
        .xl_req_ready      (xl_req_ready),
        .xl_req_key        (xl_req_key),
        .xl_req_va         (xl_req_va),
        .xl_req_len        (xl_req_len),
        .xl_req_first      (xl_req_first),
        .xl_rsp_valid      (xl_rsp_valid),
        .xl_rsp_ok         (xl_rsp_ok),
        .xl_rsp_error      (xl_rsp_error),
        .xl_rsp_pa         (xl_rsp_pa),
        .stamp_release     (stamp_release),
        .host_valid        (src_valid[SLICE]),
        .host_ready        (src_ready[SLICE]),
        .host_data         (src_data[SLICE*64 +: 64]),
        .host_sop          (src_sop[SLICE]),
        .host_eop          (src_eop[SLICE]),
        .host_poison       (src_poison[SLICE]),
        .arb_passed_count  (arb_passed_count),
        .cpl_valid         (cpl_valid),
        .cpl_ready         (cpl_ready),
        .cpl_data          (req_cpl_data),
        .cpl_sop           (req_cpl_sop),
        .cpl_eop           (req_cpl_eop),
        .done_valid        (done_valid),
        .done_status       (done_status),
        .done_tag          (done_tag),
        .done_passed_count (done_passed_count)
      );

      xlate_slice #(
        .SLICE (SLICE)
      ) slice (
        .clk                (clk),
        .rst                (direction_rst),
        .abort              (slice_abort),
        .xl_req_valid       (xl_req_valid),
        .xl_req_ready       (xl_req_ready),
        .xl_req_key         (xl_req_key),
        .xl_req_va          (xl_req_va),
        .xl_req_len         (xl_req_len),
        .xl_req_first       (xl_req_first),
        .xl_rsp_valid       (xl_rsp_valid),
        .xl_rsp_ok          (xl_rsp_ok),
        .xl_rsp_error       (xl_rsp_error),
        .xl_rsp_pa          (xl_rsp_pa),
        .stamp_release      (stamp_release),
        .hub_req_valid      (hub_req_valid[SLICE]),
        .hub_req_ready      (hub_req_ready[SLICE]),
        .hub_req_index      (hub_req_index[SLICE*KEY_INDEX_W +: KEY_INDEX_W]),
        .hub_req_tag        (hub_req_tag[SLICE*HUB_TAG_W +: HUB_TAG_W]),
        .bus_epoch          (bus_epoch),
        .bus_lookup         (bus_lookup),
        .bus_slice          (bus_slice),
        .bus_tag            (bus_tag),
        .bus_flush          (bus_flush),
        .bus_ctx_word0      (bus_ctx_word0),
        .bus_ctx_word1      (bus_ctx_word1),
        .bus_ctx_error      (bus_ctx_error),
        .low_water          (low_water[SLICE*EPOCH_W +: EPOCH_W]),
        .stamp_parity_error (stamp_parity_error[SLICE]),
        .fill_req_valid     (fill_req_valid[SLICE]),
        .fill_req_ready     (fill_req_ready[SLICE]),
        .fill_req_index     (fill_req_index[SLICE*ENTRY_INDEX_W +: ENTRY_INDEX_W]),
        .fill_req_tag       (fill_req_tag[SLICE*FILL_TAG_W +: FILL_TAG_W]),
        .fill_rsp_valid     (fill_rsp_valid[SLICE]),
        .fill_rsp_data      (fill_rsp_data),
        .fill_rsp_check     (fill_rsp_check),
        .fill_rsp_tag       (fill_rsp_tag)
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Status lights
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    led <= {!sram_ok || (|stamp_parity_error), sweep_done, |port_up, link_up};
  end

endmodule
