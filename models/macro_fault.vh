  // Fault for the BIST tests: with +macro_fault_ns=T, bit 0 of word 0 is
  // stuck at 0 from time T on.
  real fault_ns;
  reg  fault_armed;

  initial fault_armed = $value$plusargs("macro_fault_ns=%f", fault_ns);
