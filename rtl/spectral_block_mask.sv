// Block mask of one vector: OR of the one's complement magnitudes of its parts
module spectral_block_mask
  import epie_pkg::*;
(
  input  logic [VECTOR_W-1:0] data,
  output logic [14:0]         mask
);

  always_comb begin
    mask = '0;
    for (int part = 0; part < 2 * LANES; part++) begin
      mask = mask | (data[16*part +: 15] ^ {15{data[16*part + 15]}});
    end
  end

endmodule
