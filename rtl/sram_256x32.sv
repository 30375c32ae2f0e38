// Single-port 32-bit SRAM wrapper with BIST access and scan observation
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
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
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic [31:0] observe;

  sram_test_logic #(
    .WIDTH        (32),
    .ADDRESS_BITS (8)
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
    .observe_load (macro_ce),
    .observe_in   (macro_wdata ^ {{23{1'b0}}, macro_we, macro_addr}),
    .observe      (observe),
    .bist_fail    (bist_fail)
  );

  // macro inputs
  assign macro_ce    = bist_on ? bist_access : ce;
  assign macro_we    = bist_on ? bist_write : we;
  assign macro_addr  = bist_on ? bist_address : addr;
  assign macro_wdata = bist_on ? {32{bist_value}} : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // In test mode the read path launches from the observe register
  assign rdata = test_mode ? observe : macro_rdata;

endmodule
