// Memory clock edges by state in the power window

// One port's enables at each rising clock edge
module plb_power_count_port #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read,
  input logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime from_ns = 0.0;
  realtime to_ns = 0.0;
  int      edges [8] = '{default: 0};
  int      test_edges = 0;

  initial begin
    if (!$value$plusargs("count_from_ns=%f", from_ns) || !$value$plusargs("count_to_ns=%f", to_ns))
      $fatal(1, "power count %m: +count_from_ns and +count_to_ns must be given");
  end

  // Count by the state of MEN, WEN and REN, the terms of the clock pin's power
  always @(posedge clk)
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges[{enable === 1'b1, write === 1'b1, read === 1'b1}]++;
      if (test_enable === 1'b1)
        test_edges++;
    end

  final
    $display("power count %m %s: edges by MEN WEN REN 000 %0d 001 %0d 010 %0d 011 %0d 100 %0d 101 %0d 110 %0d 111 %0d, test %0d, window %0.1f %0.1f",
             PORT, edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7], test_edges,
             from_ns, to_ns);

endmodule

// Bind to the functional and test clocks of every kit memory
bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_power_count_port #(.PORT("A")) u_power_count_a (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_1P_1024x32_c2_bm_bist plb_power_count_port #(.PORT("A_BIST")) u_power_count_a_bist (
  .clk(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_power_count_port #(.PORT("A")) u_power_count_a (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist plb_power_count_port #(.PORT("A_BIST")) u_power_count_a_bist (
  .clk(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_power_count_port #(.PORT("A")) u_power_count_a (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist plb_power_count_port #(.PORT("A_BIST")) u_power_count_a_bist (
  .clk(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_power_count_port #(.PORT("A")) u_power_count_a (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_power_count_port #(.PORT("A_BIST")) u_power_count_a_bist (
  .clk(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN), .test_enable(A_BIST_EN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_power_count_port #(.PORT("B")) u_power_count_b (
  .clk(B_CLK), .enable(B_MEN), .write(B_WEN), .read(B_REN), .test_enable(B_BIST_EN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist plb_power_count_port #(.PORT("B_BIST")) u_power_count_b_bist (
  .clk(B_BIST_CLK), .enable(B_BIST_MEN), .write(B_BIST_WEN), .read(B_BIST_REN), .test_enable(B_BIST_EN)
);
