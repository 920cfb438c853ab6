// Delay buffer memory
module plb_sram_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_access,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_go,
  output logic        bist_done,
  output logic        bist_fail
);

  logic             functional_off;
  logic             write_access;
  logic             read_access;
  logic             read_mute;
  logic [1:0]       test_enable;
  logic             test_access;
  logic             test_write;
  logic             test_read;
  logic [7:0]       test_addr;
  logic             test_data;
  logic [31:0]      dout_a;
  logic [31:0]      dout_b;
  logic [1:0][31:0] test_rdata;

  // Macro, port A writes and port B reads
  // Each port's enables are low in the cycles it is not used, because the
  // macro takes energy at every clock edge that finds A_WEN or A_REN high.
  assign write_access = wr_req && !functional_off && mem_access;
  assign read_access  = rd_req && !functional_off && mem_access;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_access),
    .A_WEN      (write_access),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (dout_a),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (test_enable[0]),
    .A_BIST_MEN (test_access),
    .A_BIST_WEN (test_write),
    .A_BIST_REN (test_read),
    .A_BIST_ADDR(test_addr),
    .A_BIST_DIN ({32{test_data}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (read_access),
    .B_WEN      (1'b0),
    .B_REN      (read_access),
    .B_ADDR     (rd_addr),
    .B_DIN      ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (dout_b),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (test_enable[1]),
    .B_BIST_MEN (test_access),
    .B_BIST_WEN (test_write),
    .B_BIST_REN (test_read),
    .B_BIST_ADDR(test_addr),
    .B_BIST_DIN ({32{test_data}}),
    .B_BIST_BM  ({32{1'b1}})
  );

  // Memory test, port A first
  assign test_rdata = {dout_b, dout_a};

  plb_bist_collar #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(32),
    .PORTS     (2)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_go       (bist_go),
    .test_rdata    (test_rdata),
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
  assign rd_data = dout_b & {32{!read_mute}};

  // Check that the ports never meet on one word
  // The macro has no conflict handling and its model returns the old word,
  // so a same-word access would pass in simulation and fail in silicon. An
  // unknown reset counts as reset, because the core reset stays unknown for
  // two edges at power-up in four-state simulation.
  ports_apart : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(wr_req && rd_req && (wr_addr == rd_addr))
  ) else $error("delay buffer ports address word %0d in one cycle", wr_addr);

endmodule
