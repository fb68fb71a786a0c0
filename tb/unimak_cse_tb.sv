`timescale 1ns/1ps

module unimak_cse_tb;

  localparam int PIXELS_MAX = 16384;
  localparam int NODES = 2401;
  localparam int KNOTS = 9;
  localparam int LINE_PIXELS = 2400;
  localparam int LIMIT_RESET = 6138;
  localparam logic [31:0] ID_CODE = 32'h4353_4500;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0008;
  localparam logic [15:0] ADDRESS_LIMIT = 16'h000C;
  localparam real HCLK_PERIOD = 10.0;
  localparam real RESET_START = 52.0;
  localparam real WATCHDOG_NS = 4.0e6;

  // CLOCKS
  real  period_ns = 8.70;
  logic pclk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) pclk = ~pclk;
  end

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
  logic        ink_ready = 1'b0;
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
  logic        test_mode = 1'b0;

  // One subordinate on the bus, so HREADY returns its own HREADYOUT.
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
    .scan_en(1'b0), .test_mode(test_mode),
    .scan_in(17'h0), .scan_out(scan_out)
  );

  ahb_master bus (
    .hclk(hclk), .hresetn(hresetn),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp)
  );

  logic checks_on = 1'b0;

  stream_checker stream_check (
    .pclk(pclk), .presetn(presetn), .checks_on(checks_on), .pix_ready(pix_ready),
    .ink_valid(ink_valid), .ink_ready(ink_ready), .ink_data(ink_data), .ink_eol(ink_eol), .ink_eop(ink_eop)
  );

  ahb_checker bus_check (
    .hclk(hclk), .hresetn(hresetn), .checks_on(checks_on), .hsel(hsel), .htrans(htrans),
    .hready(hready), .hreadyout(hreadyout), .hresp(hresp)
  );

  // FAILURES
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 60) $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // CASE VECTORS
  logic [15:0] curve_table [0:1023];
  logic [63:0] node_table [0:NODES-1];
  logic [10:0] knot_table [0:6*KNOTS-1];
  logic [15:0] limit_word [0:0];
  logic [31:0] count_word [0:0];
  logic [35:0] pixel_table [0:PIXELS_MAX-1];
  logic [63:0] ink_table [0:PIXELS_MAX-1];
  int          pixel_count = 0;
  string       case_name = "";

  string case_files [7] = '{"curves.hex", "nodes.hex", "knots.hex", "limit.hex", "count.hex", "pixels.hex", "inks.hex"};

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_files[f]) begin
      int handle;
      handle = $fopen({folder, case_files[f]}, "r");
      if (handle == 0) begin
        $display("BENCH FAIL: %s%s cannot be read", folder, case_files[f]);
        $finish;
        wait (0);
      end
      $fclose(handle);
    end
    count_word[0] = '0;
    $readmemh({folder, "curves.hex"}, curve_table);
    $readmemh({folder, "nodes.hex"}, node_table);
    $readmemh({folder, "knots.hex"}, knot_table);
    $readmemh({folder, "limit.hex"}, limit_word);
    $readmemh({folder, "count.hex"}, count_word);
    pixel_count = int'(count_word[0]);
    if (pixel_count <= 0 || pixel_count > PIXELS_MAX) begin
      $display("BENCH FAIL: case %s has %0d pixels", name, pixel_count);
      $finish;
      wait (0);
    end
    $readmemh({folder, "pixels.hex"}, pixel_table, 0, pixel_count - 1);
    $readmemh({folder, "inks.hex"}, ink_table, 0, pixel_count - 1);
    case_name = name;
    $display("case %s: %0d pixels, LIMIT %0d", name, pixel_count, limit_word[0]);
  endtask

  // ADDRESSES
  function automatic logic [15:0] knot_address(input int ink, input int knot);
    return 16'(32'h0400 + 256 * ink + 4 * knot);
  endfunction

  function automatic logic [15:0] curve_address(input int channel, input int entry);
    return 16'(32'h1000 + 1024 * channel + 4 * entry);
  endfunction

  function automatic logic [15:0] node_address(input int i, input int j, input int k, input int l, input bit high);
    return 16'(32'h8000 + 8 * (512 * i + 64 * j + 8 * k + l) + (high ? 4 : 0));
  endfunction

  function automatic logic [15:0] node_index_address(input int index, input bit high);
    return node_address(index / 343, (index / 49) % 7, (index / 7) % 7, index % 7, high);
  endfunction

  function automatic logic [31:0] node_half(input logic [63:0] node, input bit high);
    return high ? {node[63:62], node[59:30]} : {node[61:60], node[29:0]};
  endfunction

  function automatic logic [10:0] identity_knot(input int knot);
    return 11'(1024 * knot / (KNOTS - 1));
  endfunction

  // BUS ACCESS
  logic [31:0] last_rdata;
  bit          last_failed;

  task automatic access(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                        input logic [2:0] size = 3'd2, input bit select = 1'b1);
    bus.request_address = address;
    bus.request_write = write;
    bus.request_wdata = wdata;
    bus.request_size = size;
    bus.request_select = select;
    bus.request_pending = 1'b1;
    wait (!bus.request_pending);
    last_rdata = bus.response_rdata;
    last_failed = bus.response_failed;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    access(address, 1'b1, data);
    if (last_failed) fail($sformatf("write 0x%04h = 0x%08h answered ERROR", address, data));
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    access(address, 1'b1, data, size);
    if (!last_failed) fail($sformatf("write 0x%04h size %0d answered OKAY, ERROR expected", address, size));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value);
    access(address, 1'b0, 32'h0);
    if (last_failed) fail($sformatf("read 0x%04h answered ERROR", address));
    else if (last_rdata !== value) fail($sformatf("read 0x%04h = 0x%08h, expected 0x%08h", address, last_rdata, value));
  endtask

  task automatic read_error(input logic [15:0] address, input logic [2:0] size = 3'd2);
    access(address, 1'b0, 32'h0, size);
    if (!last_failed) fail($sformatf("read 0x%04h size %0d answered OKAY, ERROR expected", address, size));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    access(address, 1'b0, 32'h0);
    if (last_failed) fail($sformatf("read 0x%04h answered ERROR", address));
    value = last_rdata;
  endtask

  // TABLE LOAD
  task automatic load_curves();
    for (int n = 0; n < 1024; n++) write_ok(curve_address(n / 256, n % 256), 32'(curve_table[n]));
  endtask

  task automatic load_nodes();
    for (int n = 0; n < NODES; n++) begin
      write_ok(node_index_address(n, 1'b0), node_half(node_table[n], 1'b0));
      write_ok(node_index_address(n, 1'b1), node_half(node_table[n], 1'b1));
    end
  endtask

  task automatic load_knots();
    for (int n = 0; n < 6 * KNOTS; n++) write_ok(knot_address(n / KNOTS, n % KNOTS), 32'(knot_table[n]));
  endtask

  task automatic load_case(input string name);
    read_case(name);
    load_curves();
    load_nodes();
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
  endtask

  // Writes only the words that differ from the case loaded before.
  logic [15:0] curve_loaded [0:1023];
  logic [63:0] node_loaded [0:NODES-1];
  logic [10:0] knot_loaded [0:6*KNOTS-1];

  task automatic load_case_changes(input string name);
    int words;
    curve_loaded = curve_table;
    node_loaded = node_table;
    knot_loaded = knot_table;
    read_case(name);
    words = 0;
    for (int n = 0; n < 1024; n++) begin
      if (curve_table[n] != curve_loaded[n]) begin
        write_ok(curve_address(n / 256, n % 256), 32'(curve_table[n]));
        words++;
      end
    end
    for (int n = 0; n < NODES; n++) begin
      if (node_table[n] != node_loaded[n]) begin
        write_ok(node_index_address(n, 1'b0), node_half(node_table[n], 1'b0));
        write_ok(node_index_address(n, 1'b1), node_half(node_table[n], 1'b1));
        words += 2;
      end
    end
    for (int n = 0; n < 6 * KNOTS; n++) begin
      if (knot_table[n] != knot_loaded[n]) begin
        write_ok(knot_address(n / KNOTS, n % KNOTS), 32'(knot_table[n]));
        words++;
      end
    end
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    $display("case %s loaded with %0d changed words", name, words);
  endtask

  task automatic check_knots_identity();
    for (int n = 0; n < 6 * KNOTS; n++) read_expect(knot_address(n / KNOTS, n % KNOTS), 32'(identity_knot(n % KNOTS)));
  endtask

  task automatic check_knots_case();
    for (int n = 0; n < 6 * KNOTS; n++) read_expect(knot_address(n / KNOTS, n % KNOTS), 32'(knot_table[n]));
  endtask

  // PIXEL SOURCE AND INK SCOREBOARD
  bit      stream_on = 1'b0;
  int      send_next = 0;
  int      send_stop = 0;
  int      gap_percent = 0;        // chance of an idle cycle ahead of a pixel
  int      ready_percent = 100;    // chance of ink_ready high in a cycle
  int      stall_per_mille = 0;    // chance of a long ink_ready stall starting
  int      stall_left = 0;
  bit      expect_zero = 1'b0;     // LIMIT = 0 with identity knots gives zero inks
  bit      measure_latency = 1'b0;
  bit      pixel_taken = 1'b0;
  bit      head_seen = 1'b0;
  bit      taken_since_reset = 1'b0;  // a pixel was accepted after presetn last fell
  longint  pclk_cycle = 0;
  int      expected_index [$];
  longint  expected_cycle [$];
  int      checked = 0;
  int      accepted = 0;
  realtime first_accept_ns = 0.0;  // simulation time of the first accepted pixel
  realtime last_ink_ns = 0.0;      // simulation time of the last ink taken
  int      latency_max = 0;
  longint  first_accept = 0;
  longint  last_accept = 0;

  always @(posedge pclk) begin
    pclk_cycle++;

    // presetn empties the pipeline, and the source stops until a run restarts it
    if (!presetn) begin
      expected_index.delete();
      expected_cycle.delete();
      head_seen = 1'b0;
      stream_on = 1'b0;
      taken_since_reset = 1'b0;
    end

    // presetn must leave no pixel behind, so nothing comes out before a new pixel is taken
    if (checks_on && presetn && ink_valid && !taken_since_reset)
      fail($sformatf("ink_valid after presetn before any new pixel was taken (ink 0x%015h)", ink_data));

    if (pix_valid && pix_ready) begin
      if (accepted == 0) first_accept = pclk_cycle;
      last_accept = pclk_cycle;
      accepted++;
      expected_index.push_back(send_next);
      expected_cycle.push_back(pclk_cycle);
      send_next++;
      pixel_taken = 1'b1;
      taken_since_reset = 1'b1;
    end
    if (first_accept == pclk_cycle) first_accept_ns = $realtime;

    if (checks_on && presetn && ink_valid) begin
      if (expected_index.size() == 0) begin
        fail($sformatf("ink 0x%015h with no pixel outstanding", ink_data));
      end else begin
        if (!head_seen && measure_latency) begin
          if (int'(pclk_cycle - 1 - expected_cycle[0]) > latency_max) latency_max = int'(pclk_cycle - 1 - expected_cycle[0]);
        end
        head_seen = 1'b1;
        if (ink_ready) begin
          check_ink(expected_index[0]);
          void'(expected_index.pop_front());
          void'(expected_cycle.pop_front());
          head_seen = 1'b0;
        end
      end
    end
  end

  // A presetn pulse can fall between two pclk edges in test_mode
  always @(negedge presetn) taken_since_reset = 1'b0;

  task automatic check_ink(input int index);
    logic [61:0] expected;
    expected = expect_zero ? {ink_table[index][61:60], 60'h0} : ink_table[index][61:0];
    checked++;
    if ({ink_eop, ink_eol, ink_data} !== expected)
      fail($sformatf("%s pixel %0d: ink {eop,eol,data} = %0d %0d 0x%015h, expected %0d %0d 0x%015h",
                     case_name, index, ink_eop, ink_eol, ink_data, expected[61], expected[60], expected[59:0]));
    last_ink_ns = $realtime;
  endtask

  always @(negedge pclk) begin
    if (!(pix_valid && !pixel_taken && stream_on)) begin
      if (stream_on && send_next < send_stop && $urandom_range(0, 99) >= gap_percent) begin
        pix_valid = 1'b1;
        {pix_eop, pix_eol, pix_data} = pixel_table[send_next][33:0];
      end else begin
        pix_valid = 1'b0;
        {pix_eop, pix_eol, pix_data} = 34'($urandom);
      end
    end
    pixel_taken = 1'b0;

    if (stall_left > 0) begin
      stall_left--;
      ink_ready = 1'b0;
    end else if (stall_per_mille > 0 && $urandom_range(0, 999) < stall_per_mille) begin
      stall_left = $urandom_range(20, 300);
      ink_ready = 1'b0;
    end else begin
      ink_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clear_scoreboard();
    expected_index.delete();
    expected_cycle.delete();
    head_seen = 1'b0;
  endtask

  // Presents pixels [first, last) and returns once every one has come out.
  task automatic stream(input int first, input int last);
    int limit;
    send_next = first;
    send_stop = last;
    stream_on = 1'b1;
    limit = 400 + (last - first) * 4;
    if (stall_per_mille > 0 || ready_percent < 100) limit = 2000 + (last - first) * 40;
    while (!(send_next >= last && expected_index.size() == 0) && limit > 0) begin
      @(posedge pclk);
      limit--;
    end
    stream_on = 1'b0;
    if (limit == 0) fail($sformatf("%s stream %0d..%0d stopped at pixel %0d with %0d inks outstanding",
                                   case_name, first, last, send_next, expected_index.size()));
  endtask

  task automatic wait_drained(input int limit);
    while (expected_index.size() != 0 && limit > 0) begin
      @(posedge pclk);
      limit--;
    end
    if (limit == 0) fail($sformatf("%0d inks still outstanding", expected_index.size()));
  endtask

  // RESET CONTROL
  // Reset edges are kept 0.2 ns or more away from every clock edge, so the
  // RTL and the netlists see the same order of events.
  function automatic bit near_edge(input real t);
    real phase_p;
    real phase_h;
    phase_p = t - $floor(t / (period_ns / 2.0)) * (period_ns / 2.0);
    phase_h = t - $floor(t / (HCLK_PERIOD / 2.0)) * (HCLK_PERIOD / 2.0);
    return phase_p < 0.2 || phase_p > period_ns / 2.0 - 0.2 || phase_h < 0.2 || phase_h > HCLK_PERIOD / 2.0 - 0.2;
  endfunction

  task automatic off_edge();
    while (near_edge($realtime)) #0.1;
  endtask

  real reset_assert_time = 0.0;
  real reset_release_time = 0.0;

  // Minimum reset length of the specification: 4 pclk cycles and 4 hclk cycles, one after the other
  function automatic real reset_min();
    return 4.0 * period_ns + 4.0 * HCLK_PERIOD;
  endfunction

  task automatic reset_pulse(input bit pclk_side, input bit hclk_side, input real length);
    off_edge();
    if (pclk_side) presetn = 1'b0;
    if (hclk_side) hresetn = 1'b0;
    reset_assert_time = $realtime;
    #(length);
    off_edge();
    if (pclk_side) presetn = 1'b1;
    if (hclk_side) hresetn = 1'b1;
    reset_release_time = $realtime;
  endtask

  // Presents pixels until stopped, from index first onwards.
  task automatic start_traffic(input int first);
    send_next = first;
    send_stop = pixel_count;
    stream_on = 1'b1;
  endtask

  task automatic stop_traffic();
    stream_on = 1'b0;
    send_stop = send_next;
  endtask

  task automatic reset_all_traffic();
    stop_traffic();
    clear_scoreboard();
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    real mpixels;

    load_case("workload");
    write_ok(ADDRESS_CTRL, 32'h1);
    ready_percent = 100;
    gap_percent = 0;
    measure_latency = 1'b1;
    accepted = 0;
    stream(0, pixel_count);
    measure_latency = 1'b0;

    if (accepted != pixel_count) fail($sformatf("accepted %0d of %0d pixels", accepted, pixel_count));
    if (last_accept - first_accept != longint'(pixel_count - 1))
      fail($sformatf("%0d pixels took %0d cycles with pix_valid held high", pixel_count, last_accept - first_accept + 1));
    mpixels = 1000.0 * real'(accepted - 1) / (real'(last_accept - first_accept) * period_ns);
    $display("FIGURE mpixels_per_s %0.2f", mpixels);
    $display("FIGURE klines_per_s %0.2f", mpixels * 1000.0 / real'(LINE_PIXELS));
    $display("FIGURE latency_cycles %0d", latency_max);
    // The power window: from the first accepted pixel to the last ink taken, after the table load
    $display("FIGURE stream_start_ns %0.3f", first_accept_ns);
    $display("FIGURE stream_end_ns %0.3f", last_ink_ns);
    if (latency_max > 16) fail($sformatf("latency %0d cycles over the specification's 16", latency_max));
  endtask

  // RUN: BACK-PRESSURE
  task automatic run_backpressure();
    int quarter;

    load_case("random");
    write_ok(ADDRESS_CTRL, 32'h1);
    gap_percent = 30;
    ready_percent = 55;
    stall_per_mille = 4;
    quarter = pixel_count / 4;
    stream(0, quarter);

    // ENABLE low stops intake and lets the pipeline drain
    start_traffic(quarter);
    pclk_cycles(60);
    write_ok(ADDRESS_CTRL, 32'h0);
    pclk_cycles(4);
    wait_drained(4000);
    if (pix_ready) fail("pix_ready high with ENABLE = 0");
    hclk_cycles(4);
    read_expect(ADDRESS_STATUS, 32'h1);
    write_ok(ADDRESS_CTRL, 32'h1);
    stream(send_next, pixel_count);

    // Ready toggling every cycle
    stall_per_mille = 0;
    ready_percent = 50;
    gap_percent = 0;
    stream(0, quarter);
    if (checked != pixel_count + quarter) fail($sformatf("%0d inks checked, %0d expected", checked, pixel_count + quarter));
  endtask

  // RUN: TABLES
  function automatic logic [15:0] curve_pattern(input int n);
    return 16'((n * 40503 + 16'h1357) & 16'hFFFF);
  endfunction

  function automatic logic [10:0] knot_pattern(input int n);
    return 11'((n * 19 + 7) & 11'h7FF);
  endfunction

  function automatic logic [63:0] node_pattern(input int n);
    return {32'(n * 32'h9E37_79B9 + 32'h7F4A_7C15), 32'(n * 32'h85EB_CA6B ^ 32'hC2B2_AE35)};
  endfunction

  task automatic check_sentinels();
    read_expect(ADDRESS_ID, ID_CODE);
    read_expect(ADDRESS_CTRL, 32'h0);
    read_expect(ADDRESS_LIMIT, 32'h0A5A);
    for (int n = 0; n < 6 * KNOTS; n++) read_expect(knot_address(n / KNOTS, n % KNOTS), 32'(knot_pattern(n)));
    for (int c = 0; c < 4; c++) begin
      read_expect(curve_address(c, 0), 32'(curve_pattern(256 * c)));
      read_expect(curve_address(c, 255), 32'(curve_pattern(256 * c + 255)));
    end
    read_expect(curve_address(2, 9), 32'(curve_pattern(512 + 9)));
    read_expect(curve_address(3, 3), 32'(curve_pattern(768 + 3)));
    for (int n = 0; n < NODES; n += 120) begin
      read_expect(node_index_address(n, 1'b0), node_half(node_pattern(n), 1'b0));
      read_expect(node_index_address(n, 1'b1), node_half(node_pattern(n), 1'b1));
    end
  endtask

  task automatic table_port_closed(input int node);
    write_error(ADDRESS_LIMIT, 32'h0123);
    write_error(knot_address(2, 5), 32'h0456);
    write_error(knot_address(5, KNOTS - 1), 32'h0789);
    write_error(curve_address(1, 7), 32'hBEEF);
    read_error(curve_address(1, 7));
    write_error(node_index_address(node, 1'b0), 32'h1234_5678);
    write_error(node_index_address(node, 1'b1), 32'h9ABC_DEF0);
    read_error(node_index_address(node, 1'b0));
    read_error(node_index_address(node, 1'b1));
    read_expect(knot_address(2, 5), 32'(knot_table[2 * KNOTS + 5]));
    read_expect(ADDRESS_LIMIT, 32'(limit_word[0]));
  endtask

  task automatic check_case_tables(input int node);
    read_expect(ADDRESS_LIMIT, 32'(limit_word[0]));
    read_expect(knot_address(2, 5), 32'(knot_table[2 * KNOTS + 5]));
    read_expect(knot_address(5, KNOTS - 1), 32'(knot_table[5 * KNOTS + KNOTS - 1]));
    read_expect(curve_address(1, 7), 32'(curve_table[256 + 7]));
    read_expect(node_index_address(node, 1'b0), node_half(node_table[node], 1'b0));
    read_expect(node_index_address(node, 1'b1), node_half(node_table[node], 1'b1));
  endtask

  logic [15:0] unmapped_addresses [13] = '{16'h0010, 16'h0018, 16'h001C, 16'h0100, 16'h0108, 16'h010C, 16'h03FC,
                                          16'h0A00, 16'h0FFC, 16'h2000, 16'h2400, 16'h4008, 16'h7FFC};

  task automatic run_tables();
    int half;

    // ID, CTRL, LIMIT and reset knots
    read_expect(ADDRESS_ID, ID_CODE);
    write_error(ADDRESS_ID, 32'hFFFF_FFFF);
    read_expect(ADDRESS_ID, ID_CODE);
    read_expect(ADDRESS_CTRL, 32'h0);
    read_expect(ADDRESS_LIMIT, 32'(LIMIT_RESET));
    read_expect(ADDRESS_STATUS, 32'h1);
    check_knots_identity();
    write_ok(ADDRESS_CTRL, 32'hFFFF_FFFF);
    read_expect(ADDRESS_CTRL, 32'h1);
    write_ok(ADDRESS_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDRESS_CTRL, 32'h0);
    write_ok(ADDRESS_LIMIT, 32'hFFFF_FFFF);
    read_expect(ADDRESS_LIMIT, 32'h1FFF);
    write_ok(ADDRESS_LIMIT, 32'hFFFF_0A5A);
    read_expect(ADDRESS_LIMIT, 32'h0A5A);

    // Every knot, every curve entry and a spread of nodes with distinct values
    for (int n = 0; n < 6 * KNOTS; n++) write_ok(knot_address(n / KNOTS, n % KNOTS), {21'h1FFFFF, knot_pattern(n)});
    for (int n = 0; n < 6 * KNOTS; n++) read_expect(knot_address(n / KNOTS, n % KNOTS), 32'(knot_pattern(n)));
    for (int n = 0; n < 1024; n++) write_ok(curve_address(n / 256, n % 256), {16'hFFFF, curve_pattern(n)});
    for (int n = 0; n < 1024; n++) read_expect(curve_address(n / 256, n % 256), 32'(curve_pattern(n)));
    for (int n = 0; n < NODES; n += 24) begin
      write_ok(node_index_address(n, 1'b0), node_half(node_pattern(n), 1'b0));
      write_ok(node_index_address(n, 1'b1), node_half(node_pattern(n), 1'b1));
    end
    write_ok(node_index_address(NODES - 1, 1'b0), node_half(node_pattern(NODES - 1), 1'b0));
    write_ok(node_index_address(NODES - 1, 1'b1), node_half(node_pattern(NODES - 1), 1'b1));
    for (int n = 0; n < NODES; n += 24) begin
      read_expect(node_index_address(n, 1'b0), node_half(node_pattern(n), 1'b0));
      read_expect(node_index_address(n, 1'b1), node_half(node_pattern(n), 1'b1));
    end
    read_expect(node_index_address(NODES - 1, 1'b0), node_half(node_pattern(NODES - 1), 1'b0));
    read_expect(node_index_address(NODES - 1, 1'b1), node_half(node_pattern(NODES - 1), 1'b1));

    // Accesses that must end in ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      write_error(ADDRESS_LIMIT, 32'h0111, 3'(size));
      read_error(ADDRESS_LIMIT, 3'(size));
      write_error(ADDRESS_CTRL, 32'h1, 3'(size));
      read_error(ADDRESS_ID, 3'(size));
      read_error(ADDRESS_STATUS, 3'(size));
      write_error(knot_address(3, 3), 32'h0222, 3'(size));
      write_error(curve_address(2, 9), 32'h3333, 3'(size));
      write_error(node_index_address(0, 1'b0), 32'h4444_4444, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_error(ADDRESS_LIMIT + 16'(offset), 32'h0111);
      read_error(ADDRESS_LIMIT + 16'(offset));
      write_error(ADDRESS_CTRL + 16'(offset), 32'h1);
      read_error(ADDRESS_ID + 16'(offset));
      write_error(knot_address(1, 1) + 16'(offset), 32'h0222);
      write_error(curve_address(3, 3) + 16'(offset), 32'h3333);
      write_error(node_index_address(0, 1'b1) + 16'(offset), 32'h4444_4444);
    end
    foreach (unmapped_addresses[a]) begin
      write_error(unmapped_addresses[a], 32'hFFFF_FFFF);
      read_error(unmapped_addresses[a]);
    end
    for (int n = KNOTS; n < 64; n += 7) begin
      write_error(knot_address(0, n), 32'h07FF);
      write_error(knot_address(5, n), 32'h07FF);
      read_error(knot_address(2, n));
    end
    for (int e = 6; e < 12; e++) begin
      write_error(knot_address(e, 0), 32'h07FF);
      read_error(knot_address(e, 1));
    end
    for (int field = 0; field < 4; field++) begin
      logic [15:0] address;
      address = field == 0 ? node_address(7, 1, 2, 3, 1'b0) : field == 1 ? node_address(1, 7, 2, 3, 1'b0) :
                field == 2 ? node_address(1, 2, 7, 3, 1'b0) : node_address(1, 2, 3, 7, 1'b0);
      write_error(address, 32'hFFFF_FFFF);
      write_error(address + 16'h4, 32'hFFFF_FFFF);
      read_error(address);
      read_error(address + 16'h4);
    end
    write_error(node_address(7, 7, 7, 7, 1'b1), 32'hFFFF_FFFF);
    access(ADDRESS_CTRL, 1'b1, 32'h1, 3'd2, 1'b0);
    access(ADDRESS_LIMIT, 1'b1, 32'h0001, 3'd2, 1'b0);
    check_sentinels();

    // Case tables through the port, read back
    load_case("knots");
    check_knots_case();
    read_expect(ADDRESS_LIMIT, 32'(limit_word[0]));
    for (int n = 0; n < 1024; n += 5) read_expect(curve_address(n / 256, n % 256), 32'(curve_table[n]));
    for (int n = 3; n < NODES; n += 40) begin
      read_expect(node_index_address(n, 1'b0), node_half(node_table[n], 1'b0));
      read_expect(node_index_address(n, 1'b1), node_half(node_table[n], 1'b1));
    end
    write_ok(ADDRESS_CTRL, 32'h1);
    half = pixel_count / 2;
    gap_percent = 10;
    ready_percent = 90;
    stream(0, half);

    // Table port closed while ENABLE = 1
    table_port_closed(1234);
    write_ok(ADDRESS_CTRL, 32'h0);
    check_case_tables(1234);

    // Table port closed while pixels are held in the pipeline
    ready_percent = 0;
    write_ok(ADDRESS_CTRL, 32'h1);
    start_traffic(half);
    pclk_cycles(60);
    write_ok(ADDRESS_CTRL, 32'h0);
    stop_traffic();
    read_expect(ADDRESS_STATUS, 32'h0);
    table_port_closed(77);
    ready_percent = 90;
    wait_drained(2000);
    pclk_cycles(8);
    read_expect(ADDRESS_STATUS, 32'h1);
    check_case_tables(77);
    check_case_tables(1234);

    write_ok(ADDRESS_CTRL, 32'h1);
    stream(send_next, pixel_count);
  endtask

  // RUN: EDGES
  task automatic run_edges();
    load_case("edges");
    write_ok(ADDRESS_CTRL, 32'h1);
    gap_percent = 5;
    ready_percent = 95;
    stream(0, pixel_count);
    write_ok(ADDRESS_CTRL, 32'h0);
    pclk_cycles(10);

    load_case_changes("edges_limit0");
    write_ok(ADDRESS_CTRL, 32'h1);
    stream(0, pixel_count);
    write_ok(ADDRESS_CTRL, 32'h0);
    pclk_cycles(10);

    load_case("identity");
    write_ok(ADDRESS_CTRL, 32'h1);
    stream(0, pixel_count);
  endtask

  // RUN: NODE HALVES
  task automatic node_expect(input int n, input logic [63:0] value);
    read_expect(node_index_address(n, 1'b0), node_half(value, 1'b0));
    read_expect(node_index_address(n, 1'b1), node_half(value, 1'b1));
  endtask

  task automatic node_pair(input int n, input logic [63:0] value);
    write_ok(node_index_address(n, 1'b0), node_half(value, 1'b0));
    write_ok(node_index_address(n, 1'b1), node_half(value, 1'b1));
  endtask

  task automatic run_nodes();
    int node_a;
    int node_b;
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic [63:0] value_c;

    load_case("random");
    node_a = 1 * 343 + 2 * 49 + 3 * 7 + 4;
    node_b = 2 * 343 + 3 * 49 + 4 * 7 + 5;
    value_a = 64'hC123_4567_89AB_CDEF;
    value_b = 64'h3FED_CBA9_8765_4321;
    value_c = 64'hA5A5_5A5A_0F0F_F0F0;

    // A failed low word while pixels are held, then another node's high word
    write_ok(node_index_address(node_b, 1'b0), node_half(value_c, 1'b0));
    write_ok(ADDRESS_CTRL, 32'h1);
    ready_percent = 0;
    start_traffic(0);
    pclk_cycles(60);
    write_ok(ADDRESS_CTRL, 32'h0);
    stop_traffic();
    write_error(node_index_address(node_a, 1'b0), node_half(value_b, 1'b0));
    ready_percent = 100;
    wait_drained(2000);
    pclk_cycles(8);
    write_error(node_index_address(node_b, 1'b1), node_half(value_c, 1'b1));
    write_error(node_index_address(node_a, 1'b1), node_half(value_b, 1'b1));
    node_expect(node_a, node_table[node_a]);
    node_expect(node_b, node_table[node_b]);

    // Proper pairs commit, each half reads back
    node_pair(node_a, value_a);
    node_pair(node_b, value_b);
    node_expect(node_a, value_a);
    node_expect(node_b, value_b);
    read_expect(node_index_address(node_a, 1'b1), node_half(value_a, 1'b1));
    read_expect(node_index_address(node_a, 1'b0), node_half(value_a, 1'b0));

    // A high word alone
    write_error(node_index_address(node_a, 1'b1), node_half(value_c, 1'b1));
    node_expect(node_a, value_a);

    // A staged low word does not commit another node, and stays staged
    write_ok(node_index_address(node_a, 1'b0), node_half(value_c, 1'b0));
    write_error(node_index_address(node_b, 1'b1), node_half(value_c, 1'b1));
    write_ok(node_index_address(node_a, 1'b1), node_half(value_c, 1'b1));
    node_expect(node_b, value_b);
    node_expect(node_a, value_c);
    write_error(node_index_address(node_a, 1'b1), node_half(value_b, 1'b1));
    node_expect(node_a, value_c);

    // A low word refused while ENABLE = 1 clears the staging
    write_ok(node_index_address(node_b, 1'b0), node_half(value_a, 1'b0));
    write_ok(ADDRESS_CTRL, 32'h1);
    write_error(node_index_address(node_b, 1'b0), node_half(value_a, 1'b0));
    write_ok(ADDRESS_CTRL, 32'h0);
    write_error(node_index_address(node_b, 1'b1), node_half(value_a, 1'b1));
    node_expect(node_b, value_b);

    // A low word to a node with a field of 7 clears the staging
    write_ok(node_index_address(node_b, 1'b0), node_half(value_a, 1'b0));
    write_error(node_address(1, 7, 1, 1, 1'b0), node_half(value_a, 1'b0));
    write_error(node_index_address(node_b, 1'b1), node_half(value_a, 1'b1));
    node_expect(node_b, value_b);

    // A second low word replaces the staging
    write_ok(node_index_address(node_a, 1'b0), node_half(value_b, 1'b0));
    write_ok(node_index_address(node_b, 1'b0), node_half(value_a, 1'b0));
    write_error(node_index_address(node_a, 1'b1), node_half(value_b, 1'b1));
    write_ok(node_index_address(node_b, 1'b1), node_half(value_a, 1'b1));
    node_expect(node_a, value_c);
    node_expect(node_b, value_a);

    // Reads and refused sizes leave the staging alone, a read returns the bank
    write_ok(node_index_address(node_a, 1'b0), node_half(value_b, 1'b0));
    read_expect(node_index_address(node_a, 1'b0), node_half(value_c, 1'b0));
    read_expect(node_index_address(node_b, 1'b1), node_half(value_a, 1'b1));
    write_error(node_index_address(node_b, 1'b0), node_half(value_c, 1'b0), 3'd1);
    write_error(node_index_address(node_b, 1'b0) + 16'h2, node_half(value_c, 1'b0));
    write_ok(node_index_address(node_a, 1'b1), node_half(value_b, 1'b1));
    node_expect(node_a, value_b);

    // hresetn alone keeps the staging
    write_ok(node_index_address(node_b, 1'b0), node_half(value_c, 1'b0));
    reset_pulse(1'b0, 1'b1, 100.0);
    hclk_cycles(2);
    write_ok(node_index_address(node_b, 1'b1), node_half(value_c, 1'b1));
    node_expect(node_b, value_c);
    node_pair(node_b, value_b);

    // presetn clears the staging
    write_ok(node_index_address(node_b, 1'b0), node_half(value_a, 1'b0));
    reset_pulse(1'b1, 1'b0, 100.0);
    hclk_cycles(4);
    write_error(node_index_address(node_b, 1'b1), node_half(value_a, 1'b1));
    node_expect(node_b, value_b);

    // The lowest and highest nodes, and every bit both ways
    node_pair(0, 64'hFFFF_FFFF_FFFF_FFFF);
    node_pair(NODES - 1, 64'h5555_5555_5555_5555);
    node_pair(NODES - 2, 64'hAAAA_AAAA_AAAA_AAAA);
    node_expect(0, 64'hFFFF_FFFF_FFFF_FFFF);
    node_expect(NODES - 1, 64'h5555_5555_5555_5555);
    node_expect(NODES - 2, 64'hAAAA_AAAA_AAAA_AAAA);
    node_pair(0, 64'h0);
    node_expect(0, 64'h0);

    // The changed nodes put back, the case gives its inks
    node_pair(node_a, node_table[node_a]);
    node_pair(node_b, node_table[node_b]);
    node_pair(0, node_table[0]);
    node_pair(NODES - 1, node_table[NODES - 1]);
    node_pair(NODES - 2, node_table[NODES - 2]);
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    write_ok(ADDRESS_CTRL, 32'h1);
    stream(0, pixel_count / 2);
  endtask

  // RUN: PRESETN
  // One access X has its address phase `offset` hclk edges after the edge
  // that comes 3 ns ahead of the presetn fall. The access ahead of X is a write
  // (CTRL = 1, or LIMIT for a read X), so a replay shows in the read-back.
  task automatic preset_window_case(input bit two_before, input int offset, input bit read_access);
    bit   x_failed;
    logic [31:0] x_rdata;
    real  x_address;
    real  x_response;
    logic [31:0] value;

    if (two_before) write_ok(ADDRESS_LIMIT, 32'h0333);
    if (read_access) write_ok(ADDRESS_LIMIT, 32'h0444);
    else write_ok(ADDRESS_CTRL, 32'h1);
    hclk_cycles(1);
    fork
      begin
        hclk_cycles(4 + offset);
        if (read_access) access(ADDRESS_LIMIT, 1'b0, 32'h0);
        else access(ADDRESS_LIMIT, 1'b1, 32'h0555);
        x_failed = last_failed;
        x_rdata = last_rdata;
        x_address = bus.address_time;
        x_response = bus.response_time;
      end
      begin
        hclk_cycles(5);
        #3.0;
        reset_pulse(1'b1, 1'b0, 16.0 * HCLK_PERIOD);
      end
    join
    hclk_cycles(12);

    // An access meeting the falling edge may end either way. One that reaches
    // pclk after the synchronized reset has acted must end with ERROR.
    if (x_address > reset_assert_time + 4.0 * period_ns + HCLK_PERIOD && x_response < reset_release_time && !x_failed)
      fail($sformatf("access at offset %0d inside presetn answered OKAY", offset));
    if (x_address > reset_assert_time + 4.0 * period_ns + HCLK_PERIOD &&
        x_address + 4.0 * period_ns + 4.0 * HCLK_PERIOD < reset_release_time && !x_failed)
      fail($sformatf("access at offset %0d deep inside presetn answered OKAY", offset));
    if (x_address > reset_release_time && x_failed)
      fail($sformatf("first access after presetn (offset %0d) answered ERROR", offset));
    if (x_address < reset_assert_time && x_response > reset_assert_time)
      waiting_count[x_failed]++;

    read_expect(ADDRESS_CTRL, 32'h0);
    read_value(ADDRESS_LIMIT, value);
    if (read_access) begin
      if (!x_failed && x_rdata != 32'h0444 && x_rdata != 32'(LIMIT_RESET))
        fail($sformatf("LIMIT read at offset %0d gave 0x%08h", offset, x_rdata));
      if (!x_failed && x_address > reset_assert_time && x_rdata != 32'(LIMIT_RESET))
        fail($sformatf("LIMIT read after presetn fell (offset %0d) gave 0x%08h", offset, x_rdata));
      if (value != 32'(LIMIT_RESET)) fail($sformatf("LIMIT 0x%08h after presetn (offset %0d)", value, offset));
    end else begin
      // ENABLE was 1 until the reset, so X can only succeed after it
      if (!x_failed && value != 32'h0555) fail($sformatf("LIMIT write OKAY at offset %0d but LIMIT = 0x%08h", offset, value));
      if (x_failed && value != 32'(LIMIT_RESET)) fail($sformatf("LIMIT write ERROR at offset %0d but LIMIT = 0x%08h", offset, value));
    end
    read_expect(ADDRESS_CTRL, 32'h0);
    write_ok(ADDRESS_LIMIT, 32'(LIMIT_RESET));
  endtask

  // A table rewrite cut by presetn. Words written ahead of the cut keep the new
  // value, words after it the old one, and the word in flight may hold either.
  task automatic preset_table_load(input bit nodes, input int stop_after);
    int words;
    int written;
    int cut;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;

    words = nodes ? 80 : 256;
    for (int n = 0; n < words; n++) begin
      if (nodes) node_pair(n, node_pattern(n));
      else write_ok(curve_address(2, n), 32'(curve_pattern(n)));
    end
    written = 0;
    cut = -1;
    fork
      begin
        for (int n = 0; n < words; n++) begin
          if (nodes) begin
            access(node_index_address(n, 1'b0), 1'b1, node_half(node_table[n], 1'b0));
            if (!presetn || last_failed) begin
              cut = n;
              break;
            end
            access(node_index_address(n, 1'b1), 1'b1, node_half(node_table[n], 1'b1));
          end else begin
            access(curve_address(2, n), 1'b1, 32'(curve_table[512 + n]));
          end
          if (!presetn || last_failed) begin
            cut = n;
            break;
          end
          written = n + 1;
        end
      end
      begin
        hclk_cycles(stop_after);
        #1.3;
        reset_pulse(1'b1, 1'b0, 10.0 * HCLK_PERIOD);
      end
    join
    hclk_cycles(10);
    if (cut < 0) fail("table load was not cut by presetn");

    if (nodes) begin
      for (int n = 0; n < 2 * words; n++) begin
        read_value(node_index_address(n, 1'b0), low);
        read_value(node_index_address(n, 1'b1), high);
        if ((n < written || n >= words) && {low, high} != {node_half(node_table[n], 1'b0), node_half(node_table[n], 1'b1)})
          fail($sformatf("node %0d reads 0x%08h 0x%08h, its last write was the case value", n, low, high));
        if (n > written && n < words && {low, high} != {node_half(node_pattern(n), 1'b0), node_half(node_pattern(n), 1'b1)})
          fail($sformatf("node %0d changed by presetn: 0x%08h 0x%08h", n, low, high));
      end
      for (int n = 0; n < words; n++) node_pair(n, node_table[n]);
    end else begin
      for (int n = 0; n < 1024; n += (n / 256 == 2 || n % 256 < 8 || n % 256 > 247) ? 1 : 7) begin
        read_value(curve_address(n / 256, n % 256), value);
        if (n / 256 != 2 && value != 32'(curve_table[n])) fail($sformatf("curve word %0d changed: 0x%04h", n, value));
        if (n / 256 == 2 && n % 256 < written && value != 32'(curve_table[n]))
          fail($sformatf("curve word %0d lost its write: 0x%04h", n, value));
        if (n / 256 == 2 && n % 256 > written && value != 32'(curve_pattern(n % 256)))
          fail($sformatf("curve word %0d changed by presetn: 0x%04h", n, value));
      end
      for (int n = 0; n < 256; n++) write_ok(curve_address(2, n), 32'(curve_table[512 + n]));
    end
    if (nodes) $display("presetn cut the node load after %0d words", written);
    else $display("presetn cut the curve load after %0d words", written);
  endtask

  int waiting_count [2] = '{0, 0};  // accesses met by presetn, by outcome OKAY and ERROR

  // presetn while pix_valid is held high, so the first stages are full. It
  // falls `cycles` pclk edges after the first pixel is taken, plus `phase` ns,
  // and lasts the minimum length. The new pixels come from another part of the
  // case, so a pixel left in the pipeline cannot pass for one of them.
  task automatic preset_full_front(input bit hclk_side, input int cycles, input real phase, input int first, input int again);
    int taken;

    write_ok(ADDRESS_CTRL, 32'h0);
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    write_ok(ADDRESS_CTRL, 32'h1);
    gap_percent = 0;
    ready_percent = 100;
    taken = accepted;
    start_traffic(first);
    wait (accepted != taken);
    pclk_cycles(cycles);
    #(phase);
    reset_pulse(1'b1, hclk_side, reset_min());
    reset_all_traffic();

    // Nothing comes out before new pixels are taken
    pclk_cycles(30);
    hclk_cycles(2);
    read_expect(ADDRESS_CTRL, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h1);
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    write_ok(ADDRESS_CTRL, 32'h1);
    stream(again, again + 20);
  endtask

  task automatic run_preset();
    int quarter;

    load_case("random");
    write_ok(ADDRESS_CTRL, 32'h1);
    quarter = pixel_count / 4;

    // presetn alone in mid-traffic
    gap_percent = 10;
    ready_percent = 70;
    start_traffic(0);
    pclk_cycles(300);
    reset_pulse(1'b1, 1'b0, 200.0);
    reset_all_traffic();
    hclk_cycles(2);
    read_expect(ADDRESS_CTRL, 32'h0);
    read_expect(ADDRESS_LIMIT, 32'(LIMIT_RESET));
    check_knots_identity();
    read_expect(ADDRESS_STATUS, 32'h1);
    if (ink_valid) fail("ink_valid after presetn with no new pixel");
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    write_ok(ADDRESS_CTRL, 32'h1);
    stream(quarter, 2 * quarter);

    // presetn with the first stages full, at offsets over the first 14 cycles
    for (int cycles = 0; cycles < 14; cycles += 3) begin
      for (int phase = 0; phase < 4; phase++) begin
        preset_full_front(1'b0, cycles, 0.4 + 2.1 * phase, 40 * phase, 700 + 30 * phase);
      end
    end

    // Access ahead of, during and after presetn, after an odd and an even count
    write_ok(ADDRESS_CTRL, 32'h0);
    for (int offset = -3; offset < 21; offset++) begin
      preset_window_case(1'b0, offset, 1'b0);
      preset_window_case(1'b1, offset, 1'b0);
      preset_window_case(1'b0, offset, 1'b1);
      preset_window_case(1'b1, offset, 1'b1);
    end
    $display("accesses met by presetn: %0d OKAY, %0d ERROR", waiting_count[0], waiting_count[1]);
    if (waiting_count[1] == 0) fail("no access was waiting when presetn fell");

    // Access in the first hclk cycle after presetn rises
    for (int phase = 0; phase < 10; phase++) begin
      write_ok(ADDRESS_CTRL, 32'h1);
      off_edge();
      presetn = 1'b0;
      #(reset_min() + 1.0 * phase);
      @(posedge hclk);
      #2.0;
      presetn = 1'b1;
      reset_release_time = $realtime;
      write_ok(ADDRESS_LIMIT, 32'h0600 + 32'(phase));
      if (bus.address_time - reset_release_time > HCLK_PERIOD) fail("address phase not in the first cycle after presetn");
      read_expect(ADDRESS_LIMIT, 32'h0600 + 32'(phase));
      read_expect(ADDRESS_CTRL, 32'h0);
    end

    // presetn in the middle of a table load
    preset_table_load(1'b0, 40);
    preset_table_load(1'b0, 317);
    preset_table_load(1'b1, 151);

    // Tables kept: the case gives its inks again
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    write_ok(ADDRESS_CTRL, 32'h1);
    ready_percent = 100;
    gap_percent = 0;
    stream(2 * quarter, 3 * quarter);
  endtask

  // HRESETN OVER A LAUNCHED WRITE
  // hresetn falls `delay` ns after the hclk edge that follows the address phase
  // of a LIMIT write. The request has been launched at that edge, and pclk has
  // not had the two edges it needs to see it. hresetn alone never cancels a
  // launched request, so the write must land although its transfer is abandoned.
  task automatic hreset_over_launch(input real delay, input logic [12:0] value);
    bit x_aborted;
    logic [31:0] result;

    // The handshake of the write ahead must be back at rest, or the launch waits
    write_ok(ADDRESS_LIMIT, 32'h0900);
    hclk_cycles(8);
    fork
      begin
        access(ADDRESS_LIMIT, 1'b1, 32'(value));
        x_aborted = bus.aborted;
      end
      begin
        @(bus.address_taken);
        @(posedge hclk);
        #(delay);
        reset_pulse(1'b0, 1'b1, reset_min());
      end
    join
    if (!x_aborted) fail($sformatf("LIMIT write ended before hresetn at %0.1f ns after its launch edge", delay));
    hclk_cycles(3);
    read_value(ADDRESS_LIMIT, result);
    if (result != 32'(value))
      fail($sformatf("hresetn %0.1f ns after the launch edge cancelled the LIMIT write of 0x%04h (LIMIT 0x%04h)", delay, value, result));
  endtask

  // RUN: HRESETN
  task automatic run_hreset();
    logic [31:0] value;
    int taken_before;

    load_case("random");
    write_ok(ADDRESS_CTRL, 32'h1);

    // hresetn alone in mid-traffic
    gap_percent = 0;
    ready_percent = 100;
    start_traffic(0);
    pclk_cycles(100);
    taken_before = accepted;
    reset_pulse(1'b0, 1'b1, 300.0);
    if (accepted - taken_before < 20) fail($sformatf("only %0d pixels taken across hresetn", accepted - taken_before));
    hclk_cycles(1);
    read_expect(ADDRESS_CTRL, 32'h1);
    read_expect(ADDRESS_LIMIT, 32'(limit_word[0]));
    read_expect(ADDRESS_STATUS, 32'h0);
    pclk_cycles(200);
    stop_traffic();
    wait_drained(2000);
    gap_percent = 20;
    ready_percent = 60;
    stream(send_next, pixel_count / 2);

    // hresetn while a write waits in the bridge
    write_ok(ADDRESS_CTRL, 32'h0);
    for (int delay = 0; delay < 12; delay++) begin
      write_ok(ADDRESS_LIMIT, 32'h0700);
      fork
        access(ADDRESS_LIMIT, 1'b1, 32'h0701);
        begin
          hclk_cycles(1);
          #(1.3 + 3.7 * delay);
          reset_pulse(1'b0, 1'b1, reset_min());
        end
      join
      hclk_cycles(1);
      read_value(ADDRESS_LIMIT, value);
      if (value != 32'h0700 && value != 32'h0701) fail($sformatf("LIMIT 0x%08h after hresetn over a write", value));
      write_ok(ADDRESS_LIMIT, 32'h0702);
      hclk_cycles(20);
      read_expect(ADDRESS_LIMIT, 32'h0702);
    end

    // hresetn just after a write is launched
    for (int trial = 0; trial < 8; trial++) hreset_over_launch(0.3 + 0.6 * trial, 13'h0910 + 13'(trial));

    // Write in the very first hclk cycle after hresetn rises
    for (int phase = 0; phase < 8; phase++) begin
      write_ok(ADDRESS_LIMIT, 32'h0800);
      off_edge();
      hresetn = 1'b0;
      #(reset_min() + 1.1 * phase);
      @(posedge hclk);
      #2.0;
      hresetn = 1'b1;
      reset_release_time = $realtime;
      access(ADDRESS_LIMIT, 1'b1, 32'h0810 + 32'(phase));
      if (bus.address_time - reset_release_time > HCLK_PERIOD) fail("address phase not in the first cycle after hresetn");
      read_value(ADDRESS_LIMIT, value);
      if (!last_failed && value != 32'h0810 + 32'(phase))
        fail($sformatf("write in the first cycle after hresetn answered OKAY but LIMIT = 0x%08h", value));
      if (last_failed && value != 32'h0800) fail($sformatf("write in the first cycle after hresetn answered ERROR but LIMIT = 0x%08h", value));
      if (last_failed) $display("note: write in the first cycle after hresetn (phase %0d) answered ERROR", phase);
    end

    // Pixels still correct afterwards
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    write_ok(ADDRESS_CTRL, 32'h1);
    stream(pixel_count / 2, pixel_count);
  endtask

  // RUN: RESETS AT MINIMUM LENGTH
  task automatic random_activity(input int accesses);
    for (int n = 0; n < accesses; n++) begin
      case ($urandom_range(0, 5))
        0: access(ADDRESS_CTRL, 1'b1, 32'h0);
        1: access(ADDRESS_LIMIT, 1'b1, 32'($urandom_range(0, 8191)));
        2: access(knot_address($urandom_range(0, 5), $urandom_range(0, KNOTS - 1)), 1'b0, 32'h0);
        3: access(ADDRESS_STATUS, 1'b0, 32'h0);
        4: access(16'($urandom_range(0, 15)), 1'b0, 32'h0, 3'($urandom_range(0, 2)));
        default: access(curve_address($urandom_range(0, 3), $urandom_range(0, 255)), 1'b0, 32'h0);
      endcase
    end
  endtask

  task automatic recover_and_check(input string label);
    logic [31:0] value;
    hclk_cycles(2);
    access(ADDRESS_CTRL, 1'b1, 32'h0);
    if (last_failed) fail($sformatf("%s: first CTRL write after the reset answered ERROR", label));
    write_ok(ADDRESS_LIMIT, 32'h0123);
    read_expect(ADDRESS_LIMIT, 32'h0123);
    read_expect(ADDRESS_CTRL, 32'h0);
    hclk_cycles(10);
    read_expect(ADDRESS_LIMIT, 32'h0123);
  endtask

  task automatic sweep_case(input bit pclk_side, input bit hclk_side, input real delay);
    logic [31:0] value;
    bit x_failed;
    bit x_aborted;

    write_ok(ADDRESS_CTRL, 32'h0);
    write_ok(ADDRESS_LIMIT, 32'h0AAA);
    hclk_cycles(1);
    fork
      begin
        access(ADDRESS_LIMIT, 1'b1, 32'h0BBB);
        x_failed = last_failed;
        x_aborted = bus.aborted;
      end
      begin
        @(posedge hclk);
        #(delay);
        reset_pulse(pclk_side, hclk_side, reset_min());
      end
    join
    hclk_cycles(3);
    read_value(ADDRESS_LIMIT, value);
    if (pclk_side) begin
      if (value != 32'(LIMIT_RESET) && value != 32'h0BBB) fail($sformatf("sweep %0.1f ns: LIMIT 0x%08h", delay, value));
      if (x_failed && !x_aborted && value != 32'(LIMIT_RESET)) fail($sformatf("sweep %0.1f ns: ERROR write took effect", delay));
    end else begin
      if (value != 32'h0AAA && value != 32'h0BBB) fail($sformatf("sweep %0.1f ns: LIMIT 0x%08h", delay, value));
      if (!x_failed && value != 32'h0BBB) fail($sformatf("sweep %0.1f ns: OKAY write lost", delay));
      if (x_failed && !x_aborted && value != 32'h0AAA) fail($sformatf("sweep %0.1f ns: ERROR write took effect", delay));
    end
    recover_and_check($sformatf("sweep %0d%0d %0.1f ns", pclk_side, hclk_side, delay));
    hclk_cycles(5);
    read_expect(ADDRESS_LIMIT, 32'h0123);
  endtask

  task automatic run_resets();
    real round_trip;
    int kind;

    load_case("random");

    // Random state, then each reset at its minimum length
    for (int trial = 0; trial < 6; trial++) begin
      kind = trial % 3;
      load_knots();
      write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
      write_ok(ADDRESS_CTRL, 32'h1);
      gap_percent = $urandom_range(0, 40);
      ready_percent = $urandom_range(30, 100);
      start_traffic($urandom_range(0, pixel_count / 2));
      fork
        random_activity(8);
        begin
          pclk_cycles($urandom_range(20, 120));
          #($urandom_range(0, 99) * 0.087);
          reset_pulse(kind != 1, kind != 0, reset_min());
        end
      join
      if (kind != 1) reset_all_traffic();
      else begin
        stop_traffic();
        wait_drained(4000);
      end
      recover_and_check($sformatf("trial %0d", trial));
      if (kind != 1) check_knots_identity();
    end

    // presetn and both resets with the first stages full
    for (int cycles = 1; cycles < 12; cycles += 5) begin
      preset_full_front(1'b1, cycles, 1.7 + 1.9 * cycles, 60 * cycles, 900 + 20 * cycles);
      preset_full_front(1'b0, cycles, 8.1 - 0.7 * cycles, 30 * cycles, 1000 + 20 * cycles);
    end
    write_ok(ADDRESS_CTRL, 32'h0);

    // Reset start swept over one bridge round trip
    write_ok(ADDRESS_LIMIT, 32'h0AAA);
    round_trip = bus.response_time - bus.address_time + 2.0 * HCLK_PERIOD;
    $display("bridge round trip %0.1f ns", round_trip - 2.0 * HCLK_PERIOD);
    for (real delay = 0.3; delay < round_trip; delay += 1.9) begin
      sweep_case(1'b1, 1'b0, delay);
      sweep_case(1'b0, 1'b1, delay);
      sweep_case(1'b1, 1'b1, delay);
    end

    // The design still works
    load_knots();
    write_ok(ADDRESS_LIMIT, 32'(limit_word[0]));
    write_ok(ADDRESS_CTRL, 32'h1);
    gap_percent = 10;
    ready_percent = 80;
    stream(0, pixel_count / 2);
  endtask

  // RUN: STATUS
  // LIMIT = 0 removes every ink and the reset knots are the identity, so each
  // pixel gives zero inks whatever the tables hold, and every pixel is limited.
  task automatic run_status();
    logic [31:0] value;
    int polls;

    read_case("random");
    read_expect(ADDRESS_STATUS, 32'h1);
    write_ok(ADDRESS_LIMIT, 32'h0);
    expect_zero = 1'b1;

    // Flowing pixels make IDLE read 0, LIMITED stays 0 in A0
    write_ok(ADDRESS_CTRL, 32'h1);
    gap_percent = 0;
    ready_percent = 100;
    start_traffic(0);
    pclk_cycles(30);
    for (int n = 0; n < 5; n++) read_expect(ADDRESS_STATUS, 32'h0);
    stop_traffic();
    wait_drained(2000);
    polls = 0;
    do begin
      read_value(ADDRESS_STATUS, value);
      polls++;
    end while (value[0] != 1'b1 && polls < 10);
    if (value != 32'h1) fail($sformatf("STATUS 0x%08h after the pipeline drained", value));

    // Held pixels keep IDLE at 0
    ready_percent = 0;
    start_traffic(200);
    pclk_cycles(40);
    stop_traffic();
    for (int n = 0; n < 3; n++) read_expect(ADDRESS_STATUS, 32'h0);
    ready_percent = 100;
    wait_drained(2000);
    hclk_cycles(4);
    read_expect(ADDRESS_STATUS, 32'h1);

    // A single pixel
    stream(100, 101);
    pclk_cycles(8);
    read_expect(ADDRESS_STATUS, 32'h1);

    // STATUS writes are answered OKAY and change nothing in A0
    write_ok(ADDRESS_STATUS, 32'h2);
    read_expect(ADDRESS_STATUS, 32'h1);
    write_ok(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h1);
    read_expect(ADDRESS_CTRL, 32'h1);
    read_expect(ADDRESS_LIMIT, 32'h0);

    // A whole case with gaps and back-pressure
    gap_percent = 20;
    ready_percent = 70;
    stream(0, pixel_count);
    hclk_cycles(4);
    read_expect(ADDRESS_STATUS, 32'h1);
    expect_zero = 1'b0;
  endtask

  // RUN: TEST MODE
  // A few table entries chosen so that every pixel lands on a grid node. Each
  // curve entry used is a whole cell or saturates at 1536, so every fraction is
  // 0 or 256 and the ink is one node's inks after the limiter and the output
  // curve, whatever the unloaded words hold.
  localparam int GRID_NODES = 12;
  localparam int GRID_LIMIT = 2600;

  int         grid_node [GRID_NODES];
  logic [7:0] grid_entry [4][7];   // curve entry giving coordinate m on channel c

  function automatic int curve_out(input int ink, input int value);
    int shift;
    int segment;
    int position;
    int step;
    int result;
    shift = 10 - $clog2(KNOTS - 1);
    segment = value >> shift;
    position = value & ((1 << shift) - 1);
    step = int'(knot_table[ink * KNOTS + segment + 1]) - int'(knot_table[ink * KNOTS + segment]);
    result = int'(knot_table[ink * KNOTS + segment]) + ((step * position + (1 << (shift - 1))) >>> shift);
    return result > 1023 ? 1023 : result;
  endfunction

  function automatic logic [59:0] grid_inks(input logic [63:0] node, input int limit);
    int ink [6];
    int order [6] = '{4, 5, 0, 1, 2, 3};
    int total;
    int excess;
    int ahead;
    int cut;
    int original;
    logic [59:0] result;
    total = 0;
    for (int e = 0; e < 6; e++) begin
      ink[e] = int'(node[10 * e +: 10]);
      total += ink[e];
    end
    excess = total > limit ? total - limit : 0;
    ahead = 0;
    foreach (order[n]) begin
      original = ink[order[n]];
      cut = excess - ahead;
      if (cut < 0) cut = 0;
      if (cut > original) cut = original;
      ink[order[n]] = original - cut;
      ahead += original;
    end
    for (int e = 0; e < 6; e++) result[10 * e +: 10] = 10'(curve_out(e, ink[e]));
    return result;
  endfunction

  task automatic build_grid_case(input int pixels);
    int coordinate [4];
    int node;
    bit fresh;

    case_name = "testmode";
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < 7; m++) begin
        grid_entry[c][m] = 8'(36 * m + 5 * c + 2);
        curve_table[256 * c + int'(grid_entry[c][m])] = {5'(7 * c + m), m < 6 ? 11'(256 * m) : 11'(1536 + 150 * c)};
      end
    end

    for (int g = 0; g < GRID_NODES; g++) begin
      do begin
        node = $urandom_range(0, NODES - 1);
        fresh = 1'b1;
        for (int h = 0; h < g; h++) if (grid_node[h] == node) fresh = 1'b0;
      end while (!fresh);
      grid_node[g] = node;
      node_table[node] = {$urandom, $urandom};
    end
    grid_node[0] = NODES - 1;
    node_table[NODES - 1] = {4'hA, {6{10'h3FF}}};

    for (int n = 0; n < 6 * KNOTS; n++) knot_table[n] = identity_knot(n % KNOTS);
    for (int n = 0; n < KNOTS; n++) begin
      knot_table[n] = 11'(2047 - 190 * n);
      knot_table[4 * KNOTS + n] = 11'(300 + 170 * n);
    end
    limit_word[0] = 16'(GRID_LIMIT);

    for (int p = 0; p < pixels; p++) begin
      node = grid_node[$urandom_range(0, GRID_NODES - 1)];
      coordinate = '{node / 343, (node / 49) % 7, (node / 7) % 7, node % 7};
      pixel_table[p][35:32] = {2'b00, 2'($urandom)};
      for (int c = 0; c < 4; c++) pixel_table[p][8 * c +: 8] = grid_entry[c][coordinate[c]];
      ink_table[p] = {2'b00, pixel_table[p][33:32], grid_inks(node_table[node], GRID_LIMIT)};
    end
    pixel_count = pixels;
  endtask

  task automatic load_grid_case();
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < 7; m++) write_ok(curve_address(c, grid_entry[c][m]), 32'(curve_table[256 * c + int'(grid_entry[c][m])]));
    end
    foreach (grid_node[g]) node_pair(grid_node[g], node_table[grid_node[g]]);
    for (int n = 0; n < 6 * KNOTS; n++) begin
      if (knot_table[n] != identity_knot(n % KNOTS)) write_ok(knot_address(n / KNOTS, n % KNOTS), 32'(knot_table[n]));
    end
    write_ok(ADDRESS_LIMIT, 32'(GRID_LIMIT));
  endtask

  // presetn shorter than one pclk cycle, with pix_valid held high. In test_mode
  // prst_n follows the pin, so only the asynchronous clear can empty the
  // pipeline, because no pclk edge falls inside the pulse.
  task automatic short_preset(input int cycles, input int first);
    int taken;
    longint edge_count;

    write_ok(ADDRESS_CTRL, 32'h1);
    gap_percent = 0;
    ready_percent = 100;
    taken = accepted;
    start_traffic(first);
    wait (accepted != taken);
    pclk_cycles(cycles);
    #0.6;
    off_edge();
    edge_count = pclk_cycle;
    presetn = 1'b0;
    #1.5;
    off_edge();
    presetn = 1'b1;
    if (pclk_cycle != edge_count) fail("short presetn spanned a pclk edge");
    reset_all_traffic();
    pclk_cycles(30);
    read_expect(ADDRESS_CTRL, 32'h0);
    read_expect(ADDRESS_LIMIT, 32'(LIMIT_RESET));
    read_expect(knot_address(0, 1), 32'(identity_knot(1)));
    read_expect(ADDRESS_STATUS, 32'h1);
    load_grid_case();
  endtask

  task automatic run_testmode();
    real func_period;

    build_grid_case(600);
    reset_pulse(1'b1, 1'b1, reset_min());
    hclk_cycles(2);
    read_expect(ADDRESS_ID, ID_CODE);
    read_expect(ADDRESS_CTRL, 32'h0);
    read_expect(ADDRESS_LIMIT, 32'(LIMIT_RESET));
    load_grid_case();
    read_expect(curve_address(3, grid_entry[3][6]), 32'(curve_table[768 + int'(grid_entry[3][6])]));
    read_expect(node_index_address(grid_node[1], 1'b1), node_half(node_table[grid_node[1]], 1'b1));
    read_expect(knot_address(4, 3), 32'(knot_table[4 * KNOTS + 3]));

    // Pixels with back-pressure
    write_ok(ADDRESS_CTRL, 32'h1);
    gap_percent = 20;
    ready_percent = 60;
    stream(0, 300);
    write_ok(ADDRESS_CTRL, 32'h0);

    // hresetn alone just after a write is launched
    for (int trial = 0; trial < 4; trial++) hreset_over_launch(0.3 + 1.1 * trial, 13'h0920 + 13'(trial));

    // The same with pclk slower than hclk, as a tester may run it, so that the
    // hclk half often enters reset before any pclk edge has seen the request.
    // Each trial starts one hclk cycle later, which moves the launch over the
    // pclk cycle.
    func_period = period_ns;
    period_ns = 33.3;
    pclk_cycles(2);
    for (int trial = 0; trial < 8; trial++) begin
      hclk_cycles(trial);
      hreset_over_launch(0.3 + 0.6 * trial, 13'h0930 + 13'(trial));
    end
    period_ns = func_period;
    pclk_cycles(2);
    write_ok(ADDRESS_LIMIT, 32'(GRID_LIMIT));

    // presetn pulses with the first stages full
    for (int cycles = 0; cycles < 4; cycles++) short_preset(cycles, 100 * cycles);
    write_ok(ADDRESS_CTRL, 32'h0);
    preset_full_front(1'b0, 2, 3.3, 0, 400);

    // Pixels again
    gap_percent = 10;
    ready_percent = 80;
    stream(300, 600);
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    test_mode = test_name == "testmode";
    $display("test %s, pclk period %0.3f ns", test_name, period_ns);

    // The reset synchronizers first run released for a few edges, so the
    // internal resets have a falling edge to act on when a 2-state simulator
    // starts every flop at 0. No output is judged before the resets fall.
    #31.1;
    presetn = 1'b0;
    hresetn = 1'b0;
    #(RESET_START);
    checks_on = 1'b1;
    #(RESET_START);
    reset_pulse(1'b0, 1'b0, 0.0);
    presetn = 1'b1;
    hresetn = 1'b1;
    hclk_cycles(2);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "tables": run_tables();
      "edges": run_edges();
      "nodes": run_nodes();
      "preset": run_preset();
      "hreset": run_hreset();
      "resets": run_resets();
      "status": run_status();
      "testmode": run_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    hclk_cycles(4);

    failures += bus.failures + stream_check.failures + bus_check.failures;
    $display("totals: %0d pixels taken, %0d inks checked, %0d AHB accesses, %0d failures",
             accepted, checked, bus.accesses, failures);
    if (failures == 0 && checked > 0) $display("BENCH PASS");
    else begin
      if (checked == 0) $display("FAIL no ink was checked");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
