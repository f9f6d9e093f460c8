// Converter sample capture

module wombat_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        hold,

  input  logic [15:0] adc_data,
  input  logic        adc_strobe,

  output logic        sample_valid,
  output logic [31:0] sample
);

  logic [15:0] word;
  logic        strobe;
  logic        have_i;
  logic [15:0] i_word;

  // Register the pads
  always_ff @(posedge clock) begin
    word <= adc_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= adc_strobe & ~hold;
    end
  end

  // Pair each I word with the word after it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      have_i <= 1'b0;
    end else if (hold) begin
      have_i <= 1'b0;
    end else if (have_i) begin
      have_i <= 1'b0;
    end else begin
      have_i <= strobe;
    end
  end

  always_ff @(posedge clock) begin
    if (strobe & ~have_i) begin
      i_word <= word;
    end
  end

  assign sample_valid = have_i & ~hold;
  assign sample = {word, i_word};

endmodule
