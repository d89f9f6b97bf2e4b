-- ----------------------------------------------------------------------------
-- tsu_messages.m           Read messages between line, arbiter, bank, assembly
-- ----------------------------------------------------------------------------

-- Left out: twelve banks, queues of eight, three slots and 32 channels (two
-- banks, queues of four, one slot and one group of two channels here). The
-- age limit, LATE, LIMIT, EXPIRED and ALIGN_LOST are not modelled, because
-- zero and late reads take the path of normal reads. Cycle timing and the
-- step rule are left to the pipeline model, and each link holds one message.
-- An offer carries a group index of its own choice, so that two offers may
-- or may not form a pair.

const
  LINES           : 2;
  BANKS           : 2;
  -- A pair that sends all four members to one bank fits only an empty
  -- queue of four, as eight fits two groups of four.
  QUEUE_DEPTH     : 4;
  SLOTS           : 1;
  CHANNELS        : 2;
  SEQUENCES       : 2;
  GROUP_INDICES   : 2;

  -- Set only by the fault runs. The first must end in a queue overflow, the
  -- second in a hub counter that differs from its bank. In the third a
  -- shared member of line 1 is also pushed, and in the fourth the turn may
  -- split a pair.
  PER_LINE_ACCEPT      : false;
  HUB_COUNTS_TURN_ONLY : false;
  SHARED_ALSO_PUSHED   : false;
  PAIR_SPLIT           : false;

type
  line_t     : 0..LINES-1;
  bank_t     : scalarset(BANKS);
  slot_t     : 0..SLOTS-1;
  channel_t  : 0..CHANNELS-1;
  sequence_t : 0..SEQUENCES-1;
  group_t    : 0..GROUP_INDICES-1;
  entry_t    : 0..QUEUE_DEPTH-1;
  credit_t   : 0..SLOTS;
  count_t    : 0..LINES*CHANNELS;

  -- Occupancy as counted, which a fault run can take past the depth
  fill_t     : 0..QUEUE_DEPTH+2*LINES*CHANNELS;

  line_state_t : enum { LINE_IDLE, LINE_TAKING, LINE_OFFERED };

  -- A shared read of line 0 also carries line 1's slot (rider)
  request_t : record
    line           : line_t;
    slot           : slot_t;
    channel        : channel_t;
    sequence       : sequence_t;
    rider          : boolean;
    rider_slot     : slot_t;
    rider_sequence : sequence_t;
  end;

  -- same is set only by line 1, whose members then read line 0's samples
  -- wherever the banks agree
  offer_t : record
    full     : boolean;
    slot     : slot_t;
    sequence : sequence_t;
    group    : group_t;
    same     : boolean;
    bank     : array [channel_t] of bank_t;
  end;

  take_t : record
    full     : boolean;
    slot     : slot_t;
    sequence : sequence_t;
  end;

  -- Accepted offer of one line as a bank sees it
  member_offer_t : record
    valid          : boolean;
    slot           : slot_t;
    sequence       : sequence_t;
    member         : array [channel_t] of boolean;
    shared         : array [channel_t] of boolean;
    rider_slot     : slot_t;
    rider_sequence : sequence_t;
  end;

  -- Offer broadcast to one bank for one arbiter cycle
  broadcast_t : record
    full  : boolean;
    offer : array [line_t] of member_offer_t;
  end;

  -- A shared result stays on its link until both lines have taken it
  result_t : record
    full    : boolean;
    request : request_t;
    data    : sequence_t;
    pending : array [line_t] of boolean;
  end;

  queue_t : record
    occupancy : fill_t;
    entry     : array [entry_t] of request_t;
  end;

  slot_state_t : record
    owned    : boolean;
    sequence : sequence_t;
    filled   : array [channel_t] of boolean;
  end;

  line_unit_t : record
    state    : line_state_t;
    credits  : credit_t;
    sequence : sequence_t;
  end;

  assembly_t : record
    slot     : array [slot_t] of slot_state_t;
    oldest   : sequence_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  line_unit : array [line_t] of line_unit_t;
  assembly  : array [line_t] of assembly_t;
  hub_count : array [bank_t] of fill_t;
  turn      : line_t;
  queue     : array [bank_t] of queue_t;

  offer     : array [line_t] of offer_t;
  accepted  : array [line_t] of boolean;
  take      : array [line_t] of take_t;
  freed     : array [line_t] of boolean;
  broadcast : array [bank_t] of broadcast_t;
  result    : array [bank_t] of result_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function slot_of(sequence : sequence_t) : slot_t;
