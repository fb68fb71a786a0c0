diff -ruN a/tb/plan.rst b/tb/plan.rst
--- a/tb/plan.rst
+++ b/tb/plan.rst
@@ -6,8 +6,10 @@
 *Unimak-CSE interface* and never looks inside the design. Each run loads the
 tables of a case in tests/cases over AHB, streams the case's pixels and
 compares every ink with the case's expected inks in the order the pixels
-were taken. The test_mode run is the exception, because it builds a small
-table set of its own.
+were taken. The test_mode run, the small-ink part of the edges run and the
+status run are the exceptions, because they build small table sets of their
+own. In these every pixel lands on a grid node, and the bench computes its
+inks through the limiter and the output curve.
 
 The bench is built from these files:
 
@@ -69,7 +71,7 @@
        in mid-stream. Every pixel comes out exactly once and in order.
      - Review finding 1, interface section Pixel and ink streams
    * - ``+test=tables``
-     - ID and REV = 0, CTRL, LIMIT, every knot of every ink and every curve
+     - ID and REV = 1, CTRL, LIMIT, every knot of every ink and every curve
        entry written with distinct values and read back, a spread of nodes.
        ERROR with no change for hsize other than word, unaligned addresses,
        unmapped addresses, knot n of 9 or more, ink e above 5, node fields
@@ -82,8 +84,13 @@
    * - ``+test=edges``
      - The edges case, the same tables at LIMIT = 0, and the identity case
        (identity curve over all 1,024 codes and a last knot above 1,023 that
-       reaches 1,023).
-     - Review finding 3, specification section Arithmetic
+       reaches 1,023). Then the small-ink case, whose nodes put 0 to 7 and
+       each bit from 2 to 9 with bits 1:0 set on every lane, first with
+       identity knots and no limit, then with first segments ending at 3 to
+       8 codes and LIMIT = 1,500. Inks under 4 leave as 0, all others as
+       they are.
+     - Review finding 3, specification sections Arithmetic and Steppings A0
+       and A1
    * - ``+test=nodes``
      - Every row of the node write table: a low word refused while pixels
        are held and then another node's high word, a high word alone, a
@@ -123,11 +130,21 @@
        and the case is streamed at the end.
      - Specification section Resets, interface section Minimum length
    * - ``+test=status``
-     - STATUS.IDLE reads 1 when empty and 0 while pixels flow or are held.
-       With LIMIT = 0 and the reset knots every ink is 0 and every pixel is
-       limited, and LIMITED still reads 0. A STATUS write with bit 1 set is
-       answered OKAY.
-     - Interface section STATUS
+     - A grid case with node totals under, at and one over LIMIT = 3,000.
+       STATUS.IDLE reads 0 while pixels flow or are held and 1 when empty.
+       A pixel at LIMIT leaves LIMITED at 0, one a code over sets it, and
+       it stays 1 over unreduced pixels, hresetn in mid-traffic and STATUS
+       writes with bit 1 low, until a write with bit 1 set clears it. The
+       read that follows the clear returns 0. Reduced pixels held before
+       the limiter set nothing until they leave it. LIMIT writes with the
+       pipeline empty and ENABLE set with no pixel set nothing. The clear is
+       swept against the last of a run of reduced pixels, and a pixel that
+       leaves the limiter at the clearing edge keeps LIMITED set. presetn
+       alone, with STATUS read and written while it is low, both resets
+       together and presetn with reduced pixels flowing each leave LIMITED
+       at 0.
+     - Interface section STATUS, specification sections Configuration path
+       and Steppings A0 and A1
    * - ``+test=testmode``
      - test_mode = 1 and scan_en = 0, so the reset synchronizers are
        bypassed. Both resets, then 28 curve entries, 12 nodes, two inks'
@@ -147,14 +164,49 @@
 Stepping A1
 -----------
 
-A1 is a metal-only change that A0 does not contain, so its cases are planned
-here and run by the A1 bench once its patch exists.
-
-- An ink under 4 codes leaves as 0 on every lane, and an ink of 4 leaves as 4.
+This bench is the A1 bench. It reads the vectors that the A1 model writes
+into build/a1/src/tests/cases, so every case run expects inks under 4 as 0.
+ID reads 0x43534501 in every run that reads it. Where a run's LIMITED value
+follows from its case, as in the back-pressure, tables and hreset runs, only
+IDLE is judged. After presetn both bits are judged, so LIMITED must read 0.
+
+The small inks are checked in ``+test=edges`` and LIMITED in ``+test=status``.
+
+- An ink under 4 codes leaves as 0 on every lane, and an ink of 4 leaves as
+  4, with identity knots and also where the output curve or the limiter
+  makes the small value.
 - LIMITED is set by a pixel that the limiter reduces, and reads 1 until a
   STATUS write with bit 1 set clears it.
