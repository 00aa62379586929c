// 256x64 macro for the equivalence proofs, reading a word that the proof chooses

module sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Left undriven on purpose. The proof turns it into an input that both
  // designs share, so a read may return any word, the same on both sides.
  wire [63:0] stored;

  always_ff @(posedge clk)
    if (chip_enable && !write_enable)
      read_data <= stored;

endmodule
