// Tile order back to patch lane order: lane column k comes from tile
// (k + amount) % 4, for the VECTOR_COLS columns of a vector
module rotate_up
  import epie_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic [1:0]             amount,
  input  logic [8*WIDTH-1:0]     tiles,
  output logic [LANES*WIDTH-1:0] lanes
);

  for (genvar k = 0; k < VECTOR_COLS; k++) begin : g_column
    logic [1:0] tile;

    assign tile = 2'(k) + amount;
    assign lanes[WIDTH*k +: WIDTH] = tiles[2*WIDTH*tile +: WIDTH];
    assign lanes[WIDTH*(k+VECTOR_COLS) +: WIDTH] = tiles[2*WIDTH*tile+WIDTH +: WIDTH];
  end

endmodule
