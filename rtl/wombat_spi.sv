// SPI slave

module wombat_spi (
  input  logic        spi_clock,
  input  logic        reset_n,
  input  logic        frame_reset_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        write_toggle,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,

  output logic        read_toggle,
  output logic [6:0]  read_address,
  output logic        read_next,
  input  logic        read_ack,
  input  logic [15:0] read_data,
  input  logic        read_advance,
  output logic        advance_toggle
);

  localparam logic [6:0] REF_DATA  = 7'h21;
  localparam logic [6:0] SNAP_DATA = 7'h23;

  logic [3:0]  bit_count;
  logic        command_done;
  logic        reading;
  logic        sending;
  logic [6:0]  address;
  logic [6:0]  address_next;
  logic [14:0] shift_in;
  logic [15:0] shift_out;
  logic        word_advance;
  logic        ack_synced;
  logic        answered;

  logic        command_end;
  logic        write_end;
  logic        load;
  logic        prefetch;
  logic [6:0]  command_address;

  // Stay on the data ports, step through other registers
  assign address_next = ((address == REF_DATA) | (address == SNAP_DATA)) ? address : address + 7'd1;
  assign command_address = {shift_in[5:0], spi_mosi};

  assign command_end = ~command_done & (bit_count == 4'd7);
  assign write_end = command_done & ~reading & (bit_count == 4'd7);
  assign load = command_done & reading & (bit_count == 4'd15);
  assign prefetch = command_done & reading & sending & (bit_count == 4'd0);

  // Frame state, cleared while spi_cs_n is high
  always_ff @(posedge spi_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count <= 4'd0;
      command_done <= 1'b0;
      reading <= 1'b0;
      sending <= 1'b0;
      address <= 7'd0;
      shift_in <= 15'd0;
      shift_out <= 16'd0;
      word_advance <= 1'b0;
    end else begin
      bit_count <= bit_count + 4'd1;
      shift_in <= {shift_in[13:0], spi_mosi};
      shift_out <= {shift_out[14:0], 1'b0};

      if (command_end) begin
        command_done <= 1'b1;
        reading <= shift_in[6];
        address <= command_address;
      end

      if (write_end | prefetch) begin
        address <= address_next;
      end

      if (load) begin
        sending <= 1'b1;
        shift_out <= answered ? read_data : 16'd0;
        word_advance <= answered & read_advance;
      end
    end
  end

  assign spi_miso = shift_out[15];

  // Acknowledge from the core
  wombat_sync u_ack_sync (
    .clock    (spi_clock),
    .reset_n  (reset_n),
    .async_in (read_ack),
    .sync_out (ack_synced)
  );

  assign answered = ack_synced == read_toggle;

  // Requests to the core, cleared only by the core reset
  always_ff @(posedge spi_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
      advance_toggle <= 1'b0;
    end else begin
      if (write_end) begin
        write_toggle <= ~write_toggle;
      end
      if ((command_end & shift_in[6]) | prefetch) begin
        read_toggle <= ~read_toggle;
      end
      if (load & sending & word_advance) begin
        advance_toggle <= ~advance_toggle;
      end
    end
  end

  always_ff @(posedge spi_clock) begin
    if (write_end) begin
      write_address <= address;
      write_data <= {shift_in, spi_mosi};
    end
    if (command_end) begin
      read_address <= command_address;
      read_next <= 1'b0;
    end else if (prefetch) begin
      read_address <= address_next;
      // The next SNAP_DATA word follows the one in flight only if that word moves SNAP_ADDR, that is
      // if it was fetched from the pool; a refused or unanswered word leaves SNAP_ADDR where it was.
      read_next <= (address == SNAP_DATA) & word_advance;
    end
  end

endmodule
