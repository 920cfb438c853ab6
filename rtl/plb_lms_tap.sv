// Canceller tap
module plb_lms_tap #(
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               phase,
  input  logic signed [11:0] line_first,
  input  logic signed [11:0] line_second,
  input  logic signed [12:0] scaled_sum,
  input  logic signed [12:0] scaled_difference,
  input  logic               negative_i,
  input  logic               negative_q,
  input  logic               opposite_signs,
  input  logic               update,
  input  logic               write_re,
  input  logic               write_im,
  input  logic [17:0]        write_data,
  output logic [17:0]        coef_re,
  output logic [17:0]        coef_im,
  output logic [WIDTH-1:0]   product_sum,
  output logic [WIDTH-1:1]   product_carry
);

  localparam int DIGITS = 6;
  localparam int ROWS   = 2 * DIGITS + 1;

  logic signed [17:0] weight_re_q;
  logic signed [17:0] weight_im_q;
  logic signed [12:0] gradient_re;
  logic signed [12:0] gradient_im;
  logic signed [17:0] step_re;
  logic signed [17:0] step_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [17:0] next_re;
  logic signed [17:0] next_im;
  logic               clock_re;
  logic               clock_im;
  logic               real_part_q;
  logic [12:0]        first_bits;
  logic [12:0]        second_bits;
  logic [DIGITS-1:0]  negative_first;
  logic [DIGITS-1:0]  negative_second;
  logic [WIDTH-1:0]   rows [ROWS];
  logic [WIDTH-1:0]   level1 [9];
  logic [WIDTH-1:0]   level2 [6];
  logic [WIDTH-1:0]   level3 [4];
  logic [WIDTH-1:0]   level4 [3];
  logic [WIDTH-1:0]   sum_d;
  logic [WIDTH-1:0]   carry_d;

  // Sign-error gradient of this tap
  // With both error signs alike the real part is the sum of I and Q and the
  // imaginary part their difference, otherwise the other way round. The sign of
  // each part is applied to the shifted term as an exact negation, the
  // complement here and the plus one as the carry into the coefficient add, so
  // that a negative error steps by exactly the opposite of a positive one.
  assign gradient_re = opposite_signs ? scaled_difference : scaled_sum;
  assign gradient_im = opposite_signs ? scaled_sum : scaled_difference;

  assign step_re = negative_i ? ~18'(gradient_re) : 18'(gradient_re);
  assign step_im = negative_q ? ~18'(gradient_im) : 18'(gradient_im);

  // Add with saturation to 18 bits
  assign sum_re = 19'(weight_re_q) + 19'(step_re) + 19'(negative_i);
  assign sum_im = 19'(weight_im_q) + 19'(step_im) + 19'(negative_q);

  assign next_re = (sum_re[18] != sum_re[17]) ? {sum_re[18], {17{!sum_re[18]}}} : sum_re[17:0];
  assign next_im = (sum_im[18] != sum_im[17]) ? {sum_im[18], {17{!sum_im[18]}}} : sum_im[17:0];

  // Coefficients
  // A register write wins over the update of the same cycle.
  plb_clock_gate u_gate_re (
    .clk      (clk),
    .enable   (update || write_re),
    .scan_en  (scan_en),
    .gated_clk(clock_re)
  );

  plb_clock_gate u_gate_im (
    .clk      (clk),
    .enable   (update || write_im),
    .scan_en  (scan_en),
    .gated_clk(clock_im)
  );

  always_ff @(posedge clock_re or negedge rst_n) begin
    if (!rst_n) begin
      weight_re_q <= '0;
    end else begin
      weight_re_q <= write_re ? write_data : next_re;
    end
  end

  always_ff @(posedge clock_im or negedge rst_n) begin
    if (!rst_n) begin
      weight_im_q <= '0;
    end else begin
      weight_im_q <= write_im ? write_data : next_im;
    end
  end

  // Own copy of the part select, high in phase 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_part_q <= 1'b0;
    end else begin
      real_part_q <= !phase;
    end
  end

  // Complex product, real part in phase 1 and imaginary part in phase 0
  // The line hands over I and Q in phase 1 and the other way round in phase 0.
  // Each operand is recoded into radix-4 digits. The real part takes the digits
  // of Q with their signs inverted, which multiplies by -Q exactly.
  assign first_bits  = {line_first, 1'b0};
  assign second_bits = {line_second, 1'b0};

  always_comb begin
    logic [2:0]       digit;
    logic [WIDTH-1:0] multiple;
    logic [WIDTH-1:0] negations;
    for (int i = 0; i < DIGITS; i++) begin
      digit              = first_bits[2*i+:3];
      negative_first[i]  = digit[2];
      multiple           = select_multiple(weight_re_q, digit);
      rows[2*i]          = (negative_first[i] ? ~multiple : multiple) << (2 * i);

      digit              = second_bits[2*i+:3];
      negative_second[i] = digit[2] ^ real_part_q;
      multiple           = select_multiple(weight_im_q, digit);
      rows[2*i+1]        = (negative_second[i] ? ~multiple : multiple) << (2 * i);
    end

    // Place the plus one of each negated row in the free low bits of the next
    for (int i = 1; i < DIGITS; i++) begin
      rows[2*i][2*i-2]   = negative_first[i-1];
      rows[2*i+1][2*i-2] = negative_second[i-1];
    end
    negations = '0;
    negations[2*DIGITS-2] = negative_first[DIGITS-1] ^ negative_second[DIGITS-1];
    negations[2*DIGITS-1] = negative_first[DIGITS-1] & negative_second[DIGITS-1];
    rows[ROWS-1] = negations;
  end

  // Reduce the rows to a sum and a carry word
  // Carry-save adders only, so the final add falls into the sum of taps.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {level1[2*k], level1[2*k+1]} = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[8] = rows[12];

    for (int k = 0; k < 3; k++) begin
      {level2[2*k], level2[2*k+1]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      {level3[2*k], level3[2*k+1]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end

    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {sum_d, carry_d} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= '0;
      product_carry <= '0;
    end else begin
      product_sum   <= sum_d;
      product_carry <= carry_d[WIDTH-1:1];
    end
  end

  assign coef_re = weight_re_q;
  assign coef_im = weight_im_q;

  // Weight times a digit magnitude of 0, 1 or 2
  function automatic logic [WIDTH-1:0] select_multiple(input logic signed [17:0] weight, input logic [2:0] digit);
    logic one;
    logic two;
    one = digit[1] ^ digit[0];
    two = (digit[2] ^ digit[1]) && !one;
    if (one) begin
      return WIDTH'(weight);
    end else if (two) begin
      return WIDTH'(weight) << 1;
    end
    return '0;
  endfunction

  // Three words to a sum and a carry word of the same total
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

endmodule
