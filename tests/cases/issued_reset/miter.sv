// Tracker entry beside its mutant with the issued bit reset to 1, each
// feeding its own release back as hrt_tracker does
module entry_issued_reset_miter
  import hrt_pkg::*;
(
  input logic                  clk,
  input logic                  rst_q,
  input logic                  scan_en,
  input logic [TAG_BITS-1:0]   lookup_tag,
  input logic                  allocate,
  input logic                  link,
  input logic                  t1_hit,
  input logic                  wake,
  input logic                  issue,
  input logic                  start_pending,
  input logic                  start_issued,
  input logic [TAG_BITS-1:0]   new_tag,
  input logic [ENTRY_BITS-1:0] new_next
);

  logic                  original_match;
  logic                  original_valid;
  logic                  original_tail;
  logic [ENTRY_BITS-1:0] original_next;
  logic                  original_pending;
  logic                  original_issued;
  logic                  original_release;

  logic                  mutant_match;
  logic                  mutant_valid;
  logic                  mutant_tail;
  logic [ENTRY_BITS-1:0] mutant_next;
  logic                  mutant_pending;
  logic                  mutant_issued;
  logic                  mutant_release;

  // The only read of issued in hrt_tracker
  assign original_release = t1_hit & original_valid & original_issued;
  assign mutant_release = t1_hit & mutant_valid & mutant_issued;

  hrt_tracker_entry u_original (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .lookup_tag   (lookup_tag),
    .allocate     (allocate),
    .link         (link),
    .release_entry(original_release),
    .wake         (wake),
    .issue        (issue),
    .start_pending(start_pending),
    .start_issued (start_issued),
    .new_tag      (new_tag),
    .new_next     (new_next),
    .match        (original_match),
    .valid        (original_valid),
    .tail         (original_tail),
    .next         (original_next),
    .pending      (original_pending),
    .issued       (original_issued)
  );

  hrt_tracker_entry_mutant u_mutant (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .lookup_tag   (lookup_tag),
    .allocate     (allocate),
    .link         (link),
    .release_entry(mutant_release),
    .wake         (wake),
    .issue        (issue),
    .start_pending(start_pending),
    .start_issued (start_issued),
    .new_tag      (new_tag),
    .new_next     (new_next),
    .match        (mutant_match),
    .valid        (mutant_valid),
    .tail         (mutant_tail),
    .next         (mutant_next),
    .pending      (mutant_pending),
    .issued       (mutant_issued)
  );

  // Every output that the tracker reads
  always_comb begin
    assert (mutant_release == original_release);
    assert (mutant_match == original_match);
    assert (mutant_valid == original_valid);
    assert (mutant_tail == original_tail);
    assert (mutant_next == original_next);
    assert (mutant_pending == original_pending);
`ifdef COMPARE_ISSUED
    assert (mutant_issued == original_issued);
`endif
  end

endmodule
