// Lowest set bit of a request vector, as a one-hot grant
module hrt_tracker_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // The search runs in groups of eight, each finding its own lowest bit while
  // the group flags pick the lowest group, which keeps the depth near
  // log2(WIDTH) where synthesis would keep chains. WIDTH must be a multiple
  // of eight.
  localparam int GROUP = 8;
  localparam int GROUPS = WIDTH / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_below;
  logic [WIDTH-1:0]  local_grant;

  // Lowest bit within each group
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [GROUP-1:0] bits;

    assign bits = request[group*GROUP +: GROUP];
    assign group_any[group] = |bits;

    for (genvar position = 0; position < GROUP; position++) begin : gen_position
      if (position == 0) begin : gen_lowest
        assign local_grant[group*GROUP] = bits[0];
      end else begin : gen_upper
        assign local_grant[group*GROUP+position] = bits[position] & ~(|bits[position-1:0]);
      end
    end
  end

  // Groups below each group that have a request, as a prefix OR
  always_comb begin
    logic [GROUPS-1:0] seen;
    seen = group_any;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      seen = seen | (seen << span);
    end
    group_below = seen << 1;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_grant
    assign grant[group*GROUP +: GROUP] = group_below[group] ? '0 : local_grant[group*GROUP +: GROUP];
  end

endmodule
