// Combiner and DAC bus
module plb_combiner
  import plb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           mem_access,
  input  logic           scan_en,
  input  logic           phase,
  input  logic           run,
  input  logic           sample_valid,
  input  logic [9:0]     sample_i [4],
  input  logic [9:0]     sample_q [4],
  input  logic           pulse [4],
  input  logic [7:0]     gain [4],
  input  logic [7:0]     ramp_step [4],
  input  logic [1:0]     dac_scale,
  input  host_request_t  ramp_host,
  input  logic           bist_go,
  output host_response_t ramp_resp,
  output logic [11:0]    dac_data,
  output logic           dac_iq,
  output logic           tx_valid,
  output logic [11:0]    tx_i,
  output logic [11:0]    tx_q,
  output logic           bist_done,
  output logic           bist_fail
);

  logic               started_q;
  logic [1:0]         next_position_q;
  logic [1:0]         position;
  logic               frame_start;
  logic               index_clock;
  logic [7:0]         index_q [4];
  logic [7:0]         index_next [4];
  logic [8:0]         index_up [4];
  logic [8:0]         index_down [4];
  logic [3:0]         index_same;
  logic               channel_read;
  logic               reuse;
  logic               reuse_q;
  logic               fill_q;
  logic [3:0]         entry_valid_q;
  logic [3:0]         entry_clock;
  logic [15:0]        entry_q [4];
  logic               host_access;
  logic               served_q;
  logic               granted_q;
  logic               ack_q;
  logic               ramp_req;
  logic               ramp_we;
  logic [7:0]         ramp_addr;
  logic [15:0]        ramp_rdata;
  logic [15:0]        ramp_registered_rdata;
  logic               ramp_test_hold;
  logic               envelope_valid_q;
  logic [1:0]         envelope_channel_q;
  logic [15:0]        envelope_next;
  logic [15:0]        envelope_q;
  logic [7:0]         gain_q;
  logic [23:0]        scale;
  logic               swap;
  logic [2:0]         pending_clock;
  logic               active_clock;
  logic [23:0]        scale_active_q [4];
  logic signed [9:0]  operand_q [4];
  logic [35:0]        partial_sum;
  logic [35:0]        partial_carry;
  logic [35:0]        partial_sum_q;
  logic [35:0]        partial_carry_q;
  logic [21:0]        low_sum;
  logic [14:0]        high_sum;
  logic [14:0]        high_sum_carried;
  logic signed [14:0] total;
  logic               scale_clock;
  logic [1:0]         dac_scale_q;
  logic signed [14:0] shifted;
  logic [11:0]        dac_next;
  logic [11:0]        dac_next_q;
  logic [11:0]        dac_data_q;
  logic               dac_iq_q;
  logic [11:0]        tx_i_q;
  logic [11:0]        tx_q_q;
  logic               tx_valid_q;

  // Sample position within the envelope frame
  // Position 0 is forced at the first sample of a run. Between runs the count
  // runs on, so that the table reads keep their eight-cycle frame.
  assign position    = (sample_valid && !started_q) ? 2'd0 : next_position_q;
  assign frame_start = !phase && (position == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q       <= 1'b0;
      next_position_q <= '0;
    end else if (phase) begin
      started_q       <= sample_valid;
      next_position_q <= position + 2'd1;
    end
  end

  // Envelope indices, stepped from the pulse state of the frame's first sample
  for (genvar k = 0; k < 4; k++) begin : g_index
    assign index_up[k]   = {1'b0, index_q[k]} + {1'b0, ramp_step[k]};
    assign index_down[k] = {1'b0, index_q[k]} - {1'b0, ramp_step[k]};

    always_comb begin
      if (!sample_valid) begin
        index_next[k] = '0;
      end else if (pulse[k]) begin
        index_next[k] = index_up[k][8] ? 8'd255 : index_up[k][7:0];
      end else begin
        index_next[k] = index_down[k][8] ? 8'd0 : index_down[k][7:0];
      end
    end
  end

  plb_clock_gate u_index_gate (
    .clk      (clk),
    .enable   (frame_start),
    .scan_en  (scan_en),
    .gated_clk(index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        index_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        index_q[k] <= index_next[k];
      end
    end
  end

  // Ramp table frame: channel reads in phase 0, host accesses in phase 1
  // Channel 0 reads with its new index in the cycle that computes it, so that
  // channel 3 is read in the last sample period before the frame changes.
  assign channel_read = !phase && run;
  assign host_access  = phase && ramp_host.req && !served_q;

  // Reuse a channel's last entry while its index stays
  // A channel's entry is valid from its first read with the port free until
  // its index changes, the host writes the table or a memory test holds the
  // port. A reused read leaves the macro idle, and the envelope takes the
  // entry in place of the macro's output.
  for (genvar k = 0; k < 4; k++) begin : g_same
    assign index_same[k] = index_next[k] == index_q[k];
  end

  assign reuse = channel_read && !ramp_test_hold && entry_valid_q[position] && ((position != 2'd0) || index_same[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reuse_q <= 1'b0;
      fill_q  <= 1'b0;
    end else begin
      reuse_q <= reuse;
      fill_q  <= channel_read && !reuse && !ramp_test_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else if (ramp_test_hold || (host_access && ramp_host.we)) begin
      entry_valid_q <= '0;
    end else if (frame_start) begin
      entry_valid_q <= entry_valid_q & index_same;
    end else if (fill_q) begin
      entry_valid_q[envelope_channel_q] <= 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    plb_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (fill_q && (envelope_channel_q == 2'(k))),
      .scan_en  (scan_en),
      .gated_clk(entry_clock[k])
    );

    always_ff @(posedge entry_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[k] <= '0;
      end else begin
        entry_q[k] <= ramp_rdata;
      end
    end
  end

  always_comb begin
    ramp_req  = (channel_read && !reuse) || host_access;
    ramp_we   = host_access && ramp_host.we;
    ramp_addr = ramp_host.addr[7:0];
    if (!phase) begin
      ramp_addr = (position == 2'd0) ? index_next[0] : index_q[position];
    end
  end

  plb_sram_ramp u_ramp (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mem_access      (mem_access),
    .req             (ramp_req),
    .we              (ramp_we),
    .addr            (ramp_addr),
    .wdata           (ramp_host.wdata[15:0]),
    .rdata           (ramp_rdata),
    .registered_rdata(ramp_registered_rdata),
    .bist_go         (bist_go),
    .test_hold       (ramp_test_hold),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Host handshake, one access per request
  // The reply waits a cycle for the table's output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q  <= 1'b0;
      granted_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      granted_q <= host_access;
      ack_q     <= granted_q;
      if (!ramp_host.req) begin
        served_q <= 1'b0;
      end else if (host_access) begin
        served_q <= 1'b1;
      end
    end
  end

  assign ramp_resp.ack   = ack_q;
  assign ramp_resp.rdata = {16'd0, ramp_registered_rdata};

  // Envelope and gain of the channel read in the cycle before
  assign envelope_next = reuse_q ? entry_q[envelope_channel_q] : ramp_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope_valid_q   <= 1'b0;
      envelope_channel_q <= '0;
      envelope_q         <= '0;
      gain_q             <= '0;
    end else begin
      envelope_valid_q <= phase && envelope_valid_q;
      if (channel_read) begin
        envelope_valid_q   <= 1'b1;
        envelope_channel_q <= position;
      end
      if (phase && envelope_valid_q) begin
        envelope_q <= envelope_next;
        gain_q     <= gain[envelope_channel_q];
      end
    end
  end

  // Gain times envelope, once a frame for each channel
  // Channels 0 to 2 wait in a pending register, and all four change together
  // at the end of the first cycle of the frame.
  assign scale = gain_q * envelope_q;
  assign swap  = !phase && envelope_valid_q && (envelope_channel_q == 2'd3);

  for (genvar k = 0; k < 3; k++) begin : g_pending
    logic [23:0] scale_pending_q;

    plb_clock_gate u_pending_gate (
      .clk      (clk),
      .enable   (!phase && envelope_valid_q && (envelope_channel_q == 2'(k))),
      .scan_en  (scan_en),
      .gated_clk(pending_clock[k])
    );

    always_ff @(posedge pending_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        scale_pending_q <= '0;
      end else begin
        scale_pending_q <= scale;
      end
    end
  end

  plb_clock_gate u_active_gate (
    .clk      (clk),
    .enable   (swap),
    .scan_en  (scan_en),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        scale_active_q[k] <= '0;
      end
    end else begin
      scale_active_q[0] <= g_pending[0].scale_pending_q;
      scale_active_q[1] <= g_pending[1].scale_pending_q;
      scale_active_q[2] <= g_pending[2].scale_pending_q;
      scale_active_q[3] <= scale;
    end
  end

  // Channel words, I taken in phase 0 and Q in phase 1
  // The register keeps the wires from the channels off the multiplier paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        operand_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        operand_q[k] <= phase ? sample_q[k] : sample_i[k];
      end
    end
  end

  // Sum of the four products in carry-save form, I in phase 1 and Q in phase 0
  // Each channel word is recoded into five radix-4 digits, whose rows of 0, 1
  // or 2 times the scale are compressed with those of the other channels into
  // two words, modulo 2^36. The plus one of a negated row sits in a free bit
  // of the channel's next row, or for the last rows in a row of their own.
  always_comb begin
    logic [10:0] bits;
    logic [2:0]  digit;
    logic [35:0] multiple;
    logic [2:0]  last_negations;
    logic [35:0] words [59];
    last_negations = '0;
    for (int k = 0; k < 4; k++) begin
      bits = {operand_q[k], 1'b0};
      for (int i = 0; i < 5; i++) begin
        digit        = bits[2*i+:3];
        multiple     = select_multiple(scale_active_q[k], digit);
        words[5*k+i] = (digit[2] ? ~multiple : multiple) << (2 * i);
      end
      for (int i = 1; i < 5; i++) begin
        words[5*k+i][2*i-2] = bits[2*i];
      end
      last_negations = last_negations + 3'(bits[10]);
    end
    words[20] = 36'(last_negations) << 8;
    for (int s = 0; s < 19; s++) begin
      {words[21+2*s], words[22+2*s]} = compress(words[3*s], words[3*s+1], words[3*s+2]);
    end
    partial_sum   = words[57];
    partial_carry = words[58];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum_q   <= '0;
      partial_carry_q <= '0;
    end else begin
      partial_sum_q   <= partial_sum;
      partial_carry_q <= partial_carry;
    end
  end

  // Final add, I in phase 0 and Q in phase 1
  // Only bits 35 to 21 of the sum reach the DAC word, since the shift is 21
  // or more. The bits below give just their carry, which selects one of two
  // sums of the bits above, so that no carry chain runs through all 36 bits.
  assign low_sum          = {1'b0, partial_sum_q[20:0]} + {1'b0, partial_carry_q[20:0]};
  assign high_sum         = partial_sum_q[35:21] + partial_carry_q[35:21];
  assign high_sum_carried = partial_sum_q[35:21] + partial_carry_q[35:21] + 15'd1;
  assign total            = low_sum[21] ? high_sum_carried : high_sum;

  // DAC_SCALE of the sample, taken at the end of each sample period
  // The I word of a sample is scaled in phase 0 and its Q word in phase 1, so
  // the register holds one value across both.
  plb_clock_gate u_scale_gate (
    .clk      (clk),
    .enable   (phase),
    .scan_en  (scan_en),
    .gated_clk(scale_clock)
  );

  always_ff @(posedge scale_clock or negedge rst_n) begin
    if (!rst_n) begin
      dac_scale_q <= '0;
    end else begin
      dac_scale_q <= dac_scale;
    end
  end

  // Scale and saturate, I in phase 0 and Q in phase 1
  assign shifted  = total >>> (2'd3 - dac_scale_q);
  assign dac_next = (shifted[14:11] == {4{shifted[14]}}) ? shifted[11:0] : {shifted[14], {11{!shifted[14]}}};

  // DAC bus, I word in phase 0, a sample period after the carry-save sum
  // The extra cycle keeps the I word in phase 0, so the delay buffer is still
  // written two cycles after the I word leaves, and the pairing of receive and
  // transmit samples does not change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_next_q <= '0;
      dac_data_q <= '0;
      dac_iq_q   <= 1'b0;
    end else begin
      dac_next_q <= dac_next;
      dac_data_q <= dac_next_q;
      dac_iq_q   <= phase;
    end
  end

  // Transmit sample for the canceller, both words in phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_i_q     <= '0;
      tx_q_q     <= '0;
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= phase;
      if (phase) begin
        tx_q_q <= dac_data_q;
      end else begin
        tx_i_q <= dac_data_q;
      end
    end
  end

  assign dac_data = dac_data_q;
  assign dac_iq   = dac_iq_q;
  assign tx_valid = tx_valid_q;
  assign tx_i     = tx_i_q;
  assign tx_q     = tx_q_q;

  // Scale times a digit magnitude of 0, 1 or 2
  function automatic logic [35:0] select_multiple(input logic [23:0] scale, input logic [2:0] digit);
    logic one;
    logic two;
    one = digit[1] ^ digit[0];
    two = (digit[2] ^ digit[1]) && !one;
    if (one) begin
      return 36'(scale);
    end else if (two) begin
      return 36'(scale) << 1;
    end
    return '0;
  endfunction

  // Three words to a sum and a carry word of the same total
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

endmodule
