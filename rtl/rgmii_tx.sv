// =============================================================================
// rgmii_tx.sv : RGMII transmit framing and output cells
// =============================================================================
module rgmii_tx (
  input  logic        gtx_clk,
  input  logic        gtx_rst,

  input  logic        fifo_hold,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word,
  input  logic        token_valid,
  output logic        token_ready,
  input  logic [11:0] token,

  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc
);

  localparam int MIN_DATA = 60;
  localparam int GAP      = 12;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREAMBLE,
    S_DATA,
    S_PAD,
    S_FCS,
    S_GAP,
    S_DROP
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [10:0] sent;
  logic [10:0] frame_bytes;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  data_byte;
  logic [7:0]  pad_byte;

  logic [7:0]  out_byte;
  logic        out_en;
  logic        out_er;

  // The data byte has no reset, so it takes a power-up value to keep the
  // pins known while the port idles
  initial out_byte = '0;

  // ===========================================================================
  // Byte selection
  // ===========================================================================
  logic last_data;
  logic word_done;
  logic stalled;

  // The last-byte and pop flags are registers kept with the byte count, so
  // the word pop starts from flops.
  logic [10:0] left;
  logic        left_one;
  logic        pop_due;

  assign data_byte = word[8 * sent[1:0] +: 8];
  assign last_data = left_one;
  assign stalled   = (state == S_DATA) && !word_valid;
  assign word_done = (state == S_DATA) && word_valid && pop_due;

  // The FCS is folded in from the output register one cycle late, which
  // keeps the FIFO read and byte select out of the CRC path. The first FCS
  // byte therefore takes the not yet registered result.
  logic crc_pending;

  assign pad_byte = out_byte;

  mac_crc32 fcs (
    .crc_in  (crc),
    .data    (pad_byte),
    .crc_out (crc_next)
  );

  // A bad token stands for a multiple of four bytes already in the FIFO.
  // The words still to drop are counted down with a registered zero flag.
  logic [8:0] drop_words;
  logic       drop_zero;
  logic       drop_done;

  assign drop_done   = (state == S_DROP) && drop_zero;
  assign word_ready  = word_done || ((state == S_DROP) && !drop_done && word_valid);
  assign token_ready = ((state == S_DATA) && word_done && last_data) || drop_done;

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  always_ff @(posedge gtx_clk) begin
    if (gtx_rst || fifo_hold) begin
      state  <= S_IDLE;
      out_en <= 1'b0;
      out_er <= 1'b0;
      step   <= '0;
      sent   <= '0;
    end else begin
      out_en      <= 1'b0;
      out_er      <= 1'b0;
      crc_pending <= 1'b0;
      if (crc_pending)
        crc <= crc_next;

      case (state)
        S_IDLE: begin
          step        <= '0;
          sent        <= '0;
          crc         <= 32'hFFFF_FFFF;
          frame_bytes <= token[10:0];
          left        <= token[10:0];
          left_one    <= token[10:0] == 11'd1;
          pop_due     <= token[10:0] == 11'd1;
          drop_words  <= token[10:2];
          drop_zero   <= token[10:2] == '0;
          if (token_valid)
            state <= state_t'(token[11] ? S_PREAMBLE : S_DROP);
        end

        // Seven preamble bytes and the SFD
        S_PREAMBLE: begin
          out_en   <= 1'b1;
          out_byte <= (step == 4'd7) ? 8'hD5 : 8'h55;
          step     <= step + 1'b1;
          if (step == 4'd7)
            state <= state_t'((frame_bytes == '0) ? S_PAD : S_DATA);
        end

        // A late word is covered with error bytes, which the PHY sends as a
        // coding error so that the frame is rejected.
        S_DATA: begin
          out_en   <= 1'b1;
          out_er   <= stalled;
          out_byte <= data_byte;
          if (!stalled) begin
            crc_pending <= 1'b1;
            sent        <= sent + 1'b1;
            left        <= left - 1'b1;
            left_one    <= left == 11'd2;
            pop_due     <= (sent[1:0] == 2'd2) || (left == 11'd2);
            if (last_data)
              state <= state_t'(((sent + 1'b1) < 11'(MIN_DATA)) ? S_PAD : S_FCS);
          end
          step <= '0;
        end

        S_PAD: begin
          out_en   <= 1'b1;
          out_byte    <= 8'h00;
          crc_pending <= 1'b1;
          sent        <= sent + 1'b1;
          if ((sent + 1'b1) >= 11'(MIN_DATA))
            state <= S_FCS;
        end

        S_FCS: begin
          out_en   <= 1'b1;
          out_byte <= (step == 4'd0) ? ~crc_next[7:0] : ~crc[8 * step[1:0] +: 8];
          step     <= step + 1'b1;
          if (step == 4'd3) begin
            step  <= '0;
            state <= S_GAP;
          end
        end

        // One more idle cycle is spent in S_IDLE
        S_GAP: begin
          step <= step + 1'b1;
          if (step == 4'(GAP - 2))
            state <= S_IDLE;
        end

        default: begin
          if (drop_done) begin
            state <= S_IDLE;
          end else if (word_valid) begin
            drop_words <= drop_words - 1'b1;
            drop_zero  <= drop_words == 9'd1;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Output cells
  // ===========================================================================
  // TXC leaves in phase with the data. The PHY's own transmit clock delay
  // supplies the skew, so the clock uses the same DDR cell as the data.
  logic [4:0] rise;
  logic [4:0] fall;
  logic [4:0] pad_out;

  assign rise = {out_en, out_byte[3:0]};
  assign fall = {out_en ^ out_er, out_byte[7:4]};

  for (genvar i = 0; i < 5; i++) begin : g_drive
    ODDRX1F drive (
      .SCLK (gtx_clk),
      .RST  (1'b0),
      .D0   (rise[i]),
      .D1   (fall[i]),
      .Q    (pad_out[i])
    );
  end

  ODDRX1F clock_drive (
    .SCLK (gtx_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  assign rgmii_txd    = pad_out[3:0];
  assign rgmii_tx_ctl = pad_out[4];

endmodule
