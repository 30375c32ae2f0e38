// Sending half of a four-phase mirror: a snapshot is held while the request is up
module cdc_mirror_tx #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack_in,
  output logic             request,
  output logic             loaded,
  output logic [WIDTH-1:0] held_data
);

  logic ack_seen;
  logic load;

  sync_2ff u_ack_sync (
    .clk      (clk),
    .data_in  (ack_in),
    .data_out (ack_seen)
  );

  // A new snapshot goes out once the previous handshake has fully returned to zero
  assign load = rst_n && !request && !ack_seen;
  assign loaded = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_data <= data_in;
    end
  end

endmodule
