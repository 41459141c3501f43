-- ---------------------------------------------------------------------------
-- toe_messages.m  message model of ordering, completion and reset
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

const
  TAGS            : 3;
  IDS             : 2;
  DESTINATIONS    : 2;
  QUEUES          : 2;
  REQUESTS        : 2;
  PACKETS         : 3;
  RESPONSES       : 3;
  VALUES          : 2;
  GENERATIONS     : 4;
  BUDGET          : 2;
  NONE            : TAGS;

  DESTINATION_MATCH : true;
  RESET_QUARANTINE  : true;
  POSTED_FLOOR      : true;
  CORE_RESET        : true;
  DUPLICATES        : true;
  LATE_DUPLICATES   : false;
  LOSSES            : true;
  PROGRESS          : true;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  tag_t         : 0..TAGS-1;
  link_t        : 0..TAGS;
  id_t          : scalarset(IDS);
  destination_t : scalarset(DESTINATIONS);
  queue_t       : 0..QUEUES-1;
  request_t     : scalarset(REQUESTS);
  packet_t      : 0..PACKETS-1;
  response_t    : 0..RESPONSES-1;
  value_t       : 0..VALUES-1;
  generation_t  : 0..GENERATIONS-1;
  count_t       : 0..2;
  index_t       : 0..1;
  channel_t     : enum { WRITE_CHANNEL, READ_CHANNEL };
  kind_t        : enum { NREAD, NWRITE_R, SWRITE };
  status_t      : enum { OKAY, SLVERR };

  request_rec : record
    valid       : boolean;
    channel     : channel_t;
    id          : id_t;
    destination : destination_t;
    queue       : queue_t;
    kind        : kind_t;
    pieces      : count_t;
    written     : boolean;
    allocated   : count_t;
    completed   : count_t;
    status      : status_t;
    value       : value_t;
    expected    : value_t;
    parts       : count_t;
    promised    : boolean;
    data        : value_t;
    data_valid  : boolean;
  end;

  entry_rec : record
    allocated   : boolean;
    quarantine  : boolean;
    pending     : boolean;
    waiting     : boolean;
    queued      : boolean;
    fence       : boolean;
    kind        : kind_t;
    generation  : generation_t;
    destination : destination_t;
    queue       : queue_t;
    request     : request_t;
    index       : index_t;
  end;

  packet_rec : record
    valid       : boolean;
    destination : destination_t;
    queue       : queue_t;
    kind        : kind_t;
    tag         : tag_t;
    generation  : generation_t;
    value       : value_t;
    parts       : count_t;
    aged        : boolean;
    stale       : boolean;
  end;

  response_rec : record
    valid       : boolean;
    source      : destination_t;
    tag         : tag_t;
    generation  : generation_t;
    with_data   : boolean;
    failed      : boolean;
    data        : value_t;
    aged        : boolean;
    stale       : boolean;
    matched     : boolean;
  end;

  memory_rec : record
    value : value_t;
    parts : count_t;
  end;

  ghost_rec : record
    last    : value_t;
    parts   : count_t;
    doubt   : boolean;
  end;

  floor_rec : record
    posted : array [queue_t] of boolean;
  end;

  ring_rec : record
    count : 0..TAGS;
    item  : array [0..TAGS-1] of tag_t;
  end;

  order_rec : record
    count : 0..REQUESTS;
    item  : array [0..REQUESTS-1] of request_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  request     : array [request_t] of request_rec;
  waiting_cut : array [channel_t] of order_rec;
  axi_order   : array [id_t] of array [channel_t] of order_rec;
  slot_busy   : boolean;
  slot_request: request_t;
  entry       : array [tag_t] of entry_rec;
  ring        : array [queue_t] of ring_rec;
  floor       : array [destination_t] of floor_rec;
  packet      : array [packet_t] of packet_rec;
  response    : array [response_t] of response_rec;
  memory      : array [destination_t] of memory_rec;
  ghost       : array [destination_t] of ghost_rec;
  quarantine_ticks : 0..2;
  budget      : 0..BUDGET;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure order_push(var f : order_rec; r : request_t);
