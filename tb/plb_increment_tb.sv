// Second bench: writes during a run, code reads and host settings
module plb_increment_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Registers
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_EN = 16'h0003;
  localparam logic [15:0] DSC_CTRL = 16'h0008;
  localparam logic [15:0] SEC_CYCLES = 16'h0009;
  localparam logic [15:0] LOOP_ERR = 16'h000E;
  localparam logic [15:0] LOOP_INTEG = 16'h000F;
  localparam logic [15:0] LOOP_CORR = 16'h0010;
  localparam logic [15:0] REJECT_COUNT = 16'h0011;
  localparam logic [15:0] CARRIER_INC = 16'h1;
  localparam logic [15:0] CODE_INC = 16'h3;
  localparam logic [15:0] CARRIER_DELTA = 16'hC;
  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] LOOP_EN = 32'h40;
  localparam logic [31:0] LOCKED = 32'h100;
  localparam logic [31:0] HOLDOVER = 32'h200;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam string CASES = "tests/cases/";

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
  wire chip_rx_iq;
  wire [11:0] chip_rx_data;
  wire window_pps;

  plb_spi_host spi (.clk(clk), .miso(spi_miso));
  plb_jtag_host jtag (.tdo(jtag_tdo));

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
    .rx_iq       (chip_rx_iq),
    .rx_data     (chip_rx_data),
    .clean_clk   (clean_clk),
    .clean_iq    (clean_iq),
    .clean_data  (clean_data),
    .pps_in      (pps_in | window_pps),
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

  plb_dac_scale_test dac_scale (
    .spi     (spi),
    .clk     (clk),
    .dac_clk (dac_clk),
    .dac_iq  (dac_iq),
    .dac_data(dac_data)
  );

  plb_delta_align_test delta_align (
    .spi     (spi),
    .clk     (clk),
    .dac_clk (dac_clk),
    .dac_iq  (dac_iq),
    .dac_data(dac_data)
  );

  plb_pps_window_test pps_window (
    .spi (spi),
    .clk (clk),
    .irq (irq),
    .pps (window_pps)
  );

  // The run coef_write drives the receive bus, the others leave it at 0
  plb_coef_write_test coef_write (
    .spi        (spi),
    .clk        (clk),
    .rx_clk     (rx_clk),
    .bench_rx_iq(rx_iq),
    .dac_clk    (dac_clk),
    .dac_iq     (dac_iq),
    .dac_data   (dac_data),
    .clean_clk  (clean_clk),
    .clean_iq   (clean_iq),
    .clean_data (clean_data),
    .rx_iq      (chip_rx_iq),
    .rx_data    (chip_rx_data)
  );

  // ---------------------------------------------------------------------------
  // Reporting

  string test_name = "increments";
  realtime period_ns = 10.0;
  longint cycle = 0;
  int misses = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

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

  task automatic wait_until(input longint at);
    while (cycle < at)
      @(posedge clk);
  endtask

  // The model's scaling of a correction to one increment
  function automatic logic [31:0] scaled(input logic [31:0] increment, input logic [31:0] correction);
    logic signed [65:0] product;
    product = $signed({34'b0, increment}) * $signed({{34{correction[31]}}, correction});
    return 32'(product >>> 40);
  endfunction

  function automatic logic [31:0] sat32(input longint value);
    if (value > 64'sh7FFFFFFF)
      return 32'h7FFFFFFF;
    if (value < -64'sh80000000)
      return 32'h80000000;
    return 32'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Vector files

  task automatic load_lines(input string path, output string lines[$], input bit needed = 1'b1);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      if (needed)
        miss($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.substr(0, 1) == "//")
        continue;
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  // A sample the model leaves open is -1
  logic [15:0] reg_addresses[$];
  logic [31:0] reg_values[$];
  int dac_expected[$];
  int write_samples[$];
  logic [15:0] write_addresses[$];
  logic [31:0] write_values[$];

  task automatic load_scenario(input string name);
    string lines[$];
    reg_addresses.delete();
    reg_values.delete();
    dac_expected.delete();
    write_samples.delete();
    write_addresses.delete();
    write_values.delete();
    load_lines({CASES, name, "_regs.txt"}, lines);
    foreach (lines[n]) begin
      logic [15:0] address;
      logic [31:0] value;
      void'($sscanf(lines[n], "%h %h", address, value));
      reg_addresses.push_back(address);
      reg_values.push_back(value);
    end
    load_lines({CASES, name, "_dac.hex"}, lines);
    foreach (lines[n]) begin
      logic [23:0] word;
      if (lines[n].substr(0, 5) == "XXXXXX")
        dac_expected.push_back(-1);
      else begin
        void'($sscanf(lines[n], "%h", word));
        dac_expected.push_back(int'(word));
      end
    end
    load_lines({CASES, name, "_writes.txt"}, lines, name == "increment_writes");
    foreach (lines[n]) begin
      int sample;
      logic [15:0] address;
      logic [31:0] value;
      string placement;
      void'($sscanf(lines[n], "%d %h %h %s", sample, address, value, placement));
      if (placement != "q_word")
        miss($sformatf("write at sample %0d has placement %s, which this bench does not make", sample, placement));
      write_samples.push_back(sample);
      write_addresses.push_back(address);
      write_values.push_back(value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // DAC bus, one sample per I and Q word pair, counted from the first nonzero word

  int dac_index = -1;
  bit dac_i_seen = 1'b0;
  logic [11:0] dac_i_word = '0;
  realtime dac_i_time = 0.0;
  bit dac_armed = 1'b0;
  bit dac_aligned = 1'b0;
  int dac_base = 0;
  int dac_first = 0;
  int dac_compared = 0;
  int dac_open = 0;
  int dac_wrong = 0;
  int dac_first_wrong = -1;

  function automatic string iq_text(input logic [23:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[23:12]), $signed(sample[11:0]));
  endfunction

  function automatic void check_dac_sample(input int index, input logic [23:0] seen);
    int n;
    if (!dac_aligned)
      return;
    n = index - dac_base;
    if (n < 0 || n >= dac_expected.size())
      return;
    dac_compared++;
    if (dac_expected[n] < 0) begin
      dac_open++;
      return;
    end
    if (seen !== 24'(dac_expected[n])) begin
      dac_wrong++;
      if (dac_first_wrong < 0)
        dac_first_wrong = n;
      if (dac_wrong <= 8)
        $display("MISMATCH %s: DAC sample %0d: expected %s, seen %s (at %0.1f ns)", test_name, n,
                 iq_text(24'(dac_expected[n])), iq_text(seen), $realtime);
    end
  endfunction

  always @(negedge dac_clk) begin
    if (dac_armed && !dac_aligned && dac_data != '0 && (dac_iq === 1'b1 || dac_i_seen)) begin
      dac_aligned = 1'b1;
      dac_base = dac_index + (dac_iq === 1'b1 ? 1 : 0) - dac_first;
    end
    if (dac_iq === 1'b1) begin
      dac_index++;
      dac_i_seen = 1'b1;
      dac_i_word = dac_data;
      dac_i_time = $realtime;
    end else if (dac_i_seen) begin
      dac_i_seen = 1'b0;
      check_dac_sample(dac_index, {dac_i_word, dac_data});
    end
  end

  function automatic int dac_now();
    return dac_iq === 1'b1 && dac_clk === 1'b1 ? dac_index + 1 : dac_index;
  endfunction

  // The cleaned bus must stay at zero, since the receive bus carries zeros
  int clean_nonzero = 0;

  always @(negedge clean_clk)
    if (dac_armed && clean_data !== 12'h000)
      clean_nonzero++;

  // No interrupt is enabled, so irq must stay low after reset
  // The host settings run enables them and counts irq itself.
  bit started = 1'b0;
  bit irq_counted = 1'b1;
  int irq_high = 0;

  always @(posedge clk)
    if (started && irq_counted && irq !== 1'b0)
      irq_high++;

  // The collars' compare check allows their registers to be clocked only while this is set
  bit memory_test = 1'b0;

  // ---------------------------------------------------------------------------
  // Writes during the run

  // A write is in force from sample m + 5 when the clk edge that takes the last rising
  // spi_sclk edge launches the Q word of sample m (Pseudolite beacon generator: interface,
  // section Channel writes during a run). The frame puts that edge half a cycle ahead.
  localparam int WRITE_CYCLES = 8;
  localparam int WRITE_FRAME_BITS = 56;

  realtime clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  task automatic write_at(input int sample, input logic [15:0] address, input logic [31:0] value);
    realtime frame_ns;
    realtime edge_ns;
    realtime last_ns;
    int lead;
    int shown_at;
    int word_sample;

    // start from a DAC sample far enough ahead, and reckon the launching edge from its I word
    frame_ns = (2 * WRITE_FRAME_BITS - 1) * spi.half_ns;
    lead = (WRITE_CYCLES + 2) / 2 + int'($ceil(frame_ns / (2.0 * period_ns))) + 1;
    while (dac_index - dac_base < sample - lead)
      @(negedge clk);
    shown_at = dac_index - dac_base;
    edge_ns = dac_i_time + 2.0 * period_ns * (sample - shown_at) - (WRITE_CYCLES + 1.5) * period_ns;
    edge_ns = clk_rise_ns + period_ns * $floor((edge_ns - clk_rise_ns) / period_ns + 0.5);
    #(edge_ns - period_ns / 2.0 - frame_ns - $realtime);

    // check at the pins which sample the write is in force from
    fork
      spi.write(address, value);
      begin
        wait (spi.cs_n === 1'b0);
        repeat (WRITE_FRAME_BITS) @(posedge spi.sclk);
        last_ns = $realtime;
        @(posedge clk);
        #(period_ns / 4.0);
        word_sample = dac_now() - dac_base;
        word_sample += dac_iq === 1'b1 ? 4 : 5;
      end
    join
    if (word_sample != sample)
      miss($sformatf("write of %04h with its last data bit at %0.1f ns is in force from sample %0d, the vectors from %0d",
                     address, last_ns, word_sample, sample));
    note($sformatf("%04h written with %08h, in force from sample %0d", address, value, sample));
  endtask

  // ---------------------------------------------------------------------------
  // Scenario from the model

  logic [31:0] carrier_inc [4];
  logic [31:0] code_inc [4];

  task automatic check_deltas(input string what, input logic [31:0] correction);
    for (int channel = 0; channel < 4; channel++) begin
      logic [31:0] seen[$];
      spi.read_burst(16'h0020 + 16'(channel) * 16'h10 + CARRIER_DELTA, 2, seen);
      check_word($sformatf("channel %0d CARRIER_DELTA %s", channel, what), seen[0],
                 scaled(carrier_inc[channel], correction));
      check_word($sformatf("channel %0d CODE_DELTA %s", channel, what), seen[1],
                 scaled(code_inc[channel], correction));
    end
  endtask

  function automatic void take_increment(input logic [15:0] address, input logic [31:0] value);
    for (int channel = 0; channel < 4; channel++) begin
      if (address == 16'h0020 + 16'(channel) * 16'h10 + CARRIER_INC)
        carrier_inc[channel] = value;
      if (address == 16'h0020 + 16'(channel) * 16'h10 + CODE_INC)
        code_inc[channel] = value;
    end
  endfunction

  task automatic run_writes_scenario();
    logic [31:0] correction;
    logic [31:0] seen;

    load_scenario("increment_writes");
    while (dac_first < dac_expected.size() - 1 && dac_expected[dac_first] == 0)
      dac_first++;
    correction = 32'h0;
    foreach (reg_addresses[n]) begin
      take_increment(reg_addresses[n], reg_values[n]);
      if (reg_addresses[n] == LOOP_INTEG)
        correction = reg_values[n];
    end

    // configure and start the run
    dac_armed = 1'b1;
    foreach (reg_addresses[n])
      spi.write(reg_addresses[n], reg_values[n]);
    for (int n = 0; n < 20000 && !dac_aligned; n++)
      @(posedge clk);
    if (!dac_aligned) begin
      miss("no nonzero DAC sample within 20000 cycles of RUN");
      return;
    end
    note($sformatf("increment_writes: sample %0d on the DAC bus, comparing %0d samples", dac_first,
                   dac_expected.size()));

    // each increment during the run
    foreach (write_samples[w]) begin
      write_at(write_samples[w], write_addresses[w], write_values[w]);
      take_increment(write_addresses[w], write_values[w]);
    end
    while (dac_index - dac_base < dac_expected.size() + 10)
      @(posedge clk);
    spi.read(LOOP_CORR, seen);
    check_word("LOOP_CORR, the written LOOP_INTEG", seen, correction);
    check_deltas("after the increments were written", correction);
    if (dac_compared != dac_expected.size() - dac_first)
      miss($sformatf("%0d of %0d DAC samples compared", dac_compared, dac_expected.size() - dac_first));
    if (dac_wrong != 0)
      miss($sformatf("%0d DAC samples differ from the model", dac_wrong));
    if (clean_nonzero != 0)
      miss($sformatf("%0d nonzero words on the cleaned bus", clean_nonzero));
    note($sformatf("increment_writes: %0d DAC samples compared, %0d left open by the delta's timing, %0d differ",
                   dac_compared, dac_open, dac_wrong));
    dac_armed = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // The same writes while the 1PPS loop corrects

  // The second lasts 200 us, 20,000 cycles at 10 ns, which leaves room for the
  // reads and writes between two pulses at 8 ns as well.
  localparam realtime SECOND_NS = 200000.0;
  localparam int EPOCH = 500;
  localparam int MIN_WIDTH = 40;
  localparam int WINDOW = 150;
  localparam int OUT_WIDTH = 1000;
  localparam int KP = 16;
  localparam int KI = 8;

  longint pps_rises[$];

  always @(posedge pps_out)
    pps_rises.push_back(cycle);

  task automatic pps_pulse(input longint at, input int width);
    fork
      begin
        wait_until(at);
        pps_in = 1'b1;
        repeat (width) @(negedge clk);
        pps_in = 1'b0;
      end
    join_none
  endtask

  // Read the loop after an accepted pulse and check the model's update from its error
  task automatic check_loop(input string what, inout logic [31:0] integ, output logic [31:0] correction);
    logic [31:0] seen[$];
    int error;
    spi.read_burst(LOOP_ERR, 3, seen);
    error = $signed(seen[0]);
    if (error < -EPOCH / 2 || error >= EPOCH / 2)
      miss($sformatf("LOOP_ERR %0d after %s, outside half an epoch", error, what));
    integ = sat32(longint'($signed(integ)) - (longint'(error) <<< KI));
    correction = sat32(longint'($signed(integ)) - (longint'(error) <<< KP));
    check_word($sformatf("LOOP_INTEG after %s (LOOP_ERR %0d)", what, error), seen[1], integ);
    check_word($sformatf("LOOP_CORR after %s (LOOP_ERR %0d)", what, error), seen[2], correction);
    note($sformatf("%s: LOOP_ERR %0d, LOOP_INTEG %0d, LOOP_CORR %0d", what, error, $signed(seen[1]),
                   $signed(seen[2])));
  endtask

  task automatic run_loop();
    logic [31:0] words[$];
    logic [31:0] integ;
    logic [31:0] correction;
    logic [31:0] seen;
    longint p[$];
    longint latency;
    int second_cycles;

    second_cycles = EPOCH * int'($ceil(SECOND_NS / period_ns / EPOCH));

    // channel 0 gives the reference epochs every EPOCH cycles, the others keep their increments
    spi.write(CTRL, 32'h0);
    carrier_inc[0] = 32'h01234567;
    code_inc[0] = 32'h80000000;
    words = '{32'h1, carrier_inc[0], 32'h0, code_inc[0], 32'd125, 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(16'h0020, words);
    words = '{32'h0 | (KP << 8) | (KI << 16), second_cycles, MIN_WIDTH, WINDOW, OUT_WIDTH, EPOCH};
    spi.write_burst(DSC_CTRL, words);
    spi.write(LOOP_INTEG, 32'h0);
    spi.read(LOOP_CORR, seen);
    check_word("LOOP_CORR after LOOP_INTEG was cleared", seen, 32'h0);
    spi.write(CTRL, RUN | LOOP_EN);
    integ = 32'h0;

    // acquire a steady 1PPS, then move it off the epochs so that the correction is nonzero
    p.push_back(cycle + 2000);
    p.push_back(p[0] + second_cycles);
    pps_pulse(p[0], 100);
    pps_pulse(p[1], 100);
    wait_until(p[1] + 600);
    spi.read(STATUS, seen);
    if ((seen & LOCKED) == 0)
      miss($sformatf("STATUS %08h, not locked after the second pulse", seen));
    check_loop("the acquiring pulse", integ, correction);
    for (int second = 2; second <= 3; second++) begin
      p.push_back(p[second - 1] + second_cycles + (second == 2 ? 37 : 0));
      pps_pulse(p[second], 100);
      wait_until(p[second] + 600);
      check_loop($sformatf("pulse %0d", second), integ, correction);
      if (correction == 32'h0)
        miss($sformatf("no loop correction after pulse %0d", second));
      check_deltas($sformatf("after pulse %0d", second), correction);

      // every increment between this pulse and the next, so that only the write can move the deltas
      for (int channel = 0; channel < 4; channel++) begin
        logic [15:0] base;
        base = 16'h0020 + 16'(channel) * 16'h10;
        carrier_inc[channel] = carrier_inc[channel] + 32'(second) * 32'h07000000;
        if (channel != 0)
          code_inc[channel] = code_inc[channel] + 32'(second) * 32'h00800000;
        spi.write(base + CARRIER_INC, carrier_inc[channel]);
        if (channel != 0)
          spi.write(base + CODE_INC, code_inc[channel]);
      end
      wait_until(cycle + 800);
      check_deltas($sformatf("800 cycles after the increments were written in second %0d", second), correction);
      note($sformatf("second %0d: deltas of all eight NCOs follow their new increments at LOOP_CORR %0d", second,
                     $signed(correction)));
    end

    // pps_out rises once the locking pulse is qualified, then one second after each accepted pulse
    if (pps_rises.size() != 3) begin
      miss($sformatf("pps_out rose %0d times over three accepted pulses, expected 3", pps_rises.size()));
      return;
    end
    latency = pps_rises[0] - p[1];
    if (latency < MIN_WIDTH || latency > MIN_WIDTH + 8)
      miss($sformatf("pps_out rose %0d cycles after the locking pulse, expected %0d to %0d", latency, MIN_WIDTH,
                     MIN_WIDTH + 8));
    for (int second = 1; second <= 2; second++)
      if (pps_rises[second] != p[second] + second_cycles + latency - MIN_WIDTH)
        miss($sformatf("pps_out rose %0d cycles after pulse %0d, expected one second and %0d cycles", pps_rises[second] -
                       p[second], second, latency - MIN_WIDTH));
    note($sformatf("pps_out rose %0d cycles after the locking pulse and one second after each accepted pulse", latency));
  endtask

  // ---------------------------------------------------------------------------
  // Memory codes against the model

  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag.scan_ir(instruction, captured);
    if (captured !== 4'b0001)
      miss($sformatf("TAP instruction register captured %04b, expected 0001", captured));
  endtask

  // Run March C- through the TAP with clk at 10 ns, the fastest clock that the memory test allows
  task automatic memory_test_at_10ns();
    realtime run_ns;
    logic [63:0] seen;
    longint limit;

    run_ns = period_ns;
    period_ns = 10.0;
    repeat (4) @(posedge clk);
    note("memory test with clk at 10 ns");
    jtag.reset_by_tms();
    memory_test = 1'b1;
    tap_ir(IR_BIST_CTRL);
    jtag.scan_dr(1, 64'h1, seen);
    limit = cycle + 20000;
    do begin
      tap_ir(IR_BIST_STATUS);
      jtag.scan_dr(12, 64'h0, seen);
    end while (seen[0] !== 1'b1 && cycle < limit);
    memory_test = 1'b0;
    if (seen[11:0] !== 12'h001)
      miss($sformatf("BIST_STATUS %03h after the memory test, expected 001", seen[11:0]));
    else
      note("memory test passed");
    period_ns = run_ns;
    repeat (4) @(posedge clk);
  endtask

  // Read every code word of the scenario back through the window, a burst for each run of addresses
  task automatic read_codes_back();
    logic [31:0] seen[$];
    int first;
    int count;
    int words;
    int wrong;

    words = 0;
    wrong = 0;
    first = 0;
    while (first < reg_addresses.size()) begin
      if (reg_addresses[first] < 16'h1000 || reg_addresses[first] >= 16'h2000) begin
        first++;
        continue;
      end
      count = 1;
      while (first + count < reg_addresses.size() && reg_addresses[first + count] == reg_addresses[first] + 16'(count))
        count++;
      spi.read_burst(reg_addresses[first], count, seen);
      for (int n = 0; n < count; n++) begin
        words++;
        if (seen[n] !== reg_values[first + n]) begin
          wrong++;
          check_word($sformatf("code word %04h read back during the run", reg_addresses[first + n]), seen[n],
                     reg_values[first + n]);
        end
      end
      first += count;
    end
    note($sformatf("%0d code words read back during the run, %0d differ", words, wrong));
  endtask

  // Play a scenario and compare every DAC sample that it defines
  // The code memory windows are written only with load_codes. With read_back,
  // every code word is read through the window while the samples are compared,
  // so the host's reads meet the channels' fetches.
  task automatic play(input string name, input bit load_codes, input bit read_back);
    load_scenario(name);
    if (dac_expected.size() == 0)
      return;
    dac_first = 0;
    while (dac_first < dac_expected.size() - 1 && dac_expected[dac_first] == 0)
      dac_first++;
    dac_compared = 0;
    dac_open = 0;
    dac_wrong = 0;
    dac_first_wrong = -1;
    clean_nonzero = 0;

    // configure and start the run
    dac_aligned = 1'b0;
    dac_armed = 1'b1;
    foreach (reg_addresses[n])
      if (load_codes || reg_addresses[n] < 16'h1000 || reg_addresses[n] >= 16'h2000)
        spi.write(reg_addresses[n], reg_values[n]);
    for (int n = 0; n < 20000 && !dac_aligned; n++)
      @(posedge clk);
    if (!dac_aligned) begin
      miss("no nonzero DAC sample within 20000 cycles of RUN");
      return;
    end
    note($sformatf("sample %0d of %s on the DAC bus, comparing %0d samples", dac_first, name, dac_expected.size()));

    // each write during the run, or the code words read back
    foreach (write_samples[w])
      write_at(write_samples[w], write_addresses[w], write_values[w]);
    if (read_back) begin
      read_codes_back();
      if (dac_index - dac_base >= dac_expected.size())
        miss($sformatf("the code words were read back up to DAC sample %0d, past the %0d compared",
                       dac_index - dac_base, dac_expected.size()));
    end
    while (dac_index - dac_base < dac_expected.size() + 10)
      @(posedge clk);

    if (dac_compared != dac_expected.size() - dac_first)
      miss($sformatf("%0d of %0d DAC samples compared", dac_compared, dac_expected.size() - dac_first));
    if (dac_wrong != 0)
      miss($sformatf("%0d DAC samples differ from the model, the first is sample %0d", dac_wrong, dac_first_wrong));
    if (clean_nonzero != 0)
      miss($sformatf("%0d nonzero words on the cleaned bus", clean_nonzero));
    note($sformatf("%0d DAC samples of %s compared, %0d left open after MEM_SEL writes, %0d differ", dac_compared,
                   name, dac_open, dac_wrong));
    dac_armed = 1'b0;
  endtask

  task automatic run_code_start();
    memory_test_at_10ns();
    play("code_start", 1'b1, 1'b1);

    // start again from the fetch state that the first run left
    spi.write(CTRL, 32'h0);
    repeat (200) @(posedge clk);
    note("second start, with the code words left in place");
    play("code_start", 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Host settings of the 125 MHz grade

  // The bench's second lasts 80 us, 8,000 cycles at 10 ns and 10,000 at 8 ns,
  // and its code epoch 4 us, 400 and 500 cycles. The first pair stands for the
  // values that SEC_CYCLES and EPOCH_CYCLES take at reset.
  localparam int SECOND_125 = 10000;
  localparam int EPOCH_125 = 500;
  localparam int SECOND_100 = 8000;
  localparam int EPOCH_100 = 400;
  localparam int PPS_WIDTH = 100;
  localparam int SECONDS = 6;

  // The first pulse after reset comes while the host's first frame is shifted in
  localparam int FIRST_PULSE = 1100;

  longint next_pulse = 0;
  longint pulse_rises[$];
  longint pps_falls[$];
  bit grade_100 = 1'b0;
  int judged = 0;

  always @(negedge pps_out)
    pps_falls.push_back(cycle);

  // The board's 1PPS runs on through rst_n
  task automatic steady_pps(input longint first);
    next_pulse = first;
    fork
      forever begin
        wait_until(next_pulse);
        pps_in = 1'b1;
        pulse_rises.push_back(cycle);
        next_pulse += SECOND_125;
        repeat (PPS_WIDTH) @(negedge clk);
        pps_in = 1'b0;
      end
    join_none
  endtask

  // A fault of the 1PPS checks, which the run with the 100 MHz values must show
  function automatic void judge(input string text);
    judged++;
    if (grade_100)
      note({"with the 100 MHz values, ", text});
    else
      miss(text);
  endfunction

  task automatic chip_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(100.0);
    @(negedge clk);
    rst_n = 1'b1;
    #(100.0);
  endtask

  // The host's writes right after reset, then the 1PPS checks over SECONDS pulses
  task automatic host_settings(input int second, input int epoch);
    logic [31:0] words[$];
    logic [31:0] status;
    logic [31:0] rejects;
    logic [31:0] error;
    logic [31:0] first_error;
    longint cleared;
    longint irq_first;
    int irq_cycles;
    int first;
    int rises;
    longint latency;

    judged = 0;
    note($sformatf("SEC_CYCLES %0d and EPOCH_CYCLES %0d written, with the short pulse settings between them", second,
                   epoch));
    words = '{32'(second), 32'(MIN_WIDTH), 32'(WINDOW), 32'(OUT_WIDTH), 32'(epoch)};
    spi.write_burst(SEC_CYCLES, words);

    // a pulse during the first frame met the reset's PPS_MIN_WIDTH of 1000 cycles
    spi.read(STATUS, status);
    if ((status & 32'h4) == 0)
      miss($sformatf("STATUS %08h before the clearing, expected PPS_SHORT from the pulse during the first frame",
                     status));
    spi.write(STATUS, 32'h1F);
    spi.write(REJECT_COUNT, 32'h0);
    cleared = cycle;
    note("STATUS and REJECT_COUNT cleared, pps_out is valid from here");

    // every STATUS flag raises irq from here on
    spi.write(IRQ_EN, 32'h1F);
    irq_cycles = 0;
    irq_first = -1;
    fork
      begin : irq_watch
        forever begin
          @(posedge clk);
          if (irq !== 1'b0) begin
            irq_cycles++;
            if (irq_first < 0)
              irq_first = cycle;
          end
        end
      end
    join_none

    // channel 0 gives the reference epoch every 500 cycles, one chip every four cycles
    words = '{32'h1, 32'h01234567, 32'h0, 32'h80000000, 32'(EPOCH_125 / 4), 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    // load the ramp entries that the channel's envelope reads
    spi.write(16'h2400, 32'h1000);
    spi.write(16'h24FF, 32'hFFFF);
    spi.write_burst(16'h0020, words);
    spi.write(DSC_CTRL, 32'h0);
    spi.write(CTRL, RUN);

    // the first pulse after the clearing is a candidate, and the second must lock
    first = 0;
    while (first < pulse_rises.size() && pulse_rises[first] < cleared)
      first++;
    for (int pulse = 0; pulse < SECONDS; pulse++) begin
      while (pulse_rises.size() <= first + pulse)
        @(posedge clk);
      wait_until(pulse_rises[first + pulse] + 600);
      spi.read(STATUS, status);
      spi.read(REJECT_COUNT, rejects);
      spi.read(LOOP_ERR, error);
      note($sformatf("pulse %0d: STATUS %08h, REJECT_COUNT %0d, LOOP_ERR %0d", pulse, status, rejects, $signed(error)));
      if (status[4:0] != 5'h0)
        judge($sformatf("STATUS %08h after pulse %0d, with a flag set", status, pulse));
      if (rejects != 32'h0)
        judge($sformatf("REJECT_COUNT %0d after pulse %0d", rejects, pulse));
      if (pulse >= 1 && ((status & LOCKED) == 0 || (status & HOLDOVER) != 0))
        judge($sformatf("STATUS %08h after pulse %0d, not locked", status, pulse));
      if (pulse == 1)
        first_error = error;
      if (pulse >= 1 && error != first_error)
        judge($sformatf("LOOP_ERR %0d after pulse %0d, %0d after pulse 1, though the 1PPS is steady", $signed(error),
                        pulse, $signed(first_error)));
      if (pulse >= 1 && ($signed(error) < -EPOCH_125 / 2 || $signed(error) >= EPOCH_125 / 2))
        judge($sformatf("LOOP_ERR %0d after pulse %0d, outside half an epoch of %0d cycles", $signed(error), pulse,
                        EPOCH_125));
    end
    wait_until(pulse_rises[first + SECONDS - 1] + MIN_WIDTH + OUT_WIDTH + 20);
    disable irq_watch;

    if (irq_cycles != 0)
      judge($sformatf("irq high in %0d cycles, the first %0d cycles after the clearing", irq_cycles,
                      irq_first - cleared));

    // pps_out from the locking pulse on
    // The local second starts at the rising edge of the locking pulse, so
    // pps_out rises once that pulse is qualified and falls PPS_OUT_WIDTH
    // cycles after the edge. Every later second starts at a pulse's edge.
    rises = 0;
    latency = -1;
    foreach (pps_rises[n])
      if (pps_rises[n] > cleared) begin
        longint expected;
        if (rises == 0) begin
          latency = pps_rises[n] - pulse_rises[first + 1] - MIN_WIDTH;
          if (latency < 0 || latency > 8)
            judge($sformatf("pps_out first rose %0d cycles after pulse 1, expected %0d to %0d",
                            pps_rises[n] - pulse_rises[first + 1], MIN_WIDTH, MIN_WIDTH + 8));
        end else begin
          expected = first + rises + 1 < pulse_rises.size() ? pulse_rises[first + rises + 1] + latency : -1;
          if (pps_rises[n] != expected)
            judge($sformatf("pps_out rose %0d cycles after its last rise, expected at pulse %0d and %0d cycles",
                            pps_rises[n] - pps_rises[n - 1], rises + 1, latency));
        end
        foreach (pps_falls[m])
          if (pps_falls[m] > pps_rises[n]) begin
            expected = first + rises + 1 < pulse_rises.size() ? pulse_rises[first + rises + 1] + latency + OUT_WIDTH : -1;
            if (pps_falls[m] != expected)
              judge($sformatf("pps_out fell %0d cycles after pulse %0d, expected %0d", pps_falls[m] -
                              pulse_rises[first + rises + 1], rises + 1, latency + OUT_WIDTH));
            break;
          end
        rises++;
      end
    if (rises != SECONDS - 1)
      judge($sformatf("pps_out rose %0d times from pulse 1 to pulse %0d, expected %0d", rises, SECONDS - 1,
                      SECONDS - 1));
    note($sformatf("pps_out rose %0d times, %0d checks did not hold", rises, judged));
    spi.write(CTRL, 32'h0);
  endtask

  task automatic run_host_125();
    irq_counted = 1'b0;

    // with the 100 MHz values the checks must fail
    grade_100 = 1'b1;
    steady_pps(cycle + FIRST_PULSE);
    host_settings(SECOND_100, EPOCH_100);
    if (judged == 0)
      miss("the 1PPS checks found nothing with the 100 MHz values, so they cannot tell the settings apart");
    else
      note($sformatf("the 1PPS checks fail with the 100 MHz values, as they must (%0d checks)", judged));

    // reset so that a pulse comes during the host's first frame again, and write the 125 MHz values
    while (next_pulse - cycle < FIRST_PULSE + 40)
      @(posedge clk);
    wait_until(next_pulse - FIRST_PULSE - 40);
    chip_reset();
    note("rst_n, then the 125 MHz values");
    grade_100 = 1'b0;
    host_settings(SECOND_125, EPOCH_125);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    realtime given_ns;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));

    // the host settings are those of the 125 MHz grade, whatever +period_ns says
    given_ns = period_ns;
    if (test_name == "host_125")
      period_ns = 8.0;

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
        #(2.5e6);
        $display("MISMATCH %s: watchdog, no verdict after 2.5 ms", test_name);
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
    if (period_ns != given_ns)
      note($sformatf("clock period set to 8 ns for the 125 MHz grade in place of +period_ns=%0.2f", given_ns));
    started = 1'b1;

    case (test_name)
      "increments": begin
        run_writes_scenario();
        run_loop();
      end
      "dac_scale": begin
        dac_scale.run();
        misses += dac_scale.misses;
      end
      "delta_align": begin
        delta_align.run();
        misses += delta_align.misses;
      end
      "coef_write": begin
        coef_write.run();
        misses += coef_write.misses;
      end
      "pps_window", "pps_window_wide", "pps_window_change": begin
        irq_counted = 1'b0;
        pps_window.run(test_name);
        misses += pps_window.misses;
      end
      "code_start": run_code_start();
      "code_mem_sel": play("code_mem_sel", 1'b1, 1'b0);
      "code_short_word": play("code_short_word", 1'b1, 1'b1);
      "code_refetch": play("code_refetch", 1'b1, 1'b0);
      "code_refetch_rates": play("code_refetch_rates", 1'b1, 1'b0);
      "code_refetch_rates2": play("code_refetch_rates2", 1'b1, 1'b0);
      "host_125": run_host_125();
      default: miss($sformatf("unknown test '%s'", test_name));
    endcase

    // bound checks
    if (plb_code_read::macros != 4)
      miss($sformatf("code read delay bound to %0d code memories, expected 4", plb_code_read::macros));
    if (plb_collar_record::ports != 11)
      miss($sformatf("%0d memory ports recorded for the compare check, expected 11", plb_collar_record::ports));
    if (plb_collar_record::collars == 0)
      note("no plb_bist_collar in this form of the design, so the collars' compare registers are not checked");
    else if (plb_collar_record::collars != 10)
      miss($sformatf("compare check bound to %0d collars, expected 10", plb_collar_record::collars));
    misses += plb_collar_record::faults;

    if (irq_high != 0)
      miss($sformatf("irq high in %0d cycles with no interrupt enabled", irq_high));
    misses += spi.misses;
    note($sformatf("done after %0d cycles, %0d SPI frames", cycle, spi.frames));
    if (misses != 0) begin
      $display("MISMATCH %s: %0d checks did not hold", test_name, misses);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
