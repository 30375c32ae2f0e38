// Root clock enables, computed on the ungated clock. The six engine units share one
// wake condition; the BIST gate also opens while the BIST reset is asserted. Every
// gate is forced on during reset so that synchronous resets reach the gated units,
// and stays on for a few cycles after the last wake so that units finish their work.
module clock_ctrl (
  input  logic clk,
  input  logic port_rst_n,
  input  logic bist_rst_n,
  input  logic query_tvalid,
  input  logic flash_rsp_valid,
  input  logic code_rsp_valid,
  input  logic intake_busy,
  input  logic search_busy,
  input  logic result_active,
  input  logic fetch_idle,
  input  logic filter_idle,
  input  logic filter_clear_busy,
  input  logic scorer_idle,
  input  logic rerank_idle,
  input  logic bist_pending,
  input  logic bist_running,
  output logic engine_enable,
  output logic bist_enable,
  output logic engine_clocked
);

  logic       query_seen;
  logic       flash_seen;
  logic       code_seen;
  logic       wake;
  logic [1:0] linger;

  // port activity, registered beside the pins
  always_ff @(posedge clk) begin
    query_seen <= query_tvalid;
    flash_seen <= flash_rsp_valid;
    code_seen  <= code_rsp_valid;
  end

  assign wake = query_seen
             || flash_seen
             || code_seen
             || intake_busy
             || search_busy
             || result_active
             || !fetch_idle
             || !filter_idle
             || filter_clear_busy
             || !scorer_idle
             || !rerank_idle
             || bist_pending
             || bist_running;

  // hold-off after the last wake
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      linger <= 2'd3;
    end else if (wake) begin
      linger <= 2'd3;
    end else if (linger != 2'd0) begin
      linger <= linger - 2'd1;
    end
  end

  // gate enables
  always_ff @(posedge clk) begin
    engine_enable <= !port_rst_n || wake || (linger != 2'd0);
    bist_enable   <= !port_rst_n || !bist_rst_n || wake || (linger != 2'd0);
  end

  // A unit output that is meant as a one-cycle pulse keeps its value while the unit's
  // clock is stopped. engine_clocked is high in the cycles that follow a passed edge,
  // and the top counts a pulse only then.
  always_ff @(posedge clk) begin
    engine_clocked <= engine_enable;
  end

endmodule
