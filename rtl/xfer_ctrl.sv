// Object and probe load and unload over the object streams
//
// A transfer starts once the scheduler has been asked to hold positions and
// reports idle. A load pops one beat a cycle: an object beat becomes a load
// command to tile x % 4 with its data three cycles later, a probe beat is
// written into the probe store at once. An unload issues one read a cycle
// while the output FIFO has a free entry for every read in flight; tile words
// come back in two halves 11 and 12 cycles after the command is issued.
module xfer_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // control register, now and after this cycle
  input  logic         run,
  input  logic         target,
  input  logic         load,
  input  logic         unload,
  input  logic         run_next,
  input  logic         load_next,
  output logic         load_done,
  output logic         unload_done,

  // position side
  input  logic         position_quiet,
  input  logic         sched_idle,
  input  logic         walker_busy,
  output logic         xfer_request,
  output logic         busy,

  // load stream behind its pin register
  output logic         objin_take_next,
  output logic         objin_drain_next,
  input  logic         objin_valid,
  output logic         objin_pop,
  input  logic [127:0] objin_data,
  input  logic         objin_taking,
  input  logic         objin_captured,
  input  logic         objin_quiet,

  // tile commands, into the hub output registers
  output logic         cmd_valid,
  output logic [1:0]   cmd_tile,
  output logic [2:0]   cmd_op,
  output logic [5:0]   cmd_col,
  output logic [7:0]   cmd_row,
  output logic         load_valid,
  output logic [1:0]   load_tile,
  output logic [127:0] load_data,

  // tile results from the hub input registers
  input  logic [255:0] up_data,

  // probe word port
  output logic         word_read,
  output logic         word_write,
  output logic [5:0]   word_row,
  output logic [3:0]   word_group,
  output logic [127:0] word_wdata,
  input  logic [127:0] word_rdata,

  // unload stream
  output logic         objout_tvalid,
  input  logic         objout_tready,
  output logic         objout_tlast,
  output logic [127:0] objout_tdata
);

  import epie_pkg::*;

  localparam int OBJECT_BEATS = 16384;
  localparam int PROBE_BEATS = 1024;
  localparam int OUT_DEPTH = 16;
  localparam int OUT_SLOTS = OUT_DEPTH + 2;
  localparam int TILE_RETURN = TILE_UP_LATENCY + 2;
  localparam int PROBE_RETURN = 2;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_LOAD,
    XFER_UNLOAD
  } phase_t;

  phase_t      phase;
  logic        probe_target;
  logic        stopping;
  logic [1:0]  request_age;
  logic        start_ok;
  logic        start_load;
  logic        start_unload;
  logic [14:0] last_beat;
  logic [14:0] accepted;
  logic [14:0] accepted_next;
  logic [14:0] beat;
  logic        load_pop;
  logic        unload_issue;
  logic [4:0]  occupancy;
  logic        flush_next;
  logic        return_push;
  logic [128:0] return_word;
  logic        flush;
  logic        fifo_empty;
  logic [128:0] fifo_head;
  logic        out_pop;
  logic        delivered;
  logic        spare_valid;
  logic        spare_last;
  logic [127:0] spare_data;
  logic [2:0]  load_tag;

  // ask the scheduler to hold positions once the position inlet is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_request <= 1'b0;
      request_age <= '0;
    end else begin
      xfer_request <= (load | unload) & position_quiet;
      if (!xfer_request) begin
        request_age <= '0;
      end else if (request_age != 2'd3) begin
        request_age <= request_age + 1'b1;
      end
    end
  end

  // the idle flag may lag a position taken just before the request rose
  assign start_ok = run && request_age == 2'd3 && sched_idle && !walker_busy;
  assign start_unload = phase == XFER_IDLE && start_ok && unload && !unload_done;
  assign start_load = phase == XFER_IDLE && start_ok && load && !load_done && !start_unload
                   && objin_quiet && !objin_valid;

  assign last_beat = probe_target ? 15'(PROBE_BEATS - 1) : 15'(OBJECT_BEATS - 1);

  // phase and beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= XFER_IDLE;
      stopping <= 1'b0;
      load_done <= 1'b0;
      unload_done <= 1'b0;
    end else begin
      case (phase)
        XFER_IDLE: begin
          stopping <= 1'b0;
          if (start_unload) begin
            phase <= XFER_UNLOAD;
          end else if (start_load) begin
            phase <= XFER_LOAD;
          end
        end

        XFER_LOAD: begin
          if (!(run && load)) begin
            stopping <= 1'b1;
          end
          if (load_pop && beat == last_beat) begin
            phase <= XFER_IDLE;
            load_done <= 1'b1;
          end else if ((stopping || !(run && load)) && objin_quiet && !objin_valid) begin
            phase <= XFER_IDLE;
          end
        end

        XFER_UNLOAD: begin
          if (flush) begin
            stopping <= 1'b1;
          end
          if (flush || stopping) begin
            if (!objout_tvalid || delivered) begin
              phase <= XFER_IDLE;
            end
          end else if (delivered && objout_tlast) begin
            phase <= XFER_IDLE;
            unload_done <= 1'b1;
          end
        end

        default: begin
          phase <= XFER_IDLE;
        end
      endcase

      if (!load) begin
        load_done <= 1'b0;
      end
      if (!unload) begin
        unload_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_unload || start_load) begin
      probe_target <= target;
      beat <= '0;
      accepted <= '0;
    end else begin
      if (load_pop || unload_issue) begin
        beat <= beat + 1'b1;
      end
      accepted <= accepted_next;
    end
  end

  // load stream: stop taking once the last beat may have been accepted
  assign accepted_next = accepted + 15'(objin_captured);
  assign objin_drain_next = !run_next;
  assign objin_take_next = run_next && load_next && phase == XFER_LOAD && !stopping
                        && (accepted_next + 15'(objin_taking)) <= last_beat;

  assign load_pop = phase == XFER_LOAD && objin_valid;
  assign objin_pop = load_pop;

  // Unload reads while every word in flight has a place in the FIFO or the
  // output stage. A stopped unload is flushed in the next cycle, but a beat
  // already on objout_tvalid stays there until it is taken, and the unload
  // phase ends then.
  assign flush_next = phase == XFER_UNLOAD && !stopping && !(run && unload);
  assign unload_issue = phase == XFER_UNLOAD && !stopping && !flush_next && !flush && beat <= last_beat
                     && occupancy < 5'(OUT_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_next && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (flush) begin
      occupancy <= 5'(objout_tvalid && !delivered);
    end else begin
      occupancy <= occupancy + 5'(unload_issue) - 5'(delivered);
    end
  end

  // tile commands
  assign cmd_valid = (load_pop || unload_issue) && !probe_target;
  assign cmd_tile = beat[1:0];
  assign cmd_op = load_pop ? OP_LOAD : OP_UNLOAD;
  assign cmd_col = beat[7:2];
  assign cmd_row = {beat[13:8], 2'b00};

  // object data three cycles behind its command
  hub_delay #(
    .WIDTH (3),
    .DEPTH (TILE_DATA_DELAY),
    .CLEAR (1'b1)
  ) u_load_tag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({load_pop & !probe_target, beat[1:0]}),
    .q     (load_tag)
  );

  hub_delay #(
    .WIDTH (128),
    .DEPTH (TILE_DATA_DELAY)
  ) u_load_data (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (objin_data),
    .q     (load_data)
  );

  assign load_valid = load_tag[2];
  assign load_tile = load_tag[1:0];

  // probe word port
  assign word_read = unload_issue && probe_target;
  assign word_write = load_pop && probe_target;
  assign word_row = beat[9:4];
  assign word_group = beat[3:0];
  assign word_wdata = objin_data;

  // returns: tile rows 0 and 1 first, rows 2 and 3 a cycle later
  logic [3:0]  tile_tag;
  logic [1:0]  probe_tag;
  logic        half_valid;
  logic [1:0]  half_tile;
  logic        half_last;
  logic [63:0] half_data;

  hub_delay #(
    .WIDTH (4),
    .DEPTH (TILE_RETURN),
    .CLEAR (1'b1)
  ) u_tile_tag (
    .clk   (clk),
    .rst_n (rst_n && !flush),
    .d     ({unload_issue & !probe_target, beat[1:0], beat == last_beat}),
    .q     (tile_tag)
  );

  hub_delay #(
    .WIDTH (2),
    .DEPTH (PROBE_RETURN),
    .CLEAR (1'b1)
  ) u_probe_tag (
    .clk   (clk),
    .rst_n (rst_n && !flush),
    .d     ({unload_issue & probe_target, beat == last_beat}),
    .q     (probe_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= tile_tag[3];
    end
  end

  always_ff @(posedge clk) begin
    half_tile <= tile_tag[2:1];
    half_last <= tile_tag[0];
    half_data <= up_data[64*tile_tag[2:1] +: 64];
  end

  assign return_push = half_valid || probe_tag[1];
  assign return_word = half_valid ? {half_last, up_data[64*half_tile +: 64], half_data}
                                  : {probe_tag[0], word_rdata};

  // unload FIFO and a two-word output stage
  hub_fifo #(
    .WIDTH (129),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n && !flush),
    .push      (return_push),
    .push_data (return_word),
    .pop       (out_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .count     ()
  );

  // The FIFO moves a word into the stage whenever the spare slot is free, so
  // objout_tready only steers the stage registers and never the FIFO.
  assign delivered = objout_tvalid && objout_tready;
  assign out_pop = !spare_valid && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      objout_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      objout_tvalid <= objout_tvalid && !delivered;
      spare_valid <= 1'b0;
    end else begin
      if (!objout_tvalid || delivered) begin
        objout_tvalid <= (spare_valid || out_pop) && !flush_next;
        spare_valid <= 1'b0;
      end else if (out_pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // objout_tlast is reset and only takes a head that is popped, since the
  // FIFO's storage is not reset and tlast must be known while tvalid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      objout_tlast <= 1'b0;
    end else if (!objout_tvalid || delivered) begin
      objout_tlast <= spare_valid ? spare_last : out_pop && fifo_head[128];
    end
  end

  // The data register's clock is gated by the stage's load enable, so that
  // objout_tready drives one enable pin, not the enable muxes of 128
  // registers across the south edge; test_mode holds the gate open for scan.
  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (!objout_tvalid || objout_tready),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  always_ff @(posedge out_clk) begin
    objout_tdata <= spare_valid ? spare_data : fifo_head[127:0];
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      spare_last <= fifo_head[128];
      spare_data <= fifo_head[127:0];
    end
  end

  // busy until the last object word has left for its tile
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (phase == XFER_LOAD) begin
      settle <= 2'd3;
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  assign busy = phase != XFER_IDLE || settle != '0;

endmodule
