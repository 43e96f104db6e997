// =============================================================================
// sram_model.sv : pipelined ZBT synchronous SRAM, 1M x 36
// =============================================================================
`timescale 1ns / 1ps

module sram_model #(
  // SRAM figures, all assumed
  parameter real T_CO           = 3.5,
  parameter real T_DOH          = 1.5,
  parameter real T_CLZ          = 1.5,
  parameter real T_CHZ          = 3.0,
  parameter real T_OE           = 3.5,
  parameter real T_OELZ         = 0.0,
  parameter real T_OEHZ         = 3.0,
  parameter real T_SETUP        = 1.5,
  parameter real T_HOLD         = 0.5,

  // FPGA and board figures of the SRAM budget, all assumed
  parameter real ROUND_TRIP_MIN = 2.6,
  parameter real ROUND_TRIP_MAX = 5.7,
  parameter real CAPTURE_SETUP  = 0.3,
  parameter real CAPTURE_HOLD   = 0.3,
  parameter real INPUT_SKEW     = 1.9,
  parameter real DRIVE_MARGIN   = 3.5
) (
  input  logic        clk,
  input  logic        cke_n,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic [3:0]  bw_n,
  input  logic        we_n,
  input  logic        ce_n,
  input  logic        ce2,
  input  logic        ce3_n,
  input  logic        oe_n,
  input  logic        adv_n,
  input  logic        zz,
  input  logic        mode,

  // bench probes: the controller's capture clock, data drive enable and
  // SRAM side reset
  input  logic        capture_clk,
  input  logic        fpga_drive,
  input  logic        controller_reset
);
  import tb_pkg::*;

  localparam int KIND_CONFLICT = 0;
  localparam int KIND_WINDOW   = 1;
  localparam int KIND_ENABLE   = 2;
  localparam int KIND_FLOAT    = 3;
  localparam int KIND_TIMING   = 4;
  localparam int KINDS         = 5;

  localparam logic [1:0] OUT_HIGHZ   = 2'd0;
  localparam logic [1:0] OUT_UNKNOWN = 2'd1;
  localparam logic [1:0] OUT_VALID   = 2'd2;

  logic [35:0] mem[int unsigned];

  int  reads;
  int  writes;
  int  violations[KINDS];
  bit  quiet = 1'b0;   // the self-test counts violations itself
  real board_delay  = 0.0;
  real drive_margin = DRIVE_MARGIN;
  real input_skew   = INPUT_SKEW;

  initial begin
    foreach (violations[kind]) violations[kind] = 0;
    if ($value$plusargs("sram_board_delay_ns=%f", board_delay))
      $display("sram_model: %0.2f ns added to each board flight", board_delay);
    if ($value$plusargs("sram_drive_margin_ns=%f", drive_margin))
      $display("sram_model: drivers must be %0.2f ns apart", drive_margin);
    if ($value$plusargs("sram_input_skew_ns=%f", input_skew))
      $display("sram_model: input skew %0.2f ns", input_skew);
  end

  // ---------------------------------------------------------------------------
  // Contents and reports
  // ---------------------------------------------------------------------------
  function automatic logic [35:0] peek(int unsigned address);
    return mem.exists(address) ? mem[address] : 36'h0;
  endfunction

  function automatic void poke(int unsigned address, logic [35:0] value);
    mem[address] = value;
  endfunction

  function automatic void clear();
    mem.delete();
  endfunction

  // backdoor copy, as a word read from the wrong address would see it
  task automatic copy_words(int unsigned from, int unsigned to, int count);
    for (int i = 0; i < count; i++) mem[to + i] = peek(from + i);
  endtask

  function automatic void flag(int kind, string what);
    violations[kind]++;
    if (!quiet && violations[kind] <= 4) check(1'b0, {"SRAM: ", what});
  endfunction

  function automatic string summary();
    return $sformatf("reads %0d writes %0d, conflicts %0d, window misses %0d, OE# misses %0d, undriven writes %0d, setup or hold %0d",
                     reads, writes, violations[KIND_CONFLICT], violations[KIND_WINDOW], violations[KIND_ENABLE],
                     violations[KIND_FLOAT], violations[KIND_TIMING]);
  endfunction

  function automatic void do_write(logic [19:0] address, logic [3:0] lanes, logic [35:0] data);
    logic [35:0] word;
    word = peek(address);
    for (int lane = 0; lane < 4; lane++)
      if (!lanes[lane]) word[9 * lane +: 9] = data[9 * lane +: 9];
    mem[address] = word;
    writes++;
  endfunction

  // ---------------------------------------------------------------------------
  // Output enable
  // ---------------------------------------------------------------------------
  // OE# is asynchronous. The outputs leave high impedance T_OELZ after it
  // falls and carry valid data only T_OE after it, and they may drive until
  // T_OEHZ after it rises.
  logic    oe_on    = 1'b0;
  logic    oe_valid = 1'b0;
  realtime oe_fall_time = -1.0e9;
  realtime oe_rise_time = -1.0e9;

  always @(negedge oe_n) begin
    oe_fall_time = $realtime;
    fork
      begin
        automatic realtime fall = oe_fall_time;
        #(T_OELZ);
        if (!oe_n && oe_fall_time == fall) oe_on = 1'b1;
        #(T_OE - T_OELZ);
        if (!oe_n && oe_fall_time == fall) oe_valid = 1'b1;
      end
    join_none
  end

  always @(posedge oe_n) begin
    oe_rise_time = $realtime;
    oe_valid     = 1'b0;
    fork
      begin
        automatic realtime rise = oe_rise_time;
        #(T_OEHZ);
        if (oe_n && oe_rise_time == rise) oe_on = 1'b0;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Data bus
  // ---------------------------------------------------------------------------
  // Outside its valid window the output carries a random word, so a capture
  // on the wrong edge returns garbage as the part would.
  logic [1:0]  out_state = OUT_HIGHZ;
  logic [35:0] out_value;
  logic [35:0] noise;
  logic        sram_driving;

  assign sram_driving = (out_state != OUT_HIGHZ) && oe_on;
  assign dq = !sram_driving ? 36'bz : (out_state == OUT_VALID && oe_valid) ? out_value : noise;

  always @(out_state or oe_valid) noise = {4'($urandom), $urandom};

  // bus conflict
  realtime fpga_off_time = -1.0e9;
  realtime sram_off_time = -1.0e9;

  always @(fpga_drive) begin
    if (!fpga_drive)
      fpga_off_time = $realtime;
    else if (sram_driving)
      flag(KIND_CONFLICT, "FPGA drives the data bus while the SRAM drives it");
    else if ($realtime - sram_off_time < drive_margin)
      flag(KIND_CONFLICT, $sformatf("FPGA drives the data bus %0.2f ns after the SRAM released it",
                                    $realtime - sram_off_time));
  end

  always @(sram_driving) begin
    if (!sram_driving)
      sram_off_time = $realtime;
    else if (fpga_drive)
      flag(KIND_CONFLICT, "SRAM drives the data bus while the FPGA drives it");
    else if ($realtime - fpga_off_time < drive_margin)
      flag(KIND_CONFLICT, $sformatf("SRAM drives the data bus %0.2f ns after the FPGA released it",
                                    $realtime - fpga_off_time));
  end

  // ---------------------------------------------------------------------------
  // Setup and hold at the SRAM pins
  // ---------------------------------------------------------------------------
  // The bench has no board, so every input reaches the pins at the time the
  // FPGA register changes. The input skew covers the output and board skew
  // between the forwarded clock and any other input, in either direction.
  realtime control_change = -1.0e9;
  realtime address_change = -1.0e9;
  realtime data_change    = -1.0e9;
  realtime last_edge      = -1.0e9;
  realtime last_load_edge = -1.0e9;
  realtime last_data_edge = -1.0e9;

  always @(ce_n or we_n or adv_n or bw_n or cke_n) begin
    control_change = $realtime;
    if ($realtime - last_edge < T_HOLD + input_skew)
      flag(KIND_TIMING, $sformatf("control hold %0.2f ns after the clock edge", $realtime - last_edge));
  end

  always @(addr) begin
    address_change = $realtime;
    if ($realtime - last_load_edge < T_HOLD + input_skew)
      flag(KIND_TIMING, $sformatf("address hold %0.2f ns after the clock edge", $realtime - last_load_edge));
  end

  // The SRAM's own outputs are left out, a bus conflict being flagged apart.
  always @(dq) begin
    data_change = $realtime;
    if (!sram_driving && $realtime - last_data_edge < T_HOLD + input_skew)
      flag(KIND_TIMING, $sformatf("write data hold %0.2f ns after the clock edge", $realtime - last_data_edge));
  end

  // ---------------------------------------------------------------------------
  // Controller reset
  // ---------------------------------------------------------------------------
  // The controller's side reset drops every read between the pins and its
  // response register and cuts their OE short. A read that the reset meets
  // between its address edge and the end of its hold is therefore not
  // checked for OE. Every other read is.
  realtime reset_fall_time = -1.0e9;

  always @(negedge controller_reset) reset_fall_time = $realtime;

  // ---------------------------------------------------------------------------
  // Read capture window
  // ---------------------------------------------------------------------------
  // The bench knows the controller's capture clock. A word that leaves the
  // output register at one edge is valid at the capture register from T_CO
  // plus the longest round trip after that edge until T_DOH plus the
  // shortest round trip after the next one. One capture edge must fall
  // inside, less the register's own setup and hold.
  realtime capture_last   = -1.0e9;
  realtime capture_before = -1.0e9;

  always @(posedge capture_clk) begin
    capture_before = capture_last;
    capture_last   = $realtime;
  end

  task automatic check_window(logic [19:0] address, realtime issued, realtime loaded, realtime next_edge);
    realtime opens;
    realtime closes;
    bit      cancelled;
    opens  = loaded + T_CO + ROUND_TRIP_MAX + 2.0 * board_delay + CAPTURE_SETUP;
    closes = next_edge + T_DOH + ROUND_TRIP_MIN + 2.0 * board_delay - CAPTURE_HOLD;

    #(T_DOH);
    cancelled = controller_reset || reset_fall_time >= issued;
    if (!cancelled &&
        (oe_fall_time > loaded + T_CO - T_OE || (oe_rise_time > oe_fall_time && oe_rise_time < next_edge + T_DOH)))
      flag(KIND_ENABLE, $sformatf("read of 0x%05h due at %0t with OE# not low from %0.2f ns before it to the end of its hold",
                                  address, loaded + T_CO, T_OE));

    if (closes > $realtime) #(closes - $realtime);
    if (!(capture_last >= opens && capture_last <= closes) && !(capture_before >= opens && capture_before <= closes))
      flag(KIND_WINDOW, $sformatf("read of 0x%05h valid at the capture register from %0t to %0t, last capture edges at %0t and %0t",
                                  address, opens, closes, capture_before, capture_last));
  endtask

  // ---------------------------------------------------------------------------
  // Clock edge
  // ---------------------------------------------------------------------------
  // Address and controls are registered. A read is loaded into the output
  // register at the next edge and driven T_CO after it. Byte writes are taken
  // with the address and the write data two edges later. The write of an
  // edge is committed before the output register loads, so a read right
  // behind a write returns the new word.
  logic        burst_active = 1'b0;
  logic        burst_write;
  logic [19:0] burst_base;
  logic [1:0]  burst_count;
  logic        write_due[2]  = '{1'b0, 1'b0};
  logic [19:0] write_address[2];
  logic [3:0]  write_lanes[2];
  logic        read_due      = 1'b0;
  logic [19:0] read_address;
  realtime     read_time;
  logic        out_loaded    = 1'b0;
  logic [19:0] out_address;
  realtime     out_issued;
  realtime     out_time;

  // CKE high and ZZ high are taken as a deselect. Both are tied on the board.
  always @(posedge clk) begin
    logic        selected;
    logic        is_read;
    logic        is_write;
    logic        loaded_before;
    logic [19:0] address_before;
    realtime     issued_time;
    realtime     loaded_time;
    logic [19:0] address;
    logic [1:0]  offset;

    if ($realtime - control_change < T_SETUP + input_skew)
      flag(KIND_TIMING, $sformatf("control setup %0.2f ns before the clock edge", $realtime - control_change));

    // late write data
    if (write_due[1]) begin
      if (!fpga_drive)
        flag(KIND_FLOAT, $sformatf("write data of 0x%05h taken while the FPGA does not drive the bus", write_address[1]));
      if ($realtime - data_change < T_SETUP + input_skew)
        flag(KIND_TIMING, $sformatf("write data setup %0.2f ns before the clock edge", $realtime - data_change));
      do_write(write_address[1], write_lanes[1], dq);
      last_data_edge = $realtime;
    end

    // output register
    loaded_before  = out_loaded;
    address_before = out_address;
    issued_time    = out_issued;
    loaded_time    = out_time;
    out_loaded     = read_due;
    if (read_due) begin
      out_address = read_address;
      out_issued  = read_time;
      out_time    = $realtime;
    end

    fork
      begin
        automatic logic        now_loaded = out_loaded;
        automatic logic [35:0] word       = peek(out_address);
        automatic logic        old_loaded = loaded_before;
        if (old_loaded) begin
          #(T_DOH);
          out_state = OUT_UNKNOWN;
          if (now_loaded) begin
            #(T_CO - T_DOH);
            out_value = word;
            out_state = OUT_VALID;
          end else begin
            #(T_CHZ - T_DOH);
            out_state = OUT_HIGHZ;
          end
        end else if (now_loaded) begin
          #(T_CLZ);
          out_state = OUT_UNKNOWN;
          #(T_CO - T_CLZ);
          out_value = word;
          out_state = OUT_VALID;
        end
      end
    join_none

    if (loaded_before) begin
      fork
        check_window(address_before, issued_time, loaded_time, $realtime);
      join_none
    end

    // command decode
    selected = !ce_n && ce2 && !ce3_n && !cke_n && !zz;
    is_read  = 1'b0;
    is_write = 1'b0;
    address  = addr;
    if (!adv_n) begin
      burst_active = selected;
      if (selected) begin
        burst_write = !we_n;
        burst_base  = addr;
        burst_count = '0;
        is_write    = !we_n;
        is_read     = we_n;
        if ($realtime - address_change < T_SETUP + input_skew)
          flag(KIND_TIMING, $sformatf("address setup %0.2f ns before the clock edge", $realtime - address_change));
        last_load_edge = $realtime;
      end
    end else if (burst_active) begin
      burst_count = burst_count + 2'd1;
      offset      = mode ? (burst_base[1:0] ^ burst_count) : (burst_base[1:0] + burst_count);
      address     = {burst_base[19:2], offset};
      is_write    = burst_write;
      is_read     = !burst_write;
    end

    write_due[1]     = write_due[0];
    write_address[1] = write_address[0];
    write_lanes[1]   = write_lanes[0];
    write_due[0]     = is_write;
    write_address[0] = address;
    write_lanes[0]   = bw_n;
    read_due         = is_read;
    read_address     = address;
    read_time        = $realtime;
    if (is_read) reads++;
    last_edge = $realtime;
  end

endmodule
