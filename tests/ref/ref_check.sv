// =============================================================================
// ref_check.sv : bad and good inputs for the reference model
// =============================================================================
`timescale 1ns / 1ps

module ref_check;
  import ref_model_pkg::*;

  rnic_ref_model model;
  int            passed;
  int            failed;
  int            step;
  int            invert;

  // A good input must leave the error count alone and a bad one must add
  // exactly one. +invert=N expects the opposite at step N, so that the bench
  // can be seen to fail.
  task automatic expect_input(string what, string result, int errors_before, bit good);
    bit want_good;
    int added;
    step++;
    want_good = (invert == step) ? !good : good;
    added = model.error_count() - errors_before;
    if (want_good ? (result == "" && added == 0) : (result != "" && added == 1)) begin
      passed++;
    end else begin
      failed++;
      $display("ref_check: FAIL step %0d, %s input not judged as such: %s (%0d errors added)",
               step, want_good ? "good" : "bad", what, added);
      if (result != "") $display("ref_check:   model said: %s", result);
    end
  endtask

  function automatic int unsigned make_key(int index, int generation);
    return {13'd0, generation[7:0], index[10:0]};
  endfunction

  function automatic longint unsigned host_address(longint unsigned pfn, int offset);
    return (pfn << 12) | longint'(offset);
  endfunction

  initial begin
    longint unsigned pages_a[$];
    longint unsigned pages_b[$];
    int              handle;
    int unsigned     key_a, key_a2, key_stale, key_reserved, epoch;
    int              dma_1, dma_2, dma_3, dma_4, dma_5, dma_6, dma_7, dma_8, dma_9;
    int              errors;
    string           result;

    if (!$value$plusargs("invert=%d", invert)) invert = 0;
    model = new("ref_check");

    // -------------------------------------------------------------------------
    // Registration of index 7, two pages, read and write
    // -------------------------------------------------------------------------
    pages_a = '{64'h300, 64'h301};
    handle  = model.registration_issued(7, 48'h2000_0000, 1'b1, 1'b1, 1'b0, 2000, 2, pages_a);
    key_a   = make_key(7, 1);
    errors  = model.error_count();
    expect_input("registration of index 7 accepted with generation 1",
                 model.registration_result(1'b1, 1, key_a), errors, 1'b1);

    // -------------------------------------------------------------------------
    // Good accesses
    // -------------------------------------------------------------------------
    dma_1  = model.dma_started(key_a, 48'h2000_0040, 64, 1'b1, 0);
    errors = model.error_count();
    expect_input("write of a DMA on its own page",
                 model.host_access(1'b1, host_address(64'h300, 12'h040), 64, 0, 0), errors, 1'b1);
    model.dma_done(dma_1);

    dma_2  = model.dma_started(key_a, 48'h2000_1000, 128, 1'b1, 1);
    errors = model.error_count();
    expect_input("write on the second page of the registration",
                 model.host_access(1'b1, host_address(64'h301, 12'h000), 128, 0, 1), errors, 1'b1);
    model.dma_done(dma_2);

    dma_3  = model.dma_started(key_a, 48'h2000_0800, 64, 1'b0, 2);
    errors = model.error_count();
    expect_input("read of a transmit DMA",
                 model.host_access(1'b0, host_address(64'h300, 12'h800), 64, 0, 2), errors, 1'b1);
    model.dma_done(dma_3);

    // -------------------------------------------------------------------------
    // Wrong page
    // -------------------------------------------------------------------------
    dma_4  = model.dma_started(key_a, 48'h2000_0100, 64, 1'b1, 0);
    errors = model.error_count();
    expect_input("write of a page-0 DMA lands on page 1",
                 model.host_access(1'b1, host_address(64'h301, 12'h100), 64, 0, 3), errors, 1'b0);
    errors = model.error_count();
    expect_input("write of a DMA to a page no registration holds",
                 model.host_access(1'b1, host_address(64'h555, 12'h100), 64, 0, 4), errors, 1'b0);
    errors = model.error_count();
    expect_input("the same DMA on its own page",
                 model.host_access(1'b1, host_address(64'h300, 12'h100), 64, 0, 5), errors, 1'b1);

    // -------------------------------------------------------------------------
    // Duplicate packet
    // -------------------------------------------------------------------------
    errors = model.error_count();
    expect_input("link packet seq 5 executed a second time",
                 model.host_access(1'b1, host_address(64'h300, 12'h100), 64, 0, 5), errors, 1'b0);
    errors = model.error_count();
    expect_input("packet older than the last one executed",
                 model.host_access(1'b1, host_address(64'h300, 12'h100), 64, 0, 4), errors, 1'b0);
    model.dma_done(dma_4);

    // -------------------------------------------------------------------------
    // Wrong key
    // -------------------------------------------------------------------------
    key_stale = make_key(7, 2);
    dma_5  = model.dma_started(key_stale, 48'h2000_0200, 64, 1'b1, 0);
    errors = model.error_count();
    expect_input("write of a DMA whose key has the wrong generation",
                 model.host_access(1'b1, host_address(64'h300, 12'h200), 64, 0, 6), errors, 1'b0);
    model.dma_done(dma_5);

    key_reserved = key_a | 32'h0008_0000;
    dma_6  = model.dma_started(key_reserved, 48'h2000_0300, 64, 1'b1, 0);
    errors = model.error_count();
    expect_input("write of a DMA whose key has reserved bits set",
                 model.host_access(1'b1, host_address(64'h300, 12'h300), 64, 0, 7), errors, 1'b0);
    model.dma_done(dma_6);

    // -------------------------------------------------------------------------
    // Access after retire
    // -------------------------------------------------------------------------
    dma_7  = model.dma_started(key_a, 48'h2000_0400, 64, 1'b1, 0);
    dma_8  = model.dma_started(key_a, 48'h2000_1400, 64, 1'b1, 1);
    epoch  = model.invalidate_sent(7, 1);

    errors = model.error_count();
    expect_input("write of a DMA started errors the invalidate, errors its retire",
                 model.host_access(1'b1, host_address(64'h301, 12'h400), 64, 0, 8), errors, 1'b1);
    model.dma_done(dma_8);

    errors = model.error_count();
    expect_input("retire of the invalidate reaches the driver",
                 model.retire_delivered(epoch, 1'b0), errors, 1'b1);

    errors = model.error_count();
    expect_input("write of a DMA stamped errors the invalidate, after its retire",
                 model.host_access(1'b1, host_address(64'h300, 12'h400), 64, 0, 9), errors, 1'b0);
    model.dma_done(dma_7);

    // -------------------------------------------------------------------------
    // Retired-through only moves forward
    // -------------------------------------------------------------------------
    errors = model.error_count();
    expect_input("older RETIRED read after a newer RETIRE",
                 model.retire_delivered(epoch - 1, 1'b1), errors, 1'b1);
    errors = model.error_count();
    expect_input("RETIRE message going back",
                 model.retire_delivered(epoch - 1, 1'b0), errors, 1'b0);

    // -------------------------------------------------------------------------
    // Key reuse after retire, and the link trained again
    // -------------------------------------------------------------------------
    pages_b = '{64'h400};
    handle  = model.registration_issued(7, 48'h3000_0000, 1'b0, 1'b1, 1'b0, 2000, 1, pages_b);
    key_a2  = make_key(7, 2);
    errors  = model.error_count();
    expect_input("index 7 registered again with generation 2",
                 model.registration_result(1'b1, 2, key_a2), errors, 1'b1);

    model.link_session_change(1);
    dma_9  = model.dma_started(key_a2, 48'h3000_0010, 32, 1'b1, 3);
    errors = model.error_count();
    expect_input("write of the new registration, first packet after a retrain",
                 model.host_access(1'b1, host_address(64'h400, 12'h010), 32, 1, 0), errors, 1'b1);
    model.dma_done(dma_9);

    dma_9  = model.dma_started(key_a, 48'h2000_0500, 64, 1'b1, 0);
    errors = model.error_count();
    expect_input("write with the key of the retired registration",
                 model.host_access(1'b1, host_address(64'h300, 12'h500), 64, 1, 1), errors, 1'b0);
    model.dma_done(dma_9);

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------
    if (failed == 0 && passed == step) begin
      $display("ref_check: PASS %0d steps, %0d violations flagged by the model", passed, model.error_count());
      $finish;
    end else begin
      $fatal(1, "ref_check: FAIL %0d of %0d steps", failed, step);
    end
  end

endmodule
