// Pipelined multiplier. The first stage multiplies a by the low and high halves of b, the second adds the
// partial products, and STAGES - 2 output registers follow, so product is a * b of the operands STAGES
// enabled edges earlier. Every stage holds while enable is low, and a and b should come straight from
// registers.
module dpp_mul #(
  parameter int A_WIDTH = 10,
  parameter int B_WIDTH = 10,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int STAGES = 2
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // Operands with one extra bit for the sign
  logic signed [A_WIDTH:0] a_operand;
  logic signed [LOW_WIDTH:0] low_operand;
  logic signed [HIGH_WIDTH:0] high_operand;

  assign a_operand = {A_SIGNED & a[A_WIDTH-1], a};
  assign low_operand = {1'b0, b[LOW_WIDTH-1:0]};
  assign high_operand = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};

  // Every stage holds behind one clock gate, so the enable reaches one pin and not a mux at every bit.
  logic stage_clk;

  dpp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // Each partial product fits its register, so the multiply is done at the register width.
  logic signed [A_WIDTH+LOW_WIDTH-1:0] low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  always_ff @(posedge stage_clk) begin
    low_product <= a_operand * low_operand;
    high_product <= a_operand * high_operand;
  end

  // Sum of the halves
  logic [PRODUCT_WIDTH-1:0] low_term;
  logic [PRODUCT_WIDTH-1:0] high_term;

  assign low_term = {{HIGH_WIDTH{A_SIGNED & low_product[A_WIDTH+LOW_WIDTH-1]}}, low_product};
  assign high_term = {high_product, {LOW_WIDTH{1'b0}}};

  if (STAGES > 2) begin : g_output
    logic [PRODUCT_WIDTH-1:0] held [STAGES-2];

    always_ff @(posedge stage_clk) begin
      held[0] <= low_term + high_term;
      for (int i = 1; i < STAGES - 2; i++) begin
        held[i] <= held[i-1];
      end
      product <= held[STAGES-3];
    end
  end else begin : g_sum
    always_ff @(posedge stage_clk) begin
      product <= low_term + high_term;
    end
  end

endmodule
