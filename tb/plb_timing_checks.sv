// Checks bound to memory ports and clock gates for the timing bench

// One port of a memory macro around each change of its BIST enable
module plb_test_enable_check (
  input logic clk,
  input logic test_enable,
  input logic functional_enable,
  input logic test_access,
  input logic chip_rst_n
);

  int rises = 0;
  int falls = 0;
  int cuts = 0;
  int since_cut = -1;
  int nearest = -1;

  // count the changes, and the edges from a fall made by rst_n to the next functional access
  always @(posedge clk) begin
    if ($rose(test_enable))
      rises++;
    if ($fell(test_enable)) begin
      falls++;
      if (!chip_rst_n) begin
        cuts++;
        since_cut = 0;
      end
    end
    if (since_cut >= 0) begin
      since_cut++;
      if (functional_enable) begin
        if (nearest < 0 || since_cut < nearest)
          nearest = since_cut;
        since_cut = -1;
      end
    end
  end

  // The macro allows no read or write through either port in the cycle after its BIST enable
  // changes. rst_n can clear the enable at any time, so the edge before a change is held
  // to the same rule only where rst_n was high across it.
  a_after : assert property (@(posedge clk) test_enable != $past(test_enable) |-> !functional_enable && !test_access)
    else $error("MISMATCH %m: access in the cycle after the BIST enable changed to %b", test_enable);

  a_before : assert property (@(posedge clk)
                              test_enable != $past(test_enable) && chip_rst_n && $past(chip_rst_n)
                              |-> !$past(functional_enable) && !$past(test_access))
    else $error("MISMATCH %m: access in the cycle before the BIST enable changed to %b", test_enable);

  final
    if (cuts > 0)
      $display("test enable check %m: %0d rises, %0d falls, %0d of them by rst_n, first functional access %0d edges after one",
               rises, falls, cuts, nearest);
    else if (rises > 0)
      $display("test enable check %m: %0d rises, %0d falls", rises, falls);

endmodule

// Openings of the register groups' clock gates, handed to the bench
module plb_gate_watch (
  input logic clk,
  input logic enable
);

  int slot;

  initial
    slot = plb_timing_tb.gate_slot($sformatf("%m"));

  // The gate's latch passes the enable that it holds while the clock is low to the next rising edge.
  always @(negedge clk)
    if (slot >= 0 && enable === 1'b1)
      plb_timing_tb.gate_opened(slot);

endmodule

// Bind to the kit's macros and cells alone, which every form of the design keeps
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_test_enable_check u_enable_check (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN),
  .functional_enable(A_MEN),
  .test_access      (A_BIST_MEN),
  .chip_rst_n       (plb_timing_tb.rst_n)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_test_enable_check u_enable_check (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN),
  .functional_enable(A_MEN),
  .test_access      (A_BIST_MEN),
  .chip_rst_n       (plb_timing_tb.rst_n)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_test_enable_check u_enable_check (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN),
  .functional_enable(A_MEN),
  .test_access      (A_BIST_MEN),
  .chip_rst_n       (plb_timing_tb.rst_n)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_test_enable_check u_enable_check_a (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN),
  .functional_enable(A_MEN),
  .test_access      (A_BIST_MEN),
  .chip_rst_n       (plb_timing_tb.rst_n)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_test_enable_check u_enable_check_b (
  .clk              (B_CLK),
  .test_enable      (B_BIST_EN),
  .functional_enable(B_MEN),
  .test_access      (B_BIST_MEN),
  .chip_rst_n       (plb_timing_tb.rst_n)
);

bind sg13g2_slgcp_1 plb_gate_watch u_gate_watch (
  .clk   (CLK),
  .enable(GATE)
);
