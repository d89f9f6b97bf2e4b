-- ----------------------------------------------------------------------------
-- tsu_pipeline.m           Read arbitration pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- Left out: twelve banks, queues of eight, three slots and eight groups of
-- four (two banks, queues of two, two slots and one group of two here). The
-- age limit, LATE, LIMIT, EXPIRED and ALIGN_LOST are not modelled, because
-- zero and late reads take the path of normal reads through the hub and the
-- bank. Data values are replaced by the identity of each read.

const
  LINES           : 2;
  BANKS           : 2;
  QUEUE_DEPTH     : 2;
  SLOTS           : 2;
  GROUPS          : 1;
  GROUP_SIZE      : 2;
  CHANNELS        : 2;
  BEATS           : 2;
  BEAT_SIZE       : 1;

  -- Read-port register to slot write: R (two cycles), X, W
  DELAY           : 4;

  -- Longest wait of an offer in M, in cycles. A limit of two fails, because
  -- a line that arrives on its turn can pass one that already waits.
  WAIT_LIMIT      : 3;

  -- Set only by the fault runs. The first must end in a queue overflow, the
  -- second in a hub counter that differs from its bank.
  PER_LINE_ACCEPT : false;
  HUB_COUNTS_TURN_ONLY : false;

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

  -- Occupancy as counted, which a fault run can take past the depth
  fill_t    : 0..QUEUE_DEPTH+2*LINES*GROUP_SIZE;

  -- A focal point is named by its place behind the oldest one of its line,
  -- which is also its assembly slot, so the model holds no sequence number.
  request_t : record
    line    : line_t;
    focal   : focal_t;
    channel : channel_t;
  end;

  -- U, M and accepted offer registers of a line
  group_register_t : record
    valid : boolean;
    focal : focal_t;
    group : group_t;
    bank  : array [member_t] of bank_t;
  end;

  -- Offer register at a bank, one per line, holding that bank's members
  bank_offer_t : record
    valid  : boolean;
    focal  : focal_t;
    group  : group_t;
    member : array [member_t] of boolean;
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
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  line_unit  : array [line_t] of line_unit_t;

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

function both_fit() : boolean;
begin
  return forall bank : bank_t do
    hub_count[bank] + offer_count(0, bank) + offer_count(1, bank)
      <= QUEUE_DEPTH
  end;
end;

-- Joint accept of the two M registers, without the turn update
function accepts(line : line_t) : boolean;
begin
  if !line_unit[line].offer.valid then
    return false;
  end;
  if PER_LINE_ACCEPT | !line_unit[1 - line].offer.valid then
    return line_fits(line);
  end;
  if both_fit() then
    return true;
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

function broadcast_count(line : line_t; bank : bank_t) : count_t;
var count : count_t;
begin
  count := 0;
  if broadcast[line].valid then
    for member : member_t do
      if broadcast[line].bank[member] = bank then
        count := count + 1;
      end;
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

-- A new focal point may enter U this cycle. The slot count is the registered
-- one, so a slot freed by this cycle's beat is used from the next cycle.
function can_start(line : line_t; hold : boolean) : boolean;
begin
  return line_unit[line].held < SLOTS &
         (!line_unit[line].update.valid |
          (update_leaves(line, hold) &
           line_unit[line].update.group = GROUPS - 1));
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
end;

procedure clear_bank_offer(var register : bank_offer_t);
begin
  register.valid := false;
  undefine register.focal;
  undefine register.group;
  undefine register.member;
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
  for bank : bank_t do
    follow_bank_offer(bank_offer[bank][line]);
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

procedure write_slot(request : request_t);
begin
  if request.focal >= line_unit[request.line].held then
    error "result for a free slot";
  end;
  if line_unit[request.line].filled[request.focal][request.channel] then
    error "channel written twice";
  end;
  line_unit[request.line].filled[request.focal][request.channel] := true;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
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
  end;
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
-- One core clock cycle
-- ----------------------------------------------------------------------------
-- Inputs per line: a new focal point is wanted (start), the window check
-- holds the group in U (hold) and the output stream is ready (ready). The
-- guard fixes choices that cannot matter in a state to false.
ruleset start0 : boolean; start1 : boolean;
        hold0 : boolean; hold1 : boolean;
        ready0 : boolean; ready1 : boolean do
rule "clock"
  !banks_open(0) & !banks_open(1) &
  (hold0 -> line_unit[0].update.valid) &
  (hold1 -> line_unit[1].update.valid) &
  (ready0 -> beat_ready(0)) &
  (ready1 -> beat_ready(1)) &
  (start0 -> can_start(0, hold0)) &
  (start1 -> can_start(1, hold1))
