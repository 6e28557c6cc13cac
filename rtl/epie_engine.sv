// Engine top: the hub, the register port, four object tiles and the spectral partition
//
// Every signal between the hub and a partition passes one hub register on
// each side of the corridor, so a hop is one cycle. Stream inputs go through
// pin registers. The amplitude stream passes a register slice at the north
// pins on its way to the spectral partition. Each tile and the spectral
// partition get their own copy of the registered core reset.
module epie_engine
  import epie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,
  input  logic         amp_valid,
  output logic         amp_ready,
  input  logic         amp_last,
  input  logic [63:0]  amp_data,
  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [31:0]  pos_data,
  input  logic         objin_tvalid,
  output logic         objin_tready,
  input  logic         objin_tlast,
  input  logic [127:0] objin_tdata,
  output logic         objout_tvalid,
  input  logic         objout_tready,
  output logic         objout_tlast,
  output logic [127:0] objout_tdata,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // core reset tree
  logic       core_sync_n;
  logic       hub_rst_n;
  logic [3:0] tile_rst_n;
  logic       spectral_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    hub_rst_n <= core_sync_n;
    tile_rst_n <= {4{core_sync_n}};
    spectral_rst_n <= core_sync_n;
  end

  // register port and registers
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_value;
  logic        run;
  logic        target;
  logic        load;
  logic        unload;
  logic        run_next;
  logic        load_next;
  logic        unload_next;
  logic [15:0] alpha_next;
  logic [15:0] beta_next;
  logic        factors_valid;
  logic        factors_take;
  logic        engine_idle;
  logic        load_done;
  logic        unload_done;
  logic        position_done;
  logic        position_dropped;
  logic        release_valid;
  logic [15:0] release_cycles;

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_rst_n   (hub_rst_n),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_value   (read_value)
  );

  // hub input registers
  logic [3:0]   up_valid_q;
  logic [255:0] up_data_q;
  logic [3:0]   up_done_q;
  logic         df_valid_q;
  logic [INDEX_W-1:0]  df_index_q;
  logic [VECTOR_W-1:0] df_data_q;
  logic [1:0]   df_amp_frames_q;
  logic         df_amp_error_q;

  reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (hub_rst_n),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .read_value       (read_value),
    .run              (run),
    .target           (target),
    .load             (load),
    .unload           (unload),
    .run_next         (run_next),
    .load_next        (load_next),
    .unload_next      (unload_next),
    .alpha_next       (alpha_next),
    .beta_next        (beta_next),
    .factors_valid    (factors_valid),
    .factors_take     (factors_take),
    .idle             (engine_idle),
    .load_done        (load_done),
    .unload_done      (unload_done),
    .position_done    (position_done),
    .position_dropped (position_dropped),
    .amp_error        (df_amp_error_q),
    .release_valid    (release_valid),
    .release_cycles   (release_cycles)
  );

  // position stream
  logic        xfer_busy;
  logic        position_valid;
  logic        position_ready;
  logic [31:0] position_word;
  logic        position_empty;
  logic        position_quiet;

  hub_inlet #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_position_inlet (
    .clk         (clk),
    .rst_n       (hub_rst_n),
    .early_rst_n (core_sync_n),
    .in_valid    (pos_valid),
    .in_ready    (pos_ready),
    .in_data     (pos_data),
    .take_next   (run_next & !load_next & !unload_next & !xfer_busy),
    .drain_next  (!run_next),
    .out_valid   (position_valid),
    .out_pop     (position_valid & position_ready),
    .out_data    (position_word),
    .taking      (),
    .captured    (),
    .empty       (position_empty),
    .quiet       (position_quiet)
  );

  // load stream
  logic         objin_take_next;
  logic         objin_drain_next;
  logic         objin_valid;
  logic         objin_pop;
  logic [127:0] objin_word;
  logic         objin_taking;
  logic         objin_captured;
  logic         objin_quiet;

  hub_inlet #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_objin_inlet (
    .clk         (clk),
    .rst_n       (hub_rst_n),
    .early_rst_n (core_sync_n),
    .in_valid    (objin_tvalid),
    .in_ready    (objin_tready),
    .in_data     (objin_tdata),
    .take_next   (objin_take_next),
    .drain_next  (objin_drain_next),
    .out_valid   (objin_valid),
    .out_pop     (objin_pop),
    .out_data    (objin_word),
    .taking      (objin_taking),
    .captured    (objin_captured),
    .empty       (),
    .quiet       (objin_quiet)
  );

  // scheduler
  logic        sched_idle;
  logic        xfer_request;
  logic        cmd_valid;
  logic [1:0]  cmd_pass;
  logic        cmd_xbuf;
  logic        cmd_rbuf;
  logic        amp_drop;
  logic        gather_start;
  logic [7:0]  gather_x;
  logic [7:0]  gather_y;
  logic        gather_xbuf;
  logic        gather_done;
  logic        update_start;
  logic [7:0]  update_x;
  logic [7:0]  update_y;
  logic [15:0] update_alpha;
  logic [15:0] update_beta;

  pos_sched u_pos_sched (
    .clk              (clk),
    .rst_n            (hub_rst_n),
    .pos_valid        (position_valid),
    .pos_ready        (position_ready),
    .pos_data         (position_word),
    .run              (run),
    .xfer_request     (xfer_request),
    .idle             (sched_idle),
    .alpha_next       (alpha_next),
    .beta_next        (beta_next),
    .factors_valid    (factors_valid),
    .factors_take     (factors_take),
    .position_done    (position_done),
    .position_dropped (position_dropped),
    .release_valid    (release_valid),
    .release_cycles   (release_cycles),
    .cmd_valid        (cmd_valid),
    .cmd_pass         (cmd_pass),
    .cmd_xbuf         (cmd_xbuf),
    .cmd_rbuf         (cmd_rbuf),
    .amp_drop         (amp_drop),
    .amp_frames       (df_amp_frames_q),
    .df_last          (df_valid_q && df_index_q == INDEX_W'(VECTORS_PER_FRAME - 1)),
    .gather_start     (gather_start),
    .gather_x         (gather_x),
    .gather_y         (gather_y),
    .gather_xbuf      (gather_xbuf),
    .gather_done      (gather_done),
    .update_start     (update_start),
    .update_x         (update_x),
    .update_y         (update_y),
    .update_alpha     (update_alpha),
    .update_beta      (update_beta),
    .tile_done        (up_done_q)
  );

  // vector walker
  logic        walker_busy;
  logic        read_valid;
  logic        read_update;
  logic [4:0]  read_pair;
  logic [COL_W-1:0] read_group;
  logic [1:0]  scale_amount;
  logic        scale_update;
  logic [15:0] scale_alpha;
  logic        walk_valid;
  logic [3:0]  walk_tiles;
  logic        walk_update;
  logic [7:0]  walk_row;
  logic [23:0] walk_col;
  logic [3:0]  walk_last;
  logic [15:0] walk_beta;
  logic [1:0]  diff_amount;
  logic        return_gather;
  logic        return_update;
  logic [INDEX_W-1:0] return_index;
  logic        return_xbuf;
  logic [1:0]  return_amount;

  hub_walker u_walker (
    .clk           (clk),
    .rst_n         (hub_rst_n),
    .gather_start  (gather_start),
    .gather_x      (gather_x),
    .gather_y      (gather_y),
    .gather_xbuf   (gather_xbuf),
    .gather_done   (gather_done),
    .update_start  (update_start),
    .update_x      (update_x),
    .update_y      (update_y),
    .update_alpha  (update_alpha),
    .update_beta   (update_beta),
    .busy          (walker_busy),
    .read_valid    (read_valid),
    .read_update   (read_update),
    .read_pair     (read_pair),
    .read_group    (read_group),
    .scale_amount  (scale_amount),
    .scale_update  (scale_update),
    .scale_alpha   (scale_alpha),
    .cmd_valid     (walk_valid),
    .cmd_tiles     (walk_tiles),
    .cmd_update    (walk_update),
    .cmd_row       (walk_row),
    .cmd_col       (walk_col),
    .cmd_last      (walk_last),
    .cmd_beta      (walk_beta),
    .diff_amount   (diff_amount),
    .return_gather (return_gather),
    .return_update (return_update),
    .return_index  (return_index),
    .return_xbuf   (return_xbuf),
    .return_amount (return_amount),
    .df_valid      (df_valid_q),
    .df_index      (df_index_q),
    .up_valid      (up_valid_q)
  );

  // probe store and the probe path to the tiles
  logic [VECTOR_W-1:0] probe_lanes;
  logic [255:0] probe_tiles;
  logic [255:0] diff_tiles;
  logic [VECTOR_W-1:0] return_lanes;
  logic [VECTOR_W-1:0] ew_data_q;
  logic         word_read;
  logic         word_write;
  logic [5:0]   word_row;
  logic [3:0]   word_group;
  logic [127:0] word_wdata;
  logic [127:0] word_rdata;

  probe_store u_probe_store (
    .clk        (clk),
    .rst_n      (hub_rst_n),
    .test_mode  (test_mode),
    .vec_read   (read_valid),
    .vec_update (read_update),
    .vec_pair   (read_pair),
    .vec_group  (read_group),
    .vec_data   (probe_lanes),
    .product    (ew_data_q),
    .word_read  (word_read),
    .word_write (word_write),
    .word_row   (word_row),
    .word_group (word_group),
    .word_wdata (word_wdata),
    .word_rdata (word_rdata)
  );

  hub_probe_scale u_probe_scale (
    .clk    (clk),
    .amount (scale_amount),
    .update (scale_update),
    .alpha  (scale_alpha),
    .lanes  (probe_lanes),
    .tiles  (probe_tiles)
  );

  rotate_down #(
    .WIDTH (32)
  ) u_diff_rotate (
    .amount (diff_amount),
    .lanes  (df_data_q),
    .tiles  (diff_tiles)
  );

  rotate_up #(
    .WIDTH (32)
  ) u_return_rotate (
    .amount (return_amount),
    .tiles  (up_data_q),
    .lanes  (return_lanes)
  );

  // load and unload
  logic         xfer_cmd_valid;
  logic [1:0]   xfer_cmd_tile;
  logic [2:0]   xfer_cmd_op;
  logic [5:0]   xfer_cmd_col;
  logic [7:0]   xfer_cmd_row;
  logic         load_valid;
  logic [1:0]   load_tile;
  logic [127:0] load_data;

  xfer_ctrl u_xfer (
    .clk              (clk),
    .rst_n            (hub_rst_n),
    .test_mode        (test_mode),
    .run              (run),
    .target           (target),
    .load             (load),
    .unload           (unload),
    .run_next         (run_next),
    .load_next        (load_next),
    .load_done        (load_done),
    .unload_done      (unload_done),
    .position_quiet   (position_quiet),
    .sched_idle       (sched_idle),
    .walker_busy      (walker_busy),
    .xfer_request     (xfer_request),
    .busy             (xfer_busy),
    .objin_take_next  (objin_take_next),
    .objin_drain_next (objin_drain_next),
    .objin_valid      (objin_valid),
    .objin_pop        (objin_pop),
    .objin_data       (objin_word),
    .objin_taking     (objin_taking),
    .objin_captured   (objin_captured),
    .objin_quiet      (objin_quiet),
    .cmd_valid        (xfer_cmd_valid),
    .cmd_tile         (xfer_cmd_tile),
    .cmd_op           (xfer_cmd_op),
    .cmd_col          (xfer_cmd_col),
    .cmd_row          (xfer_cmd_row),
    .load_valid       (load_valid),
    .load_tile        (load_tile),
    .load_data        (load_data),
    .up_data          (up_data_q),
    .word_read        (word_read),
    .word_write       (word_write),
    .word_row         (word_row),
    .word_group       (word_group),
    .word_wdata       (word_wdata),
    .word_rdata       (word_rdata),
    .objout_tvalid    (objout_tvalid),
    .objout_tready    (objout_tready),
    .objout_tlast     (objout_tlast),
    .objout_tdata     (objout_tdata)
  );

  assign engine_idle = sched_idle && position_empty && !walker_busy;

  // object tiles with their hub output and input registers
  logic [2:0]  tile_dn_op [4];
  logic [5:0]  tile_dn_col [4];
  logic [7:0]  tile_dn_row [4];
  logic        tile_dn_last [4];
  logic [15:0] tile_dn_beta [4];
  logic [63:0] tile_dn_probe [4];
  logic [63:0] tile_dn_data [4];
  logic        tile_up_valid [4];
  logic [63:0] tile_up_data [4];
  logic        tile_up_done [4];

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [2:0]  dn_op_q;
    logic [5:0]  dn_col_q;
    logic [7:0]  dn_row_q;
    logic        dn_last_q;
    logic [15:0] dn_beta_q;
    logic [63:0] dn_probe_q;
    logic [63:0] dn_data_q;
    logic        up_valid;
    logic [63:0] up_data;
    logic        up_done;
    logic        up_valid_reg;
    logic [63:0] up_data_reg;
    logic        up_done_reg;
    logic        load_here;

    assign load_here = load_valid && load_tile == 2'(t);

    always_ff @(posedge clk) begin
      if (!hub_rst_n) begin
        dn_op_q <= OP_IDLE;
        dn_last_q <= 1'b0;
      end else begin
        if (walk_tiles[t]) begin
          dn_op_q <= walk_update ? OP_UPDATE : OP_GATHER;
        end else if (xfer_cmd_valid && xfer_cmd_tile == 2'(t)) begin
          dn_op_q <= xfer_cmd_op;
        end else begin
          dn_op_q <= OP_IDLE;
        end
        dn_last_q <= walk_tiles[t] && walk_last[t];
      end
    end

    always_ff @(posedge clk) begin
      dn_col_q <= walk_valid ? walk_col[6*t +: 6] : xfer_cmd_col;
      dn_row_q <= walk_valid ? walk_row : xfer_cmd_row;
      dn_beta_q <= walk_beta;
      dn_probe_q <= load_here ? load_data[63:0] : probe_tiles[64*t +: 64];
      dn_data_q <= load_here ? load_data[127:64] : diff_tiles[64*t +: 64];
    end

    assign tile_dn_op[t] = dn_op_q;
    assign tile_dn_col[t] = dn_col_q;
    assign tile_dn_row[t] = dn_row_q;
    assign tile_dn_last[t] = dn_last_q;
    assign tile_dn_beta[t] = dn_beta_q;
    assign tile_dn_probe[t] = dn_probe_q;
    assign tile_dn_data[t] = dn_data_q;
    assign up_valid = tile_up_valid[t];
    assign up_data = tile_up_data[t];
    assign up_done = tile_up_done[t];

    always_ff @(posedge clk) begin
      if (!hub_rst_n) begin
        up_valid_reg <= 1'b0;
        up_done_reg <= 1'b0;
      end else begin
        up_valid_reg <= up_valid;
        up_done_reg <= up_done;
      end
    end

    always_ff @(posedge clk) begin
      up_data_reg <= up_data;
    end

    assign up_valid_q[t] = up_valid_reg;
    assign up_done_q[t] = up_done_reg;
    assign up_data_q[64*t +: 64] = up_data_reg;
  end

  obj_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2:0]),
    .scan_out  (scan_out[2:0]),
    .dn_op     (tile_dn_op[0]),
    .dn_col    (tile_dn_col[0]),
    .dn_row    (tile_dn_row[0]),
    .dn_last   (tile_dn_last[0]),
    .dn_beta   (tile_dn_beta[0]),
    .dn_probe  (tile_dn_probe[0]),
    .dn_data   (tile_dn_data[0]),
    .up_valid  (tile_up_valid[0]),
    .up_data   (tile_up_data[0]),
    .up_done   (tile_up_done[0])
  );

  obj_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:3]),
    .scan_out  (scan_out[5:3]),
    .dn_op     (tile_dn_op[1]),
    .dn_col    (tile_dn_col[1]),
    .dn_row    (tile_dn_row[1]),
    .dn_last   (tile_dn_last[1]),
    .dn_beta   (tile_dn_beta[1]),
    .dn_probe  (tile_dn_probe[1]),
    .dn_data   (tile_dn_data[1]),
    .up_valid  (tile_up_valid[1]),
    .up_data   (tile_up_data[1]),
    .up_done   (tile_up_done[1])
  );

  obj_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[8:6]),
    .scan_out  (scan_out[8:6]),
    .dn_op     (tile_dn_op[2]),
    .dn_col    (tile_dn_col[2]),
    .dn_row    (tile_dn_row[2]),
    .dn_last   (tile_dn_last[2]),
    .dn_beta   (tile_dn_beta[2]),
    .dn_probe  (tile_dn_probe[2]),
    .dn_data   (tile_dn_data[2]),
    .up_valid  (tile_up_valid[2]),
    .up_data   (tile_up_data[2]),
    .up_done   (tile_up_done[2])
  );

  obj_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:9]),
    .scan_out  (scan_out[11:9]),
    .dn_op     (tile_dn_op[3]),
    .dn_col    (tile_dn_col[3]),
    .dn_row    (tile_dn_row[3]),
    .dn_last   (tile_dn_last[3]),
    .dn_beta   (tile_dn_beta[3]),
    .dn_probe  (tile_dn_probe[3]),
    .dn_data   (tile_dn_data[3]),
    .up_valid  (tile_up_valid[3]),
    .up_data   (tile_up_data[3]),
    .up_done   (tile_up_done[3])
  );

  // spectral partition with its hub output and input registers
  logic       ew_valid_q;
  logic [INDEX_W-1:0] ew_index_q;
  logic       ew_xbuf_q;
  logic       cfg_run_q;
  logic       cfg_cmd_valid_q;
  logic [1:0] cfg_cmd_pass_q;
  logic       cfg_cmd_xbuf_q;
  logic       cfg_cmd_rbuf_q;
  logic       cfg_amp_drop_q;
  logic       df_valid;
  logic [INDEX_W-1:0] df_index;
  logic [VECTOR_W-1:0] df_data;
  logic [1:0] df_amp_frames;
  logic       df_amp_error;

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      ew_valid_q <= 1'b0;
      cfg_run_q <= 1'b0;
      cfg_cmd_valid_q <= 1'b0;
      cfg_amp_drop_q <= 1'b0;
    end else begin
      ew_valid_q <= return_gather;
      cfg_run_q <= run_next;
      cfg_cmd_valid_q <= cmd_valid;
      cfg_amp_drop_q <= amp_drop;
    end
  end

  // the exit-wave register also carries G to the probe store during an update
  always_ff @(posedge clk) begin
    ew_index_q <= return_index;
    ew_xbuf_q <= return_xbuf;
    cfg_cmd_pass_q <= cmd_pass;
    cfg_cmd_xbuf_q <= cmd_xbuf;
    cfg_cmd_rbuf_q <= cmd_rbuf;
    if (return_gather || return_update) begin
      ew_data_q <= return_lanes;
    end
  end

  // amplitude register slice at the north pins
  //
  // The slice stands at the north end of the channel between the hub and
  // spectral. Driven straight from the pins, spectral's amplitude registers
  // had a window that the top could not meet at setup and hold together:
  // the pin paths pay the derate on the whole clock tree of the top and of
  // the partition. The ready is combinational from the slice's valid and
  // spectral's registered ready, so the slice passes one beat a cycle, and
  // held low until the cycle after the hub's reset ends.
  logic        amp_open_q;
  logic        amp_slice_valid_q;
  logic        amp_slice_last_q;
  logic [63:0] amp_slice_data_q;
  logic        spectral_amp_ready;
  logic        amp_slice_load;

  assign amp_slice_load = !amp_slice_valid_q || spectral_amp_ready;
  assign amp_ready = amp_open_q && amp_slice_load;

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      amp_open_q <= 1'b0;
      amp_slice_valid_q <= 1'b0;
    end else begin
      amp_open_q <= 1'b1;
      if (amp_slice_load) begin
        amp_slice_valid_q <= amp_valid && amp_open_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (amp_slice_load) begin
      amp_slice_last_q <= amp_last;
      amp_slice_data_q <= amp_data;
    end
  end

  spectral u_spectral (
    .clk           (clk),
    .rst_n         (spectral_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[24:12]),
    .scan_out      (scan_out[24:12]),
    .amp_valid     (amp_slice_valid_q),
    .amp_ready     (spectral_amp_ready),
    .amp_last      (amp_slice_last_q),
    .amp_data      (amp_slice_data_q),
    .ew_valid      (ew_valid_q),
    .ew_index      (ew_index_q),
    .ew_xbuf       (ew_xbuf_q),
    .ew_data       (ew_data_q),
    .cfg_run       (cfg_run_q),
    .cfg_cmd_valid (cfg_cmd_valid_q),
    .cfg_cmd_pass  (cfg_cmd_pass_q),
    .cfg_cmd_xbuf  (cfg_cmd_xbuf_q),
    .cfg_cmd_rbuf  (cfg_cmd_rbuf_q),
    .cfg_amp_drop  (cfg_amp_drop_q),
    .df_valid      (df_valid),
    .df_index      (df_index),
    .df_data       (df_data),
    .df_amp_frames (df_amp_frames),
    .df_amp_error  (df_amp_error)
  );

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      df_valid_q <= 1'b0;
      df_amp_frames_q <= '0;
      df_amp_error_q <= 1'b0;
    end else begin
      df_valid_q <= df_valid;
      df_amp_frames_q <= df_amp_frames;
      df_amp_error_q <= df_amp_error;
    end
  end

  always_ff @(posedge clk) begin
    df_index_q <= df_index;
    df_data_q <= df_data;
  end

  // hub and register port chains are stitched after synthesis
  assign scan_out[32:25] = '0;

endmodule
