-- ----------------------------------------------------------------------------
-- tsu_pipeline.m           Read arbitration pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- Left out: twelve banks, queues of eight, three slots and eight groups of
-- four (two banks, queues of four, two slots and two groups of two here). The
-- age limit, LATE, LIMIT, EXPIRED and ALIGN_LOST are not modelled, because
-- zero and late reads take the path of normal reads through the hub and the
-- bank. Data values are replaced by the identity of each read, and a line 1
-- member reads the sample of line 0's member when its same bit is set.

const
  LINES           : 2;
  BANKS           : 2;
  -- A pair of groups that both send every member to one bank fits only an
  -- empty queue of twice the group size, as eight fits two groups of four.
  QUEUE_DEPTH     : 4;
  SLOTS           : 1;
  GROUPS          : 2;
  GROUP_SIZE      : 2;
  CHANNELS        : 4;
  BEATS           : 2;
  BEAT_SIZE       : 2;

  -- Read-port register to slot write, cut from four cycles (R twice, X, W)
  -- to two to keep the run short
  DELAY           : 2;

  -- Longest wait of an offer in M, in cycles. A limit of two fails, because
  -- a line that arrives on its turn can pass one that already waits.
  WAIT_LIMIT      : 3;

  -- Longest run of cycles in which a line may wait for the other under the
  -- step rule. It is one here, the other line's last group, because with
  -- one slot the other's M register is empty when its group 0 leaves U and
  -- a line that was past group 0 in the previous cycle has no free slot.
  STEP_WAIT_LIMIT : 1;

  -- Set only by the fault runs. The first must end in a queue overflow, the
  -- second in a hub counter that differs from its bank. In the third a
  -- shared member of line 1 is also pushed, in the fourth the turn may split
  -- a pair, and in the fifth a line also waits for a line that is held or
  -- has no free slot. The sixth brings back the earlier wait of a line that
  -- is one focal point ahead of the other.
  PER_LINE_ACCEPT      : false;
  HUB_COUNTS_TURN_ONLY : false;
  SHARED_ALSO_PUSHED   : false;
  PAIR_SPLIT           : false;
  STEP_NO_EXCEPTIONS   : false;
  STEP_WAITS_AHEAD     : false;

type
  line_t    : 0..LINES-1;
  bank_t    : scalarset(BANKS);
  focal_t   : 0..SLOTS-1;
  held_t    : 0..SLOTS;
  group_t   : 0..GROUPS-1;
  beat_t    : 0..BEATS-1;
  beat_member_t : 0..BEAT_SIZE-1;
  member_t  : 0..GROUP_SIZE-1;
  channel_t : 0..CHANNELS-1;
  entry_t   : 0..QUEUE_DEPTH-1;
  stage_t   : 0..DELAY-1;
  count_t   : 0..LINES*GROUP_SIZE;
  age_t     : 0..SLOTS*CHANNELS-1;
  wait_t    : 0..WAIT_LIMIT;
  member_flags_t : array [member_t] of boolean;
  step_wait_t : 0..STEP_WAIT_LIMIT;

  -- Issued focal points of line 0 less those of line 1. A lead that reaches
  -- either end stays there, as it stands for any larger lead. Only a cover
  -- and the ahead fault read it. The fault needs a lead of two that steps
  -- back to one, because with one slot a line is one ahead with a free slot
  -- while the other moves or is ready only after that step.
  lead_t    : -3..3;

  -- Occupancy as counted, which a fault run can take past the depth
  fill_t    : 0..QUEUE_DEPTH+2*LINES*GROUP_SIZE;

  -- A focal point is named by its place behind the oldest one of its line,
  -- which is also its assembly slot, so the model holds no sequence number.
  -- A shared read of line 0 also carries line 1's slot (rider).
  request_t : record
    line        : line_t;
    focal       : focal_t;
    channel     : channel_t;
    rider       : boolean;
    rider_focal : focal_t;
  end;

  -- U, M and accepted offer registers of a line. same is chosen for each
  -- focal point of line 1 only, shared and rider_focal are set on the
  -- broadcast.
  group_register_t : record
    valid       : boolean;
    focal       : focal_t;
    group       : group_t;
    bank        : array [member_t] of bank_t;
    same        : boolean;
    shared      : member_flags_t;
    rider_focal : focal_t;
  end;

  -- Offer register at a bank, one per line, holding that bank's members
  bank_offer_t : record
    valid       : boolean;
    focal       : focal_t;
    group       : group_t;
    member      : member_flags_t;
    shared      : member_flags_t;
    rider_focal : focal_t;
  end;

  queue_t : record
    occupancy : fill_t;
    entry     : array [entry_t] of request_t;
  end;

  tag_t : record
    valid   : boolean;
    request : request_t;
  end;

  line_unit_t : record
    update : group_register_t;
    offer  : group_register_t;
    wait   : wait_t;
    held   : held_t;
    filled : array [focal_t] of array [channel_t] of boolean;
    beat   : beat_t;

    -- Line controller copies of the previous cycle
    wanted     : boolean;
    was_held   : boolean;
    next_group : group_t;
    step_wait  : step_wait_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  line_unit  : array [line_t] of line_unit_t;

  -- Step rule
  same_marker : boolean;
  lead        : lead_t;

  -- Hub
  hub_count  : array [bank_t] of fill_t;
  turn       : line_t;
  broadcast  : array [line_t] of group_register_t;

  -- Banks
  bank_offer : array [bank_t] of array [line_t] of bank_offer_t;
  queue      : array [bank_t] of queue_t;
  delay      : array [stage_t] of array [bank_t] of tag_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function channel_of(group : group_t; member : member_t) : channel_t;
