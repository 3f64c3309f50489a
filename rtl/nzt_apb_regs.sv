module nzt_apb_regs (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        ev_mask_taken,
  input  logic [31:0] ev_mask_pass,
  input  logic        ev_gather,
  input  logic [31:0] ev_identity,
  input  logic [31:0] ev_evaluated,
  input  logic        ev_stall,
  input  logic        ev_fill_beat,
  input  logic        ev_fill_error,
  input  logic        scan_en
);

  logic        rst_apb_n;
  logic        core_ready;
  logic        req;
  logic        req_sync;
  logic [3:0]  req_index;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_sync;
  logic        ack_error;
  logic [31:0] ack_rdata;

  // apb_pclk side
  // apb_pready needs no early reset: an access that completes at the edge at
  // which this domain enters reset was served in full before that edge
  nzt_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_in_n(apb_presetn),
    .rst_out_n(rst_apb_n),
    .rst_next_n()
  );

  nzt_sync u_core_reset_sync (
    .clk(apb_pclk),
    .d(rst_core_n),
    .q(core_ready)
  );

  // four-phase handshake, with a new request only after ack is seen low and an error ack
  // from the clk side in its reset, so a reset on either side mid-transfer leaves both idle
  nzt_sync u_ack_sync (
    .clk(apb_pclk),
    .d(ack),
    .q(ack_sync)
  );

  nzt_apb_port u_port (
    .apb_pclk(apb_pclk),
    .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_word(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_ready(core_ready),
    .req(req),
    .req_index(req_index),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack_sync),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata)
  );

  // clk side
  nzt_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  nzt_reg_file u_reg_file (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .req(req_sync),
    .req_index(req_index),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .ev_mask_taken(ev_mask_taken),
    .ev_mask_pass(ev_mask_pass),
    .ev_gather(ev_gather),
    .ev_identity(ev_identity),
    .ev_evaluated(ev_evaluated),
    .ev_stall(ev_stall),
    .ev_fill_beat(ev_fill_beat),
    .ev_fill_error(ev_fill_error)
  );

endmodule
