// BIST port, comparator and scan observe register shared by the SRAM wrappers
module sram_test_logic #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  logic             clk,
  input  logic             bist_active,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             active,
  output logic             access,
  output logic             write,
  output logic [7:0]       address,
  output logic             value,
  input  logic [WIDTH-1:0] read_data,
  input  logic             observe_load,
  input  logic [WIDTH-1:0] observe_in,
  output logic [WIDTH-1:0] observe,
  output logic             bist_fail
);

  logic enable;
  logic check;
  logic expect_value;
  logic clear;
  logic in_range;
  logic check_late;
  logic expect_late;

  // BIST inputs, one register stage
  always_ff @(posedge clk) begin
    active       <= bist_active;
    enable       <= bist_ce;
    write        <= bist_we;
    address      <= bist_addr;
    value        <= bist_data;
    check        <= bist_check;
    expect_value <= bist_expect;
    clear        <= bist_clear;
  end

  // The sequencer always walks 256 words; a shallower macro skips the upper half.
  assign in_range = (ADDRESS_BITS >= 8) || !address[7];
  assign access   = enable && in_range;

  // compare against the solid background
  always_ff @(posedge clk) begin
    check_late  <= check && in_range;
    expect_late <= expect_value;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bist_fail <= 1'b0;
    end else if (check_late && (read_data != {WIDTH{expect_late}})) begin
      bist_fail <= 1'b1;
    end
  end

  // scan observe register
  always_ff @(posedge clk) begin
    if (observe_load) begin
      observe <= observe_in;
    end
  end

endmodule
