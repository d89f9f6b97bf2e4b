// ----------------------------------------------------------------------------
// tsu_write_swizzle.sv     Frame counter and bank write broadcast
// ----------------------------------------------------------------------------

module tsu_write_swizzle
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Deskew
  input  logic         release_valid,
  input  logic [2:0]   release_word,
  input  logic         release_marker,
  input  logic [127:0] release_data,
  input  logic         lane_aligned,
  input  logic         lane_align_lost,

  // Frame preset from the register file
  input  logic         frame_preset_valid,
  input  logic [15:0]  frame_preset,

  // Write broadcast to the banks
  output logic         broadcast_valid,
  output logic [2:0]   broadcast_word,
  output frame_t       broadcast_frame,
  output logic [127:0] broadcast_data,

  // Write-side state for the lines and registers
  output frame_t       frame_x,
  output frame_t       frame_w,
  output logic         marker_event,
  output frame_t       marker_frame,
  output logic         align_lost_event,
  output logic         aligned
);

  localparam logic [3:0] LAST_POS = 4'd11;

  frame_t      frame_count;
  frame_t      frame_count_next;
  frame_t      frame_previous;

  logic        preset_busy;
  logic [3:0]  preset_step;
  logic [15:0] preset_dividend;
  logic [10:0] preset_quotient;
  logic [3:0]  preset_remainder;
  logic [4:0]  preset_partial;
  logic        preset_subtract;
  logic [11:0] preset_quotient_next;
  logic [3:0]  preset_remainder_next;

  // --------------------------------------------------------------------------
  // Frame counter
  // --------------------------------------------------------------------------

  // frame_count holds the frame of the next released word and steps when
  // word 7 enters the broadcast register. frame_x runs a cycle behind it,
  // which moves X on as word 7 leaves the broadcast register.
  always_comb begin
    if (frame_count.pos == LAST_POS) begin
      frame_count_next.block = frame_count.block + 12'd1;
      frame_count_next.pos   = 4'd0;
    end
    else begin
      frame_count_next.block = frame_count.block;
      frame_count_next.pos   = frame_count.pos + 4'd1;
    end

    if (frame_count.pos == 4'd0) begin
      frame_previous.block = frame_count.block - 12'd1;
      frame_previous.pos   = LAST_POS;
    end
    else begin
      frame_previous.block = frame_count.block;
      frame_previous.pos   = frame_count.pos - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_x     <= '0;
      frame_w     <= '{block: 12'hfff, pos: LAST_POS};
    end
    else begin
      if (release_valid && release_word == 3'd7) begin
        frame_count <= frame_count_next;
      end
      else if (preset_busy && preset_step == 4'd15 && !lane_aligned) begin
        frame_count <= '{block: preset_quotient_next, pos: preset_remainder_next};
      end

      frame_x <= frame_count;
      frame_w <= frame_previous;
    end
  end

  // --------------------------------------------------------------------------
  // Frame preset
  // --------------------------------------------------------------------------

  // Restoring division by 12, one quotient bit a cycle. A preset of 49,152 or
  // more is ignored, and one that completes after the lanes aligned is dropped.
  assign preset_partial        = {preset_remainder, preset_dividend[15]};
  assign preset_subtract       = preset_partial >= 5'd12;
  assign preset_quotient_next  = {preset_quotient, preset_subtract};
  assign preset_remainder_next = preset_subtract ? 4'(preset_partial - 5'd12) : preset_partial[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_busy <= 1'b0;
      preset_step <= 4'd0;
    end
    else begin
      if (frame_preset_valid && frame_preset < 16'(FRAME_COUNT)) begin
        preset_busy <= 1'b1;
        preset_step <= 4'd0;
      end
      else if (preset_busy) begin
        preset_busy <= preset_step != 4'd15;
        preset_step <= preset_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_preset_valid) begin
      preset_dividend  <= frame_preset;
      preset_quotient  <= '0;
      preset_remainder <= '0;
    end
    else if (preset_busy) begin
      preset_dividend  <= {preset_dividend[14:0], 1'b0};
      preset_quotient  <= preset_quotient_next[10:0];
      preset_remainder <= preset_remainder_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write broadcast
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid  <= 1'b0;
      marker_event     <= 1'b0;
      align_lost_event <= 1'b0;
      aligned          <= 1'b0;
      marker_frame     <= '0;
    end
    else begin
      broadcast_valid  <= release_valid;
      marker_event     <= release_valid & release_marker;
      align_lost_event <= lane_align_lost;
      aligned          <= lane_aligned;

      if (release_valid && release_marker) begin
        marker_frame <= frame_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      broadcast_word  <= release_word;
      broadcast_frame <= frame_count;
      broadcast_data  <= release_data;
    end
  end

endmodule
