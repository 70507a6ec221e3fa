// Knifefish-HRT shared sizes, field positions and hashes
package hrt_pkg;

  // Tracker sizing
  localparam int TRACKER_ENTRIES = 128;
  localparam int ENTRY_BITS = 7;
  localparam int HALF_ENTRIES = 64;
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;

  // Flit and header widths
  localparam int LINE_BITS = 46;
  localparam int HEADER_BITS = 64;
  localparam int TAG_BITS = 32;
  localparam int MESH_FLIT_BITS = 96;
  localparam int LINK_FLIT_BITS = 128;
  localparam int HOME_BITS = 32;
  localparam int RESP_BITS = 4;
  localparam int CPL_TAG_BITS = BANK_BITS + ENTRY_BITS;

  // Header fields
  localparam int LINE_LSB = 0;
  localparam int OPCODE_LSB = 46;
  localparam int REQUESTER_LSB = 50;
  localparam int TRANSACTION_LSB = 57;

  // Buffers and credits
  localparam int INGRESS_DEPTH = 8;
  localparam int ISSUE_BUFFER_DEPTH = 8;
  localparam int QUEUE_DEPTH = 64;
  localparam int CREDIT_BITS = 6;
  localparam int RANGES = 16;
  localparam int HOME_MAP_ENTRIES = 256;

  // Link flit extension
  localparam logic [2:0] FLIT_TYPE_REQUEST = 3'b001;

  // Issue starvation guard
  localparam int ISSUE_WAIT_LIMIT = 16;

  // Scan chains
  localparam int TRACKER_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + BANKS * TRACKER_SCAN_CHAINS;

  // Header field access
  function automatic logic [LINE_BITS-1:0] header_line(input logic [HEADER_BITS-1:0] header);
    return header[LINE_LSB +: LINE_BITS];
  endfunction

  // Bank hash: XOR of the 23 two-bit slices of the line address
  function automatic logic [BANK_BITS-1:0] bank_hash(input logic [LINE_BITS-1:0] line);
    logic [BANK_BITS-1:0] hash;
    hash = '0;
    for (int slice = 0; slice < LINE_BITS / 2; slice++) begin
      hash = hash ^ line[2*slice +: 2];
    end
    return hash;
  endfunction

  // Partial tag: line bits 45:32 folded onto bits 13:0
  function automatic logic [TAG_BITS-1:0] tag_fold(input logic [LINE_BITS-1:0] line);
    return line[31:0] ^ {18'd0, line[45:32]};
  endfunction

  // Interleave hash for the home map: XOR of the byte slices of the line address
  function automatic logic [7:0] home_hash(input logic [LINE_BITS-1:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32] ^ {2'd0, line[45:40]};
  endfunction

endpackage
