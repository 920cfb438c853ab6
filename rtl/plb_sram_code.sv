// Code memory
module plb_sram_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_access,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_go,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        functional_off;
  logic        access;
  logic        read_mute;
  logic        test_enable;
  logic        test_access;
  logic        test_write;
  logic        test_read;
  logic [9:0]  test_addr;
  logic        test_data;
  logic [31:0] dout;

  // Macro, enabled only in the cycles that read or write it
  // The macro takes energy at every clock edge that finds A_WEN or A_REN
  // high, even with A_MEN low.
  assign access = req && !functional_off && mem_access;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (access),
    .A_WEN      (access && we),
    .A_REN      (access && !we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (test_enable),
    .A_BIST_MEN (test_access),
    .A_BIST_WEN (test_write),
    .A_BIST_REN (test_read),
    .A_BIST_ADDR(test_addr),
    .A_BIST_DIN ({32{test_data}}),
    .A_BIST_BM  ({32{1'b1}})
  );

  // Memory test
  plb_bist_collar #(
    .ADDR_WIDTH(10),
    .DATA_WIDTH(32)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_go       (bist_go),
    .test_rdata    (dout),
    .functional_off(functional_off),
    .read_mute     (read_mute),
    .test_enable   (test_enable),
    .test_access   (test_access),
    .test_write    (test_write),
    .test_read     (test_read),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Read 0 while the collar runs
  assign rdata = dout & {32{!read_mute}};

  // Check the idle cycle after each read
  // An unknown reset counts as reset, as at power-up in four-state simulation.
  // Reads are timed as two-cycle paths in the functional mode, so an access at
  // the next edge would change A_DOUT before the fetch registers take it.
  read_gap : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(access && !we) |-> !access
  ) else $error("code memory accessed at address %0d in the cycle after a read", addr);

endmodule
