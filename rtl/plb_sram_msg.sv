// Message memory
module plb_sram_msg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_access,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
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
  logic [7:0]  test_addr;
  logic        test_data;
  logic [31:0] dout;
  logic        read_q;
  logic        read_clock;
  logic [31:0] dout_q;
  logic        mute_q;

  // Macro, enabled only in the cycles that read or write it
  // The macro takes energy at every clock edge that finds A_WEN or A_REN
  // high, even with A_MEN low.
  assign access = req && !functional_off && mem_access;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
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
    .ADDR_WIDTH(8),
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

  // Take each read's word in the next cycle, with no gate in front
  // The data comes 5.0 to 5.6 ns after the clock at the slow corner, too late
  // for logic ahead of a register at 8 ns, so the mute goes behind it and
  // every reader takes the word two cycles after its read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= req && !we;
    end
  end

  plb_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_q),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
      mute_q <= 1'b0;
    end else begin
      dout_q <= dout;
      mute_q <= read_mute;
    end
  end

  // Read 0 while the collar runs
  assign rdata = dout_q & {32{!mute_q}};

endmodule
