// ----------------------------------------------------------------------------
// tsu_arbiter.sv           Joint accept, bank grants and replay queues
// ----------------------------------------------------------------------------

module tsu_arbiter
  import tsu_pkg::*;
  import tsu_bank_offset_pkg::BANK_OFFSET;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Offers from the address maps
  input  logic [1:0]  offer_valid,
  input  logic [1:0]  offer_slot [2],
  input  logic [2:0]  offer_group [2],
  input  member_req_t offer_member [2][GROUP_SIZE],
  input  logic [3:0]  offer_bank [2][GROUP_SIZE],
  input  logic [2:0]  offer_count [2][NUM_BANKS],
  input  logic [1:0]  next_ready,
  input  logic [2:0]  next_count [2][NUM_BANKS],
  output logic [1:0]  accept,

  // Frame being written
  input  frame_t      frame_x,

  // Bank read ports
  output logic [11:0] grant_select,
  output logic [8:0]  grant_row [NUM_BANKS],
  output logic [11:0] grant_half,

  // Tags to the crossbar
  output logic [11:0] grant_valid,
  output read_tag_t   grant_tag [NUM_BANKS]
);

  localparam logic [3:0] DEPTH = 4'(QUEUE_DEPTH);

  logic [3:0]  occupancy [NUM_BANKS];
  logic [3:0]  room_both [NUM_BANKS];
  logic [3:0]  room_line [2][NUM_BANKS];
  logic        turn;
  read_req_t   offer_req [2][GROUP_SIZE];
  read_req_t   grant_req [NUM_BANKS];

  logic [11:0] fit_both;
  logic [11:0] fit_line [2];
  logic        all_fit_both;
  logic [1:0]  all_fit_line;
  logic        turn_used;
  logic [3:0]  order [2][GROUP_SIZE];

  // --------------------------------------------------------------------------
  // Joint accept
  // --------------------------------------------------------------------------

  // The rooms are registered one cycle early from next_count, so that the
  // loop from occupancy to accept holds only these compares.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fit_both[bank]    = occupancy[bank] <= room_both[bank];
      fit_line[0][bank] = occupancy[bank] <= room_line[0][bank];
      fit_line[1][bank] = occupancy[bank] <= room_line[1][bank];
    end
  end

  assign all_fit_both    = &fit_both;
  assign all_fit_line[0] = &fit_line[0];
  assign all_fit_line[1] = &fit_line[1];

  // A line that offers alone sees room_both equal to its own room, so the
  // turn only decides between two offers
  assign accept[0] = offer_valid[0] & (all_fit_both | (~turn & all_fit_line[0]));
  assign accept[1] = offer_valid[1] & (all_fit_both | (turn & all_fit_line[1]));
  assign turn_used = offer_valid[0] & offer_valid[1] & ~all_fit_both;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end
    else if (turn_used && accept != 2'b00) begin
      turn <= ~turn;
    end
  end

  // --------------------------------------------------------------------------
  // Rooms for the next offers
  // --------------------------------------------------------------------------

  // Each M register either loads the group from U, empties, or holds. The
  // count it will hold is ready for both values of accept, and accept only
  // selects.
  logic [2:0] count_taken [2][NUM_BANKS];
  logic [2:0] count_kept [2][NUM_BANKS];

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        count_taken[line][bank] = next_ready[line] ? next_count[line][bank] : 3'd0;
        count_kept[line][bank]  = offer_valid[line] ? offer_count[line][bank] : count_taken[line][bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        room_both[bank]    <= DEPTH;
        room_line[0][bank] <= DEPTH;
        room_line[1][bank] <= DEPTH;
      end
    end
    else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        case (accept)
          2'b00:   room_both[bank] <= DEPTH - 4'(count_kept[0][bank]) - 4'(count_kept[1][bank]);
          2'b01:   room_both[bank] <= DEPTH - 4'(count_taken[0][bank]) - 4'(count_kept[1][bank]);
          2'b10:   room_both[bank] <= DEPTH - 4'(count_kept[0][bank]) - 4'(count_taken[1][bank]);
          default: room_both[bank] <= DEPTH - 4'(count_taken[0][bank]) - 4'(count_taken[1][bank]);
        endcase

        for (int line = 0; line < 2; line++) begin
          room_line[line][bank] <= DEPTH - 4'(accept[line] ? count_taken[line][bank] : count_kept[line][bank]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank grants and queues
  // --------------------------------------------------------------------------

  // Requests rebuilt from the offers
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int member = 0; member < GROUP_SIZE; member++) begin
        offer_req[line][member].zero    = offer_member[line][member].zero;
        offer_req[line][member].late    = offer_member[line][member].late;
        offer_req[line][member].line    = 1'(line);
        offer_req[line][member].slot    = offer_slot[line];
        offer_req[line][member].channel = {offer_group[line], 2'(member)};
        offer_req[line][member].half    = offer_member[line][member].half;
        offer_req[line][member].block   = offer_member[line][member].frame.block;
      end
    end
  end

  // Order of each request among those of its offer to the same bank, as a
  // one-hot count of the requests ahead. It needs no bank decode, so it is
  // formed once for all banks and in parallel with the decode.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int member = 0; member < GROUP_SIZE; member++) begin
        order[line][member] = 4'b0001;

        for (int other = 0; other < member; other++) begin
          if (offer_bank[line][other] == offer_bank[line][member]) begin
            order[line][member] = order[line][member] << 1;
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_queue
    logic [GROUP_SIZE-1:0]   match [2];
    logic [1:0]              hit;
    logic                    held;
    logic                    empty;
    read_req_t               first_req [2];
    read_req_t               head_req;
    logic [3:0]              count_both;
    logic [3:0]              next_occupancy [4];
    logic [2*GROUP_SIZE-1:0] push_valid;
    logic [3:0]              push_rank [2*GROUP_SIZE];
    read_req_t               push_req [2*GROUP_SIZE];

    // Requests of each offer to this bank
    always_comb begin
      for (int line = 0; line < 2; line++) begin
        for (int member = 0; member < GROUP_SIZE; member++) begin
          match[line][member] = offer_bank[line][member] == 4'(bank);
        end
      end
    end

    // First request of each offer, for a grant that bypasses an empty queue
    always_comb begin
      for (int line = 0; line < 2; line++) begin
        first_req[line] = offer_req[line][GROUP_SIZE-1];

        for (int member = GROUP_SIZE - 2; member >= 0; member--) begin
          if (match[line][member]) begin
            first_req[line] = offer_req[line][member];
          end
        end
      end
    end

    assign held   = occupancy[bank] != 4'd0;
    assign empty  = ~held;
    assign hit[0] = offer_count[0][bank] != 3'd0;
    assign hit[1] = offer_count[1][bank] != 3'd0;

    // Every accepted request is pushed, also the one that an empty queue
    // grants at once, which lands in a free entry.
    always_comb begin
      for (int member = 0; member < GROUP_SIZE; member++) begin
        push_req[member]                = offer_req[0][member];
        push_req[GROUP_SIZE + member]   = offer_req[1][member];
        push_rank[member]               = order[0][member];
        push_rank[GROUP_SIZE + member]  = order[1][member];
        push_valid[member]              = accept[0] & match[0][member];
        push_valid[GROUP_SIZE + member] = accept[1] & match[1][member];
      end
    end

    // Occupancy after the grant, for each value of accept
    assign count_both = 4'(offer_count[0][bank]) + 4'(offer_count[1][bank]);

    always_comb begin
      next_occupancy[0] = occupancy[bank] - {3'd0, held};
      next_occupancy[1] = occupancy[bank] + 4'(offer_count[0][bank]) - {3'd0, held | hit[0]};
      next_occupancy[2] = occupancy[bank] + 4'(offer_count[1][bank]) - {3'd0, held | hit[1]};
      next_occupancy[3] = occupancy[bank] + count_both - {3'd0, held | hit[0] | hit[1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupancy[bank] <= '0;
      end
      else begin
        occupancy[bank] <= next_occupancy[accept];
      end
    end

    tsu_replay_queue u_replay_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .bypass       (empty),
      .push_valid   (push_valid),
      .push_rank    (push_rank),
      .push_req     (push_req),
      .first_count  (offer_count[0][bank]),
      .first_pushed (accept[0]),
      .pop          (held),
      .head_req     (head_req)
    );

    // Grant register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_valid[bank] <= 1'b0;
      end
      else begin
        grant_valid[bank] <= held | (accept[0] & hit[0]) | (accept[1] & hit[1]);
      end
    end

    always_ff @(posedge clk) begin
      if (held) begin
        grant_req[bank] <= head_req;
      end
      else if (accept[0] && hit[0]) begin
        grant_req[bank] <= first_req[0];
      end
      else begin
        grant_req[bank] <= first_req[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age re-check and bank read ports, stage P
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_grant
    logic [4:0]        pos_sum;
    logic [3:0]        grant_pos;
    logic [11:0]       block_age;
    logic signed [4:0] pos_age;
    logic              block_old;
    logic              late_now;

    // Position of the granted frame, from bank = (h(c) + pos) mod 12
    assign pos_sum   = 5'(bank) + 5'(NUM_BANKS) - 5'(BANK_OFFSET[grant_req[bank].channel]);
    assign grant_pos = (pos_sum >= 5'(NUM_BANKS)) ? 4'(pos_sum - 5'(NUM_BANKS)) : pos_sum[3:0];

    // With age = 12 x block difference + pos difference, an age above 188
    // frames needs the pos difference only at block differences 15 and 16.
    // Negative block differences are newer frames and never late.
    assign block_age = frame_x.block - grant_req[bank].block;
    assign pos_age   = 5'(frame_x.pos) - 5'(grant_pos);
    assign block_old = !block_age[11] && block_age >= 12'd17;

    always_comb begin
      if (block_old) begin
        late_now = 1'b1;
      end
      else if (block_age == 12'd16) begin
        late_now = pos_age >= -5'sd3;
      end
      else if (block_age == 12'd15) begin
        late_now = pos_age >= 5'sd9;
      end
      else begin
        late_now = 1'b0;
      end
    end

    // Read port
    assign grant_select[bank] = grant_valid[bank] & ~grant_req[bank].zero & ~late_now;
    assign grant_row[bank]    = {grant_req[bank].channel, grant_req[bank].block[3:0]};
    assign grant_half[bank]   = grant_req[bank].half;

    // Tag
    assign grant_tag[bank].zero    = grant_req[bank].zero;
    assign grant_tag[bank].late    = grant_req[bank].zero ? grant_req[bank].late : late_now;
    assign grant_tag[bank].line    = grant_req[bank].line;
    assign grant_tag[bank].slot    = grant_req[bank].slot;
    assign grant_tag[bank].channel = grant_req[bank].channel;
  end

endmodule
