// Shared constants and pass codes of the engine
package epie_pkg;

  localparam int LANES = 4;
  localparam int SAMPLE_W = 32;
  localparam int VECTOR_W = LANES * SAMPLE_W;
  localparam int VECTORS_PER_FRAME = 4096 / LANES;

  // A patch vector is rows 2a and 2a+1 by VECTOR_COLS columns. In a pass
  // the FFT engine runs two transforms side by side, FFT_POINTS positions
  // of each a cycle, so a transform takes FFT_GROUPS cycles.
  localparam int VECTOR_COLS = LANES / 2;
  localparam int VECTORS_PER_ROW = 64 / VECTOR_COLS;
  localparam int INDEX_W = $clog2(VECTORS_PER_FRAME);
  localparam int COL_W = $clog2(VECTORS_PER_ROW);
  localparam int FFT_POINTS = LANES / 2;
  localparam int FFT_GROUPS = 64 / FFT_POINTS;
  localparam int GROUP_W = $clog2(FFT_GROUPS);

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

  // Pipeline depth of the FFT engine (see fft_engine): the forward steps
  // from stage 2 up to the shared L=64 twiddle, then the inverse steps
  // behind it. A butterfly of stride s positions spans s / FFT_POINTS
  // stages when s >= FFT_POINTS and crosses lanes in one stage otherwise.
  function automatic int fft_span(input int stride);
    return (stride >= FFT_POINTS) ? stride / FFT_POINTS + 1 : 1;
  endfunction

  function automatic int fft_depth();
    // forward: two steps of L=64 to the twiddle
    int tw64;
    tw64 = 2 + fft_span(32) + fft_span(16);
    // inverse: the twiddle, then strides 16 and 32
    return tw64 + 2 + fft_span(16) + fft_span(32);
  endfunction

  // Fixed latencies between partitions, counted from pin to pin
  localparam int TILE_DATA_DELAY = 3;
  localparam int TILE_UP_LATENCY = 10;
  localparam int TILE_DONE_LATENCY = 10;
  localparam int SPECTRAL_EW_TO_F1 = 2;

  // Fixed latencies inside the spectral partition
  localparam int FFT_LATENCY = fft_depth();
  localparam int MODREP_LATENCY = 16;
  localparam int SPECTRAL_I2_LATENCY = FFT_LATENCY + 16;

  // Scan chains per level
  localparam int TILE_CHAINS = 3;
  localparam int SPECTRAL_CHAINS = 13;
  localparam int HUB_CHAINS = 7;
  localparam int REG_CHAINS = 1;
  localparam int TOP_CHAINS = 4 * TILE_CHAINS + SPECTRAL_CHAINS + HUB_CHAINS + REG_CHAINS;

endpackage
