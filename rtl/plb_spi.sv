// SPI slave
module plb_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        immediate_rst_n,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef enum logic [2:0] {
    FRAME_COMMAND,
    FRAME_WRITE_ADDRESS,
    FRAME_READ_ADDRESS,
    FRAME_WRITE_DATA,
    FRAME_READ_DATA,
    FRAME_IGNORE
  } frame_state_t;

  logic         sclk_sync;
  logic         cs_n_sync;
  logic         mosi_sync;
  logic         sclk_q;
  logic         armed_q;
  logic         selected;
  logic         sclk_rise;
  logic         sclk_fall;
  frame_state_t state_q;
  logic [4:0]   bit_index_q;
  logic [31:0]  shift_q;
  logic [31:0]  data_q;
  logic [15:0]  address_q;
  logic         miso_q;
  logic         req_q;
  logic         we_q;
  logic [7:0]   command;
  logic [15:0]  address_in;
  logic [31:0]  word_in;
  logic         shift_load;
  logic         shift_clk;
  logic         address_end;
  logic         write_end;
  logic         address_load;
  logic         address_clk;
  logic         data_load;
  logic         data_clk;
  logic         sclk_delayed;

  // Delay spi_sclk ahead of its synchronizer
  // The interface gives the window in which a clk edge may or may not take a
  // spi_sclk edge as 1.8 ns to 0.3 ns before the clk edge. The pad and the wire
  // to the first flop alone leave it little room at the fast corner, so a kit
  // delay cell, which layout keeps as written, moves the window earlier.
  sg13g2_dlygate4sd1_1 u_sclk_delay (
    .A(spi_sclk),
    .X(sclk_delayed)
  );

  // Synchronize the pins
  // Chip select resets to the selected level, so that a frame cut by rst_n is not
  // picked up in its middle: the port waits to see the pin high first.
  plb_sync #(
    .WIDTH      (3),
    .RESET_VALUE(3'b000)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({sclk_delayed, spi_cs_n, spi_mosi}),
    .q    ({sclk_sync, cs_n_sync, mosi_sync})
  );

  // Detect clock edges and frame selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_q  <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      sclk_q <= sclk_sync;
      if (cs_n_sync) begin
        armed_q <= 1'b1;
      end
    end
  end

  assign selected  = armed_q & ~cs_n_sync;
  assign sclk_rise = selected & sclk_sync & ~sclk_q;
  assign sclk_fall = selected & ~sclk_sync & sclk_q;

  // Assemble fields with the bit on MOSI
  assign command    = {shift_q[6:0], mosi_sync};
  assign address_in = {shift_q[14:0], mosi_sync};
  assign word_in    = {shift_q[30:0], mosi_sync};

  // Frame sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= FRAME_COMMAND;
      bit_index_q <= '0;
    end else if (!selected) begin
      state_q     <= FRAME_COMMAND;
      bit_index_q <= '0;
    end else if (sclk_rise) begin
      bit_index_q <= bit_index_q + 5'd1;
      case (state_q)
        FRAME_COMMAND: begin
          if (bit_index_q == 5'd7) begin
            bit_index_q <= '0;
            if (command == COMMAND_WRITE) begin
              state_q <= FRAME_WRITE_ADDRESS;
            end else if (command == COMMAND_READ) begin
              state_q <= FRAME_READ_ADDRESS;
            end else begin
              state_q <= FRAME_IGNORE;
            end
          end
        end
        FRAME_WRITE_ADDRESS: begin
          if (bit_index_q == 5'd15) begin
            bit_index_q <= '0;
            state_q     <= FRAME_WRITE_DATA;
          end
        end
        FRAME_READ_ADDRESS: begin
          // Start the count at 24 so that it wraps at the end of the dummy byte.
          if (bit_index_q == 5'd15) begin
            bit_index_q <= 5'd24;
            state_q     <= FRAME_READ_DATA;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Drive read data onto MISO at the falling edges of a read
  always_ff @(posedge clk or negedge immediate_rst_n) begin
    if (!immediate_rst_n) begin
      miso_q <= 1'b0;
    end else if (!selected) begin
      miso_q <= 1'b0;
    end else if (sclk_fall && state_q == FRAME_READ_DATA) begin
      miso_q <= (bit_index_q == '0) ? data_q[31] : shift_q[31];
    end
  end

  // Shift register
  // It takes MOSI bits up to the address and through write data, and shifts
  // read data out towards MISO.
  assign shift_load = (sclk_rise && state_q != FRAME_READ_DATA) || (sclk_fall && state_q == FRAME_READ_DATA);

  plb_clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (shift_load),
    .scan_en  (scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (sclk_fall) begin
      if (bit_index_q == '0) begin
        shift_q <= {data_q[30:0], 1'b0};
      end else begin
        shift_q <= {shift_q[30:0], 1'b0};
      end
    end else if (state_q == FRAME_READ_ADDRESS && bit_index_q == 5'd15) begin
      shift_q <= '0;
    end else begin
      shift_q <= word_in;
    end
  end

  // Bus requests
  // Reads fetch the next word as the current one starts on MISO, writes go out
  // after the last bit of each word. The address steps when a request is acknowledged.
  assign address_end = sclk_rise && bit_index_q == 5'd15
                       && (state_q == FRAME_WRITE_ADDRESS || state_q == FRAME_READ_ADDRESS);
  assign write_end   = sclk_rise && bit_index_q == 5'd31 && state_q == FRAME_WRITE_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q  <= 1'b0;
    end else begin
      if (bus_ack) begin
        req_q <= 1'b0;
      end

      if (sclk_rise && bit_index_q == 5'd15 && state_q == FRAME_READ_ADDRESS) begin
        req_q <= 1'b1;
        we_q  <= 1'b0;
      end

      if (sclk_fall && bit_index_q == '0 && state_q == FRAME_READ_DATA) begin
        req_q <= 1'b1;
        we_q  <= 1'b0;
      end

      if (write_end) begin
        req_q <= 1'b1;
        we_q  <= 1'b1;
      end
    end
  end

  // Address, loaded at the end of the address field and stepped by each acknowledge
  assign address_load = bus_ack || address_end;

  plb_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (address_load),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= address_end ? address_in : address_q + 16'd1;
    end
  end

  // Data, from the host for a write and from the bus for a read
  assign data_load = (bus_ack && !we_q) || write_end;

  plb_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (data_load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= write_end ? word_in : bus_rdata;
    end
  end

  assign bus_req   = req_q;
  assign bus_we    = we_q;
  assign bus_addr  = address_q;
  assign bus_wdata = data_q;

  // Gate MISO with the raw chip select, ahead of its synchronizer, so that the
  // pin goes low as spi_cs_n rises. This leaves a path from pad to pad without
  // a register, which the constraints bound on their own.
  assign spi_miso = miso_q & ~spi_cs_n;

endmodule
