`timescale 1ns/1ps

module power_streams_tb;

  localparam int NODES = 2401;
  localparam int KNOTS = 9;
  localparam int PIXELS_MAX = 16384;
  localparam int STREAM_PIXELS = 10000;
  localparam int LINE_PIXELS = 2400;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0008;
  localparam logic [15:0] ADDRESS_LIMIT = 16'h000C;
  localparam real PCLK_PERIOD = 8.70;
  localparam real HCLK_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 2.0e6;

  // CLOCKS
  logic pclk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // DUT
  logic        presetn = 1'b1;
  logic        hresetn = 1'b1;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [31:0] pix_data = '0;
  logic        pix_eol = 1'b0;
  logic        pix_eop = 1'b0;
  logic        ink_valid;
  logic        ink_ready = 1'b1;
  logic [59:0] ink_data;
  logic        ink_eol;
  logic        ink_eop;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [16:0] scan_out;

  assign hready = hreadyout;

  unimak_cse dut (
    .pclk(pclk), .presetn(presetn),
    .hclk(hclk), .hresetn(hresetn),
    .pix_valid(pix_valid), .pix_ready(pix_ready),
    .pix_data(pix_data), .pix_eol(pix_eol), .pix_eop(pix_eop),
    .ink_valid(ink_valid), .ink_ready(ink_ready),
    .ink_data(ink_data), .ink_eol(ink_eol), .ink_eop(ink_eop),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(17'h0), .scan_out(scan_out)
  );

  ahb_master bus (
    .hclk(hclk), .hresetn(hresetn),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp)
  );

  // SRAM READS
  bit window_open = 1'b0;  // from the first accepted pixel to the last ink

  bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_read_count reads (.clock(A_CLK), .enable(A_MEN), .read(A_REN));
  bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_read_count reads (.clock(A_CLK), .enable(A_MEN), .read(A_REN));

  // CASE TABLES
  logic [15:0] curve_table [0:1023];
  logic [63:0] node_table [0:NODES-1];
  logic [10:0] knot_table [0:6*KNOTS-1];
  logic [15:0] limit_word [0:0];
  logic [31:0] count_word [0:0];
  logic [35:0] pixel_table [0:PIXELS_MAX-1];
  int          case_pixels = 0;

  task automatic stop(input string message);
    $display("POWER STREAM FAIL: %s", message);
    $finish;
    wait (0);
  endtask

  task automatic read_case(input string folder);
    string files [6] = '{"curves.hex", "nodes.hex", "knots.hex", "limit.hex", "count.hex", "pixels.hex"};
    foreach (files[f]) begin
      int handle;
      handle = $fopen({folder, "/", files[f]}, "r");
      if (handle == 0) stop({folder, "/", files[f], " cannot be read"});
      $fclose(handle);
    end
    count_word[0] = '0;
    $readmemh({folder, "/curves.hex"}, curve_table);
    $readmemh({folder, "/nodes.hex"}, node_table);
    $readmemh({folder, "/knots.hex"}, knot_table);
    $readmemh({folder, "/limit.hex"}, limit_word);
    $readmemh({folder, "/count.hex"}, count_word);
    case_pixels = int'(count_word[0]);
    if (case_pixels <= 0 || case_pixels > PIXELS_MAX) stop($sformatf("%s holds %0d pixels", folder, case_pixels));
    $readmemh({folder, "/pixels.hex"}, pixel_table, 0, case_pixels - 1);
  endtask

  // TABLE LOAD
  int bus_errors = 0;

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    bus.request_address = address;
    bus.request_write = 1'b1;
    bus.request_wdata = data;
    bus.request_size = 3'd2;
    bus.request_select = 1'b1;
    bus.request_pending = 1'b1;
    wait (!bus.request_pending);
    if (bus.response_failed) bus_errors++;
  endtask

  function automatic logic [15:0] node_address(input int index, input bit high);
    int i = index / 343;
    int j = (index / 49) % 7;
    int k = (index / 7) % 7;
    int l = index % 7;
    return 16'(32'h8000 + 8 * (512 * i + 64 * j + 8 * k + l) + (high ? 4 : 0));
  endfunction

  task automatic load_tables();
    for (int n = 0; n < 1024; n++) write_word(16'(32'h1000 + 1024 * (n / 256) + 4 * (n % 256)), 32'(curve_table[n]));
    for (int n = 0; n < NODES; n++) begin
      write_word(node_address(n, 1'b0), {node_table[n][61:60], node_table[n][29:0]});
      write_word(node_address(n, 1'b1), {node_table[n][63:62], node_table[n][59:30]});
    end
    for (int n = 0; n < 6 * KNOTS; n++) write_word(16'(32'h0400 + 256 * (n / KNOTS) + 4 * (n % KNOTS)), 32'(knot_table[n]));
    write_word(ADDRESS_LIMIT, 32'(limit_word[0]));
  endtask

  // PIXEL SOURCE
  string       stream_name;
  int          stream_pixels = 0;
  logic [31:0] noise_state = 32'h2545_F491;  // xorshift32 seed

  function automatic logic [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic logic [33:0] stream_pixel(input int index);
    logic [31:0] data;
    bit last;
    if (stream_name == "workload") return pixel_table[index][33:0];
    if (stream_name == "noise") data = next_noise();
    else data = index % 2 == 1 ? 32'hFFFF_FFFF : 32'h0000_0000;
    last = index == stream_pixels - 1;
    return {last, last || index % LINE_PIXELS == LINE_PIXELS - 1, data};
  endfunction

  bit      streaming = 1'b0;
  bit      pixel_taken = 1'b0;
  int      presented = 0;
  int      accepted = 0;
  int      inks = 0;
  realtime first_accept_ns = 0.0;
  realtime last_ink_ns = 0.0;
  longint  pclk_cycle = 0;
  longint  first_accept_cycle = 0;
  longint  last_accept_cycle = 0;
  string   trace_file = "";
  event    stream_done;
  event    report_reads;

  always @(posedge pclk) begin
    pclk_cycle++;
    pixel_taken = 1'b0;
    if (pix_valid && pix_ready) begin
      if (accepted == 0) begin
        first_accept_ns = $realtime;
        first_accept_cycle = pclk_cycle;
        window_open <= 1'b1;
        if (trace_file != "") begin
          $dumpfile(trace_file);
          $dumpvars(0, dut);
        end
      end
      last_accept_cycle = pclk_cycle;
      accepted++;
      pixel_taken = 1'b1;
    end
    // The output buffer starts from a random state before reset, so inks count only once a pixel is in
    if (accepted > 0 && ink_valid && ink_ready) begin
      inks++;
      if (inks == stream_pixels) begin
        last_ink_ns = $realtime;
        window_open <= 1'b0;
        -> stream_done;
      end
    end
  end

  always @(negedge pclk) begin
    if (streaming && (pixel_taken || !pix_valid)) begin
      if (presented < stream_pixels) begin
        {pix_eop, pix_eol, pix_data} = stream_pixel(presented);
        pix_valid = 1'b1;
        presented++;
      end else begin
        pix_valid = 1'b0;
      end
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    stop($sformatf("watchdog at %0.1f ns with %0d of %0d inks out", $realtime, inks, stream_pixels));
  end

  // MAIN
  // The random case's tables drive the noise and alternating streams, because its nodes are independent random words:
  // consecutive reads of a bank then differ in about half of their 60 ink bits, where the workload's smooth nodes differ
  // only in low bits. Its curves also send neighbouring codes to unrelated grid cells.
  string cases = "tests/cases";
  string tables;

  initial begin
    if (!$value$plusargs("stream=%s", stream_name)) stream_name = "noise";
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("vcd=%s", trace_file));
    case (stream_name)
      "noise", "alternate": tables = "random";
      "workload": tables = "workload";
      default: stop({"unknown stream ", stream_name});
    endcase
    read_case({cases, "/", tables});
    stream_pixels = stream_name == "workload" ? case_pixels : STREAM_PIXELS;
    void'($value$plusargs("pixels=%d", stream_pixels));
    if (stream_pixels <= 0 || (stream_name == "workload" && stream_pixels > case_pixels))
      stop($sformatf("%0d pixels asked of stream %s", stream_pixels, stream_name));
    $display("stream %s, tables of case %s, %0d pixels", stream_name, tables, stream_pixels);

    // Both resets run released first, so that every asynchronous clear sees a falling edge when a 2-state simulator
    // starts every flop at 0. The edges stay clear of both clocks.
    #31.1;
    presetn = 1'b0;
    hresetn = 1'b0;
    #106.2;
    presetn = 1'b1;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);

    load_tables();
    write_word(ADDRESS_CTRL, 32'h1);
    $display("tables loaded at %0.1f ns, %0d AHB errors", $realtime, bus_errors);

    streaming = 1'b1;
    @(stream_done);
    $display("FIGURE stream_start_ns %0.3f", first_accept_ns);
    $display("FIGURE stream_end_ns %0.3f", last_ink_ns);
    $display("FIGURE stream_pixels %0d", accepted);
    $display("FIGURE stream_inks %0d", inks);
    $display("FIGURE stream_accept_cycles %0d", last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE bus_errors %0d", bus_errors);
    // Both waits together are shorter than the 50 ps between the nearest pclk and hclk edges, so nothing changes after
    // the window ends.
    #0.01;
    -> report_reads;
    #0.01;
    $display("POWER STREAM DONE");
    $finish;
  end

endmodule
