// AHB-Lite subordinate on hclk, answering ID and STATUS itself and passing other accesses to the bridge.
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hrst_sync_n,
  input  logic        test_mode,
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
  input  logic [3:0]  rev,
  input  logic        idle_sync,
  input  logic        limited_sync,
  output logic        bus_req,
  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  localparam logic [2:0]  SIZE_WORD = 3'b010;
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_STATUS = 14'h0001;

  // ADDRESS PHASE
  // These flops have no reset, so that a transfer started in the first cycle after hresetn rises
  // is captured while the synchronized resets are still low.
  logic        selected;
  logic        capture_valid;
  logic        capture_in_reset;   // captured while hrst_sync_n was low
  logic [15:0] capture_addr;
  logic        capture_write;
  logic [2:0]  capture_size;

  assign selected = hsel & htrans[1];

  // A transfer captured before a reset belongs to a manager that has been reset with us, so it is
  // dropped once hrst_sync_n is low. One captured during the reset release is kept and served.
  always_ff @(posedge hclk) begin
    if (hready) begin
      capture_valid <= selected;
    end else if (!hrst_sync_n && !capture_in_reset) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      capture_in_reset <= ~hrst_sync_n;
    end else if (hrst_sync_n) begin
      capture_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hready && selected) begin
      capture_addr <= haddr;
      capture_write <= hwrite;
      capture_size <= hsize;
    end
  end

  // WRITE DATA
  // hwdata is registered at the first hclk edge of the data phase. In func mode a bridge access
  // launches two edges later at the earliest, when hrst_sync_n shows hresetn as sampled at or after
  // that edge, so a launch never carries write data driven by a manager in reset. In test_mode
  // hrst_sync_n is the pin itself, and a launch at the first edge takes hwdata as that edge samples
  // it. Like the capture flops, these have no reset.
  logic [1:0]  data_age;     // hclk edges since the address phase was captured, held at 3
  logic [31:0] write_data;
  logic        data_taken;   // hwdata is sampled at this edge or was, with hresetn seen high since

  always_ff @(posedge hclk) begin
    if (hready) begin
      data_age <= selected ? 2'd0 : 2'd3;
    end else if (data_age != 2'd3) begin
      data_age <= data_age + 2'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (data_age == 2'd0) begin
      write_data <= hwdata;
    end
  end

  assign data_taken = test_mode | data_age[1];

  // DECODE
  logic legal;
  logic at_id;
  logic at_status;
  logic local_read;
  logic local_error;
  logic to_bridge;

  assign legal = (capture_size == SIZE_WORD) && (capture_addr[1:0] == 2'b00);
  assign at_id = capture_addr[15:2] == WORD_ID;
  assign at_status = capture_addr[15:2] == WORD_STATUS;
  assign local_read = legal && !capture_write && (at_id || at_status);
  assign local_error = !legal || (at_id && capture_write);
  assign to_bridge = !local_read && !local_error;

  // RESPONSE SEQUENCE
  // The sequence has only a synchronous reset, so that an asynchronous hrst_n can never start a
  // bridge launch. The response flops below follow it and are cleared at once by hrst_n.
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_BRIDGE,
    PHASE_ERROR_FIRST,
    PHASE_LAST_OKAY,
    PHASE_LAST_ERROR
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   start;

  assign start = capture_valid && hrst_sync_n && (phase == PHASE_IDLE);
  assign bus_req = start && to_bridge && bus_ready && data_taken;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (start && local_error) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (start && local_read) begin
          phase_next = PHASE_LAST_OKAY;
        end else if (bus_req) begin
          phase_next = PHASE_BRIDGE;
        end
      end
      PHASE_BRIDGE: begin
        if (bus_done && bus_error) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (bus_done) begin
          phase_next = PHASE_LAST_OKAY;
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_LAST_ERROR;
      end
      PHASE_LAST_OKAY,
      PHASE_LAST_ERROR: begin
        if (hready) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
    if (!hrst_sync_n) begin
      phase_next = PHASE_IDLE;
    end
  end

  always_ff @(posedge hclk) begin
    phase <= phase_next;
  end

  // RESPONSE OUTPUTS
  logic        response_last;
  logic        response_error;
  logic [31:0] read_data;
  logic        load_local;
  logic        load_bridge;
  logic [31:0] id_word;
  logic [31:0] status_word;

  assign load_local = start && local_read;
  assign load_bridge = (phase == PHASE_BRIDGE) && bus_done;
  assign id_word = {8'h43, 8'h53, 8'h45, 4'h0, rev};
  assign status_word = {30'b0, limited_sync, idle_sync};

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      response_last <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_last <= (phase_next == PHASE_LAST_OKAY) || (phase_next == PHASE_LAST_ERROR);
      response_error <= (phase_next == PHASE_ERROR_FIRST) || (phase_next == PHASE_LAST_ERROR);
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      read_data <= '0;
    end else if (load_local) begin
      read_data <= at_id ? id_word : status_word;
    end else if (load_bridge) begin
      read_data <= bus_rdata;
    end
  end

  assign hreadyout = ~capture_valid | response_last;
  assign hresp = response_error;
  assign hrdata = read_data;

  // BRIDGE REQUEST
  assign bus_addr = capture_addr;
  assign bus_write = capture_write;
  assign bus_wdata = (data_age == 2'd0) ? hwdata : write_data;

endmodule
