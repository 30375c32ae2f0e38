// Port valids and readies around rst_n, edge by edge, from a random start
`timescale 1ns/1ps

module reset_edges_tb;

  // Edges are counted from the first rising edge of clk after rst_n changes. A
  // signal that is 0 or 1 from edge n is launched so by edge n.
  localparam int VALID_LOW_EDGE    = 4;
  localparam int READY_LOW_EDGE    = 2;
  localparam int RETURN_READY_EDGE = 4;
  localparam int QUERY_READY_EDGE  = 5;
  localparam int MIN_LOW_CYCLES    = 8;
  localparam int PULSES            = 40;

  // Clocks
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic tck  = 1'b0;
  real  period_ns = 0.9375;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #1.3;
    forever #5 pclk = !pclk;
  end

  initial begin
    #2.7;
    forever #20 tck = !tck;
  end

  // Design
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b1;
  logic         flash_req_valid;
  logic [63:0]  flash_req_data;
  logic         flash_rsp_valid = 1'b0;
  logic         flash_rsp_ready;
  logic [255:0] flash_rsp_data = '0;
  logic [2:0]   flash_rsp_slot = '0;
  logic         code_req_valid;
  logic [31:0]  code_req_id;
  logic         code_rsp_valid = 1'b0;
  logic         code_rsp_ready;
  logic [127:0] code_rsp_data = '0;
  logic         query_tvalid = 1'b0;
  logic         query_tready;
  logic [127:0] query_tdata = '0;
  logic         result_tvalid;
  logic [63:0]  result_tdata;
  logic         result_tlast;
  logic [15:0]  scan_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tdo;

  ann_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .flash_req_valid (flash_req_valid),
    .flash_req_ready (1'b1),
    .flash_req_data  (flash_req_data),
    .flash_rsp_valid (flash_rsp_valid),
    .flash_rsp_ready (flash_rsp_ready),
    .flash_rsp_data  (flash_rsp_data),
    .flash_rsp_slot  (flash_rsp_slot),
    .flash_rsp_last  (1'b0),
    .code_req_valid  (code_req_valid),
    .code_req_ready  (1'b1),
    .code_req_id     (code_req_id),
    .code_rsp_valid  (code_rsp_valid),
    .code_rsp_ready  (code_rsp_ready),
    .code_rsp_data   (code_rsp_data),
    .query_tvalid    (query_tvalid),
    .query_tready    (query_tready),
    .query_tdata     (query_tdata),
    .query_tlast     (1'b0),
    .result_tvalid   (result_tvalid),
    .result_tready   (1'b1),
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

  // Edge count and what the sources do
  // The counts are set where rst_n changes, never at a clk edge. At power-up
  // rst_n is low from time 0, so edge 1 is the first edge of clk.
  bit in_reset = 1'b1;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  bit offering = 1'b0;

  int misses = 0;
  int late_valids = 0;
  int late_readies = 0;
  int shortest_pulses = 0;
  int longer_pulses = 0;
  int offered_rises = 0;
  int quiet_rises = 0;
  int phases_seen [20];

  function automatic void miss(string text);
    misses++;
    $display("MISS (%t) %s", $realtime, text);
  endfunction

  // Judged a quarter period after the edge, on the values the edge launched
  function automatic void check_edge(bit reset, int number, bit offered);
    logic [2:0] valids;
    logic [2:0] readies;
    string      after;

    valids  = {flash_req_valid, code_req_valid, result_tvalid};
    readies = {flash_rsp_ready, code_rsp_ready, query_tready};
    after   = $sformatf("edge %0d after rst_n %s", number, reset ? "falls" : "rises");

    if (reset) begin
      if (number >= VALID_LOW_EDGE && valids !== 3'b000)
        miss($sformatf("%s: valids %b (flash_req, code_req, result), must be 0", after, valids));
      if (number == VALID_LOW_EDGE - 1 && valids !== 3'b000) late_valids++;
      if (number >= READY_LOW_EDGE && readies !== 3'b000)
        miss($sformatf("%s: readies %b (flash_rsp, code_rsp, query), must be 0", after, readies));
      if (number == READY_LOW_EDGE - 1 && readies !== 3'b000) late_readies++;
      return;
    end

    // With no search, nothing after a reset gives a valid
    if (valids !== 3'b000)
      miss($sformatf("%s: valids %b (flash_req, code_req, result), must be 0", after, valids));

    if (number < RETURN_READY_EDGE) begin
      if (readies[2:1] !== 2'b00)
        miss($sformatf("%s: flash_rsp_ready %b, code_rsp_ready %b, must be 0 before edge %0d",
                       after, flash_rsp_ready, code_rsp_ready, RETURN_READY_EDGE));
    end else if (number == RETURN_READY_EDGE || offered) begin
      if (readies[2:1] !== 2'b11)
        miss($sformatf("%s: flash_rsp_ready %b, code_rsp_ready %b, must be 1%s", after,
                       flash_rsp_ready, code_rsp_ready, offered ? " with beats offered" : ""));
    end

    if (!offered || number < QUERY_READY_EDGE) begin
      if (query_tready !== 1'b0)
        miss($sformatf("%s: query_tready %b, must be 0%s", after, query_tready,
                       offered ? $sformatf(" before edge %0d", QUERY_READY_EDGE) : " with no query offered"));
    end else if (query_tready !== 1'b1) begin
      miss($sformatf("%s: query_tready %b with query_tvalid held, must be 1", after, query_tready));
    end
  endfunction

  always @(posedge clk) begin
    bit reset;
    bit offered;
    int number;

    reset   = in_reset;
    offered = offering;
    if (reset) begin
      edges_since_fall++;
      number = edges_since_fall;
    end else begin
      edges_since_rise++;
      number = edges_since_rise;
    end
    #(period_ns / 4.0);
    check_edge(reset, number, offered);
  end

  // Stimulus
  // rst_n changes at a phase of 0.05 to 0.95 of the period after a rising edge
  function automatic int draw_phase();
    return $urandom_range(1, 19);
  endfunction

  task automatic to_phase(int phase);
    @(posedge clk);
    #(phase * period_ns / 20.0);
    phases_seen[phase]++;
  endtask

  // The sources share rst_n, so their valids drop with it
  task automatic fall();
    rst_n = 1'b0;
    in_reset = 1'b1;
    edges_since_fall = 0;
    offering = 1'b0;
    flash_rsp_valid = 1'b0;
    code_rsp_valid = 1'b0;
    query_tvalid = 1'b0;
  endtask

  // With beats offered, every source raises its valid 0 to 2 periods after the
  // rise and holds it. Offers never end a query packet, so query_tready stays up.
  task automatic rise(int high_cycles);
    bit offer;

    offer = 1'($urandom_range(0, 1));
    rst_n = 1'b1;
    in_reset = 1'b0;
    edges_since_rise = 0;
    if (offer) begin
      offered_rises++;
      #($urandom_range(0, 2) * period_ns);
      flash_rsp_data  = {8{$urandom}};
      flash_rsp_slot  = 3'($urandom);
      code_rsp_data   = {4{$urandom}};
      query_tdata     = {4{$urandom}};
      flash_rsp_valid = 1'b1;
      code_rsp_valid  = 1'b1;
      query_tvalid    = 1'b1;
      offering = 1'b1;
    end else begin
      quiet_rises++;
    end
    repeat (high_cycles) @(posedge clk);
  endtask

  // Exactly the minimum, or longer with the rise at another phase
  task automatic pulse(bit shortest);
    int fall_phase;
    int rise_phase;
    int low_cycles;

    fall_phase = draw_phase();
    to_phase(fall_phase);
    fall();
    if (shortest) begin
      shortest_pulses++;
      #(MIN_LOW_CYCLES * period_ns);
    end else begin
      longer_pulses++;
      low_cycles = $urandom_range(MIN_LOW_CYCLES + 1, 40);
      rise_phase = draw_phase();
      phases_seen[rise_phase]++;
      #((low_cycles * 20 + rise_phase - fall_phase) * period_ns / 20.0);
    end
    rise($urandom_range(10, 24));
  endtask

  initial begin
    int seed;
    int phases;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Power-up: rst_n low from time 0. The design's assertions are off until
    // this reset has reached the core, since a random start can trip them at the
    // first edges. The TAP resets on a falling edge of trst_n, which a level held
    // low from time 0 does not give.
    $assertoff(0, dut);
    #0.2;
    trst_n = 1'b0;
    fork
      begin
        #45;
        presetn = 1'b1;
        trst_n  = 1'b1;
      end
    join_none
    shortest_pulses++;
    repeat (MIN_LOW_CYCLES) @(posedge clk);
    #(draw_phase() * period_ns / 20.0);
    $asserton(0, dut);
    rise($urandom_range(10, 24));

    for (int index = 0; index < PULSES; index++) pulse(index % 2 == 0);

    phases = 0;
    foreach (phases_seen[phase]) if (phases_seen[phase] > 0) phases++;
    $display("%0d pulses of the minimum and %0d longer, %0d rises with beats offered and %0d without, %0d phases",
             shortest_pulses, longer_pulses, offered_rises, quiet_rises, phases);
    $display("valids still 1 at edge %0d after a fall: %0d, readies still 1 at edge %0d: %0d",
             VALID_LOW_EDGE - 1, late_valids, READY_LOW_EDGE - 1, late_readies);
    if (offered_rises < 8 || quiet_rises < 8 || phases < 12)
      miss("stimulus did not reach the cases it is meant to");

    if (misses == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d reset edge checks failed", misses);
    end
  end

  initial begin
    #(50us);
    $display("MISS (%t) watchdog", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
