// Self-checking testbench of ann_engine
`timescale 1ns/1ps

module ann_engine_tb;
  import ann_model_pkg::*;
  import ann_data_pkg::*;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_BEAM_WIDTH = 12'h004;
  localparam logic [11:0] REG_LIST_SIZE = 12'h008;
  localparam logic [11:0] REG_MAX_ROUNDS = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_PARAMS = 12'h018;
  localparam logic [11:0] REG_QUERIES = 12'h020;
  localparam logic [11:0] REG_ROUNDS = 12'h024;
  localparam logic [11:0] REG_NEIGHBORS_TESTED = 12'h028;
  localparam logic [11:0] REG_NEIGHBORS_SCORED = 12'h02C;
  localparam logic [11:0] REG_NODES_RERANKED = 12'h030;
  localparam logic [11:0] REG_BUSY_CYCLES = 12'h034;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_CONFIG_SYNCED = 3;

  localparam int ERROR_QUERY_FRAMING = 0;
  localparam int ERROR_FLASH_UNEXPECTED = 1;
  localparam int ERROR_FLASH_FORMAT = 2;
  localparam int ERROR_CODE_UNEXPECTED = 3;
  localparam int ERROR_RESULT_CUT = 4;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MBIST_STATUS_BITS = 16;
  localparam logic [31:0] IDCODE = 32'h10A4_E001;

  // Clocks
  realtime clk_half = 0.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  realtime pclk_half = 5.0;

  initial begin
    #1.3;
    forever #(pclk_half) pclk = ~pclk;
  end

  initial begin
    #2.7;
    forever #20 tck = ~tck;
  end

  // Ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic flash_req_valid;
  logic flash_req_ready = 1'b0;
  logic [63:0] flash_req_data;
  logic flash_rsp_valid = 1'b0;
  logic flash_rsp_ready;
  logic [255:0] flash_rsp_data = '0;
  logic [2:0] flash_rsp_slot = '0;
  logic flash_rsp_last = 1'b0;
  logic code_req_valid;
  logic code_req_ready = 1'b0;
  logic [31:0] code_req_id;
  logic code_rsp_valid = 1'b0;
  logic code_rsp_ready;
  logic [127:0] code_rsp_data = '0;
  logic query_tvalid = 1'b0;
  logic query_tready;
  logic [127:0] query_tdata = '0;
  logic query_tlast = 1'b0;
  logic result_tvalid;
  logic result_tready = 1'b0;
  logic [63:0] result_tdata;
  logic result_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  ann_engine dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .flash_req_valid(flash_req_valid), .flash_req_ready(flash_req_ready), .flash_req_data(flash_req_data),
    .flash_rsp_valid(flash_rsp_valid), .flash_rsp_ready(flash_rsp_ready), .flash_rsp_data(flash_rsp_data),
    .flash_rsp_slot(flash_rsp_slot), .flash_rsp_last(flash_rsp_last),
    .code_req_valid(code_req_valid), .code_req_ready(code_req_ready), .code_req_id(code_req_id),
    .code_rsp_valid(code_rsp_valid), .code_rsp_ready(code_rsp_ready), .code_rsp_data(code_rsp_data),
    .query_tvalid(query_tvalid), .query_tready(query_tready), .query_tdata(query_tdata), .query_tlast(query_tlast),
    .result_tvalid(result_tvalid), .result_tready(result_tready), .result_tdata(result_tdata), .result_tlast(result_tlast),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tap_tms(tap_tms), .tap_tdi(tap_tdi), .tap_tdo(tap_tdo));

  // Run state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  logic [31:0] random_state = 32'h1234_5678;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void miss(string text);
    errors++;
    $display("MISS cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  // xorshift32, so that runs repeat in any simulator
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 32'd100) < percent;
  endfunction

  // Traffic settings, changed by the tests
  int flash_ready_pct = 100;
  int flash_gap_pct = 0;
  int flash_latency_min = 20;
  int flash_latency_max = 60;
  int code_ready_pct = 100;
  int code_gap_pct = 0;
  int dram_latency = 64;
  int result_ready_pct = 100;
  bit result_hold = 1'b0;
  int query_gap_pct = 0;

  ann_graph graph;
  ann_model model;
  int cand_depth = 64;

  // Expected traffic
  logic [31:0] expected_flash_id[$];
  int expected_flash_slot[$];
  int expected_flash_round[$];
  logic [31:0] expected_code_id[$];
  int expected_code_round[$];
  logic [63:0] expected_result[$];
  int results_done = 0;
  longint last_result_cycle = 0;

  // Search window seen at the query and result ports
  bit search_pending = 1'b0;
  bit search_running = 1'b0;
  longint search_start_cycle = 0;
  longint busy_cycles = 0;

  // Observed timing of the current search
  longint code_rsp_cycle[$];
  int code_rsp_round[$];
  longint flash_req_cycle[$];
  int flash_req_round[$];
  int flash_waiting_min = 99;
  int flash_waiting_at[$];

  function automatic void flush_expected();
    expected_flash_id.delete();
    expected_flash_slot.delete();
    expected_flash_round.delete();
    expected_code_id.delete();
    expected_code_round.delete();
    expected_result.delete();
  endfunction

  // Flash back end
  logic [255:0] slot_data [8][$];
  bit slot_last [8][$];
  longint slot_ready_cycle [8];
  bit slot_delivered [8];
  int flash_current_slot = 0;
  bit flash_inject = 1'b0;
  bit flash_format_fault = 1'b0;
  bit flash_injected = 1'b0;
  int flash_requests = 0;

  function automatic void flash_request(logic [63:0] data);
    logic [31:0] id;
    int slot;
    int count;
    int waiting;
    id_queue_t neighbors;
    logic [1023:0] vector;
    logic [255:0] beat;
    id = data[31:0];
    slot = int'(data[34:32]);
    flash_requests++;
    if (data[63:35] != '0)
      miss($sformatf("flash request %h has nonzero bits 63:35", data));
    if (slot_data[slot].size() != 0)
      miss($sformatf("flash request for slot %0d while its record is still being returned", slot));

    // Records complete and not yet followed by a request on their slot
    waiting = 0;
    for (int s = 0; s < 8; s++)
      if (s != slot && slot_delivered[s])
        waiting++;
    flash_waiting_at.push_back(waiting);
    slot_delivered[slot] = 1'b0;

    if (expected_flash_id.size() == 0) begin
      miss($sformatf("flash request id %h slot %0d with none expected", id, slot));
      flash_req_round.push_back(-1);
    end else begin
      if (id != expected_flash_id[0] || slot != expected_flash_slot[0])
        miss($sformatf("flash request id %h slot %0d, expected id %h slot %0d", id, slot,
                       expected_flash_id[0], expected_flash_slot[0]));
      flash_req_round.push_back(expected_flash_round[0]);
      void'(expected_flash_id.pop_front());
      void'(expected_flash_slot.pop_front());
      void'(expected_flash_round.pop_front());
    end
    flash_req_cycle.push_back(cycle);

    // Header, vector and neighbor beats
    graph.node_neighbors(id, neighbors);
    vector = graph.node_vector(id);
    count = neighbors.size();
    slot_data[slot].delete();
    slot_last[slot].delete();
    beat = '0;
    beat[31:0] = id;
    beat[38:32] = 7'(count);

    // A header that claims one neighbor beat more than is sent. With a whole number
    // of beats sent, the neighbors the engine takes are still exactly the record's.
    if (flash_format_fault && count % 8 == 0 && count > 0 && count < 64) begin
      flash_format_fault = 1'b0;
      beat[38:32] = 7'(count + 8);
    end
    slot_data[slot].push_back(beat);
    slot_last[slot].push_back(1'b0);
    for (int j = 0; j < 4; j++) begin
      slot_data[slot].push_back(vector[256*j +: 256]);
      slot_last[slot].push_back(1'b0);
    end
    for (int j = 0; j < (count + 7) / 8; j++) begin
      for (int k = 0; k < 8; k++)
        beat[32*k +: 32] = (8*j + k < count) ? neighbors[8*j + k] : random_word();
      slot_data[slot].push_back(beat);
      slot_last[slot].push_back(1'b0);
    end
    slot_last[slot][slot_last[slot].size() - 1] = 1'b1;
    slot_ready_cycle[slot] = cycle + longint'(random_range(flash_latency_min, flash_latency_max));
  endfunction

  always @(posedge clk) begin
    int ready_slots[$];
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        slot_data[s].delete();
        slot_last[s].delete();
        slot_delivered[s] = 1'b0;
      end
      flash_injected = 1'b0;
      flash_rsp_valid <= 1'b0;
      flash_req_ready <= 1'b0;
    end else begin
      if (flash_req_valid && flash_req_ready)
        flash_request(flash_req_data);

      if (flash_rsp_valid && flash_rsp_ready) begin
        if (flash_injected) begin
          flash_injected = 1'b0;
        end else begin
          void'(slot_data[flash_current_slot].pop_front());
          void'(slot_last[flash_current_slot].pop_front());
          if (slot_data[flash_current_slot].size() == 0)
            slot_delivered[flash_current_slot] = 1'b1;
        end
      end

      if (!(flash_rsp_valid && !flash_rsp_ready)) begin
        ready_slots.delete();
        for (int s = 0; s < 8; s++)
          if (slot_data[s].size() != 0 && slot_ready_cycle[s] <= cycle)
            ready_slots.push_back(s);
        if (flash_inject) begin
          flash_inject = 1'b0;
          flash_injected = 1'b1;
          flash_rsp_valid <= 1'b1;
          flash_rsp_slot <= 3'd5;
          flash_rsp_data <= {8{random_word()}};
          flash_rsp_last <= 1'b1;
        end else if (ready_slots.size() != 0 && !chance(flash_gap_pct)) begin
          flash_current_slot = ready_slots[random_range(0, ready_slots.size() - 1)];
          flash_rsp_valid <= 1'b1;
          flash_rsp_slot <= 3'(flash_current_slot);
          flash_rsp_data <= slot_data[flash_current_slot][0];
          flash_rsp_last <= slot_last[flash_current_slot][0];
        end else begin
          flash_rsp_valid <= 1'b0;
        end
      end

      flash_req_ready <= chance(flash_ready_pct);
    end
  end

  // DRAM code port, in order, fixed round trip at the pins
  logic [31:0] dram_id[$];
  longint dram_due[$];
  bit code_inject = 1'b0;
  bit code_injected = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      dram_id.delete();
      dram_due.delete();
      code_injected = 1'b0;
      code_rsp_valid <= 1'b0;
      code_req_ready <= 1'b0;
    end else begin
      if (code_req_valid && code_req_ready) begin
        if (expected_code_id.size() == 0) begin
          miss($sformatf("code request id %h with none expected", code_req_id));
        end else begin
          if (code_req_id != expected_code_id[0])
            miss($sformatf("code request id %h, expected %h", code_req_id, expected_code_id[0]));
          void'(expected_code_id.pop_front());
        end
        dram_id.push_back(code_req_id);
        dram_due.push_back(cycle + longint'(dram_latency));
      end

      if (code_rsp_valid && code_rsp_ready) begin
        if (code_injected) begin
          code_injected = 1'b0;
        end else begin
          void'(dram_id.pop_front());
          void'(dram_due.pop_front());
          code_rsp_cycle.push_back(cycle);
          code_rsp_round.push_back(expected_code_round.size() != 0 ? expected_code_round.pop_front() : -1);
        end
      end

      if (!(code_rsp_valid && !code_rsp_ready)) begin
        if (code_inject) begin
          code_inject = 1'b0;
          code_injected = 1'b1;
          code_rsp_valid <= 1'b1;
          code_rsp_data <= {4{random_word()}};
        end else if (dram_id.size() != 0 && dram_due[0] <= cycle + 1 && !chance(code_gap_pct)) begin
          code_rsp_valid <= 1'b1;
          code_rsp_data <= graph.node_code(dram_id[0]);
        end else begin
          code_rsp_valid <= 1'b0;
        end
      end

      code_req_ready <= chance(code_ready_pct);
    end
  end

  // Result sink
  int result_beat = 0;
  logic [31:0] result_ids[$];

  always @(posedge clk) begin
    result_tready <= !result_hold && chance(result_ready_pct);
    if (!rst_n) begin
      result_beat = 0;
      result_tready <= 1'b0;
    end else if (result_tvalid && result_tready) begin
      if (expected_result.size() < 16 - result_beat) begin
        miss($sformatf("result beat %0d %h with no result expected", result_beat, result_tdata));
      end else begin
        if (result_tdata !== expected_result[result_beat])
          miss($sformatf("result beat %0d is %h, expected %h", result_beat, result_tdata, expected_result[result_beat]));
        if (result_tlast !== (result_beat == 15))
          miss($sformatf("result beat %0d has tlast %b", result_beat, result_tlast));
      end
      result_ids.push_back(result_tdata[31:0]);
      result_beat++;
      if (result_beat == 16) begin
        result_beat = 0;
        for (int i = 0; i < 16 && expected_result.size() != 0; i++)
          void'(expected_result.pop_front());
        results_done++;
        last_result_cycle = cycle;
        if (search_running)
          busy_cycles += cycle - search_start_cycle;
        search_running = 1'b0;
      end
    end
  end

  // Port reset checks: from the third edge after a reset falls until it rises,
  // no valid or ready output of that domain may be high.
  int clk_reset_edges = 0;
  int pclk_reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      clk_reset_edges <= 0;
    end else begin
      if (clk_reset_edges >= 3) begin
        if (query_tready !== 1'b0) miss("query_tready not 0 in reset");
        if (result_tvalid !== 1'b0) miss("result_tvalid not 0 in reset");
        if (flash_req_valid !== 1'b0) miss("flash_req_valid not 0 in reset");
        if (flash_rsp_ready !== 1'b0) miss("flash_rsp_ready not 0 in reset");
        if (code_req_valid !== 1'b0) miss("code_req_valid not 0 in reset");
        if (code_rsp_ready !== 1'b0) miss("code_rsp_ready not 0 in reset");
      end
      if (clk_reset_edges < 3)
        clk_reset_edges <= clk_reset_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      pclk_reset_edges <= 0;
    end else begin
      if (pclk_reset_edges >= 3 && apb_pready !== 1'b0)
        miss("apb_pready not 0 in reset");
      if (pclk_reset_edges < 3)
        pclk_reset_edges <= pclk_reset_edges + 1;
    end
  end

  // Transfers seen at the edges, for the drivers below
  int query_taken = 0;
  int apb_done = 0;
  logic [31:0] apb_done_rdata;
  logic apb_done_error;

  // A search runs from the last beat of its packet to the last result beat, and
  // query_tready must stay low all that time

  always @(posedge clk) begin
    if (!rst_n) begin
      search_pending = 1'b0;
      search_running = 1'b0;
    end else begin
      if (search_running && query_tready !== 1'b0)
        miss("query_tready high while a search runs");
      if (query_tvalid && query_tready === 1'b1) begin
        query_taken <= query_taken + 1;
        if (query_tlast && search_pending) begin
          search_pending = 1'b0;
          search_running = 1'b1;
          search_start_cycle = cycle;
        end
      end
    end
  end

  always @(posedge pclk)
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_done <= apb_done + 1;
      apb_done_rdata <= apb_prdata;
      apb_done_error <= apb_pslverr;
    end

  // Drivers change inputs on falling edges, away from the edges the design samples
  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    int done_before;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    done_before = apb_done;
    waited = 0;
    @(negedge pclk);
    while (apb_done == done_before && waited < 64) begin
      waited++;
      @(negedge pclk);
    end
    if (apb_done == done_before)
      miss($sformatf("APB access to %h never completed", address));
    rdata = apb_done_rdata;
    error = apb_done_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      miss($sformatf("APB write to %h gave pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      miss($sformatf("APB read of %h gave pslverr %b", address, error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      miss($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // The status mirror lags by up to about 1 us
  task automatic settle();
    #1500;
  endtask

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift, Exit1 and Update back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] unused;
    tap_shift(1'b1, 4, 64'(code), unused);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] first;
    logic [63:0] second;
    tap_reset();
    tap_shift(1'b0, 32, '0, first);
    tap_instruction(IR_IDCODE);
    tap_shift(1'b0, 32, '0, second);
    if (first[31:0] !== IDCODE)
      miss($sformatf("%s: IDCODE after reset reads %h", when, first[31:0]));
    if (second[31:0] !== first[31:0])
      miss($sformatf("%s: IDCODE by instruction reads %h, after reset %h", when, second[31:0], first[31:0]));
    $display("IDCODE %h (%s)", first[31:0], when);
  endtask

  task automatic bist_start();
    logic [63:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd1, unused);
  endtask

  task automatic bist_status(output logic [63:0] status);
    tap_shift(1'b0, MBIST_STATUS_BITS, '0, status);
  endtask

  // Query stream; first_now offers beat 0 on the current falling edge.
  // With header_wait_limit set, the header must be taken within that many
  // cycles of being offered; the limit applies to the next packet only.
  int header_wait_limit = 0;

  task automatic send_packet(ann_query query, int tlast_beat, int beat_count, bit first_now = 1'b0);
    int taken;
    int waited;
    if (!first_now)
      @(negedge clk);
    for (int b = 0; b < beat_count; b++) begin
      while (!(first_now && b == 0) && chance(query_gap_pct)) begin
        query_tvalid = 1'b0;
        @(negedge clk);
      end
      query_tvalid = 1'b1;
      query_tdata = (b <= 520) ? query.beat(b) : {4{random_word()}};
      query_tlast = (b == tlast_beat);
      taken = query_taken;
      waited = 0;
      @(negedge clk);
      while (query_taken == taken) begin
        waited++;
        @(negedge clk);
      end
      if (b == 0 && header_wait_limit > 0 && waited > header_wait_limit)
        miss($sformatf("header taken %0d cycles after it was offered, limit %0d", waited, header_wait_limit));
    end
    header_wait_limit = 0;
    query_tvalid = 1'b0;
    query_tlast = 1'b0;
  endtask

  // Configuration as the bench has written it
  logic [3:0] config_width = 4'd4;
  logic [6:0] config_list = 7'd32;
  logic [15:0] config_rounds = 16'd64;

  task automatic write_config(logic [3:0] width, logic [6:0] list, logic [15:0] rounds);
    apb_write(REG_BEAM_WIDTH, 32'(width));
    apb_write(REG_LIST_SIZE, 32'(list));
    apb_write(REG_MAX_ROUNDS, 32'(rounds));
    config_width = width;
    config_list = list;
    config_rounds = rounds;
    settle();
  endtask

  // Model totals since the last rst_n
  int total_queries = 0;
  int total_rounds = 0;
  int total_tested = 0;
  int total_scored = 0;
  int total_reranked = 0;

  // Predict a search and queue what it must show at the ports
  function automatic void expect_search(ann_query query);
    model.configure(config_width, config_list, config_rounds);
    model.search(query, graph);
    foreach (model.issue_id[i]) begin
      expected_flash_id.push_back(model.issue_id[i]);
      expected_flash_slot.push_back(model.issue_slot[i]);
      expected_flash_round.push_back(model.issue_round[i]);
    end
    foreach (model.scored_id[i]) begin
      expected_code_id.push_back(model.scored_id[i]);
      expected_code_round.push_back(model.scored_round[i]);
    end
    for (int i = 0; i < 16; i++)
      expected_result.push_back(model.result[i]);
    code_rsp_cycle.delete();
    code_rsp_round.delete();
    flash_req_cycle.delete();
    flash_req_round.delete();
    flash_waiting_at.delete();
    search_pending = 1'b1;
    total_queries++;
    total_rounds += model.rounds;
    total_tested += model.neighbors_tested + 1;
    total_scored += model.neighbors_scored + 1;
    total_reranked += model.nodes_reranked;
    $display("search entry %h W %0d L %0d max_rounds %0d: %0d rounds, %0d tested, %0d scored, %0d re-ranked",
             query.entry_id, model.beam_width, model.list_size, model.max_rounds, model.rounds,
             model.neighbors_tested, model.neighbors_scored, model.nodes_reranked);
  endfunction

  task automatic wait_result(int target, int limit, string what);
    int waited = 0;
    while (results_done < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (results_done < target) begin
      miss($sformatf("%s: no result after %0d cycles (%0d flash and %0d code requests still expected)",
                     what, limit, expected_flash_id.size(), expected_code_id.size()));
      flush_expected();
    end else if (expected_flash_id.size() != 0 || expected_code_id.size() != 0) begin
      miss($sformatf("%s: result sent with %0d flash and %0d code requests still expected",
                     what, expected_flash_id.size(), expected_code_id.size()));
      flush_expected();
    end
  endtask

  task automatic run_search(ann_query query, string what, int limit = 200000);
    int target;
    target = results_done + 1;
    expect_search(query);
    send_packet(query, 520, 521);
    wait_result(target, limit, what);
  endtask

  // Nothing may start: the expected queues are empty, so any request is a miss
  task automatic expect_quiet(int count, string what);
    int results_before;
    results_before = results_done;
    clocks(count);
    if (results_done != results_before)
      miss($sformatf("%s: a result was sent", what));
  endtask

  // What the bench expects after rst_n: no traffic, counters at 0
  function automatic void forget_searches();
    flush_expected();
    busy_cycles = 0;
    total_queries = 0;
    total_rounds = 0;
    total_tested = 0;
    total_scored = 0;
    total_reranked = 0;
  endfunction

  task automatic pulse_rst_n(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clocks(low_cycles);
    forget_searches();
    rst_n = 1'b1;
  endtask

  task automatic startup();
    logic [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;

    // The TAP resets on a falling edge of trst_n, and a level held low from time 0
    // gives none. trst_n therefore falls at 0.2 ns, clear of every clock edge.
    trst_n = 1'b1;
    #0.2;
    trst_n = 1'b0;
    clocks(20);
    trst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clocks(10);
    apb_read(REG_PARAMS, data);
    cand_depth = int'(data[7:0]);
    if (cand_depth < 48 || cand_depth > 80)
      miss($sformatf("PARAMS gives CAND_DEPTH %0d", cand_depth));
    model = new(cand_depth);
  endtask

  task automatic enable_engine();
    apb_write(REG_CTRL, 32'd1);
    settle();
  endtask

  task automatic counters_check(string what);
    logic [31:0] data;
    settle();
    apb_expect(REG_QUERIES, '1, 32'(total_queries), {what, " QUERIES"});
    apb_expect(REG_ROUNDS, '1, 32'(total_rounds), {what, " ROUNDS"});
    apb_expect(REG_NEIGHBORS_TESTED, '1, 32'(total_tested), {what, " NEIGHBORS_TESTED"});
    apb_expect(REG_NEIGHBORS_SCORED, '1, 32'(total_scored), {what, " NEIGHBORS_SCORED"});
    apb_expect(REG_NODES_RERANKED, '1, 32'(total_reranked), {what, " NODES_RERANKED"});

    // Measured from the bench, between the last query beat and the last result beat
    apb_read(REG_BUSY_CYCLES, data);
    if (longint'(data) > busy_cycles + 2 * total_queries || longint'(data) + 2 * total_queries < busy_cycles)
      miss($sformatf("%s BUSY_CYCLES reads %0d, the bench saw %0d cycles of search", what, data, busy_cycles));
  endtask

  // Graph shapes
  task automatic hub_graph(logic [31:0] entry, int hub_count, int short_min, int short_max);
    id_queue_t hubs;
    id_queue_t short_list;
    for (int i = 1; i <= hub_count; i++)
      hubs.push_back(entry + 32'(i));
    graph.fixed_neighbors[entry] = hubs;
    foreach (hubs[i]) begin
      short_list.delete();
      repeat (random_range(short_min, short_max))
        short_list.push_back(hubs[random_range(0, hub_count - 1)]);
      graph.fixed_neighbors[hubs[i]] = short_list;
    end
  endtask

  // Workload figures
  real neighbor_interval = 0.0;
  real rerank_interval = 0.0;

  // Code responses of each round, first to last, over rounds with at most half visited
  function automatic void neighbor_figure();
    longint span = 0;
    longint intervals = 0;
    int tested = 0;
    int visited = 0;
    for (int r = 1; r <= model.rounds; r++) begin
      longint first = -1;
      longint last = -1;
      int count = 0;
      if (model.round_tested[r] == 0 || 2 * (model.round_tested[r] - model.round_scored[r]) > model.round_tested[r])
        continue;
      foreach (code_rsp_round[i])
        if (code_rsp_round[i] == r) begin
          if (first < 0)
            first = code_rsp_cycle[i];
          last = code_rsp_cycle[i];
          count++;
        end
      if (count >= 2) begin
        span += last - first;
        intervals += count - 1;
        tested += model.round_tested[r];
        visited += model.round_tested[r] - model.round_scored[r];
      end
    end
    if (intervals == 0) begin
      miss("no round qualifies for neighbor_interval_cycles");
      return;
    end
    neighbor_interval = real'(span) / real'(intervals);
    $display("FIGURE neighbor_interval_cycles %0.3f", neighbor_interval);
    $display("FIGURE visited_fraction %0.3f", real'(visited) / real'(tested));
    $display("neighbor interval over %0d responses, %0d of %0d tested neighbors visited", intervals, visited, tested);
  endfunction

  // Requests of a round leave in a burst while re-rank still holds vectors in its
  // input stage, then one each time re-rank takes a vector. Whole rounds from round 4
  // on are measured, first request to first request, so the burst cancels out.
  function automatic void rerank_figure();
    longint first = -1;
    longint last = -1;
    int first_index = -1;
    int last_index = -1;
    int least_waiting = 99;
    int final_round;
    final_round = flash_req_round[flash_req_round.size() - 1];
    foreach (flash_req_round[i]) begin
      if (flash_req_round[i] >= 4 && first_index < 0)
        first_index = i;
      if (flash_req_round[i] == final_round && last_index < 0)
        last_index = i;
    end
    if (first_index < 0 || last_index <= first_index) begin
      miss("too few rounds for rerank_interval_cycles");
      return;
    end
    for (int i = first_index; i <= last_index; i++)
      if (flash_waiting_at[i] < least_waiting)
        least_waiting = flash_waiting_at[i];
    first = flash_req_cycle[first_index];
    last = flash_req_cycle[last_index];
    rerank_interval = real'(last - first) / real'(last_index - first_index);
    $display("FIGURE rerank_interval_cycles %0.3f", rerank_interval);
    $display("re-rank interval over %0d requests of rounds 4 to %0d; at least %0d completed records waited at each",
             last_index - first_index, final_round - 1, least_waiting);
  endfunction

  // The model against the worked example of the specification
  task automatic model_example_check();
    ann_example example;
    ann_model reference;
    logic [31:0] expected_issue [5] = '{100, 7, 12, 41, 55};
    int expected_slot [5] = '{0, 0, 1, 0, 1};
    logic [31:0] expected_list [7] = '{41, 7, 12, 55, 62, 100, 30};
    logic [63:0] expected_beat [5];
    expected_beat = '{64'h0000_145A_0000_0029, {32'd6032, 32'd7}, {32'd8900, 32'd12}, {32'd9004, 32'd55},
                      {32'd15377, 32'd100}};
    example = new();
    reference = new(64);
    reference.configure(4'd2, 7'd16, 16'd3);
    reference.search(example.query, example);
    if (reference.issue_id.size() != 5)
      miss($sformatf("model example: %0d records issued", reference.issue_id.size()));
    for (int i = 0; i < 5 && i < reference.issue_id.size(); i++)
      if (reference.issue_id[i] != expected_issue[i] || reference.issue_slot[i] != expected_slot[i])
        miss($sformatf("model example: issue %0d is %0d slot %0d", i, reference.issue_id[i], reference.issue_slot[i]));
    for (int i = 0; i < 7; i++)
      if (i >= reference.cand_id.size() || reference.cand_id[i] != expected_list[i])
        miss($sformatf("model example: candidate %0d differs", i));
    for (int i = 0; i < 16; i++)
      if (reference.result[i] !== ((i < 5) ? expected_beat[i] : '1))
        miss($sformatf("model example: result beat %0d is %h", i, reference.result[i]));
  endtask

  // Tests
  task automatic test_workload();
    ann_query query;
    logic [31:0] data;
    enable_engine();
    write_config(4'd8, 7'd64, 16'd6);

    // Sustained search: full records, 64-cycle DRAM round trip, no back-pressure
    graph.base = 32'h0100_0000;
    graph.space = 6000;
    graph.neighbors_min = 64;
    graph.neighbors_max = 64;
    query = new(32'h0100_0007, 32'h1001, 1'b0);
    expect_search(query);
    fork
      send_packet(query, 520, 521);
      begin
        while (flash_req_cycle.size() == 0)
          @(negedge clk);
        $display("FIGURE busy_start_ns %0.1f", $realtime);
      end
    join
    wait_result(1, 100000, "workload search");
    $display("FIGURE busy_end_ns %0.1f", $realtime);
    neighbor_figure();

    // Re-rank bound: short visited records, fastest flash. Each request then waits
    // for re-rank to take the vector of its slot's previous record, so the spacing
    // of requests from round 3 on is the re-rank interval.
    write_config(4'd8, 7'd64, 16'd20);
    flash_latency_min = 1;
    flash_latency_max = 1;
    hub_graph(32'h0500_0000, 64, 2, 2);
    query = new(32'h0500_0000, 32'h1002, 1'b0);
    run_search(query, "re-rank phase");
    rerank_figure();
    counters_check("workload");

    // Idle, with the APB bus alive
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (120) begin
      apb_read(REG_STATUS, data);
      if (data[STATUS_BUSY] !== 1'b0)
        miss("STATUS.BUSY set while idle");
      if (query_tready !== 1'b0 || flash_rsp_ready !== 1'b0 || code_rsp_ready !== 1'b0)
        miss($sformatf("readies while idle: query %b flash %b code %b", query_tready, flash_rsp_ready,
                       code_rsp_ready));
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic test_random();
    ann_query query;
    enable_engine();
    flash_ready_pct = 60;
    flash_gap_pct = 30;
    code_ready_pct = 70;
    code_gap_pct = 30;
    result_ready_pct = 50;
    query_gap_pct = 20;
    for (int q = 0; q < 8; q++) begin
      write_config(4'(random_range(0, 15)), 7'(random_range(0, 127)), 16'(random_range(0, 8)));
      flash_latency_min = random_range(1, 20);
      flash_latency_max = flash_latency_min + random_range(0, 60);
      dram_latency = random_range(8, 64);
      graph.base = 32'h0200_0000 + 32'(q) * 32'h0010_0000;
      graph.space = random_range(100, 3000);
      graph.neighbors_min = random_range(0, 40);
      graph.neighbors_max = graph.neighbors_min + random_range(0, 24);
      graph.coarse = (q % 2 == 1);
      query = new(graph.base + 32'(q), 32'h2000 + 32'(q), graph.coarse);
      run_search(query, $sformatf("random query %0d", q));
    end

    // A long search with a list size off the 8-entry grid, so that selection
    // reaches past the first 16 entries with the limit falling inside a group
    write_config(4'd2, 7'd20, 16'd40);
    flash_latency_min = 2;
    flash_latency_max = 30;
    dram_latency = 24;
    graph.base = 32'h02f0_0000;
    graph.space = 4000;
    graph.neighbors_min = 16;
    graph.neighbors_max = 40;
    graph.coarse = 1'b0;
    query = new(graph.base + 32'd9, 32'h2009, 1'b0);
    run_search(query, "random long query with L 20");
    counters_check("random");
  endtask

  task automatic test_bloom();
    ann_query query;
    logic [31:0] pool [2][$];
    logic [31:0] hash;
    logic [31:0] candidate;
    logic [8:0] target [2];
    id_queue_t list;
    enable_engine();
    write_config(4'd8, 7'd64, 16'd4);
    flash_ready_pct = 80;
    flash_gap_pct = 10;

    // Two groups of IDs, each hashing to one filter word (the same word number in both macros)
    target[0] = 9'h0b4;
    target[1] = 9'h0b5;
    candidate = 32'h0300_0000;
    while (pool[0].size() < 96 || pool[1].size() < 96) begin
      hash = bloom_hash(candidate);
      for (int p = 0; p < 2; p++)
        if (hash[8:0] == target[p] && pool[p].size() < 96)
          pool[p].push_back(candidate);
      candidate++;
    end

    // Entry: one word back to back, with repeats right after the first sight
    list.delete();
    for (int i = 0; i < 64; i++) begin
      list.push_back(pool[0][i / 2 + (i % 2) * (i % 3)]);
    end
    graph.fixed_neighbors[32'h0300_0000 - 1] = list;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < pool[p].size(); i++) begin
        list.delete();
        repeat (random_range(8, 64))
          list.push_back(pool[random_range(0, 1)][random_range(0, 95)]);
        graph.fixed_neighbors[pool[p][i]] = list;
      end
    end
    query = new(32'h0300_0000 - 1, 32'h3001, 1'b0);
    run_search(query, "bloom collisions");
    counters_check("bloom");
  endtask

  task automatic test_short();
    ann_query query;
    enable_engine();
    flash_latency_min = 1;
    flash_latency_max = 1;
    write_config(4'd8, 7'd64, 16'd20);
    hub_graph(32'h0400_0000, 64, 0, 4);
    query = new(32'h0400_0000, 32'h4001, 1'b0);
    run_search(query, "short records");
    write_config(4'd3, 7'd40, 16'd30);
    result_ready_pct = 70;
    hub_graph(32'h0410_0000, 60, 1, 3);
    query = new(32'h0410_0000, 32'h4002, 1'b1);
    graph.coarse = 1'b1;
    run_search(query, "short records, equal distances");
    counters_check("short");
  endtask

  task automatic test_dram();
    ann_query query;
    ann_query dropped;
    enable_engine();
    dram_latency = 2;
    code_ready_pct = 90;
    write_config(4'd6, 7'd24, 16'd5);
    graph.base = 32'h0600_0000;
    graph.space = 400;
    graph.neighbors_min = 4;
    graph.neighbors_max = 16;
    query = new(32'h0600_0001, 32'h5001, 1'b0);
    run_search(query, "short DRAM latency");

    // A packet cut short: its entry must not reach the next search
    dropped = new(32'h0680_0000, 32'h5002, 1'b0);
    send_packet(dropped, 300, 301);
    expect_quiet(300, "after an early tlast");
    query = new(32'h0600_0002, 32'h5003, 1'b0);
    result_ids.delete();
    run_search(query, "after a dropped packet");
    foreach (result_ids[i])
      if (result_ids[i] == dropped.entry_id)
        miss("the dropped packet's entry node is in the result");
    settle();
    apb_expect(REG_ERROR, 32'h1 << ERROR_QUERY_FRAMING, 32'h1 << ERROR_QUERY_FRAMING, "framing flag");
    counters_check("dram");
  endtask

  task automatic test_framing();
    ann_query query;
    ann_query bad;
    enable_engine();
    write_config(4'd4, 7'd32, 16'd4);
    graph.base = 32'h0700_0000;
    graph.space = 1000;
    graph.neighbors_min = 8;
    graph.neighbors_max = 24;
    query_gap_pct = 10;
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR before any packet");

    // Early tlast
    bad = new(32'h0780_0000, 32'h6001, 1'b0);
    send_packet(bad, 200, 201);
    expect_quiet(200, "after an early tlast");
    settle();
    apb_expect(REG_ERROR, '1, 32'h1 << ERROR_QUERY_FRAMING, "early tlast");
    apb_write(REG_ERROR, 32'h1 << ERROR_QUERY_FRAMING);
    settle();
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR after clearing");
    query = new(32'h0700_0001, 32'h6002, 1'b0);
    run_search(query, "after an early tlast");

    // Late tlast: no tlast on beat 520, tlast four beats later
    bad = new(32'h0780_0001, 32'h6003, 1'b0);
    send_packet(bad, 524, 525);
    expect_quiet(200, "after a late tlast");
    settle();
    apb_expect(REG_ERROR, '1, 32'h1 << ERROR_QUERY_FRAMING, "late tlast");
    apb_write(REG_ERROR, '1);
    query = new(32'h0700_0002, 32'h6004, 1'b0);
    run_search(query, "after a late tlast");

    // tlast on the header beat
    bad = new(32'h0780_0002, 32'h6005, 1'b0);
    send_packet(bad, 0, 1);
    expect_quiet(100, "after a one-beat packet");
    query = new(32'h0700_0003, 32'h6006, 1'b0);
    run_search(query, "after a one-beat packet");
    settle();
    apb_expect(REG_ERROR, '1, 32'h1 << ERROR_QUERY_FRAMING, "one-beat packet");
    counters_check("framing");
  endtask

  task automatic test_rst_n();
    ann_query query;
    int target;
    enable_engine();
    write_config(4'd8, 7'd64, 16'd6);
    graph.base = 32'h0800_0000;
    graph.space = 3000;
    graph.neighbors_min = 40;
    graph.neighbors_max = 64;
    flash_ready_pct = 80;
    code_ready_pct = 80;
    result_ready_pct = 80;

    // Reset in mid-search
    query = new(32'h0800_0001, 32'h7001, 1'b0);
    expect_search(query);
    send_packet(query, 520, 521);
    while (flash_req_cycle.size() < 12)
      @(negedge clk);
    pulse_rst_n(12);
    expect_quiet(3000, "after rst_n in mid-search");
    settle();
    apb_expect(REG_CTRL, '1, 32'd1, "CTRL after rst_n");
    apb_expect(REG_STATUS, 32'hf, (32'h1 << STATUS_ENABLED) | (32'h1 << STATUS_CONFIG_SYNCED), "STATUS after rst_n");
    apb_expect(REG_ERROR, 32'h1 << ERROR_RESULT_CUT, 32'd0, "RESULT_CUT after rst_n outside a result");
    counters_check("after rst_n");

    // A packet offered in the first cycle after rst_n rises
    @(negedge clk);
    rst_n = 1'b0;
    clocks(10);
    query = new(32'h0800_0002, 32'h7002, 1'b0);
    expect_search(query);
    busy_cycles = 0;
    total_queries = 1;
    total_rounds = model.rounds;
    total_tested = model.neighbors_tested + 1;
    total_scored = model.neighbors_scored + 1;
    total_reranked = model.nodes_reranked;
    rst_n = 1'b1;
    target = results_done + 1;
    send_packet(query, 520, 521, 1'b1);
    wait_result(target, 100000, "packet at the end of rst_n");
    counters_check("after a packet at the end of rst_n");

    // Reset while the result is being sent
    query = new(32'h0800_0003, 32'h7003, 1'b0);
    expect_search(query);
    send_packet(query, 520, 521);
    while (!result_tvalid)
      @(negedge clk);
    result_hold = 1'b1;
    clocks(20);
    pulse_rst_n(10);
    result_hold = 1'b0;
    expect_quiet(2000, "after rst_n during the result");
    settle();
    apb_expect(REG_ERROR, 32'h1 << ERROR_RESULT_CUT, 32'h1 << ERROR_RESULT_CUT, "RESULT_CUT");
    apb_write(REG_ERROR, 32'h1 << ERROR_RESULT_CUT);
    settle();
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR after clearing RESULT_CUT");

    query = new(32'h0800_0004, 32'h7004, 1'b0);
    run_search(query, "after rst_n during the result");
  endtask

  // The shortest rst_n allowed (8 clk cycles and 2 pclk cycles) must flag a cut
  // result at any phase against pclk. RESULT_CUT samples the raw rst_n with pclk,
  // so a pulse shorter than a pclk period can fall between two edges.
  task automatic test_rst_min();
    ann_query query;
    realtime pulse_ns;
    realtime offset_ns;
    int waited;
    enable_engine();
    write_config(4'd2, 7'd16, 16'd2);
    graph.base = 32'h0d00_0000;
    graph.space = 300;
    graph.neighbors_min = 4;
    graph.neighbors_max = 8;
    pulse_ns = 20.0;

    // Eight offsets from a rising pclk edge, 1.2 ns apart
    for (int phase = 0; phase < 8; phase++) begin
      offset_ns = 0.3 + 1.2 * phase;
      query = new(32'h0d00_0001 + 32'(phase), 32'hc001 + 32'(phase), 1'b0);
      expect_search(query);
      result_hold = 1'b1;
      send_packet(query, 520, 521);
      waited = 0;
      while (!result_tvalid && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (result_tvalid !== 1'b1)
        miss($sformatf("phase %0d: no result packet to cut", phase));

      // Packet held at the port, none of its beats taken
      clocks(10);
      @(posedge pclk);
      #(offset_ns);
      if (result_tvalid !== 1'b1)
        miss($sformatf("phase %0d: result_tvalid low before rst_n", phase));
      rst_n = 1'b0;
      #(pulse_ns);
      rst_n = 1'b1;
      forget_searches();
      result_hold = 1'b0;

      // The flag is set two pclk synchronizer stages after the reset is sampled
      repeat (3) @(posedge pclk);
      apb_expect(REG_ERROR, '1, 32'h1 << ERROR_RESULT_CUT,
                 $sformatf("%0.1f ns rst_n at %0.1f ns after pclk", pulse_ns, offset_ns));
      apb_write(REG_ERROR, 32'h1 << ERROR_RESULT_CUT);
      apb_expect(REG_ERROR, '1, 32'd0, $sformatf("ERROR cleared at phase %0d", phase));
    end

    // A whole search afterwards
    query = new(32'h0d00_0100, 32'hc100, 1'b0);
    run_search(query, "after the short rst_n pulses");
    counters_check("rst_min");
  endtask

  task automatic test_presetn();
    ann_query query;
    logic [31:0] data;
    int target;
    enable_engine();
    write_config(4'd5, 7'd20, 16'd5);
    graph.base = 32'h0900_0000;
    graph.space = 2000;
    graph.neighbors_min = 16;
    graph.neighbors_max = 48;

    // presetn in mid-search: the search keeps its configuration
    query = new(32'h0900_0001, 32'h8001, 1'b0);
    target = results_done + 1;
    expect_search(query);
    send_packet(query, 520, 521);
    while (flash_req_cycle.size() < 4)
      @(negedge clk);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    presetn = 1'b1;

    // An access in the first cycle after the reset ends
    apb_read(REG_LIST_SIZE, data);
    if (data !== 32'd32)
      miss($sformatf("LIST_SIZE right after presetn reads %h", data));
    wait_result(target, 100000, "search across presetn");
    config_width = 4'd4;
    config_list = 7'd32;
    config_rounds = 16'd64;

    // Defaults
    apb_expect(REG_CTRL, '1, 32'd0, "CTRL default");
    apb_expect(REG_BEAM_WIDTH, '1, 32'd4, "BEAM_WIDTH default");
    apb_expect(REG_MAX_ROUNDS, '1, 32'd64, "MAX_ROUNDS default");
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR default");
    apb_expect(REG_PARAMS, '1, 32'(cand_depth), "PARAMS");
    settle();
    apb_expect(REG_STATUS, 32'hf, 32'h1 << STATUS_CONFIG_SYNCED, "STATUS after presetn");
    counters_check("after presetn");

    // Disabled: a good packet is taken and starts nothing
    graph.space = 150;
    graph.neighbors_min = 2;
    graph.neighbors_max = 6;
    query = new(32'h0900_0002, 32'h8002, 1'b0);
    send_packet(query, 520, 521);
    expect_quiet(3000, "good packet while disabled");
    apb_expect(REG_STATUS, 32'h1 << STATUS_BUSY, 32'd0, "STATUS.BUSY while disabled");

    // Enabling starts nothing by itself
    apb_write(REG_CTRL, 32'd1);
    expect_quiet(2000, "after ENABLE with no packet");
    apb_expect(REG_STATUS, 32'h3, 32'h1 << STATUS_ENABLED, "STATUS after ENABLE");

    // Default configuration
    query = new(32'h0900_0003, 32'h8003, 1'b0);
    run_search(query, "search with default configuration");
    counters_check("presetn");
  endtask

  task automatic test_trst_n();
    ann_query query;
    logic [31:0] data;
    logic [63:0] status;
    enable_engine();
    tap_reset();
    bist_start();
    clocks(600);
    apb_expect(REG_STATUS, 32'h1 << STATUS_BIST_RUNNING, 32'h1 << STATUS_BIST_RUNNING, "BIST running");
    if (query_tready !== 1'b0)
      miss("query_tready high while BIST runs");

    // trst_n alone, early in the run. STATUS is polled from 1 us after, well before
    // a run that went on would end, while the TAP is used at once.
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    fork
      begin
        check_idcode("right after trst_n");
        tap_instruction(IR_MBIST_STATUS);
        bist_status(status);
        if (status[15:0] !== '0)
          miss($sformatf("MBIST_STATUS after trst_n reads %h", status[15:0]));
      end
      begin
        #1000;
        for (int i = 0; i < 60; i++) begin
          apb_read(REG_STATUS, data);
          if (data[STATUS_BIST_RUNNING] !== 1'b0)
            miss("BIST still running after trst_n");
          #150;
        end
      end
    join
    // The intake is open again once the abort is done: an idle engine holds
    // query_tready low and raises it when a header is offered.
    header_wait_limit = 8;

    write_config(4'd4, 7'd32, 16'd5);
    graph.base = 32'h0a00_0000;
    graph.space = 800;
    graph.neighbors_min = 8;
    graph.neighbors_max = 32;
    query = new(32'h0a00_0001, 32'h9001, 1'b0);
    run_search(query, "search after trst_n");
  endtask

  task automatic test_mbist();
    real fault_ns;
    ann_query query;
    logic [63:0] status;
    logic [31:0] data;
    longint started;
    longint finished;
    int target;
    bit both;
    enable_engine();
    check_idcode("after power-up");

    // Full March C- run
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd1, status);
    started = cycle;
    tap_instruction(IR_MBIST_STATUS);
    status = '0;
    while (status[0] !== 1'b1 && cycle - started < 20000)
      bist_status(status);
    finished = cycle;
    $display("MBIST done after %0d clk cycles from start to readout, status %h", finished - started, status[15:0]);
    if (status[0] !== 1'b1)
      miss("MBIST never reported done");
    if (status[15:1] !== '0)
      miss($sformatf("MBIST running %b, fail bits %b", status[1], status[15:2]));
    if (finished - started >= 6000)
      miss($sformatf("MBIST took %0d cycles from start to readout", finished - started));

    // BIST start during a search waits for the search to end
    write_config(4'd8, 7'd64, 16'd4);
    graph.base = 32'h0b00_0000;
    graph.space = 2000;
    graph.neighbors_min = 32;
    graph.neighbors_max = 64;
    query = new(32'h0b00_0001, 32'ha001, 1'b0);
    target = results_done + 1;
    expect_search(query);
    send_packet(query, 520, 521);
    bist_start();
    both = 1'b0;
    while (results_done < target) begin
      apb_read(REG_STATUS, data);
      if (data[STATUS_BIST_RUNNING] === 1'b1 && results_done < target)
        both = 1'b1;
    end
    if (both)
      miss("BIST ran while the search was running");
    wait_result(target, 10, "search with BIST pending");
    tap_instruction(IR_MBIST_STATUS);
    started = cycle;
    status = '0;
    while (status[0] !== 1'b1 && cycle - started < 20000)
      bist_status(status);
    if (status[0] !== 1'b1 || status[15:1] !== '0)
      miss($sformatf("held BIST gave status %h", status[15:0]));
    query = new(32'h0b00_0002, 32'ha002, 1'b0);
    run_search(query, "search after BIST");

    // With +macro_fault_ns the macro models hold bit 0 of word 0 at 0 from that
    // time on, in every macro, and a last BIST run must flag all fourteen.
    if ($value$plusargs("macro_fault_ns=%f", fault_ns)) begin
      while ($realtime < fault_ns)
        clocks(100);
      tap_instruction(IR_MBIST_CTRL);
      tap_shift(1'b0, 1, 64'd1, status);
      tap_instruction(IR_MBIST_STATUS);
      started = cycle;
      status = '0;
      while (status[0] !== 1'b1 && cycle - started < 20000)
        bist_status(status);
      if (status[0] !== 1'b1 || status[15:2] !== 14'h3fff)
        miss($sformatf("BIST with a stuck bit in every macro gave status %h", status[15:0]));

      // trst_n alone after the run has ended, while every unit clock is stopped
      clocks(200);
      @(negedge tck);
      trst_n = 1'b0;
      repeat (3) @(negedge tck);
      trst_n = 1'b1;
      clocks(200);
      tap_reset();
      tap_instruction(IR_MBIST_STATUS);
      bist_status(status);
      if (status[15:0] !== '0)
        miss($sformatf("MBIST_STATUS after trst_n following a finished run reads %h", status[15:0]));
    end else begin
      miss("the mbist run needs +macro_fault_ns");
    end
  endtask

  task automatic test_apb();
    ann_query query;
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [4];

    // Reset values
    apb_expect(REG_CTRL, '1, 32'd0, "CTRL reset");
    apb_expect(REG_BEAM_WIDTH, '1, 32'd4, "BEAM_WIDTH reset");
    apb_expect(REG_LIST_SIZE, '1, 32'd32, "LIST_SIZE reset");
    apb_expect(REG_MAX_ROUNDS, '1, 32'd64, "MAX_ROUNDS reset");
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR reset");
    apb_expect(REG_QUERIES, '1, 32'd0, "QUERIES reset");
    apb_expect(REG_ROUNDS, '1, 32'd0, "ROUNDS reset");
    apb_expect(REG_NEIGHBORS_TESTED, '1, 32'd0, "NEIGHBORS_TESTED reset");
    apb_expect(REG_NEIGHBORS_SCORED, '1, 32'd0, "NEIGHBORS_SCORED reset");
    apb_expect(REG_NODES_RERANKED, '1, 32'd0, "NODES_RERANKED reset");
    apb_expect(REG_BUSY_CYCLES, '1, 32'd0, "BUSY_CYCLES reset");
    settle();
    apb_expect(REG_STATUS, '1, 32'h1 << STATUS_CONFIG_SYNCED, "STATUS reset");

    // Field widths
    apb_write(REG_BEAM_WIDTH, '1);
    apb_write(REG_LIST_SIZE, '1);
    apb_write(REG_MAX_ROUNDS, '1);
    apb_write(REG_CTRL, 32'hffff_fffe);
    apb_expect(REG_BEAM_WIDTH, '1, 32'hf, "BEAM_WIDTH width");
    apb_expect(REG_LIST_SIZE, '1, 32'h7f, "LIST_SIZE width");
    apb_expect(REG_MAX_ROUNDS, '1, 32'hffff, "MAX_ROUNDS width");
    apb_expect(REG_CTRL, '1, 32'd0, "CTRL width");

    // Read-only registers ignore writes
    apb_write(REG_PARAMS, '1);
    apb_write(REG_QUERIES, '1);
    apb_write(REG_BUSY_CYCLES, '1);
    apb_write(REG_STATUS, '1);
    apb_expect(REG_PARAMS, '1, 32'(cand_depth), "PARAMS after a write");
    apb_expect(REG_QUERIES, '1, 32'd0, "QUERIES after a write");
    apb_expect(REG_BUSY_CYCLES, '1, 32'd0, "BUSY_CYCLES after a write");

    // Unmapped addresses
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h038;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'hFFC;
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error);
      if (error !== 1'b1 || data !== '0)
        miss($sformatf("read of unmapped %h gave pslverr %b prdata %h", unmapped[i], error, data));
      apb_access(1'b1, unmapped[i], '1, data, error);
      if (error !== 1'b1)
        miss($sformatf("write to unmapped %h gave pslverr %b", unmapped[i], error));
    end
    apb_expect(REG_CTRL, '1, 32'd0, "CTRL after unmapped writes");

    // Unexpected flash beat and code response, offered in the first cycle after rst_n
    @(negedge clk);
    rst_n = 1'b0;
    clocks(10);
    rst_n = 1'b1;
    flash_injected = 1'b1;
    flash_rsp_valid = 1'b1;
    flash_rsp_slot = 3'd5;
    flash_rsp_data = {8{random_word()}};
    flash_rsp_last = 1'b1;
    code_injected = 1'b1;
    code_rsp_valid = 1'b1;
    code_rsp_data = {4{random_word()}};
    clocks(200);
    if (flash_inject || flash_injected)
      miss("unexpected flash beat never taken");
    if (code_inject || code_injected)
      miss("unexpected code response never taken");
    settle();
    apb_expect(REG_ERROR, '1, (32'h1 << ERROR_FLASH_UNEXPECTED) | (32'h1 << ERROR_CODE_UNEXPECTED), "unexpected returns");

    // Write one clears, zero leaves
    apb_write(REG_ERROR, 32'd0);
    apb_expect(REG_ERROR, '1, (32'h1 << ERROR_FLASH_UNEXPECTED) | (32'h1 << ERROR_CODE_UNEXPECTED), "ERROR after writing 0");
    apb_write(REG_ERROR, 32'h1 << ERROR_FLASH_UNEXPECTED);
    apb_expect(REG_ERROR, '1, 32'h1 << ERROR_CODE_UNEXPECTED, "ERROR after clearing FLASH_UNEXPECTED");
    apb_write(REG_ERROR, 32'h1 << ERROR_CODE_UNEXPECTED);
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR after clearing CODE_UNEXPECTED");

    // Four unexpected beats in a row, well inside one status round trip: an
    // event count that wraps would hide them, the flag must not
    repeat (4) begin
      flash_inject = 1'b1;
      @(negedge clk);
      while (flash_inject || flash_injected)
        @(negedge clk);
    end
    settle();
    apb_expect(REG_ERROR, '1, 32'h1 << ERROR_FLASH_UNEXPECTED, "four unexpected beats in a row");
    apb_write(REG_ERROR, 32'h1 << ERROR_FLASH_UNEXPECTED);
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR after clearing the four beats");

    // Counters after searches
    enable_engine();
    write_config(4'd4, 7'd32, 16'd4);
    graph.base = 32'h0c00_0000;
    graph.space = 1500;
    graph.neighbors_min = 10;
    graph.neighbors_max = 30;
    query = new(32'h0c00_0001, 32'hb001, 1'b0);
    run_search(query, "counter search 1");
    query = new(32'h0c00_0002, 32'hb002, 1'b0);
    run_search(query, "counter search 2");
    counters_check("apb");

    // A record whose last beat disagrees with its count
    graph.neighbors_min = 16;
    graph.neighbors_max = 16;
    flash_format_fault = 1'b1;
    query = new(32'h0c00_0003, 32'hb003, 1'b0);
    run_search(query, "search with a short record");
    if (flash_format_fault)
      miss("no record was cut short");
    settle();
    apb_expect(REG_ERROR, '1, 32'h1 << ERROR_FLASH_FORMAT, "FLASH_FORMAT");
    apb_write(REG_ERROR, 32'h1 << ERROR_FLASH_FORMAT);
    apb_read(REG_BUSY_CYCLES, data);
    if (data == 0 || data > 32'(cycle))
      miss($sformatf("BUSY_CYCLES reads %0d", data));
    apb_expect(REG_STATUS, 32'h1 << STATUS_BUSY, 32'd0, "STATUS.BUSY after searches");
    apb_expect(REG_ERROR, '1, 32'd0, "ERROR after clearing FLASH_FORMAT");

    // Counters read again and again with pclk at 10.3 ns. Off the 10:1 ratio each
    // status round crosses at another phase of clk, which a fixed ratio never does.
    pclk_half = 5.15;
    repeat (16) begin
      apb_expect(REG_QUERIES, '1, 32'(total_queries), "QUERIES at 10.3 ns pclk");
      apb_expect(REG_ROUNDS, '1, 32'(total_rounds), "ROUNDS at 10.3 ns pclk");
      apb_expect(REG_NEIGHBORS_TESTED, '1, 32'(total_tested), "NEIGHBORS_TESTED at 10.3 ns pclk");
      apb_expect(REG_NEIGHBORS_SCORED, '1, 32'(total_scored), "NEIGHBORS_SCORED at 10.3 ns pclk");
      apb_expect(REG_NODES_RERANKED, '1, 32'(total_reranked), "NODES_RERANKED at 10.3 ns pclk");
      apb_expect(REG_STATUS, '1, (32'h1 << STATUS_ENABLED) | (32'h1 << STATUS_CONFIG_SYNCED),
                 "STATUS at 10.3 ns pclk");
    end
    pclk_half = 5.0;
  endtask

  // Watchdog
  initial begin
    #1ms;
    miss("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] seed;
    logic [31:0] graph_seed;
    seed = 32'd1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix(seed) | 32'd1;
    graph_seed = mix2(seed, 32'h6a09);
    graph = new(graph_seed);
    $display("test %s seed %0d", test_name, seed);
    model_example_check();
    startup();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "bloom": test_bloom();
      "short": test_short();
      "dram": test_dram();
      "framing": test_framing();
      "rst": begin
        test_rst_n();
        test_rst_min();
      end
      "rst_min": test_rst_min();
      "preset": test_presetn();
      "trst": test_trst_n();
      "mbist": test_mbist();
      "apb": test_apb();
      default: miss($sformatf("no test %s", test_name));
    endcase

    clocks(50);
    if (expected_flash_id.size() != 0 || expected_code_id.size() != 0 || expected_result.size() != 0)
      miss("expected traffic left at the end");
    $display("%0d misses", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
