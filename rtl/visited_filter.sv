// Blocked Bloom filter for the visited set, one test a cycle. Each ID hashes to
// one word of one Bloom SRAM and two bits in it. A test reads its word, registers
// it, and in the compare stage ORs in every write-back the SRAM may not hold yet.
// New IDs leave on pass_* and post their write-back to a small buffer per macro,
// which drains in any cycle that the macro is not read.
module visited_filter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear_start,
  output logic              clear_busy,
  input  logic              entry_valid,
  input  logic [31:0]       entry_id,
  output logic              entry_ready,
  input  logic              nbr_valid,
  input  logic [31:0]       nbr_id,
  output logic              nbr_ready,
  output logic              pass_valid,
  output logic [31:0]       pass_id,
  input  logic              pass_ready,
  output logic              idle,
  output logic              tested_pulse,
  output logic [1:0]        bloom_ce,
  output logic [1:0]        bloom_we,
  output logic [1:0][7:0]   bloom_addr,
  output logic [1:0][63:0]  bloom_wdata,
  input  logic [1:0][63:0]  bloom_rdata
);

  localparam int WRITE_DEPTH = 8;
  localparam int PASS_DEPTH  = 8;

  function automatic logic [20:0] bloom_hash(input logic [31:0] id);
    logic [31:0] mixed;
    mixed = id ^ (id >> 15);
    mixed = mixed ^ (mixed << 7);
    mixed = mixed ^ (mixed >> 11);
    return mixed[20:0];
  endfunction

  // input select
  logic        accept_open;
  logic        accept;
  logic        take_entry;
  logic [31:0] test_id;
  logic [20:0] test_hash;
  logic        test_macro;

  assign entry_ready = accept_open;
  assign nbr_ready   = accept_open && !entry_valid;
  assign take_entry  = accept_open && entry_valid;
  assign accept      = take_entry || (accept_open && nbr_valid);
  assign test_id     = take_entry ? entry_id : nbr_id;
  assign test_hash   = bloom_hash(test_id);
  assign test_macro  = test_hash[0];

  // read, capture and compare stages
  logic        read_valid;
  logic [31:0] read_id;
  logic        read_macro;
  logic [7:0]  read_word;
  logic [5:0]  read_bit_a;
  logic [5:0]  read_bit_b;

  logic        capture_valid;
  logic [31:0] capture_id;
  logic        capture_macro;
  logic [7:0]  capture_word;
  logic [5:0]  capture_bit_a;
  logic [5:0]  capture_bit_b;

  logic        compare_valid;
  logic [31:0] compare_id;
  logic        compare_macro;
  logic [7:0]  compare_word;
  logic [63:0] compare_mask_a;
  logic [63:0] compare_mask_b;
  logic [63:0] compare_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid    <= accept;
      capture_valid <= read_valid;
      compare_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_id    <= test_id;
      read_macro <= test_macro;
      read_word  <= test_hash[8:1];
      read_bit_a <= test_hash[14:9];
      read_bit_b <= test_hash[20:15];
    end
    if (read_valid) begin
      capture_id    <= read_id;
      capture_macro <= read_macro;
      capture_word  <= read_word;
      capture_bit_a <= read_bit_a;
      capture_bit_b <= read_bit_b;
    end
    if (capture_valid) begin
      compare_id     <= capture_id;
      compare_macro  <= capture_macro;
      compare_word   <= capture_word;
      compare_mask_a <= 64'd1 << capture_bit_a;
      compare_mask_b <= 64'd1 << capture_bit_b;
      compare_data   <= bloom_rdata[capture_macro];
    end
  end

  // pending write-backs
  logic                                 written_valid [2];
  logic [7:0]                           written_word [2];
  logic [63:0]                          written_data [2];
  logic [WRITE_DEPTH-1:0]               pending_valid [2];
  logic [7:0]                           pending_word [2][WRITE_DEPTH];
  logic [63:0]                          pending_data [2][WRITE_DEPTH];
  logic [$clog2(WRITE_DEPTH)-1:0]       pending_head [2];
  logic [$clog2(WRITE_DEPTH)-1:0]       pending_tail [2];
  logic [$clog2(WRITE_DEPTH+1)-1:0]     pending_count [2];
  logic [1:0]                           post;
  logic [1:0]                           drain;

  // merge with newer writes
  // Bits are only ever set between clears, so every write to a word holds all
  // earlier ones. An OR over all matching writes therefore gives the newest
  // value without ordering them, and a stale match does no harm.
  logic [63:0] merged;
  logic        hit_a;
  logic        hit_b;
  logic        test_new;
  logic [63:0] update;

  always_comb begin
    merged = compare_data;
    for (int macro = 0; macro < 2; macro++) begin
      if (compare_macro == macro[0]) begin
        if (written_valid[macro] && written_word[macro] == compare_word) begin
          merged = merged | written_data[macro];
        end
        if (bloom_ce[macro] && bloom_we[macro] && bloom_addr[macro] == compare_word) begin
          merged = merged | bloom_wdata[macro];
        end
        for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
          if (pending_valid[macro][entry] && pending_word[macro][entry] == compare_word) begin
            merged = merged | pending_data[macro][entry];
          end
        end
      end
    end
  end

  assign hit_a    = |(merged & compare_mask_a);
  assign hit_b    = |(merged & compare_mask_b);
  assign test_new = compare_valid && !(hit_a && hit_b);
  assign update   = merged | compare_mask_a | compare_mask_b;

  assign tested_pulse = compare_valid;

  // clear sequence
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy    <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // SRAM ports
  // A read for the test being accepted wins the port. Otherwise the oldest
  // pending write of that macro drains.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      post[macro]  = test_new && compare_macro == macro[0] && !clear_busy;
      drain[macro] = !clear_busy && !(accept && test_macro == macro[0]) && pending_count[macro] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (!rst_n) begin
        bloom_ce[macro]   <= 1'b0;
        bloom_we[macro]   <= 1'b0;
        bloom_addr[macro] <= 8'd0;
      end else if (clear_busy) begin
        bloom_ce[macro]   <= 1'b1;
        bloom_we[macro]   <= 1'b1;
        bloom_addr[macro] <= clear_address;
      end else if (accept && test_macro == macro[0]) begin
        bloom_ce[macro]   <= 1'b1;
        bloom_we[macro]   <= 1'b0;
        bloom_addr[macro] <= test_hash[8:1];
      end else if (drain[macro]) begin
        bloom_ce[macro]   <= 1'b1;
        bloom_we[macro]   <= 1'b1;
        bloom_addr[macro] <= pending_word[macro][pending_head[macro]];
      end else begin
        bloom_ce[macro]   <= 1'b0;
        bloom_we[macro]   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (clear_busy) begin
        bloom_wdata[macro] <= 64'd0;
      end else if (drain[macro]) begin
        bloom_wdata[macro] <= pending_data[macro][pending_head[macro]];
      end
    end
  end

  // write buffers
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (!rst_n || clear_start) begin
        written_valid[macro] <= 1'b0;
        pending_valid[macro] <= '0;
        pending_head[macro]  <= '0;
        pending_tail[macro]  <= '0;
        pending_count[macro] <= '0;
      end else begin
        written_valid[macro] <= bloom_ce[macro] && bloom_we[macro];
        if (post[macro]) begin
          pending_valid[macro][pending_tail[macro]] <= 1'b1;
          pending_tail[macro] <= pending_tail[macro] + 1'b1;
        end
        if (drain[macro]) begin
          pending_valid[macro][pending_head[macro]] <= 1'b0;
          pending_head[macro] <= pending_head[macro] + 1'b1;
        end
        if (post[macro] && !drain[macro]) begin
          pending_count[macro] <= pending_count[macro] + 1'b1;
        end else if (drain[macro] && !post[macro]) begin
          pending_count[macro] <= pending_count[macro] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      written_word[macro] <= bloom_addr[macro];
      written_data[macro] <= bloom_wdata[macro];
      if (post[macro]) begin
        pending_word[macro][pending_tail[macro]] <= compare_word;
        pending_data[macro][pending_tail[macro]] <= update;
      end
    end
  end

  // pass queue
  logic [31:0]                      pass_store [PASS_DEPTH];
  logic [$clog2(PASS_DEPTH)-1:0]    pass_head;
  logic [$clog2(PASS_DEPTH)-1:0]    pass_tail;
  logic [$clog2(PASS_DEPTH+1)-1:0]  pass_count;
  logic                             pass_take;
  logic                             pass_post;

  assign pass_take = pass_valid && pass_ready;
  assign pass_post = test_new;
  assign pass_id   = pass_store[pass_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_head  <= '0;
      pass_tail  <= '0;
      pass_count <= '0;
      pass_valid <= 1'b0;
    end else begin
      if (pass_post) begin
        pass_tail <= pass_tail + 1'b1;
      end
      if (pass_take) begin
        pass_head <= pass_head + 1'b1;
      end
      if (pass_post && !pass_take) begin
        pass_count <= pass_count + 1'b1;
        pass_valid <= 1'b1;
      end else if (pass_take && !pass_post) begin
        pass_count <= pass_count - 1'b1;
        pass_valid <= pass_count != 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_post) begin
      pass_store[pass_tail] <= compare_id;
    end
  end

  // input credit
  // Every test in flight may still pass and post a write-back, so the input
  // opens only when the pass queue and both write buffers hold room for all of
  // them and one more. The compare stage counts as a post to avoid a path from
  // the merge into this register.
  logic [2:0] flight_total;
  logic [2:0] flight_macro [2];
  logic       accept_next;
  logic [4:0] pass_need;
  logic [4:0] pending_need [2];

  always_comb begin
    flight_total = 3'(accept) + 3'(read_valid) + 3'(capture_valid);
    pass_need = 5'(pass_count) + 5'(compare_valid) - 5'(pass_take) + 5'(flight_total) + 5'd1;
    accept_next = pass_need <= 5'(PASS_DEPTH) && !clear_start && !clear_busy;
    for (int macro = 0; macro < 2; macro++) begin
      flight_macro[macro] = 3'(accept && test_macro == macro[0])
                          + 3'(read_valid && read_macro == macro[0])
                          + 3'(capture_valid && capture_macro == macro[0]);
      pending_need[macro] = 5'(pending_count[macro])
                          + 5'(compare_valid && compare_macro == macro[0])
                          - 5'(drain[macro])
                          + 5'(flight_macro[macro])
                          + 5'd1;
      if (pending_need[macro] > 5'(WRITE_DEPTH)) begin
        accept_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_open <= 1'b0;
    end else begin
      accept_open <= accept_next;
    end
  end

  // idle
  assign idle = !read_valid && !capture_valid && !compare_valid && !pass_valid
             && pending_count[0] == '0 && pending_count[1] == '0
             && !(bloom_ce[0] && bloom_we[0]) && !(bloom_ce[1] && bloom_we[1])
             && !clear_busy;

endmodule