==>
var
  start     : array [line_t] of boolean;
  hold      : array [line_t] of boolean;
  ready     : array [line_t] of boolean;
  take_line : array [line_t] of boolean;
  leaves    : array [line_t] of boolean;
  step      : array [line_t] of boolean;
  arriving  : count_t;
  granted   : array [bank_t] of tag_t;
  head      : request_t;
  request   : request_t;
  focal     : focal_t;
begin
  start[0] := start0;
  start[1] := start1;
  hold[0] := hold0;
  hold[1] := hold1;
  ready[0] := ready0;
  ready[1] := ready1;

  -- Stage A accept, from the registered state
  for line : line_t do
    take_line[line] := accepts(line);
    leaves[line] := update_leaves(line, hold[line]);
    step[line] := next_group_enters(line, hold[line]);
  end;
  if !PER_LINE_ACCEPT & line_unit[0].offer.valid & line_unit[1].offer.valid &
     !both_fit() & take_line[turn] then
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

  -- Stage A hub counters
  for bank : bank_t do
    arriving := 0;
    for line : line_t do
      if take_line[line] &
         !(HUB_COUNTS_TURN_ONLY & take_line[1 - line] & line != turn) then
        arriving := arriving + offer_count(line, bank);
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
            request.line := line;
            request.focal := bank_offer[bank][line].focal;
            request.channel := channel_of(bank_offer[bank][line].group,
                                          member);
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
            broadcast[line].bank[member] = bank;
        end;
      else
        clear_bank_offer(bank_offer[bank][line]);
      end;
    end;
  end;

  -- Stage A offer broadcast register
  for line : line_t do
    if take_line[line] then
      broadcast[line] := line_unit[line].offer;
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
-- delay stages, and checks that it belongs to a held slot.
function reads_owned() : boolean;
var
  copies  : array [line_t] of array [focal_t] of array [channel_t] of 0..3;
  request : request_t;
begin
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
      if line_unit[line].offer.focal >= line_unit[line].held then
        return false;
      end;
      for member : member_t do
        request.channel := channel_of(line_unit[line].offer.group, member);
        if line_unit[line].filled[line_unit[line].offer.focal]
                                 [request.channel] then
          return false;
        end;
        copies[line][line_unit[line].offer.focal][request.channel] := 1;
      end;
    end;
  end;

  -- Offer broadcast
  for line : line_t do
    if broadcast[line].valid then
      request.focal := broadcast[line].focal;
      if request.focal >= line_unit[line].held then
        return false;
      end;
      for member : member_t do
        request.channel := channel_of(broadcast[line].group, member);
        if line_unit[line].filled[request.focal][request.channel] |
           copies[line][request.focal][request.channel] > 0 then
          return false;
        end;
        copies[line][request.focal][request.channel] := 1;
      end;
    end;
  end;

  -- Offer registers at the banks
  for bank : bank_t do
    for line : line_t do
      if bank_offer[bank][line].valid then
        request.focal := bank_offer[bank][line].focal;
        if request.focal >= line_unit[line].held then
          return false;
        end;
        for member : member_t do
          if bank_offer[bank][line].member[member] then
            request.channel := channel_of(bank_offer[bank][line].group,
                                          member);
            if line_unit[line].filled[request.focal][request.channel] |
               copies[line][request.focal][request.channel] > 0 then
              return false;
            end;
            copies[line][request.focal][request.channel] := 1;
          end;
        end;
      end;
    end;
  end;

  -- Queues and reads in flight
  for bank : bank_t do
    for slot : 0..QUEUE_DEPTH+DELAY-1 do
      if slot < QUEUE_DEPTH then
        if slot < queue[bank].occupancy then
          request := queue[bank].entry[slot];
        else
          undefine request;
        end;
      elsif delay[slot - QUEUE_DEPTH][bank].valid then
        request := delay[slot - QUEUE_DEPTH][bank].request;
      else
        undefine request;
      end;
      if !isundefined(request.line) then
        if request.focal >= line_unit[request.line].held then
          return false;
        end;
        if line_unit[request.line].filled[request.focal][request.channel] |
           copies[request.line][request.focal][request.channel] > 0 then
          return false;
        end;
        copies[request.line][request.focal][request.channel] := 1;
      end;
    end;
  end;
  return true;
end;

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
-- Progress
-- ----------------------------------------------------------------------------
liveness "all accepted work can complete"
  forall line : line_t do
    !line_unit[line].update.valid & !line_unit[line].offer.valid &
    !broadcast[line].valid & line_unit[line].held = 0
  end &
  forall bank : bank_t do
    hub_count[bank] = 0 & queue[bank].occupancy = 0 &
    forall line : line_t do !bank_offer[bank][line].valid end &
    forall stage : stage_t do !delay[stage][bank].valid end
  end;
