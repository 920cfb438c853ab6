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
  localparam logic [15:0] PPS_MIN_WIDTH = 16'h000A;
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

  // pps_window_change sets its own second and widths
  int second_cycles = SECOND;
  int min_width = MIN_WIDTH;
  int pulse_width = PULSE_WIDTH;
  int window_now = 0;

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
    int width;
    width = pulse_width;
    fork
      begin
        wait_until(take - 1);
        pps = 1'b1;
        repeat (width) @(negedge clk);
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
      expected = wrapped(last_error + (second - last_second) * second_cycles);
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
    return origin + longint'(second - 1) * second_cycles;
  endfunction

  // Check a pulse of the 1PPS grid: a candidate in acquisition, else accepted
  task automatic check_pulse(input int second, input bit candidate);
    longint take;
    longint rises[$];
    string what;

    take = take_of(second);
    what = $sformatf("pulse %0d", second);
    wait_until(take + min_width + 300);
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

  // Check the state that a declared missing pulse leaves, then clear PPS_MISSING
  task automatic check_holdover(input string what);
    logic [31:0] seen[$];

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

  // Check the holdover of a second with no pulse, whose expected pulse would be taken at edge expected
  task automatic check_missing(input longint expected, input int window, input bit held, input string what);
    longint window_end;
    longint rises[$];
    int missing_edge;

    // the state before the window can have ended
    window_end = expected + window;
    wait_until(window_end - 2000);
    expect_state(held ? HOLDOVER : LOCKED, $sformatf("2,000 edges before the window of %s ends", what));
    new_rises(rises);
    foreach (rises[n])
      miss($sformatf("irq rose at edge %0d, %0d edges before the window of %s ends", rises[n], window_end - rises[n],
                     what));

    // irq at the declared holdover
    // A rejected pulse shows on irq at edge PPS_MIN_WIDTH + 4, counting the edge
    // that takes its rising edge as the first. A missing pulse is declared
    // PPS_MIN_WIDTH cycles after the window's last cycle, where a pulse taken one
    // edge after the window would be rejected, so irq must rise at the same edge,
    // PPS_MIN_WIDTH + 4 edges after the window's last edge.
    missing_edge = min_width + 4;
    wait_until(window_end + missing_edge + 8);
    new_rises(rises);
    if (rises.size() == 0)
      miss($sformatf("irq low up to edge %0d, %0d edges after the window of %s ends, PPS_MISSING is not shown",
                     cycle, cycle - window_end, what));
    foreach (rises[n])
      if (rises[n] != window_end + missing_edge)
        miss($sformatf("irq rose %0d edges after the window of %s ends, expected %0d", rises[n] - window_end, what,
                       missing_edge));
      else
        note($sformatf("irq rose %0d edges after the window of %s ends (edge %0d)", rises[n] - window_end, what,
                       rises[n]));

    // holdover holds the integral term alone
    check_holdover(what);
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
  // Windows and widths written in a second with no pulse

  // Place the last spi_sclk edge of a write half a cycle ahead of edge land - 4,
  // which takes it, so that the register holds the value from edge land
  task automatic write_landing(input logic [15:0] address, input logic [31:0] data, input longint land);
    realtime period;
    realtime last_bit;
    realtime rise;
    longint taken;

    @(posedge clk);
    rise = $realtime;
    @(posedge clk);
    period = $realtime - rise;
    // the last of a write's 56 rising spi_sclk edges comes 111 half periods after spi_cs_n falls
    last_bit = spi.half_ns * 111;
    wait_until(land - 7 - longint'($ceil(last_bit / period)));
    #((land - 5 - cycle) * period - last_bit);

    // check the placement at the pins
    fork
      spi.write(address, data);
      begin
        repeat (56) @(posedge spi.sclk);
        taken = cycle + 1;
        rise = $realtime;
        @(posedge clk);
        if (taken != land - 4 || $realtime - rise < period / 2 - 0.001 || $realtime - rise > period / 2 + 0.001)
          miss($sformatf("last spi_sclk edge %0.3f ns ahead of edge %0d, expected half a cycle ahead of edge %0d",
                         $realtime - rise, taken, land - 4));
      end
    join
  endtask

  // Move the missing point below the count in a second with no pulse
  // The old point is still ahead, so a loop that waits for the count to meet
  // the point exactly would keep its lock until the count wraps.
  task automatic check_moved_point(input longint expected, input logic [15:0] address, input int value,
                                   input longint land, input string what);
    longint rises[$];

    // the state before the window
    wait_until(expected - 2000);
    expect_state(LOCKED, $sformatf("2,000 edges before the expected pulse of %s", what));
    new_rises(rises);
    foreach (rises[n])
      miss($sformatf("irq rose at edge %0d, before the expected pulse of %s", rises[n], what));

    // write the register to land past the new point
    write_landing(address, 32'(value), land);
    if (address == PPS_WINDOW)
      window_now = value;
    else
      min_width = value;
    note($sformatf("%s: %s %0d landed at edge %0d, %0d edges after the expected pulse, past the missing point at %0d",
                   what, address == PPS_WINDOW ? "PPS_WINDOW" : "PPS_MIN_WIDTH", value, land, land - expected,
                   window_now + min_width));

    // irq at once
    // The new point applies from the landing edge, which then takes the place
    // of the point, so irq must rise within 4 edges of it, as after the point
    // in a normal second. An earlier edge is allowed, because the count is
    // already past the point when the write lands.
    wait_until(land + 4 + 8);
    new_rises(rises);
    if (rises.size() == 0)
      miss($sformatf("irq low up to edge %0d, %0d edges after the write of %s landed, PPS_MISSING is not shown",
                     cycle, cycle - land, what));
    foreach (rises[n])
      if (rises[n] <= land || rises[n] > land + 4)
        miss($sformatf("irq rose %0d edges after the write of %s landed, expected 1 to 4", rises[n] - land, what));
      else
        note($sformatf("irq rose %0d edges after the write of %s landed (edge %0d)", rises[n] - land, what,
                       rises[n]));

    check_holdover(what);
  endtask

  task automatic run_change();
    second_cycles = 8000;
    min_width = 10;
    pulse_width = min_width + 10;
    window_now = 2000;
    configure(window_now);
    origin = cycle + 2000;

    // PPS_WINDOW from 2,000 to 100 in the second after pulse 3
    for (int second = 1; second <= 3; second++)
      pulse_at(take_of(second));
    for (int second = 1; second <= 3; second++)
      check_pulse(second, second == 1);
    check_moved_point(take_of(4), PPS_WINDOW, 100, take_of(4) + 500, "second 4");
    for (int second = 5; second <= 6; second++)
      check_missing(take_of(second), window_now, 1'b1, $sformatf("second %0d (PPS_WINDOW %0d)", second,
                                                                 window_now));

    // PPS_MIN_WIDTH from 1,500 to 10 in the second after pulse 9
    min_width = 1500;
    pulse_width = min_width + 10;
    spi.write(PPS_MIN_WIDTH, 32'(min_width));
    note($sformatf("PPS_MIN_WIDTH %0d written in holdover, pulses %0d cycles high", min_width, pulse_width));
    for (int second = 7; second <= 9; second++)
      pulse_at(take_of(second));
    for (int second = 7; second <= 9; second++)
      check_pulse(second, 1'b0);
    check_moved_point(take_of(10), PPS_MIN_WIDTH, 10, take_of(10) + 600, "second 10");
    for (int second = 11; second <= 12; second++)
      check_missing(take_of(second), window_now, 1'b1, $sformatf("second %0d (PPS_MIN_WIDTH %0d)", second,
                                                                 min_width));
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
    words = '{32'(KP << 8 | KI << 16), 32'(second_cycles), 32'(min_width), 32'(window), 32'(OUT_WIDTH), 32'(EPOCH)};
    spi.write_burst(DSC_CTRL, words);
    spi.write(LOOP_INTEG, 32'h0);
    spi.write(STATUS, 32'h1F);
    spi.write(REJECT_COUNT, 32'h0);
    spi.write(IRQ_EN, PPS_OUTSIDE | PPS_MISSING);
    spi.write(CTRL, RUN | LOOP_EN);
    integ = 32'h0;
    last_second = -1;
    note($sformatf("SEC_CYCLES %0d, PPS_MIN_WIDTH %0d, PPS_WINDOW %0d, IRQ_EN 0x18, pulses %0d cycles high",
                   second_cycles, min_width, window, pulse_width));
  endtask

  task automatic run(input string mode);
    longint rises[$];
    int window;
    bit wide;

    name = mode;
    if (mode == "pps_window_change") begin
      run_change();
      return;
    end
    wide = mode == "pps_window_wide";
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
