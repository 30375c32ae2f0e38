// Four-state check: no control output is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  `include "engine_clocks.svh"

  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  logic trst_n  = 1'b0;

  // Every input at a defined level
  wire        test_mode       = 1'b0;
  wire        scan_en         = 1'b0;
  wire [15:0] scan_in         = 16'd0;
  wire        flash_req_ready = 1'b1;
  wire        code_req_ready  = 1'b1;
  wire        result_tready   = 1'b1;
  wire        tap_tms         = 1'b1;
  wire        tap_tdi         = 1'b0;

  `include "engine_hookup.svh"

  int errors = 0;

  task automatic check(string when);
    logic [15:0] bad;
    bad = {$isunknown(flash_req_valid), $isunknown(flash_rsp_ready), $isunknown(code_req_valid),
           $isunknown(code_rsp_ready), $isunknown(query_tready), $isunknown(result_tvalid),
           $isunknown(result_tlast), $isunknown(apb_pready), $isunknown(apb_pslverr), $isunknown(tap_tdo),
           $isunknown(scan_out), 5'd0};
    if (bad != 0) begin
      errors++;
      $display("UNKNOWN %s at %0t: flash_req_valid %b flash_rsp_ready %b code_req_valid %b code_rsp_ready %b",
               when, $realtime, flash_req_valid, flash_rsp_ready, code_req_valid, code_rsp_ready);
      $display("  query_tready %b result_tvalid %b result_tlast %b apb_pready %b apb_pslverr %b tap_tdo %b scan_out %b",
               query_tready, result_tvalid, result_tlast, apb_pready, apb_pslverr, tap_tdo, scan_out);
    end
  endtask

  task automatic watch(string when, int count);
    repeat (count) begin
      @(negedge clk);
      check(when);
    end
  endtask

  initial begin
    // All three resets together, each for more than its minimum
    repeat (16) @(negedge clk);
    repeat (2) @(negedge tck);
    check("at the end of the power-up resets");
    trst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watch("after the power-up resets", 400);

    // Each reset alone
    rst_n = 1'b0;
    watch("in rst_n alone", 10);
    rst_n = 1'b1;
    watch("after rst_n alone", 200);

    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    check("in presetn alone");
    presetn = 1'b1;
    watch("after presetn alone", 200);

    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    check("in trst_n alone");
    trst_n = 1'b1;
    watch("after trst_n alone", 200);

    if (errors == 0)
      $display("XCHECK PASS");
    else begin
      $error("%0d checks found an unknown control output", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
