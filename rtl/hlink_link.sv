// =============================================================================
// hlink_link.sv : host link fabric logic, training control and crossings
// =============================================================================
module hlink_link
  import rnic_pkg::*;
#(
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              ref_clk,
  input  logic              ref_rst,
  input  logic              us_tick,

  // Gearing control
  input  logic              htx_pll_lock,
  output logic              htx_eclk_stop,
  output logic              htx_div_reset,
  output logic              hrx_eclk_stop,
  output logic              hrx_div_reset,

  // Transmit symbols
  input  logic              htx_sclk,
  output logic [39:0]       htx_symbol,

  // Receive symbols and input delays
  input  logic              hrx_sclk,
  input  logic [39:0]       hrx_raw,
  output logic [LANES-1:0]  hrx_delay_load_n,
  output logic [LANES-1:0]  hrx_delay_move,
  output logic              hrx_delay_direction,

  // Core transmit stream
  input  logic              tx_valid,
  output logic              tx_ready,
  input  logic [63:0]       tx_data,
  input  logic              tx_sop,
  input  logic              tx_eop,
  input  logic              tx_poison,
  input  logic              tx_credit_wait,
  output logic              host_credit_valid,
  output logic [63:0]       host_credit,

  // Core receive streams
  output logic              rx_cpl_valid,
  input  logic              rx_cpl_ready,
  output logic [63:0]       rx_cpl_data,
  output logic              rx_cpl_sop,
  output logic              rx_cpl_eop,

  output logic              rx_reg_valid,
  input  logic              rx_reg_ready,
  output logic [63:0]       rx_reg_data,
  output logic              rx_reg_sop,
  output logic              rx_reg_eop,

  output logic              rx_inval_valid,
  input  logic              rx_inval_ready,
  output logic [63:0]       rx_inval_data,
  output logic              rx_inval_sop,
  output logic              rx_inval_eop,

  // Status
  output logic              link_up,
  output logic              link_down,
  output logic [23:0]       tx_bytes_sent,
  output logic [15:0]       tx_acked_count,
  output logic [15:0]       host_last_seq,
  output logic              rx_overflow
);

  // ===========================================================================
  // Timers
  // ===========================================================================
  // Watchdog and clock-loss times count the 1 us tick from ref_clk, so they
  // hold when the core clock changes. The two watchdogs together take at
  // most 64 us plus a tick each, which leaves 34 us of the 100 us abort
  // budget for the abort itself.
  localparam int CLOCK_LOSS_US       = 2;
  localparam int REPLAY_WATCHDOG_US  = SIM_SHORT ? 8 : 32;
  localparam int CREDIT_WATCHDOG_US  = SIM_SHORT ? 8 : 32;
  localparam int TRAIN_TIMEOUT_US    = SIM_SHORT ? 400 : 2000;
  localparam int GEAR_STEP_CYCLES    = 8;
  localparam int START_CYCLES        = 32;
  localparam int DONE_HOLD_CYCLES    = 160;
  localparam int DROP_CYCLES         = 48;
  localparam int RETRAIN_CYCLES      = 32;
  localparam int FREEZE_CYCLES       = 44;

  localparam logic [1:0] MODE_TRAIN = 2'd0;
  localparam logic [1:0] MODE_DONE  = 2'd1;
  localparam logic [1:0] MODE_UP    = 2'd3;
  localparam logic [1:0] MODE_CLOSE = 2'd2;

  // ===========================================================================
  // Reference tick and receive clock heartbeat
  // ===========================================================================
  logic tick;

  pulse_sync tick_sync (
    .src_clk   (ref_clk),
    .src_rst   (ref_rst),
    .src_pulse (us_tick),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_pulse (tick)
  );

  // The heartbeat counter has no reset because hrx_sclk runs before any
  // reset of its domain can be released.
  logic [2:0] heartbeat;
  logic       heartbeat_sync;
  logic       heartbeat_last;
  logic       heartbeat_edge;

  initial heartbeat = '0;

  always_ff @(posedge hrx_sclk) begin
    heartbeat <= heartbeat + 3'd1;
  end

  sync_bit #(.STAGES(2)) heartbeat_sync_bit (
    .clk (clk),
    .d   (heartbeat[2]),
    .q   (heartbeat_sync)
  );

  logic [1:0] clock_silent;
  logic [2:0] clock_edges;
  logic       clock_present;
  logic       clock_lost;

  always_ff @(posedge clk) begin
    heartbeat_last <= heartbeat_sync;
    if (rst) begin
      clock_silent <= '0;
      clock_edges  <= '0;
    end else if (heartbeat_edge) begin
      clock_silent <= '0;
      if (clock_edges != 3'd7)
        clock_edges <= clock_edges + 3'd1;
    end else if (tick) begin
      if (clock_silent != 2'(CLOCK_LOSS_US))
        clock_silent <= clock_silent + 2'd1;
      else
        clock_edges <= '0;
    end
  end

  assign heartbeat_edge = heartbeat_sync != heartbeat_last;
  assign clock_lost     = clock_silent == 2'(CLOCK_LOSS_US);
  assign clock_present  = !clock_lost && clock_edges == 3'd7;

  // A loss of lock of PLL_HTX takes the link down like a loss of the
  // forwarded clock, but without RETRAIN, because the transmit clock is not
  // trusted until the PLL locks again.
  logic pll_lock;

  sync_bit #(.STAGES(2)) pll_lock_sync_bit (
    .clk (clk),
    .d   (htx_pll_lock),
    .q   (pll_lock)
  );

  // ===========================================================================
  // Link domain status in core_clk
  // ===========================================================================
  logic [83:0] rx_status;
  logic        rx_aligned;
  logic        peer_done;
  logic        peer_retrain;
  logic [15:0] peer_last_seq;

  logic [49:0] tx_status;
  logic [23:0] session_bytes;
  logic [15:0] session_acked;
  logic        unacked;
  logic        credit_blocked;
  logic [7:0]  credit_progress;

  assign {host_credit_valid, host_credit, rx_aligned, peer_done, peer_retrain, peer_last_seq} = rx_status;
  assign {session_bytes, session_acked, unacked, credit_blocked, credit_progress} = tx_status;

  // ===========================================================================
  // Training and link state
  // ===========================================================================
  typedef enum logic [3:0] {
    L_RESET,
    L_WAIT_CLOCK,
    L_STOP,
    L_DIV_RESET,
    L_DIV_RELEASE,
    L_START,
    L_TRAIN,
    L_DONE,
    L_UP,
    L_DROP
  } link_state_t;

  link_state_t state;
  logic [7:0]  cycles;

  // The divider reset starts asserted, as the flop does in the device, since
  // it resets to 1. Otherwise the transmit divider runs on an unknown reset
  // until the first core clock edge.
  initial htx_div_reset = 1'b1;
  logic [10:0] train_us;
  logic        done_seen;
  logic        link_reset;
  logic [1:0]  tx_mode;
  logic        send_retrain;
  logic        rx_enable;
  logic        rx_frozen;
  logic        replay_expired;
  logic        credit_expired;
  logic        drop_cause;
  logic [15:0] done_seq;
  logic [15:0] own_last_accepted;

  assign drop_cause = peer_retrain || clock_lost || !pll_lock || replay_expired || credit_expired;

  always_ff @(posedge clk) begin
    link_down <= 1'b0;
    if (rst) begin
      state         <= L_RESET;
      cycles        <= '0;
      train_us      <= '0;
      done_seen     <= 1'b0;
      link_reset    <= 1'b1;
      htx_eclk_stop <= 1'b0;
      hrx_eclk_stop <= 1'b0;
      htx_div_reset <= 1'b1;
      hrx_div_reset <= 1'b1;
      tx_mode       <= MODE_TRAIN;
      send_retrain  <= 1'b0;
      rx_enable     <= 1'b0;
      rx_frozen     <= 1'b0;
      link_up       <= 1'b0;
      done_seq      <= 16'hFFFF;
      host_last_seq <= 16'hFFFF;
    end else begin
      cycles <= cycles + 8'd1;

      case (state)
        L_RESET: begin
          link_reset    <= 1'b1;
          htx_eclk_stop <= 1'b0;
          hrx_eclk_stop <= 1'b0;
          htx_div_reset <= 1'b1;
          hrx_div_reset <= 1'b1;
          tx_mode       <= MODE_TRAIN;
          send_retrain  <= 1'b0;
          rx_enable     <= 1'b0;
          if (cycles == 8'(2 * GEAR_STEP_CYCLES)) begin
            htx_div_reset <= 1'b0;
            hrx_div_reset <= 1'b0;
            state         <= L_WAIT_CLOCK;
          end
        end

        // Both dividers run free until the forwarded clock is seen
        L_WAIT_CLOCK: begin
          cycles <= '0;
          if (clock_present && pll_lock) begin
            htx_eclk_stop <= 1'b1;
            hrx_eclk_stop <= 1'b1;
            state         <= L_STOP;
          end
        end

        // Edge clocks stopped while the dividers are reset, so each divider
        // restarts in phase with its edge clock
        L_STOP: begin
          if (cycles == 8'(GEAR_STEP_CYCLES)) begin
            htx_div_reset <= 1'b1;
            hrx_div_reset <= 1'b1;
            cycles        <= '0;
            state         <= L_DIV_RESET;
          end
        end

        L_DIV_RESET: begin
          if (cycles == 8'(GEAR_STEP_CYCLES)) begin
            htx_div_reset <= 1'b0;
            hrx_div_reset <= 1'b0;
            cycles        <= '0;
            state         <= L_DIV_RELEASE;
          end
        end

        L_DIV_RELEASE: begin
          if (cycles == 8'(GEAR_STEP_CYCLES)) begin
            htx_eclk_stop <= 1'b0;
            hrx_eclk_stop <= 1'b0;
            cycles        <= '0;
            state         <= L_START;
          end
        end

        // Link domains held in reset with their clocks running
        L_START: begin
          train_us  <= '0;
          done_seen <= 1'b0;
          if (cycles == 8'(START_CYCLES)) begin
            link_reset <= 1'b0;
            rx_frozen  <= 1'b0;
            cycles     <= '0;
            state      <= L_TRAIN;
          end
        end

        L_TRAIN: begin
          if (tick)
            train_us <= train_us + 11'd1;
          if (clock_lost || !pll_lock || train_us == 11'(TRAIN_TIMEOUT_US)) begin
            cycles <= '0;
            state  <= L_RESET;
          end else if (rx_aligned) begin
            tx_mode <= MODE_DONE;
            state   <= L_DONE;
          end
        end

        // DONE symbols go out until the peer's have been seen, then for
        // DONE_HOLD_CYCLES more, which is over TRAIN_DONE_COUNT of them
        L_DONE: begin
          if (tick)
            train_us <= train_us + 11'd1;
          if (peer_done && !done_seen) begin
            done_seen <= 1'b1;
            cycles    <= '0;
          end
          if (clock_lost || !pll_lock || train_us == 11'(TRAIN_TIMEOUT_US)) begin
            cycles <= '0;
            state  <= L_RESET;
          end else if (done_seen && cycles == 8'(DONE_HOLD_CYCLES)) begin
            tx_mode       <= MODE_UP;
            rx_enable     <= 1'b1;
            link_up       <= 1'b1;
            host_last_seq <= peer_last_seq;
            state         <= L_UP;
          end
        end

        // Every drop but a peer's and a PLL_HTX loss is the device's own
        // decision and is announced with RETRAIN
        L_UP: begin
          cycles <= '0;
          if (drop_cause) begin
            link_up      <= 1'b0;
            link_down    <= 1'b1;
            rx_enable    <= 1'b0;
            tx_mode      <= MODE_CLOSE;
            send_retrain <= !peer_retrain && pll_lock;
            state        <= L_DROP;
          end
        end

        // RETRAIN frames end before the gearbox restarts, so the last one
        // leaves whole. The receive FIFO drains into the class buffers, then
        // reads stop and the DONE report is taken from the packets read.
        // What is left in the FIFO is dropped with the link reset.
        L_DROP: begin
          if (cycles == 8'(RETRAIN_CYCLES))
            send_retrain <= 1'b0;
          if (cycles == 8'(FREEZE_CYCLES))
            rx_frozen <= 1'b1;
          if (cycles == 8'(DROP_CYCLES)) begin
            done_seq <= own_last_accepted;
            cycles   <= '0;
            state    <= L_RESET;
          end
        end

        default: begin
          cycles <= '0;
          state  <= L_RESET;
        end
      endcase
    end
  end

  // ===========================================================================
  // Watchdogs
  // ===========================================================================
  logic [15:0] acked_seen;
  logic [7:0]  progress_seen;
  logic [5:0]  replay_us;
  logic [5:0]  credit_us;

  always_ff @(posedge clk) begin
    acked_seen    <= session_acked;
    progress_seen <= credit_progress;
    if (rst || state != L_UP || !unacked || session_acked != acked_seen)
      replay_us <= '0;
    else if (tick && replay_us != 6'(REPLAY_WATCHDOG_US))
      replay_us <= replay_us + 6'd1;
    if (rst || state != L_UP || !(credit_blocked || tx_credit_wait) || credit_progress != progress_seen)
      credit_us <= '0;
    else if (tick && credit_us != 6'(CREDIT_WATCHDOG_US))
      credit_us <= credit_us + 6'd1;
  end

  assign replay_expired = replay_us == 6'(REPLAY_WATCHDOG_US);
  assign credit_expired = credit_us == 6'(CREDIT_WATCHDOG_US);

  // ===========================================================================
  // Link domain resets
  // ===========================================================================
  logic htx_rst;
  logic hrx_rst;

  // The transmit domain starts in reset. Its first output words after the
  // divider starts are then idles, not whatever the pipeline held.
  sync_bit #(.STAGES(2), .INIT(1'b1)) htx_reset_sync (
    .clk (htx_sclk),
    .d   (link_reset),
    .q   (htx_rst)
  );

  sync_bit #(.STAGES(2)) hrx_reset_sync (
    .clk (hrx_sclk),
    .d   (link_reset),
    .q   (hrx_rst)
  );

  // Mode steps TRAIN, DONE, UP, CLOSE change one bit at a time. The return
  // to TRAIN happens under link_reset.
  logic [1:0] htx_mode;
  logic       htx_send_retrain;
  logic       hrx_mode_up;

  sync_bit #(.STAGES(2)) mode0_sync (.clk(htx_sclk), .d(tx_mode[0]),   .q(htx_mode[0]));
  sync_bit #(.STAGES(2)) mode1_sync (.clk(htx_sclk), .d(tx_mode[1]),   .q(htx_mode[1]));
  sync_bit #(.STAGES(2)) retrain_sync (.clk(htx_sclk), .d(send_retrain), .q(htx_send_retrain));
  sync_bit #(.STAGES(2)) rx_enable_sync (.clk(hrx_sclk), .d(rx_enable), .q(hrx_mode_up));

  // ===========================================================================
  // Core transmit port
  // ===========================================================================
  // While the link is down every beat is taken and dropped, so a packet cut
  // off by the drop finishes at the arbiter and no stale packet reaches the
  // next session.
  logic        tx_fifo_ready;
  logic        tx_take;
  logic [15:0] accepted_count;
  logic [23:0] accepted_bytes;
  logic [13:0] header_raw;
  logic        header_pending;
  logic [15:0] base_count;
  logic [23:0] base_bytes;
  logic        link_up_last;
  logic        link_in_valid;
  logic        link_in_ready;
  logic [66:0] link_in_data;

  // Ready is registered with a margin of three words, because the FIFO's
  // own ready comes through a Gray decode and a subtraction.
  logic       tx_space;
  logic [6:0] tx_fifo_level;

  always_ff @(posedge clk) begin
    tx_space <= tx_fifo_ready && tx_fifo_level <= 7'd61;
  end

  assign tx_ready = link_up ? tx_space : 1'b1;
  assign tx_take  = tx_valid && tx_ready;

  cdc_fifo #(
    .WIDTH      (67),
    .DEPTH_LOG2 (6)
  ) tx_fifo (
    .wr_clk   (clk),
    .wr_rst   (link_reset),
    .wr_valid (tx_valid && link_up && tx_space),
    .wr_ready (tx_fifo_ready),
    .wr_data  ({tx_poison, tx_eop, tx_sop, tx_data}),
    .wr_level (tx_fifo_level),
    .rd_clk   (htx_sclk),
    .rd_rst   (htx_rst),
    .rd_valid (link_in_valid),
    .rd_ready (link_in_ready),
    .rd_data  (link_in_data)
  );

  // Wire bytes as the arbiter counts them, padded to whole symbols. Since
  // 16 is 1 modulo 5, the residue is the sum of the hex digits modulo 5,
  // which a 64-entry table turns into the padding.
  function automatic logic [191:0] pad_table();
    for (int i = 0; i < 64; i++)
      pad_table[3*i +: 3] = 3'((5 - (i % 5)) % 5);
  endfunction

  localparam logic [191:0] PAD = pad_table();

  logic [5:0]  header_digits;
  logic [13:0] header_wire;
  logic        wire_pending;

  assign header_digits = 6'(header_raw[3:0]) + 6'(header_raw[7:4]) + 6'(header_raw[11:8])
                       + 6'(header_raw[13:12]);

  logic [12:0] header_payload;

  assign header_payload = (tx_data[3:0] == PKT_MWR || tx_data[3:0] == PKT_CPLD) ? tx_data[28:16] : 13'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count <= '0;
      accepted_bytes <= '0;
      header_pending <= 1'b0;
      wire_pending   <= 1'b0;
    end else begin
      header_pending <= tx_take && tx_sop;
      wire_pending   <= header_pending;
      if (tx_take && tx_sop)
        header_raw <= 14'd25 + {1'b0, header_payload};
      if (header_pending)
        header_wire <= header_raw + 14'(PAD[3*header_digits +: 3]);
      if (wire_pending)
        accepted_bytes <= accepted_bytes + 24'(header_wire);
      if (tx_take && tx_eop)
        accepted_count <= accepted_count + 16'd1;
    end
  end

  // Counts restart with each session, and packets dropped at a link drop
  // count as sent and acknowledged from the next link_up
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_last   <= 1'b0;
      base_count     <= '0;
      base_bytes     <= '0;
      tx_acked_count <= '0;
    end else begin
      link_up_last <= link_up;
      if (link_up && !link_up_last) begin
        base_count     <= accepted_count;
        base_bytes     <= accepted_bytes;
        tx_acked_count <= accepted_count;
      end else if (link_up) begin
        tx_acked_count <= base_count + session_acked;
      end
    end
  end

  assign tx_bytes_sent = (link_up && link_up_last) ? base_bytes + session_bytes : accepted_bytes;

  // ===========================================================================
  // Crossings between the link domains
  // ===========================================================================
  logic [47:0]  local_credit;
  logic [63:0]  htx_control;
  logic [142:0] rx_to_tx;
  logic [142:0] rx_to_tx_sync;

  hlink_bus_sync #(.WIDTH(64)) control_to_tx (
    .src_clk  (clk),
    .src_rst  (link_reset),
    .src_data ({done_seq, local_credit}),
    .dst_clk  (htx_sclk),
    .dst_rst  (htx_rst),
    .dst_data (htx_control)
  );

  hlink_bus_sync #(.WIDTH(143)) receive_to_tx (
    .src_clk  (hrx_sclk),
    .src_rst  (hrx_rst),
    .src_data (rx_to_tx),
    .dst_clk  (htx_sclk),
    .dst_rst  (htx_rst),
    .dst_data (rx_to_tx_sync)
  );

  logic [49:0] htx_status;
  logic [83:0] hrx_status;

  hlink_bus_sync #(.WIDTH(50)) tx_to_core (
    .src_clk  (htx_sclk),
    .src_rst  (htx_rst),
    .src_data (htx_status),
    .dst_clk  (clk),
    .dst_rst  (link_reset),
    .dst_data (tx_status)
  );

  hlink_bus_sync #(.WIDTH(84)) rx_to_core (
    .src_clk  (hrx_sclk),
    .src_rst  (hrx_rst),
    .src_data (hrx_status),
    .dst_clk  (clk),
    .dst_rst  (rst),
    .dst_data (rx_status)
  );

  // ===========================================================================
  // Transmit link layer
  // ===========================================================================
  logic        peer_ack_valid;
  logic [15:0] peer_ack_seq;
  logic [3:0]  peer_nak_serial;
  logic [15:0] peer_nak_seq;
  logic        peer_credit_valid;
  logic [63:0] peer_credit;
  logic        rx_ack_valid;
  logic [15:0] rx_ack_seq;
  logic [3:0]  rx_ack_serial;
  logic [3:0]  rx_nak_serial;
  logic [15:0] rx_nak_seq;

  logic        sync_peer_ack_valid;
  logic [15:0] sync_peer_ack_seq;
  logic [3:0]  sync_peer_nak_serial;
  logic [15:0] sync_peer_nak_seq;
  logic        sync_peer_credit_valid;
  logic [63:0] sync_peer_credit;
  logic        sync_rx_ack_valid;
  logic [15:0] sync_rx_ack_seq;
  logic [3:0]  sync_rx_ack_serial;
  logic [3:0]  sync_rx_nak_serial;
  logic [15:0] sync_rx_nak_seq;

  assign rx_to_tx = {peer_ack_valid, peer_ack_seq, peer_nak_serial, peer_nak_seq,
                     peer_credit_valid, peer_credit,
                     rx_ack_valid, rx_ack_seq, rx_ack_serial, rx_nak_serial, rx_nak_seq};

  assign {sync_peer_ack_valid, sync_peer_ack_seq, sync_peer_nak_serial, sync_peer_nak_seq,
          sync_peer_credit_valid, sync_peer_credit,
          sync_rx_ack_valid, sync_rx_ack_seq, sync_rx_ack_serial, sync_rx_nak_serial,
          sync_rx_nak_seq} = rx_to_tx_sync;

  logic [23:0] htx_session_bytes;
  logic [15:0] htx_session_acked;
  logic        htx_unacked;
  logic        htx_credit_blocked;
  logic [7:0]  htx_credit_progress;

  hlink_tx_link tx_link (
    .clk               (htx_sclk),
    .rst               (htx_rst),
    .in_valid          (link_in_valid),
    .in_ready          (link_in_ready),
    .in_data           (link_in_data[63:0]),
    .in_sop            (link_in_data[64]),
    .in_eop            (link_in_data[65]),
    .in_poison         (link_in_data[66]),
    .mode              (htx_mode),
    .send_retrain      (htx_send_retrain),
    .done_seq          (htx_control[63:48]),
    .peer_ack_valid    (sync_peer_ack_valid),
    .peer_ack_seq      (sync_peer_ack_seq),
    .peer_nak_serial   (sync_peer_nak_serial),
    .peer_nak_seq      (sync_peer_nak_seq),
    .peer_credit_valid (sync_peer_credit_valid),
    .peer_credit       (sync_peer_credit),
    .rx_ack_valid      (sync_rx_ack_valid),
    .rx_ack_seq        (sync_rx_ack_seq),
    .rx_ack_serial     (sync_rx_ack_serial),
    .rx_nak_serial     (sync_rx_nak_serial),
    .rx_nak_seq        (sync_rx_nak_seq),
    .local_credit      (htx_control[47:0]),
    .symbol            (htx_symbol),
    .session_bytes     (htx_session_bytes),
    .session_acked     (htx_session_acked),
    .unacked           (htx_unacked),
    .credit_blocked    (htx_credit_blocked),
    .credit_progress   (htx_credit_progress)
  );

  assign htx_status = {htx_session_bytes, htx_session_acked, htx_unacked,
                       htx_credit_blocked, htx_credit_progress};

  // ===========================================================================
  // Receive training and link layer
  // ===========================================================================
  logic [39:0] hrx_symbol;
  logic        hrx_aligned;

  hlink_rx_train #(
    .SIM_SHORT (SIM_SHORT)
  ) rx_train (
    .clk             (hrx_sclk),
    .rst             (hrx_rst),
    .raw             (hrx_raw),
    .delay_load_n    (hrx_delay_load_n),
    .delay_move      (hrx_delay_move),
    .delay_direction (hrx_delay_direction),
    .symbol          (hrx_symbol),
    .aligned         (hrx_aligned)
  );

  logic        rx_fifo_valid;
  logic        rx_fifo_ready;
  logic        rx_fifo_space;
  logic [5:0]  rx_fifo_level;
  logic [67:0] rx_fifo_data;
  logic        hrx_peer_done;
  logic [15:0] hrx_peer_last_seq;
  logic        hrx_peer_retrain;

  hlink_rx_link rx_link (
    .clk               (hrx_sclk),
    .rst               (hrx_rst),
    .symbol            (hrx_symbol),
    .aligned           (hrx_aligned),
    .mode_up           (hrx_mode_up),
    .out_valid         (rx_fifo_valid),
    .out_ready         (rx_fifo_space),
    .out_data          (rx_fifo_data),
    .peer_ack_valid    (peer_ack_valid),
    .peer_ack_seq      (peer_ack_seq),
    .peer_nak_serial   (peer_nak_serial),
    .peer_nak_seq      (peer_nak_seq),
    .peer_credit_valid (peer_credit_valid),
    .peer_credit       (peer_credit),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_seq        (rx_ack_seq),
    .rx_ack_serial     (rx_ack_serial),
    .rx_nak_serial     (rx_nak_serial),
    .rx_nak_seq        (rx_nak_seq),
    .peer_done         (hrx_peer_done),
    .peer_last_seq     (hrx_peer_last_seq),
    .peer_retrain      (hrx_peer_retrain)
  );

  assign hrx_status = {peer_credit_valid, peer_credit, hrx_aligned, hrx_peer_done, hrx_peer_retrain,
                       hrx_peer_last_seq};

  // ===========================================================================
  // Receive crossing and class buffers
  // ===========================================================================
  logic        core_rx_valid;
  logic        core_rx_ready;
  logic [67:0] core_rx_data;

  // The receive side never waits, and a frame that finds no space fails and
  // is replayed. The level is registered before it is compared, because it
  // comes through a Gray decode and a subtraction, so the space flag is two
  // cycles old and keeps a margin of four words.
  logic [5:0] rx_level_seen;
  logic       rx_ready_seen;

  always_ff @(posedge hrx_sclk) begin
    rx_level_seen <= rx_fifo_level;
    rx_ready_seen <= rx_fifo_ready;
    rx_fifo_space <= rx_ready_seen && rx_level_seen <= 6'd28;
  end

  cdc_fifo #(
    .WIDTH      (68),
    .DEPTH_LOG2 (5)
  ) rx_fifo (
    .wr_clk   (hrx_sclk),
    .wr_rst   (hrx_rst),
    .wr_valid (rx_fifo_valid && rx_fifo_space),
    .wr_ready (rx_fifo_ready),
    .wr_data  (rx_fifo_data),
    .wr_level (rx_fifo_level),
    .rd_clk   (clk),
    .rd_rst   (link_reset),
    .rd_valid (core_rx_valid),
    .rd_ready (core_rx_ready && !rx_frozen),
    .rd_data  (core_rx_data)
  );

  // Last accepted sequence number of the session, counted in core_clk from
  // the end beats read out of the FIFO, so it needs no hrx_sclk edge after
  // the last write and holds when the forwarded clock has stopped. An end
  // beat counts when it is good, or poisoned and spent. The read data comes
  // from LUT RAM, so the flag is registered before the add.
  logic rx_accepted_end;

  always_ff @(posedge clk) begin
    rx_accepted_end <= core_rx_valid && core_rx_ready && !rx_frozen && core_rx_data[65]
                    && (!core_rx_data[66] || core_rx_data[67]);
    if (link_reset)
      own_last_accepted <= 16'hFFFF;
    else if (rx_accepted_end)
      own_last_accepted <= own_last_accepted + 16'd1;
  end

  hlink_rx_class rx_class (
    .clk           (clk),
    .rst           (rst),
    .session_reset (link_reset),
    .in_valid      (core_rx_valid && !rx_frozen),
    .in_ready      (core_rx_ready),
    .in_data       (core_rx_data),
    .cpl_valid     (rx_cpl_valid),
    .cpl_ready     (rx_cpl_ready),
    .cpl_data      (rx_cpl_data),
    .cpl_sop       (rx_cpl_sop),
    .cpl_eop       (rx_cpl_eop),
    .reg_valid     (rx_reg_valid),
    .reg_ready     (rx_reg_ready),
    .reg_data      (rx_reg_data),
    .reg_sop       (rx_reg_sop),
    .reg_eop       (rx_reg_eop),
    .inval_valid   (rx_inval_valid),
    .inval_ready   (rx_inval_ready),
    .inval_data    (rx_inval_data),
    .inval_sop     (rx_inval_sop),
    .inval_eop     (rx_inval_eop),
    .credit_limit  (local_credit),
    .overflow      (rx_overflow)
  );

endmodule
