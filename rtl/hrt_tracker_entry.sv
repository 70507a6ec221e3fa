// State of one tracker entry: tag, chain link and issue state.
// The registers sit behind two clock gates of their own, one for the tag and
// one for the rest, which open only in a cycle that updates them or in reset. The entry also compares its tag
// with the lookup tag and reports a match when it is the valid tail of a
// chain that is not released in this cycle.
module hrt_tracker_entry
  import hrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  scan_en,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  input  logic                  allocate,
  input  logic                  link,
  input  logic                  release_entry,
  input  logic                  wake,
  input  logic                  issue,
  input  logic                  start_pending,
  input  logic                  start_issued,
  input  logic [TAG_BITS-1:0]   new_tag,
  input  logic [ENTRY_BITS-1:0] new_next,
  output logic                  match,
  output logic                  valid,
  output logic                  tail,
  output logic [ENTRY_BITS-1:0] next,
  output logic                  pending,
  output logic                  issued
);

  logic [TAG_BITS-1:0] tag;
  logic                entry_clk;
  logic                tag_clk;

  // The tag has a gate of its own, which opens only on allocation, so that
  // its 32 flops need no hold multiplexers.
  hrt_clock_gate #(.DRIVE(2)) u_tag_gate (
    .clk        (clk),
    .enable     (allocate | rst_q),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  hrt_clock_gate #(.DRIVE(2)) u_gate (
    .clk        (clk),
    .enable     (allocate | link | release_entry | wake | issue | rst_q),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  // Tag
  always_ff @(posedge tag_clk) begin
    tag <= new_tag;
  end

  // Link
  always_ff @(posedge entry_clk) begin
    if (link) begin
      next <= new_next;
    end
  end

  // Control bits, release last so that it wins
  always_ff @(posedge entry_clk) begin
    if (rst_q) begin
      valid <= 1'b0;
      tail <= 1'b0;
      pending <= 1'b0;
      issued <= 1'b0;
    end else begin
      if (allocate) begin
        valid <= 1'b1;
        tail <= 1'b1;
        pending <= start_pending;
        issued <= start_issued;
      end
      if (link) begin
        tail <= 1'b0;
      end
      if (wake) begin
        pending <= 1'b1;
      end
      if (issue) begin
        pending <= 1'b0;
        issued <= 1'b1;
      end
      if (release_entry) begin
        valid <= 1'b0;
        tail <= 1'b0;
        pending <= 1'b0;
        issued <= 1'b0;
      end
    end
  end

  assign match = valid & tail & ~release_entry & (tag == lookup_tag);

endmodule
