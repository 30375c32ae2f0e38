// Receiving half of a four-phase mirror
module cdc_mirror_rx #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_in,
  input  logic [WIDTH-1:0] held_data,
  output logic             ack,
  output logic [WIDTH-1:0] data_out,
  output logic             updated
);

  logic request_seen;
  logic capture;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request_in),
    .data_out (request_seen)
  );

  // The acknowledge is also the edge detector. It has no reset and follows the
  // synchronizer through reset, so a request that is already up when reset ends
  // is never taken as a new one.
  always_ff @(posedge clk) begin
    ack <= request_seen;
  end

  assign capture = request_seen && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_out <= RESET_VALUE;
      updated  <= 1'b0;
    end else begin
      updated <= capture;
      if (capture) begin
        data_out <= held_data;
      end
    end
  end

endmodule
