// Carrier and code deltas at one sample
module plb_delta_align_test (
  plb_spi_host       spi,
  input logic        clk,
  input logic        dac_clk,
  input logic        dac_iq,
  input logic [11:0] dac_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] LOOP_INTEG = 16'h000F;
  localparam logic [15:0] CH_CTRL = 16'h0020;
  localparam logic [15:0] GAIN = 16'h0028;
  localparam logic [15:0] CODE_WINDOW = 16'h1000;
  localparam logic [15:0] RAMP_WINDOW = 16'h2400;
  localparam int FRAME_BITS = 56;

  // Channel 0 with CARRIER_INC equal to CODE_INC and CARRIER_PHASE 0
  // Both deltas are then equal, so the carrier phase and the code phase are
  // one value, and every chip boundary comes at the sample whose carrier phase
  // has just wrapped. The memory code alternates, so each boundary flips the
  // sample by half a turn.
  localparam logic [31:0] INCREMENT = 32'h80220000;
  localparam int CODE_LENGTH = 64;
  localparam int CHANNEL_GAIN = 255;
  localparam int ENVELOPE = 32768;
  localparam int DAC_SCALE = 2;

  // Corrections and the samples of their writes
  // After each change the step (INCREMENT plus delta) differs from half a turn
  // by less than half the change of delta. Had the code taken a change one
  // sample after the carrier, the code phase would stay that change behind the
  // carrier phase, while the phase at the chip boundaries moves by less than
  // the change from one boundary to the next. A boundary then falls between the
  // two phases within 2^31 / |step - 2^31| samples, at most 1,484 here, and
  // shows as a chip flip one sample away from the carrier's wrap. The writes lie
  // 1,800 samples apart, so each change has that span to itself, and they take
  // their last bit with an I word and a Q word in turn, so that the deltas
  // change at edges of both cycles of a sample.
  localparam int WRITES = 4;
  localparam logic [31:0] CORRECTIONS[WRITES] = '{32'h80000000, -32'sd220000000, -32'sd1950000000, -32'sd400000000};
  localparam int WRITE_SAMPLES[WRITES] = '{470, 2270, 4070, 5870};
  localparam bit WRITE_Q[WRITES] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam int SAMPLES = 7670;

  // The deltas change within 400 cycles of LOOP_CORR, which follows the last
  // bit by 5 cycles. The window also covers the pipeline from the NCOs to the
  // DAC bus, which the interface leaves open.
  localparam int WINDOW = 230;

  string name = "delta_align";
  realtime period_ns = 10.0;
  int misses = 0;

  function automatic void note(input string text);
    $display("[%11.1f ns] %s: %s", $realtime, name, text);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40)
      $display("MISMATCH %s: %s (at %0.1f ns)", name, text, $realtime);
  endfunction

  function automatic string iq_text(input logic [23:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[23:12]), $signed(sample[11:0]));
  endfunction

  // The model's scaling of a correction to one increment
  function automatic logic [31:0] scaled(input logic [31:0] increment, input logic [31:0] correction);
    logic signed [65:0] product;
    product = $signed({34'b0, increment}) * $signed({{34{correction[31]}}, correction});
    return 32'(product >>> 40);
  endfunction

  // ---------------------------------------------------------------------------
  // DAC words of each table angle

  int angles[logic [23:0]];
  logic [23:0] words[256];

  function automatic int quarter_wave(input int index);
    return int'($floor(511.0 * $sin(2.0 * 3.14159265358979 * (index + 0.5) / 256.0) + 0.5));
  endfunction

  function automatic int sine(input int p);
    case (p / 64)
      0: return quarter_wave(p % 64);
      1: return quarter_wave(63 - p % 64);
      2: return -quarter_wave(p % 64);
      default: return -quarter_wave(63 - p % 64);
    endcase
  endfunction

  function automatic logic [11:0] dac_word(input int value);
    longint total;
    total = (longint'(value) * CHANNEL_GAIN * ENVELOPE) >>> (24 - DAC_SCALE);
    if (total > 2047)
      total = 2047;
    if (total < -2048)
      total = -2048;
    return 12'(total);
  endfunction

  // An angle is the carrier's table index plus half a turn for a chip of 1
  function automatic void make_words();
    angles.delete();
    for (int angle = 0; angle < 256; angle++) begin
      words[angle] = {dac_word(sine((angle + 64) % 256)), dac_word(sine(angle))};
      if (angles.exists(words[angle]))
        miss($sformatf("angles %0d and %0d give one DAC sample %s", angles[words[angle]], angle,
                       iq_text(words[angle])));
      angles[words[angle]] = angle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Carrier phases that the deltas allow

  // Each entry is the phase of one timing of the pending change, with the
  // parity of its wraps as the chip. Entries that have not taken the change
  // branch at every sample of its window.
  logic [31:0] phases[$];
  bit chips[$];
  bit taken[$];
  int froms[$];
  logic [31:0] old_delta = '0;
  logic [31:0] new_delta = '0;
  int window_from = -1;
  int window_to = -1;
  int change = -1;
  int compared = 0;
  int flipped = 0;
  int unmatched = 0;

  function automatic void keep(input int kept[$]);
    logic [31:0] kept_phases[$];
    bit kept_chips[$];
    bit kept_taken[$];
    int kept_froms[$];
    foreach (kept[n]) begin
      kept_phases.push_back(phases[kept[n]]);
      kept_chips.push_back(chips[kept[n]]);
      kept_taken.push_back(taken[kept[n]]);
      kept_froms.push_back(froms[kept[n]]);
    end
    phases = kept_phases;
    chips = kept_chips;
    taken = kept_taken;
    froms = kept_froms;
  endfunction

  function automatic int angle_of(input int entry);
    return (int'(phases[entry][31:24]) + (chips[entry] ? 128 : 0)) % 256;
  endfunction

  // Compare sample n with every entry, then step the entries to n + 1
  function automatic void check_sample(input int n, input logic [23:0] seen);
    int whole[$];
    int carrier_only[$];
    int all[$];
    int angle;
    int count;

    compared++;
    if (!angles.exists(seen)) begin
      unmatched++;
      miss($sformatf("DAC sample %0d %s is no table angle at the run's scale", n, iq_text(seen)));
    end else begin
      angle = angles[seen];
      foreach (phases[entry]) begin
        if (angle_of(entry) == angle)
          whole.push_back(entry);
        else if ((angle_of(entry) + 128) % 256 == angle)
          carrier_only.push_back(entry);
      end
      if (whole.size() != 0) begin
        keep(whole);
      end else if (carrier_only.size() != 0) begin
        flipped++;
        miss($sformatf("DAC sample %0d %s: the carrier phase fits, but the chip is not the one of the carrier's wraps, which gives %s",
                       n, iq_text(seen), iq_text(words[angle_of(carrier_only[0])])));
        keep(carrier_only);
      end else begin
        unmatched++;
        miss($sformatf("DAC sample %0d %s (angle %0d) fits no carrier phase that the deltas allow, %s with the first",
                       n, iq_text(seen), angle, phases.size() != 0 ? iq_text(words[angle_of(0)]) : "none"));
      end
    end

    // branch the entries that may still take the change at this sample
    count = phases.size();
    if (n >= window_from && n <= window_to)
      for (int entry = 0; entry < count; entry++)
        if (!taken[entry]) begin
          phases.push_back(phases[entry]);
          chips.push_back(chips[entry]);
          taken.push_back(1'b1);
          froms.push_back(n);
        end

    // step every entry, a carry out of bit 31 advancing the chip
    foreach (phases[entry]) begin
      longint total;
      total = longint'(phases[entry]) + longint'(INCREMENT) + longint'($signed(taken[entry] ? new_delta : old_delta));
      chips[entry] = chips[entry] ^ total[32];
      phases[entry] = total[31:0];
    end

    // close the window, leaving the entries that took the change
    if (n == window_to) begin
      int lowest;
      int highest;
      for (int entry = 0; entry < phases.size(); entry++)
        if (taken[entry])
          all.push_back(entry);
      if (all.size() == 0) begin
        miss($sformatf("no timing of change %0d from sample %0d to %0d fits the DAC samples", change, window_from,
                       window_to));
        return;
      end
      keep(all);
      lowest = froms[0];
      highest = froms[0];
      foreach (froms[entry]) begin
        lowest = froms[entry] < lowest ? froms[entry] : lowest;
        highest = froms[entry] > highest ? froms[entry] : highest;
      end
      if (lowest == highest)
        note($sformatf("change %0d: the samples fit the new deltas from sample %0d on", change, lowest));
      else
        note($sformatf("change %0d: the samples fit the new deltas from any sample from %0d to %0d", change, lowest,
                       highest));
    end
  endfunction

  // Open the window of a change whose last bit is taken now
  function automatic void open_window(input int index, input int first);
    foreach (taken[entry])
      taken[entry] = 1'b0;
    old_delta = new_delta;
    new_delta = scaled(INCREMENT, CORRECTIONS[index]);
    change = index;
    window_from = first;
    window_to = first + WINDOW;
  endfunction

  // ---------------------------------------------------------------------------
  // DAC bus, one sample per I and Q word pair, from the first nonzero I word

  int bus_sample = -1;
  bit armed = 1'b0;
  bit aligned = 1'b0;
  bit i_seen = 1'b0;
  bit last_q = 1'b0;
  logic [11:0] i_word = '0;
  realtime i_time = 0.0;
  int dac_edges = 0;

  always @(negedge dac_clk) begin
    dac_edges++;
    if (armed && !aligned && dac_iq === 1'b1 && dac_data != '0) begin
      aligned = 1'b1;
      bus_sample = -1;
    end
    if (dac_iq === 1'b1) begin
      bus_sample++;
      i_seen = 1'b1;
      i_word = dac_data;
      i_time = $realtime;
      last_q = 1'b0;
    end else begin
      last_q = 1'b1;
      if (i_seen && aligned && armed && bus_sample < SAMPLES)
        check_sample(bus_sample, {i_word, dac_data});
      i_seen = 1'b0;
    end
  end

  realtime clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // ---------------------------------------------------------------------------
  // LOOP_INTEG writes during the run

  // Put the last rising spi_sclk edge half a cycle ahead of the clk edge that
  // launches the I or Q word of the write's sample, as the DAC_SCALE writes do
  task automatic write_correction(input int index);
    int sample;
    bit q;
    realtime frame_ns;
    realtime edge_ns;
    realtime taken_ns;
    int lead;
    int shown;
    int word_sample;
    bit word_q;

    // start from a DAC sample far enough ahead, and reckon the edge from its I word
    sample = WRITE_SAMPLES[index];
    q = WRITE_Q[index];
    frame_ns = (2 * FRAME_BITS - 1) * spi.half_ns;
    lead = int'($ceil((frame_ns + period_ns) / (2.0 * period_ns))) + 2;
    while (bus_sample < sample - lead)
      @(negedge clk);
    shown = bus_sample;
    edge_ns = i_time - period_ns / 2.0 + 2.0 * period_ns * (sample - shown) + (q ? period_ns : 0.0);
    edge_ns = clk_rise_ns + period_ns * $floor((edge_ns - clk_rise_ns) / period_ns + 0.01);
    if (edge_ns - period_ns / 2.0 - frame_ns < $realtime) begin
      miss($sformatf("write %0d at sample %0d skipped, its frame was due to start %0.1f ns ago", index, sample,
                     $realtime - (edge_ns - period_ns / 2.0 - frame_ns)));
      return;
    end
    #(edge_ns - period_ns / 2.0 - frame_ns - $realtime);

    // send the frame, open the window at the edge that takes the last bit, and read that edge's word
    fork
      spi.write(LOOP_INTEG, CORRECTIONS[index]);
      begin
        wait (spi.cs_n === 1'b0);
        repeat (FRAME_BITS) @(posedge spi.sclk);
        @(posedge clk);
        taken_ns = $realtime;
        open_window(index, compared);
        do
          @(negedge dac_clk);
        while ($realtime < taken_ns + period_ns / 2.0 - 0.001);
        #(period_ns / 10.0);
        word_sample = bus_sample;
        word_q = last_q;
      end
    join

    if (word_q != q || word_sample != sample)
      miss($sformatf("write %0d taken with the %s word of sample %0d, placed for the %s word of sample %0d", index,
                     word_q ? "Q" : "I", word_sample, q ? "Q" : "I", sample));
    note($sformatf("change %0d: LOOP_INTEG written with %0d, taken with the %s word of sample %0d, deltas %0d", index,
                   $signed(CORRECTIONS[index]), word_q ? "Q" : "I", word_sample, $signed(new_delta)));
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic run();
    logic [31:0] code_words[$];
    logic [31:0] channel_words[$];
    void'($value$plusargs("period_ns=%f", period_ns));
    make_words();
    phases = '{32'h0};
    chips = '{1'b0};
    taken = '{1'b1};
    froms = '{0};

    // envelope, alternating code and channel 0, then RUN
    spi.write(RAMP_WINDOW, 32'(ENVELOPE));
    spi.write(RAMP_WINDOW + 16'd255, 32'(ENVELOPE));
    code_words = '{32'h55555555, 32'h55555555};
    spi.write_burst(CODE_WINDOW, code_words);
    channel_words = '{32'h3, INCREMENT, 32'h0, INCREMENT, 32'(CODE_LENGTH)};
    spi.write_burst(CH_CTRL, channel_words);
    channel_words = '{32'(CHANNEL_GAIN), 32'hFF};
    spi.write_burst(GAIN, channel_words);
    armed = 1'b1;
    spi.write(CTRL, 32'h1 | 32'(DAC_SCALE) << 4);
    for (int n = 0; n < 20000 && !aligned; n++)
      @(posedge clk);
    if (!aligned) begin
      miss($sformatf("no nonzero DAC sample and %0d falling dac_clk edges within 20000 cycles of RUN", dac_edges));
      return;
    end
    note($sformatf("sample 0 on the DAC bus, CARRIER_INC and CODE_INC %08h, comparing %0d samples", INCREMENT,
                   SAMPLES));

    // each correction
    for (int index = 0; index < WRITES; index++)
      write_correction(index);
    while (compared < SAMPLES)
      @(posedge clk);
    armed = 1'b0;

    note($sformatf("%0d DAC samples compared, %0d with a chip other than the carrier's wraps give, %0d fitting no phase",
                   compared, flipped, unmatched));
  endtask

endmodule
