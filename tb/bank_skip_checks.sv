`timescale 1ns/1ps

module bank_skip_checks (
  input logic            pclk,
  input logic            prst_n,
  input logic            scan_en,
  input logic            hold,
  input logic            vertex_valid,
  input logic [4:0][8:0] vertex_word,
  input logic            stream_enable,
  input logic            test_mode,
  input logic            tbl_req,
  input logic [4:0]      men,
  input logic [4:0]      ren,
  input logic [4:0]      wen,
  input logic [4:0][8:0] address
);

  localparam int BANKS = 5;
  localparam int TABLE_EDGES = 4;  // edges after tbl_req in which a table access may drive the pins

  // SAMPLES
  // Every input of this checker changes only at a pclk edge or with the asynchronous reset, so the values
  // taken at the falling edge are those that the next rising edge acts on.
  logic            held;
  logic            pixel;
  logic [4:0][8:0] word;
  logic            enabled;
  logic            testing;
  logic            request;
  logic            shifting;
  logic            out_of_reset = 1'b0;
  logic [4:0]      bank_men;
  logic [4:0]      bank_ren;
  logic [4:0]      bank_wen;
  logic [4:0][8:0] bank_address;
  bit              sampled = 1'b0;
  bit              reset_fell = 1'b0;  // presetn acted between the last sample and the next edge

  always @(negedge pclk) begin
    held = hold;
    pixel = vertex_valid;
    word = vertex_word;
    enabled = stream_enable;
    testing = test_mode;
    request = tbl_req;
    shifting = scan_en;
    out_of_reset = prst_n;
    bank_men = men;
    bank_ren = ren;
    bank_wen = wen;
    bank_address = address;
    sampled = 1'b1;
  end

  // The first fall at time zero comes from the initial values and clears nothing that the model relies on
  bit reset_seen = 1'b0;

  always @(negedge prst_n) begin
    reset_fell = 1'b1;
    if ($realtime > 0) reset_seen = 1'b1;
  end

  // MODEL STATE
  bit         armed = 1'b0;        // a reset has acted, so the design state is known
  longint     edge_count = 0;
  longint     table_until = -1;
  bit         last_valid = 1'b0;
  bit         pixel_seen = 1'b0;   // a pixel was taken since the checker armed
  logic [8:0] last_word [BANKS];
  logic [8:0] word_before [BANKS];  // word of the pixel ahead of the last one
  bit         before_valid = 1'b0; // last-valid was set when the last pixel was taken
  bit         cleared_preset = 1'b0;
  bit         cleared_enable = 1'b0;
  bit         cleared_test = 1'b0;
  int         held_edges = 0;      // held edges since the last pixel was taken
  longint     last_accept = 0;
  int         last_gap_held = 0;
  longint     last_gap_edges = 0;

  // ADDRESS STAGE
  bit         waiting = 1'b0;     // a pixel waits for its read edge
  logic [8:0] waiting_word [BANKS];
  logic [8:0] waiting_previous [BANKS];
  logic [8:0] waiting_before [BANKS];
  bit         must_read [BANKS];
  bit         first_read;          // first pixel after a clearing event
  bit         first_preset;
  bit         first_enable;
  bit         first_test;
  bit         equal_before [BANKS];  // word equals the one of the last pixel before the clearing event
  bit         repeat_back [BANKS];   // w, w', w ending in this pixel, taken on three consecutive edges
  bit         repeat_held [BANKS];   // w, w', w with a held edge between the first and the last

  // COVER COUNTS
  int skip_count [BANKS] = '{default: 0};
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
    bit clear;
    bit table_open;
    bit reading;
    bit equal_any;

    if (reset_fell || (sampled && !out_of_reset)) begin
      // The edge falls inside presetn, so the pipeline and last-valid are clear
      reset_fell = 1'b0;
      armed = reset_seen;
      waiting = 1'b0;
      last_valid = 1'b0;
      cleared_preset = 1'b1;
      table_until = -1;
    end else if (armed && shifting) begin
      // Scan shift loads the checker's state in ways the model does not follow
      armed = 1'b0;
    end else if (armed) begin
      edge_count++;
      if (request) table_until = edge_count + TABLE_EDGES;
      table_open = edge_count <= table_until && !enabled;
      read_edge = waiting && !held;

      // READS AT THIS EDGE
      for (int b = 0; b < BANKS; b++) begin
        reading = bank_men[b] && bank_ren[b] && !bank_wen[b];
        if (read_edge && must_read[b]) begin
          if (first_read)
            assert (reading && bank_address[b] == waiting_word[b])
            else $error("bank %0d: first pixel after a clearing event (presetn %0d, ENABLE 0 %0d, test_mode %0d) with word %0d did not read it (MEN %b REN %b WEN %b address %0d)",
                        b, first_preset, first_enable, first_test, waiting_word[b], bank_men[b], bank_ren[b], bank_wen[b], bank_address[b]);
          else if (repeat_back[b] || repeat_held[b])
            assert (reading && bank_address[b] == waiting_word[b])
            else $error("bank %0d: third pixel of the sequence %0d, %0d, %0d did not read its word (MEN %b REN %b WEN %b address %0d)",
                        b, waiting_before[b], waiting_previous[b], waiting_word[b], bank_men[b], bank_ren[b], bank_wen[b], bank_address[b]);
          else
            assert (reading && bank_address[b] == waiting_word[b])
            else $error("bank %0d: pixel with word %0d after word %0d did not read it (MEN %b REN %b WEN %b address %0d)",
                        b, waiting_word[b], waiting_previous[b], bank_men[b], bank_ren[b], bank_wen[b], bank_address[b]);
        end else if (read_edge) begin
          assert (!bank_men[b])
          else $error("bank %0d: pixel repeating word %0d of the pixel before was read (MEN %b, REN %b)",
                      b, waiting_word[b], bank_men[b], bank_ren[b]);
        end else if (!table_open) begin
          assert (!bank_men[b])
          else $error("bank %0d: MEN high with no pixel to read and no table access (hold %b, waiting %b, address %0d)",
                      b, held, waiting, bank_address[b]);
        end
      end

      // COVER OF THIS EDGE
      if (read_edge) begin
        for (int b = 0; b < BANKS; b++) begin
          if (!must_read[b]) skip_count[b]++;
          else if (!first_read) read_changed++;
          if (repeat_back[b]) repeat_back_to_back++;
          if (repeat_held[b]) repeat_with_hold++;
        end
        if (first_read) begin
          equal_any = 1'b0;
          for (int b = 0; b < BANKS; b++) equal_any |= equal_before[b];
          if (first_preset) first_after_preset++;
          if (first_enable) first_after_enable++;
          if (first_test) first_in_test_mode++;
          if (first_enable && equal_any) equal_after_enable++;
          if (first_test && equal_any) equal_in_test_mode++;
        end
        waiting = 1'b0;
      end else if (table_open && (bank_men != '0)) begin
        table_access++;
      end else if (waiting) begin
        held_quiet++;
      end else begin
        idle_quiet++;
      end

      // PIXEL TAKEN AT THIS EDGE
      clear = !enabled || testing;
      if (pixel && !held) begin
        waiting = 1'b1;
        first_read = !last_valid;
        first_preset = !last_valid && cleared_preset;
        first_enable = !last_valid && cleared_enable;
        first_test = !last_valid && cleared_test;
        for (int b = 0; b < BANKS; b++) begin
          waiting_word[b] = word[b];
          waiting_previous[b] = last_word[b];
          waiting_before[b] = word_before[b];
          must_read[b] = !(last_valid && word[b] == last_word[b]);
          equal_before[b] = !last_valid && pixel_seen && word[b] == last_word[b];
          repeat_back[b] = 1'b0;
          repeat_held[b] = 1'b0;
          if (last_valid && before_valid && word[b] == word_before[b] && word[b] != last_word[b]) begin
            repeat_back[b] = edge_count - last_accept == 1 && last_gap_edges == 1;
            repeat_held[b] = held_edges + last_gap_held > 0;
          end
        end
        last_gap_edges = edge_count - last_accept;
        last_gap_held = held_edges;
        last_accept = edge_count;
        held_edges = 0;
        before_valid = last_valid;
        for (int b = 0; b < BANKS; b++) begin
          word_before[b] = last_word[b];
          last_word[b] = word[b];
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
    for (int b = 0; b < BANKS; b++) $display("COVER skip_bank%0d %0d", b, skip_count[b]);
    $display("COVER read_changed %0d", read_changed);
    $display("COVER first_after_preset %0d", first_after_preset);
    $display("COVER first_after_enable %0d", first_after_enable);
    $display("COVER first_in_test_mode %0d", first_in_test_mode);
    $display("COVER equal_after_enable %0d", equal_after_enable);
    $display("COVER equal_in_test_mode %0d", equal_in_test_mode);
    $display("COVER repeat_back_to_back %0d", repeat_back_to_back);
    $display("COVER repeat_with_hold %0d", repeat_with_hold);
    $display("COVER held_quiet %0d", held_quiet);
    $display("COVER idle_quiet %0d", idle_quiet);
    $display("COVER table_access %0d", table_access);
  end

endmodule

bind node_banks bank_skip_checks checks (
  .pclk          (pclk),
  .prst_n        (prst_n),
  .scan_en       (scan_en),
  .hold          (hold),
  .vertex_valid  (vertex_valid),
  .vertex_word   (vertex_word),
  .stream_enable (stream_enable),
  .test_mode     (test_mode),
  .tbl_req       (tbl_req),
  .men           ({g_bank[4].men, g_bank[3].men, g_bank[2].men, g_bank[1].men, g_bank[0].men}),
  .ren           ({g_bank[4].ren, g_bank[3].ren, g_bank[2].ren, g_bank[1].ren, g_bank[0].ren}),
  .wen           ({g_bank[4].wen, g_bank[3].wen, g_bank[2].wen, g_bank[1].wen, g_bank[0].wen}),
  .address       ({g_bank[4].address, g_bank[3].address, g_bank[2].address, g_bank[1].address, g_bank[0].address})
);