begin
  return group * GROUP_SIZE + member;
end;

function offer_count(line : line_t; bank : bank_t) : count_t;
var count : count_t;
begin
  count := 0;
  if line_unit[line].offer.valid then
    for member : member_t do
      if line_unit[line].offer.bank[member] = bank then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function line_fits(line : line_t) : boolean;
begin
  return forall bank : bank_t do
    hub_count[bank] + offer_count(line, bank) <= QUEUE_DEPTH
  end;
end;

-- Pairs and shared members
function paired() : boolean;
begin
  return line_unit[0].offer.valid & line_unit[1].offer.valid &
         line_unit[0].offer.group = line_unit[1].offer.group;
end;

function shared(member : member_t) : boolean;
begin
  return paired() &
         line_unit[0].offer.bank[member] = line_unit[1].offer.bank[member] &
         line_unit[1].offer.same;
end;

function shared_count(bank : bank_t) : count_t;
var count : count_t;
begin
  count := 0;
  for member : member_t do
    if shared(member) & line_unit[1].offer.bank[member] = bank then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Line 1's members that take a queue entry
function line1_count(bank : bank_t) : count_t;
begin
  return offer_count(1, bank) - shared_count(bank);
end;

-- The room of a pair counts its shared members only when both offers were
-- refused in the previous cycle, as the room registers are loaded one cycle
-- ahead.
function both_fit() : boolean;
begin
  return forall bank : bank_t do
    hub_count[bank] + offer_count(0, bank) + offer_count(1, bank)
      <= QUEUE_DEPTH +
         (line_unit[0].wait > 0 & line_unit[1].wait > 0 ?
          shared_count(bank) : 0)
  end;
end;

-- Joint accept of the two M registers, without the turn update
function accepts(line : line_t) : boolean;
begin
  if !line_unit[line].offer.valid then
    return false;
  end;
  if PER_LINE_ACCEPT & paired() then
    return line_fits(0) & line_fits(1);
  end;
  if PER_LINE_ACCEPT | !line_unit[1 - line].offer.valid then
    return line_fits(line);
  end;
  if both_fit() then
    return true;
  end;
  if paired() & !PAIR_SPLIT then
    return false;
  end;
  return turn = line & line_fits(line);
end;

-- A bank grants one read in every cycle in which its queue or the arriving
-- members hold one, so the hub counts with the same rule.
function after_grant(occupancy : fill_t; arriving : count_t) : fill_t;
begin
  if occupancy + arriving = 0 then
    return 0;
  end;
  return occupancy + arriving - 1;
end;

-- A shared member of line 1 rides on line 0's request and is not pushed
function broadcast_member(line : line_t; bank : bank_t;
                          member : member_t) : boolean;
begin
  return broadcast[line].valid & broadcast[line].bank[member] = bank &
         !(line = 1 & broadcast[1].shared[member] & !SHARED_ALSO_PUSHED);
end;

function broadcast_count(line : line_t; bank : bank_t) : count_t;
var count : count_t;
begin
  count := 0;
  for member : member_t do
    if broadcast_member(line, bank, member) then
      count := count + 1;
    end;
  end;
  return count;
end;

function bank_offer_count(bank : bank_t; line : line_t) : count_t;
var count : count_t;
begin
  count := 0;
  if bank_offer[bank][line].valid then
    for member : member_t do
      if bank_offer[bank][line].member[member] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Occupancy of a bank once the members at the bank and on the broadcast
