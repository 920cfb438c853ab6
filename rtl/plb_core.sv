// Chip core
module plb_core
  import plb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq,

  // DAC bus
  output logic        dac_clk,
  output logic        dac_iq,
  output logic [11:0] dac_data,

  // Receive input
  input  logic        rx_clk,
  input  logic        rx_iq,
  input  logic [11:0] rx_data,

  // Cleaned output
  output logic        clean_clk,
  output logic        clean_iq,
  output logic [11:0] clean_data,

  // 1PPS
  input  logic        pps_in,
  output logic        pps_out,

  // JTAG
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,

  // SPI
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Scan chain ends
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic            rx_domain_clk;
  logic            core_rst_n;
  logic            immediate_rst_n;
  logic            mem_access;
  logic            rx_rst_n;
  logic            bist_ctrl_rst_n;

  // Host bus
  logic            bus_req;
  logic            bus_we;
  logic [15:0]     bus_addr;
  logic [31:0]     bus_wdata;
  logic            bus_ack;
  logic [31:0]     bus_rdata;

  // Control
  logic            phase;
  logic            run;
  logic            run_start;
  channel_config_t cfg [4];
  logic [1:0]      dac_scale;
  logic            rx_reset;
  logic            cancel_en;
  logic            adapt;
  logic [7:0]      delay;
  logic [3:0]      mu_shift;
  logic            coef_write;
  logic [3:0]      coef_write_index;
  logic [17:0]     coef_write_data;
  logic [17:0]     coef [2*CANCEL_TAPS];
  logic            loop_en;
  logic [1:0]      ref_ch;
  logic            ref_ch_change;
  logic [4:0]      kp_shift;
  logic [4:0]      ki_shift;
  logic [31:0]     second_last;
  logic [15:0]     pps_min_width;
  logic [23:0]     pps_window;
  logic [31:0]     pps_out_width;
  logic [31:0]     epoch_cycles;
  logic            integ_write;
  logic [31:0]     integ_write_data;
  logic            reject_clear;

  // Memory windows
  host_request_t   code_host [4];
  host_response_t  code_resp [4];
  host_request_t   msg_host [4];
  host_response_t  msg_resp [4];
  host_request_t   ramp_host;
  host_response_t  ramp_resp;

  // Channel samples
  logic            sample_valid [4];
  logic [9:0]      sample_i [4];
  logic [9:0]      sample_q [4];
  logic            pulse [4];
  logic            epoch [4];
  logic [7:0]      gain [4];
  logic [7:0]      ramp_step [4];

  // Transmit and receive samples
  logic            tx_valid;
  logic [11:0]     tx_i;
  logic [11:0]     tx_q;
  logic            rx_valid;
  logic [11:0]     rx_i;
  logic [11:0]     rx_q;
  logic [3:0]      rx_occupancy_after;
  logic [3:0]      rx_level;
  logic            rx_ready;
  logic            slip_under;
  logic            slip_over;

  // Discipline loop
  logic [23:0]     carrier_delta [4];
  logic [23:0]     code_delta [4];
  logic [31:0]     carrier_inc [4];
  logic [31:0]     code_inc [4];
  logic            increment_write;
  logic [31:0]     loop_err;
  logic [31:0]     loop_integ;
  logic [31:0]     loop_corr;
  logic [15:0]     reject_count;
  logic            locked;
  logic            holdover;
  logic            pps_short;
  logic            pps_outside;
  logic            pps_missing;

  // Memory test
  logic            bist_start;
  logic            bist_go;
  logic            bist_running;
  logic [9:0]      memory_done;
  logic [9:0]      memory_fail;
  logic            bist_done;
  logic [9:0]      bist_fail;
  logic [1:0]      channel_bist_done [4];
  logic [1:0]      channel_bist_fail [4];
  logic            ramp_bist_done;
  logic            ramp_bist_fail;
  logic            delay_bist_done;
  logic            delay_bist_fail;

  // Clocks and resets
  plb_clocks u_clocks (
    .clk            (clk),
    .rx_clk         (rx_clk),
    .jtag_tck       (jtag_tck),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rx_reset       (rx_reset),
    .rx_domain_clk  (rx_domain_clk),
    .core_rst_n     (core_rst_n),
    .immediate_rst_n      (immediate_rst_n),
    .mem_access     (mem_access),
    .rx_rst_n       (rx_rst_n),
    .bist_ctrl_rst_n(bist_ctrl_rst_n),
    .dac_clk        (dac_clk),
    .clean_clk      (clean_clk)
  );

  // Host interface
  plb_spi u_spi (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .immediate_rst_n(immediate_rst_n),
    .scan_en  (scan_en),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .bus_req  (bus_req),
    .bus_we   (bus_we),
    .bus_addr (bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack  (bus_ack),
    .bus_rdata(bus_rdata)
  );

  plb_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .immediate_rst_n       (immediate_rst_n),
    .scan_en         (scan_en),
    .bus_req         (bus_req),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .phase           (phase),
    .run             (run),
    .run_start       (run_start),
    .cfg             (cfg),
    .carrier_delta   (carrier_delta),
    .code_delta      (code_delta),
    .code_host       (code_host),
    .code_resp       (code_resp),
    .msg_host        (msg_host),
    .msg_resp        (msg_resp),
    .dac_scale       (dac_scale),
    .ramp_host       (ramp_host),
    .ramp_resp       (ramp_resp),
    .rx_reset        (rx_reset),
    .rx_level        (rx_level),
    .rx_ready        (rx_ready),
    .slip_under      (slip_under),
    .slip_over       (slip_over),
    .cancel_en       (cancel_en),
    .adapt           (adapt),
    .delay           (delay),
    .mu_shift        (mu_shift),
    .coef_write      (coef_write),
    .coef_write_index(coef_write_index),
    .coef_write_data (coef_write_data),
    .coef            (coef),
    .loop_en         (loop_en),
    .ref_ch          (ref_ch),
    .ref_ch_change   (ref_ch_change),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .second_last     (second_last),
    .pps_min_width   (pps_min_width),
    .pps_window      (pps_window),
    .pps_out_width   (pps_out_width),
    .epoch_cycles    (epoch_cycles),
    .integ_write     (integ_write),
    .integ_write_data(integ_write_data),
    .reject_clear    (reject_clear),
    .loop_err        (loop_err),
    .loop_integ      (loop_integ),
    .loop_corr       (loop_corr),
    .reject_count    (reject_count),
    .locked          (locked),
    .holdover        (holdover),
    .pps_short       (pps_short),
    .pps_outside     (pps_outside),
    .pps_missing     (pps_missing),
    .bist_running    (bist_running),
    .irq             (irq)
  );

  // Per-channel fields for the combiner and the discipline loop
  for (genvar k = 0; k < 4; k++) begin : g_fields
    assign gain[k]        = cfg[k].gain;
    assign ramp_step[k]   = cfg[k].ramp_step;
    assign carrier_inc[k] = cfg[k].carrier_inc;
    assign code_inc[k]    = cfg[k].code_inc;
  end

  // Channels
  plb_channel u_channel_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .immediate_rst_n(immediate_rst_n),
    .mem_access     (mem_access),
    .scan_en      (scan_en),
    .phase        (phase),
    .run          (run),
    .run_start    (run_start),
    .cfg          (cfg[0]),
    .carrier_delta(carrier_delta[0]),
    .code_delta   (code_delta[0]),
    .code_host    (code_host[0]),
    .msg_host     (msg_host[0]),
    .bist_go      (bist_go),
    .code_resp    (code_resp[0]),
    .msg_resp     (msg_resp[0]),
    .sample_valid (sample_valid[0]),
    .sample_i     (sample_i[0]),
    .sample_q     (sample_q[0]),
    .pulse        (pulse[0]),
    .epoch        (epoch[0]),
    .bist_done    (channel_bist_done[0]),
    .bist_fail    (channel_bist_fail[0])
  );

  plb_channel u_channel_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .immediate_rst_n(immediate_rst_n),
    .mem_access     (mem_access),
    .scan_en      (scan_en),
    .phase        (phase),
    .run          (run),
    .run_start    (run_start),
    .cfg          (cfg[1]),
    .carrier_delta(carrier_delta[1]),
    .code_delta   (code_delta[1]),
    .code_host    (code_host[1]),
    .msg_host     (msg_host[1]),
    .bist_go      (bist_go),
    .code_resp    (code_resp[1]),
    .msg_resp     (msg_resp[1]),
    .sample_valid (sample_valid[1]),
    .sample_i     (sample_i[1]),
    .sample_q     (sample_q[1]),
    .pulse        (pulse[1]),
    .epoch        (epoch[1]),
    .bist_done    (channel_bist_done[1]),
    .bist_fail    (channel_bist_fail[1])
  );

  plb_channel u_channel_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .immediate_rst_n(immediate_rst_n),
    .mem_access     (mem_access),
    .scan_en      (scan_en),
    .phase        (phase),
    .run          (run),
    .run_start    (run_start),
    .cfg          (cfg[2]),
    .carrier_delta(carrier_delta[2]),
    .code_delta   (code_delta[2]),
    .code_host    (code_host[2]),
    .msg_host     (msg_host[2]),
    .bist_go      (bist_go),
    .code_resp    (code_resp[2]),
    .msg_resp     (msg_resp[2]),
    .sample_valid (sample_valid[2]),
    .sample_i     (sample_i[2]),
    .sample_q     (sample_q[2]),
    .pulse        (pulse[2]),
    .epoch        (epoch[2]),
    .bist_done    (channel_bist_done[2]),
    .bist_fail    (channel_bist_fail[2])
  );

  plb_channel u_channel_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .immediate_rst_n(immediate_rst_n),
    .mem_access     (mem_access),
    .scan_en      (scan_en),
    .phase        (phase),
    .run          (run),
    .run_start    (run_start),
    .cfg          (cfg[3]),
    .carrier_delta(carrier_delta[3]),
    .code_delta   (code_delta[3]),
    .code_host    (code_host[3]),
    .msg_host     (msg_host[3]),
    .bist_go      (bist_go),
    .code_resp    (code_resp[3]),
    .msg_resp     (msg_resp[3]),
    .sample_valid (sample_valid[3]),
    .sample_i     (sample_i[3]),
    .sample_q     (sample_q[3]),
    .pulse        (pulse[3]),
    .epoch        (epoch[3]),
    .bist_done    (channel_bist_done[3]),
    .bist_fail    (channel_bist_fail[3])
  );

  // Combiner and DAC bus
  plb_combiner u_combiner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mem_access  (mem_access),
    .scan_en     (scan_en),
    .phase       (phase),
    .run         (run),
    .sample_valid(sample_valid[0]),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .pulse       (pulse),
    .gain        (gain),
    .ramp_step   (ramp_step),
    .dac_scale   (dac_scale),
    .ramp_host   (ramp_host),
    .bist_go     (bist_go),
    .ramp_resp   (ramp_resp),
    .dac_data    (dac_data),
    .dac_iq      (dac_iq),
    .tx_valid    (tx_valid),
    .tx_i        (tx_i),
    .tx_q        (tx_q),
    .bist_done   (ramp_bist_done),
    .bist_fail   (ramp_bist_fail)
  );

  // Receive interface
  plb_rx_if u_rx_if (
    .rx_domain_clk     (rx_domain_clk),
    .rx_rst_n          (rx_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_reset          (rx_reset),
    .phase             (phase),
    .rx_iq             (rx_iq),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .rx_occupancy_after(rx_occupancy_after),
    .rx_level          (rx_level),
    .rx_ready          (rx_ready),
    .slip_under        (slip_under),
    .slip_over         (slip_over)
  );

  // Canceller and cleaned bus
  plb_canceller u_canceller (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .immediate_rst_n         (immediate_rst_n),
    .mem_access        (mem_access),
    .scan_en           (scan_en),
    .phase             (phase),
    .tx_valid          (tx_valid),
    .tx_i              (tx_i),
    .tx_q              (tx_q),
    .rx_valid          (rx_valid),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .rx_occupancy_after(rx_occupancy_after),
    .rx_reset          (rx_reset),
    .cancel_en         (cancel_en),
    .adapt             (adapt),
    .delay             (delay),
    .mu_shift          (mu_shift),
    .coef_write        (coef_write),
    .coef_write_index  (coef_write_index),
    .coef_write_data   (coef_write_data),
    .bist_go           (bist_go),
    .coef              (coef),
    .clean_data        (clean_data),
    .clean_iq          (clean_iq),
    .bist_done         (delay_bist_done),
    .bist_fail         (delay_bist_fail)
  );

  // Discipline loop
  // A host write to a channel register (0x20 to 0x5F) may change an increment
  // at the edge that ends any cycle of its request.
  assign increment_write = bus_req && bus_we && ((bus_addr[15:5] == 11'd1) || (bus_addr[15:5] == 11'd2));

  plb_discipline u_discipline (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .immediate_rst_n       (immediate_rst_n),
    .scan_en         (scan_en),
    .pps_in          (pps_in),
    .run             (run),
    .epoch           (epoch),
    .loop_en         (loop_en),
    .ref_ch          (ref_ch),
    .ref_ch_change   (ref_ch_change),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .second_last     (second_last),
    .pps_min_width   (pps_min_width),
    .pps_window      (pps_window),
    .pps_out_width   (pps_out_width),
    .epoch_cycles    (epoch_cycles),
    .carrier_inc     (carrier_inc),
    .code_inc        (code_inc),
    .increment_write (increment_write),
    .integ_write     (integ_write),
    .integ_write_data(integ_write_data),
    .reject_clear    (reject_clear),
    .carrier_delta   (carrier_delta),
    .code_delta      (code_delta),
    .loop_err        (loop_err),
    .loop_integ      (loop_integ),
    .loop_corr       (loop_corr),
    .reject_count    (reject_count),
    .locked          (locked),
    .holdover        (holdover),
    .pps_short       (pps_short),
    .pps_outside     (pps_outside),
    .pps_missing     (pps_missing),
    .pps_out         (pps_out)
  );

  // Memory test
  // Collar order: code 0 to 3, message 0 to 3, ramp, delay
  for (genvar k = 0; k < 4; k++) begin : g_collars
    assign memory_done[k]     = channel_bist_done[k][0];
    assign memory_done[4 + k] = channel_bist_done[k][1];
    assign memory_fail[k]     = channel_bist_fail[k][0];
    assign memory_fail[4 + k] = channel_bist_fail[k][1];
  end

  assign memory_done[8] = ramp_bist_done;
  assign memory_done[9] = delay_bist_done;
  assign memory_fail[8] = ramp_bist_fail;
  assign memory_fail[9] = delay_bist_fail;

  plb_bist u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_start  (bist_start),
    .bist_go     (bist_go),
    .memory_done (memory_done),
    .memory_fail (memory_fail),
    .bist_running(bist_running),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  plb_tap u_tap (
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .bist_ctrl_rst_n(bist_ctrl_rst_n),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Scan chain hookups
  // Each buffer marks the end of one chain; the flow moves its input to the
  // chain's last flop, so the RTL ties it low.
  (* keep *)
  sg13g2_buf_1 u_scan_out_0 (
    .A(1'b0),
    .X(scan_out[0])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_1 (
    .A(1'b0),
    .X(scan_out[1])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_2 (
    .A(1'b0),
    .X(scan_out[2])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_3 (
    .A(1'b0),
    .X(scan_out[3])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_4 (
    .A(1'b0),
    .X(scan_out[4])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_5 (
    .A(1'b0),
    .X(scan_out[5])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_6 (
    .A(1'b0),
    .X(scan_out[6])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_7 (
    .A(1'b0),
    .X(scan_out[7])
  );

endmodule
