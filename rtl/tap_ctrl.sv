// IEEE 1149.1 TAP with a 4-bit instruction register. Besides BYPASS and IDCODE it
// starts the memory BIST (MBIST_CTRL, a 1-bit register whose Update-DR with a 1
// raises a four-phase request into the core clock) and reads its result
// (MBIST_STATUS, 16 bits: fail[13:0], running, done). The fail bits read as 0
// until the synchronized done qualifies them. Only trst_n resets these flops.
module tap_ctrl #(
  parameter logic [31:0] IDCODE_VALUE = 32'h10A4_E001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        bist_request,
  input  logic        bist_ack,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [13:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        ack_seen;
  logic        done_seen;
  logic        running_seen;

  // core clock to tck
  sync_2ff u_ack_sync (
    .clk      (tck),
    .data_in  (bist_ack),
    .data_out (ack_seen)
  );

  sync_2ff u_done_sync (
    .clk      (tck),
    .data_in  (bist_done),
    .data_out (done_seen)
  );

  sync_2ff u_running_sync (
    .clk      (tck),
    .data_in  (bist_running),
    .data_out (running_seen)
  );

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift register, whose length follows the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= IDCODE_VALUE;
        MBIST_STATUS: dr_shift <= {16'd0, (done_seen ? bist_fail : 14'd0), running_seen, done_seen};
        default:      dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {tap_tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift[15:0] <= {tap_tdi, dr_shift[15:1]};
        default:      dr_shift[0] <= tap_tdi;
      endcase
    end
  end

  // BIST start, four-phase toward the core clock; a start while one is in flight is dropped
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (ack_seen) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL) && dr_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  // test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end
  end

endmodule
