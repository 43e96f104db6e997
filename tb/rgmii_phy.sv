// =============================================================================
// rgmii_phy.sv : RGMII PHY model with a node transport peer
// =============================================================================
`timescale 1ns / 1ps

module rgmii_phy #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       int_n,
  input  logic       reset_n
);
  import tb_pkg::*;
  import ref_model_pkg::*;
  import rnic_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  real             ppm;
  real             period_ns     = 8.0;
  bit              clock_running = 1'b1;
  bit              link_up       = 1'b1;
  int              stall_max     = 0;
  int              fcs_error_every;
  int              window        = 8;
  int              queue_depth   = 2;      // frames kept queued behind the one on the wire
  bit              ack_coalesce;           // a standalone ACK only when no WRITE can carry it
  bit              ack_request_every;      // the ack request flag on every WRITE, not only before a wait
  realtime         retransmit_ns = 30000;
  realtime         check_delay_ns = 8000;  // time from the ACK of a WRITE to the check of its data
  bit              done_at_check;          // a WRITE's DMA ends in the model at its data check, not at its ACK
  longint unsigned node_mac;
  longint unsigned device_mac;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  int frames_sent;
  int frames_received;
  int fcs_errors_sent;
  int writes_acked;
  int writes_checked;
  int writes_unjudged;
  int writes_executed;
  int sends_checked;
  int retransmits;
  int naks_received;
  int bad_frames;
  int bad_fcs_seen;
  bit bad_fcs_planted;
  bit fragments_expected;
  int fragments;
  int device_resends;
  int acks_sent;
  int writes_sent;
  longint wire_bytes_sent;
  longint wire_bytes_received;
  realtime ack_wait_max;
  realtime ack_wait_sum;
  int      ack_wait_count;

  // ---------------------------------------------------------------------------
  // Receive clock with drift
  // ---------------------------------------------------------------------------
  initial begin
    ppm = 0;
    node_mac   = 48'h02_00_00_00_10_00 | PORT;
    device_mac = 48'h02_00_00_00_20_00 | PORT;
    rxc = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // PHY transmit toward the device
  // ---------------------------------------------------------------------------
  typedef struct {
    bytes_t frame;
    bit     corrupt;
  } wire_frame_t;

  wire_frame_t wire_queue[$];
  logic [7:0]  rx_byte;
  logic        rx_dv;
  logic        rx_er;

  initial begin
    rx_byte = 8'h00;
    rx_dv   = 1'b0;
    rx_er   = 1'b0;
    rxd     = 4'h0;
    rx_ctl  = 1'b0;
  end

  // Data is launched a quarter period after each edge, so it is centred on
  // the receive clock as from a PHY with its internal RX delay enabled.
  initial begin
    forever begin
      real quarter;
      quarter = period_ns * (1.0 + ppm * 1.0e-6) / 4.0;
      if (!clock_running || !reset_n) begin
        rxc = 1'b0;
        #(quarter);
        continue;
      end
      rxc = 1'b1;
      #(quarter);
      rxd    = rx_dv ? rx_byte[7:4] : status_nibble();
      rx_ctl = rx_dv ^ rx_er;
      #(quarter);
      rxc = 1'b0;
      #(quarter);
      next_byte();
      rxd    = rx_dv ? rx_byte[3:0] : status_nibble();
      rx_ctl = rx_dv;
      #(quarter);
    end
  end

  function automatic logic [3:0] status_nibble();
    return {1'b1, 2'b10, link_up};
  endfunction

  int     gap_count;
  bytes_t current;
  int     current_at;
  bit     hold_transmit;    // queued frames wait, the wire stays idle

  function automatic void next_byte();
    if (current_at < current.size()) begin
      rx_byte = current[current_at++];
      rx_dv   = 1'b1;
      return;
    end
    rx_dv = 1'b0;
    if (gap_count > 0) begin
      gap_count--;
      return;
    end
    if (wire_queue.size() == 0 || !link_up || hold_transmit) return;
    begin
      wire_frame_t item;
      item = wire_queue.pop_front();
      current.delete();
      repeat (7) current.push_back(8'h55);
      current.push_back(8'hD5);
      foreach (item.frame[i]) current.push_back(item.frame[i]);
      if (item.corrupt) begin
        int last;
        last = current.size() - 1;
        current[last] ^= 8'h01;
        fcs_errors_sent++;
      end
      wire_bytes_sent += current.size();
      current_at = 0;
      rx_byte    = current[current_at++];
      rx_dv      = 1'b1;
      gap_count  = 12 + (stall_max > 0 ? pick(0, stall_max) : 0);
      frames_sent++;
    end
  endfunction

  function automatic bytes_t ethernet_frame(bytes_t body);
    bytes_t      frame;
    int unsigned fcs;
    put_be(frame, device_mac, 6);
    put_be(frame, node_mac, 6);
    put_be(frame, ETHERTYPE_RNIC, 2);
    foreach (body[i]) frame.push_back(body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    put_le(frame, fcs, 4);
    return frame;
  endfunction

  function automatic void send_frame(bytes_t frame, bit corrupt);
    wire_frame_t item;
    item.frame   = frame;
    item.corrupt = corrupt;
    wire_queue.push_back(item);
  endfunction

  // ---------------------------------------------------------------------------
  // Device transmit capture
  // ---------------------------------------------------------------------------
  logic [3:0] tx_q;
  logic       tx_rise;
  logic       tx_strobe;
  logic [3:0] low_nibble;
  logic       tx_en;
  bytes_t     tx_collect;
  bit         in_frame;
  logic       tx_en_sample;

  ddr_capture #(.WIDTH(5)) tx_capture (
    .clk    (txc),
    .data   ({tx_ctl, txd}),
    .q      ({tx_en_sample, tx_q}),
    .q_rise (tx_rise),
    .strobe (tx_strobe)
  );

  always @(tx_strobe) begin
    if (tx_rise) begin
      low_nibble = tx_q;
      tx_en      = tx_en_sample;
    end else begin
      if (tx_en && (tx_en_sample != tx_en)) begin
        bad_frames++;
        check(1'b0, $sformatf("port %0d: TX_ER asserted by the device", PORT));
      end
      if (tx_en) begin
        tx_collect.push_back({tx_q, low_nibble});
        in_frame = 1'b1;
      end else if (in_frame) begin
        in_frame = 1'b0;
        device_frame(tx_collect);
        tx_collect.delete();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Node transport state
  // ---------------------------------------------------------------------------
  typedef struct {
    int unsigned     key;
    longint unsigned va;
    bytes_t          payload;
    bit              notify;
    bit              ack_request;
    int              psn;
    int              dma_ids[$];
    realtime         sent_at;
    int              tries;
    longint unsigned pas[$];
  } node_write_t;

  typedef struct {
    int unsigned     rkey;
    longint unsigned va;
    bytes_t          payload;
    bit              notify;
  } expected_send_t;

  node_write_t     pending[int][$];
  node_write_t     unacked[int][$];
  int              next_psn[int];
  int              expected_psn[int];
  expected_send_t  expected_sends[int][$];
  int              connection_list[$];
  int              resend_from[int];
  bit              ack_owed[int];

  function automatic void open_connection(int connection, int initial_psn);
    connection_list.push_back(connection);
    next_psn[connection]     = initial_psn;
    expected_psn[connection] = initial_psn;
    resend_from[connection]  = -1;
  endfunction

  function automatic void queue_write(int connection, int unsigned key, longint unsigned va,
                                      bytes_t payload, bit notify);
    node_write_t item;
    item.key     = key;
    item.va      = va;
    item.payload = payload;
    item.notify  = notify;
    item.tries   = 0;
    pending[connection].push_back(item);
  endfunction

  function automatic void expect_send(int connection, int unsigned rkey, longint unsigned va,
                                      bytes_t payload, bit notify);
    expected_send_t item;
    item.rkey    = rkey;
    item.va      = va;
    item.payload = payload;
    item.notify  = notify;
    expected_sends[connection].push_back(item);
    allow_range(connection, va, payload.size());
  endfunction

  function automatic void forget_send(int connection, int unsigned rkey, longint unsigned va);
    drop_range(connection, va);
    foreach (expected_sends[connection][i])
      if (expected_sends[connection][i].rkey == rkey && expected_sends[connection][i].va == va) begin
        expected_sends[connection].delete(i);
        return;
      end
  endfunction

  function automatic bit wire_idle();
    int unsent = 0;
    foreach (pending[c]) unsent += pending[c].size();
    return unsent == 0 && wire_queue.size() == 0 && current_at >= current.size();
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (pending[c]) count += pending[c].size();
    foreach (unacked[c]) count += unacked[c].size();
    return count + to_check.size();
  endfunction

  function automatic int sends_outstanding();
    int count = 0;
    foreach (expected_sends[c]) count += expected_sends[c].size();
    return count;
  endfunction

  function automatic bytes_t write_body(int connection, node_write_t item);
    bytes_t body;
    body.push_back(OP_WRITE);
    body.push_back({6'd0, item.ack_request, item.notify});
    put_be(body, connection, 2);
    body.push_back(item.payload.size() < 22 ? 22 - item.payload.size() : 0);
    put_be(body, item.psn, 3);
    put_be(body, 32'h8000_0000 | expected_psn[connection], 4);
    put_be(body, item.key, 4);
    put_be(body, item.va, 8);
    foreach (item.payload[i]) body.push_back(item.payload[i]);
    return body;
  endfunction

  function automatic bytes_t control_body(int connection, bit nak, int psn);
    bytes_t body;
    body.push_back(nak ? OP_NAK : OP_ACK);
    body.push_back(8'h00);
    put_be(body, connection, 2);
    put_be(body, psn, 4);
    put_be(body, 32'h8000_0000 | (psn & 24'hFFFFFF), 4);
    put_be(body, 0, 4);
    put_be(body, 0, 8);
    return body;
  endfunction

  function automatic void transmit_write(int connection, ref node_write_t item);
    bit corrupt;
    item.tries++;
    item.sent_at = $realtime;
    if (frame_lost()) return;
    corrupt = fcs_error_every > 0 && (pick(1, fcs_error_every) == 1);
    if (!loopback && !corrupt) item.dma_ids.push_back(model.dma_started(item.key, item.va, item.payload.size(), 1'b1, PORT));
    send_frame(ethernet_frame(write_body(connection, item)), corrupt);
    writes_sent++;
    if (item.tries > 1) retransmits++;
  endfunction

  // sender: new writes within the window, go-back-N on NAK or time-out
  initial begin
    forever begin
      #(64.0);
      if (!link_up || !reset_n || wire_queue.size() > queue_depth) continue;
      foreach (connection_list[k]) begin
        int connection;
        connection = connection_list[k];
        if (resend_from[connection] >= 0 ||
            (unacked[connection].size() > 0 && $realtime - unacked[connection][0].sent_at > retransmit_ns)) begin
          if (verbosity > 1 && unacked[connection].size() > 0)
            note($sformatf("port %0d: go-back-N from psn %0d, %0d frames", PORT, unacked[connection][0].psn,
                           unacked[connection].size()));
          for (int i = 0; i < unacked[connection].size(); i++) begin
            node_write_t item;
            item = unacked[connection][i];
            item.ack_request = ack_request_every || i == unacked[connection].size() - 1;
            transmit_write(connection, item);
            unacked[connection][i] = item;
          end
          resend_from[connection] = -1;
          continue;
        end
        if (pending[connection].size() > 0 && unacked[connection].size() < window) begin
          node_write_t item;
          item = pending[connection].pop_front();
          item.psn = next_psn[connection];
          next_psn[connection] = (next_psn[connection] + 1) & 24'hFFFFFF;

          // Ack request only where the node would wait for the ACK
          item.ack_request = ack_request_every || pending[connection].size() == 0 ||
                             unacked[connection].size() + 1 >= window;
          transmit_write(connection, item);
          unacked[connection].push_back(item);
          ack_owed[connection] = 1'b0;
        end else if (ack_owed.exists(connection) && ack_owed[connection] && wire_queue.size() == 0) begin
          plain_control(connection, 1'b0, expected_psn[connection]);
          ack_owed[connection] = 1'b0;
          acks_sent++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames from the device
  // ---------------------------------------------------------------------------
  function automatic void acked_through(int connection, int psn);
    while (unacked[connection].size() > 0 &&
           ((psn - unacked[connection][0].psn) & 24'hFFFFFF) < 24'h800000) begin
      node_write_t item;
      longint unsigned pa;
      bit              same;
      item = unacked[connection].pop_front();
      writes_acked++;
      ack_wait_sum += $realtime - item.sent_at;
      ack_wait_count++;
      if ($realtime - item.sent_at > ack_wait_max) ack_wait_max = $realtime - item.sent_at;
      if (log_acks) log_ack(item);
      if (!done_at_check || loopback) foreach (item.dma_ids[i]) model.dma_done(item.dma_ids[i]);
      if (loopback) continue;
      // a WRITE on a key that was already dead is refused, with an error completion
      if (item.dma_ids.size() == 0 || model.dma_outcome(item.dma_ids[item.dma_ids.size() - 1]) == OUTCOME_FAIL) begin
        if (done_at_check) foreach (item.dma_ids[i]) model.dma_done(item.dma_ids[i]);
        writes_unjudged++;
        continue;
      end
      // translated now, because the key may be retired by the time of the check
      item.sent_at = $realtime;
      item.pas.delete();
      for (int i = 0; i < item.payload.size(); i++) begin
        longint unsigned pa;
        if (!model.dma_translate(item.dma_ids[item.dma_ids.size() - 1], item.va + i, pa)) pa = '1;
        item.pas.push_back(pa);
      end
      to_check.push_back(item);
    end
  endfunction

  // The data of an acked WRITE is compared a while later, because a WRITE
  // that failed in the device is acked too and reported by an error completion.
  // The delay counts from the later of the ACK and the last host link up,
  // because an error completion cannot cross a link that is down.
  node_write_t to_check[$];

  function automatic bit check_due(node_write_t item);
    realtime from;
    from = (host_link_up_at > item.sent_at) ? host_link_up_at : item.sent_at;
    return (host_link_up || loopback) && $realtime - from > check_delay_ns;
  endfunction

  initial begin
    forever begin
      #(1000.0);
      while (to_check.size() > 0 && check_due(to_check[0])) begin
        node_write_t     item;
        bit              same;
        item = to_check.pop_front();
        if (done_at_check) foreach (item.dma_ids[i]) model.dma_done(item.dma_ids[i]);
        if (receive_error.exists(receive_key(PORT, item.psn))) begin
          receive_error.delete(receive_key(PORT, item.psn));
          writes_unjudged++;
          continue;
        end
        same = 1'b1;
        for (int i = 0; i < item.payload.size(); i++) begin
          if (item.pas[i] == '1 || mem_byte(item.pas[i]) != item.payload[i]) begin
            same = 1'b0;
            break;
          end
        end
        if (!same) begin
          int    wrong;
          int    first_wrong;
          string accessed;
          wrong       = 0;
          first_wrong = -1;
          for (int i = 0; i < item.payload.size(); i++)
            if (item.pas[i] == '1 || mem_byte(item.pas[i]) != item.payload[i]) begin
              wrong++;
              if (first_wrong < 0) first_wrong = i;
            end
          accessed = "";
          foreach (item.dma_ids[i]) accessed = {accessed, model.dma_accessed(item.dma_ids[i]) ? "y" : "n"};
          note($sformatf("port %0d: psn %0d: %0d of %0d bytes differ from byte %0d, %0d transmissions, DMAs accessed %s",
                         PORT, item.psn, wrong, item.payload.size(), first_wrong, item.tries, accessed));
        end
        check(same, $sformatf("port %0d: host memory differs from acked WRITE psn %0d key 0x%08h va 0x%012h, no error completion",
                              PORT, item.psn, item.key, item.va));
        writes_checked++;
        foreach (item.dma_ids[i]) if (model.dma_accessed(item.dma_ids[i])) writes_executed++;
      end
    end
  end

  function automatic void device_frame(bytes_t raw);
    bytes_t          frame;
    int              at;
    int unsigned     fcs;
    int              opcode;
    int              connection;
    int              psn;
    int              ack_field;
    at = 0;
    while (at < raw.size() && raw[at] == 8'h55) at++;
    if ((at != 7 || at >= raw.size() || raw[at] != 8'hD5) && fragments_expected) begin
      fragments++;
      return;
    end
    if (at != 7 || at >= raw.size() || raw[at] != 8'hD5) begin
      bad_frames++;
      check(1'b0, $sformatf("port %0d: bad preamble from the device (%0d bytes of 0x55, then 0x%02h of %0d)", PORT, at, at < raw.size() ? raw[at] : 0, raw.size()));
      return;
    end
    for (int i = at + 1; i < raw.size(); i++) frame.push_back(raw[i]);
    frames_received++;
    wire_bytes_received += raw.size();
    // a frame cut by a reset of the device's transmit path ends without its FCS
    if (fragments_expected &&
        (frame.size() < 64 || crc32(frame, 0, frame.size() - 4) != get_le(frame, frame.size() - 4, 4))) begin
      fragments++;
      return;
    end
    if (frame.size() < 64 || frame.size() > 1518) begin
      bad_frames++;
      check(1'b0, $sformatf("port %0d: device frame of %0d bytes", PORT, frame.size()));
      return;
    end
    fcs = crc32(frame, 0, frame.size() - 4);
    if (fcs != get_le(frame, frame.size() - 4, 4)) begin
      bad_fcs_seen++;
      if (!bad_fcs_planted) begin
        bad_frames++;
        check(1'b0, $sformatf("port %0d: device frame with bad FCS", PORT));
      end
      return;
    end
    if (loopback) begin
      check(get_be(frame, 12, 2) == ETHERTYPE_RNIC, $sformatf("port %0d: loopback frame type", PORT));
      return;
    end
    check(get_be(frame, 0, 6) == node_mac && get_be(frame, 6, 6) == device_mac &&
          get_be(frame, 12, 2) == ETHERTYPE_RNIC,
          $sformatf("port %0d: device frame addresses or type wrong (dst %012h src %012h type %04h)", PORT,
                    get_be(frame, 0, 6), get_be(frame, 6, 6), get_be(frame, 12, 2)));
    opcode     = frame[14];
    connection = get_be(frame, 16, 2);
    psn        = get_be(frame, 19, 3);
    ack_field  = get_be(frame, 22, 4);
    if (replay_frame_hook(opcode, connection, psn, ack_field)) return;

    // an ACK or NAK carries the next psn expected, so it covers every psn before it
    if (opcode == OP_ACK || opcode == OP_NAK || ack_field[31]) begin
      int acked;
      acked = ack_field[31] ? ack_field & 24'hFFFFFF : psn;
      // The device's NAK also carries a valid ack field behind its psn. The
      // broken rule must still take the psn, or it would follow the field.
      if (opcode == OP_NAK && !nak_ack_field) acked = psn;
      if (verbosity > 1)
        note($sformatf("port %0d: %s psn %0d on connection %0d", PORT,
                       opcode == OP_NAK ? "NAK" : opcode == OP_ACK ? "ACK" : "piggybacked ACK", acked, connection));
      acked_through(connection, (acked - 1) & 24'hFFFFFF);
      if (opcode == OP_NAK) begin
        naks_received++;
        resend_from[connection] = acked;
      end
    end
    if (opcode == OP_WRITE) device_write(frame, connection, psn);
    else if (opcode != OP_ACK && opcode != OP_NAK)
      check(1'b0, $sformatf("port %0d: unknown opcode 0x%02h from the device", PORT, opcode));
  endfunction

  function automatic void device_write(bytes_t frame, int connection, int psn);
    expected_send_t  expected;
    int              pad;
    int              length;
    bit              same;
    // the pad byte counts the filler after a payload shorter than 22 bytes
    pad    = frame[18];
    length = frame.size() - 14 - TRANSPORT_HEADER_BYTES - 4 - pad;
    if (verbosity > 1)
      note($sformatf("port %0d: WRITE psn %0d of %0d bytes, pad %0d, payload %0d", PORT, psn, frame.size(), pad,
                     length));
    // probe: its flag, or the size and pad of the earlier form
    if (frame[15][2] || (pad == 1 && frame.size() == PROBE_FRAME_BYTES)) begin
      device_probe(frame, connection, psn);
      return;
    end
    if (pad > 21 || (pad != 0 && frame.size() != 64)) begin
      bad_frames++;
      window_fail($sformatf("port %0d: WRITE psn %0d with pad %0d in a %0d-byte frame", PORT, psn, pad, frame.size()));
      return;
    end
    if (window_checks) begin window_write(frame, connection, psn, pad); return; end
    if (!expected_psn.exists(connection)) begin
      check(1'b0, $sformatf("port %0d: WRITE on closed connection %0d", PORT, connection));
      return;
    end
    // a retransmission of an accepted frame is acked again, a gap is refused
    if (psn != expected_psn[connection]) begin
      bit ahead;
      ahead = ((psn - expected_psn[connection]) & 24'hFFFFFF) < 24'h800000;
      device_resends++;
      if (ahead) nak_open[connection] = 1'b1;
      plain_control(connection, ahead, expected_psn[connection]);
      return;
    end
    expected_psn[connection] = (psn + 1) & 24'hFFFFFF;
    nak_open[connection]     = 1'b0;
    if (ack_coalesce) begin
      ack_owed[connection] = 1'b1;
    end else begin
      plain_control(connection, 1'b0, expected_psn[connection]);
      acks_sent++;
    end
    // a send refused by its lookup never reaches the node, so match on key and address
    begin
      int found = -1;
      foreach (expected_sends[connection][i])
        if (found < 0 && expected_sends[connection][i].rkey == get_be(frame, 26, 4) &&
            expected_sends[connection][i].va == get_be(frame, 30, 8)) found = i;
      if (found < 0) begin
        check(1'b0, $sformatf("port %0d: WRITE psn %0d rkey 0x%08h va 0x%012h matches no send posted", PORT, psn,
                              get_be(frame, 26, 4), get_be(frame, 30, 8)));
        return;
      end
      expected = expected_sends[connection][found];
      expected_sends[connection].delete(found);
    end
    check_range(connection, psn, get_be(frame, 30, 8), length);
    same     = get_be(frame, 26, 4) == expected.rkey && get_be(frame, 30, 8) == expected.va &&
               frame[15][0] == expected.notify && length == expected.payload.size();
    for (int i = 0; i < expected.payload.size() && i < length; i++)
      if (frame[38 + i] != expected.payload[i]) same = 1'b0;
    check(same, $sformatf("port %0d: WRITE psn %0d differs from the send posted (rkey %08h/%08h va %012h/%012h length %0d/%0d)",
                          PORT, psn, get_be(frame, 26, 4), expected.rkey, get_be(frame, 30, 8), expected.va,
                          length, expected.payload.size()));
    sends_checked++;
  endfunction

  // ---------------------------------------------------------------------------
  // Probes from the device
  // ---------------------------------------------------------------------------
  // A probe follows a failed resend of the head frame of the port's window
  // after a copy of that frame has left. The node never takes it as a WRITE,
  // so the expected psn, the gap NAK state and the acks owed all stay as they
  // were, and the only answer is one reply with the expected psn and the
  // probe's tag. A probe with a finding draws no reply.
  localparam int         PROBE_FRAME_BYTES = 72;
  localparam logic [7:0] PROBE_FLAGS       = 8'h04;

  int probes_seen;
  int replies_sent;

  // Answer knobs
  // lose_answers: the next N ACK, NAK or reply frames of a connection are lost
  // lose_replies: the next N replies are lost
  // wrong_tags: the next N replies carry the probe's tag plus one
  // reply_ack_lag: the ack field of every reply lies this many psns behind
  //   the expected psn, as from a node that has not retired its last frames
  int lose_answers[int];
  int lose_replies;
  int wrong_tags;
  int reply_ack_lag;
  int answers_lost;

  function automatic string probe_flaws(bytes_t frame);
    string flaws;
    flaws = "";
    if (frame[15] != PROBE_FLAGS) flaws = {flaws, $sformatf(" flags 0x%02h", frame[15])};
    if (frame[18] != 1) flaws = {flaws, $sformatf(" pad %0d", frame[18])};
    if (frame.size() != PROBE_FRAME_BYTES) flaws = {flaws, $sformatf(" %0d bytes", frame.size())};
    if (get_be(frame, 22, 4) != 0) flaws = {flaws, $sformatf(" ack field 0x%08h", get_be(frame, 22, 4))};
    if (get_be(frame, 26, 4) > 255) flaws = {flaws, $sformatf(" rkey 0x%08h", get_be(frame, 26, 4))};
    if (get_be(frame, 30, 8) != 0) flaws = {flaws, $sformatf(" va 0x%012h", get_be(frame, 30, 8))};
    for (int i = 14 + TRANSPORT_HEADER_BYTES; i < frame.size() - 4; i++)
      if (frame[i] != 0) begin
        flaws = {flaws, $sformatf(" byte %0d of the body 0x%02h", i - 14 - TRANSPORT_HEADER_BYTES, frame[i])};
        break;
      end
    return flaws;
  endfunction

  function automatic void device_probe(bytes_t frame, int connection, int psn);
    string       where;
    string       flaws;
    int unsigned tag;
    int          ahead;
    probes_seen++;
    tag   = get_be(frame, 26, 4);
    where = $sformatf("port %0d: probe psn %0d tag %0d on connection %0d", PORT, psn, tag, connection);
    if (verbosity > 1) note(where);

    // form
    flaws = probe_flaws(frame);
    if (flaws != "") begin
      bad_frames++;
      window_fail({where, " malformed:", flaws});
      return;
    end
    if (!expected_psn.exists(connection)) begin
      window_fail({where, ", connection closed"});
      return;
    end

    // The head frame has either reached the node or is the next it expects
    ahead = (psn - expected_psn[connection]) & 24'hFFFFFF;
    if (ahead != 0 && ahead < 24'h800000) begin
      window_fail($sformatf("%s ahead of the expected psn %0d", where, expected_psn[connection]));
      return;
    end

    send_reply(connection, tag);
  endfunction

  function automatic void send_reply(int connection, int unsigned tag);
    bytes_t body;
    int     ack;
    ack = (expected_psn[connection] - reply_ack_lag) & 24'hFFFFFF;
    if (wrong_tags > 0) begin
      wrong_tags--;
      tag = (tag + 1) & 8'hFF;
    end
    body.push_back(OP_ACK);
    body.push_back(PROBE_FLAGS);
    put_be(body, connection, 2);
    body.push_back(8'h00);
    put_be(body, expected_psn[connection], 3);
    put_be(body, 32'h8000_0000 | ack, 4);
    put_be(body, tag, 4);
    put_be(body, 0, 8);
    replies_sent++;
    if (verbosity > 1)
      note($sformatf("port %0d: reply psn %0d ack %0d tag %0d on connection %0d", PORT, expected_psn[connection],
                     ack, tag, connection));
    if (answer_lost(connection, 1'b1)) return;
    answer_to_device(body);
    if (window_checks) sends_acked(connection, ack);
  endfunction

  // ACK, NAK and reply frames start ahead of the node's WRITEs
  function automatic void answer_to_device(bytes_t body);
    wire_frame_t item;
    item.frame   = ethernet_frame(body);
    item.corrupt = 1'b0;
    wire_queue.push_front(item);
  endfunction

  // A frame that two knobs apply to counts against both
  function automatic bit answer_lost(int connection, bit reply);
    bit lost;
    lost = 1'b0;
    if (lose_answers.exists(connection) && lose_answers[connection] > 0) begin
      lose_answers[connection]--;
      lost = 1'b1;
    end
    if (reply && lose_replies > 0) begin
      lose_replies--;
      lost = 1'b1;
    end
    if (lost) begin
      answers_lost++;
      note($sformatf("port %0d: %s on connection %0d lost on the wire", PORT, reply ? "reply" : "ACK or NAK",
                     connection));
    end
    return lost;
  endfunction

  // ACK and NAK without the window checks, which NAK every frame of a gap
  function automatic void plain_control(int connection, bit nak, int psn);
    if (answer_lost(connection, 1'b0)) return;
    send_frame(ethernet_frame(control_body(connection, nak, psn)), 1'b0);
  endfunction

  // ---------------------------------------------------------------------------
  // Replay trace knobs
  // ---------------------------------------------------------------------------
  // lose_skip, lose_frames: after lose_skip more WRITE transmissions, the next
  //   lose_frames are lost on the wire
  // lose_acks: every ACK and NAK frame from the device is lost while set
  // nak_ack_field: a NAK acknowledges only through its ack field (bit 31),
  //   as the specification requires; cleared only to show the rule broken
  // log_acks: keeps the psn, time and first and last host bytes of every
  //   acknowledged WRITE
  int              lose_skip;
  int              lose_frames;
  bit              lose_acks;
  bit              nak_ack_field = 1'b1;
  bit              log_acks;
  int              frames_lost;
  int              acks_lost;
  int              acked_psn[$];
  realtime         acked_at[$];
  longint unsigned acked_first_pa[$];
  longint unsigned acked_last_pa[$];

  function automatic bit frame_lost();
    if (lose_frames == 0) return 1'b0;
    if (lose_skip > 0) begin
      lose_skip--;
      return 1'b0;
    end
    lose_frames--;
    frames_lost++;
    return 1'b1;
  endfunction

  // Without nak_ack_field the node takes the psn of a NAK as a cumulative
  // ack, which the replay model shows to be wrong.
  function automatic bit replay_frame_hook(int opcode, int connection, int psn, int ack_field);
    if (lose_acks && (opcode == OP_ACK || opcode == OP_NAK)) begin
      acks_lost++;
      return 1'b1;
    end
    if (nak_ack_field && opcode == OP_NAK && !ack_field[31]) begin
      naks_received++;
      resend_from[connection] = psn;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void log_ack(node_write_t item);
    longint unsigned first;
    longint unsigned pa;
    int              last;
    last = item.dma_ids.size() - 1;
    if (last < 0 || !model.dma_translate(item.dma_ids[last], item.va, first)) first = '1;
    if (last < 0 || !model.dma_translate(item.dma_ids[last], item.va + item.payload.size() - 1, pa)) pa = '1;
    acked_psn.push_back(item.psn);
    acked_at.push_back($realtime);
    acked_first_pa.push_back(first);
    acked_last_pa.push_back(pa);
  endfunction

  // go-back-N at once, as when the retransmit timer runs out
  function automatic bit resend_now(int connection);
    if (unacked[connection].size() == 0) return 1'b0;
    resend_from[connection] = unacked[connection][0].psn;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Send window checks
  // ---------------------------------------------------------------------------
  // With window_checks set the node judges the device's WRITEs here. Every
  // taken psn is kept with the request bytes it carried, a send may span
  // several frames, and the node acknowledges each taken frame after a delay
  // drawn from ack_after_min_ns to ack_after_max_ns, or its connection's own
  // entry of ack_after_ns. A gap is answered with one NAK, whose ack field
  // lies 32 below the psn it asks for.
  typedef struct {
    int unsigned     rkey;
    longint unsigned va;
    int              length;
    int unsigned     data_crc;
  } taken_frame_t;

  typedef struct {
    int      connection;
    realtime due;
  } ack_due_t;

  typedef struct {
    int unsigned     rkey;
    longint unsigned va;
    int              length;
  } send_span_t;

  bit           window_checks;
  bit           no_resend;              // a duplicate frame fails at once
  bit           planted;                // checks count into planted_caught instead of failing
  realtime      ack_after_min_ns;
  realtime      ack_after_max_ns;
  realtime      ack_after_ns[int];
  int           drop_after[int];        // new frames passed on the connection before one is dropped
  taken_frame_t taken[int][int];
  ack_due_t     acks_due[$];
  bit           nak_open[int];
  int           delivered[string];
  int           last_psn[string];
  realtime      last_acked_at[string];
  send_span_t   whole_unacked[int][$];
  send_span_t   ended[int][$];
  int           frames_taken;
  int           duplicates;
  int           gaps;
  int           frames_dropped;
  int           planted_caught;
  int           naks_sent_window;

  function automatic void window_fail(string what);
    if (planted) begin
      planted_caught++;
      note($sformatf("port %0d: planted input caught: %s", PORT, what));
    end else begin
      check(1'b0, what);
    end
  endfunction

  function automatic string span_key(int connection, int unsigned rkey, longint unsigned va);
    return $sformatf("%0d %08h %012h", connection, rkey, va);
  endfunction

  function automatic void window_open(int connection, int psn);
    taken.delete(connection);
    nak_open[connection] = 1'b0;
    whole_unacked.delete(connection);
    if (!expected_psn.exists(connection)) open_connection(connection, psn);
    expected_psn[connection] = psn;
    next_psn[connection]     = psn;
  endfunction

  function automatic void control_to_device(int connection, bit nak, int psn);
    bytes_t body;
    body.push_back(nak ? OP_NAK : OP_ACK);
    body.push_back(8'h00);
    put_be(body, connection, 2);
    put_be(body, psn, 4);
    put_be(body, 32'h8000_0000 | ((nak ? psn - 32 : psn) & 24'hFFFFFF), 4);
    put_be(body, 0, 4);
    put_be(body, 0, 8);
    acks_sent++;
    if (answer_lost(connection, 1'b0)) return;
    answer_to_device(body);
    if (!nak) sends_acked(connection, psn);
  endfunction

  // whole sends covered by an ack field that reaches the device
  function automatic void sends_acked(int connection, int psn);
    while (whole_unacked[connection].size() > 0) begin
      send_span_t span;
      string      key;
      span = whole_unacked[connection][0];
      key  = span_key(connection, span.rkey, span.va);
      if (((psn - 1 - last_psn[key]) & 24'hFFFFFF) >= 24'h800000) break;
      last_acked_at[key] = $realtime;
      void'(whole_unacked[connection].pop_front());
    end
  endfunction

  function automatic realtime ack_delay(int connection);
    if (ack_after_ns.exists(connection)) return ack_after_ns[connection];
    if (ack_after_max_ns <= ack_after_min_ns) return ack_after_min_ns;
    return ack_after_min_ns + (ack_after_max_ns - ack_after_min_ns) * ($urandom % 1001) / 1000.0;
  endfunction

  function automatic bit same_frame(taken_frame_t a, taken_frame_t b);
    return a.rkey == b.rkey && a.va == b.va && a.length == b.length && a.data_crc == b.data_crc;
  endfunction

  function automatic bit in_span(send_span_t span, int unsigned rkey, longint unsigned va);
    return span.rkey == rkey && va >= span.va && va < span.va + span.length;
  endfunction

  function automatic void window_write(bytes_t frame, int connection, int psn, int pad);
    taken_frame_t    seen;
    int unsigned     rkey;
    longint unsigned va;
    int              length;
    int              found;
    int              offset;
    string           key;
    expected_send_t  send;
    bit              same;
    bit              duplicate;
    bit              repeated;

    rkey          = get_be(frame, 26, 4);
    va            = get_be(frame, 30, 8);
    length        = frame.size() - 14 - TRANSPORT_HEADER_BYTES - 4 - pad;
    seen.rkey     = rkey;
    seen.va       = va;
    seen.length   = length;
    seen.data_crc = crc32(frame, 38, length);
    if (!expected_psn.exists(connection)) begin
      window_fail($sformatf("port %0d: WRITE on closed connection %0d", PORT, connection));
      return;
    end
    // A go-back-N resend handed to the MAC before its request ended can
    // reach the node after the completion, behind the frames in the MAC
    // transmit FIFO. It repeats the bytes taken under its psn and is taken as
    // a duplicate, so only other frames of an ended request fail here.
    duplicate = ((expected_psn[connection] - 1 - psn) & 24'hFFFFFF) < 24'h800000;
    repeated  = duplicate && taken[connection].exists(psn) && same_frame(taken[connection][psn], seen);
    foreach (ended[connection][i])
      if (!repeated && in_span(ended[connection][i], rkey, va))
        window_fail($sformatf("port %0d: psn %0d on connection %0d carries rkey 0x%08h va 0x%012h of a request that has ended",
                              PORT, psn, connection, rkey, va));

    // duplicate: acked again, and it must repeat the bytes first taken under its psn
    if (duplicate) begin
      duplicates++;
      device_resends++;
      if (no_resend)
        window_fail($sformatf("port %0d: psn %0d on connection %0d sent again, expected psn %0d", PORT, psn, connection,
                              expected_psn[connection]));
      if (taken[connection].exists(psn) && !same_frame(taken[connection][psn], seen))
        window_fail($sformatf("port %0d: psn %0d on connection %0d resent with other data: taken as rkey 0x%08h va 0x%012h %0d bytes, now rkey 0x%08h va 0x%012h %0d bytes",
                              PORT, psn, connection, taken[connection][psn].rkey, taken[connection][psn].va,
                              taken[connection][psn].length, rkey, va, length));
      control_to_device(connection, 1'b0, expected_psn[connection]);
      return;
    end

    // gap: one NAK until the expected psn arrives
    if (psn != expected_psn[connection]) begin
      gaps++;
      if (!nak_open[connection]) begin
        nak_open[connection] = 1'b1;
        naks_sent_window++;
        control_to_device(connection, 1'b1, expected_psn[connection]);
      end
      return;
    end

    // planted loss
    if (drop_after.exists(connection) && drop_after[connection] >= 0) begin
      if (drop_after[connection] == 0) begin
        drop_after[connection] = -1;
        frames_dropped++;
        note($sformatf("port %0d: psn %0d on connection %0d dropped by the node", PORT, psn, connection));
        return;
      end
      drop_after[connection]--;
    end

    // taken
    nak_open[connection]     = 1'b0;
    expected_psn[connection] = (psn + 1) & 24'hFFFFFF;
    taken[connection][psn]   = seen;
    frames_taken++;
    acks_due.push_back('{connection, $realtime + ack_delay(connection)});

    found = -1;
    foreach (expected_sends[connection][i])
      if (found < 0 && expected_sends[connection][i].rkey == rkey && va >= expected_sends[connection][i].va &&
          va < expected_sends[connection][i].va + expected_sends[connection][i].payload.size())
        found = i;
    if (found < 0) begin
      window_fail($sformatf("port %0d: WRITE psn %0d rkey 0x%08h va 0x%012h matches no send posted", PORT, psn, rkey, va));
      return;
    end
    send   = expected_sends[connection][found];
    key    = span_key(connection, send.rkey, send.va);
    offset = va - send.va;
    if (!delivered.exists(key)) delivered[key] = 0;
    same = offset == delivered[key] && frame[15][0] == send.notify &&
           length == ((send.payload.size() - offset > MAX_FRAME_PAYLOAD) ? MAX_FRAME_PAYLOAD :
                      send.payload.size() - offset);
    for (int i = 0; same && i < length && offset + i < send.payload.size(); i++)
      if (frame[38 + i] != send.payload[offset + i]) same = 1'b0;
    if (!same) begin
      window_fail($sformatf("port %0d: WRITE psn %0d va 0x%012h %0d bytes differs from bytes %0d on of the send at va 0x%012h (%0d bytes, %0d delivered)",
                            PORT, psn, va, length, offset, send.va, send.payload.size(), delivered[key]));
      return;
    end
    delivered[key] += (length < send.payload.size() - offset) ? length : send.payload.size() - offset;
    last_psn[key]   = psn;
    if (delivered[key] >= send.payload.size()) begin
      send_span_t span;
      span.rkey   = send.rkey;
      span.va     = send.va;
      span.length = send.payload.size();
      whole_unacked[connection].push_back(span);
      expected_sends[connection].delete(found);
      sends_checked++;
    end
  endfunction

  // delayed acknowledgements, cumulative at the time they leave
  initial begin
    forever begin
      #(50.0);
      for (int i = 0; i < acks_due.size(); i++) begin
        if (acks_due[i].due > $realtime) continue;
        if (expected_psn.exists(acks_due[i].connection))
          control_to_device(acks_due[i].connection, 1'b0, expected_psn[acks_due[i].connection]);
        acks_due.delete(i);
        i--;
      end
    end
  end

  // driver side: a completed send is looked up by its span
  function automatic bit send_state(int connection, int unsigned rkey, longint unsigned va, int length,
                                    output int bytes, output realtime acked);
    string key;
    key   = span_key(connection, rkey, va);
    bytes = delivered.exists(key) ? delivered[key] : 0;
    acked = last_acked_at.exists(key) ? last_acked_at[key] : -1.0;
    return bytes >= length;
  endfunction

  function automatic void send_ended(int connection, int unsigned rkey, longint unsigned va, int length);
    send_span_t span;
    string      key;
    span.rkey   = rkey;
    span.va     = va;
    span.length = length;
    key         = span_key(connection, rkey, va);
    delivered.delete(key);
    last_psn.delete(key);
    last_acked_at.delete(key);
    ended[connection].push_back(span);
    if (ended[connection].size() > 64) void'(ended[connection].pop_front());
  endfunction

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------
  task automatic drop_link(realtime duration, bit stop_clock);
    link_up = 1'b0;
    int_n   = 1'b0;
    if (stop_clock) clock_running = 1'b0;
    #(duration);
    clock_running = 1'b1;
    link_up       = 1'b1;
    int_n         = 1'b1;
  endtask

  initial int_n = 1'b1;

  // ---------------------------------------------------------------------------
  // Connection teardown by the driver
  // ---------------------------------------------------------------------------
  // The node forgets its WRITEs on the connection. Their DMAs stay open in the
  // reference model, which goes on judging whatever they still write.
  function automatic void close_connection(int connection);
    pending.delete(connection);
    unacked.delete(connection);
    expected_sends.delete(connection);
    write_ranges.delete(connection);
    resend_from[connection] = -1;
    to_check.delete();
    foreach (connection_list[k])
      if (connection_list[k] == connection) begin
        connection_list.delete(k);
        break;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Write range of each send
  // ---------------------------------------------------------------------------
  // A send may write the node's memory only from its remote va up to its
  // length, and zero padding counts as written. A range is dropped once its
  // bytes are all written or its send is forgotten.
  typedef struct {
    longint unsigned low;
    longint unsigned high;
    longint unsigned written;
  } write_range_t;

  write_range_t write_ranges[int][$];
  int           range_violations;

  function automatic void allow_range(int connection, longint unsigned va, int length);
    write_range_t range;
    range.low     = va;
    range.high    = va + length;
    range.written = 0;
    write_ranges[connection].push_back(range);
  endfunction

  function automatic void drop_range(int connection, longint unsigned va);
    if (!write_ranges.exists(connection)) return;
    foreach (write_ranges[connection][i])
      if (write_ranges[connection][i].low == va) begin
        write_ranges[connection].delete(i);
        return;
      end
  endfunction

  function automatic void check_range(int connection, int psn, longint unsigned va, int length);
    int found;
    found = -1;
    if (write_ranges.exists(connection))
      foreach (write_ranges[connection][i])
        if (found < 0 && va >= write_ranges[connection][i].low &&
            (va < write_ranges[connection][i].high || va == write_ranges[connection][i].low)) found = i;
    if (found < 0) begin
      range_violations++;
      check(1'b0, $sformatf("port %0d: WRITE psn %0d writes va 0x%012h+%0d outside every send posted", PORT, psn,
                            va, length));
      return;
    end
    if (va + length > write_ranges[connection][found].high) begin
      range_violations++;
      check(1'b0, $sformatf("port %0d: WRITE psn %0d writes va 0x%012h+%0d, %0d bytes past its send at 0x%012h+%0d",
                            PORT, psn, va, length, va + length - write_ranges[connection][found].high,
                            write_ranges[connection][found].low,
                            write_ranges[connection][found].high - write_ranges[connection][found].low));
    end
    write_ranges[connection][found].written += length;
    if (write_ranges[connection][found].written >= write_ranges[connection][found].high - write_ranges[connection][found].low)
      write_ranges[connection].delete(found);
  endfunction

endmodule
