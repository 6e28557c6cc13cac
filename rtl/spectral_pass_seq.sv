// Pass sequencer. A command starts walks over the VECTORS_PER_FRAME steps of
// its pass,
// each a fixed number of cycles behind the command: the buffer reads, the
// output side (X for the difference, R writes) and, for F2, the S writes
// behind the modulus replacement. Each walk keeps the context of its own
// pass, so back-to-back passes overlap without a gap. Input shifts and the
// scale of the difference are taken from the block masks at the command.
module spectral_pass_seq
  import epie_pkg::*;
#(
  parameter int READ_DELAY = 10,
  parameter int OUTPUT_DELAY = 44,
  parameter int SWRITE_DELAY = 61
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_pass,
  input  logic                cmd_xbuf,
  input  logic                cmd_rbuf,
  input  logic [14:0]         mask_x0,
  input  logic [14:0]         mask_x1,
  input  logic [14:0]         mask_r0,
  input  logic [14:0]         mask_r1,
  input  logic signed [4:0]   claim_scale,
  input  logic                claim_bad,
  output logic                rd_valid,
  output logic [4:0]          rd_buffer,
  output logic                rd_column,
  output logic [4:0]          rd_line,
  output logic [GROUP_W-1:0]  rd_group,
  output logic                fft_valid,
  output logic [GROUP_W-1:0]  fft_group,
  output logic                fft_inverse,
  output logic signed [4:0]   fft_shift,
  output logic                xd_valid,
  output logic                xd_xbuf,
  output logic [4:0]          xd_line,
  output logic [GROUP_W-1:0]  xd_group,
  output logic                wr_valid,
  output logic                wr_rbuf,
  output logic                wr_column,
  output logic [4:0]          wr_line,
  output logic [GROUP_W-1:0]  wr_group,
  output logic                wr_first,
  output logic                sw_valid,
  output logic [4:0]          sw_line,
  output logic [GROUP_W-1:0]  sw_group,
  output logic                diff_valid,
  output logic [INDEX_W-1:0]  diff_index,
  output logic [5:0]          diff_scale,
  output logic                diff_bad,
  input  logic                fft_out_valid,
  input  logic [GROUP_W-1:0]  fft_out_group,
  input  logic                modrep_out_valid
);

  // 14 - bitlen(mask)
  function automatic logic signed [4:0] block_shift(input logic [14:0] mask);
    logic signed [4:0] shift;
    shift = 5'sd14;
    for (int b = 0; b < 15; b++) begin
      if (mask[b]) begin
        shift = 5'(13 - b);
      end
    end
    return shift;
  endfunction

  // Exponents of S and of both R buffers: F_S - 4 and the misframe flag
  logic              f2_start;
  logic              i1_start;
  logic signed [4:0] s_scale;
  logic              s_bad;
  logic signed [4:0] r_scale [2];
  logic [1:0]        r_bad;

  assign f2_start = cmd_valid & (cmd_pass == PASS_F2);
  assign i1_start = cmd_valid & (cmd_pass == PASS_I1);

  always_ff @(posedge clk) begin
    if (f2_start) begin
      s_scale <= claim_scale;
      s_bad <= claim_bad;
    end
    if (i1_start) begin
      r_scale[cmd_rbuf] <= s_scale;
      r_bad[cmd_rbuf] <= s_bad;
    end
  end

  // Shifts at the command
  logic signed [4:0] x_shift;
  logic signed [4:0] r_shift;
  logic signed [4:0] start_shift;
  logic signed [6:0] scale_sum;
  logic [5:0]        start_scale;

  assign x_shift = block_shift(cmd_xbuf ? mask_x1 : mask_x0);
  assign r_shift = block_shift(cmd_rbuf ? mask_r1 : mask_r0);

  always_comb begin
    case (cmd_pass)
      PASS_F1: start_shift = x_shift;
      PASS_I1: start_shift = 5'sd0;
      default: start_shift = r_shift;
    endcase
  end

  assign scale_sum = 7'sd4 + {{2{r_scale[cmd_rbuf][4]}}, r_scale[cmd_rbuf]} + {{2{r_shift[4]}}, r_shift};
  assign start_scale = scale_sum[5:0];

  // Buffer reads
  logic       read_waiting;
  logic       read_active;
  logic [INDEX_W-1:0] read_index;
  logic [8:0] read_context;
  logic [1:0] read_pass;
  logic       read_xbuf;
  logic       read_rbuf;

  spectral_pass_stream #(
    .DELAY     (READ_DELAY),
    .CONTEXT_W (9)
  ) u_read_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (cmd_valid),
    .start_context ({cmd_pass, cmd_xbuf, cmd_rbuf, start_shift}),
    .waiting       (read_waiting),
    .active        (read_active),
    .index         (read_index),
    .pass_context  (read_context)
  );

  assign read_pass = read_context[8:7];
  assign read_xbuf = read_context[6];
  assign read_rbuf = read_context[5];

  assign rd_valid = read_active;
  assign rd_column = read_pass[0] ^ read_pass[1];
  assign rd_line = step_line(rd_column, read_index);
  assign rd_group = step_group(read_index);
  assign rd_buffer[0] = (read_pass == PASS_F1) & ~read_xbuf;
  assign rd_buffer[1] = (read_pass == PASS_F1) & read_xbuf;
  assign rd_buffer[2] = read_pass[0] & ~read_rbuf;
  assign rd_buffer[3] = read_pass[0] & read_rbuf;
  assign rd_buffer[4] = read_pass == PASS_I1;

  // FFT input control, level with the frame buffers' input register
  logic [2:0]        in_valid_pipe;
  logic [GROUP_W-1:0] in_group_pipe [2];
  logic [1:0]        in_inverse_pipe;
  logic signed [4:0] in_shift_pipe [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_pipe <= 3'b000;
    end else begin
      in_valid_pipe <= {in_valid_pipe[1:0], read_active};
    end
  end

  always_ff @(posedge clk) begin
    in_group_pipe[0] <= step_group(read_index);
    in_group_pipe[1] <= in_group_pipe[0];
    fft_group <= in_group_pipe[1];
    in_inverse_pipe <= {in_inverse_pipe[0], read_pass[1]};
    fft_inverse <= in_inverse_pipe[1];
    in_shift_pipe[0] <= read_context[4:0];
    in_shift_pipe[1] <= in_shift_pipe[0];
    fft_shift <= in_shift_pipe[1];
  end

  assign fft_valid = in_valid_pipe[2];

  // Output side: X read two cycles before the FFT output (below), then R
  // writes and the difference in the cycle of the output
  logic        out_active;
  logic [INDEX_W-1:0] out_index;
  logic [10:0] out_context;
  logic [1:0]  out_pass;

  spectral_pass_stream #(
    .DELAY     (OUTPUT_DELAY),
    .CONTEXT_W (11)
  ) u_output_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (cmd_valid),
    .start_context ({cmd_pass, cmd_xbuf, cmd_rbuf, start_scale, r_bad[cmd_rbuf]}),
    .waiting       (),
    .active        (out_active),
    .index         (out_index),
    .pass_context  (out_context)
  );

  assign out_pass = out_context[10:9];

  // X for the difference, read one cycle ahead of the output walk, so that
  // the frame buffers can register the selected word before the subtraction
  logic               xread_active;
  logic [INDEX_W-1:0] xread_index;
  logic [2:0]         xread_context;

  spectral_pass_stream #(
    .DELAY     (OUTPUT_DELAY - 1),
    .CONTEXT_W (3)
  ) u_xread_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (cmd_valid),
    .start_context ({cmd_pass, cmd_xbuf}),
    .waiting       (),
    .active        (xread_active),
    .index         (xread_index),
    .pass_context  (xread_context)
  );

  assign xd_valid = xread_active & (xread_context[2:1] == PASS_I2);
  assign xd_xbuf = xread_context[0];
  assign xd_line = step_line(1'b0, xread_index);
  assign xd_group = step_group(xread_index);

  logic       step_valid;
  logic [1:0] step_pass;
  logic [INDEX_W-1:0] step_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= out_active;
    end
  end

  always_ff @(posedge clk) begin
    step_pass <= out_pass;
    step_index <= out_index;
    wr_rbuf <= out_context[7];
    diff_scale <= out_context[6:1];
    diff_bad <= out_context[0];
  end

  assign wr_valid = step_valid & ((step_pass == PASS_F1) | (step_pass == PASS_I1));
  assign wr_column = step_pass == PASS_I1;
  assign wr_line = step_line(wr_column, step_index);
  assign wr_group = step_group(step_index);
  assign wr_first = step_index == '0;
  assign diff_valid = step_valid & (step_pass == PASS_I2);
  assign diff_index = step_index;

  // S writes behind the modulus replacement
  logic       swrite_active;
  logic [INDEX_W-1:0] swrite_index;

  spectral_pass_stream #(
    .DELAY     (SWRITE_DELAY),
    .CONTEXT_W (1)
  ) u_swrite_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (f2_start),
    .start_context (1'b0),
    .waiting       (),
    .active        (swrite_active),
    .index         (swrite_index),
    .pass_context  ()
  );

  assign sw_valid = swrite_active;
  assign sw_line = step_line(1'b1, swrite_index);
  assign sw_group = step_group(swrite_index);

  // Commands at least a pass apart, no read of an R that a pass still
  // writes, and fixed latencies of the FFT and the modulus replacement
  logic r_reader;
  logic r_writer;

  assign r_reader = cmd_valid & ((cmd_pass == PASS_F2) | (cmd_pass == PASS_I2));
  assign r_writer = (out_active & ((out_pass == PASS_F1) | (out_pass == PASS_I1)) & (out_context[7] == cmd_rbuf))
                  | (wr_valid & (wr_rbuf == cmd_rbuf));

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cmd_valid && (read_waiting || (read_active && read_index < INDEX_W'(VECTORS_PER_FRAME - READ_DELAY)))))
        else $error("pass command less than a pass after the previous one");
      assert (!(r_reader && r_writer))
        else $error("R buffer read by a pass while an earlier pass still writes it");
      assert (fft_out_valid == step_valid)
        else $error("FFT output out of step with the pass");
      assert (!step_valid || fft_out_group == step_group(step_index))
        else $error("FFT output group out of step with the pass");
      assert (modrep_out_valid == swrite_active)
        else $error("modulus replacement output out of step with F2");
    end
  end

endmodule