begin
  assert f.count < REQUESTS "order list overflow";
  f.item[f.count] := r;
  f.count := f.count + 1;
end;

procedure order_remove(var f : order_rec; r : request_t);
var found : boolean;
begin
  found := false;
  for i : 0..REQUESTS-1 do
    if i < f.count then
      if f.item[i] = r then found := true; endif;
      if found & i + 1 < f.count then f.item[i] := f.item[i + 1]; endif;
    endif;
  end;
  assert found "request missing from its order list";
  f.count := f.count - 1;
  undefine f.item[f.count];
end;

procedure ring_pop(q : queue_t);
begin
  for i : 0..TAGS-2 do
    if i + 1 < ring[q].count then ring[q].item[i] := ring[q].item[i + 1]; endif;
  end;
  ring[q].count := ring[q].count - 1;
  undefine ring[q].item[ring[q].count];
end;

procedure free_request(r : request_t);
begin
  undefine request[r];
  request[r].valid := false;
end;

procedure free_entry(t : tag_t);
var g : generation_t;
begin
  g := entry[t].generation;
  undefine entry[t];
  entry[t].allocated := false;
  entry[t].quarantine := false;
  entry[t].pending := false;
  entry[t].waiting := false;
  entry[t].queued := false;
  entry[t].fence := false;
  entry[t].generation := g;
end;

procedure free_packet(k : packet_t);
begin
  undefine packet[k];
  packet[k].valid := false;
end;

procedure free_response(k : response_t);
begin
  undefine response[k];
  response[k].valid := false;
end;

function floor_set(d : destination_t) : boolean;
begin
  return exists q : queue_t do floor[d].posted[q] endexists;
end;

function floor_queue(d : destination_t) : queue_t;
begin
  for q : queue_t do
    if floor[d].posted[q] then return q; endif;
  end;
  return QUEUES - 1;
end;

function worse(a : status_t; b : status_t) : status_t;
begin
  if a = SLVERR | b = SLVERR then return SLVERR; else return OKAY; endif;
end;

-- a write to the destination is still accepted, queued or in the fabric
function write_outstanding(d : destination_t) : boolean;
begin
  for r : request_t do
    if request[r].valid & request[r].channel = WRITE_CHANNEL & request[r].destination = d
       & request[r].completed < request[r].pieces then
      return true;
    endif;
  end;
  for k : packet_t do
    if packet[k].valid & packet[k].destination = d & packet[k].kind != NREAD then
      return true;
    endif;
  end;
  return false;
end;

-- The data promise is suspended while a write of uncertain fate (ERROR, timeout
-- or core reset) may still land, and taken up again once nothing is left.
procedure settle();
begin
  for d : destination_t do
    if ghost[d].doubt & !write_outstanding(d) then
      ghost[d].doubt := false;
      ghost[d].last := memory[d].value;
      ghost[d].parts := memory[d].parts;
    endif;
  end;
end;

procedure complete_piece(t : tag_t; status : status_t);
var r : request_t;
begin
  r := entry[t].request;
  if !entry[t].pending then
    error "completion of a piece that is not pending";
  endif;
  entry[t].pending := false;
  entry[t].waiting := false;
  entry[t].fence := false;
  request[r].completed := request[r].completed + 1;
  request[r].status := worse(request[r].status, status);
  if status = SLVERR & entry[t].kind != NREAD then
    ghost[entry[t].destination].doubt := true;
    for u : request_t do
      if request[u].valid & request[u].kind = NREAD & request[u].destination = entry[t].destination
         & request[u].allocated > 0 then
        request[u].promised := false;
      endif;
    end;
  endif;
  -- a write piece other than the first leaves at completion
  if entry[t].kind != NREAD & entry[t].index != 0 then
    entry[t].allocated := false;
    if !entry[t].quarantine then free_entry(t); endif;
  endif;
end;

