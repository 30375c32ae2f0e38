// March C- on every SRAM, started and read through the TAP, on a netlist
`timescale 1ns/1ps

module mbist_gate_tb;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int         CYCLE_LIMIT     = 6000;
  localparam int         POLL_LIMIT      = 20;

  localparam string MACRO_NAMES [14] = '{
    "u_table_0", "u_table_1", "u_table_2", "u_table_3",
    "u_table_4", "u_table_5", "u_table_6", "u_table_7",
    "u_reorder_0", "u_reorder_1", "u_reorder_2", "u_reorder_3",
    "u_bloom_0", "u_bloom_1"};

  `include "engine_clocks.svh"

  int unsigned clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // resets and TAP pins
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  logic trst_n  = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;

  // functional mode, outputs not ready
  wire        test_mode       = 1'b0;
  wire        scan_en         = 1'b0;
  wire [15:0] scan_in         = 16'd0;
  wire        flash_req_ready = 1'b0;
  wire        code_req_ready  = 1'b0;
  wire        result_tready   = 1'b0;

  `include "engine_hookup.svh"

  // TAP access: TMS and TDI change on the falling edge, TDO is taken at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Returns the clk cycle count at Update-DR, which is where a start is issued.
  task automatic tap_dr(input int length, input logic [15:0] data_in, output logic [15:0] data_out,
                        output int unsigned update_cycle);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    update_cycle = clk_cycles;
    tap_step(1'b0, 1'b0, unused);
  endtask

  int errors = 0;

  task automatic miss(input string text);
    errors++;
    $error("%s", text);
  endtask

  // run
  initial begin
    logic [15:0]  status;
    logic [15:0]  unused;
    int unsigned  start_cycle;
    int unsigned  readout_cycle;
    int unsigned  elapsed;
    logic         done;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    @(posedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (100) @(posedge clk);

    // Test-Logic-Reset, then Run-Test/Idle
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, unused[0]);
    tap_step(1'b0, 1'b0, unused[0]);

    done = 1'b0;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 16'h0001, unused, start_cycle);
    tap_ir(IR_MBIST_STATUS);

    for (int poll = 0; poll < POLL_LIMIT && !done; poll++) begin
      tap_dr(16, 16'h0000, status, readout_cycle);
      $display("poll %0d at %0d cycles: done %b running %b fail %014b", poll, readout_cycle - start_cycle,
               status[0], status[1], status[15:2]);
      if ($isunknown(status))
        miss($sformatf("MBIST_STATUS reads %b", status));
      done = (status[0] === 1'b1);
    end

    if (!done) begin
      miss($sformatf("no done after %0d polls", POLL_LIMIT));
    end else begin
      elapsed = readout_cycle - start_cycle;
      for (int m = 0; m < 14; m++) begin
        $display("%s %s", MACRO_NAMES[m], status[m + 2] ? "FAIL" : "pass");
        if (status[m + 2] !== 1'b0)
          miss($sformatf("%s failed March C-", MACRO_NAMES[m]));
      end
      $display("FIGURE mbist_cycles %0d", elapsed);
      if (elapsed >= CYCLE_LIMIT)
        miss($sformatf("start to readout took %0d clk cycles, limit %0d", elapsed, CYCLE_LIMIT));
    end

    if (errors == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL");
    $finish;
  end

  initial begin
    #200us;
    miss("watchdog");
    $display("MBIST FAIL");
    $finish;
  end

endmodule
