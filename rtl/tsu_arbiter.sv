// ----------------------------------------------------------------------------
// tsu_arbiter.sv           Joint accept and offer broadcast register
// ----------------------------------------------------------------------------

module tsu_arbiter
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  // Accepted offers to banks 0 to 5 (channel A) and 6 to 11 (channel C)
  output offer_bus_t  offer_bus_a [2],
  output offer_bus_t  offer_bus_c [2],

  // Counters, for the banks' occupancy check
  output logic [3:0]  occupancy [NUM_BANKS]
);

  localparam logic [3:0] DEPTH = 4'(QUEUE_DEPTH);

  logic [3:0]  room_both [NUM_BANKS];
  logic [3:0]  room_line [2][NUM_BANKS];
  logic        turn;

  logic [11:0] fit_both;
  logic [11:0] fit_line [2];
  logic        all_fit_both;
  logic [1:0]  all_fit_line;
  logic        turn_used;

  // --------------------------------------------------------------------------
  // Pairs and shared reads
  // --------------------------------------------------------------------------

  // The two offers form a pair when both M registers hold the same group,
  // so that member m of each line asks for the same channel. A member whose
  // bank, row (block mod 16), half, zero and LATE flags are equal on both
  // lines reads the same half-word: line 1's request rides on line 0's,
  // which takes one grant and returns its result to both lines. Line 1's counts then leave the shared
  // members out. A pair is accepted whole or not at all, so lines that run
  // in step stay in step and keep sharing their reads.

  logic                  paired;
  logic [GROUP_SIZE-1:0] share_now;
  logic [2:0]            share_now_count [NUM_BANKS];
  logic [2:0]            count_line1 [NUM_BANKS];

  assign paired = offer_valid[0] & offer_valid[1] & (offer_group[0] == offer_group[1]);

  always_comb begin
    for (int member = 0; member < GROUP_SIZE; member++) begin
      share_now[member]  = paired & (offer_member[0][member].zero == offer_member[1][member].zero)
                         & (offer_member[0][member].late == offer_member[1][member].late)
                         & (offer_bank[0][member] == offer_bank[1][member])
                         & (offer_member[0][member].frame.block[3:0] == offer_member[1][member].frame.block[3:0])
                         & (offer_member[0][member].half == offer_member[1][member].half);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      share_now_count[bank]  = 3'd0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        share_now_count[bank]  = share_now_count[bank]  + 3'(share_now[member]  & (offer_bank[1][member] == 4'(bank)));
      end
      count_line1[bank] = offer_count[1][bank] - share_now_count[bank];
    end
  end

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
  assign accept[0] = offer_valid[0] & (all_fit_both | (~paired & ~turn & all_fit_line[0]));
  assign accept[1] = offer_valid[1] & (all_fit_both | (~paired & turn & all_fit_line[1]));
  assign turn_used = offer_valid[0] & offer_valid[1] & ~all_fit_both & ~paired;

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
      // Shared members count only when a pair is kept, so a pair that has
      // just loaded sees a room short by its shared count for one cycle. The
      // room never exceeds the queue's, and the bench found no rate lost.
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        logic [2:0] kept_share;
        kept_share = (offer_valid[0] & offer_valid[1]) ? share_now_count[bank] : 3'd0;
        case (accept)
          2'b00:   room_both[bank] <= DEPTH - 4'(count_kept[0][bank]) - 4'(count_kept[1][bank]) + 4'(kept_share);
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
  // Occupancy counters
  // --------------------------------------------------------------------------

  // Each counter runs two cycles ahead of its bank's own queue occupancy.
  // A bank grants one read in every cycle in which its queue or its new
  // requests hold one, so the counter needs nothing back from the bank.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_count
    logic [1:0] hit;
    logic       held;
    logic [3:0] count_both;
    logic [3:0] next_occupancy [4];

    assign held   = occupancy[bank] != 4'd0;
    assign hit[0] = offer_count[0][bank] != 3'd0;
    assign hit[1] = count_line1[bank] != 3'd0;

    // Occupancy after the grant, for each value of accept
    assign count_both = 4'(offer_count[0][bank]) + 4'(count_line1[bank]);

    always_comb begin
      next_occupancy[0] = occupancy[bank] - {3'd0, held};
      next_occupancy[1] = occupancy[bank] + 4'(offer_count[0][bank]) - {3'd0, held | hit[0]};
      next_occupancy[2] = occupancy[bank] + 4'(count_line1[bank]) - {3'd0, held | hit[1]};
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
  end

  // --------------------------------------------------------------------------
  // Offer broadcast register
  // --------------------------------------------------------------------------

  // Only the valid bits wait for accept. The address maps' M registers hold
  // their fields between offers, so the fields are copied in every cycle.
  // Each channel gets its own copy (bus_a_* and bus_c_*), which the layout
  // places at that channel's mouth.
  logic [1:0]                     bus_a_valid;
  logic [1:0]                     bus_c_valid;
  logic [1:0]                     bus_a_slot [2];
  logic [1:0]                     bus_c_slot [2];
  logic [2:0]                     bus_a_group [2];
  logic [2:0]                     bus_c_group [2];
  offer_member_t [GROUP_SIZE-1:0] member_next [2];
  offer_member_t [GROUP_SIZE-1:0] bus_a_member [2];
  offer_member_t [GROUP_SIZE-1:0] bus_c_member [2];

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int member = 0; member < GROUP_SIZE; member++) begin
        member_next[line][member].shared = share_now[member];
        member_next[line][member].bank  = offer_bank[line][member];
        member_next[line][member].half  = offer_member[line][member].half;
        member_next[line][member].zero  = offer_member[line][member].zero;
        member_next[line][member].late  = offer_member[line][member].late;
        member_next[line][member].block = offer_member[line][member].frame.block[3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_a_valid <= 2'b00;
      bus_c_valid <= 2'b00;
    end
    else begin
      bus_a_valid <= accept;
      bus_c_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 2; line++) begin
      bus_a_slot[line]   <= offer_slot[line];
      bus_c_slot[line]   <= offer_slot[line];
      bus_a_group[line]  <= offer_group[line];
      bus_c_group[line]  <= offer_group[line];
      bus_a_member[line] <= member_next[line];
      bus_c_member[line] <= member_next[line];
    end
  end

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      offer_bus_a[line].valid  = bus_a_valid[line];
      offer_bus_a[line].slot   = bus_a_slot[line];
      offer_bus_a[line].group  = bus_a_group[line];
      offer_bus_a[line].member = bus_a_member[line];
      offer_bus_c[line].valid  = bus_c_valid[line];
      offer_bus_c[line].slot   = bus_c_slot[line];
      offer_bus_c[line].group  = bus_c_group[line];
      offer_bus_c[line].member = bus_c_member[line];
    end
  end

endmodule