-- ===========================================================================
-- Reset state
-- ===========================================================================

procedure core_reset_state();
begin
  for r : request_t do free_request(r); end;
  for c : channel_t do
    undefine waiting_cut[c];
    waiting_cut[c].count := 0;
  end;
  for i : id_t do
    for c : channel_t do
      undefine axi_order[i][c];
      axi_order[i][c].count := 0;
    end;
  end;
  slot_busy := false;
  undefine slot_request;
  for t : tag_t do
    entry[t].generation := 0;
    free_entry(t);
  end;
  for q : queue_t do
    undefine ring[q];
    ring[q].count := 0;
  end;
  for d : destination_t do
    for q : queue_t do floor[d].posted[q] := false; end;
  end;
end;

startstate "power up"
begin
  core_reset_state();
  for k : packet_t do free_packet(k); end;
  for k : response_t do free_response(k); end;
  for d : destination_t do
    memory[d].value := 0;
    memory[d].parts := 0;
    ghost[d].last := 0;
    ghost[d].parts := 0;
    ghost[d].doubt := false;
  end;
  quarantine_ticks := 0;
  budget := BUDGET;
end;

-- ===========================================================================
-- AXI requests
-- ===========================================================================

-- shape 0 read, 1 NWRITE_R, 2 two NWRITE_R pieces in one block, 3 SWRITE
ruleset r : request_t; i : id_t; d : destination_t; q : queue_t; shape : 0..3 do
  rule "axi request"
    budget > 0 & !request[r].valid & quarantine_ticks = 0
    & waiting_cut[(shape = 0 ? READ_CHANNEL : WRITE_CHANNEL)].count = 0
  ==>
  var c : channel_t;
  begin
    budget := budget - 1;
    if shape = 0 then c := READ_CHANNEL; else c := WRITE_CHANNEL; endif;
    request[r].valid := true;
    request[r].channel := c;
    request[r].id := i;
    request[r].destination := d;
    request[r].queue := q;
    request[r].allocated := 0;
    request[r].completed := 0;
    request[r].status := OKAY;
    request[r].data_valid := false;
    request[r].written := shape = 0;
    switch shape
      case 0: request[r].kind := NREAD;    request[r].pieces := 1;
      case 1: request[r].kind := NWRITE_R; request[r].pieces := 1;
      case 2: request[r].kind := NWRITE_R; request[r].pieces := 2;
      case 3: request[r].kind := SWRITE;   request[r].pieces := 1;
    endswitch;
    order_push(waiting_cut[c], r);
    order_push(axi_order[i][c], r);
  end;
end;

rule "w beats"
  waiting_cut[WRITE_CHANNEL].count > 0 & !slot_busy
  & !request[waiting_cut[WRITE_CHANNEL].item[0]].written
==>
begin
  slot_busy := true;
  slot_request := waiting_cut[WRITE_CHANNEL].item[0];
  request[slot_request].written := true;
end;

-- ===========================================================================
-- Allocation: hold check, tag, generation, queue after the floor
-- ===========================================================================

