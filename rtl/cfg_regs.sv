// Configuration registers, output curve knots and the table access port on pclk.
module cfg_regs #(
  parameter int KNOTS = 9
) (
  input  logic                  pclk,
  input  logic                  prst_n,
  input  logic                  prst_sync_n,
  input  logic                  scan_en,
  input  logic                  cfg_req,
  input  logic [15:0]           cfg_addr,
  input  logic                  cfg_write,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_error,
  output logic                  enable,
  output logic [12:0]           limit,
  output logic [6*KNOTS*11-1:0] knots,
  output logic                  limited_clear,
  input  logic                  pipe_idle,
  output logic                  tbl_req,
  output logic                  tbl_write,
  output logic [2:0]            tbl_target,
  output logic [11:0]           tbl_index,
  output logic [63:0]           tbl_wdata,
  input  logic                  tbl_done,
  input  logic [63:0]           tbl_rdata
);

  localparam int          INKS = 6;
  localparam logic [12:0] LIMIT_RESET = 13'd6138;
  localparam logic [13:0] WORD_STATUS = 14'h0001;
  localparam logic [13:0] WORD_CTRL = 14'h0002;
  localparam logic [13:0] WORD_LIMIT = 14'h0003;
  localparam logic [2:0]  TARGET_NODE = 3'd4;

  // REQUEST CAPTURE
  // The request is copied into pclk flops when cfg_req is seen, so no path from the hclk payload
  // reaches the decoders.
  logic        request_clk;
  logic [15:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;

  clock_gate gate_request (
    .clk         (pclk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= cfg_addr;
    request_write <= cfg_write;
    request_wdata <= cfg_wdata;
  end

  // ACCESS QUALIFIER
  // ENABLE and the pipeline valids are cleared asynchronously by prst_n. They reach the table
  // decision through a synchronizer, so that a reset arriving near a clock edge cannot start a
  // table access.
  logic access_free_now;
  logic access_free;   // ENABLE is 0 and the pipeline is empty

  assign access_free_now = ~enable & pipe_idle;

  sync_2ff access_synchronizer (
    .clk (pclk),
    .d   (access_free_now),
    .q   (access_free)
  );

  // ADDRESS DECODE
  logic       is_status;
  logic       is_ctrl;
  logic       is_limit;
  logic       is_knot;
  logic       is_curve;
  logic       is_node;
  logic [3:0] knot_ink;
  logic [5:0] knot_number;
  logic       node_high;
  logic       node_field_bad;
  logic [1:0] curve_select;
  logic [7:0] curve_entry;
  logic [11:0] node_index;
  logic       aligned;

  assign aligned = request_addr[1:0] == 2'b00;
  assign is_status = request_addr[15:2] == WORD_STATUS;
  assign is_ctrl = request_addr[15:2] == WORD_CTRL;
  assign is_limit = request_addr[15:2] == WORD_LIMIT;

  assign knot_ink = request_addr[11:8] - 4'd4;
  assign knot_number = request_addr[7:2];
  assign is_knot = (request_addr[15:12] == 4'h0) && (knot_ink < 4'(INKS)) && (32'(knot_number) < KNOTS);

  assign curve_select = request_addr[11:10];
  assign curve_entry = request_addr[9:2];
  assign is_curve = request_addr[15:12] == 4'h1;

  assign node_index = request_addr[14:3];
  assign node_high = request_addr[2];
  assign node_field_bad = (node_index[11:9] == 3'd7) || (node_index[8:6] == 3'd7) || (node_index[5:3] == 3'd7) || (node_index[2:0] == 3'd7);
  assign is_node = request_addr[15] && !node_field_bad;

  // REQUEST SEQUENCE
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TABLE,
    STATE_REPLY
  } state_t;

  state_t state;
  logic   decode;
  logic   staged_valid;
  logic   staged_match;
  logic [11:0] staged_index;
  logic [31:0] staged_word;
  logic   node_stage;
  logic   node_commit;
  logic   node_low_write;
  logic   accept_register;
  logic   accept_stage;
  logic   accept_table;
  logic   register_write;

  assign decode = state == STATE_DECODE;
  assign staged_match = staged_valid && (staged_index == node_index);
  assign node_low_write = request_write && !node_high;
  assign node_stage = is_node && node_low_write;
  assign node_commit = is_node && request_write && node_high && staged_match;

  assign accept_register = aligned && (is_ctrl || is_status || ((is_limit || is_knot) && (!request_write || access_free)));
  assign accept_stage = aligned && access_free && node_stage;
  assign accept_table = aligned && access_free && (is_curve || (is_node && !request_write) || node_commit);
  assign register_write = decode && request_write && accept_register;

  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (cfg_req) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (accept_table) begin
            state <= STATE_TABLE;
          end else begin
            state <= STATE_REPLY;
          end
        end
        STATE_TABLE: begin
          if (tbl_done) begin
            state <= STATE_REPLY;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign cfg_done = state == STATE_REPLY;

  // CONFIGURATION WORDS
  logic ctrl_clk;
  logic limit_clk;

  clock_gate gate_ctrl (
    .clk         (pclk),
    .enable      (register_write && is_ctrl),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge prst_n) begin
    if (!prst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= request_wdata[0];
    end
  end

  clock_gate gate_limit (
    .clk         (pclk),
    .enable      (register_write && is_limit),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge prst_n) begin
    if (!prst_n) begin
      limit <= LIMIT_RESET;
    end else begin
      limit <= request_wdata[12:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      limited_clear <= 1'b0;
    end else begin
      limited_clear <= register_write && is_status && request_wdata[1];
    end
  end

  // KNOTS
  logic [10:0] knot_read;

  for (genvar e = 0; e < INKS; e++) begin : ink
    for (genvar n = 0; n < KNOTS; n++) begin : knot
      localparam logic [10:0] RESET_VALUE = 11'(1024 * n / (KNOTS - 1));

      logic        word_clk;
      logic [10:0] value;

      clock_gate gate_knot (
        .clk         (pclk),
        .enable      (register_write && is_knot && (knot_ink == 4'(e)) && (knot_number == 6'(n))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk or negedge prst_n) begin
        if (!prst_n) begin
          value <= RESET_VALUE;
        end else begin
          value <= request_wdata[10:0];
        end
      end

      assign knots[(e * KNOTS + n) * 11 +: 11] = value;
    end
  end

  always_comb begin
    knot_read = '0;
    for (int e = 0; e < INKS; e++) begin
      for (int n = 0; n < KNOTS; n++) begin
        if ((knot_ink == 4'(e)) && (knot_number == 6'(n))) begin
          knot_read = knots[(e * KNOTS + n) * 11 +: 11];
        end
      end
    end
  end

  // NODE STAGING
  // A low-word write stages its data for the high-word write of the same node, which commits all
  // 64 bits. The staging feeds SRAM data, so it has only a synchronous reset.
  logic stage_clk;

  clock_gate gate_stage (
    .clk         (pclk),
    .enable      (decode && accept_stage),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_index <= node_index;
    staged_word <= request_wdata;
  end

  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      staged_valid <= 1'b0;
    end else if (decode && accept_stage) begin
      staged_valid <= 1'b1;
    end else if (decode && accept_table && node_commit) begin
      staged_valid <= 1'b0;
    end else if (decode && request_addr[15] && node_low_write) begin
      staged_valid <= 1'b0;
    end
  end

  // TABLE PORT
  logic        table_clk;
  logic        issue;
  logic [63:0] node_word;

  assign issue = decode && accept_table;
  assign node_word = {request_wdata[31:30], staged_word[31:30], request_wdata[29:0], staged_word[29:0]};

  clock_gate gate_table (
    .clk         (pclk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_target <= is_curve ? {1'b0, curve_select} : TARGET_NODE;
    tbl_index <= is_curve ? {4'b0, curve_entry} : node_index;
    tbl_wdata <= is_curve ? {48'b0, request_wdata[15:0]} : node_word;
  end

  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
    end else begin
      tbl_req <= issue;
      if (issue) begin
        tbl_write <= request_write;
      end
    end
  end

  // RESPONSE
  logic        result_clk;
  logic        result_load;
  logic [31:0] register_rdata;
  logic [31:0] table_rdata;

  always_comb begin
    register_rdata = '0;
    if (is_ctrl) begin
      register_rdata[0] = enable;
    end
    if (is_limit) begin
      register_rdata[12:0] = limit;
    end
    if (is_knot) begin
      register_rdata[10:0] = knot_read;
    end
  end

  logic [31:0] node_rdata;

  assign node_rdata = node_high ? {tbl_rdata[63:62], tbl_rdata[59:30]} : {tbl_rdata[61:60], tbl_rdata[29:0]};
  assign table_rdata = request_write ? '0 : (is_curve ? {16'b0, tbl_rdata[15:0]} : node_rdata);

  assign result_load = (decode && !accept_table) || ((state == STATE_TABLE) && tbl_done);

  clock_gate gate_result (
    .clk         (pclk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == STATE_TABLE) begin
      cfg_rdata <= table_rdata;
      cfg_error <= 1'b0;
    end else if (accept_register && !request_write) begin
      cfg_rdata <= register_rdata;
      cfg_error <= 1'b0;
    end else begin
      cfg_rdata <= '0;
      cfg_error <= !(accept_register || accept_stage);
    end
  end

endmodule
