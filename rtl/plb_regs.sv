// Register map
module plb_regs
  import plb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            immediate_rst_n,
  input  logic            scan_en,

  // SPI bus
  input  logic            bus_req,
  input  logic            bus_we,
  input  logic [15:0]     bus_addr,
  input  logic [31:0]     bus_wdata,
  output logic            bus_ack,
  output logic [31:0]     bus_rdata,

  // Sample phase and runs
  output logic            phase,
  output logic            run,
  output logic            run_start,

  // Channels
  output channel_config_t cfg [4],
  input  logic [23:0]     carrier_delta [4],
  input  logic [23:0]     code_delta [4],
  output host_request_t   code_host [4],
  input  host_response_t  code_resp [4],
  output host_request_t   msg_host [4],
  input  host_response_t  msg_resp [4],

  // Combiner
  output logic [1:0]      dac_scale,
  output host_request_t   ramp_host,
  input  host_response_t  ramp_resp,

  // Receive interface
  output logic            rx_reset,
  input  logic [3:0]      rx_level,
  input  logic            rx_ready,
  input  logic            slip_under,
  input  logic            slip_over,

  // Canceller
  output logic            cancel_en,
  output logic            adapt,
  output logic [7:0]      delay,
  output logic [3:0]      mu_shift,
  output logic            coef_write,
  output logic [3:0]      coef_write_index,
  output logic [17:0]     coef_write_data,
  input  logic [17:0]     coef [2*CANCEL_TAPS],

  // Discipline loop
  output logic            loop_en,
  output logic [1:0]      ref_ch,
  output logic            ref_ch_change,
  output logic [4:0]      kp_shift,
  output logic [4:0]      ki_shift,
  output logic [31:0]     second_last,
  output logic [15:0]     pps_min_width,
  output logic [23:0]     pps_window,
  output logic [31:0]     pps_out_width,
  output logic [31:0]     epoch_cycles,
  output logic            integ_write,
  output logic [31:0]     integ_write_data,
  output logic            reject_clear,
  input  logic [31:0]     loop_err,
  input  logic [31:0]     loop_integ,
  input  logic [31:0]     loop_corr,
  input  logic [15:0]     reject_count,
  input  logic            locked,
  input  logic            holdover,
  input  logic            pps_short,
  input  logic            pps_outside,
  input  logic            pps_missing,

  // Memory test
  input  logic            bist_running,

  output logic            irq
);

  localparam logic [31:0] CHIP_ID = 32'h504C4201;

  // Global register addresses
  localparam logic [4:0] ADDR_ID            = 5'h00;
  localparam logic [4:0] ADDR_CTRL          = 5'h01;
  localparam logic [4:0] ADDR_STATUS        = 5'h02;
  localparam logic [4:0] ADDR_IRQ_EN        = 5'h03;
  localparam logic [4:0] ADDR_SLIP_COUNT    = 5'h04;
  localparam logic [4:0] ADDR_CANCEL_CFG    = 5'h05;
  localparam logic [4:0] ADDR_RX_LEVEL      = 5'h06;
  localparam logic [4:0] ADDR_DSC_CTRL      = 5'h08;
  localparam logic [4:0] ADDR_SEC_CYCLES    = 5'h09;
  localparam logic [4:0] ADDR_PPS_MIN_WIDTH = 5'h0A;
  localparam logic [4:0] ADDR_PPS_WINDOW    = 5'h0B;
  localparam logic [4:0] ADDR_PPS_OUT_WIDTH = 5'h0C;
  localparam logic [4:0] ADDR_EPOCH_CYCLES  = 5'h0D;
  localparam logic [4:0] ADDR_LOOP_ERR      = 5'h0E;
  localparam logic [4:0] ADDR_LOOP_INTEG    = 5'h0F;
  localparam logic [4:0] ADDR_LOOP_CORR     = 5'h10;
  localparam logic [4:0] ADDR_REJECT_COUNT  = 5'h11;

  // Channel register offsets
  localparam logic [3:0] OFFSET_CH_CTRL       = 4'h0;
  localparam logic [3:0] OFFSET_CARRIER_INC   = 4'h1;
  localparam logic [3:0] OFFSET_CARRIER_PHASE = 4'h2;
  localparam logic [3:0] OFFSET_CODE_INC      = 4'h3;
  localparam logic [3:0] OFFSET_CODE_LEN      = 4'h4;
  localparam logic [3:0] OFFSET_GOLD_TAPS     = 4'h5;
  localparam logic [3:0] OFFSET_SLOT_LEN      = 4'h6;
  localparam logic [3:0] OFFSET_HOP_SEED      = 4'h7;
  localparam logic [3:0] OFFSET_GAIN          = 4'h8;
  localparam logic [3:0] OFFSET_RAMP_STEP     = 4'h9;
  localparam logic [3:0] OFFSET_SYM_EPOCHS    = 4'hA;
  localparam logic [3:0] OFFSET_MSG_CFG       = 4'hB;
  localparam logic [3:0] OFFSET_CARRIER_DELTA = 4'hC;
  localparam logic [3:0] OFFSET_CODE_DELTA    = 4'hD;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ACCESS,
    BUS_RESPOND,
    BUS_WINDOW
  } bus_state_t;

  // Bus transaction
  bus_state_t      bus_state_q;
  logic [11:0]     addr_q;
  logic            we_q;
  logic [31:0]     wdata_q;
  logic            sel_global_q;
  logic            sel_channel_q;
  logic            sel_coef_q;
  logic            sel_code_q;
  logic            sel_msg_q;
  logic            sel_ramp_q;
  logic [1:0]      channel_q;
  logic            ack_q;
  logic [31:0]     rdata_q;
  logic            request_start;
  logic            request_clk;
  logic            access;
  logic            write_global;
  logic            write_channel;
  logic            channel_hit;
  logic            sel_window;
  logic [1:0]      bus_channel;

  // Read pipeline
  logic [31:0]     global_word;
  logic [31:0]     channel_word [4];
  logic [17:0]     coef_word;
  logic [31:0]     global_rdata_q;
  logic [31:0]     channel_rdata_q [4];
  logic [17:0]     coef_rdata_q;
  logic            read_clk;
  logic            reply_load;
  logic            reply_clk;

  // Memory windows
  logic [3:0]      code_req_q;
  logic [3:0]      msg_req_q;
  logic            ramp_req_q;
  logic            window_ack;
  logic [31:0]     window_rdata;
  logic            window_load;
  logic            window_clk;

  // Registers
  logic            phase_q;
  logic            run_q;
  logic            run_start_q;
  logic            ctrl_run_q;
  logic            cancel_en_q;
  logic            adapt_q;
  logic            rx_reset_q;
  logic [1:0]      dac_scale_q;
  logic            loop_en_q;
  logic [4:0]      status_q;
  logic [4:0]      irq_en_q;
  logic [15:0]     repeat_count_q;
  logic [15:0]     drop_count_q;
  logic [7:0]      delay_q;
  logic [3:0]      mu_shift_q;
  logic [1:0]      ref_ch_q;
  logic [4:0]      kp_shift_q;
  logic [4:0]      ki_shift_q;
  logic [31:0]     sec_cycles_q;
  (* keep *)
  logic [31:0]     second_last_q;
  logic [15:0]     pps_min_width_q;
  logic [23:0]     pps_window_q;
  logic [31:0]     pps_out_width_q;
  logic [31:0]     epoch_cycles_q;
  logic            coef_write_q;
  logic            integ_write_q;
  logic            reject_clear_q;
  logic            ref_ch_change_q;
  logic            irq_q;
  channel_config_t cfg_q [4];
  logic [3:0]      channel_clk;
  logic            global_clk;
  logic [4:0]      status_events;
  logic            clear_slip_count;
  logic            repeat_load;
  logic            drop_load;
  logic            repeat_clk;
  logic            drop_clk;

  // Decode the requested address
  assign bus_channel = bus_addr[5:4] - 2'd2;

  // The requester still holds req in the cycle of the acknowledge.
  assign request_start = bus_state_q == BUS_IDLE && bus_req && !ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state_q <= BUS_IDLE;
    end else begin
      case (bus_state_q)
        BUS_IDLE: begin
          if (request_start) begin
            bus_state_q <= BUS_ACCESS;
          end
        end
        BUS_ACCESS: begin
          if (sel_window && !bist_running) begin
            bus_state_q <= BUS_WINDOW;
          end else begin
            bus_state_q <= BUS_RESPOND;
          end
        end
        BUS_RESPOND: begin
          bus_state_q <= BUS_IDLE;
        end
        BUS_WINDOW: begin
          if (window_ack) begin
            bus_state_q <= BUS_IDLE;
          end
        end
        default: begin
          bus_state_q <= BUS_IDLE;
        end
      endcase
    end
  end

  // Hold the request for its access
  plb_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (request_start),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q        <= '0;
      we_q          <= 1'b0;
      wdata_q       <= '0;
      sel_global_q  <= 1'b0;
      sel_channel_q <= 1'b0;
      sel_coef_q    <= 1'b0;
      sel_code_q    <= 1'b0;
      sel_msg_q     <= 1'b0;
      sel_ramp_q    <= 1'b0;
      channel_q     <= '0;
    end else begin
      addr_q        <= bus_addr[11:0];
      we_q          <= bus_we;
      wdata_q       <= bus_wdata;
      sel_global_q  <= bus_addr[15:5] == '0;
      sel_channel_q <= channel_hit;
      sel_coef_q    <= bus_addr[15:4] == 12'h008 && bus_addr[3:0] < 4'(2 * CANCEL_TAPS);
      sel_code_q    <= bus_addr[15:12] == 4'h1;
      sel_msg_q     <= bus_addr[15:10] == 6'b001000;
      sel_ramp_q    <= bus_addr[15:8] == 8'h24;
      channel_q     <= bus_channel;
    end
  end

  assign access        = bus_state_q == BUS_ACCESS;
  assign write_global  = access && we_q && sel_global_q;

  // Write channel registers only at the end of phase 0
  // A channel write lands at the end of the request's first cycle or of its
  // access cycle, whichever ends phase 0, so that every unit sees it from
  // the second cycle of one sample on. The first cycle decodes the bus
  // itself, which holds address and data until the acknowledge.
  assign channel_hit   = bus_addr[15:8] == '0 && bus_addr[7:4] >= 4'h2 && bus_addr[7:4] <= 4'h5;
  assign write_channel = !phase_q && bus_we && channel_hit
                         && (access || request_start);
  assign sel_window    = sel_code_q || sel_msg_q || sel_ramp_q;

  // Sample phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // Start and stop runs at the boundary of a sample period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q       <= 1'b0;
      run_start_q <= 1'b0;
    end else begin
      run_start_q <= 1'b0;
      if (phase_q) begin
        run_q       <= ctrl_run_q;
        run_start_q <= ctrl_run_q && !run_q;
      end
    end
  end

  // Global control registers
  // One gate serves them all, opened by any global write, because the host
  // writes them only to set up. Each register keeps its own address decode.
  plb_clock_gate u_global_gate (
    .clk      (clk),
    .enable   (write_global),
    .scan_en  (scan_en),
    .gated_clk(global_clk)
  );

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run_q      <= 1'b0;
      cancel_en_q     <= 1'b0;
      adapt_q         <= 1'b0;
      rx_reset_q      <= 1'b0;
      dac_scale_q     <= '0;
      loop_en_q       <= 1'b0;
      irq_en_q        <= '0;
      delay_q         <= '0;
      mu_shift_q      <= '0;
      ref_ch_q        <= '0;
      kp_shift_q      <= '0;
      ki_shift_q      <= '0;
      sec_cycles_q    <= 32'd100_000_000;
      pps_min_width_q <= 16'd1_000;
      pps_window_q    <= 24'd10_000;
      pps_out_width_q <= 32'd10_000_000;
      epoch_cycles_q  <= 32'd100_000;
    end else begin
      case (addr_q[4:0])
        ADDR_CTRL: begin
          ctrl_run_q  <= wdata_q[0];
          cancel_en_q <= wdata_q[1];
          adapt_q     <= wdata_q[2];
          rx_reset_q  <= wdata_q[3];
          dac_scale_q <= wdata_q[5:4];
          loop_en_q   <= wdata_q[6];
        end
        ADDR_IRQ_EN: begin
          irq_en_q <= wdata_q[4:0];
        end
        ADDR_CANCEL_CFG: begin
          delay_q    <= wdata_q[7:0];
          mu_shift_q <= wdata_q[11:8];
        end
        ADDR_DSC_CTRL: begin
          ref_ch_q   <= wdata_q[1:0];
          kp_shift_q <= wdata_q[12:8];
          ki_shift_q <= wdata_q[20:16];
        end
        ADDR_SEC_CYCLES: begin
          sec_cycles_q <= wdata_q;
        end
        ADDR_PPS_MIN_WIDTH: begin
          pps_min_width_q <= wdata_q[15:0];
        end
        ADDR_PPS_WINDOW: begin
          pps_window_q <= wdata_q[23:0];
        end
        ADDR_PPS_OUT_WIDTH: begin
          pps_out_width_q <= wdata_q;
        end
        ADDR_EPOCH_CYCLES: begin
          epoch_cycles_q <= wdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Last cycle of the local second for the discipline loop
  // The loop's compares lie far from the register map, so they take a copy
  // that loads with SEC_CYCLES. It holds SEC_CYCLES - 1 modulo 2^32, so that
  // the loop's count from the expected second moves by a second in one add.
  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_last_q <= 32'd99_999_999;
    end else if (addr_q[4:0] == ADDR_SEC_CYCLES) begin
      second_last_q <= wdata_q - 32'd1;
    end
  end

  // Status bits, where a new event beats a clearing write
  assign status_events = {pps_missing, pps_outside, pps_short, slip_over, slip_under};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else if (write_global && addr_q[4:0] == ADDR_STATUS) begin
      status_q <= (status_q & ~wdata_q[4:0]) | status_events;
    end else begin
      status_q <= status_q | status_events;
    end
  end

  // Slip counters, where a clearing write beats a count
  assign clear_slip_count = write_global && addr_q[4:0] == ADDR_SLIP_COUNT;

  assign repeat_load = clear_slip_count || (slip_under && repeat_count_q != 16'hFFFF);
  assign drop_load   = clear_slip_count || (slip_over && drop_count_q != 16'hFFFF);

  plb_clock_gate u_repeat_gate (
    .clk      (clk),
    .enable   (repeat_load),
    .scan_en  (scan_en),
    .gated_clk(repeat_clk)
  );

  always_ff @(posedge repeat_clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_count_q <= '0;
    end else begin
      repeat_count_q <= clear_slip_count ? 16'd0 : repeat_count_q + 16'd1;
    end
  end

  plb_clock_gate u_drop_gate (
    .clk      (clk),
    .enable   (drop_load),
    .scan_en  (scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else begin
      drop_count_q <= clear_slip_count ? 16'd0 : drop_count_q + 16'd1;
    end
  end

  // Write strobes to the canceller and the discipline loop
  // The REF_CH strobe comes in the first cycle of the new value, and only for
  // a write that changes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_q    <= 1'b0;
      integ_write_q   <= 1'b0;
      reject_clear_q  <= 1'b0;
      ref_ch_change_q <= 1'b0;
    end else begin
      coef_write_q    <= access && we_q && sel_coef_q;
      integ_write_q   <= write_global && addr_q[4:0] == ADDR_LOOP_INTEG;
      reject_clear_q  <= write_global && addr_q[4:0] == ADDR_REJECT_COUNT;
      ref_ch_change_q <= write_global && addr_q[4:0] == ADDR_DSC_CTRL && wdata_q[1:0] != ref_ch_q;
    end
  end

  // Channel registers
  // One gate a channel, opened by a write to any of its registers, because
  // channel setup writes are rare and a gate costs the clock of two or three
  // flops in every cycle. Each register keeps its own offset decode.
  for (genvar k = 0; k < 4; k++) begin : g_channel
    plb_clock_gate u_channel_gate (
      .clk      (clk),
      .enable   (write_channel && bus_channel == 2'(k)),
      .scan_en  (scan_en),
      .gated_clk(channel_clk[k])
    );

    always_ff @(posedge channel_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_q[k]           <= '0;
        cfg_q[k].gold_tap1 <= 4'd2;
        cfg_q[k].gold_tap2 <= 4'd6;
      end else begin
        case (bus_addr[3:0])
          OFFSET_CH_CTRL: begin
            cfg_q[k].enable     <= bus_wdata[0];
            cfg_q[k].code_src   <= bus_wdata[1];
            cfg_q[k].mem_sel    <= bus_wdata[3:2];
            cfg_q[k].msg_en     <= bus_wdata[4];
            cfg_q[k].slots_log2 <= bus_wdata[7:5];
          end
          OFFSET_CARRIER_INC: begin
            cfg_q[k].carrier_inc <= bus_wdata;
          end
          OFFSET_CARRIER_PHASE: begin
            cfg_q[k].carrier_phase <= bus_wdata;
          end
          OFFSET_CODE_INC: begin
            cfg_q[k].code_inc <= bus_wdata;
          end
          OFFSET_CODE_LEN: begin
            cfg_q[k].code_len <= bus_wdata[13:0];
          end
          OFFSET_GOLD_TAPS: begin
            cfg_q[k].gold_tap1 <= bus_wdata[3:0];
            cfg_q[k].gold_tap2 <= bus_wdata[7:4];
          end
          OFFSET_SLOT_LEN: begin
            cfg_q[k].slot_len <= bus_wdata[15:0];
          end
          OFFSET_HOP_SEED: begin
            cfg_q[k].hop_seed <= bus_wdata[7:0];
          end
          OFFSET_GAIN: begin
            cfg_q[k].gain <= bus_wdata[7:0];
          end
          OFFSET_RAMP_STEP: begin
            cfg_q[k].ramp_step <= bus_wdata[7:0];
          end
          OFFSET_SYM_EPOCHS: begin
            cfg_q[k].sym_epochs <= bus_wdata[7:0];
          end
          OFFSET_MSG_CFG: begin
            cfg_q[k].msg_base  <= bus_wdata[6:0];
            cfg_q[k].msg_words <= bus_wdata[14:8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Select the global register word
  always_comb begin
    global_word = '0;
    case (addr_q[4:0])
      ADDR_ID: begin
        global_word = CHIP_ID;
      end
      ADDR_CTRL: begin
        global_word[0]   = ctrl_run_q;
        global_word[1]   = cancel_en_q;
        global_word[2]   = adapt_q;
        global_word[3]   = rx_reset_q;
        global_word[5:4] = dac_scale_q;
        global_word[6]   = loop_en_q;
      end
      ADDR_STATUS: begin
        global_word[4:0] = status_q;
        global_word[8]   = locked;
        global_word[9]   = holdover;
        global_word[10]  = rx_ready;
      end
      ADDR_IRQ_EN: begin
        global_word[4:0] = irq_en_q;
      end
      ADDR_SLIP_COUNT: begin
        global_word = {drop_count_q, repeat_count_q};
      end
      ADDR_CANCEL_CFG: begin
        global_word[7:0]  = delay_q;
        global_word[11:8] = mu_shift_q;
      end
      ADDR_RX_LEVEL: begin
        global_word[3:0] = rx_level;
      end
      ADDR_DSC_CTRL: begin
        global_word[1:0]   = ref_ch_q;
        global_word[12:8]  = kp_shift_q;
        global_word[20:16] = ki_shift_q;
      end
      ADDR_SEC_CYCLES: begin
        global_word = sec_cycles_q;
      end
      ADDR_PPS_MIN_WIDTH: begin
        global_word[15:0] = pps_min_width_q;
      end
      ADDR_PPS_WINDOW: begin
        global_word[23:0] = pps_window_q;
      end
      ADDR_PPS_OUT_WIDTH: begin
        global_word = pps_out_width_q;
      end
      ADDR_EPOCH_CYCLES: begin
        global_word = epoch_cycles_q;
      end
      ADDR_LOOP_ERR: begin
        global_word = loop_err;
      end
      ADDR_LOOP_INTEG: begin
        global_word = loop_integ;
      end
      ADDR_LOOP_CORR: begin
        global_word = loop_corr;
      end
      ADDR_REJECT_COUNT: begin
        global_word[15:0] = reject_count;
      end
      default: begin
      end
    endcase
  end

  // Select each channel's register word
  // Each channel's word has a read register of its own, and the reply ORs the
  // four, because the registers of the four channels lie too far apart for one
  // select in the access cycle.
  for (genvar k = 0; k < 4; k++) begin : g_channel_word
    always_comb begin
      channel_word[k] = '0;
      case (addr_q[3:0])
        OFFSET_CH_CTRL: begin
          channel_word[k][0]   = cfg_q[k].enable;
          channel_word[k][1]   = cfg_q[k].code_src;
          channel_word[k][3:2] = cfg_q[k].mem_sel;
          channel_word[k][4]   = cfg_q[k].msg_en;
          channel_word[k][7:5] = cfg_q[k].slots_log2;
        end
        OFFSET_CARRIER_INC: begin
          channel_word[k] = cfg_q[k].carrier_inc;
        end
        OFFSET_CARRIER_PHASE: begin
          channel_word[k] = cfg_q[k].carrier_phase;
        end
        OFFSET_CODE_INC: begin
          channel_word[k] = cfg_q[k].code_inc;
        end
        OFFSET_CODE_LEN: begin
          channel_word[k][13:0] = cfg_q[k].code_len;
        end
        OFFSET_GOLD_TAPS: begin
          channel_word[k][3:0] = cfg_q[k].gold_tap1;
          channel_word[k][7:4] = cfg_q[k].gold_tap2;
        end
        OFFSET_SLOT_LEN: begin
          channel_word[k][15:0] = cfg_q[k].slot_len;
        end
        OFFSET_HOP_SEED: begin
          channel_word[k][7:0] = cfg_q[k].hop_seed;
        end
        OFFSET_GAIN: begin
          channel_word[k][7:0] = cfg_q[k].gain;
        end
        OFFSET_RAMP_STEP: begin
          channel_word[k][7:0] = cfg_q[k].ramp_step;
        end
        OFFSET_SYM_EPOCHS: begin
          channel_word[k][7:0] = cfg_q[k].sym_epochs;
        end
        OFFSET_MSG_CFG: begin
          channel_word[k][6:0]  = cfg_q[k].msg_base;
          channel_word[k][14:8] = cfg_q[k].msg_words;
        end
        OFFSET_CARRIER_DELTA: begin
          channel_word[k] = {{8{carrier_delta[k][23]}}, carrier_delta[k]};
        end
        OFFSET_CODE_DELTA: begin
          channel_word[k] = {{8{code_delta[k][23]}}, code_delta[k]};
        end
        default: begin
        end
      endcase
    end
  end

  // Select the coefficient word
  always_comb begin
    coef_word = '0;
    for (int j = 0; j < 2 * CANCEL_TAPS; j++) begin
      if (addr_q[3:0] == 4'(j)) begin
        coef_word = coef[j];
      end
    end
  end

  // Register the group words, then merge them for the reply
  plb_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      global_rdata_q  <= '0;
      for (int k = 0; k < 4; k++) begin
        channel_rdata_q[k] <= '0;
      end
      coef_rdata_q    <= '0;
    end else begin
      global_rdata_q  <= sel_global_q ? global_word : '0;
      for (int k = 0; k < 4; k++) begin
        channel_rdata_q[k] <= (sel_channel_q && channel_q == 2'(k)) ? channel_word[k] : '0;
      end
      coef_rdata_q    <= sel_coef_q ? coef_word : '0;
    end
  end

  // Memory window requests
  // While the memory test runs, window accesses are answered here with 0 and
  // writes are dropped, because a collar that has finished would take them.
  assign window_load = (access && !bist_running) || window_ack;

  plb_clock_gate u_window_gate (
    .clk      (clk),
    .enable   (window_load),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_req_q <= '0;
      msg_req_q  <= '0;
      ramp_req_q <= 1'b0;
    end else if (access) begin
      for (int k = 0; k < 4; k++) begin
        code_req_q[k] <= sel_code_q && addr_q[11:10] == 2'(k);
        msg_req_q[k]  <= sel_msg_q && addr_q[9:8] == 2'(k);
      end
      ramp_req_q <= sel_ramp_q;
    end else begin
      code_req_q <= '0;
      msg_req_q  <= '0;
      ramp_req_q <= 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_window
    assign code_host[k].req   = code_req_q[k];
    assign code_host[k].we    = we_q;
    assign code_host[k].addr  = addr_q[9:0];
    assign code_host[k].wdata = wdata_q;
    assign msg_host[k].req    = msg_req_q[k];
    assign msg_host[k].we     = we_q;
    assign msg_host[k].addr   = {2'b00, addr_q[7:0]};
    assign msg_host[k].wdata  = wdata_q;
  end

  assign ramp_host.req   = ramp_req_q;
  assign ramp_host.we    = we_q;
  assign ramp_host.addr  = {2'b00, addr_q[7:0]};
  assign ramp_host.wdata = wdata_q;

  // Collect the memory reply
  always_comb begin
    window_ack   = ramp_req_q && ramp_resp.ack;
    window_rdata = ramp_req_q ? {16'h0000, ramp_resp.rdata[15:0]} : '0;
    for (int k = 0; k < 4; k++) begin
      window_ack = window_ack || (code_req_q[k] && code_resp[k].ack);
      window_ack = window_ack || (msg_req_q[k] && msg_resp[k].ack);
      if (code_req_q[k]) begin
        window_rdata = window_rdata | code_resp[k].rdata;
      end
      if (msg_req_q[k]) begin
        window_rdata = window_rdata | msg_resp[k].rdata;
      end
    end
  end

  // Reply to the bus
  assign reply_load = bus_state_q == BUS_RESPOND || (bus_state_q == BUS_WINDOW && window_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= reply_load;
    end
  end

  plb_clock_gate u_reply_gate (
    .clk      (clk),
    .enable   (reply_load),
    .scan_en  (scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (bus_state_q == BUS_RESPOND) begin
      rdata_q <= global_rdata_q | channel_rdata_q[0] | channel_rdata_q[1] | channel_rdata_q[2]
                 | channel_rdata_q[3] | {{14{coef_rdata_q[17]}}, coef_rdata_q};
    end else begin
      rdata_q <= window_rdata;
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge immediate_rst_n) begin
    if (!immediate_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status_q & irq_en_q);
    end
  end

  // Outputs
  assign bus_ack          = ack_q;
  assign bus_rdata        = rdata_q;
  assign phase            = phase_q;
  assign run              = run_q;
  assign run_start        = run_start_q;
  assign cfg              = cfg_q;
  assign dac_scale        = dac_scale_q;
  assign rx_reset         = rx_reset_q;
  assign cancel_en        = cancel_en_q;
  assign adapt            = adapt_q;
  assign delay            = delay_q;
  assign mu_shift         = mu_shift_q;
  assign coef_write       = coef_write_q;
  assign coef_write_index = addr_q[3:0];
  assign coef_write_data  = wdata_q[17:0];
  assign loop_en          = loop_en_q;
  assign ref_ch           = ref_ch_q;
  assign ref_ch_change    = ref_ch_change_q;
  assign kp_shift         = kp_shift_q;
  assign ki_shift         = ki_shift_q;
  assign second_last      = second_last_q;
  assign pps_min_width    = pps_min_width_q;
  assign pps_window       = pps_window_q;
  assign pps_out_width    = pps_out_width_q;
  assign epoch_cycles     = epoch_cycles_q;
  assign integ_write      = integ_write_q;
  assign integ_write_data = wdata_q;
  assign reject_clear     = reject_clear_q;
  assign irq              = irq_q;

endmodule
