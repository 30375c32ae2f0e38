// Query packet sink. Each beat is registered at the port and handled the next
// cycle: the header gives the entry node, beats 1 to 8 fill the query vector
// and every table beat becomes one table write. A packet whose tlast comes early
// or late is dropped up to its tlast and flagged, and only beat 520 of a good
// packet can start a search.
module query_intake (
  input  logic clk, rst_n, port_rst_n,
  input  logic query_tvalid, output logic query_tready, input logic [127:0] query_tdata, input logic query_tlast,
  input  logic accept_en,
  input  logic engine_enable,
  output logic search_start,
  output logic [31:0] entry_id,
  output logic busy,
  output logic bloom_clear,
  output logic framing_error,
  output logic [1023:0] query_vector,
  output logic table_wr_en, output logic table_wr_group, output logic [7:0] table_wr_addr,
  output logic [127:0] table_wr_data);

  localparam logic [9:0] LAST_BEAT = 10'd520;
  localparam logic [9:0] FIRST_TABLE_BEAT = 10'd9;

  logic         port_take;
  logic         port_end;
  logic         receiving;
  logic         valid_seen;
  logic         may_open;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  logic [9:0]   beat_count;
  logic [8:0]   table_beat;
  logic         dropping;
  logic         search_wait;
  logic         header_beat;
  logic         table_write;
  logic         good_end;
  logic         early_end;
  logic         late_end;

  // port stage
  assign port_take = query_tvalid && query_tready;
  assign port_end  = port_take && query_tlast;

  // A packet is opened only after tvalid has been seen in two cycles running.
  // The clock enable follows tvalid two cycles late, so this keeps the unit's
  // clock running at the edge that takes the header.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      query_tready <= 1'b0;
      receiving    <= 1'b0;
      valid_seen   <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      valid_seen <= query_tvalid;
      beat_valid <= port_take;
      if (port_end) begin
        receiving    <= 1'b0;
        query_tready <= 1'b0;
      end else if (port_take || receiving) begin
        receiving    <= 1'b1;
        query_tready <= 1'b1;
      end else begin
        query_tready <= may_open && query_tvalid && valid_seen;
      end
    end
  end

  // Load on tready alone, so tvalid drives no enables of the data width.
  always_ff @(posedge clk) begin
    if (query_tready) begin
      beat_data <= query_tdata;
      beat_last <= query_tlast;
    end
  end

  // beat decode
  assign table_beat  = 9'(beat_count - FIRST_TABLE_BEAT);
  assign header_beat = beat_valid && beat_count == 10'd0;
  assign table_write = beat_valid && beat_count >= FIRST_TABLE_BEAT && !dropping;
  assign good_end    = beat_valid && beat_last && beat_count == LAST_BEAT && !dropping;
  assign early_end   = beat_valid && beat_last && beat_count != LAST_BEAT && !dropping;
  assign late_end    = beat_valid && !beat_last && beat_count == LAST_BEAT && !dropping;

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
      dropping   <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 10'd0;
        dropping   <= 1'b0;
      end else if (beat_count == LAST_BEAT) begin
        dropping <= 1'b1;
      end else begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // The next packet waits until accept_en has fallen after a search start,
  // because the engine reports busy a few cycles after the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_wait <= 1'b0;
    end else if (good_end && engine_enable) begin
      search_wait <= 1'b1;
    end else if (!accept_en) begin
      search_wait <= 1'b0;
    end
  end

  assign may_open = accept_en && !search_wait && !beat_valid;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_start   <= 1'b0;
      bloom_clear    <= 1'b0;
      framing_error  <= 1'b0;
      table_wr_en    <= 1'b0;
      table_wr_group <= 1'b0;
      table_wr_addr  <= 8'd0;
    end else begin
      search_start  <= good_end && engine_enable;
      bloom_clear   <= header_beat && !beat_last;
      framing_error <= early_end || late_end;
      table_wr_en   <= table_write;
      if (table_write) begin
        table_wr_group <= table_beat[8];
        table_wr_addr  <= table_beat[7:0];
      end
    end
  end

  // held query
  always_ff @(posedge clk) begin
    if (table_write) begin
      table_wr_data <= beat_data;
    end
    if (header_beat) begin
      entry_id <= beat_data[31:0];
    end
    for (int b = 0; b < 8; b++) begin
      if (beat_valid && beat_count == 10'(b + 1)) begin
        query_vector[128*b +: 128] <= beat_data;
      end
    end
  end

  // Busy also covers the cycle of each event pulse, so the pulse always ends
  // with a clock edge.
  assign busy = query_tready || receiving || beat_valid || search_wait || framing_error || table_wr_en;

endmodule
