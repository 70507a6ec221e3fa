// One tracker bank: allocates an entry per request, chains requests of equal
// tag behind the newest one and issues the head of each chain. A completion
// releases its entry, wakes the successor and reads the stored header back for
// the response. Headers live in two 64-entry register files (entry bit 6 picks
// the half), whose read ports are shared by completion reads and issue reads.
module hrt_tracker
  import hrt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic [TRACKER_SCAN_CHAINS-1:0] scan_in,
  output logic [TRACKER_SCAN_CHAINS-1:0] scan_out,
  input  logic                           disp_valid,
  input  logic [HEADER_BITS-1:0]         disp_header,
  input  logic [TAG_BITS-1:0]            disp_tag,
  output logic                           disp_credit,
  input  logic                           cpl_valid,
  input  logic [ENTRY_BITS-1:0]          cpl_entry,
  input  logic [RESP_BITS-1:0]           cpl_resp,
  output logic                           rsp_valid,
  output logic                           rsp_drop,
  output logic [HEADER_BITS-1:0]         rsp_data,
  output logic                           iss_valid,
  output logic [HEADER_BITS-1:0]         iss_header,
  output logic [ENTRY_BITS-1:0]          iss_entry,
  input  logic                           iss_credit
);

  localparam int HALF_BITS = ENTRY_BITS - 1;
  localparam int CREDIT_COUNT_BITS = $clog2(ISSUE_BUFFER_DEPTH + 1);
  localparam int WAIT_COUNT_BITS = $clog2(ISSUE_WAIT_LIMIT + 1);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  // scan_in is only connected once the chains are stitched in the layout
  logic [TRACKER_SCAN_CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // Reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Input registers
  logic                   a0_valid;
  logic [HEADER_BITS-1:0] a0_header;
  logic [TAG_BITS-1:0]    a0_tag;
  logic                   t1_valid;
  logic [ENTRY_BITS-1:0]  t1_entry;
  logic [RESP_BITS-1:0]   t1_resp;
  logic                   iss_credit_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a0_valid <= 1'b0;
      t1_valid <= 1'b0;
      iss_credit_q <= 1'b0;
    end else begin
      a0_valid <= disp_valid;
      t1_valid <= cpl_valid;
      iss_credit_q <= iss_credit;
    end
  end

  always_ff @(posedge clk) begin
    a0_header <= disp_header;
    a0_tag <= disp_tag;
    t1_entry <= cpl_entry;
    t1_resp <= cpl_resp;
  end

  // Stage registers used across the entry array
  logic                       a2_valid;
  logic [HEADER_BITS-1:0]     a2_header;
  logic [TAG_BITS-1:0]        a2_tag;
  logic                       a2_pred_valid;
  logic [ENTRY_BITS-1:0]      a2_pred_index;
  logic [ENTRY_BITS-1:0]      alloc_index;
  logic [TRACKER_ENTRIES-1:0] alloc_onehot;

  // Entry array
  logic [TRACKER_ENTRIES-1:0] entry_match;
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [TRACKER_ENTRIES-1:0] entry_tail;
  logic [TRACKER_ENTRIES-1:0] entry_pending;
  logic [TRACKER_ENTRIES-1:0] entry_issued;
  logic [ENTRY_BITS-1:0]      entry_next [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] entry_release;
  logic [TRACKER_ENTRIES-1:0] entry_wake;
  logic [TRACKER_ENTRIES-1:0] entry_link;
  logic [TRACKER_ENTRIES-1:0] entry_issue;
  logic [TRACKER_ENTRIES-1:0] alloc_hit;
  logic                       start_pending;
  logic                       start_issued;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : gen_entry
    hrt_tracker_entry u_entry (
      .clk          (clk),
      .rst_q        (rst_q),
      .scan_en      (scan_en),
      .lookup_tag   (a0_tag),
      .allocate     (alloc_hit[entry]),
      .link         (entry_link[entry]),
      .release_entry(entry_release[entry]),
      .wake         (entry_wake[entry]),
      .issue        (entry_issue[entry]),
      .start_pending(start_pending),
      .start_issued (start_issued),
      .new_tag      (a2_tag),
      .new_next     (alloc_index),
      .match        (entry_match[entry]),
      .valid        (entry_valid[entry]),
      .tail         (entry_tail[entry]),
      .next         (entry_next[entry]),
      .pending      (entry_pending[entry]),
      .issued       (entry_issued[entry])
    );
  end

  // T1 completion check and release
  logic [TRACKER_ENTRIES-1:0] t1_hit;
  logic                       cpl_ok;
  logic [TRACKER_ENTRIES-1:0] wake_source;
  logic                       wake_valid;
  logic [ENTRY_BITS-1:0]      wake_index;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : gen_release
    assign t1_hit[entry] = t1_valid & (t1_entry == ENTRY_BITS'(entry));
    assign entry_release[entry] = t1_hit[entry] & entry_valid[entry] & entry_issued[entry];
  end

  assign cpl_ok = |entry_release;
  assign wake_source = entry_release & ~entry_tail;
  assign wake_valid = |wake_source;

  // The successor index is next[t1_entry], selected by the decoded entry
  // alone, so that the release check stays off this path.
  for (genvar bit_number = 0; bit_number < ENTRY_BITS; bit_number++) begin : gen_wake_index
    logic [TRACKER_ENTRIES-1:0] next_bit;
    for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : gen_next_bit
      assign next_bit[entry] = t1_hit[entry] & entry_next[entry][bit_number];
    end
    assign wake_index[bit_number] = |next_bit;
  end

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : gen_wake
    assign entry_wake[entry] = wake_valid & (wake_index == ENTRY_BITS'(entry));
  end

  // A1 lookup, with the request in A2 taking precedence as the newest of its tag
  logic                  lookup_bypass;
  logic                  match_any;
  logic [ENTRY_BITS-1:0] match_index;

  assign lookup_bypass = a2_valid & (a2_tag == a0_tag);
  assign match_any = |entry_match;

  hrt_tracker_encode #(.WIDTH(TRACKER_ENTRIES)) u_match_encode (
    .onehot(entry_match),
    .index (match_index)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a0_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_pred_valid <= lookup_bypass | match_any;
    a2_pred_index <= lookup_bypass ? alloc_index : match_index;
  end

  logic a2_data_clk;

  hrt_clock_gate #(.DRIVE(5)) u_a2_gate (
    .clk        (clk),
    .enable     (a0_valid | rst_q),
    .test_enable(scan_en),
    .gated_clk  (a2_data_clk)
  );

  always_ff @(posedge a2_data_clk) begin
    a2_header <= a0_header;
    a2_tag <= a0_tag;
  end

  // Free entry for the next allocation. Two searches run side by side on
  // registered bits, one over every free entry and one that leaves out the
  // entry being taken, and A2 only selects between them. The choice is kept
  // both one-hot and encoded, so that the loop needs no decoder.
  logic [TRACKER_ENTRIES-1:0] lowest_free;
  logic [TRACKER_ENTRIES-1:0] lowest_other;
  logic [ENTRY_BITS-1:0]      lowest_free_index;
  logic [ENTRY_BITS-1:0]      lowest_other_index;

  assign alloc_hit = a2_valid ? alloc_onehot : '0;

  hrt_tracker_first #(.WIDTH(TRACKER_ENTRIES)) u_free_first (
    .request(~entry_valid),
    .grant  (lowest_free)
  );

  hrt_tracker_first #(.WIDTH(TRACKER_ENTRIES)) u_other_first (
    .request(~entry_valid & ~alloc_onehot),
    .grant  (lowest_other)
  );

  hrt_tracker_encode #(.WIDTH(TRACKER_ENTRIES)) u_free_encode (
    .onehot(lowest_free),
    .index (lowest_free_index)
  );

  hrt_tracker_encode #(.WIDTH(TRACKER_ENTRIES)) u_other_encode (
    .onehot(lowest_other),
    .index (lowest_other_index)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      alloc_index <= '0;
      alloc_onehot <= TRACKER_ENTRIES'(1);
    end else if (a2_valid) begin
      alloc_index <= lowest_other_index;
      alloc_onehot <= lowest_other;
    end else begin
      alloc_index <= lowest_free_index;
      alloc_onehot <= lowest_free;
    end
  end

  // A2 link behind the predecessor, or start as a head. A predecessor released
  // in this cycle still takes the link, which its release then overrides.
  logic pred_released;
  logic a2_head;

  assign pred_released = cpl_ok & (t1_entry == a2_pred_index);
  assign a2_head = ~a2_pred_valid | pred_released;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : gen_link
    assign entry_link[entry] = a2_valid & a2_pred_valid & (a2_pred_index == ENTRY_BITS'(entry));
  end

  // Issue credits and the starvation guard
  logic [CREDIT_COUNT_BITS-1:0] credit_count;
  logic                         credit_any;
  logic                         credit_two;
  logic [WAIT_COUNT_BITS-1:0]   wait_count [2];
  logic [1:0]                   starve_half;
  logic                         starve_block;

  assign credit_any = credit_count != '0;
  assign credit_two = credit_count > CREDIT_COUNT_BITS'(1);

  // Issue read pick, one per cycle, on a half whose port has no completion
  logic [1:0]              port_busy;
  logic [1:0]              pick_any;
  logic [1:0]              pick_want;
  logic [1:0]              pick_take;
  logic [HALF_ENTRIES-1:0] pick_grant [2];
  logic [HALF_BITS-1:0]    pick_index [2];
  logic                    half_turn;
  logic                    read_pick;

  // With fewer than 128 entries the upper half is only partly filled, so the
  // pickers see the pending bits padded with zeros.
  logic [2*HALF_ENTRIES-1:0] pending_padded;
  logic [2*HALF_ENTRIES-1:0] issue_padded;

  assign pending_padded = (2*HALF_ENTRIES)'(entry_pending);
  assign entry_issue = issue_padded[TRACKER_ENTRIES-1:0];

  for (genvar half = 0; half < 2; half++) begin : gen_picker
    hrt_tracker_picker u_picker (
      .clk    (clk),
      .rst_q  (rst_q),
      .pending(pending_padded[half*HALF_ENTRIES +: HALF_ENTRIES]),
      .take   (pick_take[half]),
      .grant  (pick_grant[half]),
      .index  (pick_index[half]),
      .any    (pick_any[half])
    );

    assign port_busy[half] = t1_valid & (t1_entry[HALF_BITS] == 1'(half));
    assign pick_want[half] = pick_any[half] & ~port_busy[half] & credit_any;
    assign issue_padded[half*HALF_ENTRIES +: HALF_ENTRIES] = pick_take[half] ? pick_grant[half] : '0;
  end

  // half_turn set means that half 1 goes first when both want
  assign pick_take[0] = pick_want[0] & (~pick_want[1] | ~half_turn);
  assign pick_take[1] = pick_want[1] & (~pick_want[0] | half_turn);
  assign read_pick = |pick_take;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      half_turn <= 1'b0;
    end else if (pick_take[0]) begin
      half_turn <= 1'b1;
    end else if (pick_take[1]) begin
      half_turn <= 1'b0;
    end
  end

  // Direct issue from A2. The output register is taken at the end of this
  // cycle when a read was picked in the last one, and a read picked now takes
  // a credit first, so a direct issue beside it needs two.
  logic iss_read_valid;
  logic direct_credit;
  logic direct_issue;

  assign direct_credit = credit_two | (credit_any & ~(|pick_want));
  assign direct_issue = a2_valid & a2_head & direct_credit & ~iss_read_valid & ~starve_block;
  assign start_issued = direct_issue;
  assign start_pending = a2_head & ~direct_issue;

  // Credit count. The sums are formed from registered values, and the late
  // read pick and direct issue only select among them.
  logic [CREDIT_COUNT_BITS-1:0] credit_kept;
  logic [CREDIT_COUNT_BITS-1:0] credit_less_one;
  logic [CREDIT_COUNT_BITS-1:0] credit_less_two;

  assign credit_kept = credit_count + CREDIT_COUNT_BITS'(iss_credit_q);
  assign credit_less_one = credit_kept - 1'b1;
  assign credit_less_two = credit_kept - CREDIT_COUNT_BITS'(2);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credit_count <= CREDIT_COUNT_BITS'(ISSUE_BUFFER_DEPTH);
    end else if (read_pick & direct_issue) begin
      credit_count <= credit_less_two;
    end else if (read_pick | direct_issue) begin
      credit_count <= credit_less_one;
    end else begin
      credit_count <= credit_kept;
    end
  end

  // Each half keeps its own wait, so that reads in one half cannot hide a
  // waiter in the other that completions keep from its read port.
  for (genvar half = 0; half < 2; half++) begin : gen_wait
    assign starve_half[half] = wait_count[half] == WAIT_COUNT_BITS'(ISSUE_WAIT_LIMIT);

    always_ff @(posedge clk) begin
      if (rst_q) begin
        wait_count[half] <= '0;
      end else if (pick_take[half] | ~pick_any[half]) begin
        wait_count[half] <= '0;
      end else if (!starve_half[half]) begin
        wait_count[half] <= wait_count[half] + 1'b1;
      end
    end
  end

  assign starve_block = |starve_half;

  // Header store, one register file per half
  logic                   write_collision;
  logic [1:0]             store_read_enable;
  logic [HALF_BITS-1:0]   store_read_address [2];
  logic [HEADER_BITS-1:0] store_read_data [2];
  logic [1:0]             store_write_enable;

  // A completion read of the entry being written now can only be a drop, so
  // its read is suppressed to keep read and write of one address apart.
  assign write_collision = a2_valid & (t1_entry == alloc_index);

  for (genvar half = 0; half < 2; half++) begin : gen_store
    assign store_read_enable[half] = (port_busy[half] & ~write_collision) | pick_take[half];
    assign store_read_address[half] = port_busy[half] ? t1_entry[HALF_BITS-1:0] : pick_index[half];
    assign store_write_enable[half] = a2_valid & (alloc_index[HALF_BITS] == 1'(half));
  end

  hrt_sram_2p64x64 u_store_half0 (
    .clk          (clk),
    .read_enable  (store_read_enable[0]),
    .read_address (store_read_address[0]),
    .read_data    (store_read_data[0]),
    .write_enable (store_write_enable[0]),
    .write_address(alloc_index[HALF_BITS-1:0]),
    .write_data   (a2_header)
  );

  hrt_sram_2p64x64 u_store_half1 (
    .clk          (clk),
    .read_enable  (store_read_enable[1]),
    .read_address (store_read_address[1]),
    .read_data    (store_read_data[1]),
    .write_enable (store_write_enable[1]),
    .write_address(alloc_index[HALF_BITS-1:0]),
    .write_data   (a2_header)
  );

  // T2 completion flags beside the read
  logic                 t2_valid;
  logic                 t2_ok;
  logic                 t2_half;
  logic [RESP_BITS-1:0] t2_resp;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_ok <= cpl_ok;
    t2_half <= t1_entry[HALF_BITS];
    t2_resp <= t1_resp;
  end

  // T3 read data register, response code in place of the opcode
  logic                   t3_valid;
  logic                   t3_ok;
  logic [HEADER_BITS-1:0] t3_data;
  logic [HEADER_BITS-1:0] t2_read_data;
  logic                   t3_clk;

  assign t2_read_data = t2_half ? store_read_data[1] : store_read_data[0];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    t3_ok <= t2_ok;
  end

  hrt_clock_gate #(.DRIVE(4)) u_t3_gate (
    .clk        (clk),
    .enable     (t2_valid | rst_q),
    .test_enable(scan_en),
    .gated_clk  (t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_data <= t2_read_data;
    t3_data[OPCODE_LSB +: RESP_BITS] <= t2_resp;
  end

  // T4 return output register and the dispatch credit
  logic rsp_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rsp_valid <= 1'b0;
      rsp_drop <= 1'b0;
      disp_credit <= 1'b0;
    end else begin
      rsp_valid <= t3_valid & t3_ok;
      rsp_drop <= t3_valid & ~t3_ok;
      disp_credit <= cpl_ok;
    end
  end

  hrt_clock_gate #(.DRIVE(4)) u_rsp_gate (
    .clk        (clk),
    .enable     (t3_valid | rst_q),
    .test_enable(scan_en),
    .gated_clk  (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= t3_data;
  end

  // Issue read in flight, its data loads the output register next cycle
  logic [ENTRY_BITS-1:0] iss_read_entry;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iss_read_valid <= 1'b0;
    end else begin
      iss_read_valid <= read_pick;
    end
  end

  always_ff @(posedge clk) begin
    iss_read_entry <= pick_take[1] ? {1'b1, pick_index[1]} : {1'b0, pick_index[0]};
  end

  // Issue output register
  logic iss_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= iss_read_valid | direct_issue;
    end
  end

  hrt_clock_gate #(.DRIVE(4)) u_iss_gate (
    .clk        (clk),
    .enable     (iss_read_valid | direct_issue | rst_q),
    .test_enable(scan_en),
    .gated_clk  (iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    if (iss_read_valid) begin
      iss_header <= iss_read_entry[HALF_BITS] ? store_read_data[1] : store_read_data[0];
      iss_entry <= iss_read_entry;
    end else begin
      iss_header <= a2_header;
      iss_entry <= alloc_index;
    end
  end

endmodule
