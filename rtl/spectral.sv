// Spectral partition: the frame buffers, the amplitude store, the FFT engine
// and the modulus replacement, run pass by pass on commands from the hub.
// Every port is registered next to its pin. Cycle counts below are taken
// from a command at the cfg pins in cycle k.
module spectral
  import epie_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SPECTRAL_CHAINS-1:0]   scan_in,
  output logic [SPECTRAL_CHAINS-1:0]   scan_out,
  input  logic                         amp_valid,
  output logic                         amp_ready,
  input  logic                         amp_last,
  input  logic [63:0]                  amp_data,
  input  logic                         ew_valid,
  input  logic [INDEX_W-1:0]           ew_index,
  input  logic                         ew_xbuf,
  input  logic [VECTOR_W-1:0]          ew_data,
  input  logic                         cfg_run,
  input  logic                         cfg_cmd_valid,
  input  logic [1:0]                   cfg_cmd_pass,
  input  logic                         cfg_cmd_xbuf,
  input  logic                         cfg_cmd_rbuf,
  input  logic                         cfg_amp_drop,
  output logic                         df_valid,
  output logic [INDEX_W-1:0]           df_index,
  output logic [VECTOR_W-1:0]          df_data,
  output logic [1:0]                   df_amp_frames,
  output logic                         df_amp_error
);

  // Schedule of a pass. A command at the cfg pins in cycle k is in the
  // command register in k+1. Step i reads its buffer word in
  // k+1+READ_DELAY+i, enters the FFT three cycles later and leaves it in
  // T = k+FFT_LATENCY+14+i. In I2 the aligned value is registered at the
  // end of T and the difference at the end of T+1, so vector i is at the df
  // pins in k+SPECTRAL_I2_LATENCY+i. The last vector leaves the FFT engine
  // two cycles before it is at the pins.
  localparam int READ_DELAY = SPECTRAL_I2_LATENCY - FFT_LATENCY - 6;
  localparam int OUTPUT_DELAY = READ_DELAY + FFT_LATENCY + 2;
  localparam int AMP_READ_DELAY = READ_DELAY + FFT_LATENCY;
  localparam int SWRITE_DELAY = READ_DELAY + FFT_LATENCY + 3 + MODREP_LATENCY;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Port registers. An exit-wave vector at the ew pins in cycle e is written
  // to its X macro in e+1.
  logic                reset_n;
  logic                run;
  logic                cmd_valid;
  logic [1:0]          cmd_pass;
  logic                cmd_xbuf;
  logic                cmd_rbuf;
  logic                amp_drop;
  logic                ew_valid_q;
  logic [INDEX_W-1:0]  ew_index_q;
  logic                ew_xbuf_q;
  logic [VECTOR_W-1:0] ew_data_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      cmd_valid <= 1'b0;
      amp_drop <= 1'b0;
      ew_valid_q <= 1'b0;
    end else begin
      run <= cfg_run;
      cmd_valid <= cfg_cmd_valid;
      amp_drop <= cfg_amp_drop;
      ew_valid_q <= ew_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_pass <= cfg_cmd_pass;
    cmd_xbuf <= cfg_cmd_xbuf;
    cmd_rbuf <= cfg_cmd_rbuf;
    ew_index_q <= ew_index;
    ew_xbuf_q <= ew_xbuf;
    ew_data_q <= ew_data;
  end

  // Pass sequencer
  logic [14:0]         mask_x0;
  logic [14:0]         mask_x1;
  logic [14:0]         mask_r0;
  logic [14:0]         mask_r1;
  logic signed [4:0]   claim_scale;
  logic                claim_bad;
  logic                rd_valid;
  logic [4:0]          rd_buffer;
  logic                rd_column;
  logic [4:0]          rd_line;
  logic [GROUP_W-1:0]  rd_group;
  logic                fft_in_valid;
  logic [GROUP_W-1:0]  fft_in_group;
  logic                fft_in_inverse;
  logic signed [4:0]   fft_in_shift;
  logic                xd_valid;
  logic                xd_xbuf;
  logic [4:0]          xd_line;
  logic [GROUP_W-1:0]  xd_group;
  logic                wr_valid;
  logic                wr_rbuf;
  logic                wr_column;
  logic [4:0]          wr_line;
  logic [GROUP_W-1:0]  wr_group;
  logic                wr_first;
  logic                sw_valid;
  logic [4:0]          sw_line;
  logic [GROUP_W-1:0]  sw_group;
  logic                diff_valid;
  logic [INDEX_W-1:0]  diff_index;
  logic [5:0]          diff_scale;
  logic                diff_bad;
  logic                fft_out_valid;
  logic [GROUP_W-1:0]  fft_out_group;
  logic [VECTOR_W-1:0] fft_out_data;
  logic                modrep_out_valid;
  logic [VECTOR_W-1:0] modrep_out_data;

  spectral_pass_seq #(
    .READ_DELAY   (READ_DELAY),
    .OUTPUT_DELAY (OUTPUT_DELAY),
    .SWRITE_DELAY (SWRITE_DELAY)
  ) u_pass_seq (
    .clk              (clk),
    .rst_n            (reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_pass         (cmd_pass),
    .cmd_xbuf         (cmd_xbuf),
    .cmd_rbuf         (cmd_rbuf),
    .mask_x0          (mask_x0),
    .mask_x1          (mask_x1),
    .mask_r0          (mask_r0),
    .mask_r1          (mask_r1),
    .claim_scale      (claim_scale),
    .claim_bad        (claim_bad),
    .rd_valid         (rd_valid),
    .rd_buffer        (rd_buffer),
    .rd_column        (rd_column),
    .rd_line          (rd_line),
    .rd_group       (rd_group),
    .fft_valid        (fft_in_valid),
    .fft_group        (fft_in_group),
    .fft_inverse      (fft_in_inverse),
    .fft_shift        (fft_in_shift),
    .xd_valid         (xd_valid),
    .xd_xbuf          (xd_xbuf),
    .xd_line          (xd_line),
    .xd_group       (xd_group),
    .wr_valid         (wr_valid),
    .wr_rbuf          (wr_rbuf),
    .wr_column        (wr_column),
    .wr_line          (wr_line),
    .wr_group       (wr_group),
    .wr_first         (wr_first),
    .sw_valid         (sw_valid),
    .sw_line          (sw_line),
    .sw_group       (sw_group),
    .diff_valid       (diff_valid),
    .diff_index       (diff_index),
    .diff_scale       (diff_scale),
    .diff_bad         (diff_bad),
    .fft_out_valid    (fft_out_valid),
    .fft_out_group    (fft_out_group),
    .modrep_out_valid (modrep_out_valid)
  );

  // Frame buffers
  logic [VECTOR_W-1:0] fft_in_data;
  logic [VECTOR_W-1:0] x_data;

  spectral_frame_buffers u_frames (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .ew_valid   (ew_valid_q),
    .ew_xbuf    (ew_xbuf_q),
    .ew_index   (ew_index_q),
    .ew_data    (ew_data_q),
    .rd_valid   (rd_valid),
    .rd_buffer  (rd_buffer),
    .rd_column  (rd_column),
    .rd_line    (rd_line),
    .rd_group (rd_group),
    .xd_valid   (xd_valid),
    .xd_xbuf    (xd_xbuf),
    .xd_line    (xd_line),
    .xd_group (xd_group),
    .wr_valid   (wr_valid),
    .wr_rbuf    (wr_rbuf),
    .wr_column  (wr_column),
    .wr_line    (wr_line),
    .wr_group (wr_group),
    .wr_first   (wr_first),
    .wr_data    (fft_out_data),
    .sw_valid   (sw_valid),
    .sw_line    (sw_line),
    .sw_group (sw_group),
    .sw_data    (modrep_out_data),
    .fft_data   (fft_in_data),
    .x_data     (x_data),
    .mask_x0    (mask_x0),
    .mask_x1    (mask_x1),
    .mask_r0    (mask_r0),
    .mask_r1    (mask_r1)
  );

  // Amplitude store
  logic                modrep_in_valid;
  logic [16*LANES-1:0] modrep_amplitude;
  logic signed [4:0]   modrep_scale;

  spectral_amp_store #(
    .READ_DELAY (AMP_READ_DELAY)
  ) u_amp_store (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .amp_valid        (amp_valid),
    .amp_ready        (amp_ready),
    .amp_last         (amp_last),
    .amp_data         (amp_data),
    .run              (run),
    .drop             (amp_drop),
    .f2_start         (cmd_valid & (cmd_pass == PASS_F2)),
    .claim_scale      (claim_scale),
    .claim_bad        (claim_bad),
    .modrep_valid     (modrep_in_valid),
    .modrep_amplitude (modrep_amplitude),
    .modrep_scale     (modrep_scale),
    .frames           (df_amp_frames),
    .error            (df_amp_error)
  );

  // FFT engine and modulus replacement
  fft_engine u_fft (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (fft_in_valid),
    .in_group   (fft_in_group),
    .in_inverse (fft_in_inverse),
    .in_shift   (fft_in_shift),
    .in_data    (fft_in_data),
    .out_valid  (fft_out_valid),
    .out_group  (fft_out_group),
    .out_data   (fft_out_data)
  );

  mod_replace u_modrep (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (modrep_in_valid),
    .in_spectrum  (fft_out_data),
    .in_amplitude (modrep_amplitude),
    .in_scale     (modrep_scale),
    .out_valid    (modrep_out_valid),
    .out_spectrum (modrep_out_data)
  );

  // Difference and df output register
  spectral_difference u_difference (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (diff_valid),
    .in_index  (diff_index),
    .in_scale  (diff_scale),
    .in_bad    (diff_bad),
    .in_data   (fft_out_data),
    .exit_wave (x_data),
    .df_valid  (df_valid),
    .df_index  (df_index),
    .df_data   (df_data)
  );

endmodule