begin
  return sequence % SLOTS;
end;

function offer_count(line : line_t; bank : bank_t) : count_t;
var count : count_t;
begin
  count := 0;
  if offer[line].full then
    for channel : channel_t do
      if offer[line].bank[channel] = bank then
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
  return offer[0].full & offer[1].full & offer[0].group = offer[1].group;
end;

function shared(channel : channel_t) : boolean;
begin
  return paired() & offer[1].same &
         offer[0].bank[channel] = offer[1].bank[channel];
end;

-- Line 1's members that take a queue entry. The room of a pair counts its
-- shared members at once here, where the RTL counts them from the pair's
-- second cycle.
function line1_count(bank : bank_t) : count_t;
var count : count_t;
begin
  count := 0;
  if offer[1].full then
    for channel : channel_t do
      if offer[1].bank[channel] = bank & !shared(channel) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function both_fit() : boolean;
begin
  return forall bank : bank_t do
    hub_count[bank] + offer_count(0, bank) + line1_count(bank)
      <= QUEUE_DEPTH
  end;
end;

-- A bank grants one read for every broadcast that it takes while its queue
-- or the arriving members hold one, so the hub counts with the same rule.
function after_grant(occupancy : fill_t; arriving : count_t) : fill_t;
begin
  if occupancy + arriving = 0 then
    return 0;
  end;
  return occupancy + arriving - 1;
end;

function broadcast_count(bank : bank_t) : count_t;
var count : count_t;
begin
  count := 0;
  if broadcast[bank].full then
    for line : line_t do
      if broadcast[bank].offer[line].valid then
        for channel : channel_t do
          if broadcast[bank].offer[line].member[channel] then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

function broadcast_request(bank : bank_t; line : line_t;
                           channel : channel_t) : request_t;
var request : request_t;
begin
  undefine request;
  request.line := line;
  request.slot := broadcast[bank].offer[line].slot;
  request.channel := channel;
  request.sequence := broadcast[bank].offer[line].sequence;
  request.rider := line = 0 & broadcast[bank].offer[0].shared[channel];
  if request.rider then
    request.rider_slot := broadcast[bank].offer[0].rider_slot;
    request.rider_sequence := broadcast[bank].offer[0].rider_sequence;
  end;
  return request;
end;

-- Requests older than this one in the line, counted from the oldest slot
function age(request : request_t) : 0..SEQUENCES*CHANNELS-1;
begin
  return ((request.sequence + SEQUENCES - assembly[request.line].oldest)
          % SEQUENCES) * CHANNELS + request.channel;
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

-- The granted read leaves as its result, since the read-port register and
-- the SRAM read take no decision
procedure send_result(bank : bank_t; request : request_t);
begin
  assert !result[bank].full "result to a busy link";
  result[bank].full := true;
  result[bank].request := request;
  result[bank].data := request.sequence;
  for line : line_t do
    result[bank].pending[line] := line = request.line |
                                  (line = 1 & request.rider);
  end;
end;

procedure clear_member_offer(var register : member_offer_t);
begin
  register.valid := false;
  undefine register.slot;
  undefine register.sequence;
  undefine register.member;
  undefine register.shared;
  undefine register.rider_slot;
  undefine register.rider_sequence;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for line : line_t do
    line_unit[line].state := LINE_IDLE;
    line_unit[line].credits := SLOTS;
    line_unit[line].sequence := 0;
    for slot : slot_t do
      assembly[line].slot[slot].owned := false;
      undefine assembly[line].slot[slot].sequence;
      undefine assembly[line].slot[slot].filled;
    end;
    assembly[line].oldest := 0;
    offer[line].full := false;
    undefine offer[line].slot;
    undefine offer[line].sequence;
    undefine offer[line].group;
    undefine offer[line].same;
    undefine offer[line].bank;
    accepted[line] := false;
    take[line].full := false;
    undefine take[line].slot;
    undefine take[line].sequence;
    freed[line] := false;
  end;
  for bank : bank_t do
    hub_count[bank] := 0;
    queue[bank].occupancy := 0;
    undefine queue[bank].entry;
    broadcast[bank].full := false;
    for line : line_t do
      clear_member_offer(broadcast[bank].offer[line]);
    end;
    result[bank].full := false;
    undefine result[bank].request;
    undefine result[bank].data;
    undefine result[bank].pending;
  end;
  turn := 0;