-- have been pushed, two cycles from now
function occupancy_ahead(bank : bank_t) : fill_t;
var occupancy : fill_t;
begin
  occupancy := after_grant(queue[bank].occupancy,
                           bank_offer_count(bank, 0) +
                           bank_offer_count(bank, 1));
  return after_grant(occupancy,
                     broadcast_count(0, bank) + broadcast_count(1, bank));
end;

-- The U register moves to M this cycle
function update_leaves(line : line_t; hold : boolean) : boolean;
begin
  return line_unit[line].update.valid & !hold &
         (accepts(line) | !line_unit[line].offer.valid);
end;

function next_group_enters(line : line_t; hold : boolean) : boolean;
begin
  return update_leaves(line, hold) &
         line_unit[line].update.group < GROUPS - 1;
end;

function beat_ready(line : line_t) : boolean;
begin
  if line_unit[line].held = 0 then
    return false;
  end;
  return forall member : beat_member_t do
    line_unit[line].filled[0][line_unit[line].beat * BEAT_SIZE + member]
  end;
end;

function age(request : request_t) : age_t;
begin
  return request.focal * CHANNELS + request.channel;
end;

procedure clear_register(var register : group_register_t);
begin
  register.valid := false;
  undefine register.focal;
  undefine register.group;
  undefine register.bank;
  undefine register.same;
  undefine register.shared;
  undefine register.rider_focal;
end;

procedure clear_bank_offer(var register : bank_offer_t);
begin
  register.valid := false;
  undefine register.focal;
  undefine register.group;
  undefine register.member;
  undefine register.shared;
  undefine register.rider_focal;
end;

-- A push into a full queue is counted but not stored, as the hardware would
-- lose it, and the depth invariant then reports the overflow.
procedure push(bank : bank_t; request : request_t);
begin
  if queue[bank].occupancy < QUEUE_DEPTH then
    queue[bank].entry[queue[bank].occupancy] := request;
  end;
  queue[bank].occupancy := queue[bank].occupancy + 1;
end;

procedure pop(bank : bank_t; var head : request_t);
begin
  head := queue[bank].entry[0];
  for entry : entry_t do
    if entry + 1 < queue[bank].occupancy then
      queue[bank].entry[entry] := queue[bank].entry[entry + 1];
    end;
  end;
  queue[bank].occupancy := queue[bank].occupancy - 1;
  undefine queue[bank].entry[queue[bank].occupancy];
end;

-- Renames a read after the oldest focal point of its line has left
procedure follow(var request : request_t; line : line_t);
begin
  if request.line = line then
    if request.focal = 0 then
      error "read in flight for a focal point that has left";
    end;
    request.focal := request.focal - 1;
  end;
  if line = 1 & request.rider then
    if request.rider_focal = 0 then
      error "shared read in flight for a focal point that has left";
    end;
    request.rider_focal := request.rider_focal - 1;
  end;
end;

procedure follow_rider(var focal : focal_t; riding : boolean);
begin
  if riding then
    if focal = 0 then
      error "shared read at a bank for a focal point that has left";
    end;
    focal := focal - 1;
  end;
end;

function any_shared(shared : member_flags_t) : boolean;
begin
  return exists member : member_t do shared[member] end;
end;

procedure follow_register(var register : group_register_t);
begin
  if register.valid then
    if register.focal = 0 then
      error "group in flight for a focal point that has left";
    end;
    register.focal := register.focal - 1;
  end;
end;

procedure follow_bank_offer(var register : bank_offer_t);
begin
  if register.valid then
    if register.focal = 0 then
      error "group at a bank for a focal point that has left";
    end;
    register.focal := register.focal - 1;
  end;
end;

procedure leave(line : line_t);
begin
  for focal : focal_t do
    if focal + 1 < SLOTS then
      line_unit[line].filled[focal] := line_unit[line].filled[focal + 1];
    end;
  end;
  undefine line_unit[line].filled[SLOTS - 1];
  line_unit[line].held := line_unit[line].held - 1;
  follow_register(line_unit[line].update);
  follow_register(line_unit[line].offer);
  follow_register(broadcast[line]);
  if line = 1 then
    follow_rider(broadcast[0].rider_focal,
                 broadcast[0].valid & any_shared(broadcast[0].shared));
  end;
  for bank : bank_t do
    follow_bank_offer(bank_offer[bank][line]);
    if line = 1 then
      follow_rider(bank_offer[bank][0].rider_focal,
                   bank_offer[bank][0].valid &
                   any_shared(bank_offer[bank][0].shared));
    end;
    for entry : entry_t do
      if entry < queue[bank].occupancy then
        follow(queue[bank].entry[entry], line);
      end;
    end;
    for stage : stage_t do
      if delay[stage][bank].valid then
        follow(delay[stage][bank].request, line);
      end;
    end;
  end;
