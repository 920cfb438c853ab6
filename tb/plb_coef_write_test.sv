// Coefficient writes during cancellation
module plb_coef_write_test (
  plb_spi_host        spi,
  input  logic        clk,
  input  logic        rx_clk,
  input  logic        bench_rx_iq,
  input  logic        dac_clk,
  input  logic        dac_iq,
  input  logic [11:0] dac_data,
  input  logic        clean_clk,
  input  logic        clean_iq,
  input  logic [11:0] clean_data,
  output logic        rx_iq,
  output logic [11:0] rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] SLIP_COUNT = 16'h0004;
  localparam logic [15:0] CANCEL_CFG = 16'h0005;
  localparam logic [15:0] RX_LEVEL = 16'h0006;
  localparam logic [15:0] CHANNEL = 16'h0020;
  localparam logic [15:0] COEFFICIENTS = 16'h0080;
  localparam logic [15:0] RAMP_WINDOW = 16'h2400;
  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] CANCEL_EN = 32'h02;
  localparam logic [31:0] ADAPT = 32'h04;
  localparam logic [31:0] DAC_SCALE_1 = 32'h10;
  localparam int TAPS = 3;
  localparam int PARTS = 2 * TAPS;
  localparam int FRAME_BITS = 56;

  // DELAY 5 pairs receive sample k with transmit sample k, and MU_SHIFT 8 steps by up to 16 LSBs
  localparam int DELAY = 5;
  localparam int MU_SHIFT = 8;

  // The receive FIFO runs at level 4 with the bus in step, so the edge that launches the Q word
  // of DAC sample s takes receive sample s - 6, and its cleaned I word leaves 7 edges later.
  localparam int RECEIVE_LAG = 6;
  localparam int CLEAN_EDGES = 7;
  localparam int RX_LEVEL_STEADY = 4;

  // A coefficient is held from edge 6 of its write, or 7 where 6 launches an I word, and the
  // replica of every take from two edges before that on uses it. An update from a take lands
  // 8 edges after it, so the replica of the third sample after it is the first to use it.
  localparam int LAND_EDGE = 6;
  localparam int USE_BEFORE = 2;
  localparam int UPDATE_EDGES = 8;

  // Window of the spi_sclk synchronizer ahead of a clk edge at the pins
  localparam realtime SYNC_BEFORE_NS = 1.8;

  string name = "coef_write";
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

  // ---------------------------------------------------------------------------
  // Edges and the DAC bus

  longint edges = 0;
  realtime clk_rise_ns = 0.0;

  always @(posedge clk) begin
    edges <= edges + 1;
    clk_rise_ns = $realtime;
  end

  // Every DAC sample from the first I word, with the edge that launched its I word
  logic [23:0] dac_words[$];
  longint dac_edges[$];
  logic [11:0] dac_i_word = '0;
  longint dac_i_edge = 0;
  bit dac_i_seen = 1'b0;

  always @(negedge dac_clk) begin
    if (dac_iq === 1'b1) begin
      dac_i_word = dac_data;
      dac_i_edge = edges;
      dac_i_seen = 1'b1;
    end else if (dac_i_seen) begin
      dac_i_seen = 1'b0;
      dac_words.push_back({dac_i_word, dac_data});
      dac_edges.push_back(dac_i_edge);
    end
  end

  function automatic logic [23:0] transmitted(input int index);
    if (index < 0 || index >= dac_words.size())
      return '0;
    return dac_words[index];
  endfunction

  // ---------------------------------------------------------------------------
  // Receive bus in step with the DAC bus, carrying an echo

  // Echo of the last two transmit samples, with a little noise
  localparam int ECHO_RE[2] = '{-21000, 6000};
  localparam int ECHO_IM[2] = '{9000, -4000};

  bit active = 1'b0;
  logic drive_iq = 1'b0;
  logic [11:0] drive_data = '0;
  logic [11:0] rx_q_word = '0;
  logic [15:0] noise = 16'hACE1;
  logic [23:0] rx_words[$];

  assign rx_iq = active ? drive_iq : bench_rx_iq;
  assign rx_data = active ? drive_data : 12'h000;

  initial begin
    string test;
    if ($value$plusargs("test=%s", test) && test == name)
      active = 1'b1;
  end

  function automatic int saturate(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return int'(top);
    if (value < -top - 1)
      return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int noise_step();
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    return int'(noise[3:0]) - 8;
  endfunction

  function automatic logic [23:0] echo(input int index);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int lag = 1; lag <= 2; lag++) begin
      logic [23:0] x;
      longint x_i;
      longint x_q;
      x = transmitted(index - lag);
      x_i = longint'($signed(x[23:12]));
      x_q = longint'($signed(x[11:0]));
      sum_i += (ECHO_RE[lag - 1] * x_i - ECHO_IM[lag - 1] * x_q) >>> 16;
      sum_q += (ECHO_RE[lag - 1] * x_q + ECHO_IM[lag - 1] * x_i) >>> 16;
    end
    sum_i += noise_step();
    sum_q += noise_step();
    return {12'(saturate(sum_i, 12)), 12'(saturate(sum_q, 12))};
  endfunction

  // The I word of receive sample k goes out at the rising edge of rx_clk after the clk edge
  // that launches the I word of DAC sample k, which is counted at the next falling edge.
  always @(posedge rx_clk) begin
    if (dac_iq === 1'b1) begin
      logic [23:0] sample;
      int index;
      index = dac_words.size();
      sample = echo(index);
      while (rx_words.size() < index)
        rx_words.push_back('0);
      if (rx_words.size() == index)
        rx_words.push_back(sample);
      drive_iq <= 1'b1;
      drive_data <= sample[23:12];
      rx_q_word = sample[11:0];
    end else begin
      drive_iq <= 1'b0;
      drive_data <= rx_q_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Cleaned bus, each sample with the edge that launched its I word

  logic [23:0] clean_words[$];
  longint clean_edges[$];
  logic [11:0] clean_i_word = '0;
  longint clean_i_edge = 0;
  bit clean_i_seen = 1'b0;

  always @(negedge clean_clk) begin
    if (clean_iq === 1'b1) begin
      clean_i_word = clean_data;
      clean_i_edge = edges;
      clean_i_seen = 1'b1;
    end else if (clean_i_seen) begin
      clean_i_seen = 1'b0;
      clean_words.push_back({clean_i_word, clean_data});
      clean_edges.push_back(clean_i_edge);
    end
  end

  // ---------------------------------------------------------------------------
  // Writes placed against clk

  // Each coefficient write with the edge it lands at
  logic [15:0] write_addresses[$];
  logic [31:0] write_values[$];
  longint write_landing[$];
  bit write_sixth_i[$];
  string write_phases[$];

  // Put the last rising spi_sclk edge half a cycle ahead of a clk edge that launches a Q word
  // when sixth_i is set (so that edge 6 launches an I word), else an I word, then follow it at the pins.
  task automatic timed_write(input logic [15:0] address, input logic [31:0] value, input bit sixth_i,
                             output longint taken, output bit seen_i);
    realtime frame_ns;
    realtime target_ns;
    realtime last_ns;
    realtime taken_ns;
    longint now;
    longint target;
    bit now_i;
    bit target_i;

    // pick the edge that must take the last bit
    frame_ns = (2 * FRAME_BITS - 1) * spi.half_ns;
    wait (spi.busy === 1'b0);
    @(posedge clk);
    #(period_ns / 4.0);
    now = edges;
    now_i = dac_iq === 1'b1;
    target = now + longint'($ceil(frame_ns / period_ns)) + 4;
    target_i = ((target - now) % 2 == 0) ? now_i : !now_i;
    if (target_i == sixth_i)
      target++;
    target_ns = clk_rise_ns + period_ns * real'(target - now);
    #(target_ns - period_ns / 2.0 - frame_ns - $realtime);

    // send the frame and find the edge that takes its last bit
    fork
      spi.write(address, value);
      begin
        wait (spi.cs_n === 1'b0);
        repeat (FRAME_BITS) @(posedge spi.sclk);
        last_ns = $realtime;
        @(posedge clk);
        taken_ns = $realtime;
        #(period_ns / 4.0);
        taken = edges;
        seen_i = dac_iq === 1'b1;
      end
    join

    if (taken_ns - last_ns < SYNC_BEFORE_NS)
      miss($sformatf("last bit of the write of %04h only %0.2f ns ahead of a clk edge", address, taken_ns - last_ns));
    if (taken != target || seen_i == sixth_i)
      miss($sformatf("last bit of the write of %04h taken at edge %0d with %s word, expected edge %0d with %s word",
                     address, taken, seen_i ? "an I" : "a Q", target, sixth_i ? "a Q" : "an I"));
  endtask

  task automatic coefficient_write(input int part, input int value, input bit sixth_i, input string phase);
    longint taken;
    bit seen_i;
    timed_write(COEFFICIENTS + 16'(part), 32'(value), sixth_i, taken, seen_i);
    write_addresses.push_back(COEFFICIENTS + 16'(part));
    write_values.push_back(32'(value));
    write_landing.push_back(taken + LAND_EDGE - 1 + (seen_i ? 0 : 1));
    write_sixth_i.push_back(!seen_i);
    write_phases.push_back(phase);
    note($sformatf("coefficient %04h written with %0d, last bit at edge %0d, edge 6 launches %s word, lands at edge %0d",
                   COEFFICIENTS + 16'(part), value, taken, seen_i ? "a Q" : "an I", write_landing[$]));
  endtask

  // ---------------------------------------------------------------------------
  // Cleaned samples from the receive samples, the DAC bus and the coefficients

  int initial_coef[PARTS];
  longint check_from = 0;
  longint check_to = 0;
  longint adapt_from = -1;
  int model_coef[PARTS];
  int compared = 0;
  int wrong = 0;
  int torn = 0;

  // Replica, error and cleaned sample of receive sample k with the given coefficients
  function automatic void clean_of(input int coef[PARTS], input int k, output longint error_i, output longint error_q,
                                   output logic [23:0] cleaned);
    longint sum_i;
    longint sum_q;
    logic [23:0] r;
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < TAPS; j++) begin
      logic [23:0] x;
      longint x_i;
      longint x_q;
      x = transmitted(k - j - DELAY + 5);
      x_i = longint'($signed(x[23:12]));
      x_q = longint'($signed(x[11:0]));
      sum_i += longint'(coef[2 * j]) * x_i - longint'(coef[2 * j + 1]) * x_q;
      sum_q += longint'(coef[2 * j]) * x_q + longint'(coef[2 * j + 1]) * x_i;
    end
    r = (k >= 0 && k < rx_words.size()) ? rx_words[k] : '0;
    error_i = longint'($signed(r[23:12])) - (sum_i >>> 16);
    error_q = longint'($signed(r[11:0])) - (sum_q >>> 16);
    cleaned = {12'(saturate(error_i, 12)), 12'(saturate(error_q, 12))};
  endfunction

  // Sign-error step of every part from the error of receive sample k
  function automatic void steps_of(input int k, input longint error_i, input longint error_q, output int steps[PARTS]);
    int sign_i;
    int sign_q;
    sign_i = error_i >= 0 ? 1 : -1;
    sign_q = error_q >= 0 ? 1 : -1;
    for (int j = 0; j < TAPS; j++) begin
      logic [23:0] x;
      int x_i;
      int x_q;
      x = transmitted(k - j - DELAY + 5);
      x_i = $signed(x[23:12]);
      x_q = $signed(x[11:0]);
      steps[2 * j] = sign_i * ((x_i + sign_i * sign_q * x_q) >>> MU_SHIFT);
      steps[2 * j + 1] = sign_q * ((x_i - sign_i * sign_q * x_q) >>> MU_SHIFT);
    end
  endfunction

  // Which value of a part a cleaned word of a torn sample came from
  function automatic string source_of(input logic [11:0] word, input logic [11:0] old_word,
                                      input logic [11:0] new_word);
    if (word === old_word && word === new_word)
      return "both values";
    if (word === old_word)
      return "the old value";
    if (word === new_word)
      return "the new value";
    return "neither value";
  endfunction

  // Go through every cleaned sample in order, apply the writes and updates that it must see, and compare
  task automatic check_cleaned();
    longint update_edges[$];
    int update_steps[$];
    int next_write;
    int write_old[$];
    int first_new[$];
    longint last_take;

    model_coef = initial_coef;
    last_take = 0;
    next_write = 0;
    foreach (write_addresses[w]) begin
      write_old.push_back(0);
      first_new.push_back(-1);
    end
    foreach (clean_words[c]) begin
      longint take;
      longint error_i;
      longint error_q;
      logic [23:0] expected;
      int s;
      int k;

      // take and receive sample of this cleaned sample
      take = clean_edges[c] - CLEAN_EDGES;
      if (take < check_from || take > check_to)
        continue;
      if (compared > 0 && take != last_take + 2)
        miss($sformatf("no cleaned sample from the takes between edges %0d and %0d", last_take, take));
      last_take = take;
      s = dac_edges.size() - 1 - int'((dac_edges[$] - take + 1) / 2);
      if (s < 0 || s >= dac_edges.size() || dac_edges[s] != take - 1) begin
        miss($sformatf("cleaned I word at edge %0d, but edge %0d launches no Q word on dac_data", clean_edges[c],
                       take));
        return;
      end
      k = s - RECEIVE_LAG;

      // updates and writes held by the replica of this take, a write winning over an update of its edge
      forever begin
        longint at;
        at = take + USE_BEFORE + 1;
        if (update_edges.size() > 0 && update_edges[0] < at)
          at = update_edges[0];
        if (next_write < write_addresses.size() && write_landing[next_write] < at)
          at = write_landing[next_write];
        if (at > take + USE_BEFORE)
          break;
        if (update_edges.size() > 0 && update_edges[0] == at) begin
          for (int p = 0; p < PARTS; p++)
            model_coef[p] = saturate(longint'(model_coef[p]) + longint'(update_steps[p]), 18);
          update_edges.pop_front();
          repeat (PARTS) update_steps.pop_front();
        end
        while (next_write < write_addresses.size() && write_landing[next_write] == at) begin
          int part;
          part = int'(write_addresses[next_write] - COEFFICIENTS);
          write_old[next_write] = model_coef[part];
          model_coef[part] = $signed(write_values[next_write][17:0]);
          first_new[next_write] = k;
          next_write++;
        end
      end

      // compare, naming the first few misses and every one near a write
      clean_of(model_coef, k, error_i, error_q, expected);
      compared++;
      if (clean_words[c] !== expected) begin
        string what;
        bit near;
        wrong++;
        what = "";
        near = 1'b0;
        for (int w = 0; w < write_addresses.size(); w++)
          if (take + USE_BEFORE >= write_landing[w] - 8 && take + USE_BEFORE < write_landing[w] + 8) begin
            int coef_old[PARTS];
            int coef_new[PARTS];
            int part;
            longint ignore_i;
            longint ignore_q;
            logic [23:0] with_old;
            logic [23:0] with_new;
            near = 1'b1;
            part = int'(write_addresses[w] - COEFFICIENTS);
            coef_old = model_coef;
            coef_new = model_coef;
            coef_old[part] = w < next_write ? write_old[w] : model_coef[part];
            coef_new[part] = $signed(write_values[w][17:0]);
            clean_of(coef_old, k, ignore_i, ignore_q, with_old);
            clean_of(coef_new, k, ignore_i, ignore_q, with_new);
            what = $sformatf(", I word from %s, Q word from %s of %04h (old %s, new %s)",
                             source_of(clean_words[c][23:12], with_old[23:12], with_new[23:12]),
                             source_of(clean_words[c][11:0], with_old[11:0], with_new[11:0]), write_addresses[w],
                             iq_text(with_old), iq_text(with_new));
            if (with_old !== with_new && clean_words[c] !== with_old && clean_words[c] !== with_new &&
                clean_words[c][23:12] === with_old[23:12] && clean_words[c][11:0] === with_new[11:0])
              torn++;
          end
        if (near || wrong <= 10)
          miss($sformatf("cleaned sample of receive sample %0d, taken at edge %0d: expected %s, seen %s%s", k, take,
                         iq_text(expected), iq_text(clean_words[c]), what));
      end

      // this sample's update, landing 8 edges after its take
      if (adapt_from >= 0 && take >= adapt_from) begin
        int steps[PARTS];
        steps_of(k, error_i, error_q, steps);
        update_edges.push_back(take + UPDATE_EDGES);
        for (int p = 0; p < PARTS; p++)
          update_steps.push_back(steps[p]);
      end
    end

    // the rest, with every transmit sample then at 0
    while (update_edges.size() > 0) begin
      for (int p = 0; p < PARTS; p++)
        model_coef[p] = saturate(longint'(model_coef[p]) + longint'(update_steps[p]), 18);
      update_edges.pop_front();
      repeat (PARTS) update_steps.pop_front();
    end

    foreach (write_addresses[w])
      if (first_new[w] < 0)
        miss($sformatf("write of %04h landing at edge %0d is not among the compared samples", write_addresses[w],
                       write_landing[w]));
      else
        note($sformatf("%s: %04h written with %0d, edge 6 launching %s word: receive sample %0d is the first cleaned with it",
                       write_phases[w], write_addresses[w], $signed(write_values[w][17:0]),
                       write_sixth_i[w] ? "an I" : "a Q", first_new[w]));
  endtask

  // ---------------------------------------------------------------------------
  // Run

  // Each phase writes every part once with edge 6 launching an I word and once with a Q word
  localparam int WRITES = 12;
  localparam int WRITE_PARTS[WRITES] = '{1, 0, 1, 2, 3, 0, 4, 5, 2, 3, 5, 4};
  localparam int WRITE_VALUES[WRITES] = '{3861, -5200, -2950, -17000, 4100, 6400, 2500, -9100, -26000, 14000, -1500,
                                          8800};
  localparam bit WRITE_SIXTH_I[WRITES] = '{1, 0, 0, 1, 0, 1, 1, 0, 0, 1, 1, 0};
  localparam int ADAPT_WRITES = 6;
  localparam int ADAPT_PARTS[ADAPT_WRITES] = '{1, 2, 5, 0, 3, 1};
  localparam int ADAPT_VALUES[ADAPT_WRITES] = '{7300, -12000, 5000, -4000, 2100, -600};
  localparam bit ADAPT_SIXTH_I[ADAPT_WRITES] = '{0, 0, 0, 1, 1, 1};

  task automatic wait_for_transmit();
    int from;
    from = dac_words.size();
    for (int n = 0; n < 20000; n++) begin
      @(posedge clk);
      for (int i = from; i < dac_words.size(); i++)
        if (dac_words[i] != '0)
          return;
    end
    miss("no nonzero DAC sample within 20000 cycles of RUN");
  endtask

  // The tap line must be silent for the takes between two edges wherever the bench does not
  // follow the updates, because the sample from which the canceller adapts is not given at the pins.
  task automatic check_silent(input longint from, input longint to, input string what);
    int nonzero;
    nonzero = 0;
    foreach (dac_edges[s])
      if (dac_edges[s] + 1 >= from && dac_edges[s] + 1 <= to) begin
        for (int j = 0; j < TAPS; j++)
          if (transmitted(s - RECEIVE_LAG - j - DELAY + 5) != '0)
            nonzero++;
      end
    if (nonzero != 0)
      miss($sformatf("%0d nonzero transmit samples in the tap line %s, edges %0d to %0d", nonzero, what, from, to));
  endtask

  task automatic run();
    logic [31:0] words[$];
    logic [31:0] seen[$];
    logic [31:0] value;
    longint taken;
    bit seen_i;
    int sixth_i;
    int sixth_q;

    void'($value$plusargs("period_ns=%f", period_ns));
    note($sformatf("receive bus in step with the DAC bus, echo of transmit samples k - 1 and k - 2, DELAY %0d",
                   DELAY));

    // channel 0 at full gain, canceller with the echo's taps 1 and 2 and tap 0 at 0
    words = '{32'h0000FFFF};
    spi.write_burst(RAMP_WINDOW + 16'hFF, words);
    words = '{32'h00004000};
    spi.write_burst(RAMP_WINDOW, words);
    words = '{32'h1, 32'h0A3D70A4, 32'h0, 32'h40000000, 32'd1023, 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(CHANNEL, words);
    spi.write(CANCEL_CFG, 32'(DELAY) | (32'(MU_SHIFT) << 8));
    initial_coef = '{0, 0, ECHO_RE[0], ECHO_IM[0], ECHO_RE[1], ECHO_IM[1]};
    words.delete();
    foreach (initial_coef[p])
      words.push_back(32'(initial_coef[p]));
    spi.write_burst(COEFFICIENTS, words);
    spi.write(CTRL, RUN | CANCEL_EN | DAC_SCALE_1);
    check_from = edges + 20;
    wait_for_transmit();
    spi.read(RX_LEVEL, value);
    if (value != RX_LEVEL_STEADY)
      miss($sformatf("RX_LEVEL %0d with the receive bus in step, expected %0d", value, RX_LEVEL_STEADY));
    note($sformatf("run started, RX_LEVEL %0d", value));

    // ADAPT 0
    for (int w = 0; w < WRITES; w++)
      coefficient_write(WRITE_PARTS[w], WRITE_VALUES[w], WRITE_SIXTH_I[w], "ADAPT 0");

    // ADAPT 1, set while the tap line is silent
    spi.write(CTRL, CANCEL_EN | DAC_SCALE_1);
    repeat (100) @(posedge clk);
    timed_write(CTRL, CANCEL_EN | ADAPT | DAC_SCALE_1, 1'b0, taken, seen_i);
    adapt_from = taken + 4;
    note($sformatf("ADAPT set at edge %0d", adapt_from));
    spi.write(CTRL, RUN | CANCEL_EN | ADAPT | DAC_SCALE_1);
    wait_for_transmit();
    for (int w = 0; w < ADAPT_WRITES; w++)
      coefficient_write(ADAPT_PARTS[w], ADAPT_VALUES[w], ADAPT_SIXTH_I[w], "ADAPT 1");

    // stop the run, so that the coefficients hold, and read them back
    spi.write(CTRL, CANCEL_EN | ADAPT | DAC_SCALE_1);
    repeat (100) @(posedge clk);
    check_to = edges - 40;
    spi.read_burst(COEFFICIENTS, PARTS, seen);
    check_silent(adapt_from - 24, adapt_from + 24, "where ADAPT is set");
    check_silent(check_to, edges - 8, "after the samples compared");
    check_cleaned();
    foreach (seen[p])
      if (seen[p] !== 32'(model_coef[p]))
        miss($sformatf("coefficient %04h reads %0d after the run, expected %0d", COEFFICIENTS + 16'(p),
                       $signed(seen[p]), model_coef[p]));
    spi.read(SLIP_COUNT, value);
    if (value != 32'h0)
      miss($sformatf("SLIP_COUNT %08h with the receive bus in step", value));

    // totals
    sixth_i = 0;
    sixth_q = 0;
    foreach (write_sixth_i[w])
      if (write_sixth_i[w])
        sixth_i++;
      else
        sixth_q++;
    if (sixth_i == 0 || sixth_q == 0)
      miss($sformatf("%0d writes with edge 6 launching an I word and %0d with a Q word", sixth_i, sixth_q));
    if (compared < (check_to - check_from) / 2 - 8)
      miss($sformatf("%0d cleaned samples compared from edge %0d to %0d", compared, check_from, check_to));
    if (wrong != 0)
      miss($sformatf("%0d of %0d cleaned samples differ, %0d of them torn between two values of one coefficient",
                     wrong, compared, torn));
    note($sformatf("%0d coefficient writes (%0d with edge 6 launching an I word), %0d cleaned samples compared, %0d differ, %0d torn",
                   write_addresses.size(), sixth_i, compared, wrong, torn));
  endtask

endmodule
