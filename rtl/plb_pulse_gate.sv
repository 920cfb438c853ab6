// Time-hopped pulse gate
module plb_pulse_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase,
  input  logic        started,
  input  logic        advance,
  input  logic [15:0] slot_length,
  input  logic [2:0]  slots_log2,
  input  logic [7:0]  hop_seed,
  output logic        pulsing
);

  logic        count_clk;
  logic [15:0] chip_in_slot_q;
  logic [3:0]  slot_q;
  logic [7:0]  hop_q;
  logic [15:0] chip_in_slot_next;
  logic        slot_last;
  logic        frame_last;
  logic [3:0]  slot_mask;
  logic [7:0]  hop_start;
  logic [7:0]  hop_next;

  // Frame of 2^S slots, S above 4 acting as 4
  assign slot_mask[0] = |slots_log2;
  assign slot_mask[1] = slots_log2[2] || slots_log2[1];
  assign slot_mask[2] = slots_log2[2] || (slots_log2[1] && slots_log2[0]);
  assign slot_mask[3] = slots_log2[2];

  assign chip_in_slot_next = chip_in_slot_q + 16'd1;
  assign slot_last         = (chip_in_slot_next >= slot_length);
  assign frame_last        = &(slot_q | ~slot_mask);

  assign hop_start = (hop_seed == 8'd0) ? 8'd1 : hop_seed;
  assign hop_next  = {hop_q[6:0], hop_q[7] ^ hop_q[5] ^ hop_q[4] ^ hop_q[3]};

  // Count chips into slots and slots into frames
  plb_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (!phase && (advance || !started)),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_in_slot_q <= '0;
      slot_q         <= '0;
      hop_q          <= 8'd1;
    end else if (!started) begin
      chip_in_slot_q <= '0;
      slot_q         <= '0;
      hop_q          <= hop_start;
    end else if (slot_last) begin
      chip_in_slot_q <= '0;
      slot_q         <= frame_last ? 4'd0 : slot_q + 4'd1;
      hop_q          <= frame_last ? hop_next : hop_q;
    end else begin
      chip_in_slot_q <= chip_in_slot_next;
    end
  end

  // Pulse while the slot matches the hopping register
  assign pulsing = ~|((slot_q ^ hop_q[3:0]) & slot_mask);

endmodule