end;

procedure write_channel(line : line_t; focal : focal_t; channel : channel_t);
begin
  if focal >= line_unit[line].held then
    error "result for a free slot";
  end;
  if line_unit[line].filled[focal][channel] then
    error "channel written twice";
  end;
  line_unit[line].filled[focal][channel] := true;
end;

-- A shared result is written into both lines' slots
procedure write_slot(request : request_t);
begin
  write_channel(request.line, request.focal, request.channel);
  if request.rider then
    write_channel(1, request.rider_focal, request.channel);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
-- Either both lines bind one marker in the same cycle, or each line starts
-- on its own.
ruleset bound : boolean do
startstate "reset"
begin
  for line : line_t do
    clear_register(line_unit[line].update);
    clear_register(line_unit[line].offer);
    line_unit[line].wait := 0;
    line_unit[line].held := 0;
    undefine line_unit[line].filled;
    line_unit[line].beat := 0;
    clear_register(broadcast[line]);
    line_unit[line].wanted := false;
    line_unit[line].was_held := false;
    line_unit[line].next_group := 0;
    line_unit[line].step_wait := 0;
  end;
  same_marker := bound;
  lead := 0;
  for bank : bank_t do
    hub_count[bank] := 0;
    for line : line_t do
      clear_bank_offer(bank_offer[bank][line]);
    end;
    queue[bank].occupancy := 0;
    undefine queue[bank].entry;
  end;
  for stage : stage_t do
    for bank : bank_t do
      delay[stage][bank].valid := false;
      undefine delay[stage][bank].request;
    end;
  end;
  turn := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Banks of the group in U
-- ----------------------------------------------------------------------------
-- A group enters U with its banks open, and they are chosen here before the
-- next clock, line 0 first to avoid two orders of the same choice.
function banks_open(line : line_t) : boolean;
begin
  return line_unit[line].update.valid &
         isundefined(line_unit[line].update.bank[0]);
end;

ruleset line : line_t; first : bank_t; second : bank_t do
  rule "banks of the group in U"
    banks_open(line) & (line = 0 | !banks_open(0))
  ==>
  begin
    line_unit[line].update.bank[0] := first;
    line_unit[line].update.bank[1] := second;
  end;
end;

-- ----------------------------------------------------------------------------
-- Step rule
-- ----------------------------------------------------------------------------
-- A line is at group 0 when its U register is empty or holds the last group
-- and that group leaves this cycle.
function at_group_zero(line : line_t; hold : boolean) : boolean;
begin
  return !line_unit[line].update.valid |
         (update_leaves(line, hold) &
          line_unit[line].update.group = GROUPS - 1);
end;

-- Group that the line controller issues next
function next_group(line : line_t) : group_t;
begin
  if !line_unit[line].update.valid |
     line_unit[line].update.group = GROUPS - 1 then
    return 0;
  end;
  return line_unit[line].update.group + 1;
end;

function lead_of(line : line_t) : lead_t;
begin
  if line = 0 then
    return lead;
  end;
  return -lead;
end;

-- Past group 0 and not held for its window in the previous cycle
function other_moving(line : line_t) : boolean;
var other : line_t;
begin
  other := 1 - line;
  return line_unit[other].next_group != 0 &
         (!line_unit[other].was_held | STEP_NO_EXCEPTIONS);
end;

-- Wait of a ready line, from the copies of the previous cycle. Lines that
-- each started on their own are not held to the rule.
function step_waits(line : line_t) : boolean;
var other : line_t;
begin
  other := 1 - line;
  if !same_marker then
    return false;
  end;

  -- Fault run only
  if STEP_WAITS_AHEAD & lead_of(line) = 1 &
     (other_moving(line) | line_unit[other].wanted) then
    return true;
  end;

  if line_unit[0].next_group = line_unit[1].next_group then
    return false;
  end;
  return other_moving(line) |
         (line_unit[other].wanted & line_unit[line].next_group != 0);
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------
-- Inputs per line: the line is running and its count is not reached (want),
-- the window check holds the group in U (hold) and the output stream is
-- ready (ready). alike sets line 1's new focal point to read the samples of
-- line 0 wherever the banks agree. The guard fixes choices that cannot
-- matter in a state to false.
ruleset want0 : boolean; want1 : boolean;
        hold0 : boolean; hold1 : boolean;
        ready0 : boolean; ready1 : boolean;
        alike : boolean do
