// Picks rows y and y+1 of a command out of the words held at the macro outputs
module tile_read (
  input  logic               clk,
  input  logic [2:0]         pair,
  input  logic               odd_first,
  input  logic [1:0]         first_slot,
  input  logic [15:0][127:0] bank_data,
  output logic [63:0]        samples
);

  logic [7:0] pair_select;
  logic       odd_select;
  logic [1:0] slot_select;

  always_ff @(posedge clk) begin
    pair_select <= 8'b1 << pair;
    odd_select <= odd_first;
    slot_select <= first_slot;
  end

  // Words of the selected pair
  logic [127:0] even_word;
  logic [127:0] odd_word;

  always_comb begin
    even_word = '0;
    odd_word = '0;
    for (int p = 0; p < 8; p++) begin
      even_word = even_word | (bank_data[2 * p] & {128{pair_select[p]}});
      odd_word = odd_word | (bank_data[2 * p + 1] & {128{pair_select[p]}});
    end
  end

  // Rows y and y+1. Row y+1 comes from slot 0 of the other word when the rows
  // straddle two groups.
  logic [127:0] first_word;
  logic [31:0]  second_word_slot0;
  logic [31:0]  row_first;
  logic [31:0]  row_second;

  assign first_word = odd_select ? odd_word : even_word;
  assign second_word_slot0 = odd_select ? even_word[31:0] : odd_word[31:0];

  always_comb begin
    case (slot_select)
      2'd0: begin
        row_first = first_word[31:0];
        row_second = first_word[63:32];
      end
      2'd1: begin
        row_first = first_word[63:32];
        row_second = first_word[95:64];
      end
      2'd2: begin
        row_first = first_word[95:64];
        row_second = first_word[127:96];
      end
      default: begin
        row_first = first_word[127:96];
        row_second = second_word_slot0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    samples <= {row_second, row_first};
  end

endmodule
