// =============================================================================
// hlink_rx_train.sv : receive eye scan, word alignment and deskew
// =============================================================================
module hlink_rx_train
  import rnic_pkg::*;
#(
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [39:0]       raw,

  output logic [LANES-1:0]  delay_load_n,
  output logic [LANES-1:0]  delay_move,
  output logic              delay_direction,

  output logic [39:0]       symbol,
  output logic              aligned
);

  // ===========================================================================
  // Scan sizes
  // ===========================================================================
  // A DELAYF tap is about 25 ps, so 128 taps cover more than one 2 ns bit and
  // every scan sees at least one edge of the eye.
  localparam int TAPS         = SIM_SHORT ? 16 : 128;
  localparam int WINDOW       = SIM_SHORT ? 16 : 64;
  localparam int SETTLE       = 16;
  localparam int MIN_EYE      = SIM_SHORT ? 2 : 16;
  localparam int WORD_CYCLES  = 32;
  localparam int WORD_PASS    = 20;
  localparam int SKEW_CYCLES  = 32;
  localparam int VERIFY_MARKS = 8;
  localparam int TAP_W        = $clog2(TAPS);
  localparam int COUNT_W      = 8;

  localparam logic [3:0] FILL_NIBBLE = TRAIN_FILL[3:0];
  localparam logic [3:0] MARK_NIBBLE = TRAIN_MARK[3:0];

  // ===========================================================================
  // Control state
  // ===========================================================================
  typedef enum logic [3:0] {
    S_LOAD,
    S_SETTLE,
    S_MEASURE,
    S_SCORE,
    S_STEP,
    S_CENTRE,
    S_CENTRE_STEP,
    S_WORD,
    S_PICK,
    S_SKEW,
    S_DESKEW,
    S_VERIFY,
    S_LOCKED
  } state_t;

  state_t             state;
  logic [COUNT_W-1:0] count;
  logic [TAP_W:0]     tap;
  logic [1:0]         pulse_phase;
  logic [2:0]         phase;

  logic [LANES-1:0] lane_eye_ok;
  logic [LANES-1:0] lane_word_ok;
  logic [LANES-1:0] lane_mark_seen;
  logic [LANES-1:0] lane_move_due;
  logic [2:0]         reference_phase;

  logic       scan_clear;
  logic       measuring;
  logic       scoring;
  logic       word_clear;
  logic       word_counting;
  logic       skew_clear;
  logic       skew_search;
  logic       deskew_load;
  logic       move_strobe;
  logic       centre_mode;

  logic [3:0] mark_spacing;
  logic [3:0] verify_marks;
  logic       verify_started;
  logic       symbol_is_mark;

  assign delay_direction = 1'b0;

  assign scan_clear    = state == S_LOAD;
  assign measuring     = state == S_MEASURE;
  assign scoring       = state == S_SCORE;
  assign word_clear    = state == S_CENTRE_STEP && tap == (TAP_W+1)'(TAPS);
  assign word_counting = state == S_WORD;
  assign skew_clear    = state == S_PICK;
  assign skew_search   = state == S_SKEW;
  assign deskew_load   = state == S_DESKEW && count == COUNT_W'(2);
  assign centre_mode   = state == S_CENTRE_STEP;
  assign move_strobe   = (state == S_STEP || state == S_CENTRE_STEP) && pulse_phase[1] == 1'b0;

  always_ff @(posedge clk) begin
    phase <= phase + 3'd1;

    if (rst) begin
      state          <= S_LOAD;
      count          <= '0;
      tap            <= '0;
      pulse_phase    <= '0;
      aligned        <= 1'b0;
      delay_load_n   <= '0;
      verify_started <= 1'b0;
      verify_marks   <= '0;
      mark_spacing   <= '0;
    end else begin
      case (state)
        // Scan from tap 0
        S_LOAD: begin
          delay_load_n <= '0;
          tap          <= '0;
          count        <= count + 1'b1;
          if (count == COUNT_W'(3)) begin
            delay_load_n <= '1;
            count        <= '0;
            state        <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          count <= count + 1'b1;
          if (count == COUNT_W'(SETTLE - 1)) begin
            count <= '0;
            state <= S_MEASURE;
          end
        end

        S_MEASURE: begin
          count <= count + 1'b1;
          if (count == COUNT_W'(WINDOW - 1)) begin
            count <= '0;
            state <= S_SCORE;
          end
        end

        S_SCORE: begin
          if (tap == (TAP_W+1)'(TAPS - 1))
            state <= S_CENTRE;
          else
            state <= S_STEP;
        end

        // One MOVE pulse, two cycles high and two low
        S_STEP: begin
          pulse_phase <= pulse_phase + 2'd1;
          if (pulse_phase == 2'd3) begin
            tap   <= tap + 1'b1;
            state <= S_SETTLE;
          end
        end

        // Reload tap 0, then step each lane up to its own centre
        S_CENTRE: begin
          if (!(&lane_eye_ok)) begin
            state <= S_LOAD;
          end else begin
            delay_load_n <= '0;
            count        <= count + 1'b1;
            if (count == COUNT_W'(3)) begin
              delay_load_n <= '1;
              count        <= '0;
              tap          <= '0;
              pulse_phase  <= '0;
              state        <= S_CENTRE_STEP;
            end
          end
        end

        S_CENTRE_STEP: begin
          if (tap == (TAP_W+1)'(TAPS)) begin
            count <= '0;
            state <= S_WORD;
          end else begin
            pulse_phase <= pulse_phase + 2'd1;
            if (pulse_phase == 2'd3)
              tap <= tap + 1'b1;
          end
        end

        S_WORD: begin
          count <= count + 1'b1;
          if (count == COUNT_W'(SETTLE + WORD_CYCLES - 1)) begin
            count <= '0;
            state <= S_PICK;
          end
        end

        S_PICK: begin
          if (&lane_word_ok)
            state <= S_SKEW;
          else
            state <= S_LOAD;
        end

        S_SKEW: begin
          count <= count + 1'b1;
          if (&lane_mark_seen) begin
            count <= '0;
            state <= S_DESKEW;
          end else if (count == COUNT_W'(SKEW_CYCLES - 1)) begin
            count <= '0;
            state <= S_LOAD;
          end
        end

        // Offsets, then the latest lane, then the delays, one step a cycle
        S_DESKEW: begin
          count <= count + 1'b1;
          if (count == COUNT_W'(3)) begin
            count          <= '0;
            verify_started <= 1'b0;
            verify_marks   <= '0;
            state          <= S_VERIFY;
          end
        end

        // Marks exactly one training period apart on the deskewed symbol
        S_VERIFY: begin
          count <= count + 1'b1;
          if (symbol_is_mark) begin
            mark_spacing   <= 4'd1;
            verify_started <= 1'b1;
            if (verify_started) begin
              if (mark_spacing != 4'(TRAIN_PERIOD))
                state <= S_LOAD;
              else
                verify_marks <= verify_marks + 1'b1;
            end
          end else begin
            mark_spacing <= mark_spacing + 1'b1;
            if (verify_started && mark_spacing >= 4'(TRAIN_PERIOD))
              state <= S_LOAD;
          end
          if (verify_marks == 4'(VERIFY_MARKS)) begin
            aligned <= 1'b1;
            state   <= S_LOCKED;
          end else if (count == COUNT_W'(8 + TRAIN_PERIOD * (VERIFY_MARKS + 2))) begin
            state <= S_LOAD;
          end
        end

        S_LOCKED: ;

        default: state <= S_LOAD;
      endcase
    end
  end

  // ===========================================================================
  // Per-lane scan, alignment and skew
  // ===========================================================================
  logic [39:0]        deskewed;
  logic [4*LANES-1:0] lane_offsets;
  logic signed [3:0]  latest_offset;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [3:0]       nibble;
    logic [3:0]       nibble_prev;
    logic [3:0]       history [TRAIN_PERIOD];
    logic             error_seen;
    logic             mixed_seen;
    logic [TAP_W-1:0] run_start;
    logic [TAP_W:0]   run_length;
    logic [TAP_W:0]   run_longer;
    logic [TAP_W-1:0] best_start;
    logic [TAP_W:0]   best_length;
    logic [TAP_W:0]   centre;
    logic [5:0]       word_count [4];
    logic [1:0]       rotation;
    logic [3:0]       word;
    logic [3:0]       word_history [TRAIN_PERIOD];
    logic [2:0]       mark_phase;
    logic             mark_seen;
    logic [2:0]       lane_delay;

    // Input register and eye check against one training period earlier
    always_ff @(posedge clk) begin
      nibble      <= raw[4*k +: 4];
      nibble_prev <= nibble;
      history[0]  <= nibble;
      for (int i = 1; i < TRAIN_PERIOD; i++)
        history[i] <= history[i-1];
    end

    always_ff @(posedge clk) begin
      if (rst || state == S_SETTLE) begin
        error_seen <= 1'b0;
        mixed_seen <= 1'b0;
      end else if (measuring) begin
        if (nibble != history[TRAIN_PERIOD-1])
          error_seen <= 1'b1;
        if (nibble != 4'h0 && nibble != 4'hF)
          mixed_seen <= 1'b1;
      end
    end

    // Longest run of clean taps. The run length plus one is registered
    // during the measure window, in which the run does not change.
    always_ff @(posedge clk) begin
      run_longer <= run_length + 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst || scan_clear) begin
        run_start   <= '0;
        run_length  <= '0;
        best_start  <= '0;
        best_length <= '0;
      end else if (scoring) begin
        if (!error_seen && mixed_seen) begin
          if (run_length == '0)
            run_start <= tap[TAP_W-1:0];
          run_length <= run_longer;
          if (run_longer > best_length) begin
            best_length <= run_longer;
            best_start  <= (run_length == '0) ? tap[TAP_W-1:0] : run_start;
          end
        end else begin
          run_length <= '0;
        end
      end
    end

    assign centre         = {1'b0, best_start} + (best_length >> 1);
    assign lane_eye_ok[k] = best_length >= (TAP_W+1)'(MIN_EYE);
    assign lane_move_due[k] = !centre_mode || tap < centre;

    always_ff @(posedge clk) begin
      if (rst)
        delay_move[k] <= 1'b0;
      else
        delay_move[k] <= move_strobe && lane_move_due[k];
    end

    // Word boundary: the rotation that shows the fill nibble most often
    logic [7:0] window;
    assign window = {nibble, nibble_prev};

    always_ff @(posedge clk) begin
      if (rst || word_clear) begin
        for (int r = 0; r < 4; r++)
          word_count[r] <= '0;
      end else if (word_counting && count >= COUNT_W'(SETTLE)) begin
        for (int r = 0; r < 4; r++)
          if (window[r +: 4] == FILL_NIBBLE)
            word_count[r] <= word_count[r] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rotation        <= '0;
        lane_word_ok[k] <= 1'b0;
      end else if (word_clear) begin
        lane_word_ok[k] <= 1'b0;
      end else if (word_counting && count == COUNT_W'(SETTLE + WORD_CYCLES - 1)) begin
        lane_word_ok[k] <= 1'b0;
        for (int r = 0; r < 4; r++)
          if (word_count[r] >= 6'(WORD_PASS)) begin
            rotation        <= 2'(r);
            lane_word_ok[k] <= 1'b1;
          end
      end
    end

    always_ff @(posedge clk) begin
      word            <= window[{1'b0, rotation} +: 4];
      word_history[0] <= word;
      for (int i = 1; i < TRAIN_PERIOD; i++)
        word_history[i] <= word_history[i-1];
    end

    // Mark position in the training period, a mark follows a fill
    always_ff @(posedge clk) begin
      if (rst || skew_clear) begin
        mark_seen  <= 1'b0;
        mark_phase <= '0;
      end else if (skew_search && !mark_seen && word_history[0] == MARK_NIBBLE
                   && word_history[1] == FILL_NIBBLE) begin
        mark_seen  <= 1'b1;
        mark_phase <= phase;
      end
    end

    assign lane_mark_seen[k]          = mark_seen;
    if (k == 0) begin : g_reference
      assign reference_phase = mark_phase;
    end

    logic [2:0]        phase_difference;
    logic signed [3:0] lane_offset;

    assign phase_difference = mark_phase - reference_phase;

    always_ff @(posedge clk) begin
      lane_offset <= 4'($signed(phase_difference));
      if (rst)
        lane_delay <= '0;
      else if (deskew_load)
        lane_delay <= 3'(latest_offset - lane_offset);
    end

    assign lane_offsets[4*k +: 4] = lane_offset;

    assign deskewed[4*k +: 4] = word_history[lane_delay];
  end

  // ===========================================================================
  // Deskew
  // ===========================================================================
  // Marks are compared with lane 0 modulo one training period, so the skew
  // between lanes must stay below half a period (four symbols). The lane
  // that sees its mark latest gets no delay.
  // The largest offset is found from the set of offsets present, which is
  // two levels of logic instead of a chain of ten compares.
  logic [7:0] offset_present;

  always_comb begin
    offset_present = '0;
    for (int j = 0; j < LANES; j++)
      offset_present[lane_offsets[4*j +: 3] ^ 3'b100] = 1'b1;
  end

  always_ff @(posedge clk) begin
    latest_offset <= -4'sd4;
    for (int v = 1; v < 8; v++)
      if (offset_present[v])
        latest_offset <= 4'(v - 4);
  end

  always_ff @(posedge clk) begin
    symbol <= deskewed;
  end

  assign symbol_is_mark = symbol == TRAIN_MARK;

endmodule
