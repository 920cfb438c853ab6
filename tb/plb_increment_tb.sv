// Increment and DAC_SCALE writes during a run
module plb_increment_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Registers
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] DSC_CTRL = 16'h0008;
  localparam logic [15:0] LOOP_ERR = 16'h000E;
  localparam logic [15:0] LOOP_INTEG = 16'h000F;
  localparam logic [15:0] LOOP_CORR = 16'h0010;
  localparam logic [15:0] CARRIER_INC = 16'h1;
  localparam logic [15:0] CODE_INC = 16'h3;
  localparam logic [15:0] CARRIER_DELTA = 16'hC;
  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] LOOP_EN = 32'h40;
  localparam logic [31:0] LOCKED = 32'h100;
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

  plb_dac_scale_test dac_scale (
    .spi     (spi),
    .clk     (clk),
    .dac_clk (dac_clk),
    .dac_iq  (dac_iq),
    .dac_data(dac_data)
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

  task automatic load_lines(input string path, output string lines[$]);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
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
    load_lines({CASES, name, "_writes.txt"}, lines);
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
  bit started = 1'b0;
  int irq_high = 0;

  always @(posedge clk)
    if (started && irq !== 1'b0)
      irq_high++;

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

  localparam int SECOND = 20000;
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

    // channel 0 gives the reference epochs every EPOCH cycles, the others keep their increments
    spi.write(CTRL, 32'h0);
    carrier_inc[0] = 32'h01234567;
    code_inc[0] = 32'h80000000;
    words = '{32'h1, carrier_inc[0], 32'h0, code_inc[0], 32'd125, 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(16'h0020, words);
    words = '{32'h0 | (KP << 8) | (KI << 16), SECOND, MIN_WIDTH, WINDOW, OUT_WIDTH, EPOCH};
    spi.write_burst(DSC_CTRL, words);
    spi.write(LOOP_INTEG, 32'h0);
    spi.read(LOOP_CORR, seen);
    check_word("LOOP_CORR after LOOP_INTEG was cleared", seen, 32'h0);
    spi.write(CTRL, RUN | LOOP_EN);
    integ = 32'h0;

    // acquire a steady 1PPS, then move it off the epochs so that the correction is nonzero
    p.push_back(cycle + 2000);
    p.push_back(p[0] + SECOND);
    pps_pulse(p[0], 100);
    pps_pulse(p[1], 100);
    wait_until(p[1] + 600);
    spi.read(STATUS, seen);
    if ((seen & LOCKED) == 0)
      miss($sformatf("STATUS %08h, not locked after the second pulse", seen));
    check_loop("the acquiring pulse", integ, correction);
    for (int second = 2; second <= 3; second++) begin
      p.push_back(p[second - 1] + SECOND + (second == 2 ? 37 : 0));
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
      if (pps_rises[second] != p[second] + SECOND + latency - MIN_WIDTH)
        miss($sformatf("pps_out rose %0d cycles after pulse %0d, expected one second and %0d cycles", pps_rises[second] -
                       p[second], second, latency - MIN_WIDTH));
    note($sformatf("pps_out rose %0d cycles after the locking pulse and one second after each accepted pulse", latency));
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
    started = 1'b1;

    if (test_name == "increments") begin
      run_writes_scenario();
      run_loop();
    end else if (test_name == "dac_scale") begin
      dac_scale.run();
      misses += dac_scale.misses;
    end else
      miss($sformatf("unknown test '%s'", test_name));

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
