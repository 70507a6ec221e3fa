// Egress queue: two 64x64 macros hold the flits side by side, and an output
// register with a two-flit skid buffer keeps order across the macro's
// one-cycle read. A flit bypasses the macros when nothing is queued ahead of
// it. Reads start from registered state only, so the output register and the
// skid buffer hold three flits to send one flit per cycle with ready high.
module hrt_egress_queue
  import hrt_pkg::*;
#(
  parameter int WIDTH = 109
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int HIGH_BITS = WIDTH - 64;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] stored_next;
  logic room_next;
  logic read_pending;
  logic read_select;

  logic bypass;
  logic write;
  logic read;
  logic [63:0] read_low;
  // The upper bits of the second macro are written as zeros and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [WIDTH-1:0] read_flit;

  logic [1:0] skid_count;
  logic skid_write;
  logic skid_read;
  logic [WIDTH-1:0] skid_data [2];
  logic skid_push;
  logic skid_pop;
  logic take;
  logic arrival_valid;
  logic [WIDTH-1:0] arrival_data;
  logic [WIDTH-1:0] out_if_hold;
  logic [WIDTH-1:0] out_if_take;

  // Routing of the pushed flit
  assign bypass = push && stored == '0 && !read_pending && skid_count != 2'd2;
  assign write = push && !bypass;
  assign read = stored != '0 && (read_pending ? skid_count == 2'd0 : skid_count != 2'd2);

  // Count and room, chosen among values formed from registers alone
  always_comb begin
    stored_next = stored;
    room_next = stored <= COUNT_BITS'(QUEUE_DEPTH - 2);
    if (write && !read) begin
      stored_next = stored + COUNT_BITS'(1);
      room_next = stored <= COUNT_BITS'(QUEUE_DEPTH - 3);
    end else if (read && !write) begin
      stored_next = stored - COUNT_BITS'(1);
      room_next = stored <= COUNT_BITS'(QUEUE_DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(read);
      stored <= stored_next;
      read_pending <= read;
      room <= room_next;
    end
  end

  // A copy of read_pending drives the wide arrival select, which keeps that
  // load off the read and room decisions.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 1'b0;
    end else begin
      read_select <= read;
    end
  end

  // Queue macros, flit bits 63:0 and the rest
  hrt_sram_2p64x64 u_low (
    .clk(clk),
    .read_enable(read),
    .read_address(read_pointer),
    .read_data(read_low),
    .write_enable(write),
    .write_address(write_pointer),
    .write_data(push_data[63:0])
  );

  hrt_sram_2p64x64 u_high (
    .clk(clk),
    .read_enable(read),
    .read_address(read_pointer),
    .read_data(read_high),
    .write_enable(write),
    .write_address(write_pointer),
    .write_data(64'(push_data[WIDTH-1:64]))
  );

  assign read_flit = {read_high[HIGH_BITS-1:0], read_low};

  // Output register and skid buffer. Skid entries never move, so only the
  // output register and the skid pointers depend on out_ready.
  assign take = out_valid && out_ready;
  assign arrival_valid = read_pending || bypass;
  assign arrival_data = read_select ? read_flit : push_data;
  assign skid_push = out_valid && arrival_valid && !(take && skid_count == 2'd0);
  assign skid_pop = take && skid_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      out_valid <= take ? skid_count != 2'd0 || arrival_valid : out_valid || arrival_valid;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  // A flit that arrives while out is full is written into the free skid
  // entry whether or not out is taken, so the entries do not wait for
  // out_ready. The write counts only if the flit did not go into out.
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    always_ff @(posedge clk) begin
      if (out_valid && arrival_valid && skid_write == 1'(slot)) begin
        skid_data[slot] <= arrival_data;
      end
    end
  end

  // With out empty the take and hold values are equal, so out_ready needs
  // no qualifying here.
  assign out_if_hold = out_valid ? out_data : arrival_data;
  assign out_if_take = skid_count != 2'd0 ? skid_data[skid_read] : arrival_data;

  always_ff @(posedge clk) begin
    out_data <= out_ready ? out_if_take : out_if_hold;
  end

endmodule
