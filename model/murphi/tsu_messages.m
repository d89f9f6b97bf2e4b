-- ----------------------------------------------------------------------------
-- tsu_messages.m           Read messages between line, arbiter, bank, assembly
-- ----------------------------------------------------------------------------

-- Left out: twelve banks, queues of eight, three slots and 32 channels (two
-- banks, queues of two, two slots and one group of two channels here). The
-- age limit, LATE, LIMIT, EXPIRED and ALIGN_LOST are not modelled, because
-- zero and late reads take the path of normal reads. Cycle timing is left
-- to the pipeline model, and each link holds one message.

const
  LINES           : 2;
  BANKS           : 2;
  QUEUE_DEPTH     : 2;
  SLOTS           : 2;
  CHANNELS        : 2;
  SEQUENCES       : 4;

  -- Set only by the fault runs. The first must end in a queue overflow, the
  -- second in a hub counter that differs from its bank.
  PER_LINE_ACCEPT : false;
  HUB_COUNTS_TURN_ONLY : false;

type
  line_t     : 0..LINES-1;
  bank_t     : scalarset(BANKS);
  slot_t     : 0..SLOTS-1;
  channel_t  : 0..CHANNELS-1;
  sequence_t : 0..SEQUENCES-1;
  entry_t    : 0..QUEUE_DEPTH-1;
  credit_t   : 0..SLOTS;
  count_t    : 0..LINES*CHANNELS;

  -- Occupancy as counted, which a fault run can take past the depth
  fill_t     : 0..QUEUE_DEPTH+2*LINES*CHANNELS;

  line_state_t : enum { LINE_IDLE, LINE_TAKING, LINE_OFFERED };

  request_t : record
    line     : line_t;
    slot     : slot_t;
    channel  : channel_t;
    sequence : sequence_t;
  end;

  offer_t : record
    full     : boolean;
    slot     : slot_t;
    sequence : sequence_t;
    bank     : array [channel_t] of bank_t;
  end;

  take_t : record
    full     : boolean;
    slot     : slot_t;
    sequence : sequence_t;
  end;

  -- Accepted offer of one line as a bank sees it
  member_offer_t : record
    valid    : boolean;
    slot     : slot_t;
    sequence : sequence_t;
    member   : array [channel_t] of boolean;
  end;

  -- Offer broadcast to one bank for one arbiter cycle
  broadcast_t : record
    full  : boolean;
    offer : array [line_t] of member_offer_t;
  end;

  result_t : record
    full    : boolean;
    request : request_t;
    data    : sequence_t;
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

function both_fit() : boolean;
begin
  return forall bank : bank_t do
    hub_count[bank] + offer_count(0, bank) + offer_count(1, bank)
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
  request.line := line;
  request.slot := broadcast[bank].offer[line].slot;
  request.channel := channel;
  request.sequence := broadcast[bank].offer[line].sequence;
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
end;

procedure clear_member_offer(var register : member_offer_t);
begin
  register.valid := false;
  undefine register.slot;
  undefine register.sequence;
  undefine register.member;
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
  ruleset first : bank_t; second : bank_t do
    rule "line offers a group"
      line_unit[line].state = LINE_TAKING & !take[line].full &
      !offer[line].full
    ==>
    begin
      offer[line].full := true;
      offer[line].slot := slot_of(line_unit[line].sequence);
      offer[line].sequence := line_unit[line].sequence;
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
  arriving  : count_t;
begin

  -- Joint accept
  if PER_LINE_ACCEPT then
    for line : line_t do
      take_line[line] := offer[line].full & line_fits(line);
    end;
  elsif offer[0].full & offer[1].full then
    if both_fit() then
      take_line[0] := true;
      take_line[1] := true;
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
  -- member gets no message, because its cycle would change nothing.
  for bank : bank_t do
    arriving := 0;
    broadcast[bank].full := hub_count[bank] > 0;
    for line : line_t do
      if take_line[line] & offer_count(line, bank) > 0 then
        broadcast[bank].full := true;
        broadcast[bank].offer[line].valid := true;
        broadcast[bank].offer[line].slot := offer[line].slot;
        broadcast[bank].offer[line].sequence := offer[line].sequence;
        for channel : channel_t do
          broadcast[bank].offer[line].member[channel] :=
            offer[line].bank[channel] = bank;
        end;
        if !(HUB_COUNTS_TURN_ONLY & take_line[1 - line] & line != turn) then
          arriving := arriving + offer_count(line, bank);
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

  ruleset bank : bank_t do
    rule "assembly receives a result"
      result[bank].full & result[bank].request.line = line
    ==>
    var slot : slot_t; channel : channel_t;
    begin
      slot := result[bank].request.slot;
      channel := result[bank].request.channel;
      if !assembly[line].slot[slot].owned then
        error "result for a free slot";
      end;
      if assembly[line].slot[slot].sequence != result[bank].data then
        error "result data from another focal point";
      end;
      if assembly[line].slot[slot].filled[channel] then
        error "channel written twice";
      end;
      assembly[line].slot[slot].filled[channel] := true;
      result[bank].full := false;
      undefine result[bank].request;
      undefine result[bank].data;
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
        if queue[bank].entry[entry].line = line &
           queue[bank].entry[entry].slot = slot &
           queue[bank].entry[entry].channel = channel then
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
    if result[bank].full then
      if result[bank].request.line = line &
         result[bank].request.slot = slot &
         result[bank].request.channel = channel then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function owns(request : request_t) : boolean;
begin
  return assembly[request.line].slot[request.slot].owned &
         assembly[request.line].slot[request.slot].sequence = request.sequence &
         !assembly[request.line].slot[request.slot].filled[request.channel];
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
    (result[bank].full -> owns(result[bank].request))
  end;

invariant "offers belong to their slot owner"
  forall line : line_t do
    offer[line].full ->
      assembly[line].slot[offer[line].slot].owned &
      assembly[line].slot[offer[line].slot].sequence = offer[line].sequence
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
          result[bank].request.line = queue[bank].entry[entry].line) ->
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
