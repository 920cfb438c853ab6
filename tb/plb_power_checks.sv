// Power checks on memory macros and clock gates

// Totals of a run
package plb_power_totals;

  int checks;
  int memory_edges;
  int ramp_reads;
  int gates;
  int gate_edges;

  // Envelope frame as the combiner's gates show it
  // The enables are taken at the falling clock edge, so the ramp table's check
  // reads them at the next rising edge whatever order the simulator runs them in.
  int frame_gates;
  int scale_gates;
  bit frame_start;
  bit frame_scaled;

  // Power window of a run, from +power_from_ns and +power_to_ns
  bit  window_read = 1'b0;
  bit  window_given = 1'b0;
  real window_from_ns;
  real window_to_ns;

  function automatic bit in_window();
    if (!window_read) begin
      window_read  = 1'b1;
      window_given = $value$plusargs("power_from_ns=%f", window_from_ns)
                     && $value$plusargs("power_to_ns=%f", window_to_ns);
      if (window_given)
        $display("power checks: counting in the power window from %0.1f ns to %0.1f ns as well", window_from_ns,
                 window_to_ns);
    end
    return window_given && ($realtime >= window_from_ns) && ($realtime <= window_to_ns);
  endfunction

  // Prefetch, current word and host reply gates of each channel's code fetch
  int fetch_gates [4];
  int current_gates [4];
  int reply_gates [4];
  bit fetch_open [4];
  bit current_open [4];
  bit reply_open [4];

  function automatic bit contains(string text, string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Channel number in an instance name, -1 outside the channels
  function automatic int channel_of(string text);
    for (int n = 0; n + 11 <= text.len(); n++)
      if (text.substr(n, n + 9) == "u_channel_" && text[n + 10] >= "0" && text[n + 10] <= "3")
        return text[n + 10] - "0";
    return -1;
  endfunction

  // Print the totals from the last check to finish
  function automatic void done();
    checks--;
    if (checks == 0)
      $display("power checks: %0d memory clock edges and %0d ramp reads checked, %0d clock edges of %0d gates checked",
               memory_edges, ramp_reads, gate_edges, gates);
  endfunction

endpackage

// Functional port of a memory macro
module plb_memory_port_check #(
  parameter int ADDRESS_WIDTH = 8,
  parameter bit RAMP = 1'b0,
  parameter bit CODE = 1'b0
) (
  input logic                     clk,
  input logic                     test_enable,
  input logic                     enable,
  input logic                     write,
  input logic                     read,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic                     other_write,
  input logic                     chip_rst_n
);

  bit                     reset_seen = 1'b0;
  bit                     active;
  bit                     held = 1'b0;
  bit [ADDRESS_WIDTH-1:0] held_address = '0;
  logic                   functional_read;
  logic                   functional_write;
  logic                   forget;
  logic                   repeated;
  int edges = 0;
  int reads = 0;
  int writes = 0;
  int repeats = 0;
  int window_edges = 0;
  int window_reads = 0;
  int window_writes = 0;

  int                     frame_cycle_q = 8;
  int                     frame_cycle;
  logic                   forget_frame;
  logic                   channel_read;
  logic [1:0]             channel;
  logic                   channel_repeat;
  bit                     channel_held [4] = '{default: 1'b0};
  bit [ADDRESS_WIDTH-1:0] channel_address [4];
  int channel_reads [4] = '{default: 0};
  int channel_repeats = 0;
  int host_reads = 0;
  int unplaced_reads = 0;
  int idle_frames = 0;

  int   code_channel = -1;
  bit   read_q = 1'b0;
  bit   read_qq = 1'b0;
  logic followed;
  logic read_taken;
  int   taken_reads = 0;
  int   cut_reads = 0;

  initial begin
    plb_power_totals::checks++;
    if (CODE)
      code_channel = plb_power_totals::channel_of($sformatf("%m"));
  end

  // Check from the first reset on, because the enables are not defined before it
  always @(posedge clk)
    if (!chip_rst_n)
      reset_seen <= 1'b1;

  assign active = reset_seen && chip_rst_n;

  assign functional_read  = !test_enable && enable && read && !write;
  assign functional_write = !test_enable && enable && write;
  assign forget           = !chip_rst_n || test_enable || functional_write || other_write;
  assign repeated         = functional_read && held && (address == held_address);

  // Follow the word that the output holds
  always @(posedge clk) begin
    if (forget) begin
      held <= 1'b0;
    end else if (functional_read) begin
      held         <= 1'b1;
      held_address <= address;
    end
  end

  // Place each ramp table read in the envelope frame
  // Channel k reads in the first cycle of the frame's sample k, and the host
  // in the second cycle of a sample. Cycle 8 stands for no frame seen.
  assign frame_cycle  = plb_power_totals::frame_start ? 0 : (frame_cycle_q < 8) ? frame_cycle_q + 1 : 8;
  assign channel      = 2'(frame_cycle / 2);
  assign channel_read = RAMP && functional_read && (frame_cycle < 8) && (frame_cycle % 2 == 0);

  // Forget every channel's read at a frame that follows a frame with RUN low
  // The indices go to 0 while RUN is low, with no read, so a channel's next
  // read may rightly be at the address of its last one. The scale gate opens at
  // a frame's start only when channel 3 was read in the frame before.
  assign forget_frame = plb_power_totals::frame_start && (plb_power_totals::scale_gates > 0)
                        && !plb_power_totals::frame_scaled;

  assign channel_repeat = channel_read && !forget && !forget_frame && channel_held[channel]
                          && (address == channel_address[channel]);

  always @(posedge clk) begin
    frame_cycle_q <= frame_cycle;
    if (forget || forget_frame)
      channel_held <= '{default: 1'b0};
    if (channel_read) begin
      channel_held[channel]    <= 1'b1;
      channel_address[channel] <= address;
    end
  end

  // Follow each code memory read to the register that takes its data
  // A code read takes two cycles, so the fetch takes a read's word into its
  // prefetch register or its current word, and the host's into its reply
  // register, at the second clock edge after the read. A refill's second read
  // takes the current word alone. When the chip crosses into the prefetched
  // word as that read arrives, the current word takes the prefetched word and
  // the read is dropped, which this check counts as taken.
  assign followed   = (code_channel >= 0) && (plb_power_totals::fetch_gates[code_channel] == 1)
                      && (plb_power_totals::current_gates[code_channel] == 1)
                      && (plb_power_totals::reply_gates[code_channel] == 1);
  assign read_taken = followed && (plb_power_totals::fetch_open[code_channel]
                                   || plb_power_totals::current_open[code_channel]
                                   || plb_power_totals::reply_open[code_channel]);

  always @(posedge clk) begin
    read_q <= CODE && active && functional_read;
    read_qq <= read_q && active;
    if (read_q && !active)
      cut_reads++;
  end

  // Count what is checked
  always @(posedge clk) begin
    if (active && !test_enable) begin
      edges++;
      plb_power_totals::memory_edges++;
      if (functional_read)
        reads++;
      if (functional_write)
        writes++;
      if (repeated)
        repeats++;
      if (plb_power_totals::in_window()) begin
        window_edges++;
        if (functional_read)
          window_reads++;
        if (functional_write)
          window_writes++;
      end
      if (RAMP && functional_read) begin
        plb_power_totals::ramp_reads++;
        if (channel_read)
          channel_reads[channel]++;
        else if (frame_cycle < 8)
          host_reads++;
        else
          unplaced_reads++;
      end
      if (channel_repeat)
        channel_repeats++;
      if (RAMP && forget_frame)
        idle_frames++;
      if (read_qq && read_taken)
        taken_reads++;
    end
  end

  a_enable : assert property (@(posedge clk) active && !test_enable && enable |-> write || read)
    else $error("MISMATCH %m: memory enabled with neither its write nor its read enable");

  // A channel keeps the entry of its last read while its envelope index stays, so
  // it must not read that address again before a write, a memory test or RUN low.
  a_reread : assert property (@(posedge clk) RAMP && active |-> !channel_repeat)
    else $error("MISMATCH %m: channel %0d read the ramp table again at address %0d with no write, memory test or frame with RUN low since its last read",
                $sampled(channel), $sampled(address));

  // A read that no register takes costs the macro's read energy for nothing,
  // and the pins cannot show it.
  a_taken : assert property (@(posedge clk) CODE && followed && active && read_qq |-> read_taken)
    else $error("MISMATCH %m: code memory read with its word taken by none of the prefetch, current word and host reply registers");

  final begin
    if (edges > 0)
      $display("memory check %m: %0d reads and %0d writes in %0d clock edges, %0d reads at the address of the read before",
               reads, writes, edges, repeats);
    if (CODE && reads > 0)
      $display("code read check %m: %0d of %0d reads taken by the fetch, %0d followed by rst_n", taken_reads, reads,
               cut_reads);
    if (CODE && reads > 0 && !followed)
      $error("MISMATCH %m: the code fetch's prefetch, current word and host reply gates of channel %0d were not found, so its reads were not followed",
             code_channel);
    if (plb_power_totals::window_given)
      $display("memory check %m: %0d reads and %0d writes in %0d clock edges of the power window",
               window_reads, window_writes, window_edges);
    if (RAMP && reads > 0)
      $display("ramp check %m: reads by channels 0 to 3 %0d %0d %0d %0d, by the host %0d, before any frame %0d, %0d frames after one with RUN low, %0d reads at the address of the same channel's last read",
               channel_reads[0], channel_reads[1], channel_reads[2], channel_reads[3], host_reads, unplaced_reads,
               idle_frames, channel_repeats);
    if (RAMP && reads > 0 && plb_power_totals::frame_gates != 1)
      $error("MISMATCH %m: %0d envelope index gates found instead of 1, so the channels' ramp reads were not told apart",
             plb_power_totals::frame_gates);
    plb_power_totals::done();
  end

