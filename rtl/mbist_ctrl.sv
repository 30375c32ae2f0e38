// March C- sequencer for every SRAM wrapper at once. It walks 256 addresses through
// six march elements (up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0), one
// operation a cycle, so a run takes 2,560 operation cycles plus a clear and a drain.
// The wrappers register the bus and compare their own read data, and the sticky fail
// bits are collected once the last read has passed the wrappers' pipeline.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [13:0] fail_in,
  output logic [13:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  // The last read's compare reaches the wrappers' fail bits four cycles after it leaves here.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  state_t     state;
  logic [2:0] element;
  logic       step;
  logic [7:0] address;
  logic [2:0] drain_count;
  logic       read_op;
  logic       background;
  logic       last_step;
  logic       descending;
  logic       last_address;

  // march element table
  assign read_op      = (element == 3'd5) || ((element != 3'd0) && !step);
  assign background   = (element == 3'd2) || (element == 3'd4);
  assign last_step    = (element == 3'd0) || (element == 3'd5) || step;
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      step        <= 1'b0;
      address     <= 8'd0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state   <= MARCH;
          element <= 3'd0;
          step    <= 1'b0;
          address <= 8'd0;
        end

        MARCH: begin
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state       <= DRAIN;
              drain_count <= DRAIN_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd1) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bus to the wrappers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_ce     <= 1'b0;
      bist_we     <= 1'b0;
      bist_addr   <= 8'd0;
      bist_data   <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_active <= (state == CLEAR) || (state == MARCH) || ((state == DRAIN) && (drain_count != 3'd1));
      bist_clear  <= (state == CLEAR);
      bist_ce     <= (state == MARCH);
      bist_we     <= (state == MARCH) && !read_op;
      bist_addr   <= address;
      bist_data   <= !background && (element != 3'd0);
      bist_check  <= (state == MARCH) && read_op;
      bist_expect <= background;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= 14'd0;
    end else if ((state == IDLE) && start) begin
      running <= 1'b1;
      done    <= 1'b0;
      fail    <= 14'd0;
    end else if ((state == DRAIN) && (drain_count == 3'd1)) begin
      running <= 1'b0;
      done    <= 1'b1;
      fail    <= fail_in;
    end
  end

endmodule
