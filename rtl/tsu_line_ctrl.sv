// ----------------------------------------------------------------------------
// tsu_line_ctrl.sv         Line start, seeding, sequencing and counters
// ----------------------------------------------------------------------------

module tsu_line_ctrl
  import tsu_pkg::*;
#(
  parameter int LINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register file
  input  logic        start_request,
  input  logic        abort_request,
  input  logic [1:0]  config_profile,
  input  logic [15:0] config_count,
  output logic [2:0]  state,
  output logic        busy,
  output logic [1:0]  profile,
  output frame_t      bound_frame,
  output logic        limit_valid,
  output frame_t      limit_frame,
  output logic        expired,
  output logic [15:0] done_count,
  output logic [7:0]  latency_count,
  output logic [31:0] hold_count,
  output logic [31:0] conflict_count,
  output logic [31:0] elapsed_count,
  output logic        flag_late,
  output logic        flag_align_lost,
  output logic        flag_ended,

  // Write side
  input  frame_t      frame_x,
  input  logic        marker_event,
  input  frame_t      marker_frame,
  input  logic        align_lost_event,

  // Seeding
  output logic        seed_read,
  output logic [7:0]  seed_addr,
  input  logic        seed_done,

  // Group issue
  output logic        group_valid,
  output logic [2:0]  group_index,
  output logic [1:0]  group_slot,
  input  logic        group_taken,

  // Stage M
  input  logic        group_leave,
  input  frame_t      last_frame,
  input  logic        window_hold,
  input  logic        offer_stalled,
  input  logic        limit_hit,

  // Assembly
  input  logic        slot_free,
  input  logic [1:0]  slot_next,
  output logic        slot_take,
  input  logic        beat1_done,
  input  logic        late_seen,
  input  logic        output_stalled,

  // Step exchange with the other line
  output logic        step_binding,
  output logic [2:0]  step_group,
  output logic [15:0] step_issued,
  output logic        step_calm,
  output logic        step_moving,
  output logic        step_ready,
  input  logic        other_binding,
  input  logic [2:0]  other_group,
  input  logic [15:0] other_issued,
  input  logic        other_calm,
  input  logic        other_moving,
  input  logic        other_ready
);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    ARMED    = 3'd1,
    SEEDING  = 3'd2,
    RUNNING  = 3'd3,
    DRAINING = 3'd4
  } line_state_t;

  typedef enum logic [1:0] {
    REASON_ABORT      = 2'd0,
    REASON_ALIGN_LOST = 2'd1,
    REASON_ENDED      = 2'd2
  } limit_reason_t;

  localparam int                EXPIRE_LIMIT  = EXPIRE_AGE - 1;
  localparam int                EXPIRE_BLOCKS = EXPIRE_LIMIT / 12;
  localparam logic signed [4:0] EXPIRE_FAR    = 5'(EXPIRE_LIMIT - 12 * EXPIRE_BLOCKS);
  localparam logic signed [4:0] EXPIRE_NEAR   = 5'(EXPIRE_LIMIT - 12 * EXPIRE_BLOCKS - 12);

  // frame is EXPIRE_AGE or more frames behind reference
  function automatic logic is_expired(frame_t frame, frame_t reference);
    logic [11:0]       distance;
    logic signed [4:0] pos_distance;
    distance     = reference.block - frame.block;
    pos_distance = $signed({1'b0, reference.pos}) - $signed({1'b0, frame.pos});
    if (distance[11]) begin
      return 1'b0;
    end
    if (distance > 12'(EXPIRE_BLOCKS + 1)) begin
      return 1'b1;
    end
    if (distance == 12'(EXPIRE_BLOCKS + 1)) begin
      return pos_distance > EXPIRE_NEAR;
    end
    if (distance == 12'(EXPIRE_BLOCKS)) begin
      return pos_distance > EXPIRE_FAR;
    end
    return 1'b0;
  endfunction

  // The write side is a die width away, so its outputs are registered here
  // first. All of them take the same cycle, which keeps their order.
  frame_t        frame_x_q;
  logic          marker_event_q;
  frame_t        marker_frame_q;
  logic          align_lost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_x_q      <= '0;
      marker_event_q <= 1'b0;
      marker_frame_q <= '0;
      align_lost_q   <= 1'b0;
    end else begin
      frame_x_q      <= frame_x;
      marker_event_q <= marker_event;
      marker_frame_q <= marker_frame;
      align_lost_q   <= align_lost_event;
    end
  end

  line_state_t   state_q;
  logic [1:0]    profile_q;
  logic [15:0]   count_q;
  logic [15:0]   issued_q;
  logic [2:0]    group_q;
  logic [1:0]    slot_q;
  logic          abort_pending_q;
  logic [6:0]    seed_count_q;
  logic          seed_wait_q;
  frame_t        bound_frame_q;
  logic          limit_valid_q;
  frame_t        limit_frame_q;
  limit_reason_t limit_reason_q;
  logic          expired_q;
  logic          requested_q;
  logic          hold_q;
  logic          conflict_q;

  logic          bound;
  logic          start_accept;
  logic          binding;
  logic          seed_finish;
  logic          issue_finish;
  logic          drain_finish;
  logic          first_group;
  logic          first_update;
  logic          last_beat;
  frame_t        request_frame;

  assign bound        = (state_q == SEEDING) | (state_q == RUNNING) | (state_q == DRAINING);
  assign start_accept = start_request & (state_q == IDLE) & (config_count != 16'd0);
  assign binding      = marker_event_q & (state_q == ARMED);
  assign seed_finish  = (state_q == SEEDING) & seed_wait_q;
  assign issue_finish = (state_q == RUNNING) & (group_q == 3'd0) & ((issued_q == count_q) | abort_pending_q);
  assign drain_finish = (state_q == DRAINING) & (done_count == issued_q);
  assign first_group  = group_taken & (group_q == 3'd0);
  assign first_update = first_group & (issued_q == 16'd0);
  assign last_beat    = beat1_done & (state_q == DRAINING) & (done_count + 16'd1 == issued_q);

  // ==========================================================================
  // Line state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      profile_q       <= 2'd0;
      count_q         <= 16'd0;
      abort_pending_q <= 1'b0;
      bound_frame_q   <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_accept) begin
            state_q         <= ARMED;
            profile_q       <= config_profile;
            count_q         <= config_count;
            abort_pending_q <= 1'b0;
          end
        end
        ARMED: begin
          if (abort_request) begin
            state_q <= IDLE;
          end else if (binding) begin
            state_q       <= SEEDING;
            bound_frame_q <= marker_frame_q;
          end
        end
        SEEDING: begin
          if (abort_request) begin
            abort_pending_q <= 1'b1;
          end
          if (seed_finish) begin
            state_q <= (abort_request | abort_pending_q) ? DRAINING : RUNNING;
          end
        end
        RUNNING: begin
          if (abort_request) begin
            abort_pending_q <= 1'b1;
          end
          if (issue_finish) begin
            state_q <= DRAINING;
          end
        end
        DRAINING: begin
          if (drain_finish) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Seed reads. Lines started by one write finish seeding in one cycle and
  // run in step from then on (the arbiter's pair rule keeps them so).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count_q <= 7'd0;
      seed_wait_q  <= 1'b0;
    end else if (binding) begin
      seed_count_q <= 7'd0;
      seed_wait_q  <= 1'b0;
    end else if (state_q == SEEDING) begin
      if (seed_read) begin
        seed_count_q <= seed_count_q + 7'd1;
      end
      if (seed_done) begin
        seed_wait_q <= 1'b1;
      end
    end
  end

  assign seed_read = (state_q == SEEDING) & ~seed_count_q[6];
  assign seed_addr = {profile_q, seed_count_q[5:0]};

  // ==========================================================================
  // Step with the other line
  // ==========================================================================

  // Two running lines start their focal points in the same cycle, so that
  // they offer the same group together and the arbiter takes them as a
  // pair. A line at group 0 waits while the other line is in the middle of
  // a focal point and moving. It never waits for the other line to reach
  // its focal point, so a line that a slow consumer or the write side holds
  // back never sets the rate of the other.
  //
  // Neither line waits while either has had its output stalled or a group
  // held for its window within the last CALM_CYCLES, so that neither line
  // hangs on the other.
  //
  // Each line sees the other one cycle late. A line that has just reached
  // group 0 therefore waits one more cycle when the other is ready there,
  // and lines whose groups were equal in the last cycle are in step.
  //
  // Lines on different focal points can meet the same banks in every focal
  // point for a long time where their SLOPE is low. One line then moves one
  // focal point against the other: after a focal point in which its offers
  // were refused in SKIP_CONFLICTS cycles or more, it waits eight cycles
  // before the next, while the other goes on. Of lines bound to one marker
  // only the one more than MAX_LEAD focal points behind does this, so the
  // line ahead never gives up time to a line that was held back. Of lines
  // bound to different markers line 0 does it.
  localparam logic signed [15:0] MAX_LEAD       = 16'sd7;
  localparam int                 CALM_CYCLES    = 255;
  localparam int                 SKIP_CONFLICTS = 2;

  logic              start_wanted;
  logic              step_wait;
  logic [7:0]        calm_count;
  logic              same_marker_q;
  logic              binding_last_q;
  logic              other_binding_q;
  logic [2:0]        group_last_q;
  logic [2:0]        other_group_q;
  logic [15:0]       other_issued_q;
  logic              other_moving_q;
  logic              other_ready_q;
  logic              other_calm_q;
  logic signed [15:0] lead;
  logic              in_step;
  logic              behind;
  logic [2:0]        conflicts;
  logic [3:0]        skip_left;
  logic              skip;

  assign start_wanted = (state_q == RUNNING) & (group_q == 3'd0) & slot_free
                      & (issued_q != count_q) & ~abort_pending_q;

  // Cycles since this line's output was last stalled or its group held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calm_count <= 8'd0;
    end else if (output_stalled || hold_q) begin
      calm_count <= 8'd0;
    end else if (calm_count != 8'(CALM_CYCLES)) begin
      calm_count <= calm_count + 8'd1;
    end
  end

  assign step_binding = binding;
  assign step_group   = group_q;
  assign step_issued  = issued_q;
  assign step_moving  = (state_q == RUNNING) & (group_q != 3'd0) & ~hold_q;
  assign step_ready   = start_wanted;
  assign step_calm    = calm_count == 8'(CALM_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_marker_q   <= 1'b0;
      binding_last_q  <= 1'b0;
      other_binding_q <= 1'b0;
      group_last_q    <= 3'd0;
      other_group_q   <= 3'd0;
      other_issued_q  <= 16'd0;
      other_moving_q  <= 1'b0;
      other_ready_q   <= 1'b0;
      other_calm_q    <= 1'b0;
    end else begin
      binding_last_q  <= binding;
      other_binding_q <= other_binding;
      if (binding_last_q | other_binding_q) begin
        same_marker_q <= binding_last_q & other_binding_q;
      end
      group_last_q    <= group_q;
      other_group_q   <= other_group;
      other_issued_q  <= other_issued;
      other_moving_q  <= other_moving;
      other_ready_q   <= other_ready;
      other_calm_q    <= other_calm;
    end
  end

  assign lead    = $signed(issued_q - other_issued_q);
  assign in_step = group_last_q == other_group_q;

  // Conflicts in the focal point being issued, and the skip after it
  assign behind = same_marker_q ? (lead < -MAX_LEAD) : (LINE == 0);
  assign skip   = behind & (other_moving_q | other_ready_q)
                & (conflicts >= 3'(SKIP_CONFLICTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflicts <= 3'd0;
      skip_left <= 4'd0;
    end else begin
      if (group_taken && group_q == 3'd7) begin
        conflicts <= 3'd0;
        skip_left <= skip ? 4'd8 : 4'd0;
      end else begin
        if (conflict_q && conflicts != 3'd7) begin
          conflicts <= conflicts + 3'd1;
        end
        if (skip_left != 4'd0) begin
          skip_left <= skip_left - 4'd1;
        end
      end
    end
  end

  assign step_wait = (skip_left != 4'd0)
                   | (step_calm & other_calm_q & ~in_step
                      & (other_moving_q | (other_ready_q & (group_last_q != 3'd0))));

  // ==========================================================================
  // Focal points and groups
  // ==========================================================================

  assign group_valid = (state_q == RUNNING)
                     & ((group_q != 3'd0) | (start_wanted & ~step_wait));
  assign group_index = group_q;
  assign group_slot  = (group_q == 3'd0) ? slot_next : slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_q   <= 3'd0;
      issued_q  <= 16'd0;
      slot_q    <= 2'd0;
      slot_take <= 1'b0;
    end else begin
      slot_take <= first_group;
      if (start_accept) begin
        group_q  <= 3'd0;
        issued_q <= 16'd0;
      end else if (group_taken) begin
        group_q <= group_q + 3'd1;
        if (group_q == 3'd0) begin
          issued_q <= issued_q + 16'd1;
          slot_q   <= slot_next;
        end
      end
    end
  end

  // ==========================================================================
  // Limit and expiry
  // ==========================================================================

  assign request_frame = requested_q ? last_frame : bound_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_valid_q  <= 1'b0;
      limit_frame_q  <= '0;
      limit_reason_q <= REASON_ABORT;
      expired_q      <= 1'b0;
      requested_q    <= 1'b0;
    end else if (binding) begin
      limit_valid_q <= 1'b0;
      expired_q     <= 1'b0;
      requested_q   <= 1'b0;
    end else begin
      if (!limit_valid_q) begin
        if (bound && align_lost_q) begin
          limit_valid_q  <= 1'b1;
          limit_frame_q  <= frame_x_q;
          limit_reason_q <= REASON_ALIGN_LOST;
        end else if (bound && marker_event_q) begin
          limit_valid_q  <= 1'b1;
          limit_frame_q  <= marker_frame_q;
          limit_reason_q <= REASON_ENDED;
        end else if (abort_request && state_q != ARMED) begin
          limit_valid_q  <= 1'b1;
          limit_frame_q  <= frame_x_q;
          limit_reason_q <= REASON_ABORT;
        end
      end
      if (bound && is_expired(request_frame, frame_x_q)) begin
        expired_q <= 1'b1;
      end
      if (group_leave) begin
        requested_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Counters and flags
  // ==========================================================================

  logic first_update_q;
  logic latency_active;
  logic elapsed_active;

  // Counter inputs are registered to keep the accept off the counter paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_update_q  <= 1'b0;
      hold_q          <= 1'b0;
      conflict_q      <= 1'b0;
      flag_late       <= 1'b0;
      flag_align_lost <= 1'b0;
      flag_ended      <= 1'b0;
    end else begin
      first_update_q  <= first_update;
      hold_q          <= window_hold;
      conflict_q      <= offer_stalled;
      flag_late       <= late_seen;
      flag_align_lost <= limit_hit & (limit_reason_q == REASON_ALIGN_LOST);
      flag_ended      <= limit_hit & (limit_reason_q == REASON_ENDED);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count     <= 16'd0;
      latency_count  <= 8'd0;
      latency_active <= 1'b0;
      elapsed_count  <= 32'd0;
      elapsed_active <= 1'b0;
      hold_count     <= 32'd0;
      conflict_count <= 32'd0;
    end else if (start_accept) begin
      done_count     <= 16'd0;
      latency_count  <= 8'd0;
      latency_active <= 1'b0;
      elapsed_count  <= 32'd0;
      elapsed_active <= 1'b0;
      hold_count     <= 32'd0;
      conflict_count <= 32'd0;
    end else begin
      if (beat1_done) begin
        done_count <= done_count + 16'd1;
      end

      // Latency and elapsed time count inclusively from the first update,
      // which was one cycle before first_update_q
      if (first_update_q) begin
        latency_count  <= 8'd2;
        latency_active <= 1'b1;
        elapsed_count  <= 32'd2;
        elapsed_active <= 1'b1;
      end else begin
        if (latency_active) begin
          if (latency_count != 8'hff) begin
            latency_count <= latency_count + 8'd1;
          end
          if (beat1_done) begin
            latency_active <= 1'b0;
          end
        end
        if (elapsed_active) begin
          if (elapsed_count != 32'hffff_ffff) begin
            elapsed_count <= elapsed_count + 32'd1;
          end
          if (last_beat) begin
            elapsed_active <= 1'b0;
          end
        end
      end

      if (hold_q && hold_count != 32'hffff_ffff) begin
        hold_count <= hold_count + 32'd1;
      end
      if (conflict_q && conflict_count != 32'hffff_ffff) begin
        conflict_count <= conflict_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign state       = state_q;
  assign busy        = state_q != IDLE;
  assign profile     = profile_q;
  assign bound_frame = bound_frame_q;
  assign limit_valid = limit_valid_q;
  assign limit_frame = limit_frame_q;
  assign expired     = expired_q;

endmodule