rule "clock"
  (alike -> want1 & line_unit[1].held < SLOTS) &
  (hold0 -> line_unit[0].update.valid) &
  (hold1 -> line_unit[1].update.valid) &
  !banks_open(0) & !banks_open(1) &
  (ready0 -> beat_ready(0)) &
  (ready1 -> beat_ready(1)) &
  (want0 -> at_group_zero(0, hold0)) &
  (want1 -> at_group_zero(1, hold1))
==>
var
  want      : array [line_t] of boolean;
  wants     : array [line_t] of boolean;
  start     : array [line_t] of boolean;
  hold      : array [line_t] of boolean;
  ready     : array [line_t] of boolean;
  take_line : array [line_t] of boolean;
  leaves    : array [line_t] of boolean;
  step      : array [line_t] of boolean;
  shares    : member_flags_t;
  arriving  : count_t;
  granted   : array [bank_t] of tag_t;
  head      : request_t;
  request   : request_t;
  focal     : focal_t;
begin
  want[0] := want0;
  want[1] := want1;
  hold[0] := hold0;
  hold[1] := hold1;
  ready[0] := ready0;
  ready[1] := ready1;

  -- Stage U start, from the line controller copies. The slot count is the
  -- registered one, so a slot freed by this cycle's beat is used from the
  -- next cycle.
  for line : line_t do
    wants[line] := want[line] & line_unit[line].held < SLOTS;
  end;
  for line : line_t do
    start[line] := wants[line] & !step_waits(line);
    if wants[line] & !start[line] then
      if line_unit[line].step_wait = STEP_WAIT_LIMIT then
        error "line waits too long for the other line";
      end;
      line_unit[line].step_wait := line_unit[line].step_wait + 1;
    else
      line_unit[line].step_wait := 0;
    end;
  end;

  -- Stage A accept, from the registered state
  for line : line_t do
    take_line[line] := accepts(line);
    leaves[line] := update_leaves(line, hold[line]);
    step[line] := next_group_enters(line, hold[line]);
  end;
  for member : member_t do
    shares[member] := shared(member);
  end;
  if !PER_LINE_ACCEPT & line_unit[0].offer.valid & line_unit[1].offer.valid &
     !both_fit() & (!paired() | PAIR_SPLIT) & take_line[turn] then
    turn := 1 - turn;
  end;
  for line : line_t do
    if line_unit[line].offer.valid & !take_line[line] then
      if line_unit[line].wait = WAIT_LIMIT then
        error "offer waits too long";
      end;
      line_unit[line].wait := line_unit[line].wait + 1;
    else
      line_unit[line].wait := 0;
    end;
  end;

  -- Stage A hub counters, line 1 without its shared members
  for bank : bank_t do
    arriving := 0;
    for line : line_t do
      if take_line[line] &
         !(HUB_COUNTS_TURN_ONLY & take_line[1 - line] & line != turn) then
        if line = 0 then
          arriving := arriving + offer_count(0, bank);
        else
          arriving := arriving + line1_count(bank);
        end;
      end;
    end;
    hub_count[bank] := after_grant(hub_count[bank], arriving);
  end;

  -- Stage Q push and grant, queue head first, then line 0 and line 1 in
  -- channel order
  for bank : bank_t do
    granted[bank].valid := false;
    undefine granted[bank].request;
    if queue[bank].occupancy > 0 then
      pop(bank, head);
      granted[bank].valid := true;
      granted[bank].request := head;
    end;
    for line : line_t do
      if bank_offer[bank][line].valid then
        for member : member_t do
          if bank_offer[bank][line].member[member] then
            undefine request;
            request.line := line;
            request.focal := bank_offer[bank][line].focal;
            request.channel := channel_of(bank_offer[bank][line].group,
                                          member);
            request.rider := line = 0 & bank_offer[bank][0].shared[member];
            if request.rider then
              request.rider_focal := bank_offer[bank][0].rider_focal;
            end;
            if granted[bank].valid then
              push(bank, request);
            else
              granted[bank].valid := true;
              granted[bank].request := request;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Stage W slot write, then the read-port register, R and X as a fixed
  -- delay
  for bank : bank_t do
    if delay[DELAY - 1][bank].valid then
      write_slot(delay[DELAY - 1][bank].request);
    end;
  end;
  for stage : stage_t do
    if stage < DELAY - 1 then
      delay[DELAY - 1 - stage] := delay[DELAY - 2 - stage];
    end;
  end;
  delay[0] := granted;

  -- Stage B offer registers at the banks
  for bank : bank_t do
    for line : line_t do
      if broadcast_count(line, bank) > 0 then
        bank_offer[bank][line].valid := true;
        bank_offer[bank][line].focal := broadcast[line].focal;
        bank_offer[bank][line].group := broadcast[line].group;
        for member : member_t do
          bank_offer[bank][line].member[member] :=
            broadcast_member(line, bank, member);
        end;
        undefine bank_offer[bank][line].shared;
        undefine bank_offer[bank][line].rider_focal;
        if line = 0 & any_shared(broadcast[0].shared) then
          for member : member_t do
            bank_offer[bank][0].shared[member] :=
              bank_offer[bank][0].member[member] &
              broadcast[0].shared[member];
          end;
          if any_shared(bank_offer[bank][0].shared) then
            bank_offer[bank][0].rider_focal := broadcast[0].rider_focal;
          end;
        elsif line = 0 then
          for member : member_t do
            bank_offer[bank][0].shared[member] := false;
          end;
        end;
      else
        clear_bank_offer(bank_offer[bank][line]);
      end;
    end;
  end;

  -- Stage A offer broadcast register. Line 0 carries line 1's slot for
  -- the shared members.
  for line : line_t do
    if take_line[line] then
      broadcast[line] := line_unit[line].offer;
      undefine broadcast[line].same;
      broadcast[line].shared := shares;
      if line = 0 & any_shared(shares) then
        broadcast[0].rider_focal := line_unit[1].offer.focal;
      end;
    else
      clear_register(broadcast[line]);
    end;
  end;

  -- Stage M register
  for line : line_t do
    if leaves[line] then
      line_unit[line].offer := line_unit[line].update;
    elsif take_line[line] then
      clear_register(line_unit[line].offer);
    end;
  end;

  -- Line controller copies
  for line : line_t do
    if same_marker then
      line_unit[line].next_group := next_group(line);
      line_unit[line].was_held := hold[line];
      if STEP_NO_EXCEPTIONS then
        line_unit[line].wanted := want[line];
      else
        line_unit[line].wanted := wants[line];
      end;
    end;
  end;

  -- Stage U register
  for line : line_t do
    if step[line] then
      line_unit[line].update.group := line_unit[line].update.group + 1;
      undefine line_unit[line].update.bank;
    elsif leaves[line] then
      clear_register(line_unit[line].update);
    end;
  end;

  -- Output beats in order, beat 1 freeing the oldest slot
  for line : line_t do
    if ready[line] then
      if line_unit[line].beat = BEATS - 1 then
        line_unit[line].beat := 0;
        leave(line);
      else
        line_unit[line].beat := line_unit[line].beat + 1;
      end;
    end;
  end;

  -- A new focal point takes the next slot as its first group enters U
  for line : line_t do
    if start[line] then
      focal := line_unit[line].held;
      for channel : channel_t do
        line_unit[line].filled[focal][channel] := false;
      end;
      line_unit[line].held := line_unit[line].held + 1;
      line_unit[line].update.valid := true;
      line_unit[line].update.focal := focal;
      line_unit[line].update.group := 0;
      undefine line_unit[line].update.bank;
      if line = 1 then
        line_unit[1].update.same := alike;
      end;
    end;
  end;

  -- Issued lead
  if same_marker & lead > -3 & lead < 3 then
    if start[0] then
      lead := lead + 1;
    end;
    if start[1] then
      lead := lead - 1;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Queue depth and hub counters
