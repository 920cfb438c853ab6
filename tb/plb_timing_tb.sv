// Register and reset timing
module plb_timing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_EN = 16'h0003;
  localparam logic [15:0] SLIP_COUNT = 16'h0004;
  localparam logic [15:0] CANCEL_CFG = 16'h0005;
  localparam logic [15:0] DSC_CTRL = 16'h0008;
  localparam logic [15:0] SEC_CYCLES = 16'h0009;
  localparam logic [15:0] PPS_MIN_WIDTH = 16'h000A;
  localparam logic [15:0] PPS_WINDOW = 16'h000B;
  localparam logic [15:0] PPS_OUT_WIDTH = 16'h000C;
  localparam logic [15:0] EPOCH_CYCLES = 16'h000D;
  localparam logic [15:0] LOOP_INTEG = 16'h000F;
  localparam logic [15:0] LOOP_CORR = 16'h0010;
  localparam logic [15:0] REJECT_COUNT = 16'h0011;
  localparam logic [15:0] CHANNEL = 16'h0020;
  localparam logic [15:0] COEFFICIENTS = 16'h0080;
  localparam logic [15:0] CODE_WINDOW = 16'h1000;
  localparam logic [15:0] MESSAGE_WINDOW = 16'h2000;
  localparam logic [15:0] RAMP_WINDOW = 16'h2400;
  localparam logic [31:0] PPS_SHORT = 32'h04;
  localparam logic [31:0] RUN = 32'h01;
  localparam int TAPS = 3;

  // TAP
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rx_clk = 1'b0;
  logic rx_iq = 1'b0;
  logic pps_in = 1'b0;
  wire dac_clk;
  wire dac_iq;
  wire [11:0] dac_data;
  wire clean_clk;
  wire clean_iq;
  wire [11:0] clean_data;
  wire pps_out;
  wire irq;
  wire jtag_tdo;
  wire spi_miso;

  plb_spi_host spi (.clk(clk), .miso(spi_miso));
  plb_jtag_host jtag (.tdo(jtag_tdo));
  plb_reset_access_test reset_access (.spi(spi), .clk(clk));

  plb_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .irq         (irq),
    .dac_clk     (dac_clk),
    .dac_iq      (dac_iq),
    .dac_data    (dac_data),
    .rx_clk      (rx_clk),
    .rx_iq       (rx_iq),
    .rx_data     (12'h000),
    .clean_clk   (clean_clk),
    .clean_iq    (clean_iq),
    .clean_data  (clean_data),
    .pps_in      (pps_in),
    .pps_out     (pps_out),
    .jtag_tck    (jtag.tck),
    .jtag_tms    (jtag.tms),
    .jtag_tdi    (jtag.tdi),
    .jtag_trst_n (jtag.trst_n),
    .jtag_tdo    (jtag_tdo),
    .spi_sclk    (spi.sclk),
    .spi_cs_n    (spi.cs_n),
    .spi_mosi    (spi.mosi),
    .spi_miso    (spi_miso)
  );

  // ---------------------------------------------------------------------------
  // Reporting

  string test_name = "";
  realtime period_ns = 10.0;
  longint edges = 0;
  int misses = 0;

  always @(posedge clk)
    edges <= edges + 1;

  function automatic void note(input string text);
    $display("[%11.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40)
      $display("MISMATCH %s: %s (at %0.1f ns)", test_name, text, $realtime);
  endfunction

  function automatic void check_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      miss($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] seen;
    spi.read(address, seen);
    check_word($sformatf("register %04h %s", address, what), seen, expected);
  endtask

  // Reset, then wait the 100 ns that the first frame needs
  task automatic chip_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(100.0);
  endtask

  // ---------------------------------------------------------------------------
  // Clock gates of the register groups

  // Each name ends in a dot, so that it matches the instance in the RTL and in a flattened netlist.
  localparam int GATES = 12;
  localparam string GATE_NAMES[GATES] = '{
    "u_regs.u_global_gate.", "u_regs.u_repeat_gate.", "u_regs.u_drop_gate.", "u_discipline.u_term_gate.",
    "u_discipline.u_reject_gate.", "g_tap[0].u_tap.u_gate_re.", "g_tap[0].u_tap.u_gate_im.",
    "g_tap[1].u_tap.u_gate_re.", "g_tap[1].u_tap.u_gate_im.", "g_tap[2].u_tap.u_gate_re.",
    "g_tap[2].u_tap.u_gate_im.", "g_channel[0].u_channel_gate."};
  localparam int GATE_GLOBAL = 0;
  localparam int GATE_REPEAT = 1;
  localparam int GATE_DROP = 2;
  localparam int GATE_TERM = 3;
  localparam int GATE_REJECT = 4;
  localparam int GATE_TAP = 5;
  localparam int GATE_CHANNEL = 11;

  int gates_found[GATES];
  longint gate_edges[GATES][$];

  function automatic bit contains(input string text, input string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int gate_slot(input string place);
    for (int n = 0; n < GATES; n++)
      if (contains(place, GATE_NAMES[n])) begin
        gates_found[n]++;
        return n;
      end
    return -1;
  endfunction

  function automatic void gate_opened(input int slot);
    gate_edges[slot].push_back(edges + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Write frames placed against clk

  // Start a frame three quarters of a cycle after a clk edge that launches an I word, or the
  // given number of cycles later. The rising spi_sclk edge of its last bit then comes half a
  // cycle ahead of a clk edge, well outside the synchronizer's window. The task returns at that
  // edge while the frame ends.
  localparam int FRAME_BITS = 56;

  task automatic placed_write(input logic [15:0] address, input logic [31:0] value, input int delay,
                              output longint taken, output logic first_word_i);
    do
      @(negedge clk);
    while (dac_iq !== 1'b1);
    repeat (delay) @(negedge clk);
    #(period_ns / 4.0);
    fork
      spi.write(address, value);
    join_none
    wait (spi.cs_n === 1'b0);
    repeat (FRAME_BITS) @(posedge spi.sclk);
    @(posedge clk);
    #(period_ns / 4.0);
    taken = edges;
    first_word_i = dac_iq;
  endtask

  // The edge of the write, counting the edge that takes the last bit as the first, at which a gate opens
  function automatic int gate_landing(input int slot, input longint taken, output int count);
    int landing;
    landing = 0;
    count = 0;
    foreach (gate_edges[slot][n])
      if (gate_edges[slot][n] >= taken && gate_edges[slot][n] < taken + 12) begin
        count++;
        landing = int'(gate_edges[slot][n] - taken) + 1;
      end
    return landing;
  endfunction

  // Write a register and check the edge at which its gate passes the clock
  task automatic check_landing(input string name, input logic [15:0] address, input logic [31:0] value,
                               input int slot, input int expected);
    longint taken;
    logic first_word_i;
    int landing;
    int count;
    placed_write(address, value, 0, taken, first_word_i);
    wait_cycles(16);
    wait (spi.busy === 1'b0);
    landing = gate_landing(slot, taken, count);
    if (count != 1)
      miss($sformatf("%s: gate %s opened %0d times from the edge that took the last bit", name, GATE_NAMES[slot],
                     count));
    else if (landing != expected)
      miss($sformatf("%s lands at edge %0d of its write, expected %0d", name, landing, expected));
    else
      note($sformatf("%s lands at edge %0d of its write", name, landing));
  endtask

  // A coefficient lands at edge 6 where that edge launches a Q word on dac_data, else at edge 7
  task automatic coefficient_landing(input int part, input int delay);
    longint taken;
    logic first_word_i;
    int landing;
    int count;
    int expected;
    placed_write(COEFFICIENTS + 16'(part), 32'h00012340 + 32'(part), delay, taken, first_word_i);
    expected = first_word_i === 1'b1 ? LATE_EDGE : LATE_EDGE + 1;
    wait_cycles(16);
    wait (spi.busy === 1'b0);
    landing = gate_landing(GATE_TAP + part, taken, count);
    if (count != 1 || landing != expected)
      miss($sformatf("coefficient %04h lands at edge %0d of its write (gate opened %0d times), expected %0d, as edge 6 launches %s word",
                     COEFFICIENTS + 16'(part), landing, count, expected, first_word_i === 1'b1 ? "a Q" : "an I"));
    else
      note($sformatf("coefficient %04h lands at edge %0d of its write, which launches a Q word",
                     COEFFICIENTS + 16'(part), landing));
  endtask

  // The first edge of the write after which irq has the given level
  task automatic irq_landing(input logic [15:0] address, input logic [31:0] value, input logic expected,
                             output int landing);
    longint taken;
    logic first_word_i;
    placed_write(address, value, 0, taken, first_word_i);
    landing = 0;
    for (int edge_number = 1; edge_number <= 12 && landing == 0; edge_number++) begin
      if (irq === expected)
        landing = edge_number;
      else begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
    end
    wait (spi.busy === 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Landing edge of every writable register

  // Counting the clk edge that takes the last bit as the first (Pseudolite beacon generator:
  // interface, section SPI frame)
  localparam int GLOBAL_EDGE = 5;
  localparam int LATE_EDGE = 6;

  task automatic test_register_landing();
    int landing;
    logic [31:0] seen;

    foreach (gates_found[n])
      if (gates_found[n] != 1)
        miss($sformatf("%0d clock gates named %s, expected 1", gates_found[n], GATE_NAMES[n]));

    // global registers behind the global gate
    check_landing("CTRL", CTRL, 32'h00000030, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("CANCEL_CFG", CANCEL_CFG, 32'h00000A07, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("DSC_CTRL", DSC_CTRL, 32'h00080401, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("SEC_CYCLES", SEC_CYCLES, 32'd90000000, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("PPS_MIN_WIDTH", PPS_MIN_WIDTH, 32'd800, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("PPS_WINDOW", PPS_WINDOW, 32'd9000, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("PPS_OUT_WIDTH", PPS_OUT_WIDTH, 32'd9000000, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("EPOCH_CYCLES", EPOCH_CYCLES, 32'd90000, GATE_GLOBAL, GLOBAL_EDGE);
    check_landing("SLIP_COUNT clearing, repeats", SLIP_COUNT, 32'h0, GATE_REPEAT, GLOBAL_EDGE);
    check_landing("SLIP_COUNT clearing, drops", SLIP_COUNT, 32'h0, GATE_DROP, GLOBAL_EDGE);
    check_landing("LOOP_INTEG", LOOP_INTEG, 32'h00C0FFEE, GATE_TERM, LATE_EDGE);
    check_landing("REJECT_COUNT clearing", REJECT_COUNT, 32'h0, GATE_REJECT, LATE_EDGE);
    for (int part = 0; part < 2 * TAPS; part++)
      for (int delay = 0; delay < 2; delay++)
        coefficient_landing(part, delay);

    // the written values read back
    expect_reg(CTRL, 32'h00000030, "after its timed write");
    expect_reg(CANCEL_CFG, 32'h00000A07, "after its timed write");
    expect_reg(DSC_CTRL, 32'h00080401, "after its timed write");
    expect_reg(SEC_CYCLES, 32'd90000000, "after its timed write");
    expect_reg(EPOCH_CYCLES, 32'd90000, "after its timed write");
    expect_reg(LOOP_INTEG, 32'h00C0FFEE, "after its timed write");
    expect_reg(LOOP_CORR, 32'h00C0FFEE, "after LOOP_INTEG was written");
    for (int part = 0; part < 2 * TAPS; part++)
      expect_reg(COEFFICIENTS + 16'(part), 32'h00012340 + 32'(part), "after its timed write");

    // STATUS and IRQ_EN at the irq pin, which follows them one edge later
    pps_in = 1'b1;
    wait_cycles(4);
    pps_in = 1'b0;
    wait_cycles(10);
    spi.read(STATUS, seen);
    if ((seen & PPS_SHORT) == 0)
      miss($sformatf("STATUS %08h after a pulse of 4 cycles, PPS_SHORT expected", seen));
    irq_landing(IRQ_EN, PPS_SHORT, 1'b1, landing);
    if (landing != GLOBAL_EDGE + 1)
      miss($sformatf("irq rose at edge %0d of the IRQ_EN write, expected %0d", landing, GLOBAL_EDGE + 1));
    else
      note($sformatf("IRQ_EN lands at edge %0d of its write, irq rises at edge %0d", landing - 1, landing));
    irq_landing(STATUS, PPS_SHORT, 1'b0, landing);
    if (landing != GLOBAL_EDGE + 1)
      miss($sformatf("irq fell at edge %0d of the STATUS write, expected %0d", landing, GLOBAL_EDGE + 1));
    else
      note($sformatf("STATUS clears at edge %0d of its write, irq falls at edge %0d", landing - 1, landing));

    // a channel register at the fourth or fifth edge, whichever launches a Q word on dac_data
    for (int delay = 0; delay < 2; delay++) begin
      longint taken;
      logic first_word_i;
      int count;
      int expected;
      placed_write(CHANNEL + 16'h8, 32'h00000040 + 32'(delay), delay, taken, first_word_i);
      expected = first_word_i === 1'b1 ? 4 : 5;
      wait_cycles(16);
      wait (spi.busy === 1'b0);
      landing = gate_landing(GATE_CHANNEL, taken, count);
      if (count != 1 || landing != expected)
        miss($sformatf("GAIN of channel 0 lands at edge %0d of its write (gate opened %0d times), expected %0d",
                       landing, count, expected));
      else
        note($sformatf("GAIN of channel 0 lands at edge %0d of its write, which launches a Q word", landing));
    end
    expect_reg(CHANNEL + 16'h8, 32'h00000041, "after its timed writes");
  endtask

  // ---------------------------------------------------------------------------
  // TAP access

  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag.scan_ir(instruction, captured);
    if (captured !== 4'b0001)
      miss($sformatf("TAP instruction register captured %04b, expected 0001", captured));
  endtask

  task automatic bist_status(output logic [11:0] status);
    logic [63:0] seen;
    tap_ir(IR_BIST_STATUS);
    jtag.scan_dr(12, 64'h0, seen);
    status = seen[11:0];
  endtask

  // Shift a value into BIST_CTRL and give back the START level that it captured
  task automatic bist_ctrl(input bit value, output bit captured);
    logic [63:0] seen;
    tap_ir(IR_BIST_CTRL);
    jtag.scan_dr(1, {63'h0, value}, seen);
    captured = seen[0];
  endtask

  // Poll BIST_STATUS until DONE, for at most a test and its TAP traffic
  task automatic bist_wait(input string what);
    logic [11:0] status;
    longint limit;
    limit = edges + 20000;
    do
      bist_status(status);
    while (status[0] !== 1'b1 && edges < limit);
    if (status !== 12'h001)
      miss($sformatf("BIST_STATUS %03h %s, expected 001 within 20000 cycles", status, what));
    else
      note($sformatf("memory test done and passed %s", what));
  endtask

  // ---------------------------------------------------------------------------
  // BIST_CTRL updates right after rst_n

  // The rising jtag_tck edge that leaves Update-DR writes BIST_CTRL. Its reset is released
  // through two stages on jtag_tck, so counting the rising edges after rst_n rises, it takes
  // a write from this edge on (Pseudolite beacon generator: interface, section Resets).
  localparam int FIRST_TAKEN_EDGE = 3;
  localparam logic [31:0] PROBE = 32'h5A5A0001;

  // Bring the TAP to Update-DR with 1 shifted in, rst_n low and jtag_tck stopped, so that
  // the update comes at the given rising edge after rst_n rises.
  task automatic update_after_reset(input int update_edge);
    bit tms_steps[$];
    bit tdi_steps[$];
    bit tdo_steps[$];

    // from Run-Test/Idle through Capture-DR and Shift-DR into Exit1-DR, shifting in 1, all in reset
    @(negedge clk);
    rst_n = 1'b0;
    tms_steps = '{1, 0, 0, 1};
    tdi_steps = '{0, 0, 0, 1};
    if (update_edge == 1) begin
      tms_steps.push_back(1);
      tdi_steps.push_back(0);
    end else if (update_edge >= 3) begin
      tms_steps.push_back(0);
      tdi_steps.push_back(0);
    end
    jtag.clocks(tms_steps, tdi_steps, tdo_steps);
    #(100.0);

    // the rest of the scan from the first rising edge on, which comes half a TCK cycle after rst_n rises
    tms_steps.delete();
    if (update_edge == 2)
      tms_steps.push_back(1);
    if (update_edge >= 3) begin
      for (int n = 3; n < update_edge; n++)
        tms_steps.push_back(0);
      tms_steps = {tms_steps, 1'b1, 1'b1};
    end
    tms_steps.push_back(0);
    tdi_steps = tms_steps;
    foreach (tdi_steps[n])
      tdi_steps[n] = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    jtag.clocks(tms_steps, tdi_steps, tdo_steps);
  endtask

  task automatic test_start_after_reset();
    bit captured;
    logic [11:0] status;
    logic [31:0] seen;

    jtag.reset_by_tms();
    tap_ir(IR_BIST_CTRL);
    for (int update_edge = 1; update_edge <= 5; update_edge++) begin
      string what;
      what = $sformatf("with the update at rising jtag_tck edge %0d after rst_n", update_edge);
      spi.write(CODE_WINDOW, PROBE);
      update_after_reset(update_edge);
      #(100.0);

      // a running test drops window reads, so the probe shows whether one started
      spi.read(CODE_WINDOW, seen);
      bist_ctrl(update_edge >= FIRST_TAKEN_EDGE, captured);
      if (update_edge >= FIRST_TAKEN_EDGE) begin
        check_word($sformatf("code memory word read while the test runs %s", what), seen, 32'h0);
        if (captured !== 1'b1)
          miss($sformatf("START captured %b %s, expected 1", captured, what));
        bist_wait(what);
      end else begin
        check_word($sformatf("code memory word %s, where no test may start", what), seen, PROBE);
        if (captured !== 1'b0)
          miss($sformatf("START captured %b %s, expected 0", captured, what));
        bist_status(status);
        if (status !== 12'h000)
          miss($sformatf("BIST_STATUS %03h %s, expected 000", status, what));
        note($sformatf("update lost %s: START at 0, no test", what));
        bist_ctrl(1'b1, captured);
        bist_wait($sformatf("when started by a later write of 1 (update lost %s)", what));
      end
      expect_reg(CODE_WINDOW, 32'h0, $sformatf("after the memory test %s", what));
      tap_ir(IR_BIST_CTRL);
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_n during the memory test

  // Channel 0 on a memory code of 64 chips with an envelope that climbs through four ramp
  // entries, so that its DAC samples rest on the code memory and the ramp table.
  localparam int SAMPLES = 200;
  localparam logic [31:0] CODE_WORDS[2] = '{32'hC3A5_0F96, 32'h5E21_B7D4};
  localparam logic [7:0] RAMP_INDEX[5] = '{8'h00, 8'h40, 8'h80, 8'hC0, 8'hFF};
  localparam logic [31:0] RAMP_ENTRIES[5] = '{32'h0000, 32'h2200, 32'h5C00, 32'hA300, 32'hF000};
  localparam logic [31:0] CHANNEL_WORDS[10] = '{32'h03, 32'h0E147AE1, 32'h0, 32'h80000000, 32'd64, 32'h62,
                                                 32'h1, 32'h1, 32'hC8, 32'h40};

  logic [23:0] reference[$];
  logic [23:0] captured_samples[$];
  bit capturing = 1'b0;
  bit dac_i_seen = 1'b0;
  logic [11:0] dac_i_word = '0;

  always @(negedge dac_clk) begin
    if (dac_iq === 1'b1) begin
      dac_i_seen = 1'b1;
      dac_i_word = dac_data;
    end else if (dac_i_seen) begin
      dac_i_seen = 1'b0;
      if (capturing && captured_samples.size() < SAMPLES
          && (captured_samples.size() > 0 || dac_i_word != '0 || dac_data != '0))
        captured_samples.push_back({dac_i_word, dac_data});
    end
  end

  // Load the code words, ramp entries and channel registers through the windows, run, stop
  task automatic channel_run(input string what);
    logic [31:0] words[$];
    words = '{CODE_WORDS[0], CODE_WORDS[1]};
    spi.write_burst(CODE_WINDOW, words);
    foreach (RAMP_INDEX[n])
      spi.write(RAMP_WINDOW + 16'(RAMP_INDEX[n]), RAMP_ENTRIES[n]);
    words.delete();
    foreach (CHANNEL_WORDS[n])
      words.push_back(CHANNEL_WORDS[n]);
    spi.write_burst(CHANNEL, words);
    captured_samples.delete();
    capturing = 1'b1;
    spi.write(CTRL, RUN);
    for (int n = 0; n < 20000 && captured_samples.size() < SAMPLES; n++)
      @(posedge clk);
    capturing = 1'b0;
    spi.write(CTRL, 32'h0);
    if (captured_samples.size() < SAMPLES)
      miss($sformatf("%0d DAC samples %s, expected %0d", captured_samples.size(), what, SAMPLES));
    note($sformatf("channel 0 ran for %0d samples %s", captured_samples.size(), what));
  endtask

  task automatic compare_run(input string what);
    int wrong;
    wrong = 0;
    foreach (captured_samples[n])
      if (n < reference.size() && captured_samples[n] !== reference[n]) begin
        wrong++;
        if (wrong <= 4)
          miss($sformatf("DAC sample %0d %s: expected %06h, seen %06h", n, what, reference[n],
                         captured_samples[n]));
      end
    if (wrong != 0)
      miss($sformatf("%0d of %0d DAC samples %s differ from the run before the memory test", wrong,
                     captured_samples.size(), what));
  endtask

  // Cut a test this many core cycles after the update edge that starts it, the fall placed
  // this far into the cycle, then use every kind of memory access.
  task automatic cut_test(input int cycles, input realtime into_ns, input int memory);
    bit captured;
    logic [11:0] status;
    logic [31:0] words[$];
    string what;
    what = $sformatf("after rst_n %0d cycles into a memory test", cycles);

    bist_ctrl(1'b1, captured);
    repeat (cycles) @(posedge clk);
    #(into_ns);
    rst_n = 1'b0;
    #(100.0);
    @(negedge clk);
    rst_n = 1'b1;
    #(100.0);

    // window writes and reads from the first frame allowed
    words = '{32'h0BAD0000 + 32'(cycles), 32'h0FAB0000 + 32'(cycles)};
    spi.write_burst(CODE_WINDOW + 16'h0400 * 16'(memory) + 16'h100, words);
    spi.write_burst(MESSAGE_WINDOW + 16'h0100 * 16'(memory) + 16'h10, words);
    for (int n = 0; n < 2; n++) begin
      expect_reg(CODE_WINDOW + 16'h0400 * 16'(memory) + 16'h100 + 16'(n), words[n], what);
      expect_reg(MESSAGE_WINDOW + 16'h0100 * 16'(memory) + 16'h10 + 16'(n), words[n], what);
    end
    bist_status(status);
    if (status !== 12'h000)
      miss($sformatf("BIST_STATUS %03h %s, expected 000", status, what));

    // the channel reads the code memory and the ramp table, the canceller the delay buffer
    channel_run(what);
    compare_run(what);
    note($sformatf("windows of memories %0d and the ramp table, and channel 0's run, as before the test %s",
                   memory, what));
  endtask

  task automatic test_bist_reset();
    bit captured;
    logic [31:0] seen;

    jtag.reset_by_tms();
    channel_run("before any memory test");
    reference = captured_samples;

    // the engine's test enables rise about four cycles after the update edge
    cut_test(4, 2.5, 0);
    cut_test(700, 5.0, 1);
    cut_test(2567, 7.5, 2);
    cut_test(4000, 5.0, 3);
    cut_test(9500, 0.5, 0);

    // a whole test must pass after the cuts, and leave zeros
    bist_ctrl(1'b1, captured);
    bist_wait("after five tests cut by rst_n");
    expect_reg(CODE_WINDOW, 32'h0, "after the memory test");
    expect_reg(RAMP_WINDOW + 16'h40, 32'h0, "after the memory test");
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = !clk;
      end
      begin
        #(period_ns * 0.75);
        forever begin
          rx_clk = 1'b1;
          rx_iq = !rx_iq;
          #(period_ns / 2.0);
          rx_clk = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin
        #(2.0e6);
        $display("MISMATCH %s: watchdog, no verdict after 2 ms", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-up: rst_n falls twice, so that flops behind a reset synchronizer that starts at 0 see an edge
    jtag.trst_n = 1'b1;
    #(0.5);
    jtag.trst_n = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    @(negedge clk);
    rst_n = 1'b1;
    #(100.0);
    rst_n = 1'b0;
    #(100.0);
    @(negedge clk);
    jtag.trst_n = 1'b1;
    rst_n = 1'b1;
    #(100.0);
    note($sformatf("start, clock period %0.2f ns", period_ns));

    case (test_name)
      "register_landing": test_register_landing();
      "start_after_reset": test_start_after_reset();
      "bist_reset": test_bist_reset();
      "reset_access": begin
        reset_access.run();
        misses += reset_access.misses;
      end
      default: miss($sformatf("unknown test '%s'", test_name));
    endcase

    // memory ports changed between clk edges
    plb_port_timing::report();
    if (plb_port_timing::ports != 11)
      miss($sformatf("port timing check bound to %0d memory ports, expected 11", plb_port_timing::ports));
    misses += plb_port_timing::misses;

    misses += spi.misses;
    note($sformatf("done after %0d cycles, %0d SPI frames, %0d TCK cycles", edges, spi.frames, jtag.cycles));
    if (misses != 0) begin
      $display("MISMATCH %s: %0d checks did not hold", test_name, misses);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
