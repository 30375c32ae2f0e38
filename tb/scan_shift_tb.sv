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

  // clk and pclk are one tester clock in shift, driven in the same assignment
  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic [15:0] scan_in = '0;

  // test straps
  wire tck             = 1'b0;
  wire rst_n           = 1'b1;
  wire presetn         = 1'b1;
  wire trst_n          = 1'b0;
  wire test_mode       = 1'b1;
  wire scan_en         = 1'b1;
  wire flash_req_ready = 1'b0;
  wire code_req_ready  = 1'b0;
  wire result_tready   = 1'b0;
  wire tap_tms         = 1'b1;
  wire tap_tdi         = 1'b0;

  `include "engine_hookup.svh"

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
    {clk, pclk} = 2'b11;
    #(HALF_PERIOD);
    {clk, pclk} = 2'b00;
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
