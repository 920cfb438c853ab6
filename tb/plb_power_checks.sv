// Power checks on memory macros and clock gates

// Totals of a run
package plb_power_totals;

  int checks;
  int memory_edges;
  int ramp_reads;
  int gates;
  int gate_edges;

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
  parameter bit RAMP = 1'b0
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

  bit                       reset_seen = 1'b0;
  bit                       active;
  bit                       held = 1'b0;
  bit [ADDRESS_WIDTH-1:0]   held_address = '0;
  logic                     functional_read;
  logic                     functional_write;
  logic                     reread;
  int edges = 0;
  int reads = 0;
  int writes = 0;
  int rereads = 0;

  initial
    plb_power_totals::checks++;

  // Check from the first reset on, because the enables are not defined before it
  always @(posedge clk)
    if (!chip_rst_n)
      reset_seen <= 1'b1;

  assign active = reset_seen && chip_rst_n;

  assign functional_read  = !test_enable && enable && read && !write;
  assign functional_write = !test_enable && enable && write;
  assign reread           = functional_read && held && (address == held_address);

  // Follow the word that the output holds
  // A reset, a memory test or a write anywhere in the macro forgets it.
  always @(posedge clk) begin
    if (!chip_rst_n || test_enable || functional_write || other_write) begin
      held <= 1'b0;
    end else if (functional_read) begin
      held         <= 1'b1;
      held_address <= address;
    end
  end

  // Count what is checked
  always @(posedge clk) begin
    if (active && !test_enable) begin
      edges++;
      plb_power_totals::memory_edges++;
      if (functional_read)
        reads++;
      if (functional_read && RAMP)
        plb_power_totals::ramp_reads++;
      if (functional_write)
        writes++;
      if (reread)
        rereads++;
    end
  end

  a_enable : assert property (@(posedge clk) active && !test_enable && enable |-> write || read)
    else $error("MISMATCH %m: memory enabled with neither its write nor its read enable");

  // The ramp table keeps its last word on its output, so a channel that needs that
  // word again must not read it again.
  a_reread : assert property (@(posedge clk) RAMP && active && functional_read |-> !reread)
    else $error("MISMATCH %m: ramp table read again at address %0d with no write since the read before",
                held_address);

  final begin
    if (edges > 0)
      $display("memory check %m: %0d reads and %0d writes in %0d clock edges, %0d reads at the address of the read before",
               reads, writes, edges, rereads);
    plb_power_totals::done();
  end

endmodule

// Clock gate
module plb_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gates_open
);

  int edges = 0;
  int opened = 0;

  initial begin
    plb_power_totals::checks++;
    plb_power_totals::gates++;
  end

  // Count the edges that pass
  always @(posedge clk) begin
    edges++;
    plb_power_totals::gate_edges++;
    if (enable || test_enable)
      opened++;
  end

  // A test enable that is high outside test mode holds the gate open, and the pins
  // cannot show it.
  a_test_enable : assert property (@(posedge clk) test_enable == gates_open)
    else $error("MISMATCH %m: test enable at %0b while scan_en or test_mode is %0b", test_enable, gates_open);

  final begin
    if (edges > 0)
      $display("gate check %m: open at %0d of %0d clock edges (%0.1f%%)", opened, edges, 100.0 * opened / edges);
    plb_power_totals::done();
  end

endmodule

// Bind to the kit's macros and cells alone, as the other bound checks are
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_memory_port_check #(.ADDRESS_WIDTH(10)) u_port_check (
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

bind sg13g2_slgcp_1 plb_gate_check u_gate_check (
  .clk        (CLK),
  .enable     (GATE),
  .test_enable(SCE),
  .gates_open (plb_tb.scan_en || plb_tb.test_mode)
);
