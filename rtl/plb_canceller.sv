// Leakage canceller
module plb_canceller
  import plb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        immediate_rst_n,
  input  logic        mem_access,
  input  logic        scan_en,
  input  logic        phase,
  input  logic        tx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic [3:0]  rx_occupancy_after,
  input  logic        rx_reset,
  input  logic        cancel_en,
  input  logic        adapt,
  input  logic [7:0]  delay,
  input  logic [3:0]  mu_shift,
  input  logic        coef_write,
  input  logic [3:0]  coef_write_index,
  input  logic [17:0] coef_write_data,
  input  logic        bist_go,
  output logic [17:0] coef [2*CANCEL_TAPS],
  output logic [11:0] clean_data,
  output logic        clean_iq,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int TAPS = CANCEL_TAPS;

  // Width of the sum of taps, each product lying within +-2^29
  localparam int WIDTH = 30 + $clog2(TAPS + 1);

  logic [7:0]         write_addr_q;
  logic               filled_q;
  logic [23:0]        line_in;
  logic [7:0]         read_lag;
  logic [7:0]         read_addr;
  logic               line_valid_q;
  logic [31:0]        read_data;
  logic               line_clock;
  logic signed [11:0] line_first_q [TAPS];
  logic signed [11:0] line_second_q [TAPS];
  logic signed [12:0] line_sum;
  logic signed [12:0] line_difference;
  logic signed [12:0] scaled_sum_q [TAPS];
  logic signed [12:0] scaled_difference_q [TAPS];
  logic               receive_clock;
  logic [11:0]        receive_i_q [3];
  logic [11:0]        receive_q_q [3];
  logic [2:0]         receive_valid_q;
  logic               receive_present;
  logic [TAPS-1:0]    negative_i_q;
  logic [TAPS-1:0]    negative_q_q;
  logic [TAPS-1:0]    opposite_signs_q;
  logic               update_q;
  logic               write_late_q;
  logic               write_now;
  logic [WIDTH-1:0]   product_sum [TAPS];
  logic [WIDTH-1:1]   product_carry [TAPS];
  logic [WIDTH-1:0]   partial_sum;
  logic [WIDTH-1:0]   partial_carry;
  logic [16:0]        low_sum;
  logic [WIDTH-17:0]  high_sum_q;
  logic [WIDTH-17:0]  high_carry_q;
  logic               low_carry_q;
  logic [WIDTH-17:0]  tap_sum;
  logic signed [16:0] replica_re_q;
  logic signed [16:0] replica_im_q;
  logic signed [17:0] error_i_q;
  logic signed [17:0] error_i;
  logic signed [17:0] error_q;
  logic [11:0]        clean_i;
  logic [11:0]        clean_q;
  logic [11:0]        clean_q_hold_q;
  logic [11:0]        clean_data_q;
  logic               clean_iq_q;
  logic [36*TAPS-1:0] weights;
  logic [24*TAPS-1:0] line;

  // Delay buffer, written in phase 0 and read in phase 1
  // The read comes in the cycle that the receive sample leaves the FIFO. Its
  // lag counts back from the word written one cycle earlier, which a lag of 0
  // returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
    end else if (tx_valid) begin
      write_addr_q <= write_addr_q + 8'd1;
    end
  end

  // Read zeros until every word has been written once
  // Words not yet written after reset hold whatever the macro powered up with.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_q <= 1'b0;
    end else if (tx_valid && (write_addr_q == 8'hFF)) begin
      filled_q <= 1'b1;
    end
  end

  assign read_lag  = delay + 8'(rx_occupancy_after) - 8'd3;
  assign read_addr = write_addr_q - 8'd1 - read_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= rx_valid;
    end
  end

  // Read only once the buffer is filled, because the tap line takes zeros before that
  plb_sram_delay u_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .mem_access(mem_access),
    .wr_req   (tx_valid),
    .wr_addr  (write_addr_q),
    .wr_data  ({8'd0, tx_i, tx_q}),
    .rd_req   (rx_valid && filled_q),
    .rd_addr  (read_addr),
    .rd_data  (read_data),
    .bist_go  (bist_go),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Tap line, one step for each receive sample
  // The two words of each place swap every cycle, so that the first holds I in
  // phase 1 and Q in phase 0, as the real and imaginary products need them,
  // with no operand select ahead of the multipliers. A step comes at the end of
  // phase 0 and takes the words crosswise from the place before.
  assign line_in = read_data[23:0] & {24{filled_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line_first_q[k]  <= '0;
        line_second_q[k] <= '0;
      end
    end else if (line_valid_q) begin
      line_first_q[0]  <= line_in[23:12];
      line_second_q[0] <= line_in[11:0];
      for (int k = 1; k < TAPS; k++) begin
        line_first_q[k]  <= line_second_q[k-1];
        line_second_q[k] <= line_first_q[k-1];
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        line_first_q[k]  <= line_second_q[k];
        line_second_q[k] <= line_first_q[k];
      end
    end
  end

  // Gradient terms of x(n - j - 2), the samples that the updates read
  // The sum and difference of I and Q are shifted when a sample moves to the
  // third place, a cycle ahead of the update stage. A sample therefore keeps
  // the MU_SHIFT of that moment for the rest of the line. In that phase-0
  // cycle the second word of the line holds I.
  assign line_sum        = 13'(line_second_q[1]) + 13'(line_first_q[1]);
  assign line_difference = 13'(line_second_q[1]) - 13'(line_first_q[1]);

  plb_clock_gate u_line_gate (
    .clk      (clk),
    .enable   (line_valid_q),
    .scan_en  (scan_en),
    .gated_clk(line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        scaled_sum_q[k]         <= '0;
        scaled_difference_q[k]  <= '0;
      end
    end else begin
      scaled_sum_q[0]         <= line_sum >>> mu_shift;
      scaled_difference_q[0]  <= line_difference >>> mu_shift;
      for (int k = 1; k < TAPS; k++) begin
        scaled_sum_q[k]         <= scaled_sum_q[k-1];
        scaled_difference_q[k]  <= scaled_difference_q[k-1];
      end
    end
  end

  // Receive samples wait for their replica
  // RX_RESET drops every sample held here. The valid bits clear on a phase-1
  // edge, the same edge that the error stage registers on, so the error stage
  // is masked with rx_reset as well.
  plb_clock_gate u_receive_gate (
    .clk      (clk),
    .enable   (phase),
    .scan_en  (scan_en),
    .gated_clk(receive_clock)
  );

  always_ff @(posedge receive_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        receive_i_q[k] <= '0;
        receive_q_q[k] <= '0;
      end
      receive_valid_q <= '0;
    end else begin
      receive_i_q[0]  <= rx_i;
      receive_q_q[0]  <= rx_q;
      receive_i_q[1]  <= receive_i_q[0];
      receive_q_q[1]  <= receive_q_q[0];
      receive_i_q[2]  <= receive_i_q[1];
      receive_q_q[2]  <= receive_q_q[1];
      receive_valid_q <= rx_reset ? 3'b000 : {receive_valid_q[1:0], rx_valid};
    end
  end

  assign receive_present = receive_valid_q[2] && !rx_reset;

  // Land register writes at the end of phase 0 only
  // The real and imaginary products of one sample are formed in the two
  // cycles on either side of a phase-1 edge, so a write strobed in phase 1 is
  // held for one cycle to give both products the same coefficients. The
  // register map holds the write's address and data for the whole frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_late_q <= 1'b0;
    end else begin
      write_late_q <= coef_write && phase;
    end
  end

  assign write_now = !phase && (coef_write || write_late_q);

  // Taps
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    plb_lms_tap #(
      .WIDTH(WIDTH)
    ) u_tap (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .phase             (phase),
      .line_first        (line_first_q[j]),
      .line_second       (line_second_q[j]),
      .scaled_sum        (scaled_sum_q[j]),
      .scaled_difference (scaled_difference_q[j]),
      .negative_i        (negative_i_q[j]),
      .negative_q        (negative_q_q[j]),
      .opposite_signs    (opposite_signs_q[j]),
      .update            (update_q),
      .write_re          (write_now && (coef_write_index == 4'(2 * j))),
      .write_im          (write_now && (coef_write_index == 4'(2 * j + 1))),
      .write_data        (coef_write_data),
      .coef_re           (coef[2*j]),
      .coef_im           (coef[2*j+1]),
      .product_sum       (product_sum[j]),
      .product_carry     (product_carry[j])
    );
  end

  // Sum of taps, real part in phase 0 and imaginary part in phase 1
  // The taps hand over carry-save words, which three-to-two compressors bring
  // down to two, modulo 2^WIDTH. Each compressor takes the three oldest words
  // left, so the words pass through a tree. Only bits 16 and up reach the
  // replica, so the low 16 bits are added here for their carry alone.
  always_comb begin
    logic [WIDTH-1:0] words [6*TAPS-4];
    for (int j = 0; j < TAPS; j++) begin
      words[2*j]   = product_sum[j];
      words[2*j+1] = {product_carry[j], 1'b0};
    end
    for (int k = 0; k < 2 * TAPS - 2; k++) begin
      {words[2*TAPS+2*k], words[2*TAPS+2*k+1]} = compress(words[3*k], words[3*k+1], words[3*k+2]);
    end
    partial_sum   = words[6*TAPS-6];
    partial_carry = words[6*TAPS-5];
  end

  assign low_sum = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum_q   <= '0;
      high_carry_q <= '0;
      low_carry_q  <= 1'b0;
    end else begin
      high_sum_q   <= partial_sum[WIDTH-1:16];
      high_carry_q <= partial_carry[WIDTH-1:16];
      low_carry_q  <= low_sum[16];
    end
  end

  // Replica, the last add of the sum of taps
  // The add takes the cycle that a register of the whole sum took before, so
  // the loop keeps its six cycles.
  assign tap_sum = high_sum_q + high_carry_q + (WIDTH-16)'(low_carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_re_q <= '0;
      replica_im_q <= '0;
    end else if (phase) begin
      replica_re_q <= 17'($signed(tap_sum));
    end else begin
      replica_im_q <= 17'($signed(tap_sum));
    end
  end

  // Error and its signs, in phase 1
  // The real error is taken a cycle early, at the end of phase 0, because its
  // operands change only at the end of phase 1. This keeps the subtraction off
  // the path to the cleaned bus, whose register sits at the pads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i_q <= '0;
    end else if (!phase) begin
      error_i_q <= 18'($signed(receive_i_q[2])) - 18'(replica_re_q);
    end
  end

  assign error_i = error_i_q;
  assign error_q = 18'($signed(receive_q_q[2])) - 18'(replica_im_q);

  // Each tap takes its own copy of the signs, which steer every bit of its update.
  // Keep these copies packed, so that bit j is tap j in every reader. Slang
  // flattens an unpacked array of bits with element 0 on the top bit, and the
  // copies, alike in function, are then paired by name with the wrong taps of
  // the netlist.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        negative_i_q[j]     <= 1'b0;
        negative_q_q[j]     <= 1'b0;
        opposite_signs_q[j] <= 1'b0;
      end
      update_q <= 1'b0;
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        negative_i_q[j]     <= error_i[17];
        negative_q_q[j]     <= error_q[17];
        opposite_signs_q[j] <= error_i[17] != error_q[17];
      end
      update_q <= phase && receive_present && cancel_en && adapt;
    end
  end

  // Cleaned bus, I word in phase 0
  always_comb begin
    clean_i = '0;
    clean_q = '0;
    if (receive_present && !cancel_en) begin
      clean_i = receive_i_q[2];
      clean_q = receive_q_q[2];
    end else if (receive_present) begin
      clean_i = (error_i[17:11] == {7{error_i[17]}}) ? error_i[11:0] : {error_i[17], {11{!error_i[17]}}};
      clean_q = (error_q[17:11] == {7{error_q[17]}}) ? error_q[11:0] : {error_q[17], {11{!error_q[17]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_q_hold_q <= '0;
    end else if (phase) begin
      clean_q_hold_q <= clean_q;
    end
  end

  always_ff @(posedge clk or negedge immediate_rst_n) begin
    if (!immediate_rst_n) begin
      clean_data_q <= '0;
      clean_iq_q   <= 1'b0;
    end else begin
      clean_iq_q   <= phase;
      clean_data_q <= phase ? clean_i : clean_q_hold_q;
    end
  end

  assign clean_data = clean_data_q;
  assign clean_iq   = clean_iq_q;

  // Three words to a sum and a carry word of the same total
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Check the loop latency
  // These checks take an unknown reset as reset, as at power-up in four-state
  // simulation.
  // The replica in the error stage must be the FIR of the coefficients and the
  // tap line of its product cycles, four cycles back for the real part and three
  // for the imaginary part. Those coefficients hold the update of the error
  // stage six cycles back and none later, and they change only at the end of
  // phase 0, between the product pairs of two samples.
  function automatic logic signed [16:0] replica_of(input logic [36*TAPS-1:0] coefficients,
                                                    input logic [24*TAPS-1:0] samples,
                                                    input logic imaginary);
    logic signed [17:0] w_re;
    logic signed [17:0] w_im;
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;
    logic signed [33:0] total;
    total = '0;
    for (int j = 0; j < TAPS; j++) begin
      w_re = coefficients[36*j+:18];
      w_im = coefficients[36*j+18+:18];
      x_i  = samples[24*j+12+:12];
      x_q  = samples[24*j+:12];
      if (imaginary) begin
        total = total + 34'(w_re * 34'(x_q)) + 34'(w_im * 34'(x_i));
      end else begin
        total = total + 34'(w_re * 34'(x_i)) - 34'(w_im * 34'(x_q));
      end
    end
    return total[32:16];
  endfunction

  for (genvar j = 0; j < TAPS; j++) begin : g_weights
    assign weights[36*j+:36] = {coef[2*j+1], coef[2*j]};
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_line
    assign line[24*k+:24] = phase ? {line_first_q[k], line_second_q[k]} : {line_second_q[k], line_first_q[k]};
  end

  replica_latency : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    phase && $past(rst_n, 4) |->
      replica_re_q == $past(replica_of(weights, line, 1'b0), 4) &&
      replica_im_q == $past(replica_of(weights, line, 1'b1), 3)
  ) else $error("replica does not match the coefficients of its product cycles");

  update_slot : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !phase |-> $stable(weights)
  ) else $error("coefficients changed at the end of phase 1");

  // Check the sample cadence of both inputs
  tx_in_phase_0 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tx_valid |-> !phase)
    else $error("transmit sample outside phase 0");

  rx_in_phase_1 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rx_valid |-> phase)
    else $error("receive sample outside phase 1");

endmodule
