// Product-quantization scorer for neighbors that passed the visited filter.
// Each accepted ID is sent as a code request and queued, and responses come back in
// request order. A response takes two cycles on the eight table SRAMs (subspace 2m
// from the low half of SRAM m, then subspace 2m+1 from the high half), and the
// sixteen entries are summed over two adder stages into the distance for the list.
module pq_scorer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             score_valid,
  input  logic [31:0]      score_id,
  output logic             score_ready,
  output logic             code_req_valid,
  input  logic             code_req_ready,
  output logic [31:0]      code_req_id,
  input  logic             code_rsp_valid,
  output logic             code_rsp_ready,
  input  logic [127:0]     code_rsp_data,
  output logic             insert_valid,
  output logic [19:0]      insert_dist,
  output logic [31:0]      insert_id,
  output logic             idle,
  output logic             scored_pulse,
  output logic             unexpected_error,
  input  logic             table_wr_en,
  input  logic             table_wr_group,
  input  logic [7:0]       table_wr_addr,
  input  logic [127:0]     table_wr_data,
  output logic [7:0]       table_ce,
  output logic [7:0]       table_we,
  output logic [7:0][7:0]  table_addr,
  output logic [7:0][31:0] table_wdata,
  input  logic [7:0][31:0] table_rdata
);

  localparam int CREDITS = 36;

  // request side
  logic        score_take;
  logic        credit_ready;
  logic        request_ready;

  // ID queue
  logic [CREDITS-1:0][31:0] queue_id;
  logic [5:0]               queue_head;
  logic [5:0]               queue_tail;
  logic [5:0]               outstanding;
  logic [5:0]               outstanding_next;

  // response side
  logic         response_valid;
  logic         response_ready;
  logic [127:0] response_code;
  logic         response_take;
  logic         response_drop;
  logic         lookup_start;

  // lookup pipeline
  logic              stage_high;
  logic              stage_low_data;
  logic              stage_high_data;
  logic              stage_sum;
  logic [31:0]       lookup_id;
  logic [31:0]       middle_id;
  logic [7:0][15:0]  low_entry;
  logic [7:0][15:0]  high_entry;
  logic [18:0]       low_sum;

  // table port
  logic [7:0]        lookup_addr [8];
  logic [3:0][31:0]  write_data;

  // requests
  assign score_take = score_valid && score_ready;
  assign score_ready = credit_ready && request_ready;

  skid_buffer #(
    .WIDTH (32)
  ) u_request (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (score_take),
    .in_ready   (request_ready),
    .in_data    (score_id),
    .out_valid  (code_req_valid),
    .out_ready  (code_req_ready),
    .out_data   (code_req_id)
  );

  // responses
  skid_buffer #(
    .WIDTH (128)
  ) u_response (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (code_rsp_valid),
    .in_ready   (code_rsp_ready),
    .in_data    (code_rsp_data),
    .out_valid  (response_valid),
    .out_ready  (response_ready),
    .out_data   (response_code)
  );

  // A response is taken in the cycle its low codes are loaded into the address
  // registers and popped a cycle later, after the high codes are loaded. The credit
  // is returned at the take, which keeps the loop at the round trip plus three.
  assign response_take  = response_valid && !stage_high;
  assign response_drop  = response_take && (outstanding == 6'd0);
  assign lookup_start   = response_take && (outstanding != 6'd0);
  assign response_ready = stage_high || response_drop;

  // outstanding count and credits
  always_comb begin
    outstanding_next = outstanding;
    if (score_take && !lookup_start) begin
      outstanding_next = outstanding + 6'd1;
    end else if (lookup_start && !score_take) begin
      outstanding_next = outstanding - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding  <= 6'd0;
      credit_ready <= 1'b0;
      queue_head   <= 6'd0;
      queue_tail   <= 6'd0;
    end else begin
      outstanding  <= outstanding_next;
      credit_ready <= outstanding_next < 6'(CREDITS);
      if (score_take) begin
        queue_tail <= (queue_tail == 6'(CREDITS - 1)) ? 6'd0 : queue_tail + 6'd1;
      end
      if (lookup_start) begin
        queue_head <= (queue_head == 6'(CREDITS - 1)) ? 6'd0 : queue_head + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (score_take) begin
      queue_id[queue_tail] <= score_id;
    end
  end

  // lookup control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_high       <= 1'b0;
      stage_low_data   <= 1'b0;
      stage_high_data  <= 1'b0;
      stage_sum        <= 1'b0;
      insert_valid     <= 1'b0;
      unexpected_error <= 1'b0;
    end else begin
      stage_high       <= lookup_start;
      stage_low_data   <= stage_high;
      stage_high_data  <= stage_low_data;
      stage_sum        <= stage_high_data;
      insert_valid     <= stage_sum;
      unexpected_error <= response_drop;
    end
  end

  assign scored_pulse = insert_valid;
  assign idle = (outstanding == 6'd0) && !stage_high && !stage_low_data && !stage_high_data && !stage_sum && !insert_valid;

  // table port registers
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lookup_addr[m] = stage_high ? response_code[16*m+15 -: 8] : response_code[16*m+7 -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= '0;
      table_we <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        table_ce[m] <= (table_wr_en && (table_wr_group == m[2])) || lookup_start || stage_high;
        table_we[m] <= table_wr_en && (table_wr_group == m[2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (table_wr_en) begin
        table_addr[m] <= table_wr_addr;
      end else if (lookup_start || stage_high) begin
        table_addr[m] <= lookup_addr[m];
      end
    end
    if (table_wr_en) begin
      write_data <= table_wr_data;
    end
  end

  // both groups see the same beat, only the write enable differs
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      table_wdata[m] = write_data[m % 4];
    end
  end

  // IDs follow their codes
  always_ff @(posedge clk) begin
    if (lookup_start) begin
      lookup_id <= queue_id[queue_head];
    end
    if (stage_low_data) begin
      middle_id <= lookup_id;
    end
    if (stage_sum) begin
      insert_id <= middle_id;
    end
  end

  // table data registered ahead of the adders
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (stage_low_data) begin
        low_entry[m] <= table_rdata[m][15:0];
      end
      if (stage_high_data) begin
        high_entry[m] <= table_rdata[m][31:16];
      end
    end
  end

  // adder stages
  always_ff @(posedge clk) begin
    if (stage_high_data) begin
      low_sum <= 19'(low_entry[0]) + 19'(low_entry[1]) + 19'(low_entry[2]) + 19'(low_entry[3])
               + 19'(low_entry[4]) + 19'(low_entry[5]) + 19'(low_entry[6]) + 19'(low_entry[7]);
    end
    if (stage_sum) begin
      insert_dist <= 20'(low_sum) + 20'(high_entry[0]) + 20'(high_entry[1]) + 20'(high_entry[2])
                   + 20'(high_entry[3]) + 20'(high_entry[4]) + 20'(high_entry[5]) + 20'(high_entry[6])
                   + 20'(high_entry[7]);
    end
  end

  // Intake writes the tables only between searches.
  write_during_lookup : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(table_wr_en && (lookup_start || stage_high)));

  queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(score_take && (outstanding == 6'(CREDITS))));

endmodule