-- ----------------------------------------------------------------------------
invariant "no replay queue overflow"
  forall bank : bank_t do queue[bank].occupancy <= QUEUE_DEPTH end;

-- The counter at cycle t equals the bank occupancy at cycle t + 2. The
-- members in between sit in the broadcast and bank offer registers.
invariant "each hub counter equals its bank occupancy two cycles later"
  forall bank : bank_t do hub_count[bank] = occupancy_ahead(bank) end;

-- ----------------------------------------------------------------------------
-- Ownership and data
-- ----------------------------------------------------------------------------
-- Counts every copy of each read in one pass over the registers, queues and
-- delay stages, and checks that it belongs to a held slot. A shared read
-- counts once for each line.
type
  copies_t : array [line_t] of array [focal_t] of array [channel_t] of 0..1;

procedure note(var copies : copies_t; var good : boolean; line : line_t;
               focal : focal_t; channel : channel_t);
begin
  if focal >= line_unit[line].held then
    good := false;
  elsif line_unit[line].filled[focal][channel] |
        copies[line][focal][channel] > 0 then
    good := false;
  else
    copies[line][focal][channel] := 1;
  end;
end;

function reads_owned() : boolean;
var
  copies  : copies_t;
  good    : boolean;
  request : request_t;
  channel : channel_t;
