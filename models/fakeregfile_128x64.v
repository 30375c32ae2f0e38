// Behavioural model of the fakeregfile_128x64 macro: one write and one read port
module fakeregfile_128x64 (
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rclk,
  ren_in,
  raddr_in,
  rdata_out
);

  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;

  reg    [63:0] rdata_out;
  reg    [63:0] memory [0:127];

  `include "macro_fault.vh"

  wire [63:0] written = (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);

  // A mask bit of 1 writes that bit.
  always @(posedge wclk) begin
    if (wen_in) begin
      if (fault_armed && $realtime >= fault_ns && waddr_in == 0) begin
        memory[waddr_in] <= written & ~64'd1;
      end else begin
        memory[waddr_in] <= written;
      end
    end
  end

  // A read of the row being written at the same edge returns the old row.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
