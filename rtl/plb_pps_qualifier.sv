// 1PPS input qualifier
module plb_pps_qualifier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pps_in,
  input  logic [15:0] min_width,
  output logic        rise,
  output logic        valid,
  output logic        short_pulse,
  output logic [15:0] high_cycles
);

  logic        pps;
  logic        pps_q;
  logic        counting;
  logic        counting_q;
  logic        count_clock;
  logic [15:0] count_q;
  logic [15:0] cycles;
  logic        wide;

  plb_sync u_pps_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pps_in),
    .q    (pps)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_q <= 1'b0;
    end else begin
      pps_q <= pps;
    end
  end

  assign rise = pps && !pps_q;

  // Count the cycles high, this one included
  // A minimum width below 2 acts as 2, because the loop prepares its window
  // decision in the cycle of the rising edge and takes it one cycle later.
  assign counting = pps && (rise || counting_q);
  assign cycles   = rise ? 16'd1 : count_q + 16'd1;
  assign wide     = (cycles >= min_width) && !rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting_q <= 1'b0;
    end else begin
      counting_q <= counting && !wide;
    end
  end

  plb_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (counting),
    .scan_en  (scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= cycles;
    end
  end

  assign valid       = counting && wide;
  assign short_pulse = !pps && counting_q;
  assign high_cycles = cycles;

endmodule
