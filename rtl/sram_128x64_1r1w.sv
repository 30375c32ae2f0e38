// Two-port 128x64 SRAM wrapper with BIST access and scan observation
module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_on;
  logic        bist_access;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_value;
  logic        macro_wen;
  logic        macro_ren;
  logic [6:0]  macro_waddr;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] observe;

  sram_test_logic #(
    .WIDTH        (64),
    .ADDRESS_BITS (7)
  ) u_test (
    .clk          (clk),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .active       (bist_on),
    .access       (bist_access),
    .write        (bist_write),
    .address      (bist_address),
    .value        (bist_value),
    .read_data    (macro_rdata),
    .observe_load (macro_wen || macro_ren),
    .observe_in   (macro_wdata ^ {48'd0, macro_ren, macro_raddr, macro_wen, macro_waddr}),
    .observe      (observe),
    .bist_fail    (bist_fail)
  );

  // macro inputs
  assign macro_wen   = bist_on ? (bist_access && bist_write) : wen;
  assign macro_ren   = bist_on ? (bist_access && !bist_write) : ren;
  assign macro_waddr = bist_on ? bist_address[6:0] : waddr;
  assign macro_raddr = bist_on ? bist_address[6:0] : raddr;
  assign macro_wdata = bist_on ? {64{bist_value}} : wdata;

  // Both ports run on the same clock; the write mask is unused.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  // In test mode the read path launches from the observe register
  assign rdata = test_mode ? observe : macro_rdata;

endmodule
