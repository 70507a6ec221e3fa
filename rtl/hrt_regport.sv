// Register port. The cfg_clk half registers the four-phase request and holds
// the command, and the clk half makes the access once and raises a done level
// with the read data held beside it, while command and read data cross as held
// data. Both halves are reset by the register-port reset alone, and the core
// reset only delays the start of an access.
module hrt_regport
  import hrt_pkg::*;
(
  input  logic                             cfg_clk,
  input  logic                             cfg_rst,
  input  logic                             cfg_req,
  input  logic                             cfg_we,
  input  logic [9:0]                       cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_ack,
  output logic [31:0]                      cfg_rdata,

  input  logic                             clk,
  input  logic                             cfg_rst_clk,
  input  logic                             rst_core,
  input  logic                             scan_en,

  output logic [RANGES-1:0][LINE_BITS-1:0] range_base,
  output logic [RANGES-1:0][LINE_BITS-1:0] range_limit,
  output logic [RANGES-1:0]                range_enable,
  output logic                             ingress_enable,
  output logic [3:0]                       port_id,
  input  logic                             drop_pulse,

  output logic                             map_request,
  input  logic                             map_grant,
  output logic                             map_write,
  output logic [7:0]                       map_address,
  output logic [HOME_BITS-1:0]             map_write_data,
  input  logic [HOME_BITS-1:0]             map_read_data
);

  localparam int HIGH_BITS = LINE_BITS - 32;
  localparam logic [9:0] ADDRESS_RANGE_ENABLE = 10'h140;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h141;
  localparam logic [9:0] ADDRESS_STATUS = 10'h142;
  localparam logic [9:0] ADDRESS_DROP_COUNT = 10'h143;

  logic request_held;
  logic held_we;
  logic [9:0] held_addr;
  logic [31:0] held_wdata;
  logic done_seen;

  logic request_seen;
  logic start;
  logic busy;
  logic done;
  logic map_wait;
  logic command_we;
  logic [9:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] read_hold;
  logic [31:0] register_read;

  logic command_map;
  logic command_range;
  logic [3:0] range_index;
  logic register_cycle;
  logic register_write;
  logic [31:0] write_value;

  logic [RANGES-1:0][31:0] base_low;
  logic [RANGES-1:0][HIGH_BITS-1:0] base_high;
  logic [RANGES-1:0][31:0] limit_low;
  logic [RANGES-1:0][HIGH_BITS-1:0] limit_high;
  logic [15:0] drop_count;
  logic status_core_reset;
  logic core_reset_seen;

  // cfg_clk half
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_held <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request_held <= cfg_req;
      cfg_ack <= done_seen;
      if (done_seen && !cfg_ack) begin
        cfg_rdata <= read_hold;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_req && !request_held && !cfg_rst) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // Level crossings
  hrt_sync u_request_sync (
    .clk(clk),
    .d(request_held),
    .q(request_seen)
  );

  hrt_sync u_done_sync (
    .clk(cfg_clk),
    .d(done),
    .q(done_seen)
  );

  // clk half handshake
  assign start = request_seen && !busy && !done && !rst_core;
  assign command_map = command_addr[9:8] == 2'b00;
  assign command_range = command_addr[9:6] == 4'b0100;
  assign range_index = command_addr[5:2];
  assign register_cycle = busy && !command_map;
  assign register_write = register_cycle && command_we;
  assign map_request = busy && command_map && !map_wait;

  always_ff @(posedge clk) begin
    if (cfg_rst_clk) begin
      busy <= 1'b0;
      done <= 1'b0;
      map_wait <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end
      if (register_cycle || map_wait) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (map_request && map_grant) begin
        map_wait <= 1'b1;
      end
      if (map_wait) begin
        map_wait <= 1'b0;
      end
      if (done && !request_seen) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      command_we <= held_we;
      command_addr <= held_addr;
      command_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (register_cycle) begin
      read_hold <= command_we ? '0 : register_read;
    end else if (map_wait) begin
      read_hold <= command_we ? '0 : map_read_data;
    end
  end

  // Home map
  assign map_write = command_we;
  assign map_address = command_addr[7:0];
  assign map_write_data = command_wdata;

  // Range registers, one clock gate per word. The write value is forced to
  // zero in core reset, which opens every gate.
  assign write_value = command_wdata & {32{!rst_core}};

  for (genvar index = 0; index < RANGES; index++) begin : g_range
    logic [3:0] word_write;
    logic [31:0] base_low_word;
    logic [HIGH_BITS-1:0] base_high_word;
    logic [31:0] limit_low_word;
    logic [HIGH_BITS-1:0] limit_high_word;
    logic base_low_clk;
    logic base_high_clk;
    logic limit_low_clk;
    logic limit_high_clk;

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign word_write[word] = register_write && command_range && range_index == 4'(index) && command_addr[1:0] == 2'(word);
    end

    hrt_clock_gate #(
      .DRIVE(2)
    ) u_base_low_gate (
      .clk(clk),
      .enable(word_write[0] || rst_core),
      .test_enable(scan_en),
      .gated_clk(base_low_clk)
    );

    hrt_clock_gate #(
      .DRIVE(1)
    ) u_base_high_gate (
      .clk(clk),
      .enable(word_write[1] || rst_core),
      .test_enable(scan_en),
      .gated_clk(base_high_clk)
    );

    hrt_clock_gate #(
      .DRIVE(2)
    ) u_limit_low_gate (
      .clk(clk),
      .enable(word_write[2] || rst_core),
      .test_enable(scan_en),
      .gated_clk(limit_low_clk)
    );

    hrt_clock_gate #(
      .DRIVE(1)
    ) u_limit_high_gate (
      .clk(clk),
      .enable(word_write[3] || rst_core),
      .test_enable(scan_en),
      .gated_clk(limit_high_clk)
    );

    always_ff @(posedge base_low_clk) begin
      base_low_word <= write_value;
    end

    always_ff @(posedge base_high_clk) begin
      base_high_word <= write_value[HIGH_BITS-1:0];
    end

    always_ff @(posedge limit_low_clk) begin
      limit_low_word <= write_value;
    end

    always_ff @(posedge limit_high_clk) begin
      limit_high_word <= write_value[HIGH_BITS-1:0];
    end

    assign base_low[index] = base_low_word;
    assign base_high[index] = base_high_word;
    assign limit_low[index] = limit_low_word;
    assign limit_high[index] = limit_high_word;
    assign range_base[index] = {base_high_word, base_low_word};
    assign range_limit[index] = {limit_high_word, limit_low_word};
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst_core) begin
      range_enable <= '0;
      ingress_enable <= 1'b0;
      port_id <= '0;
    end else begin
      if (register_write && command_addr == ADDRESS_RANGE_ENABLE) begin
        range_enable <= command_wdata[RANGES-1:0];
      end
      if (register_write && command_addr == ADDRESS_CONTROL) begin
        ingress_enable <= command_wdata[0];
        port_id <= command_wdata[7:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      drop_count <= '0;
    end else if (register_write && command_addr == ADDRESS_DROP_COUNT) begin
      drop_count <= '0;
    end else if (drop_pulse && drop_count != '1) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // STATUS.CORE_RESET. A register-port reset that overlaps a core reset
  // leaves the bit set, whichever of the two ends first, so the bit reads 1
  // after a power-up with both resets.
  always_ff @(posedge clk) begin
    if (!cfg_rst_clk) begin
      core_reset_seen <= 1'b0;
    end else if (rst_core) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      status_core_reset <= 1'b1;
    end else if (cfg_rst_clk && !core_reset_seen) begin
      status_core_reset <= 1'b0;
    end else if (register_write && command_addr == ADDRESS_STATUS && command_wdata[0]) begin
      status_core_reset <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    register_read = '0;
    if (command_range) begin
      case (command_addr[1:0])
        2'd0: register_read = base_low[range_index];
        2'd1: register_read = 32'(base_high[range_index]);
        2'd2: register_read = limit_low[range_index];
        default: register_read = 32'(limit_high[range_index]);
      endcase
    end else begin
      case (command_addr)
        ADDRESS_RANGE_ENABLE: register_read = 32'(range_enable);
        ADDRESS_CONTROL: register_read = {24'd0, port_id, 3'd0, ingress_enable};
        ADDRESS_STATUS: register_read = {31'd0, status_core_reset};
        ADDRESS_DROP_COUNT: register_read = 32'(drop_count);
        default: register_read = '0;
      endcase
    end
  end

endmodule
