// Round-robin pick of one pending entry in one half of the tracker. A mask
// register marks the entries above the last pick, and one search over the
// masked and the plain request side by side finds the lowest masked entry,
// else the lowest entry. The mask follows a pick one cycle late to keep the
// search off its path, which can only move ahead an entry that became pending
// in between.
module hrt_tracker_picker
  import hrt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_q,
  input  logic [HALF_ENTRIES-1:0] pending,
  input  logic                    take,
  output logic [HALF_ENTRIES-1:0] grant,
  output logic [ENTRY_BITS-2:0]   index,
  output logic                    any
);

  logic [HALF_ENTRIES-1:0]   upper_mask;
  logic [2*HALF_ENTRIES-1:0] double_grant;
  logic [HALF_ENTRIES-1:0]   entries_above;

  // Masked request in the lower half, so that it wins
  hrt_tracker_first #(.WIDTH(2 * HALF_ENTRIES)) u_first (
    .request({pending, pending & upper_mask}),
    .grant  (double_grant)
  );

  assign grant = double_grant[HALF_ENTRIES-1:0] | double_grant[2*HALF_ENTRIES-1:HALF_ENTRIES];
  assign any = |pending;

  hrt_tracker_encode #(.WIDTH(HALF_ENTRIES)) u_encode (
    .onehot(grant),
    .index (index)
  );

  // Next mask: every entry above the last pick
  logic                  last_take;
  logic [ENTRY_BITS-2:0] last_index;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      last_take <= 1'b0;
    end else begin
      last_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    last_index <= index;
  end

  assign entries_above[0] = 1'b0;

  for (genvar position = 1; position < HALF_ENTRIES; position++) begin : gen_mask
    assign entries_above[position] = (ENTRY_BITS-1)'(position) > last_index;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      upper_mask <= '0;
    end else if (last_take) begin
      upper_mask <= entries_above;
    end
  end

endmodule
