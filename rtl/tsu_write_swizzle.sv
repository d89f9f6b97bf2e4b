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

  logic        preset_pending;
  logic [15:0] preset_value;
  logic [34:0] preset_product;
  logic [11:0] preset_block;
  logic [15:0] preset_base;
  logic [3:0]  preset_pos;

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
      else if (preset_pending && !lane_aligned) begin
        frame_count <= '{block: preset_block, pos: preset_pos};
      end

      frame_x <= frame_count;
      frame_w <= frame_previous;
    end
  end

  // --------------------------------------------------------------------------
  // Frame preset
  // --------------------------------------------------------------------------

  // Division by 12 as a product with the rounded reciprocal 43691 / 2^19,
  // exact for every 16-bit value, registered once so that the new frame is
  // in place two cycles after the register write, before the register port
  // can take its next access. A preset of 49,152 or more is ignored, and one
  // that arrives after the lanes aligned is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_pending <= 1'b0;
    end
    else begin
      preset_pending <= frame_preset_valid && frame_preset < 16'(FRAME_COUNT);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_preset_valid) begin
      preset_value   <= frame_preset;
      preset_product <= 35'(frame_preset) * 35'd43691;
    end
  end

  assign preset_block = preset_product[30:19];
  assign preset_base  = {preset_block, 3'b000} + {1'b0, preset_block, 2'b00};
  assign preset_pos   = 4'(preset_value - preset_base);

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
