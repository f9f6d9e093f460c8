// Pool SRAM model with pin checks

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [0:511];
  logic [31:0] merged;

  // Words written in this run, which the pool keeps through every reset
  logic [31:0] written [0:511];
  bit          known [0:511];
  logic [31:0] last_read;
  bit          last_read_known;
  bit          issued_read;
  string       where;

  initial begin
    foreach (known[a])
      known[a] = 0;
    last_read_known = 0;
    where = $sformatf("%m");
  end

  // Write under the bit mask, and pass the word through to A_DOUT when A_REN is high as well
  assign merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      memory[A_ADDR] <= merged;
      if (A_REN === 1'b1)
        A_DOUT <= merged;
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  function automatic void fail(input string reason);
    $display("[%11.1f ns] BENCH FAIL pool SRAM %s: %s", $realtime, where, reason);
    $error("%s", reason);
    $finish;
  endfunction

  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0)
      fail($sformatf("A_BIST_EN is %b", A_BIST_EN));

    // The word of the last read, from the edge after it on
    if (last_read_known && A_DOUT !== last_read)
      fail($sformatf("A_DOUT is %08h, expected %08h from the last read", A_DOUT, last_read));

    // An access is issued when the bank takes an address with A_MEN high
    if (A_MEN === 1'b1) begin
      if ($isunknown({A_WEN, A_REN}))
        fail($sformatf("A_WEN %b and A_REN %b in an access", A_WEN, A_REN));
      issued_read = A_WEN === 1'b0;
      if (A_REN !== issued_read)
        fail($sformatf("A_REN is %b in a %s at address %0d", A_REN, issued_read ? "read" : "write", A_ADDR));
      if (issued_read) begin
        last_read = written[A_ADDR];
        last_read_known = known[A_ADDR];
      end else begin
        written[A_ADDR] = A_DIN;
        known[A_ADDR] = !$isunknown(A_DIN);
      end
    end
  end

endmodule
