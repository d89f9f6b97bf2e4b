// ----------------------------------------------------------------------------
// tsu.sv                   Transpose and steering unit, top level
// ----------------------------------------------------------------------------

module tsu
  import tsu_pkg::*;
#(
  parameter int LINES = 2
) (
  // Lane 0
  input  logic         rx_clk0,
  input  logic [31:0]  lane0_data,
  input  logic         lane0_marker,
  input  logic         lane0_valid,

  // Lane 1
  input  logic         rx_clk1,
  input  logic [31:0]  lane1_data,
  input  logic         lane1_marker,
  input  logic         lane1_valid,

  // Lane 2
  input  logic         rx_clk2,
  input  logic [31:0]  lane2_data,
  input  logic         lane2_marker,
  input  logic         lane2_valid,

  // Lane 3
  input  logic         rx_clk3,
  input  logic [31:0]  lane3_data,
  input  logic         lane3_marker,
  input  logic         lane3_valid,

  // Output streams
  output logic [1:0]   fp_valid,
  output logic [1:0]   fp_last,
  output logic [511:0] fp_data,
  input  logic [1:0]   fp_ready,

  // Core clock and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst0_n,
  input  logic         rx_rst1_n,
  input  logic         rx_rst2_n,
  input  logic         rx_rst3_n,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks and core reset
  // ==========================================================================

  logic core_clk_root;
  logic rst_n;

  tsu_clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk_root)
  );

  tsu_reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // The banks take the core reset from a synchronizer of their own, whose
  // output reaches only the twelve banks' synchronizers. Through the core's
  // reset tree, with thousands of sinks, the release reached the far banks
  // a cycle late (run 030's global route).
  logic bank_rst_n;

  tsu_reset_sync u_bank_rst_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bank_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Lane receivers
  // ==========================================================================

  logic [3:0]   rx_clk_pin;
  logic [3:0]   rx_rst_pin_n;
  logic [31:0]  lane_data_pin [4];
  logic [3:0]   lane_marker_pin;
  logic [3:0]   lane_valid_pin;

  assign rx_clk_pin       = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_pin_n     = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign lane_data_pin[0] = lane0_data;
  assign lane_data_pin[1] = lane1_data;
  assign lane_data_pin[2] = lane2_data;
  assign lane_data_pin[3] = lane3_data;
  assign lane_marker_pin  = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};
  assign lane_valid_pin   = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  logic [3:0]   head_valid;
  logic [3:0]   head_gap;
  logic [3:0]   head_marker;
  logic [127:0] head_data;
  logic [3:0]   head_pop;
  logic [3:0]   lane_up;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    logic rx_clk_root;

    tsu_clock_mux u_rx_clk_mux (
      .clk_func (rx_clk_pin[lane]),
      .clk_scan (scan_clk),
      .select   (test_mode),
      .clk_out  (rx_clk_root)
    );

    tsu_lane_rx u_lane_rx (
      .rx_clk          (rx_clk_root),
      .rx_rst_n        (rx_rst_pin_n[lane]),
      .lane_data       (lane_data_pin[lane]),
      .lane_marker     (lane_marker_pin[lane]),
      .lane_valid      (lane_valid_pin[lane]),
      .core_clk        (core_clk_root),
      .core_rst_sync_n (rst_n),
      .test_mode       (test_mode),
      .pop             (head_pop[lane]),
      .head_valid      (head_valid[lane]),
      .head_gap        (head_gap[lane]),
      .head_marker     (head_marker[lane]),
      .head_data       (head_data[32*lane +: 32]),
      .lane_up         (lane_up[lane])
    );
  end

  // ==========================================================================
  // Deskew and write swizzle
  // ==========================================================================

  logic         release_valid;
  logic [2:0]   release_word;
  logic         release_marker;
  logic [127:0] release_data;
  logic         deskew_aligned;
  logic         deskew_align_lost;
  logic [3:0]   lane_overflow_event;
  logic         skew_error_event;
  logic         marker_error_event;
  logic         lane_reset_event;

  tsu_deskew u_deskew (
    .clk                 (core_clk_root),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head_gap            (head_gap),
    .head_marker         (head_marker),
    .head_data           (head_data),
    .lane_up             (lane_up),
    .pop                 (head_pop),
    .release_valid       (release_valid),
    .release_word        (release_word),
    .release_marker      (release_marker),
    .release_data        (release_data),
    .aligned             (deskew_aligned),
    .align_lost          (deskew_align_lost),
    .lane_overflow_event (lane_overflow_event),
    .skew_error_event    (skew_error_event),
    .marker_error_event  (marker_error_event),
    .lane_reset_event    (lane_reset_event)
  );

  logic         frame_preset_valid;
  logic [15:0]  frame_preset;
  logic         broadcast_valid;
  logic [2:0]   broadcast_word;
  frame_t       broadcast_frame;
  logic [127:0] broadcast_data;
  frame_t       frame_x;
  frame_t       frame_w;
  logic         marker_event;
  frame_t       marker_frame;
  logic         align_lost_event;
  logic         aligned;

  tsu_write_swizzle u_write_swizzle (
    .clk                (core_clk_root),
    .rst_n              (rst_n),
    .release_valid      (release_valid),
    .release_word       (release_word),
    .release_marker     (release_marker),
    .release_data       (release_data),
    .lane_aligned       (deskew_aligned),
    .lane_align_lost    (deskew_align_lost),
    .frame_preset_valid (frame_preset_valid),
    .frame_preset       (frame_preset),
    .broadcast_valid    (broadcast_valid),
    .broadcast_word     (broadcast_word),
    .broadcast_frame    (broadcast_frame),
    .broadcast_data     (broadcast_data),
    .frame_x            (frame_x),
    .frame_w            (frame_w),
    .marker_event       (marker_event),
    .marker_frame       (marker_frame),
    .align_lost_event   (align_lost_event),
    .aligned            (aligned)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  offer_bus_t   offer_bus_a  [2];
  offer_bus_t   offer_bus_c  [2];
  logic [3:0]   hub_occupancy [NUM_BANKS];
  logic [11:0]  result_valid;
  read_tag_t    result_tag   [NUM_BANKS];
  logic [15:0]  result       [NUM_BANKS];

  // Banks 0 to 5 take their offers from channel A, banks 6 to 11 from C
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    offer_bus_t offer_bus [2];

    assign offer_bus[0] = (bank < NUM_BANKS / 2) ? offer_bus_a[0] : offer_bus_c[0];
    assign offer_bus[1] = (bank < NUM_BANKS / 2) ? offer_bus_a[1] : offer_bus_c[1];

    tsu_bank #(
      .BANK (bank)
    ) u_bank (
      .clk             (core_clk_root),
      .rst_n           (bank_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .broadcast_valid (broadcast_valid),
      .broadcast_word  (broadcast_word),
      .broadcast_frame (broadcast_frame),
      .broadcast_data  (broadcast_data),
      .offer_bus       (offer_bus),
      .hub_occupancy   (hub_occupancy[bank]),
      .result_valid    (result_valid[bank]),
      .result_tag      (result_tag[bank]),
      .result          (result[bank])
    );
  end

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  logic             access_valid;
  logic             access_write;
  logic [9:0]       access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;

  tsu_cfg_port u_cfg_port (
    .clk          (core_clk_root),
    .rst_n        (rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  logic [LINES-1:0] line_start;
  logic [LINES-1:0] line_abort;
  logic [1:0]       line_profile     [LINES];
  logic [15:0]      line_count       [LINES];
  logic [2:0]       line_state       [LINES];
  logic [LINES-1:0] line_expired;
  logic [LINES-1:0] line_limit;
  frame_t           line_bound_frame [LINES];
  logic [15:0]      line_done        [LINES];
  logic [7:0]       line_latency     [LINES];
  logic [31:0]      line_hold        [LINES];
  logic [31:0]      line_conflict    [LINES];
  logic [31:0]      line_elapsed     [LINES];
  logic [LINES-1:0] line_late;
  logic [LINES-1:0] line_align_lost;
  logic [LINES-1:0] line_ended;
  logic [LINES-1:0] table_request;
  logic             table_write;
  logic [7:0]       table_addr;
  logic [31:0]      table_wdata;
  logic [LINES-1:0] table_done;
  logic [LINES-1:0] table_refused;
  logic [31:0]      table_rdata      [LINES];

  tsu_regs #(
    .LINES (LINES)
  ) u_regs (
    .clk                 (core_clk_root),
    .rst_n               (rst_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .frame_x             (frame_x),
    .aligned             (aligned),
    .marker_event        (marker_event),
    .marker_frame        (marker_frame),
    .lane_overflow_event (lane_overflow_event),
    .skew_error_event    (skew_error_event),
    .marker_error_event  (marker_error_event),
    .lane_reset_event    (lane_reset_event),
    .frame_preset_valid  (frame_preset_valid),
    .frame_preset        (frame_preset),
    .line_start          (line_start),
    .line_abort          (line_abort),
    .line_profile        (line_profile),
    .line_count          (line_count),
    .line_state          (line_state),
    .line_expired        (line_expired),
    .line_limit          (line_limit),
    .line_bound_frame    (line_bound_frame),
    .line_done           (line_done),
    .line_latency        (line_latency),
    .line_hold           (line_hold),
    .line_conflict       (line_conflict),
    .line_elapsed        (line_elapsed),
    .line_late           (line_late),
    .line_align_lost     (line_align_lost),
    .line_ended          (line_ended),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_refused       (table_refused),
    .table_rdata         (table_rdata)
  );

  // ==========================================================================
  // Receive lines
  // ==========================================================================

  logic [1:0]   offer_valid;
  logic [1:0]   offer_slot   [2];
  logic [2:0]   offer_group  [2];
  member_req_t  offer_member [2][GROUP_SIZE];
  logic [3:0]   offer_bank   [2][GROUP_SIZE];
  logic [2:0]   offer_count  [2][NUM_BANKS];
  logic [1:0]   next_ready;
  logic [2:0]   next_count   [2][NUM_BANKS];
  logic [1:0]   accept;
  logic [31:0]  write_enable [2][NUM_SLOTS];
  logic [15:0]  write_data   [2][NUM_CHANNELS];
  logic [1:0]   write_late;

  logic [1:0]   step_binding;
  logic [2:0]   step_group  [2];
  logic [15:0]  step_issued [2];
  logic [1:0]   step_calm;
  logic [1:0]   step_moving;
  logic [1:0]   step_ready;

  for (genvar line = 0; line < LINES; line++) begin : gen_line
    logic        busy;
    logic [1:0]  profile;
    frame_t      limit_frame;
    logic        seed_read;
    logic [7:0]  seed_addr;
    logic        seed_valid;
    logic [5:0]  seed_index;
    logic [31:0] seed_data;
    logic        seed_done;
    logic        group_valid;
    logic [2:0]  group_index;
    logic [1:0]  group_slot;
    logic        group_taken;
    logic        group_leave;
    logic        window_hold;
    logic        offer_stalled;
    logic        limit_hit;
    logic        u_valid;
    logic [2:0]  u_group;
    logic [1:0]  u_slot;
    frame_t      u_frame [GROUP_SIZE];
    logic [3:0]  u_half;
    logic [3:0]  u_bank  [GROUP_SIZE];
    logic        slot_free;
    logic [1:0]  slot_next;
    logic        slot_take;
    logic        beat1_done;
    logic        late_seen;

    tsu_coef_table u_coef_table (
      .clk           (core_clk_root),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .table_request (table_request[line]),
      .table_write   (table_write),
      .table_addr    (table_addr),
      .table_wdata   (table_wdata),
      .table_done    (table_done[line]),
      .table_refused (table_refused[line]),
      .table_rdata   (table_rdata[line]),
      .line_busy     (busy),
      .line_profile  (profile),
      .seed_read     (seed_read),
      .seed_addr     (seed_addr),
      .seed_valid    (seed_valid),
      .seed_index    (seed_index),
      .seed_data     (seed_data)
    );

    tsu_line_ctrl #(
      .LINE (line)
    ) u_line_ctrl (
      .clk              (core_clk_root),
      .rst_n            (rst_n),
      .start_request    (line_start[line]),
      .abort_request    (line_abort[line]),
      .config_profile   (line_profile[line]),
      .config_count     (line_count[line]),
      .state            (line_state[line]),
      .busy             (busy),
      .profile          (profile),
      .bound_frame      (line_bound_frame[line]),
      .limit_valid      (line_limit[line]),
      .limit_frame      (limit_frame),
      .expired          (line_expired[line]),
      .done_count       (line_done[line]),
      .latency_count    (line_latency[line]),
      .hold_count       (line_hold[line]),
      .conflict_count   (line_conflict[line]),
      .elapsed_count    (line_elapsed[line]),
      .flag_late        (line_late[line]),
      .flag_align_lost  (line_align_lost[line]),
      .flag_ended       (line_ended[line]),
      .frame_x          (frame_x),
      .marker_event     (marker_event),
      .marker_frame     (marker_frame),
      .align_lost_event (align_lost_event),
      .seed_read        (seed_read),
      .seed_addr        (seed_addr),
      .seed_done        (seed_done),
      .group_valid      (group_valid),
      .group_index      (group_index),
      .group_slot       (group_slot),
      .group_taken      (group_taken),
      .group_leave      (group_leave),
      .last_frame       (offer_member[line][GROUP_SIZE-1].frame),
      .window_hold      (window_hold),
      .offer_stalled    (offer_stalled),
      .limit_hit        (limit_hit),
      .slot_free        (slot_free),
      .slot_next        (slot_next),
      .slot_take        (slot_take),
      .beat1_done       (beat1_done),
      .late_seen        (late_seen),
      .output_stalled   (fp_valid[line] & ~fp_ready[line]),
      .step_binding     (step_binding[line]),
      .step_group       (step_group[line]),
      .step_issued      (step_issued[line]),
      .step_calm        (step_calm[line]),
      .step_moving      (step_moving[line]),
      .step_ready       (step_ready[line]),
      .other_binding    (step_binding[1 - line]),
      .other_group      (step_group[1 - line]),
      .other_issued     (step_issued[1 - line]),
      .other_calm       (step_calm[1 - line]),
      .other_moving     (step_moving[1 - line]),
      .other_ready      (step_ready[1 - line])
    );

    tsu_delay_accum u_delay_accum (
      .clk         (core_clk_root),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bound_frame (line_bound_frame[line]),
      .seed_valid  (seed_valid),
      .seed_index  (seed_index),
      .seed_data   (seed_data),
      .seed_done   (seed_done),
      .group_valid (group_valid),
      .group_index (group_index),
      .group_slot  (group_slot),
      .group_leave (group_leave),
      .group_taken (group_taken),
      .u_valid     (u_valid),
      .u_group     (u_group),
      .u_slot      (u_slot),
      .u_frame     (u_frame),
      .u_half      (u_half),
      .u_bank      (u_bank)
    );

    tsu_addr_map #(
      .LINE (line)
    ) u_addr_map (
      .clk           (core_clk_root),
      .rst_n         (rst_n),
      .u_valid       (u_valid),
      .u_group       (u_group),
      .u_slot        (u_slot),
      .u_frame       (u_frame),
      .u_half        (u_half),
      .u_bank        (u_bank),
      .group_leave   (group_leave),
      .frame_x       (frame_x),
      .frame_w       (frame_w),
      .limit_valid   (line_limit[line]),
      .limit_frame   (limit_frame),
      .expired       (line_expired[line]),
      .window_hold   (window_hold),
      .offer_stalled (offer_stalled),
      .limit_hit     (limit_hit),
      .offer_valid   (offer_valid[line]),
      .offer_slot    (offer_slot[line]),
      .offer_group   (offer_group[line]),
      .offer_member  (offer_member[line]),
      .offer_bank    (offer_bank[line]),
      .offer_count   (offer_count[line]),
      .next_ready    (next_ready[line]),
      .next_count    (next_count[line]),
      .accept        (accept[line])
    );

    tsu_assembly u_assembly (
      .clk          (core_clk_root),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable[line]),
      .write_data   (write_data[line]),
      .write_late   (write_late[line]),
      .slot_free    (slot_free),
      .slot_next    (slot_next),
      .slot_take    (slot_take),
      .beat1_done   (beat1_done),
      .late_seen    (late_seen),
      .fp_valid     (fp_valid[line]),
      .fp_last      (fp_last[line]),
      .fp_data      (fp_data[256*line +: 256]),
      .fp_ready     (fp_ready[line])
    );
  end

  // Line 1 stands idle with one line
  for (genvar line = LINES; line < 2; line++) begin : gen_no_line
    assign offer_valid[line] = 1'b0;
    assign offer_slot[line]  = '0;
    assign offer_group[line] = '0;
    assign next_ready[line]  = 1'b0;
    assign fp_valid[line]    = 1'b0;
    assign fp_last[line]     = 1'b0;
    assign fp_data[256*line +: 256] = '0;
    assign step_binding[line] = 1'b0;
    assign step_group[line]   = '0;
    assign step_issued[line]  = '0;
    assign step_calm[line]    = 1'b0;
    assign step_moving[line]  = 1'b0;
    assign step_ready[line]   = 1'b0;

    for (genvar index = 0; index < GROUP_SIZE; index++) begin : gen_request
      assign offer_member[line][index] = '0;
      assign offer_bank[line][index]   = '0;
    end

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_count
      assign offer_count[line][bank] = '0;
      assign next_count[line][bank]  = '0;
    end
  end

  // ==========================================================================
  // Hub: arbiter and read crossbar
  // ==========================================================================

  tsu_arbiter u_arbiter (
    .clk          (core_clk_root),
    .rst_n        (rst_n),
    .offer_valid  (offer_valid),
    .offer_slot   (offer_slot),
    .offer_group  (offer_group),
    .offer_member (offer_member),
    .offer_bank   (offer_bank),
    .offer_count  (offer_count),
    .next_ready   (next_ready),
    .next_count   (next_count),
    .accept       (accept),
    .offer_bus_a  (offer_bus_a),
    .offer_bus_c  (offer_bus_c),
    .occupancy    (hub_occupancy)
  );

  tsu_read_xbar u_read_xbar (
    .clk          (core_clk_root),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result       (result),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_late   (write_late)
  );

endmodule
