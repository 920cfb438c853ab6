// Code memory read path
module plb_code_fetch (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   immediate_rst_n,
  input  logic                   scan_en,
  input  logic                   phase,
  input  logic                   run,
  input  logic                   prime,
  input  logic                   advance,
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
  logic        refill;
  logic        own_read;
  logic        own_arriving;
  logic        keep_next;
  logic        switch_word;
  logic        in_flight;
  logic        channel_read;
  logic        read_q;
  logic        arriving_q;
  logic        reload_q;
  logic [1:0]  refill_q;
  logic        setting_clk;
  logic        next_clk;
  logic        current_clk;
  logic [31:0] next_word_q;
  logic [31:0] current_word_q;
  logic [8:0]  last_word;
  logic [8:0]  last_word_q;
  logic [1:0]  memory_select_q;
  logic [8:0]  word_index;
  logic [8:0]  next_word;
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
  // A read's data come one sample later, when the chip may have stepped into
  // the next word, and at a one-chip last word it can step again in the
  // sample after. A refill therefore reads the word after the chip's word
  // first, and in the next sample the chip's own word unless the chip has
  // crossed into the first one by then. From the sample after the second read
  // both words are in hand whichever way the chip steps. Warm-up reads word 0
  // at prime, which falls in the first cycle of a sample, and moves it into
  // place in the next sample while it prefetches the word after it.
  assign last_word    = 9'((code_length - 14'd1) >> 5);
  assign changed      = (last_word != last_word_q) || (memory_select != memory_select_q);
  assign same_word    = chip_last && (chip_word == 9'd0);
  assign refill       = !phase && run && changed && !prime;
  assign own_read     = !phase && refill_q[0] && !crossing;
  assign own_arriving = !phase && refill_q[1];
  assign switch_word  = crossing || (reload_q && !phase) || own_arriving;

  // Fetch the chip's own word at prime and in a refill's second read, else the word after it
  // A chip left past a shortened code is followed by word 0, as the chip index
  // returns to 0 at its next step. The last word takes its new value at a
  // refill's first read and is the one in use at every other read.
  assign word_index = crossing ? (chip_last ? 9'd0 : chip_word + 9'd1) : chip_word;
  assign next_word  = (word_index >= last_word) ? 9'd0 : word_index + 9'd1;
  assign fetch_word = (prime || own_read) ? word_index : next_word;
  assign base_high  = {memory_select, 2'b00} + {2'b00, memory_select};
  assign fetch_addr = {base_high + {1'b0, fetch_word[8:6]}, fetch_word[5:0]};

  // Read the macro at the first edge of a sample only
  // Code reads take two cycles. Every read is launched at the edge that ends
  // phase 0 and its data are taken at the next such edge, which the multicycle
  // path on the code read registers assumes. A one-word code at one chip a
  // sample reads in every sample and would leave the host no edge, so while
  // the host waits, a read of the word already in flight is left out.
  assign in_flight    = arriving_q && crossing && same_word && !changed && host.req && !served_q;
  assign channel_read = (crossing || prime || refill || own_read || (reload_q && !phase)) && !in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      arriving_q <= 1'b0;
      reload_q   <= 1'b0;
      refill_q   <= '0;
    end else begin
      read_q     <= channel_read;
      arriving_q <= read_q;
      if (!run) begin
        reload_q <= 1'b0;
        refill_q <= '0;
      end else if (prime) begin
        reload_q <= 1'b1;
      end else if (refill) begin
        refill_q <= 2'b01;
      end else if (!phase) begin
        reload_q <= 1'b0;
        refill_q <= {own_read, 1'b0};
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
  // A refill's second read is the chip's own word and leaves the first, the
  // word after it, in the prefetch register. The gate shuts as soon as rst_n
  // falls, ahead of the fetch's own reset at a clk edge, so that no word is
  // taken in reset. The register drives no memory pin.
  assign keep_next = refill_q[1];

  plb_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (arriving_q && !keep_next && immediate_rst_n),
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
  // This happens at run start, in a refill and after a one-chip last word,
  // and the path is the same two-cycle read as into the prefetch register.
  // A chip that crosses as a refill's own word arrives takes the prefetched
  // word instead.
  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word_q <= '0;
    end else if (arriving_q && !(own_arriving && crossing)) begin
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
