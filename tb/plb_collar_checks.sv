// Compare registers of the BIST collars

package plb_collar_record;

  // Accesses of each memory port at the last clk edge, by instance name
  bit functional [string];
  bit test_read [string];
  int ports = 0;
  int collars = 0;
  int faults = 0;

  // Instance name of the memory wrapper that holds part
  function automatic string wrapper_of(input string place, input string part);
    for (int n = place.len() - part.len(); n > 0; n--)
      if (place.substr(n, n + part.len() - 1) == part)
        return place.substr(0, n - 1);
    return "";
  endfunction

  function automatic void fault(input string text);
    faults++;
    if (faults <= 20)
      $display("MISMATCH %s (at %0.1f ns)", text, $realtime);
  endfunction

endpackage

// One port of a memory macro
module plb_port_record (
  input logic clk,
  input logic test_enable,
  input logic enable,
  input logic write,
  input logic read,
  input logic test_access,
  input logic test_read
);

  string place;
  bit functional_next = 1'b0;
  bit test_read_next = 1'b0;

  initial begin
    place = $sformatf("%m");
    plb_collar_record::functional[place] = 1'b0;
    plb_collar_record::test_read[place] = 1'b0;
    plb_collar_record::ports++;
  end

  // take the enables at the falling edge, and record what the rising edge did with them
  always @(negedge clk) begin
    functional_next = !test_enable && enable && (write || read);
    test_read_next = test_enable && test_access && test_read;
  end

  always @(posedge clk) begin
    plb_collar_record::functional[place] = functional_next;
    plb_collar_record::test_read[place] = test_read_next;
  end

endmodule

// Compare register of one collar
// In func the path from the macros' clock to mismatch_q is false, because no
// memory test runs in functional operation. The check holds at every clk edge
// from the first rst_n on that, outside a memory test, the collar's clock gate
// enable and check_q are low, and that check_q is high only after a read of the
// macro's test port at the edge before, with no functional access of either
// port at that edge.
module plb_compare_check (
  input logic clk,
  input logic check,
  input logic gate_enable,
  input logic memory_test,
  input logic chip_rst_n
);

  string place;
  string wrapper;
  string ports[$];
  bit reset_seen = 1'b0;
  bit looked = 1'b0;
  int reset_edges = 0;
  int edges = 0;
  int open_edges = 0;
  int compares = 0;
  int outside = 0;
  int after_access = 0;

  initial begin
    place = $sformatf("%m");
    wrapper = plb_collar_record::wrapper_of(place, ".u_collar.");
    plb_collar_record::collars++;
  end

  // find the ports of the macro beside the collar
  function automatic void find_ports();
    looked = 1'b1;
    foreach (plb_collar_record::functional[name])
      if (plb_collar_record::wrapper_of(name, ".u_macro.") == wrapper)
        ports.push_back(name);
    if (ports.size() == 0)
      plb_collar_record::fault($sformatf("compare check %s: no memory macro beside the collar", wrapper));
  endfunction

  // count the edges that find rst_n low, since the core enters reset at the second
  always @(posedge clk)
    if (!chip_rst_n && reset_edges < 2)
      reset_edges++;

  // judge the next edge from the values that it will take
  always @(negedge clk) begin
    bit accessed;
    bit tested;

    if (reset_edges >= 2)
      reset_seen = 1'b1;
    if (!looked)
      find_ports();
    accessed = 1'b0;
    tested = 1'b0;
    foreach (ports[n]) begin
      accessed |= plb_collar_record::functional[ports[n]];
      tested |= plb_collar_record::test_read[ports[n]];
    end

    if (reset_seen) begin
      edges++;
      if (gate_enable)
        open_edges++;
      if (check)
        compares++;
      if (!memory_test && (gate_enable || check)) begin
        string what;
        what = check ? "check_q" : "the clock gate enable";
        outside++;
        plb_collar_record::fault($sformatf("compare check %s: %s high outside a memory test", wrapper, what));
      end
      if (check && (accessed || !tested)) begin
        string what;
        what = accessed ? "after a functional access" : "without a test read";
        after_access++;
        plb_collar_record::fault($sformatf("compare check %s: check_q high %s at the edge before", wrapper, what));
      end
    end
  end

  final
    $display("compare check %s: gate open at %0d and check_q high at %0d of %0d edges, %0d outside a memory test, %0d after a functional access or without a test read",
             wrapper, open_edges, compares, edges, outside, after_access);

endmodule

// Macros keep their ports in every form of the design
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_port_record u_port_record (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .test_access(A_BIST_MEN),
  .test_read  (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_port_record u_port_record (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .test_access(A_BIST_MEN),
  .test_read  (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_port_record u_port_record (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .test_access(A_BIST_MEN),
  .test_read  (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_port_record u_port_record_a (
  .clk        (A_CLK),
  .test_enable(A_BIST_EN),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .test_access(A_BIST_MEN),
  .test_read  (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_port_record u_port_record_b (
  .clk        (B_CLK),
  .test_enable(B_BIST_EN),
  .enable     (B_MEN),
  .write      (B_WEN),
  .read       (B_REN),
  .test_access(B_BIST_MEN),
  .test_read  (B_BIST_REN)
);

// The collars stand as modules in the RTL alone
bind plb_bist_collar plb_compare_check u_compare_check (
  .clk        (clk),
  .check      (check_q),
  .gate_enable(u_collar_gate.enable),
  .memory_test(plb_increment_tb.memory_test),
  .chip_rst_n (plb_increment_tb.rst_n)
);
