// The output skid holds up to two pixels, and the head entry drives the output port. pipe_en is low
// exactly when both entries are full. It is a register whose next state takes out_ready straight from
// the port, so after out_ready falls the pipe pushes at most one more pixel, on the edge that first sees
// out_ready low, and that pixel lands in the second entry. The copies for the regions compute the same
// next state and are never registered from pipe_en.
module dpp_out #(
  parameter int PIPE_EN_COPIES = 4
) (
  input  logic                      clk,
  // The handshake register clears asynchronously and every other register resets synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_sync_n,
  input  logic                      rst_port_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      scan_en,

  input  logic                      blend_valid,
  input  logic [29:0]               blend_data,
  input  logic                      blend_sof,
  input  logic                      blend_eol,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [29:0]               out_data,
  output logic                      out_sof,
  output logic                      out_eol,

  output logic                      pipe_en,
  output logic [PIPE_EN_COPIES-1:0] pipe_en_copy
);

  // Handshake
  logic push;
  logic pop;
  logic head_load;
  logic spare_load;
  logic out_valid_next;
  logic pipe_en_next;

  assign push = blend_valid && pipe_en;
  assign pop = out_valid && out_ready;
  assign head_load = push && (!out_valid || pop) || pop && !pipe_en;
  assign spare_load = push && out_valid && !pop;
  assign out_valid_next = push || !pipe_en || out_valid && !pop;
  assign pipe_en_next = pop || pipe_en && !(out_valid && blend_valid);

  // Entries
  logic [31:0] incoming;
  logic [31:0] head;
  logic [31:0] spare;
  logic        head_clk;
  logic        spare_clk;

  assign incoming = {blend_sof, blend_eol, blend_data};

  dpp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  dpp_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  // The head is reset as well, so that no output port is unknown after reset.
  always_ff @(posedge head_clk) begin
    if (!rst_sync_n) begin
      head <= '0;
    end else begin
      head <= pipe_en ? incoming : spare;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  assign out_sof = head[31];
  assign out_eol = head[30];
  assign out_data = head[29:0];

  // Output valid register
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  // Full flag and its copies
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pipe_en <= 1'b1;
      pipe_en_copy <= '1;
    end else begin
      pipe_en <= pipe_en_next;
      pipe_en_copy <= {PIPE_EN_COPIES{pipe_en_next}};
    end
  end

  // Skid never holds more than two
  a_push_into_free_entry: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    blend_valid && pipe_en_copy[PIPE_EN_COPIES-1] |-> pipe_en);

  a_copies_agree: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    pipe_en_copy == {PIPE_EN_COPIES{pipe_en}});

  a_spare_behind_head: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    !pipe_en |-> out_valid);

endmodule
