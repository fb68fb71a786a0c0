// Four-phase handshake carrying configuration accesses from hclk to pclk and their responses back.
module cfg_bridge (
  input  logic        hclk,
  input  logic        hrst_sync_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        bus_req,
  input  logic [15:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_error,
  input  logic        pclk,
  input  logic        prst_sync_n,
  output logic        cfg_req,
  output logic [15:0] cfg_addr,
  output logic        cfg_write,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error
);

  // The request level falls only after its acknowledge has risen, so a reset of one domain alone
  // never leaves a request half answered and no request is replayed. Payloads have no reset.

  // PCLK RESET SEEN FROM HCLK
  logic preset_synced;
  logic preset_seen;

  sync_2ff preset_synchronizer (
    .clk (hclk),
    .d   (presetn),
    .q   (preset_synced)
  );

  assign preset_seen = test_mode ? ~presetn : ~preset_synced;

  // HCLK HALF
  logic        req_level;
  logic        ack_level;
  logic        ack_sync;
  logic        launch;
  logic [15:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;

  sync_2ff ack_synchronizer (
    .clk (hclk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  assign bus_ready = hrst_sync_n & ~req_level & ~ack_sync;
  assign launch = bus_req & bus_ready;

  // Both halves in reset, as at power-up, is the only case that clears the request level.
  always_ff @(posedge hclk) begin
    if (!hrst_sync_n && preset_seen) begin
      req_level <= 1'b0;
    end else if (req_level && ack_sync) begin
      req_level <= 1'b0;
    end else if (launch) begin
      req_level <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      req_addr <= bus_addr;
      req_write <= bus_write;
      req_wdata <= bus_wdata;
    end
  end

  // PCLK HALF
  logic        req_sync;
  logic        busy;
  logic        dropped;
  logic        serve_done;
  logic        echo;
  logic [31:0] resp_rdata;
  logic        resp_error;

  sync_2ff req_synchronizer (
    .clk (pclk),
    .d   (req_level),
    .q   (req_sync)
  );

  assign cfg_req = prst_sync_n & req_sync & ~ack_level & ~busy;
  assign serve_done = prst_sync_n & busy & cfg_done;

  // In reset a request is answered at once with an error.
  assign echo = ~prst_sync_n & req_sync & ~ack_level;

  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      busy <= 1'b0;
    end else if (cfg_req) begin
      busy <= 1'b1;
    end else if (cfg_done) begin
      busy <= 1'b0;
    end
  end

  // A request cleared by a reset of both halves while it was served completes without an
  // acknowledge, so its answer can never be taken for the next request's.
  always_ff @(posedge pclk) begin
    if (!prst_sync_n || !busy) begin
      dropped <= 1'b0;
    end else if (!req_sync) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if ((serve_done && !dropped) || echo) begin
      ack_level <= 1'b1;
    end else if (!req_sync && !busy) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (serve_done || echo) begin
      resp_rdata <= echo ? '0 : cfg_rdata;
      resp_error <= echo | cfg_error;
    end
  end

  // CROSSING PAYLOADS
  // Each payload is stable from before its level rises until the other side has answered.
  assign cfg_addr = req_addr;
  assign cfg_write = req_write;
  assign cfg_wdata = req_wdata;

  // RESPONSE
  assign bus_done = hrst_sync_n & req_level & ack_sync;
  assign bus_rdata = resp_rdata;
  assign bus_error = resp_error;

endmodule
