// Four-state check: no control output is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #2.7;
    forever #20 tck = ~tck;
  end

  logic [15:0] scan_out;
  logic flash_req_valid;
  logic [63:0] flash_req_data;
  logic flash_rsp_ready;
  logic code_req_valid;
  logic [31:0] code_req_id;
  logic code_rsp_ready;
  logic query_tready;
  logic result_tvalid;
  logic [63:0] result_tdata;
  logic result_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tdo;

  // Every input at a defined level
  ann_engine dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .flash_req_valid(flash_req_valid), .flash_req_ready(1'b1), .flash_req_data(flash_req_data),
    .flash_rsp_valid(1'b0), .flash_rsp_ready(flash_rsp_ready), .flash_rsp_data(256'd0),
    .flash_rsp_slot(3'd0), .flash_rsp_last(1'b0),
    .code_req_valid(code_req_valid), .code_req_ready(1'b1), .code_req_id(code_req_id),
    .code_rsp_valid(1'b0), .code_rsp_ready(code_rsp_ready), .code_rsp_data(128'd0),
    .query_tvalid(1'b0), .query_tready(query_tready), .query_tdata(128'd0), .query_tlast(1'b0),
    .result_tvalid(result_tvalid), .result_tready(1'b1), .result_tdata(result_tdata), .result_tlast(result_tlast),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo(tap_tdo));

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
