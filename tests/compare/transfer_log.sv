`timescale 1ns/1ps

// Beside the bench: one line for every output pixel and status word taken, and for every reset edge
module transfer_log;

  logic clk;
  logic rst_n;

  assign clk = dpp_tb.dut.clk;
  assign rst_n = dpp_tb.dut.rst_n;

  longint cycle = 0;
  bit     in_reset = 1'b0;
  int     edges_after_release = 0;

  // Addresses of the reads taken on the tile stream, one for each status word still to come
  logic [7:0] read_addresses[$];

  // The bench's queues of traffic still expected as rst_n falls are what a reset throws away, less
  // what the ports still take on the edges before they close. Releases 2.2 and earlier close them as
  // rst_n falls, later ones on the third edge that sees it low.
  always @(negedge rst_n) begin
    in_reset = 1'b1;
    edges_after_release = 0;
    $display("TRANSFER reset asserted cycle %0d outstanding %0d pixels %0d status", cycle,
             dpp_tb.out_expected.size(), dpp_tb.status_expected.size());
  end

  // Every transfer is logged, in a reset too. The reset ends on the edge after rst_n rises that the
  // bench takes for the release, and no port takes a transfer on that edge.
  function automatic void sample();
    cycle++;
    if (in_reset && rst_n === 1'b1) begin
      edges_after_release++;
      if (edges_after_release == dpp_tb.release_edges) begin
        in_reset = 1'b0;
        read_addresses.delete();
        $display("TRANSFER reset ended cycle %0d", cycle);
      end
    end
    if (dpp_tb.dut.out_valid === 1'b1 && dpp_tb.dut.out_ready === 1'b1)
      $display("TRANSFER out %h %b %b cycle %0d", dpp_tb.dut.out_data, dpp_tb.dut.out_sof, dpp_tb.dut.out_eol,
               cycle);
    if (dpp_tb.dut.status_valid === 1'b1 && dpp_tb.dut.status_ready === 1'b1) begin
      if (read_addresses.size() == 0)
        $display("TRANSFER status %h read xx cycle %0d", dpp_tb.dut.status_data, cycle);
      else
        $display("TRANSFER status %h read %h cycle %0d", dpp_tb.dut.status_data, read_addresses.pop_front(),
                 cycle);
    end
    if (dpp_tb.dut.tile_valid === 1'b1 && dpp_tb.dut.tile_ready === 1'b1 && dpp_tb.dut.tile_tag === 2'd3)
      read_addresses.push_back(dpp_tb.dut.tile_data[7:0]);
  endfunction

  always @(posedge clk)
    sample();

  // When the bench fails on an edge and finishes before this monitor has seen that edge, the
  // transfer that it failed on is logged here.
  final begin
    if (cycle < dpp_tb.cycle)
      sample();
  end

endmodule
