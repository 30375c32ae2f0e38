// Registered valid/ready stage: both directions come from flops, and a second
// register catches the beat that arrives while the output is stalled.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             stalled;
  logic             spare_next;

  assign in_take    = in_valid && in_ready;
  assign stalled    = out_valid && !out_ready;
  assign spare_next = stalled && (spare_valid || in_take);

  // handshake flops
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      in_ready    <= !spare_next;
      if (!stalled) begin
        out_valid <= spare_valid || in_take;
      end
    end
  end

  // data path
  always_ff @(posedge clk) begin
    // Load while the spare is empty, so in_valid drives no enables.
    if (stalled && !spare_valid) begin
      spare_data <= in_data;
    end
    if (!stalled) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule
