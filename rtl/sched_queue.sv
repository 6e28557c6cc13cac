// Position queue of the scheduler
module sched_queue #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] pop_data,
  output logic empty,
  output logic full
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign pop_data = storage[read_pointer];
  assign empty = (count == '0);
  assign full = (count == DEPTH[POINTER_W:0]);

endmodule
