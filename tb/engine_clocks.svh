  // clk 1.0 GHz or +period_ns, pclk 100 MHz, tck 25 MHz, with offset first edges
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic tck  = 1'b0;

  realtime clk_half = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #2.7;
    forever #20 tck = ~tck;
  end
