// March C- collar
module plb_bist_collar #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32,
  parameter int PORTS      = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             bist_go,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0] test_rdata,
  output logic                             functional_off,
  output logic                             read_mute,
  output logic [PORTS-1:0]                 test_enable,
  output logic                             test_access,
  output logic                             test_write,
  output logic                             test_read,
  output logic [ADDR_WIDTH-1:0]            test_addr,
  output logic                             test_data,
  output logic                             bist_done,
  output logic                             bist_fail
);

  localparam int GROUPS = DATA_WIDTH / 8;

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_ENTER = 3'd1;
  localparam logic [2:0] STATE_MARCH = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_LEAVE = 3'd4;

  logic [2:0]            state_q;
  logic [PORTS-1:0]      enable_q;
  logic [2:0]            element_q;
  logic                  second_q;
  logic [ADDR_WIDTH-1:0] count_q;
  logic                  check_q;
  logic                  expect_q;
  logic [GROUPS-1:0]     mismatch_q;
  logic                  fail_q;
  logic                  done_q;
  logic                  mute_q;
  logic                  collar_clock;
  logic                  write_step;
  logic                  last_port;
  logic                  single;
  logic                  word_done;
  logic                  count_last;
  logic                  march_end;
  logic                  down;
  logic [DATA_WIDTH-1:0] compare_data;
  logic [GROUPS-1:0]     mismatch;

  // Decode the current operation
  assign single     = (element_q == 3'd0) || (element_q == 3'd5);
  assign word_done  = single || second_q;
  assign count_last = &count_q;
  assign march_end  = (element_q == 3'd5) && count_last;
  assign down       = (element_q == 3'd3) || (element_q == 3'd4);

  // Drive the macro's test port
  // Write and read enables stay low outside the march, because the macro
  // takes energy at every test clock edge that finds either of them high.
  assign write_step  = (element_q == 3'd0) || second_q;
  assign test_enable = enable_q;
  assign test_access = (state_q == STATE_MARCH);
  assign test_write  = test_access && write_step;
  assign test_read   = test_access && !write_step;
  assign test_addr   = count_q ^ {ADDR_WIDTH{down}};
  assign test_data   = element_q[0];

  // Hold off function from the start pulse until the last idle cycle
  assign functional_off = bist_go || (state_q != STATE_IDLE);
  assign read_mute      = mute_q;

  // Clock the collar only around a test
  // The clock runs from the start pulse to the first idle cycle after the
  // test, in which the read mute drops.
  plb_clock_gate u_collar_gate (
    .clk      (clk),
    .enable   (functional_off || mute_q),
    .scan_en  (scan_en),
    .gated_clk(collar_clock)
  );

  // Select the port under test
  generate
    if (PORTS == 2) begin : g_two_ports
      logic port_q;

      always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
          port_q <= 1'b0;
        end else if ((state_q == STATE_IDLE) && bist_go) begin
          port_q <= 1'b0;
        end else if (state_q == STATE_LEAVE) begin
          port_q <= 1'b1;
        end
      end

      assign last_port    = port_q;
      assign compare_data = port_q ? test_rdata[1] : test_rdata[0];
    end else begin : g_one_port
      assign last_port    = 1'b1;
      assign compare_data = test_rdata[0];
    end
  endgenerate

  // Sequence the march
  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= STATE_IDLE;
      enable_q  <= '0;
      element_q <= 3'd0;
      second_q  <= 1'b0;
      count_q   <= '0;
      done_q    <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (bist_go) begin
            state_q     <= STATE_ENTER;
            enable_q[0] <= 1'b1;
            done_q      <= 1'b0;
          end
        end
        STATE_ENTER: begin
          state_q <= STATE_MARCH;
        end
        STATE_MARCH: begin
          second_q <= !word_done;
          if (word_done) begin
            count_q <= count_q + 1'b1;
          end
          if (word_done && count_last) begin
            element_q <= march_end ? 3'd0 : element_q + 3'd1;
          end
          if (march_end) begin
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          state_q  <= STATE_LEAVE;
          enable_q <= '0;
        end
        default: begin
          if (last_port) begin
            state_q <= STATE_IDLE;
            done_q  <= 1'b1;
          end else begin
            state_q           <= STATE_ENTER;
            enable_q[PORTS-1] <= 1'b1;
          end
        end
      endcase
    end
  end

  // Compare each read in the cycle after it
  // The 1024-word macro's data arrives late in the cycle, so only a byte
  // reduction sits behind it and the fail flag follows a cycle later.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      mismatch[group] = check_q && (|(compare_data[group*8 +: 8] ^ {8{expect_q}}));
    end
  end

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_q    <= 1'b0;
      expect_q   <= 1'b0;
      mismatch_q <= '0;
      fail_q     <= 1'b0;
      mute_q     <= 1'b0;
    end else begin
      check_q    <= test_read;
      expect_q   <= !element_q[0];
      mismatch_q <= mismatch;
      mute_q     <= functional_off;
      if ((state_q == STATE_IDLE) && bist_go) begin
        fail_q <= 1'b0;
      end else if (|mismatch_q) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
