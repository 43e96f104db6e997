// =============================================================================
// host_bridge.sv : host bridge model, LVDS link layer and host memory
// =============================================================================
`timescale 1ns / 1ps

module host_bridge (
  output logic [9:0] hrx_data,
  output logic       hrx_clk,
  input  logic [9:0] htx_data,
  input  logic       htx_clk
);
  import tb_pkg::*;
  import ref_model_pkg::*;
  import rnic_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  real     ppm;
  bit      clock_running     = 1'b1;
  bit      break_ordering;
  realtime broken_delay_ns   = 3000;
  realtime completion_ns     = 400;
  realtime replay_timeout_ns = 20000;
  realtime state_interval_ns = 1024;
  realtime state_resend_ns   = 4096;
  int      state_tlps        = 32;
  realtime nak_turnaround_ns = 0;
  realtime clock_loss_ns     = 2000;
  int      host_credits      = 32;
  int      completion_bytes  = COMPLETION_BYTES;
  int      rx_error_next;
  int      tx_error_next;
  bit      hold_class[NUM_CLASSES];
  int      credit_window[NUM_CLASSES];
  bit      hold_acks;
  bit      no_register_poll;
  bit      drop_next_retire;
  bit      drop_next_completion_write;
  bit      drop_next_data_write;
  bit      retire_dropped;
  bit      write_dropped;
  bit      rx_frozen;
  bit      framing_loss_expected;
  int      framing_losses;
  int      first_tlp_type;
  bit      retire_watch;
  realtime retire_watch_time;
  realtime retire_watch_last_write;

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------
  typedef enum int { LINK_TRAIN, LINK_DONE, LINK_UP } link_state_t;

  link_state_t state;
  int          session;
  int          trainings;
  int          tlps_received;
  int          tlps_sent;
  int          crc_errors_seen;
  int          poisoned_seen;
  int          duplicates_seen;
  int          naks_sent;
  int          naks_received;
  int          replays;
  int          retires_seen;
  int          unexpected;
  longint unsigned last_retired;
  bit          retired_valid;

  // wire bytes of each frame type, padding included, training excluded
  longint      link_bytes_in[8];
  longint      link_bytes_out[8];

  // TLP wire bytes by packet type, and completions by requester id
  longint      type_bytes_in[16];
  longint      type_bytes_out[16];
  longint      type_packets_in[16];
  longint      type_packets_out[16];
  longint      completion_bytes_by_requester[16];
  longint      completions_by_requester[16];
  realtime     nak_turnaround_last;

  initial begin
    state = LINK_TRAIN;
    ppm   = 0;
    foreach (credit_window[c]) credit_window[c] = host_credits;
    credit_window[CLASS_POSTED]     = 24;
    credit_window[CLASS_NONPOSTED]  = 24;
    credit_window[CLASS_COMPLETION] = 4;
    credit_window[CLASS_RETIRE]     = 80;
    if (!$value$plusargs("nak_turnaround_ns=%f", nak_turnaround_ns)) nak_turnaround_ns = 0;
    if (!$value$plusargs("state_resend_ns=%f", state_resend_ns)) state_resend_ns = 4096;
    if (!$value$plusargs("completion_bytes=%d", completion_bytes)) completion_bytes = COMPLETION_BYTES;
  end

  // ---------------------------------------------------------------------------
  // Transmit toward the device
  // ---------------------------------------------------------------------------
  typedef struct {
    bytes_t tlp;
    int     packet_class;
    int     seq;
    bit     resend_on_retrain;
  } tlp_item_t;

  tlp_item_t   tx_pending[$];
  tlp_item_t   replay_buffer[$];
  int          replay_at;
  int          tx_seq;
  int          tx_credit_limit[NUM_CLASSES];
  int          tx_sent[NUM_CLASSES];
  bit          tx_credit_known;
  int          peer_last_accepted;
  bytes_t      tx_bytes;
  int          done_symbols;
  int          train_symbol;
  realtime     last_ack_progress;

  // receive state that the transmitter reports
  int          rx_expected;
  int          rx_received[NUM_CLASSES];
  bit          ack_owed;
  int          ack_sent;
  int          accepted_since_state;
  bit          nak_owed;
  bit          nak_scheduled;
  realtime     nak_found;
  bit          peer_done;

  // STATE spacing as the device sees it
  realtime     peer_state_last;
  realtime     peer_state_shortest;
  int          peer_states;

  function automatic bit has_credit(int packet_class);
    return tx_credit_known && ((tx_credit_limit[packet_class] - tx_sent[packet_class]) & 16'hFFFF) != 0 &&
           ((tx_credit_limit[packet_class] - tx_sent[packet_class]) & 16'hFFFF) < 16'h8000;
  endfunction

  // counter slot of a frame: 1 TLP, 2 STATE, 3 NAK, 5 RETRAIN
  function automatic int frame_kind(bytes_t frame);
    case (frame[0])
      START_TLP:     return 1;
      START_STATE:   return 2;
      START_NAK:     return 3;
      START_RETRAIN: return 5;
      default:       return 0;
    endcase
  endfunction

  function automatic void frame_to_symbols(ref bytes_t frame);
    while (frame.size() % 5 != 0) frame.push_back(LINK_IDLE);
    link_bytes_out[frame_kind(frame)] += frame.size();
    if (frame_kind(frame) == 1) begin
      type_bytes_out[frame[3][3:0]] += frame.size();
      type_packets_out[frame[3][3:0]]++;
      if (frame[3][3:0] == PKT_CPLD) begin
        completion_bytes_by_requester[frame[4][6:3]] += frame.size();
        completions_by_requester[frame[4][6:3]]++;
      end
    end
    foreach (frame[i]) tx_bytes.push_back(frame[i]);
  endfunction

  // ---------------------------------------------------------------------------
  // Link header
  // ---------------------------------------------------------------------------
  // The link header carries header beat 0 bits 31:0 and then the part of
  // the two beats that the type uses. The other bytes must be zero.
  function automatic bit part_byte(logic [3:0] packet_type, int index);
    case (packet_type)
      PKT_MWR, PKT_MRD:      return index < 4 || (index >= 8 && index < 14);
      PKT_CPLD:              return index < 8;
      PKT_REGWR, PKT_REGCPL: return index < 6 || index >= 8;
      PKT_REGRD:             return index < 6;
      PKT_INVAL, PKT_RETIRE: return index < 4 || (index >= 8 && index < 12);
      default:               return 1'b1;
    endcase
  endfunction

  function automatic bytes_t compact_tlp(bytes_t tlp);
    bytes_t     link;
    logic [3:0] packet_type;
    packet_type = tlp[0] & 8'h0F;
    for (int i = 0; i < 16; i++)
      if (part_byte(packet_type, i)) link.push_back(tlp[i]);
      else check(tlp[i] == 0, $sformatf("host link: header byte %0d of a type %0d packet is not zero", i, packet_type));
    for (int i = 16; i < tlp.size(); i++) link.push_back(tlp[i]);
    return link;
  endfunction

  // TLP of a received frame, header restored with every other bit zero
  function automatic bytes_t expand_tlp(const ref bytes_t frame, input int length);
    bytes_t     tlp;
    logic [3:0] packet_type;
    int         at;
    packet_type = frame[3] & 8'h0F;
    at = 3;
    for (int i = 0; i < 16; i++)
      if (part_byte(packet_type, i)) tlp.push_back(frame[at++]);
      else tlp.push_back(8'h00);
    while (at < length - 5) tlp.push_back(frame[at++]);
    return tlp;
  endfunction

  function automatic void send_tlp_frame(tlp_item_t item, bit corrupt);
    bytes_t      frame;
    bytes_t      link;
    int unsigned crc;
    link = compact_tlp(item.tlp);
    frame.push_back(START_TLP);
    put_le(frame, item.seq, 2);
    foreach (link[i]) frame.push_back(link[i]);
    crc = crc32(frame, 0);
    if (corrupt) crc ^= 32'h0000_0100;
    put_le(frame, crc, 4);
    frame.push_back(LINK_EOF);
    frame_to_symbols(frame);
  endfunction

  function automatic void send_control(logic [7:0] frame_type, bytes_t body);
    bytes_t frame;
    frame.push_back(frame_type);
    foreach (body[i]) frame.push_back(body[i]);
    put_le(frame, crc32(frame, 0), 4);
    frame.push_back(LINK_EOF);
    reply_hook(frame_type, body, frame);
    frame_to_symbols(frame);
  endfunction

  int      advertised[NUM_CLASSES];
  int      state_advertised[NUM_CLASSES];
  bit      state_sent;
  realtime last_state_sent;

  localparam int STATE_CLASSES[4] = '{CLASS_POSTED, CLASS_NONPOSTED, CLASS_COMPLETION, CLASS_RETIRE};

  // A held class keeps its last count, because cumulative counts never go
  // back. A held acknowledge repeats the last one sent.
  function automatic void send_state();
    bytes_t          body;
    longint unsigned counts;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (!hold_class[c]) advertised[c] = (rx_received[c] + credit_window[c]) & 16'hFFFF;
    if (!hold_acks) ack_sent = (rx_expected - 1) & 16'hFFFF;
    put_le(body, ack_sent, 2);
    counts = 0;
    for (int k = 0; k < 4; k++) counts |= longint'(advertised[STATE_CLASSES[k]] & 12'hFFF) << (12 * k);
    put_le(body, counts, 6);
    send_control(START_STATE, body);
    foreach (advertised[c]) state_advertised[c] = advertised[c];
    ack_owed             = 1'b0;
    accepted_since_state = 0;
    state_sent           = 1'b1;
    last_state_sent      = $realtime;
  endfunction

  function automatic bit state_changed();
    if (ack_owed) return 1'b1;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (!hold_class[c] && state_advertised[c] != ((rx_received[c] + credit_window[c]) & 16'hFFFF)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit state_due();
    realtime since;
    since = $realtime - last_state_sent;
    if (!state_sent || accepted_since_state >= state_tlps) return 1'b1;
    if (credit_changes_only) return state_changed() && since >= state_interval_ns;
    return since >= state_resend_ns || (state_changed() && since >= state_interval_ns);
  endfunction

  // one 40-bit symbol per htx_sclk period, chosen at its start
  function automatic logic [39:0] next_symbol();
    logic [39:0] symbol;
    if (state == LINK_TRAIN) begin
      symbol = (train_symbol % TRAIN_PERIOD == 0) ? TRAIN_MARK : TRAIN_FILL;
      train_symbol++;
      return symbol;
    end
    if (state == LINK_DONE) begin
      if (done_symbols < TRAIN_DONE_COUNT) begin
        done_symbols++;
        begin
          logic [15:0] accepted;
          accepted = 16'((rx_expected - 1 - report_offset()) & 16'hFFFF);
          return {accepted[7:0] ^ accepted[15:8], accepted, TRAIN_DONE_ID};
        end
      end
      return IDLE_WORD;
    end

    if (tx_bytes.size() == 0) fill_tx();
    if (tx_bytes.size() == 0) return IDLE_WORD;
    for (int j = 0; j < 5; j++) symbol[8 * j +: 8] = tx_bytes.pop_front();
    return symbol;
  endfunction

  // Symbol time of the next frame in the replay, or of the longest new TLP
  function automatic realtime next_frame_ns();
    bytes_t link;
    if (replay_at >= replay_buffer.size()) return 8.0 * (tlp_wire_bytes(PKT_CPLD, COMPLETION_BYTES) / 5);
    link = compact_tlp(replay_buffer[replay_at].tlp);
    return 8.0 * ((8 + link.size() + 4) / 5);
  endfunction

  function automatic void fill_tx();
    bytes_t body;

    // With a turnaround set, the NAK leaves exactly that long after the end
    // of the bad frame, and frames that would still be on the wire then are
    // held back, which is the slowest host the budget allows.
    if (nak_owed && nak_turnaround_ns > 0 && $realtime < nak_found + nak_turnaround_ns - 8.0) begin
      if ($realtime + next_frame_ns() > nak_found + nak_turnaround_ns - 8.0) return;
    end else if (nak_owed) begin
      if (nak_turnaround_ns > 0)
        check($realtime <= nak_found + nak_turnaround_ns + 1.0,
              $sformatf("host link: NAK %0.0f ns after the bad frame, turnaround %0.0f ns",
                        $realtime - nak_found, nak_turnaround_ns));
      nak_turnaround_last = $realtime - nak_found;
      put_le(body, rx_expected & 16'hFFFF, 2);
      send_control(START_NAK, body);
      nak_owed = 1'b0;
      naks_sent++;
      return;
    end
    if (state_due()) begin
      send_state();
      return;
    end

    // go-back-N replay, then new packets of any class that has credit
    if (replay_at < replay_buffer.size()) begin
      send_tlp_frame(replay_buffer[replay_at], 1'b0);
      replay_at++;
      return;
    end
    for (int i = 0; i < tx_pending.size(); i++) begin
      bit blocked;
      blocked = 1'b0;
      for (int j = 0; j < i; j++) if (tx_pending[j].packet_class == tx_pending[i].packet_class) blocked = 1'b1;
      if (blocked || !has_credit(tx_pending[i].packet_class)) continue;
      begin
        tlp_item_t item;
        bit        corrupt;
        item = tx_pending[i];
        tx_pending.delete(i);
        item.seq = tx_seq;
        tx_seq   = (tx_seq + 1) & 16'hFFFF;
        tx_sent[item.packet_class] = (tx_sent[item.packet_class] + 1) & 16'hFFFF;
        replay_buffer.push_back(item);
        sent_hook(item);
        replay_at = replay_buffer.size();
        if (replay_buffer.size() == 1) last_ack_progress = $realtime;
        corrupt = tx_error_next > 0;
        if (corrupt) tx_error_next--;
        send_tlp_frame(item, corrupt);
        tlps_sent++;
        return;
      end
    end
  endfunction

  // lanes change mid-way between forwarded clock edges
  initial begin
    hrx_clk  = 1'b0;
    hrx_data = '0;
    forever begin
      logic [39:0] symbol;
      real         half;
      half = 1.0 * (1.0 + ppm * 1.0e-6);
      if (!clock_running) begin
        hrx_clk  = 1'b0;
        hrx_data = '0;
        #(8.0);
        continue;
      end
      symbol = next_symbol();
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < LANES; k++) hrx_data[k] = symbol[4 * k + b];
        #(half);
        hrx_clk = !hrx_clk;
        #(half);
      end
    end
  end

  // replay time-out and ack coalescing
  initial begin
    forever begin
      #(500.0);
      if (state == LINK_UP && replay_buffer.size() > 0 && replay_at >= replay_buffer.size() &&
          $realtime - last_ack_progress > replay_timeout_ns) begin
        replay_at = 0;
        replays++;
        last_ack_progress = $realtime;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Receive from the device: capture, alignment and deskew
  // ---------------------------------------------------------------------------
  logic [9:0]  rx_q;
  logic        rx_rise;
  logic        rx_strobe;
  logic [63:0] lane_history[LANES];
  longint      bit_count;
  longint      mark_at[LANES];
  int          lane_delay[LANES];
  bit          aligned;
  longint      symbol_phase;
  int          marks_seen;
  realtime     last_strobe;

  ddr_capture #(.WIDTH(10)) rx_capture (
    .clk    (htx_clk),
    .data   (htx_data),
    .q      (rx_q),
    .q_rise (rx_rise),
    .strobe (rx_strobe)
  );

  function automatic logic [3:0] lane_nibble(int lane, int delay);
    // history bit 0 is the newest, so the first bit in time is the highest
    logic [3:0] nibble;
    for (int b = 0; b < 4; b++) nibble[b] = lane_history[lane][delay + 3 - b];
    return nibble;
  endfunction

  always @(rx_strobe) begin
    last_strobe = $realtime;
    bit_count++;
    for (int k = 0; k < LANES; k++) lane_history[k] = {lane_history[k][62:0], rx_q[k]};

    if (!aligned) begin
      hunt_marks();
    end else if ((bit_count - symbol_phase) % 4 == 0) begin
      logic [39:0] symbol;
      for (int k = 0; k < LANES; k++) symbol[4 * k +: 4] = lane_nibble(k, lane_delay[k]);
      receive_symbol(symbol);
    end
  end

  function automatic void hunt_marks();
    longint latest;
    longint earliest;
    for (int k = 0; k < LANES; k++)
      if (lane_nibble(k, 0) == TRAIN_MARK[3:0] && lane_nibble(k, 4) == TRAIN_FILL[3:0]) mark_at[k] = bit_count;
    latest   = mark_at[0];
    earliest = mark_at[0];
    for (int k = 1; k < LANES; k++) begin
      if (mark_at[k] > latest) latest = mark_at[k];
      if (mark_at[k] < earliest) earliest = mark_at[k];
    end
    if (latest != bit_count || earliest <= 0 || latest - earliest > 12) return;
    for (int k = 0; k < LANES; k++) lane_delay[k] = int'(latest - mark_at[k]);
    symbol_phase = bit_count;
    aligned      = 1'b1;
    marks_seen   = 0;
    note("host bridge: receive lanes aligned");
  endfunction

  // ---------------------------------------------------------------------------
  // Receive: symbols, link frames
  // ---------------------------------------------------------------------------
  bytes_t rx_frame;
  bit     in_frame;
  int     train_after_up;
  int     outside_run;

  function automatic void receive_symbol(logic [39:0] symbol);
    if (symbol == TRAIN_MARK || symbol == TRAIN_FILL) begin
      if (symbol == TRAIN_MARK) marks_seen++;
      train_after_up++;
      if (state == LINK_UP && train_after_up >= 2 * TRAIN_PERIOD) link_down("device trains again");
      start_done();
      return;
    end
    train_after_up = 0;
    // byte 4 of a TRAIN_DONE symbol checks the two sequence bytes
    if (symbol[15:0] == TRAIN_DONE_ID && symbol[39:32] == (symbol[23:16] ^ symbol[31:24]) && !in_frame) begin
      if (!peer_done) begin
        peer_done          = 1'b1;
        peer_last_accepted = symbol[31:16];
      end
      start_done();
      return;
    end
    if (state != LINK_UP) return;

    for (int j = 0; j < 5; j++) begin
      logic [7:0] value;
      value = symbol[8 * j +: 8];
      if (!in_frame) begin
        if (j == 0 && value inside {START_TLP, START_STATE, START_NAK, START_RETRAIN}) begin
          in_frame = 1'b1;
          rx_frame.delete();
          rx_frame.push_back(value);
        end else if (value != LINK_IDLE && framing_loss_expected) begin
          // the device's transmit clock was lost, so its symbols are no longer aligned
          framing_losses++;
          link_down($sformatf("byte 0x%02h outside a frame after a transmit clock loss", value));
          break;
        end else if (value != LINK_IDLE) begin
          unexpected++;
          check(1'b0, $sformatf("host link: byte 0x%02h outside a frame", value));
          // The device restarts its gearbox when it trains again, so its
          // marks can arrive at a new word alignment. The link is taken down
          // after as many bad symbols as training symbols would take.
          outside_run++;
          if (outside_run >= 2 * TRAIN_PERIOD) link_down("symbols outside a frame, word alignment lost");
          break;
        end else begin
          outside_run = 0;
          break;
        end
      end else begin
        outside_run = 0;
        rx_frame.push_back(value);
        if (frame_complete()) begin
          in_frame = 1'b0;
          link_frame(rx_frame);
          break;
        end
      end
    end
  endfunction

  // training goes on until the device reports its own receiver trained,
  // because the device may still be scanning its eye
  function automatic void start_done();
    if (state == LINK_TRAIN && marks_seen >= 2 && (peer_done || loopback)) begin
      state        = LINK_DONE;
      done_symbols = 0;
    end
  endfunction

  // Fields of a received TLP frame: start byte, sequence number, then the
  // link header from byte 3
  function automatic logic [3:0] frame_tlp_type(const ref bytes_t frame);
    return frame[3] & 8'h0F;
  endfunction

  function automatic longint unsigned frame_address(const ref bytes_t frame);
    return get_le(frame, 7, 6);
  endfunction

  function automatic int tlp_payload(const ref bytes_t frame);
    int packet_type;
    int length;
    packet_type = frame_tlp_type(frame);
    length      = get_le(frame, 3, 4) >> 16 & 13'h1FFF;
    if (packet_type == PKT_MWR || packet_type == PKT_CPLD) return length;
    return 0;
  endfunction

  function automatic int frame_length(const ref bytes_t frame);
    if (frame.size() < 1) return 0;
    case (frame[0])
      START_TLP:     return frame.size() < 7 ? 0
                          : 12 + header_part_bytes(frame_tlp_type(frame)) + tlp_payload(frame);
      START_STATE:   return 14;
      START_NAK,
      START_RETRAIN: return 8;
      default:       return -1;
    endcase
  endfunction

  function automatic bit frame_complete();
    int length;
    length = frame_length(rx_frame);
    if (length < 0) begin
      check(1'b0, $sformatf("host link: unknown frame type 0x%02h", rx_frame[0]));
      unexpected++;
      in_frame = 1'b0;
      return 1'b0;
    end
    return length > 0 && rx_frame.size() >= length;
  endfunction

  // a test may lose one packet on the wire and then drop the link before its replay
  function automatic bit drop_this(const ref bytes_t frame);
    logic [3:0]      packet_type;
    longint unsigned address;
    bit              completion_ring;
    packet_type     = frame_tlp_type(frame);
    address         = frame_address(frame);
    completion_ring = address >= CQ_AREA && address < LIST_AREA;
    if (drop_next_retire && packet_type == PKT_RETIRE) begin
      drop_next_retire = 1'b0;
      retire_dropped   = 1'b1;
      return 1'b1;
    end
    if (drop_next_completion_write && packet_type == PKT_MWR && completion_ring) begin
      drop_next_completion_write = 1'b0;
      write_dropped              = 1'b1;
      return 1'b1;
    end
    if (drop_next_data_write && packet_type == PKT_MWR && !driver_address(address)) begin
      drop_next_data_write = 1'b0;
      write_dropped        = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void link_frame(bytes_t frame);
    int          length;
    int unsigned crc;
    int unsigned good;
    int          seq;
    length = frame_length(frame);
    link_bytes_in[frame_kind(frame)] += (length + 4) / 5 * 5;
    if (frame_kind(frame) == 1 && length > 3) begin
      type_bytes_in[frame[3][3:0]] += (length + 4) / 5 * 5;
      type_packets_in[frame[3][3:0]]++;
    end
    while (frame.size() > length) void'(frame.pop_back());
    good = crc32(frame, 0, length - 5);
    crc  = get_le(frame, length - 5, 4);
    if (rx_error_next > 0 && frame[0] == START_TLP) begin
      rx_error_next--;
      crc ^= 32'h0001_0000;
    end
    crc ^= receive_fault(frame, crc, good);
    if (frame[length - 1] != LINK_EOF) crc = ~good ^ 32'h1;

    case (frame[0])
      START_TLP: begin
        seq = get_le(frame, 1, 2);
        if (rx_frozen) return;
        if (seq == rx_expected && (crc == good || crc == ~good)) tlp_hook(frame, crc != good);
        if (crc == good && seq == rx_expected && drop_this(frame)) begin
          crc_errors_seen++;
          rx_frozen = 1'b1;
          return;
        end
        // A poisoned packet keeps its sequence number in the device's replay
        // buffer, so it is acknowledged like any other and never executed.
        if (crc == ~good && seq == rx_expected) begin
          poisoned_seen++;
          rx_expected   = (rx_expected + 1) & 16'hFFFF;
          nak_scheduled = 1'b0;
          ack_owed      = 1'b1;
          accepted_since_state++;
          return;
        end
        if (crc != good) begin
          crc_errors_seen++;
          if (!nak_scheduled) begin
            nak_owed      = 1'b1;
            nak_scheduled = 1'b1;
            nak_found     = $realtime;
          end
          return;
        end
        if (seq != rx_expected && ahead_hook(frame, seq, length)) return;
        if (seq != rx_expected) begin
          if (((rx_expected - seq) & 16'hFFFF) < 16'h8000) begin
            duplicates_seen++;
            ack_owed = 1'b1;
          end else if (!nak_scheduled) begin
            nak_owed      = 1'b1;
            nak_scheduled = 1'b1;
            nak_found     = $realtime;
          end
          return;
        end
        rx_expected   = (rx_expected + 1) & 16'hFFFF;
        nak_scheduled = 1'b0;
        ack_owed      = 1'b1;
        accepted_since_state++;
        tlps_received++;
        if (first_tlp_type < 0) first_tlp_type = frame_tlp_type(frame);
        execute(expand_tlp(frame, length), seq);
      end
      START_STATE, START_NAK: begin
        if (crc != good) return;
        if (frame[0] == START_STATE) take_state(frame);
        if (rx_frozen) return;
        if (ack_ignored(frame[0])) return;
        seq = get_le(frame, 1, 2);
        if (frame[0] == START_NAK) begin
          naks_received++;
          seq = (seq - 1) & 16'hFFFF;
        end
        while (replay_buffer.size() > 0 && ((seq - replay_buffer[0].seq) & 16'hFFFF) < 16'h8000) begin
          void'(replay_buffer.pop_front());
          if (replay_at > 0) replay_at--;
          last_ack_progress = $realtime;
        end
        if (frame[0] == START_NAK && replay_buffer.size() > 0) begin
          replay_at = 0;
          replays++;
        end
      end
      START_RETRAIN: begin
        if (crc != good) return;
        link_down("RETRAIN frame from the device");
      end
      default: ;
    endcase
  endfunction

  // The device's counts are completion, register and invalidate, 12 bits
  // each, and are extended by their difference from the last ones taken.
  localparam int DEVICE_CLASSES[3] = '{CLASS_COMPLETION, CLASS_REGISTER, CLASS_INVALIDATE};

  function automatic void take_state(const ref bytes_t frame);
    longint unsigned counts;
    realtime         gap;
    counts = get_le(frame, 3, 6);
    for (int k = 0; k < 3; k++) begin
      int c;
      c = DEVICE_CLASSES[k];
      tx_credit_limit[c] = (tx_credit_limit[c] + ((int'(counts >> (12 * k)) - tx_credit_limit[c]) & 12'hFFF))
                         & 16'hFFFF;
    end
    check((counts >> 36) == 0, "host link: fourth STATE count of the device is not zero");
    tx_credit_known = 1'b1;

    // After the first of a session the device's STATE frames are 32 host
    // TLPs (768 ns at least) or 1.024 us apart, and at most 4.1 us with a
    // frame boundary to wait for
    gap = $realtime - peer_state_last;
    if (peer_states > 0 && (peer_state_shortest == 0 || gap < peer_state_shortest)) peer_state_shortest = gap;
    if (peer_states > 0)
      check(gap >= 700.0 && gap <= 4096.0 + 1000.0,
            $sformatf("host link: STATE frames of the device %0.0f ns apart", gap));
    peer_state_last = $realtime;
    peer_states++;
  endfunction

  // ---------------------------------------------------------------------------
  // Replay trace knobs
  // ---------------------------------------------------------------------------
  // log_writes: keeps every data write and the time the link acknowledged it,
  //   by an ACK or NAK frame or by the report in the DONE symbols
  // check_credits: counts device packets beyond the credits granted
  // corrupt_replies: every ACK and NAK frame to the device has a bad CRC
  // lane_bad: every TLP frame from the device fails its CRC
  // credit_errors_next: corrupts the next credit frames whose posted count moved
  // data_write_errors_next: corrupts the next in-sequence data writes
  // take_ahead: executes a packet ahead of sequence and NAKs it, which breaks
  //   the rule that the host accepts packets in sequence only
  // credit_changes_only: credit frames go only when a count changes, and a
  //   corrupted posted increment is never sent again, as with incremental updates
  // report_behind: the DONE symbols report this many packets fewer than the
  //   host accepted, which breaks the report rule
  // ring_errors_next: the next reads of a send ring are completed with status 1
  // Training repairs the link, so corrupt_replies and lane_bad clear when it goes down.
  bit              log_writes;
  bit              check_credits;
  bit              corrupt_replies;
  bit              lane_bad;
  int              credit_errors_next;
  int              data_write_errors_next;
  bit              take_ahead;
  bit              credit_changes_only;
  bit              posted_lost;
  int              report_behind;
  bit              corrupt_write_armed;
  longint unsigned corrupt_write_address;
  bit              corrupt_retire_armed;
  realtime         corrupted_at;
  int              ring_errors_next;

  int              ahead_seen;
  int              ring_reads;
  int              replies_corrupted;
  int              lane_errors;
  int              data_write_errors;
  int              credit_errors_sent;
  int              state_ack_errors_next;
  int              state_ack_errors_sent;
  int              last_state_ack = -1;
  int              credit_violations;
  realtime         link_down_at;
  int              granted[NUM_CLASSES];
  int              granted_session;
  int              last_posted_sent = -1;
  longint unsigned logged_address[$];
  int              logged_length[$];
  int              logged_session[$];
  int              logged_seq[$];
  realtime         logged_at[$];
  realtime         logged_acked_at[$];

  function automatic void log_write(longint unsigned address, int length, int data_session, int seq);
    if (driver_address(address)) return;
    logged_address.push_back(address);
    logged_length.push_back(length);
    logged_session.push_back(data_session);
    logged_seq.push_back(seq);
    logged_at.push_back($realtime);
    logged_acked_at.push_back(-1.0);
    note($sformatf("host bridge: data write 0x%012h+%0d, session %0d seq %0d", address, length, data_session, seq));
  endfunction

  function automatic void acknowledged_through(int seq);
    foreach (logged_address[i])
      if (logged_acked_at[i] < 0 && logged_session[i] == session &&
          ((seq - logged_seq[i]) & 16'hFFFF) < 16'h8000) logged_acked_at[i] = $realtime;
  endfunction

  function automatic void new_credit_session();
    if (granted_session == session) return;
    granted_session = session;
    foreach (granted[c]) granted[c] = 0;
  endfunction

  // A corrupted STATE frame loses its acknowledge and its counts together.
  // With credit_changes_only the posted increment of a corrupted frame is
  // never sent again, as with incremental updates.
  function automatic void reply_hook(logic [7:0] frame_type, bytes_t body, ref bytes_t frame);
    int crc_at;
    int posted;
    crc_at = 1 + body.size();
    case (frame_type)
      START_STATE, START_NAK: begin
        if (frame_type == START_STATE) begin
          if (state_ack_errors_next > 0 && get_le(body, 0, 2) != last_state_ack && last_state_ack >= 0) begin
            state_ack_errors_next--;
            state_ack_errors_sent++;
            last_state_ack = get_le(body, 0, 2);
            frame[crc_at] ^= 8'h01;
            return;
          end
          last_state_ack = get_le(body, 0, 2);
          posted = advertised[CLASS_POSTED];
          if (credit_errors_next > 0 && posted != last_posted_sent) begin
            credit_errors_next--;
            credit_errors_sent++;
            if (credit_changes_only && last_posted_sent >= 0) begin
              advertised[CLASS_POSTED]  = last_posted_sent;
              hold_class[CLASS_POSTED] = 1'b1;
              posted_lost              = 1'b1;
            end
            last_posted_sent = posted;
            frame[crc_at] ^= 8'h01;
            return;
          end
          last_posted_sent = posted;
        end
        if (corrupt_replies) begin
          frame[crc_at] ^= 8'h01;
          replies_corrupted++;
          return;
        end
        if (verbosity > 1)
          note($sformatf("host bridge: %s %0d sent", frame_type == START_NAK ? "NAK" : "STATE", get_le(body, 0, 2)));
        acknowledged_through(frame_type == START_NAK ? (get_le(body, 0, 2) - 1) & 16'hFFFF : get_le(body, 0, 2));
        if (frame_type == START_STATE) begin
          new_credit_session();
          foreach (advertised[c]) granted[c] = advertised[c];
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void credit_hook(int class_index);
    int excess;
    new_credit_session();
    excess = (rx_received[class_index] - granted[class_index]) & 16'hFFFF;
    if (excess != 0 && excess < 16'h8000) begin
      credit_violations++;
      $display("%0t: host bridge: class %0d packet %0d taken with %0d granted", $time, class_index,
               rx_received[class_index], granted[class_index]);
    end
  endfunction

  function automatic int unsigned receive_fault(const ref bytes_t frame, input int unsigned crc,
                                                input int unsigned good);
    if (frame[0] != START_TLP || rx_frozen) return 0;
    if (lane_bad) begin
      lane_errors++;
      return 32'h0001_0000;
    end
    // corrupts one chosen write, or the next retire, once
    if (crc == good && get_le(frame, 1, 2) == rx_expected &&
        ((corrupt_write_armed && frame_tlp_type(frame) == PKT_MWR && frame_address(frame) == corrupt_write_address) ||
         (corrupt_retire_armed && frame_tlp_type(frame) == PKT_RETIRE))) begin
      corrupt_write_armed  = 1'b0;
      corrupt_retire_armed = 1'b0;
      corrupted_at         = $realtime;
      return 32'h0001_0000;
    end
    if (data_write_errors_next > 0 && crc == good && get_le(frame, 1, 2) == rx_expected &&
        frame_tlp_type(frame) == PKT_MWR && !driver_address(frame_address(frame))) begin
      data_write_errors_next--;
      data_write_errors++;
      return 32'h0001_0000;
    end
    return 0;
  endfunction

  function automatic bit ahead_hook(bytes_t frame, int seq, int length);
    if (((rx_expected - seq) & 16'hFFFF) < 16'h8000) return 1'b0;
    ahead_seen++;
    if (!take_ahead) return 1'b0;
    if (!nak_scheduled) begin
      nak_owed      = 1'b1;
      nak_scheduled = 1'b1;
      nak_found     = $realtime;
    end
    execute(expand_tlp(frame, length), seq);
    return 1'b1;
  endfunction

  function automatic int report_offset();
    return report_behind;
  endfunction

  function automatic void send_credit_now();
    last_state_sent = $realtime - state_resend_ns;
  endfunction

  // pairs of data writes that overlap, each a duplicate host write
  function automatic int duplicate_writes();
    int count = 0;
    foreach (logged_address[i])
      for (int j = i + 1; j < logged_address.size(); j++)
        if (logged_address[i] < logged_address[j] + logged_length[j] &&
            logged_address[j] < logged_address[i] + logged_length[i]) begin
          count++;
          $display("tb_top: host write 0x%012h+%0d at %0t repeats 0x%012h+%0d at %0t", logged_address[j],
                   logged_length[j], logged_at[j], logged_address[i], logged_length[i], logged_at[i]);
        end
    return count;
  endfunction

  // The host report in the DONE symbols covers every packet the host executed.
  always @(state) begin
    if (state == LINK_DONE)
      foreach (logged_address[i]) if (logged_acked_at[i] < 0) logged_acked_at[i] = $realtime;
    if (state == LINK_TRAIN) begin
      link_down_at    = $realtime;
      lane_bad        = 1'b0;
      corrupt_replies = 1'b0;
      if (posted_lost) hold_class[CLASS_POSTED] = 1'b0;
      posted_lost = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Link up and down
  // ---------------------------------------------------------------------------
  initial begin
    forever begin
      #(8.0);
      if (state == LINK_DONE && aligned && peer_done && done_symbols >= TRAIN_DONE_COUNT) link_up();
      if (state != LINK_TRAIN && $realtime - last_strobe > clock_loss_ns) link_down("forwarded clock lost");
    end
  end

  function automatic void link_up();
    tlp_item_t keep[$];
    state   = LINK_UP;
    host_link_up    = 1'b1;
    host_link_up_at = $realtime;
    session++;
    trainings++;
    note($sformatf("host bridge: link up, session %0d", session));

    // packets of the old session that the device did not accept are sent again
    session_hook();
    count_resends();
    foreach (replay_buffer[i])
      if ((resend_everything() || ((peer_last_accepted - replay_buffer[i].seq) & 16'hFFFF) >= 16'h8000) &&
          replay_buffer[i].resend_on_retrain)
        keep.push_back(replay_buffer[i]);
    foreach (tx_pending[i]) keep.push_back(tx_pending[i]);
    tx_pending = keep;
    replay_buffer.delete();
    replay_at = 0;
    tx_seq    = 0;
    foreach (tx_sent[c]) tx_sent[c] = 0;
    foreach (tx_credit_limit[c]) tx_credit_limit[c] = 0;
    tx_credit_known = 1'b0;
    rx_expected     = 0;
    foreach (rx_received[c]) rx_received[c] = 0;
    ack_owed        = 1'b0;
    nak_owed        = 1'b0;
    nak_scheduled   = 1'b0;
    state_sent      = 1'b0;
    accepted_since_state = 0;
    peer_states     = 0;
    first_tlp_type   = -1;
    rx_frozen        = 1'b0;
    if (!loopback) model.link_session_change(session);
  endfunction

  function automatic void link_down(string reason);
    if (state == LINK_TRAIN) return;
    down_hook(reason);
    note($sformatf("host bridge: link down, %s", reason));
    state          = LINK_TRAIN;
    host_link_up   = 1'b0;
    aligned        = 1'b0;
    peer_done      = 1'b0;
    in_frame       = 1'b0;
    train_symbol   = 0;
    marks_seen     = 0;
    train_after_up = 0;
    outside_run    = 0;
    foreach (mark_at[k]) mark_at[k] = 0;
    tx_bytes.delete();
  endfunction

  task automatic drop_link(realtime duration);
    clock_running = 1'b0;
    link_down("forwarded clock stopped by the bench");
    #(duration);
    clock_running = 1'b1;
  endtask

  function automatic void request_retrain();
    bytes_t body;
    put_le(body, 0, 2);
    send_control(START_RETRAIN, body);
  endfunction

  // ---------------------------------------------------------------------------
  // Transaction layer: execute in link order
  // ---------------------------------------------------------------------------
  typedef struct {
    bytes_t  tlp;
    int      read;
    realtime due;
  } completion_t;

  typedef struct {
    longint unsigned address;
    bytes_t          data;
    int              session;
    int              seq;
    realtime         due;
  } deferred_write_t;

  // Reads still being answered, by session and tag. Every read accepted is
  // answered, across a retrain too, so a tag can be open in two sessions.
  typedef struct {
    longint unsigned address;
    int              left;
  } answer_t;

  completion_t     completions[$];
  answer_t         answers[int];
  deferred_write_t deferred[$];
  longint unsigned register_data[int];
  bit              register_done[int];
  longint unsigned register_address[int];
  int              next_tag;
  int              writes_executed;
  int              reads_executed;
  int              completions_checked;
  int              completions_followed;

  function automatic bytes_t make_tlp(logic [3:0] packet_type, logic [7:0] tag, int length,
                                      logic [2:0] status, logic [31:0] upper, longint unsigned beat1);
    bytes_t tlp;
    put_le(tlp, make_header(packet_type, tag, 13'(length), status, upper), 8);
    put_le(tlp, beat1, 8);
    return tlp;
  endfunction

  function automatic void write_memory(longint unsigned address, bytes_t data, int data_session, int seq);
    foreach (data[i]) host_mem[address + i] = data[i];
    writes_executed++;
    if (log_writes) log_write(address, data.size(), data_session, seq);
    count_write(address);
    if (retire_watch && !driver_address(address)) retire_watch_last_write = $realtime;
    if (!loopback) judged(model.host_access(1'b1, address, data.size(), data_session, seq));
  endfunction

  function automatic void execute(bytes_t tlp, int seq);
    logic [63:0]     beat0;
    logic [63:0]     beat1;
    logic [3:0]      packet_type;
    int              length;
    longint unsigned address;
    if (hold_in_bridge(tlp, seq)) return;
    beat0       = get_le(tlp, 0, 8);
    beat1       = get_le(tlp, 8, 8);
    packet_type = beat0[3:0];
    length      = beat0[28:16];
    address     = beat1[47:0];
    rx_received[packet_class(packet_type)] = (rx_received[packet_class(packet_type)] + 1) & 16'hFFFF;
    if (check_credits) credit_hook(packet_class(packet_type));

    if (loopback) return;
    case (packet_type)
      PKT_MWR: begin
        bytes_t data;
        for (int i = 0; i < length; i++) data.push_back(tlp[16 + i]);
        check(length >= 1 && length <= MAX_WRITE_BYTES,
              $sformatf("host link: MWR of %0d bytes", length));
        check((address & 12'hFFF) + length <= 4096,
              $sformatf("host link: MWR 0x%012h+%0d crosses 4 KB", address, length));
        if (break_ordering) begin
          deferred_write_t item;
          item.address = address;
          item.data    = data;
          item.session = session;
          item.seq     = seq;
          item.due     = $realtime + broken_delay_ns;
          deferred.push_back(item);
        end else begin
          write_memory(address, data, session, seq);
        end
      end
      PKT_MRD: begin
        completion_t item;
        bit          ring_error;
        check(length >= 1 && length <= MAX_READ_BYTES, $sformatf("host link: MRD of %0d bytes", length));
        check((address & 12'hFFF) + length <= 4096,
              $sformatf("host link: MRD 0x%012h+%0d crosses 4 KB", address, length));
        judged(model.host_access(1'b0, address, length, session, seq));
        reads_executed++;
        ring_error = 1'b0;
        if (address >= SQ_AREA && address < CQ_AREA) begin
          ring_reads++;
          ring_error = ring_errors_next > 0;
          if (ring_error) ring_errors_next--;
        end
        item.read = session * 256 + int'(beat0[15:8]);
        check(!answers.exists(item.read), $sformatf("host link: MRD with tag 0x%02h still open", beat0[15:8]));
        answers[item.read] = '{address: address, left: length};
        release_answers(beat0[15:8]);

        // Completions of completion_bytes each, counted from the first byte
        for (int offset = 0; offset < length; offset += completion_bytes) begin
          int part;
          part = (length - offset < completion_bytes) ? length - offset : completion_bytes;
          item.tlp = make_tlp(PKT_CPLD, beat0[15:8], part, ring_error ? 3'd1 : 3'd0,
                              {4'd0, 12'(address + offset), 3'd0, 13'(length - offset)}, 0);
          for (int i = 0; i < part; i++) item.tlp.push_back(mem_byte(address + offset + i));
          item.due = $realtime + completion_ns;
          if (!hold_answer(item, offset == 0)) completions.push_back(item);
        end
      end
      PKT_REGCPL: begin
        int tag;
        tag = beat0[15:8];
        if (!register_address.exists(tag) || register_done.exists(tag)) begin
          check(1'b0, $sformatf("host link: REGCPL with unknown tag %0d", tag));
          return;
        end
        check(beat0[47:32] == register_address[tag][15:0],
              $sformatf("host link: REGCPL address 0x%04h for a read of 0x%04h", beat0[47:32], register_address[tag]));
        register_data[tag] = beat1;
        register_done[tag] = 1'b1;
        if (verbosity > 1) note($sformatf("host bridge: REGCPL 0x%04h = 0x%016h", register_address[tag], beat1));
        if (register_address[tag] == REG_RETIRED) judged(model.retire_delivered(beat1[31:0], 1'b1));
        if (register_address[tag] == REG_EPOCH) judged(model.epoch_read(beat1[31:0]));
      end
      PKT_RETIRE: begin
        retires_seen++;
        if (retire_watch) begin
          retire_watch      = 1'b0;
          retire_watch_time = $realtime;
        end
        last_retired  = beat1[31:0];
        retired_valid = 1'b1;
        judged(model.retire_delivered(beat1[31:0]));
        note($sformatf("host bridge: RETIRE 0x%08h", beat1[31:0]));
      end
      default: begin
        unexpected++;
        check(1'b0, $sformatf("host link: packet type %0d from the device", packet_type));
      end
    endcase
  endfunction

  // Every read must be answered in 128-byte completions from its first byte,
  // the last one shorter, each with the bytes still to come and the low
  // address bits of its first byte.
  function automatic void check_completion(bytes_t tlp, int read);
    logic [63:0] beat0;
    int          tag;
    int          length;
    int          expected;
    beat0 = get_le(tlp, 0, 8);
    tag   = beat0[15:8];
    length = beat0[28:16];
    if (!answers.exists(read) || read % 256 != tag) begin
      check(1'b0, $sformatf("host link: CPLD with tag 0x%02h answers no read", tag));
      return;
    end
    expected = (answers[read].left < COMPLETION_BYTES) ? answers[read].left : COMPLETION_BYTES;
    check(length == expected && tlp.size() == 16 + length,
          $sformatf("host link: CPLD of %0d bytes with %0d to come, %0d expected", length, answers[read].left, expected));
    check(int'(beat0[44:32]) == answers[read].left,
          $sformatf("host link: CPLD says %0d bytes to come, %0d left", beat0[44:32], answers[read].left));
    check(beat0[59:48] == answers[read].address[11:0],
          $sformatf("host link: CPLD at 0x%03h, 0x%03h expected", beat0[59:48], answers[read].address[11:0]));
    check(beat0[63:60] == 4'd0 && beat0[47:45] == 3'd0 && get_le(tlp, 8, 8) == 0,
          "host link: CPLD with a nonzero unused header bit");
    completions_checked++;
    if (beat0[44:32] != beat0[28:16]) completions_followed++;
    answers[read].address += length;
    answers[read].left    -= length;
    if (answers[read].left <= 0) answers.delete(read);
  endfunction

  // completions and, when ordering is broken on purpose, the late writes
  initial begin
    forever begin
      #(20.0);
      while (completions.size() > 0 && completions[0].due <= $realtime) begin
        tlp_item_t item;
        check_completion(completions[0].tlp, completions[0].read);
        item.tlp          = completions[0].tlp;
        item.packet_class = CLASS_COMPLETION;
        item.resend_on_retrain = 1'b1;
        tx_pending.push_back(item);
        void'(completions.pop_front());
      end
      while (deferred.size() > 0 && deferred[0].due <= $realtime) begin
        deferred_write_t item;
        item = deferred.pop_front();
        write_memory(item.address, item.data, item.session, item.seq);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Driver access
  // ---------------------------------------------------------------------------
  function automatic void queue_tlp(bytes_t tlp, int packet_class, bit resend_on_retrain = 1'b1);
    tlp_item_t item;
    item.tlp               = tlp;
    item.packet_class      = packet_class;
    item.resend_on_retrain = resend_on_retrain;
    tx_pending.push_back(item);
  endfunction

  function automatic void reg_write(logic [15:0] address, longint unsigned data);
    queue_tlp(make_tlp(PKT_REGWR, 8'd0, 0, 3'd0, {16'd0, address}, data), CLASS_REGISTER);
  endfunction

  task automatic reg_read(logic [15:0] address, output longint unsigned data, input realtime timeout = 200000);
    int      tag;
    int      read_session;
    realtime start;
    tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    register_done.delete(tag);
    register_address[tag] = address;
    // reads are asked for again by the loop below, so the link does not resend them
    queue_tlp(make_tlp(PKT_REGRD, 8'(tag), 0, 3'd0, {16'd0, address}, 64'd0), CLASS_REGISTER, 1'b0);
    start = $realtime;
    read_session = session;
    while (!register_done.exists(tag) && $realtime - start < timeout) begin
      #(50.0);
      // a response lost with the link is asked for again in the new session
      if (session != read_session && state == LINK_UP && !register_done.exists(tag)) begin
        read_session = session;
        for (int i = tx_pending.size() - 1; i >= 0; i--)
          if ((tx_pending[i].tlp[0] & 8'h0F) == PKT_REGRD && tx_pending[i].tlp[1] == 8'(tag)) tx_pending.delete(i);
        queue_tlp(make_tlp(PKT_REGRD, 8'(tag), 0, 3'd0, {16'd0, address}, 64'd0), CLASS_REGISTER, 1'b0);
      end
    end
    check(register_done.exists(tag), $sformatf("host link: no REGCPL for a read of 0x%04h", address));
    data = register_done.exists(tag) ? register_data[tag] : 64'hDEAD_DEAD_DEAD_DEAD;
    register_address.delete(tag);
  endtask

  function automatic int unsigned send_invalidate(int index, int key_generation);
    queue_tlp(make_tlp(PKT_INVAL, 8'd0, 0, 3'd0, 32'd0, {45'd0, 8'(key_generation), 11'(index)}),
              CLASS_INVALIDATE);
    return loopback ? 0 : model.invalidate_sent(index, key_generation);
  endfunction

  function automatic void mark_retire_watch();
    retire_watch            = 1'b1;
    retire_watch_last_write = $realtime;
  endfunction

  function automatic bit idle();
    return tx_pending.size() == 0 && replay_buffer.size() == 0 && completions.size() == 0 &&
           deferred.size() == 0 && nothing_held();
  endfunction

  // drops every request of a session that a core reset ended
  function automatic void forget_requests();
    tx_pending.delete();
    replay_buffer.delete();
    replay_at = 0;
    completions.delete();
    answers.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Fence trace knobs: host queues, ordering faults and counters
  // ---------------------------------------------------------------------------
  // Every knob is off by default.
  realtime posted_delay_ns;          // MWRs wait this long before they execute, and deliveries behind them wait
  bit      forget_order_on_retrain;  // fault: a delivery waits only for writes of its own link session
  bit      ignore_retire_messages;   // RETIRE messages are taken but not delivered, so only RETIRED reads carry R
  bit      ignore_acks;              // ACK frames are dropped, so every packet stays in the replay buffer
  bit      resend_all_on_retrain;    // fault: the whole replay buffer is resent after a retrain
  bit      late_as_retire;           // fault: a late RETIRED response is taken like a RETIRE message
  realtime credit_trickle_ns[NUM_CLASSES];  // a held class gains one credit per interval, 0 off
  bit      watched_page[longint unsigned];  // host page frames whose writes are counted

  int      deliveries_held;
  int      deliveries_held_old_session;
  int      retired_reads_held;
  int      retire_messages_ignored;
  int      watched_writes;
  int      watched_writes_at_retire;
  int      invalidates_resent;
  int      invalidates_not_resent;
  int      late_reads_delivered;
  longint unsigned late_value;

  typedef enum int { HELD_WRITE, HELD_ORDERED, HELD_LATE } held_kind_t;

  typedef struct {
    bytes_t     tlp;
    int         seq;
    int         session;
    realtime    due;
    held_kind_t kind;
  } held_item_t;

  held_item_t held[$];
  realtime    late_delay[int];
  bit         releasing_held;
  realtime    trickle_last[NUM_CLASSES];

  function automatic bit ack_ignored(logic [7:0] frame_type);
    return ignore_acks && frame_type == START_STATE;
  endfunction

  function automatic bit resend_everything();
    return resend_all_on_retrain;
  endfunction

  function automatic bit nothing_held();
    return held.size() == 0;
  endfunction

  function automatic bit held_in_order();
    foreach (held[i]) if (held[i].kind != HELD_LATE) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int writes_waiting();
    int count = 0;
    foreach (held[i]) if (held[i].kind == HELD_WRITE) count++;
    return count + deferred.size();
  endfunction

  function automatic bit blocks(held_item_t earlier, int later_session);
    return earlier.kind == HELD_WRITE && (!forget_order_on_retrain || earlier.session == later_session);
  endfunction

  // Returns 1 when the packet is kept for later, or taken without delivery.
  function automatic bit hold_in_bridge(bytes_t tlp, int seq);
    logic [63:0] beat0;
    logic [3:0]  packet_type;
    held_item_t  item;
    bit          behind;
    bit          behind_old;
    if (releasing_held || loopback) return 1'b0;
    beat0       = get_le(tlp, 0, 8);
    packet_type = beat0[3:0];
    if (packet_type == PKT_RETIRE && ignore_retire_messages) begin
      rx_received[CLASS_RETIRE] = (rx_received[CLASS_RETIRE] + 1) & 16'hFFFF;
      retire_messages_ignored++;
      return 1'b1;
    end
    item.tlp     = tlp;
    item.seq     = seq;
    item.session = session;
    item.due     = $realtime;
    if (packet_type == PKT_REGCPL && late_delay.exists(beat0[15:8])) begin
      item.kind = HELD_LATE;
      item.due  = $realtime + late_delay[beat0[15:8]];
      late_delay.delete(beat0[15:8]);
      held.push_back(item);
      return 1'b1;
    end
    if (posted_delay_ns == 0 && !held_in_order()) return 1'b0;
    if (packet_type == PKT_MWR) begin
      item.kind = HELD_WRITE;
      item.due  = $realtime + posted_delay_ns;
      held.push_back(item);
      return 1'b1;
    end
    if (!(packet_type inside {PKT_RETIRE, PKT_REGCPL, PKT_MRD})) return 1'b0;
    behind     = 1'b0;
    behind_old = 1'b0;
    foreach (held[i])
      if (blocks(held[i], session)) begin
        behind = 1'b1;
        if (held[i].session != session) behind_old = 1'b1;
      end
    if (!behind) return 1'b0;
    item.kind = HELD_ORDERED;
    held.push_back(item);
    if (packet_type != PKT_MRD) deliveries_held++;
    if (packet_type != PKT_MRD && behind_old) deliveries_held_old_session++;
    if (packet_type == PKT_REGCPL && beat0[47:32] == REG_RETIRED) retired_reads_held++;
    return 1'b1;
  endfunction

  // A held packet runs in the session it arrived in, so the model sees its own sequence number.
  function automatic void release_held(held_item_t item);
    int current;
    current        = session;
    session        = item.session;
    releasing_held = 1'b1;
    execute(item.tlp, item.seq);
    releasing_held = 1'b0;
    session        = current;
  endfunction

  initial begin
    forever begin
      #(20.0);
      for (int i = 0; i < held.size(); ) begin
        bit ready;
        ready = held[i].due <= $realtime;
        if (held[i].kind != HELD_LATE)
          for (int j = 0; j < i; j++)
            if (blocks(held[j], held[i].session) || (held[j].kind == HELD_WRITE && held[i].kind == HELD_WRITE))
              ready = 1'b0;
        if (ready) begin
          held_item_t item;
          item = held[i];
          held.delete(i);
          if (item.kind == HELD_LATE) begin
            late_reads_delivered++;
            late_value = get_le(item.tlp, 8, 8);
          end
          if (item.kind == HELD_LATE && late_as_retire) judged(model.retire_delivered(late_value[31:0]));
          else release_held(item);
        end else begin
          i++;
        end
      end
    end
  end

  // a RETIRED read whose response reaches the driver delay_ns after the bridge took it
  function automatic void late_read(logic [15:0] address, realtime delay_ns);
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    register_done.delete(tag);
    register_address[tag] = address;
    late_delay[tag] = delay_ns;
    queue_tlp(make_tlp(PKT_REGRD, 8'(tag), 0, 3'd0, {16'd0, address}, 64'd0), CLASS_REGISTER, 1'b0);
  endfunction

  function automatic void count_write(longint unsigned address);
    if (!driver_address(address) && watched_page.exists(address >> 12)) watched_writes++;
  endfunction

  function automatic void count_resends();
    foreach (replay_buffer[i])
      if (replay_buffer[i].packet_class == CLASS_INVALIDATE) begin
        if (((peer_last_accepted - replay_buffer[i].seq) & 16'hFFFF) >= 16'h8000) invalidates_resent++;
        else invalidates_not_resent++;
        note($sformatf("host bridge: invalidate seq %0d in the replay buffer, device took up to %0d",
                       replay_buffer[i].seq, peer_last_accepted));
      end
  endfunction

  function automatic int invalidates_waiting();
    int count = 0;
    foreach (tx_pending[i]) if (tx_pending[i].packet_class == CLASS_INVALIDATE) count++;
    return count;
  endfunction

  always @(retires_seen) watched_writes_at_retire = watched_writes;

  initial begin
    forever begin
      #(250.0);
      for (int c = 0; c < NUM_CLASSES; c++)
        if (credit_trickle_ns[c] > 0 && hold_class[c] && $realtime - trickle_last[c] >= credit_trickle_ns[c]) begin
          advertised[c]   = (advertised[c] + 1) & 16'hFFFF;
          trickle_last[c] = $realtime;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Read answers held across link sessions
  // ---------------------------------------------------------------------------
  // The reads of one requester id taken in the current session are answered
  // only after a given number of link rises. The held completions are sent
  // at the first read of that requester from then on, ahead of its own
  // answer, so every requester still sees its reads answered in request
  // order. They keep the tags of their own session.
  int          hold_requester = -1;
  int          hold_session;
  int          hold_release;
  completion_t held_answers[$];
  int          reads_held;
  int          answers_held;
  int          answers_released;
  int          release_session;
  realtime     released_at;

  function automatic void hold_reads(int requester, int rises);
    hold_requester   = requester;
    hold_session     = session;
    hold_release     = session + rises;
    reads_held       = 0;
    answers_held     = 0;
    answers_released = 0;
    release_session  = -1;
    held_answers.delete();
  endfunction

  function automatic bit hold_answer(completion_t item, bit first_part);
    logic [7:0] tag;
    tag = item.tlp[1];
    if (hold_requester < 0 || session != hold_session || int'(tag[6:3]) != hold_requester) return 1'b0;
    if (first_part) reads_held++;
    answers_held++;
    held_answers.push_back(item);
    return 1'b1;
  endfunction

  function automatic void release_answers(logic [7:0] tag);
    string tags;
    if (hold_requester < 0 || session < hold_release || int'(tag[6:3]) != hold_requester) return;
    tags = "";
    foreach (held_answers[i]) begin
      tlp_item_t item;
      check_completion(held_answers[i].tlp, held_answers[i].read);
      item.tlp               = held_answers[i].tlp;
      item.packet_class      = CLASS_COMPLETION;
      item.resend_on_retrain = 1'b1;
      tx_pending.push_back(item);
      tags = {tags, $sformatf(" 0x%02h", held_answers[i].tlp[1])};
    end
    note($sformatf("host bridge: held completions of requester %0d, tags%s, sent ahead of tag 0x%02h in session %0d",
                   hold_requester, tags, tag, session));
    answers_released = held_answers.size();
    release_session  = session;
    released_at      = $realtime - host_link_up_at;
    held_answers.delete();
    hold_requester = -1;
  endfunction

  function automatic int answers_waiting(int requester);
    int count = 0;
    foreach (tx_pending[i])
      if ((tx_pending[i].tlp[0] & 8'h0F) == PKT_CPLD && int'(tx_pending[i].tlp[1][6:3]) == requester) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Link session knobs and checks
  // ---------------------------------------------------------------------------
  // session_checks: logs every TLP sent and judges the device's DONE report
  //   against its STATE acknowledgements at every link up
  // head_reads: PORT_PEER of port 0 and EPOCH are read ahead of the resent
  //   packets of each new session, so the answers show what the device took
  //   in the old one
  // stale_checks: no poisoned TLP, and every MRD is kept with its session
  // peer_done_offset: added to the device's DONE report before the bridge
  //   uses it, a device fault for the checks' own test
  typedef struct {
    int              seq;
    logic [3:0]      packet_type;
    logic [15:0]     address;
    longint unsigned data;
  } sent_tlp_t;

  typedef struct {
    longint unsigned address;
    int              length;
    logic [7:0]      tag;
    bit              poisoned;
    int              session;
    realtime         into_session;
  } read_seen_t;

  bit              session_checks;
  bit              head_reads;
  bit              stale_checks;
  int              peer_done_offset;

  sent_tlp_t       session_sent[$];
  sent_tlp_t       old_sent[$];
  int              old_done;
  int              old_acked;
  int              head_tag[2];
  int              head_session;
  realtime         inval_sent_at[int];
  string           down_reason;
  realtime         down_at;
  longint unsigned first_retire[int];
  read_seen_t      reads_seen[$];
  int              stale_packets;

  // 0xFFFF reports nothing accepted
  function automatic int seq_value(int seq);
    return (seq & 16'hFFFF) == 16'hFFFF ? -1 : seq & 16'hFFFF;
  endfunction

  function automatic void sent_hook(tlp_item_t item);
    sent_tlp_t   entry;
    logic [63:0] beat0;
    beat0             = get_le(item.tlp, 0, 8);
    entry.seq         = item.seq;
    entry.packet_type = beat0[3:0];
    entry.address     = beat0[47:32];
    entry.data        = get_le(item.tlp, 8, 8);
    if (entry.packet_type == PKT_INVAL) inval_sent_at[int'(entry.data[10:0])] = $realtime;
    if (session_checks) session_sent.push_back(entry);
  endfunction

  // Runs at link up, before the resends are chosen from the device's report
  function automatic void session_hook();
    int last_sent;
    if (!session_checks) return;
    peer_last_accepted = (peer_last_accepted + peer_done_offset) & 16'hFFFF;
    old_done  = seq_value(peer_last_accepted);
    old_acked = seq_value(replay_buffer.size() > 0 ? replay_buffer[0].seq - 1 : tx_seq - 1);
    last_sent = seq_value(tx_seq - 1);
    old_sent  = session_sent;
    session_sent.delete();
    if (session < 2) return;
    note($sformatf("host bridge: session %0d ended with DONE %0d, acknowledged through %0d, last sent %0d",
                   session - 1, old_done, old_acked, last_sent));
    check(old_done >= old_acked,
          $sformatf("host link: DONE of the device reports seq %0d for session %0d, its STATE frames acknowledged through %0d",
                    old_done, session - 1, old_acked));
    check(old_done <= last_sent,
          $sformatf("host link: DONE of the device reports seq %0d for session %0d, the last seq sent was %0d",
                    old_done, session - 1, last_sent));
  endfunction

  // No TLP can leave before the device's first STATE frame, so reads put at
  // the front of the queue after link_up still go ahead of the resends.
  always @(session) begin
    if (head_reads && state == LINK_UP && session != head_session) begin
      logic [15:0] address[2];
      head_session = session;
      address[0] = REG_PORT_BASE + 16'(PORT_PEER);
      address[1] = REG_EPOCH;
      for (int i = 1; i >= 0; i--) begin
        tlp_item_t item;
        head_tag[i] = next_tag;
        next_tag    = (next_tag + 1) % 128;
        register_done.delete(head_tag[i]);
        register_address[head_tag[i]] = address[i];
        item.tlp               = make_tlp(PKT_REGRD, 8'(head_tag[i]), 0, 3'd0, {16'd0, address[i]}, 64'd0);
        item.packet_class      = CLASS_REGISTER;
        item.resend_on_retrain = 1'b0;
        tx_pending.push_front(item);
      end
    end
  end

  // every in-sequence TLP from the device, good or poisoned
  function automatic void tlp_hook(const ref bytes_t frame, input bit poisoned);
    logic [3:0]      packet_type;
    longint unsigned address;
    int              length;
    packet_type = frame_tlp_type(frame);
    address     = (packet_type == PKT_MRD || packet_type == PKT_MWR) ? frame_address(frame) : 0;
    length      = get_le(frame, 3, 4) >> 16 & 13'h1FFF;
    if (packet_type == PKT_RETIRE && !poisoned && !first_retire.exists(session))
      first_retire[session] = get_le(frame, 7, 4);
    if (!stale_checks) return;
    if (poisoned) begin
      stale_packets++;
      check(1'b0, $sformatf("host link: poisoned TLP type %0d tag 0x%02h, %0d bytes at 0x%012h, %0.0f ns into session %0d",
                            packet_type, frame[4], length, address, $realtime - host_link_up_at, session));
    end
    if (packet_type == PKT_MRD)
      reads_seen.push_back('{address: address, length: length, tag: frame[4], poisoned: poisoned, session: session,
                             into_session: $realtime - host_link_up_at});
  endfunction

  function automatic void down_hook(string reason);
    down_reason = reason;
    down_at     = $realtime;
  endfunction

  // the forwarded clock stops while the bridge stays up and keeps receiving
  task automatic pause_clock(realtime duration);
    clock_running = 1'b0;
    #(duration);
    clock_running = 1'b1;
  endtask

  // RETRAIN, or training marks at once, from the host
  task automatic host_drop(string kind);
    if (kind == "retrain") begin
      request_retrain();
      while (tx_bytes.size() > 0) #(8.0);
    end
    link_down(kind == "retrain" ? "RETRAIN sent by the bench" : "training marks sent by the bench");
  endtask

endmodule
