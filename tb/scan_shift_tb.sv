// Scan shift flush of all 16 chains on a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS         = 16;
  localparam realtime HALF_PERIOD  = 5.0;
  localparam realtime SAMPLE_AHEAD = 1.0;
  localparam int    REPEAT_BITS    = 128;
  localparam int    RANDOM_BITS    = 1024;
  localparam real   SPREAD_LIMIT   = 2.0;
  localparam int    POWER_CYCLES   = 200;

  // clk and pclk run from one tester clock in shift
  logic tester_clock = 1'b0;

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         flash_req_valid;
  logic [63:0]  flash_req_data;
  logic         flash_rsp_ready;
  logic         code_req_valid;
  logic [31:0]  code_req_id;
  logic         code_rsp_ready;
  logic         query_tready;
  logic         result_tvalid;
  logic [63:0]  result_tdata;
  logic         result_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tdo;

  ann_engine dut (
    .clk             (tester_clock),
    .rst_n           (1'b1),
    .pclk            (tester_clock),
    .presetn         (1'b1),
    .tck             (1'b0),
    .trst_n          (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .flash_req_valid (flash_req_valid),
    .flash_req_ready (1'b0),
    .flash_req_data  (flash_req_data),
    .flash_rsp_valid (1'b0),
    .flash_rsp_ready (flash_rsp_ready),
    .flash_rsp_data  (256'd0),
    .flash_rsp_slot  (3'd0),
    .flash_rsp_last  (1'b0),
    .code_req_valid  (code_req_valid),
    .code_req_ready  (1'b0),
    .code_req_id     (code_req_id),
    .code_rsp_valid  (1'b0),
    .code_rsp_ready  (code_rsp_ready),
    .code_rsp_data   (128'd0),
    .query_tvalid    (1'b0),
    .query_tready    (query_tready),
    .query_tdata     (128'd0),
    .query_tlast     (1'b0),
    .result_tvalid   (result_tvalid),
    .result_tready   (1'b0),
    .result_tdata    (result_tdata),
    .result_tlast    (result_tlast),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tap_tms         (1'b1),
    .tap_tdi         (1'b0),
    .tap_tdo         (tap_tdo)
  );

  int errors = 0;

  task automatic miss(input string text);
    errors++;
    $error("%s", text);
  endtask

  task automatic shift_cycle(input logic [15:0] data, output logic [15:0] observed);
    scan_in = data;
    #(HALF_PERIOD - SAMPLE_AHEAD);
    observed = scan_out;
    #(SAMPLE_AHEAD);
    tester_clock = 1'b1;
    #(HALF_PERIOD);
    tester_clock = 1'b0;
  endtask

  // Power run: random fill through every chain, then a dumped window of random shift
  task automatic power_run(input string vcd, input int fill);
    logic [15:0] unused;
    $dumpfile(vcd);
    $dumpvars(1, dut);
    $dumpoff;
    repeat (fill)
      shift_cycle(16'($urandom()), unused);
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    $dumpon;
    repeat (POWER_CYCLES)
      shift_cycle(16'($urandom()), unused);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    $dumpoff;
    $display("FIGURE shift_period_ns %0.1f", 2 * HALF_PERIOD);
  endtask

  initial begin
    int          scan_flops;
    string       vcd;
    int          seed;
    int          max_length;
    int          flush;
    int          total;
    logic [15:0] stream [];
    logic [15:0] captured [];
    int          length [CHAINS];
    logic        inverting [CHAINS];
    int          length_sum;
    int          shortest;
    int          longest;
    real         spread;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      miss("+scan_flops=N must give the netlist's scan flop count");
      $display("SCAN FAIL");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // A chain twice the mean length is still measured, so an unbalanced stitch shows as spread.
    max_length = 2 * scan_flops / CHAINS + 64;
    flush      = max_length;
    total      = flush + 1 + REPEAT_BITS + RANDOM_BITS + max_length;

    if ($value$plusargs("vcd=%s", vcd)) begin
      power_run(vcd, max_length);
      $display("SCAN POWER RUN");
      $finish;
    end

    // stream: zero flush, one marker bit, 0011 repeated, random bits, zero tail
    stream   = new[total];
    captured = new[total];
    foreach (stream[t])
      stream[t] = '0;
    stream[flush] = '1;
    for (int k = 0; k < REPEAT_BITS; k++)
      stream[flush + 1 + k] = {CHAINS{k[1]}};
    for (int k = 0; k < RANDOM_BITS; k++)
      stream[flush + 1 + REPEAT_BITS + k] = 16'($urandom());

    // shift: drive after the falling edge, sample just before the rising edge
    for (int t = 0; t < total; t++)
      shift_cycle(stream[t], captured[t]);

    // Length is the delay of the marker, polarity the value left by the zero flush.
    for (int c = 0; c < CHAINS; c++) begin
      logic settled;
      int   arrival;
      int   mismatches;

      length[c]    = -1;
      inverting[c] = 1'b0;
      settled      = captured[flush - 1][c];
      if ($isunknown(settled)) begin
        miss($sformatf("chain %0d: scan_out is %b after a %0d-cycle flush", c, settled, flush));
        continue;
      end

      arrival = -1;
      for (int t = flush; t < total && arrival < 0; t++)
        if (captured[t][c] !== settled)
          arrival = t;
      if (arrival < 0 || arrival - flush >= max_length || arrival == flush) begin
        miss($sformatf("chain %0d: the marker bit never reached scan_out", c));
        continue;
      end
      length[c]    = arrival - flush;
      inverting[c] = settled;

      mismatches = 0;
      for (int t = flush - 1; t < total; t++) begin
        logic expected;
        expected = stream[t - length[c]][c] ^ inverting[c];
        if (captured[t][c] !== expected) begin
          if (mismatches < 4)
            miss($sformatf("chain %0d: bit %0d of the stream came out as %b, expected %b",
                           c, t - length[c] - flush, captured[t][c], expected));
          mismatches++;
        end
      end
      if (mismatches > 0)
        miss($sformatf("chain %0d: %0d mismatched bits", c, mismatches));
      $display("chain %2d length %4d %s%s", c, length[c], inverting[c] ? "inverting" : "non-inverting",
               mismatches > 0 ? " MISMATCH" : "");
    end

    // lengths: every scan flop in exactly one chain, spread within the limit
    length_sum = 0;
    shortest   = max_length;
    longest    = 0;
    foreach (length[c]) begin
      if (length[c] < 0)
        continue;
      length_sum += length[c];
      shortest = (length[c] < shortest) ? length[c] : shortest;
      longest  = (length[c] > longest) ? length[c] : longest;
    end
    if (length_sum != scan_flops)
      miss($sformatf("chains hold %0d flops, the netlist has %0d scan flops", length_sum, scan_flops));
    if (shortest > 0) begin
      spread = 100.0 * (longest - shortest) / shortest;
      $display("FIGURE scan_chain_min %0d", shortest);
      $display("FIGURE scan_chain_max %0d", longest);
      $display("FIGURE scan_spread_pct %0.2f", spread);
      if (spread > SPREAD_LIMIT)
        miss($sformatf("chain lengths %0d to %0d spread %0.2f%%, limit %0.1f%%", shortest, longest, spread,
                       SPREAD_LIMIT));
    end
    $display("%0d shift cycles at %0.0f ns", total, 2 * HALF_PERIOD);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
