// NCO correction scaling
module plb_delta_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] correction,
  input  logic [31:0] carrier_inc [4],
  input  logic [31:0] code_inc [4],
  input  logic        increment_write,
  output logic [23:0] carrier_delta [4],
  output logic [23:0] code_delta [4]
);

  logic               restart;
  logic               slot_start;
  logic [2:0]         slot_q;
  logic [2:0]         next_slot;
  logic [4:0]         step_q;
  logic               written_q;
  logic [2:0]         remaining_q;
  logic               active_q;
  logic               next_active;
  logic               round_clock;
  logic signed [31:0] multiplicand_q;
  logic [31:0]        multiplier_q;
  logic signed [31:0] accumulator_q;
  logic signed [32:0] partial;
  logic signed [31:0] accumulator_next;
  logic               slot_done;
  logic               slot_result;
  logic               round_end;
  logic               changed_q;
  logic [31:0]        increment;
  logic               pending_clock;
  logic [23:0]        pending_q [7];
  logic               show;
  logic [1:0]         show_late_q;
  logic               delta_clock;
  logic               carrier_clock;
  logic [23:0]        delta_q [8];

  // Start again whenever the correction differs from the one in use
  assign restart = correction != multiplicand_q;

  // Increment of the next slot: carrier 0 to 3, then code 0 to 3
  assign next_slot = restart ? 3'd0 : slot_q + 3'd1;
  assign increment = next_slot[2] ? code_inc[next_slot[1:0]] : carrier_inc[next_slot[1:0]];

  // Shift and add, one multiplier bit a cycle
  // After 32 steps the accumulator holds the product shifted right by 32,
  // so bits 31 to 8 are the product shifted right by 40.
  assign partial          = 33'(accumulator_q) + (multiplier_q[0] ? 33'(multiplicand_q) : 33'd0);
  assign accumulator_next = partial[32:1];
  assign slot_done        = step_q == 5'd31;
  assign slot_start       = restart || slot_done;

  // Step through the rounds every cycle
  // The count runs on when no slot is computed, because it alone decides in
  // which round a changed increment reaches the outputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      step_q <= '0;
    end else if (restart) begin
      slot_q <= '0;
      step_q <= '0;
    end else if (slot_done) begin
      slot_q <= slot_q + 3'd1;
      step_q <= '0;
    end else begin
      step_q <= step_q + 5'd1;
    end
  end

  // Run a slot only where its inputs may differ from its last product
  // A channel write can change an increment at any edge, so the eight slots
  // that start after it are computed, one of each. A new correction restarts
  // the round and computes all of it.
  assign next_active = restart || written_q || (remaining_q != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q   <= 1'b0;
      remaining_q <= '0;
      active_q    <= 1'b0;
    end else begin
      written_q <= increment_write || (written_q && !slot_start);
      if (slot_start) begin
        active_q <= next_active;
        if (restart || written_q) begin
          remaining_q <= 3'd7;
        end else if (remaining_q != 3'd0) begin
          remaining_q <= remaining_q - 3'd1;
        end
      end
    end
  end

  // Clock the datapath for computed slots alone
  plb_clock_gate u_round_gate (
    .clk      (clk),
    .enable   (slot_start ? next_active : active_q),
    .scan_en  (scan_en),
    .gated_clk(round_clock)
  );

  always_ff @(posedge round_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
      multiplier_q   <= '0;
      accumulator_q  <= '0;
    end else if (slot_start) begin
      if (restart) begin
        multiplicand_q <= correction;
      end
      multiplier_q  <= increment;
      accumulator_q <= '0;
    end else begin
      multiplier_q  <= multiplier_q >> 1;
      accumulator_q <= accumulator_next;
    end
  end

  // Results wait until the round is complete, then all eight change together
  // A slot that is not computed keeps its last product, which its inputs
  // still give.
  assign slot_result = slot_done && !restart && active_q;
  assign round_end   = slot_done && !restart && (slot_q == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_q <= 1'b0;
    end else if (round_end) begin
      changed_q <= 1'b0;
    end else if (slot_result) begin
      changed_q <= 1'b1;
    end
  end

  plb_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (slot_result && (slot_q != 3'd7)),
    .scan_en  (scan_en),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++) begin
        pending_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 7; k++) begin
        if (slot_q == 3'(k)) begin
          pending_q[k] <= accumulator_next[31:8];
        end
      end
    end
  end

  // Show the code deltas at the end of the round and the carrier deltas one
  // sample later
  // The code NCO puts a sample's correction into the step that ends the
  // sample, and the carrier NCO into the phase of the sample itself, so a
  // carrier delta that changes two cycles later enters both steps of the same
  // sample. The pending carrier products stay until the next round's first
  // slot ends, 32 cycles on.
  assign show = round_end && (changed_q || active_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      show_late_q <= '0;
    end else begin
      show_late_q <= {show_late_q[0], show};
    end
  end

  plb_clock_gate u_delta_gate (
    .clk      (clk),
    .enable   (show),
    .scan_en  (scan_en),
    .gated_clk(delta_clock)
  );

  always_ff @(posedge delta_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 4; k < 8; k++) begin
        delta_q[k] <= '0;
      end
    end else begin
      for (int k = 4; k < 7; k++) begin
        delta_q[k] <= pending_q[k];
      end
      if (active_q) begin
        delta_q[7] <= accumulator_next[31:8];
      end
    end
  end

  plb_clock_gate u_carrier_gate (
    .clk      (clk),
    .enable   (show_late_q[1]),
    .scan_en  (scan_en),
    .gated_clk(carrier_clock)
  );

  always_ff @(posedge carrier_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        delta_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        delta_q[k] <= pending_q[k];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_delta
    assign carrier_delta[k] = delta_q[k];
    assign code_delta[k]    = delta_q[4+k];
  end

endmodule
