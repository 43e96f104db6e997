// =============================================================================
// ref_model_selftest.sv : legal and illegal traces against the model
// =============================================================================
`timescale 1ns / 1ps

module ref_model_selftest;
  import ref_model_pkg::*;

  rnic_ref_model model;
  int            passed;
  int            failed;

  // one step: a legal event must give no error, an illegal one exactly one
  task automatic expect_result(string what, string result, bit legal);
    if (legal == (result == "")) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", what, result == "" ? "violation not flagged" : result);
    end
  endtask

  initial begin
    longint unsigned pages_a[$];
    longint unsigned pages_b[$];
    longint unsigned pa;
    logic [71:0]     entry;
    logic [65:0]     decoded;
    int              handle_a, handle_b, handle_c;
    int unsigned     key_a, key_b, epoch;
    int              dma_a, dma_b, dma_c, dma_r;

    model = new("selftest");

    // registration of index 5, va not page aligned
    pages_a = '{64'h100, 64'h101, 64'h2_0000_0200};
    handle_a = model.registration_issued(5, 48'h1000_0800, 1'b1, 1'b1, 1'b0, 1000, 3, pages_a);
    key_a = {13'd0, 8'd1, 11'd5};
    expect_result("registration accepted", model.registration_result(1'b1, 1, key_a), 1'b1);
    entry   = model.expected_entry(handle_a, 2);
    decoded = ecc_pkg::entry_decode(entry[63:0], entry[71:64], 19'd1002);
    expect_result("entry decodes clean", decoded[65:64] == 2'b00 && decoded[47:12] == 36'h2_0000_0200 ?
                  "" : "entry check bits wrong", 1'b1);
    decoded = ecc_pkg::entry_decode(entry[63:0], entry[71:64], 19'd1003);
    expect_result("entry at wrong index", decoded[65] ? "double" : "", 1'b0);
    expect_result("translate", model.translate(key_a, 48'h1000_2010, pa) && pa == 48'h2_0000_0200_010 ?
                  "" : $sformatf("pa 0x%012h", pa), 1'b1);

    // second registration on index 6, read only
    pages_b = '{64'h300};
    handle_b = model.registration_issued(6, 48'h2000_0000, 1'b1, 1'b0, 1'b0, 2000, 1, pages_b);
    key_b = {13'd0, 8'd1, 11'd6};
    expect_result("registration b", model.registration_result(1'b1, 1, key_b), 1'b1);

    // legal traffic
    dma_a = model.dma_started(key_a, 48'h1000_0900, 5000, 1'b1, 0);
    expect_result("write page 0", model.host_access(1'b1, 48'h100_900, 256, 1, 0), 1'b1);
    expect_result("write page 1", model.host_access(1'b1, 48'h101_000, 256, 1, 1), 1'b1);
    expect_result("write wrong pfn", model.host_access(1'b1, 48'h102_000, 16, 1, 2), 1'b0);
    expect_result("write twice by seq", model.host_access(1'b1, 48'h101_100, 16, 1, 1), 1'b0);
    expect_result("same bytes again", model.host_access(1'b1, 48'h100_900, 16, 1, 3), 1'b0);
    expect_result("read through write DMA", model.host_access(1'b0, 48'h101_200, 16, 1, 4), 1'b0);
    expect_result("crossing a page", model.host_access(1'b1, 48'h100_FF0, 32, 1, 5), 1'b0);
    dma_r = model.dma_started(key_b, 48'h2000_0100, 64, 1'b0, 1);
    expect_result("read by transmit", model.host_access(1'b0, 48'h300_100, 64, 1, 6), 1'b1);
    expect_result("read widened to words", model.host_access(1'b0, 48'h300_0F8, 8, 1, 7), 1'b0);
    dma_c = model.dma_started(key_b, 48'h2000_0100, 64, 1'b1, 1);
    expect_result("write without right", model.host_access(1'b1, 48'h300_100, 8, 1, 8), 1'b0);

    // valid index refuses a new registration
    handle_c = model.registration_issued(5, 48'h3000_0000, 1'b1, 1'b1, 1'b0, 3000, 1, pages_b);
    expect_result("valid index accepted", model.registration_result(1'b1, 2, {13'd0, 8'd2, 11'd5}), 1'b0);

    // DMA b on index 6 starts before the invalidate of index 5
    dma_b = model.dma_started(key_b, 48'h2000_0000, 64, 1'b0, 2);
    expect_result("read b", model.host_access(1'b0, 48'h300_000, 32, 1, 9), 1'b1);
    pages_b = '{64'h500};
    handle_c = model.registration_issued(9, 48'h6000_0000, 1'b0, 1'b1, 1'b0, 6000, 1, pages_b);
    expect_result("registration of index 9", model.registration_result(1'b1, 1, {13'd0, 8'd1, 11'd9}), 1'b1);
    dma_b = model.dma_started({13'd0, 8'd1, 11'd9}, 48'h6000_0000, 64, 1'b1, 3);
    expect_result("write on index 9", model.host_access(1'b1, 48'h500_000, 8, 1, 10), 1'b1);
    pages_b = '{64'h400};

    epoch = model.invalidate_sent(5, 1);
    expect_result("first epoch is zero", epoch == 0 ? "" : "epoch", 1'b1);
    expect_result("write before retire", model.host_access(1'b1, 48'h101_400, 64, 1, 11), 1'b1);
    expect_result("retire ahead of E", model.retire_delivered(32'd1), 1'b0);
    expect_result("retire epoch 0", model.retire_delivered(32'd0), 1'b1);
    expect_result("write after retire", model.host_access(1'b1, 48'h101_500, 64, 1, 12), 1'b0);
    expect_result("older DMA after fence", model.host_access(1'b1, 48'h500_008, 8, 1, 13), 1'b0);
    expect_result("retire back", model.retire_delivered(32'hFFFF_FFFF), 1'b0);
    expect_result("older RETIRED read", model.retire_delivered(32'hFFFF_FFFF, 1'b1), 1'b1);
    expect_result("EPOCH read", model.epoch_read(32'd1), 1'b1);
    expect_result("EPOCH ahead", model.epoch_read(32'd2), 1'b0);

    // re-registration of index 5 after its retire, then an SRAM reset in flight
    handle_c = model.registration_issued(5, 48'h1000_0000, 1'b0, 1'b1, 1'b0, 1000, 1, pages_b);
    expect_result("reuse after retire", model.registration_result(1'b1, 2, {13'd0, 8'd2, 11'd5}), 1'b1);
    expect_result("stale generation", model.translate({13'd0, 8'd1, 11'd5}, 48'h1000_0000, pa) ?
                  "translated" : "", 1'b1);
    handle_c = model.registration_issued(7, 48'h5000_0000, 1'b0, 1'b1, 1'b0, 4000, 1, pages_b);
    model.sram_reset();
    expect_result("registration across SRAM reset", model.registration_result(1'b1, 1, {13'd0, 8'd1, 11'd7}), 1'b0);
    handle_c = model.registration_issued(8, 48'h5000_0000, 1'b0, 1'b1, 1'b0, 5000, 1, pages_b);
    expect_result("wrong generation", model.registration_result(1'b1, 3, {13'd0, 8'd3, 11'd8}), 1'b0);

    // a write DMA may not continue across a link drop
    dma_c = model.dma_started({13'd0, 8'd2, 11'd5}, 48'h1000_0000, 512, 1'b1, 0);
    expect_result("new key write", model.host_access(1'b1, 48'h400_000, 256, 1, 14), 1'b1);
    model.link_session_change(2);
    expect_result("write in new session", model.host_access(1'b1, 48'h400_100, 256, 2, 0), 1'b0);
    expect_result("untranslated write", model.host_access(1'b1, 48'h7000_0000, 16, 2, 1), 1'b0);
    model.allow_region(48'h7000_0000, 4096, 1'b1, 1'b1, "completion ring");
    expect_result("ring write", model.host_access(1'b1, 48'h7000_0000, 16, 2, 2), 1'b1);

    // core reset sweeps every key and restarts E
    model.core_reset();
    expect_result("E after core reset", model.epoch_read(32'd0), 1'b1);
    dma_c = model.dma_started({13'd0, 8'd2, 11'd5}, 48'h1000_0000, 64, 1'b1, 0);
    expect_result("swept key", model.host_access(1'b1, 48'h400_000, 8, 3, 0), 1'b0);

    $display("model errors recorded: %0d", model.error_count());
    if (model.error_count() != 18) begin
      $display("FAIL model recorded %0d errors, the trace holds 18 illegal events", model.error_count());
      failed++;
    end else passed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ref_model_selftest failed");
    $finish;
  end

endmodule
