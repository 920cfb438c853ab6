// Code memory read path
module plb_code_fetch (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   phase,
  input  logic                   run,
  input  logic                   prime,
  input  logic                   advance,
  input  logic                   advance_next,
  input  logic [8:0]             chip_word,
  input  logic [4:0]             chip_offset,
  input  logic                   chip_last,
  input  logic [13:0]            code_length,
  input  logic [1:0]             memory_select,
  input  plb_pkg::host_request_t host,
  output plb_pkg::host_response_t host_response,
  output logic                   memory_req,
  output logic                   memory_we,
  output logic [9:0]             memory_addr,
  output logic [31:0]            memory_wdata,
  input  logic [31:0]            memory_rdata,
  output logic                   chip_bit
);

  logic        crossing;
  logic        same_word;
  logic        changed;
  logic        refetch;
  logic [13:0] chip_after;
  logic        word_end_after;
  logic        last_after;
  logic [8:0]  word_after;
  logic        read_ahead;
  logic        ahead_q;
  logic        switch_word;
  logic        in_flight;
  logic        channel_read;
  logic        read_q;
  logic        arriving_q;
  logic        reload_q;
  logic        setting_clk;
  logic        next_clk;
  logic        current_clk;
  logic [31:0] next_word_q;
  logic [31:0] current_word_q;
  logic [8:0]  last_word;
  logic [8:0]  last_word_q;
  logic [1:0]  memory_select_q;
  logic [8:0]  word_index;
  logic [8:0]  fetch_word;
  logic [3:0]  base_high;
  logic [9:0]  fetch_addr;
  logic        host_go;
  logic        served_q;
  logic        access_q;
  logic        ack_q;
  logic        host_ack_q;
  logic        host_clk;
  logic [31:0] host_rdata_q;

  // Move to the prefetched word as the chip crosses a word boundary
  assign crossing = !phase && advance && (chip_last || (&chip_offset));

  // Read the words in hand again after a change of code or of last word
  // A refetch reads the word of the chip that is current after this cycle, and
  // the first cycle of the next sample moves it into place and prefetches the
  // word after it. If the chip crosses a word boundary in that cycle, the word
  // read is no longer current and the refetch is repeated, except in a one-word
  // code, which crosses back into the same word. Warm-up runs the same two
  // steps from prime, which falls in the first cycle of a sample.
  assign last_word   = 9'((code_length - 14'd1) >> 5);
  assign changed     = (last_word != last_word_q) || (memory_select != memory_select_q);
  assign same_word   = chip_last && (chip_word == 9'd0);
  assign refetch     = prime || (!phase && run && changed)
                       || (reload_q && !phase && (ahead_q ? !crossing : (crossing && !same_word)));
  assign switch_word = crossing || refetch || (reload_q && !phase);

  // Fetch the current chip's word on a refetch, else the word after it
  // A chip left past a shortened code is followed by word 0, as the chip index
  // returns to 0 at its next step.
  assign word_index = crossing ? (chip_last ? 9'd0 : chip_word + 9'd1) : chip_word;

  // Read ahead on a refetch whose chip leaves its word at the next step
  // A refetch's data comes one sample later. When the chip after this cycle
  // ends its word and the code NCO foresees a step at the end of the next
  // sample's first cycle, the refetch reads the word after it, so that a code
  // whose words follow each other at every sample, as a one-chip last word
  // does, is in hand from the third sample. A read ahead that the chip does
  // not follow is read again for the current word.
  assign chip_after     = advance ? (chip_last ? 14'd0 : {chip_word, chip_offset} + 14'd1) : {chip_word, chip_offset};
  assign last_after     = (chip_after + 14'd1) >= code_length;
  assign word_end_after = last_after || (&chip_after[4:0]);
  assign word_after     = last_after ? 9'd0 : word_index + 9'd1;
  assign read_ahead     = refetch && !prime && advance_next && word_end_after && (word_after != word_index);
  assign fetch_word     = read_ahead ? word_after
                          : refetch ? word_index : ((word_index >= last_word_q) ? 9'd0 : word_index + 9'd1);
  assign base_high  = {memory_select, 2'b00} + {2'b00, memory_select};
  assign fetch_addr = {base_high + {1'b0, fetch_word[8:6]}, fetch_word[5:0]};

  // Read the macro at the first edge of a sample only
  // Code reads take two cycles. Every read is launched at the edge that ends
  // phase 0 and its data are taken at the next such edge, which the multicycle
  // path on the code read registers assumes. A one-word code at one chip a
  // sample reads in every sample and would leave the host no edge, so while
  // the host waits, a read of the word already in flight is left out.
  assign in_flight    = arriving_q && crossing && same_word && !changed && host.req && !served_q;
  assign channel_read = switch_word && !in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      arriving_q <= 1'b0;
      reload_q   <= 1'b0;
      ahead_q    <= 1'b0;
    end else begin
      read_q     <= channel_read;
      arriving_q <= read_q;
      if (!run) begin
        reload_q <= 1'b0;
        ahead_q  <= 1'b0;
      end else if (refetch) begin
        reload_q <= 1'b1;
        ahead_q  <= read_ahead;
      end else if (!phase) begin
        reload_q <= 1'b0;
        ahead_q  <= 1'b0;
      end
    end
  end

  // Take the new last word and memory in phase 0
  plb_clock_gate u_setting_gate (
    .clk      (clk),
    .enable   (!phase && changed),
    .scan_en  (scan_en),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word_q     <= '0;
      memory_select_q <= '0;
    end else begin
      last_word_q     <= last_word;
      memory_select_q <= memory_select;
    end
  end

  // Capture the macro outputs straight into the prefetch register
  plb_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (arriving_q),
    .scan_en  (scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word_q <= '0;
    end else begin
      next_word_q <= memory_rdata;
    end
  end

  plb_clock_gate u_current_gate (
    .clk      (clk),
    .enable   (switch_word),
    .scan_en  (scan_en),
    .gated_clk(current_clk)
  );

  // Take a word that is needed one sample after its read from the macro
  // This happens at run start, after a refetch and after a one-chip last word,
  // and the path is the same two-cycle read as into the prefetch register.
  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word_q <= '0;
    end else if (arriving_q) begin
      current_word_q <= memory_rdata;
    end else begin
      current_word_q <= next_word_q;
    end
  end

  assign chip_bit = current_word_q[~chip_offset];

  // Give the host the first edges of samples that the channel leaves free
  // The host's access then has the same two cycles as a code read, and the
  // channel never reads in the cycle after it.
  assign host_go = host.req && !served_q && !phase && !channel_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q <= 1'b0;
      access_q <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      served_q <= host_go || (served_q && host.req);
      access_q <= host_go;
      ack_q    <= access_q;
    end
  end

  assign memory_req   = channel_read || host_go;
  assign memory_we    = host.we && !channel_read;
  assign memory_addr  = channel_read ? fetch_addr : host.addr;
  assign memory_wdata = host.wdata;

  // Register host read data at the macro, at the second edge after the access
  // The register map's read multiplexer then follows a register.
  plb_clock_gate u_host_gate (
    .clk      (clk),
    .enable   (ack_q),
    .scan_en  (scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata_q <= '0;
    end else begin
      host_rdata_q <= memory_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack_q <= 1'b0;
    end else begin
      host_ack_q <= ack_q;
    end
  end

  assign host_response.ack   = host_ack_q;
  assign host_response.rdata = host_rdata_q;

endmodule
