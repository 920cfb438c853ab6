// Discipline loop
module plb_discipline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        immediate_rst_n,
  input  logic        scan_en,
  input  logic        pps_in,
  input  logic        run,
  input  logic        epoch [4],
  input  logic        loop_en,
  input  logic [1:0]  ref_ch,
  input  logic        ref_ch_change,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic [31:0] second_last,
  input  logic [15:0] pps_min_width,
  input  logic [23:0] pps_window,
  input  logic [31:0] pps_out_width,
  input  logic [31:0] epoch_cycles,
  input  logic [31:0] carrier_inc [4],
  input  logic [31:0] code_inc [4],
  input  logic        increment_write,
  input  logic        integ_write,
  input  logic [31:0] integ_write_data,
  input  logic        reject_clear,
  output logic [23:0] carrier_delta [4],
  output logic [23:0] code_delta [4],
  output logic [31:0] loop_err,
  output logic [31:0] loop_integ,
  output logic [31:0] loop_corr,
  output logic [15:0] reject_count,
  output logic        locked,
  output logic        holdover,
  output logic        pps_short,
  output logic        pps_outside,
  output logic        pps_missing,
  output logic        pps_out
);

  typedef enum logic [1:0] {
    ACQUIRE  = 2'd0,
    LOCK     = 2'd1,
    HOLDOVER = 2'd2
  } mode_t;

  mode_t              mode_q;
  logic               rise;
  logic               valid;
  logic               short_pulse;
  logic [15:0]        high_cycles;
  logic [31:0]        second_q;
  logic [31:0]        second_next;
  logic [31:0]        other_q;
  logic               other_valid_q;
  logic [31:0]        since_epoch_q;
  logic               epoch_now;
  logic               epoch_valid;
  logic [34:0]        minus_second;
  logic signed [34:0] from_expected_q;
  logic signed [34:0] from_expected_next;
  logic signed [34:0] from_next;
  logic signed [34:0] other_from_second;
  logic signed [34:0] window;
  logic [24:0]        missing_point;
  logic               in_window;
  logic               other_in_window;
  logic               second_ends;
  logic               out_next;
  logic               rise_clock;
  logic               in_window_q;
  logic               other_match_q;
  logic [31:0]        epoch_to_rise_q;
  logic               epoch_valid_q;
  logic               accept;
  logic               reject;
  logic               missing;
  logic               measure;
  logic signed [31:0] error;
  logic               error_clock;
  logic signed [31:0] error_q;
  logic [1:0]         pi_step_q;
  logic               follow;
  logic               corr_differs_q;
  logic               term_clock;
  logic [4:0]         shift;
  logic signed [63:0] scaled_error;
  logic               scaled_fits;
  logic signed [33:0] scaled_limited;
  logic signed [34:0] difference;
  logic signed [31:0] limited;
  logic signed [31:0] integ_q;
  logic signed [31:0] corr_q;
  logic               reject_clock;
  logic [15:0]        reject_count_q;
  logic               short_q;
  logic               outside_q;
  logic               missing_q;
  logic               pps_out_q;

  // Qualify the input
  plb_pps_qualifier u_qualifier (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pps_in     (pps_in),
    .min_width  (pps_min_width),
    .rise       (rise),
    .valid      (valid),
    .short_pulse(short_pulse),
    .high_cycles(high_cycles)
  );

  // Windows around the expected second
  // from_expected_q is the number of cycles from the expected second, negative
  // ahead of it. A pulse is judged by the count at its rising edge. One that
  // rises after the window's end is qualified only once the missing point has
  // moved the expected second on by a second, so it is judged against the
  // next expected second. second_last is SEC_CYCLES - 1 modulo 2^32, so a
  // SEC_CYCLES of 0 is a second of 2^32 cycles, and its complement is minus
  // a second.
  assign minus_second      = ~35'(second_last);
  assign window            = 35'(pps_window);
  assign missing_point     = 25'(pps_window) + ((pps_min_width < 16'd2) ? 25'd2 : 25'(pps_min_width));
  assign from_next         = from_expected_q + minus_second;
  assign other_from_second = 35'(other_q) + minus_second;

  assign in_window = (from_expected_q <= window)
                     ? (from_expected_q >= -window)
                     : ((from_next >= -window) && (from_next <= window));

  assign other_in_window = (other_from_second >= -window) && (other_from_second <= window);

  // Judge each pulse by its rising edge
  plb_clock_gate u_rise_gate (
    .clk      (clk),
    .enable   (rise),
    .scan_en  (scan_en),
    .gated_clk(rise_clock)
  );

  always_ff @(posedge rise_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_window_q     <= 1'b0;
      other_match_q   <= 1'b0;
      epoch_to_rise_q <= '0;
      epoch_valid_q   <= 1'b0;
    end else begin
      in_window_q     <= (mode_q != ACQUIRE) && in_window;
      other_match_q   <= other_valid_q && other_in_window;
      epoch_to_rise_q <= epoch_now ? 32'd0 : since_epoch_q;
      epoch_valid_q   <= epoch_valid;
    end
  end

  // Decide when the pulse is qualified
  // A missing pulse is declared once a pulse that rose in the last cycle of
  // the window would have been qualified. The width counts as at least 2, as
  // in the qualifier, so that a pulse accepted in that cycle is never missing.
  // A write of PPS_WINDOW or PPS_MIN_WIDTH can move the point below the count,
  // so the count at or past the point declares it, at the next edge.
  assign accept  = valid && (in_window_q || other_match_q);
  assign reject  = valid && !accept && (mode_q != ACQUIRE);
  assign missing = (mode_q != ACQUIRE) && (from_expected_q >= $signed(35'(missing_point)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q        <= ACQUIRE;
      other_valid_q <= 1'b0;
    end else begin
      if (missing) begin
        mode_q <= HOLDOVER;
      end
      if (accept) begin
        mode_q        <= LOCK;
        other_valid_q <= 1'b0;
      end else if (valid) begin
        other_valid_q <= 1'b1;
      end
    end
  end

  // Cycles from the expected second
  // An accepted pulse sets the expected second to its rising edge plus a
  // second, and a missing pulse moves it on by a second. Out of acquisition the
  // count stays between minus a second and the missing point, or comes back
  // below the point a second at a time after a write has moved the point. In
  // acquisition it is not used, and an accepted pulse sets it before it is.
  // Each case is one add, with the step of 1 as its carry.
  assign from_expected_next = (accept ? 35'(high_cycles) : from_expected_q)
                              + ((accept || missing) ? minus_second : 35'd0)
                              + 35'(!accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_expected_q <= '0;
    end else begin
      from_expected_q <= from_expected_next;
    end
  end

  // Local second, restarted at each accepted pulse's rising edge
  // The second ends at SEC_CYCLES - 1 modulo 2^32, which is 2^32 - 1 for a
  // SEC_CYCLES of 0.
  assign second_ends = second_q >= second_last;

  always_comb begin
    if (accept) begin
      second_next = 32'(high_cycles);
    end else if (second_ends) begin
      second_next = '0;
    end else begin
      second_next = second_q + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= '0;
    end else begin
      second_q <= second_next;
    end
  end

  // Time since the candidate or the last rejected pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_q <= '0;
    end else if (valid && !accept) begin
      other_q <= 32'(high_cycles);
    end else if (other_q != 32'hFFFF_FFFF) begin
      other_q <= other_q + 32'd1;
    end
  end

  // Time since the reference channel's last code epoch
  // A count of 0 marks the reference epoch as not valid. The count holds at 0
  // while run is 0 and until the first epoch of the run. A channel can still
  // give an epoch in the cycle after run falls, and run masks it. A change of
  // REF_CH clears the count in the first cycle of the new channel, so that the
  // old channel's epoch is never used against it.
  assign epoch_now   = epoch[ref_ch];
  assign epoch_valid = run && (epoch_now || ((since_epoch_q != '0) && !ref_ch_change));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_epoch_q <= '0;
    end else if (!run) begin
      since_epoch_q <= '0;
    end else if (epoch_now) begin
      since_epoch_q <= 32'd1;
    end else if (ref_ch_change) begin
      since_epoch_q <= '0;
    end else if ((since_epoch_q != '0) && (since_epoch_q != 32'hFFFF_FFFF)) begin
      since_epoch_q <= since_epoch_q + 32'd1;
    end
  end

  // Phase error, folded to the nearest epoch
  assign error   = ({epoch_to_rise_q, 1'b0} >= 33'(epoch_cycles)) ? epoch_to_rise_q - epoch_cycles : epoch_to_rise_q;
  assign measure = accept && epoch_valid_q;

  plb_clock_gate u_error_gate (
    .clk      (clk),
    .enable   (measure),
    .scan_en  (scan_en),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= error;
    end
  end

  // PI update over the two cycles after an accepted pulse
  // The integral term is updated first, and the correction then uses it. A
  // pulse that rose with no valid reference epoch is accepted but updates
  // neither term.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_step_q <= '0;
    end else if (integ_write) begin
      pi_step_q <= '0;
    end else begin
      pi_step_q <= {pi_step_q[0], measure && loop_en};
    end
  end

  // A scaled error beyond 34 bits saturates the result in any case, so it is
  // limited to 34 bits before the subtraction.
  assign shift          = pi_step_q[0] ? ki_shift : kp_shift;
  assign scaled_error   = 64'(error_q) <<< shift;
  assign scaled_fits    = scaled_error[63:33] == {31{scaled_error[63]}};
  assign scaled_limited = scaled_fits ? scaled_error[33:0] : {scaled_error[63], {33{!scaled_error[63]}}};
  assign difference     = 35'(integ_q) - 35'(scaled_limited);
  assign limited        = (difference[34:31] == {4{difference[34]}}) ? difference[31:0] : {difference[34], {31{!difference[34]}}};

  // Track where the correction may differ from the integral term
  // Out of lock, or with LOOP_EN clear, the correction copies the integral
  // term. The copy is clocked only while the flag is set, because it would
  // otherwise load an equal value every cycle.
  assign follow = !(mode_q == LOCK && loop_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_differs_q <= 1'b0;
    end else if (integ_write) begin
      corr_differs_q <= 1'b0;
    end else if (pi_step_q[0] || pi_step_q[1]) begin
      corr_differs_q <= 1'b1;
    end else if (follow) begin
      corr_differs_q <= 1'b0;
    end
  end

  // Clock the terms at a write, a PI step or a pending copy
  plb_clock_gate u_term_gate (
    .clk      (clk),
    .enable   (integ_write || pi_step_q[0] || pi_step_q[1] || (follow && corr_differs_q)),
    .scan_en  (scan_en),
    .gated_clk(term_clock)
  );

  always_ff @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      integ_q <= '0;
      corr_q  <= '0;
    end else if (integ_write) begin
      integ_q <= integ_write_data;
      corr_q  <= integ_write_data;
    end else if (pi_step_q[0]) begin
      integ_q <= limited;
    end else if (pi_step_q[1]) begin
      corr_q <= limited;
    end else begin
      corr_q <= integ_q;
    end
  end

  // Scale the correction to every increment
  plb_delta_multiplier u_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .correction     (corr_q),
    .carrier_inc    (carrier_inc),
    .code_inc       (code_inc),
    .increment_write(increment_write),
    .carrier_delta  (carrier_delta),
    .code_delta     (code_delta)
  );

  // Rejected pulses, the clearing write wins
  plb_clock_gate u_reject_gate (
    .clk      (clk),
    .enable   (reject_clear || (reject && (reject_count_q != 16'hFFFF))),
    .scan_en  (scan_en),
    .gated_clk(reject_clock)
  );

  always_ff @(posedge reject_clock or negedge rst_n) begin
    if (!rst_n) begin
      reject_count_q <= '0;
    end else if (reject_clear) begin
      reject_count_q <= '0;
    end else begin
      reject_count_q <= reject_count_q + 16'd1;
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_q   <= 1'b0;
      outside_q <= 1'b0;
      missing_q <= 1'b0;
    end else begin
      short_q   <= short_pulse;
      outside_q <= reject;
      missing_q <= missing;
    end
  end

  // Output pulse at the start of each local second
  // Each value that the next second can take is compared with the width on its
  // own, ahead of the choice between them.
  always_comb begin
    if (accept) begin
      out_next = 32'(high_cycles) < pps_out_width;
    end else if (second_ends) begin
      out_next = pps_out_width != 32'd0;
    end else begin
      out_next = 33'(second_q) + 33'd1 < 33'(pps_out_width);
    end
  end

  always_ff @(posedge clk or negedge immediate_rst_n) begin
    if (!immediate_rst_n) begin
      pps_out_q <= 1'b0;
    end else begin
      pps_out_q <= (accept || (mode_q != ACQUIRE)) && out_next;
    end
  end

  assign loop_err     = error_q;
  assign loop_integ   = integ_q;
  assign loop_corr    = corr_q;
  assign reject_count = reject_count_q;
  assign locked       = mode_q == LOCK;
  assign holdover     = mode_q == HOLDOVER;
  assign pps_short    = short_q;
  assign pps_outside  = outside_q;
  assign pps_missing  = missing_q;
  assign pps_out      = pps_out_q;

endmodule
