// Patch lane order to tile order. A vector has VECTOR_COLS columns of two
// rows; tile t takes lane column (t - amount) % 4 when that is below
// VECTOR_COLS, with amount = (x0 + first column of the vector) % 4. Tiles
// that take no column get some other lane column, which they do not use.
module rotate_down
  import epie_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic [1:0]             amount,
  input  logic [LANES*WIDTH-1:0] lanes,
  output logic [8*WIDTH-1:0]     tiles
);

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [1:0] column;
    logic [1:0] used;

    assign column = 2'(t) - amount;
    assign used = column & 2'(VECTOR_COLS - 1);
    assign tiles[2*WIDTH*t +: WIDTH] = lanes[WIDTH*used +: WIDTH];
    assign tiles[2*WIDTH*t+WIDTH +: WIDTH] = lanes[WIDTH*(32'(used)+VECTOR_COLS) +: WIDTH];
  end

endmodule
