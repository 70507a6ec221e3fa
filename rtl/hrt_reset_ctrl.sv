// Reset synchronizers and the core reset pipeline
module hrt_reset_ctrl (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst_partition,
  output logic rst_core,
  output logic cfg_rst,
  output logic cfg_rst_clk
);

  logic rst_n_synced;
  logic cfg_rst_n_synced;
  logic cfg_rst_n_synced_clk;

  // Core reset
  hrt_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synced)
  );

  // In scan shift the pins drive the resets, so the tester controls them.
  assign rst_early = test_mode ? !rst_n : !rst_n_synced;

  // The partitions register their reset once more, so the top takes one
  // stage more here and both leave reset on the same edge.
  always_ff @(posedge clk) begin
    rst_partition <= rst_early;
    rst_core <= rst_partition;
  end

  // Register-port reset, cfg_clk side
  hrt_sync u_cfg_sync (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_synced)
  );

  assign cfg_rst = test_mode ? !cfg_rst_n : !cfg_rst_n_synced;

  // Register-port reset, clk side
  hrt_sync u_cfg_clk_sync (
    .clk(clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_synced_clk)
  );

  assign cfg_rst_clk = test_mode ? !cfg_rst_n : !cfg_rst_n_synced_clk;

endmodule
