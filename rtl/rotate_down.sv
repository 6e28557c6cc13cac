// Patch lane order to tile order: tile t takes lane column (t - amount) % 4
module rotate_down #(
  parameter int WIDTH = 32
) (
  input  logic [1:0]         amount,
  input  logic [8*WIDTH-1:0] lanes,
  output logic [8*WIDTH-1:0] tiles
);

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [1:0] column;

    assign column = 2'(t) - amount;
    assign tiles[2*WIDTH*t +: WIDTH] = lanes[WIDTH*column +: WIDTH];
    assign tiles[2*WIDTH*t+WIDTH +: WIDTH] = lanes[WIDTH*(32'(column)+4) +: WIDTH];
  end

endmodule
