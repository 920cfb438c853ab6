// Memory test engine
module plb_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bist_start,
  output logic       bist_go,
  input  logic [9:0] memory_done,
  input  logic [9:0] memory_fail,
  output logic       bist_running,
  output logic       bist_done,
  output logic [9:0] bist_fail
);

  logic       start_sync;
  logic       start_q;
  logic       start_rise;
  logic       go_q;
  logic       settle_q;
  logic       finish;
  logic       status_clock;
  logic       running_q;
  logic       done_q;
  logic [9:0] fail_q;

  // Synchronize the start level
  // The synchronizer and the edge register reset to 1, so only a start level
  // seen at 0 after reset and then at 1 counts as a request.
  plb_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_start),
    .q    (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b1;
    end else begin
      start_q <= start_sync;
    end
  end

  assign start_rise = start_sync & ~start_q;

  // Start the collars and wait for all of them
  // Completion is looked at from the second cycle after the start pulse, when
  // every collar has dropped the done level of an earlier run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_q     <= 1'b0;
      settle_q <= 1'b0;
    end else begin
      go_q     <= start_rise;
      settle_q <= go_q;
    end
  end

  assign finish = running_q && !go_q && !settle_q && &memory_done;

  // Clock the status at the start and the end of a test
  plb_clock_gate u_status_gate (
    .clk      (clk),
    .enable   (start_rise || finish),
    .scan_en  (scan_en),
    .gated_clk(status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q    <= 1'b0;
      fail_q    <= '0;
    end else if (start_rise) begin
      running_q <= 1'b1;
      done_q    <= 1'b0;
      fail_q    <= '0;
    end else begin
      running_q <= 1'b0;
      done_q    <= 1'b1;
      fail_q    <= memory_fail;
    end
  end

  assign bist_go      = go_q;
  assign bist_running = running_q;
  assign bist_done    = done_q;
  assign bist_fail    = fail_q;

endmodule
