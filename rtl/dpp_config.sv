// Configuration registers. Writes from the tile port are clamped into the staged copy at once, and
// coefficient writes and reads go out on a registered bus to the filters' own tables. Reads pass a
// three-stage pipeline and a response queue to the status port, so they are answered in request order,
// and the tile port holds a read back while the queue has no room for its answer.
module dpp_config #(
  parameter int HTAPS = 4,
  parameter int BAND_MAX = 720,
  localparam int WIDTH_BITS = $clog2(BAND_MAX + 1)
) (
  input  logic        clk,
  // rst_sync_n clears the handshake register asynchronously and every other register synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_sync_n,
  input  logic        rst_port_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // Requests from the tile port
  input  logic        frame_start,
  input  logic        config_write,
  input  logic        config_read,
  input  logic [7:0]  config_address,
  input  logic [29:0] config_value,
  output logic        read_space,

  // Staged configuration
  output logic        cfg_pending,
  input  logic        cfg_take,
  output logic        cfg_rotate_270,
  output logic        cfg_layer_enable,
  output logic [WIDTH_BITS-1:0] cfg_src_width,
  output logic [11:0] cfg_src_height,
  output logic [11:0] cfg_out_width,
  output logic [11:0] cfg_out_height,
  output logic [15:0] cfg_h_step,
  output logic [13:0] cfg_h_phase,
  output logic [15:0] cfg_v_step,
  output logic [13:0] cfg_v_phase,
  output logic [11:0] cfg_win_x,
  output logic [11:0] cfg_win_y,
  output logic [7:0]  cfg_plane_alpha,

  // Coefficient bus
  output logic        coef_write,
  output logic        coef_read,
  output logic [7:0]  coef_address,
  output logic [9:0]  coef_data,
  input  logic [9:0]  vcoef_read_data,
  input  logic [9:0]  hcoef_read_data,

  input  logic        clip_set,
  input  logic        unseen_set,

  // Status stream
  output logic        status_valid,
  input  logic        status_ready,
  output logic [31:0] status_data
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_SRC_SIZE = 8'h01;
  localparam logic [7:0] ADDRESS_OUT_SIZE = 8'h02;
  localparam logic [7:0] ADDRESS_H_SCALE = 8'h03;
  localparam logic [7:0] ADDRESS_V_SCALE = 8'h04;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h05;
  localparam logic [7:0] ADDRESS_PLANE_ALPHA = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS = 8'h07;
  localparam logic [7:0] ADDRESS_PARAMS = 8'h08;

  localparam int QUEUE_DEPTH = 2;
  localparam int CAPACITY = QUEUE_DEPTH + 1;

  // Band size, rounded down to eight and held in range. The width field is as wide as BAND_MAX needs, so
  // the 720-pixel part ignores bit 10.
  logic [WIDTH_BITS-1:0] src_width;
  logic [11:0]           src_height;
  logic                  src_changed;

  always_comb begin
    src_width = {config_value[WIDTH_BITS-1:3], 3'd0};
    if (src_width < WIDTH_BITS'(8)) begin
      src_width = WIDTH_BITS'(8);
    end else if (src_width > WIDTH_BITS'(BAND_MAX)) begin
      src_width = WIDTH_BITS'(BAND_MAX);
    end
  end

  always_comb begin
    src_height = {config_value[27:19], 3'd0};
    if (src_height < 12'd8) begin
      src_height = 12'd8;
    end
  end

  assign src_changed = (src_width != config_value[WIDTH_BITS-1:0]) | (src_height != config_value[27:16]);

  // Output size, at least one
  logic [11:0] out_width;
  logic [11:0] out_height;
  logic        out_changed;

  assign out_width = config_value[11:0] == 12'd0 ? 12'd1 : config_value[11:0];
  assign out_height = config_value[27:16] == 12'd0 ? 12'd1 : config_value[27:16];
  assign out_changed = (config_value[11:0] == 12'd0) | (config_value[27:16] == 12'd0);

  // Phase step, held to 1/4 to 2
  logic [15:0] step;
  logic        step_changed;

  always_comb begin
    step = config_value[15:0];
    if (step < 16'h1000) begin
      step = 16'h1000;
    end else if (step > 16'h8000) begin
      step = 16'h8000;
    end
  end

  assign step_changed = step != config_value[15:0];

  // Staged registers
  logic write_src_size;
  logic write_out_size;
  logic write_h_scale;
  logic write_v_scale;

  assign write_src_size = config_write & (config_address == ADDRESS_SRC_SIZE);
  assign write_out_size = config_write & (config_address == ADDRESS_OUT_SIZE);
  assign write_h_scale = config_write & (config_address == ADDRESS_H_SCALE);
  assign write_v_scale = config_write & (config_address == ADDRESS_V_SCALE);

  // The staged registers change only on a write. Their gate also opens during a reset, which clears them.
  logic staged_clk;

  dpp_clock_gate u_staged_gate (
    .clk(clk),
    .enable(config_write || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_sync_n) begin
      cfg_rotate_270 <= 1'b0;
      cfg_layer_enable <= 1'b0;
      cfg_src_width <= WIDTH_BITS'(BAND_MAX);
      cfg_src_height <= 12'd8;
      cfg_out_width <= 12'd8;
      cfg_out_height <= 12'd8;
      cfg_h_step <= 16'h4000;
      cfg_h_phase <= 14'd0;
      cfg_v_step <= 16'h4000;
      cfg_v_phase <= 14'd0;
      cfg_win_x <= 12'd0;
      cfg_win_y <= 12'd0;
      cfg_plane_alpha <= 8'd255;
    end else begin
      case (config_address)
        ADDRESS_CTRL: begin
          cfg_rotate_270 <= config_value[0];
          cfg_layer_enable <= config_value[1];
        end
        ADDRESS_SRC_SIZE: begin
          cfg_src_width <= src_width;
          cfg_src_height <= src_height;
        end
        ADDRESS_OUT_SIZE: begin
          cfg_out_width <= out_width;
          cfg_out_height <= out_height;
        end
        ADDRESS_H_SCALE: begin
          cfg_h_step <= step;
          cfg_h_phase <= config_value[29:16];
        end
        ADDRESS_V_SCALE: begin
          cfg_v_step <= step;
          cfg_v_phase <= config_value[29:16];
        end
        ADDRESS_WINDOW: begin
          cfg_win_x <= config_value[11:0];
          cfg_win_y <= config_value[27:16];
        end
        ADDRESS_PLANE_ALPHA: begin
          cfg_plane_alpha <= config_value[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Pending from a frame start until the sequencer takes the copy
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_pending <= 1'b0;
    end else if (frame_start) begin
      cfg_pending <= 1'b1;
    end else if (cfg_take) begin
      cfg_pending <= 1'b0;
    end
  end

  // Sticky status, where a flag being set wins over its clear
  logic [4:0] status_flags;
  logic [4:0] status_set;
  logic [4:0] status_clear;

  assign status_set[0] = write_h_scale & step_changed;
  assign status_set[1] = write_v_scale & step_changed;
  assign status_set[2] = (write_src_size & src_changed) | (write_out_size & out_changed);
  assign status_set[3] = clip_set;
  assign status_set[4] = unseen_set;
  assign status_clear = (config_write && config_address == ADDRESS_STATUS) ? config_value[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_flags <= 5'd0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
    end
  end

  // Coefficient bus
  logic coefficient_range;

  assign coefficient_range = config_address[7:6] != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      coef_write <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      coef_write <= config_write & coefficient_range;
      coef_read <= config_read & coefficient_range;
    end
  end

  logic bus_clk;

  dpp_clock_gate u_bus_gate (
    .clk(clk),
    .enable((config_write | config_read) & coefficient_range),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    coef_address <= config_address;
    if (config_write & coefficient_range) begin
      coef_data <= config_value[9:0];
    end
  end

  // Read pipeline: address, value, then a wait for the filters' tables, which register the coefficient bus
  // again on their side of the macro columns and answer two cycles after coef_read.
  logic        read_first_stage;
  logic [7:0]  read_address;
  logic        read_second_stage;
  logic        read_third_stage;
  logic        read_from_table;
  logic        read_vertical;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        held_from_table;
  logic        held_vertical;
  logic [31:0] held_value;
  logic [31:0] response;

  always_comb begin
    register_value = 32'd0;
    case (read_address)
      ADDRESS_CTRL: begin
        register_value[1:0] = {cfg_layer_enable, cfg_rotate_270};
      end
      ADDRESS_SRC_SIZE: begin
        register_value[WIDTH_BITS-1:0] = cfg_src_width;
        register_value[27:16] = cfg_src_height;
      end
      ADDRESS_OUT_SIZE: begin
        register_value[11:0] = cfg_out_width;
        register_value[27:16] = cfg_out_height;
      end
      ADDRESS_H_SCALE: begin
        register_value[15:0] = cfg_h_step;
        register_value[29:16] = cfg_h_phase;
      end
      ADDRESS_V_SCALE: begin
        register_value[15:0] = cfg_v_step;
        register_value[29:16] = cfg_v_phase;
      end
      ADDRESS_WINDOW: begin
        register_value[11:0] = cfg_win_x;
        register_value[27:16] = cfg_win_y;
      end
      ADDRESS_PLANE_ALPHA: begin
        register_value[7:0] = cfg_plane_alpha;
      end
      ADDRESS_STATUS: begin
        register_value[4:0] = status_flags;
      end
      ADDRESS_PARAMS: begin
        register_value[3:0] = 4'(HTAPS);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_first_stage <= 1'b0;
      read_second_stage <= 1'b0;
      read_third_stage <= 1'b0;
    end else begin
      read_first_stage <= config_read;
      read_second_stage <= read_first_stage;
      read_third_stage <= read_second_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read) begin
      read_address <= config_address;
    end
  end

  logic value_clk;
  logic held_clk;

  dpp_clock_gate u_value_gate (
    .clk(clk),
    .enable(read_first_stage),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    read_value <= register_value;
    read_from_table <= read_address[7:6] != 2'b00;
    read_vertical <= ~read_address[7];
  end

  dpp_clock_gate u_held_gate (
    .clk(clk),
    .enable(read_second_stage),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_value <= read_value;
    held_from_table <= read_from_table;
    held_vertical <= read_vertical;
  end

  always_comb begin
    response = held_value;
    if (held_from_table) begin
      response = {22'd0, held_vertical ? vcoef_read_data : hcoef_read_data};
    end
  end

  // Response queue behind the status port register
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(CAPACITY + 1);

  logic [31:0]              queue [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] queue_head;
  logic [POINTER_WIDTH-1:0] queue_tail;
  logic [COUNT_WIDTH-1:0]   queue_count;
  logic                     queue_pop;
  logic                     status_load;
  logic                     status_taken;
  logic [COUNT_WIDTH-1:0]   reserved;
  logic [COUNT_WIDTH-1:0]   reserved_next;

  assign status_load = ~status_valid | status_ready;
  assign queue_pop = status_load & (queue_count != '0);
  assign status_taken = status_valid & status_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (read_third_stage) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + COUNT_WIDTH'(read_third_stage) - COUNT_WIDTH'(queue_pop);
    end
  end

  logic queue_clk;

  dpp_clock_gate u_queue_gate (
    .clk(clk),
    .enable(read_third_stage),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_tail] <= response;
  end

  // Room counts every read from its request until its answer leaves the port.
  assign reserved_next = reserved + COUNT_WIDTH'(config_read) - COUNT_WIDTH'(status_taken);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reserved <= '0;
      read_space <= 1'b1;
    end else begin
      reserved <= reserved_next;
      read_space <= reserved_next < COUNT_WIDTH'(CAPACITY);
    end
  end

  // Status port registers
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= ~status_load | (queue_count != '0);
    end
  end

  // The gate opens while an answer waits, which covers every pop without status_ready from the port.
  logic status_clk;

  dpp_clock_gate u_status_gate (
    .clk(clk),
    .enable(queue_count != '0),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (queue_pop) begin
      status_data <= queue[queue_head];
    end
  end


  // Checks
  queue_not_overrun : assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    read_third_stage |-> (queue_count < COUNT_WIDTH'(QUEUE_DEPTH)) | queue_pop);

endmodule