end;

-- ----------------------------------------------------------------------------
-- Line
-- ----------------------------------------------------------------------------
ruleset line : line_t do

  -- Start a focal point by reserving the next slot
  rule "line takes a slot"
    line_unit[line].state = LINE_IDLE & line_unit[line].credits > 0 &
    !take[line].full
  ==>
  begin
    take[line].full := true;
    take[line].slot := slot_of(line_unit[line].sequence);
    take[line].sequence := line_unit[line].sequence;
    line_unit[line].credits := line_unit[line].credits - 1;
    line_unit[line].state := LINE_TAKING;
  end;

  -- Offer the group once the slot is held, with any bank for each request
  ruleset first : bank_t; second : bank_t; group : group_t;
          same : boolean do
    rule "line offers a group"
      line_unit[line].state = LINE_TAKING & !take[line].full &
      !offer[line].full & (line = 0 -> !same)
    ==>
    begin
      offer[line].full := true;
      offer[line].slot := slot_of(line_unit[line].sequence);
      offer[line].sequence := line_unit[line].sequence;
      offer[line].group := group;
      if line = 1 then
        offer[1].same := same;
      end;
      offer[line].bank[0] := first;
      offer[line].bank[1] := second;
      line_unit[line].state := LINE_OFFERED;
    end;
  end;

  rule "line receives accept"
    accepted[line]
  ==>
  begin
    if line_unit[line].state != LINE_OFFERED then
      error "accept without an offer";
    end;
    accepted[line] := false;
    line_unit[line].sequence := (line_unit[line].sequence + 1) % SEQUENCES;
    line_unit[line].state := LINE_IDLE;
  end;

  rule "line receives a freed slot"
    freed[line]
  ==>
  begin
    if line_unit[line].credits = SLOTS then
      error "slot freed twice";
    end;
    freed[line] := false;
    line_unit[line].credits := line_unit[line].credits + 1;
  end;

end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------
rule "arbiter cycle"
  (exists line : line_t do offer[line].full end |
   exists bank : bank_t do hub_count[bank] > 0 end) &
  (forall bank : bank_t do !broadcast[bank].full end)
==>
var
  take_line : array [line_t] of boolean;
  shares    : array [channel_t] of boolean;
  arriving  : count_t;
begin

  -- Joint accept
  if PER_LINE_ACCEPT then
    for line : line_t do
      take_line[line] := offer[line].full & line_fits(line);
    end;
    if paired() & !(take_line[0] & take_line[1]) then
      take_line[0] := false;
      take_line[1] := false;
    end;
  elsif offer[0].full & offer[1].full then
    if both_fit() then
      take_line[0] := true;
      take_line[1] := true;
    elsif paired() & !PAIR_SPLIT then
      take_line[0] := false;
      take_line[1] := false;
    elsif line_fits(turn) then
      take_line[turn] := true;
      take_line[1 - turn] := false;
      turn := 1 - turn;
    else
      take_line[0] := false;
      take_line[1] := false;
    end;
  else
    for line : line_t do
      take_line[line] := offer[line].full & line_fits(line);
    end;
  end;

  -- Offer broadcast and hub counters. A bank with no queued read and no
  -- member gets no message, because its cycle would change nothing. Line
  -- 1's shared members ride on line 0's and are neither sent nor counted.
  for channel : channel_t do
    shares[channel] := shared(channel);
  end;
  for bank : bank_t do
    arriving := 0;
    broadcast[bank].full := hub_count[bank] > 0;
    for line : line_t do
      if take_line[line] & offer_count(line, bank) > 0 then
        broadcast[bank].offer[line].valid := true;
        broadcast[bank].offer[line].slot := offer[line].slot;
        broadcast[bank].offer[line].sequence := offer[line].sequence;
        for channel : channel_t do
          broadcast[bank].offer[line].member[channel] :=
            offer[line].bank[channel] = bank &
            !(line = 1 & shares[channel] & !SHARED_ALSO_PUSHED);
          if broadcast[bank].offer[line].member[channel] then
            broadcast[bank].full := true;
          end;
        end;
        if line = 0 then
          for channel : channel_t do
            broadcast[bank].offer[0].shared[channel] :=
              broadcast[bank].offer[0].member[channel] & shares[channel];
          end;
          if exists channel : channel_t do
               broadcast[bank].offer[0].shared[channel] end then
            broadcast[bank].offer[0].rider_slot := offer[1].slot;
            broadcast[bank].offer[0].rider_sequence := offer[1].sequence;
          end;
        end;
        if !(exists channel : channel_t do
               broadcast[bank].offer[line].member[channel] end) then
          clear_member_offer(broadcast[bank].offer[line]);
        end;
        if !(HUB_COUNTS_TURN_ONLY & take_line[1 - line] & line != turn) then
          if line = 0 then
            arriving := arriving + offer_count(0, bank);
          else
            arriving := arriving + line1_count(bank);
          end;
        end;
      end;
    end;
    hub_count[bank] := after_grant(hub_count[bank], arriving);
  end;

  -- Accept messages
  for line : line_t do
    if take_line[line] then
      assert !accepted[line] "second accept pending";
      accepted[line] := true;
      offer[line].full := false;
      undefine offer[line].slot;
      undefine offer[line].sequence;
      undefine offer[line].group;
      undefine offer[line].same;
      undefine offer[line].bank;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------
