// Ranging channel
module plb_channel (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    immediate_rst_n,
  input  logic                    mem_access,
  input  logic                    scan_en,
  input  logic                    phase,
  input  logic                    run,
  input  logic                    run_start,
  input  plb_pkg::channel_config_t cfg,
  input  logic [23:0]             carrier_delta,
  input  logic [23:0]             code_delta,
  input  plb_pkg::host_request_t  code_host,
  input  plb_pkg::host_request_t  msg_host,
  input  logic                    bist_go,
  output plb_pkg::host_response_t code_resp,
  output plb_pkg::host_response_t msg_resp,
  output logic                    sample_valid,
  output logic [9:0]              sample_i,
  output logic [9:0]              sample_q,
  output logic                    pulse,
  output logic                    epoch,
  output logic [1:0]              bist_done,
  output logic [1:0]              bist_fail
);

  (* keep *)
  logic        phase_q;
  logic        started_q;
  logic        valid_q;
  logic        pulse_q;
  logic        epoch_q;
  logic [9:0]  position;
  logic        prime;
  logic        symbol_prime;
  logic        start;
  logic [13:0] code_length;
  logic [15:0] slot_length;
  logic        advance;
  logic [13:0] chip;
  logic        chip_last;
  logic        gold_bit;
  logic        memory_bit;
  logic        pulsing;
  logic        symbol;
  logic        block_start;
  logic        flip;
  logic [9:0]  carrier_i;
  logic [9:0]  carrier_q;
  logic        code_req;
  logic        code_we;
  logic [9:0]  code_addr;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata;
  logic        msg_req;
  logic        msg_we;
  logic [7:0]  msg_addr;
  logic [31:0] msg_wdata;
  logic [31:0] msg_rdata;
  logic        encoder_read;
  logic        encoder_write;
  logic [7:0]  encoder_addr;
  logic [31:0] encoder_wdata;

  // Own copy of the sample phase for the code NCO
  // The register map's phase_q cannot reach the NCO adders of all four
  // channels in time. The copy toggles beside them from the same reset, and
  // synthesis must keep it apart from the equal registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Lengths, 0 acting as 1
  assign code_length = {cfg.code_len[13:1], cfg.code_len[0] || (cfg.code_len == 14'd0)};
  assign slot_length = {cfg.slot_len[15:1], cfg.slot_len[0] || (cfg.slot_len == 16'd0)};

  // Warm up while the first block is encoded
  // The code memory prefetches at prime and the message memory two cycles
  // earlier, because its word is taken from a register. Sample 0 enters the
  // pipeline at start, two cycles before its output, so that it leaves exactly
  // 1024 cycles after run_start.
  assign prime        = !started_q && (position == 10'd1019);
  assign symbol_prime = !started_q && (position == 10'd1017);
  assign start        = !started_q && (position == 10'd1021);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (!run) begin
      started_q <= 1'b0;
    end else if (start) begin
      started_q <= 1'b1;
    end
  end

  // Code phase and chip count
  plb_code_nco u_code_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .phase      (phase_q),
    .started    (started_q),
    .code_inc   (cfg.code_inc),
    .code_delta (code_delta),
    .code_length(code_length),
    .advance    (advance),
    .chip       (chip),
    .chip_last  (chip_last)
  );

  plb_gold_code u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .phase     (phase),
    .started   (started_q),
    .advance   (advance),
    .chip_last (chip_last),
    .first_tap (cfg.gold_tap1),
    .second_tap(cfg.gold_tap2),
    .chip_bit  (gold_bit)
  );

  plb_code_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .immediate_rst_n(immediate_rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .run          (run),
    .prime        (prime),
    .advance      (advance),
    .chip_word    (chip[13:5]),
    .chip_offset  (chip[4:0]),
    .chip_last    (chip_last),
    .code_length  (code_length),
    .memory_select(cfg.mem_sel),
    .host         (code_host),
    .host_response(code_resp),
    .memory_req   (code_req),
    .memory_we    (code_we),
    .memory_addr  (code_addr),
    .memory_wdata (code_wdata),
    .memory_rdata (code_rdata),
    .chip_bit     (memory_bit)
  );

  plb_sram_code u_code (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .mem_access(mem_access),
    .req      (code_req),
    .we       (code_we),
    .addr     (code_addr),
    .wdata    (code_wdata),
    .rdata    (code_rdata),
    .bist_go  (bist_go),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0])
  );

  // Pulse slots
  plb_pulse_gate u_pulse (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .phase      (phase),
    .started    (started_q),
    .advance    (advance),
    .slot_length(slot_length),
    .slots_log2 (cfg.slots_log2),
    .hop_seed   (cfg.hop_seed),
    .pulsing    (pulsing)
  );

  // Message symbols
  plb_encoder u_encoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .run_start    (run_start),
    .block_start  (block_start),
    .message_base (cfg.msg_base),
    .message_words(cfg.msg_words),
    .memory_rdata (msg_rdata),
    .position     (position),
    .read_req     (encoder_read),
    .write_req    (encoder_write),
    .memory_addr  (encoder_addr),
    .memory_wdata (encoder_wdata)
  );

  plb_interleaver u_interleaver (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .run          (run),
    .started      (started_q),
    .prime        (symbol_prime),
    .start        (start),
    .advance      (advance),
    .chip_last    (chip_last),
    .symbol_epochs(cfg.sym_epochs),
    .encoder_step (position[2:0]),
    .encoder_read (encoder_read),
    .encoder_write(encoder_write),
    .encoder_addr (encoder_addr),
    .encoder_wdata(encoder_wdata),
    .host         (msg_host),
    .host_response(msg_resp),
    .memory_req   (msg_req),
    .memory_we    (msg_we),
    .memory_addr  (msg_addr),
    .memory_wdata (msg_wdata),
    .memory_rdata (msg_rdata),
    .block_start  (block_start),
    .symbol       (symbol)
  );

  plb_sram_msg u_msg (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .mem_access(mem_access),
    .req      (msg_req),
    .we       (msg_we),
    .addr     (msg_addr),
    .wdata    (msg_wdata),
    .rdata    (msg_rdata),
    .bist_go  (bist_go),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1])
  );

  // Carrier and BPSK
  assign flip = (cfg.code_src ? memory_bit : gold_bit) ^ (cfg.msg_en && symbol);

  plb_carrier_nco u_carrier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .started      (started_q),
    .carrier_phase(cfg.carrier_phase),
    .carrier_inc  (cfg.carrier_inc),
    .carrier_delta(carrier_delta),
    .enable       (cfg.enable),
    .flip         (flip),
    .sample_i     (carrier_i),
    .sample_q     (carrier_q)
  );

  // Register the pulse state and the epoch beside the sample
  // The epoch pulse marks the first cycle of the sample whose chip index
  // has returned to 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      pulse_q <= 1'b0;
      epoch_q <= 1'b0;
    end else begin
      valid_q <= started_q;
      pulse_q <= cfg.enable && pulsing;
      epoch_q <= phase && started_q && advance && (chip == 14'd0);
    end
  end

  // Hold the outputs at 0 while no run sample is present
  assign sample_valid = valid_q && run;
  assign sample_i     = carrier_i & {10{sample_valid}};
  assign sample_q     = carrier_q & {10{sample_valid}};
  assign pulse        = pulse_q && sample_valid;
  assign epoch        = epoch_q;

endmodule