ruleset c : channel_t do
  rule "allocate"
    quarantine_ticks = 0
    & waiting_cut[c].count > 0
    & request[waiting_cut[c].item[0]].written
    & exists t : tag_t do !entry[t].allocated & !entry[t].quarantine endexists
  ==>
  var r : request_t;
      t : tag_t;
      q : queue_t;
      d : destination_t;
      found : boolean;
      hold : boolean;
  begin
    r := waiting_cut[c].item[0];
    d := request[r].destination;
    q := request[r].queue;
    if POSTED_FLOOR & floor_set(d) & floor_queue(d) < q then q := floor_queue(d); endif;

    -- same flow or same block of the same destination, any other request
    hold := false;
    for k : tag_t do
      if entry[k].pending & entry[k].request != r & entry[k].destination = d then
        hold := true;
      endif;
    end;

    if !hold then
      found := false;
      for k : tag_t do
        if !found & !entry[k].allocated & !entry[k].quarantine then
          t := k;
          found := true;
        endif;
      end;

      -- earlier packets and responses that name this tag now belong to an old use
      for k : packet_t do
        if packet[k].valid & packet[k].tag = t then packet[k].stale := true; endif;
      end;
      for k : response_t do
        if response[k].valid & response[k].tag = t then
          if !LATE_DUPLICATES & response[k].matched then
            free_response(k);
          else
            response[k].stale := true;
          endif;
        endif;
      end;

      entry[t].allocated := true;
      entry[t].pending := true;
      entry[t].waiting := false;
      entry[t].queued := true;
      entry[t].kind := request[r].kind;
      entry[t].generation := (entry[t].generation + 1) % GENERATIONS;
      entry[t].destination := d;
      entry[t].queue := q;
      entry[t].request := r;
      entry[t].index := request[r].allocated;
      ring[q].item[ring[q].count] := t;
      ring[q].count := ring[q].count + 1;

      -- One fence per destination. An SWRITE in the fence's queue cancels it,
      -- since the fence no longer proves every SWRITE ahead of it there.
      entry[t].fence := false;
      if POSTED_FLOOR & (request[r].kind = SWRITE | floor_set(d) & floor_queue(d) = q) then
        for k : tag_t do
          if entry[k].fence & entry[k].destination = d
             & (request[r].kind != SWRITE | entry[k].queue = q) then
            entry[k].fence := false;
          endif;
        end;
        if request[r].kind = SWRITE then
          floor[d].posted[q] := true;
        else
          entry[t].fence := true;
        endif;
      endif;

      -- ghost: order of acceptance at the block
      if request[r].kind = NREAD then
        request[r].expected := ghost[d].last;
        request[r].parts := ghost[d].parts;
        request[r].promised := !ghost[d].doubt;
      else
        if request[r].allocated = 0 then
          ghost[d].last := (ghost[d].last + 1) % VALUES;
          ghost[d].parts := 0;
          request[r].value := ghost[d].last;
        endif;
        ghost[d].parts := ghost[d].parts + 1;
      endif;

      request[r].allocated := request[r].allocated + 1;
      if request[r].allocated = request[r].pieces then
        order_remove(waiting_cut[c], r);
      endif;
    endif;
  end;
end;

-- ===========================================================================
-- Scheduler: the head of any ring may go first
-- ===========================================================================

ruleset q : queue_t; k : packet_t do
  rule "send"
    ring[q].count > 0 & !packet[k].valid
    & forall j : packet_t do j >= k | packet[j].valid endforall
  ==>
  var t : tag_t;
      r : request_t;
  begin
    t := ring[q].item[0];
    ring_pop(q);
    r := entry[t].request;
    entry[t].queued := false;
    packet[k].valid := true;
    packet[k].destination := entry[t].destination;
    packet[k].queue := entry[t].queue;
    packet[k].kind := entry[t].kind;
    packet[k].tag := t;
    packet[k].generation := entry[t].generation;
    packet[k].aged := false;
    packet[k].stale := false;
    if entry[t].kind != NREAD then
      if !slot_busy | slot_request != r then
        error "payload slot reused while a piece still needs it";
      endif;
      packet[k].value := request[r].value;
      packet[k].parts := entry[t].index + 1;
      if entry[t].index + 1 = request[r].pieces then
        slot_busy := false;
        undefine slot_request;
      endif;
    endif;
    if entry[t].kind = SWRITE then
      complete_piece(t, OKAY);
    else
      entry[t].waiting := true;
    endif;
  end;
end;

-- ===========================================================================
-- Fabric and target
-- ===========================================================================

-- Posted writes are never lost and arrive within the response deadline, since
-- nothing in the block could notice otherwise.

-- A packet may pass only packets of a lower priority to the same destination.
-- The array order is the order of sending, because a new packet takes the lowest
-- free place only once every place below it is taken.
function may_deliver(k : packet_t) : boolean;
begin
  for j : packet_t do
    if j < k & packet[j].valid & packet[j].destination = packet[k].destination
       & packet[j].queue >= packet[k].queue then
      return false;
    endif;
  end;
  return true;
