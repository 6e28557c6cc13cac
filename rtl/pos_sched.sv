// Position scheduler. Positions wait in a queue, then one at a time in the
// head register, where out-of-range positions are dropped, sweep starts take
// their step factors and a position is held while it overlaps an unwritten
// update. A released position is gathered into the slot of its parity (X and
// R buffer alike), and the pass sequencer starts its F1, F2, I1 and I2 with
// the oldest slot first. Drops and F2 passes take amplitude frames in arrival
// order by ticket.
module pos_sched (
  input  logic clk,
  input  logic rst_n,

  input  logic pos_valid,
  output logic pos_ready,
  input  logic [31:0] pos_data,

  input  logic run,
  input  logic xfer_request,
  output logic idle,

  input  logic [15:0] alpha_next,
  input  logic [15:0] beta_next,
  input  logic factors_valid,
  output logic factors_take,

  output logic position_done,
  output logic position_dropped,
  output logic release_valid,
  output logic [15:0] release_cycles,

  output logic cmd_valid,
  output logic [1:0] cmd_pass,
  output logic cmd_xbuf,
  output logic cmd_rbuf,
  output logic amp_drop,
  input  logic [1:0] amp_frames,
  input  logic df_last,

  output logic gather_start,
  output logic [7:0] gather_x,
  output logic [7:0] gather_y,
  output logic gather_xbuf,
  input  logic gather_done,

  output logic update_start,
  output logic [7:0] update_x,
  output logic [7:0] update_y,
  output logic [15:0] update_alpha,
  output logic [15:0] update_beta,
  input  logic [3:0] tile_done
);

  import epie_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int PASS_CYCLES = VECTORS_PER_FRAME;
  localparam int BARRIER_CYCLES = PASS_CYCLES + SPECTRAL_I2_LATENCY;

  // F2 frees its frame a pass and its read delay (about SPECTRAL_I2_LATENCY
  // less 6) after its command, and the frame count comes back through two
  // registers. Drops and the next F2 wait this long so that amp_frames no
  // longer counts the frame in use.
  localparam int FRAME_HOLD = PASS_CYCLES + SPECTRAL_I2_LATENCY + 80;
  localparam int GAP_W = $clog2(PASS_CYCLES);
  localparam int BARRIER_W = $clog2(BARRIER_CYCLES);
  localparam int FRAME_W = $clog2(FRAME_HOLD + 1);
  localparam int DROP_SETTLE = 8;

  // df_last is seen three cycles after the last I2 vector left the FFT
  localparam int RELEASE_OFFSET = 3;

  typedef enum logic [2:0] {
    STAGE_GATHER,
    STAGE_READY,
    STAGE_F1,
    STAGE_F2,
    STAGE_I1,
    STAGE_UPDATE
  } stage_t;

  // Patches overlap when both offsets differ by less than 64
  function automatic logic near(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    near = (difference[8:6] == 3'b000) | ((difference[8:6] == 3'b111) & (difference[5:0] != 6'd0));
  endfunction

  // Queue
  logic queue_push;
  logic queue_pop;
  logic queue_empty;
  logic queue_full;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic [17:0] queue_data;
  logic ready_enable;

  // Head
  logic head_valid;
  logic [7:0] head_x;
  logic [7:0] head_y;
  logic head_start;
  logic head_last;
  logic head_out;
  logic [1:0] head_overlap;
  logic head_factored;
  logic head_held;
  logic head_clear;

  logic need_factors;
  logic drop_now;
  logic take_now;
  logic check_now;
  logic gather_now;
  logic handover;
  logic run_q;
  logic stop_last;
  logic hold;
  logic release_now;

  // Batch and sweep state
  logic pending_start;
  logic after_last;
  logic parity;
  logic newest;
  logic gather_busy;
  logic done_pointer;
  logic [15:0] current_alpha;
  logic [15:0] current_beta;

  // Slots, one per X and R buffer
  logic [1:0] slot_valid;
  logic [7:0] slot_x [2];
  logic [7:0] slot_y [2];
  logic [15:0] slot_alpha [2];
  logic [15:0] slot_beta [2];
  logic [1:0] slot_last;
  logic [2:0] slot_ticket [2];
  stage_t slot_stage [2];
  logic [3:0] slot_done [2];
  logic [1:0] written;

  // Frame order
  logic [2:0] ticket_next;
  logic [2:0] serve;
  logic [1:0] drop_count;
  logic [2:0] drop_ticket [2];
  logic drop_full;
  logic drop_issue;
  logic [FRAME_W-1:0] frame_wait;
  logic frame_ok;

  // Pass sequencer
  logic [GAP_W-1:0] gap_wait;
  logic [BARRIER_W-1:0] barrier_wait;
  logic barrier_slot;
  logic i1_due;
  logic i1_slot;
  logic [1:0] barrier_on;
  logic [1:0] gate;
  logic [1:0] issue_ok;
  logic issue;
  logic issue_slot;
  logic [1:0] issue_pass;
  logic [15:0] release_count;

  // Queue. The inlet drains the pins while RUN is clear, so every position
  // that reaches us was accepted and is kept whatever RUN is now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
    end
  end

  assign pos_ready = ready_enable & ~xfer_request & ~queue_full;
  assign queue_push = pos_valid & pos_ready;
  assign queue_pop = ~head_valid & ~queue_empty;

  hub_fifo #(
    .WIDTH(18),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data(pos_data[17:0]),
    .pop(queue_pop),
    .head(queue_data),
    .empty(queue_empty),
    .count(queue_count)
  );

  assign queue_full = (queue_count == ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH));

  // Head decisions
  assign newest = ~parity;
  assign need_factors = (head_start | pending_start) & ~head_factored;
  assign drop_now = head_valid & head_out & ~drop_full;
  assign take_now = head_valid & ~head_out & need_factors & factors_valid;
  assign check_now = head_valid & ~head_out & ~need_factors & ~head_clear;
  assign gather_now = head_valid & head_clear & ~slot_valid[parity] & ~gather_busy;
  assign handover = drop_now & head_last & slot_valid[newest] & (slot_stage[newest] != STAGE_UPDATE);

  // With RUN clear or a transfer waiting, no position can follow the newest
  // one, so it takes the last flag and finishes. The inlet's pin register may
  // still hold a position in the first cycle after RUN falls, so a cleared
  // RUN counts from the second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign stop_last = (xfer_request | (~run & ~run_q)) & ~pos_valid & queue_empty & ~head_valid
                   & slot_valid[newest] & ~slot_last[newest] & (slot_stage[newest] != STAGE_UPDATE);

  // An update counts as written in the cycle its last tile_done arrives
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      written[s] = slot_valid[s] & (slot_stage[s] == STAGE_UPDATE) & (done_pointer == s[0]) & (&(slot_done[s] | tile_done));
    end
  end

  assign hold = |(slot_valid & ~written & (head_overlap | {2{after_last}}));
  assign release_now = check_now & ~hold & head_held;

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_start <= 1'b0;
      head_last <= 1'b0;
      head_out <= 1'b0;
      head_overlap <= 2'b00;
      head_factored <= 1'b0;
      head_held <= 1'b0;
      head_clear <= 1'b0;
    end else if (queue_pop) begin
      head_valid <= 1'b1;
      head_start <= queue_data[16];
      head_last <= queue_data[17];
      head_out <= (queue_data[7:0] > 8'd192) | (queue_data[15:8] > 8'd192);
      for (int s = 0; s < 2; s++) begin
        head_overlap[s] <= slot_valid[s] & near(queue_data[7:0], slot_x[s]) & near(queue_data[15:8], slot_y[s]);
      end
      head_factored <= 1'b0;
      head_held <= 1'b0;
      head_clear <= 1'b0;
    end else if (drop_now || gather_now) begin
      head_valid <= 1'b0;
    end else if (take_now) begin
      head_factored <= 1'b1;
    end else if (check_now) begin
      head_held <= hold;
      head_clear <= ~hold;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_x <= queue_data[7:0];
      head_y <= queue_data[15:8];
    end
  end

  // Flags handed on by dropped positions or a stop, and the step factors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_start <= 1'b0;
      after_last <= 1'b0;
      current_alpha <= 16'd0;
      current_beta <= 16'd0;
    end else begin
      if (drop_now && head_start) begin
        pending_start <= 1'b1;
      end else if (take_now) begin
        pending_start <= 1'b0;
      end
      if (gather_now) begin
        after_last <= head_last;
      end else if (handover || stop_last) begin
        after_last <= 1'b1;
      end
      if (take_now) begin
        current_alpha <= alpha_next;
        current_beta <= beta_next;
      end
    end
  end

  // Gather engine and slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      gather_busy <= 1'b0;
      done_pointer <= 1'b0;
    end else begin
      if (gather_now) begin
        parity <= ~parity;
      end
      if (gather_now) begin
        gather_busy <= 1'b1;
      end else if (gather_done) begin
        gather_busy <= 1'b0;
      end
      if (written[done_pointer]) begin
        done_pointer <= ~done_pointer;
      end
    end
  end

  // Pass choice: a forced I1, else the oldest slot that may go
  assign frame_ok = (frame_wait == '0) & (amp_frames != 2'd0);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      barrier_on[s] = (barrier_wait != '0) & (barrier_slot == s[0]);
      gate[s] = slot_last[s];
      if (slot_valid[1-s] && slot_stage[1-s] != STAGE_GATHER && slot_stage[1-s] != STAGE_READY) begin
        gate[s] = 1'b1;
      end
      if (head_valid && !head_out && parity != s[0] && head_overlap[s]) begin
        gate[s] = 1'b1;
      end
      case (slot_stage[s])
        STAGE_READY: issue_ok[s] = slot_valid[s];
        STAGE_F1: issue_ok[s] = slot_valid[s] & ~barrier_on[s] & frame_ok & (slot_ticket[s] == serve);
        STAGE_I1: issue_ok[s] = slot_valid[s] & ~barrier_on[s] & (done_pointer == s[0]) & gate[s];
        default: issue_ok[s] = 1'b0;
      endcase
    end
  end

  assign issue = (gap_wait == '0) & (i1_due | (|issue_ok));

  always_comb begin
    if (i1_due) begin
      issue_slot = i1_slot;
    end else if (issue_ok[done_pointer]) begin
      issue_slot = done_pointer;
    end else begin
      issue_slot = ~done_pointer;
    end
    if (i1_due) begin
      issue_pass = PASS_I1;
    end else begin
      case (slot_stage[issue_slot])
        STAGE_READY: issue_pass = PASS_F1;
        STAGE_F1: issue_pass = PASS_F2;
        default: issue_pass = PASS_I2;
      endcase
    end
  end

  // Pass timers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_wait <= '0;
      barrier_wait <= '0;
      barrier_slot <= 1'b0;
      i1_due <= 1'b0;
      i1_slot <= 1'b0;
    end else begin
      if (issue) begin
        gap_wait <= GAP_W'(PASS_CYCLES - 1);
      end else if (gap_wait != '0) begin
        gap_wait <= gap_wait - 1'b1;
      end
      if (issue && (issue_pass == PASS_F1 || issue_pass == PASS_I1)) begin
        barrier_wait <= BARRIER_W'(BARRIER_CYCLES - 1);
        barrier_slot <= issue_slot;
      end else if (barrier_wait != '0) begin
        barrier_wait <= barrier_wait - 1'b1;
      end
      if (issue && issue_pass == PASS_F2) begin
        i1_due <= 1'b1;
        i1_slot <= issue_slot;
      end else if (issue && issue_pass == PASS_I1) begin
        i1_due <= 1'b0;
      end
    end
  end

  // Amplitude frames: drops wait for their turn like F2 does
  assign drop_full = (drop_count == 2'd2);
  assign drop_issue = (drop_count != 2'd0) & (drop_ticket[0] == serve) & frame_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_next <= 3'd0;
      serve <= 3'd0;
      drop_count <= 2'd0;
      drop_ticket[0] <= 3'd0;
      drop_ticket[1] <= 3'd0;
      frame_wait <= '0;
    end else begin
      if (drop_now || gather_now) begin
        ticket_next <= ticket_next + 1'b1;
      end
      if (drop_issue || (issue && issue_pass == PASS_F2)) begin
        serve <= serve + 1'b1;
      end
      if (drop_now && !drop_issue) begin
        drop_count <= drop_count + 1'b1;
        if (drop_count == 2'd0) begin
          drop_ticket[0] <= ticket_next;
        end else begin
          drop_ticket[1] <= ticket_next;
        end
      end else if (drop_issue && !drop_now) begin
        drop_count <= drop_count - 1'b1;
        drop_ticket[0] <= drop_ticket[1];
      end else if (drop_issue && drop_now) begin
        drop_ticket[0] <= ticket_next;
      end
      if (drop_issue) begin
        frame_wait <= FRAME_W'(DROP_SETTLE);
      end else if (issue && issue_pass == PASS_F2) begin
        frame_wait <= FRAME_W'(FRAME_HOLD);
      end else if (frame_wait != '0) begin
        frame_wait <= frame_wait - 1'b1;
      end
    end
  end

  // Slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_last <= 2'b00;
      for (int s = 0; s < 2; s++) begin
        slot_stage[s] <= STAGE_GATHER;
        slot_done[s] <= 4'd0;
        slot_ticket[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (gather_now && parity == s[0]) begin
          slot_valid[s] <= 1'b1;
          slot_last[s] <= head_last;
          slot_ticket[s] <= ticket_next;
          slot_stage[s] <= STAGE_GATHER;
          slot_done[s] <= 4'd0;
        end else begin
          if (gather_done && newest == s[0]) begin
            slot_stage[s] <= STAGE_READY;
          end
          if (issue && issue_slot == s[0]) begin
            case (issue_pass)
              PASS_F1: slot_stage[s] <= STAGE_F1;
              PASS_F2: slot_stage[s] <= STAGE_F2;
              PASS_I1: slot_stage[s] <= STAGE_I1;
              default: slot_stage[s] <= STAGE_UPDATE;
            endcase
          end
          if ((handover || stop_last) && newest == s[0]) begin
            slot_last[s] <= 1'b1;
          end
          if (done_pointer == s[0]) begin
            slot_done[s] <= slot_done[s] | tile_done;
          end
          if (written[s]) begin
            slot_valid[s] <= 1'b0;
            slot_last[s] <= 1'b0;
            slot_done[s] <= 4'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (gather_now && parity == s[0]) begin
        slot_x[s] <= head_x;
        slot_y[s] <= head_y;
        slot_alpha[s] <= current_alpha;
        slot_beta[s] <= current_beta;
      end
    end
  end

  // Release counter, in cycles since the last I2 vector left the FFT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= 16'hffff;
    end else if (df_last) begin
      release_count <= 16'(RELEASE_OFFSET + 2);
    end else if (release_count != 16'hffff) begin
      release_count <= release_count + 1'b1;
    end
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_pass <= PASS_F1;
      cmd_xbuf <= 1'b0;
      cmd_rbuf <= 1'b0;
      amp_drop <= 1'b0;
      gather_start <= 1'b0;
      gather_xbuf <= 1'b0;
      update_start <= 1'b0;
      factors_take <= 1'b0;
      position_done <= 1'b0;
      position_dropped <= 1'b0;
      release_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      cmd_valid <= issue;
      if (issue) begin
        cmd_pass <= issue_pass;
        cmd_xbuf <= issue_slot;
        cmd_rbuf <= issue_slot;
      end
      amp_drop <= drop_issue;
      gather_start <= gather_now;
      if (gather_now) begin
        gather_xbuf <= parity;
      end
      update_start <= issue & (issue_pass == PASS_I2);
      factors_take <= take_now;
      position_done <= |written;
      position_dropped <= drop_now;
      release_valid <= release_now;
      idle <= ~queue_push & queue_empty & ~head_valid & ~(|slot_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (gather_now) begin
      gather_x <= head_x;
      gather_y <= head_y;
    end
    if (issue && issue_pass == PASS_I2) begin
      update_x <= slot_x[issue_slot];
      update_y <= slot_y[issue_slot];
      update_alpha <= slot_alpha[issue_slot];
      update_beta <= slot_beta[issue_slot];
    end
    if (release_now) begin
      release_cycles <= release_count;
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

  // Inputs that no state expects
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (tile_done == 4'd0 || (slot_valid[done_pointer] && slot_stage[done_pointer] == STAGE_UPDATE))
        else $error("tile_done with no update in flight");
      assert (!gather_done || gather_busy)
        else $error("gather_done with no gather in flight");
    end
  end

endmodule
