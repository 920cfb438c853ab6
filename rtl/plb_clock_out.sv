// Forwarded clock driver
// The forwarded clock passes a kit delay cell ahead of its buffer, which layout
// keeps as written. It moves the edges of dac_clk and clean_clk at the pins
// later against clk, so that at the fast corner the rising edge comes, as the
// bus words do, after the point 2.5 ns behind clk at which a receive bus in
// step with the DAC bus changes its words (interface, section Resets). Hold of
// the buses against their forwarded clocks is met by delay on the data side,
// which layout adds.
module plb_clock_out (
  input  logic clk,
  output logic clk_out
);

  logic clk_delayed;

  sg13g2_dlygate4sd2_1 u_fwd_delay (
    .A(clk),
    .X(clk_delayed)
  );

  sg13g2_buf_4 u_buf (
    .A(clk_delayed),
    .X(clk_out)
  );

endmodule
