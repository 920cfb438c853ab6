// 1PPS acceptance window
module plb_pps_window_test (
  plb_spi_host  spi,
  input  logic  clk,
  input  logic  irq,
  output logic  pps
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_EN = 16'h0003;
  localparam logic [15:0] DSC_CTRL = 16'h0008;
  localparam logic [15:0] PPS_WINDOW = 16'h000B;
  localparam logic [15:0] LOOP_ERR = 16'h000E;
  localparam logic [15:0] LOOP_INTEG = 16'h000F;
  localparam logic [15:0] REJECT_COUNT = 16'h0011;
  localparam logic [15:0] CH_CTRL = 16'h0020;
  localparam logic [15:0] RAMP_WINDOW = 16'h2400;
  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] LOOP_EN = 32'h40;
  localparam logic [31:0] PPS_SHORT = 32'h004;
  localparam logic [31:0] PPS_OUTSIDE = 32'h008;
  localparam logic [31:0] PPS_MISSING = 32'h010;
  localparam logic [31:0] LOCKED = 32'h100;
  localparam logic [31:0] HOLDOVER = 32'h200;
  localparam logic [31:0] LOOP_STATE = 32'h31F;

  // Loop settings
  // SEC_CYCLES is no multiple of the epoch, so each second moves the phase
  // error by 161 cycles and every accepted pulse changes LOOP_ERR.
  localparam int SECOND = 8161;
  localparam int MIN_WIDTH = 7;
  localparam int OUT_WIDTH = 1000;
  localparam int EPOCH = 500;
  localparam int KP = 16;
  localparam int KI = 8;
  localparam int PULSE_WIDTH = 10;

  // A rejected pulse shows on irq at edge PPS_MIN_WIDTH + 4, counting the edge
  // that takes its rising edge as the first. A missing pulse is declared
  // PPS_MIN_WIDTH cycles after the window's last cycle, where a pulse taken one
  // edge after the window would be rejected, so irq must rise at the same edge,
  // PPS_MIN_WIDTH + 4 edges after the window's last edge.
  localparam int MISSING_EDGE = MIN_WIDTH + 4;

  string name = "pps_window";
  int misses = 0;

  function automatic void note(input string text);
    $display("[%11.1f ns] %s: %s", $realtime, name, text);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40)
      $display("MISMATCH %s: %s (at %0.1f ns)", name, text, $realtime);
  endfunction

  function automatic logic [31:0] sat32(input longint value);
    if (value > 64'sh7FFFFFFF)
      return 32'h7FFFFFFF;
    if (value < -64'sh80000000)
      return 32'h80000000;
    return 32'(value);
  endfunction

  function automatic int wrapped(input int error);
    int value;
    value = error % EPOCH;
    if (value >= EPOCH / 2)
      value -= EPOCH;
    if (value < -EPOCH / 2)
      value += EPOCH;
    return value;
  endfunction

  function automatic string state_text(input logic [31:0] value);
    string text;
    text = "";
    if (value & PPS_SHORT)
      text = {text, " PPS_SHORT"};
    if (value & PPS_OUTSIDE)
      text = {text, " PPS_OUTSIDE"};
    if (value & PPS_MISSING)
      text = {text, " PPS_MISSING"};
    if (value & LOCKED)
      text = {text, " LOCKED"};
    if (value & HOLDOVER)
      text = {text, " HOLDOVER"};
    if (value & 32'h3)
      text = {text, " SLIP"};
    return text == "" ? "none" : text.substr(1, text.len() - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Edges, 1PPS and irq

  // cycle counts rising clk edges, so the edge numbered n sets it to n
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Sample irq at the falling edge, half a cycle after the rising edge that moves it
  bit irq_high = 1'b0;
  longint irq_rises[$];
  int irq_read = 0;

  always @(negedge clk) begin
    if (irq !== 1'b0 && !irq_high)
      irq_rises.push_back(cycle);
    irq_high = irq !== 1'b0;
  end

  initial
    pps = 1'b0;

  task automatic wait_until(input longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  // Raise pps at the falling edge ahead of rising edge take, so that edge takes it
  task automatic pulse_at(input longint take);
    fork
      begin
        wait_until(take - 1);
        pps = 1'b1;
        repeat (PULSE_WIDTH) @(negedge clk);
        pps = 1'b0;
      end
    join_none
  endtask

  // irq rises since the last call
  function automatic void new_rises(output longint rises[$]);
    rises.delete();
    while (irq_read < irq_rises.size()) begin
      rises.push_back(irq_rises[irq_read]);
      irq_read++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register checks

  logic [31:0] integ;
  int last_error;
  int last_second;

  task automatic expect_state(input logic [31:0] expected, input string when);
    logic [31:0] seen;
    spi.read(STATUS, seen);
    if ((seen & LOOP_STATE) !== expected) begin
      miss($sformatf("STATUS %08h %s: %s set, expected %s", seen, when, state_text(seen & LOOP_STATE),
                     state_text(expected)));
      // clear unexpected flags, so that the next check stands alone
      if ((seen & 32'h1F) & ~expected)
        spi.write(STATUS, (seen & 32'h1F) & ~expected);
    end
  endtask

  // A count is cleared once reported, so that each names its own pulse
  task automatic expect_no_rejects(input string when);
    logic [31:0] seen;
    spi.read(REJECT_COUNT, seen);
    if (seen !== 32'h0) begin
      miss($sformatf("REJECT_COUNT %0d %s, expected 0", seen, when));
      spi.write(REJECT_COUNT, 32'h0);
    end
  endtask

  // Each second moves the error by SEC_CYCLES modulo the epoch. The correction
  // can move the reference epoch by a sample (two cycles) in a second.
  task automatic check_update(input int second, input string what);
    logic [31:0] seen[$];
    logic [31:0] corr;
    int error;
    int expected;

    spi.read_burst(LOOP_ERR, 3, seen);
    error = $signed(seen[0]);
    if (last_second >= 0 && error == last_error && seen[1] === integ) begin
      miss($sformatf("LOOP_ERR %0d and LOOP_INTEG %0d after %s are those of pulse %0d, so it was not accepted",
                     error, $signed(integ), what, last_second));
      return;
    end
    if (error < -EPOCH / 2 || error >= EPOCH / 2)
      miss($sformatf("LOOP_ERR %0d after %s, outside half an epoch", error, what));
    if (last_second >= 0) begin
      expected = wrapped(last_error + (second - last_second) * SECOND);
      if (wrapped(error - expected) > 2 || wrapped(error - expected) < -2)
        miss($sformatf("LOOP_ERR %0d after %s, expected %0d within 2 cycles from LOOP_ERR %0d at pulse %0d", error,
                       what, expected, last_error, last_second));
    end
    integ = sat32(longint'($signed(integ)) - (longint'(error) <<< KI));
    corr = sat32(longint'($signed(integ)) - (longint'(error) <<< KP));
    if (seen[1] !== integ)
      miss($sformatf("LOOP_INTEG %0d after %s (LOOP_ERR %0d), expected %0d", $signed(seen[1]), what, error,
                     $signed(integ)));
    if (seen[2] !== corr)
      miss($sformatf("LOOP_CORR %0d after %s (LOOP_ERR %0d), expected %0d", $signed(seen[2]), what, error,
                     $signed(corr)));
    integ = seen[1];
    last_error = error;
    last_second = second;
    note($sformatf("%s: LOOP_ERR %0d, LOOP_INTEG %0d, LOOP_CORR %0d", what, error, $signed(seen[1]),
                   $signed(seen[2])));
  endtask

  // ---------------------------------------------------------------------------
  // Pulses and missing seconds

  longint origin;

  // Pulse 1 is taken at edge origin
  function automatic longint take_of(input int second);
    return origin + longint'(second - 1) * SECOND;
  endfunction

  // Check a pulse of the 1PPS grid: a candidate in acquisition, else accepted
  task automatic check_pulse(input int second, input bit candidate);
    longint take;
    longint rises[$];
    string what;

    take = take_of(second);
    what = $sformatf("pulse %0d", second);
    wait_until(take + 300);
    new_rises(rises);
    foreach (rises[n])
      miss($sformatf("irq rose at edge %0d, edge %0d of %s counting its take as edge 1, with no flag due", rises[n],
                     rises[n] - take + 1, what));
    expect_state(candidate ? 32'h0 : LOCKED, $sformatf("after %s", what));
    expect_no_rejects($sformatf("after %s", what));
    if (candidate)
      note($sformatf("%s taken at edge %0d, a candidate", what, take));
    else
      check_update(second, what);
    if (irq !== 1'b0)
      miss($sformatf("irq high after %s with every flag cleared", what));
  endtask

  // Check the holdover of a second with no pulse, whose expected pulse would be taken at edge expected
  task automatic check_missing(input longint expected, input int window, input bit held, input string what);
    longint window_end;
    longint rises[$];
    logic [31:0] seen[$];

    // the state before the window can have ended
    window_end = expected + window;
    wait_until(window_end - 2000);
    expect_state(held ? HOLDOVER : LOCKED, $sformatf("2,000 edges before the window of %s ends", what));
    new_rises(rises);
    foreach (rises[n])
      miss($sformatf("irq rose at edge %0d, %0d edges before the window of %s ends", rises[n], window_end - rises[n],
                     what));

    // irq at the declared holdover
    wait_until(window_end + MISSING_EDGE + 8);
    new_rises(rises);
    if (rises.size() == 0)
      miss($sformatf("irq low up to edge %0d, %0d edges after the window of %s ends, PPS_MISSING is not shown",
                     cycle, cycle - window_end, what));
    foreach (rises[n])
      if (rises[n] != window_end + MISSING_EDGE)
        miss($sformatf("irq rose %0d edges after the window of %s ends, expected %0d", rises[n] - window_end, what,
                       MISSING_EDGE));
      else
        note($sformatf("irq rose %0d edges after the window of %s ends (edge %0d)", rises[n] - window_end, what,
                       rises[n]));

    // holdover holds the integral term alone
    expect_state(PPS_MISSING | HOLDOVER, $sformatf("after %s", what));
    expect_no_rejects($sformatf("after %s", what));
    spi.read_burst(LOOP_INTEG, 2, seen);
    if (seen[0] !== integ)
      miss($sformatf("LOOP_INTEG %0d after %s, expected %0d as at the last pulse", $signed(seen[0]), what,
                     $signed(integ)));
    if (seen[1] !== seen[0])
      miss($sformatf("LOOP_CORR %0d after %s, expected LOOP_INTEG %0d in holdover", $signed(seen[1]), what,
                     $signed(seen[0])));
    spi.write(STATUS, PPS_MISSING);
    repeat (2) @(negedge clk);
    if (irq !== 1'b0)
      miss($sformatf("irq high after PPS_MISSING of %s was cleared", what));
    note($sformatf("%s: holdover, LOOP_CORR %0d", what, $signed(seen[1])));
  endtask

  // Lock on pulses first to last of the grid, then miss the seconds after the last
  task automatic lock_and_hold(input int window, input int first, input int last, input int missing, input bit acquire);
    for (int second = first; second <= last; second++)
      check_pulse(second, acquire && second == first);
    for (int second = 1; second <= missing; second++)
      check_missing(take_of(last + second), window, second > 1,
                    $sformatf("second %0d (PPS_WINDOW %0d)", last + second, window));
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic configure(input int window);
    logic [31:0] words[$];

    // load the ramp entries that the envelope reads, so that no unknown sample reaches the canceller
    spi.write(RAMP_WINDOW, 32'h1000);
    spi.write(RAMP_WINDOW + 16'd255, 32'hFFFF);

    // channel 0 gives the reference epoch every 500 cycles, one chip every four cycles
    words = '{32'h1, 32'h01234567, 32'h0, 32'h80000000, 32'(EPOCH / 4), 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(CH_CTRL, words);
    words = '{32'(KP << 8 | KI << 16), 32'(SECOND), 32'(MIN_WIDTH), 32'(window), 32'(OUT_WIDTH), 32'(EPOCH)};
    spi.write_burst(DSC_CTRL, words);
    spi.write(LOOP_INTEG, 32'h0);
    spi.write(STATUS, 32'h1F);
    spi.write(REJECT_COUNT, 32'h0);
    spi.write(IRQ_EN, PPS_OUTSIDE | PPS_MISSING);
    spi.write(CTRL, RUN | LOOP_EN);
    integ = 32'h0;
    last_second = -1;
    note($sformatf("SEC_CYCLES %0d, PPS_MIN_WIDTH %0d, PPS_WINDOW %0d, IRQ_EN 0x18, pulses %0d cycles high", SECOND,
                   MIN_WIDTH, window, PULSE_WIDTH));
  endtask

  task automatic run(input bit wide);
    longint rises[$];
    int window;

    name = wide ? "pps_window_wide" : "pps_window";
    window = wide ? SECOND : 0;
    configure(window);
    origin = cycle + 2000;
    new_rises(rises);
    foreach (rises[n])
      miss($sformatf("irq rose at edge %0d, before the first pulse", rises[n]));

    // a window of the expected second's own cycle
    if (!wide) begin
      for (int second = 1; second <= 8; second++)
        pulse_at(take_of(second));
      lock_and_hold(window, 1, 8, 3, 1'b1);
      return;
    end

    // windows that touch, then overlap, those of the neighbouring seconds
    // Pulses 7 to 9 are left out. Under a window of one second, pulse 9 would
    // still fall in the window of second 8, so the second holdover needs it gone.
    for (int second = 1; second <= 6; second++)
      pulse_at(take_of(second));
    for (int second = 10; second <= 13; second++)
      pulse_at(take_of(second));
    lock_and_hold(window, 1, 6, 2, 1'b1);

    // widen the window in holdover, then the next pulse must end it
    window = SECOND * 3 / 2;
    spi.write(PPS_WINDOW, 32'(window));
    if (cycle > take_of(10) - 200)
      miss($sformatf("PPS_WINDOW written at edge %0d, too late for pulse 10 at edge %0d", cycle, take_of(10)));
    note($sformatf("PPS_WINDOW %0d written in holdover", window));
    lock_and_hold(window, 10, 13, 2, 1'b0);
  endtask

endmodule
