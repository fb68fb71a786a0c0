// Two-entry output buffer, the registered hold and the idle flag.
module ink_out #(
  parameter int STAGES = 15
) (
  input  logic              pclk,
  input  logic              prst_n,
  input  logic              scan_en,
  input  logic              linear_valid,
  input  logic [5:0][9:0]   linear_ink,
  input  logic [1:0]        linear_marker,
  input  logic [STAGES-1:0] stage_valid,
  output logic              ink_valid,
  input  logic              ink_ready,
  output logic [59:0]       ink_data,
  output logic              ink_eol,
  output logic              ink_eop,
  output logic              hold_next,
  output logic              hold,
  output logic              pipe_idle
);

  // BUFFER CONTROL
  // The buffer holds ink_valid + hold entries, and hold means both are full.
  // Only ink_ready is late, so it passes a single gate on its way to the hold flops.
  (* keep *) logic hold_east;
  logic            push;
  logic            pop;
  logic            full_next;
  logic            valid_next;
  logic            load_head;
  logic            load_tail;

  assign push = linear_valid & ~hold_east;
  assign pop = ink_valid & ink_ready;
  assign full_next = hold_east | (ink_valid & linear_valid);
  assign hold_next = ~ink_ready & full_next;
  assign valid_next = push | hold_east | (ink_valid & ~ink_ready);
  assign load_head = (~ink_valid & push) | (pop & (push | hold_east));
  assign load_tail = ink_valid & push & ~ink_ready;

  (* keep *)
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      hold_east <= 1'b0;
    end else begin
      hold_east <= hold_next;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ink_valid <= 1'b0;
    end else begin
      ink_valid <= valid_next;
    end
  end

  assign hold = hold_east;

  // ENTRIES
  // The input side of the entries is a plain transfer from the linear register.
  logic [61:0] tail;
  logic        head_clk;
  logic        tail_clk;

  clock_gate gate_head (
    .clk         (pclk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate gate_tail (
    .clk         (pclk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= {linear_marker, linear_ink};
  end

  always_ff @(posedge head_clk) begin
    {ink_eop, ink_eol, ink_data} <= hold_east ? tail : {linear_marker, linear_ink};
  end

  // IDLE
  // Registered from the cycle before, so it is low in any cycle that holds a pixel.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pipe_idle <= 1'b1;
    end else begin
      pipe_idle <= ~(|stage_valid) & ~ink_valid;
    end
  end

endmodule