end;

procedure compact_packets();
begin
  for pass : 0..PACKETS-2 do
    for j : 0..PACKETS-2 do
      if !packet[j].valid & packet[j + 1].valid then
        packet[j] := packet[j + 1];
        free_packet(j + 1);
      endif;
    end;
  end;
end;

ruleset k : packet_t; e : boolean; slot : response_t do
  rule "target"
    packet[k].valid & may_deliver(k) & !response[slot].valid
    & !(e & packet[k].kind = SWRITE)
    & forall j : response_t do j >= slot | response[j].valid endforall
  ==>
  var d : destination_t;
  begin
    d := packet[k].destination;
    if packet[k].kind = NREAD then
      response[slot].with_data := !e;
      response[slot].data := memory[d].value;
    elsif !e then
      if memory[d].value = packet[k].value then
        memory[d].parts := packet[k].parts;
      else
        memory[d].value := packet[k].value;
        memory[d].parts := 1;
      endif;
    endif;
    if packet[k].kind = NWRITE_R then response[slot].with_data := false; endif;

    -- a read checks the block at the moment it is performed
    if packet[k].kind = NREAD & !packet[k].stale & !e then
      if entry[packet[k].tag].waiting then
        if request[entry[packet[k].tag].request].promised then
          if memory[d].value != request[entry[packet[k].tag].request].expected
             | memory[d].parts != request[entry[packet[k].tag].request].parts then
            error "read performed out of order with a write to its block";
          endif;
        endif;
      endif;
    endif;

    if packet[k].kind != SWRITE then
      response[slot].valid := true;
      response[slot].source := d;
      response[slot].tag := packet[k].tag;
      response[slot].generation := packet[k].generation;
      response[slot].failed := e;
      response[slot].aged := packet[k].aged;
      response[slot].stale := packet[k].stale;
      response[slot].matched := false;
      if !response[slot].with_data then undefine response[slot].data; endif;
    endif;
    free_packet(k);
    compact_packets();
    settle();
  end;
end;

ruleset k : packet_t do
  rule "packet lost"
    LOSSES & packet[k].valid & packet[k].kind != SWRITE
  ==>
  begin
    free_packet(k);
    compact_packets();
    settle();
  end;
end;

ruleset k : response_t do
  rule "response lost"
    LOSSES & response[k].valid
  ==>
  begin
    free_response(k);
  end;
end;

ruleset k : response_t; j : response_t do
  rule "response duplicated"
    DUPLICATES & response[k].valid & !response[j].valid & k != j
    & forall m : response_t do m >= j | m = k | response[m].valid endforall
  ==>
  begin
    response[j] := response[k];
  end;
end;

-- ===========================================================================
-- Response matching
-- ===========================================================================

ruleset k : response_t do
  rule "response"
    response[k].valid
  ==>
  var t : tag_t;
      r : request_t;
      match : boolean;
  begin
    t := response[k].tag;
    match := quarantine_ticks = 0 & entry[t].waiting & entry[t].generation = response[k].generation;
    if match & DESTINATION_MATCH then
      match := entry[t].destination = response[k].source;
    endif;
    if match then
      match := entry[t].kind = NREAD & (response[k].with_data | response[k].failed)
               | entry[t].kind = NWRITE_R & !response[k].with_data;
    endif;
    if match then
      if response[k].stale then
        error "response of an earlier transaction completed a later one";
      endif;
      r := entry[t].request;
      if entry[t].kind = NREAD & !response[k].failed then
        request[r].data := response[k].data;
        request[r].data_valid := true;
      endif;
      -- an answered fence clears its own queue alone
      if POSTED_FLOOR & entry[t].fence then
        floor[entry[t].destination].posted[entry[t].queue] := false;
      endif;
      if response[k].failed then
        complete_piece(t, SLVERR);
      else
        complete_piece(t, OKAY);
      endif;
    endif;
    if match then
      for j : response_t do
        if response[j].valid & response[j].tag = t & response[j].generation = response[k].generation then
          response[j].matched := true;
        endif;
      end;
    endif;
    free_response(k);
    settle();
  end;
