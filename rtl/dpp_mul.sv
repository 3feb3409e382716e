// Pipelined multiplier, product = a * b of the operands STAGES enabled edges earlier. With two stages the
// first multiplies a by the low and high halves of b and the second adds them. With three the first
// multiplies a by three slices of b, the second adds the two lower products, and the third adds the
// upper one, so that no stage holds a full-width multiply. Any further stages are output registers. Every
// stage holds while enable is low, and a and b should come straight from registers. With GATE_STAGES,
// stage k loads only where valid[k] is high as well, so a product that nothing will use costs no edges.
module dpp_mul #(
  parameter int A_WIDTH = 10,
  parameter int B_WIDTH = 10,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int STAGES = 3,
  parameter bit GATE_STAGES = 1'b0
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic [STAGES-1:0]          valid,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // Stage clocks, one gate for all stages or one for each, so that the enable reaches a gate's pin and
  // not a mux at every bit
  logic [STAGES-1:0] stage_clk;

  if (GATE_STAGES) begin : g_stage_gates
    for (genvar k = 0; k < STAGES; k++) begin : g_stage
      dpp_clock_gate u_stage_gate (
        .clk(clk),
        .enable(enable && valid[k]),
        .test_enable(scan_en),
        .gated_clk(stage_clk[k])
      );
    end
  end else begin : g_one_gate
    logic shared_clk;

    dpp_clock_gate u_stage_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(shared_clk)
    );

    assign stage_clk = {STAGES{shared_clk}};
  end

  // Operand a with one extra bit for the sign
  logic signed [A_WIDTH:0] a_operand;

  assign a_operand = {A_SIGNED & a[A_WIDTH-1], a};

  logic [PRODUCT_WIDTH-1:0] sum;

  if (STAGES == 2) begin : g_halves
    localparam int LOW_WIDTH = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    logic signed [LOW_WIDTH:0] low_operand;
    logic signed [HIGH_WIDTH:0] high_operand;

    assign low_operand = {1'b0, b[LOW_WIDTH-1:0]};
    assign high_operand = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};

    // Each partial product fits its register, so the multiply is done at the register width.
    logic signed [A_WIDTH+LOW_WIDTH-1:0] low_product;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

    always_ff @(posedge stage_clk[0]) begin
      low_product <= a_operand * low_operand;
      high_product <= a_operand * high_operand;
    end

    assign sum = {{HIGH_WIDTH{A_SIGNED & low_product[A_WIDTH+LOW_WIDTH-1]}}, low_product}
               + {high_product, {LOW_WIDTH{1'b0}}};
  end else begin : g_slices
    // Slices of b from the low end, the upper one with the sign
    localparam int HIGH_WIDTH = B_WIDTH / 3;
    localparam int MIDDLE_WIDTH = (B_WIDTH - HIGH_WIDTH) / 2;
    localparam int LOW_WIDTH = B_WIDTH - HIGH_WIDTH - MIDDLE_WIDTH;
    localparam int LOWER_WIDTH = LOW_WIDTH + MIDDLE_WIDTH;

    logic signed [LOW_WIDTH:0] low_operand;
    logic signed [MIDDLE_WIDTH:0] middle_operand;
    logic signed [HIGH_WIDTH:0] high_operand;

    assign low_operand = {1'b0, b[LOW_WIDTH-1:0]};
    assign middle_operand = {1'b0, b[LOWER_WIDTH-1:LOW_WIDTH]};
    assign high_operand = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOWER_WIDTH]};

    // Products of the slices
    logic signed [A_WIDTH+LOW_WIDTH-1:0] low_product;
    logic signed [A_WIDTH+MIDDLE_WIDTH-1:0] middle_product;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

    always_ff @(posedge stage_clk[0]) begin
      low_product <= a_operand * low_operand;
      middle_product <= a_operand * middle_operand;
      high_product <= a_operand * high_operand;
    end

    // a times the lower slices together, and the upper product held beside it
    logic [A_WIDTH+LOWER_WIDTH-1:0] lower_product;
    logic [A_WIDTH+HIGH_WIDTH-1:0] upper_product;

    always_ff @(posedge stage_clk[1]) begin
      lower_product <= {{MIDDLE_WIDTH{A_SIGNED & low_product[A_WIDTH+LOW_WIDTH-1]}}, low_product}
                     + {middle_product, {LOW_WIDTH{1'b0}}};
      upper_product <= high_product;
    end

    assign sum = {{HIGH_WIDTH{A_SIGNED & lower_product[A_WIDTH+LOWER_WIDTH-1]}}, lower_product}
               + {upper_product, {LOWER_WIDTH{1'b0}}};
  end

  // Last stage
  localparam int SUM_STAGES = STAGES > 2 ? 3 : 2;
  localparam int OUTPUT_STAGES = STAGES - SUM_STAGES;

  if (OUTPUT_STAGES > 0) begin : g_output
    logic [PRODUCT_WIDTH-1:0] held [OUTPUT_STAGES];

    always_ff @(posedge stage_clk[SUM_STAGES-1]) begin
      held[0] <= sum;
    end

    for (genvar i = 1; i < OUTPUT_STAGES; i++) begin : g_held
      always_ff @(posedge stage_clk[SUM_STAGES-1+i]) begin
        held[i] <= held[i-1];
      end
    end

    always_ff @(posedge stage_clk[STAGES-1]) begin
      product <= held[OUTPUT_STAGES-1];
    end
  end else begin : g_sum
    always_ff @(posedge stage_clk[STAGES-1]) begin
      product <= sum;
    end
  end

endmodule
