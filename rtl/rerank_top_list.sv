// Sixteen best re-ranked nodes, sorted by ascending distance. An insert takes
// two cycles: we first register which entries stay in place, then shift the
// tail down by one and drop the new entry into the gap. A new entry goes after
// entries of equal distance, and one that would land beyond the last is lost.
module rerank_top_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert_valid,
  input  logic [22:0] insert_distance,
  input  logic [31:0] insert_id,
  output logic        inserting,
  input  logic [3:0]  read_index,
  output logic [63:0] read_data
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][22:0] entry_distance;
  logic [DEPTH-1:0][31:0] entry_id;

  logic             pending;
  logic [22:0]      pending_distance;
  logic [31:0]      pending_id;
  logic [DEPTH-1:0] stays;
  logic [DEPTH-1:0] lands;
  logic [DEPTH-1:0] moves;

  // compare stage
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending <= 1'b0;
    end else begin
      pending <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      pending_distance <= insert_distance;
      pending_id       <= insert_id;
      for (int i = 0; i < DEPTH; i++) begin
        stays[i] <= entry_valid[i] && entry_distance[i] <= insert_distance;
      end
    end
  end

  assign inserting = pending;

  // shift stage
  always_comb begin
    lands[0] = !stays[0];
    moves[0] = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      lands[i] = !stays[i] && stays[i-1];
      moves[i] = !stays[i] && !stays[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (pending) begin
      entry_valid[0] <= 1'b1;
      for (int i = 1; i < DEPTH; i++) begin
        if (lands[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (moves[i]) begin
          entry_valid[i] <= entry_valid[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      if (lands[0]) begin
        entry_distance[0] <= pending_distance;
        entry_id[0]       <= pending_id;
      end
      for (int i = 1; i < DEPTH; i++) begin
        if (lands[i]) begin
          entry_distance[i] <= pending_distance;
          entry_id[i]       <= pending_id;
        end else if (moves[i]) begin
          entry_distance[i] <= entry_distance[i-1];
          entry_id[i]       <= entry_id[i-1];
        end
      end
    end
  end

  // read port
  always_comb begin
    if (entry_valid[read_index]) begin
      read_data = {9'd0, entry_distance[read_index], entry_id[read_index]};
    end else begin
      read_data = '1;
    end
  end

  // The compare stage reads the list as it was, so two inserts must never
  // come in consecutive cycles.
  no_back_to_back : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending |-> !insert_valid);

endmodule
