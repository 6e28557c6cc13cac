// Shared constants and pass codes of the engine
package epie_pkg;

  localparam int LANES = 8;
  localparam int SAMPLE_W = 32;
  localparam int VECTOR_W = LANES * SAMPLE_W;
  localparam int VECTORS_PER_FRAME = 4096 / LANES;

  // Tile command codes
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_GATHER = 3'd1;
  localparam logic [2:0] OP_UPDATE = 3'd2;
  localparam logic [2:0] OP_LOAD = 3'd3;
  localparam logic [2:0] OP_UNLOAD = 3'd4;

  // Pass codes of the spectral engine
  localparam logic [1:0] PASS_F1 = 2'd0;
  localparam logic [1:0] PASS_F2 = 2'd1;
  localparam logic [1:0] PASS_I1 = 2'd2;
  localparam logic [1:0] PASS_I2 = 2'd3;

  // Fixed latencies between partitions, counted from pin to pin
  localparam int TILE_DATA_DELAY = 3;
  localparam int TILE_UP_LATENCY = 10;
  localparam int TILE_DONE_LATENCY = 10;
  localparam int SPECTRAL_I2_LATENCY = 48;
  localparam int SPECTRAL_EW_TO_F1 = 2;

  // Fixed latencies inside the spectral partition
  localparam int FFT_LATENCY = 32;
  localparam int MODREP_LATENCY = 16;

  // Scan chains per level
  localparam int TILE_CHAINS = 3;
  localparam int SPECTRAL_CHAINS = 13;
  localparam int HUB_CHAINS = 7;
  localparam int REG_CHAINS = 1;
  localparam int TOP_CHAINS = 4 * TILE_CHAINS + SPECTRAL_CHAINS + HUB_CHAINS + REG_CHAINS;

endpackage
