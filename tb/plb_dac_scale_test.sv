// DAC_SCALE written during a run
module plb_dac_scale_test (
  plb_spi_host       spi,
  input logic        clk,
  input logic        dac_clk,
  input logic        dac_iq,
  input logic [11:0] dac_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL = 16'h0001;
  localparam string SCENARIO = "tests/cases/dac_scale";
  localparam int FRAME_BITS = 56;

  // The new value is used from the sample whose word dac_data takes at the
  // clk edge that takes the last bit, plus four, for an I word and a Q word alike.
  localparam int WRITE_SAMPLES = 4;

  // Window of the spi_sclk synchronizer ahead of a clk edge at the pins
  localparam realtime SYNC_BEFORE_NS = 1.8;

  string name = "dac_scale";
  realtime period_ns = 10.0;
  int misses = 0;

  function automatic void note(input string text);
    $display("[%11.1f ns] %s: %s", $realtime, name, text);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= 60)
      $display("MISMATCH %s: %s (at %0.1f ns)", name, text, $realtime);
  endfunction

  function automatic string iq_text(input logic [23:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[23:12]), $signed(sample[11:0]));
  endfunction

  function automatic string scale_text(input logic [3:0] mask);
    string text;
    if (mask == '0)
      return "no DAC_SCALE";
    text = "DAC_SCALE";
    for (int scale = 0; scale < 4; scale++)
      if (mask[scale])
        text = {text, $sformatf(" %0d", scale)};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors

  logic [15:0] reg_addresses[$];
  logic [31:0] reg_values[$];
  int expected[$];
  logic [95:0] at_scale[$];
  int write_samples[$];
  logic [31:0] write_values[$];
  bit write_q[$];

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

  task automatic load_scenario();
    string lines[$];

    // registers up to the write that sets RUN
    load_lines({SCENARIO, "_regs.txt"}, lines);
    foreach (lines[n]) begin
      logic [15:0] address;
      logic [31:0] value;
      void'($sscanf(lines[n], "%h %h", address, value));
      reg_addresses.push_back(address);
      reg_values.push_back(value);
    end

    // samples as the model gives them, and at each of the four scales
    load_lines({SCENARIO, "_dac.hex"}, lines);
    foreach (lines[n]) begin
      logic [23:0] word;
      if (lines[n].substr(0, 5) == "XXXXXX")
        expected.push_back(-1);
      else begin
        void'($sscanf(lines[n], "%h", word));
        expected.push_back(int'(word));
      end
    end
    load_lines({SCENARIO, "_scales.hex"}, lines);
    foreach (lines[n]) begin
      logic [23:0] words[4];
      if (lines[n].substr(0, 5) == "XXXXXX")
        words = '{default: '0};
      else
        void'($sscanf(lines[n], "%h %h %h %h", words[0], words[1], words[2], words[3]));
      at_scale.push_back({words[3], words[2], words[1], words[0]});
    end
    if (at_scale.size() != expected.size())
      miss($sformatf("%0d lines in _scales.hex against %0d in _dac.hex", at_scale.size(), expected.size()));

    // writes during the run
    load_lines({SCENARIO, "_writes.txt"}, lines);
    foreach (lines[n]) begin
      int sample;
      logic [15:0] address;
      logic [31:0] value;
      string placement;
      void'($sscanf(lines[n], "%d %h %h %s", sample, address, value, placement));
      if (address != CTRL || !(placement inside {"i_word", "q_word"}))
        miss($sformatf("write of %04h at sample %0d with placement %s, which this run does not make", address,
                       sample, placement));
      write_samples.push_back(sample);
      write_values.push_back(value);
      write_q.push_back(placement == "q_word");
    end
  endtask

  // ---------------------------------------------------------------------------
  // DAC bus, one sample per I and Q word pair, counted from the first nonzero word

  int bus_sample = -1;
  bit armed = 1'b0;
  bit aligned = 1'b0;
  int base = 0;
  int first = 0;
  logic [11:0] i_word = '0;
  realtime i_time = 0.0;
  bit i_seen = 1'b0;
  bit last_q = 1'b0;
  int compared = 0;
  int dac_edges = 0;
  int open = 0;
  int wrong = 0;
  int split = 0;
  logic [3:0] i_masks[];
  logic [3:0] q_masks[];

  // Scales that give a word of vector sample n
  function automatic logic [3:0] scales_of(input int n, input logic [11:0] word, input bit q);
    logic [3:0] mask;
    mask = '0;
    for (int scale = 0; scale < 4; scale++) begin
      logic [23:0] sample;
      sample = at_scale[n][24*scale +: 24];
      if ((q ? sample[11:0] : sample[23:12]) === word)
        mask[scale] = 1'b1;
    end
    return mask;
  endfunction

  function automatic void check_sample(input logic [23:0] seen);
    int n;
    n = bus_sample - base;
    if (!aligned || n < first || n >= expected.size())
      return;
    compared++;
    i_masks[n] = scales_of(n, seen[23:12], 1'b0);
    q_masks[n] = scales_of(n, seen[11:0], 1'b1);

    // both words of a sample from one scale
    if (i_masks[n] != '0 && q_masks[n] != '0 && (i_masks[n] & q_masks[n]) == '0) begin
      split++;
      miss($sformatf("DAC sample %0d %s: I word from %s, Q word from %s", n, iq_text(seen), scale_text(i_masks[n]),
                     scale_text(q_masks[n])));
    end

    // every word against the model
    if (expected[n] < 0) begin
      open++;
      return;
    end
    if (seen !== 24'(expected[n])) begin
      wrong++;
      if (wrong <= 8)
        miss($sformatf("DAC sample %0d: expected %s, seen %s", n, iq_text(24'(expected[n])), iq_text(seen)));
    end
  endfunction

  always @(negedge dac_clk) begin
    dac_edges++;
    if (dac_iq === 1'b1) begin
      bus_sample++;
      i_seen = 1'b1;
      i_word = dac_data;
      i_time = $realtime;
      last_q = 1'b0;
    end else begin
      last_q = 1'b1;
    end
    if (armed && !aligned && dac_data != '0 && i_seen) begin
      aligned = 1'b1;
      base = bus_sample - first;
    end
    if (dac_iq !== 1'b1 && i_seen) begin
      i_seen = 1'b0;
      check_sample({i_word, dac_data});
    end
  end

  realtime clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // ---------------------------------------------------------------------------
  // Writes during the run

  // Put the last rising spi_sclk edge half a cycle ahead of the clk edge that
  // launches the I or Q word of sample - 4, then read at the pins which word
  // dac_data takes at the edge that takes it.
  task automatic write_scale(input int index);
    int sample;
    bit q;
    realtime frame_ns;
    realtime edge_ns;
    realtime last_ns;
    realtime taken_ns;
    realtime gap_ns;
    int lead;
    int shown;
    int word_sample;
    bit word_q;

    // start from a DAC sample far enough ahead, and reckon the edge from its I word
    sample = write_samples[index];
    q = write_q[index];
    frame_ns = (2 * FRAME_BITS - 1) * spi.half_ns;
    lead = WRITE_SAMPLES + int'($ceil((frame_ns + period_ns) / (2.0 * period_ns))) + 2;
    while (bus_sample - base < sample - lead)
      @(negedge clk);
    shown = bus_sample - base;
    edge_ns = i_time - period_ns / 2.0 + 2.0 * period_ns * (sample - WRITE_SAMPLES - shown) + (q ? period_ns : 0.0);

    // The bus lags clk by the clock and pad delays of a netlist, so the edge
    // is rounded down to the clk grid.
    edge_ns = clk_rise_ns + period_ns * $floor((edge_ns - clk_rise_ns) / period_ns + 0.01);

    // Skip and fail a write whose frame should already have started, because a
    // negative delay would stop the simulator without a verdict.
    if (edge_ns - period_ns / 2.0 - frame_ns < $realtime) begin
      miss($sformatf("write at sample %0d skipped, its frame was due to start %0.1f ns ago", sample,
                     $realtime - (edge_ns - period_ns / 2.0 - frame_ns)));
      return;
    end
    #(edge_ns - period_ns / 2.0 - frame_ns - $realtime);

    // send the frame and follow its last bit to the bus
    fork
      spi.write(CTRL, write_values[index]);
      begin
        wait (spi.cs_n === 1'b0);
        repeat (FRAME_BITS) @(posedge spi.sclk);
        last_ns = $realtime;
        @(posedge clk);
        taken_ns = $realtime;
        gap_ns = taken_ns - last_ns;

        // The routed clock tree and pads can delay dac_clk by more than half a
        // cycle, so the word is read at the first falling edge of dac_clk that
        // comes half a cycle or more after the taking edge.
        do
          @(negedge dac_clk);
        while ($realtime < taken_ns + period_ns / 2.0 - 0.001);
        #(period_ns / 10.0);
        word_sample = bus_sample - base;
        word_q = last_q;
      end
    join

    // check the placement and the sample that it gives
    if (gap_ns < SYNC_BEFORE_NS)
      miss($sformatf("last bit of the write at sample %0d only %0.2f ns ahead of a clk edge", sample, gap_ns));
    if (word_q != q || word_sample + WRITE_SAMPLES != sample)
      miss($sformatf("write of %08h taken with the %s word of sample %0d, so in force from %0d, the vectors from %0d",
                     write_values[index], word_q ? "Q" : "I", word_sample, word_sample + WRITE_SAMPLES, sample));
    note($sformatf("CTRL written with %08h, taken with the %s word of sample %0d, in force from sample %0d",
                   write_values[index], word_q ? "Q" : "I", word_sample, word_sample + WRITE_SAMPLES));
  endtask

  // First sample whose word shows the new scale and not the old
  function automatic int first_scaled(input logic [3:0] masks[], input int sample, input int old_scale,
                                      input int new_scale);
    for (int n = sample - 8; n <= sample + 8; n++)
      if (n >= 0 && n < masks.size() && masks[n][new_scale] && !masks[n][old_scale])
        return n;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Run

  task automatic run();
    int scale;
    int edges;
    void'($value$plusargs("period_ns=%f", period_ns));
    load_scenario();
    if (expected.size() == 0)
      return;
    i_masks = new[expected.size()];
    q_masks = new[expected.size()];
    while (first < expected.size() - 1 && expected[first] == 0)
      first++;

    // configure and start the run
    scale = 0;
    foreach (reg_addresses[n])
      if (reg_addresses[n] == CTRL)
        scale = int'(reg_values[n][5:4]);
    armed = 1'b1;
    foreach (reg_addresses[n])
      spi.write(reg_addresses[n], reg_values[n]);
    edges = dac_edges;
    for (int n = 0; n < 20000 && !aligned; n++)
      @(posedge clk);
    if (!aligned) begin
      miss($sformatf("no nonzero DAC sample and %0d falling dac_clk edges within 20000 cycles of RUN",
                     dac_edges - edges));
      return;
    end
    note($sformatf("sample %0d on the DAC bus at DAC_SCALE %0d, comparing %0d samples", first, scale,
                   expected.size()));

    // each write of DAC_SCALE
    foreach (write_samples[w])
      write_scale(w);
    while (bus_sample - base < expected.size() + 4)
      @(posedge clk);
    armed = 1'b0;

    // where each change shows on the bus
    foreach (write_samples[w]) begin
      int after;
      int i_from;
      int q_from;
      after = int'(write_values[w][5:4]);
      i_from = first_scaled(i_masks, write_samples[w], scale, after);
      q_from = first_scaled(q_masks, write_samples[w], scale, after);
      note($sformatf("DAC_SCALE %0d to %0d at the %s word, from sample %0d: I words from sample %0d, Q words from %0d",
                     scale, after, write_q[w] ? "Q" : "I", write_samples[w], i_from, q_from));
      if (i_from != write_samples[w] || q_from != write_samples[w])
        miss($sformatf("DAC_SCALE %0d to %0d from sample %0d reaches I words from sample %0d, Q words from %0d",
                       scale, after, write_samples[w], i_from, q_from));
      scale = after;
    end

    // totals
    if (compared != expected.size() - first)
      miss($sformatf("%0d of %0d DAC samples compared", compared, expected.size() - first));
    if (wrong != 0)
      miss($sformatf("%0d DAC samples differ from the model", wrong));
    if (split != 0)
      miss($sformatf("%0d DAC samples with their I and Q words scaled by two values", split));
    note($sformatf("%0d DAC samples compared, %0d differ, %0d scaled by two values", compared, wrong, split));
  endtask

endmodule
