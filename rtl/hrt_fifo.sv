// Flop FIFO with one clock gate per entry. The writer holds a credit for
// every push, so there is no full flag and a push into a full FIFO is lost.
module hrt_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int GATE_DRIVE = WIDTH > 96 ? 5 : (WIDTH + 23) / 24;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0] entries [DEPTH];

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic write;
    logic gated_clk;
    logic [WIDTH-1:0] data;

    assign write = push && write_pointer == POINTER_BITS'(slot);

    hrt_clock_gate #(
      .DRIVE(GATE_DRIVE)
    ) u_gate (
      .clk(clk),
      .enable(write || rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entries[slot] = data;
  end

  // Head
  assign head = entries[read_pointer];
  assign not_empty = count != '0;

endmodule
