// ----------------------------------------------------------------------------
// tsu_addr_map.sv          Read-window checks and request register
// ----------------------------------------------------------------------------

module tsu_addr_map
  import tsu_pkg::*;
#(
  parameter int LINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // U register
  input  logic        u_valid,
  input  logic [2:0]  u_group,
  input  logic [1:0]  u_slot,
  input  frame_t      u_frame [GROUP_SIZE],
  input  logic [3:0]  u_half,
  input  logic [3:0]  u_bank  [GROUP_SIZE],
  output logic        group_leave,

  // Window
  input  frame_t      frame_x,
  input  frame_t      frame_w,
  input  logic        limit_valid,
  input  frame_t      limit_frame,
  input  logic        expired,
  output logic        window_hold,
  output logic        offer_stalled,
  output logic        limit_hit,

  // Offer to the arbiter
  output logic        offer_valid,
  output logic [1:0]  offer_slot,
  output logic [2:0]  offer_group,
  output member_req_t offer_member [GROUP_SIZE],
  output logic [3:0]  offer_bank   [GROUP_SIZE],
  output logic [2:0]  offer_count  [NUM_BANKS],
  output logic        next_ready,
  output logic [2:0]  next_count   [NUM_BANKS],
  input  logic        accept
);

  // An age of LATE_AGE frames splits into whole blocks and a position margin
  localparam int                LATE_BLOCKS = LATE_AGE / 12;
  localparam logic signed [4:0] LATE_FAR    = 5'(LATE_AGE - 12 * LATE_BLOCKS);
  localparam logic signed [4:0] LATE_NEAR   = 5'(LATE_AGE - 12 * LATE_BLOCKS - 12);

  // frame is newer than reference
  function automatic logic is_newer(frame_t frame, frame_t reference);
    logic [11:0] distance;
    distance = reference.block - frame.block;
    return distance[11] | ((distance == 12'd0) & (frame.pos > reference.pos));
  endfunction

  // frame is at or after reference
  function automatic logic is_at_or_after(frame_t frame, frame_t reference);
    logic [11:0] distance;
    distance = frame.block - reference.block;
    return (~distance[11] & (distance != 12'd0)) | ((distance == 12'd0) & (frame.pos >= reference.pos));
  endfunction

  // frame is more than LATE_AGE frames behind reference
  function automatic logic is_late(frame_t frame, frame_t reference);
    logic [11:0]       distance;
    logic signed [4:0] pos_distance;
    distance     = reference.block - frame.block;
    pos_distance = $signed({1'b0, reference.pos}) - $signed({1'b0, frame.pos});
    if (distance[11]) begin
      return 1'b0;
    end
    if (distance > 12'(LATE_BLOCKS + 1)) begin
      return 1'b1;
    end
    if (distance == 12'(LATE_BLOCKS + 1)) begin
      return pos_distance > LATE_NEAR;
    end
    if (distance == 12'(LATE_BLOCKS)) begin
      return pos_distance > LATE_FAR;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Checks on the U register
  // ==========================================================================

  // X and W come from the west strip, a die width away, so they are
  // registered here first. The cycle of age is safe: a hold only lasts a
  // cycle longer, and LATE_AGE leaves two frame steps for the twelve cycles
  // at most from this register to the SRAM read.
  frame_t frame_x_q;
  frame_t frame_w_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_x_q <= '0;
      frame_w_q <= '0;
    end else begin
      frame_x_q <= frame_x;
      frame_w_q <= frame_w;
    end
  end

  logic [GROUP_SIZE-1:0] member_zero;
  logic [GROUP_SIZE-1:0] member_late;
  logic [GROUP_SIZE-1:0] member_limit;
  logic [GROUP_SIZE-1:0] member_hold;
  logic [GROUP_SIZE-1:0] beyond_limit;
  logic [GROUP_SIZE-1:0] too_old;
  logic [GROUP_SIZE-1:0] not_written;

  always_comb begin
    for (int member = 0; member < GROUP_SIZE; member++) begin
      beyond_limit[member] = limit_valid & is_at_or_after(u_frame[member], limit_frame);
      too_old[member]      = is_late(u_frame[member], frame_x_q);
      not_written[member]  = is_newer(u_frame[member], frame_w_q);
      member_limit[member] = ~expired & beyond_limit[member];
      member_late[member]  = expired | (~beyond_limit[member] & too_old[member]);
      member_zero[member]  = expired | beyond_limit[member] | too_old[member];
      member_hold[member]  = ~member_zero[member] & not_written[member];
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      next_count[bank] = 3'd0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        next_count[bank] = next_count[bank] + 3'(u_valid & (u_bank[member] == 4'(bank)));
      end
    end
  end

  assign next_ready    = u_valid & ~|member_hold;
  assign window_hold   = u_valid & |member_hold;
  assign group_leave   = next_ready & (accept | ~offer_valid);
  assign offer_stalled = offer_valid & ~accept;
  assign limit_hit     = group_leave & |member_limit;

  // ==========================================================================
  // M register
  // ==========================================================================

  // Slot and group number are registered once for the four members, and
  // the banks add the line and member index as constants. Every offer bit
  // crosses the hub to the offer broadcast register, so each flop left out
  // here is a net less there.
  member_req_t next_member [GROUP_SIZE];

  always_comb begin
    for (int member = 0; member < GROUP_SIZE; member++) begin
      next_member[member].zero  = member_zero[member];
      next_member[member].late  = member_late[member];
      next_member[member].half  = u_half[member];
      next_member[member].frame = u_frame[member];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid  <= 1'b0;
      offer_slot   <= '0;
      offer_group  <= '0;
      offer_member <= '{default: '0};
      offer_bank   <= '{default: '0};
      offer_count  <= '{default: '0};
    end else if (group_leave) begin
      offer_valid  <= 1'b1;
      offer_slot   <= u_slot;
      offer_group  <= u_group;
      offer_member <= next_member;
      offer_bank   <= u_bank;
      offer_count  <= next_count;
    end else if (accept) begin
      offer_valid  <= 1'b0;
    end
  end

endmodule
