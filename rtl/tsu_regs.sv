// ----------------------------------------------------------------------------
// tsu_regs.sv              Register file and table access
// ----------------------------------------------------------------------------

module tsu_regs
  import tsu_pkg::*;
#(
  parameter int LINES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // Access from the register port
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  // Write side
  input  frame_t           frame_x,
  input  logic             aligned,
  input  logic             marker_event,
  input  frame_t           marker_frame,
  input  logic [3:0]       lane_overflow_event,
  input  logic             skew_error_event,
  input  logic             marker_error_event,
  input  logic             lane_reset_event,
  output logic             frame_preset_valid,
  output logic [15:0]      frame_preset,

  // Line controllers
  output logic [LINES-1:0] line_start,
  output logic [LINES-1:0] line_abort,
  output logic [1:0]       line_profile     [LINES],
  output logic [15:0]      line_count       [LINES],
  input  logic [2:0]       line_state       [LINES],
  input  logic [LINES-1:0] line_expired,
  input  logic [LINES-1:0] line_limit,
  input  frame_t           line_bound_frame [LINES],
  input  logic [15:0]      line_done        [LINES],
  input  logic [7:0]       line_latency     [LINES],
  input  logic [31:0]      line_hold        [LINES],
  input  logic [31:0]      line_conflict    [LINES],
  input  logic [31:0]      line_elapsed     [LINES],
  input  logic [LINES-1:0] line_late,
  input  logic [LINES-1:0] line_align_lost,
  input  logic [LINES-1:0] line_ended,

  // Coefficient tables
  output logic [LINES-1:0] table_request,
  output logic             table_write,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_wdata,
  input  logic [LINES-1:0] table_done,
  input  logic [LINES-1:0] table_refused,
  input  logic [31:0]      table_rdata      [LINES]
);

  // Register addresses
  localparam logic [9:0]  ADDR_ID      = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL = 10'h001;
  localparam logic [9:0]  ADDR_STATUS  = 10'h002;
  localparam logic [9:0]  ADDR_FRAME   = 10'h003;
  localparam logic [9:0]  ADDR_MARKER  = 10'h004;
  localparam logic [31:0] ID_VALUE     = 32'h5453_5510 + 32'(LINES);

  // Line register offsets
  localparam logic [2:0]  LINE_CONFIG   = 3'd0;
  localparam logic [2:0]  LINE_STATUS   = 3'd1;
  localparam logic [2:0]  LINE_DONE     = 3'd2;
  localparam logic [2:0]  LINE_LATENCY  = 3'd3;
  localparam logic [2:0]  LINE_HOLD     = 3'd4;
  localparam logic [2:0]  LINE_CONFLICT = 3'd5;
  localparam logic [2:0]  LINE_ELAPSED  = 3'd6;

  function automatic logic [15:0] linear_frame(frame_t frame);
    return 16'({frame.block, 3'b000}) + 16'({frame.block, 2'b00}) + 16'(frame.pos);
  endfunction

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic             line_region;
  logic [LINES-1:0] line_selected;
  logic [LINES-1:0] table_selected;
  logic             table_access;
  logic             register_write;

  always_comb begin
    line_region = access_addr[9:4] == 6'h01;
    for (int line = 0; line < LINES; line++) begin
      line_selected[line]  = line_region & (access_addr[3] == 1'(line));
      table_selected[line] = access_addr[9:8] == 2'(line + 1);
    end
  end

  assign table_access   = |table_selected;
  assign register_write = access_valid & access_write & ~table_access;

  // Every line idle
  logic lines_idle;

  always_comb begin
    lines_idle = 1'b1;
    for (int line = 0; line < LINES; line++) begin
      if (line_state[line] != 3'd0) begin
        lines_idle = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Control and configuration
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start         <= '0;
      line_abort         <= '0;
      frame_preset_valid <= 1'b0;
      frame_preset       <= 16'd0;
    end else begin
      line_start         <= '0;
      line_abort         <= '0;
      frame_preset_valid <= 1'b0;
      if (register_write && access_addr == ADDR_CONTROL) begin
        line_start <= access_wdata[LINES-1:0];
        line_abort <= access_wdata[4 +: LINES];
      end

      // A preset is taken only while the lanes are unaligned and no line is
      // active, because queued reads were checked for age against the old
      // frame number. Presets at or above 49152 are dropped.
      if (register_write && access_addr == ADDR_FRAME && !aligned && lines_idle && access_wdata[15:14] != 2'b11) begin
        frame_preset_valid <= 1'b1;
        frame_preset       <= access_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_profile <= '{default: '0};
      line_count   <= '{default: '0};
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (register_write && line_selected[line] && access_addr[2:0] == LINE_CONFIG) begin
          line_profile[line] <= access_wdata[1:0];
          line_count[line]   <= access_wdata[31:16];
        end
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // A set and a clear of one bit in the same cycle leave it set
  logic [15:0] status_q;
  logic [15:0] status_set;
  logic [15:0] status_clear;
  frame_t      marker_frame_q;
  logic        marker_seen_q;

  always_comb begin
    status_set        = '0;
    status_set[3:0]   = lane_overflow_event;
    status_set[4]     = skew_error_event;
    status_set[5]     = marker_error_event;
    status_set[6]     = lane_reset_event;
    for (int line = 0; line < LINES; line++) begin
      status_set[8 + line]  = line_late[line];
      status_set[10 + line] = line_align_lost[line];
      status_set[12 + line] = line_ended[line];
      status_set[14 + line] = table_refused[line];
    end
  end

  assign status_clear = (register_write && access_addr == ADDR_STATUS) ? access_wdata[15:0] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q       <= 16'd0;
      marker_frame_q <= '0;
      marker_seen_q  <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      if (marker_event) begin
        marker_frame_q <= marker_frame;
        marker_seen_q  <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  frame_t      read_frame;
  logic [15:0] read_linear;
  logic [31:0] line_value [LINES];
  logic [31:0] register_value;
  logic [31:0] table_value;

  always_comb begin
    read_frame = frame_x;
    if (access_addr == ADDR_MARKER) begin
      read_frame = marker_frame_q;
    end
    for (int line = 0; line < LINES; line++) begin
      if (line_selected[line]) begin
        read_frame = line_bound_frame[line];
      end
    end
  end

  assign read_linear = linear_frame(read_frame);

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      case (access_addr[2:0])
        LINE_CONFIG:   line_value[line] = {line_count[line], 14'd0, line_profile[line]};
        LINE_STATUS:   line_value[line] = {read_linear, 10'd0, line_limit[line], line_expired[line], 1'b0, line_state[line]};
        LINE_DONE:     line_value[line] = {16'd0, line_done[line]};
        LINE_LATENCY:  line_value[line] = {24'd0, line_latency[line]};
        LINE_HOLD:     line_value[line] = line_hold[line];
        LINE_CONFLICT: line_value[line] = line_conflict[line];
        LINE_ELAPSED:  line_value[line] = line_elapsed[line];
        default:       line_value[line] = 32'd0;
      endcase
    end
  end

  always_comb begin
    case (access_addr)
      ADDR_ID:     register_value = ID_VALUE;
      ADDR_STATUS: register_value = {15'd0, aligned, status_q};
      ADDR_FRAME:  register_value = {15'd0, aligned, read_linear};
      ADDR_MARKER: register_value = {15'd0, marker_seen_q, read_linear};
      default:     register_value = 32'd0;
    endcase
    for (int line = 0; line < LINES; line++) begin
      if (line_selected[line]) begin
        register_value = line_value[line];
      end
    end
  end

  always_comb begin
    table_value = 32'd0;
    for (int line = 0; line < LINES; line++) begin
      if (table_done[line]) begin
        table_value = table_rdata[line];
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  assign table_request = (access_valid && table_access) ? table_selected : '0;
  assign table_write   = access_write;
  assign table_addr    = access_addr[7:0];
  assign table_wdata   = access_wdata;

  // Register accesses finish in the next cycle, table accesses when the
  // table reports. Writes return zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done  <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      access_done <= (access_valid & ~table_access) | (|table_done);
      if (access_valid && !table_access) begin
        access_rdata <= access_write ? 32'd0 : register_value;
      end else if (|table_done) begin
        access_rdata <= access_write ? 32'd0 : table_value;
      end
    end
  end

endmodule
