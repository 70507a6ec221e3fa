// Index of the set bit of a one-hot vector, as OR trees
module hrt_tracker_encode #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  function automatic logic [WIDTH-1:0] positions_with_bit(input int bit_number);
    logic [WIDTH-1:0] positions;
    for (int position = 0; position < WIDTH; position++) begin
      positions[position] = ((position >> bit_number) & 1) == 1;
    end
    return positions;
  endfunction

  for (genvar bit_number = 0; bit_number < INDEX_BITS; bit_number++) begin : gen_bit
    assign index[bit_number] = |(onehot & positions_with_bit(bit_number));
  end

endmodule
