// SPI host for the chip testbench
interface plb_spi_host (
  input logic clk,
  input logic miso
);

  timeunit 1ns;
  timeprecision 1ps;

  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;

  // 8 MHz, and the shortest time that cs_n must stay high
  realtime half_ns = 62.5;
  realtime gap_ns = 100.0;

  int misses = 0;
  int frames = 0;

  // One frame at a time, shifted by the process below so that callers stay small
  logic [7:0] out_bytes[$];
  logic [7:0] in_bytes[$];
  int out_bits = 0;
  int quiet_bytes = 0;
  bit busy = 1'b0;
  bit done = 1'b0;

  initial begin
    forever begin
      wait (busy && !done);
      cs_n = 1'b0;
      in_bytes.delete();
      for (int n = 0; n < out_bytes.size() && 8 * n < out_bits; n++) begin
        logic [7:0] seen;
        seen = '0;
        for (int i = 7; i >= 0 && 8 * n + 7 - i < out_bits; i--) begin
          mosi = out_bytes[n][i];
          #(half_ns);
          seen[i] = miso;
          sclk = 1'b1;
          #(half_ns);
          sclk = 1'b0;
        end
        in_bytes.push_back(seen);
        if (n < quiet_bytes && seen !== 8'h00) begin
          misses++;
          if (misses <= 20)
            $display("MISMATCH spi: MISO not low in byte %0d of a frame at %0.1f ns (seen %02h)", n, $realtime, seen);
        end
      end
      #(half_ns);
      cs_n = 1'b1;
      mosi = 1'b0;
      frames++;
      #(gap_ns);
      done = 1'b1;
    end
  end

  // MISO while spi_cs_n is high, 1 ns after it rises and at every clk edge after that
  bit watch_miso = 1'b0;
  int idle_checks = 0;
  realtime raised_at = 0.0;

  function automatic void check_idle(input string when);
    idle_checks++;
    if (miso !== 1'b0) begin
      misses++;
      if (misses <= 20)
        $display("MISMATCH spi: MISO %b while spi_cs_n is high, %s, at %0.1f ns", miso, when, $realtime);
    end
  endfunction

  always @(posedge cs_n) begin
    raised_at = $realtime;
    #(1.0);
    if (watch_miso && cs_n === 1'b1)
      check_idle("1 ns after it rose");
  end

  always @(posedge clk)
    if (watch_miso && cs_n === 1'b1 && $realtime >= raised_at + 1.0)
      check_idle("at a clk edge");

  // Shift bytes, cut after bits; MISO must stay low in the first quiet bytes
  task automatic frame(input logic [7:0] bytes[$], input int bits, input int quiet, output logic [7:0] received[$]);
    wait (!busy);
    out_bytes = bytes;
    out_bits = bits;
    quiet_bytes = quiet;
    done = 1'b0;
    busy = 1'b1;
    wait (done);
    received = in_bytes;
    busy = 1'b0;
  endtask

  // Write frame with one or more words
  task automatic write_burst(input logic [15:0] address, input logic [31:0] words[$]);
    logic [7:0] bytes[$];
    logic [7:0] received[$];
    bytes = '{8'h02, address[15:8], address[7:0]};
    foreach (words[n])
      for (int b = 3; b >= 0; b--)
        bytes.push_back(words[n][8*b +: 8]);
    frame(bytes, 8 * bytes.size(), bytes.size(), received);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] words[$];
    words.push_back(data);
    write_burst(address, words);
  endtask

  // Read frame: dummy byte, then count words
  task automatic read_burst(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    logic [7:0] bytes[$];
    logic [7:0] received[$];
    bytes = '{8'h03, address[15:8], address[7:0], 8'h00};
    for (int n = 0; n < 4 * count; n++)
      bytes.push_back(8'h00);
    frame(bytes, 8 * bytes.size(), 4, received);
    words.delete();
    for (int n = 0; n < count; n++)
      words.push_back({received[4 + 4*n], received[5 + 4*n], received[6 + 4*n], received[7 + 4*n]});
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [31:0] words[$];
    read_burst(address, 1, words);
    data = words[0];
  endtask

  // Raw frame cut after a number of bits, for aborted and foreign frames
  task automatic raw_frame(input logic [7:0] bytes[$], input int bits);
    logic [7:0] received[$];
    frame(bytes, bits, 0, received);
  endtask

endinterface
