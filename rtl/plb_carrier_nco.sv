// Carrier NCO and BPSK mapper
module plb_carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        started,
  input  logic [31:0] carrier_phase,
  input  logic [31:0] carrier_inc,
  input  logic [23:0] carrier_delta,
  input  logic        enable,
  input  logic        flip,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q
);

  (* keep *)
  logic        phase_q;
  logic        output_clk;
  logic [15:0] theta_low_q;
  logic [15:0] theta_high_q;
  logic        theta_carry_q;
  logic [31:0] addend;
  logic [16:0] low_sum;
  logic [15:0] theta_high;
  logic [7:0]  top;
  logic [5:0]  cosine_index;
  logic [5:0]  sine_index;
  logic [8:0]  cosine_magnitude;
  logic [8:0]  sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;
  logic [9:0]  cosine_value;
  logic [9:0]  sine_value;
  logic [9:0]  sample_i_q;
  logic [9:0]  sample_q_q;

  // Quarter-wave table, round(511 sin(2 pi (i + 0.5) / 256))
  function automatic logic [8:0] quarter_wave(input logic [5:0] index);
    case (index)
      6'd0: quarter_wave = 9'd6;
      6'd1: quarter_wave = 9'd19;
      6'd2: quarter_wave = 9'd31;
      6'd3: quarter_wave = 9'd44;
      6'd4: quarter_wave = 9'd56;
      6'd5: quarter_wave = 9'd69;
      6'd6: quarter_wave = 9'd81;
      6'd7: quarter_wave = 9'd94;
      6'd8: quarter_wave = 9'd106;
      6'd9: quarter_wave = 9'd118;
      6'd10: quarter_wave = 9'd130;
      6'd11: quarter_wave = 9'd142;
      6'd12: quarter_wave = 9'd154;
      6'd13: quarter_wave = 9'd166;
      6'd14: quarter_wave = 9'd178;
      6'd15: quarter_wave = 9'd190;
      6'd16: quarter_wave = 9'd201;
      6'd17: quarter_wave = 9'd213;
      6'd18: quarter_wave = 9'd224;
      6'd19: quarter_wave = 9'd235;
      6'd20: quarter_wave = 9'd246;
      6'd21: quarter_wave = 9'd257;
      6'd22: quarter_wave = 9'd268;
      6'd23: quarter_wave = 9'd279;
      6'd24: quarter_wave = 9'd289;
      6'd25: quarter_wave = 9'd299;
      6'd26: quarter_wave = 9'd309;
      6'd27: quarter_wave = 9'd319;
      6'd28: quarter_wave = 9'd329;
      6'd29: quarter_wave = 9'd338;
      6'd30: quarter_wave = 9'd348;
      6'd31: quarter_wave = 9'd357;
      6'd32: quarter_wave = 9'd366;
      6'd33: quarter_wave = 9'd374;
      6'd34: quarter_wave = 9'd383;
      6'd35: quarter_wave = 9'd391;
      6'd36: quarter_wave = 9'd399;
      6'd37: quarter_wave = 9'd407;
      6'd38: quarter_wave = 9'd414;
      6'd39: quarter_wave = 9'd421;
      6'd40: quarter_wave = 9'd428;
      6'd41: quarter_wave = 9'd435;
      6'd42: quarter_wave = 9'd441;
      6'd43: quarter_wave = 9'd448;
      6'd44: quarter_wave = 9'd454;
      6'd45: quarter_wave = 9'd459;
      6'd46: quarter_wave = 9'd465;
      6'd47: quarter_wave = 9'd470;
      6'd48: quarter_wave = 9'd474;
      6'd49: quarter_wave = 9'd479;
      6'd50: quarter_wave = 9'd483;
      6'd51: quarter_wave = 9'd487;
      6'd52: quarter_wave = 9'd491;
      6'd53: quarter_wave = 9'd494;
      6'd54: quarter_wave = 9'd497;
      6'd55: quarter_wave = 9'd500;
      6'd56: quarter_wave = 9'd502;
      6'd57: quarter_wave = 9'd505;
      6'd58: quarter_wave = 9'd506;
      6'd59: quarter_wave = 9'd508;
      6'd60: quarter_wave = 9'd509;
      6'd61: quarter_wave = 9'd510;
      6'd62: quarter_wave = 9'd511;
      6'd63: quarter_wave = 9'd511;
      default: quarter_wave = 9'd0;
    endcase
  endfunction

  // Own copy of the sample phase
  // The register map's phase_q cannot reach the adders of all four channels
  // in time. The copy toggles beside the adder from the same reset, and
  // synthesis must keep it apart from the equal registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Step the phase in two halves, increment first and correction second
  // The phase is whole in the second cycle of each sample period, where the
  // sample is computed.
  assign addend = phase_q ? carrier_inc : {{8{carrier_delta[23]}}, carrier_delta};

  // Add the low and high words apart, with the carry between them a cycle late
  // The high word then lacks the carry of the last low add, which waits in its
  // own register and joins the high word where the phase is read. This keeps
  // a 32-bit carry chain out of the cycle.
  assign low_sum = {1'b0, theta_low_q} + {1'b0, addend[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_low_q   <= '0;
      theta_high_q  <= '0;
      theta_carry_q <= 1'b0;
    end else if (started) begin
      theta_low_q   <= low_sum[15:0];
      theta_high_q  <= theta_high_q + addend[31:16] + 16'(theta_carry_q);
      theta_carry_q <= low_sum[16];
    end else begin
      theta_low_q   <= carrier_phase[15:0];
      theta_high_q  <= carrier_phase[31:16];
      theta_carry_q <= 1'b0;
    end
  end

  assign theta_high = theta_high_q + 16'(theta_carry_q);

  // Fold the phase into the first quadrant
  assign top              = theta_high[15:8];
  assign sine_index       = top[5:0] ^ {6{top[6]}};
  assign cosine_index     = top[5:0] ^ {6{!top[6]}};
  assign sine_magnitude   = quarter_wave(sine_index);
  assign cosine_magnitude = quarter_wave(cosine_index);

  // Apply the quadrant sign and the chip
  assign sine_negative   = top[7] ^ flip;
  assign cosine_negative = top[7] ^ top[6] ^ flip;
  assign sine_value      = ({1'b0, sine_magnitude} ^ {10{sine_negative}}) + {9'd0, sine_negative};
  assign cosine_value    = ({1'b0, cosine_magnitude} ^ {10{cosine_negative}}) + {9'd0, cosine_negative};

  plb_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (phase_q),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i_q <= '0;
      sample_q_q <= '0;
    end else begin
      sample_i_q <= enable ? cosine_value : 10'd0;
      sample_q_q <= enable ? sine_value : 10'd0;
    end
  end

  assign sample_i = sample_i_q;
  assign sample_q = sample_q_q;

endmodule
