// Register port: four-phase level handshake between reg_clk and clk
//
// The request level and the access fields are registered on reg_clk and held
// while the request is high. The core performs the access once when the
// synchronized request is high and its done level is low, holds done until
// the request falls, and done comes back on reg_clk as the acknowledge. Only
// reg_rst_n clears this logic, so a core reset neither loses nor repeats an
// access.
module reg_port (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_value
);

  logic        port_reg_rst_n;
  logic        port_core_rst_n;
  logic        request;
  logic        request_we;
  logic        request_sync;
  logic        access;
  logic        access_read;
  logic        done;
  logic        done_sync;
  logic [31:0] read_data;

  // resets of both sides
  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_reg_rst_n)
  );

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_core_rst_n)
  );

  // request and fields, frozen while the request is high
  always_ff @(posedge reg_clk) begin
    if (!port_reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request) begin
      request_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // core side
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (port_core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && !done && core_rst_n;
  assign access_write = access && request_we;
  assign access_read = access && !request_we;

  always_ff @(posedge clk) begin
    if (!port_core_rst_n) begin
      done <= 1'b0;
      read_data <= '0;
    end else begin
      if (access) begin
        done <= 1'b1;
      end else if (!request_sync) begin
        done <= 1'b0;
      end
      if (access_read) begin
        read_data <= read_value;
      end
    end
  end

  // acknowledge and read data on reg_clk
  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (port_reg_rst_n),
    .d     (done),
    .q     (done_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= done_sync;
      if (done_sync) begin
        reg_rdata <= read_data;
      end
    end
  end

endmodule
