// ----------------------------------------------------------------------------
// tsu_bank.sv              Sample bank with its replay queue and ports
// ----------------------------------------------------------------------------

module tsu_bank
  import tsu_pkg::*;
  import tsu_bank_offset_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // Write broadcast
  input  logic         broadcast_valid,
  input  logic [2:0]   broadcast_word,
  input  frame_t       broadcast_frame,
  input  logic [127:0] broadcast_data,

  // Accepted offers from the hub, stage B
  input  offer_bus_t   offer_bus [2],
  input  logic [3:0]   hub_occupancy,

  // Result with its tag, end of stage R
  output logic         result_valid,
  output read_tag_t    result_tag,
  output logic [15:0]  result
);

  logic        port_enable;

  logic [3:0]  lane_match;
  logic [4:0]  match_channel;
  logic [31:0] match_data;
  logic        write_select;
  logic [8:0]  write_row;
  logic [31:0] write_data;

  logic [1:0]                    offer_valid;
  logic [1:0]                    offer_slot [2];
  logic [2:0]                    offer_group [2];
  bank_member_t [GROUP_SIZE-1:0] offer_member [2];

  logic [3:0]                    queue_occupancy;
  logic                          held;
  logic [GROUP_SIZE-1:0]         match [2];
  logic [1:0]                    hit;
  logic [2*GROUP_SIZE-1:0]       push_valid;
  logic [3:0]                    push_rank [2*GROUP_SIZE];
  read_req_t                     push_req [2*GROUP_SIZE];
  logic [2:0]                    first_count;
  logic [3:0]                    push_count;
  read_req_t                     first_req [2];
  read_req_t                     head_req;
  logic                          grant_valid;
  read_req_t                     grant_req;
  logic                          grant_select;

  logic        read_select;
  logic [8:0]  read_row;
  logic        read_half;

  logic        access_valid;
  read_tag_t   access_tag;
  logic        data_valid;
  read_tag_t   data_tag;
  logic        data_half;

  logic [31:0] read_data;
  logic [31:0] port0_read_unused;

  // --------------------------------------------------------------------------
  // Reset and port enable
  // --------------------------------------------------------------------------

  // The core's reset is released into each bank through a synchronizer of
  // its own, which sits with the bank, so that the release reaches the
  // bank's registers from beside them rather than across the die.
  logic        bank_rst_n;

  tsu_reset_sync u_bank_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (bank_rst_n)
  );


  // Port address, data and write-enable registers have no reset, and both
  // chip selects pass through this flop. A reset can then cut an access that
  // is already addressed but never moves its address or data.
  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      port_enable <= 1'b0;
    end
    else begin
      port_enable <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // Lane select. The offset table puts the four words of one cycle in four
  // different banks, so at most one lane matches.
  always_comb begin
    match_channel = '0;
    match_data    = '0;

    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] channel;
      logic [4:0] target;

      channel = {2'(lane), broadcast_word};
      target  = 5'(BANK_OFFSET[channel]) + 5'(broadcast_frame.pos);
      if (target >= 5'd12) begin
        target = target - 5'd12;
      end

      lane_match[lane] = broadcast_valid && target == 5'(BANK);
      if (lane_match[lane]) begin
        match_channel = match_channel | channel;
        match_data    = match_data | broadcast_data[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_select <= |lane_match;

    if (|lane_match) begin
      write_row  <= {match_channel, broadcast_frame.block[3:0]};
      write_data <= match_data;
    end
  end

  // --------------------------------------------------------------------------
  // Offer register, stage B
  // --------------------------------------------------------------------------

  // Each member's bank is compared before the register, so the queue stage
  // starts from one match bit a member. The fields follow the hub's
  // register, which holds them between offers, without a load enable.
  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      offer_valid <= 2'b00;
    end
    else begin
      offer_valid[0] <= offer_bus[0].valid;
      offer_valid[1] <= offer_bus[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 2; line++) begin
      offer_slot[line]  <= offer_bus[line].slot;
      offer_group[line] <= offer_bus[line].group;

      for (int member = 0; member < GROUP_SIZE; member++) begin
        offer_member[line][member].shared <= offer_bus[line].member[member].shared;
        offer_member[line][member].match <= offer_bus[line].member[member].bank == 4'(BANK);
        offer_member[line][member].half  <= offer_bus[line].member[member].half;
        offer_member[line][member].zero  <= offer_bus[line].member[member].zero;
        offer_member[line][member].late  <= offer_bus[line].member[member].late;
        offer_member[line][member].block <= offer_bus[line].member[member].block;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay queue and grant, stage Q
  // --------------------------------------------------------------------------

  // Requests of the registered offers, line 0 in channel order and then
  // line 1. Each rank is a one-hot count of the matching members ahead of
  // it in its own offer. A shared member of line 1 is not pushed: line 0's
  // request carries its slot and flags, and one grant serves both lines.
  always_comb begin
    first_count = 3'd0;

    for (int line = 0; line < 2; line++) begin
      logic [3:0] rank;

      rank = 4'b0001;

      for (int member = 0; member < GROUP_SIZE; member++) begin
        int port;

        port = GROUP_SIZE * line + member;

        match[line][member]         = offer_member[line][member].match & ~(line == 1 && offer_member[line][member].shared);
        push_valid[port]            = offer_valid[line] & match[line][member];
        push_rank[port]             = rank;
        push_req[port].tag.zero     = offer_member[line][member].zero;
        push_req[port].tag.late     = offer_member[line][member].late;
        push_req[port].tag.line     = 1'(line);
        push_req[port].tag.slot     = offer_slot[line];
        push_req[port].tag.channel  = {offer_group[line], 2'(member)};
        push_req[port].half         = offer_member[line][member].half;
        push_req[port].block        = offer_member[line][member].block;
        push_req[port].tag.shared      = line == 0 && offer_member[0][member].shared;
        push_req[port].tag.shared_slot = line == 0 ? offer_slot[1] : 2'd0;

        if (match[line][member]) begin
          rank = rank << 1;

          if (line == 0) begin
            first_count = first_count + 3'd1;
          end
        end
      end
    end
  end

  // First request of each offer, for a grant that bypasses an empty queue
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      first_req[line] = push_req[GROUP_SIZE * line + GROUP_SIZE - 1];

      for (int member = GROUP_SIZE - 2; member >= 0; member--) begin
        if (match[line][member]) begin
          first_req[line] = push_req[GROUP_SIZE * line + member];
        end
      end
    end
  end

  assign held   = queue_occupancy != 4'd0;
  assign hit[0] = offer_valid[0] & |match[0];
  assign hit[1] = offer_valid[1] & |match[1];

  // Every request is pushed, also the one that an empty queue grants at
  // once, which lands in a free entry.
  tsu_replay_queue u_replay_queue (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .bypass       (~held),
    .push_valid   (push_valid),
    .push_rank    (push_rank),
    .push_req     (push_req),
    .first_count  (first_count),
    .first_pushed (offer_valid[0]),
    .pop          (held),
    .head_req     (head_req),
    .push_count   (push_count)
  );

  // The hub's counter for this bank held the same value two cycles earlier
  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      queue_occupancy <= '0;
    end
    else begin
      queue_occupancy <= queue_occupancy + push_count - {3'd0, held | (push_valid != '0)};
    end
  end

  // Grant: head of the queue first, then the first new request
  assign grant_valid = held | hit[0] | hit[1];

  always_comb begin
    if (held) begin
      grant_req = head_req;
    end
    else if (hit[0]) begin
      grant_req = first_req[0];
    end
    else begin
      grant_req = first_req[1];
    end
  end

  // Zero reads, late ones included, get no chip select
  assign grant_select = grant_valid & ~grant_req.tag.zero;

  // Read port register
  always_ff @(posedge clk) begin
    read_select <= grant_select;

    if (grant_select) begin
      read_row  <= {grant_req.tag.channel, grant_req.block};
      read_half <= grant_req.half;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  tsu_sram_512x32 u_sram (
    .clk     (clk),
    .cs0     (write_select & port_enable),
    .we0     (1'b1),
    .addr0   (write_row),
    .wdata0  (write_data),
    .rdata0  (port0_read_unused),
    .cs1     (read_select & port_enable),
    .addr1   (read_row),
    .rdata1  (read_data),
    .scan_en (scan_en)
  );

  // --------------------------------------------------------------------------
  // Stage R, capture and tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (read_select) begin
      data_half <= read_half;
    end
  end

  // Read data arrives after the falling edge, so this register has half a
  // period and sits beside the macro. A zero read leaves it as it was, and
  // its tag keeps the stale word out of the crossbar. The other half is
  // taken only for a word that line 1 shares with a different half.
  always_ff @(posedge clk) begin
    if (data_valid && !data_tag.zero) begin
      result <= data_half ? read_data[31:16] : read_data[15:0];
    end

  end

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      access_valid <= grant_valid;
      data_valid   <= access_valid;
      result_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      access_tag <= grant_req.tag;
    end

    if (access_valid) begin
      data_tag <= access_tag;
    end

    if (data_valid) begin
      result_tag <= data_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy checks
  // --------------------------------------------------------------------------

  // The hub accepts offers against its own copy of this queue's occupancy,
  // two cycles ahead, and nothing returns from the bank. A copy that drifts
  // would overfill the queue or lose a read, so both are checked in every
  // cycle.
  hub_copy: assert property (@(posedge clk) disable iff (!bank_rst_n)
    queue_occupancy == $past(hub_occupancy, 2))
    else $error("bank %0d occupancy %0d, hub counter %0d two cycles earlier",
                BANK, queue_occupancy, $past(hub_occupancy, 2));

  queue_depth: assert property (@(posedge clk) disable iff (!bank_rst_n)
    5'(queue_occupancy) + 5'(push_count) - 5'(grant_valid) <= 5'(QUEUE_DEPTH))
    else $error("bank %0d queue pushed past %0d entries", BANK, QUEUE_DEPTH);

endmodule
