// Block interleaver and message memory port
module plb_interleaver (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    phase,
  input  logic                    run,
  input  logic                    started,
  input  logic                    prime,
  input  logic                    start,
  input  logic                    advance,
  input  logic                    chip_last,
  input  logic [7:0]              symbol_epochs,
  input  logic [2:0]              encoder_step,
  input  logic                    encoder_read,
  input  logic                    encoder_write,
  input  logic [7:0]              encoder_addr,
  input  logic [31:0]             encoder_wdata,
  input  plb_pkg::host_request_t  host,
  output plb_pkg::host_response_t host_response,
  output logic                    memory_req,
  output logic                    memory_we,
  output logic [7:0]              memory_addr,
  output logic [31:0]             memory_wdata,
  input  logic [31:0]             memory_rdata,
  output logic                    block_start,
  output logic                    symbol
);

  logic       epoch_clk;
  logic [7:0] epoch_q;
  logic [7:0] epoch_next;
  logic       symbol_last;
  logic       next_symbol;
  logic       pending_q;
  logic       fetch;
  logic       fetched_q;
  logic       capture_q;
  logic       index_clk;
  logic [8:0] fetch_index_q;
  logic       next_symbol_q;
  logic       symbol_q;
  logic       encoder_go;
  logic       channel_go;
  logic       host_go;
  logic       served_q;
  logic       granted_q;
  logic       ack_q;

  // Count code epochs into symbols, 0 acting as 256
  // The compare is one bit wider, so that a count left at or past a shortened
  // length ends the symbol at its next step.
  assign epoch_next  = epoch_q + 8'd1;
  assign symbol_last = (9'(epoch_q) + 9'd1 >= {symbol_epochs == 8'd0, symbol_epochs});

  plb_clock_gate u_epoch_gate (
    .clk      (clk),
    .enable   (!phase && ((advance && chip_last) || !started)),
    .scan_en  (scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= '0;
    end else if (!started || symbol_last) begin
      epoch_q <= '0;
    end else begin
      epoch_q <= epoch_next;
    end
  end

  // Move to the prefetched symbol and fetch the one after it
  // Sample 0 counts as a symbol start, so warm-up prefetches symbol 0.
  assign next_symbol = (!phase && advance && chip_last && symbol_last) || start;
  assign block_start = next_symbol && (fetch_index_q[7:0] == 8'd1);

  // Keep symbol reads out of the encoder's cycles 0 to 3
  // so that the host never waits more than two cycles. A word is taken two
  // cycles after its read, from the memory's output register, so the warm-up
  // read comes earlier, at prime, in a cycle that the encoder leaves free.
  assign fetch = prime || (pending_q && encoder_step[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      fetched_q <= 1'b0;
      capture_q <= 1'b0;
      symbol_q  <= 1'b0;
    end else begin
      fetched_q <= fetch;
      capture_q <= fetched_q;
      if (!run) begin
        pending_q <= 1'b0;
      end else if (next_symbol) begin
        pending_q <= 1'b1;
      end else if (fetch) begin
        pending_q <= 1'b0;
      end
      if (next_symbol) begin
        symbol_q <= next_symbol_q;
      end
    end
  end

  // Step the fetch index at each capture, and clear it between runs
  plb_clock_gate u_index_gate (
    .clk      (clk),
    .enable   (capture_q || !run),
    .scan_en  (scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index_q <= '0;
      next_symbol_q <= 1'b0;
    end else begin
      if (!run) begin
        fetch_index_q <= '0;
      end else begin
        fetch_index_q <= fetch_index_q + 9'd1;
      end
      if (capture_q) begin
        next_symbol_q <= memory_rdata[{fetch_index_q[0], fetch_index_q[7:4]}];
      end
    end
  end

  // Share the macro, encoder first, symbol reads next and the host last
  assign encoder_go = encoder_read || encoder_write;
  assign channel_go = encoder_go || fetch;
  assign host_go    = host.req && !served_q && !channel_go;

  // Acknowledge when the registered word is there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q  <= 1'b0;
      granted_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      served_q  <= host_go || (served_q && host.req);
      granted_q <= host_go;
      ack_q     <= granted_q;
    end
  end

  always_comb begin
    if (encoder_go) begin
      memory_addr = encoder_addr;
    end else if (fetch) begin
      memory_addr = {4'b1000, fetch_index_q[8], fetch_index_q[3:1]};
    end else begin
      memory_addr = host.addr[7:0];
    end
  end

  assign memory_req          = channel_go || host_go;
  assign memory_we           = channel_go ? encoder_write : host.we;
  assign memory_wdata        = encoder_write ? encoder_wdata : host.wdata;
  assign host_response.ack   = ack_q;
  assign host_response.rdata = memory_rdata;
  assign symbol              = symbol_q;

endmodule