begin
  good := true;
  for line : line_t do
    for focal : focal_t do
      for channel : channel_t do
        copies[line][focal][channel] := 0;
      end;
    end;
  end;

  -- Line registers
  for line : line_t do
    if line_unit[line].update.valid &
       line_unit[line].update.focal >= line_unit[line].held then
      return false;
    end;
    if line_unit[line].offer.valid then
      for member : member_t do
        note(copies, good, line, line_unit[line].offer.focal,
             channel_of(line_unit[line].offer.group, member));
      end;
    end;
  end;

  -- Offer broadcast
  for line : line_t do
    if broadcast[line].valid then
      for member : member_t do
        channel := channel_of(broadcast[line].group, member);
        if line = 1 & broadcast[1].shared[member] & !SHARED_ALSO_PUSHED then
          if !broadcast[0].valid | !broadcast[0].shared[member] then
            return false;
          end;
        else
          note(copies, good, line, broadcast[line].focal, channel);
        end;
        if line = 0 & broadcast[0].shared[member] then
          note(copies, good, 1, broadcast[0].rider_focal, channel);
        end;
      end;
    end;
  end;

  -- Offer registers at the banks
  for bank : bank_t do
    for line : line_t do
      if bank_offer[bank][line].valid then
        for member : member_t do
          if bank_offer[bank][line].member[member] then
            channel := channel_of(bank_offer[bank][line].group, member);
            note(copies, good, line, bank_offer[bank][line].focal, channel);
            if line = 0 & bank_offer[bank][0].shared[member] then
              note(copies, good, 1, bank_offer[bank][0].rider_focal, channel);
            end;
          end;
        end;
      end;
    end;
  end;

  -- Queues and reads in flight
  for bank : bank_t do
    for slot : 0..QUEUE_DEPTH+DELAY-1 do
      undefine request;
      if slot < QUEUE_DEPTH then
        if slot < queue[bank].occupancy then
          request := queue[bank].entry[slot];
        end;
      elsif delay[slot - QUEUE_DEPTH][bank].valid then
        request := delay[slot - QUEUE_DEPTH][bank].request;
      end;
      if !isundefined(request.line) then
        note(copies, good, request.line, request.focal, request.channel);
        if request.rider then
          note(copies, good, 1, request.rider_focal, request.channel);
        end;
      end;
    end;
  end;
  return good;
end;

-- Line 1's shared member takes no queue entry and no grant of its own, so
-- no read of line 1 at a bank or in flight is also carried by line 0.
function shared_once() : boolean;
var
  riding  : array [focal_t] of array [channel_t] of boolean;
  own     : array [focal_t] of array [channel_t] of boolean;
  request : request_t;
begin
  for focal : focal_t do
    for channel : channel_t do
      riding[focal][channel] := false;
      own[focal][channel] := false;
    end;
  end;
  for bank : bank_t do
    for slot : 0..QUEUE_DEPTH+DELAY-1 do
      undefine request;
      if slot < QUEUE_DEPTH then
        if slot < queue[bank].occupancy then
          request := queue[bank].entry[slot];
        end;
      elsif delay[slot - QUEUE_DEPTH][bank].valid then
        request := delay[slot - QUEUE_DEPTH][bank].request;
      end;
      if !isundefined(request.line) then
        if request.line = 1 then
          own[request.focal][request.channel] := true;
        elsif request.rider then
          riding[request.rider_focal][request.channel] := true;
        end;
      end;
    end;
    if bank_offer[bank][1].valid then
      for member : member_t do
        if bank_offer[bank][1].member[member] then
          own[bank_offer[bank][1].focal]
             [channel_of(bank_offer[bank][1].group, member)] := true;
        end;
      end;
    end;
    if bank_offer[bank][0].valid then
      for member : member_t do
        if bank_offer[bank][0].member[member] &
           bank_offer[bank][0].shared[member] then
          riding[bank_offer[bank][0].rider_focal]
                [channel_of(bank_offer[bank][0].group, member)] := true;
        end;
      end;
    end;
  end;
  return forall focal : focal_t do forall channel : channel_t do
    !(riding[focal][channel] & own[focal][channel])
  end end;
