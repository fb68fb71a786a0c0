`timescale 1ns/1ps

module curve_skip_checks (
  input logic            pclk,
  input logic            prst_n,
  input logic            scan_en,
  input logic            hold,
  input logic            in_valid,
  input logic [31:0]     in_data,
  input logic            stream_enable,
  input logic            test_mode,
  input logic            curve_load,
  input logic [1:0]      curve_select,
  input logic [3:0]      men,
  input logic [3:0]      ren,
  input logic [3:0]      wen,
  input logic [3:0][7:0] address
);

  localparam int TABLES = 4;

  // SAMPLES
  // Every input of this checker changes only at a pclk edge or with the asynchronous reset, so the values
  // taken at the falling edge are those that the next rising edge acts on.
  logic            held;
  logic            pixel;
  logic [31:0]     channels;
  logic            enabled;
  logic            testing;
  logic            loading;
  logic [1:0]      selected;
  logic            shifting;
  logic            out_of_reset = 1'b0;
  logic [3:0]      table_men;
  logic [3:0]      table_ren;
  logic [3:0]      table_wen;
  logic [3:0][7:0] table_address;
  bit              sampled = 1'b0;
  bit              reset_fell = 1'b0;  // presetn acted between the last sample and the next edge

  always @(negedge pclk) begin
    held = hold;
    pixel = in_valid;
    channels = in_data;
    enabled = stream_enable;
    testing = test_mode;
    loading = curve_load;
    selected = curve_select;
    shifting = scan_en;
    out_of_reset = prst_n;
    table_men = men;
    table_ren = ren;
    table_wen = wen;
    table_address = address;
    sampled = 1'b1;
  end

  // The first fall at time zero comes from the initial values and clears nothing that the model relies on
  bit reset_seen = 1'b0;

  always @(negedge prst_n) begin
    reset_fell = 1'b1;
    if ($realtime > 0) reset_seen = 1'b1;
  end

  // MODEL STATE
  bit         armed = 1'b0;         // a reset has acted, so the design state is known
  longint     edge_count = 0;
  bit         last_valid = 1'b0;
  bit         pixel_seen = 1'b0;    // a pixel was taken since the checker armed
  logic [7:0] last_value [TABLES];
  logic [7:0] value_before [TABLES];  // channel of the pixel ahead of the last one
  bit         before_valid = 1'b0;  // last-valid was set when the last pixel was taken
  bit         cleared_preset = 1'b0;
  bit         cleared_enable = 1'b0;
  bit         cleared_test = 1'b0;
  int         held_edges = 0;       // held edges since the last pixel was taken
  longint     last_accept = 0;
  int         last_gap_held = 0;
  longint     last_gap_edges = 0;
  bit         table_next = 1'b0;    // curve_load at the last edge, so this edge accesses the array
  logic [1:0] table_next_select;

  // ADDRESS STAGE
  bit         waiting = 1'b0;       // a pixel waits for its read edge
  logic [7:0] waiting_value [TABLES];
  logic [7:0] waiting_previous [TABLES];
  logic [7:0] waiting_before [TABLES];
  bit         must_read [TABLES];
  bit         first_read;           // first pixel after a clearing event
  bit         first_preset;
  bit         first_enable;
  bit         first_test;
  bit         equal_before [TABLES];  // value equals the one of the last pixel before the clearing event
  bit         repeat_back [TABLES];   // a, b, a ending in this pixel, taken on three consecutive edges
  bit         repeat_held [TABLES];   // a, b, a with a held edge between the first and the last

  // COVER COUNTS
  int skip_count [TABLES] = '{default: 0};
  int read_changed = 0;
  int first_after_preset = 0;
  int first_after_enable = 0;
  int first_in_test_mode = 0;
  int equal_after_enable = 0;
  int equal_in_test_mode = 0;
  int repeat_back_to_back = 0;
  int repeat_with_hold = 0;
  int idle_quiet = 0;
  int held_quiet = 0;
  int table_access = 0;

  // EDGE MODEL
  always @(posedge pclk) begin
    bit read_edge;
    bit table_open;
    bit reading;
    bit equal_any;
    bit clear;

    if (reset_fell || (sampled && !out_of_reset)) begin
      // The edge falls inside presetn, so the pipeline and last-valid are clear
      reset_fell = 1'b0;
      armed = reset_seen;
      waiting = 1'b0;
      last_valid = 1'b0;
      cleared_preset = 1'b1;
      table_next = 1'b0;
    end else if (armed && shifting) begin
      // Scan shift loads the checker's state in ways the model does not follow
      armed = 1'b0;
    end else if (armed) begin
      edge_count++;
      read_edge = waiting && !held;

      // READS AT THIS EDGE
      for (int c = 0; c < TABLES; c++) begin
        reading = table_men[c] && table_ren[c] && !table_wen[c];
        table_open = table_next && table_next_select == 2'(c) && !enabled;
        if (read_edge && must_read[c]) begin
          if (first_read)
            assert (reading && table_address[c] == waiting_value[c])
            else $error("curve %0d: first pixel after a clearing event (presetn %0d, ENABLE 0 %0d, test_mode %0d) with channel %0d did not read it (MEN %b REN %b WEN %b address %0d)",
                        c, first_preset, first_enable, first_test, waiting_value[c], table_men[c], table_ren[c], table_wen[c], table_address[c]);
          else if (repeat_back[c] || repeat_held[c])
            assert (reading && table_address[c] == waiting_value[c])
            else $error("curve %0d: third pixel of the sequence %0d, %0d, %0d did not read its channel (MEN %b REN %b WEN %b address %0d)",
                        c, waiting_before[c], waiting_previous[c], waiting_value[c], table_men[c], table_ren[c], table_wen[c], table_address[c]);
          else
            assert (reading && table_address[c] == waiting_value[c])
            else $error("curve %0d: pixel with channel %0d after channel %0d did not read it (MEN %b REN %b WEN %b address %0d)",
                        c, waiting_value[c], waiting_previous[c], table_men[c], table_ren[c], table_wen[c], table_address[c]);
        end else if (read_edge) begin
          assert (!table_men[c])
          else $error("curve %0d: pixel repeating channel %0d of the pixel before was read (MEN %b, REN %b)",
                      c, waiting_value[c], table_men[c], table_ren[c]);
        end else if (!table_open) begin
          assert (!table_men[c])
          else $error("curve %0d: MEN high with no pixel to read and no table access (hold %b, waiting %b, address %0d)",
                      c, held, waiting, table_address[c]);
        end
      end

      // COVER OF THIS EDGE
      if (read_edge) begin
        for (int c = 0; c < TABLES; c++) begin
          if (!must_read[c]) skip_count[c]++;
          else if (!first_read) read_changed++;
          if (repeat_back[c]) repeat_back_to_back++;
          if (repeat_held[c]) repeat_with_hold++;
        end
        if (first_read) begin
          equal_any = 1'b0;
          for (int c = 0; c < TABLES; c++) equal_any |= equal_before[c];
          if (first_preset) first_after_preset++;
          if (first_enable) first_after_enable++;
          if (first_test) first_in_test_mode++;
          if (first_enable && equal_any) equal_after_enable++;
          if (first_test && equal_any) equal_in_test_mode++;
        end
        waiting = 1'b0;
      end else if (table_next && !enabled && table_men[table_next_select]) begin
        table_access++;
      end else if (waiting) begin
        held_quiet++;
      end else begin
        idle_quiet++;
      end

      // TABLE ACCESS STARTED AT THIS EDGE
      table_next = loading;
      table_next_select = selected;

      // PIXEL TAKEN AT THIS EDGE
      clear = !enabled || testing;
      if (pixel && !held) begin
        waiting = 1'b1;
        first_read = !last_valid;
        first_preset = !last_valid && cleared_preset;
        first_enable = !last_valid && cleared_enable;
        first_test = !last_valid && cleared_test;
        for (int c = 0; c < TABLES; c++) begin
          waiting_value[c] = channels[8*c +: 8];
          waiting_previous[c] = last_value[c];
          waiting_before[c] = value_before[c];
          must_read[c] = !(last_valid && channels[8*c +: 8] == last_value[c]);
          equal_before[c] = !last_valid && pixel_seen && channels[8*c +: 8] == last_value[c];
          repeat_back[c] = 1'b0;
          repeat_held[c] = 1'b0;
          if (last_valid && before_valid && channels[8*c +: 8] == value_before[c] && channels[8*c +: 8] != last_value[c]) begin
            repeat_back[c] = edge_count - last_accept == 1 && last_gap_edges == 1;
            repeat_held[c] = held_edges + last_gap_held > 0;
          end
        end
        last_gap_edges = edge_count - last_accept;
        last_gap_held = held_edges;
        last_accept = edge_count;
        held_edges = 0;
        before_valid = last_valid;
        for (int c = 0; c < TABLES; c++) begin
          value_before[c] = last_value[c];
          last_value[c] = channels[8*c +: 8];
        end
        last_valid = 1'b1;
        pixel_seen = 1'b1;
        cleared_preset = 1'b0;
        cleared_enable = 1'b0;
        cleared_test = 1'b0;
      end else if (held) begin
        held_edges++;
      end

      // CLEARING EVENTS AT THIS EDGE
      if (clear) begin
        last_valid = 1'b0;
        if (!enabled) cleared_enable = 1'b1;
        if (testing) cleared_test = 1'b1;
      end
    end
  end

  final begin
    for (int c = 0; c < TABLES; c++) $display("COVER curve_skip_table%0d %0d", c, skip_count[c]);
    $display("COVER curve_read_changed %0d", read_changed);
    $display("COVER curve_first_after_preset %0d", first_after_preset);
    $display("COVER curve_first_after_enable %0d", first_after_enable);
    $display("COVER curve_first_in_test_mode %0d", first_in_test_mode);
    $display("COVER curve_equal_after_enable %0d", equal_after_enable);
    $display("COVER curve_equal_in_test_mode %0d", equal_in_test_mode);
    $display("COVER curve_repeat_back_to_back %0d", repeat_back_to_back);
    $display("COVER curve_repeat_with_hold %0d", repeat_with_hold);
    $display("COVER curve_held_quiet %0d", held_quiet);
    $display("COVER curve_idle_quiet %0d", idle_quiet);
    $display("COVER curve_table_access %0d", table_access);
  end

endmodule

bind in_curve curve_skip_checks checks (
  .pclk          (pclk),
  .prst_n        (prst_n),
  .scan_en       (scan_en),
  .hold          (hold),
  .in_valid      (in_valid),
  .in_data       (in_data),
  .stream_enable (stream_enable),
  .test_mode     (test_mode),
  .curve_load    (curve_load),
  .curve_select  (curve_select),
  .men           (men),
  .ren           (ren),
  .wen           (wen),
  .address       (address)
);
