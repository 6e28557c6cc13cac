// Five frame buffers (X0, X1, R0, R1, S) with their read and write paths.
// Reads of a pass come back two cycles after the request and are steered
// into patch lane order for the FFT input register. X is read a second way
// for the difference, into a register of its own, and the block masks of X and R are collected as the
// buffers are written.
module spectral_frame_buffers
  import epie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                ew_valid,
  input  logic                ew_xbuf,
  input  logic [INDEX_W-1:0]  ew_index,
  input  logic [VECTOR_W-1:0] ew_data,
  input  logic                rd_valid,
  input  logic [4:0]          rd_buffer,
  input  logic                rd_column,
  input  logic [4:0]          rd_line,
  input  logic [GROUP_W-1:0]  rd_group,
  input  logic                xd_valid,
  input  logic                xd_xbuf,
  input  logic [4:0]          xd_line,
  input  logic [GROUP_W-1:0]  xd_group,
  input  logic                wr_valid,
  input  logic                wr_rbuf,
  input  logic                wr_column,
  input  logic [4:0]          wr_line,
  input  logic [GROUP_W-1:0]  wr_group,
  input  logic                wr_first,
  input  logic [VECTOR_W-1:0] wr_data,
  input  logic                sw_valid,
  input  logic [4:0]          sw_line,
  input  logic [GROUP_W-1:0]  sw_group,
  input  logic [VECTOR_W-1:0] sw_data,
  output logic [VECTOR_W-1:0] fft_data,
  output logic [VECTOR_W-1:0] x_data,
  output logic [14:0]         mask_x0,
  output logic [14:0]         mask_x1,
  output logic [14:0]         mask_r0,
  output logic [14:0]         mask_r1
);

  localparam int X0 = 0;
  localparam int X1 = 1;
  localparam int R0 = 2;
  localparam int R1 = 3;
  localparam int S = 4;
  localparam int U = BLOCKS_PER_STEP;

  // Read requests of X: a pass (F1) or the difference (I2), both row steps
  logic [1:0]         x_pass_read;
  logic [1:0]         x_diff_read;
  logic [1:0]         x_read;
  logic [4:0]         x_read_line [2];
  logic [GROUP_W-1:0] x_read_group [2];
  logic [1:0]         x_write;
  logic [4:0]         ew_line;
  logic [GROUP_W-1:0] ew_group;

  assign ew_line = step_line(1'b0, ew_index);
  assign ew_group = step_group(ew_index);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      x_pass_read[b] = rd_valid & rd_buffer[X0 + b];
      x_diff_read[b] = xd_valid & (xd_xbuf == b[0]);
      x_read[b] = x_pass_read[b] | x_diff_read[b];
      x_read_line[b] = x_pass_read[b] ? rd_line : xd_line;
      x_read_group[b] = x_pass_read[b] ? rd_group : xd_group;
      x_write[b] = ew_valid & (ew_xbuf == b[0]);
    end
  end

  // Buffers, bank m of buffer b as source 4b+m
  logic [127:0] x0_bank [4];
  logic [127:0] x1_bank [4];
  logic [127:0] r0_bank [4];
  logic [127:0] r1_bank [4];
  logic [127:0] s_bank [4];
  logic [127:0] bank [20];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank[4*X0 + m] = x0_bank[m];
      bank[4*X1 + m] = x1_bank[m];
      bank[4*R0 + m] = r0_bank[m];
      bank[4*R1 + m] = r1_bank[m];
      bank[4*S + m] = s_bank[m];
    end
  end

  spectral_frame_buffer u_frame_x0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (x_read[0]),
    .read_column   (1'b0),
    .read_line     (x_read_line[0]),
    .read_group    (x_read_group[0]),
    .write_valid   (x_write[0]),
    .write_column  (1'b0),
    .write_line    (ew_line),
    .write_group   (ew_group),
    .write_data    (ew_data),
    .bank_data     (x0_bank)
  );

  spectral_frame_buffer u_frame_x1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (x_read[1]),
    .read_column   (1'b0),
    .read_line     (x_read_line[1]),
    .read_group    (x_read_group[1]),
    .write_valid   (x_write[1]),
    .write_column  (1'b0),
    .write_line    (ew_line),
    .write_group   (ew_group),
    .write_data    (ew_data),
    .bank_data     (x1_bank)
  );

  spectral_frame_buffer u_frame_r0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (rd_valid & rd_buffer[R0]),
    .read_column   (rd_column),
    .read_line     (rd_line),
    .read_group    (rd_group),
    .write_valid   (wr_valid & ~wr_rbuf),
    .write_column  (wr_column),
    .write_line    (wr_line),
    .write_group   (wr_group),
    .write_data    (wr_data),
    .bank_data     (r0_bank)
  );

  spectral_frame_buffer u_frame_r1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (rd_valid & rd_buffer[R1]),
    .read_column   (rd_column),
    .read_line     (rd_line),
    .read_group    (rd_group),
    .write_valid   (wr_valid & wr_rbuf),
    .write_column  (wr_column),
    .write_line    (wr_line),
    .write_group   (wr_group),
    .write_data    (wr_data),
    .bank_data     (r1_bank)
  );

  spectral_frame_buffer u_frame_s (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (rd_valid & rd_buffer[S]),
    .read_column   (1'b1),
    .read_line     (rd_line),
    .read_group    (rd_group),
    .write_valid   (sw_valid),
    .write_column  (1'b1),
    .write_line    (sw_line),
    .write_group   (sw_group),
    .write_data    (sw_data),
    .bank_data     (s_bank)
  );

  // Pass read steering. One cycle after the request the step is decoded
  // into a one-hot choice of source per block word, registered, and the
  // words come out of the macros in the cycle after.
  logic                rd_valid_d;
  logic [4:0]          rd_buffer_d;
  logic                rd_column_d;
  logic [4:0]          rd_line_d;
  logic [GROUP_W-1:0]  rd_group_d;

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
    rd_line_d <= rd_line;
    rd_group_d <= rd_group;
  end

  logic [19:0]  select [U];
  logic [19:0]  select_q [U];
  logic         column_q;
  logic [127:0] block_word [U];

  always_comb begin
    for (int u = 0; u < U; u++) begin
      for (int b = 0; b < 5; b++) begin
        for (int m = 0; m < 4; m++) begin
          select[u][4*b+m] = rd_valid_d & rd_buffer_d[b]
                           & (block_bank(rd_column_d, rd_line_d, rd_group_d, u) == 2'(m));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select;
    column_q <= rd_column_d;
  end

  always_comb begin
    for (int u = 0; u < U; u++) begin
      block_word[u] = '0;
      for (int source = 0; source < 20; source++) begin
        block_word[u] = block_word[u] | (bank[source] & {128{select_q[u][source]}});
      end
    end
  end

  // Block words to lanes. Each column has its own constant part-selects:
  // Yosys's SystemVerilog reader gave zeros for a part-select whose offset
  // came from the column signal through lane_sample.
  logic [VECTOR_W-1:0] lanes;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      if (column_q) begin
        lanes[32*n +: 32] = block_word[lane_block(n)][32*lane_sample(1'b1, n) +: 32];
      end else begin
        lanes[32*n +: 32] = block_word[lane_block(n)][32*lane_sample(1'b0, n) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    fft_data <= lanes;
  end

  // X for the difference, a row step of X[xbuf] two cycles after the request,
  // registered in the cycle after
  logic               xd_valid_d;
  logic               xd_xbuf_d;
  logic [4:0]         xd_line_d;
  logic [GROUP_W-1:0] xd_group_d;
  logic [7:0]         x_select_q [U];
  logic [127:0]       x_word [U];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xd_valid_d <= 1'b0;
    end else begin
      xd_valid_d <= xd_valid;
    end
  end

  always_ff @(posedge clk) begin
    xd_xbuf_d <= xd_xbuf;
    xd_line_d <= xd_line;
    xd_group_d <= xd_group;
    for (int u = 0; u < U; u++) begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 4; m++) begin
          x_select_q[u][4*b+m] <= xd_valid_d & (xd_xbuf_d == b[0])
                                & (block_bank(1'b0, xd_line_d, xd_group_d, u) == 2'(m));
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < U; u++) begin
      x_word[u] = '0;
      for (int source = 0; source < 8; source++) begin
        x_word[u] = x_word[u] | (bank[source] & {128{x_select_q[u][source]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      x_data[32*n +: 32] <= x_word[lane_block(n)][32*lane_sample(1'b0, n) +: 32];
    end
  end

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
      mask_x0 <= (ew_index == '0) ? ew_mask : (mask_x0 | ew_mask);
    end
    if (x_write[1]) begin
      mask_x1 <= (ew_index == '0) ? ew_mask : (mask_x1 | ew_mask);
    end
    if (wr_valid && !wr_rbuf) begin
      mask_r0 <= wr_first ? wr_mask : (mask_r0 | wr_mask);
    end
    if (wr_valid && wr_rbuf) begin
      mask_r1 <= wr_first ? wr_mask : (mask_r1 | wr_mask);
    end
  end

  // The checks below start once a reset has acted. Before that the
  // registers hold their start values, and so may rst_n, a registered
  // copy of the reset. Only the assertions read this flag, so synthesis
  // drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Two reads of one buffer in a cycle would also collide on a bank
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((x_pass_read & x_diff_read) == 2'b0)
        else $error("X buffer read by a pass and by the difference in one cycle");
    end
  end

endmodule