+- A LIMIT write with the pipeline empty, which makes E greater than 0 for
+  the stale sum register, sets nothing, because limit_hit needs a valid
+  pixel in a cycle when its stage advances.
 - A clear that reaches pclk in the same cycle as a reduced pixel leaves
-  LIMITED set, because set wins over clear.
-- A LIMIT write with the pipeline empty, which makes E greater than 0 for the
-  stale sum register, sets nothing, because limit_hit needs a valid pixel in
-  a cycle when its stage advances.
+  LIMITED set, because set wins over clear. The run sweeps the last reduced
+  pixel of a run over every pclk edge from the clear's address phase to its
+  answer, with the clear launched at the same phase of both clocks in every
+  trial, so one trial puts the pixel at the clearing edge. LIMITED must read
+  1 exactly in the trials whose pixel left the limiter at or after that edge.
+  A design in which the clear wins fails at the trial on the edge itself.
+
+The ports do not show the clearing edge, so the bench derives it from the
+clear's answer as the specification describes the path:
+
+- LIMITED clears at the pclk edge where ack_level rises.
+- ack_level crosses into a two-flop synchronizer in hclk. The crossing has no
+  delay in simulation, so the first stage takes it at the next hclk edge and
+  ack_sync is high one edge later.
+- At the following hclk edge the bridge hands the response to
+  ``ahb_slave``, which registers it, so hreadyout is high in the next cycle
+  and the data phase ends at the edge after that.
+
+The clearing edge is therefore the last pclk edge before the end of the data
+phase less 3 hclk periods (30 ns), and it lies less than one hclk period
+before that point. This window is longer than a pclk period, so it holds
+exactly one pclk edge only at some phases of the two clocks. The run uses a
+phase at which it holds one, fails if it holds two, and prints the clearing
+edge's offset from the address phase.
+
+The specification gives the crossing only a maximum delay of 8.0 ns, and
+over 0 to 8.0 ns the answer would fix the clearing edge only to two or three
+pclk edges. The derivation therefore holds for RTL and for netlists simulated
+without delays, which is how the bench runs.
diff -ruN a/tb/unimak_cse_tb.sv b/tb/unimak_cse_tb.sv
--- a/tb/unimak_cse_tb.sv
+++ b/tb/unimak_cse_tb.sv
@@ -7,7 +7,7 @@
   localparam int KNOTS = 9;
   localparam int LINE_PIXELS = 2400;
   localparam int LIMIT_RESET = 6138;
-  localparam logic [31:0] ID_CODE = 32'h4353_4500;
+  localparam logic [31:0] ID_CODE = 32'h4353_4501;   // REV 1 in A1
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
   localparam logic [15:0] ADDRESS_CTRL = 16'h0008;
@@ -112,7 +112,7 @@
 
   task automatic read_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/a1/src/tests/cases/", name, "/"};
     foreach (case_files[f]) begin
       int handle;
       handle = $fopen({folder, case_files[f]}, "r");
@@ -210,6 +210,13 @@
     value = last_rdata;
   endtask
 
