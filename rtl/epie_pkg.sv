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

  // Frame buffer steps. A pass step covers two lines (rows 2a, 2a+1 in a
  // row pass, columns 2j, 2j+1 in a column pass) at FFT_POINTS positions,
  // group g, which is BLOCKS_PER_STEP 2x2 blocks. Lane n holds line
  // n / FFT_POINTS at position FFT_POINTS*g + n % FFT_POINTS. Row steps go
  // in vector index order, so step i of a row pass is patch vector i;
  // column steps take the pairs j = 0, 2, .., 30, 1, 3, .., 31.
  localparam int BLOCKS_PER_STEP = FFT_POINTS / 2;

  function automatic logic [4:0] step_line(input logic column, input logic [INDEX_W-1:0] index);
    logic [4:0] pair;
    pair = index[INDEX_W-1:GROUP_W];
    return column ? {pair[3:0], pair[4]} : pair;
  endfunction

  function automatic logic [GROUP_W-1:0] step_group(input logic [INDEX_W-1:0] index);
    return index[GROUP_W-1:0];
  endfunction

  // Block u of a step: block (i, j) is in macro 2*(j % 2) + (i % 2) at
  // address 16*(i / 2) + j / 2
  function automatic logic [1:0] block_bank(input logic column, input logic [4:0] line,
                                            input logic [GROUP_W-1:0] group, input int u);
    logic [4:0] other;
    other = 5'(BLOCKS_PER_STEP * int'(group) + u);
    return column ? {line[0], other[0]} : {other[0], line[0]};
  endfunction

  function automatic logic [7:0] block_address(input logic column, input logic [4:0] line,
                                               input logic [GROUP_W-1:0] group, input int u);
    logic [4:0] other;
    other = 5'(BLOCKS_PER_STEP * int'(group) + u);
    return column ? {other[4:1], line[4:1]} : {line[4:1], other[4:1]};
  endfunction

  // Block and sample (0,0) (0,1) (1,0) (1,1) of lane n in a step
  function automatic int lane_block(input int n);
    return (n % FFT_POINTS) / 2;
  endfunction

  function automatic int lane_sample(input logic column, input int n);
    return column ? 2 * ((n % FFT_POINTS) % 2) + n / FFT_POINTS
                  : 2 * (n / FFT_POINTS) + (n % FFT_POINTS) % 2;
  endfunction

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
