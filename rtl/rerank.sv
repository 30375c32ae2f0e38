// Exact L2 re-rank of expanded nodes. We take one 256-bit vector row every
// four cycles and feed eight bytes a cycle to eight lanes, which register the
// absolute difference, its square and two levels of pair sums before the
// accumulator, so a vector finishes every 16 cycles. Finished distances go to
// the top-16 list, which is streamed out as the result packet on request.
module rerank (
  input  logic clk, rst_n, port_rst_n,
  input  logic [1023:0] query_vector,
  input  logic search_start,
  input  logic vec_valid, input logic [255:0] vec_data, input logic vec_last, input logic [31:0] vec_id,
  output logic vec_ready,
  input  logic result_send, output logic result_done,
  output logic result_tvalid, input logic result_tready, output logic [63:0] result_tdata, output logic result_tlast,
  output logic idle, output logic reranked_pulse, output logic result_active);

  localparam int LANES = 8;

  logic         row_take;
  logic         row_busy;
  logic [1:0]   row_phase;
  logic [1:0]   row_number;
  logic [1:0]   next_row;
  logic         row_is_last;
  logic [255:0] row_data;
  logic [31:0]  finish_id;
  logic [3:0]   slice_index;
  logic [63:0]  query_slice;

  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0][7:0]  difference;
  logic                   square_valid;
  logic                   square_first;
  logic                   square_last;
  logic [LANES-1:0][15:0] square;
  logic                   pair_valid;
  logic                   pair_first;
  logic                   pair_last;
  logic [3:0][16:0]       pair_sum;
  logic                   quad_valid;
  logic                   quad_first;
  logic                   quad_last;
  logic [1:0][17:0]       quad_sum;
  logic [22:0]            distance;
  logic                   distance_done;

  logic         sending;
  logic [3:0]   send_index;
  logic         send_ready;
  logic [63:0]  send_data;
  logic [3:0]   port_beats;
  logic         port_take;
  logic         list_inserting;

  // row intake
  assign vec_ready = !row_busy || row_phase == 2'd3;
  assign row_take  = vec_valid && vec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_busy  <= 1'b0;
      row_phase <= 2'd0;
      next_row  <= 2'd0;
    end else if (row_take) begin
      row_busy  <= 1'b1;
      row_phase <= 2'd0;
      next_row  <= vec_last ? 2'd0 : next_row + 2'd1;
    end else if (row_busy) begin
      row_busy  <= row_phase != 2'd3;
      row_phase <= row_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      row_data    <= vec_data;
      row_number  <= next_row;
      row_is_last <= vec_last;
    end else if (row_busy) begin
      row_data <= {64'd0, row_data[255:64]};
    end
    if (row_take && vec_last) begin
      finish_id <= vec_id;
    end
  end

  // query slice for this cycle
  assign slice_index = {row_number, row_phase};
  assign query_slice = query_vector[64*slice_index +: 64];

  // absolute differences
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= row_busy;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= row_busy && row_number == 2'd0 && row_phase == 2'd0;
    lane_last  <= row_busy && row_is_last && row_phase == 2'd3;
    for (int k = 0; k < LANES; k++) begin
      if (row_busy) begin
        difference[k] <= absolute_difference(query_slice[8*k +: 8], row_data[8*k +: 8]);
      end
    end
  end

  // squares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_first <= lane_first;
    square_last  <= lane_last;
    for (int k = 0; k < LANES; k++) begin
      if (lane_valid) begin
        square[k] <= difference[k] * difference[k];
      end
    end
  end

  // adder tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= square_valid;
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= square_first;
    pair_last  <= square_last;
    quad_first <= pair_first;
    quad_last  <= pair_last;
    for (int k = 0; k < 4; k++) begin
      if (square_valid) begin
        pair_sum[k] <= 17'(square[2*k]) + 17'(square[2*k+1]);
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (pair_valid) begin
        quad_sum[k] <= 18'(pair_sum[2*k]) + 18'(pair_sum[2*k+1]);
      end
    end
  end

  // accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_done <= 1'b0;
    end else begin
      distance_done <= quad_valid && quad_last;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      distance <= (quad_first ? 23'd0 : distance) + 23'(quad_sum[0]) + 23'(quad_sum[1]);
    end
  end

  // best sixteen
  rerank_top_list top_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (search_start),
    .insert_valid    (distance_done),
    .insert_distance (distance),
    .insert_id       (finish_id),
    .inserting       (list_inserting),
    .read_index      (send_index),
    .read_data       (send_data)
  );

  assign reranked_pulse = list_inserting;

  assign idle = !row_busy && next_row == 2'd0 && !lane_valid && !square_valid && !pair_valid && !quad_valid
                && !distance_done && !list_inserting;

  // result packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_index <= 4'd0;
    end else if (result_send && !result_active) begin
      sending    <= 1'b1;
      send_index <= 4'd0;
    end else if (sending && send_ready) begin
      sending    <= send_index != 4'd15;
      send_index <= send_index + 4'd1;
    end
  end

  skid_buffer #(
    .WIDTH (64)
  ) result_port (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (sending),
    .in_ready   (send_ready),
    .in_data    (send_data),
    .out_valid  (result_tvalid),
    .out_ready  (result_tready),
    .out_data   (result_tdata)
  );

  // The last flag counts beats at the port instead of riding in the skid
  // buffer, so it is never unknown after reset.
  assign port_take = result_tvalid && result_tready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_beats   <= 4'd0;
      result_tlast <= 1'b0;
    end else if (port_take) begin
      port_beats   <= port_beats + 4'd1;
      result_tlast <= port_beats == 4'd14;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_active <= 1'b0;
      result_done   <= 1'b0;
    end else begin
      result_done <= port_take && result_tlast;
      if (result_send) begin
        result_active <= 1'b1;
      end else if (port_take && result_tlast) begin
        result_active <= 1'b0;
      end
    end
  end

  // Sign-extended 9-bit subtraction wraps like a signed one, and the true
  // difference always fits, so bit 8 is its sign.
  function automatic logic [7:0] absolute_difference(input logic [7:0] query_byte, input logic [7:0] vector_byte);
    logic [8:0] forward;
    logic [7:0] backward;
    forward  = {query_byte[7], query_byte} - {vector_byte[7], vector_byte};
    backward = vector_byte - query_byte;
    absolute_difference = forward[8] ? backward : forward[7:0];
  endfunction

endmodule
