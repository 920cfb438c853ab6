// Convolutional encoder, K=7, rate 1/2 (171, 133)
module plb_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_start,
  input  logic        block_start,
  input  logic [6:0]  message_base,
  input  logic [6:0]  message_words,
  input  logic [31:0] memory_rdata,
  output logic [9:0]  position,
  output logic        read_req,
  output logic        write_req,
  output logic [7:0]  memory_addr,
  output logic [31:0] memory_wdata
);

  // Message bit of the block in [9:3], cycle of that bit in [2:0]
  logic [9:0]  position_q;
  logic        encoding_q;
  logic        buffer_q;
  logic [6:0]  word_q;
  logic        count_clk;
  logic        word_clk;
  logic [30:0] word_bits_q;
  logic        word_first;
  logic        shift_clk;
  logic        capture;
  logic        message_bit;
  logic [5:0]  delay_q;
  logic [31:0] symbols_q;
  logic        first_symbol;
  logic        second_symbol;
  logic [6:0]  word_next;
  logic        word_last;

  // Pace one message bit every eight cycles
  // The count also times the warm-up, because encoding the first block fills
  // exactly the run latency of 1024 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      encoding_q <= 1'b0;
      buffer_q   <= 1'b0;
    end else if (!run) begin
      position_q <= '0;
      encoding_q <= 1'b0;
      buffer_q   <= 1'b0;
    end else if (run_start || block_start) begin
      position_q <= '0;
      encoding_q <= 1'b1;
      buffer_q   <= block_start && !buffer_q;
    end else begin
      position_q <= position_q + 10'd1;
      if (&position_q) begin
        encoding_q <= 1'b0;
      end
    end
  end

  // Read each message word once, in cycle 0 of its first bit
  // Take the bit in cycle 2, from the memory's output register, and write
  // symbols in cycle 3.
  assign word_first  = position_q[7:3] == 5'd0;
  assign capture     = encoding_q && (position_q[2:0] == 3'd2);
  assign read_req    = encoding_q && (position_q[2:0] == 3'd0) && word_first;
  assign write_req   = encoding_q && (position_q[2:0] == 3'd3) && (&position_q[6:3]);
  assign memory_addr = read_req ? {1'b0, message_base + word_q} : {4'b1000, buffer_q, position_q[9:7]};

  // Step the message word at its read, 0 acting as 128
  // The compare is one bit wider, so that a count left at or past a shortened
  // length returns to word 0 at its next step.
  assign word_next = word_q + 7'd1;
  assign word_last = (8'(word_q) + 8'd1 >= {message_words == 7'd0, message_words});

  plb_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (run_start || read_req),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
    end else if (run_start || word_last) begin
      word_q <= '0;
    end else begin
      word_q <= word_next;
    end
  end

  // Hold the word for its later bits
  // The macro's output cannot serve them, because symbol reads and the host
  // use the port between the encoder's reads.
  plb_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (capture && word_first),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bits_q <= '0;
    end else begin
      word_bits_q <= memory_rdata[30:0];
    end
  end

  // Encode one bit into a symbol pair
  assign message_bit   = word_first ? memory_rdata[31] : word_bits_q[~position_q[7:3]];
  assign first_symbol  = message_bit ^ delay_q[0] ^ delay_q[1] ^ delay_q[2] ^ delay_q[5];
  assign second_symbol = message_bit ^ delay_q[1] ^ delay_q[2] ^ delay_q[4] ^ delay_q[5];

  // Shift the delay line and collect 16 symbol pairs into one interleaver word
  plb_clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (capture || run_start),
    .scan_en  (scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else if (run_start) begin
      delay_q <= '0;
    end else begin
      delay_q <= {delay_q[4:0], message_bit};
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_q <= '0;
    end else begin
      symbols_q <= {second_symbol, first_symbol, symbols_q[31:2]};
    end
  end

  assign position     = position_q;
  assign memory_wdata = symbols_q;

endmodule
