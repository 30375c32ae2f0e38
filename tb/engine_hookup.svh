  // The including bench declares clk, pclk, tck, the three resets, test_mode,
  // scan_en, scan_in, the three output readies, tap_tms and tap_tdi. The
  // request inputs are held idle.

  logic [15:0] scan_out;
  logic        flash_req_valid;
  logic [63:0] flash_req_data;
  logic        flash_rsp_ready;
  logic        code_req_valid;
  logic [31:0] code_req_id;
  logic        code_rsp_ready;
  logic        query_tready;
  logic        result_tvalid;
  logic [63:0] result_tdata;
  logic        result_tlast;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tap_tdo;

  ann_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .flash_req_valid (flash_req_valid),
    .flash_req_ready (flash_req_ready),
    .flash_req_data  (flash_req_data),
    .flash_rsp_valid (1'b0),
    .flash_rsp_ready (flash_rsp_ready),
    .flash_rsp_data  (256'd0),
    .flash_rsp_slot  (3'd0),
    .flash_rsp_last  (1'b0),
    .code_req_valid  (code_req_valid),
    .code_req_ready  (code_req_ready),
    .code_req_id     (code_req_id),
    .code_rsp_valid  (1'b0),
    .code_rsp_ready  (code_rsp_ready),
    .code_rsp_data   (128'd0),
    .query_tvalid    (1'b0),
    .query_tready    (query_tready),
    .query_tdata     (128'd0),
    .query_tlast     (1'b0),
    .result_tvalid   (result_tvalid),
    .result_tready   (result_tready),
    .result_tdata    (result_tdata),
    .result_tlast    (result_tlast),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo)
  );
