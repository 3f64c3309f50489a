bind nzt_tb nzt_pm_stream u_pm_stream (
  .clk(clk),
  .pm_valid(pm_valid),
  .pm_ready(pm_ready),
  .pm_data(pm_data),
  .rst_tile_n(dut.u_gather.rst_tile_n),
  .stall(dut.u_gather.stall),
  .copy_valid(dut.u_gather.gate_valid),
  .tile_out_valid(dut.u_gather.tile_out_valid)
);
