// Core registers: control, step factors, status and counters
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // access from the register port
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_value,

  // control
  output logic        run,
  output logic        target,
  output logic        load,
  output logic        unload,
  output logic        run_next,
  output logic        load_next,
  output logic        unload_next,
  output logic [15:0] alpha_next,
  output logic [15:0] beta_next,
  output logic        factors_valid,
  input  logic        factors_take,

  // status and events
  input  logic        idle,
  input  logic        load_done,
  input  logic        unload_done,
  input  logic        position_done,
  input  logic        position_dropped,
  input  logic        amp_error,
  input  logic        release_valid,
  input  logic [15:0] release_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h4550_4945;
  localparam logic [31:0] LANES_VALUE = 32'(epie_pkg::LANES);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_LANES = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ALPHA_NEXT = 10'h004;
  localparam logic [9:0] ADDR_BETA_NEXT = 10'h005;
  localparam logic [9:0] ADDR_FACTORS_VALID = 10'h006;
  localparam logic [9:0] ADDR_POSITIONS_DONE = 10'h007;
  localparam logic [9:0] ADDR_POSITIONS_DROPPED = 10'h008;
  localparam logic [9:0] ADDR_AMP_ERRORS = 10'h009;
  localparam logic [9:0] ADDR_RELEASE_LAST = 10'h00a;
  localparam logic [9:0] ADDR_RELEASE_MAX = 10'h00b;
  localparam logic [9:0] ADDR_POSITION_PERIOD = 10'h00c;

  logic [9:0]  word;
  logic [3:0]  ctrl;
  logic [3:0]  ctrl_next;
  logic [31:0] positions_done;
  logic [31:0] positions_dropped;
  logic [31:0] amp_errors;
  logic [15:0] release_last;
  logic [15:0] release_max;
  logic [31:0] period_count;
  logic [31:0] position_period;
  logic        period_armed;

  assign word = access_addr[11:2];

  // control register
  assign ctrl_next = (access_write && word == ADDR_CTRL) ? access_wdata[3:0] : ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else begin
      ctrl <= ctrl_next;
    end
  end

  assign run = ctrl[0];
  assign target = ctrl[1];
  assign load = ctrl[2];
  assign unload = ctrl[3];
  assign run_next = ctrl_next[0];
  assign load_next = ctrl_next[2];
  assign unload_next = ctrl_next[3];

  // step factors; a take clears a set that arrives in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_next <= '0;
      beta_next <= '0;
      factors_valid <= 1'b0;
    end else begin
      if (access_write && word == ADDR_ALPHA_NEXT) begin
        alpha_next <= access_wdata[15:0];
      end
      if (access_write && word == ADDR_BETA_NEXT) begin
        beta_next <= access_wdata[15:0];
      end
      if (factors_take) begin
        factors_valid <= 1'b0;
      end else if (access_write && word == ADDR_FACTORS_VALID && access_wdata[0]) begin
        factors_valid <= 1'b1;
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      positions_done <= '0;
      positions_dropped <= '0;
      amp_errors <= '0;
      release_last <= '0;
      release_max <= '0;
    end else begin
      if (position_done) begin
        positions_done <= positions_done + 1'b1;
      end
      if (position_dropped) begin
        positions_dropped <= positions_dropped + 1'b1;
      end
      if (amp_error) begin
        amp_errors <= amp_errors + 1'b1;
      end
      if (release_valid) begin
        release_last <= release_cycles;
        if (release_cycles > release_max) begin
          release_max <= release_cycles;
        end
      end
    end
  end

  // cycles between the last two completed positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= '0;
      position_period <= '0;
      period_armed <= 1'b0;
    end else begin
      if (position_done) begin
        period_count <= 32'd1;
        period_armed <= 1'b1;
        if (period_armed) begin
          position_period <= period_count;
        end
      end else begin
        period_count <= period_count + 1'b1;
      end
    end
  end

  // read
  always_comb begin
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_LANES: read_value = LANES_VALUE;
      ADDR_CTRL: read_value = {28'd0, ctrl};
      ADDR_STATUS: read_value = {29'd0, unload_done, load_done, idle};
      ADDR_ALPHA_NEXT: read_value = {16'd0, alpha_next};
      ADDR_BETA_NEXT: read_value = {16'd0, beta_next};
      ADDR_FACTORS_VALID: read_value = {31'd0, factors_valid};
      ADDR_POSITIONS_DONE: read_value = positions_done;
      ADDR_POSITIONS_DROPPED: read_value = positions_dropped;
      ADDR_AMP_ERRORS: read_value = amp_errors;
      ADDR_RELEASE_LAST: read_value = {16'd0, release_last};
      ADDR_RELEASE_MAX: read_value = {16'd0, release_max};
      ADDR_POSITION_PERIOD: read_value = position_period;
      default: read_value = '0;
    endcase
  end

endmodule
