// Receive interface
module plb_rx_if (
  input  logic        rx_domain_clk,
  input  logic        rx_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_reset,
  input  logic        phase,
  input  logic        rx_iq,
  input  logic [11:0] rx_data,
  output logic        rx_valid,
  output logic [11:0] rx_i,
  output logic [11:0] rx_q,
  output logic [3:0]  rx_occupancy_after,
  output logic [3:0]  rx_level,
  output logic        rx_ready,
  output logic        slip_under,
  output logic        slip_over
);

  logic        capture_iq_q;
  logic [11:0] capture_data_q;
  logic        i_held_q;
  logic [3:0]  write_ptr_q;
  logic [3:0]  write_gray_q;
  logic [3:0]  write_ptr_next;
  logic        write_i;
  logic        write_q;
  logic [7:0]  entry_i_clk;
  logic [7:0]  entry_q_clk;
  logic [11:0] entry_i_q [8];
  logic [11:0] entry_q_q [8];
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_ptr_sync;
  logic [3:0]  read_ptr_q;
  logic [3:0]  occupancy;
  logic        primed_q;
  logic        take;
  logic        under;
  logic        over;
  logic [2:0]  read_index;
  logic        valid_q;
  logic        sample_load;
  logic        sample_clk;
  logic [11:0] sample_i_q;
  logic [11:0] sample_q_q;
  logic [3:0]  after_q;
  logic [3:0]  level_q;
  logic        under_q;
  logic        over_q;

  // Capture at the pads
  always_ff @(posedge rx_domain_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_iq_q   <= 1'b0;
      capture_data_q <= '0;
    end else begin
      capture_iq_q   <= rx_iq;
      capture_data_q <= rx_data;
    end
  end

  // Pair an I word with the Q word after it
  // The I word goes straight into the entry at the write pointer, which the
  // core side cannot see until the Q word advances the pointer.
  assign write_i = capture_iq_q;
  assign write_q = !capture_iq_q && i_held_q;

  always_ff @(posedge rx_domain_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      i_held_q <= 1'b0;
    end else if (write_i) begin
      i_held_q <= 1'b1;
    end else if (write_q) begin
      i_held_q <= 1'b0;
    end
  end

  // Write pointer, binary and Gray
  assign write_ptr_next = write_ptr_q + 4'd1;

  always_ff @(posedge rx_domain_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_ptr_q  <= '0;
      write_gray_q <= '0;
    end else if (write_q) begin
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Entries, each half clocked only at its own write
  for (genvar e = 0; e < 8; e++) begin : g_entry
    plb_clock_gate u_i_gate (
      .clk      (rx_domain_clk),
      .enable   (write_i && write_ptr_q[2:0] == 3'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_i_clk[e])
    );

    always_ff @(posedge entry_i_clk[e] or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        entry_i_q[e] <= '0;
      end else begin
        entry_i_q[e] <= capture_data_q;
      end
    end

    plb_clock_gate u_q_gate (
      .clk      (rx_domain_clk),
      .enable   (write_q && write_ptr_q[2:0] == 3'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_q_clk[e])
    );

    always_ff @(posedge entry_q_clk[e] or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        entry_q_q[e] <= '0;
      end else begin
        entry_q_q[e] <= capture_data_q;
      end
    end
  end

  // Bring the write pointer into the core clock
  plb_sync #(
    .WIDTH(4)
  ) u_write_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_gray_q),
    .q    (write_gray_sync)
  );

  assign write_ptr_sync[3] = write_gray_sync[3];
  assign write_ptr_sync[2] = write_ptr_sync[3] ^ write_gray_sync[2];
  assign write_ptr_sync[1] = write_ptr_sync[2] ^ write_gray_sync[1];
  assign write_ptr_sync[0] = write_ptr_sync[1] ^ write_gray_sync[0];

  assign occupancy = write_ptr_sync - read_ptr_q;

  // Take one sample each period in phase 0, once four entries were seen
  // In phase 0 an entry becomes visible at the point of the sample period at
  // which a receive bus in step with the DAC bus moves on to the next transmit
  // sample, so the canceller's occupancy term keeps its pairing while the
  // clocks drift. Taken in phase 1, the pairing is one sample off for half of
  // every drift cycle.
  assign take  = !phase && !rx_reset && (primed_q || (occupancy >= 4'd4));
  assign under = occupancy == 4'd0;
  assign over  = occupancy >= 4'd6;

  assign read_index = read_ptr_q[2:0] + 3'(over);

  // Hold the core side empty while the receive domain is reset
  // The receive side clears its pointer at once, and the synchronizer has
  // passed that on long before the shortest RX_RESET ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      primed_q   <= 1'b0;
    end else if (rx_reset) begin
      read_ptr_q <= '0;
      primed_q   <= 1'b0;
    end else if (take) begin
      primed_q <= 1'b1;
      if (over) begin
        read_ptr_q <= read_ptr_q + 4'd2;
      end else if (!under) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
    end
  end

  // Sample and slips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      after_q <= '0;
      under_q <= 1'b0;
      over_q  <= 1'b0;
    end else begin
      valid_q <= take;
      under_q <= take && under;
      over_q  <= take && over;
      after_q <= under ? 4'd0 : (over ? occupancy - 4'd2 : occupancy - 4'd1);
    end
  end

  // Load a sample from its entry
  assign sample_load = take && !under;

  plb_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (sample_load),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i_q <= '0;
      sample_q_q <= '0;
    end else begin
      sample_i_q <= entry_i_q[read_index];
      sample_q_q <= entry_q_q[read_index];
    end
  end

  // Level as the core side sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
    end else if (rx_reset) begin
      level_q <= '0;
    end else begin
      level_q <= occupancy;
    end
  end

  assign rx_valid           = valid_q;
  assign rx_i               = sample_i_q;
  assign rx_q               = sample_q_q;
  assign rx_occupancy_after = after_q;
  assign rx_level           = level_q;
  assign rx_ready           = primed_q;
  assign slip_under         = under_q;
  assign slip_over          = over_q;

endmodule
