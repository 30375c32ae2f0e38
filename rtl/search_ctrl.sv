// Round controller of the beam search.
// At start it samples the configuration, clears the list and sends the entry node to
// the filter. Each round first selects up to W entries from the list and only then
// issues them to fetch in rank order, so no insert of the round can move the list under
// a select. A round ends once all its records are consumed and the filter and scorer
// are idle, and the search ends on an empty round or after max_rounds rounds.
module search_ctrl #(
  parameter int CAND_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic [31:0] entry_id,
  input  logic [3:0]  cfg_beam_width,
  input  logic [6:0]  cfg_list_size,
  input  logic [15:0] cfg_max_rounds,
  output logic        entry_valid,
  output logic [31:0] entry_id_out,
  input  logic        entry_ready,
  output logic        list_clear,
  output logic        select_req,
  output logic [6:0]  select_limit,
  input  logic        select_ack,
  input  logic        select_found,
  input  logic [31:0] select_id,
  output logic        round_start,
  output logic        issue_valid,
  output logic [31:0] issue_id,
  input  logic        issue_ready,
  input  logic        record_done,
  input  logic        filter_idle,
  input  logic        scorer_idle,
  input  logic        fetch_idle,
  input  logic        rerank_idle,
  output logic        result_send,
  input  logic        result_done,
  output logic        busy,
  output logic        round_pulse
);

  typedef enum logic [3:0] {
    IDLE,
    ENTRY,
    ENTRY_DRAIN,
    SELECT,
    SELECT_WAIT,
    ROUND,
    ISSUE,
    DRAIN,
    FINISH,
    RESULT
  } state_t;

  // The drain and finish conditions must hold this many cycles in a row. The idle
  // flags of the other units may lag their state by a register, and the list applies
  // an insert one cycle after the scorer has let it go.
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  state_t      state;
  logic [3:0]  beam_width;
  logic [15:0] rounds_left;
  logic [3:0]  pick_count;
  logic [2:0]  issue_index;
  logic [3:0]  records_open;
  logic [2:0]  quiet;
  logic        drained;
  logic        finished;
  logic        issue_take;
  logic [7:0][31:0] picks;

  // clamped configuration
  logic [3:0]  start_width;
  logic [6:0]  start_size;
  logic [15:0] start_rounds;

  always_comb begin
    start_width = cfg_beam_width;
    if (cfg_beam_width == 4'd0) begin
      start_width = 4'd1;
    end else if (cfg_beam_width > 4'd8) begin
      start_width = 4'd8;
    end
    start_size = cfg_list_size;
    if (cfg_list_size < 7'd16) begin
      start_size = 7'd16;
    end else if (cfg_list_size > 7'(CAND_DEPTH)) begin
      start_size = 7'(CAND_DEPTH);
    end
    start_rounds = (cfg_max_rounds == 16'd0) ? 16'd1 : cfg_max_rounds;
  end

  // handshakes seen by the other units
  assign entry_valid  = (state == ENTRY);
  assign select_req   = (state == SELECT);
  assign round_start  = (state == ROUND);
  assign issue_valid  = (state == ISSUE);
  assign issue_id     = picks[issue_index];
  assign issue_take   = issue_valid && issue_ready;
  assign busy         = (state != IDLE);
  assign round_pulse  = round_start;

  assign drained  = (records_open == 4'd0) && filter_idle && scorer_idle;
  assign finished = fetch_idle && rerank_idle;

  // round state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      list_clear   <= 1'b0;
      result_send  <= 1'b0;
      beam_width   <= 4'd1;
      select_limit <= 7'd16;
      pick_count   <= 4'd0;
      issue_index  <= 3'd0;
      quiet        <= 3'd0;
      rounds_left  <= 16'd0;
    end else begin
      list_clear  <= 1'b0;
      result_send <= 1'b0;
      case (state)
        IDLE: begin
          if (search_start) begin
            list_clear   <= 1'b1;
            beam_width   <= start_width;
            select_limit <= start_size;
            rounds_left  <= start_rounds;
            state        <= ENTRY;
          end
        end
        ENTRY: begin
          quiet <= 3'd0;
          if (entry_ready) begin
            state <= ENTRY_DRAIN;
          end
        end
        ENTRY_DRAIN: begin
          quiet <= drained ? quiet + 3'd1 : 3'd0;
          if (drained && (quiet == QUIET_CYCLES - 3'd1)) begin
            pick_count <= 4'd0;
            state      <= SELECT;
          end
        end
        SELECT: begin
          state <= SELECT_WAIT;
        end
        SELECT_WAIT: begin
          if (select_ack) begin
            if (select_found) begin
              pick_count <= pick_count + 4'd1;
            end
            if (select_found && (pick_count + 4'd1 < beam_width)) begin
              state <= SELECT;
            end else if (select_found || (pick_count != 4'd0)) begin
              state <= ROUND;
            end else begin
              quiet <= 3'd0;
              state <= FINISH;
            end
          end
        end
        ROUND: begin
          issue_index <= 3'd0;
          rounds_left <= rounds_left - 16'd1;
          state       <= ISSUE;
        end
        ISSUE: begin
          quiet <= 3'd0;
          if (issue_take) begin
            issue_index <= issue_index + 3'd1;
            if (4'(issue_index) + 4'd1 == pick_count) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          quiet <= drained ? quiet + 3'd1 : 3'd0;
          if (drained && (quiet == QUIET_CYCLES - 3'd1)) begin
            quiet      <= 3'd0;
            pick_count <= 4'd0;
            state      <= (rounds_left == 16'd0) ? FINISH : SELECT;
          end
        end
        FINISH: begin
          quiet <= finished ? quiet + 3'd1 : 3'd0;
          if (finished && (quiet == QUIET_CYCLES - 3'd1)) begin
            result_send <= 1'b1;
            state       <= RESULT;
          end
        end
        RESULT: begin
          if (result_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // records issued this round and not yet consumed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_open <= 4'd0;
    end else if (issue_take && !record_done) begin
      records_open <= records_open + 4'd1;
    end else if (record_done && !issue_take) begin
      records_open <= records_open - 4'd1;
    end
  end

  // sampled configuration and held IDs
  always_ff @(posedge clk) begin
    if (state == IDLE && search_start) begin
      entry_id_out <= entry_id;
    end
    if (state == SELECT_WAIT && select_ack && select_found) begin
      picks[pick_count[2:0]] <= select_id;
    end
  end

  start_while_busy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(search_start && state != IDLE));

  record_without_issue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(record_done && records_open == 4'd0 && !issue_take));

endmodule