ruleset bank : bank_t do

  -- Push and grant, queue head first, then line 0 and line 1 in channel order
  rule "bank takes a broadcast"
    broadcast[bank].full & !result[bank].full
  ==>
  var head : request_t;
  begin
    if queue[bank].occupancy > 0 then
      pop(bank, head);
      send_result(bank, head);
    end;
    for line : line_t do
      if broadcast[bank].offer[line].valid then
        for channel : channel_t do
          if broadcast[bank].offer[line].member[channel] then
            if result[bank].full then
              push(bank, broadcast_request(bank, line, channel));
            else
              send_result(bank, broadcast_request(bank, line, channel));
            end;
          end;
        end;
      end;
      clear_member_offer(broadcast[bank].offer[line]);
    end;
    broadcast[bank].full := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Assembly
-- ----------------------------------------------------------------------------
ruleset line : line_t do

  rule "assembly receives a take"
    take[line].full
  ==>
  var slot : slot_t;
  begin
    slot := take[line].slot;
    if assembly[line].slot[slot].owned then
      error "slot taken while owned";
    end;
    assembly[line].slot[slot].owned := true;
    assembly[line].slot[slot].sequence := take[line].sequence;
    for channel : channel_t do
      assembly[line].slot[slot].filled[channel] := false;
    end;
    take[line].full := false;
    undefine take[line].slot;
    undefine take[line].sequence;
  end;

  -- Line 1 takes a shared result into the slot that the tag carries for it.
  -- The sample is the one line 0 asked for, and the sharing rule makes it
  -- equal to line 1's, so the check compares the rider's focal point.
  ruleset bank : bank_t do
    rule "assembly receives a result"
      result[bank].full & result[bank].pending[line]
    ==>
    var slot : slot_t; channel : channel_t; sequence : sequence_t;
    begin
      channel := result[bank].request.channel;
      if line = result[bank].request.line then
        slot := result[bank].request.slot;
        sequence := result[bank].data;
      else
        slot := result[bank].request.rider_slot;
        sequence := result[bank].request.rider_sequence;
      end;
      if !assembly[line].slot[slot].owned then
        error "result for a free slot";
      end;
      if assembly[line].slot[slot].sequence != sequence then
        error "result data from another focal point";
      end;
      if assembly[line].slot[slot].filled[channel] then
        error "channel written twice";
      end;
      assembly[line].slot[slot].filled[channel] := true;
      result[bank].pending[line] := false;
      if !result[bank].pending[0] & !result[bank].pending[1] then
        result[bank].full := false;
        undefine result[bank].request;
        undefine result[bank].data;
        undefine result[bank].pending;
      end;
    end;
  end;

  rule "assembly sends a focal point"
    assembly[line].slot[slot_of(assembly[line].oldest)].owned &
    (forall channel : channel_t do
       assembly[line].slot[slot_of(assembly[line].oldest)].filled[channel]
     end) &
    !freed[line]
  ==>
  var slot : slot_t;
  begin
    slot := slot_of(assembly[line].oldest);
    if assembly[line].slot[slot].sequence != assembly[line].oldest then
      error "focal point out of order";
    end;
    assembly[line].slot[slot].owned := false;
    undefine assembly[line].slot[slot].sequence;
    undefine assembly[line].slot[slot].filled;
    assembly[line].oldest := (assembly[line].oldest + 1) % SEQUENCES;
    freed[line] := true;
  end;

