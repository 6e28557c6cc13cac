// Amplitude store: two frame slots in four macros. Beats are paired into
// words of eight amplitudes, and a frame takes a slot at its first beat and
// ends at amp_last. An F2 pass claims the oldest complete frame, reads the
// words of FFT_POINTS rows each cycle for the modulus replacement, and frees
// the slot after its last read. Input beats wait (amp_ready low) from the
// F2 command to its last read.
module spectral_amp_store
  import epie_pkg::*;
#(
  parameter int READ_DELAY = 42
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                amp_valid,
  output logic                amp_ready,
  input  logic                amp_last,
  input  logic [63:0]         amp_data,
  input  logic                run,
  input  logic                drop,
  input  logic                f2_start,
  output logic signed [4:0]   claim_scale,
  output logic                claim_bad,
  output logic                modrep_valid,
  output logic [16*LANES-1:0] modrep_amplitude,
  output logic signed [4:0]   modrep_scale,
  output logic [1:0]          frames,
  output logic                error
);

  function automatic logic signed [4:0] frame_scale(input logic [15:0] peak);
    logic signed [4:0] scale;
    scale = 5'sd14;
    for (int b = 0; b < 16; b++) begin
      if (peak[b]) begin
        scale = 5'(13 - b);
      end
    end
    return scale;
  endfunction

  // Port registers. A beat that cannot be stored yet stays in them while
  // their clock is held, because the pin ready runs a cycle behind a frame
  // end. The gate keeps the enable mux off the input pins.
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        hold;
  logic        port_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (~hold),
    .test_mode (test_mode),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      beat_valid <= amp_valid;
      beat_ready <= amp_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    beat_last <= amp_last;
    beat_data <= amp_data;
  end

  // Frame slots
  logic [1:0]        full;
  logic [1:0]        claimed;
  logic [1:0]        bad;
  logic signed [4:0] scale [2];
  logic              older;
  logic [1:0]        unclaimed;
  logic              available;
  logic              oldest;

  assign unclaimed = full & ~claimed;
  assign available = |unclaimed;
  assign oldest = (&unclaimed) ? older : unclaimed[1];
  assign claim_scale = scale[oldest];
  assign claim_bad = bad[oldest];

  // Beats
  logic        beat;
  logic        busy;
  logic        room;
  logic        take;
  logic        in_frame;
  logic        fill_slot;
  logic        slot;
  logic [10:0] beat_count;
  logic        in_range;
  logic [15:0] frame_peak;
  logic [15:0] beat_peak;
  logic [15:0] frame_peak_next;
  logic        frame_end;
  logic        frame_bad;
  logic [63:0] low_beat;

  assign beat = beat_valid & beat_ready;
  assign room = in_frame | ~full[0] | ~full[1];
  assign hold = beat & run & (busy | ~room);
  assign take = beat & run & ~busy & room;
  assign slot = in_frame ? fill_slot : full[0];
  assign in_range = ~beat_count[10];
  assign beat_peak = beat_data[15:0] | beat_data[31:16] | beat_data[47:32] | beat_data[63:48];
  assign frame_peak_next = in_range ? (frame_peak | beat_peak) : frame_peak;
  assign frame_end = take & beat_last;
  assign frame_bad = beat_count != 11'd1023;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      in_frame <= 1'b0;
      beat_count <= 11'd0;
      frame_peak <= 16'd0;
    end else if (frame_end) begin
      in_frame <= 1'b0;
      beat_count <= 11'd0;
      frame_peak <= 16'd0;
    end else if (take) begin
      in_frame <= 1'b1;
      beat_count <= beat_count + {10'd0, in_range};
      frame_peak <= frame_peak_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fill_slot <= slot;
    end
    if (take && !beat_count[0]) begin
      low_beat <= beat_data;
    end
  end

  // Reads for F2, READ_DELAY cycles after the command
  logic              read_waiting;
  logic              read_active;
  logic [INDEX_W-1:0] read_index;
  logic [5:0]        read_context;
  logic              read_slot;
  logic              read_end;

  spectral_pass_stream #(
    .DELAY     (READ_DELAY),
    .CONTEXT_W (6)
  ) u_read_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (f2_start),
    .start_context ({oldest, claim_scale}),
    .waiting       (read_waiting),
    .active        (read_active),
    .index         (read_index),
    .pass_context  (read_context)
  );

  assign busy = read_waiting | read_active;
  assign read_slot = read_context[5];
  assign read_end = read_active & (read_index == INDEX_W'(VECTORS_PER_FRAME - 1));

  // Slot state
  logic [1:0] full_next;
  logic [1:0] claimed_next;

  always_comb begin
    full_next = full;
    claimed_next = claimed;
    if (read_end) begin
      full_next[read_slot] = 1'b0;
      claimed_next[read_slot] = 1'b0;
    end
    if (f2_start && available) begin
      claimed_next[oldest] = 1'b1;
    end else if (drop && available) begin
      full_next[oldest] = 1'b0;
    end
    if (frame_end) begin
      full_next[slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      claimed <= 2'b00;
    end else begin
      full <= full_next;
      claimed <= claimed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      bad[slot] <= frame_bad;
      scale[slot] <= frame_scale(frame_peak_next);
      older <= full[~slot] ? ~slot : slot;
    end
  end

  // Status outputs
  logic in_frame_next;
  logic room_next;

  assign in_frame_next = run & ~frame_end & (in_frame | take);
  assign room_next = in_frame_next | ~full_next[0] | ~full_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amp_ready <= 1'b0;
      frames <= 2'd0;
      error <= 1'b0;
    end else begin
      amp_ready <= ~run | (~hold & room_next & ~busy & ~f2_start);
      frames <= {1'b0, full_next[0] & ~claimed_next[0]} + {1'b0, full_next[1] & ~claimed_next[1]};
      error <= frame_end & frame_bad;
    end
  end

  // Banks, written on every second beat of a frame
  logic         write;
  logic [1:0]   write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [7:0]   read_address;
  logic [127:0] bank_data [4];
  logic [3:0]   read_bank;

  // An F2 step of column pair j and group g holds rows FFT_POINTS*g + l
  // (l < FFT_POINTS) of columns 2j and 2j+1: row q is in macro q % 4, all
  // at one address, and the columns are amplitudes 2*(j % 4) and the next
  // of word j / 4.
  logic [4:0]         read_pair;
  logic [GROUP_W-1:0] read_group;
  logic [5:0]         read_row;

  assign read_pair = step_line(1'b1, read_index);
  assign read_group = step_group(read_index);
  assign read_row = 6'(FFT_POINTS * int'(read_group));

  assign write = take & in_range & beat_count[0];
  assign write_bank = beat_count[5:4];
  assign write_address = {slot, beat_count[9:6], beat_count[3:1]};
  assign write_data = {beat_data, low_beat};
  assign read_address = {read_slot, read_row[5:2], read_pair[4:2]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_bank[m] = read_active & ((FFT_POINTS >= 4) || (3'(2'(m - int'(read_row[1:0]))) < 3'(FFT_POINTS)));
    end
  end

  sram_256x128 u_amp_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (read_bank[0] | (write & (write_bank == 2'd0))),
    .we        (write & (write_bank == 2'd0)),
    .addr      (read_active ? read_address : write_address),
    .wdata     (write_data),
    .rdata     (bank_data[0])
  );

  sram_256x128 u_amp_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (read_bank[1] | (write & (write_bank == 2'd1))),
    .we        (write & (write_bank == 2'd1)),
    .addr      (read_active ? read_address : write_address),
    .wdata     (write_data),
    .rdata     (bank_data[1])
  );

  sram_256x128 u_amp_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (read_bank[2] | (write & (write_bank == 2'd2))),
    .we        (write & (write_bank == 2'd2)),
    .addr      (read_active ? read_address : write_address),
    .wdata     (write_data),
    .rdata     (bank_data[2])
  );

  sram_256x128 u_amp_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (read_bank[3] | (write & (write_bank == 2'd3))),
    .we        (write & (write_bank == 2'd3)),
    .addr      (read_active ? read_address : write_address),
    .wdata     (write_data),
    .rdata     (bank_data[3])
  );

  // Read data to lanes: row FFT_POINTS*g + l of column 2j + t in lane
  // FFT_POINTS*t + l
  logic                read_valid_d1;
  logic                read_valid_d2;
  logic [1:0]          read_base_d1;
  logic [1:0]          read_bank_d2 [LANES];
  logic [1:0]          read_pair_d1;
  logic [1:0]          read_pair_d2;
  logic signed [4:0]   read_scale_d1;
  logic signed [4:0]   read_scale_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_d1 <= 1'b0;
      read_valid_d2 <= 1'b0;
      modrep_valid <= 1'b0;
    end else begin
      read_valid_d1 <= read_active;
      read_valid_d2 <= read_valid_d1;
      modrep_valid <= read_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    read_base_d1 <= read_row[1:0];
    for (int n = 0; n < LANES; n++) begin
      read_bank_d2[n] <= read_base_d1 + 2'(n % FFT_POINTS);
    end
    read_pair_d1 <= read_pair[1:0];
    read_pair_d2 <= read_pair_d1;
    read_scale_d1 <= read_context[4:0];
    read_scale_d2 <= read_scale_d1;
    modrep_scale <= read_scale_d2;
    for (int n = 0; n < LANES; n++) begin
      modrep_amplitude[16*n +: 16] <= bank_data[read_bank_d2[n]][32*read_pair_d2 + 16*(n / FFT_POINTS) +: 16];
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

  // One access a macro a cycle, and F2 only on a complete frame
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_active && write))
        else $error("amplitude bank read and written in one cycle");
      assert (!f2_start || available)
        else $error("F2 started without a complete amplitude frame");
      assert (!drop || available)
        else $error("amplitude frame dropped while none is complete");
    end
  end

endmodule
