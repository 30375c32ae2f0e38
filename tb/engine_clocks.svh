  // clk 1.0 GHz, pclk 100 MHz, tck 25 MHz, with offset first edges
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic tck  = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #2.7;
    forever #20 tck = ~tck;
  end
