// Graph, vectors, codes and tables, all derived from node IDs and seeds
`timescale 1ns/1ps

package ann_data_pkg;
  import ann_model_pkg::*;

  function automatic logic [31:0] mix(logic [31:0] x);
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [31:0] mix2(logic [31:0] a, logic [31:0] b);
    return mix(a ^ mix(b + 32'h9e3779b9));
  endfunction

  class ann_graph extends ann_source;
    logic [31:0] seed;

    // Ordinary nodes are base + (hash mod space)
    logic [31:0] base = 32'h0100_0000;
    int space = 4096;
    int neighbors_min = 64;
    int neighbors_max = 64;

    // Small vector and code values make equal distances common
    bit coarse;

    // Nodes whose neighbor lists are laid down by the test
    id_queue_t fixed_neighbors [logic [31:0]];

    function new(logic [31:0] graph_seed);
      seed = graph_seed;
    endfunction

    function logic [31:0] pick(logic [31:0] id, int k);
      return base + (mix2(id ^ seed, 32'(k) + 32'h5100) % 32'(space));
    endfunction

    virtual function logic [1023:0] node_vector(logic [31:0] id);
      logic [1023:0] vector;
      for (int k = 0; k < 32; k++)
        vector[32*k +: 32] = mix2(id ^ seed, 32'(k) + 32'h100);
      if (coarse)
        for (int d = 0; d < 128; d++)
          vector[8*d +: 8] = {6'd0, vector[8*d +: 2]};
      return vector;
    endfunction

    virtual function void node_neighbors(logic [31:0] id, ref id_queue_t neighbors);
      int count;
      neighbors.delete();
      if (fixed_neighbors.exists(id)) begin
        neighbors = fixed_neighbors[id];
        return;
      end
      count = neighbors_min + int'(mix2(id ^ seed, 32'h77) % 32'(neighbors_max - neighbors_min + 1));
      for (int k = 0; k < count; k++)
        neighbors.push_back(pick(id, k));
    endfunction

    virtual function logic [127:0] node_code(logic [31:0] id);
      logic [127:0] code;
      for (int k = 0; k < 4; k++)
        code[32*k +: 32] = mix2(id ^ seed, 32'(k) + 32'h200);
      if (coarse)
        for (int s = 0; s < 16; s++)
          code[8*s +: 8] = {5'd0, code[8*s +: 3]};
      return code;
    endfunction
  endclass

  // One query: entry, vector and PQ tables
  class ann_query extends ann_search_input;
    function new(logic [31:0] entry_node, logic [31:0] query_seed, bit coarse);
      logic [31:0] entry;
      entry_id = entry_node;
      for (int k = 0; k < 32; k++)
        vector[32*k +: 32] = mix2(query_seed, 32'(k) + 32'h300);
      if (coarse)
        for (int d = 0; d < 128; d++)
          vector[8*d +: 8] = {6'd0, vector[8*d +: 2]};
      for (int s = 0; s < 16; s++)
        for (int c = 0; c < 256; c++) begin
          entry = mix2(query_seed, 32'(s * 256 + c));
          tables[s][c] = coarse ? {14'd0, entry[1:0]} : entry[15:0];
        end
    endfunction

    // Beat b of the packet (0 header, 1..8 vector, 9..520 tables)
    function logic [127:0] beat(int b);
      logic [127:0] data;
      int t;
      int group;
      int centroid;
      int m;
      if (b == 0)
        return {96'd0, entry_id};
      if (b <= 8)
        return vector[128*(b-1) +: 128];
      t = b - 9;
      group = t / 256;
      centroid = t % 256;
      for (int k = 0; k < 4; k++) begin
        m = 4 * group + k;
        data[32*k +: 32] = {tables[2*m+1][centroid], tables[2*m][centroid]};
      end
      return data;
    endfunction
  endclass

  // The worked example of the specification (W 2, L 16, max_rounds 3, entry 100)
  class ann_example extends ann_source;
    id_queue_t links [logic [31:0]];
    int code_index [logic [31:0]];
    int vector_parts [logic [31:0]][$];
    ann_search_input query;

    function new();
      logic [31:0] ids [7] = '{100, 7, 12, 30, 41, 55, 62};
      int pq [7] = '{900, 400, 650, 1200, 300, 700, 800};
      links[100] = '{7, 12, 30};
      links[7] = '{100, 12, 41};
      links[12] = '{7, 41, 55};
      links[41] = '{7, 12};
      links[55] = '{30, 62};
      vector_parts[100] = '{124, 1};
      vector_parts[7] = '{77, 10, 1, 1, 1};
      vector_parts[12] = '{94, 8};
      vector_parts[41] = '{72, 5, 1};
      vector_parts[55] = '{94, 12, 4, 2, 2};
      query = new();
      query.entry_id = 100;
      query.vector = '0;
      for (int s = 0; s < 16; s++)
        for (int c = 0; c < 256; c++)
          query.tables[s][c] = '0;
      foreach (ids[i]) begin
        code_index[ids[i]] = i + 1;
        query.tables[0][i + 1] = 16'(pq[i]);
      end
    endfunction

    virtual function logic [1023:0] node_vector(logic [31:0] id);
      logic [1023:0] vector = '0;
      if (vector_parts.exists(id))
        for (int d = 0; d < vector_parts[id].size(); d++)
          vector[8*d +: 8] = 8'(vector_parts[id][d]);
      return vector;
    endfunction

    virtual function void node_neighbors(logic [31:0] id, ref id_queue_t neighbors);
      neighbors.delete();
      if (links.exists(id))
        neighbors = links[id];
    endfunction

    virtual function logic [127:0] node_code(logic [31:0] id);
      return {120'd0, 8'(code_index[id])};
    endfunction
  endclass

endpackage
