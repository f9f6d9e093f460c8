// Sample pool

module wombat_pool (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [7:0]   bank_enable,
  input  logic [7:0]   bank_write,
  input  logic [71:0]  bank_address,
  input  logic [31:0]  bank_write_data,
  output logic [255:0] bank_data
);

  logic [7:0]  bank_read;
  logic [7:0]  output_clock;
  logic [31:0] sram_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    wombat_pool_bank u_bank (
      .clock      (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[9*bank +: 9]),
      .write_data (bank_write_data),
      .read_data  (sram_data[bank])
    );

    // Note each read taken by the bank
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_read[bank] <= 1'b0;
      end else begin
        bank_read[bank] <= bank_enable[bank] & ~bank_write[bank];
      end
    end

    // Capture the read beside the DOUT pins
    wombat_clock_gate u_output_gate (
      .clock       (clk),
      .enable      (bank_read[bank]),
      .test_enable (scan_en),
      .gated_clock (output_clock[bank])
    );

    logic [31:0] word;

    always_ff @(posedge output_clock[bank]) begin
      word <= sram_data[bank];
    end

    assign bank_data[32*bank +: 32] = word;
  end

endmodule