end;

-- ===========================================================================
-- Tick: quarantine ends, waiting pieces time out, old packets are gone
-- ===========================================================================

rule "tick"
  !(exists k : packet_t do packet[k].valid & packet[k].kind = SWRITE & packet[k].aged endexists)
  & (quarantine_ticks > 0
  | exists t : tag_t do entry[t].waiting | entry[t].quarantine endexists
  | exists k : packet_t do packet[k].valid endexists
  | exists k : response_t do response[k].valid endexists)
==>
var r : request_t;
begin
  if quarantine_ticks > 0 then quarantine_ticks := quarantine_ticks - 1; endif;
  for t : tag_t do
    if entry[t].quarantine then
      entry[t].quarantine := false;
      if !entry[t].allocated then free_entry(t); endif;
    elsif entry[t].waiting then
      entry[t].quarantine := true;
      complete_piece(t, SLVERR);
    endif;
  end;
  for k : packet_t do
    if packet[k].valid then
      if packet[k].aged then free_packet(k); else packet[k].aged := true; endif;
    endif;
  end;
  compact_packets();
  for k : response_t do
    if response[k].valid then
      if response[k].aged then free_response(k); else response[k].aged := true; endif;
    endif;
  end;
  settle();
end;

-- ===========================================================================
-- AXI responses in each ID's order
-- ===========================================================================

ruleset i : id_t; c : channel_t do
  rule "axi response"
    axi_order[i][c].count > 0
    & request[axi_order[i][c].item[0]].allocated = request[axi_order[i][c].item[0]].pieces
    & request[axi_order[i][c].item[0]].completed = request[axi_order[i][c].item[0]].pieces
  ==>
  var r : request_t;
  begin
    r := axi_order[i][c].item[0];
    if c = READ_CHANNEL & request[r].status = OKAY then
      if !request[r].data_valid then
        error "OKAY read without data";
      endif;
      if request[r].promised & request[r].data != request[r].expected then
        error "read returned a value other than the latest write accepted before it";
      endif;
    endif;
    for t : tag_t do
      if entry[t].allocated & entry[t].request = r then
        entry[t].allocated := false;
        if !entry[t].quarantine then free_entry(t); endif;
      endif;
    end;
    order_remove(axi_order[i][c], r);
    free_request(r);
  end;
end;

-- ===========================================================================
-- Core reset
-- ===========================================================================

rule "core reset"
  CORE_RESET & (exists r : request_t do request[r].valid endexists)
==>
begin
  for d : destination_t do
    if write_outstanding(d) then ghost[d].doubt := true; endif;
  end;
  core_reset_state();
  for k : packet_t do
    if packet[k].valid then packet[k].stale := true; endif;
  end;
  for k : response_t do
    if response[k].valid then response[k].stale := true; endif;
  end;
  if RESET_QUARANTINE then quarantine_ticks := 2; endif;
  settle();
end;

-- the request budget is spent and every answer given
rule "idle"
  budget = 0
  & (forall r : request_t do !request[r].valid endforall)
  & (forall k : packet_t do !packet[k].valid endforall)
  & (forall k : response_t do !response[k].valid endforall)
  & (forall t : tag_t do !entry[t].quarantine endforall)
==>
begin
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "a pending piece is allocated"
  forall t : tag_t do !entry[t].pending | entry[t].allocated endforall;

invariant "at most one pending piece per destination and request"
  forall t : tag_t do forall u : tag_t do
    t = u | !entry[t].pending | !entry[u].pending
    | entry[t].destination != entry[u].destination
    | entry[t].request = entry[u].request
  endforall endforall;

liveness "every request answered"
  !PROGRESS | forall r : request_t do !request[r].valid endforall;
