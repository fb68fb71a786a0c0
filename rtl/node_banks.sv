// Five node banks with their address and read registers at the pins, and the table access port.
module node_banks (
  input  logic             pclk,
  input  logic             prst_n,
  input  logic             prst_sync_n,
  input  logic             scan_en,
  input  logic             hold_next,
  input  logic             stream_enable,
  input  logic             test_mode,
  output logic             hold,
  input  logic             vertex_valid,
  input  logic [4:0][8:0]  vertex_word,
  input  logic [2:0]       rotation,
  input  logic [3:0][8:0]  vertex_fraction,
  input  logic             vertex_eol,
  input  logic             vertex_eop,
  output logic             address_valid,
  output logic             array_valid,
  output logic             read_valid,
  output logic [4:0][59:0] read_data,
  output logic [4:0][4:0]  read_select,
  output logic [3:0][8:0]  read_fraction,
  output logic             read_eol,
  output logic             read_eop,
  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [2:0]       tbl_target,
  input  logic [11:0]      tbl_index,
  input  logic [63:0]      tbl_wdata,
  output logic             tbl_done,
  output logic [63:0]      tbl_rdata,
  output logic             curve_load,
  output logic [1:0]       curve_select,
  output logic             curve_write,
  output logic [7:0]       curve_addr,
  output logic [15:0]      curve_wdata,
  output logic             curve_capture,
  input  logic [15:0]      curve_rdata
);

  // HOLD COPY
  (* keep *) logic hold_middle;

  (* keep *)
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      hold_middle <= 1'b0;
    end else begin
      hold_middle <= hold_next;
    end
  end

  assign hold = hold_middle;

  // TABLE REQUEST STAGING
  // No flop on the table path has an asynchronous reset, so a reset cannot move a write address.
  logic        table_write;
  logic [2:0]  table_target;
  logic [7:0]  table_entry;
  logic [63:0] table_wdata;
  logic [4:0]  table_select;
  logic [8:0]  table_word;
  logic [2:0]  node_bank;
  logic [8:0]  node_word;
  logic        staging_clk;

  node_map table_map (
    .i    (tbl_index[11:9]),
    .j    (tbl_index[8:6]),
    .k    (tbl_index[5:3]),
    .l    (tbl_index[2:0]),
    .bank (node_bank),
    .word (node_word)
  );

  clock_gate gate_staging (
    .clk         (pclk),
    .enable      (tbl_req),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    table_write <= tbl_write;
    table_target <= tbl_target;
    table_entry <= tbl_index[7:0];
    table_wdata <= tbl_wdata;
    table_word <= node_word;
  end

  // One select flop a bank, decoded at staging, so that no decode of the bank number lies between the table
  // sequence and a bank's gates or its read-back.
  for (genvar b = 0; b < 5; b++) begin : g_select
    always_ff @(posedge staging_clk) begin
      table_select[b] <= tbl_target[2] & (node_bank == 3'(b));
    end
  end

  // TABLE SEQUENCE
  // Steps are pins loaded, array access, read capture at the pins, answer.
  logic [3:0] table_step;

  always_ff @(posedge pclk) begin
    table_step <= {4{prst_sync_n}} & {table_step[2:0], tbl_req};
    tbl_done <= prst_sync_n & table_step[3];
  end

  logic table_node;
  logic table_read_capture;

  assign table_node = table_target[2];
  assign table_read_capture = table_step[2] & ~table_write;

  // CURVE TABLE ACCESS
  assign curve_load = table_step[0] & ~table_node;
  assign curve_select = table_target[1:0];
  assign curve_write = table_write;
  assign curve_addr = table_entry;
  assign curve_wdata = table_wdata[15:0];
  assign curve_capture = table_read_capture & ~table_node;

  // SIDE BAND PIPELINE
  logic [2:0]      address_rotation;
  logic [2:0]      array_rotation;
  logic [3:0][8:0] address_fraction;
  logic [3:0][8:0] array_fraction;
  logic [1:0]      address_marker;
  logic [1:0]      array_marker;
  logic            address_advance;
  logic            array_advance;
  logic            read_advance;
  logic            address_clk;
  logic            array_clk;
  logic            read_clk;

  assign address_advance = ~hold_middle & (vertex_valid | address_valid);
  assign array_advance = ~hold_middle & (address_valid | array_valid);
  assign read_advance = ~hold_middle & (array_valid | read_valid);

  clock_gate gate_address (
    .clk         (pclk),
    .enable      (address_advance),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate gate_array (
    .clk         (pclk),
    .enable      (array_advance),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  clock_gate gate_read (
    .clk         (pclk),
    .enable      (read_advance),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge address_clk or negedge prst_n) begin
    if (!prst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= vertex_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    address_rotation <= rotation;
    address_fraction <= vertex_fraction;
    address_marker <= {vertex_eop, vertex_eol};
  end

  always_ff @(posedge array_clk or negedge prst_n) begin
    if (!prst_n) begin
      array_valid <= 1'b0;
    end else begin
      array_valid <= address_valid;
    end
  end

  always_ff @(posedge array_clk) begin
    array_rotation <= address_rotation;
    array_fraction <= address_fraction;
    array_marker <= address_marker;
  end

  always_ff @(posedge read_clk or negedge prst_n) begin
    if (!prst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= array_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_fraction <= array_fraction;
    read_eol <= array_marker[0];
    read_eop <= array_marker[1];
  end

  // ROTATION SELECT COPIES
  // The crossbar takes rotation s0 one-hot, one copy for each vertex slot: slot m takes bank (s0 + k) mod 5 when bit
  // k of its copy is set. One binary rotation decoded after its register drove all 300 slot multiplexer bits and was
  // the worst setup path, so the copies are kept from being merged.
  for (genvar m = 0; m < 5; m++) begin : g_slot_select
    (* keep *) logic [4:0] select;

    (* keep *)
    always_ff @(posedge read_clk) begin
      for (int k = 0; k < 5; k++) begin
        select[k] <= (k == 4) ? (array_rotation >= 3'd4) : (array_rotation == 3'(k));
      end
    end

    assign read_select[m] = select;
  end

  // READ SKIP REFERENCE
  // A pixel skips a bank whose word equals the previous pixel's word for it. Each bank's address register is the
  // reference: it loads only when a valid pixel enters the address stage, read or skipped, or a table access starts.
  // Reads cannot serve as the reference, because the previous pixel's own read has not yet happened when the next
  // one is compared.
  logic       skip_clear;
  logic       last_load;
  logic [4:0] last_valid;

  assign skip_clear = ~stream_enable | test_mode;
  assign last_load = ~hold_middle & vertex_valid;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      last_valid <= '0;
    end else if (skip_clear) begin
      last_valid <= '0;
    end else if (last_load) begin
      last_valid <= '1;
    end
  end

  // BANKS
  // MEN and REN are registered one cycle ahead of the read edge, from the next hold value. MEN alone starts an
  // access: REN stays high but in a table write, since the macro reads REN only with MEN high. A power analysis that
  // weighs the read arc by the product of the MEN, WEN and REN probabilities then prices the reads at their rate.
  logic [4:0][63:0] bank_read;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    logic        selected;
    logic        pin_advance;
    logic        data_advance;
    logic        enable_advance;
    logic        capture_advance;
    logic        pin_clk;
    logic        data_clk;
    logic        enable_clk;
    logic        capture_clk;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic        men;
    logic        wen;
    logic        ren;
    logic [63:0] dout;
    logic        vertex_skip;
    logic        address_skip;
    logic        array_skip;
    logic        bank_read_next;

    assign selected = table_step[0] & table_select[b];
    assign pin_advance = last_load | selected;
    assign data_advance = selected & table_write;
    assign enable_advance = ~prst_sync_n | selected | men | vertex_valid | address_valid;
    assign capture_advance = (read_advance & array_valid & ~array_skip) | (table_read_capture & table_select[b]);

    // read skip, compared in the transport stage and carried with the address
    assign vertex_skip = last_valid[b] & (vertex_word[b] == address);
    assign bank_read_next = ~hold_next & (hold_middle ? address_valid & ~address_skip : vertex_valid & ~vertex_skip);

    always_ff @(posedge address_clk) begin
      address_skip <= vertex_skip;
    end

    // A skipped pixel leaves the read register closed, so it keeps the data of the same word.
    always_ff @(posedge array_clk) begin
      array_skip <= address_skip;
    end

    // address transport stage
    clock_gate gate_pin (
      .clk         (pclk),
      .enable      (pin_advance),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      address <= selected ? table_word : vertex_word[b];
    end

    // write data
    clock_gate gate_data (
      .clk         (pclk),
      .enable      (data_advance),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      write_data <= table_wdata;
    end

    // enable pins
    clock_gate gate_enable (
      .clk         (pclk),
      .enable      (enable_advance),
      .test_enable (scan_en),
      .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      men <= prst_sync_n & (bank_read_next | selected);
      wen <= prst_sync_n & selected & table_write;
      ren <= prst_sync_n & ~(selected & table_write);
    end

    sram_512x64 bank (
      .clk     (pclk),
      .scan_en (scan_en),
      .men     (men),
      .wen     (wen),
      .ren     (ren),
      .addr    (address),
      .din     (write_data),
      .dout    (dout)
    );

    // read register
    clock_gate gate_capture (
      .clk         (pclk),
      .enable      (capture_advance),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk) begin
      captured <= dout;
    end

    assign bank_read[b] = captured;
    assign read_data[b] = captured[59:0];
  end

  // TABLE ANSWER
  logic answer_clk;

  clock_gate gate_answer (
    .clk         (pclk),
    .enable      (table_step[3]),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  // Each bank's read-back is masked by its own select and the five are ORed, so the answer register sees no
  // bank-number decode.
  logic [63:0] table_answer;

  always_comb begin
    table_answer = {48'd0, curve_rdata & {16{~table_node}}};
    for (int b = 0; b < 5; b++) begin
      table_answer = table_answer | (bank_read[b] & {64{table_select[b]}});
    end
  end

  always_ff @(posedge answer_clk) begin
    tbl_rdata <= table_answer;
  end

endmodule
