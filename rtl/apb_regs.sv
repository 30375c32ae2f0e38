// APB register bank. Every output is registered: read data, ready and error are
// loaded in the setup phase and presented in the access phase, which always
// completes in one cycle. Status, error counts and counters arrive from the core
// through the status mirror; a sticky error bit is set when its 2-bit event count
// moves, and RESULT_CUT is set here when the core reset is seen during a result.
module apb_regs #(
  parameter int CAND_DEPTH = 64
) (
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             ctrl_enable,
  output logic [3:0]       beam_width,
  output logic [6:0]       list_size,
  output logic [15:0]      max_rounds,
  input  logic             status_updated,
  input  logic [3:0]       status_bits,
  input  logic [3:0]       error_pending,
  input  logic [5:0][31:0] counters,
  input  logic             result_active_seen,
  input  logic             core_reset_seen_n
);

  localparam logic [9:0] CTRL             = 10'h000;
  localparam logic [9:0] BEAM_WIDTH       = 10'h001;
  localparam logic [9:0] LIST_SIZE        = 10'h002;
  localparam logic [9:0] MAX_ROUNDS       = 10'h003;
  localparam logic [9:0] STATUS           = 10'h004;
  localparam logic [9:0] ERROR            = 10'h005;
  localparam logic [9:0] PARAMS           = 10'h006;
  localparam logic [9:0] QUERIES          = 10'h008;
  localparam logic [9:0] ROUNDS           = 10'h009;
  localparam logic [9:0] NEIGHBORS_TESTED = 10'h00A;
  localparam logic [9:0] NEIGHBORS_SCORED = 10'h00B;
  localparam logic [9:0] NODES_RERANKED   = 10'h00C;
  localparam logic [9:0] BUSY_CYCLES      = 10'h00D;

  logic [9:0]      word;
  logic            mapped;
  logic [31:0]     read_value;
  logic            write_access;
  logic            respond;
  logic [4:0]      error_flags;
  logic [4:0]      error_set;
  logic            active_before;

  // The low two address bits are ignored; accesses are whole words.
  assign word   = apb_paddr[11:2];
  assign mapped = (word <= PARAMS) || ((word >= QUERIES) && (word <= BUSY_CYCLES));

  // read mux
  always_comb begin
    case (word)
      CTRL:             read_value = {31'd0, ctrl_enable};
      BEAM_WIDTH:       read_value = {28'd0, beam_width};
      LIST_SIZE:        read_value = {25'd0, list_size};
      MAX_ROUNDS:       read_value = {16'd0, max_rounds};
      STATUS:           read_value = {28'd0, status_bits};
      ERROR:            read_value = {27'd0, error_flags};
      PARAMS:           read_value = {24'd0, 8'(CAND_DEPTH)};
      QUERIES:          read_value = counters[0];
      ROUNDS:           read_value = counters[1];
      NEIGHBORS_TESTED: read_value = counters[2];
      NEIGHBORS_SCORED: read_value = counters[3];
      NODES_RERANKED:   read_value = counters[4];
      BUSY_CYCLES:      read_value = counters[5];
      default:          read_value = 32'd0;
    endcase
  end

  // bus response
  // A transfer whose setup phase fell in reset is answered from its access
  // phase, one wait state later, instead of waiting for a setup phase that has
  // already passed.
  assign respond = apb_psel && !apb_pready;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && !mapped;
      if (respond) begin
        apb_prdata <= (mapped && !apb_pwrite) ? read_value : 32'd0;
      end
    end
  end

  // configuration registers
  assign write_access = apb_psel && apb_penable && apb_pwrite;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      beam_width  <= 4'd4;
      list_size   <= 7'd32;
      max_rounds  <= 16'd64;
    end else if (write_access) begin
      case (word)
        CTRL:       ctrl_enable <= apb_pwdata[0];
        BEAM_WIDTH: beam_width <= apb_pwdata[3:0];
        LIST_SIZE:  list_size <= apb_pwdata[6:0];
        MAX_ROUNDS: max_rounds <= apb_pwdata[15:0];
        default:    ;
      endcase
    end
  end

  // error events from the mirrored pending bits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      error_set[i] = status_updated && error_pending[i];
    end
    error_set[4] = !core_reset_seen_n && active_before;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      active_before <= 1'b0;
    end else begin
      active_before <= result_active_seen;
    end
  end

  // sticky flags, write one to clear; a new event wins over the clear
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      error_flags <= 5'd0;
    end else if (write_access && (word == ERROR)) begin
      error_flags <= (error_flags & ~apb_pwdata[4:0]) | error_set;
    end else begin
      error_flags <= error_flags | error_set;
    end
  end

endmodule
