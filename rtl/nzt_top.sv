module nzt_top
  import nzt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [QUAD_WIDTH-1:0]  quad_data,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [FILL_WIDTH-1:0]  fill_data,
  output logic                   pm_valid,
  input  logic                   pm_ready,
  output logic [PM_WIDTH-1:0]    pm_data,
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);


  logic                       rst_core_n;
  logic                       rst_core_next_n;
  logic [1:0]                 rst_tile_row_n;
  logic                       stall_west;
  logic                       stall_read;
  logic                       stall_east;
  logic [1:0]                 stall_tile_row;
  logic                       packet_open_next;
  logic                       packet_end;
  logic                       quad_stage_valid;
  logic [QUAD_WIDTH-2:0]      quad_stage_data;
  logic                       hold_valid;
  logic [QUAD_WIDTH-2:0]      hold_data;
  logic [3:0]                 plane_write;
  logic [2:0]                 raw_write;
  logic [7:0]                 write_slot;
  logic                       write_half;
  logic [3:0][127:0]          plane_wdata;
  logic [255:0]               raw_wdata;
  logic [PLANE_ROW_WIDTH-1:0] plane_row;
  logic [RAW_ROW_WIDTH-1:0]   raw_row;
  logic                       tile_valid;
  logic [STORED_PLANES*PLANE_WIDTH-1:0] tile_planes;
  logic [PLANE_WIDTH-1:0]     tile_prim_plane;
  logic                       tile_format_raw;
  logic [10:0]                tile_x;
  logic [10:0]                tile_y;
  logic                       tile_half;
  logic [TILES-1:0][7:0]      tile_selectors;
  logic [TILES-1:0][95:0]     tile_raw_depths;
  logic [TILES-1:0][95:0]     tile_prim_depths;
  logic [TILES-1:0][3:0]      tile_coverage;
  logic [PIXELS-1:0]          tile_in_coverage;
  logic [SLOT_WIDTH-1:0]      tile_in_slot;
  logic [TILES-1:0]           tile_out_valid;
  logic [TILES-1:0][3:0]      tile_out_pass;
  logic [TILES-1:0][3:0]      tile_out_identity;
  logic                       gather_valid;
  logic [PM_WIDTH-1:0]        gather_mask;
  logic                       ev_gather;
  logic [PIXELS-1:0]          ev_identity;
  logic [PIXELS-1:0]          ev_evaluated;
  logic                       ev_fill_beat;
  logic                       ev_fill_error;
  logic                       unused_quad_reserved;
  logic [TILE_CHAIN_BASE:0]   unused_top_scan_in;

  // the reserved quad bit is ignored, and the top chains are stitched after placement
  assign unused_quad_reserved = quad_data[QUAD_WIDTH-1];
  // top chains: clk on 0 to 2 and the last port, apb_pclk on 3
  assign unused_top_scan_in = {scan_in[LAST_CLK_CHAIN], scan_in[TILE_CHAIN_BASE-1:0]};
  assign scan_out[TILE_CHAIN_BASE-1:0] = '0;
  assign scan_out[LAST_CLK_CHAIN] = 1'b0;

  // resets
  nzt_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_out_n  (rst_core_n),
    .rst_next_n (rst_core_next_n)
  );

  // one copy for each tile row shortens the reset wires; the extra cycle is hidden by the reset length
  always_ff @(posedge clk) begin
    rst_tile_row_n <= {2{rst_core_n}};
  end

  // west: arbiter, stage I and fill framing
  nzt_arbiter u_arbiter (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_core_next_n  (rst_core_next_n),
    .pm_valid         (pm_valid),
    .pm_ready         (pm_ready),
    .fill_valid       (fill_valid),
    .packet_open_next (packet_open_next),
    .packet_end       (packet_end),
    .quad_ready       (quad_ready),
    .fill_ready       (fill_ready),
    .stall_west       (stall_west),
    .stall_read       (stall_read),
    .stall_east       (stall_east),
    .stall_tile_row   (stall_tile_row)
  );

  nzt_quad_input u_quad_input (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .stall       (stall_west),
    .scan_en     (scan_en),
    .quad_valid  (quad_valid),
    .quad_ready  (quad_ready),
    .quad_data   (quad_data[QUAD_WIDTH-2:0]),
    .stage_valid (quad_stage_valid),
    .stage_data  (quad_stage_data)
  );

  nzt_fill_parser u_fill_parser (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .stall            (stall_west),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .packet_open_next (packet_open_next),
    .packet_end       (packet_end),
    .plane_write      (plane_write),
    .raw_write        (raw_write),
    .write_slot       (write_slot),
    .write_half       (write_half),
    .plane_wdata      (plane_wdata),
    .raw_wdata        (raw_wdata),
    .ev_fill_beat     (ev_fill_beat),
    .ev_fill_error    (ev_fill_error)
  );

  // stage S and the stores
  nzt_quad_hold u_quad_hold (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .stall       (stall_west),
    .scan_en     (scan_en),
    .input_valid (quad_stage_valid),
    .input_data  (quad_stage_data),
    .hold_valid  (hold_valid),
    .hold_data   (hold_data)
  );

  nzt_plane_store u_plane_store (
    .clk        (clk),
    .stall      (stall_west),
    .read_valid (quad_stage_valid),
    .read_slot  (quad_stage_data[QUAD_SLOT_LSB+:SLOT_WIDTH]),
    .hold_valid (hold_valid),
    .hold_slot  (hold_data[QUAD_SLOT_LSB+:SLOT_WIDTH]),
    .write      (plane_write),
    .write_slot (write_slot),
    .wdata      (plane_wdata),
    .rdata      (plane_row)
  );

  nzt_raw_store u_raw_store (
    .clk        (clk),
    .stall      (stall_west),
    .read_valid (quad_stage_valid),
    .read_row   ({quad_stage_data[QUAD_SLOT_LSB+:7], quad_stage_data[QUAD_HALF_BIT]}),
    .hold_valid (hold_valid),
    .hold_row   ({hold_data[QUAD_SLOT_LSB+:7], hold_data[QUAD_HALF_BIT]}),
    .write      (raw_write),
    .write_row  ({write_slot[6:0], write_half}),
    .wdata      (raw_wdata),
    .rdata      (raw_row)
  );

  // stage R, which feeds all eight tiles
  nzt_broadcast u_broadcast (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .stall            (stall_read),
    .scan_en          (scan_en),
    .hold_valid       (hold_valid),
    .hold_data        (hold_data),
    .plane_row        (plane_row),
    .raw_row          (raw_row),
    .tile_valid       (tile_valid),
    .tile_planes      (tile_planes),
    .tile_prim_plane  (tile_prim_plane),
    .tile_format_raw  (tile_format_raw),
    .tile_x           (tile_x),
    .tile_y           (tile_y),
    .tile_half        (tile_half),
    .tile_selectors   (tile_selectors),
    .tile_raw_depths  (tile_raw_depths),
    .tile_prim_depths (tile_prim_depths),
    .tile_coverage    (tile_coverage),
    .coverage         (tile_in_coverage),
    .slot             (tile_in_slot)
  );

  // tiles
  nzt_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[0]),
    .stall          (stall_tile_row[0]),
    .tile_index     (3'd0),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[0]),
    .in_raw_depths  (tile_raw_depths[0]),
    .in_prim_depths (tile_prim_depths[0]),
    .in_coverage    (tile_coverage[0]),
    .out_valid      (tile_out_valid[0]),
    .out_pass       (tile_out_pass[0]),
    .out_identity   (tile_out_identity[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  nzt_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[0]),
    .stall          (stall_tile_row[0]),
    .tile_index     (3'd1),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[1]),
    .in_raw_depths  (tile_raw_depths[1]),
    .in_prim_depths (tile_prim_depths[1]),
    .in_coverage    (tile_coverage[1]),
    .out_valid      (tile_out_valid[1]),
    .out_pass       (tile_out_pass[1]),
    .out_identity   (tile_out_identity[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  nzt_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[0]),
    .stall          (stall_tile_row[0]),
    .tile_index     (3'd2),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[2]),
    .in_raw_depths  (tile_raw_depths[2]),
    .in_prim_depths (tile_prim_depths[2]),
    .in_coverage    (tile_coverage[2]),
    .out_valid      (tile_out_valid[2]),
    .out_pass       (tile_out_pass[2]),
    .out_identity   (tile_out_identity[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  nzt_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[0]),
    .stall          (stall_tile_row[0]),
    .tile_index     (3'd3),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[3]),
    .in_raw_depths  (tile_raw_depths[3]),
    .in_prim_depths (tile_prim_depths[3]),
    .in_coverage    (tile_coverage[3]),
    .out_valid      (tile_out_valid[3]),
    .out_pass       (tile_out_pass[3]),
    .out_identity   (tile_out_identity[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  nzt_tile u_tile4 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[1]),
    .stall          (stall_tile_row[1]),
    .tile_index     (3'd4),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[4]),
    .in_raw_depths  (tile_raw_depths[4]),
    .in_prim_depths (tile_prim_depths[4]),
    .in_coverage    (tile_coverage[4]),
    .out_valid      (tile_out_valid[4]),
    .out_pass       (tile_out_pass[4]),
    .out_identity   (tile_out_identity[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  nzt_tile u_tile5 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[1]),
    .stall          (stall_tile_row[1]),
    .tile_index     (3'd5),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[5]),
    .in_raw_depths  (tile_raw_depths[5]),
    .in_prim_depths (tile_prim_depths[5]),
    .in_coverage    (tile_coverage[5]),
    .out_valid      (tile_out_valid[5]),
    .out_pass       (tile_out_pass[5]),
    .out_identity   (tile_out_identity[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  nzt_tile u_tile6 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[1]),
    .stall          (stall_tile_row[1]),
    .tile_index     (3'd6),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[6]),
    .in_raw_depths  (tile_raw_depths[6]),
    .in_prim_depths (tile_prim_depths[6]),
    .in_coverage    (tile_coverage[6]),
    .out_valid      (tile_out_valid[6]),
    .out_pass       (tile_out_pass[6]),
    .out_identity   (tile_out_identity[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:16]),
    .scan_out       (scan_out[17:16])
  );

  nzt_tile u_tile7 (
    .clk            (clk),
    .rst_n          (rst_tile_row_n[1]),
    .stall          (stall_tile_row[1]),
    .tile_index     (3'd7),
    .in_valid       (tile_valid),
    .in_planes      (tile_planes),
    .in_prim_plane  (tile_prim_plane),
    .in_format_raw  (tile_format_raw),
    .in_tile_x      (tile_x),
    .in_tile_y      (tile_y),
    .in_half        (tile_half),
    .in_selectors   (tile_selectors[7]),
    .in_raw_depths  (tile_raw_depths[7]),
    .in_prim_depths (tile_prim_depths[7]),
    .in_coverage    (tile_coverage[7]),
    .out_valid      (tile_out_valid[7]),
    .out_pass       (tile_out_pass[7]),
    .out_identity   (tile_out_identity[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:18]),
    .scan_out       (scan_out[19:18])
  );

  // east: stage G, output queue
  nzt_gather u_gather (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .rst_tile_n         (rst_tile_row_n[1]),
    .stall              (stall_east),
    .scan_en            (scan_en),
    .tile_in_slot       (tile_in_slot),
    .tile_in_coverage   (tile_in_coverage),
    .tile_in_format_raw (tile_format_raw),
    .tile_in_valid      (tile_valid),
    .tile_out_valid     (tile_out_valid),
    .tile_out_pass      (tile_out_pass),
    .tile_out_identity  (tile_out_identity),
    .gather_valid       (gather_valid),
    .gather_mask        (gather_mask),
    .ev_gather          (ev_gather),
    .ev_identity        (ev_identity),
    .ev_evaluated       (ev_evaluated)
  );

  nzt_output_queue u_output_queue (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .stall        (stall_east),
    .gather_valid (gather_valid),
    .gather_mask  (gather_mask),
    .pm_ready     (pm_ready),
    .pm_valid     (pm_valid),
    .pm_data      (pm_data)
  );

  // registers and event counters
  nzt_apb_regs u_apb_regs (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ev_mask_taken (pm_valid & pm_ready),
    .ev_mask_pass  (pm_data[PIXELS-1:0]),
    .ev_gather     (ev_gather),
    .ev_identity   (ev_identity),
    .ev_evaluated  (ev_evaluated),
    .ev_stall      (stall_east),
    .ev_fill_beat  (ev_fill_beat),
    .ev_fill_error (ev_fill_error),
    .scan_en       (scan_en)
  );

endmodule
