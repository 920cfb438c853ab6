// Memory ports around rst_n

package plb_port_timing;

  // Functional ports by instance name, and the changes that each check judged
  int ports = 0;
  int misses = 0;
  bit writing[string];
  bit reading[string];
  int at_edges[string];
  int between_edges[string];

  function automatic void miss(input string text, input realtime at_ns);
    misses++;
    if (misses <= 40)
      $display("MISMATCH %s (at %0.3f ns)", text, at_ns);
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The one port whose instance name holds part, or an empty name
  function automatic string find(input string part);
    string found;
    int count;
    found = "";
    count = 0;
    foreach (at_edges[name])
      if (contains(name, part)) begin
        found = name;
        count++;
      end
    return count == 1 ? found : "";
  endfunction

  function automatic void report();
    foreach (at_edges[name])
      $display("port timing check %s: %0d changes at clk edges, %0d between them", name, at_edges[name],
               between_edges[name]);
  endfunction

endpackage

// One functional port of a memory macro
// Every change of an enable, and of the address or data while an enable is high, must come in a time
// step that holds a rising edge of the port's clock. The edge can come later in that step than the
// change, so a step is judged when the next event after it arrives. Steps that start with an enable
// unknown are the power-up and are not judged.
module plb_port_timing_check (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [15:0] address,
  input logic [31:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  string place;
  realtime edge_ns = -1.0;
  realtime step_ns = 0.0;
  bit step_open = 1'b0;
  bit step_enables_moved;
  bit step_data_moved;
  bit step_enabled;
  logic [2:0] start_enables = 'x;
  logic [2:0] last_enables = 'x;
  logic [15:0] start_address = 'x;
  logic [15:0] last_address = 'x;
  logic [31:0] last_data = 'x;

  initial begin
    place = $sformatf("%m");
    plb_port_timing::at_edges[place] = 0;
    plb_port_timing::between_edges[place] = 0;
    plb_port_timing::writing[place] = 1'b0;
    plb_port_timing::reading[place] = 1'b0;
    plb_port_timing::ports++;
  end

  // judge a step of an earlier time
  function automatic void judge();
    if (!step_open || step_ns == $realtime)
      return;
    step_open = 1'b0;
    if (step_ns == 0.0 || $isunknown(start_enables))
      return;
    if (step_enables_moved || (step_data_moved && step_enabled)) begin
      if (step_ns == edge_ns)
        plb_port_timing::at_edges[place]++;
      else begin
        plb_port_timing::between_edges[place]++;
        plb_port_timing::miss($sformatf("%s: MEN, WEN, REN %b to %b, address %h to %h, between clk edges",
                                        place, start_enables, last_enables, start_address, last_address),
                              step_ns);
      end
    end
  endfunction

  always @(posedge clk) begin
    judge();
    edge_ns = $realtime;
  end

  // collect the changes of one time step
  always @(enable, write, read, address, data) begin
    logic [2:0] enables;
    judge();
    enables = {enable, write, read};
    if (!step_open) begin
      step_open = 1'b1;
      step_ns = $realtime;
      start_enables = last_enables;
      step_enables_moved = 1'b0;
      step_data_moved = 1'b0;
      start_address = last_address;
      step_enabled = (|last_enables) === 1'b1;
    end
    step_enables_moved |= enables !== last_enables;
    step_data_moved |= address !== last_address || data !== last_data;
    step_enabled |= (|enables) === 1'b1;
    last_enables = enables;
    last_address = address;
    last_data = data;
    plb_port_timing::writing[place] = enable === 1'b1 && write === 1'b1;
    plb_port_timing::reading[place] = enable === 1'b1 && read === 1'b1;
  end

endmodule

// Bind to the kit's macros alone, which every form of the design keeps
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_port_timing_check u_port_timing (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN),
  .address(A_ADDR),
  .data   (A_DIN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_port_timing_check u_port_timing (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN),
  .address(A_ADDR),
  .data   (A_DIN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_port_timing_check u_port_timing (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN),
  .address(A_ADDR),
  .data   (A_DIN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_port_timing_check u_port_timing_a (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN),
  .address(A_ADDR),
  .data   (A_DIN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_port_timing_check u_port_timing_b (
  .clk    (B_CLK),
  .enable (B_MEN),
  .write  (B_WEN),
  .read   (B_REN),
  .address(B_ADDR),
  .data   (B_DIN)
);

// rst_n in mid-cycle during memory accesses
module plb_reset_access_test (
  plb_spi_host spi,
  input logic  clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] CHANNEL = 16'h0020;
  localparam logic [15:0] MSG_CFG = CHANNEL + 16'h000B;
  localparam logic [15:0] CODE_WINDOW = 16'h1000;
  localparam logic [15:0] MESSAGE_WINDOW = 16'h2000;
  localparam logic [31:0] RUN = 32'h01;

  // Code words 0 to 7 cover every address that a partly cleared write of word 7 can reach, and
  // message words 0 to 15 those of an interleaver write (words 128 to 143) with bit 7 cleared.
  localparam int CODE_WORDS = 8;
  localparam int MESSAGE_WORDS = 16;
  localparam int CUT_WORD = 7;
  localparam logic [31:0] CUT_VALUE = 32'h7E57_0007;

  // Channel 0 on a two-word memory code with a message of 16 words: ENABLE, CODE_SRC and MSG_EN,
  // CARRIER_INC, CARRIER_PHASE, CODE_INC (a chip every two samples) and CODE_LEN
  localparam logic [31:0] CHANNEL_WORDS[5] = '{32'h13, 32'h0E147AE1, 32'h0, 32'h80000000, 32'd64};
  localparam logic [31:0] MESSAGE_SETTING = 32'h0000_1000;

  string name = "reset_access";
  realtime period_ns = 10.0;
  int misses = 0;
  logic [31:0] code_words[CODE_WORDS];
  logic [31:0] message_words[MESSAGE_WORDS];

  function automatic void note(input string text);
    $display("[%11.1f ns] %s: %s", $realtime, name, text);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40)
      $display("MISMATCH %s: %s (at %0.1f ns)", name, text, $realtime);
  endfunction

  // Drop rst_n 3 ns into the first cycle (at 10 ns) in which the port writes or reads, hold it
  // for 100 ns, release it at a falling clk edge and wait the 100 ns before the next frame.
  task automatic cut(input string part, input bit write, input string what);
    string port;
    bit found;
    port = plb_port_timing::find(part);
    if (port == "") begin
      miss($sformatf("no single memory port named %s", part));
      return;
    end
    found = 1'b0;
    for (int n = 0; n < 4000 && !found; n++) begin
      @(posedge clk);
      #(0.3 * period_ns);
      found = write ? plb_port_timing::writing[port] : plb_port_timing::reading[port];
    end
    if (!found) begin
      miss($sformatf("no %s at %s within 4000 cycles", write ? "write" : "read", port));
      return;
    end
    plb_timing_tb.rst_n = 1'b0;
    note($sformatf("rst_n falls %0.1f ns after a clk edge, during %s", 0.3 * period_ns, what));
    #(100.0);
    @(negedge clk);
    plb_timing_tb.rst_n = 1'b1;
    #(100.0);
  endtask

  // Read back every word loaded before the cuts. The word whose write was cut may hold
  // either value.
  task automatic check_words(input string what, input bit cut_write);
    logic [31:0] seen[$];
    spi.read_burst(CODE_WINDOW, CODE_WORDS, seen);
    foreach (seen[n])
      if (n == CUT_WORD && cut_write && (seen[n] === CUT_VALUE || seen[n] === code_words[n]))
        note($sformatf("code word %0d holds the %s value", n, seen[n] === CUT_VALUE ? "written" : "old"));
      else if (seen[n] !== code_words[n])
        miss($sformatf("code word %0d %s: expected %08h, seen %08h", n, what, code_words[n], seen[n]));
    spi.read_burst(MESSAGE_WINDOW, MESSAGE_WORDS, seen);
    foreach (seen[n])
      if (seen[n] !== message_words[n])
        miss($sformatf("message word %0d %s: expected %08h, seen %08h", n, what, message_words[n], seen[n]));
    note($sformatf("code words 0 to %0d and message words 0 to %0d read back %s", CODE_WORDS - 1,
                   MESSAGE_WORDS - 1, what));
  endtask

  task automatic start_channel();
    logic [31:0] words[$];
    foreach (CHANNEL_WORDS[n])
      words.push_back(CHANNEL_WORDS[n]);
    spi.write_burst(CHANNEL, words);
    spi.write(MSG_CFG, MESSAGE_SETTING);
    spi.write(CTRL, RUN);
  endtask

  task automatic run();
    logic [31:0] words[$];
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;

    // load both memories of channel 0
    foreach (code_words[n]) begin
      code_words[n] = 32'hC0DE_0000 + 32'(n * 32'h1111);
      words.push_back(code_words[n]);
    end
    spi.write_burst(CODE_WINDOW, words);
    words.delete();
    foreach (message_words[n]) begin
      message_words[n] = {16'hA5A5 ^ 16'(n * 16'h0F1D), 16'(n * 16'h1357)};
      words.push_back(message_words[n]);
    end
    spi.write_burst(MESSAGE_WINDOW, words);

    // cut a window write
    fork
      spi.write(CODE_WINDOW + 16'(CUT_WORD), CUT_VALUE);
    join_none
    cut("u_channel_0.u_code.u_macro.", 1'b1, "a window write of code word 7");
    wait (spi.busy === 1'b0);
    check_words("after a window write cut by rst_n", 1'b1);
    code_words[CUT_WORD] = CUT_VALUE;
    spi.write(CODE_WINDOW + 16'(CUT_WORD), CUT_VALUE);

    // cut an interleaver write of a running channel
    start_channel();
    cut("u_channel_0.u_msg.u_macro.", 1'b1, "an interleaver write of channel 0");
    check_words("after an interleaver write cut by rst_n", 1'b0);

    // cut a code read of a running channel
    start_channel();
    cut("u_channel_0.u_code.u_macro.", 1'b0, "a code read of channel 0");
    check_words("after a code read cut by rst_n", 1'b0);
  endtask

endmodule
