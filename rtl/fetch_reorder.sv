// Node fetch and reorder store. Requests go out tagged with a slot, and each
// return beat is written to row slot*16+beat of the store as it arrives.
// Completed records are read back in issue order by two independent walkers:
// one sends vector rows to re-rank, the other sends neighbor rows to the filter
// one ID a cycle. A slot is reused only after both walkers are done with it.
module fetch_reorder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          round_start,
  input  logic          issue_valid,
  input  logic [31:0]   issue_id,
  output logic          issue_ready,
  output logic          flash_req_valid,
  input  logic          flash_req_ready,
  output logic [63:0]   flash_req_data,
  input  logic          flash_rsp_valid,
  output logic          flash_rsp_ready,
  input  logic [255:0]  flash_rsp_data,
  input  logic [2:0]    flash_rsp_slot,
  input  logic          flash_rsp_last,
  output logic          nbr_valid,
  output logic [31:0]   nbr_id,
  input  logic          nbr_ready,
  output logic          record_done,
  output logic          vec_valid,
  output logic [255:0]  vec_data,
  output logic          vec_last,
  output logic [31:0]   vec_id,
  input  logic          vec_ready,
  output logic          idle,
  output logic          unexpected_error,
  output logic          format_error,
  output logic          reorder_wen,
  output logic [6:0]    reorder_waddr,
  output logic [255:0]  reorder_wdata,
  output logic          reorder_ren,
  output logic [6:0]    reorder_raddr,
  input  logic [255:0]  reorder_rdata
);

  localparam int SLOTS = 8;

  // slot state
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS-1:0] slot_vector_done;
  logic [SLOTS-1:0] slot_neighbor_done;
  logic [31:0]      slot_node [SLOTS];
  logic [3:0]       slot_beat [SLOTS];
  logic [6:0]       slot_header_count [SLOTS];
  logic [6:0]       slot_neighbors [SLOTS];

  // issue order
  logic [2:0] order_slot [SLOTS];
  logic [3:0] order_tail;
  logic [3:0] vector_position;
  logic [3:0] neighbor_position;

  // request port
  logic        request_valid;
  logic        request_ready;
  logic [34:0] request_data;
  logic [2:0]  issue_slot;
  logic        issue_take;

  assign request_valid  = issue_valid && !slot_busy[issue_slot];
  assign issue_ready    = request_ready && !slot_busy[issue_slot];
  assign issue_take     = issue_valid && issue_ready;
  assign flash_req_data = {29'd0, request_data};

  skid_buffer #(.WIDTH(35)) u_request_skid (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (request_valid),
    .in_ready   (request_ready),
    .in_data    ({issue_slot, issue_id}),
    .out_valid  (flash_req_valid),
    .out_ready  (flash_req_ready),
    .out_data   (request_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 3'd0;
      order_tail <= 4'd0;
    end else begin
      if (round_start) begin
        issue_slot <= 3'd0;
      end else if (issue_take) begin
        issue_slot <= issue_slot + 3'd1;
      end
      if (issue_take) begin
        order_tail <= order_tail + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      slot_node[issue_slot] <= issue_id;
      order_slot[order_tail[2:0]] <= issue_slot;
    end
  end

  // return port
  // The store takes every beat, so the return buffer never stalls and acts as
  // a plain input register.
  logic         beat_valid;
  logic [259:0] beat_bus;
  logic [255:0] beat_data;
  logic [2:0]   beat_slot;
  logic         beat_last;

  skid_buffer #(.WIDTH(260)) u_return_skid (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (flash_rsp_valid),
    .in_ready   (flash_rsp_ready),
    .in_data    ({flash_rsp_last, flash_rsp_slot, flash_rsp_data}),
    .out_valid  (beat_valid),
    .out_ready  (1'b1),
    .out_data   (beat_bus)
  );

  assign beat_last = beat_bus[259];
  assign beat_slot = beat_bus[258:256];
  assign beat_data = beat_bus[255:0];

  // beat bookkeeping
  logic       beat_expected;
  logic       beat_end;
  logic [3:0] beat_index;
  logic [6:0] header_count;
  logic [3:0] neighbor_beats;
  logic [7:0] offered;
  logic [6:0] usable;
  logic [4:0] expected_index;
  logic       beat_mismatch;

  assign beat_expected = beat_valid && slot_open[beat_slot];
  assign beat_end      = beat_expected && beat_last;
  assign beat_index    = slot_beat[beat_slot];
  assign header_count  = beat_index == 4'd0 ? beat_data[38:32] : slot_header_count[beat_slot];

  // neighbors actually delivered, min(n, 8 x neighbor beats)
  always_comb begin
    if (beat_index <= 4'd4) begin
      neighbor_beats = 4'd0;
    end else if (beat_index >= 4'd12) begin
      neighbor_beats = 4'd8;
    end else begin
      neighbor_beats = beat_index - 4'd4;
    end
    offered        = {1'b0, neighbor_beats, 3'd0};
    usable         = {1'b0, header_count} < offered ? header_count : offered[6:0];
    expected_index = 5'd4 + 5'(({1'b0, header_count} + 8'd7) >> 3);
    beat_mismatch  = {1'b0, beat_index} != expected_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_error <= 1'b0;
      format_error     <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_beat[slot] <= 4'd0;
      end
    end else begin
      unexpected_error <= beat_valid && !slot_open[beat_slot];
      format_error     <= beat_end && beat_mismatch;
      if (beat_end) begin
        slot_beat[beat_slot] <= 4'd0;
      end else if (beat_expected && beat_index != 4'd15) begin
        slot_beat[beat_slot] <= beat_index + 4'd1;
      end
    end
  end

  // Beats past the thirteenth are dropped here and caught by the count check
  // at the end of the record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_wen   <= 1'b0;
      reorder_waddr <= 7'd0;
    end else begin
      reorder_wen   <= beat_expected && beat_index <= 4'd12;
      reorder_waddr <= {beat_slot, beat_index};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_expected) begin
      reorder_wdata <= beat_data;
    end
    if (beat_expected && beat_index == 4'd0) begin
      slot_header_count[beat_slot] <= beat_data[38:32];
    end
    if (beat_end) begin
      slot_neighbors[beat_slot] <= usable;
    end
  end

  // read walkers
  // Vectors get the read port first. They need at most one row in three
  // cycles, so neighbor rows still get most of the port.
  logic [2:0] vector_slot;
  logic [1:0] vector_row;
  logic       vector_read;
  logic       vector_flight;
  logic [2:0] neighbor_slot;
  logic [2:0] neighbor_row;
  logic       neighbor_read;
  logic       neighbor_flight;
  logic [6:0] neighbor_remaining;
  logic       neighbor_final;
  logic [3:0] neighbor_count;
  logic       next_valid;

  assign vector_slot   = order_slot[vector_position[2:0]];
  assign vector_read   = vector_position != order_tail && slot_complete[vector_slot]
                      && !vector_flight && (!vec_valid || vec_ready);

  assign neighbor_slot      = order_slot[neighbor_position[2:0]];
  assign neighbor_remaining = slot_neighbors[neighbor_slot] - {1'b0, neighbor_row, 3'd0};
  assign neighbor_final     = neighbor_remaining <= 7'd8;
  assign neighbor_count     = neighbor_final ? neighbor_remaining[3:0] : 4'd8;
  assign neighbor_read      = neighbor_position != order_tail && slot_complete[neighbor_slot]
                           && !neighbor_flight && !next_valid && !vector_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_position   <= 4'd0;
      vector_row        <= 2'd0;
      neighbor_position <= 4'd0;
      neighbor_row      <= 3'd0;
    end else begin
      if (vector_read) begin
        vector_row <= vector_row + 2'd1;
        if (vector_row == 2'd3) begin
          vector_position <= vector_position + 4'd1;
        end
      end
      if (neighbor_read) begin
        if (neighbor_final) begin
          neighbor_row      <= 3'd0;
          neighbor_position <= neighbor_position + 4'd1;
        end else begin
          neighbor_row <= neighbor_row + 3'd1;
        end
      end
    end
  end

  // read port and tags
  logic       address_vector;
  logic       address_neighbor;
  logic [2:0] address_slot;
  logic       address_final;
  logic [3:0] address_count;
  logic       data_vector;
  logic       data_neighbor;
  logic [2:0] data_slot;
  logic       data_final;
  logic [3:0] data_count;

  assign vector_flight   = address_vector || data_vector;
  assign neighbor_flight = address_neighbor || data_neighbor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_ren      <= 1'b0;
      reorder_raddr    <= 7'd0;
      address_vector   <= 1'b0;
      address_neighbor <= 1'b0;
      data_vector      <= 1'b0;
      data_neighbor    <= 1'b0;
    end else begin
      reorder_ren      <= vector_read || neighbor_read;
      address_vector   <= vector_read;
      address_neighbor <= neighbor_read;
      data_vector      <= address_vector;
      data_neighbor    <= address_neighbor;
      if (vector_read) begin
        reorder_raddr <= {vector_slot, 2'd0, vector_row} + 7'd1;
      end else if (neighbor_read) begin
        reorder_raddr <= {neighbor_slot, 4'd5} + {4'd0, neighbor_row};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vector_read) begin
      address_slot  <= vector_slot;
      address_final <= vector_row == 2'd3;
      address_count <= 4'd0;
    end else if (neighbor_read) begin
      address_slot  <= neighbor_slot;
      address_final <= neighbor_final;
      address_count <= neighbor_count;
    end
    data_slot  <= address_slot;
    data_final <= address_final;
    data_count <= address_count;
  end

  // vector output
  logic [2:0] vec_slot;
  logic       vec_take;

  assign vec_take = vec_valid && vec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      vec_last  <= 1'b0;
    end else if (data_vector) begin
      vec_valid <= 1'b1;
      vec_last  <= data_final;
    end else if (vec_take) begin
      vec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_vector) begin
      vec_data <= reorder_rdata;
      vec_id   <= slot_node[data_slot];
      vec_slot <= data_slot;
    end
  end

  // neighbor rows
  // A row with no IDs stands for a record of zero neighbors. It moves only
  // into an empty current row, so its record_done never meets another.
  logic [255:0] next_row;
  logic [3:0]   next_count;
  logic         next_final;
  logic [2:0]   next_slot;
  logic [255:0] current_row;
  logic [3:0]   current_count;
  logic         current_final;
  logic [2:0]   current_slot;
  logic         current_take;
  logic         current_drain;
  logic         next_move;
  logic         done_current;
  logic         done_empty;

  assign nbr_valid     = current_count != 4'd0;
  assign nbr_id        = current_row[31:0];
  assign current_take  = nbr_valid && nbr_ready;
  assign current_drain = current_take && current_count == 4'd1;
  assign next_move     = next_valid && (current_count == 4'd0 || (current_drain && next_count != 4'd0));
  assign done_current  = current_drain && current_final;
  assign done_empty    = next_move && next_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      current_count <= 4'd0;
      record_done   <= 1'b0;
    end else begin
      record_done <= done_current || done_empty;
      if (data_neighbor) begin
        next_valid <= 1'b1;
      end else if (next_move) begin
        next_valid <= 1'b0;
      end
      if (next_move) begin
        current_count <= next_count;
      end else if (current_take) begin
        current_count <= current_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_neighbor) begin
      next_row   <= reorder_rdata;
      next_count <= data_count;
      next_final <= data_final;
      next_slot  <= data_slot;
    end
    if (next_move) begin
      current_row   <= next_row;
      current_final <= next_final;
      current_slot  <= next_slot;
    end else if (current_take) begin
      current_row <= {32'd0, current_row[255:32]};
    end
  end

  // slot life
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy          <= '0;
      slot_open          <= '0;
      slot_complete      <= '0;
      slot_vector_done   <= '0;
      slot_neighbor_done <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_busy[slot] && slot_vector_done[slot] && slot_neighbor_done[slot]) begin
          slot_busy[slot]          <= 1'b0;
          slot_complete[slot]      <= 1'b0;
          slot_vector_done[slot]   <= 1'b0;
          slot_neighbor_done[slot] <= 1'b0;
        end
      end
      if (issue_take) begin
        slot_busy[issue_slot] <= 1'b1;
        slot_open[issue_slot] <= 1'b1;
      end
      if (beat_end) begin
        slot_open[beat_slot]     <= 1'b0;
        slot_complete[beat_slot] <= 1'b1;
      end
      if (vec_take && vec_last) begin
        slot_vector_done[vec_slot] <= 1'b1;
      end
      if (done_current) begin
        slot_neighbor_done[current_slot] <= 1'b1;
      end
      if (done_empty) begin
        slot_neighbor_done[next_slot] <= 1'b1;
      end
    end
  end

  assign idle = slot_busy == '0;

endmodule