end;

invariant "a shared read takes one queue entry and one grant"
  shared_once();

invariant "every read belongs to a held slot and has one copy until written"
  reads_owned();

-- ----------------------------------------------------------------------------
-- Order
-- ----------------------------------------------------------------------------
-- Reads from the oldest delay stage, then the queue from its head, then the
-- bank offer register and the broadcast, must be in program order for each
-- line.
function bank_in_order(bank : bank_t) : boolean;
var
  last_valid : array [line_t] of boolean;
  last_age   : array [line_t] of age_t;
  request    : request_t;
begin
  for line : line_t do
    last_valid[line] := false;
    last_age[line] := 0;
  end;
  for stage : stage_t do
    if delay[DELAY - 1 - stage][bank].valid then
      request := delay[DELAY - 1 - stage][bank].request;
      if last_valid[request.line] & age(request) <= last_age[request.line] then
        return false;
      end;
      last_valid[request.line] := true;
      last_age[request.line] := age(request);
    end;
  end;
  for entry : entry_t do
    if entry < queue[bank].occupancy then
      request := queue[bank].entry[entry];
      if last_valid[request.line] & age(request) <= last_age[request.line] then
        return false;
      end;
      last_valid[request.line] := true;
      last_age[request.line] := age(request);
    end;
  end;
  for line : line_t do
    if bank_offer[bank][line].valid then
      for member : member_t do
        if bank_offer[bank][line].member[member] then
          request.line := line;
          request.focal := bank_offer[bank][line].focal;
          request.channel := channel_of(bank_offer[bank][line].group, member);
          if last_valid[line] & age(request) <= last_age[line] then
            return false;
          end;
          last_valid[line] := true;
          last_age[line] := age(request);
        end;
      end;
    end;
    if broadcast[line].valid then
      for member : member_t do
        if broadcast[line].bank[member] = bank then
          request.line := line;
          request.focal := broadcast[line].focal;
          request.channel := channel_of(broadcast[line].group, member);
          if last_valid[line] & age(request) <= last_age[line] then
            return false;
          end;
          last_valid[line] := true;
          last_age[line] := age(request);
        end;
      end;
    end;
  end;
  return true;
end;

invariant "each bank serves a line in program order"
  forall bank : bank_t do bank_in_order(bank) end;

invariant "beat 1 waits for beat 0"
  forall line : line_t do
    line_unit[line].beat = 1 ->
      line_unit[line].held > 0 &
      forall member : beat_member_t do
        line_unit[line].filled[0][member]
      end
  end;

-- ----------------------------------------------------------------------------
-- Step rule
-- ----------------------------------------------------------------------------
-- A line that may be ready in the next cycle, for some choice of inputs
function may_start(line : line_t) : boolean;
begin
  return line_unit[line].held < SLOTS & at_group_zero(line, false);
end;

-- A line waits to get in step with the other's group, never for the other's
-- focal point count
invariant "a ready line waits only while the groups of the lines differ"
  forall line : line_t do
    may_start(line) & step_waits(line) ->
      line_unit[0].next_group != line_unit[1].next_group
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
-- Progress rests on the wait bounds in the clock rule and on stuttering
-- deadlock detection. The liveness proof of the earlier model needs hours at
-- this size, so it is not carried.

-- ----------------------------------------------------------------------------
-- Reachable cases
-- ----------------------------------------------------------------------------
cover "a shared result is written to both lines"
  exists bank : bank_t do
    delay[DELAY - 1][bank].valid & delay[DELAY - 1][bank].request.rider
  end;

cover "a pair is accepted with only some members shared"
  broadcast[0].valid & broadcast[1].valid &
  broadcast[0].group = broadcast[1].group &
  any_shared(broadcast[0].shared) &
  !(forall member : member_t do broadcast[0].shared[member] end);

cover "a pair is refused because it does not fit"
  paired() & !both_fit();

-- Focal points that the line issued after the one in its M register
function issued_after_offer(line : line_t) : 0..1;
begin
  if line_unit[line].update.valid &
     line_unit[line].update.focal != line_unit[line].offer.focal then
    return 1;
  end;
  return 0;
end;

cover "lines one focal point apart offer the same group together"
  same_marker & paired() & (lead = 1 | lead = -1) &
  issued_after_offer(0) = issued_after_offer(1);
