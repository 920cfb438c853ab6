// Scan capture test
`timescale 1ns / 1ps

module plb_capture_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int STRIDE = 1024;
  localparam int STATES_MAX = 4;

  // Pads
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rx_clk = 1'b0;
  logic        rx_iq = 1'b0;
  logic [11:0] rx_data = '0;
  logic        pps_in = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         dac_clk, dac_iq, clean_clk, clean_iq, pps_out, jtag_tdo, spi_miso, irq;
  wire  [11:0] dac_data, clean_data;

  plb_chip dut (
    .clk, .rst_n, .test_mode, .scan_en, .irq,
    .rx_clk, .rx_iq, .rx_data,
    .dac_clk, .dac_iq, .dac_data,
    .clean_clk, .clean_iq, .clean_data,
    .pps_in, .pps_out,
    .jtag_tck, .jtag_tms, .jtag_tdi, .jtag_trst_n, .jtag_tdo,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso
  );

  always #(PERIOD / 2) clk = ~clk;

  // Chain bits of every state, at (state * CHAINS + chain) * STRIDE + position
  bit state_bits [STATES_MAX * CHAINS * STRIDE];
  string state_file;
  int states;
  int length [CHAINS];
  int longest;
  int seed;

  // Handshake with the probe
  int   capture_state = -1;
  int   unload_state = -1;
  int   unload_cycle;
  event unload_sample;

  function automatic bit state_bit(int state, int chain, int position);
    return state_bits[(state * CHAINS + chain) * STRIDE + position];
  endfunction

  initial begin
    // Read the chain lengths and the states
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", i), length[i]) || length[i] < 1 || length[i] > STRIDE)
        $fatal(1, "plusarg scan_length_%0d missing or out of range", i);
      if (length[i] > longest) longest = length[i];
    end
    if (!$value$plusargs("states=%d", states) || states < 1 || states > STATES_MAX)
      $fatal(1, "plusarg states missing or out of range");
    if (!$value$plusargs("state_file=%s", state_file))
      $fatal(1, "plusarg state_file missing");
    $readmemb(state_file, state_bits);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("Capture test: %0d states through %0d chains of %0d flops at most", states, CHAINS, longest);

    // Shift each state in while the one before is shifted out
    // Inputs change and outputs are read three quarters into the cycle, as in
    // the shift test.
    @(posedge clk);
    #(PERIOD * 0.75);
    for (int state = 0; state <= states; state++) begin
      if (state < states) $display("Shifting in state %0d", state);
      if (state > 0) $display("Shifting out state %0d", state - 1);
      for (int cycle = 0; cycle < longest; cycle++) begin
        if (state > 0) begin
          unload_state = state - 1;
          unload_cycle = cycle;
          -> unload_sample;
        end
        for (int i = 0; i < CHAINS; i++) begin
          if (state < states && longest - 1 - cycle < length[i])
            rx_data[i] = state_bit(state, i, longest - 1 - cycle);
          else
            rx_data[i] = 1'($urandom);
        end
        @(posedge clk);
        #(PERIOD * 0.75);
      end
      if (state == states) break;

      // Capture pulse: scan_en low over one rising clock edge
      // scan_en rises again while the clock is high, so that the last flop of
      // each chain is at the outputs well before they are read.
      $display("Capture pulse of state %0d at %0.0f ns", state, $realtime + PERIOD * 0.25);
      capture_state = state;
      scan_en = 1'b0;
      @(posedge clk);
      #(PERIOD * 0.25);
      scan_en = 1'b1;
      #(PERIOD * 0.5);
    end

    unload_state = -1;
    #(PERIOD);
    $finish;
  end

endmodule
