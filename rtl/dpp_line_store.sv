// Tail of a line buffer for lines longer than 1,024 pixels. Words 256 and up are two half-words each in a
// 64-bit macro, so a slot of four columns makes one access a column, by the phase of the column in the
// vertical filter's gather stage: 1 reads the low half of the next word, 2 writes the low half of this one,
// 3 reads the high half of the next word, and 0 writes the high half of the word before, which for a line's
// last word is the first slot of the next pass. The schedule runs in the gather stage because only there
// do the two pixels of a half sit in the gathered register whatever gaps came between the columns, and the
// read halves land in two registers that the filter reads pixel by pixel.
module dpp_line_store (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         pipe_en,

  // Column in the slot stage, which the gather stage takes on the next enabled edge
  input  logic         slot_inject,
  input  logic [1:0]   slot_phase,
  input  logic [3:0]   slot_word,
  input  logic         slot_tail_word,
  input  logic         slot_tail_slot,
  input  logic         slot_reads,
  input  logic         slot_read,
  input  logic [3:0]   slot_read_word,
  input  logic         slot_write,
  input  logic         slot_write_a,

  // Gather stage, with the two newest of the three pixels gathered so far
  input  logic         gather_inject,
  input  logic [1:0]   gather_phase,
  input  logic [63:0]  gathered_a,
  input  logic [63:0]  gathered_b,

  // Word of four pixels, pixel 0 in the low bits
  output logic [127:0] word
);

  // Accesses of the column entering the gather stage
  logic read_low;
  logic write_low;
  logic read_high;
  logic write_high;
  logic high_due;
  logic [3:0] high_word;
  logic pending;
  logic [3:0] pending_word;
  logic pending_a;

  assign read_low = slot_inject && slot_phase == 2'd1 && slot_read;
  assign write_low = slot_inject && slot_phase == 2'd2 && slot_write && slot_tail_word;
  assign read_high = slot_inject && slot_phase == 2'd3 && high_due;
  assign write_high = slot_inject && slot_phase == 2'd0 && pending;

  // Halves still to come: the high read of the word whose low half was read, and the high write of the
  // word whose last pixels are being gathered
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      high_due <= 1'b0;
      pending <= 1'b0;
    end else if (pipe_en && slot_inject) begin
      if (slot_phase != 2'd2) begin
        high_due <= read_low;
      end
      if (slot_phase == 2'd3) begin
        pending <= slot_write && slot_tail_word;
      end else if (slot_phase == 2'd0) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en && read_low) begin
      high_word <= slot_read_word;
    end
    if (pipe_en && slot_inject && slot_phase == 2'd3) begin
      pending_word <= slot_word;
      pending_a <= slot_write_a;
    end
  end

  // Macro inputs, registered in the gather stage. An access leaves on the first enabled edge.
  logic       access;
  logic       write;
  logic [4:0] address;
  logic       from_a;
  logic       carried;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access <= 1'b0;
      write <= 1'b0;
    end else if (pipe_en) begin
      access <= read_low || write_low || read_high || write_high;
      write <= write_low || write_high;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      if (read_low) begin
        address <= {slot_read_word, 1'b0};
      end else if (write_low) begin
        address <= {slot_word, 1'b0};
      end else if (read_high) begin
        address <= {high_word, 1'b1};
      end else if (write_high) begin
        address <= {pending_word, 1'b1};
      end
      from_a <= write_low ? slot_write_a : pending_a;
      carried <= write_high && !slot_tail_word;
    end
  end

  // The gate opens with the first column of a tail slot and stays open over the gaps between its
  // columns, so every access, stalled or not, finds it open.
  logic gate_open;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      gate_open <= 1'b0;
    end else if (pipe_en && slot_inject) begin
      gate_open <= slot_tail_slot && (slot_reads || slot_write) || slot_phase == 2'd0 && pending;
    end
  end

  logic        tail_ce;
  logic [63:0] rdata;

  assign tail_ce = pipe_en && access;

  dpp_sram_128x64 u_tail (
    .clk(clk),
    .clock_enable(gate_open),
    .ce(tail_ce),
    .we(write),
    .addr({2'b00, address}),
    .wdata(from_a ? gathered_a : gathered_b),
    .rdata(rdata),
    .scan_mode(scan_mode)
  );

  // Half registers, each loaded on the edge after its read whatever pipe_en does then
  logic        low_strobe;
  logic        high_strobe;
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_half;
  logic [63:0] high_half;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      low_strobe <= 1'b0;
      high_strobe <= 1'b0;
    end else begin
      low_strobe <= tail_ce && !write && !address[0];
      high_strobe <= tail_ce && !write && address[0];
    end
  end

  dpp_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_strobe),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  dpp_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_strobe),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= rdata;
  end

  always_ff @(posedge high_clk) begin
    high_half <= rdata;
  end

  assign word = {high_half, low_half};

  // Checks of the schedule
  logic       reads_line;
  logic [4:0] last_read;

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      reads_line <= slot_reads;
    end
    if (tail_ce && !write) begin
      last_read <= address;
    end
  end

  // Phase 1 reads low, 2 writes low, 3 reads high and 0 writes high.
  a_tail_schedule: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    access |-> gather_inject && gather_phase == {write ^ address[0], !write});

  a_tail_access_enabled: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    access && !pipe_en |=> access && $stable(write) && $stable(address));

  a_half_captured: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    $past(tail_ce && !write, 2) |-> ($past(address[0], 2) ? high_half : low_half) === $past(rdata));

  a_tail_read_before_write: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    tail_ce && write && reads_line && !carried |-> last_read >= address);

  a_high_half_first: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    tail_ce && !write |-> !pending || address[4:1] != pending_word);

  a_tail_gate_open: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    access |-> gate_open);

endmodule
