// Checks bound to memory macros and clock gates

// Functional port of a memory around its March C- test
module plb_collar_check (
  input logic clk,
  input logic test_enable,
  input logic functional_enable
);

  int starts = 0;
  int ends = 0;

  // count tests
  always @(posedge clk) begin
    if ($rose(test_enable))
      starts++;
    if ($fell(test_enable))
      ends++;
  end

  // The collar takes the macro's BIST port one cycle after the start pulse and
  // leaves it one cycle before its own idle state, so the functional enable
  // must stay low in those two cycles as well as during the test.
  a_start : assert property (@(posedge clk) $rose(test_enable) |-> !$past(functional_enable))
    else $error("MISMATCH %m: functional enable high in the start cycle of a memory test");

  a_test : assert property (@(posedge clk) test_enable |-> !functional_enable)
    else $error("MISMATCH %m: functional enable high during a memory test");

  a_last : assert property (@(posedge clk) $fell(test_enable) |-> !functional_enable)
    else $error("MISMATCH %m: functional enable high in the last cycle of a memory test");

  final
    if (starts > 0)
      $display("collar check %m: %0d tests started, %0d ended", starts, ends);

endmodule

// Clock gate of a code fetch's prefetch register while rst_n is low
module plb_prefetch_check (
  input logic clk,
  input logic enable,
  input logic chip_rst_n
);

  string place;
  bit prefetch;
  int checked = 0;

  // pick the prefetch gates by instance name, which every form of the design keeps
  initial begin
    place = $sformatf("%m");
    for (int n = 0; n + 20 <= place.len(); n++)
      if (place.substr(n, n + 19) == "u_fetch.u_next_gate.")
        prefetch = 1'b1;
  end

  always @(posedge clk)
    if (prefetch && !chip_rst_n)
      checked++;

  // rst_n clears the strobe at once, so the gate is shut from the first edge in reset
  a_reset : assert property (@(posedge clk) prefetch && !chip_rst_n |-> !enable)
    else $error("MISMATCH %m: prefetch strobe high while rst_n is low");

  final
    if (prefetch)
      $display("prefetch check %m: %0d clock edges in reset", checked);

endmodule

// Bind to the kit's macros and cells alone. They keep their ports in the RTL
// and in the flattened netlist that the mutants are simulated on, where the
// RTL's own modules are gone.
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_collar_check u_collar_check (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN),
  .functional_enable(A_MEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_collar_check u_collar_check (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN),
  .functional_enable(A_MEN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_collar_check u_collar_check (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN),
  .functional_enable(A_MEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_collar_check u_collar_check (
  .clk              (A_CLK),
  .test_enable      (A_BIST_EN || B_BIST_EN),
  .functional_enable(A_MEN || B_MEN)
);

bind sg13g2_slgcp_1 plb_prefetch_check u_prefetch_check (
  .clk       (CLK),
  .enable    (GATE),
  .chip_rst_n(plb_tb.rst_n)
);