+  // Bit 1 follows the limited pixels of the case, so only IDLE and the unused bits are judged
+  task automatic idle_expect(input bit idle);
+    logic [31:0] value;
+    read_value(ADDRESS_STATUS, value);
+    if (value[31:2] != 30'h0 || value[0] != idle) fail($sformatf("STATUS 0x%08h, IDLE %0d expected", value, idle));
+  endtask
+
   // TABLE LOAD
   task automatic load_curves();
     for (int n = 0; n < 1024; n++) write_ok(curve_address(n / 256, n % 256), 32'(curve_table[n]));
@@ -285,7 +292,6 @@
   int      ready_percent = 100;    // chance of ink_ready high in a cycle
   int      stall_per_mille = 0;    // chance of a long ink_ready stall starting
   int      stall_left = 0;
-  bit      expect_zero = 1'b0;     // LIMIT = 0 with identity knots gives zero inks
   bit      measure_latency = 1'b0;
   bit      pixel_taken = 1'b0;
   bit      head_seen = 1'b0;
@@ -298,6 +304,7 @@
   int      latency_max = 0;
   longint  first_accept = 0;
   longint  last_accept = 0;
+  realtime accept_time [0:PIXELS_MAX-1];
 
   always @(posedge pclk) begin
     pclk_cycle++;
@@ -321,6 +328,7 @@
       accepted++;
       expected_index.push_back(send_next);
       expected_cycle.push_back(pclk_cycle);
+      accept_time[send_next] = $realtime;
       send_next++;
       pixel_taken = 1'b1;
       taken_since_reset = 1'b1;
@@ -349,7 +357,7 @@
 
   task automatic check_ink(input int index);
     logic [61:0] expected;
-    expected = expect_zero ? {ink_table[index][61:60], 60'h0} : ink_table[index][61:0];
+    expected = ink_table[index][61:0];
     checked++;
     if ({ink_eop, ink_eol, ink_data} !== expected)
       fail($sformatf("%s pixel %0d: ink {eop,eol,data} = %0d %0d 0x%015h, expected %0d %0d 0x%015h",
@@ -513,7 +521,7 @@
     wait_drained(4000);
     if (pix_ready) fail("pix_ready high with ENABLE = 0");
     hclk_cycles(4);
-    read_expect(ADDRESS_STATUS, 32'h1);
+    idle_expect(1'b1);
     write_ok(ADDRESS_CTRL, 32'h1);
     stream(send_next, pixel_count);
 
@@ -694,12 +702,12 @@
     pclk_cycles(60);
     write_ok(ADDRESS_CTRL, 32'h0);
     stop_traffic();
-    read_expect(ADDRESS_STATUS, 32'h0);
+    idle_expect(1'b0);
     table_port_closed(77);
     ready_percent = 90;
     wait_drained(2000);
     pclk_cycles(8);
-    read_expect(ADDRESS_STATUS, 32'h1);
+    idle_expect(1'b1);
     check_case_tables(77);
     check_case_tables(1234);
 
@@ -726,6 +734,10 @@
     load_case("identity");
     write_ok(ADDRESS_CTRL, 32'h1);
     stream(0, pixel_count);
+    write_ok(ADDRESS_CTRL, 32'h0);
+    pclk_cycles(10);
+
+    run_small_inks();
   endtask
 
   // RUN: NODE HALVES
@@ -1149,7 +1161,7 @@
     hclk_cycles(1);
     read_expect(ADDRESS_CTRL, 32'h1);
     read_expect(ADDRESS_LIMIT, 32'(limit_word[0]));
-    read_expect(ADDRESS_STATUS, 32'h0);
+    idle_expect(1'b0);
     pclk_cycles(200);
     stop_traffic();
     wait_drained(2000);
@@ -1325,68 +1337,6 @@
     stream(0, pixel_count / 2);
   endtask
 
-  // RUN: STATUS
-  // LIMIT = 0 removes every ink and the reset knots are the identity, so each
-  // pixel gives zero inks whatever the tables hold, and every pixel is limited.
-  task automatic run_status();
-    logic [31:0] value;
-    int polls;
-
-    read_case("random");
-    read_expect(ADDRESS_STATUS, 32'h1);
-    write_ok(ADDRESS_LIMIT, 32'h0);
-    expect_zero = 1'b1;
-
-    // Flowing pixels make IDLE read 0, LIMITED stays 0 in A0
-    write_ok(ADDRESS_CTRL, 32'h1);
-    gap_percent = 0;
-    ready_percent = 100;
-    start_traffic(0);
-    pclk_cycles(30);
-    for (int n = 0; n < 5; n++) read_expect(ADDRESS_STATUS, 32'h0);
-    stop_traffic();
-    wait_drained(2000);
-    polls = 0;
-    do begin
-      read_value(ADDRESS_STATUS, value);
-      polls++;
-    end while (value[0] != 1'b1 && polls < 10);
-    if (value != 32'h1) fail($sformatf("STATUS 0x%08h after the pipeline drained", value));
-
-    // Held pixels keep IDLE at 0
-    ready_percent = 0;
-    start_traffic(200);
-    pclk_cycles(40);
-    stop_traffic();
-    for (int n = 0; n < 3; n++) read_expect(ADDRESS_STATUS, 32'h0);
-    ready_percent = 100;
-    wait_drained(2000);
-    hclk_cycles(4);
-    read_expect(ADDRESS_STATUS, 32'h1);
-
-    // A single pixel
-    stream(100, 101);
-    pclk_cycles(8);
-    read_expect(ADDRESS_STATUS, 32'h1);
-
-    // STATUS writes are answered OKAY and change nothing in A0
-    write_ok(ADDRESS_STATUS, 32'h2);
-    read_expect(ADDRESS_STATUS, 32'h1);
-    write_ok(ADDRESS_STATUS, 32'hFFFF_FFFF);
-    write_ok(ADDRESS_STATUS, 32'h0);
-    read_expect(ADDRESS_STATUS, 32'h1);
-    read_expect(ADDRESS_CTRL, 32'h1);
-    read_expect(ADDRESS_LIMIT, 32'h0);
-
-    // A whole case with gaps and back-pressure
-    gap_percent = 20;
-    ready_percent = 70;
-    stream(0, pixel_count);
-    hclk_cycles(4);
-    read_expect(ADDRESS_STATUS, 32'h1);
-    expect_zero = 1'b0;
-  endtask
-
   // RUN: TEST MODE
   // A few table entries chosen so that every pixel lands on a grid node. Each
   // curve entry used is a whole cell or saturates at 1536, so every fraction is
@@ -1398,6 +1348,34 @@
   int         grid_node [GRID_NODES];
   logic [7:0] grid_entry [4][7];   // curve entry giving coordinate m on channel c
 
+  task automatic grid_curves();
+    for (int c = 0; c < 4; c++) begin
+      for (int m = 0; m < 7; m++) begin
+        grid_entry[c][m] = 8'(36 * m + 5 * c + 2);
+        curve_table[256 * c + int'(grid_entry[c][m])] = {5'(7 * c + m), m < 6 ? 11'(256 * m) : 11'(1536 + 150 * c)};
+      end
+    end
+  endtask
+
+  task automatic load_grid_curves();
+    for (int c = 0; c < 4; c++) begin
+      for (int m = 0; m < 7; m++) write_ok(curve_address(c, grid_entry[c][m]), 32'(curve_table[256 * c + int'(grid_entry[c][m])]));
+    end
+  endtask
+
+  function automatic logic [31:0] node_pixel(input int node);
+    int coordinate [4];
+    logic [31:0] pixel;
+    coordinate = '{node / 343, (node / 49) % 7, (node / 7) % 7, node % 7};
+    for (int c = 0; c < 4; c++) pixel[8 * c +: 8] = grid_entry[c][coordinate[c]];
+    return pixel;
+  endfunction
+
+  // A1 sets every ink under 4 codes to 0 after the output curve
+  function automatic int stepping_ink(input int value);
+    return value < 4 ? 0 : value;
+  endfunction
+
   function automatic int curve_out(input int ink, input int value);
     int shift;
     int segment;
@@ -1436,22 +1414,16 @@
       ink[order[n]] = original - cut;
       ahead += original;
     end
-    for (int e = 0; e < 6; e++) result[10 * e +: 10] = 10'(curve_out(e, ink[e]));
+    for (int e = 0; e < 6; e++) result[10 * e +: 10] = 10'(stepping_ink(curve_out(e, ink[e])));
     return result;
   endfunction
 
   task automatic build_grid_case(input int pixels);
-    int coordinate [4];
     int node;
     bit fresh;
 
     case_name = "testmode";
-    for (int c = 0; c < 4; c++) begin
-      for (int m = 0; m < 7; m++) begin
-        grid_entry[c][m] = 8'(36 * m + 5 * c + 2);
-        curve_table[256 * c + int'(grid_entry[c][m])] = {5'(7 * c + m), m < 6 ? 11'(256 * m) : 11'(1536 + 150 * c)};
-      end
-    end
+    grid_curves();
 
     for (int g = 0; g < GRID_NODES; g++) begin
       do begin
@@ -1474,18 +1446,14 @@
 
     for (int p = 0; p < pixels; p++) begin
       node = grid_node[$urandom_range(0, GRID_NODES - 1)];
-      coordinate = '{node / 343, (node / 49) % 7, (node / 7) % 7, node % 7};
-      pixel_table[p][35:32] = {2'b00, 2'($urandom)};
-      for (int c = 0; c < 4; c++) pixel_table[p][8 * c +: 8] = grid_entry[c][coordinate[c]];
+      pixel_table[p] = {2'b00, 2'($urandom), node_pixel(node)};
       ink_table[p] = {2'b00, pixel_table[p][33:32], grid_inks(node_table[node], GRID_LIMIT)};
     end
     pixel_count = pixels;
   endtask
 
   task automatic load_grid_case();
-    for (int c = 0; c < 4; c++) begin
-      for (int m = 0; m < 7; m++) write_ok(curve_address(c, grid_entry[c][m]), 32'(curve_table[256 * c + int'(grid_entry[c][m])]));
-    end
+    load_grid_curves();
     foreach (grid_node[g]) node_pair(grid_node[g], node_table[grid_node[g]]);
     for (int n = 0; n < 6 * KNOTS; n++) begin
       if (knot_table[n] != identity_knot(n % KNOTS)) write_ok(knot_address(n / KNOTS, n % KNOTS), 32'(knot_table[n]));
@@ -1574,6 +1542,351 @@
     stream(300, 600);
   endtask
 
+  // A1 GRID CASES
+  int pixel_node [0:PIXELS_MAX-1];  // node that each pixel of an A1 case lands on
+
+  task automatic pick_nodes(input int count, output int nodes [$]);
+    int node;
+    bit fresh;
+    nodes.delete();
+    while (nodes.size() < count) begin
+      node = $urandom_range(0, NODES - 1);
+      fresh = 1'b1;
+      foreach (nodes[n]) if (nodes[n] == node) fresh = 1'b0;
+      if (fresh) nodes.push_back(node);
+    end
+  endtask
+
+  task automatic put_pixel(input int index, input int node, input int limit);
+    pixel_node[index] = node;
+    pixel_table[index] = {2'b00, 2'($urandom), node_pixel(node)};
+    ink_table[index] = {2'b00, pixel_table[index][33:32], grid_inks(node_table[node], limit)};
+  endtask
+
+  // A1 SMALL INKS
+  // Every lane meets each of these values once among the nodes. Values under 4
+  // must leave as 0, and every bit from 2 to 9 alone must keep its ink.
+  localparam int SMALL_VALUES = 31;
+  localparam int SMALL_NODES = SMALL_VALUES + 3;
+  localparam int SMALL_PIXELS = 400;
+  localparam int SMALL_LIMIT = 1500;
+
+  int small_value [SMALL_VALUES] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 17, 18, 19, 33, 34, 35, 65, 66, 67,
+                                     129, 130, 131, 257, 258, 259, 513, 514, 515, 1020, 1023};
+  logic [59:0] small_extra [3] = '{{6{10'd3}}, {6{10'd4}}, {10'd1, 10'd2, 10'd3, 10'd0, 10'd3, 10'd2}};
+
+  task automatic run_small_inks();
+    int nodes [$];
+    logic [59:0] inks;
+
+    case_name = "small_inks";
+    grid_curves();
+    pick_nodes(SMALL_NODES, nodes);
+    foreach (nodes[g]) begin
+      if (g < SMALL_VALUES) begin
+        for (int e = 0; e < 6; e++) inks[10 * e +: 10] = 10'(small_value[(g + 5 * e) % SMALL_VALUES]);
+      end else begin
+        inks = small_extra[g - SMALL_VALUES];
+      end
+      node_table[nodes[g]] = {4'($urandom), inks};
+    end
+    load_grid_curves();
+    foreach (nodes[g]) node_pair(nodes[g], node_table[nodes[g]]);
+
+    // Identity knots and no limit, so each ink is the node's own
+    for (int n = 0; n < 6 * KNOTS; n++) knot_table[n] = identity_knot(n % KNOTS);
+    load_knots();
+    write_ok(ADDRESS_LIMIT, 32'(LIMIT_RESET));
+    for (int p = 0; p < SMALL_PIXELS; p++)
+      put_pixel(p, nodes[p < SMALL_NODES ? p : $urandom_range(0, SMALL_NODES - 1)], LIMIT_RESET);
+    pixel_count = SMALL_PIXELS;
+    write_ok(ADDRESS_CTRL, 32'h1);
+    stream(0, SMALL_PIXELS);
+    write_ok(ADDRESS_CTRL, 32'h0);
+    pclk_cycles(10);
+
+    // First segments ending at 3 to 8 codes, and a limit, so that small inks
+    // also come out of the output curve and the limiter
+    for (int e = 0; e < 6; e++) knot_table[e * KNOTS + 1] = 11'(3 + e);
+    load_knots();
+    write_ok(ADDRESS_LIMIT, 32'(SMALL_LIMIT));
+    for (int p = 0; p < SMALL_PIXELS; p++) put_pixel(p, pixel_node[p], SMALL_LIMIT);
+    write_ok(ADDRESS_CTRL, 32'h1);
+    stream(0, SMALL_PIXELS);
+  endtask
+
+  // RUN: STATUS
+  // Node totals lie under, at and over the run's LIMIT, so the bench knows for
+  // every pixel whether the limiter reduces it.
+  localparam int STATUS_LIMIT = 3000;
+  localparam int ZERO_NODE = 0;
+  localparam int LOW_NODE = 1;       // total 2100
+  localparam int AT_LIMIT_NODE = 2;  // total 3000
+  localparam int OVER_NODE = 3;      // total 3001
+  localparam int HIGH_NODE = 4;      // total 3900
+  localparam int FULL_NODE = 5;      // total 6138
+  localparam int SWEEP_TRIALS = 20;
+  localparam int CLEAR_DELAY = 18;   // pclk cycles from the aligned edge to the clear
+  localparam int HOT_RUN = 6;        // reduced pixels ahead of the unreduced ones in a trial
+  localparam int LIMITER_EDGE = 11;  // a pixel taken at edge 0 leaves the limiter's input stage here
+
+  logic [59:0] status_inks [6] = '{60'h0,
+                                  {10'd600, 10'd500, 10'd400, 10'd300, 10'd200, 10'd100},
+                                  {6{10'd500}},
+                                  {10'd501, 10'd500, 10'd500, 10'd500, 10'd500, 10'd500},
+                                  {10'd400, 10'd500, 10'd600, 10'd700, 10'd800, 10'd900},
+                                  {6{10'd1023}}};
+  int status_node [6];
+  int status_limit = LIMIT_RESET;
+
+  task automatic status_pixels(input int first, input int count, input int low_kind, input int high_kind);
+    for (int p = first; p < first + count; p++) put_pixel(p, status_node[$urandom_range(low_kind, high_kind)], status_limit);
+    pixel_count = first + count;
+  endtask
+
+  task automatic status_one(input int kind);
+    put_pixel(0, status_node[kind], status_limit);
+    stream(0, 1);
+    hclk_cycles(4);
+  endtask
+
+  task automatic status_limit_write(input int limit);
+    write_ok(ADDRESS_CTRL, 32'h0);
+    write_ok(ADDRESS_LIMIT, 32'(limit));
+    status_limit = limit;
+  endtask
+
+  task automatic run_status();
+    int nodes [$];
+    int stale_limits [4] = '{0, 6137, 1, 0};
+    logic [31:0] value;
+    int polls;
+    realtime aligned_edge;
+    realtime clear_address;
+    realtime clear_response;
+    realtime synchronizer_edge;
+    int clearing_edge;     // pclk edges after the aligned edge
+    int hit_edge;
+    int met_trial;
+
+    // Reset values and REV
+    read_expect(ADDRESS_STATUS, 32'h1);
+    read_expect(ADDRESS_ID, ID_CODE);
+
+    case_name = "status";
+    grid_curves();
+    pick_nodes(6, nodes);
+    foreach (status_node[k]) begin
+      status_node[k] = nodes[k];
+      node_table[nodes[k]] = {4'($urandom), status_inks[k]};
+    end
+    for (int n = 0; n < 6 * KNOTS; n++) knot_table[n] = identity_knot(n % KNOTS);
+    load_grid_curves();
+    foreach (status_node[k]) node_pair(status_node[k], node_table[status_node[k]]);
+    status_limit_write(STATUS_LIMIT);
+    write_ok(ADDRESS_CTRL, 32'h1);
+
+    // Pixels at or under LIMIT: IDLE reads 0 while they flow, LIMITED stays 0
+    status_pixels(0, 800, ZERO_NODE, AT_LIMIT_NODE);
+    gap_percent = 0;
+    ready_percent = 100;
+    start_traffic(0);
+    pclk_cycles(30);
+    for (int n = 0; n < 5; n++) read_expect(ADDRESS_STATUS, 32'h0);
+    stop_traffic();
+    wait_drained(2000);
+    polls = 0;
+    do begin
+      read_value(ADDRESS_STATUS, value);
+      polls++;
+    end while (value[0] != 1'b1 && polls < 10);
+    if (value != 32'h1) fail($sformatf("STATUS 0x%08h after the pipeline drained", value));
+
+    // Held pixels keep IDLE at 0
+    ready_percent = 0;
+    start_traffic(200);
+    pclk_cycles(40);
+    stop_traffic();
+    for (int n = 0; n < 3; n++) read_expect(ADDRESS_STATUS, 32'h0);
+    ready_percent = 100;
+    wait_drained(2000);
+    hclk_cycles(4);
+    read_expect(ADDRESS_STATUS, 32'h1);
+
+    // A pixel at LIMIT, then one a code over it
+    status_one(AT_LIMIT_NODE);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    status_one(OVER_NODE);
+    read_expect(ADDRESS_STATUS, 32'h3);
+
+    // LIMITED holds over unreduced pixels, hresetn, other accesses and writes with bit 1 low
+    status_pixels(0, 300, ZERO_NODE, AT_LIMIT_NODE);
+    gap_percent = 20;
+    ready_percent = 70;
+    fork
+      stream(0, 300);
+      begin
+        pclk_cycles(80);
+        reset_pulse(1'b0, 1'b1, reset_min());
+      end
+    join
+    hclk_cycles(4);
+    read_expect(ADDRESS_STATUS, 32'h3);
+    write_ok(ADDRESS_STATUS, 32'h0);
+    read_expect(ADDRESS_STATUS, 32'h3);
+    write_ok(ADDRESS_STATUS, 32'h1);
+    write_ok(ADDRESS_STATUS, 32'hFFFF_FFFD);
+    write_ok(ADDRESS_CTRL, 32'h1);
+    read_expect(ADDRESS_LIMIT, 32'(STATUS_LIMIT));
+    read_expect(ADDRESS_STATUS, 32'h3);
+
+    // Bit 1 clears it, and the read that follows sees the clear
+    write_ok(ADDRESS_STATUS, 32'h2);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    write_ok(ADDRESS_STATUS, 32'h2);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    status_one(HIGH_NODE);
+    read_expect(ADDRESS_STATUS, 32'h3);
+    write_ok(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    read_expect(ADDRESS_STATUS, 32'h1);
+
+    // Held pixels count when they leave the limiter, so a clear while they wait leaves 0
+    status_pixels(0, 100, OVER_NODE, FULL_NODE);
+    ready_percent = 0;
+    start_traffic(0);
+    pclk_cycles(60);
+    stop_traffic();
+    write_ok(ADDRESS_STATUS, 32'h2);
+    for (int n = 0; n < 3; n++) read_expect(ADDRESS_STATUS, 32'h0);
+    ready_percent = 100;
+    wait_drained(2000);
+    hclk_cycles(4);
+    read_expect(ADDRESS_STATUS, 32'h3);
+
+    // LIMIT writes with the pipeline empty. The last pixel through the limiter
+    // has a total of 6138, above every new LIMIT, but it has gone.
+    write_ok(ADDRESS_STATUS, 32'h2);
+    status_limit_write(LIMIT_RESET);
+    write_ok(ADDRESS_CTRL, 32'h1);
+    status_one(FULL_NODE);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    write_ok(ADDRESS_CTRL, 32'h0);
+    foreach (stale_limits[n]) begin
+      status_limit_write(stale_limits[n]);
+      pclk_cycles(20);
+      read_expect(ADDRESS_STATUS, 32'h1);
+    end
+    write_ok(ADDRESS_CTRL, 32'h1);
+    pclk_cycles(50);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    status_one(ZERO_NODE);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    status_one(LOW_NODE);
+    read_expect(ADDRESS_STATUS, 32'h3);
+
+    // A clear meeting a set. Each trial launches the clear at the same phase of
+    // both clocks, and its last reduced pixel leaves the limiter one pclk cycle
+    // later than in the trial before. The trials span the clear from its address
+    // phase to its answer, so in one of them the pixel leaves at the clearing
+    // edge, and LIMITED must read 1 from that trial on.
+    status_limit_write(STATUS_LIMIT);
+    write_ok(ADDRESS_CTRL, 32'h1);
+    gap_percent = 0;
+    ready_percent = 100;
+    met_trial = -1;
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      status_pixels(0, HOT_RUN, OVER_NODE, FULL_NODE);
+      status_pixels(HOT_RUN, 24, ZERO_NODE, AT_LIMIT_NODE);
+      write_ok(ADDRESS_STATUS, 32'h2);
+      read_expect(ADDRESS_STATUS, 32'h1);
+      do @(posedge pclk); while ($rtoi($realtime / period_ns) % 100 != 0);
+      aligned_edge = $realtime;
+      fork
+        begin
+          pclk_cycles(CLEAR_DELAY);
+          write_ok(ADDRESS_STATUS, 32'h2);
+          clear_address = bus.address_time;
+          clear_response = bus.response_time;
+        end
+        begin
+          pclk_cycles(trial);
+          stream(0, HOT_RUN + 24);
+        end
+      join
+      hclk_cycles(4);
+      read_value(ADDRESS_STATUS, value);
+      if (value[31:2] != 30'h0 || value[0] != 1'b1) fail($sformatf("STATUS 0x%08h after sweep trial %0d", value, trial));
+
+      // LIMITED clears at the pclk edge where ack_level rises. The crossing has
+      // no delay in simulation, so the first synchronizer stage takes it at the
+      // next hclk edge, 3 hclk periods before the data phase ends.
+      synchronizer_edge = clear_response - 3.0 * HCLK_PERIOD;
+      clearing_edge = $rtoi($floor((synchronizer_edge - aligned_edge) / period_ns));
+      if (aligned_edge + (clearing_edge - 1) * period_ns > synchronizer_edge - HCLK_PERIOD)
+        fail($sformatf("sweep trial %0d: two pclk edges fit the clear's answer, so the sweep phase cannot fix its clearing edge", trial));
+
+      hit_edge = $rtoi($floor((accept_time[HOT_RUN - 1] - aligned_edge) / period_ns + 0.5)) + LIMITER_EDGE;
+      if (hit_edge == clearing_edge) met_trial = trial;
+      if (hit_edge == clearing_edge && !value[1])
+        fail($sformatf("sweep trial %0d: LIMITED cleared although a pixel was reduced at the clearing edge (%0.2f ns), so the clear won over the set",
+                       trial, aligned_edge + clearing_edge * period_ns));
+      if (hit_edge < clearing_edge && value[1])
+        fail($sformatf("sweep trial %0d: LIMITED set by a pixel reduced %0d pclk cycles before the clearing edge", trial, clearing_edge - hit_edge));
+      if (hit_edge > clearing_edge && !value[1])
+        fail($sformatf("sweep trial %0d: a pixel reduced %0d pclk cycles after the clearing edge was lost", trial, hit_edge - clearing_edge));
+    end
+    if (met_trial < 0)
+      fail("no sweep trial reduced a pixel at the clearing edge");
+    else
+      $display("clear against a reduced pixel: clearing edge %0.2f ns after the clear's address phase, answer at %0.2f ns, met in trial %0d",
+               aligned_edge + clearing_edge * period_ns - clear_address, clear_response - clear_address, met_trial);
+
+    // hresetn kept LIMITED above. presetn clears it, and meanwhile STATUS reads
+    // are served and STATUS writes refused.
+    off_edge();
+    presetn = 1'b0;
+    hclk_cycles(6);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    write_error(ADDRESS_STATUS, 32'h2);
+    read_expect(ADDRESS_ID, ID_CODE);
+    off_edge();
+    presetn = 1'b1;
+    hclk_cycles(4);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    status_limit_write(STATUS_LIMIT);
+    write_ok(ADDRESS_CTRL, 32'h1);
+    status_one(HIGH_NODE);
+    read_expect(ADDRESS_STATUS, 32'h3);
+
+    // Both resets together
+    reset_pulse(1'b1, 1'b1, reset_min());
+    hclk_cycles(4);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    status_limit_write(STATUS_LIMIT);
+    write_ok(ADDRESS_CTRL, 32'h1);
+
+    // presetn at the minimum length while reduced pixels flow
+    status_pixels(0, 400, OVER_NODE, FULL_NODE);
+    start_traffic(0);
+    pclk_cycles(40);
+    reset_pulse(1'b1, 1'b0, reset_min());
+    reset_all_traffic();
+    pclk_cycles(30);
+    hclk_cycles(2);
+    read_expect(ADDRESS_STATUS, 32'h1);
+    status_limit_write(STATUS_LIMIT);
+    write_ok(ADDRESS_CTRL, 32'h1);
+
+    // Every kind of pixel with gaps and back-pressure
+    status_pixels(0, 600, ZERO_NODE, FULL_NODE);
+    put_pixel(300, status_node[OVER_NODE], status_limit);
+    gap_percent = 20;
+    ready_percent = 70;
+    stream(0, 600);
+    hclk_cycles(4);
+    read_expect(ADDRESS_STATUS, 32'h3);
+  endtask
+
   // WATCHDOG
   initial begin
     #(WATCHDOG_NS);
