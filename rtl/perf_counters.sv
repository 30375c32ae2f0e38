// Core event counters behind the APB counter registers
module perf_counters #(
  parameter int COUNT = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [COUNT-1:0]            event_pulse,
  output logic [COUNT-1:0][31:0]      count
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (!rst_n) begin
        count[i] <= 32'd0;
      end else if (event_pulse[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

endmodule
