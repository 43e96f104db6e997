// =============================================================================
// ecc_pkg_tb.sv : translation entry encode and decode of ecc_pkg
// =============================================================================
`timescale 1ns / 1ps

module ecc_pkg_tb;
  import ecc_pkg::*;

  `include "unit_checks.svh"

  localparam int PAIRS = 4000;

  // decode result fields
  localparam int FAIL   = 65;
  localparam int SINGLE = 64;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The stored index is split over data bits 11:2 (index 9:0) and 56:48
  // (index 18:10), so a word read from another entry carries its own index.
  function automatic logic [63:0] entry_data(input logic [18:0] index, input logic [35:0] frame,
                                             input bit page_size);
    logic [63:0] data;
    data        = '0;
    data[0]     = 1'b1;
    data[1]     = page_size;
    data[11:2]  = index[9:0];
    data[47:12] = frame;
    data[56:48] = index[18:10];
    return data;
  endfunction

  function automatic logic [35:0] random_frame();
    return {$urandom, $urandom} & 36'hF_FFFF_FFFF;
  endfunction

  function automatic logic [18:0] random_index();
    return 19'($urandom);
  endfunction

  // an index mask of exactly `bits` ones
  function automatic logic [18:0] random_mask(input int bits);
    logic [18:0] mask;
    mask = '0;
    while ($countones(mask) < bits) mask[$urandom_range(0, 18)] = 1'b1;
    return mask;
  endfunction

  function automatic string difference_check(input int bits);
    if (bits == 1) return "index 1 bit apart";
    if (bits >= 5) return "index 5 or more bits apart";
    return $sformatf("index %0d bits apart", bits);
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  task automatic check_read_elsewhere(input logic [18:0] stored, input logic [18:0] read, input string name);
    logic [63:0] data;
    logic [7:0]  check_byte;
    logic [65:0] result;
    string       outcome;
    data       = entry_data(stored, random_frame(), 1'b0);
    check_byte = entry_check(data, stored);
    result     = entry_decode(data, check_byte, read);
    if (result[SINGLE]) outcome = "corrected";
    else outcome = "clean";
    check(result[FAIL], name,
          $sformatf("entry %0d read at %0d decodes as %s (data 0x%016h, check 0x%02h, out 0x%016h)", stored, read,
                    outcome, data, check_byte, result[63:0]));
  endtask

  task automatic check_own_entry(input logic [18:0] index);
    logic [63:0] data;
    logic [7:0]  check_byte;
    logic [71:0] word;
    logic [65:0] result;
    data       = entry_data(index, random_frame(), 1'($urandom));
    check_byte = entry_check(data, index);
    word       = {check_byte, data};
    result     = entry_decode(data, check_byte, index);
    check(!result[FAIL] && !result[SINGLE] && result[63:0] == data, "own index",
          $sformatf("entry %0d: 0x%017h, data 0x%016h", index, result, data));

    for (int bit_a = 0; bit_a < 72; bit_a++) begin
      logic [71:0] flipped;
      flipped = word;
      flipped[bit_a] = ~flipped[bit_a];
      result = entry_decode(flipped[63:0], flipped[71:64], index);
      check(!result[FAIL] && result[SINGLE] && result[63:0] == data, "single flip corrected",
            $sformatf("entry %0d bit %0d: 0x%017h, data 0x%016h", index, bit_a, result, data));
    end

    for (int bit_a = 0; bit_a < 72; bit_a++)
      for (int bit_b = bit_a + 1; bit_b < 72; bit_b++) begin
        logic [71:0] flipped;
        flipped = word;
        flipped[bit_a] = ~flipped[bit_a];
        flipped[bit_b] = ~flipped[bit_b];
        result = entry_decode(flipped[63:0], flipped[71:64], index);
        check(result[FAIL], "double flip",
              $sformatf("entry %0d bits %0d and %0d: 0x%017h", index, bit_a, bit_b, result));
      end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int bits = 1; bits <= 5; bits++) declare_check(difference_check(bits));
    declare_check("index 305052 holding 3245");
    declare_check("own index");
    declare_check("single flip corrected");
    declare_check("double flip");

    for (int bits = 1; bits <= 5; bits++)
      for (int pair = 0; pair < PAIRS; pair++) begin
        logic [18:0] stored;
        int          apart;
        stored = random_index();
        apart  = bits < 5 ? bits : $urandom_range(5, 19);
        check_read_elsewhere(stored, stored ^ random_mask(apart), difference_check(bits));
      end

    // the pair seen at the pins, with several frame numbers
    for (int round = 0; round < 64; round++)
      check_read_elsewhere(19'd3245, 19'd305052, "index 305052 holding 3245");

    check_own_entry(19'd3245);
    check_own_entry(19'd305052);
    check_own_entry(19'd0);
    check_own_entry(19'h7FFFF);
    for (int round = 0; round < 8; round++) check_own_entry(random_index());

    finish_checks("ecc_pkg");
  end

endmodule
