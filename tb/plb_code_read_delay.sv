// Code memory reads of the 125 MHz grade

package plb_code_read;

  bit two_cycles = 1'b1;
  bit told = 1'b0;
  int macros = 0;

  function automatic void setting();
    int cycles;
    if (told)
      return;
    told = 1'b1;
    if ($value$plusargs("code_read_cycles=%d", cycles))
      two_cycles = (cycles != 1);
    if (two_cycles)
      $display("code reads: A_DOUT of every code memory is valid from the second clk edge after a read");
    else
      $display("code reads: A_DOUT of every code memory as the kit's model gives it (+code_read_cycles=1)");
  endfunction

endpackage

// Read data of one code memory
// At 8 ns the macro's data comes too late for the first clk edge after the
// read. From the falling edge after a functional read to the falling edge
// after the next rising edge, A_DOUT carries the complement of the word read,
// so a register that takes it at the first edge gets a wrong word in every bit.
module plb_code_read_delay (
  input logic        clk,
  input logic        test_enable,
  input logic        enable,
  input logic        read,
  input logic [31:0] data
);

  bit read_next = 1'b0;
  bit read_done = 1'b0;
  bit hiding = 1'b0;
  logic [31:0] word;
  int reads = 0;
  int hidden = 0;
  int following = 0;

  initial begin
    plb_code_read::setting();
    plb_code_read::macros++;
  end

  // note each read at the falling edge before the edge that takes it
  always @(negedge clk) begin
    read_done = read_next;
    read_next = !test_enable && enable && read;

    // show the kit model's word again half a cycle after the first edge
    if (hiding) begin
      release RM_IHPSG13_1P_1024x32_c2_bm_bist.A_DOUT;
      hiding = 1'b0;
    end

    // hide the word just read until then
    if (read_done) begin
      reads++;
      if (read_next)
        following++;
      if (plb_code_read::two_cycles) begin
        word = data;
        force RM_IHPSG13_1P_1024x32_c2_bm_bist.A_DOUT = ~word;
        hiding = 1'b1;
        hidden++;
      end
    end
  end

  final
    $display("code read delay %m: %0d functional reads, %0d hidden at the first edge, %0d followed by a read at the next edge",
             reads, hidden, following);

endmodule

// The 1024x32 macros are the four code memories
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_code_read_delay u_read_delay (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .read       (A_REN),
  .data       (A_DOUT)
);