endmodule

// Test port of a memory macro through its March C- test
module plb_march_check #(
  parameter int ADDRESS_WIDTH = 8
) (
  input logic                     clk,
  input logic                     test_enable,
  input logic                     enable,
  input logic                     write,
  input logic                     read,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic                     chip_rst_n
);

  localparam int WORDS = 2 ** ADDRESS_WIDTH;

  bit testing = 1'b0;
  bit cut = 1'b0;
  bit complete;
  int reads_at [WORDS];
  int writes_at [WORDS];
  int first_wrong;
  int tests = 0;
  int cut_tests = 0;

  initial
    plb_power_totals::checks++;

  // Count the test port's reads and writes at each address
  // March C- reads and writes every word five times each. A test cut by rst_n
  // is left out.
  always @(posedge clk) begin
    complete = 1'b1;
    if (test_enable && !testing) begin
      reads_at  = '{default: 0};
      writes_at = '{default: 0};
      cut       = 1'b0;
    end
    if (test_enable) begin
      if (enable && read)
        reads_at[address]++;
      if (enable && write)
        writes_at[address]++;
      if (!chip_rst_n)
        cut = 1'b1;
    end
    if (!test_enable && testing) begin
      if (cut || !chip_rst_n) begin
        cut_tests++;
      end else begin
        tests++;
        first_wrong = -1;
        for (int word = WORDS - 1; word >= 0; word--)
          if (reads_at[word] != 5 || writes_at[word] != 5)
            first_wrong = word;
        complete = first_wrong < 0;
      end
    end
    testing = test_enable;

    a_march : assert (complete)
      else $error("MISMATCH %m: memory test with %0d reads and %0d writes at address %0d, where March C- has 5 of each",
                  reads_at[first_wrong], writes_at[first_wrong], first_wrong);
  end

  final begin
    if (tests + cut_tests > 0)
      $display("march check %m: %0d memory tests with every word read and written 5 times, %0d cut by rst_n",
               tests, cut_tests);
    plb_power_totals::done();
  end

