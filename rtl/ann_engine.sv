// Sailboat-ANN search engine top. It holds the reset synchronizers, the root clock
// gates, the crossings between clk, pclk and tck, the event counters, the fourteen
// SRAM wrappers and the six units. Scan ports are placeholders until the chains are
// stitched after placement.
module ann_engine #(
  parameter int CAND_DEPTH = 48
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           tck,
  input  logic           trst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,
  output logic           flash_req_valid,
  input  logic           flash_req_ready,
  output logic [63:0]    flash_req_data,
  input  logic           flash_rsp_valid,
  output logic           flash_rsp_ready,
  input  logic [255:0]   flash_rsp_data,
  input  logic [2:0]     flash_rsp_slot,
  input  logic           flash_rsp_last,
  output logic           code_req_valid,
  input  logic           code_req_ready,
  output logic [31:0]    code_req_id,
  input  logic           code_rsp_valid,
  output logic           code_rsp_ready,
  input  logic [127:0]   code_rsp_data,
  input  logic           query_tvalid,
  output logic           query_tready,
  input  logic [127:0]   query_tdata,
  input  logic           query_tlast,
  output logic           result_tvalid,
  input  logic           result_tready,
  output logic [63:0]    result_tdata,
  output logic           result_tlast,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  input  logic           tap_tms,
  input  logic           tap_tdi,
  output logic           tap_tdo
);

  localparam logic [26:0] CONFIG_DEFAULT = {16'd64, 7'd32, 4'd4};
  localparam int          STATUS_WIDTH   = 4 + 4 + 6 * 32;

  // resets
  logic clk_sync_rst_n;
  logic core_stage_rst_n;
  logic core_rst_n;
  logic port_rst_n;
  logic clk_synced_rst_n;
  logic trst_sync_rst_n;
  logic bist_rst_n;
  logic apb_rst_n;

  // clocks
  logic engine_enable;
  logic bist_enable;
  logic engine_clocked;
  logic intake_clk;
  logic fetch_clk;
  logic filter_clk;
  logic scorer_clk;
  logic list_clk;
  logic rerank_clk;
  logic bist_clk;

  // crossings
  logic                    ctrl_enable;
  logic                    enable_synced;
  logic [3:0]              apb_beam_width;
  logic [6:0]              apb_list_size;
  logic [15:0]             apb_max_rounds;
  logic                    config_request;
  logic                    config_ack;
  logic [26:0]             config_held;
  logic [26:0]             config_core;
  logic                    config_updated;
  logic                    config_synced;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic                    status_request;
  logic                    status_ack;
  logic [STATUS_WIDTH-1:0] status_held;
  logic [STATUS_WIDTH-1:0] status_apb;
  logic                    status_updated;
  logic                    status_loaded;
  logic                    result_active_seen;
  logic                    core_reset_seen_n;

  // BIST control
  logic        bist_request;
  logic        bist_request_seen;
  logic        bist_ack;
  logic        bist_command;
  logic        bist_pending;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic [13:0] bist_fail;
  logic [13:0] macro_fail;
  logic        engine_idle;
  logic        accept_en;

  // shared BIST bus
  logic       bist_active;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;

  // events
  logic [3:0]      error_pending;
  logic [3:0]      error_event;
  logic [5:0]      count_event;
  logic [5:0][31:0] counter;

  // intake
  logic          intake_tready;
  logic          search_start;
  logic [31:0]   entry_id;
  logic          intake_busy;
  logic          bloom_clear;
  logic          framing_error;
  logic [1023:0] query_vector;
  logic          table_wr_en;
  logic          table_wr_group;
  logic [7:0]    table_wr_addr;
  logic [127:0]  table_wr_data;

  // search control and candidate list
  logic        entry_valid;
  logic [31:0] entry_id_out;
  logic        entry_ready;
  logic        list_clear;
  logic        select_req;
  logic [6:0]  select_limit;
  logic        select_ack;
  logic        select_found;
  logic [31:0] select_id;
  logic        round_start;
  logic        issue_valid;
  logic [31:0] issue_id;
  logic        issue_ready;
  logic        record_done;
  logic        result_send;
  logic        result_done;
  logic        search_busy;
  logic        round_pulse;

  // filter
  logic             filter_clear_busy;
  logic             nbr_valid;
  logic [31:0]      nbr_id;
  logic             nbr_ready;
  logic             pass_valid;
  logic [31:0]      pass_id;
  logic             pass_ready;
  logic             filter_idle;
  logic             tested_pulse;
  logic [1:0]       bloom_ce;
  logic [1:0]       bloom_we;
  logic [1:0][7:0]  bloom_addr;
  logic [1:0][63:0] bloom_wdata;
  logic [1:0][63:0] bloom_rdata;
  logic [1:0]       bloom_fail;

  // fetch
  logic         fetch_rsp_ready;
  logic         fetch_idle;
  logic         flash_unexpected;
  logic         flash_format;
  logic         vec_valid;
  logic [255:0] vec_data;
  logic         vec_last;
  logic [31:0]  vec_id;
  logic         vec_ready;
  logic         reorder_wen;
  logic [6:0]   reorder_waddr;
  logic [255:0] reorder_wdata;
  logic         reorder_ren;
  logic [6:0]   reorder_raddr;
  logic [255:0] reorder_rdata;
  logic [3:0]   reorder_fail;

  // scorer
  logic             scorer_rsp_ready;
  logic             insert_valid;
  logic [19:0]      insert_dist;
  logic [31:0]      insert_id;
  logic             scorer_idle;
  logic             scored_pulse;
  logic             code_unexpected;
  logic [7:0]       table_ce;
  logic [7:0]       table_we;
  logic [7:0][7:0]  table_addr;
  logic [7:0][31:0] table_wdata;
  logic [7:0][31:0] table_rdata;
  logic [7:0]       table_fail;

  // rerank
  logic rerank_idle;
  logic reranked_pulse;
  logic result_active;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // resets

  reset_sync u_clk_reset_sync (
    .clk       (clk),
    .raw_rst_n    (rst_n),
    .test_mode    (test_mode),
    .rst_n_out    (clk_sync_rst_n),
    .synced_rst_n (clk_synced_rst_n)
  );

  // Port handshake flops enter reset one cycle ahead of the rest of the domain
  always_ff @(posedge clk) begin
    core_stage_rst_n <= clk_sync_rst_n;
  end

  assign core_rst_n = test_mode ? rst_n : core_stage_rst_n;
  assign port_rst_n = test_mode ? rst_n : (clk_sync_rst_n && core_stage_rst_n);

  reset_sync u_bist_reset_sync (
    .clk       (clk),
    .raw_rst_n    (trst_n),
    .test_mode    (test_mode),
    .rst_n_out    (trst_sync_rst_n),
    .synced_rst_n ()
  );

  // In test mode the BIST follows rst_n, so scan capture sees it out of reset
  assign bist_rst_n = test_mode ? rst_n : (trst_sync_rst_n && core_rst_n);

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .raw_rst_n    (presetn),
    .test_mode    (test_mode),
    .rst_n_out    (apb_rst_n),
    .synced_rst_n ()
  );

  // clock gating

  clock_ctrl u_clock_ctrl (
    .clk               (clk),
    .port_rst_n        (port_rst_n),
    .bist_rst_n        (bist_rst_n),
    .query_tvalid      (query_tvalid),
    .flash_rsp_valid   (flash_rsp_valid),
    .code_rsp_valid    (code_rsp_valid),
    .intake_busy       (intake_busy),
    .search_busy       (search_busy),
    .result_active     (result_active),
    .fetch_idle        (fetch_idle),
    .filter_idle       (filter_idle),
    .filter_clear_busy (filter_clear_busy),
    .scorer_idle       (scorer_idle),
    .rerank_idle       (rerank_idle),
    .bist_pending      (bist_pending),
    .bist_running      (bist_running),
    .engine_enable     (engine_enable),
    .bist_enable       (bist_enable),
    .engine_clocked    (engine_clocked)
  );

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  clock_gate u_scorer_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (scorer_clk)
  );

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  clock_gate u_rerank_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (rerank_clk)
  );

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // A ready flop behind a stopped clock keeps its value, and a transfer taken at
  // that edge would be lost. Input readies are therefore held low unless the
  // unit's clock passes the coming edge. They also drop as soon as the
  // synchronized reset asserts: a ready frozen at 1 in idle would otherwise show
  // for the one cycle in which reset opens the gate but has not yet reached it.
  assign query_tready    = intake_tready && engine_enable && clk_synced_rst_n;
  assign flash_rsp_ready = fetch_rsp_ready && engine_enable && clk_synced_rst_n;
  assign code_rsp_ready  = scorer_rsp_ready && engine_enable && clk_synced_rst_n;

  // APB side

  apb_regs #(
    .CAND_DEPTH (CAND_DEPTH)
  ) u_apb_regs (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .ctrl_enable        (ctrl_enable),
    .beam_width         (apb_beam_width),
    .list_size          (apb_list_size),
    .max_rounds         (apb_max_rounds),
    .status_updated     (status_updated),
    .status_bits        (status_apb[STATUS_WIDTH-5:STATUS_WIDTH-8]),
    .error_pending      (status_apb[STATUS_WIDTH-1:STATUS_WIDTH-4]),
    .counters           (status_apb[191:0]),
    .result_active_seen (result_active_seen),
    .core_reset_seen_n  (core_reset_seen_n)
  );

  // crossings

  // CTRL.ENABLE is a level, so both sides agree after either reset alone
  sync_2ff u_enable_sync (
    .clk      (clk),
    .data_in  (ctrl_enable),
    .data_out (enable_synced)
  );

  // configuration, pclk to clk
  cdc_mirror_tx #(
    .WIDTH (27)
  ) u_config_tx (
    .clk       (pclk),
    .rst_n     (apb_rst_n),
    .data_in   ({apb_max_rounds, apb_list_size, apb_beam_width}),
    .ack_in    (config_ack),
    .request   (config_request),
    .loaded    (),
    .held_data (config_held)
  );

  cdc_mirror_rx #(
    .WIDTH       (27),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) u_config_rx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request_in (config_request),
    .held_data  (config_held),
    .ack        (config_ack),
    .data_out   (config_core),
    .updated    (config_updated)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_synced <= 1'b0;
    end else if (config_updated) begin
      config_synced <= 1'b1;
    end
  end

  // status and counters, clk to pclk
  assign status_snapshot = {
    error_pending,
    config_synced,
    bist_running,
    enable_synced,
    search_busy,
    counter
  };

  cdc_mirror_tx #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_tx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .data_in   (status_snapshot),
    .ack_in    (status_ack),
    .request   (status_request),
    .loaded    (status_loaded),
    .held_data (status_held)
  );

  cdc_mirror_rx #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_rx (
    .clk        (pclk),
    .rst_n      (apb_rst_n),
    .request_in (status_request),
    .held_data  (status_held),
    .ack        (status_ack),
    .data_out   (status_apb),
    .updated    (status_updated)
  );

  // result cut: the raw core reset seen during a result packet
  sync_2ff u_result_active_sync (
    .clk      (pclk),
    .data_in  (result_active),
    .data_out (result_active_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk      (pclk),
    .data_in  (rst_n),
    .data_out (core_reset_seen_n)
  );

  // event counts

  // Error events, in the order of the ERROR register. Each stays pending until
  // a status snapshot has taken it, so events between two snapshots are never
  // lost, however many come.
  assign error_event[0] = framing_error && engine_clocked;
  assign error_event[1] = flash_unexpected && engine_clocked;
  assign error_event[2] = flash_format && engine_clocked;
  assign error_event[3] = code_unexpected && engine_clocked;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!core_rst_n) begin
        error_pending[i] <= 1'b0;
      end else if (error_event[i]) begin
        error_pending[i] <= 1'b1;
      end else if (status_loaded) begin
        error_pending[i] <= 1'b0;
      end
    end
  end

  // in the order of the counter registers
  assign count_event[0] = result_done && engine_clocked;
  assign count_event[1] = round_pulse && engine_clocked;
  assign count_event[2] = tested_pulse && engine_clocked;
  assign count_event[3] = scored_pulse && engine_clocked;
  assign count_event[4] = reranked_pulse && engine_clocked;
  assign count_event[5] = search_busy;

  perf_counters #(
    .COUNT (6)
  ) u_perf_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .event_pulse (count_event),
    .count       (counter)
  );

  // BIST start

  tap_ctrl u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .bist_request (bist_request),
    .bist_ack     (bist_ack),
    .bist_done    (bist_done),
    .bist_running (bist_running),
    .bist_fail    (bist_fail)
  );

  sync_2ff u_bist_request_sync (
    .clk      (clk),
    .data_in  (bist_request),
    .data_out (bist_request_seen)
  );

  // The acknowledge doubles as the edge detector and follows the synchronizer
  // through every reset, so no reset alone creates a start.
  always_ff @(posedge clk) begin
    bist_ack <= bist_request_seen;
  end

  assign bist_command = bist_request_seen && !bist_ack;

  // The start waits until no packet is in the intake and no search runs
  assign engine_idle = !intake_busy && !search_start && !search_busy && !result_active;

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      bist_pending <= 1'b0;
      bist_start   <= 1'b0;
    end else if (bist_pending && engine_idle) begin
      bist_pending <= 1'b0;
      bist_start   <= 1'b1;
    end else begin
      bist_start <= 1'b0;
      if (bist_command) begin
        bist_pending <= 1'b1;
      end
    end
  end

  assign accept_en = !search_start && !search_busy && !bist_pending && !bist_start && !bist_running;

  mbist_ctrl u_mbist (
    .clk         (bist_clk),
    .rst_n       (bist_rst_n),
    .start       (bist_start),
    .running     (bist_running),
    .done        (bist_done),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail_in     (macro_fail),
    .fail        (bist_fail)
  );

  // fail bit order: tables 0 to 7, reorder 0 to 3, Bloom 0 and 1
  assign macro_fail = {bloom_fail, reorder_fail, table_fail};

  // units

  query_intake u_intake (
    .clk            (intake_clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .query_tvalid   (query_tvalid),
    .query_tready   (intake_tready),
    .query_tdata    (query_tdata),
    .query_tlast    (query_tlast),
    .accept_en      (accept_en),
    .engine_enable  (enable_synced),
    .search_start   (search_start),
    .entry_id       (entry_id),
    .busy           (intake_busy),
    .bloom_clear    (bloom_clear),
    .framing_error  (framing_error),
    .query_vector   (query_vector),
    .table_wr_en    (table_wr_en),
    .table_wr_group (table_wr_group),
    .table_wr_addr  (table_wr_addr),
    .table_wr_data  (table_wr_data)
  );

  search_ctrl #(
    .CAND_DEPTH (CAND_DEPTH)
  ) u_search_ctrl (
    .clk            (list_clk),
    .rst_n          (core_rst_n),
    .search_start   (search_start),
    .entry_id       (entry_id),
    .cfg_beam_width (config_core[3:0]),
    .cfg_list_size  (config_core[10:4]),
    .cfg_max_rounds (config_core[26:11]),
    .entry_valid    (entry_valid),
    .entry_id_out   (entry_id_out),
    .entry_ready    (entry_ready),
    .list_clear     (list_clear),
    .select_req     (select_req),
    .select_limit   (select_limit),
    .select_ack     (select_ack),
    .select_found   (select_found),
    .select_id      (select_id),
    .round_start    (round_start),
    .issue_valid    (issue_valid),
    .issue_id       (issue_id),
    .issue_ready    (issue_ready),
    .record_done    (record_done),
    .filter_idle    (filter_idle),
    .scorer_idle    (scorer_idle),
    .fetch_idle     (fetch_idle),
    .rerank_idle    (rerank_idle),
    .result_send    (result_send),
    .result_done    (result_done),
    .busy           (search_busy),
    .round_pulse    (round_pulse)
  );

  candidate_list #(
    .CAND_DEPTH (CAND_DEPTH)
  ) u_candidate_list (
    .clk          (list_clk),
    .rst_n        (core_rst_n),
    .clear        (list_clear),
    .insert_valid (insert_valid),
    .insert_dist  (insert_dist),
    .insert_id    (insert_id),
    .select_req   (select_req),
    .select_limit (select_limit),
    .select_ack   (select_ack),
    .select_found (select_found),
    .select_id    (select_id)
  );

  visited_filter u_filter (
    .clk          (filter_clk),
    .rst_n        (core_rst_n),
    .clear_start  (bloom_clear),
    .clear_busy   (filter_clear_busy),
    .entry_valid  (entry_valid),
    .entry_id     (entry_id_out),
    .entry_ready  (entry_ready),
    .nbr_valid    (nbr_valid),
    .nbr_id       (nbr_id),
    .nbr_ready    (nbr_ready),
    .pass_valid   (pass_valid),
    .pass_id      (pass_id),
    .pass_ready   (pass_ready),
    .idle         (filter_idle),
    .tested_pulse (tested_pulse),
    .bloom_ce     (bloom_ce),
    .bloom_we     (bloom_we),
    .bloom_addr   (bloom_addr),
    .bloom_wdata  (bloom_wdata),
    .bloom_rdata  (bloom_rdata)
  );

  fetch_reorder u_fetch (
    .clk              (fetch_clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .round_start      (round_start),
    .issue_valid      (issue_valid),
    .issue_id         (issue_id),
    .issue_ready      (issue_ready),
    .flash_req_valid  (flash_req_valid),
    .flash_req_ready  (flash_req_ready),
    .flash_req_data   (flash_req_data),
    .flash_rsp_valid  (flash_rsp_valid),
    .flash_rsp_ready  (fetch_rsp_ready),
    .flash_rsp_data   (flash_rsp_data),
    .flash_rsp_slot   (flash_rsp_slot),
    .flash_rsp_last   (flash_rsp_last),
    .nbr_valid        (nbr_valid),
    .nbr_id           (nbr_id),
    .nbr_ready        (nbr_ready),
    .record_done      (record_done),
    .vec_valid        (vec_valid),
    .vec_data         (vec_data),
    .vec_last         (vec_last),
    .vec_id           (vec_id),
    .vec_ready        (vec_ready),
    .idle             (fetch_idle),
    .unexpected_error (flash_unexpected),
    .format_error     (flash_format),
    .reorder_wen      (reorder_wen),
    .reorder_waddr    (reorder_waddr),
    .reorder_wdata    (reorder_wdata),
    .reorder_ren      (reorder_ren),
    .reorder_raddr    (reorder_raddr),
    .reorder_rdata    (reorder_rdata)
  );

  pq_scorer u_scorer (
    .clk              (scorer_clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .score_valid      (pass_valid),
    .score_id         (pass_id),
    .score_ready      (pass_ready),
    .code_req_valid   (code_req_valid),
    .code_req_ready   (code_req_ready),
    .code_req_id      (code_req_id),
    .code_rsp_valid   (code_rsp_valid),
    .code_rsp_ready   (scorer_rsp_ready),
    .code_rsp_data    (code_rsp_data),
    .insert_valid     (insert_valid),
    .insert_dist      (insert_dist),
    .insert_id        (insert_id),
    .idle             (scorer_idle),
    .scored_pulse     (scored_pulse),
    .unexpected_error (code_unexpected),
    .table_wr_en      (table_wr_en),
    .table_wr_group   (table_wr_group),
    .table_wr_addr    (table_wr_addr),
    .table_wr_data    (table_wr_data),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata)
  );

  rerank u_rerank (
    .clk            (rerank_clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .query_vector   (query_vector),
    .search_start   (search_start),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_last       (vec_last),
    .vec_id         (vec_id),
    .vec_ready      (vec_ready),
    .result_send    (result_send),
    .result_done    (result_done),
    .result_tvalid  (result_tvalid),
    .result_tready  (result_tready),
    .result_tdata   (result_tdata),
    .result_tlast   (result_tlast),
    .idle           (rerank_idle),
    .reranked_pulse (reranked_pulse),
    .result_active  (result_active)
  );

  // memories

  // PQ tables, written by the intake through the scorer
  sram_256x32 u_table_0 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[0]),
    .we          (table_we[0]),
    .addr        (table_addr[0]),
    .wdata       (table_wdata[0]),
    .rdata       (table_rdata[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[0])
  );

  sram_256x32 u_table_1 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[1]),
    .we          (table_we[1]),
    .addr        (table_addr[1]),
    .wdata       (table_wdata[1]),
    .rdata       (table_rdata[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[1])
  );

  sram_256x32 u_table_2 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[2]),
    .we          (table_we[2]),
    .addr        (table_addr[2]),
    .wdata       (table_wdata[2]),
    .rdata       (table_rdata[2]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[2])
  );

  sram_256x32 u_table_3 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[3]),
    .we          (table_we[3]),
    .addr        (table_addr[3]),
    .wdata       (table_wdata[3]),
    .rdata       (table_rdata[3]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[3])
  );

  sram_256x32 u_table_4 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[4]),
    .we          (table_we[4]),
    .addr        (table_addr[4]),
    .wdata       (table_wdata[4]),
    .rdata       (table_rdata[4]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[4])
  );

  sram_256x32 u_table_5 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[5]),
    .we          (table_we[5]),
    .addr        (table_addr[5]),
    .wdata       (table_wdata[5]),
    .rdata       (table_rdata[5]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[5])
  );

  sram_256x32 u_table_6 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[6]),
    .we          (table_we[6]),
    .addr        (table_addr[6]),
    .wdata       (table_wdata[6]),
    .rdata       (table_rdata[6]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[6])
  );

  sram_256x32 u_table_7 (
    .clk         (scorer_clk),
    .test_mode   (test_mode),
    .ce          (table_ce[7]),
    .we          (table_we[7]),
    .addr        (table_addr[7]),
    .wdata       (table_wdata[7]),
    .rdata       (table_rdata[7]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail[7])
  );

  // reorder buffer, row bits 64i+63:64i in u_reorder_i
  sram_128x64_1r1w u_reorder_0 (
    .clk         (fetch_clk),
    .test_mode   (test_mode),
    .wen         (reorder_wen),
    .waddr       (reorder_waddr),
    .wdata       (reorder_wdata[63:0]),
    .ren         (reorder_ren),
    .raddr       (reorder_raddr),
    .rdata       (reorder_rdata[63:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (reorder_fail[0])
  );

  sram_128x64_1r1w u_reorder_1 (
    .clk         (fetch_clk),
    .test_mode   (test_mode),
    .wen         (reorder_wen),
    .waddr       (reorder_waddr),
    .wdata       (reorder_wdata[127:64]),
    .ren         (reorder_ren),
    .raddr       (reorder_raddr),
    .rdata       (reorder_rdata[127:64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (reorder_fail[1])
  );

  sram_128x64_1r1w u_reorder_2 (
    .clk         (fetch_clk),
    .test_mode   (test_mode),
    .wen         (reorder_wen),
    .waddr       (reorder_waddr),
    .wdata       (reorder_wdata[191:128]),
    .ren         (reorder_ren),
    .raddr       (reorder_raddr),
    .rdata       (reorder_rdata[191:128]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (reorder_fail[2])
  );

  sram_128x64_1r1w u_reorder_3 (
    .clk         (fetch_clk),
    .test_mode   (test_mode),
    .wen         (reorder_wen),
    .waddr       (reorder_waddr),
    .wdata       (reorder_wdata[255:192]),
    .ren         (reorder_ren),
    .raddr       (reorder_raddr),
    .rdata       (reorder_rdata[255:192]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (reorder_fail[3])
  );

  // Bloom filter halves
  sram_256x64 u_bloom_0 (
    .clk         (filter_clk),
    .test_mode   (test_mode),
    .ce          (bloom_ce[0]),
    .we          (bloom_we[0]),
    .addr        (bloom_addr[0]),
    .wdata       (bloom_wdata[0]),
    .rdata       (bloom_rdata[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bloom_fail[0])
  );

  sram_256x64 u_bloom_1 (
    .clk         (filter_clk),
    .test_mode   (test_mode),
    .ce          (bloom_ce[1]),
    .we          (bloom_we[1]),
    .addr        (bloom_addr[1]),
    .wdata       (bloom_wdata[1]),
    .rdata       (bloom_rdata[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bloom_fail[1])
  );

endmodule
