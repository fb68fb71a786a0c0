// Input curves, four 256x16 tables mapping each u8 channel to a UQ3.8 grid coordinate.
module in_curve (
  input  logic             pclk,
  input  logic             prst_n,
  input  logic             prst_sync_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             hold_next,
  input  logic             stream_enable,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic             in_eol,
  input  logic             in_eop,
  input  logic             curve_load,
  input  logic [1:0]       curve_select,
  input  logic             curve_write,
  input  logic [7:0]       curve_addr,
  input  logic [15:0]      curve_wdata,
  input  logic             curve_capture,
  output logic [15:0]      curve_rdata,
  output logic             address_valid,
  output logic             coord_valid,
  output logic [3:0][10:0] coord,
  output logic             coord_eol,
  output logic             coord_eop
);

  // ADDRESS STAGE
  logic            address_eol;
  logic            address_eop;
  logic [3:0][7:0] address;
  logic            address_advance;
  logic            address_clk;

  assign address_advance = (~hold & (in_valid | address_valid)) | curve_load;

  clock_gate gate_address (
    .clk         (pclk),
    .enable      (address_advance),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // A table access only starts on an empty pipeline, so in_valid is low whenever curve_load is high.
  always_ff @(posedge address_clk or negedge prst_n) begin
    if (!prst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= in_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    address_eol <= in_eol;
    address_eop <= in_eop;
  end

  // READ SKIP
  // A pixel skips a channel's table when its value equals the previous pixel's. The address register is the
  // reference, so it loads only when a valid pixel enters or a table access starts, and keeps its value over empty
  // cycles.
  logic       skip_clear;
  logic       channel_load;
  logic       channel_clk;
  logic       last_valid;
  logic [3:0] channel_skip;
  logic [3:0] address_skip;

  assign skip_clear = ~stream_enable | test_mode;
  assign channel_load = (~hold & in_valid) | curve_load;

  clock_gate gate_channel (
    .clk         (pclk),
    .enable      (channel_load),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      last_valid <= 1'b0;
    end else if (skip_clear) begin
      last_valid <= 1'b0;
    end else if (~hold & in_valid) begin
      last_valid <= 1'b1;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_address
    assign channel_skip[c] = last_valid & (in_data[8*c +: 8] == address[c]);

    always_ff @(posedge channel_clk) begin
      address[c] <= curve_load ? curve_addr : in_data[8*c +: 8];
    end
  end

  always_ff @(posedge address_clk) begin
    address_skip <= channel_skip;
  end

  // WRITE DATA
  logic [15:0] write_data;
  logic        write_clk;

  clock_gate gate_write (
    .clk         (pclk),
    .enable      (curve_load & curve_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= curve_wdata;
  end

  // ENABLE PINS
  // MEN and REN are registered one cycle ahead of the read edge, from the next hold value. MEN alone starts an
  // access; REN stays high but in a table write (see node_banks).
  logic [3:0] men;
  logic [3:0] wen;
  logic [3:0] ren;
  logic       enable_advance;
  logic       enable_clk;

  assign enable_advance = ~prst_sync_n | curve_load | (|men) | in_valid | address_valid;

  clock_gate gate_enable (
    .clk         (pclk),
    .enable      (enable_advance),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_enable
    logic selected;
    logic read_next;

    assign selected = curve_load & (curve_select == 2'(c));
    assign read_next = ~hold_next & (hold ? address_valid & ~address_skip[c] : in_valid & ~channel_skip[c]);

    always_ff @(posedge enable_clk) begin
      men[c] <= prst_sync_n & (read_next | selected);
      wen[c] <= prst_sync_n & selected & curve_write;
      ren[c] <= prst_sync_n & ~(selected & curve_write);
    end
  end

  // CURVE TABLES
  logic [3:0][15:0] dout;

  for (genvar c = 0; c < 4; c++) begin : g_table
    sram_256x16 curve (
      .clk     (pclk),
      .scan_en (scan_en),
      .men     (men[c]),
      .wen     (wen[c]),
      .ren     (ren[c]),
      .addr    (address[c]),
      .din     (write_data),
      .dout    (dout[c])
    );

    assign coord[c] = dout[c][10:0];
  end

  // COORDINATE STAGE
  logic coord_advance;
  logic coord_clk;

  assign coord_advance = ~hold & (address_valid | coord_valid);

  clock_gate gate_coord (
    .clk         (pclk),
    .enable      (coord_advance),
    .test_enable (scan_en),
    .gated_clk   (coord_clk)
  );

  always_ff @(posedge coord_clk or negedge prst_n) begin
    if (!prst_n) begin
      coord_valid <= 1'b0;
    end else begin
      coord_valid <= address_valid;
    end
  end

  always_ff @(posedge coord_clk) begin
    coord_eol <= address_eol;
    coord_eop <= address_eop;
  end

  // TABLE READ CAPTURE
  logic capture_clk;

  clock_gate gate_capture (
    .clk         (pclk),
    .enable      (curve_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    curve_rdata <= dout[curve_select];
  end

endmodule
