// Top-level testbench of the ePIE engine
`timescale 1ns/1ps

module epie_tb;

  localparam int ObjectBeats   = 16384;
  localparam int ProbeBeats    = 1024;
  localparam int FrameBeats    = 1024;
  localparam int MaxPositions  = 1024;
  localparam int MaxAmpBeats   = 65536;
  localparam int MaxFactorSets = 256;

  localparam logic [11:0] RegId               = 12'h000;
  localparam logic [11:0] RegLanes            = 12'h004;
  localparam logic [11:0] RegCtrl             = 12'h008;
  localparam logic [11:0] RegStatus           = 12'h00C;
  localparam logic [11:0] RegAlphaNext        = 12'h010;
  localparam logic [11:0] RegBetaNext         = 12'h014;
  localparam logic [11:0] RegFactorsValid     = 12'h018;
  localparam logic [11:0] RegPositionsDone    = 12'h01C;
  localparam logic [11:0] RegPositionsDropped = 12'h020;
  localparam logic [11:0] RegAmpErrors        = 12'h024;
  localparam logic [11:0] RegReleaseLast      = 12'h028;
  localparam logic [11:0] RegReleaseMax       = 12'h02C;
  localparam logic [11:0] RegPositionPeriod   = 12'h030;
  localparam logic [11:0] RegUnlisted         = 12'h040;

  localparam logic [31:0] CtrlRun    = 32'h1;
  localparam logic [31:0] CtrlTarget = 32'h2;
  localparam logic [31:0] CtrlLoad   = 32'h4;
  localparam logic [31:0] CtrlUnload = 32'h8;

  localparam int StatusIdle       = 0;
  localparam int StatusLoadDone   = 1;
  localparam int StatusUnloadDone = 2;

  localparam logic [31:0] EngineId    = 32'h4550_4945;
  localparam int          EngineLanes = 4;
  localparam int          ReleaseMaxCycles = 16;

  localparam int CoreResetCycles = 32;
  localparam int RegTimeout      = 400;
  localparam int ReportLimit     = 40;

  // Source rates in percent of idle cycles
  localparam int AmpGap    = 10;
  localparam int PosGap    = 25;
  localparam int LoadGap   = 8;
  localparam int UnloadGap = 8;

  // Engine ports
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [32:0]  scan_in;
  logic [32:0]  scan_out;
  logic         amp_valid;
  logic         amp_ready;
  logic         amp_last;
  logic [63:0]  amp_data;
  logic         pos_valid;
  logic         pos_ready;
  logic [31:0]  pos_data;
  logic         objin_tvalid;
  logic         objin_tready;
  logic         objin_tlast;
  logic [127:0] objin_tdata;
  logic         objout_tvalid;
  logic         objout_tready;
  logic         objout_tlast;
  logic [127:0] objout_tdata;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  epie_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .amp_valid     (amp_valid),
    .amp_ready     (amp_ready),
    .amp_last      (amp_last),
    .amp_data      (amp_data),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_data      (pos_data),
    .objin_tvalid  (objin_tvalid),
    .objin_tready  (objin_tready),
    .objin_tlast   (objin_tlast),
    .objin_tdata   (objin_tdata),
    .objout_tvalid (objout_tvalid),
    .objout_tready (objout_tready),
    .objout_tlast  (objout_tlast),
    .objout_tdata  (objout_tdata),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  bit          drain_expected;
  int unsigned protocol_violations;

  epie_tb_monitor monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .amp_ready      (amp_ready),
    .pos_ready      (pos_ready),
    .objin_tready   (objin_tready),
    .objout_tvalid  (objout_tvalid),
    .objout_tready  (objout_tready),
    .objout_tlast   (objout_tlast),
    .objout_tdata   (objout_tdata),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .drain_expected (drain_expected),
    .violations     (protocol_violations)
  );

  // Case data
  string        test_name;
  string        case_dir;
  logic [31:0]  meta [8];
  logic [31:0]  position_words [MaxPositions];
  logic [67:0]  amplitude_beats [MaxAmpBeats];
  logic [31:0]  factor_sets [MaxFactorSets];
  logic [127:0] load_words [ObjectBeats];
  logic [127:0] expected_words [ObjectBeats];
  logic [127:0] received_words [ObjectBeats];

  int position_count;
  int amplitude_count;
  int factor_count;
  int expect_done;
  int expect_dropped;
  int expect_amp_errors;
  bit check_object;
  bit check_probe;

  // Source and sink state
  bit amp_enable;
  bit amp_loop;
  bit amp_stop_at_frame;
  int amp_next;
  int amp_total;
  int amp_accepted;
  int amp_frames;
  int amp_frame_beats;
  int amp_gap;

  bit pos_enable;
  bit pos_loop;
  int pos_next;
  int pos_total;
  int pos_accepted;
  int pos_gap;

  bit load_enable;
  bit load_guard;
  int load_next;
  int load_total;
  int load_accepted;

  bit unload_active;
  bit unload_hold;
  int unload_total;
  int unload_received;
  int unload_tlast_errors;

  // Host state
  bit          reg_lock;
  int unsigned reg_accesses;
  logic [31:0] ctrl_written;
  logic [31:0] alpha_written;
  logic [31:0] beta_written;
  bit          service_stop;
  bit          service_loop;
  bit          service_running;
  int          sets_written;
  int          sets_taken;

  logic [31:0] last_status;
  logic [31:0] last_done;
  logic [31:0] last_dropped;
  logic [31:0] release_last;
  logic [31:0] release_max;
  logic [31:0] position_period;
  logic [31:0] lanes;

  int unsigned errors;
  int unsigned cycle;
  int unsigned cycle_budget;
  string       phase;

  // Both resets fall 0.1 ns after time 0, ahead of the first clock edge, so
  // that the reset synchronizers see a falling edge and assert at once.
  // Held only from the first falling clock edge, they let the first rising
  // edge see a randomly initialized design with its synchronizers released.
  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // Clocks
  real clk_period_ns;

  initial begin
    clk = 1'b0;
    clk_period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("[%0t] ERROR in %s: %s", $time, phase, message);
    end
  endfunction

  task automatic show_state();
    $display("state: test %s, phase %s, cycle %0d of %0d", test_name, phase, cycle, cycle_budget);
    $display("  positions accepted %0d of %0d, amplitude beats %0d of %0d (%0d frames)",
             pos_accepted, pos_total, amp_accepted, amp_total, amp_frames);
    $display("  load beats %0d of %0d, unload beats %0d of %0d, factor sets written %0d taken %0d",
             load_accepted, load_total, unload_received, unload_total, sets_written, sets_taken);
    $display("  last STATUS %h, POSITIONS_DONE %0d, POSITIONS_DROPPED %0d",
             last_status, last_done, last_dropped);
    $display("  rst_n %b reg_rst_n %b reg_req %b reg_ack %b amp %b%b pos %b%b objin %b%b objout %b%b",
             rst_n, reg_rst_n, reg_req, reg_ack, amp_valid, amp_ready, pos_valid, pos_ready,
             objin_tvalid, objin_tready, objout_tvalid, objout_tready);
  endtask

  task automatic abort(string message);
    $display("[%0t] FATAL in %s: %s", $time, phase, message);
    show_state();
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic finish_run();
    phase = "end";
    repeat (8) @(posedge clk);
    if (errors == 0 && protocol_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d protocol violations", errors, protocol_violations);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle_budget != 0 && cycle > cycle_budget) begin
      abort("watchdog: cycle budget used up");
    end
  end

  // Random gaps, one generator a source
  localparam int RandomAmp    = 0;
  localparam int RandomPos    = 1;
  localparam int RandomLoad   = 2;
  localparam int RandomUnload = 3;

  int unsigned random_state [4];

  function automatic int unsigned xorshift(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic bit take_gap(int source, int percent);
    random_state[source] = xorshift(random_state[source]);
    return (random_state[source] % 100) < percent;
  endfunction

  function automatic logic [127:0] pattern_word(int unsigned salt, int beat);
    int unsigned state;
    logic [127:0] word;
    state = salt ^ (beat * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (state == 0) state = 1;
    for (int part = 0; part < 4; part++) begin
      state = xorshift(state);
      word[32 * part +: 32] = state;
    end
    return word;
  endfunction

  // Amplitude source
  always @(posedge clk) begin
    if (amp_valid === 1'b1 && amp_ready === 1'b1) begin
      amp_accepted++;
      amp_frame_beats++;
      if (amp_last === 1'b1) begin
        amp_frames++;
        amp_frame_beats = 0;
        if (amp_stop_at_frame) amp_enable = 1'b0;
      end
    end
    if (amp_valid !== 1'b1 || amp_ready === 1'b1) begin
      if (amp_enable && amp_next < amp_total && !take_gap(RandomAmp, amp_gap)) begin
        amp_valid <= 1'b1;
        amp_last  <= amplitude_beats[amp_next][64];
        amp_data  <= amplitude_beats[amp_next][63:0];
        amp_next++;
        if (amp_loop && amp_next == amp_total) amp_next = 0;
      end else begin
        amp_valid <= 1'b0;
      end
    end
  end

  // Position source
  always @(posedge clk) begin
    if (pos_valid === 1'b1 && pos_ready === 1'b1) begin
      pos_accepted++;
    end
    if (pos_valid !== 1'b1 || pos_ready === 1'b1) begin
      if (pos_enable && pos_next < pos_total && !take_gap(RandomPos, pos_gap)) begin
        pos_valid <= 1'b1;
        pos_data  <= position_words[pos_next];
        pos_next++;
        if (pos_loop && pos_next == pos_total) pos_next = 0;
      end else begin
        pos_valid <= 1'b0;
      end
    end
  end

  // Load source. Past the end of the transfer it offers filler beats, which
  // the engine must refuse until CTRL.LOAD is cleared.
  always @(posedge clk) begin
    if (objin_tvalid === 1'b1 && objin_tready === 1'b1) begin
      load_accepted++;
      if (load_guard && rst_n === 1'b1 && load_accepted > load_total) begin
        fail($sformatf("load took beat %0d of a %0d-beat transfer", load_accepted, load_total));
      end
    end
    if (!load_enable) begin
      objin_tvalid <= 1'b0;
    end else if (objin_tvalid !== 1'b1 || objin_tready === 1'b1) begin
      if (take_gap(RandomLoad, LoadGap)) begin
        objin_tvalid <= 1'b0;
      end else begin
        objin_tvalid <= 1'b1;
        if (load_next < load_total) begin
          objin_tdata <= load_words[load_next];
          objin_tlast <= (load_next == load_total - 1);
        end else begin
          objin_tdata <= {4{32'hF111_E500}} ^ 128'(load_next);
          objin_tlast <= 1'b0;
        end
        load_next++;
      end
    end
  end

  // Unload sink
  always @(posedge clk) begin
    if (rst_n === 1'b1 && objout_tvalid === 1'b1 && objout_tready === 1'b1) begin
      if (!unload_active || unload_received >= unload_total) begin
        fail($sformatf("unexpected unload beat %h", objout_tdata));
      end else begin
        received_words[unload_received] = objout_tdata;
        if (objout_tlast !== (unload_received == unload_total - 1)) unload_tlast_errors++;
        unload_received++;
      end
    end
    objout_tready <= !take_gap(RandomUnload, UnloadGap) && !unload_hold;
  end

  // Register port master. The host drives and samples on the falling edge of
  // reg_clk, because Verilator lets a task's write on the rising edge reach
  // flops on that same edge, which other simulators do not.
  task automatic reg_wait_ack(input logic level, input logic [11:0] address);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > RegTimeout) abort($sformatf("reg_ack not %b in an access to 0x%03h", level, address));
    end
  endtask

  task automatic reg_finish(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_wait_ack(1'b1, address);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_wait_ack(1'b0, address);
    reg_accesses++;
    if (write && address == RegCtrl) ctrl_written = data;
    if (write && address == RegAlphaNext) alpha_written = data;
    if (write && address == RegBetaNext) beta_written = data;
  endtask

  task automatic reg_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  task automatic reg_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_start(write, address, data);
    @(negedge reg_clk);
    reg_finish(write, address, data, read_data);
  endtask

  // An access that starts at once, for the first cycle after a port reset
  task automatic reg_transfer_now(input bit write, input logic [11:0] address,
                                  input logic [31:0] data, output logic [31:0] read_data);
    reg_start(write, address, data);
    @(negedge reg_clk);
    reg_finish(write, address, data, read_data);
  endtask

  task automatic reg_acquire();
    while (reg_lock) @(negedge reg_clk);
    reg_lock = 1'b1;
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_acquire();
    reg_transfer(1'b1, address, data, unused);
    reg_release();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_acquire();
    reg_transfer(1'b0, address, 32'h0, data);
    reg_release();
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %h, expected %h", name, data, value & mask));
    end
  endtask

  task automatic wait_status(input int index);
    logic [31:0] status;
    forever begin
      reg_read(RegStatus, status);
      last_status = status;
      if (status[index] === 1'b1) break;
      repeat (4) @(negedge reg_clk);
    end
  endtask

  // Resets
  always @(negedge rst_n) begin
    ctrl_written = '0;
    alpha_written = '0;
    beta_written = '0;
  end

  task automatic reset_both();
    phase = "reset";
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    drain_expected = 1'b0;
    repeat (CoreResetCycles) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_accesses = 0;
    @(negedge clk);
    rst_n = 1'b1;
    drain_expected = 1'b1;
    repeat (16) @(posedge clk);
  endtask

  task automatic set_run();
    drain_expected = 1'b0;
    reg_write(RegCtrl, CtrlRun);
  endtask

  // Port reset between accesses. The idle bus shows a write that would stop
  // the engine, so a phantom access cannot go unnoticed. The reset ends on a
  // falling edge of reg_clk, where the caller starts its next access.
  task automatic pulse_port_reset();
    @(negedge reg_clk);
    reg_we    = 1'b1;
    reg_addr  = RegCtrl;
    reg_wdata = 32'h0;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_accesses = 0;
  endtask

  // Case files. A missing or short file only draws a warning from
  // $readmemh, so the last entry that a run needs is preset to a value that
  // no case file holds and checked after the read.
  localparam logic [127:0] Unread = {4{32'hB1A5_7ED0}};

  task automatic read_case(input string name);
    case_dir = {"tests/cases/", name, "/"};
    foreach (meta[index]) meta[index] = Unread[31:0];
    $readmemh({case_dir, "meta.hex"}, meta);
    if (meta[7] === Unread[31:0]) abort({"missing or short ", case_dir, "meta.hex"});
    position_count    = meta[0];
    amplitude_count   = meta[1];
    factor_count      = meta[2];
    expect_done       = meta[3];
    expect_dropped    = meta[4];
    expect_amp_errors = meta[5];
    check_object      = meta[6][0];
    check_probe       = meta[7][0];
    if (position_count > MaxPositions || amplitude_count > MaxAmpBeats || factor_count > MaxFactorSets) begin
      abort($sformatf("case %s is larger than the bench's arrays", name));
    end

    if (position_count > 0) begin
      position_words[position_count - 1] = Unread[31:0];
      $readmemh({case_dir, "positions.hex"}, position_words);
      if (position_words[position_count - 1] === Unread[31:0]) abort({"missing or short ", case_dir, "positions.hex"});
    end
    if (amplitude_count > 0) begin
      amplitude_beats[amplitude_count - 1] = Unread[67:0];
      $readmemh({case_dir, "amplitudes.hex"}, amplitude_beats);
      if (amplitude_beats[amplitude_count - 1] === Unread[67:0]) abort({"missing or short ", case_dir, "amplitudes.hex"});
    end
    if (factor_count > 0) begin
      factor_sets[factor_count - 1] = Unread[31:0];
      $readmemh({case_dir, "factors.hex"}, factor_sets);
      if (factor_sets[factor_count - 1] === Unread[31:0]) abort({"missing or short ", case_dir, "factors.hex"});
    end
    $display("case %s: %0d positions, %0d amplitude beats, %0d factor sets, object %0d, probe %0d",
             name, position_count, amplitude_count, factor_count, check_object, check_probe);
  endtask

  task automatic read_words(input string file, input int total, input bit expected);
    if (expected) begin
      expected_words[total - 1] = Unread;
      $readmemh({case_dir, file}, expected_words, 0, total - 1);
      if (expected_words[total - 1] === Unread) abort({"missing or short ", case_dir, file});
    end else begin
      load_words[total - 1] = Unread;
      $readmemh({case_dir, file}, load_words, 0, total - 1);
      if (load_words[total - 1] === Unread) abort({"missing or short ", case_dir, file});
    end
  endtask

  // Object and probe transfers
  task automatic load_start(input bit target, input int total);
    @(negedge clk);
    load_next = 0;
    load_accepted = 0;
    load_total = total;
    load_guard = 1'b1;
    reg_write(RegCtrl, CtrlRun | (target ? CtrlTarget : 32'h0) | CtrlLoad);
    @(negedge clk);
    load_enable = 1'b1;
  endtask

  task automatic load_finish(input bit target, input int total);
    logic [31:0] target_bit;
    target_bit = target ? CtrlTarget : 32'h0;
    wait_status(StatusLoadDone);
    if (load_accepted != total) begin
      fail($sformatf("LOAD_DONE after %0d of %0d beats", load_accepted, total));
    end
    @(negedge clk);
    load_enable = 1'b0;
    repeat (4) @(posedge clk);
    load_guard = 1'b0;

    reg_write(RegCtrl, CtrlRun | target_bit);
    reg_expect(RegStatus, 32'h1 << StatusLoadDone, 32'h0, "STATUS.LOAD_DONE after LOAD cleared");
  endtask

  task automatic unload_start(input bit target, input int total);
    @(negedge clk);
    unload_total = total;
    unload_received = 0;
    unload_tlast_errors = 0;
    unload_active = 1'b1;
    reg_write(RegCtrl, CtrlRun | (target ? CtrlTarget : 32'h0) | CtrlUnload);
  endtask

  task automatic unload_finish(input bit target, input int total);
    logic [31:0] target_bit;
    target_bit = target ? CtrlTarget : 32'h0;
    wait (unload_received == total);
    wait_status(StatusUnloadDone);
    repeat (16) @(posedge clk);
    unload_active = 1'b0;

    reg_write(RegCtrl, CtrlRun | target_bit);
    reg_expect(RegStatus, 32'h1 << StatusUnloadDone, 32'h0, "STATUS.UNLOAD_DONE after UNLOAD cleared");
    if (unload_tlast_errors != 0) begin
      fail($sformatf("objout_tlast wrong on %0d beats", unload_tlast_errors));
    end
  endtask

  task automatic load_transfer(input bit target, input int total);
    phase = target ? "probe load" : "object load";
    load_start(target, total);
    load_finish(target, total);
  endtask

  task automatic unload_transfer(input bit target, input int total);
    phase = target ? "probe unload" : "object unload";
    unload_start(target, total);
    unload_finish(target, total);
  endtask

  task automatic compare_words(input bit target, input int total, input string name);
    int mismatches;
    mismatches = 0;
    for (int beat = 0; beat < total; beat++) begin
      if (received_words[beat] !== expected_words[beat]) begin
        mismatches++;
        if (mismatches <= 6) begin
          if (target) begin
            $display("  %s beat %0d (row %0d, columns %0d to %0d): got %h expected %h", name, beat,
                     beat / 16, 4 * (beat % 16), 4 * (beat % 16) + 3, received_words[beat], expected_words[beat]);
          end else begin
            $display("  %s beat %0d (column %0d, rows %0d to %0d): got %h expected %h", name, beat,
                     beat % 256, 4 * (beat / 256), 4 * (beat / 256) + 3, received_words[beat], expected_words[beat]);
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d of %0d words differ", name, mismatches, total));
    end else begin
      $display("%s: %0d words match", name, total);
    end
  endtask

  task automatic load_case_memories();
    if (check_object) begin
      read_words("object_init.hex", ObjectBeats, 1'b0);
      load_transfer(1'b0, ObjectBeats);
    end
    if (check_probe) begin
      read_words("probe_init.hex", ProbeBeats, 1'b0);
      load_transfer(1'b1, ProbeBeats);
    end
  endtask

  task automatic check_case_memories();
    if (check_object) begin
      unload_transfer(1'b0, ObjectBeats);
      read_words("object_expected.hex", ObjectBeats, 1'b1);
      compare_words(1'b0, ObjectBeats, "object");
    end
    if (check_probe) begin
      unload_transfer(1'b1, ProbeBeats);
      read_words("probe_expected.hex", ProbeBeats, 1'b1);
      compare_words(1'b1, ProbeBeats, "probe");
    end
  endtask

  // Step factors, one set at a time
  task automatic factor_service();
    logic [31:0] valid_bits;
    int          set;
    set = 0;
    while (!service_stop && factor_count > 0 && (set < factor_count || service_loop)) begin
      reg_write(RegAlphaNext, {16'h0, factor_sets[set % factor_count][15:0]});
      reg_write(RegBetaNext, {16'h0, factor_sets[set % factor_count][31:16]});
      reg_write(RegFactorsValid, 32'h1);
      set++;
      sets_written++;
      valid_bits = 32'h1;
      while (valid_bits[0] !== 1'b0 && !service_stop) begin
        repeat (6) @(negedge reg_clk);
        reg_read(RegFactorsValid, valid_bits);
      end
      if (valid_bits[0] === 1'b0) sets_taken++;
    end
    service_running = 1'b0;
  endtask

  task automatic start_factor_service(input bit loop);
    service_loop = loop;
    service_stop = 1'b0;
    service_running = 1'b1;
    sets_written = 0;
    sets_taken = 0;
    fork
      factor_service();
    join_none
  endtask

  task automatic stop_factor_service();
    service_stop = 1'b1;
    wait (!service_running);
  endtask

  // Streams
  task automatic start_streams(input bit loop);
    @(negedge clk);
    amp_next = 0;
    amp_total = amplitude_count;
    amp_accepted = 0;
    amp_frames = 0;
    amp_frame_beats = 0;
    amp_loop = loop;
    amp_stop_at_frame = 1'b0;
    pos_next = 0;
    pos_total = position_count;
    pos_accepted = 0;
    pos_loop = loop;
    amp_enable = 1'b1;
    pos_enable = 1'b1;
  endtask

  // Once every beat is sent, wait for STATUS.IDLE and the expected counts.
  // An engine that stays idle with other counts is left to the counter checks.
  task automatic wait_traffic_done();
    int idle_polls;
    idle_polls = 0;
    forever begin
      repeat (8) @(negedge reg_clk);
      if (pos_accepted >= pos_total && amp_accepted >= amp_total) begin
        reg_read(RegStatus, last_status);
        if (last_status[StatusIdle] === 1'b1) begin
          reg_read(RegPositionsDone, last_done);
          reg_read(RegPositionsDropped, last_dropped);
          if (last_done == expect_done && last_dropped == expect_dropped) break;
          idle_polls++;
          if (idle_polls == 20) break;
        end else begin
          idle_polls = 0;
        end
      end
    end
    @(negedge clk);
    amp_enable = 1'b0;
    pos_enable = 1'b0;
  endtask

  task automatic check_counters();
    reg_expect(RegPositionsDone, '1, expect_done, "POSITIONS_DONE");
    reg_expect(RegPositionsDropped, '1, expect_dropped, "POSITIONS_DROPPED");
    reg_expect(RegAmpErrors, '1, expect_amp_errors, "AMP_ERRORS");
    reg_expect(RegStatus, 32'h1 << StatusIdle, 32'h1 << StatusIdle, "STATUS.IDLE");
    reg_read(RegReleaseLast, release_last);
    reg_read(RegReleaseMax, release_max);
    reg_read(RegPositionPeriod, position_period);
    $display("counters: RELEASE_LAST %0d, RELEASE_MAX %0d, POSITION_PERIOD %0d",
             release_last, release_max, position_period);
    if (release_max > ReleaseMaxCycles) begin
      fail($sformatf("RELEASE_MAX %0d is above %0d cycles", release_max, ReleaseMaxCycles));
    end
    if (release_last > release_max) begin
      fail($sformatf("RELEASE_LAST %0d is above RELEASE_MAX %0d", release_last, release_max));
    end
  endtask

  task automatic check_identity();
    reg_expect(RegId, '1, EngineId, "ID");
    reg_read(RegLanes, lanes);
    if (lanes != EngineLanes) fail($sformatf("LANES reads %0d, expected %0d", lanes, EngineLanes));
    reg_expect(RegUnlisted, '1, 32'h0, "unlisted address 0x040");
  endtask

  // Register-port reset while idle, after an odd and then an even number of
  // accesses, each followed by an access in the first reg_clk cycle after it.
  // A last round leaves the bus idle for a few cycles after the reset.
  task automatic port_reset_idle();
    logic [31:0] data;
    phase = "port reset while idle";
    reg_acquire();
    for (int round = 0; round < 3; round++) begin
      if (reg_accesses % 2 != (round == 1 ? 0 : 1)) begin
        reg_transfer(1'b0, RegId, 32'h0, data);
        if (data !== EngineId) fail($sformatf("ID reads %h", data));
      end
      $display("port reset after %0d accesses", reg_accesses);
      pulse_port_reset();

      if (round == 2) repeat (4) @(negedge reg_clk);
      reg_transfer_now(1'b0, RegCtrl, 32'h0, data);
      if (data[3:0] !== ctrl_written[3:0]) fail($sformatf("CTRL reads %h after a port reset", data));
      reg_transfer(1'b0, RegAlphaNext, 32'h0, data);
      if (data[15:0] !== alpha_written[15:0]) fail($sformatf("ALPHA_NEXT reads %h after a port reset", data));
      reg_transfer(1'b0, RegBetaNext, 32'h0, data);
      if (data[15:0] !== beta_written[15:0]) fail($sformatf("BETA_NEXT reads %h after a port reset", data));
    end
    reg_release();
  endtask

  // Register-port reset during an open write of CTRL.TARGET. The wait before
  // the reset steps through the handshake, so the write is caught before the
  // core sees it, after it is performed and after reg_ack is seen.
  task automatic port_reset_open();
    logic [31:0] data;
    logic [3:0]  previous;
    logic [3:0]  written;
    bit          acked;
    int          kept;
    int          taken;
    int          delays[8] = '{0, 1, 2, 3, 4, 5, 7, 10};

    phase = "port reset during a write";
    kept = 0;
    taken = 0;
    reg_acquire();
    foreach (delays[trial]) begin
      reg_transfer(1'b0, RegCtrl, 32'h0, data);
      previous = data[3:0];
      written = previous ^ CtrlTarget[3:0];

      @(negedge reg_clk);
      reg_start(1'b1, RegCtrl, {28'h0, written});
      acked = 1'b0;
      repeat (delays[trial]) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) acked = 1'b1;
      end
      #1.25;
      reg_rst_n = 1'b0;
      @(negedge reg_clk);
      reg_req = 1'b0;
      repeat (2) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_accesses = 0;

      reg_transfer_now(1'b0, RegCtrl, 32'h0, data);
      if (data[3:0] === written) begin
        taken++;
      end else if (data[3:0] === previous && !acked) begin
        kept++;
      end else begin
        fail($sformatf("CTRL reads %h after an abandoned write of %h over %h (acknowledged %0d)",
                       data, written, previous, acked));
      end
      reg_transfer(1'b1, RegCtrl, previous, data);
      reg_transfer(1'b0, RegCtrl, 32'h0, data);
      if (data[3:0] !== previous) fail($sformatf("CTRL reads %h after a write of %h", data, previous));
    end
    reg_release();
    $display("abandoned writes: %0d kept the old value, %0d took the new one", kept, taken);
  endtask

  task automatic wait_mid_traffic();
    wait ((pos_accepted >= 1 && amp_accepted >= 1300) || (pos_accepted >= pos_total && amp_accepted >= amp_total));
  endtask

  // Runs
  localparam int MidNone     = 0;
  localparam int MidPortIdle = 1;
  localparam int MidPortOpen = 2;
  localparam int MidPeriod   = 3;
  localparam int MidLateFrame = 4;

  // The last position of a stream ends early, because no later position
  // waits for its I2. The sustained period is therefore read while the
  // last position is still in flight, once the one before it is written.
  logic [31:0] steady_period;

  task automatic sample_steady_period();
    logic [31:0] done_before;
    logic [31:0] period;
    logic [31:0] done_after;
    steady_period = '0;
    forever begin
      repeat (20) @(negedge reg_clk);
      reg_read(RegPositionsDone, done_before);
      if (done_before >= expect_done) break;
      if (done_before == expect_done - 1) begin
        reg_read(RegPositionPeriod, period);
        reg_read(RegPositionsDone, done_after);
        if (done_after == done_before) steady_period = period;
        break;
      end
    end
  endtask

  // The source stops after the third amplitude frame and sends the fourth
  // 5,000 cycles later, while the position before it was dropped.
  task automatic hold_fourth_frame();
    wait (amp_frames == 2 && amp_frame_beats > 900);
    amp_stop_at_frame = 1'b1;
    wait (amp_enable == 1'b0);
    amp_stop_at_frame = 1'b0;
    repeat (5000) @(negedge clk);
    amp_enable = 1'b1;
  endtask

  task automatic run_case(input string name, input int mid_action);
    read_case(name);
    cycle_budget = cycle + 30000 + 6000 * position_count
                 + (check_object ? 44000 : 0) + (check_probe ? 5000 : 0);

    reset_both();
    set_run();
    load_case_memories();

    phase = "streams";
    start_streams(1'b0);
    start_factor_service(1'b0);
    case (mid_action)
      MidPortIdle: begin
        wait_mid_traffic();
        port_reset_idle();
      end
      MidPortOpen: begin
        wait_mid_traffic();
        port_reset_open();
      end
      MidPeriod: sample_steady_period();
      MidLateFrame: hold_fourth_frame();
      default: ;
    endcase
    phase = "streams";
    wait_traffic_done();
    stop_factor_service();
    check_counters();

    check_case_memories();
    phase = "identity";
    check_identity();
  endtask

  task automatic run_workload();
    run_case("workload", MidPeriod);
    phase = "figures";
    $display("FIGURE cycles_per_position %0d", steady_period);
    $display("FIGURE lanes %0d", lanes);
    if (steady_period == 0) begin
      fail("POSITION_PERIOD was not read before the last position was written");
    end else if (lanes == 0 || steady_period * lanes > ObjectBeats) begin
      fail($sformatf("POSITION_PERIOD %0d with %0d lanes is above %0d lane cycles",
                     steady_period, lanes, ObjectBeats));
    end
  endtask

  task automatic run_overlap_chain();
    run_case("overlap_chain", MidNone);
    phase = "figures";
    $display("FIGURE release_cycles %0d", release_max);
    if (release_max == 0) fail("RELEASE_MAX is 0 after overlapping positions");
  endtask

  task automatic run_load_readback();
    logic [31:0] data;
    run_case("load_readback", MidNone);
    phase = "read-only registers";
    reg_write(RegUnlisted, 32'hFFFF_FFFF);
    reg_expect(RegUnlisted, '1, 32'h0, "unlisted address 0x040 after a write");
    reg_write(RegId, 32'h0);
    reg_expect(RegId, '1, EngineId, "ID after a write");
    reg_write(RegPositionsDone, 32'h1234);
    reg_expect(RegPositionsDone, '1, 32'h0, "POSITIONS_DONE after a write");
  endtask

  // Core reset in the middle of an amplitude frame with a position in flight,
  // the sources running and a register write open
  task automatic run_reset_core();
    logic [31:0] data;
    bit          early_ack;
    logic [31:0] open_value;
    logic [31:0] later_value;
    logic [11:0] cleared_registers[9] = '{RegCtrl, RegBetaNext, RegFactorsValid, RegPositionsDone,
                                          RegPositionsDropped, RegAmpErrors, RegReleaseLast,
                                          RegReleaseMax, RegPositionPeriod};

    open_value = 32'h0000_5A5A;
    later_value = 32'h0000_0C3C;
    read_case("reset_short");
    cycle_budget = cycle + 40000 + 6000 * position_count
                 + (check_object ? 44000 : 0) + (check_probe ? 5000 : 0);
    reset_both();
    set_run();

    // Two positions are written first, so that the counters and the release
    // registers hold values for the reset to clear.
    phase = "traffic before the core reset";
    pos_gap = 0;
    start_streams(1'b1);
    start_factor_service(1'b1);
    do begin
      repeat (50) @(negedge reg_clk);
      reg_read(RegPositionsDone, last_done);
    end while (last_done < 2);
    wait (amp_frame_beats >= 200 && amp_frame_beats <= 500);
    stop_factor_service();

    phase = "core reset";
    reg_acquire();
    reg_transfer(1'b0, RegStatus, 32'h0, data);
    if (data[StatusIdle] !== 1'b0) fail("bench: no position in flight at the core reset");
    if (amp_frame_beats == 0) fail("bench: the core reset falls between amplitude frames");
    @(negedge reg_clk);
    reg_start(1'b1, RegAlphaNext, open_value);
    @(negedge clk);
    rst_n = 1'b0;
    drain_expected = 1'b0;
    $display("core reset at amplitude beat %0d of frame %0d, %0d positions accepted",
             amp_frame_beats, amp_frames, pos_accepted);
    early_ack = 1'b0;
    repeat (CoreResetCycles) begin
      @(negedge clk);
      if (reg_ack === 1'b1) early_ack = 1'b1;
    end
    rst_n = 1'b1;
    drain_expected = 1'b1;
    @(negedge clk);
    if (pos_valid !== 1'b1) fail("bench: no position offered as the core reset ended");
    if (early_ack) fail("open write acknowledged during the core reset");
    reg_finish(1'b1, RegAlphaNext, open_value, data);

    reg_transfer(1'b0, RegAlphaNext, 32'h0, data);
    if (data[15:0] !== open_value[15:0]) fail($sformatf("ALPHA_NEXT reads %h after the open write", data));
    reg_transfer(1'b1, RegAlphaNext, later_value, data);
    reg_transfer(1'b0, RegAlphaNext, 32'h0, data);
    if (data[15:0] !== later_value[15:0]) fail($sformatf("ALPHA_NEXT reads %h, the open write came back", data));
    reg_transfer(1'b0, RegStatus, 32'h0, data);
    if (data[2:0] !== 3'b001) fail($sformatf("STATUS reads %h after the core reset", data));
    foreach (cleared_registers[index]) begin
      reg_transfer(1'b0, cleared_registers[index], 32'h0, data);
      if (data !== 32'h0) begin
        fail($sformatf("register 0x%03h reads %h after the core reset", cleared_registers[index], data));
      end
    end
    reg_release();

    phase = "drain";
    @(negedge clk);
    amp_stop_at_frame = 1'b1;
    pos_enable = 1'b0;
    wait (!amp_enable && amp_valid !== 1'b1 && pos_valid !== 1'b1);
    $display("sources stopped at the end of amplitude frame %0d", amp_frames);
    repeat (8) @(posedge clk);

    set_run();
    load_case_memories();
    phase = "streams after the core reset";
    pos_gap = PosGap;
    start_streams(1'b0);
    start_factor_service(1'b0);
    wait_traffic_done();
    stop_factor_service();
    check_counters();
    check_case_memories();
    phase = "identity";
    check_identity();
  endtask

  // Core reset during a probe load and during a probe unload. Words taken
  // shortly before the reset may be lost in the write pipeline, so the
  // boundary between new and old words may fall up to this many beats early.
  localparam int LoadLossLimit = 16;

  task automatic run_reset_load();
    int taken_before;
    int taken_in_reset;
    int boundary;

    cycle_budget = cycle + 40000;
    case_dir = "";
    reset_both();
    set_run();

    for (int beat = 0; beat < ProbeBeats; beat++) load_words[beat] = pattern_word(32'h1111, beat);
    load_transfer(1'b1, ProbeBeats);
    for (int beat = 0; beat < ProbeBeats; beat++) expected_words[beat] = load_words[beat];
    unload_transfer(1'b1, ProbeBeats);
    compare_words(1'b1, ProbeBeats, "probe before the reset");

    phase = "probe load cut by a core reset";
    for (int beat = 0; beat < ProbeBeats; beat++) load_words[beat] = pattern_word(32'h2222, beat);
    @(negedge clk);
    load_next = 0;
    load_accepted = 0;
    load_total = ProbeBeats;
    load_guard = 1'b1;
    reg_write(RegCtrl, CtrlRun | CtrlTarget | CtrlLoad);
    @(negedge clk);
    load_enable = 1'b1;
    wait (load_accepted >= 437);
    @(negedge clk);
    rst_n = 1'b0;
    drain_expected = 1'b0;
    taken_before = load_accepted;
    repeat (12) @(negedge clk);
    load_enable = 1'b0;
    load_guard = 1'b0;
    taken_in_reset = load_accepted;
    repeat (CoreResetCycles - 12) @(negedge clk);
    rst_n = 1'b1;
    drain_expected = 1'b1;
    repeat (16) @(posedge clk);
    set_run();

    unload_transfer(1'b1, ProbeBeats);
    phase = "probe after the cut load";
    boundary = 0;
    while (boundary < ProbeBeats && received_words[boundary] === load_words[boundary]) boundary++;
    $display("load cut after %0d beats (%0d by the time ready fell); %0d words were written",
             taken_before, taken_in_reset, boundary);
    if (boundary + LoadLossLimit < taken_before || boundary > taken_in_reset) begin
      fail($sformatf("%0d words written by a load cut after %0d beats", boundary, taken_before));
    end
    for (int beat = 0; beat < ProbeBeats; beat++) begin
      expected_words[beat] = beat < boundary ? load_words[beat] : pattern_word(32'h1111, beat);
    end
    compare_words(1'b1, ProbeBeats, "probe after the cut load");

    phase = "probe unload cut by a core reset";
    @(negedge clk);
    unload_total = ProbeBeats;
    unload_received = 0;
    unload_tlast_errors = 0;
    unload_active = 1'b1;
    reg_write(RegCtrl, CtrlRun | CtrlTarget | CtrlUnload);
    wait (unload_received >= 300);
    @(negedge clk);
    rst_n = 1'b0;
    drain_expected = 1'b0;
    unload_active = 1'b0;
    repeat (CoreResetCycles) @(negedge clk);
    rst_n = 1'b1;
    drain_expected = 1'b1;
    repeat (16) @(posedge clk);
    set_run();
    repeat (64) @(posedge clk);

    unload_transfer(1'b1, ProbeBeats);
    compare_words(1'b1, ProbeBeats, "probe after the cut unload");
    phase = "identity";
    check_identity();
  endtask

  // Requests that meet a running engine (interface specification, Requests
  // that meet). Each step streams its own range of the case requests and
  // checks the outcome at the ports. The run requests takes every step in
  // turn from one reset and compares the memories with the model at the end,
  // and the other runs take one step each.
  localparam int StopWait      = 15000;
  localparam int WriteLimit    = 40000;
  localparam int QueuedLimit   = 60000;
  localparam int HeldCycles    = 200;
  localparam int QueuedFrames  = 3;

  int done_base;

  // Positions first to first + count - 1 and their frames. A sweep start in
  // the range writes its factor set first, so a range holds one at most.
  task automatic send_range(input int first, input int count);
    int sweeps;
    sweeps = 0;
    for (int index = 0; index < first + count; index++) begin
      if (position_words[index][16] === 1'b1) begin
        if (index >= first) begin
          reg_write(RegAlphaNext, {16'h0, factor_sets[sweeps][15:0]});
          reg_write(RegBetaNext, {16'h0, factor_sets[sweeps][31:16]});
          reg_write(RegFactorsValid, 32'h1);
        end
        sweeps++;
      end
    end

    @(negedge clk);
    amp_next = first * FrameBeats;
    amp_total = (first + count) * FrameBeats;
    amp_accepted = 0;
    amp_frames = 0;
    amp_frame_beats = 0;
    amp_loop = 1'b0;
    amp_stop_at_frame = 1'b0;
    pos_next = first;
    pos_total = first + count;
    pos_accepted = 0;
    pos_loop = 1'b0;
    amp_enable = 1'b1;
    pos_enable = 1'b1;
  endtask

  task automatic wait_range_taken(input int count);
    wait (pos_accepted == count && amp_frames == count);
  endtask

  // Polls until POSITIONS_DONE reads the target with STATUS.IDLE set. In a
  // transfer, a beat counted before a read that still finds a position
  // unwritten means that the transfer did not wait.
  task automatic wait_written(input int target, input int limit, input string event_name,
                              input bit transfer = 1'b0);
    int start;
    int beats_before;
    bit early;
    start = cycle;
    early = 1'b0;
    forever begin
      beats_before = transfer ? load_accepted + unload_received : 0;
      reg_read(RegPositionsDone, last_done);
      reg_read(RegStatus, last_status);
      if (last_done == target && last_status[StatusIdle] === 1'b1) break;
      if (last_done < target && beats_before != 0 && !early) begin
        fail($sformatf("%0d transfer beats moved with POSITIONS_DONE at %0d of %0d", beats_before, last_done, target));
        early = 1'b1;
      end
      if (cycle - start > limit) begin
        abort($sformatf("POSITIONS_DONE reads %0d and STATUS.IDLE %b %0d cycles after %s, expected %0d and 1",
                        last_done, last_status[StatusIdle], limit, event_name, target));
      end
      repeat (8) @(negedge reg_clk);
    end
    $display("[%0t] POSITIONS_DONE %0d and STATUS.IDLE set %0d cycles after %s", $time, last_done, cycle - start,
             event_name);
  endtask

  // An unload stopped by clearing CTRL.UNLOAD while objout_tready is low.
  // Beat 0 must stay on offer until it is taken, and no later beat follows.
  task automatic step_unload_stop();
    logic [127:0] offered_data;
    logic         offered_last;
    int           start;
    bit           dropped;

    phase = "unload stopped with a beat on offer";
    read_words("probe_init.hex", ProbeBeats, 1'b1);
    @(negedge clk);
    unload_hold = 1'b1;
    unload_start(1'b1, ProbeBeats);
    wait (objout_tvalid === 1'b1);
    @(negedge clk);
    offered_data = objout_tdata;
    offered_last = objout_tlast;
    reg_write(RegCtrl, CtrlRun | CtrlTarget);

    dropped = 1'b0;
    repeat (HeldCycles) begin
      @(negedge clk);
      if (!dropped && (objout_tvalid !== 1'b1 || objout_tdata !== offered_data || objout_tlast !== offered_last)) begin
        fail($sformatf("objout_tvalid %b after CTRL.UNLOAD was cleared with beat 0 on offer", objout_tvalid));
        dropped = 1'b1;
      end
    end
    if (offered_data !== expected_words[0] || offered_last !== 1'b0) begin
      fail($sformatf("beat 0 offered as %h with objout_tlast %b", offered_data, offered_last));
    end

    unload_hold = 1'b0;
    start = cycle;
    while (unload_received == 0 && cycle - start < HeldCycles) @(negedge clk);
    repeat (HeldCycles) @(negedge clk);
    if (unload_received != 1) begin
      fail($sformatf("%0d beats taken after the unload was stopped, expected 1", unload_received));
    end else if (received_words[0] !== expected_words[0] || unload_tlast_errors != 0) begin
      fail($sformatf("beat 0 taken as %h, expected %h", received_words[0], expected_words[0]));
    end
    reg_expect(RegStatus, 32'h1 << StatusUnloadDone, 32'h0, "STATUS.UNLOAD_DONE after a stopped unload");
    unload_active = 1'b0;

    unload_transfer(1'b1, ProbeBeats);
    compare_words(1'b1, ProbeBeats, "probe after the stopped unload");
  endtask

  // Positions and their frames taken, then long enough for every position
  // but the newest to be written
  task automatic positions_in_flight(input int first, input int count);
    send_range(first, count);
    wait_range_taken(count);
    repeat (StopWait) @(negedge clk);
  endtask

  task automatic step_run_clear_inflight(input int first, input int count);
    phase = "RUN cleared with positions in flight";
    positions_in_flight(first, count);
    reg_write(RegCtrl, 32'h0);
    wait_written(done_base + count, WriteLimit, "CTRL.RUN was cleared");
    done_base += count;
    reg_write(RegCtrl, CtrlRun);
  endtask

  task automatic step_load_inflight(input int first, input int count);
    phase = "probe load requested with positions in flight";
    read_words("probe_init.hex", ProbeBeats, 1'b0);
    positions_in_flight(first, count);
    unload_received = 0;
    load_start(1'b1, ProbeBeats);
    wait_written(done_base + count, WriteLimit, "CTRL.LOAD was set", 1'b1);
    done_base += count;
    load_finish(1'b1, ProbeBeats);
  endtask

  task automatic step_unload_inflight(input int first, input int count);
    phase = "probe unload requested with positions in flight";
    positions_in_flight(first, count);
    load_accepted = 0;
    unload_start(1'b1, ProbeBeats);
    wait_written(done_base + count, WriteLimit, "CTRL.UNLOAD was set", 1'b1);
    done_base += count;
    unload_finish(1'b1, ProbeBeats);
  endtask

  // Positions taken at full rate, then RUN cleared once three frames are in.
  // Those three are written while RUN is clear and the fourth waits for its
  // frame, which comes once RUN is set again.
  task automatic step_run_clear_queued(input int first, input int count);
    int start;
    phase = "RUN cleared with positions queued";
    pos_gap = 0;
    send_range(first, count);
    wait (amp_frames == QueuedFrames - 1 && amp_frame_beats > FrameBeats - 100);
    amp_stop_at_frame = 1'b1;
    wait (!amp_enable);
    amp_stop_at_frame = 1'b0;
    if (pos_accepted != count) begin
      fail($sformatf("%0d of %0d positions taken while %0d frames streamed", pos_accepted, count, QueuedFrames));
    end
    reg_write(RegCtrl, 32'h0);

    start = cycle;
    do begin
      repeat (20) @(negedge reg_clk);
      reg_read(RegPositionsDone, last_done);
    end while (last_done < done_base + QueuedFrames && cycle - start < WriteLimit);
    repeat (1000) @(negedge clk);
    reg_read(RegPositionsDone, last_done);
    reg_read(RegStatus, last_status);
    $display("[%0t] POSITIONS_DONE %0d and STATUS.IDLE %b with CTRL.RUN clear", $time, last_done,
             last_status[StatusIdle]);
    if (last_done != done_base + QueuedFrames || last_status[StatusIdle] !== 1'b0) begin
      fail($sformatf("POSITIONS_DONE %0d and STATUS.IDLE %b with CTRL.RUN clear, expected %0d and 0",
                     last_done, last_status[StatusIdle], done_base + QueuedFrames));
    end

    reg_write(RegCtrl, CtrlRun);
    @(negedge clk);
    amp_enable = 1'b1;
    wait_written(done_base + count, QueuedLimit, "CTRL.RUN was set again");
    if (amp_frames != count) fail($sformatf("%0d of %0d frames taken", amp_frames, count));
    done_base += count;
    pos_gap = PosGap;
  endtask

  // Every step is called from here alone, because the Verilator build
  // inlines each call of a task that waits, register accesses included.
  task automatic run_requests(input string name);
    bit all;
    all = (name == "requests");
    cycle_budget = cycle + (all ? 400000 : 200000);
    read_case("requests");
    reset_both();
    set_run();
    done_base = 0;
    if (name == "unload_stop") begin
      read_words("probe_init.hex", ProbeBeats, 1'b0);
      load_transfer(1'b1, ProbeBeats);
    end else begin
      load_case_memories();
    end

    if (all || name == "unload_stop") step_unload_stop();
    if (all || name == "run_clear_inflight") step_run_clear_inflight(0, 2);
    if (all || name == "transfer_load") step_load_inflight(all ? 2 : 0, 2);
    if (all || name == "run_clear_queued") step_run_clear_queued(4, 10);
    if (all || name == "transfer_unload") step_unload_inflight(all ? 14 : 0, all ? 1 : 2);

    if (all) begin
      phase = "memories after the requests";
      read_words("probe_expected.hex", ProbeBeats, 1'b1);
      compare_words(1'b1, ProbeBeats, "probe");
      check_counters();
      unload_transfer(1'b0, ObjectBeats);
      read_words("object_expected.hex", ObjectBeats, 1'b1);
      compare_words(1'b0, ObjectBeats, "object");
      phase = "identity";
      check_identity();
    end
  endtask

  // Main sequence
  initial begin
    int unsigned seed;

    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    amp_valid     = 1'b0;
    amp_last      = 1'b0;
    amp_data      = '0;
    pos_valid     = 1'b0;
    pos_data      = '0;
    objin_tvalid  = 1'b0;
    objin_tlast   = 1'b0;
    objin_tdata   = '0;
    objout_tready = 1'b0;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;

    drain_expected = 1'b0;
    amp_enable = 1'b0;
    amp_loop = 1'b0;
    amp_stop_at_frame = 1'b0;
    amp_next = 0;
    amp_total = 0;
    amp_accepted = 0;
    amp_frames = 0;
    amp_frame_beats = 0;
    amp_gap = AmpGap;
    pos_enable = 1'b0;
    pos_loop = 1'b0;
    pos_next = 0;
    pos_total = 0;
    pos_accepted = 0;
    pos_gap = PosGap;
    load_enable = 1'b0;
    load_guard = 1'b0;
    load_next = 0;
    load_total = 0;
    load_accepted = 0;
    unload_active = 1'b0;
    unload_hold = 1'b0;
    unload_total = 0;
    unload_received = 0;
    unload_tlast_errors = 0;
    reg_lock = 1'b0;
    reg_accesses = 0;
    ctrl_written = '0;
    alpha_written = '0;
    beta_written = '0;
    service_stop = 1'b0;
    service_loop = 1'b0;
    service_running = 1'b0;
    sets_written = 0;
    sets_taken = 0;
    last_status = '0;
    last_done = '0;
    last_dropped = '0;
    release_last = '0;
    release_max = '0;
    position_period = '0;
    lanes = '0;
    errors = 0;
    cycle = 0;
    cycle_budget = 100000;
    phase = "start";
    position_count = 0;
    amplitude_count = 0;
    factor_count = 0;
    expect_done = 0;
    expect_dropped = 0;
    expect_amp_errors = 0;
    check_object = 1'b0;
    check_probe = 1'b0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state[RandomAmp]    = 32'h1357_9BDF ^ (seed * 32'h0001_0003);
    random_state[RandomPos]    = 32'h2468_ACE1 ^ (seed * 32'h0002_0005);
    random_state[RandomLoad]   = 32'h0F1E_2D3C ^ (seed * 32'h0004_0009);
    random_state[RandomUnload] = 32'h7A6B_5C4D ^ (seed * 32'h0008_0011);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":       run_workload();
      "overlap_chain":  run_overlap_chain();
      "batch_sweep":    run_case("batch_sweep", MidNone);
      "out_of_range":   run_case("out_of_range", MidNone);
      "misframed":      run_case("misframed", MidNone);
      "load_readback":  run_load_readback();
      "reset_reg_odd":  run_case("reset_short", MidPortIdle);
      "reset_reg_open": run_case("reset_short", MidPortOpen);
      "reset_core":     run_reset_core();
      "reset_load":     run_reset_load();
      "drop_late_frame": run_case("drop_late_frame", MidLateFrame);
      "requests", "unload_stop", "run_clear_inflight", "transfer_load", "run_clear_queued",
      "transfer_unload": run_requests(test_name);
      default:          abort({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
