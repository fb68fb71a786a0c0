// Unimak-CSE color separation engine, six inks from one CMYK pixel per pclk cycle.
module unimak_cse #(
  parameter int KNOTS = 9
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_eol,
  input  logic        pix_eop,
  output logic        ink_valid,
  input  logic        ink_ready,
  output logic [59:0] ink_data,
  output logic        ink_eol,
  output logic        ink_eop,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // RESETS
  // The synchronized copies clear everything that can start an SRAM write or serve a bridge request.
  logic prst_n;
  logic hrst_n;
  logic presetn_synced;
  logic hresetn_synced;
  logic prst_sync_n;
  logic hrst_sync_n;

  reset_sync preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (prst_n)
  );

  reset_sync hreset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

  sync_2ff preset_copy (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_synced)
  );

  sync_2ff hreset_copy (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_synced)
  );

  assign prst_sync_n = test_mode ? presetn : presetn_synced;
  assign hrst_sync_n = test_mode ? hresetn : hresetn_synced;

  // STATUS INTO HCLK
  logic pipe_idle;
  logic limited;
  logic idle_sync;
  logic limited_sync;

  sync_2ff idle_copy (
    .clk (hclk),
    .d   (pipe_idle),
    .q   (idle_sync)
  );

  sync_2ff limited_copy (
    .clk (hclk),
    .d   (limited),
    .q   (limited_sync)
  );

  // AHB-LITE SUBORDINATE AND BRIDGE
  logic [3:0]  rev;
  logic        bus_req;
  logic [15:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        cfg_req;
  logic [15:0] cfg_addr;
  logic        cfg_write;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        cfg_error;

  rev_tie revision (
    .rev (rev)
  );

  ahb_slave ahb (
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .hrst_sync_n  (hrst_sync_n),
    .test_mode    (test_mode),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .rev          (rev),
    .idle_sync    (idle_sync),
    .limited_sync (limited_sync),
    .bus_req      (bus_req),
    .bus_addr     (bus_addr),
    .bus_write    (bus_write),
    .bus_wdata    (bus_wdata),
    .bus_ready    (bus_ready),
    .bus_done     (bus_done),
    .bus_rdata    (bus_rdata),
    .bus_error    (bus_error)
  );

  cfg_bridge bridge (
    .hclk        (hclk),
    .hrst_sync_n (hrst_sync_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .bus_req     (bus_req),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_wdata   (bus_wdata),
    .bus_ready   (bus_ready),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error),
    .pclk        (pclk),
    .prst_sync_n (prst_sync_n),
    .cfg_req     (cfg_req),
    .cfg_addr    (cfg_addr),
    .cfg_write   (cfg_write),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error)
  );

  // CONFIGURATION REGISTERS
  logic                  enable;
  logic [12:0]           limit;
  logic [6*KNOTS*11-1:0] knots;
  logic                  limited_clear;
  logic                  tbl_req;
  logic                  tbl_write;
  logic [2:0]            tbl_target;
  logic [11:0]           tbl_index;
  logic [63:0]           tbl_wdata;
  logic                  tbl_done;
  logic [63:0]           tbl_rdata;

  cfg_regs #(
    .KNOTS (KNOTS)
  ) registers (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .prst_sync_n   (prst_sync_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_addr      (cfg_addr),
    .cfg_write     (cfg_write),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error),
    .enable        (enable),
    .limit         (limit),
    .knots         (knots),
    .limited_clear (limited_clear),
    .pipe_idle     (pipe_idle),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_target    (tbl_target),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata)
  );

  // PIPELINE CONTROL
  // The west, middle and east copies of hold are registered from hold_next, which the output buffer computes.
  logic hold_next;
  logic hold_west;
  logic hold_middle;
  logic hold_east;

  // INPUT REGISTER (EDGE 0)
  logic        accept;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_eol;
  logic        in_eop;

  pix_in input_stage (
    .pclk      (pclk),
    .prst_n    (prst_n),
    .scan_en   (scan_en),
    .enable    (enable),
    .hold_next (hold_next),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_eol   (pix_eol),
    .pix_eop   (pix_eop),
    .hold      (hold_west),
    .accept    (accept),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_eol    (in_eol),
    .in_eop    (in_eop)
  );

  // INPUT CURVES (EDGES 1 AND 2)
  logic             curve_load;
  logic [1:0]       curve_select;
  logic             curve_write;
  logic [7:0]       curve_addr;
  logic [15:0]      curve_wdata;
  logic             curve_capture;
  logic [15:0]      curve_rdata;
  logic             address_valid;
  logic             coord_valid;
  logic [3:0][10:0] coord;
  logic             coord_eol;
  logic             coord_eop;

  in_curve curves (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .prst_sync_n   (prst_sync_n),
    .scan_en       (scan_en),
    .hold          (hold_west),
    .hold_next     (hold_next),
    .stream_enable (enable),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_eol        (in_eol),
    .in_eop        (in_eop),
    .curve_load    (curve_load),
    .curve_select  (curve_select),
    .curve_write   (curve_write),
    .curve_addr    (curve_addr),
    .curve_wdata   (curve_wdata),
    .curve_capture (curve_capture),
    .curve_rdata   (curve_rdata),
    .address_valid (address_valid),
    .coord_valid   (coord_valid),
    .coord         (coord),
    .coord_eol     (coord_eol),
    .coord_eop     (coord_eop)
  );

  // SORT (EDGE 3)
  logic            sort_valid;
  logic [3:0][2:0] grid_cell;
  logic [3:0][8:0] channel_fraction;
  logic [3:0][1:0] rank;
  logic            sort_eol;
  logic            sort_eop;

  simplex_sort sort (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .scan_en          (scan_en),
    .hold             (hold_west),
    .coord_valid      (coord_valid),
    .coord            (coord),
    .coord_eol        (coord_eol),
    .coord_eop        (coord_eop),
    .sort_valid       (sort_valid),
    .grid_cell        (grid_cell),
    .channel_fraction (channel_fraction),
    .rank             (rank),
    .sort_eol         (sort_eol),
    .sort_eop         (sort_eop)
  );

  // VERTEX ADDRESSES (EDGE 4)
  logic            vertex_valid;
  logic [4:0][8:0] vertex_word;
  logic [2:0]      rotation;
  logic [3:0][8:0] vertex_fraction;
  logic            vertex_eol;
  logic            vertex_eop;

  vertex_addr vertices (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .scan_en          (scan_en),
    .hold             (hold_west),
    .sort_valid       (sort_valid),
    .grid_cell        (grid_cell),
    .channel_fraction (channel_fraction),
    .rank             (rank),
    .sort_eol         (sort_eol),
    .sort_eop         (sort_eop),
    .vertex_valid     (vertex_valid),
    .vertex_word      (vertex_word),
    .rotation         (rotation),
    .vertex_fraction  (vertex_fraction),
    .vertex_eol       (vertex_eol),
    .vertex_eop       (vertex_eop)
  );

  // NODE BANKS (EDGES 5 TO 7)
  logic             bank_address_valid;
  logic             array_valid;
  logic             read_valid;
  logic [4:0][59:0] read_data;
  logic [4:0][4:0]  read_select;
  logic [3:0][8:0]  read_fraction;
  logic             read_eol;
  logic             read_eop;

  node_banks banks (
    .pclk            (pclk),
    .prst_n          (prst_n),
    .prst_sync_n     (prst_sync_n),
    .scan_en         (scan_en),
    .hold_next       (hold_next),
    .stream_enable   (enable),
    .test_mode       (test_mode),
    .hold            (hold_middle),
    .vertex_valid    (vertex_valid),
    .vertex_word     (vertex_word),
    .rotation        (rotation),
    .vertex_fraction (vertex_fraction),
    .vertex_eol      (vertex_eol),
    .vertex_eop      (vertex_eop),
    .address_valid   (bank_address_valid),
    .array_valid     (array_valid),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_select     (read_select),
    .read_fraction   (read_fraction),
    .read_eol        (read_eol),
    .read_eop        (read_eop),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_target      (tbl_target),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .curve_load      (curve_load),
    .curve_select    (curve_select),
    .curve_write     (curve_write),
    .curve_addr      (curve_addr),
    .curve_wdata     (curve_wdata),
    .curve_capture   (curve_capture),
    .curve_rdata     (curve_rdata)
  );

  // RETURN CROSSBAR (EDGE 8)
  logic             slot_valid;
  logic [4:0][59:0] slot_data;
  logic [1:0][3:0][8:0] slot_fraction;  // north and south lane groups
  logic             slot_eol;
  logic             slot_eop;

  return_xbar crossbar (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .scan_en       (scan_en),
    .hold          (hold_middle),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_select   (read_select),
    .read_fraction (read_fraction),
    .read_eol      (read_eol),
    .read_eop      (read_eop),
    .slot_valid    (slot_valid),
    .slot_data     (slot_data),
    .slot_fraction (slot_fraction),
    .slot_eol      (slot_eol),
    .slot_eop      (slot_eop)
  );

  // INK LANES (EDGES 9 AND 10)
  // Lane 0 carries the pixel's valid and markers for all six, the other lanes' copies are left unread.
  logic [5:0]      product_valid;
  logic [5:0]      lane_valid;
  logic [5:0][9:0] sum_ink;
  logic [5:0][1:0] lane_marker;

  for (genvar e = 0; e < 6; e++) begin : g_lane
    logic [4:0][9:0] vertex_ink;

    for (genvar m = 0; m < 5; m++) begin : g_vertex
      assign vertex_ink[m] = slot_data[m][10*e +: 10];
    end

    ink_lane lane (
      .pclk          (pclk),
      .prst_n        (prst_n),
      .scan_en       (scan_en),
      .hold          (hold_middle),
      .slot_valid    (slot_valid),
      .vertex_ink    (vertex_ink),
      .slot_fraction (slot_fraction[e / 3]),
      .slot_marker   ((e == 0) ? {slot_eop, slot_eol} : 2'b00),
      .product_valid (product_valid[e]),
      .sum_valid     (lane_valid[e]),
      .sum_ink       (sum_ink[e]),
      .sum_marker    (lane_marker[e])
    );
  end

  // LIMITER (EDGE 11)
  logic            limited_valid;
  logic [5:0][9:0] limited_ink;
  logic [1:0]      limited_marker;

  ink_limiter limiter (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .scan_en        (scan_en),
    .hold           (hold_east),
    .sum_valid      (lane_valid[0]),
    .sum_ink        (sum_ink),
    .sum_marker     (lane_marker[0]),
    .limit          (limit),
    .limited_clear  (limited_clear),
    .limited_valid  (limited_valid),
    .limited_ink    (limited_ink),
    .limited_marker (limited_marker),
    .limited        (limited)
  );

  // OUTPUT CURVES (EDGES 12 AND 13)
  logic            pair_valid;
  logic            linear_valid;
  logic [5:0][9:0] linear_ink;
  logic [1:0]      linear_marker;

  out_curve #(
    .KNOTS (KNOTS)
  ) linearize (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .scan_en        (scan_en),
    .hold           (hold_east),
    .limited_valid  (limited_valid),
    .limited_ink    (limited_ink),
    .limited_marker (limited_marker),
    .knots          (knots),
    .pair_valid     (pair_valid),
    .linear_valid   (linear_valid),
    .linear_ink     (linear_ink),
    .linear_marker  (linear_marker)
  );

  // OUTPUT BUFFER (EDGE 14)
  ink_out #(
    .STAGES (15)
  ) output_stage (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .scan_en       (scan_en),
    .linear_valid  (linear_valid),
    .linear_ink    (linear_ink),
    .linear_marker (linear_marker),
    .stage_valid   ({accept, in_valid, address_valid, coord_valid, sort_valid, vertex_valid,
                     bank_address_valid, array_valid, read_valid, slot_valid, product_valid[0],
                     lane_valid[0], limited_valid, pair_valid, linear_valid}),
    .ink_valid (ink_valid),
    .ink_ready (ink_ready),
    .ink_data  (ink_data),
    .ink_eol   (ink_eol),
    .ink_eop   (ink_eop),
    .hold_next (hold_next),
    .hold      (hold_east),
    .pipe_idle (pipe_idle)
  );

  // SCAN
  // The chains are stitched after synthesis, which also connects scan_in.
  assign scan_out = '0;

endmodule
