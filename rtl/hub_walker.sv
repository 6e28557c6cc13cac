// Walks the VECTORS_PER_FRAME vectors of one position over the four tiles
//
// A gather reads the probe for vector v in cycle c = start + 2 + v, issues one
// command to each tile that holds a column of the vector in c+2 (at the tile
// pins in c+3; with VECTOR_COLS below 4 a tile takes every 4/VECTOR_COLS-th
// vector, on consecutive local columns) and forwards the products
// that come back to the spectral partition. An update is timed by its I2
// command: the probe read for vector v is in cycle u + 45 + v, where u is the
// cycle of update_start, so that Q and the difference reach the tiles together
// three cycles after the command. A gather that is asked for while an update
// still writes the probe back waits until the write-back ends.
module hub_walker
  import epie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // jobs
  input  logic        gather_start,
  input  logic [7:0]  gather_x,
  input  logic [7:0]  gather_y,
  input  logic        gather_xbuf,
  output logic        gather_done,
  input  logic        update_start,
  input  logic [7:0]  update_x,
  input  logic [7:0]  update_y,
  input  logic [15:0] update_alpha,
  input  logic [15:0] update_beta,
  output logic        busy,

  // probe read, cycle c
  output logic        read_valid,
  output logic        read_update,
  output logic [4:0]  read_pair,
  output logic [COL_W-1:0] read_group,

  // probe scaling, cycle c+1
  output logic [1:0]  scale_amount,
  output logic        scale_update,
  output logic [15:0] scale_alpha,

  // tile commands, cycle c+2
  output logic        cmd_valid,
  output logic [3:0]  cmd_tiles,
  output logic        cmd_update,
  output logic [7:0]  cmd_row,
  output logic [23:0] cmd_col,
  output logic [3:0]  cmd_last,
  output logic [15:0] cmd_beta,

  // difference rotation, cycle c+5
  output logic [1:0]  diff_amount,

  // returns in the hub input registers, cycle c+14
  output logic        return_gather,
  output logic        return_update,
  output logic [INDEX_W-1:0] return_index,
  output logic        return_xbuf,
  output logic [1:0]  return_amount,

  // checks only
  input  logic        df_valid,
  input  logic [INDEX_W-1:0] df_index,
  input  logic [3:0]  up_valid
);

  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(VECTORS_PER_FRAME - 1);
  // vectors a tile column spans, and the first vector of the last span
  localparam int SPAN = 4 / VECTOR_COLS;
  localparam int SPAN_W = $clog2(SPAN);
  localparam logic [COL_W-1:0] LAST_SPAN = COL_W'(VECTORS_PER_ROW - SPAN);

  // a command reaches the tile pins three cycles after its probe read, and
  // the difference passes the cfg_ register, the df_ register and the
  // dn_ register on its way from the I2 command to the tiles
  localparam int COMMAND_LAG = 3;
  localparam int UPDATE_LEAD = SPECTRAL_I2_LATENCY + 3 - TILE_DATA_DELAY - COMMAND_LAG;
  localparam int RETURN_DELAY = TILE_UP_LATENCY + 2;
  localparam int DRAIN = 16;
  localparam int WAIT_W = $clog2(UPDATE_LEAD);

  // job registers
  logic        pending;
  logic [7:0]  pending_x;
  logic [7:0]  pending_y;
  logic        pending_xbuf;
  logic        waiting;
  logic [WAIT_W-1:0] wait_count;
  logic        reading;
  logic [INDEX_W-1:0] read_index;
  logic [4:0]  drain_count;
  logic        job_update;
  logic        job_xbuf;
  logic [1:0]  job_amount;
  logic [7:0]  job_row;
  logic [5:0]  job_col [4];
  logic [15:0] job_alpha;
  logic [15:0] job_beta;
  logic        free;
  logic        start_gather;

  assign free = !waiting && !reading && (drain_count == '0);
  assign start_gather = pending && free && !update_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      reading <= 1'b0;
      drain_count <= '0;
    end else begin
      if (gather_start) begin
        pending <= 1'b1;
      end else if (start_gather) begin
        pending <= 1'b0;
      end

      if (update_start) begin
        waiting <= 1'b1;
      end else if (waiting && wait_count == '0) begin
        waiting <= 1'b0;
      end

      if (start_gather || (waiting && wait_count == '0)) begin
        reading <= 1'b1;
      end else if (reading && read_index == LAST) begin
        reading <= 1'b0;
      end

      if (reading && read_index == LAST) begin
        drain_count <= 5'(DRAIN - 1);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_start) begin
      pending_x <= gather_x;
      pending_y <= gather_y;
      pending_xbuf <= gather_xbuf;
    end

    if (update_start) begin
      wait_count <= WAIT_W'(UPDATE_LEAD - 2);
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end

    if (start_gather || (waiting && wait_count == '0)) begin
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 1'b1;
    end
  end

  // first local column of tile t is (x0 + (t - x0) % 4) / 4
  function automatic logic [5:0] column_base(input logic [7:0] x, input logic [1:0] t);
    logic [1:0] offset;
    logic [7:0] first;
    offset = t - x[1:0];
    first = x + {6'd0, offset};
    return 6'(first >> 2);
  endfunction

  // position constants
  always_ff @(posedge clk) begin
    if (update_start) begin
      job_update <= 1'b1;
      job_amount <= update_x[1:0];
      job_row <= update_y;
      for (int t = 0; t < 4; t++) begin
        job_col[t] <= column_base(update_x, 2'(t));
      end
      job_alpha <= update_alpha;
      job_beta <= update_beta;
    end else if (start_gather) begin
      job_update <= 1'b0;
      job_xbuf <= pending_xbuf;
      job_amount <= pending_x[1:0];
      job_row <= pending_y;
      for (int t = 0; t < 4; t++) begin
        job_col[t] <= column_base(pending_x, 2'(t));
      end
    end
  end

  assign busy = pending || !free;

  // probe read
  assign read_valid = reading;
  assign read_update = job_update;
  assign read_pair = read_index[INDEX_W-1:COL_W];
  assign read_group = read_index[COL_W-1:0];

  // rotation of vector v: (x0 + VECTOR_COLS * (v % VECTORS_PER_ROW)) % 4
  function automatic logic [1:0] vector_amount(input logic [1:0] x_low, input logic [INDEX_W-1:0] index);
    return x_low + 2'(VECTOR_COLS * int'(index[COL_W-1:0]));
  endfunction

  function automatic logic tile_used(input logic [1:0] amount, input int t);
    logic [1:0] column;
    column = 2'(t) - amount;
    return 32'(column) < VECTOR_COLS;
  endfunction

  // command stage, two cycles after the read
  logic       cmd_reading;
  logic       issue_reading;
  logic [INDEX_W-1:0] issue_index;
  logic [INDEX_W-1:0] cmd_index;
  logic [1:0] cmd_amount;
  logic [1:0] diff_delay [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_reading <= 1'b0;
      cmd_reading <= 1'b0;
    end else begin
      issue_reading <= reading;
      cmd_reading <= issue_reading;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= read_index;
    cmd_index <= issue_index;
    scale_amount <= vector_amount(job_amount, read_index);
    scale_update <= job_update;
    diff_delay[0] <= cmd_amount;
    diff_delay[1] <= diff_delay[0];
    diff_delay[2] <= diff_delay[1];
  end

  assign cmd_amount = vector_amount(job_amount, cmd_index);

  assign scale_alpha = job_alpha;

  assign cmd_valid = cmd_reading;
  assign cmd_update = job_update;
  assign cmd_row = job_row + 8'({cmd_index[INDEX_W-1:COL_W], 1'b0});
  assign cmd_beta = job_beta;

  // the last command of an update in each tile is in the last row pair and
  // the last span of vectors, where every tile is used once
  for (genvar t = 0; t < 4; t++) begin : g_col
    assign cmd_tiles[t] = cmd_reading & tile_used(cmd_amount, t);
    assign cmd_col[6*t +: 6] = job_col[t] + 6'(cmd_index[COL_W-1:0] >> SPAN_W);
    assign cmd_last[t] = job_update && cmd_index[INDEX_W-1:COL_W] == '1 && cmd_index[COL_W-1:0] >= LAST_SPAN
                       && tile_used(cmd_amount, t);
  end

  assign diff_amount = diff_delay[2];

  // return tags
  logic [INDEX_W+4:0] return_tag;

  hub_delay #(
    .WIDTH (2),
    .DEPTH (RETURN_DELAY),
    .CLEAR (1'b1)
  ) u_return_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cmd_reading & !job_update, cmd_reading & job_update}),
    .q     (return_tag[INDEX_W+4:INDEX_W+3])
  );

  hub_delay #(
    .WIDTH (INDEX_W + 3),
    .DEPTH (RETURN_DELAY)
  ) u_return_tag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cmd_index, job_xbuf, cmd_amount}),
    .q     (return_tag[INDEX_W+2:0])
  );

  assign return_gather = return_tag[INDEX_W+4];
  assign return_update = return_tag[INDEX_W+3];
  assign return_index = return_tag[INDEX_W+2:3];
  assign return_xbuf = return_tag[2];
  assign return_amount = return_tag[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_done <= 1'b0;
    end else begin
      gather_done <= return_gather && return_index == LAST;
    end
  end

  // checks: difference vector v in the hub input register in cycle c+5
  logic [INDEX_W:0] diff_expect;
  logic [3:0]       return_tiles;

  hub_delay #(
    .WIDTH (INDEX_W + 1),
    .DEPTH (5),
    .CLEAR (1'b1)
  ) u_diff_expect (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({reading & job_update, read_index}),
    .q     (diff_expect)
  );

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      return_tiles[t] = tile_used(return_amount, t);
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (diff_expect[INDEX_W]) begin
        assert (df_valid && df_index == diff_expect[INDEX_W-1:0]) else $error("hub_walker: difference vector %0d not in step", diff_expect[INDEX_W-1:0]);
      end
      if (return_gather || return_update) begin
        assert (up_valid == return_tiles) else $error("hub_walker: tile results %b for vector %0d, expected %b", up_valid, return_index, return_tiles);
      end
      assert (!(update_start && (pending || waiting || reading))) else $error("hub_walker: update started while the walker is busy");
      assert (!(gather_start && pending)) else $error("hub_walker: second gather requested");
    end
  end

endmodule
