module nzt_raw_store
  import nzt_pkg::*;
(
  input  logic                     clk,
  input  logic                     stall,
  input  logic                     read_valid,
  input  logic [7:0]               read_row,
  input  logic                     hold_valid,
  input  logic [7:0]               hold_row,
  input  logic [2:0]               write,
  input  logic [7:0]               write_row,
  input  logic [255:0]             wdata,
  output logic [RAW_ROW_WIDTH-1:0] rdata
);

  logic [7:0] addr;
  logic [2:0] ce;

  // a frozen quad in stage S reads its row again, since the macros lose rd_out after an idle cycle
  assign addr = stall ? hold_row : (read_valid ? read_row : write_row);

  for (genvar m = 0; m < 3; m++) begin : g_macro
    assign ce[m] = stall ? hold_valid : (read_valid | write[m]);

    nzt_sram_raw u_sram (
      .clk   (clk),
      .ce    (ce[m]),
      .we    (write[m]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[256*m+255:256*m])
    );
  end

endmodule
