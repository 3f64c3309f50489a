module nzt_plane_store
  import nzt_pkg::*;
(
  input  logic                       clk,
  input  logic                       stall,
  input  logic                       read_valid,
  input  logic [7:0]                 read_slot,
  input  logic                       hold_valid,
  input  logic [7:0]                 hold_slot,
  input  logic [3:0]                 write,
  input  logic [7:0]                 write_slot,
  input  logic [3:0][127:0]          wdata,
  output logic [PLANE_ROW_WIDTH-1:0] rdata
);

  logic [7:0] addr;
  logic [3:0] ce;

  // a frozen quad in stage S reads its row again, since the macros lose rd_out after an idle cycle
  assign addr = stall ? hold_slot : (read_valid ? read_slot : write_slot);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign ce[m] = stall ? hold_valid : (read_valid | write[m]);

    nzt_sram_plane u_sram (
      .clk   (clk),
      .ce    (ce[m]),
      .we    (write[m]),
      .addr  (addr),
      .wdata (wdata[m]),
      .rdata (rdata[128*m+127:128*m])
    );
  end

endmodule
