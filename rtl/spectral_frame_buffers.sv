// Five frame buffers (X0, X1, R0, R1, S) with their read and write paths.
// Reads of a pass come back two cycles after the request and are steered
// into patch lane order for the FFT input register. X is read a second way
// for the difference, and the block masks of X and R are collected as the
// buffers are written.
module spectral_frame_buffers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ew_valid,
  input  logic         ew_xbuf,
  input  logic [8:0]   ew_index,
  input  logic [255:0] ew_data,
  input  logic         rd_valid,
  input  logic [4:0]   rd_buffer,
  input  logic         rd_column,
  input  logic         rd_half,
  input  logic [7:0]   rd_address,
  input  logic         xd_valid,
  input  logic         xd_xbuf,
  input  logic         xd_half,
  input  logic [7:0]   xd_address,
  input  logic         wr_valid,
  input  logic         wr_rbuf,
  input  logic         wr_column,
  input  logic         wr_half,
  input  logic [7:0]   wr_address,
  input  logic         wr_first,
  input  logic [255:0] wr_data,
  input  logic         sw_valid,
  input  logic         sw_half,
  input  logic [7:0]   sw_address,
  input  logic [255:0] sw_data,
  output logic [255:0] fft_data,
  output logic [255:0] x_data,
  output logic [14:0]  mask_x0,
  output logic [14:0]  mask_x1,
  output logic [14:0]  mask_r0,
  output logic [14:0]  mask_r1
);

  localparam int X0 = 0;
  localparam int X1 = 1;
  localparam int R0 = 2;
  localparam int R1 = 3;
  localparam int S = 4;

  // Read requests of X: a pass (F1) or the difference (I2)
  logic [1:0]   x_pass_read;
  logic [1:0]   x_diff_read;
  logic [1:0]   x_read;
  logic [1:0]   x_read_half;
  logic [7:0]   x_read_address [2];
  logic [1:0]   x_write;
  logic [7:0]   ew_address;

  assign ew_address = {ew_index[8:5], ew_index[3:0]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      x_pass_read[b] = rd_valid & rd_buffer[X0 + b];
      x_diff_read[b] = xd_valid & (xd_xbuf == b[0]);
      x_read[b] = x_pass_read[b] | x_diff_read[b];
      x_read_half[b] = x_pass_read[b] ? rd_half : xd_half;
      x_read_address[b] = x_pass_read[b] ? rd_address : xd_address;
      x_write[b] = ew_valid & (ew_xbuf == b[0]);
    end
  end

  // Buffers
  logic [127:0] x0_bank [4];
  logic [127:0] x1_bank [4];
  logic [127:0] r0_bank [4];
  logic [127:0] r1_bank [4];
  logic [127:0] s_bank [4];

  spectral_frame_buffer u_frame_x0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (x_read[0]),
    .read_column   (1'b0),
    .read_half     (x_read_half[0]),
    .read_address  (x_read_address[0]),
    .write_valid   (x_write[0]),
    .write_column  (1'b0),
    .write_half    (ew_index[4]),
    .write_address (ew_address),
    .write_data    (ew_data),
    .bank0_data    (x0_bank[0]),
    .bank1_data    (x0_bank[1]),
    .bank2_data    (x0_bank[2]),
    .bank3_data    (x0_bank[3])
  );

  spectral_frame_buffer u_frame_x1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (x_read[1]),
    .read_column   (1'b0),
    .read_half     (x_read_half[1]),
    .read_address  (x_read_address[1]),
    .write_valid   (x_write[1]),
    .write_column  (1'b0),
    .write_half    (ew_index[4]),
    .write_address (ew_address),
    .write_data    (ew_data),
    .bank0_data    (x1_bank[0]),
    .bank1_data    (x1_bank[1]),
    .bank2_data    (x1_bank[2]),
    .bank3_data    (x1_bank[3])
  );

  spectral_frame_buffer u_frame_r0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (rd_valid & rd_buffer[R0]),
    .read_column   (rd_column),
    .read_half     (rd_half),
    .read_address  (rd_address),
    .write_valid   (wr_valid & ~wr_rbuf),
    .write_column  (wr_column),
    .write_half    (wr_half),
    .write_address (wr_address),
    .write_data    (wr_data),
    .bank0_data    (r0_bank[0]),
    .bank1_data    (r0_bank[1]),
    .bank2_data    (r0_bank[2]),
    .bank3_data    (r0_bank[3])
  );

  spectral_frame_buffer u_frame_r1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (rd_valid & rd_buffer[R1]),
    .read_column   (rd_column),
    .read_half     (rd_half),
    .read_address  (rd_address),
    .write_valid   (wr_valid & wr_rbuf),
    .write_column  (wr_column),
    .write_half    (wr_half),
    .write_address (wr_address),
    .write_data    (wr_data),
    .bank0_data    (r1_bank[0]),
    .bank1_data    (r1_bank[1]),
    .bank2_data    (r1_bank[2]),
    .bank3_data    (r1_bank[3])
  );

  spectral_frame_buffer u_frame_s (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (rd_valid & rd_buffer[S]),
    .read_column   (1'b1),
    .read_half     (rd_half),
    .read_address  (rd_address),
    .write_valid   (sw_valid),
    .write_column  (1'b1),
    .write_half    (sw_half),
    .write_address (sw_address),
    .write_data    (sw_data),
    .bank0_data    (s_bank[0]),
    .bank1_data    (s_bank[1]),
    .bank2_data    (s_bank[2]),
    .bank3_data    (s_bank[3])
  );

  // Pass read steering, one cycle after the request
  logic       rd_valid_d;
  logic [4:0] rd_buffer_d;
  logic       rd_column_d;
  logic       rd_half_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_d <= 1'b0;
    end else begin
      rd_valid_d <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_buffer_d <= rd_buffer;
    rd_column_d <= rd_column;
    rd_half_d <= rd_half;
  end

  // One-hot bank choices for the first and second block word. A row step
  // takes banks h and h+2, a column step banks 2h and 2h+1, with h the
  // low bit of the row or column pair.
  logic [11:0] first_select;
  logic [11:0] second_select;
  logic [11:0] first_select_q;
  logic [11:0] second_select_q;
  logic        column_q;

  logic row_step;
  logic column_step;
  logic half;

  assign row_step = rd_valid_d & ~rd_column_d;
  assign column_step = rd_valid_d & rd_column_d;
  assign half = rd_half_d;

  always_comb begin
    first_select[0] = row_step & rd_buffer_d[X0] & ~half;
    first_select[1] = row_step & rd_buffer_d[X0] & half;
    first_select[2] = row_step & rd_buffer_d[X1] & ~half;
    first_select[3] = row_step & rd_buffer_d[X1] & half;
    first_select[4] = rd_valid_d & rd_buffer_d[R0] & ~half;
    first_select[5] = row_step & rd_buffer_d[R0] & half;
    first_select[6] = column_step & rd_buffer_d[R0] & half;
    first_select[7] = rd_valid_d & rd_buffer_d[R1] & ~half;
    first_select[8] = row_step & rd_buffer_d[R1] & half;
    first_select[9] = column_step & rd_buffer_d[R1] & half;
    first_select[10] = column_step & rd_buffer_d[S] & ~half;
    first_select[11] = column_step & rd_buffer_d[S] & half;
    second_select[0] = row_step & rd_buffer_d[X0] & ~half;
    second_select[1] = row_step & rd_buffer_d[X0] & half;
    second_select[2] = row_step & rd_buffer_d[X1] & ~half;
    second_select[3] = row_step & rd_buffer_d[X1] & half;
    second_select[4] = column_step & rd_buffer_d[R0] & ~half;
    second_select[5] = row_step & rd_buffer_d[R0] & ~half;
    second_select[6] = rd_valid_d & rd_buffer_d[R0] & half;
    second_select[7] = column_step & rd_buffer_d[R1] & ~half;
    second_select[8] = row_step & rd_buffer_d[R1] & ~half;
    second_select[9] = rd_valid_d & rd_buffer_d[R1] & half;
    second_select[10] = column_step & rd_buffer_d[S] & ~half;
    second_select[11] = column_step & rd_buffer_d[S] & half;
  end

  always_ff @(posedge clk) begin
    first_select_q <= first_select;
    second_select_q <= second_select;
    column_q <= rd_column_d;
  end

  logic [127:0] first_sources [12];
  logic [127:0] second_sources [12];
  logic [127:0] first_word;
  logic [127:0] second_word;

  assign first_sources[0] = x0_bank[0];
  assign first_sources[1] = x0_bank[1];
  assign first_sources[2] = x1_bank[0];
  assign first_sources[3] = x1_bank[1];
  assign first_sources[4] = r0_bank[0];
  assign first_sources[5] = r0_bank[1];
  assign first_sources[6] = r0_bank[2];
  assign first_sources[7] = r1_bank[0];
  assign first_sources[8] = r1_bank[1];
  assign first_sources[9] = r1_bank[2];
  assign first_sources[10] = s_bank[0];
  assign first_sources[11] = s_bank[2];
  assign second_sources[0] = x0_bank[2];
  assign second_sources[1] = x0_bank[3];
  assign second_sources[2] = x1_bank[2];
  assign second_sources[3] = x1_bank[3];
  assign second_sources[4] = r0_bank[1];
  assign second_sources[5] = r0_bank[2];
  assign second_sources[6] = r0_bank[3];
  assign second_sources[7] = r1_bank[1];
  assign second_sources[8] = r1_bank[2];
  assign second_sources[9] = r1_bank[3];
  assign second_sources[10] = s_bank[1];
  assign second_sources[11] = s_bank[3];

  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int source = 0; source < 12; source++) begin
      first_word = first_word | (first_sources[source] & {128{first_select_q[source]}});
      second_word = second_word | (second_sources[source] & {128{second_select_q[source]}});
    end
  end

  // Block words to lanes, with samples 1 and 2 swapped in a column step
  logic [255:0] lanes;

  always_comb begin
    lanes[0*32 +: 32] = first_word[0*32 +: 32];
    lanes[2*32 +: 32] = second_word[0*32 +: 32];
    lanes[5*32 +: 32] = first_word[3*32 +: 32];
    lanes[7*32 +: 32] = second_word[3*32 +: 32];
    if (column_q) begin
      lanes[4*32 +: 32] = first_word[1*32 +: 32];
      lanes[1*32 +: 32] = first_word[2*32 +: 32];
      lanes[6*32 +: 32] = second_word[1*32 +: 32];
      lanes[3*32 +: 32] = second_word[2*32 +: 32];
    end else begin
      lanes[1*32 +: 32] = first_word[1*32 +: 32];
      lanes[4*32 +: 32] = first_word[2*32 +: 32];
      lanes[3*32 +: 32] = second_word[1*32 +: 32];
      lanes[6*32 +: 32] = second_word[2*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    fft_data <= lanes;
  end

  // X for the difference, a row step of X[xbuf] two cycles after the request
  logic       xd_valid_d;
  logic       xd_xbuf_d;
  logic       xd_half_d;
  logic [3:0] x_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xd_valid_d <= 1'b0;
    end else begin
      xd_valid_d <= xd_valid;
    end
  end

  always_ff @(posedge clk) begin
    xd_xbuf_d <= xd_xbuf;
    xd_half_d <= xd_half;
    x_select_q[0] <= xd_valid_d & ~xd_xbuf_d & ~xd_half_d;
    x_select_q[1] <= xd_valid_d & ~xd_xbuf_d & xd_half_d;
    x_select_q[2] <= xd_valid_d & xd_xbuf_d & ~xd_half_d;
    x_select_q[3] <= xd_valid_d & xd_xbuf_d & xd_half_d;
  end

  logic [127:0] x_first;
  logic [127:0] x_second;

  assign x_first = (x0_bank[0] & {128{x_select_q[0]}}) | (x0_bank[1] & {128{x_select_q[1]}}) | (x1_bank[0] & {128{x_select_q[2]}}) | (x1_bank[1] & {128{x_select_q[3]}});
  assign x_second = (x0_bank[2] & {128{x_select_q[0]}}) | (x0_bank[3] & {128{x_select_q[1]}}) | (x1_bank[2] & {128{x_select_q[2]}}) | (x1_bank[3] & {128{x_select_q[3]}});

  assign x_data = {x_second[3*32 +: 32], x_second[2*32 +: 32], x_first[3*32 +: 32], x_first[2*32 +: 32],
                   x_second[1*32 +: 32], x_second[0*32 +: 32], x_first[1*32 +: 32], x_first[0*32 +: 32]};

  // Block masks
  logic [14:0] ew_mask;
  logic [14:0] wr_mask;

  spectral_block_mask u_ew_mask (
    .data (ew_data),
    .mask (ew_mask)
  );

  spectral_block_mask u_wr_mask (
    .data (wr_data),
    .mask (wr_mask)
  );

  always_ff @(posedge clk) begin
    if (x_write[0]) begin
      mask_x0 <= (ew_index == 9'd0) ? ew_mask : (mask_x0 | ew_mask);
    end
    if (x_write[1]) begin
      mask_x1 <= (ew_index == 9'd0) ? ew_mask : (mask_x1 | ew_mask);
    end
    if (wr_valid && !wr_rbuf) begin
      mask_r0 <= wr_first ? wr_mask : (mask_r0 | wr_mask);
    end
    if (wr_valid && wr_rbuf) begin
      mask_r1 <= wr_first ? wr_mask : (mask_r1 | wr_mask);
    end
  end

  // Two reads of one buffer in a cycle would also collide on a bank
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((x_pass_read & x_diff_read) == 2'b0)
        else $error("X buffer read by a pass and by the difference in one cycle");
    end
  end

endmodule
