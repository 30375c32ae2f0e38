// Unit testbench of the SRAM wrappers' scan observe register in the low-power revision
`timescale 1ns/1ps

module sram_observe_tb;

  logic clk = 1'b0;
  real  period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = !clk;

  // Wrappers
  // Both single-port wrappers take the same controls, the narrow one the low half
  // of the write data. The two-port wrapper has controls of its own.
  logic        test_mode = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [6:0]  waddr = '0;
  logic [6:0]  raddr = '0;
  logic [63:0] dual_wdata = '0;
  logic        bist_active = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic [31:0] narrow_rdata;
  logic [63:0] wide_rdata;
  logic [63:0] dual_rdata;
  logic [2:0]  bist_fail;

  sram_256x32 u_narrow (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[31:0]),
    .rdata       (narrow_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (bist_fail[0])
  );

  sram_256x64 u_wide (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (wide_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (bist_fail[1])
  );

  sram_128x64_1r1w u_dual (
    .clk         (clk),
    .test_mode   (test_mode),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (dual_wdata),
    .ren         (ren),
    .raddr       (raddr),
    .rdata       (dual_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (bist_fail[2])
  );

  localparam int NARROW = 0;
  localparam int WIDE   = 1;
  localparam int DUAL   = 2;

  string names[3] = '{"sram_256x32", "sram_256x64", "sram_128x64_1r1w"};

  int misses = 0;

  function automatic void miss(int wrapper, string text);
    misses++;
    $display("MISS (%t) %s: %s", $realtime, names[wrapper], text);
  endfunction

  // Reference model
  // The observe register takes the XOR fold of the macro inputs after the BIST
  // multiplexer at a macro access in test mode, and holds otherwise. The fold puts
  // write data in every bit and the controls in the low bits: {we, addr} in the
  // single-port wrappers, {ren, raddr, wen, waddr} in the two-port one.
  logic [63:0] observe_model [3];
  bit          observe_known [3];
  int          accesses_since_load [3];
  string       since_load_kinds [3];
  logic [63:0] read_model [3];
  bit          read_due [3];
  bit          read_known [3];
  logic [63:0] single_memory [2][256];
  bit          single_written [2][256];
  logic [63:0] dual_memory [128];
  bit          dual_written [128];

  // BIST pins as the wrapper registers them
  logic       bist_on_late = 1'b0;
  logic       bist_ce_late = 1'b0;
  logic       bist_we_late = 1'b0;
  logic [7:0] bist_addr_late = '0;
  logic       bist_data_late = 1'b0;
  bit         bist_settled = 0;

  // Figures the stimulus must reach
  int test_loads [3];
  int bist_loads [3];
  int hold_checks [3];
  int held_accesses [3];
  int held_bist_accesses [3];
  int upper_bist_accesses;
  int functional_reads [3];
  int cycles;

  function automatic logic [63:0] width_mask(int wrapper);
    return (wrapper == NARROW) ? 64'h0000_0000_ffff_ffff : '1;
  endfunction

  function automatic void observe_event(int wrapper, logic [63:0] fold, bit bist, string kind);
    if (test_mode) begin
      observe_model[wrapper]       = fold & width_mask(wrapper);
      observe_known[wrapper]       = bist_settled;
      accesses_since_load[wrapper] = 0;
      since_load_kinds[wrapper]    = "";
      test_loads[wrapper]++;
      if (bist) bist_loads[wrapper]++;
    end else begin
      accesses_since_load[wrapper]++;
      if (bist) held_bist_accesses[wrapper]++;
      if (since_load_kinds[wrapper].len() == 0) since_load_kinds[wrapper] = kind;
      else if (since_load_kinds[wrapper] != kind) since_load_kinds[wrapper] = "mixed";
    end
  endfunction

  function automatic void single_edge(int wrapper);
    logic        access;
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;

    access  = bist_on_late ? bist_ce_late : ce;
    write   = bist_on_late ? bist_we_late : we;
    address = bist_on_late ? bist_addr_late : addr;
    data    = bist_on_late ? {64{bist_data_late}} : wdata;
    data    = data & width_mask(wrapper);
    read_due[wrapper] = 1'b0;
    if (!access) return;

    observe_event(wrapper, data ^ {55'd0, write, address}, bist_on_late,
                  bist_on_late ? "BIST" : (write ? "write" : "read"));
    if (write) begin
      single_memory[wrapper][address]  = data;
      single_written[wrapper][address] = 1'b1;
    end else begin
      read_model[wrapper] = single_memory[wrapper][address];
      read_known[wrapper] = single_written[wrapper][address];
      read_due[wrapper]   = !bist_on_late;
    end
  endfunction

  // The 128-word wrapper ignores BIST addresses with bit 7 set
  function automatic void dual_edge();
    logic        write;
    logic        read;
    logic [6:0]  write_address;
    logic [6:0]  read_address;
    logic [63:0] data;
    logic [63:0] old_row;
    bit          old_known;

    if (bist_on_late) begin
      write = bist_ce_late && !bist_addr_late[7] && bist_we_late;
      read  = bist_ce_late && !bist_addr_late[7] && !bist_we_late;
      write_address = bist_addr_late[6:0];
      read_address  = bist_addr_late[6:0];
      data = {64{bist_data_late}};
      if (bist_ce_late && bist_addr_late[7]) upper_bist_accesses++;
    end else begin
      write = wen;
      read  = ren;
      write_address = waddr;
      read_address  = raddr;
      data = dual_wdata;
    end
    read_due[DUAL] = 1'b0;
    if (!(write || read)) return;

    observe_event(DUAL, data ^ {48'd0, read, read_address, write, write_address}, bist_on_late,
                  bist_on_late ? "BIST" : (write && read ? "write and read" : (write ? "write" : "read")));

    // a read of the row being written at the same edge returns the old row
    old_row   = dual_memory[read_address];
    old_known = dual_written[read_address];
    if (write) begin
      dual_memory[write_address]  = data;
      dual_written[write_address] = 1'b1;
    end
    if (read) begin
      read_model[DUAL] = old_row;
      read_known[DUAL] = old_known;
      read_due[DUAL]   = !bist_on_late;
    end
  endfunction

  function automatic void check(int wrapper, logic [63:0] rdata);
    logic [63:0] mask;

    mask  = width_mask(wrapper);
    rdata = rdata & mask;
    if (test_mode) begin
      if (!observe_known[wrapper]) return;
      if (accesses_since_load[wrapper] > 0) begin
        hold_checks[wrapper]++;
        held_accesses[wrapper] += accesses_since_load[wrapper];
      end
      if (rdata !== observe_model[wrapper]) begin
        if (accesses_since_load[wrapper] > 0) begin
          miss(wrapper, $sformatf("observe did not hold over %0d %s accesses with test_mode 0 and this readback: read %h, loaded %h",
                                  accesses_since_load[wrapper], since_load_kinds[wrapper], rdata,
                                  observe_model[wrapper]));
        end else begin
          miss(wrapper, $sformatf("test mode read data %h, observe should hold %h", rdata,
                                  observe_model[wrapper]));
        end
        observe_known[wrapper] = 0;
      end
      accesses_since_load[wrapper] = 0;
    end else if (read_due[wrapper] && read_known[wrapper]) begin
      functional_reads[wrapper]++;
      if (rdata !== (read_model[wrapper] & mask))
        miss(wrapper, $sformatf("functional read data %h, written %h", rdata, read_model[wrapper] & mask));
    end
  endfunction

  // The model takes the inputs at each rising edge, and the read data are judged
  // a quarter period later. After a miss the register is judged again only once
  // a test-mode access has loaded it.
  always @(posedge clk) begin
    cycles++;
    single_edge(NARROW);
    single_edge(WIDE);
    dual_edge();
    bist_on_late   <= bist_active;
    bist_ce_late   <= bist_ce;
    bist_we_late   <= bist_we;
    bist_addr_late <= bist_addr;
    bist_data_late <= bist_data;
    bist_settled   <= 1;

    #(period_ns / 4.0);
    check(NARROW, {32'd0, narrow_rdata});
    check(WIDE, wide_rdata);
    check(DUAL, dual_rdata);
  end

  // Stimulus
  // Every control changes at the falling edge, test_mode included.
  task automatic idle();
    ce  <= 1'b0;
    wen <= 1'b0;
    ren <= 1'b0;
    bist_ce <= 1'b0;
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  // kind: 0 read, 1 write, 2 either
  task automatic single_access(int kind);
    ce    <= 1'b1;
    we    <= (kind == 2) ? 1'($urandom_range(0, 1)) : 1'(kind);
    addr  <= 8'($urandom);
    wdata <= {$urandom, $urandom};
  endtask

  // kind: 0 read, 1 write, 2 both, 3 any of them
  task automatic dual_access(int kind);
    int choice;

    choice = (kind == 3) ? $urandom_range(0, 2) : kind;
    wen <= (choice != 0);
    ren <= (choice != 1);
    waddr <= 7'($urandom);
    raddr <= 7'($urandom);
    dual_wdata <= {$urandom, $urandom};
  endtask

  task automatic set_mode(logic mode);
    idle();
    test_mode <= mode;
    step();
  endtask

  // Fill every word in functional mode, so each functional read has an expected value
  task automatic fill();
    set_mode(1'b0);
    for (int address = 0; address < 256; address++) begin
      ce    <= 1'b1;
      we    <= 1'b1;
      addr  <= 8'(address);
      wdata <= {$urandom, $urandom};
      wen   <= (address < 128);
      ren   <= 1'b0;
      waddr <= 7'(address);
      dual_wdata <= {$urandom, $urandom};
      step();
    end
    idle();
    step();
  endtask

  // In test mode every access loads the observe register and the read data show it
  task automatic test_mode_loads(int count);
    set_mode(1'b1);
    repeat (count) begin
      if ($urandom_range(0, 3) == 0) idle();
      else begin
        single_access(2);
        dual_access(3);
      end
      step();
    end
    idle();
    step();
  endtask

  // One access in test mode loads a known value; then accesses of one kind with
  // test_mode 0, and back in test mode with no access the read data must show the
  // loaded value. Kinds as single_access and dual_access take them.
  task automatic functional_hold(int single_kind, int dual_kind, int accesses);
    set_mode(1'b1);
    single_access(2);
    dual_access(3);
    step();
    set_mode(1'b0);
    repeat (accesses) begin
      single_access(single_kind);
      dual_access(dual_kind);
      step();
    end
    set_mode(1'b1);
    step();
  endtask

  // BIST accesses, with test_mode as given; the wrapper takes the BIST pins one
  // cycle late, so the multiplexer switches a cycle after bist_active.
  task automatic bist_accesses(logic mode, int accesses);
    set_mode(mode);
    bist_active <= 1'b1;
    step();
    repeat (accesses) begin
      bist_ce   <= 1'($urandom_range(0, 3) != 0);
      bist_we   <= 1'($urandom_range(0, 1));
      bist_addr <= 8'($urandom);
      bist_data <= 1'($urandom_range(0, 1));
      step();
    end
    bist_ce <= 1'b0;
    step();
    bist_active <= 1'b0;
    step();
    step();
  endtask

  function automatic bit reached(int wrapper);
    return test_loads[wrapper] >= 200 && bist_loads[wrapper] >= 20 && hold_checks[wrapper] >= 40 &&
           held_accesses[wrapper] >= 200 && held_bist_accesses[wrapper] >= 20 &&
           functional_reads[wrapper] >= 100;
  endfunction

  initial begin
    int seed;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (2) step();
    fill();

    test_mode_loads(300);

    // functional reads, writes and both, each kind alone and mixed
    for (int round = 0; round < 16; round++) begin
      functional_hold(0, 0, $urandom_range(1, 12));
      functional_hold(1, 1, $urandom_range(1, 12));
      functional_hold(2, 2, $urandom_range(1, 12));
      functional_hold(2, 3, $urandom_range(1, 12));
    end

    // a single access between load and readback
    repeat (8) functional_hold(2, 3, 1);

    // BIST runs with test_mode 0 leave the register alone, in test mode they load it
    repeat (10) begin
      functional_hold(2, 3, 0);
      bist_accesses(1'b0, $urandom_range(8, 24));
      set_mode(1'b1);
      step();
      bist_accesses(1'b1, $urandom_range(8, 24));
      step();
    end

    // everything mixed, test_mode switching at random
    repeat (400) begin
      if ($urandom_range(0, 7) == 0) test_mode <= !test_mode;
      if ($urandom_range(0, 4) == 0) idle();
      else begin
        single_access(2);
        dual_access(3);
      end
      step();
    end
    set_mode(1'b1);
    step();

    for (int wrapper = 0; wrapper < 3; wrapper++) begin
      $display("%s: %0d test-mode loads (%0d by BIST), %0d readbacks after %0d held accesses (%0d by BIST), %0d functional reads",
               names[wrapper], test_loads[wrapper], bist_loads[wrapper], hold_checks[wrapper],
               held_accesses[wrapper], held_bist_accesses[wrapper], functional_reads[wrapper]);
      if (!reached(wrapper)) miss(wrapper, "stimulus did not reach the cases it is meant to");
    end
    if (upper_bist_accesses < 5) miss(DUAL, "too few BIST accesses above the 128 words");
    $display("%0d cycles, %0d misses", cycles, misses);

    if (misses == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "observe register checks failed");
    end
  end

  initial begin
    #(200us);
    $display("MISS (%t): watchdog", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
