// Reference model of the search engine
`timescale 1ns/1ps

package ann_model_pkg;

  typedef logic [31:0] id_queue_t[$];

  // Node records and codes come from the testbench's data source
  virtual class ann_source;
    pure virtual function logic [1023:0] node_vector(logic [31:0] id);
    pure virtual function void node_neighbors(logic [31:0] id, ref id_queue_t neighbors);
    pure virtual function logic [127:0] node_code(logic [31:0] id);
  endclass

  // What a query packet carries
  class ann_search_input;
    logic [31:0] entry_id;
    logic [1023:0] vector;
    logic [15:0] tables [16][256];
  endclass

  function automatic logic [31:0] bloom_hash(logic [31:0] id);
    logic [31:0] x1;
    logic [31:0] x2;
    x1 = id ^ (id >> 15);
    x2 = x1 ^ (x1 << 7);
    return x2 ^ (x2 >> 11);
  endfunction

  function automatic logic [22:0] exact_distance(logic [1023:0] query, logic [1023:0] vector);
    logic [22:0] sum;
    int difference;
    sum = '0;
    for (int d = 0; d < 128; d++) begin
      difference = int'($signed(query[8*d +: 8])) - int'($signed(vector[8*d +: 8]));
      sum += 23'(difference * difference);
    end
    return sum;
  endfunction

  class ann_model;
    int cand_depth = 64;

    // Search inputs
    ann_search_input query;
    int beam_width;
    int list_size;
    int max_rounds;

    // Bloom filter, two macros of 256 words
    logic [63:0] bloom [2][256];

    // Candidate list, sorted ascending, ties after equals
    logic [19:0] cand_dist[$];
    logic [31:0] cand_id[$];
    bit cand_expanded[$];

    // Top-16 re-rank list
    logic [22:0] best_dist[$];
    logic [31:0] best_id[$];

    // What is seen at the ports, in order
    logic [31:0] issue_id[$];
    int issue_slot[$];
    int issue_round[$];
    logic [31:0] scored_id[$];
    int scored_round[$];
    logic [63:0] result [16];

    // Per-round and total counts
    int round_tested[$];
    int round_scored[$];
    int rounds;
    int neighbors_tested;
    int neighbors_scored;
    int nodes_reranked;

    function new(int depth);
      cand_depth = depth;
    endfunction

    function void configure(logic [3:0] width_field, logic [6:0] list_field, logic [15:0] rounds_field);
      beam_width = (width_field == 0) ? 1 : (width_field > 8) ? 8 : int'(width_field);
      list_size = (list_field < 16) ? 16 : (int'(list_field) > cand_depth) ? cand_depth : int'(list_field);
      max_rounds = (rounds_field == 0) ? 1 : int'(rounds_field);
    endfunction

    // Sequential test-and-set; returns 1 when the node is new
    function logic [19:0] pq_distance(logic [127:0] code);
      logic [19:0] sum;
      sum = '0;
      for (int s = 0; s < 16; s++)
        sum += 20'(query.tables[s][code[8*s +: 8]]);
      return sum;
    endfunction

    function bit test_and_set(logic [31:0] id);
      logic [31:0] h;
      logic [63:0] word;
      logic [63:0] mask;
      h = bloom_hash(id);
      word = bloom[h[0]][h[8:1]];
      mask = (64'd1 << h[14:9]) | (64'd1 << h[20:15]);
      bloom[h[0]][h[8:1]] = word | mask;
      return (word & mask) != mask;
    endfunction

    function void insert_candidate(logic [19:0] distance, logic [31:0] id);
      int position;
      position = 0;
      while (position < cand_dist.size() && cand_dist[position] <= distance)
        position++;
      if (position >= cand_depth)
        return;
      cand_dist.insert(position, distance);
      cand_id.insert(position, id);
      cand_expanded.insert(position, 1'b0);
      if (cand_dist.size() > cand_depth) begin
        void'(cand_dist.pop_back());
        void'(cand_id.pop_back());
        void'(cand_expanded.pop_back());
      end
    endfunction

    function void insert_best(logic [22:0] distance, logic [31:0] id);
      int position;
      position = 0;
      while (position < best_dist.size() && best_dist[position] <= distance)
        position++;
      if (position >= 16)
        return;
      best_dist.insert(position, distance);
      best_id.insert(position, id);
      if (best_dist.size() > 16) begin
        void'(best_dist.pop_back());
        void'(best_id.pop_back());
      end
    endfunction

    function void score(ann_source source, logic [31:0] id, int round);
      scored_id.push_back(id);
      scored_round.push_back(round);
      insert_candidate(pq_distance(source.node_code(id)), id);
    endfunction

    function void search(ann_search_input input_query, ann_source source);
      id_queue_t selected;
      id_queue_t neighbors;

      // Start of search
      query = input_query;
      for (int m = 0; m < 2; m++)
        for (int w = 0; w < 256; w++)
          bloom[m][w] = '0;
      cand_dist.delete();
      cand_id.delete();
      cand_expanded.delete();
      best_dist.delete();
      best_id.delete();
      issue_id.delete();
      issue_slot.delete();
      issue_round.delete();
      scored_id.delete();
      scored_round.delete();
      round_tested.delete();
      round_scored.delete();
      rounds = 0;
      neighbors_tested = 0;
      neighbors_scored = 0;
      nodes_reranked = 0;

      // Entry node
      void'(test_and_set(query.entry_id));
      score(source, query.entry_id, 0);
      round_tested.push_back(0);
      round_scored.push_back(1);

      // Rounds
      while (rounds < max_rounds) begin
        selected.delete();
        for (int i = 0; i < cand_dist.size() && i < list_size && selected.size() < beam_width; i++) begin
          if (!cand_expanded[i]) begin
            cand_expanded[i] = 1'b1;
            selected.push_back(cand_id[i]);
          end
        end
        if (selected.size() == 0)
          break;
        rounds++;
        round_tested.push_back(0);
        round_scored.push_back(0);

        foreach (selected[slot]) begin
          issue_id.push_back(selected[slot]);
          issue_slot.push_back(slot);
          issue_round.push_back(rounds);
          insert_best(exact_distance(query.vector, source.node_vector(selected[slot])), selected[slot]);
          nodes_reranked++;
          source.node_neighbors(selected[slot], neighbors);
          foreach (neighbors[k]) begin
            neighbors_tested++;
            round_tested[rounds]++;
            if (test_and_set(neighbors[k])) begin
              neighbors_scored++;
              round_scored[rounds]++;
              score(source, neighbors[k], rounds);
            end
          end
        end
      end

      // Result packet
      for (int i = 0; i < 16; i++)
        result[i] = (i < best_dist.size()) ? {9'd0, best_dist[i], best_id[i]} : '1;
    endfunction
  endclass

endpackage
