// ============================================================================
// ecr_spi.sv : SPI slave and register access crossing
// ============================================================================

module ecr_spi (
  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_wr,
  output logic [6:0]  reg_wr_addr,
  output logic [15:0] reg_wr_data,
  output logic [6:0]  reg_rd_addr,
  input  logic [15:0] reg_rd_data,

  // Pads
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // --------------------------------------------------------------------------
  // SPI clock and frame reset
  // --------------------------------------------------------------------------

  logic spi_clk;
  logic frame_rst_n;

  ecr_clock_mux u_clock_mux (
    .clk_func (spi_sck),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (spi_clk)
  );

  // spi_cs_n clears only the bit counter and shift registers, so a handshake
  // still in flight to the core survives the end of its frame
  assign frame_rst_n = pad_rst_n & (test_mode | ~spi_cs_n);

  // --------------------------------------------------------------------------
  // Frame shift registers
  // --------------------------------------------------------------------------

  logic [5:0]  bit_count;
  logic [15:0] mosi_shift;
  logic [15:0] miso_shift;
  logic        miso_q;
  logic        frame_rw;
  logic [6:0]  frame_addr;
  logic        read_ready;
  logic [15:0] read_hold;
  logic [7:0]  addr_byte;
  logic [15:0] data_word;

  assign addr_byte = {mosi_shift[6:0], spi_mosi};
  assign data_word = {mosi_shift[14:0], spi_mosi};

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count  <= 6'd0;
      mosi_shift <= 16'd0;
      miso_shift <= 16'd0;
      miso_q     <= 1'b0;
    end else begin
      mosi_shift <= data_word;
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd15 && frame_rw) begin
        miso_q     <= read_ready & read_hold[15];
        miso_shift <= read_ready ? {read_hold[14:0], 1'b0} : 16'd0;
      end else if (bit_count >= 6'd16 && bit_count <= 6'd30) begin
        miso_q     <= miso_shift[15];
        miso_shift <= {miso_shift[14:0], 1'b0};
      end else begin
        miso_q <= 1'b0;
      end
    end
  end

  assign spi_miso = miso_q;

  // --------------------------------------------------------------------------
  // Held address, data and request toggles
  // --------------------------------------------------------------------------

  logic        write_toggle;
  logic        read_toggle;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic [6:0]  read_addr;
  logic        ack_sync;
  logic        read_ack;

  always_ff @(posedge spi_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      frame_rw     <= 1'b0;
      frame_addr   <= 7'd0;
      read_addr    <= 7'd0;
      read_toggle  <= 1'b0;
      write_addr   <= 7'd0;
      write_data   <= 16'd0;
      write_toggle <= 1'b0;
    end else begin
      if (bit_count == 6'd7) begin
        frame_rw   <= addr_byte[7];
        frame_addr <= addr_byte[6:0];
        if (addr_byte[7]) begin
          read_addr   <= addr_byte[6:0];
          read_toggle <= ~read_toggle;
        end
      end
      if (bit_count == 6'd31 && !frame_rw) begin
        write_addr   <= frame_addr;
        write_data   <= data_word;
        write_toggle <= ~write_toggle;
      end
    end
  end

  ecr_sync u_ack_sync (
    .clk   (spi_clk),
    .rst_n (pad_rst_n),
    .d     (read_ack),
    .q     (ack_sync)
  );

  assign read_ready = (ack_sync == read_toggle);

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic       write_sync;
  logic       read_sync;
  logic       write_seen;
  logic       read_seen;
  logic [2:0] settle;
  logic       settled;
  logic       read_event;

  ecr_sync u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_sync)
  );

  ecr_sync u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  // Toggles that arrive in the first cycles after reset are absorbed
  assign settled = settle[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  assign reg_wr      = settled & (write_sync != write_seen);
  assign read_event  = settled & (read_sync != read_seen);
  assign reg_wr_addr = write_addr;
  assign reg_wr_data = write_data;
  assign reg_rd_addr = read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen  <= 1'b0;
      read_ack   <= 1'b0;
      read_hold  <= 16'd0;
    end else begin
      write_seen <= write_sync;
      read_seen  <= read_sync;
      if (read_event) begin
        read_hold <= reg_rd_data;
        read_ack  <= read_sync;
      end
    end
  end

endmodule