endmodule

// Clock gate
module plb_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic scan_en
);

  string place;
  bit frame_gate = 1'b0;
  bit scale_gate = 1'b0;
  int fetch_channel = -1;
  int reply_channel = -1;
  int current_channel = -1;
  int edges = 0;
  int opened = 0;
  int window_edges = 0;
  int window_opened = 0;

  // Find the gates that the memory checks follow by instance name, which every
  // form of the design keeps
  initial begin
    plb_power_totals::checks++;
    plb_power_totals::gates++;
    place = $sformatf("%m");
    frame_gate = plb_power_totals::contains(place, "u_combiner.u_index_gate.");
    scale_gate = plb_power_totals::contains(place, "u_combiner.u_active_gate.");
    if (frame_gate)
      plb_power_totals::frame_gates++;
    if (scale_gate)
      plb_power_totals::scale_gates++;
    if (plb_power_totals::contains(place, "u_fetch.u_next_gate."))
      fetch_channel = plb_power_totals::channel_of(place);
    if (plb_power_totals::contains(place, "u_fetch.u_host_gate."))
      reply_channel = plb_power_totals::channel_of(place);
    if (plb_power_totals::contains(place, "u_fetch.u_current_gate."))
      current_channel = plb_power_totals::channel_of(place);
    if (fetch_channel >= 0)
      plb_power_totals::fetch_gates[fetch_channel]++;
    if (current_channel >= 0)
      plb_power_totals::current_gates[current_channel]++;
    if (reply_channel >= 0)
      plb_power_totals::reply_gates[reply_channel]++;
  end

  // Publish the enables that the memory checks follow
  always @(negedge clk) begin
    if (frame_gate)
      plb_power_totals::frame_start = enable;
    if (scale_gate)
      plb_power_totals::frame_scaled = enable;
    if (fetch_channel >= 0)
      plb_power_totals::fetch_open[fetch_channel] = enable;
    if (current_channel >= 0)
      plb_power_totals::current_open[current_channel] = enable;
    if (reply_channel >= 0)
      plb_power_totals::reply_open[reply_channel] = enable;
  end

  // Count the edges that pass
  always @(posedge clk) begin
    edges++;
    plb_power_totals::gate_edges++;
    if (enable || test_enable)
      opened++;
    if (plb_power_totals::in_window()) begin
      window_edges++;
      if (enable || test_enable)
        window_opened++;
    end
  end

  // A test enable that is high outside scan shift holds the gate open in function
  // and in capture, and the pins cannot show it.
  a_test_enable : assert property (@(posedge clk) test_enable == scan_en)
    else $error("MISMATCH %m: test enable at %0b while scan_en is %0b", test_enable, scan_en);

  final begin
    if (edges > 0)
      $display("gate check %m: open at %0d of %0d clock edges (%0.1f%%)", opened, edges, 100.0 * opened / edges);
    if (window_edges > 0)
      $display("gate check %m: open at %0d of %0d clock edges of the power window (%0.1f%%)", window_opened,
               window_edges, 100.0 * window_opened / window_edges);
    plb_power_totals::done();
  end

