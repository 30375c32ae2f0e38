// Sorted candidate list held in flops, best (smallest) distance first.
// An insert is registered next to the list, then compared with every entry in one
// cycle: entries at or below the new distance stay, the first other entry takes the
// new one and the tail shifts down by one, so the last entry falls off. A select
// takes two cycles: a priority encoder registers the first valid unexpanded entry
// within the limit, then its id is read and the entry is marked expanded.
module candidate_list #(
  parameter int CAND_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert_valid,
  input  logic [19:0] insert_dist,
  input  logic [31:0] insert_id,
  input  logic        select_req,
  input  logic [6:0]  select_limit,
  output logic        select_ack,
  output logic        select_found,
  output logic [31:0] select_id
);

  // list entries
  logic [CAND_DEPTH-1:0]       entry_valid;
  logic [CAND_DEPTH-1:0]       entry_expanded;
  logic [CAND_DEPTH-1:0][19:0] entry_dist;
  logic [CAND_DEPTH-1:0][31:0] entry_id;

  // registered insert
  logic        pending_valid;
  logic [19:0] pending_dist;
  logic [31:0] pending_id;

  // select pipeline
  logic                  choice_valid;
  logic                  choice_found;
  logic [CAND_DEPTH-1:0] choice;
  logic [CAND_DEPTH-1:0] eligible;
  logic [CAND_DEPTH-1:0] first_eligible;
  logic [31:0]           chosen_id;

  // insert position
  logic [CAND_DEPTH-1:0]       keep;
  logic [CAND_DEPTH-1:0]       take_new;
  logic [CAND_DEPTH-1:0]       above_valid;
  logic [CAND_DEPTH-1:0]       above_expanded;
  logic [CAND_DEPTH-1:0][19:0] above_dist;
  logic [CAND_DEPTH-1:0][31:0] above_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= insert_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      pending_dist <= insert_dist;
      pending_id   <= insert_id;
    end
  end

  // An entry keeps its place when it is at or below the new distance (ties stay
  // ahead of the newcomer). The list is sorted with its valid entries first, so keep
  // is a run of ones and the newcomer lands just after the run.
  always_comb begin
    for (int i = 0; i < CAND_DEPTH; i++) begin
      keep[i] = !pending_valid || (entry_valid[i] && (entry_dist[i] <= pending_dist));
    end
    take_new[0] = !keep[0];
    for (int i = 1; i < CAND_DEPTH; i++) begin
      take_new[i] = !keep[i] && keep[i-1];
    end
  end

  // entry moving down into each place
  assign above_valid    = {entry_valid[CAND_DEPTH-2:0], 1'b0};
  assign above_expanded = {entry_expanded[CAND_DEPTH-2:0], 1'b0};
  assign above_dist     = {entry_dist[CAND_DEPTH-2:0], 20'd0};
  assign above_id       = {entry_id[CAND_DEPTH-2:0], 32'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < CAND_DEPTH; i++) begin
        if (take_new[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (!keep[i]) begin
          entry_valid[i] <= above_valid[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAND_DEPTH; i++) begin
      if (take_new[i]) begin
        entry_expanded[i] <= 1'b0;
        entry_dist[i]     <= pending_dist;
        entry_id[i]       <= pending_id;
      end else if (!keep[i]) begin
        entry_expanded[i] <= above_expanded[i];
        entry_dist[i]     <= above_dist[i];
        entry_id[i]       <= above_id[i];
      end else if (choice_valid && choice[i]) begin
        entry_expanded[i] <= 1'b1;
      end
    end
  end

  // select, first cycle: priority encoder
  always_comb begin
    for (int i = 0; i < CAND_DEPTH; i++) begin
      eligible[i] = entry_valid[i] && !entry_expanded[i] && (i < int'(select_limit));
    end
    first_eligible = eligible & ~(eligible - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= select_req && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (select_req) begin
      choice_found <= |eligible;
      choice       <= first_eligible;
    end
  end

  // select, second cycle: read the id and answer
  always_comb begin
    chosen_id = '0;
    for (int i = 0; i < CAND_DEPTH; i++) begin
      chosen_id = chosen_id | (entry_id[i] & {32{choice[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_ack   <= 1'b0;
      select_found <= 1'b0;
    end else begin
      select_ack   <= choice_valid;
      select_found <= choice_valid && choice_found;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      select_id <= chosen_id;
    end
  end

  // The scorer and the round controller keep inserts and selects apart. An insert
  // that moved the list under a select would mark the wrong entry.
  insert_during_select : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !((insert_valid || pending_valid) && (select_req || choice_valid)));

  select_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(select_req && choice_valid));

endmodule