end;

-- ----------------------------------------------------------------------------
-- Queue depth and hub counters
-- ----------------------------------------------------------------------------
invariant "no replay queue overflow"
  forall bank : bank_t do queue[bank].occupancy <= QUEUE_DEPTH end;

-- The counter runs one broadcast ahead of the bank that has not taken it
invariant "each hub counter equals its bank occupancy after the broadcast"
  forall bank : bank_t do
    broadcast[bank].full ->
      hub_count[bank] = after_grant(queue[bank].occupancy,
                                    broadcast_count(bank))
  end &
  forall bank : bank_t do
    !broadcast[bank].full -> hub_count[bank] = queue[bank].occupancy
  end;

-- ----------------------------------------------------------------------------
-- Ownership and data
-- ----------------------------------------------------------------------------
-- The read names this slot and channel for the line, as its own or as rider
function carries(request : request_t; line : line_t; slot : slot_t;
                 channel : channel_t) : boolean;
begin
  if request.channel != channel then
    return false;
  end;
  if request.line = line & request.slot = slot then
    return true;
  end;
  return line = 1 & request.rider & request.rider_slot = slot;
end;

function copies(line : line_t; slot : slot_t; channel : channel_t) : 0..8;
var count : 0..8;
begin
  count := 0;
  if offer[line].full & offer[line].slot = slot then
    count := count + 1;
  end;
  for bank : bank_t do
    for entry : entry_t do
      if entry < queue[bank].occupancy then
        if carries(queue[bank].entry[entry], line, slot, channel) then
          count := count + 1;
        end;
      end;
    end;
    if broadcast[bank].full & broadcast[bank].offer[line].valid then
      if broadcast[bank].offer[line].slot = slot &
         broadcast[bank].offer[line].member[channel] then
        count := count + 1;
      end;
    end;
    if line = 1 & broadcast[bank].full & broadcast[bank].offer[0].valid then
      if broadcast[bank].offer[0].shared[channel] &
         broadcast[bank].offer[0].rider_slot = slot then
        count := count + 1;
      end;
    end;
    if result[bank].full then
      if result[bank].pending[line] &
         carries(result[bank].request, line, slot, channel) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function owns_own(request : request_t) : boolean;
begin
  return assembly[request.line].slot[request.slot].owned &
         assembly[request.line].slot[request.slot].sequence = request.sequence &
         !assembly[request.line].slot[request.slot].filled[request.channel];
end;

function owns_rider(request : request_t) : boolean;
begin
  return assembly[1].slot[request.rider_slot].owned &
         assembly[1].slot[request.rider_slot].sequence =
           request.rider_sequence &
         !assembly[1].slot[request.rider_slot].filled[request.channel];
end;

function owns(request : request_t) : boolean;
begin
  return owns_own(request) & (request.rider -> owns_rider(request));
end;

-- A result that one line has taken is checked for the other only
function result_owned(bank : bank_t) : boolean;
var request : request_t;
begin
  request := result[bank].request;
  if result[bank].pending[request.line] & !owns_own(request) then
    return false;
  end;
  if request.rider & result[bank].pending[1] then
    return owns_rider(request);
  end;
  return true;
end;

invariant "every read has one copy until it is written"
  forall line : line_t do forall slot : slot_t do forall channel : channel_t do
    assembly[line].slot[slot].owned ->
      (assembly[line].slot[slot].filled[channel] ->
         copies(line, slot, channel) = 0) &
      copies(line, slot, channel) <= 1
  end end end;

function broadcast_owned(bank : bank_t) : boolean;
var request : request_t;
begin
  if broadcast[bank].full then
    for line : line_t do
      if broadcast[bank].offer[line].valid then
        for channel : channel_t do
          if broadcast[bank].offer[line].member[channel] then
            request := broadcast_request(bank, line, channel);
            if !owns(request) then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every read in flight belongs to its slot owner"
  forall bank : bank_t do
    (forall entry : entry_t do
       entry < queue[bank].occupancy -> owns(queue[bank].entry[entry])
     end) &
    broadcast_owned(bank) &
    (result[bank].full -> result_owned(bank))
  end;