endmodule

// Bind to the kit's macros and cells alone, as the other bound checks are
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_memory_port_check #(.ADDRESS_WIDTH(10), .CODE(1'b1)) u_port_check (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .address    (A_ADDR),
  .other_write(1'b0),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_memory_port_check #(.ADDRESS_WIDTH(8)) u_port_check (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .address    (A_ADDR),
  .other_write(1'b0),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_memory_port_check #(.ADDRESS_WIDTH(8), .RAMP(1'b1)) u_port_check (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .address    (A_ADDR),
  .other_write(1'b0),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_memory_port_check #(.ADDRESS_WIDTH(8)) u_port_a_check (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .address    (A_ADDR),
  .other_write(!B_BIST_EN && B_MEN && B_WEN),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_memory_port_check #(.ADDRESS_WIDTH(8)) u_port_b_check (
  .clk        (B_CLK),
  .test_enable(B_BIST_EN),
  .enable     (B_MEN),
  .write      (B_WEN),
  .read       (B_REN),
  .address    (B_ADDR),
  .other_write(!A_BIST_EN && A_MEN && A_WEN),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_march_check #(.ADDRESS_WIDTH(10)) u_march_check (
  .clk        (A_BIST_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_BIST_MEN),
  .write      (A_BIST_WEN),
  .read       (A_BIST_REN),
  .address    (A_BIST_ADDR),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_march_check #(.ADDRESS_WIDTH(8)) u_march_check (
  .clk        (A_BIST_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_BIST_MEN),
  .write      (A_BIST_WEN),
  .read       (A_BIST_REN),
  .address    (A_BIST_ADDR),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_march_check #(.ADDRESS_WIDTH(8)) u_march_check (
  .clk        (A_BIST_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_BIST_MEN),
  .write      (A_BIST_WEN),
  .read       (A_BIST_REN),
  .address    (A_BIST_ADDR),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_march_check #(.ADDRESS_WIDTH(8)) u_march_a_check (
  .clk        (A_BIST_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_BIST_MEN),
  .write      (A_BIST_WEN),
  .read       (A_BIST_REN),
  .address    (A_BIST_ADDR),
  .chip_rst_n (plb_tb.rst_n)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_march_check #(.ADDRESS_WIDTH(8)) u_march_b_check (
  .clk        (B_BIST_CLK),
  .test_enable(B_BIST_EN),
  .enable     (B_BIST_MEN),
  .write      (B_BIST_WEN),
  .read       (B_BIST_REN),
  .address    (B_BIST_ADDR),
  .chip_rst_n (plb_tb.rst_n)
);

bind sg13g2_slgcp_1 plb_gate_check u_gate_check (
  .clk        (CLK),
  .enable     (GATE),
  .test_enable(SCE),
  .scan_en    (plb_tb.scan_en)
);
