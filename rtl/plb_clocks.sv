// Clocks and resets
module plb_clocks (
  input  logic clk,
  input  logic rx_clk,
  input  logic jtag_tck,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rx_reset,
  output logic rx_domain_clk,
  output logic core_rst_n,
  output logic immediate_rst_n,
  output logic mem_access,
  output logic rx_rst_n,
  output logic bist_ctrl_rst_n,
  output logic dac_clk,
  output logic clean_clk
);

  logic rx_rst_async_n;
  logic tck_rst_async_n;

  // Select the receive-domain clock
  plb_clock_mux u_rx_clock_mux (
    .rx_clk       (rx_clk),
    .clk          (clk),
    .test_mode    (test_mode),
    .rx_domain_clk(rx_domain_clk)
  );

  // Assert the core reset at a clk edge and release it through the synchronizer
  plb_reset_sync #(
    .ASSERT_AT_EDGE(1'b1)
  ) u_core_reset (
    .clk        (clk),
    .rst_async_n(rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (core_rst_n),
    .rst_immediate_n  (immediate_rst_n),
    .access_enable(mem_access)
  );

  // Release the receive-domain reset
  // The register bit is masked in test mode, because shifting the chains moves it
  // and would otherwise reset the receive flops in the middle of a shift.
  assign rx_rst_async_n = rst_n & ~(rx_reset & ~test_mode);

  plb_reset_sync u_rx_reset (
    .clk        (rx_domain_clk),
    .rst_async_n(rx_rst_async_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rx_rst_n),
    .rst_immediate_n  (),
    .access_enable()
  );

  // Release the BIST control reset in the TAP clock
  // In test mode jtag_trst_n alone resets the TAP. The TAP is not on the scan
  // chains, and the tester's rst_n is timed to clk, which the TAP clock is not.
  assign tck_rst_async_n = rst_n | test_mode;

  plb_reset_sync u_tck_reset (
    .clk        (jtag_tck),
    .rst_async_n(tck_rst_async_n),
    .test_mode  (test_mode),
    .test_rst_n (1'b1),
    .rst_sync_n (bist_ctrl_rst_n),
    .rst_immediate_n  (),
    .access_enable()
  );

  // Forward the core clock
  plb_clock_out u_dac_clock_out (
    .clk    (clk),
    .clk_out(dac_clk)
  );

  plb_clock_out u_clean_clock_out (
    .clk    (clk),
    .clk_out(clean_clk)
  );

endmodule
