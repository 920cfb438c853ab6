// Chip-level testbench
module plb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_EN = 16'h0003;
  localparam logic [15:0] SLIP_COUNT = 16'h0004;
  localparam logic [15:0] CANCEL_CFG = 16'h0005;
  localparam logic [15:0] RX_LEVEL = 16'h0006;
  localparam logic [15:0] DSC_CTRL = 16'h0008;
  localparam logic [15:0] SEC_CYCLES = 16'h0009;
  localparam logic [15:0] PPS_MIN_WIDTH = 16'h000A;
  localparam logic [15:0] PPS_WINDOW = 16'h000B;
  localparam logic [15:0] PPS_OUT_WIDTH = 16'h000C;
  localparam logic [15:0] EPOCH_CYCLES = 16'h000D;
  localparam logic [15:0] LOOP_ERR = 16'h000E;
  localparam logic [15:0] LOOP_INTEG = 16'h000F;
  localparam logic [15:0] LOOP_CORR = 16'h0010;
  localparam logic [15:0] REJECT_COUNT = 16'h0011;
  localparam logic [15:0] COEFFICIENTS = 16'h0080;
  localparam int TAPS = plb_pkg::CANCEL_TAPS;
  localparam logic [15:0] CODE_WINDOW = 16'h1000;
  localparam logic [15:0] MSG_WINDOW = 16'h2000;
  localparam logic [15:0] RAMP_WINDOW = 16'h2400;

  // Channel register offsets
  localparam logic [15:0] CH_CTRL = 16'h0;
  localparam logic [15:0] CARRIER_INC = 16'h1;
  localparam logic [15:0] CARRIER_PHASE = 16'h2;
  localparam logic [15:0] CODE_INC = 16'h3;
  localparam logic [15:0] CODE_LEN = 16'h4;
  localparam logic [15:0] GOLD_TAPS = 16'h5;
  localparam logic [15:0] SLOT_LEN = 16'h6;
  localparam logic [15:0] GAIN = 16'h8;
  localparam logic [15:0] RAMP_STEP = 16'h9;
  localparam logic [15:0] CARRIER_DELTA = 16'hC;
  localparam logic [15:0] CODE_DELTA = 16'hD;

  // Control and status bits
  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] CANCEL_EN = 32'h02;
  localparam logic [31:0] ADAPT = 32'h04;
  localparam logic [31:0] RX_RESET = 32'h08;
  localparam logic [31:0] LOOP_EN = 32'h40;
  localparam logic [31:0] SLIP_UNDER = 32'h001;
  localparam logic [31:0] SLIP_OVER = 32'h002;
  localparam logic [31:0] PPS_SHORT = 32'h004;
  localparam logic [31:0] PPS_OUTSIDE = 32'h008;
  localparam logic [31:0] PPS_MISSING = 32'h010;
  localparam logic [31:0] LOCKED = 32'h100;
  localparam logic [31:0] HOLDOVER = 32'h200;
  localparam logic [31:0] RX_READY = 32'h400;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15C0B001;
  localparam logic [31:0] ID_VALUE = 32'h504C4201;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_iq = 1'b0;
  logic [11:0] rx_data = '0;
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .irq         (irq),
    .dac_clk     (dac_clk),
    .dac_iq      (dac_iq),
    .dac_data    (dac_data),
    .rx_clk      (rx_clk),
    .rx_iq       (rx_iq),
    .rx_data     (rx_data),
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
  // Clocks, reporting and watchdog

  string test_name = "";
  bit started = 1'b0;
  realtime period_ns = 10.0;
  realtime rx_period_ns = 10.0;
  realtime watchdog_ns = 1.0e6;
  longint cycle = 0;
  int misses = 0;
  int shown = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void note(input string text);
    $display("[%11.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (shown < 40) begin
      shown++;
      $display("MISMATCH %s: %s (at %0.1f ns)", test_name, text, $realtime);
    end
  endfunction

  function automatic void check_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      miss($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  initial begin
    forever begin
      #(20000.0);
      if ($realtime > watchdog_ns) begin
        $display("MISMATCH %s: watchdog, no verdict after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host access

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] seen;
    spi.read(address, seen);
    check_word($sformatf("register %04h %s", address, what), seen, expected);
  endtask

  task automatic expect_bits(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] seen;
    spi.read(address, seen);
    if ((seen & mask) !== (expected & mask))
      miss($sformatf("register %04h %s: expected %08h under mask %08h, seen %08h", address, what, expected & mask, mask, seen));
  endtask

  // Send writes in order, consecutive addresses as one burst
  task automatic apply_writes(input logic [15:0] addresses[$], input logic [31:0] values[$]);
    int n = 0;
    while (n < addresses.size()) begin
      logic [31:0] burst[$];
      logic [15:0] start = addresses[n];
      burst.push_back(values[n]);
      n++;
      while (n < addresses.size() && addresses[n] == start + 16'(burst.size()) && burst.size() < 64) begin
        burst.push_back(values[n]);
        n++;
      end
      spi.write_burst(start, burst);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector files

  int dac_expected[$];
  int dac_cases[int][$];

  task automatic load_hex(input string path, output logic [23:0] words[$]);
    int file;
    string line;
    logic [23:0] value;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        words.push_back(value);
    end
    $fclose(file);
  endtask

  // Words of one DAC line, one for each case of a write during the run, and -1 for XXXXXX,
  // a sample whose chip is not defined
  function automatic bit line_words(input string line, output int words[$]);
    int at;
    int token_end;
    string token;
    int value;
    words.delete();

    // one sample, the usual line
    if (line.len() <= 7 && line[0] != "X") begin
      if ($sscanf(line, "%h", value) != 1)
        return 1'b0;
      words.push_back(value);
      return 1'b1;
    end

    at = 0;
    while (at < line.len()) begin
      if (line[at] == " " || line[at] == "\n" || line[at] == "\r") begin
        at++;
        continue;
      end
      token_end = at;
      while (token_end < line.len() && line[token_end] != " " && line[token_end] != "\n" && line[token_end] != "\r")
        token_end++;
      if (token_end - at != 6)
        return 1'b0;
      token = line.substr(at, token_end - 1);
      words.push_back(token == "XXXXXX" ? -1 : token.atohex());
      at = token_end;
    end
    return words.size() > 0;
  endfunction

  // Column 0 of each sample into dac_expected, and every column of lines with more than one into dac_cases
  task automatic load_dac(input string path);
    int file;
    int words[$];
    string line;
    dac_expected.delete();
    dac_cases.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (!line_words(line, words)) begin
        miss($sformatf("%s: line %0d is not a list of samples", path, dac_expected.size() + 2));
        break;
      end
      if (words.size() > 64) begin
        miss($sformatf("%s: %0d cases in line %0d, the bench follows 64", path, words.size(), dac_expected.size() + 2));
        break;
      end
      if (words.size() > 1)
        dac_cases[dac_expected.size()] = words;
      dac_expected.push_back(words[0]);
    end
    $fclose(file);
  endtask

  // Writes during the run, each with the sample from which it must be in force and the placement of its last bit
  task automatic load_run_writes(input string path, output int samples[$], output logic [15:0] addresses[$],
                                 output logic [31:0] values[$], output string placements[$]);
    int file;
    string line;
    int sample;
    logic [15:0] address;
    logic [31:0] value;
    string placement;
    samples.delete();
    addresses.delete();
    values.delete();
    placements.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return;
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      placement = "";
      if ($sscanf(line, "%d %h %h %s", sample, address, value, placement) >= 3) begin
        if (!(placement inside {"q_word", "i_word", "window"}))
          miss($sformatf("%s: write at sample %0d has no placement the bench knows ('%s')", path, sample, placement));
        samples.push_back(sample);
        addresses.push_back(address);
        values.push_back(value);
        placements.push_back(placement);
      end
    end
    $fclose(file);
  endtask

  // The chip's own pairing of receive and transmit samples, as the scenarios state it
  task automatic load_pairing(output int pairing);
    int file;
    int at;
    string line;
    pairing = 0;
    file = $fopen("tests/cases/workload.json", "r");
    if (file == 0) begin
      miss("cannot open tests/cases/workload.json");
      return;
    end
    while ($fgets(line, file) != 0) begin
      at = -1;
      for (int i = 0; i + 19 <= line.len(); i++)
        if (line.substr(i, i + 18) == "\"canceller_latency\"")
          at = i + 19;
      while (at >= 0 && at < line.len() && line[at] != ":")
        at++;
      if (at >= 0 && at < line.len() && $sscanf(line.substr(at + 1, line.len() - 1), "%d", pairing) != 1)
        miss("canceller_latency in tests/cases/workload.json is not a number");
    end
    $fclose(file);
  endtask

  // A top-level integer key of a scenario file, or -1 where the file has none
  task automatic load_json_number(input string path, input string key, output int value);
    int file;
    int at;
    string line;
    string quoted;
    value = -1;
    quoted = {"\"", key, "\""};
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      at = -1;
      for (int i = 0; i + quoted.len() <= line.len(); i++)
        if (line.substr(i, i + quoted.len() - 1) == quoted)
          at = i + quoted.len();
      while (at >= 0 && at < line.len() && line[at] != ":")
        at++;
      if (at >= 0 && at < line.len() && $sscanf(line.substr(at + 1, line.len() - 1), "%d", value) != 1)
        miss($sformatf("%s in %s is not a number", key, path));
    end
    $fclose(file);
  endtask

  // Every integer of a text line, in order
  function automatic void line_numbers(input string line, output int numbers[$]);
    int value;
    int sign;
    bit in_number;
    numbers.delete();
    in_number = 1'b0;
    value = 0;
    sign = 1;
    for (int i = 0; i <= line.len(); i++) begin
      byte c;
      c = i < line.len() ? line[i] : " ";
      if (c >= "0" && c <= "9") begin
        value = 10 * value + (c - "0");
        in_number = 1'b1;
      end else begin
        if (in_number)
          numbers.push_back(sign * value);
        in_number = 1'b0;
        value = 0;
        sign = c == "-" ? -1 : 1;
      end
    end
  endfunction

  // The coefficients that the model holds at the end of a scenario, real and imaginary part of each tap
  task automatic load_final_coefficients(input string path, output logic [31:0] coefficients[$]);
    int file;
    int numbers[$];
    string line;
    string head;
    coefficients.delete();
    head = "final coefficients (re, im):";
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0)
      if (line.len() > head.len() && line.substr(0, head.len() - 1) == head) begin
        line_numbers(line.substr(head.len(), line.len() - 1), numbers);
        foreach (numbers[n])
          coefficients.push_back(32'(numbers[n]));
      end
    $fclose(file);
    if (coefficients.size() != 2 * TAPS)
      miss($sformatf("%s gives %0d coefficient parts, the chip has %0d", path, coefficients.size(), 2 * TAPS));
  endtask

  task automatic load_writes(input string path, output logic [15:0] addresses[$], output logic [31:0] values[$]);
    int file;
    string line;
    logic [15:0] address;
    logic [31:0] value;
    addresses.delete();
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h", address, value) == 2) begin
        addresses.push_back(address);
        values.push_back(value);
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // DAC bus: words are taken at the falling edge of the forwarded clock

  int dac_index = -1;
  bit dac_i_seen = 1'b0;
  int dac_first = 0;
  logic [11:0] dac_i_word = '0;
  realtime dac_i_time = 0.0;
  logic [23:0] dac_history [0:4095];
  bit dac_armed = 1'b0;
  bit dac_aligned = 1'b0;
  int dac_base = 0;
  int dac_compared = 0;
  int dac_wrong = 0;
  realtime dac_first_ns = 0.0;
  realtime dac_last_ns = 0.0;
  realtime dac_times[];
  bit dac_watch_live = 1'b0;
  int dac_dead = 0;
  string scenario = "";

  function automatic string iq_text(input logic [23:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[23:12]), $signed(sample[11:0]));
  endfunction

  // samples of the writes during the run, so that the first differing sample after each is shown
  int dac_write_samples[$];
  int dac_span_shown = -1;

  function automatic int write_span(input int n);
    int span;
    span = 0;
    foreach (dac_write_samples[w])
      if (dac_write_samples[w] <= n)
        span = w + 1;
    return span;
  endfunction

  // cases of a write during the run that the samples so far fit, one bit each
  bit dac_in_span = 1'b0;
  bit [63:0] dac_live = '0;
  int dac_span_from = 0;
  int dac_span_cases = 0;

  function automatic void end_case_span(input int last);
    int first_case;
    int fitting;
    first_case = -1;
    fitting = 0;
    for (int j = 0; j < dac_span_cases; j++)
      if (dac_live[j]) begin
        fitting++;
        if (first_case < 0)
          first_case = j;
      end
    note($sformatf("%s: DAC samples %0d to %0d fit case %0d of %0d of the write during the run (%0d cases fit)",
                   scenario, dac_span_from, last, first_case, dac_span_cases, fitting));
    dac_in_span = 1'b0;
  endfunction

  function automatic void check_dac_cases(input int n, input logic [23:0] seen);
    bit [63:0] kept;
    int first_case;
    if (!dac_in_span) begin
      dac_in_span = 1'b1;
      dac_span_from = n;
      dac_span_cases = dac_cases[n].size();
      dac_live = dac_span_cases == 64 ? '1 : (64'd1 << dac_span_cases) - 64'd1;
    end
    kept = dac_live;
    first_case = -1;
    for (int j = 0; j < dac_cases[n].size(); j++)
      if (kept[j]) begin
        if (first_case < 0)
          first_case = j;
        if (dac_cases[n][j] >= 0 && seen !== 24'(dac_cases[n][j]))
          kept[j] = 1'b0;
      end
    if (kept != '0) begin
      dac_live = kept;
      return;
    end
    dac_wrong++;
    if (dac_wrong <= 8)
      miss($sformatf("%s DAC sample %0d: seen %s, which no case of the write during the run gives (case %0d expected %s)",
                     scenario, n, iq_text(seen), first_case,
                     dac_cases[n][first_case] < 0 ? "any sample" : iq_text(24'(dac_cases[n][first_case]))));
    else
      misses++;
  endfunction

  function automatic void check_dac_sample(input int index, input logic [23:0] seen);
    int n;
    if (dac_watch_live && (seen[23:12] == '0 || seen[11:0] == '0))
      dac_dead++;
    if (!dac_aligned)
      return;
    n = index - dac_base;
    if (n < 0 || n >= dac_expected.size())
      return;
    if (dac_compared == 0)
      dac_first_ns = dac_i_time;
    dac_last_ns = dac_i_time;
    dac_times[n] = dac_i_time;
    dac_compared++;
    if (dac_cases.exists(n)) begin
      check_dac_cases(n, seen);
      return;
    end
    if (dac_in_span)
      end_case_span(n - 1);
    if (dac_expected[n] >= 0 && seen !== 24'(dac_expected[n])) begin
      dac_wrong++;
      if (dac_wrong <= 8 || write_span(n) > dac_span_shown)
        miss($sformatf("%s DAC sample %0d: expected %s, seen %s", scenario, n, iq_text(24'(dac_expected[n])), iq_text(seen)));
      else
        misses++;
      dac_span_shown = write_span(n);
    end
  endfunction

  // The first nonzero word on the bus, I or Q, belongs to sample dac_first of the file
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
    end else if (dac_i_seen && rst_n !== 1'b1) begin
      dac_i_seen = 1'b0;
    end else if (dac_i_seen) begin
      dac_i_seen = 1'b0;
      dac_history[dac_index % 4096] = {dac_i_word, dac_data};
      check_dac_sample(dac_index, {dac_i_word, dac_data});
    end
  end

  // ---------------------------------------------------------------------------
  // Receive bus: words change at the rising edge of rx_clk, with the DAC bus read as it stands

  // Index of the DAC sample on the bus now; its I word is counted at the falling edge
  function automatic int dac_now();
    return dac_iq === 1'b1 && dac_clk === 1'b1 ? dac_index + 1 : dac_index;
  endfunction

  typedef enum int {RX_IDLE, RX_STEP, RX_COUNT, RX_LEAK} rx_mode_t;

  rx_mode_t rx_mode = RX_IDLE;
  logic [23:0] rx_vector[$];
  int rx_count = 0;
  bit rx_next_i = 1'b1;
  bit rx_sync = 1'b0;
  logic [11:0] rx_q_word = '0;
  int leak_lag = 0;
  longint leak_re = 0;
  longint leak_im = 0;

  function automatic logic [23:0] leak_sample(input int index);
    logic [23:0] x;
    longint x_i;
    longint x_q;
    longint y_i;
    longint y_q;
    if (index < 0)
      return '0;
    x = dac_history[index % 4096];
    x_i = longint'($signed(x[23:12]));
    x_q = longint'($signed(x[11:0]));
    y_i = (leak_re * x_i - leak_im * x_q) >>> 16;
    y_q = (leak_re * x_q + leak_im * x_i) >>> 16;
    return {12'(y_i), 12'(y_q)};
  endfunction

  always @(posedge rx_clk) begin
    case (rx_mode)
      RX_IDLE: begin
        rx_iq <= 1'b0;
        rx_data <= '0;
      end
      RX_STEP: begin
        int k;
        logic [23:0] sample;
        if (dac_aligned)
          k = dac_now() - dac_base;
        else if (dac_armed && dac_data != '0)
          k = dac_first;
        else
          k = -1;
        sample = (k >= 0 && k < rx_vector.size()) ? rx_vector[k] : '0;
        rx_iq <= dac_iq;
        rx_data <= dac_iq ? sample[23:12] : sample[11:0];
      end
      RX_COUNT: begin
        if (rx_next_i) begin
          rx_count++;
          rx_iq <= 1'b1;
          rx_data <= rx_count[11:0];
        end else begin
          rx_iq <= 1'b0;
          rx_data <= ~rx_count[11:0];
        end
        rx_next_i = !rx_next_i;
      end
      RX_LEAK: begin
        logic [23:0] sample;
        if (rx_sync) begin
          rx_next_i = dac_iq;
          rx_sync = 1'b0;
        end
        if (rx_next_i) begin
          rx_count++;
          sample = leak_sample(dac_now() - leak_lag);
          rx_iq <= 1'b1;
          rx_data <= sample[23:12];
          rx_q_word = sample[11:0];
        end else begin
          rx_iq <= 1'b0;
          rx_data <= rx_q_word;
        end
        rx_next_i = !rx_next_i;
      end
      default: ;
    endcase
  end

  // A first sample with a zero I word shows itself by its Q word, 2.5 ns before the receive
  // edge that takes the I word of its receive sample, so that word is set late.
  always @(dac_data or dac_iq) begin
    if (rx_mode == RX_STEP && dac_armed && !dac_aligned && dac_iq === 1'b0 && dac_data != '0
        && dac_first < rx_vector.size())
      rx_data = rx_vector[dac_first][23:12];
  end

  // ---------------------------------------------------------------------------
  // Cleaned bus

  typedef enum int {CLEAN_IDLE, CLEAN_FILE, CLEAN_PASS, CLEAN_LEAK} clean_mode_t;

  clean_mode_t clean_mode = CLEAN_IDLE;
  int clean_index = -1;
  bit clean_i_seen = 1'b0;
  logic [11:0] clean_i_word = '0;
  realtime clean_i_time = 0.0;

  // compared with the model
  logic [23:0] clean_expected[$];
  bit clean_armed = 1'b0;
  bit clean_aligned = 1'b0;
  int clean_start = 0;
  int clean_from = 0;
  int clean_position = 0;
  realtime clean_latency = -1.0;
  int clean_compared = 0;
  int clean_wrong = 0;
  realtime clean_first_ns = 0.0;
  realtime clean_last_ns = 0.0;

  // cleaned samples kept by position instead of compared, for a reset during a run
  bit clean_keep = 1'b0;
  logic [23:0] clean_kept [int];

  // residual bound from a given cleaned sample on, off while residual_from is negative
  int residual_from = -1;
  int residual_within = 0;
  int residual_checked = 0;
  int residual_wrong = 0;

  // receive pattern passed straight through: I = n, Q = ~n
  bit pass_gap_allowed = 1'b1;
  bit pass_zero_only = 1'b0;
  int pass_last = -1;
  int pass_samples = 0;
  int pass_floor = 0;

  // residual of generated leakage
  bit leak_check = 1'b0;
  int leak_samples = 0;
  int leak_residuals = 0;
  int leak_largest = 0;
  int leak_run = 0;
  int leak_longest = 0;

  function automatic int magnitude(input logic [23:0] sample);
    int size_i;
    int size_q;
    size_i = $signed(sample[23:12]);
    size_q = $signed(sample[11:0]);
    size_i = size_i < 0 ? -size_i : size_i;
    size_q = size_q < 0 ? -size_q : size_q;
    return size_i > size_q ? size_i : size_q;
  endfunction

  // The first scenario of a run places its cleaned samples by the first nonzero one, and so
  // measures their latency behind the DAC samples; later scenarios place them by that latency,
  // because a canceller that pairs with later transmit samples adapts before receive sample 0.
  function automatic void check_clean_file(input logic [23:0] seen);
    real slot;
    if (!clean_armed)
      return;
    if (clean_latency >= 0.0) begin
      if (dac_compared == 0)
        return;
      slot = (clean_i_time - clean_latency - dac_times[dac_first]) / (2.0 * period_ns) + real'(dac_first);
      if (slot < -0.5)
        return;
      clean_position = int'($floor(slot + 0.5));
      if (!clean_aligned) begin
        clean_aligned = 1'b1;
        clean_from = clean_position;
        clean_first_ns = clean_i_time;
      end
    end else if (!clean_aligned) begin
      if (seen == '0)
        return;
      clean_aligned = 1'b1;
      clean_position = clean_start;
      clean_from = clean_start;
      clean_first_ns = clean_i_time;
      clean_latency = clean_i_time - dac_times[clean_start];
    end
    if (clean_position >= clean_expected.size())
      return;
    if (clean_keep) begin
      clean_kept[clean_position] = seen;
      clean_position++;
      return;
    end
    clean_last_ns = clean_i_time;
    clean_compared++;
    if (residual_from >= 0 && clean_position >= residual_from) begin
      residual_checked++;
      if (magnitude(seen) > residual_within) begin
        residual_wrong++;
        if (residual_wrong <= 8)
          miss($sformatf("%s cleaned sample %0d: %s lies outside +/-%0d LSB, the bound from sample %0d on", scenario,
                         clean_position, iq_text(seen), residual_within, residual_from));
        else
          misses++;
      end
    end
    if (seen !== clean_expected[clean_position]) begin
      clean_wrong++;
      if (clean_wrong <= 8)
        miss($sformatf("%s cleaned sample %0d: expected %s, seen %s", scenario, clean_position,
                       iq_text(clean_expected[clean_position]), iq_text(seen)));
      else
        misses++;
    end
    clean_position++;
  endfunction

  function automatic void check_clean_pass(input logic [23:0] seen);
    int n;
    if (seen == '0) begin
      if (!pass_gap_allowed && pass_last >= 0)
        miss($sformatf("cleaned bus carried 0 outside a reset, after receive sample %0d", pass_last));
      pass_last = -1;
      return;
    end
    if (pass_zero_only)
      miss($sformatf("cleaned bus carried %s while the receive domain was held in reset", iq_text(seen)));
    n = int'(seen[23:12]);
    if (seen[11:0] !== ~seen[23:12])
      miss($sformatf("cleaned bus carried %s, which no receive sample held", iq_text(seen)));
    else if (pass_last >= 0 && n != (pass_last + 1) % 4096)
      miss($sformatf("cleaned bus carried receive sample %0d after %0d", n, pass_last));
    else if (pass_last < 0 && ((n - pass_floor) & 4095) >= 2048)
      miss($sformatf("cleaned bus carried receive sample %0d, taken in before the reset at %0d", n, pass_floor));
    pass_last = n;
    pass_samples++;
  endfunction

  function automatic void check_clean_leak(input logic [23:0] seen);
    int size_i;
    int size_q;
    if (!leak_check)
      return;
    leak_samples++;
    leak_run = seen == '0 ? 0 : leak_run + 1;
    if (leak_run > leak_longest)
      leak_longest = leak_run;
    if (seen != '0) begin
      leak_residuals++;
      size_i = $signed(seen[23:12]);
      size_q = $signed(seen[11:0]);
      if (size_i < 0)
        size_i = -size_i;
      if (size_q < 0)
        size_q = -size_q;
      if (size_i > leak_largest)
        leak_largest = size_i;
      if (size_q > leak_largest)
        leak_largest = size_q;
    end
  endfunction

  always @(negedge clean_clk) begin
    if (clean_iq === 1'b1) begin
      clean_index++;
      clean_i_seen = 1'b1;
      clean_i_word = clean_data;
      clean_i_time = $realtime;
    end else if (clean_i_seen && rst_n !== 1'b1) begin
      clean_i_seen = 1'b0;
    end else if (clean_i_seen) begin
      clean_i_seen = 1'b0;
      case (clean_mode)
        CLEAN_FILE: check_clean_file({clean_i_word, clean_data});
        CLEAN_PASS: check_clean_pass({clean_i_word, clean_data});
        CLEAN_LEAK: check_clean_leak({clean_i_word, clean_data});
        default: ;
      endcase
    end
  end

  // A sample that rst_n cuts in two is no sample
  always @(negedge rst_n) begin
    dac_i_seen = 1'b0;
    clean_i_seen = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // 1PPS output edges, in core cycles

  longint pps_rises[$];
  longint pps_falls[$];
  logic pps_out_last = 1'b0;

  always @(negedge dac_clk) begin
    if (pps_out === 1'b1 && pps_out_last !== 1'b1)
      pps_rises.push_back(cycle);
    if (pps_out !== 1'b1 && pps_out_last === 1'b1)
      pps_falls.push_back(cycle);
    pps_out_last = pps_out;
  end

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

  // ---------------------------------------------------------------------------
  // Resets

  task automatic pulse_rst(input realtime low_ns = 100.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Reset, then wait the 100 ns that the first frame needs
  task automatic chip_reset();
    @(negedge clk);
    pulse_rst();
    #(100.0);
  endtask

  // Let the passed-through receive stream stop for a reset, then require it back
  task automatic open_gap();
    pass_gap_allowed = 1'b1;
    pass_floor = rx_count;
  endtask

  task automatic expect_resume(input string what);
    int mark;
    wait_cycles(100);
    pass_gap_allowed = 1'b0;
    mark = pass_samples;
    wait_cycles(40);
    if (pass_last < 0 || pass_samples - mark < 15)
      miss($sformatf("receive stream not back on the cleaned bus 100 cycles after %s", what));
  endtask

  // ---------------------------------------------------------------------------
  // TAP access

  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag.scan_ir(instruction, captured);
    if (captured !== 4'b0001)
      miss($sformatf("TAP instruction register captured %04b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    jtag.scan_dr(length, data_in, data_out);
  endtask

  // Scan from Run-Test/Idle that pauses after the first part bits and goes on through Exit2
  task automatic tap_paused(input bit ir, input int length, input int part, input logic [63:0] data_in,
                            output logic [63:0] data_out);
    bit tms_steps[$];
    bit tdi_steps[$];
    bit tdo_steps[$];
    int first;
    int shifted;
    tms_steps = ir ? '{1, 1, 0, 0} : '{1, 0, 0};
    tdi_steps = ir ? '{0, 0, 0, 0} : '{0, 0, 0};
    first = tms_steps.size();
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tms_steps.push_back(i == part - 1 || i == length - 1);
      tdi_steps.push_back(data_in[i]);
      if (i == part - 1) begin
        tms_steps = {tms_steps, 1'b0, 1'b0, 1'b1, 1'b0};
        tdi_steps = {tdi_steps, 1'b0, 1'b0, 1'b0, 1'b0};
      end
    end
    tms_steps = {tms_steps, 1'b1, 1'b0};
    tdi_steps = {tdi_steps, 1'b0, 1'b0};
    jtag.clocks(tms_steps, tdi_steps, tdo_steps);
    shifted = 0;
    for (int n = first; n < tms_steps.size() && shifted < length; n++) begin
      data_out[shifted] = tdo_steps[n];
      shifted++;
      if (shifted == part)
        n += 4;
    end
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] seen;
    jtag.scan_dr(32, 64'h0, seen);
    check_word($sformatf("IDCODE %s", what), seen[31:0], IDCODE_VALUE);
  endtask

  task automatic bist_status(output logic [11:0] status);
    logic [63:0] seen;
    jtag.scan_dr(12, 64'h0, seen);
    status = seen[11:0];
  endtask

  task automatic bist_start();
    logic [63:0] ignored;
    tap_ir(IR_BIST_CTRL);
    jtag.scan_dr(1, 64'h1, ignored);
  endtask

  // Poll until DONE; return the cycle of the capture that saw it
  task automatic bist_wait(input longint limit, output logic [11:0] status, output longint captured_at);
    longint start;
    tap_ir(IR_BIST_STATUS);
    do begin
      start = cycle;
      bist_status(status);
      captured_at = start + longint'(250.0 / period_ns);
    end while (status[0] !== 1'b1 && cycle < limit);
    if (status[0] !== 1'b1)
      miss($sformatf("memory test not done by cycle %0d", limit));
  endtask

  // ---------------------------------------------------------------------------
  // Memory words that reset and BIST checks write and read

  logic [15:0] probe_address[$] = '{16'h13FF, 16'h1C00, 16'h20FF, 16'h2380, 16'h24FE};

  task automatic probe_write(input logic [31:0] seed);
    foreach (probe_address[n])
      reg_write(probe_address[n], probe_value(seed, n));
  endtask

  function automatic logic [31:0] probe_value(input logic [31:0] seed, input int n);
    logic [31:0] value;
    value = seed ^ (32'h01010101 * (n + 1));
    return probe_address[n] >= RAMP_WINDOW ? {16'h0, value[15:0]} : value;
  endfunction

  task automatic probe_check(input logic [31:0] seed, input string what);
    foreach (probe_address[n])
      expect_reg(probe_address[n], probe_value(seed, n), what);
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios from the reference model

  task automatic reset_monitors();
    dac_in_span = 1'b0;
    dac_armed = 1'b0;
    dac_aligned = 1'b0;
    dac_compared = 0;
    dac_wrong = 0;
    clean_armed = 1'b0;
    clean_aligned = 1'b0;
    clean_compared = 0;
    clean_wrong = 0;
  endtask

  // Ramp accesses while all channels take their ramp slots
  task automatic ramp_traffic(input logic [15:0] addresses[$], input logic [31:0] values[$]);
    logic [31:0] shadow [logic [15:0]];
    logic [15:0] used[$];
    logic [15:0] spare[$];
    logic [31:0] words[$];
    logic [31:0] seen[$];
    logic [31:0] value;
    int reads = 0;
    foreach (addresses[n])
      if (addresses[n] >= RAMP_WINDOW && addresses[n] <= RAMP_WINDOW + 16'hFF)
        shadow[addresses[n]] = {16'h0, values[n][15:0]};
    for (int entry = 0; entry < 256; entry++)
      if (shadow.exists(RAMP_WINDOW + 16'(entry)))
        used.push_back(RAMP_WINDOW + 16'(entry));
      else if (spare.size() < 5 && (spare.size() == 0 || spare[spare.size() - 1] == RAMP_WINDOW + 16'(entry - 1)))
        spare.push_back(RAMP_WINDOW + 16'(entry));
    if (used.size() == 0 || spare.size() < 5) begin
      miss("workload leaves no ramp entries to read or no five spare ones to write");
      return;
    end

    // read entries in use
    foreach (used[n])
      if (n % 4 == 0) begin
        reg_read(used[n], value);
        check_word($sformatf("ramp entry %0d read during the workload", used[n] - RAMP_WINDOW), value, shadow[used[n]]);
        reads++;
      end

    // write spare entries in one burst and read them back
    for (int n = 0; n < 4; n++)
      words.push_back(32'hFFFF0000 | (32'h1111 * (n + 3)));
    spi.write_burst(spare[0], words);
    spi.read_burst(spare[0], 4, seen);
    foreach (seen[n])
      check_word($sformatf("ramp entry %0d written during the workload", spare[n] - RAMP_WINDOW), seen[n], words[n] & 32'hFFFF);

    // single write then read of the last spare entry
    reg_write(spare[4], 32'h0000BEEF);
    expect_reg(spare[4], 32'h0000BEEF, "ramp entry written during the workload");
    reg_read(used[used.size() - 1], value);
    check_word("last ramp entry in use, read during the workload", value, shadow[used[used.size() - 1]]);
    note($sformatf("ramp window: %0d reads of entries in use, %0d spare entries written and read back", reads + 1, spare.size()));
  endtask

  // A write during a run is in force from the first sample whose I word the DAC bus takes
  // WRITE_CYCLES or more cycles after the clk edge that takes the rising spi_sclk edge of
  // its last data bit. That is the first clk edge more than SYNC_BEFORE_NS after it, and an
  // edge from SYNC_BEFORE_NS before to SYNC_AFTER_NS after a clk edge may be taken at that
  // clk edge or the next. The window is that of the synchronizer in the layout, measured at
  // the pins over all corners. In the RTL it closes up on the clk edge itself.
  localparam int WRITE_CYCLES = 8;
  localparam int WRITE_REGISTER_CYCLES = 4;
  localparam int WRITE_FRAME_BITS = 56;
  localparam realtime SYNC_BEFORE_NS = 1.7;
  localparam realtime SYNC_AFTER_NS = -0.4;

  realtime clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // Find the earliest and latest sample from which the next write frame can be in force,
  // and the last sample whose I word goes out by the clk edge at which its register changes
  task automatic write_in_force(output realtime edge_ns, output int earliest, output int latest,
                                output int last_before);
    realtime before_ns;
    realtime clk_ns;
    int word_sample;
    int lag;
    int first_shift;
    int last_shift;
    wait (spi.cs_n === 1'b0);
    repeat (WRITE_FRAME_BITS) @(posedge spi.sclk);
    edge_ns = $realtime;
    before_ns = clk_rise_ns;

    // take the word that dac_data changed to at the first clk edge after it
    @(posedge clk);
    clk_ns = $realtime;
    #(period_ns / 4.0);
    word_sample = dac_now() - dac_base;
    lag = dac_iq === 1'b1 ? 0 : 1;

    // clk edges that may take it, counted from that edge
    if (edge_ns - before_ns <= SYNC_AFTER_NS)
      first_shift = -1;
    else if (clk_ns - edge_ns >= -SYNC_AFTER_NS)
      first_shift = 0;
    else
      first_shift = 1;
    last_shift = clk_ns - edge_ns > SYNC_BEFORE_NS ? 0 : 1;
    earliest = word_sample + (WRITE_CYCLES + lag + 1 + first_shift) / 2;
    latest = word_sample + (WRITE_CYCLES + lag + 1 + last_shift) / 2;
    last_before = word_sample + (WRITE_REGISTER_CYCLES + lag + last_shift) / 2;
  endtask

  // Start the frame so that its last data bit comes half a cycle ahead of the clk edge that
  // launches the Q word five samples before the stated one (q_word), or the I word four samples
  // before it (i_word), or in the middle of the synchronizer's window ahead of that I word (window).
  // The first two put the write in force from the stated sample alone, the third from it or the next.
  task automatic wait_write_start(input int sample, input logic [15:0] address, input string placement = "q_word");
    realtime frame_ns;
    realtime ahead_ns;
    realtime edge_ns;
    realtime start_ns;
    int lead;
    int shown_at;

    // wait for a DAC sample far enough ahead of the write
    frame_ns = (2 * WRITE_FRAME_BITS - 1) * spi.half_ns;
    lead = (WRITE_CYCLES + 2) / 2 + int'($ceil(frame_ns / (2.0 * period_ns))) + 1;
    while (dac_index - dac_base < sample - lead)
      @(negedge clk);
    shown_at = dac_index - dac_base;

    // reckon the launching clk edge from that sample's I word, and snap it to the clk edges seen
    edge_ns = dac_i_time + 2.0 * period_ns * (sample - shown_at) - (WRITE_CYCLES + 1.5) * period_ns;
    ahead_ns = period_ns / 2.0;
    if (placement != "q_word")
      edge_ns += period_ns;
    if (placement == "window")
      ahead_ns = (SYNC_BEFORE_NS - SYNC_AFTER_NS) / 2.0;
    edge_ns = clk_rise_ns + period_ns * $floor((edge_ns - clk_rise_ns) / period_ns + 0.5);
    start_ns = edge_ns - ahead_ns - frame_ns;
    if (start_ns < $realtime) begin
      miss($sformatf("%s: write of %04h meant for sample %0d could not start before DAC sample %0d", scenario,
                     address, sample, shown_at));
      start_ns = $realtime;
    end
    #(start_ns - $realtime);
  endtask

  // Send a write started by wait_write_start and check at the pins where it fell
  task automatic timed_write(input int sample, input logic [15:0] address, input logic [31:0] value,
                             output realtime edge_ns, output int last_before, input string placement = "q_word");
    int earliest;
    int latest;
    fork
      write_in_force(edge_ns, earliest, latest, last_before);
      reg_write(address, value);
    join
    if (earliest != sample || latest != (placement == "window" ? sample + 1 : sample))
      miss($sformatf("%s: the last data bit of the write of %04h at %0.1f ns puts it in force from sample %s, the vectors from %0d%s",
                     scenario, address, edge_ns,
                     earliest == latest ? $sformatf("%0d", earliest) : $sformatf("%0d or %0d", earliest, latest), sample,
                     placement == "window" ? $sformatf(" or %0d", sample + 1) : ""));
  endtask

  task automatic run_write(input int sample, input logic [15:0] address, input logic [31:0] value,
                           input string placement);
    realtime edge_ns;
    int last_before;
    wait_write_start(sample, address, placement);
    timed_write(sample, address, value, edge_ns, last_before, placement);
    note($sformatf("%s: %04h written with %08h during the run, last data bit at %0.1f ns (%s), in force from sample %0d%s",
                   scenario, address, value, edge_ns, placement, sample,
                   placement == "window" ? $sformatf(" or %0d", sample + 1) : ""));
  endtask

  // Scenarios run in one process, so that the code exists once
  string scenario_name = "";
  bit scenario_traffic = 1'b0;
  int scenario_cut = -1;
  bit scenario_go = 1'b0;

  // A cut of n ends a first run with rst_n at the falling edge that takes the I word of sample n
  task automatic run_scenario(input string name, input bit host_traffic, input int cut = -1);
    scenario_name = name;
    scenario_traffic = host_traffic;
    scenario_cut = cut;
    scenario_go = 1'b1;
    wait (!scenario_go);
  endtask

  initial begin
    forever begin
      wait (scenario_go);
      scenario_body(scenario_name, scenario_traffic, scenario_cut);
      scenario_go = 1'b0;
    end
  end

  task automatic scenario_body(input string name, input bit host_traffic, input int cut);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [23:0] rx_file[$];
    logic [23:0] clean_file[$];
    int write_samples[$];
    logic [15:0] write_addresses[$];
    logic [31:0] write_values[$];
    string write_placements[$];
    longint started;
    int count;

    scenario = name;
    reset_monitors();
    load_writes({"tests/cases/", name, "_regs.txt"}, addresses, values);
    load_run_writes({"tests/cases/", name, "_writes.txt"}, write_samples, write_addresses, write_values,
                    write_placements);
    load_dac({"tests/cases/", name, "_dac.hex"});
    load_hex({"tests/cases/", name, "_rx.hex"}, rx_file);
    load_hex({"tests/cases/", name, "_clean.hex"}, clean_file);
    count = dac_expected.size();
    if (count < 2 || rx_file.size() != count || clean_file.size() != count || addresses.size() == 0) begin
      miss($sformatf("%s: vector files missing or of unequal length", name));
      return;
    end
    dac_write_samples = write_samples;
    dac_span_shown = -1;
    dac_first = 0;
    while (dac_first < count - 1 && dac_expected[dac_first] == 0)
      dac_first++;
    for (int k = 0; k < dac_first; k++)
      if (rx_file[k] != '0) begin
        miss($sformatf("%s: receive sample %0d is due before the first nonzero DAC word shows", name, k));
        return;
      end

    rx_mode = RX_IDLE;
    clean_mode = CLEAN_IDLE;
    chip_reset();
    dac_times = new[count];

    // first run, cut short by rst_n
    if (cut >= 0) begin
      dac_armed = 1'b1;
      apply_writes(addresses, values);
      for (int n = 0; n < 20000 && !(dac_aligned && dac_index - dac_base >= cut); n++)
        @(negedge clk);
      if (dac_index - dac_base != cut) begin
        miss($sformatf("%s: sample %0d of the first run not seen", name, cut));
        return;
      end
      note($sformatf("%s: first run cut by rst_n after %0d samples, %0d compared, %0d differ", name, cut, dac_compared,
                     dac_wrong));
      reset_monitors();
      dac_times = new[count];
      pulse_rst();
      #(100.0);

      // the memories keep their words through rst_n, so the second run writes registers alone
      for (int n = addresses.size() - 1; n >= 0; n--)
        if (addresses[n] >= CODE_WINDOW && addresses[n] <= RAMP_WINDOW + 16'hFF) begin
          addresses.delete(n);
          values.delete(n);
        end
    end

    started = cycle;
    rx_vector = rx_file;
    clean_expected = clean_file;
    clean_start = -1;
    foreach (clean_file[n])
      if (clean_start < 0 && clean_file[n] != '0)
        clean_start = n;
    rx_mode = RX_STEP;
    clean_mode = CLEAN_FILE;
    dac_armed = 1'b1;
    apply_writes(addresses, values);
    note($sformatf("%s: %0d writes sent in %0d cycles", name, addresses.size(), cycle - started));

    for (int n = 0; n < 20000 && !dac_aligned; n++)
      @(posedge clk);
    if (!dac_aligned) begin
      miss($sformatf("%s: no nonzero DAC sample within 20000 cycles of the last write", name));
      return;
    end
    clean_armed = 1'b1;
    note($sformatf("%s: transmit sample %0d on the DAC bus, comparing %0d samples", name, dac_first, count));

    if (host_traffic)
      ramp_traffic(addresses, values);
    foreach (write_samples[w])
      run_write(write_samples[w], write_addresses[w], write_values[w], write_placements[w]);

    while (dac_index - dac_base < count + 100)
      @(posedge clk);
    if (dac_in_span)
      end_case_span(count - 1);
    if (dac_compared != count - dac_first)
      miss($sformatf("%s: %0d of %0d DAC samples compared", name, dac_compared, count - dac_first));
    if (clean_start >= 0 && clean_compared != count - clean_from)
      miss($sformatf("%s: %0d of %0d cleaned samples compared", name, clean_compared, count - clean_from));
    note($sformatf("%s: %0d DAC and %0d cleaned samples compared, %0d and %0d differ, cleaned %0.1f cycles behind", name,
                   dac_compared, clean_compared, dac_wrong, clean_wrong, clean_latency / period_ns));
    rx_mode = RX_IDLE;
    clean_mode = CLEAN_IDLE;
    dac_armed = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // workload: four channels pulsing, canceller adapting

  task automatic test_workload();
    realtime dac_rate;
    realtime clean_rate;
    longint  period_ps;
    longint  dac_span_ps;
    longint  clean_span_ps;
    run_scenario("workload", 1'b1);
    if (dac_compared < 2 || clean_compared < 2)
      return;
    // Spans in whole picoseconds, the time precision, so that the floating
    // point of times with delays does not add a fraction to an exact span
    period_ps     = longint'($floor(period_ns * 1000.0 + 0.5));
    dac_span_ps   = longint'($floor((dac_last_ns - dac_first_ns) * 1000.0 + 0.5));
    clean_span_ps = longint'($floor((clean_last_ns - clean_first_ns) * 1000.0 + 0.5));
    dac_rate = real'(dac_span_ps) / real'(period_ps) / real'(dac_compared - 1);
    clean_rate = real'(clean_span_ps) / real'(period_ps) / real'(clean_compared - 1);
    $display("FIGURE dac_cycles_per_sample %0.3f", dac_rate);
    $display("FIGURE clean_cycles_per_sample %0.3f", clean_rate);
    $display("FIGURE workload_from_ns %0.1f", dac_first_ns);
    $display("FIGURE workload_to_ns %0.1f", dac_last_ns);
    $display("FIGURE cycles %0d", cycle);
    if (dac_span_ps > 2 * period_ps * longint'(dac_compared - 1) || clean_span_ps > 2 * period_ps * longint'(clean_compared - 1))
      miss($sformatf("sample rate: %0.3f and %0.3f cycles per sample, the buses carry one every 2", dac_rate, clean_rate));
  endtask

  // ---------------------------------------------------------------------------
  // delays and channels: model scenarios one after another

  task automatic test_delays();
    run_scenario("cancel_delay255", 1'b0);
    run_scenario("cancel_delay0", 1'b0);
    run_scenario("cancel_delay1", 1'b0);
    run_scenario("cancel_fixed", 1'b0);
    run_scenario("cancel_saturation", 1'b0);
    delay_range(254);
  endtask

  // Leakage at the largest usable DELAY, cancelled by a fixed tap while the receive clock runs fast
  task automatic delay_range(input int delay);
    logic [31:0] words[$];
    logic [31:0] value;
    int pairing;
    int receive;
    int core;
    int drops;
    int level;
    int fast_residuals;

    rx_mode = RX_IDLE;
    clean_mode = CLEAN_IDLE;
    chip_reset();
    words = '{32'h0000FFFF};
    spi.write_burst(RAMP_WINDOW + 16'hFF, words);
    words = '{32'h00004000};
    spi.write_burst(RAMP_WINDOW, words);
    words = '{32'h1, 32'h0A3D70A4, 32'h0, 32'h40000000, 32'd1023, 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(16'h0020, words);

    // tap 1 equal to the leakage
    load_pairing(pairing);
    dac_expected.delete();
    dac_cases.delete();
    leak_re = -21000;
    leak_im = 9000;
    leak_lag = delay + pairing + 1;
    words = '{32'h0, 32'h0, 32'(leak_re), 32'(leak_im)};
    spi.write_burst(COEFFICIENTS, words);
    reg_write(CANCEL_CFG, 32'(delay));
    rx_sync = 1'b1;
    rx_mode = RX_LEAK;
    clean_mode = CLEAN_LEAK;
    reset_monitors();
    dac_armed = 1'b1;
    reg_write(CTRL, RUN | CANCEL_EN);
    for (int n = 0; n < 20000 && !dac_aligned; n++)
      @(posedge clk);
    if (!dac_aligned)
      miss("no nonzero DAC sample within 20000 cycles of RUN");

    // in step once the delay buffer holds the lag, then 2.5% fast
    wait_cycles(2 * leak_lag + 100);
    leak_check = 1'b1;
    slip_phase($sformatf("DELAY %0d in step", delay), 1.0, 100, receive, core);
    fork
      begin
        slip_phase($sformatf("DELAY %0d, receive clock 2.5%% fast", delay), 1.0 / 1.025, 12000, receive, core);
        fast_residuals = slip_residuals;
      end
      begin
        wait_cycles(8000);
        reg_read(RX_LEVEL, value);
        level = value;
        if (value < 5 || value > 8)
          miss($sformatf("RX_LEVEL %0d at DELAY %0d with a fast receive clock, the FIFO runs near full", value, delay));
      end
    join
    reg_read(SLIP_COUNT, value);
    drops = value[31:16];
    note($sformatf("DELAY %0d: %0d drops, RX_LEVEL %0d, %0d cleaned samples left a residual while the receive clock ran fast",
                   delay, drops, level, fast_residuals));
    if (drops < 100)
      miss($sformatf("DELAY %0d: %0d drops with a fast receive clock", delay, drops));
    if (fast_residuals > 8 * drops + 4)
      miss($sformatf("DELAY %0d: %0d cleaned samples left a residual across %0d drops", delay, fast_residuals, drops));
    leak_check = 1'b0;
    rx_mode = RX_IDLE;
    clean_mode = CLEAN_IDLE;
    reg_write(CTRL, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // cancel_step: a tap of either sign learned from reset at a large and a small MU_SHIFT

  task automatic test_cancel_step();
    string names[$] = '{"cancel_step_pos13", "cancel_step_neg13", "cancel_step_pos4", "cancel_step_neg4"};
    logic [31:0] coefficients[$];
    logic [31:0] seen[$];
    foreach (names[n]) begin
      string path;
      path = {"tests/cases/", names[n], ".json"};
      load_json_number(path, "residual_after", residual_from);
      load_json_number(path, "residual_within", residual_within);
      if (residual_from < 0 || residual_within < 0)
        miss($sformatf("%s: no residual bound", names[n]));
      residual_checked = 0;
      residual_wrong = 0;
      run_scenario(names[n], 1'b0);
      note($sformatf("%s: %0d cleaned samples from sample %0d on checked within +/-%0d LSB, %0d outside", names[n],
                     residual_checked, residual_from, residual_within, residual_wrong));
      if (residual_checked == 0)
        miss($sformatf("%s: no cleaned sample reached the residual bound", names[n]));
      residual_from = -1;

      // the channel is silent now, so the coefficients hold
      load_final_coefficients({"tests/cases/", names[n], "_summary.txt"}, coefficients);
      spi.read_burst(COEFFICIENTS, 2 * TAPS, seen);
      foreach (coefficients[j])
        check_word($sformatf("%s final coefficient, register %04h", names[n], COEFFICIENTS + 16'(j)), seen[j],
                   coefficients[j]);
      note($sformatf("%s: tap 0 read back as (%0d, %0d), the model ends at (%0d, %0d)", names[n], $signed(seen[0]),
                     $signed(seen[1]), $signed(coefficients[0]), $signed(coefficients[1])));
    end
  endtask

  task automatic test_channels();
    run_scenario("gold_prn1", 1'b0);
    run_scenario("memory_code", 1'b0);
    run_scenario("message_blocks", 1'b0);
    run_scenario("pulse_gate", 1'b0);
    run_scenario("channel_mix", 1'b0);
    // rst_n in the cycle of the code fetch at chip 32 of channels 0 and 2
    run_scenario("code_wrap", 1'b0, 61);
    // CODE_LEN and MEM_SEL written during a run
    run_scenario("fetch_shorten", 1'b0);
    run_scenario("fetch_lengthen", 1'b0);
    run_scenario("fetch_select", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // lengths: each length register written below its running count, then MSG_CFG and a message
  // word written while the encoder reads the next block

  task automatic test_lengths();
    run_scenario("length_code", 1'b0);
    run_scenario("length_slot", 1'b0);
    run_scenario("length_symbol", 1'b0);
    run_scenario("length_message", 1'b0);
    run_scenario("message_switch", 1'b0);
    run_scenario("message_write", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // field_timing: each channel field written during a run, in force from the sample of the interface's table

  task automatic test_field_timing();
    run_scenario("field_timing", 1'b0);
    run_scenario("field_envelope", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // scaling: each NCO's correction follows its own increment

  function automatic logic [31:0] scaled(input logic [31:0] increment, input logic [31:0] correction);
    logic signed [65:0] product;
    product = $signed({34'b0, increment}) * $signed({{34{correction[31]}}, correction});
    return 32'(product >>> 40);
  endfunction

  task automatic check_deltas(input int channel, input logic [31:0] carrier_inc, input logic [31:0] code_inc,
                              input logic [31:0] correction);
    logic [31:0] seen[$];
    spi.read_burst(16'h0020 + 16'(channel) * 16'h10 + CARRIER_DELTA, 2, seen);
    check_word($sformatf("channel %0d CARRIER_DELTA for a correction of %0d", channel, $signed(correction)),
               seen[0], scaled(carrier_inc, correction));
    check_word($sformatf("channel %0d CODE_DELTA for a correction of %0d", channel, $signed(correction)),
               seen[1], scaled(code_inc, correction));
  endtask

  task automatic test_scaling();
    logic [31:0] carrier_inc [4] = '{32'h1999999A, 32'hF851EB85, 32'hFFFFFFFF, 32'h00000001};
    logic [31:0] code_inc [4] = '{32'h40000000, 32'h10000000, 32'hFFFFFFFF, 32'h80000000};
    logic [31:0] corrections[$] = '{32'h12345678, 32'hDB975320, 32'h7FFFFFFF, 32'h80000000, 32'h00000400};
    logic [31:0] steps[$] = '{32'h0A5A5A5A, 32'hF0F0F0F0, 32'h13579BDF, 32'hE8642000, 32'h2468ACE0, 32'hC0000001,
                              32'h369CF258, 32'hFDB97531};
    logic [31:0] seen;
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] integ;

    // the model scenario, with the correction written before RUN
    run_scenario("delta_scaling", 1'b0);
    load_writes("tests/cases/delta_scaling_regs.txt", addresses, values);
    integ = 32'h0;
    foreach (addresses[n]) begin
      if (addresses[n] == LOOP_INTEG)
        integ = values[n];
      for (int channel = 0; channel < 2; channel++) begin
        if (addresses[n] == 16'h0020 + 16'(channel) * 16'h10 + CARRIER_INC)
          carrier_inc[channel] = values[n];
        if (addresses[n] == 16'h0020 + 16'(channel) * 16'h10 + CODE_INC)
          code_inc[channel] = values[n];
      end
    end
    expect_reg(LOOP_INTEG, integ, "after the scenario");
    expect_reg(LOOP_CORR, integ, "equal to the written LOOP_INTEG");
    for (int channel = 0; channel < 2; channel++)
      check_deltas(channel, carrier_inc[channel], code_inc[channel], integ);

    // all four channels over a range of corrections
    reg_write(16'h0041, carrier_inc[2]);
    reg_write(16'h0043, code_inc[2]);
    reg_write(16'h0051, carrier_inc[3]);
    reg_write(16'h0053, code_inc[3]);
    foreach (corrections[n]) begin
      reg_write(LOOP_INTEG, corrections[n]);
      wait_cycles(100);
      expect_reg(LOOP_CORR, corrections[n], "equal to the written LOOP_INTEG");
      for (int channel = 0; channel < 4; channel++)
        if (channel < 2 || n == 2 || n == 3)
          check_deltas(channel, carrier_inc[channel], code_inc[channel], corrections[n]);
    end
    note($sformatf("deltas checked for %0d corrections", corrections.size() + 1));

    // each of eight corrections must be in force 400 cycles after its write
    // The writes are 1,840 cycles apart, 57.5 products of 32 cycles, so each
    // change meets the shared multiplier one product further into its round of eight.
    @(negedge clk);
    foreach (steps[n]) begin
      realtime written;
      realtime pause;
      written = $realtime;
      reg_write(LOOP_INTEG, steps[n]);
      // end the read's address 400 cycles after the write's last bit
      pause = written + 6937.5 - 2937.5 + 400.0 * period_ns - $realtime;
      #(pause);
      reg_read(16'h0020 + CARRIER_DELTA, seen);
      check_word($sformatf("channel 0 CARRIER_DELTA 400 cycles after a write of LOOP_INTEG %08h", steps[n]),
                 seen, scaled(carrier_inc[0], steps[n]));
      pause = written + 1840.0 * period_ns - $realtime;
      #(pause);
    end
    for (int channel = 0; channel < 4; channel++)
      check_deltas(channel, carrier_inc[channel], code_inc[channel], steps[steps.size() - 1]);
    note($sformatf("deltas read 400 cycles after each of %0d corrections", steps.size()));
  endtask

  // ---------------------------------------------------------------------------
  // spi: registers, windows and frames

  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
  } field_t;

  task automatic check_burst(input logic [15:0] address, input logic [31:0] expected[$], input string what);
    logic [31:0] seen[$];
    spi.read_burst(address, expected.size(), seen);
    foreach (expected[n])
      check_word($sformatf("%s, register %04h", what, address + 16'(n)), seen[n], expected[n]);
  endtask

  task automatic test_spi();
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [31:0] seen[$];
    logic [31:0] value;
    logic [7:0] bytes[$];
    field_t global_fields[$] = '{
      '{CTRL, 32'h7F}, '{IRQ_EN, 32'h1F}, '{CANCEL_CFG, 32'hFFF}, '{DSC_CTRL, 32'h001F1F03},
      '{SEC_CYCLES, 32'hFFFFFFFF}, '{PPS_MIN_WIDTH, 32'hFFFF}, '{PPS_WINDOW, 32'hFFFFFF},
      '{PPS_OUT_WIDTH, 32'hFFFFFFFF}, '{EPOCH_CYCLES, 32'hFFFFFFFF}, '{LOOP_INTEG, 32'hFFFFFFFF}};
    logic [31:0] channel_masks [12] = '{32'hFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h3FFF, 32'hFF,
                                        32'hFFFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'h7F7F};
    logic [31:0] patterns [4] = '{32'hFFFFFFFF, 32'hA5C396E1, 32'h5A3C691E, 32'h0F1E2D3C};
    logic [15:0] unmapped[$] = '{16'h0007, 16'h0012, 16'h001F, 16'h002E, 16'h0070, 16'h0088, 16'h00FF,
                                 16'h0100, 16'h0FFF, 16'h2500, 16'h3000, 16'hFFFF};
    logic [15:0] window_base [9] = '{16'h1000, 16'h1400, 16'h1800, 16'h1C00, 16'h2000, 16'h2100, 16'h2200,
                                     16'h2300, 16'h2400};
    logic [7:0] commands [4] = '{8'h00, 8'h01, 8'h0B, 8'hFF};
    logic [15:0] window_size [9] = '{16'h400, 16'h400, 16'h400, 16'h400, 16'h100, 16'h100, 16'h100,
                                     16'h100, 16'h100};

    // reset values
    expected = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0, 0, 100000000, 1000, 10000, 10000000, 100000, 0, 0, 0, 0};
    check_burst(ID, expected, "reset value");
    for (int channel = 0; channel < 4; channel++) begin
      expected = '{0, 0, 0, 0, 0, 32'h62, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      check_burst(16'h0020 + 16'(channel) * 16'h10, expected, $sformatf("channel %0d reset value", channel));
    end
    expected = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    check_burst(COEFFICIENTS, expected, "coefficient reset value");
    note("reset values read");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hFFFFFFFF);
      expect_reg(unmapped[n], 32'h0, "unmapped");
    end

    // read-write registers, two patterns each
    for (int p = 0; p < 2; p++) begin
      expected.delete();
      foreach (global_fields[n]) begin
        reg_write(global_fields[n].address, patterns[p] ^ 32'(n));
        expected.push_back((patterns[p] ^ 32'(n)) & global_fields[n].mask);
      end
      foreach (global_fields[n])
        expect_reg(global_fields[n].address, expected[n], "read back");
    end
    for (int channel = 0; channel < 4; channel++) begin
      logic [15:0] base;
      base = 16'h0020 + 16'(channel) * 16'h10;
      words.delete();
      expected.delete();
      for (int n = 0; n < 12; n++) begin
        words.push_back(patterns[channel] ^ (32'h00010001 * n));
        expected.push_back(words[n] & channel_masks[n]);
      end
      spi.write_burst(base, words);
      check_burst(base, expected, $sformatf("channel %0d read back", channel));
      words.delete();
      for (int n = 0; n < 12; n++)
        words.push_back(0);
      spi.write_burst(base, words);
    end
    note("read-write registers read back");

    // coefficients: 18 bits, sign-extended
    words = '{32'h0001FFFF, 32'h00020000, 32'h12345678, 32'hFFFFFFFF, 32'h0003FFFE, 32'h7FFC0001, 32'h00000000,
              32'hDEADBEEF, 32'h0003FFFF};
    expected = '{32'h0001FFFF, 32'hFFFE0000, 32'h00005678, 32'hFFFFFFFF, 32'hFFFFFFFE, 32'h00000001, 32'h00000000,
                 32'h0001BEEF, 32'h0};
    for (int n = 2 * TAPS; n < expected.size(); n++)
      expected[n] = 32'h0;
    spi.write_burst(COEFFICIENTS, words);
    check_burst(COEFFICIENTS, expected, "coefficient read back");

    // read-only registers ignore writes
    chip_reset();
    reg_write(LOOP_INTEG, 32'h00C0FFEE);
    expect_reg(LOOP_CORR, 32'h00C0FFEE, "equal to the written LOOP_INTEG");
    reg_write(LOOP_INTEG, 32'h0);
    reg_write(ID, 32'h0);
    reg_write(RX_LEVEL, 32'hF);
    reg_write(LOOP_ERR, 32'h1234);
    reg_write(LOOP_CORR, 32'h5678);
    reg_write(16'h002C, 32'hFFFFFFFF);
    reg_write(16'h003D, 32'hFFFFFFFF);
    reg_write(STATUS, 32'hFFFFFFFF);
    expected = '{ID_VALUE, 0, 0, 0, 0, 0, 0};
    check_burst(ID, expected, "after writes to read-only registers");
    expect_reg(LOOP_ERR, 32'h0, "after a write");
    expect_reg(LOOP_CORR, 32'h0, "after a write");
    expect_reg(16'h002C, 32'h0, "CARRIER_DELTA after a write");
    expect_reg(16'h003D, 32'h0, "CODE_DELTA after a write");
    note("read-only registers checked");

    // W1C status bit and interrupt, from a short 1PPS pulse
    reg_write(PPS_MIN_WIDTH, 32'd10);
    reg_write(IRQ_EN, PPS_SHORT);
    if (irq !== 1'b0)
      miss("irq high with STATUS clear");
    pps_pulse(cycle + 5, 3);
    wait_cycles(30);
    expect_bits(STATUS, 32'h1F, PPS_SHORT, "after a short 1PPS pulse");
    if (irq !== 1'b1)
      miss("irq low with PPS_SHORT set and enabled");
    reg_write(IRQ_EN, 32'h1B);
    if (irq !== 1'b0)
      miss("irq high with PPS_SHORT set but not enabled");
    reg_write(IRQ_EN, PPS_SHORT);
    reg_write(STATUS, 32'h0);
    expect_bits(STATUS, 32'h1F, PPS_SHORT, "after writing 0");
    reg_write(STATUS, 32'h1B);
    expect_bits(STATUS, 32'h1F, PPS_SHORT, "after writing 1 to the other bits");
    reg_write(STATUS, PPS_SHORT);
    expect_bits(STATUS, 32'h1F, 32'h0, "after writing 1 to PPS_SHORT");
    if (irq !== 1'b0)
      miss("irq still high after PPS_SHORT was cleared");
    reg_write(IRQ_EN, 32'h0);
    note("status clearing and interrupt checked");

    // memory windows: both ends of each
    foreach (window_base[m]) begin
      logic [15:0] top;
      logic [31:0] mask;
      mask = window_base[m] == RAMP_WINDOW ? 32'hFFFF : 32'hFFFFFFFF;
      top = window_base[m] + window_size[m] - 16'h2;
      words = '{32'hC0DE0000 ^ 32'(m), 32'h3FA5A500 ^ 32'(m)};
      spi.write_burst(window_base[m], words);
      words = '{32'h96969696 ^ 32'(m << 8), 32'h0F0F0F0F ^ 32'(m << 16)};
      spi.write_burst(top, words);
      spi.read_burst(window_base[m], 2, seen);
      check_word($sformatf("window word %04h", window_base[m]), seen[0], (32'hC0DE0000 ^ 32'(m)) & mask);
      check_word($sformatf("window word %04h", window_base[m] + 16'h1), seen[1], (32'h3FA5A500 ^ 32'(m)) & mask);
      spi.read_burst(top, 2, seen);
      check_word($sformatf("window word %04h", top), seen[0], (32'h96969696 ^ 32'(m << 8)) & mask);
      check_word($sformatf("window word %04h", top + 16'h1), seen[1], (32'h0F0F0F0F ^ 32'(m << 16)) & mask);
    end
    note("memory windows written and read at both ends");

    // bursts across window boundaries
    words = '{32'h11112222, 32'h33334444};
    spi.write_burst(16'h13FF, words);
    spi.write_burst(16'h23FF, words);
    expect_reg(16'h13FF, 32'h11112222, "code memory 0, last word, from a burst");
    expect_reg(16'h1400, 32'h33334444, "code memory 1, first word, from a burst");
    spi.read_burst(16'h23FF, 2, seen);
    check_word("message memory 3, last word, from a burst", seen[0], 32'h11112222);
    check_word("ramp entry 0 from a burst", seen[1], 32'h4444);

    // a long burst and a long read
    words.delete();
    for (int n = 0; n < 24; n++)
      words.push_back(32'h01234567 * (n + 1));
    spi.write_burst(16'h2010, words);
    spi.read_burst(16'h2010, 24, seen);
    foreach (words[n])
      check_word($sformatf("message memory 0 word %0d from a long burst", 16 + n), seen[n], words[n]);
    note("bursts checked");

    // frames cut short and foreign commands are discarded
    reg_write(PPS_WINDOW, 32'h00000111);
    bytes = '{8'h02, 8'h00, PPS_WINDOW[7:0], 8'h00, 8'h00, 8'h02, 8'h22};
    spi.raw_frame(bytes, 6 * 8 + 7);
    expect_reg(PPS_WINDOW, 32'h00000111, "after a write cut one bit short");
    spi.raw_frame(bytes, 4 * 8);
    expect_reg(PPS_WINDOW, 32'h00000111, "after a write cut after one data byte");
    bytes = '{8'h02, 8'h00, PPS_WINDOW[7:0], 8'h00, 8'h00, 8'h03, 8'h33, 8'h00, 8'h00, 8'h04, 8'h44};
    spi.raw_frame(bytes, 9 * 8);
    expect_reg(PPS_WINDOW, 32'h00000333, "first word of a burst cut in its second word");
    expect_reg(PPS_OUT_WIDTH, 32'd10000000, "second word of a burst cut short");
    foreach (commands[n]) begin
      bytes = '{commands[n], 8'h00, PPS_WINDOW[7:0], 8'h00, 8'h00, 8'h05, 8'h55};
      spi.raw_frame(bytes, 7 * 8);
    end
    expect_reg(PPS_WINDOW, 32'h00000333, "after frames with other commands");
    bytes = '{8'h03, 8'h00, ID[7:0], 8'h00, 8'h00, 8'h00};
    spi.raw_frame(bytes, 5 * 8 + 3);
    bytes = '{8'h02};
    spi.raw_frame(bytes, 1);
    spi.raw_frame(bytes, 0);
    expect_reg(ID, ID_VALUE, "after a read cut short and frames of one and no bits");
    reg_write(PPS_WINDOW, 32'd10000);
    note($sformatf("frames checked, %0d frames in all", spi.frames));
  endtask

  // ---------------------------------------------------------------------------
  // bist: March C- through the TAP

  task automatic test_bist();
    logic [63:0] seen;
    logic [3:0] captured;
    logic [11:0] status;
    longint start;
    longint updated;
    longint done_at;
    longint captured_at;
    realtime offsets[$] = '{-30.0, 0.0, 10.0, 700.0};
    logic [3:0] bypass_codes [4] = '{4'b1111, 4'b0000, 4'b0101, 4'b1010};
    logic [31:0] words[$];
    logic [15:0] window_words [9] = '{16'h1005, 16'h1405, 16'h1805, 16'h1C05, 16'h2005, 16'h2105, 16'h2205,
                                      16'h2305, 16'h2405};
    bit tms_steps[$];
    bit tdi_steps[$];
    bit tdo_steps[$];

    // memories hold known words before the test
    probe_write(32'h5EED0001);

    // identification and bypass
    jtag.reset_by_tms();
    expect_idcode("after Test-Logic-Reset");
    tap_ir(IR_IDCODE);
    expect_idcode("selected by its code");
    foreach (bypass_codes[n]) begin
      tap_ir(bypass_codes[n]);
      jtag.scan_dr(9, 64'h1A5, seen);
      if (seen[8:0] !== 9'h14A)
        miss($sformatf("bypass under instruction %04b shifted out %03h, expected 14a", bypass_codes[n], seen[8:0]));
    end
    note("IDCODE and BYPASS checked");

    // IDCODE through Pause-DR, and an instruction through Pause-IR
    tap_ir(IR_BIST_STATUS);
    tap_paused(1'b1, 4, 2, {60'h0, IR_IDCODE}, seen);
    if (seen[3:0] !== 4'b0001)
      miss($sformatf("instruction register captured %04b across Pause-IR, expected 0001", seen[3:0]));
    tap_paused(1'b0, 32, 13, 64'h0, seen);
    check_word("IDCODE shifted across Pause-DR", seen[31:0], IDCODE_VALUE);

    // Capture-DR straight to Exit1-DR, then Pause-DR and Update-DR with nothing shifted
    tms_steps = '{1, 0, 1, 0, 0, 1, 1, 0};
    tdi_steps = '{0, 0, 0, 0, 0, 0, 0, 0};
    jtag.clocks(tms_steps, tdi_steps, tdo_steps);
    expect_idcode("after a scan with nothing shifted");
    note("Pause-DR and Pause-IR paths checked");

    // run, with host traffic that the memories must drop
    start = cycle;
    bist_start();
    updated = cycle;
    fork
      bist_wait(start + 30000, status, captured_at);
      begin
        wait_cycles(600);
        expect_reg(probe_address[0], 32'h0, "read during the memory test");
        foreach (window_words[n]) begin
          reg_write(window_words[n], 32'hDEADBEEF);
          if (n == 3)
            expect_reg(ID, ID_VALUE, "read during the memory test");
        end
        expect_reg(probe_address[4], 32'h0, "read during the memory test");
      end
    join
    done_at = cycle;
    check_word("BIST_STATUS at the end of the test", {20'h0, status}, 32'h001);
    $display("FIGURE bist_cycles %0d", done_at - start);
    note($sformatf("memory test done after %0d cycles with TAP traffic, status %03h", done_at - start, status));
    if (done_at - start >= 20000)
      miss($sformatf("memory test took %0d cycles with TAP traffic, the limit is 20000", done_at - start));
    // Update-DR comes about 1.5 TCK cycles before bist_start returns, hence the margin of 20 cycles
    if (captured_at - updated < 10240 - 20)
      miss($sformatf("memory test reported done %0d cycles after its start, March C- needs 10240", captured_at - updated));
    if (captured_at - updated > 10300 + 200)
      miss($sformatf("memory test still running %0d cycles after its start, the limit is 10300", captured_at - updated - 200));
    foreach (probe_address[n])
      expect_reg(probe_address[n], 32'h0, "after the memory test");
    foreach (window_words[n])
      expect_reg(window_words[n], 32'h0, "written during the memory test");

    // TAP reset in each cycle of a status read
    for (int m = 0; m < 17; m++) begin
      fork
        jtag.scan_dr(12, 64'h0, seen);
        begin
          #(real'(m) * 100.0 + 60.0);
          jtag.pulse_trst(50.0);
        end
      join
      jtag.reset_by_tms();
      expect_idcode($sformatf("after jtag_trst_n in cycle %0d of a status read", m));
      tap_ir(IR_BIST_STATUS);
      bist_status(status);
      check_word($sformatf("BIST_STATUS after jtag_trst_n in cycle %0d of a status read", m), {20'h0, status}, 32'h001);
    end
    note("jtag_trst_n swept across a status read");

    // chip reset around the capture of a status read
    foreach (offsets[n]) begin
      // the last test runs with all channels fetching, whose accesses the memories must drop
      if (n == offsets.size() - 1) begin
        for (int channel = 0; channel < 4; channel++) begin
          words = '{32'h13 | (32'(channel) << 2), 32'h0, 32'h0, 32'h80000000, 32'd100};
          spi.write_burst(16'h0020 + 16'(channel) * 16'h10, words);
          reg_write(16'h002A + 16'(channel) * 16'h10, 32'h1);
        end
        reg_write(CTRL, RUN);
      end
      bist_start();
      bist_wait(cycle + 30000, status, captured_at);
      if (status !== 12'h001)
        miss($sformatf("BIST_STATUS %03h after a repeated memory test", status));
      fork
        jtag.scan_dr(12, 64'h0, seen);
        begin
          #(250.0 + offsets[n]);
          pulse_rst();
        end
      join
      if (offsets[n] < 0.0 && seen[11:0] !== 12'h000)
        miss($sformatf("BIST_STATUS %03h when rst_n fell %0.0f ns before the capture, expected 000", seen[11:0], -offsets[n]));
      else if (offsets[n] > 0.0 && seen[11:0] !== 12'h001)
        miss($sformatf("BIST_STATUS %03h when rst_n fell %0.0f ns after the capture, expected 001", seen[11:0], offsets[n]));
      else if (seen[11:0] !== 12'h000 && seen[11:0] !== 12'h001)
        miss($sformatf("BIST_STATUS %03h when rst_n fell at the capture, expected 000 or 001", seen[11:0]));
      #(100.0);
      bist_status(status);
      check_word("BIST_STATUS after rst_n", {20'h0, status}, 32'h000);
    end
    probe_write(32'h7A110000);
    wait_cycles(2500);
    probe_check(32'h7A110000, "after rst_n ended a memory test (no new test may follow)");
    note("rst_n swept across a status read");

    // Two more tests, with every code memory fetching a word in every other cycle.
    // They start in cycles of opposite parity, so that one of them meets a fetch
    // in its start cycle and in its last cycle in each code memory.
    for (int channel = 0; channel < 4; channel++) begin
      words = '{32'h13 | (32'(channel) << 2), 32'h0, 32'h0, 32'hFFFFFFFF, 32'd1};
      spi.write_burst(16'h0020 + 16'(channel) * 16'h10, words);
      reg_write(16'h002A + 16'(channel) * 16'h10, 32'h1);
    end
    reg_write(CTRL, RUN);
    wait_cycles(1100);
    for (int parity = 0; parity < 2; parity++) begin
      tap_ir(IR_BIST_CTRL);
      jtag.scan_dr(1, 64'h0, seen);
      @(posedge clk);
      if (cycle % 2 != parity)
        @(posedge clk);
      bist_start();
      bist_wait(cycle + 30000, status, captured_at);
      check_word($sformatf("BIST_STATUS of a test started in an %s cycle with fetches in every other cycle",
                           parity ? "odd" : "even"), {20'h0, status}, 32'h001);
    end
    reg_write(CTRL, 32'h0);
    note("memory tests with a code fetch in every other cycle");
  endtask

  // ---------------------------------------------------------------------------
  // resets: each alone in mid-traffic, together, and swept across a FIFO transfer

  task automatic test_resets();
    logic [63:0] seen;
    logic [31:0] value;
    logic [11:0] status;
    logic [31:0] words[$];
    logic [31:0] coefficients[$];

    // first frame 100 ns after the power-up reset, with the TAP never reset
    reg_write(PPS_WINDOW, 32'h00ABCDEF);
    expect_reg(PPS_WINDOW, 32'h00ABCDEF, "written in the first frame after rst_n");

    // receive pattern through to the cleaned bus
    rx_mode = RX_COUNT;
    clean_mode = CLEAN_PASS;
    open_gap();
    expect_resume("power-up");
    note("receive pattern on the cleaned bus");

    // TAP reset alone, IDCODE read in the first TCK cycle after it
    jtag.pulse_trst(50.0);
    jtag.step(1'b0);
    expect_idcode("in the first cycle after jtag_trst_n");

    // R3: rst_n during a memory test, and none may follow it
    probe_write(32'h0BAD0001);
    bist_start();
    wait_cycles(300);
    expect_reg(probe_address[0], 32'h0, "read while the memory test runs");
    open_gap();
    pulse_rst();
    #(100.0);
    expect_reg(ID, ID_VALUE, "read in the first frame after rst_n");
    expect_resume("rst_n during a memory test");
    probe_write(32'h0BAD0002);
    wait_cycles(2500);
    probe_check(32'h0BAD0002, "after rst_n with BIST_CTRL set (no memory test may follow)");
    note("rst_n with BIST_CTRL set started no memory test");

    // rst_n kept the instruction and cleared BIST_CTRL, so a 1 shifted in now starts a test
    jtag.scan_dr(1, 64'h1, seen);
    wait_cycles(300);
    expect_reg(probe_address[0], 32'h0, "read after BIST_CTRL was set again following rst_n (a memory test must run)");
    tap_ir(IR_BIST_STATUS);
    bist_status(status);
    check_word("BIST_STATUS while the new memory test runs", {20'h0, status}, 32'h000);

    // rst_n alone in mid-traffic: a write frame, a TAP scan and the receive stream
    fork
      begin
        words = '{32'h00111111, 32'h00222222};
        spi.write_burst(PPS_WINDOW, words);
      end
      begin
        #(5.0 * 8.0 * 125.0 + 30.0);
        open_gap();
        pulse_rst();
      end
      begin
        #(200.0);
        tap_ir(IR_IDCODE);
        expect_idcode("across rst_n");
      end
    join
    expect_reg(PPS_WINDOW, 32'd10000, "after a write frame that rst_n cut");
    expect_reg(PPS_OUT_WIDTH, 32'd10000000, "after a burst that continued through rst_n");
    expect_resume("rst_n in mid-traffic");
    note("rst_n alone in mid-traffic");

    // RX_RESET alone with a run in progress
    words = '{32'h0000FFFF};
    spi.write_burst(RAMP_WINDOW + 16'hFF, words);
    words = '{32'h00004000};
    spi.write_burst(RAMP_WINDOW, words);
    words = '{32'h1, 32'h0F5C28F6, 32'h0, 32'h40000000, 32'd1023, 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(16'h0020, words);
    coefficients = '{32'h00012345, 32'hFFFE1234, 32'h00000100, 32'hFFFFFF00, 32'h0001FFFF, 32'hFFFE0000,
                     32'h00000001, 32'hFFFFFFFF};
    while (coefficients.size() > 2 * TAPS)
      coefficients.pop_back();
    spi.write_burst(COEFFICIENTS, coefficients);
    reset_monitors();
    dac_armed = 1'b1;
    reg_write(CTRL, RUN);
    for (int n = 0; n < 20000 && !dac_aligned; n++)
      @(posedge clk);
    if (!dac_aligned)
      miss("no nonzero DAC sample within 20000 cycles of RUN");
    dac_armed = 1'b0;
    dac_watch_live = 1'b1;
    dac_dead = 0;
    expect_bits(STATUS, RX_READY, RX_READY, "RX_READY before RX_RESET");
    open_gap();
    reg_write(CTRL, RUN | RX_RESET);
    wait_cycles(20);
    pass_zero_only = 1'b1;
    expect_bits(STATUS, RX_READY, 32'h0, "RX_READY while RX_RESET is set");
    fork
      reg_write(CTRL, RUN);
      begin
        @(negedge spi.cs_n);
        repeat (56) @(posedge spi.sclk);
        pass_zero_only = 1'b0;
      end
    join
    expect_resume("RX_RESET");
    expect_bits(STATUS, RX_READY, RX_READY, "RX_READY after RX_RESET");
    check_burst(COEFFICIENTS, coefficients, "coefficient after RX_RESET");
    dac_watch_live = 1'b0;
    if (dac_dead != 0)
      miss($sformatf("%0d DAC samples with a zero word while RX_RESET was used, the run must continue", dac_dead));
    note("RX_RESET alone with a run in progress");

    // TAP reset alone in mid-scan, with host and receive traffic going on
    fork
      begin
        tap_ir(IR_IDCODE);
        jtag.scan_dr(32, 64'h0, seen);
      end
      begin
        #(1200.0);
        jtag.pulse_trst(50.0);
      end
      begin
        reg_write(PPS_MIN_WIDTH, 32'h00004321);
        expect_reg(PPS_MIN_WIDTH, 32'h00004321, "written while jtag_trst_n was pulsed");
      end
    join
    jtag.reset_by_tms();
    expect_idcode("after jtag_trst_n in mid-scan");
    note("jtag_trst_n alone in mid-traffic");

    // all three together during a memory test, then the first access of each port
    reg_write(CTRL, 32'h0);
    bist_start();
    wait_cycles(200);
    open_gap();
    reg_write(CTRL, RX_RESET);
    fork
      begin
        jtag.pulse_trst(50.0);
        jtag.step(1'b0);
        expect_idcode("in the first cycle after jtag_trst_n with rst_n");
      end
      begin
        pulse_rst();
        #(100.0);
        expect_reg(CTRL, 32'h0, "in the first frame after all three resets");
      end
    join
    expect_resume("all three resets");
    probe_write(32'h0BAD0003);
    tap_ir(IR_BIST_STATUS);
    bist_status(status);
    check_word("BIST_STATUS after all three resets", {20'h0, status}, 32'h000);
    wait_cycles(2000);
    probe_check(32'h0BAD0003, "after all three resets during a memory test");
    note("rst_n, RX_RESET and jtag_trst_n together");

    // rst_n swept across the cycles of a receive FIFO transfer
    for (int step = 0; step < 32; step++) begin
      @(posedge rx_iq);
      #(real'(step) * period_ns / 4.0);
      open_gap();
      pulse_rst();
      expect_resume($sformatf("rst_n at %0.2f ns after a receive I word", real'(step) * period_ns / 4.0));
    end
    expect_bits(STATUS, 32'h403, RX_READY, "after the reset sweep");
    expect_reg(SLIP_COUNT, 32'h0, "after the reset sweep");
    note($sformatf("rst_n swept across a FIFO transfer, %0d receive samples checked in all", pass_samples));

    // RX_RESET in mid-traffic while the canceller adapts
    rx_reset_adapt();
  endtask

  // ---------------------------------------------------------------------------
  // RX_RESET while the canceller adapts, coefficients against the model across it

  task automatic wait_sample(input int sample);
    while (dac_index - dac_base < sample)
      @(negedge clk);
  endtask

  task automatic read_coefficients(output logic [31:0] seen[$]);
    spi.read_burst(COEFFICIENTS, 2 * TAPS, seen);
  endtask

  task automatic rx_reset_adapt();
    string name;
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [23:0] rx_file[$];
    logic [23:0] clean_file[$];
    int points[$];
    int model_before[$];
    int cases[$][$];
    int numbers[$];
    int file;
    string line;
    logic [31:0] control;
    logic [31:0] seen_before[$];
    logic [31:0] seen_reset[$];
    logic [31:0] seen_after[$];
    int count;
    int first_kept;
    int last_kept;
    int matched;
    int differ;
    realtime edge_ns;
    int reset_bound;
    int adapt_bound;
    logic [31:0] level;
    int last_update;
    int seen_last;

    // vectors, the five samples of the sequence and the model's coefficients for each last update
    name = "rx_reset_adapt";
    scenario = name;
    reset_monitors();
    load_writes({"tests/cases/", name, "_regs.txt"}, addresses, values);
    load_dac({"tests/cases/", name, "_dac.hex"});
    load_hex({"tests/cases/", name, "_rx.hex"}, rx_file);
    load_hex({"tests/cases/", name, "_clean.hex"}, clean_file);
    file = $fopen({"tests/cases/", name, ".json"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) != 0)
        for (int i = 0; i + 10 <= line.len(); i++)
          if (line.substr(i, i + 9) == "\"rx_reset\"")
            line_numbers(line.substr(i + 10, line.len() - 1), points);
      $fclose(file);
    end
    file = $fopen({"tests/cases/", name, "_coefficients.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) != 0) begin
        if (line.len() >= 2 && line.substr(0, 1) == "//")
          continue;
        line_numbers(line, numbers);
        if (line.substr(0, 5) == "before")
          model_before = numbers;
        else if (numbers.size() == 1 + 4 * TAPS)
          cases.push_back(numbers);
      end
      $fclose(file);
    end
    count = dac_expected.size();
    if (points.size() != 5 || model_before.size() != 2 * TAPS || cases.size() == 0 || rx_file.size() != count
        || clean_file.size() != count) begin
      miss($sformatf("%s: vectors, rx_reset samples or coefficient cases missing", name));
      return;
    end
    control = 32'h0;
    foreach (addresses[n])
      if (addresses[n] == CTRL)
        control = values[n];
    dac_first = 0;
    while (dac_first < count - 1 && dac_expected[dac_first] == 0)
      dac_first++;

    // run from reset, cleaned samples placed by the first nonzero one
    rx_mode = RX_IDLE;
    clean_mode = CLEAN_IDLE;
    chip_reset();
    dac_times = new[count];
    rx_vector = rx_file;
    clean_expected = clean_file;
    clean_latency = -1.0;
    clean_start = -1;
    foreach (clean_file[n])
      if (clean_start < 0 && clean_file[n] != '0)
        clean_start = n;
    clean_kept.delete();
    rx_mode = RX_STEP;
    clean_mode = CLEAN_FILE;
    dac_armed = 1'b1;
    apply_writes(addresses, values);
    for (int n = 0; n < 20000 && !dac_aligned; n++)
      @(posedge clk);
    if (!dac_aligned) begin
      miss($sformatf("%s: no nonzero DAC sample within 20000 cycles of the last write", name));
      return;
    end
    clean_armed = 1'b1;

    // read in the first silent slot
    wait_sample(points[0]);
    read_coefficients(seen_before);
    foreach (model_before[j])
      check_word($sformatf("%s coefficient %04h before RX_RESET", name, COEFFICIENTS + 16'(j)), seen_before[j],
                 32'(model_before[j]));
    reg_read(RX_LEVEL, level);

    // RX_RESET timed as a channel write in force from the reset sample
    wait_write_start(points[1], CTRL);
    clean_keep = 1'b1;
    timed_write(points[1], CTRL, control | RX_RESET, edge_ns, reset_bound);
    note($sformatf("%s: RX_RESET written for sample %0d, last data bit at %0.1f ns, receive samples up to %0d sent before it took effect",
                   name, points[1], edge_ns, reset_bound));
    read_coefficients(seen_reset);
    expect_bits(STATUS, RX_READY, 32'h0, "RX_READY while RX_RESET is set");

    // Release with ADAPT at 0 and set it again in the silent slot, because the tap line keeps
    // the transmit samples of the dropped samples, whose number is not stated.
    reg_write(CTRL, control & ~ADAPT);
    wait_write_start(points[3], CTRL);
    timed_write(points[3], CTRL, control, edge_ns, adapt_bound);
    note($sformatf("%s: released, ADAPT set again for sample %0d, last data bit at %0.1f ns", name, points[3],
                   edge_ns));

    // read after the next pulse, in the last silent slot
    wait_sample(points[4]);
    read_coefficients(seen_after);
    expect_bits(STATUS, RX_READY, RX_READY, "RX_READY after RX_RESET");
    clean_keep = 1'b0;
    rx_mode = RX_IDLE;
    clean_mode = CLEAN_IDLE;
    dac_armed = 1'b0;

    // The samples taken at the seven clk edges up to the one at which RX_RESET takes effect are
    // dropped. With the receive bus in step, the last update comes from receive sample p - 6 - L,
    // p being the DAC sample whose word dac_data takes at that edge and L the level RX_LEVEL reads.
    last_update = reset_bound - 6 - int'(level);
    note($sformatf("%s: RX_RESET in force at the edge of DAC sample %0d with RX_LEVEL %0d, so the last update comes from receive sample %0d",
                   name, reset_bound, level, last_update));

    // every cleaned sample up to it as the model's, and zeros on the bus from the next one
    first_kept = -1;
    last_kept = -1;
    foreach (clean_kept[n]) begin
      if (first_kept < 0)
        first_kept = n;
      last_kept = n;
    end
    seen_last = -1;
    for (int n = first_kept; n >= 0 && n <= last_update + 8 && n <= last_kept; n++)
      if (clean_kept.exists(n) && clean_kept[n] != '0)
        seen_last = n;
    differ = 0;
    for (int n = first_kept; n >= 0 && n <= last_update; n++)
      if (!clean_kept.exists(n) || clean_kept[n] !== clean_expected[n]) begin
        differ++;
        if (differ <= 4)
          miss($sformatf("%s cleaned sample %0d before RX_RESET: expected %s, seen %s", name, n,
                         iq_text(clean_expected[n]), clean_kept.exists(n) ? iq_text(clean_kept[n]) : "none"));
      end
    note($sformatf("%s: last nonzero cleaned sample before RX_RESET %0d, %0d compared up to sample %0d, %0d differ", name,
                   seen_last, last_update - first_kept + 1, last_update, differ));
    if (seen_last > last_update)
      miss($sformatf("%s: cleaned sample %0d reached the bus, but receive sample %0d is the last that RX_RESET lets through",
                     name, seen_last, last_update));

    // coefficients right after the reset and after the refill, from the model's case for that sample
    matched = 0;
    foreach (cases[c])
      if (cases[c][0] == last_update) begin
        matched = 1;
        for (int j = 0; j < 2 * TAPS; j++)
          check_word($sformatf("%s coefficient %04h right after RX_RESET, last update from sample %0d", name,
                               COEFFICIENTS + 16'(j), last_update), seen_reset[j], 32'(cases[c][1 + j]));
        for (int j = 0; j < 2 * TAPS; j++)
          check_word($sformatf("%s coefficient %04h after the refill and adapting again", name,
                               COEFFICIENTS + 16'(j)), seen_after[j], 32'(cases[c][1 + 2 * TAPS + j]));
      end
    if (matched == 0) begin
      miss($sformatf("%s: last update from sample %0d lies outside the modelled %0d to %0d", name, last_update,
                     cases[0][0], cases[cases.size() - 1][0]));
      return;
    end

    // say which other cases the coefficients fit, for the record
    foreach (cases[c]) begin
      bit fits;
      fits = 1'b1;
      for (int j = 0; j < 2 * TAPS; j++)
        fits &= seen_reset[j] == 32'(cases[c][1 + j]) && seen_after[j] == 32'(cases[c][1 + 2 * TAPS + j]);
      if (fits)
        note($sformatf("%s: coefficients right after RX_RESET and after the refill fit the last update from sample %0d",
                       name, cases[c][0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // slips: offset receive clock with leakage made from the transmitted samples

  int slip_residuals = 0;

  task automatic clear_leak();
    leak_samples = 0;
    leak_residuals = 0;
    leak_largest = 0;
    leak_run = 0;
    leak_longest = 0;
  endtask

  // Offset the receive clock, then bring it back in step and require exact cancellation
  task automatic slip_phase(input string what, input real ratio, input int cycles,
                            output int receive, output int core);
    int rx_mark;
    int core_mark;
    rx_mark = rx_count;
    core_mark = clean_index;
    clear_leak();
    rx_period_ns = period_ns * ratio;
    wait_cycles(cycles);
    rx_period_ns = period_ns;
    wait_cycles(100);
    receive = rx_count - rx_mark;
    core = clean_index - core_mark;
    slip_residuals = leak_residuals;
    note($sformatf("%s: %0d receive and %0d core samples, %0d of %0d cleaned samples left a residual (largest %0d, longest run %0d)",
                   what, receive, core, leak_residuals, leak_samples, leak_largest, leak_longest));
    if (leak_longest > 8)
      miss($sformatf("%s: %0d cleaned samples in a row left a residual, more than the FIFO holds", what, leak_longest));
    clear_leak();
    wait_cycles(2000);
    if (leak_residuals != 0)
      miss($sformatf("%s: %0d of %0d cleaned samples left a residual once the clocks were back in step",
                     what, leak_residuals, leak_samples));
  endtask

  task automatic test_slips();
    logic [31:0] words[$];
    logic [31:0] value;
    int receive;
    int core;
    int repeats;
    int drops;
    int level;
    int slow_residuals;
    int fast_residuals;
    int pairing;

    words = '{32'h0000FFFF};
    spi.write_burst(RAMP_WINDOW + 16'hFF, words);
    words = '{32'h00004000};
    spi.write_burst(RAMP_WINDOW, words);
    words = '{32'h1, 32'h0A3D70A4, 32'h0, 32'h40000000, 32'd1023, 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(16'h0020, words);
    words = '{32'h1, 32'hF3B645A2, 32'h0, 32'h2AAAAAAB, 32'd1023, 32'h73, 32'h1, 32'h1, 32'hB0, 32'hFF};
    spi.write_burst(16'h0030, words);

    // tap 1 equal to the leakage, so an aligned sample cancels to exactly 0
    load_pairing(pairing);
    leak_re = 32768;
    leak_im = -12000;
    leak_lag = 16 + pairing + 1;
    if (leak_lag < 1)
      miss($sformatf("a pairing of %0d leaves no positive leakage lag at DELAY 16", pairing));
    words = '{32'h0, 32'h0, 32'(leak_re), 32'(leak_im)};
    spi.write_burst(COEFFICIENTS, words);
    reg_write(CANCEL_CFG, 32'd16);
    reg_write(IRQ_EN, SLIP_UNDER | SLIP_OVER);
    rx_sync = 1'b1;
    rx_mode = RX_LEAK;
    clean_mode = CLEAN_LEAK;
    reset_monitors();
    dac_armed = 1'b1;
    reg_write(CTRL, RUN | CANCEL_EN);
    for (int n = 0; n < 20000 && !dac_aligned; n++)
      @(posedge clk);
    if (!dac_aligned)
      miss("no nonzero DAC sample within 20000 cycles of RUN");
    wait_cycles(100);
    leak_check = 1'b1;
    slip_phase("in step", 1.0, 100, receive, core);
    expect_reg(SLIP_COUNT, 32'h0, "in step");

    // slow receive clock: repeats
    fork
      begin
        slip_phase("receive clock 2.5% slow", 1.025, 12000, receive, core);
        slow_residuals = slip_residuals;
      end
      begin
        wait_cycles(8000);
        reg_read(RX_LEVEL, value);
        level = value;
        if (value > 2)
          miss($sformatf("RX_LEVEL %0d with a slow receive clock, the FIFO runs near empty", value));
      end
    join
    reg_read(SLIP_COUNT, value);
    repeats = value[15:0];
    drops = value[31:16];
    note($sformatf("SLIP_COUNT %0d repeats, %0d drops, RX_LEVEL %0d", repeats, drops, level));
    if (repeats < 100 || repeats > core - receive + 2 || repeats < core - receive - 10)
      miss($sformatf("SLIP_COUNT %0d repeats for %0d more core than receive samples", repeats, core - receive));
    if (drops != 0)
      miss($sformatf("SLIP_COUNT %0d drops with a slow receive clock", drops));
    if (slow_residuals > 8 * repeats + 4)
      miss($sformatf("%0d cleaned samples left a residual across %0d repeats", slow_residuals, repeats));
    expect_bits(STATUS, SLIP_UNDER | SLIP_OVER, SLIP_UNDER, "after repeats");
    if (irq !== 1'b1)
      miss("irq low with SLIP_UNDER set and enabled");
    reg_write(STATUS, SLIP_UNDER);
    expect_bits(STATUS, SLIP_UNDER | SLIP_OVER, 32'h0, "after clearing SLIP_UNDER in step");
    if (irq !== 1'b0)
      miss("irq high after SLIP_UNDER was cleared");
    reg_write(SLIP_COUNT, 32'h0);
    expect_reg(SLIP_COUNT, 32'h0, "after a clearing write");

    // fast receive clock: drops
    fork
      begin
        slip_phase("receive clock 2.5% fast", 1.0 / 1.025, 12000, receive, core);
        fast_residuals = slip_residuals;
      end
      begin
        wait_cycles(8000);
        reg_read(RX_LEVEL, value);
        level = value;
        if (value < 5 || value > 8)
          miss($sformatf("RX_LEVEL %0d with a fast receive clock, the FIFO runs near full", value));
      end
    join
    reg_read(SLIP_COUNT, value);
    repeats = value[15:0];
    drops = value[31:16];
    note($sformatf("SLIP_COUNT %0d repeats, %0d drops, RX_LEVEL %0d", repeats, drops, level));
    if (drops < 100 || drops > receive - core + 2 || drops < receive - core - 10)
      miss($sformatf("SLIP_COUNT %0d drops for %0d more receive than core samples", drops, receive - core));
    if (repeats != 0)
      miss($sformatf("SLIP_COUNT %0d repeats with a fast receive clock", repeats));
    if (fast_residuals > 8 * drops + 4)
      miss($sformatf("%0d cleaned samples left a residual across %0d drops", fast_residuals, drops));
    expect_bits(STATUS, SLIP_UNDER | SLIP_OVER | RX_READY, SLIP_OVER | RX_READY, "after drops");
    reg_write(STATUS, SLIP_OVER);
    expect_bits(STATUS, SLIP_UNDER | SLIP_OVER, 32'h0, "after clearing SLIP_OVER in step");
    if (irq !== 1'b0)
      miss("irq high after SLIP_OVER was cleared");
    leak_check = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // pps: qualification, holdover and reacquisition

  localparam int SECOND = 8000;
  localparam int EPOCH = 500;
  localparam int MIN_WIDTH = 40;
  localparam int WINDOW = 150;
  localparam int OUT_WIDTH = 1000;
  localparam int KP = 8;
  localparam int KI = 4;

  function automatic logic [31:0] sat32(input longint value);
    if (value > 64'sh7FFFFFFF)
      return 32'h7FFFFFFF;
    if (value < -64'sh80000000)
      return 32'h80000000;
    return 32'(value);
  endfunction

  // Read the loop after an accepted pulse and check its update
  task automatic check_loop(input string what, inout logic [31:0] integ, output int error);
    logic [31:0] seen[$];
    logic [31:0] expected;
    spi.read_burst(LOOP_ERR, 3, seen);
    error = $signed(seen[0]);
    expected = sat32(longint'($signed(integ)) - (longint'(error) <<< KI));
    check_word($sformatf("LOOP_INTEG after %s (LOOP_ERR %0d)", what, error), seen[1], expected);
    check_word($sformatf("LOOP_CORR after %s (LOOP_ERR %0d)", what, error), seen[2],
               sat32(longint'($signed(seen[1])) - (longint'(error) <<< KP)));
    if (error < -EPOCH / 2 || error >= EPOCH / 2)
      miss($sformatf("LOOP_ERR %0d after %s, outside half an epoch", error, what));
    integ = seen[1];
  endtask

  task automatic check_holdover(input string what, input logic [31:0] integ);
    logic [31:0] seen[$];
    expect_bits(STATUS, HOLDOVER | PPS_MISSING, HOLDOVER | PPS_MISSING, what);
    if (irq !== 1'b1)
      miss($sformatf("irq low %s", what));
    spi.read_burst(LOOP_INTEG, 2, seen);
    check_word($sformatf("LOOP_INTEG %s", what), seen[0], integ);
    check_word($sformatf("LOOP_CORR %s, the integral term alone", what), seen[1], integ);
    check_deltas(0, 32'h01234567, 32'h80000000, integ);
    reg_write(STATUS, PPS_MISSING);
  endtask

  function automatic int wrapped(input int error);
    int value;
    value = error;
    while (value >= EPOCH / 2)
      value -= EPOCH;
    while (value < -EPOCH / 2)
      value += EPOCH;
    return value;
  endfunction

  // pps_out: a rise at a given cycle, high for OUT_WIDTH cycles
  function automatic void expect_pps_out(input longint at, input string what);
    int found;
    found = -1;
    foreach (pps_rises[n])
      if (pps_rises[n] == at)
        found = n;
    if (found < 0) begin
      miss($sformatf("pps_out did not rise at cycle %0d (%s)", at, what));
      return;
    end
    foreach (pps_falls[n])
      if (pps_falls[n] > at) begin
        if (pps_falls[n] - at != OUT_WIDTH)
          miss($sformatf("pps_out high for %0d cycles from cycle %0d (%s), expected %0d", pps_falls[n] - at, at, what, OUT_WIDTH));
        return;
      end
    miss($sformatf("pps_out did not fall after cycle %0d (%s)", at, what));
  endfunction

  // irq must stay low over a span of cycles
  task automatic watch_irq(input longint from, input longint to, input string what);
    int high;
    high = 0;
    wait_until(from);
    while (cycle < to) begin
      @(posedge clk);
      #(1.0);
      if (irq !== 1'b0)
        high++;
    end
    if (high != 0)
      miss($sformatf("irq high in %0d cycles around %s", high, what));
  endtask

  task automatic test_pps();
    logic [31:0] words[$];
    logic [31:0] integ;
    longint t0;
    longint p[$];
    longint early;
    longint q1;
    longint latency;
    int error;
    int last;
    int shift;
    longint free[$];
    longint expected_second;
    int rejected;
    longint stopped_at;
    longint restart;
    logic [31:0] held[$];
    longint switched;
    int before_switch;
    int predicted;

    words = '{32'h1, 32'h01234567, 32'h0, 32'h80000000, 32'd125, 32'h62, 32'h1, 32'h1, 32'hFF, 32'hFF};
    spi.write_burst(16'h0020, words);

    // channel 1 gives no code epoch until its CODE_INC is written, near the end
    words = '{32'h1, 32'h0, 32'h0, 32'h0, 32'd125, 32'h62, 32'h1, 32'h1, 32'h0, 32'h0};
    spi.write_burst(16'h0030, words);
    words = '{32'h0 | (KP << 8) | (KI << 16), SECOND, MIN_WIDTH, WINDOW, OUT_WIDTH, EPOCH};
    spi.write_burst(DSC_CTRL, words);
    reg_write(IRQ_EN, PPS_SHORT | PPS_OUTSIDE | PPS_MISSING);
    reg_write(CTRL, RUN | LOOP_EN);
    integ = 32'h0;

    // a stray pulse, then a steady 1PPS that is acquired at its second pulse
    t0 = cycle + 500;
    pps_pulse(t0, 100);
    pps_pulse(t0 + 3000, 100);
    p.push_back(t0 + 3000 + SECOND);
    pps_pulse(p[0], 100);
    wait_until(t0 + 3000 + 1000);
    expect_bits(STATUS, 32'h31F, 32'h0, "after a stray pulse and a new candidate");
    expect_reg(REJECT_COUNT, 32'h0, "in acquisition");
    wait_until(p[0] + 600);
    expect_bits(STATUS, 32'h31F, LOCKED, "after the second pulse of a steady 1PPS");
    check_loop("the acquiring pulse", integ, error);
    if (pps_rises.size() != 0 && pps_rises[0] < p[0])
      miss($sformatf("pps_out rose at cycle %0d, in acquisition", pps_rises[0]));
    note($sformatf("locked, LOOP_ERR %0d", error));

    // a pulse on time, then one moved onto a code epoch, so that its error is 0
    p.push_back(p[0] + SECOND);
    pps_pulse(p[1], 100);
    wait_until(p[1] + 600);
    check_loop("a pulse on time", integ, error);
    last = error;
    shift = last >= -140 && last <= 140 && last != 0 ? -last : 37;
    p.push_back(p[1] + SECOND + shift);
    pps_pulse(p[2], 100);
    wait_until(p[2] + 600);
    check_loop($sformatf("a pulse moved by %0d cycles", shift), integ, error);
    if (error != wrapped(last + shift))
      miss($sformatf("LOOP_ERR %0d for a pulse %0d cycles off one that measured %0d", error, shift, last));

    // a short pulse is flagged and ignored
    pps_pulse(p[2] + 3500, 20);
    wait_until(p[2] + 3700);
    expect_bits(STATUS, 32'h31F, LOCKED | PPS_SHORT, "after a short pulse");
    if (irq !== 1'b1)
      miss("irq low with PPS_SHORT set and enabled");
    reg_write(STATUS, PPS_SHORT);
    if (irq !== 1'b0)
      miss("irq high after PPS_SHORT was cleared");

    // an early pulse is rejected, the one on time is accepted
    early = p[2] + SECOND - 1037;
    pps_pulse(early, 100);
    p.push_back(p[2] + SECOND);
    pps_pulse(p[3], 100);
    wait_until(early + 300);
    expect_bits(STATUS, 32'h31F, LOCKED | PPS_OUTSIDE, "after an early pulse");
    expect_reg(REJECT_COUNT, 32'h1, "after an early pulse");
    expect_reg(LOOP_ERR, 32'(error), "after an early pulse, from the last accepted one");
    wait_until(p[3] + 600);
    check_loop("a pulse on time after an early one", integ, error);
    reg_write(STATUS, PPS_OUTSIDE);
    expect_bits(STATUS, 32'h31F, LOCKED, "after clearing PPS_OUTSIDE");
    note("short and early pulses ignored");

    // the last pulse before a long holdover measures a phase error
    shift = wrapped(error + 60) == 0 ? -60 : 60;
    p.push_back(p[3] + SECOND + shift);
    pps_pulse(p[4], 100);
    wait_until(p[4] + 600);
    check_loop("the last pulse before holdover", integ, error);
    if (error == 0)
      miss("no phase error at the last pulse before holdover");
    for (int second = 1; second <= 3; second++) begin
      wait_until(p[4] + second * SECOND + WINDOW + 300);
      check_holdover($sformatf("in second %0d of holdover", second), integ);
    end
    note($sformatf("holdover held LOOP_CORR at LOOP_INTEG %0d after LOOP_ERR %0d", $signed(integ), error));

    // a pulse on the free-running second ends holdover
    p.push_back(p[4] + 4 * SECOND);
    pps_pulse(p[5], 100);
    wait_until(p[5] + 600);
    expect_bits(STATUS, 32'h31F, LOCKED, "after a pulse ended holdover");
    check_loop("the pulse that ended holdover", integ, error);

    // a steady 1PPS that jumped 3000 cycles is acquired again
    q1 = p[5] + SECOND + 3011;
    pps_pulse(q1, 100);
    p.push_back(q1 + SECOND);
    pps_pulse(p[6], 100);
    p.push_back(q1 + 2 * SECOND);
    pps_pulse(p[7], 100);
    wait_until(p[5] + SECOND + WINDOW + 300);
    expect_bits(STATUS, HOLDOVER | PPS_MISSING, HOLDOVER | PPS_MISSING, "when the 1PPS jumped");
    reg_write(STATUS, PPS_MISSING);
    wait_until(q1 + 300);
    expect_bits(STATUS, PPS_OUTSIDE, PPS_OUTSIDE, "after the first pulse of the jumped 1PPS");
    expect_reg(REJECT_COUNT, 32'h2, "after the first pulse of the jumped 1PPS");
    expect_reg(LOOP_ERR, 32'(error), "after a rejected pulse, from the last accepted one");
    wait_until(p[6] + 600);
    expect_bits(STATUS, HOLDOVER | LOCKED, LOCKED, "after the second pulse of the jumped 1PPS");
    check_loop("the second pulse of the jumped 1PPS", integ, error);
    wait_until(p[7] + 600);
    check_loop("the third pulse of the jumped 1PPS", integ, error);
    // an integral term near a limit saturates with the next update
    shift = wrapped(error - 100) < -50 || wrapped(error - 100) > 50 ? -100 : 100;
    integ = wrapped(error + shift) < 0 ? 32'h7FFFFFF0 : 32'h80000010;
    reg_write(LOOP_INTEG, integ);
    expect_reg(LOOP_CORR, integ, "equal to the written LOOP_INTEG");
    p.push_back(p[7] + SECOND + shift);
    pps_pulse(p[8], 100);
    wait_until(p[8] + 600);
    check_loop("a pulse that saturates the integral term", integ, error);
    if (integ != 32'h7FFFFFFF && integ != 32'h80000000)
      miss($sformatf("LOOP_INTEG %08h after a pulse that takes it past its limit", integ));
    reg_write(LOOP_INTEG, 32'h0);
    integ = 32'h0;
    reg_write(STATUS, 32'h1F);

    // pulses at both edges of the window are accepted
    p.push_back(p[8] + SECOND - WINDOW);
    pps_pulse(p[9], 100);
    wait_until(p[9] + 600);
    expect_bits(STATUS, 32'h31F, LOCKED, $sformatf("after a pulse %0d cycles early", WINDOW));
    check_loop($sformatf("a pulse %0d cycles early", WINDOW), integ, error);
    p.push_back(p[9] + SECOND + WINDOW);
    pps_pulse(p[10], 100);

    // a correction written just after that pulse's update must reach every delta
    wait_until(p[10] + MIN_WIDTH + 100 - longint'(6937.5 / period_ns));
    reg_write(LOOP_INTEG, 32'h3C000000);
    wait_until(p[10] + 600);
    expect_bits(STATUS, 32'h31F, LOCKED, $sformatf("after a pulse %0d cycles late", WINDOW));
    expect_reg(LOOP_INTEG, 32'h3C000000, "written during a loop update");
    expect_reg(LOOP_CORR, 32'h3C000000, "after LOOP_INTEG was written during a loop update");
    check_deltas(0, 32'h01234567, 32'h80000000, 32'h3C000000);
    reg_write(LOOP_INTEG, 32'h0);
    integ = 32'h0;

    // one cycle outside the window is rejected
    pps_pulse(p[10] + SECOND - WINDOW - 1, 100);
    p.push_back(p[10] + SECOND);
    pps_pulse(p[11], 100);
    wait_until(p[10] + SECOND - WINDOW + 300);
    expect_bits(STATUS, PPS_OUTSIDE, PPS_OUTSIDE, $sformatf("after a pulse %0d cycles early", WINDOW + 1));
    expect_reg(REJECT_COUNT, 32'h3, $sformatf("after a pulse %0d cycles early", WINDOW + 1));
    wait_until(p[11] + 600);
    check_loop("a pulse on time after one just outside the window", integ, error);
    note("window edges checked");

    reg_write(REJECT_COUNT, 32'h0);
    expect_reg(REJECT_COUNT, 32'h0, "after a clearing write");
    reg_write(STATUS, 32'h1F);
    expect_bits(STATUS, 32'h31F, LOCKED, "at the end");
    if (irq !== 1'b0)
      miss("irq high at the end with STATUS cleared");
    note("jumped 1PPS acquired again");

    // pps_out: the pulse on time after lock sets the latency, the rest follow
    latency = -1;
    foreach (pps_rises[n])
      if (latency < 0 && pps_rises[n] >= p[1] - 20 && pps_rises[n] <= p[1] + 20)
        latency = pps_rises[n] - p[1];
    if (latency < 0 || latency > 8) begin
      miss($sformatf("pps_out rose %0d cycles after the pulse on time, expected within 8", latency));
      latency = 0;
    end
    note($sformatf("pps_out rises %0d cycles after 1PPS on time, %0d rises in all", latency, pps_rises.size()));
    expect_pps_out(p[1] + latency, "second after lock");
    expect_pps_out(p[3] + latency, "pulse on time after an early one");
    for (int second = 1; second <= 3; second++)
      expect_pps_out(p[4] + second * SECOND + latency, $sformatf("second %0d of holdover", second));
    expect_pps_out(p[5] + latency, "pulse that ended holdover");
    expect_pps_out(p[5] + SECOND + latency, "holdover after the 1PPS jumped");
    expect_pps_out(p[5] + 2 * SECOND + latency, "holdover after the 1PPS jumped");
    expect_pps_out(p[7] + latency, "1PPS acquired again");
    expect_pps_out(p[11] + latency, "pulse on time after one just outside the window");
    free = '{p[0], p[2], p[4], p[6], p[8], p[9], p[10]};
    foreach (pps_rises[n]) begin
      bit listed;
      listed = pps_rises[n] == p[1] + latency || pps_rises[n] == p[3] + latency || pps_rises[n] == p[5] + latency
            || pps_rises[n] == p[7] + latency || pps_rises[n] == p[11] + latency;
      for (int second = 1; second <= 3; second++)
        listed |= pps_rises[n] == p[4] + second * SECOND + latency;
      listed |= pps_rises[n] == p[5] + SECOND + latency || pps_rises[n] == p[5] + 2 * SECOND + latency;
      foreach (free[m])
        listed |= pps_rises[n] >= free[m] - WINDOW - 10 && pps_rises[n] <= free[m] + OUT_WIDTH + WINDOW;
      if (!listed)
        miss($sformatf("pps_out rose at cycle %0d, outside every local second", pps_rises[n]));
    end

    // minimum widths of 0 and 1 act as 2, in holdover and at its end
    wait_until(p[11] + SECOND + WINDOW + 100);
    reg_write(STATUS, 32'h1F);
    reg_write(PPS_MIN_WIDTH, 32'd0);
    pps_pulse(cycle + 20, 1);
    wait_cycles(60);
    expect_bits(STATUS, PPS_SHORT | PPS_OUTSIDE, PPS_SHORT, "after a one-cycle pulse with PPS_MIN_WIDTH 0");
    reg_write(PPS_MIN_WIDTH, 32'd1);
    reg_write(STATUS, PPS_SHORT);
    pps_pulse(cycle + 20, 1);
    wait_cycles(60);
    expect_bits(STATUS, PPS_SHORT | PPS_OUTSIDE, PPS_SHORT, "after a one-cycle pulse with PPS_MIN_WIDTH 1");
    p.push_back(p[11] + 2 * SECOND);
    if (cycle > p[12] - WINDOW)
      miss($sformatf("cycle %0d is too late for a pulse at %0d", cycle, p[12]));
    pps_pulse(p[12], 2);
    wait_until(p[12] + 600);
    expect_bits(STATUS, 32'h30F, LOCKED | PPS_SHORT, "after a two-cycle pulse on time with PPS_MIN_WIDTH 1");
    check_loop("a two-cycle pulse on time with PPS_MIN_WIDTH 1", integ, error);
    expect_reg(REJECT_COUNT, 32'h0, "after one-cycle pulses and a two-cycle pulse on time");
    note("PPS_MIN_WIDTH 0 and 1 checked with pulses of one and two cycles");

    // a two-cycle pulse stepped across the late end of the window, for each width that acts as 2
    reg_write(STATUS, 32'h1F);
    expected_second = p[12] + SECOND;
    rejected = 0;
    for (int width = 0; width <= 2; width++) begin
      reg_write(PPS_MIN_WIDTH, width);
      for (int offset = WINDOW - 1; offset <= WINDOW + 1; offset++) begin
        string what;
        longint at;
        at = expected_second + offset;
        what = $sformatf("a two-cycle pulse %0d cycles late with PPS_MIN_WIDTH %0d", offset, width);
        if (cycle > at - 100)
          miss($sformatf("cycle %0d is too late for a pulse at %0d", cycle, at));
        pps_pulse(at, 2);
        if (offset <= WINDOW) begin
          watch_irq(at - 20, at + 300, what);
          expect_bits(STATUS, 32'h31F, LOCKED, $sformatf("after %s", what));
          check_loop(what, integ, error);
          expected_second = at + SECOND;
        end else begin
          wait_until(at + 300);
          rejected++;
          expect_bits(STATUS, PPS_OUTSIDE | PPS_MISSING | HOLDOVER, PPS_OUTSIDE | PPS_MISSING | HOLDOVER,
                      $sformatf("after %s", what));
          expect_reg(REJECT_COUNT, 32'(rejected), $sformatf("after %s", what));
          check_holdover($sformatf("after %s", what), integ);
          reg_write(STATUS, 32'h1F);
          expected_second += SECOND;
        end
      end
    end

    // the next pulse on the free-running second ends that holdover
    pps_pulse(expected_second, 2);
    wait_until(expected_second + 300);
    expect_bits(STATUS, 32'h31F, LOCKED, "after a two-cycle pulse on time ended the holdover");
    check_loop("a two-cycle pulse on time after the holdover", integ, error);
    note($sformatf("two-cycle pulses at %0d to %0d cycles late checked with PPS_MIN_WIDTH 0, 1 and 2", WINDOW - 1,
                   WINDOW + 1));

    // channels stopped for four seconds of pulses, then started again
    reg_write(PPS_MIN_WIDTH, MIN_WIDTH);
    reg_write(STATUS, 32'h1F);
    stopped_at = expected_second + SECOND / 2;
    wait_until(stopped_at);
    reg_write(CTRL, LOOP_EN);
    spi.read_burst(LOOP_ERR, 3, held);
    if (held[0] != 32'(error) || held[1] != integ)
      miss($sformatf("LOOP_ERR %08h and LOOP_INTEG %08h after RUN was cleared, expected %08h and %08h", held[0],
                     held[1], 32'(error), integ));
    for (int second = 1; second <= 4; second++) begin
      string what;
      longint at;
      at = expected_second + second * SECOND;
      what = $sformatf("pulse %0d with RUN at 0", second);
      pps_pulse(at, 100);
      wait_until(at + 600);
      expect_bits(STATUS, 32'h31F, LOCKED, $sformatf("after %s", what));
      check_held(what, held);
      expect_pps_out(at + latency, what);
    end

    // RUN in force about 250 cycles ahead of the next pulse, so that it comes before the run's first epoch
    restart = expected_second + 5 * SECOND;
    wait_until(restart - 250 - longint'(6937.5 / period_ns));
    pps_pulse(restart, 100);
    reg_write(CTRL, RUN | LOOP_EN);
    wait_until(restart + 600);
    expect_bits(STATUS, 32'h31F, LOCKED, "after the pulse before the first epoch of the new run");
    check_held("the pulse before the first epoch of the new run", held);
    expect_pps_out(restart + latency, "pulse before the first epoch of the new run");

    // the next pulse follows epochs of the new run and updates both terms
    integ = held[1];
    for (int second = 1; second <= 2; second++) begin
      string what;
      what = $sformatf("pulse %0d of the new run", second + 1);
      pps_pulse(restart + second * SECOND, 100);
      wait_until(restart + second * SECOND + 600);
      expect_bits(STATUS, 32'h31F, LOCKED, $sformatf("after %s", what));
      check_loop(what, integ, error);
      if (second == 1 && error == 0)
        miss($sformatf("LOOP_ERR 0 after %s, which cannot show an update", what));
      expect_pps_out(restart + second * SECOND + latency, what);
    end
    note($sformatf("loop held at LOOP_ERR %0d, LOOP_INTEG %0d and LOOP_CORR %0d through a stop of four seconds and the first pulse of the next run, then updated with LOOP_ERR %0d",
                   $signed(held[0]), $signed(held[1]), $signed(held[2]), error));

    // REF_CH moved to channel 1 during the run, whose first epoch comes about 210 cycles after
    // the next pulse, because its CODE_INC is in force about 290 cycles ahead of that pulse and
    // an epoch takes 500 cycles. The pulse is moved so that channel 0 would give an error, so
    // pps_out has risen with the free-running second before it.
    shift = wrapped(error + 37) == 0 ? 60 : 37;
    switched = restart + 3 * SECOND + shift;
    spi.read_burst(LOOP_ERR, 3, held);
    pps_pulse(switched, 100);
    reg_write(DSC_CTRL, 32'h1 | (KP << 8) | (KI << 16));
    wait_until(switched - 290 - longint'(7062.5 / period_ns));
    reg_write(16'h0033, 32'h80000000);
    wait_until(switched + 600);
    expect_bits(STATUS, 32'h31F, LOCKED, "after the pulse before the first epoch of the new REF_CH");
    check_held("the pulse before the first epoch of the new REF_CH", held);

    // the next two pulses update from channel 1's epochs, which channel 0's do not match
    predicted = wrapped(error + shift);
    integ = held[1];
    for (int second = 1; second <= 2; second++) begin
      string what;
      what = $sformatf("pulse %0d after REF_CH was moved to channel 1", second + 1);
      pps_pulse(switched + second * SECOND, 100);
      wait_until(switched + second * SECOND + 600);
      expect_bits(STATUS, 32'h31F, LOCKED, $sformatf("after %s", what));
      check_loop(what, integ, error);
      if (second == 1 && error == predicted)
        miss($sformatf("LOOP_ERR %0d after %s, which channel 0's epochs give as well", error, what));
      if (second == 2 && error != before_switch)
        miss($sformatf("LOOP_ERR %0d after %s, one second after LOOP_ERR %0d from the same epochs", error, what,
                       before_switch));
      before_switch = error;
      expect_pps_out(switched + second * SECOND + latency, what);
    end
    note($sformatf("loop held at LOOP_ERR %0d and LOOP_INTEG %0d at the pulse after REF_CH was moved to channel 1, then updated from channel 1 with LOOP_ERR %0d where channel 0 gives %0d",
                   $signed(held[0]), $signed(held[1]), error, predicted));
  endtask

  // LOOP_ERR, LOOP_INTEG and LOOP_CORR as they stood when the channels stopped
  task automatic check_held(input string what, input logic [31:0] held[$]);
    logic [31:0] seen[$];
    spi.read_burst(LOOP_ERR, 3, seen);
    check_word($sformatf("LOOP_ERR after %s, held", what), seen[0], held[0]);
    check_word($sformatf("LOOP_INTEG after %s, held", what), seen[1], held[1]);
    check_word($sformatf("LOOP_CORR after %s, held", what), seen[2], held[2]);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rx_period_ns = period_ns;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = !clk;
      end
      begin
        #(period_ns * 0.75);
        forever begin
          rx_clk = 1'b1;
          #(rx_period_ns / 2.0);
          rx_clk = 1'b0;
          #(rx_period_ns / 2.0);
        end
      end
    join_none

    case (test_name)
      "workload": watchdog_ns = 1.2e6;
      "delays": watchdog_ns = 1.5e6;
      "cancel_step": watchdog_ns = 1.0e6;
      "channels": watchdog_ns = 8.0e6;
      "lengths": watchdog_ns = 3.5e6;
      "field_timing": watchdog_ns = 1.0e6;
      "scaling": watchdog_ns = 1.5e6;
      "spi": watchdog_ns = 3.0e6;
      "bist": watchdog_ns = 2.0e6;
      "resets": watchdog_ns = 1.5e6;
      "slips": watchdog_ns = 1.0e6;
      "pps": watchdog_ns = 4.0e6;
      default: watchdog_ns = 1.0e5;
    endcase

    // power-up: the TAP is left alone in the resets run, as on a board without JTAG
    // Both resets fall after time 0, and rst_n falls twice: a reset synchronizer that starts
    // at 0 gives the flops behind it no edge the first time, and flops on gated clocks keep
    // their start state in simulation until one comes.
    jtag.trst_n = 1'b1;
    #(0.5);
    jtag.trst_n = test_name == "resets" ? 1'b1 : 1'b0;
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

    spi.watch_miso = 1'b1;
    started = 1'b1;
  end

  task automatic finish_bench();
    misses += spi.misses;
    note($sformatf("done after %0d cycles, %0d SPI frames, %0d TCK cycles, MISO checked low %0d times with spi_cs_n high",
                   cycle, spi.frames, jtag.cycles, spi.idle_checks));
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("MISMATCH %s: %0d checks did not hold", test_name, misses);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // One process a run, so that each is compiled on its own
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "delays") begin
      test_delays();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cancel_step") begin
      test_cancel_step();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "channels") begin
      test_channels();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lengths") begin
      test_lengths();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "field_timing") begin
      test_field_timing();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scaling") begin
      test_scaling();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi") begin
      test_spi();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "slips") begin
      test_slips();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pps") begin
      test_pps();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "delays", "cancel_step", "channels", "lengths", "field_timing",
                            "scaling", "spi", "bist", "resets", "slips", "pps"})) begin
      miss($sformatf("unknown test '%s'", test_name));
      finish_bench();
    end
  end

endmodule
