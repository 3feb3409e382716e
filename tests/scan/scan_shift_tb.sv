`timescale 1ns/1ps

// Scan shift through all eight chains of a dpp or dpp1088 netlist at 200 MHz
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int SHIFTS = 2 * LONGEST;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         tile_ready;
  logic         status_valid;
  logic [31:0]  status_data;
  logic         base_ready;
  logic         out_valid;
  logic [29:0]  out_data;
  logic         out_sof;
  logic         out_eol;

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_valid(1'b0),
    .tile_ready(tile_ready),
    .tile_tag(2'd0),
    .tile_data(256'd0),
    .status_valid(status_valid),
    .status_ready(1'b0),
    .status_data(status_data),
    .base_valid(1'b0),
    .base_ready(base_ready),
    .base_data(30'd0),
    .base_sof(1'b0),
    .base_eol(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  bit pattern [CHAINS][SHIFTS];
  int errors = 0;

  // Position 0 is next to scan_in, so in step LONGEST it holds the bit driven last.
  task automatic check_flop(int chain, int position, logic shown, bit inverted, string name);
    logic expected;
    expected = pattern[chain][LONGEST - 1 - position] ^ inverted;
    if (shown !== expected) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $error("chain %0d flop %0d (%s) shows %b, expected %b", chain, position, name, shown, expected);
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = $urandom_range(1);
      end
    end

    // Bit n is driven in step n and, on a chain of L flops, shows at scan_out in step n + L.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      if (shift == LONGEST) begin
        check_flops();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_out;
        bit_out = shift - LENGTH[chain];
        if (bit_out >= 0 && scan_out[chain] !== (pattern[chain][bit_out] ^ OUT_INVERTED[chain])) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $error("scan_out[%0d] after %0d edges is %b, expected bit %0d of the pattern", chain, shift,
                   scan_out[chain], bit_out);
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
    end

    $display("%0d chains of %0d to %0d flops, %0d bits shifted through each, %0d mismatches",
             CHAINS, LENGTH.min()[0], LONGEST, SHIFTS, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in scan shift", errors);
    end
    $display("PASS: every chain shifts its pattern through");
    $finish;
  end

endmodule
