// ----------------------------------------------------------------------------
// tsu_delay_accum.sv       Delay accumulators and U register of one line
// ----------------------------------------------------------------------------

module tsu_delay_accum
  import tsu_pkg::*;
  import tsu_bank_offset_pkg::BANK_OFFSET;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Seeding
  input  frame_t      bound_frame,
  input  logic        seed_valid,
  input  logic [5:0]  seed_index,
  input  logic [31:0] seed_data,
  output logic        seed_done,

  // Group issue
  input  logic        group_valid,
  input  logic [2:0]  group_index,
  input  logic [1:0]  group_slot,
  input  logic        group_leave,
  output logic        group_taken,

  // U register
  output logic        u_valid,
  output logic [2:0]  u_group,
  output logic [1:0]  u_slot,
  output frame_t      u_frame [GROUP_SIZE],
  output logic [3:0]  u_half,
  output logic [3:0]  u_bank  [GROUP_SIZE]
);

  // One step of a division by three, most significant bit first
  function automatic logic [2:0] divide_step(logic [1:0] remainder, logic dividend);
    logic [2:0] partial;
    partial = {remainder, dividend};
    if (partial >= 3'd3) begin
      return {1'b1, 2'(partial - 3'd3)};
    end
    return {1'b0, partial[1:0]};
  endfunction

  // Half-sample position after adding a signed step, wrapped into one block
  function automatic logic [6:0] wrap_half(logic [4:0] half_position, logic [5:0] step);
    logic [6:0] sum;
    sum = {2'b00, half_position} + {step[5], step};
    if (sum[6]) begin
      return {2'b10, 5'(sum + 7'd24)};
    end
    if (sum >= 7'd24) begin
      return {2'b01, 5'(sum - 7'd24)};
    end
    return {2'b00, sum[4:0]};
  endfunction

  // ==========================================================================
  // Seed input register
  // ==========================================================================

  logic        seed_valid_q;
  logic [5:0]  seed_index_q;
  logic [31:0] seed_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
    end else begin
      seed_valid_q <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    seed_index_q <= seed_index;
    seed_data_q  <= seed_data;
  end

  // ==========================================================================
  // Initial delay to block, half-sample position and fraction
  // ==========================================================================

  // With n(0) = ID[31:15] + ID[14], the sum 2 F0 + n(0) is formed as
  // 24 (B0 + b) + (2 P0 + r + ID[14]) where ID[31:15] = 24 b + r. The rounding
  // bit thus joins the final add instead of needing an incrementer, and the
  // division by 24 is a division by three of ID[31:18], two stages long.

  // Division, quotient bits 13 to 7. Bits 13 and 12 only feed the remainder
  // because the block number wraps at 4096.
  logic [4:0]  quotient_high;
  logic [1:0]  remainder_high;
  logic [2:0]  step_high;

  always_comb begin
    remainder_high = 2'd0;
    quotient_high  = '0;
    for (int bit_index = 13; bit_index >= 7; bit_index--) begin
      step_high      = divide_step(remainder_high, seed_data_q[bit_index + 18]);
      remainder_high = step_high[1:0];
      if (bit_index <= 11) begin
        quotient_high[bit_index - 7] = step_high[2];
      end
    end
  end

  logic        convert1_valid;
  logic [4:0]  convert1_channel;
  logic [4:0]  convert1_quotient;
  logic [1:0]  convert1_remainder;
  logic [9:0]  convert1_whole;
  logic [14:0] convert1_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert1_valid <= 1'b0;
    end else begin
      convert1_valid <= seed_valid_q & ~seed_index_q[0];
    end
  end

  always_ff @(posedge clk) begin
    convert1_channel   <= seed_index_q[5:1];
    convert1_quotient  <= quotient_high;
    convert1_remainder <= remainder_high;
    convert1_whole     <= seed_data_q[24:15];
    convert1_fraction  <= seed_data_q[14:0];
  end

  // Division, quotient bits 6 to 0
  logic [6:0]  quotient_low;
  logic [1:0]  remainder_low;
  logic [2:0]  step_low;

  always_comb begin
    remainder_low = convert1_remainder;
    quotient_low  = '0;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      step_low                = divide_step(remainder_low, convert1_whole[bit_index + 3]);
      quotient_low[bit_index] = step_low[2];
      remainder_low           = step_low[1:0];
    end
  end

  logic        convert2_valid;
  logic [4:0]  convert2_channel;
  logic [11:0] convert2_block;
  logic [4:0]  convert2_half;
  logic [14:0] convert2_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert2_valid <= 1'b0;
    end else begin
      convert2_valid <= convert1_valid;
    end
  end

  always_ff @(posedge clk) begin
    convert2_channel  <= convert1_channel;
    convert2_block    <= {convert1_quotient, quotient_low};
    convert2_half     <= {remainder_low, convert1_whole[2:0]};
    convert2_fraction <= convert1_fraction;
  end

  // Offset by the bound frame, with the rounding bit as carry
  logic [5:0]  half_sum;
  logic        half_wrap;
  logic [11:0] block_sum;
  logic [11:0] block_sum_wrap;

  assign half_sum       = {1'b0, bound_frame.pos, 1'b0} + {1'b0, convert2_half} + 6'(convert2_fraction[14]);
  assign half_wrap      = half_sum >= 6'd24;
  assign block_sum      = bound_frame.block + convert2_block;
  assign block_sum_wrap = bound_frame.block + convert2_block + 12'd1;

  logic        convert3_valid;
  logic [4:0]  convert3_channel;
  logic [11:0] convert3_block;
  logic [4:0]  convert3_half;
  logic [14:0] convert3_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert3_valid <= 1'b0;
    end else begin
      convert3_valid <= convert2_valid;
    end
  end

  always_ff @(posedge clk) begin
    convert3_channel  <= convert2_channel;
    convert3_block    <= half_wrap ? block_sum_wrap : block_sum;
    convert3_half     <= half_wrap ? 5'(half_sum - 6'd24) : half_sum[4:0];
    convert3_fraction <= {~convert2_fraction[14], convert2_fraction[13:0]};
  end

  assign seed_done = convert3_valid & (convert3_channel == 5'(NUM_CHANNELS - 1));

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // A group steps in the cycle after it was copied into the U register, so
  // the clock gate enables come straight from flops and not from the accept.
  logic [NUM_GROUPS-1:0] step_pending;
  logic [NUM_GROUPS-1:0] position_shift;
  logic [NUM_GROUPS-1:0] slope_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= '0;
    end else begin
      step_pending <= group_taken ? NUM_GROUPS'(1) << group_index : '0;
    end
  end

  // Seeds enter a group at its last channel and shift down
  always_comb begin
    for (int group = 0; group < NUM_GROUPS; group++) begin
      position_shift[group] = convert3_valid & (convert3_channel[4:2] == 3'(group));
      slope_shift[group]    = seed_valid_q & seed_index_q[0] & (seed_index_q[5:3] == 3'(group));
    end
  end

  logic [11:0] block         [NUM_CHANNELS];
  logic [4:0]  half_position [NUM_CHANNELS];
  logic [19:0] fraction      [NUM_CHANNELS];
  logic [24:0] slope         [NUM_CHANNELS];
  logic [15:0] curve         [NUM_CHANNELS];

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : gen_group
    logic clk_position;
    logic clk_slope;
    logic clk_curve;

    tsu_clock_gate u_gate_position (
      .clk       (clk),
      .enable    (step_pending[group] | position_shift[group]),
      .scan_en   (scan_en),
      .clk_gated (clk_position)
    );

    tsu_clock_gate u_gate_slope (
      .clk       (clk),
      .enable    (step_pending[group] | slope_shift[group]),
      .scan_en   (scan_en),
      .clk_gated (clk_slope)
    );

    tsu_clock_gate u_gate_curve (
      .clk       (clk),
      .enable    (slope_shift[group]),
      .scan_en   (scan_en),
      .clk_gated (clk_curve)
    );

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : gen_channel
      localparam int CHANNEL = GROUP_SIZE * group + member;

      logic [11:0] block_q;
      logic [4:0]  half_q;
      logic [19:0] fraction_q;
      logic [24:0] slope_q;
      logic [15:0] curve_q;

      // Seed shift source
      logic [11:0] block_in;
      logic [4:0]  half_in;
      logic [19:0] fraction_in;
      logic [24:0] slope_in;
      logic [15:0] curve_in;

      if (member == GROUP_SIZE - 1) begin : gen_entry
        assign block_in    = convert3_block;
        assign half_in     = convert3_half;
        assign fraction_in = {convert3_fraction, 5'd0};
        assign slope_in    = {seed_data_q[31], seed_data_q[31:16], 8'd0};
        assign curve_in    = seed_data_q[15:0];
      end else begin : gen_shift
        assign block_in    = block[CHANNEL + 1];
        assign half_in     = half_position[CHANNEL + 1];
        assign fraction_in = fraction[CHANNEL + 1];
        assign slope_in    = slope[CHANNEL + 1];
        assign curve_in    = curve[CHANNEL + 1];
      end

      // Position step. Both outcomes of the fraction carry are formed from
      // the registers, so the carry only drives the final select.
      logic        carry;
      logic [19:0] fraction_next;
      logic [6:0]  wrap_plain;
      logic [6:0]  wrap_carry;
      logic [11:0] block_up;
      logic [11:0] block_down;
      logic [6:0]  wrap_next;
      logic [11:0] block_next;

      assign {carry, fraction_next} = {1'b0, fraction_q} + {1'b0, slope_q[19:0]};
      assign wrap_plain             = wrap_half(half_q, {slope_q[24], slope_q[24:20]});
      assign wrap_carry             = wrap_half(half_q, {slope_q[24], slope_q[24:20]} + 6'd1);
      assign block_up               = block_q + 12'd1;
      assign block_down             = block_q - 12'd1;
      assign wrap_next              = carry ? wrap_carry : wrap_plain;

      always_comb begin
        case (wrap_next[6:5])
          2'b01:   block_next = block_up;
          2'b10:   block_next = block_down;
          default: block_next = block_q;
        endcase
      end

      always_ff @(posedge clk_position) begin
        if (position_shift[group]) begin
          block_q    <= block_in;
          half_q     <= half_in;
          fraction_q <= fraction_in;
        end else begin
          block_q    <= block_next;
          half_q     <= wrap_next[4:0];
          fraction_q <= fraction_next;
        end
      end

      // Slope step
      always_ff @(posedge clk_slope) begin
        if (slope_shift[group]) begin
          slope_q <= slope_in;
        end else begin
          slope_q <= slope_q + {{9{curve_q[15]}}, curve_q};
        end
      end

      always_ff @(posedge clk_curve) begin
        curve_q <= curve_in;
      end

      assign block[CHANNEL]         = block_q;
      assign half_position[CHANNEL] = half_q;
      assign fraction[CHANNEL]      = fraction_q;
      assign slope[CHANNEL]         = slope_q;
      assign curve[CHANNEL]         = curve_q;
    end
  end

  // ==========================================================================
  // U register
  // ==========================================================================

  frame_t      capture_frame [GROUP_SIZE];
  logic [3:0]  capture_half;
  logic [3:0]  capture_bank  [GROUP_SIZE];
  logic [4:0]  capture_channel;
  logic [4:0]  bank_sum;

  always_comb begin
    for (int member = 0; member < GROUP_SIZE; member++) begin
      capture_channel              = {group_index, 2'(member)};
      capture_frame[member].block  = block[capture_channel];
      capture_frame[member].pos    = half_position[capture_channel][4:1];
      capture_half[member]         = half_position[capture_channel][0];
      bank_sum                     = {1'b0, BANK_OFFSET[capture_channel]} + {1'b0, capture_frame[member].pos};
      capture_bank[member]         = (bank_sum >= 5'(NUM_BANKS)) ? 4'(bank_sum - 5'(NUM_BANKS)) : bank_sum[3:0];
    end
  end

  assign group_taken = group_valid & (~u_valid | group_leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else if (group_taken) begin
      u_valid <= 1'b1;
    end else if (group_leave) begin
      u_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_taken) begin
      u_group <= group_index;
      u_slot  <= group_slot;
      u_frame <= capture_frame;
      u_half  <= capture_half;
      u_bank  <= capture_bank;
    end
  end

endmodule
