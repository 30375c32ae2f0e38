// Behavioural model of the fakeram_256x64 macro: a write replaces the word, a read returns it after the clock edge
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;

  reg    [63:0] rd_out;
  reg    [63:0] memory [0:255];

  `include "macro_fault.vh"

  // The output holds its last read while the macro is idle or writing.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (fault_armed && $realtime >= fault_ns && addr_in == 0) begin
          memory[addr_in] <= wd_in & ~1;
        end else begin
          memory[addr_in] <= wd_in;
        end
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