invariant "offers belong to their slot owner"
  forall line : line_t do
    offer[line].full ->
      assembly[line].slot[offer[line].slot].owned &
      assembly[line].slot[offer[line].slot].sequence = offer[line].sequence
  end;

-- Line 1's shared member takes no queue entry and no grant of its own, so
-- no read of line 1 at a bank is also carried by a read of line 0.
function rides_and_owns(bank : bank_t; request : request_t) : boolean;
begin
  return exists other : bank_t do
    (exists entry : entry_t do
       entry < queue[other].occupancy &
       queue[other].entry[entry].line = 1 &
       queue[other].entry[entry].sequence = request.rider_sequence &
       queue[other].entry[entry].channel = request.channel
     end) |
    (result[other].full & result[other].request.line = 1 &
     result[other].request.sequence = request.rider_sequence &
     result[other].request.channel = request.channel) |
    (broadcast[other].full & broadcast[other].offer[1].valid &
     broadcast[other].offer[1].sequence = request.rider_sequence &
     broadcast[other].offer[1].member[request.channel])
  end;
end;

invariant "a shared read takes one queue entry and one grant"
  forall bank : bank_t do
    (forall entry : entry_t do
       (entry < queue[bank].occupancy & queue[bank].entry[entry].rider) ->
         !rides_and_owns(bank, queue[bank].entry[entry])
     end) &
    ((result[bank].full & result[bank].request.rider &
      result[bank].pending[1]) ->
       !rides_and_owns(bank, result[bank].request))
  end;

-- ----------------------------------------------------------------------------
-- Order
-- ----------------------------------------------------------------------------
-- A member on the broadcast must be younger than every read of its line that
-- the bank already holds
function broadcast_in_order(bank : bank_t) : boolean;
var request : request_t;
begin
  if !broadcast[bank].full then
    return true;
  end;
  for line : line_t do
    if broadcast[bank].offer[line].valid then
      for channel : channel_t do
        if broadcast[bank].offer[line].member[channel] then
          request := broadcast_request(bank, line, channel);
          if result[bank].full & result[bank].request.line = line &
             result[bank].pending[line] &
             age(result[bank].request) >= age(request) then
            return false;
          end;
          for entry : entry_t do
            if entry < queue[bank].occupancy then
              if queue[bank].entry[entry].line = line &
                 age(queue[bank].entry[entry]) >= age(request) then
                return false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "each bank serves a line in program order"
  forall bank : bank_t do
    broadcast_in_order(bank) &
    forall entry : entry_t do
      entry < queue[bank].occupancy ->
        ((result[bank].full &
          result[bank].request.line = queue[bank].entry[entry].line &
          result[bank].pending[result[bank].request.line]) ->
           age(result[bank].request) < age(queue[bank].entry[entry])) &
        (forall later : entry_t do
           (later > entry & later < queue[bank].occupancy &
            queue[bank].entry[later].line = queue[bank].entry[entry].line) ->
             age(queue[bank].entry[entry]) < age(queue[bank].entry[later])
         end)
    end
  end;

invariant "slots are held in focal point order"
  forall line : line_t do forall slot : slot_t do
    assembly[line].slot[slot].owned ->
      (assembly[line].slot[slot].sequence + SEQUENCES - assembly[line].oldest)
        % SEQUENCES < SLOTS
  end end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
liveness "all accepted work can complete"
  forall line : line_t do
    line_unit[line].state = LINE_IDLE & line_unit[line].credits = SLOTS &
    !offer[line].full & !take[line].full & !accepted[line] & !freed[line]
  end &
  forall bank : bank_t do
    hub_count[bank] = 0 & queue[bank].occupancy = 0 &
    !broadcast[bank].full & !result[bank].full
  end;

-- ----------------------------------------------------------------------------
-- Reachable cases
-- ----------------------------------------------------------------------------
cover "a shared result reaches both lines"
  exists bank : bank_t do
    result[bank].full & result[bank].request.rider &
    result[bank].pending[0] & result[bank].pending[1]
  end;

cover "a pair is accepted with only some members shared"
  exists bank : bank_t do
    broadcast[bank].full & broadcast[bank].offer[0].valid &
    broadcast[bank].offer[0].shared[0] != broadcast[bank].offer[0].shared[1]
  end;
