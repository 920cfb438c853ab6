// Code NCO and chip counter
module plb_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase,
  input  logic        started,
  input  logic [31:0] code_inc,
  input  logic [23:0] code_delta,
  input  logic [13:0] code_length,
  output logic        advance,
  output logic [13:0] chip,
  output logic        chip_last
);

  logic        chip_clk;
  logic [32:0] code_phase_q;
  logic        advance_q;
  logic [32:0] addend;
  logic [32:0] code_sum;
  logic [13:0] chip_q;
  logic [13:0] chip_next;

  // Step the code phase in two halves, correction first and increment second
  // The register is one bit wider than the phase. The first half drops the old
  // carry, and the second half's top bit is then the carry of phase plus step
  // even when the signed correction is negative. The increment goes in the
  // second cycle, where the carrier NCO takes its own, so that a channel write
  // reaches both steps of the same sample. Warm-up preloads the first half of
  // sample 0's step.
  assign addend   = phase ? {1'b0, code_inc} : {{9{code_delta[23]}}, code_delta};
  assign code_sum = {phase && code_phase_q[32], code_phase_q[31:0]} + addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase_q <= '0;
    end else if (started) begin
      code_phase_q <= code_sum;
    end else begin
      code_phase_q <= {{9{code_delta[23]}}, code_delta};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else if (phase) begin
      advance_q <= started && code_sum[32];
    end
  end

  // Count chips one cycle after the carry
  plb_clock_gate u_chip_gate (
    .clk      (clk),
    .enable   (!phase && (advance_q || !started)),
    .scan_en  (scan_en),
    .gated_clk(chip_clk)
  );

  // Return to chip 0 after the last chip, or after the current one when a
  // shorter length is written
  assign chip_next = chip_q + 14'd1;
  assign chip_last = (chip_next >= code_length);

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_q <= '0;
    end else if (!started || chip_last) begin
      chip_q <= '0;
    end else begin
      chip_q <= chip_next;
    end
  end

  assign advance = advance_q;
  assign chip    = chip_q;

endmodule
