// Reset, scan enable and the checks of the mutant pair
module mutant108_check (
  input         clk,
  input         rst_sync_n,
  input         scan_en,
  input [154:0] design_ports,
  input [154:0] mutant_ports,
  input [2:0]   state,
  input [11:0]  taps_now,
  input [11:0]  design_pass_taps,
  input [11:0]  mutant_pass_taps,
  input         inject,
  input [11:0]  design_tap_source,
  input [11:0]  mutant_tap_source,
  input         slot_inject,
  input [11:0]  design_slot_taps,
  input [11:0]  mutant_slot_taps,
  input         gather_inject,
  input [11:0]  design_gather_taps,
  input [11:0]  mutant_gather_taps,
  input [416:0] design_buffer,
  input [416:0] mutant_buffer
);

  localparam [2:0] PRELOAD = 3'd3;
  localparam [2:0] STREAM = 3'd4;

  // Reset on the first edge, then anything. Scan shift is off in functional operation.
  reg started;

  initial started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_sync_n);

  always @*
    assume (!scan_en);

  // Ports of the pair
  always @*
    assert (design_ports == mutant_ports);

  // The line buffers see the same accesses, so they can share their read data.
  always @*
    assert (design_buffer == mutant_buffer);

  // The taps of a pass hold from its banks to its last column, in both copies.
  always @*
    if (started && (state == PRELOAD || state == STREAM))
      assert (design_pass_taps == taps_now && mutant_pass_taps == taps_now);

  always @*
    if (!started)
      assert (design_pass_taps == mutant_pass_taps);

  // Tap sources agree wherever a column rides with them
  always @*
    if (inject || !started)
      assert (design_tap_source == mutant_tap_source);

  always @*
    if (slot_inject || !started)
      assert (design_slot_taps == mutant_slot_taps);

  always @*
    if (gather_inject || !started)
      assert (design_gather_taps == mutant_gather_taps);

  // Reach: a column filtered, and the two tap fields apart
  always @*
    if (started)
      cover (inject);

  always @*
    if (started)
      cover (design_tap_source != mutant_tap_source);

endmodule
