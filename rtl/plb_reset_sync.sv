// Reset synchronizer
module plb_reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_sync_n,
  output logic rst_immediate_n,
  output logic access_enable
);

  logic stage1_q;
  logic stage2_q;
  logic functional_n;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Assert the reset at the second clk edge after the pad's fall
  // A reset that clears the memory requesters inside a cycle can reach a
  // macro's enable, address and data pins at different times before its setup
  // point. Holding the output high until the fall has passed two flops of its
  // own makes every register behind the macros leave its state at an edge, as
  // in any other cycle, and no metastable level reaches the reset tree. The
  // release keeps the synchronizer's timing.
  if (ASSERT_AT_EDGE) begin : g_edge
    logic [1:0] held_q;

    always_ff @(posedge clk) begin
      held_q <= {held_q[0], stage2_q};
    end

    assign functional_n = stage2_q || held_q[1];

    // Stop the memory accesses at the edge at which the reset asserts
    // The clears reach the registers behind the macros through the reset
    // tree late in the cycle, and through logic after that. The macros'
    // enables pass only while the synchronizer's output is high, which
    // held_q[1] takes low at that edge through a path timed as any other, so
    // from that edge on no memory takes an access, whenever the clears
    // arrive. It rises with stage2_q at the release. A kit gate of its own
    // keeps the enables' wires off the reset tree's root.
    sg13g2_or2_1 u_access (
      .A(stage2_q),
      .B(held_q[1]),
      .X(access_enable)
    );
  end else begin : g_pad
    assign functional_n  = stage2_q;
    assign access_enable = 1'b1;
  end

  // Take the reset straight from the pad in test mode, so that the tester controls it.
  // A kit mux keeps synthesis from merging the pad's reset into the functional
  // path, which would let the raw reset reach the flops in functional mode.
  sg13g2_mux2_1 u_mux (
    .A0(functional_n),
    .A1(test_rst_n),
    .S (test_mode),
    .X (rst_sync_n)
  );

  // Clear the registers at the pins at once
  // They drive no memory and nothing else in the chip, so an output such as
  // pps_out shows no state of the logic before its reset.
  if (ASSERT_AT_EDGE) begin : g_pin
    sg13g2_mux2_1 u_pin_mux (
      .A0(stage2_q),
      .A1(test_rst_n),
      .S (test_mode),
      .X (rst_immediate_n)
    );
  end else begin : g_same
    assign rst_immediate_n = rst_sync_n;
  end

endmodule
