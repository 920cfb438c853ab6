// Sample rate probe of the forwarded buses

// Bound beside plb_tb in a simulation of the routed netlist with SDF, it counts
// the falling edges of dac_clk and clean_clk that do not follow the last one
// by exactly one period in whole picoseconds, and prints the first and last
// times of the main bench's rate figure with picosecond resolution.
module plb_rate_probe;

  timeunit 1ns;
  timeprecision 1ps;

  longint last_dac = -1;
  longint last_clean = -1;
  int odd_dac = 0;
  int odd_clean = 0;
  int falls = 0;

  // Count the falling edges off the period
  always @(negedge plb_tb.dac_clk) begin
    longint now;
    now = longint'($realtime * 1000.0);
    if (last_dac >= 0 && now - last_dac != longint'(plb_tb.period_ns * 1000.0) && plb_tb.started)
      odd_dac++;
    last_dac = now;
    falls++;
  end

  always @(negedge plb_tb.clean_clk) begin
    longint now;
    now = longint'($realtime * 1000.0);
    if (last_clean >= 0 && now - last_clean != longint'(plb_tb.period_ns * 1000.0) && plb_tb.started)
      odd_clean++;
    last_clean = now;
  end

  // Report the span of the compared samples in whole picoseconds
  final begin
    longint dac_span;
    longint clean_span;
    dac_span = longint'(plb_tb.dac_last_ns * 1000.0) - longint'(plb_tb.dac_first_ns * 1000.0);
    clean_span = longint'(plb_tb.clean_last_ns * 1000.0) - longint'(plb_tb.clean_first_ns * 1000.0);
    $display("RATE dac: %0d samples from %0.3f to %0.3f ns, %0d ps, %0d falls of dac_clk off the period after the start",
             plb_tb.dac_compared, plb_tb.dac_first_ns, plb_tb.dac_last_ns, dac_span, odd_dac);
    $display("RATE clean: %0d samples from %0.3f to %0.3f ns, %0d ps, %0d falls of clean_clk off the period after the start",
             plb_tb.clean_compared, plb_tb.clean_first_ns, plb_tb.clean_last_ns, clean_span, odd_clean);
    $display("RATE picoseconds for two periods a sample: %0d", longint'(plb_tb.period_ns * 2000.0) * (plb_tb.dac_compared - 1));
  end

endmodule
