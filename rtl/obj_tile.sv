// The object tile holds a quarter of the object in 16 macros and does the
// arithmetic for two rows of one column a cycle. A command is decoded from its
// pin register and reads its words in the next cycle. An update writes its
// word back nine cycles after the read and takes the slots that it leaves
// alone from the macro output. That output still holds the word it read,
// because a stream reads the same macro again only eight commands (at least
// eight cycles) later.
module obj_tile
  import epie_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic [2:0]             dn_op,
  input  logic [5:0]             dn_col,
  input  logic [7:0]             dn_row,
  input  logic                   dn_last,
  input  logic [15:0]            dn_beta,
  input  logic [63:0]            dn_probe,
  input  logic [63:0]            dn_data,
  output logic                   up_valid,
  output logic [63:0]            up_data,
  output logic                   up_done
);

  assign scan_out = '0;

  // Macros of rows y and y+1 in a column
  function automatic logic [15:0] banks_of(input logic [2:0] pair, input logic odd_first, input logic straddle);
    logic [1:0] pair_banks;
    if (straddle) begin
      pair_banks = 2'b11;
    end else begin
      pair_banks = odd_first ? 2'b10 : 2'b01;
    end
    return {14'd0, pair_banks} << (2 * pair);
  endfunction

  // Whether two commands share a word
  function automatic logic same_word(input logic [7:0] row_a, input logic [7:0] row_b);
    logic [5:0] a_second;
    logic [5:0] b_second;
    a_second = row_a[7:2] + {5'd0, row_a[1:0] == 2'd3};
    b_second = row_b[7:2] + {5'd0, row_b[1:0] == 2'd3};
    return row_a[7:2] == row_b[7:2] || row_a[7:2] == b_second || a_second == row_b[7:2] || a_second == b_second;
  endfunction

  // Pin registers
  logic        reset_n;
  logic [2:0]  op_in;
  logic [63:0] probe_in;
  logic [63:0] data_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    probe_in <= dn_probe;
    data_in <= dn_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_in <= OP_IDLE;
    end else begin
      op_in <= dn_op;
    end
  end

  // Command pipeline by stage (stage 1 is the pin register)
  logic        gather_in;
  logic        update_in;
  logic        load_in;
  logic        unload_in;
  logic [9:2]  gather_at;
  logic [9:2]  update_at;
  logic [4:2]  load_at;
  logic [10:2] unload_at;
  logic [9:1]  last_at;
  logic [5:0]  column_at [1:9];
  logic [7:0]  row_at [1:9];
  logic [15:0] beta_at [1:7];
  logic [15:0] scale_at8;

  assign gather_in = op_in == OP_GATHER;
  assign update_in = op_in == OP_UPDATE;
  assign load_in = op_in == OP_LOAD;
  assign unload_in = op_in == OP_UNLOAD;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_at <= '0;
      update_at <= '0;
      load_at <= '0;
      unload_at <= '0;
    end else begin
      gather_at <= {gather_at[8:2], gather_in};
      update_at <= {update_at[8:2], update_in};
      load_at <= {load_at[3:2], load_in};
      unload_at <= {unload_at[9:2], unload_in};
    end
  end

  always_ff @(posedge clk) begin
    column_at[1] <= dn_col;
    row_at[1] <= dn_row;
    beta_at[1] <= dn_beta;
    last_at <= {last_at[8:1], dn_last};
    for (int s = 2; s <= 9; s++) begin
      column_at[s] <= column_at[s - 1];
      row_at[s] <= row_at[s - 1];
    end
    for (int s = 2; s <= 7; s++) begin
      beta_at[s] <= beta_at[s - 1];
    end
    // 1.0 in Q4.12 on a gather
    scale_at8 <= gather_at[7] ? 16'h1000 : beta_at[7];
  end

  // Read request, stage 1
  logic [15:0] read_enable;
  logic [7:0]  read_address_even;
  logic [7:0]  read_address_odd;

  assign read_enable = gather_in | update_in | unload_in ? banks_of(column_at[1][2:0], row_at[1][2], row_at[1][1:0] == 2'd3) : '0;
  // When the first row group is odd, the even macro holds the next group, one
  // address further on.
  assign read_address_even = {column_at[1][5:3], row_at[1][7:3] + {4'd0, row_at[1][2]}};
  assign read_address_odd = {column_at[1][5:3], row_at[1][7:3]};

  // Read select, stage 3 (the second half of an unload follows in stage 4)
  logic [15:0][127:0] bank_data;
  logic [63:0]        samples;
  logic               second_half;

  assign second_half = unload_at[3];

  tile_read u_read (
    .clk        (clk),
    .pair       (second_half ? column_at[3][2:0] : column_at[2][2:0]),
    .odd_first  (second_half ? row_at[3][2] : row_at[2][2]),
    .first_slot (second_half ? 2'd2 : row_at[2][1:0]),
    .bank_data  (bank_data),
    .samples    (samples)
  );

  // Arithmetic, stages 4 to 9
  logic [31:0] object_out0;
  logic [31:0] object_out1;
  logic [31:0] result0;
  logic [31:0] result1;

  tile_lane u_lane0 (
    .clk        (clk),
    .gather     (gather_at[4]),
    .update     (update_at[4]),
    .object     (samples[31:0]),
    .probe      (probe_in[31:0]),
    .difference (data_in[31:0]),
    .add_step   (update_at[8]),
    .scale      (scale_at8),
    .object_out (object_out0),
    .result     (result0)
  );

  tile_lane u_lane1 (
    .clk        (clk),
    .gather     (gather_at[4]),
    .update     (update_at[4]),
    .object     (samples[63:32]),
    .probe      (probe_in[63:32]),
    .difference (data_in[63:32]),
    .add_step   (update_at[8]),
    .scale      (scale_at8),
    .object_out (object_out1),
    .result     (result1)
  );

  // Write register, from an update in stage 9 or a load in stage 4
  logic         write_from_update;
  logic         write_from_load;
  logic [5:0]   write_column;
  logic [7:0]   write_row;
  logic         write_straddle;
  logic [3:0]   first_mask;
  logic [3:0]   second_mask;
  logic [127:0] update_word;
  logic [15:0]  write_enable;
  logic [3:0]   write_mask_even;
  logic [3:0]   write_mask_odd;
  logic [7:0]   write_address_even;
  logic [7:0]   write_address_odd;
  logic [127:0] write_data;

  assign write_from_update = update_at[9];
  assign write_from_load = load_at[4];
  assign write_column = write_from_update ? column_at[9] : column_at[4];
  assign write_row = write_from_update ? row_at[9] : row_at[4];
  assign write_straddle = write_from_update && write_row[1:0] == 2'd3;

  always_comb begin
    if (!write_from_update) begin
      first_mask = 4'b1111;
    end else if (write_straddle) begin
      first_mask = 4'b1000;
    end else begin
      first_mask = 4'b0011 << write_row[1:0];
    end
    second_mask = write_straddle ? 4'b0001 : 4'b0000;
    for (int i = 0; i < 4; i++) begin
      update_word[32 * i +: 32] = write_row[1:0] == 2'(i) ? object_out0 : object_out1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= '0;
    end else if (write_from_update || write_from_load) begin
      write_enable <= banks_of(write_column[2:0], write_row[2], write_straddle);
    end else begin
      write_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    write_mask_even <= write_row[2] ? second_mask : first_mask;
    write_mask_odd <= write_row[2] ? first_mask : second_mask;
    write_address_even <= {write_column[5:3], write_row[7:3] + {4'd0, write_row[2]}};
    write_address_odd <= {write_column[5:3], write_row[7:3]};
    write_data <= write_from_update ? update_word : {data_in, probe_in};
  end

  // Macros
  tile_bank u_bank00 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[0]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[0]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[0])
  );

  tile_bank u_bank01 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[1]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[1]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[1])
  );

  tile_bank u_bank02 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[2]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[2]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[2])
  );

  tile_bank u_bank03 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[3]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[3]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[3])
  );

  tile_bank u_bank04 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[4]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[4]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[4])
  );

  tile_bank u_bank05 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[5]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[5]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[5])
  );

  tile_bank u_bank06 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[6]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[6]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[6])
  );

  tile_bank u_bank07 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[7]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[7]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[7])
  );

  tile_bank u_bank08 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[8]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[8]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[8])
  );

  tile_bank u_bank09 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[9]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[9]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[9])
  );

  tile_bank u_bank10 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[10]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[10]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[10])
  );

  tile_bank u_bank11 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[11]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[11]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[11])
  );

  tile_bank u_bank12 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[12]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[12]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[12])
  );

  tile_bank u_bank13 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[13]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[13]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[13])
  );

  tile_bank u_bank14 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[14]),
    .read_address  (read_address_even),
    .write_enable  (write_enable[14]),
    .write_address (write_address_even),
    .write_mask    (write_mask_even),
    .write_data    (write_data),
    .read_data     (bank_data[14])
  );

  tile_bank u_bank15 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[15]),
    .read_address  (read_address_odd),
    .write_enable  (write_enable[15]),
    .write_address (write_address_odd),
    .write_mask    (write_mask_odd),
    .write_data    (write_data),
    .read_data     (bank_data[15])
  );

  // Output registers
  logic unload_out;

  assign unload_out = unload_at[9] | unload_at[10];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      up_valid <= 1'b0;
      up_done <= 1'b0;
    end else begin
      up_valid <= gather_at[9] | update_at[9] | unload_out;
      up_done <= update_at[9] & last_at[9];
    end
  end

  always_ff @(posedge clk) begin
    up_data <= unload_out ? {object_out1, object_out0} : {result1, result0};
  end

  // The checks below start once a reset has acted. Before that the
  // registers hold their start values, and so may reset_n, a registered
  // copy of the reset. Only the assertions read this flag, so synthesis
  // drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Command rules that the hub keeps
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert ((read_enable & write_enable) == '0)
        else $error("obj_tile: read and write of one macro in one cycle");
      assert (!(write_from_update && write_from_load))
        else $error("obj_tile: load and update write in one cycle");
      assert (!(second_half && (gather_at[2] || update_at[2] || unload_at[2])))
        else $error("obj_tile: command in the cycle after an unload");
      for (int s = 2; s <= 8; s++) begin
        assert (!(update_at[s] && (banks_of(column_at[s][2:0], row_at[s][2], row_at[s][1:0] == 2'd3) & read_enable) != '0))
          else $error("obj_tile: read of a macro between an update's read and its write-back");
      end
      assert (!(update_at[9] && read_enable != '0 && column_at[9] == column_at[1] && same_word(row_at[9], row_at[1])))
        else $error("obj_tile: read of a word before its write-back");
    end
  end

endmodule
