-- ---------------------------------------------------------------------------
-- toe_pipeline.m  cycle model of the request and completion pipeline
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

const
  TAGS            : 3;
  IDS             : 2;
  QUEUES          : 2;
  SIGNATURES      : 2;
  SLOTS           : 1;
  REQUESTS        : 2;
  SIDE_DEPTH      : 1;
  TIMEOUT_AGE     : 0;
  GENERATIONS     : 1;
  NONE            : TAGS;

  W_CORRECTION     : true;
  BURST_BYPASS     : false;
  COMPLETION_GUARD : false;
  DUPLICATES       : true;
  TIMEOUTS         : true;
  SHAPES           : 6;
  PROGRESS         : true;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  tag_t        : 0..TAGS-1;
  link_t       : 0..TAGS;
  id_t         : scalarset(IDS);
  queue_t      : scalarset(QUEUES);
  signature_t  : scalarset(SIGNATURES);
  request_t    : scalarset(REQUESTS);
  slot_t       : 0..SLOTS-1;
  index_t      : 0..1;
  count_t      : 0..2;
  generation_t : 0..GENERATIONS-1;
  age_t        : 0..TIMEOUT_AGE;
  depth_t      : 0..REQUESTS;
  side_t       : enum { WRITE_SIDE, READ_SIDE };
  kind_t       : enum { NREAD, NWRITE_R, SWRITE };
  status_t     : enum { OKAY, SLVERR };

  request_rec : record
    valid      : boolean;
    side       : side_t;
    id         : id_t;
    kind       : kind_t;
    queue      : queue_t;
    first_sig  : signature_t;
    second_sig : signature_t;
    pieces     : count_t;
    same_block : boolean;
    allocated  : count_t;
    written    : count_t;
    returned   : count_t;
    head_tag   : tag_t;
  end;

  fifo_rec : record
    count : depth_t;
    item  : array [0..REQUESTS-1] of request_t;
  end;

  piece_rec : record
    request : request_t;
    index   : index_t;
  end;

  stage_rec : record
    valid      : boolean;
    piece      : piece_rec;
    hold       : boolean;
    tag        : tag_t;
    generation : generation_t;
  end;

  entry_rec : record
    allocated  : boolean;
    quarantine : boolean;
    pending    : boolean;
    waiting    : boolean;
    kind       : kind_t;
    generation : generation_t;
    queue      : queue_t;
    signature  : signature_t;
    channel    : side_t;
    burst      : boolean;
    age        : age_t;
    slot       : slot_t;
    piece      : piece_rec;
  end;

  track_rec : record
    live     : boolean;
    complete : boolean;
    status   : status_t;
    head     : tag_t;
    count    : count_t;
    last     : boolean;
    worst    : status_t;
  end;

  response_rec : record
    valid      : boolean;
    tag        : tag_t;
    generation : generation_t;
    failed     : boolean;
    again      : boolean;
  end;

  flight_rec : record
    valid      : boolean;
    generation : generation_t;
  end;

  slot_rec : record
    valid : boolean;
    piece : piece_rec;
  end;

  ring_rec : record
    count : 0..TAGS;
    item  : array [0..TAGS-1] of tag_t;
  end;

  event_rec : record
    valid : boolean;
    tag   : tag_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- AXI side and ghost order
  request       : array [request_t] of request_rec;
  side_fifo     : array [side_t] of fifo_rec;
  order_fifo    : array [id_t] of array [side_t] of fifo_rec;
  slot_owner    : array [slot_t] of slot_rec;

  -- request pipeline
  launched      : boolean;
  prefer        : side_t;
  stage_r1      : stage_rec;
  stage_r2      : stage_rec;
  stage_w       : stage_rec;
  allocated_last: boolean;

  -- toe_order
  entry         : array [tag_t] of entry_rec;
  timeout_queue : array [tag_t] of boolean;
  timeout_event : event_rec;

  -- toe_response
  track         : array [tag_t] of track_rec;
  list_head     : array [id_t] of array [side_t] of link_t;
  list_tail     : array [id_t] of array [side_t] of link_t;
  next          : array [tag_t] of link_t;
  release_queue : array [tag_t] of boolean;
  stage_x1      : response_rec;
  stage_x2      : response_rec;

  -- scheduler and fabric
  queued        : array [tag_t] of boolean;
  ring          : array [queue_t] of ring_rec;
  flight        : array [tag_t] of flight_rec;

  -- inputs of the next cycle
  input_tick    : boolean;
  input_sent    : link_t;
  phase         : 0..7;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function other(side : side_t) : side_t;
begin
  if side = WRITE_SIDE then return READ_SIDE; else return WRITE_SIDE; endif;
end;

function worse(a : status_t; b : status_t) : status_t;
begin
  if a = SLVERR | b = SLVERR then return SLVERR; else return OKAY; endif;
end;

function piece_block(p : piece_rec) : index_t;
begin
  if request[p.request].same_block then return 0; else return p.index; endif;
end;

function piece_signature(p : piece_rec) : signature_t;
begin
  if p.index = 0 then return request[p.request].first_sig;
  else return request[p.request].second_sig; endif;
end;

function piece_last_of_block(p : piece_rec) : boolean;
begin
  if request[p.request].same_block then
    return p.index + 1 = request[p.request].pieces;
  else
    return true;
  endif;
end;

function blocks(r : request_t) : count_t;
begin
  if request[r].pieces = 2 & !request[r].same_block then return 2; else return 1; endif;
end;

function same_piece(a : piece_rec; b : piece_rec) : boolean;
begin
  return a.request = b.request & a.index = b.index;
end;

procedure fifo_push(var f : fifo_rec; r : request_t);
begin
  assert f.count < REQUESTS "fifo overflow";
  f.item[f.count] := r;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f : fifo_rec);
begin
  assert f.count > 0 "fifo underflow";
  for i : 0..REQUESTS-2 do
    if i + 1 < f.count then f.item[i] := f.item[i + 1]; endif;
  end;
  f.count := f.count - 1;
  undefine f.item[f.count];
end;

procedure clear_entry(t : tag_t);
var g : generation_t;
begin
  g := entry[t].generation;
  undefine entry[t];
  entry[t].allocated := false;
  entry[t].quarantine := false;
  entry[t].pending := false;
  entry[t].waiting := false;
  entry[t].generation := g;
end;

procedure clear_track(t : tag_t);
begin
  undefine track[t];
  track[t].live := false;
end;

procedure clear_stage(var s : stage_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure free_request(r : request_t);
begin
  undefine request[r];
  request[r].valid := false;
end;

-- the hit of one pending entry against a piece, as R1 computes it
function entry_hit(e : entry_rec; burst : boolean; p : piece_rec) : boolean;
begin
  if !e.pending then return false; endif;
  if !(e.queue = request[p.request].queue | e.signature = piece_signature(p)) then
    return false;
  endif;
  if p.index != 0 & e.channel = request[p.request].side & burst then
    return false;
  endif;
  return true;
end;

-- ===========================================================================
-- toe_response completion
-- ===========================================================================

procedure complete_piece(t : tag_t; status : status_t);
var h : tag_t;
begin
  if !track[t].live then
    error "completion for a tag that holds no piece";
  endif;
  if track[t].complete then
    error "second completion of one piece";
  endif;
  track[t].complete := true;
  track[t].status := status;
  if entry[t].kind != NREAD then
    h := track[t].head;
    assert track[h].count > 0 "write count underflow";
    track[h].count := track[h].count - 1;
    track[h].worst := worse(track[h].worst, status);
    if h != t then
      release_queue[t] := true;
    endif;
  endif;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure cycle();
var
  old_entry   : array [tag_t] of entry_rec;
  old_w       : stage_rec;
  old_r1      : stage_rec;
  old_r2      : stage_rec;
  old_x1      : response_rec;
  old_x2      : response_rec;
  old_timeout : event_rec;
  old_queue   : array [tag_t] of boolean;
  new_r1      : stage_rec;
  new_r2      : stage_rec;
  new_w       : stage_rec;
  new_x2      : response_rec;
  table_busy  : boolean;
  completed   : boolean;
  stall       : boolean;
  allocated   : boolean;
  released    : boolean;
  hold        : boolean;
  found       : boolean;
  burst       : boolean;
  take        : boolean;
  side        : side_t;
  choice      : side_t;
  p           : piece_rec;
  t           : tag_t;
  s           : slot_t;
  q           : queue_t;
  r           : request_t;
  i           : id_t;
  offer       : array [side_t] of boolean;
  offered     : array [side_t] of piece_rec;
begin
  old_entry   := entry;
  old_w       := stage_w;
  old_r1      := stage_r1;
  old_r2      := stage_r2;
  old_x1      := stage_x1;
  old_x2      := stage_x2;
  old_timeout := timeout_event;
  old_queue   := timeout_queue;
  clear_stage(new_r1);
  clear_stage(new_r2);
  clear_stage(new_w);
  undefine new_x2;
  new_x2.valid := false;

  -- completion from X2
  completed := false;
  if old_x2.valid & COMPLETION_GUARD then
    if !(old_entry[old_x2.tag].waiting & old_entry[old_x2.tag].generation = old_x2.generation) then
      old_x2.valid := false;
    endif;
  endif;
  if old_x2.valid then
    completed := true;
    entry[old_x2.tag].pending := false;
    entry[old_x2.tag].waiting := false;
    if old_x2.failed then
      complete_piece(old_x2.tag, SLVERR);
    else
      complete_piece(old_x2.tag, OKAY);
    endif;
  endif;

  -- timeout event into toe_response
  if old_timeout.valid then
    complete_piece(old_timeout.tag, SLVERR);
  endif;

  -- sent event
  if input_sent != NONE then
    t := input_sent;
    assert queued[t] "sent event for a tag with no header";
    queued[t] := false;
    p := old_entry[t].piece;
    q := old_entry[t].queue;
    assert ring[q].count > 0 & ring[q].item[0] = t "sent event out of ring order";
    for k : 0..TAGS-2 do
      if k + 1 < ring[q].count then ring[q].item[k] := ring[q].item[k + 1]; endif;
    end;
    ring[q].count := ring[q].count - 1;
    undefine ring[q].item[ring[q].count];
    if old_entry[t].kind = SWRITE then
      entry[t].pending := false;
      complete_piece(t, OKAY);
    else
      entry[t].waiting := true;
      entry[t].age := 0;
      flight[t].valid := true;
      flight[t].generation := old_entry[t].generation;
    endif;
    if old_entry[t].kind != NREAD then
      s := old_entry[t].slot;
      if !slot_owner[s].valid then
        error "payload slot freed while a piece still reads it";
      endif;
      if !(slot_owner[s].piece.request = p.request & slot_owner[s].piece.index = piece_block(p)) then
        error "payload slot reused while in use";
      endif;
      if piece_last_of_block(p) then
        undefine slot_owner[s];
        slot_owner[s].valid := false;
      endif;
    endif;
  endif;

  -- release, one per cycle, lowest tag first
  released := false;
  for k : tag_t do
    if !released & release_queue[k] then
      released := true;
      release_queue[k] := false;
      if old_w.valid & old_w.tag = k then
        error "release of a tag in W";
      endif;
      entry[k].allocated := false;
      clear_track(k);
      undefine flight[k];
      flight[k].valid := false;
      if !entry[k].quarantine then clear_entry(k); endif;
    endif;
  end;

  -- tick: ages, timeouts, end of quarantine
  if input_tick then
    for k : tag_t do
      if old_entry[k].waiting & entry[k].waiting then
        if old_entry[k].age = TIMEOUT_AGE then
          entry[k].pending := false;
          entry[k].waiting := false;
          entry[k].quarantine := true;
          entry[k].age := 0;
          timeout_queue[k] := true;
        else
          entry[k].age := old_entry[k].age + 1;
        endif;
      elsif old_entry[k].waiting then
        -- completed in this cycle, but the tick saw it waiting
        if old_entry[k].age = TIMEOUT_AGE & !(COMPLETION_GUARD & completed & old_x2.tag = k) then
          entry[k].quarantine := true;
          entry[k].age := 0;
          timeout_queue[k] := true;
        endif;
      elsif old_entry[k].quarantine then
        if old_entry[k].age = TIMEOUT_AGE then
          entry[k].quarantine := false;
          if !entry[k].allocated then clear_entry(k); endif;
        else
          entry[k].age := old_entry[k].age + 1;
        endif;
      endif;
    end;
  endif;

  -- registered timeout event
  undefine timeout_event;
  timeout_event.valid := false;
  for k : tag_t do
    if !timeout_event.valid & timeout_queue[k] then
      timeout_event.valid := true;
      timeout_event.tag := k;
      timeout_queue[k] := false;
    endif;
  end;

  -- X1 match against the entry flops
  table_busy := old_x1.valid | old_timeout.valid;
  if old_x1.valid then
    t := old_x1.tag;
    if old_entry[t].waiting & old_entry[t].generation = old_x1.generation then
      new_x2.valid := true;
      new_x2.tag := t;
      new_x2.generation := old_x1.generation;
      new_x2.failed := old_x1.failed;
    endif;
  endif;
  stage_x2 := new_x2;
  if old_x1.valid & old_x1.again then
    stage_x1.again := false;
  else
    undefine stage_x1;
    stage_x1.valid := false;
  endif;

  -- W: pending entry and allocation bit
  if old_w.valid then
    t := old_w.tag;
    p := old_w.piece;
    r := p.request;
    if old_w.piece.index = 0 then
      for k : tag_t do
        if entry[k].pending & entry[k].channel = request[r].side then
          entry[k].burst := false;
        endif;
      end;
    endif;
    entry[t].allocated := true;
    entry[t].pending := true;
    entry[t].waiting := false;
    entry[t].kind := request[r].kind;
    entry[t].generation := old_w.generation;
    entry[t].queue := request[r].queue;
    entry[t].signature := piece_signature(p);
    entry[t].channel := request[r].side;
    entry[t].burst := true;
    entry[t].age := 0;
    entry[t].piece := p;
    if request[r].kind != NREAD then
      found := false;
      for k : slot_t do
        if slot_owner[k].valid & slot_owner[k].piece.request = r & slot_owner[k].piece.index = piece_block(p) then
          entry[t].slot := k;
          found := true;
        endif;
      end;
      assert found "write piece without a payload slot";
    endif;
    queued[t] := true;
    ring[request[r].queue].item[ring[request[r].queue].count] := t;
    ring[request[r].queue].count := ring[request[r].queue].count + 1;
  endif;

  -- R2: allocate, return a held piece, or wait for the table port
  stall := false;
  allocated := false;
  if old_r2.valid then
    p := old_r2.piece;
    r := p.request;
    if old_r2.hold then
      prefer := other(request[r].side);
    elsif table_busy then
      stall := true;
      new_r2 := old_r2;
    else
      t := old_r2.tag;
      allocated := true;

      -- ownership
      if old_entry[t].allocated | old_entry[t].quarantine | (old_w.valid & old_w.tag = t) then
        error "tag allocated twice";
      endif;
      if track[t].live then
        error "tag allocated while toe_response still holds it";
      endif;

      -- ordering, against every pending piece of another request
      for k : tag_t do
        if old_entry[k].pending & old_entry[k].piece.request != r then
          if old_entry[k].queue = request[r].queue | old_entry[k].signature = piece_signature(p) then
            error "piece allocated past a pending same-flow or overlap hit";
          endif;
        endif;
      end;
      if old_w.valid & old_w.piece.request != r then
        if request[old_w.piece.request].queue = request[r].queue | piece_signature(old_w.piece) = piece_signature(p) then
          error "piece allocated past the W piece";
        endif;
      endif;

      -- lists and write heads
      track[t].live := true;
      track[t].complete := false;
      i := request[r].id;
      if request[r].side = READ_SIDE then
        next[t] := NONE;
        if list_tail[i][READ_SIDE] = NONE then
          list_head[i][READ_SIDE] := t;
        else
          next[list_tail[i][READ_SIDE]] := t;
        endif;
        list_tail[i][READ_SIDE] := t;
      else
        if p.index = 0 then
          request[r].head_tag := t;
          track[t].head := t;
          track[t].count := 1;
          track[t].last := request[r].pieces = 1;
          track[t].worst := OKAY;
          next[t] := NONE;
          if list_tail[i][WRITE_SIDE] = NONE then
            list_head[i][WRITE_SIDE] := t;
          else
            next[list_tail[i][WRITE_SIDE]] := t;
          endif;
          list_tail[i][WRITE_SIDE] := t;
        else
          track[t].head := request[r].head_tag;
          assert track[request[r].head_tag].live "write head released before its burst";
          track[request[r].head_tag].count := track[request[r].head_tag].count + 1;
          track[request[r].head_tag].last := p.index + 1 = request[r].pieces;
        endif;
      endif;

      new_w.valid := true;
      new_w.piece := p;
      new_w.tag := t;
      new_w.generation := old_r2.generation;
      request[r].allocated := request[r].allocated + 1;
      if request[r].allocated = request[r].pieces then
        fifo_pop(side_fifo[request[r].side]);
      endif;
    endif;
  endif;

  if allocated & allocated_last then
    error "two pieces left R2 in consecutive cycles";
  endif;
  allocated_last := allocated;

  -- R1: one hold bit, the lowest free tag and its next generation
  if old_r1.valid then
    if stall then
      new_r1 := old_r1;
    else
      p := old_r1.piece;
      hold := false;
      for k : tag_t do
        if old_entry[k].pending then
          burst := old_entry[k].burst;
          if BURST_BYPASS & old_w.valid & old_w.piece.index = 0 then
            if request[old_w.piece.request].side = request[p.request].side then
              burst := false;
            endif;
          endif;
          if entry_hit(old_entry[k], burst, p) then hold := true; endif;
        endif;
      end;
      if W_CORRECTION & old_w.valid then
        if (request[old_w.piece.request].queue = request[p.request].queue
            | piece_signature(old_w.piece) = piece_signature(p))
           & !(p.index != 0 & request[old_w.piece.request].side = request[p.request].side) then
          hold := true;
        endif;
      endif;
      found := false;
      for k : tag_t do
        if !found & !old_entry[k].allocated & !old_entry[k].quarantine
           & !(W_CORRECTION & old_w.valid & old_w.tag = k) then
          found := true;
          t := k;
        endif;
      end;
      new_r2.valid := true;
      new_r2.piece := p;
      if found then
        new_r2.hold := hold;
        new_r2.tag := t;
        new_r2.generation := (old_entry[t].generation + 1) % GENERATIONS;
      else
        new_r2.hold := true;
      endif;
    endif;
  endif;

  -- R0: launch at most every second cycle, alternating the sides
  take := false;
  if !launched & !stall & !new_r1.valid then
    for sd : side_t do
      offer[sd] := false;
      if side_fifo[sd].count > 0 then
        r := side_fifo[sd].item[0];
        if request[r].allocated < request[r].pieces then
          offered[sd].request := r;
          offered[sd].index := request[r].allocated;
          offer[sd] := true;
          if sd = WRITE_SIDE & request[r].written <= piece_block(offered[sd]) then
            offer[sd] := false;
          endif;
          if new_r2.valid & same_piece(new_r2.piece, offered[sd]) then
            offer[sd] := false;
          endif;
        endif;
      endif;
      if !offer[sd] then undefine offered[sd]; endif;
    end;
    if offer[prefer] then
      choice := prefer;
      take := true;
    elsif offer[other(prefer)] then
      choice := other(prefer);
      take := true;
    endif;
    if take then
      new_r1.valid := true;
      new_r1.piece := offered[choice];
      prefer := other(choice);
    endif;
  endif;
  launched := take;

  stage_r1 := new_r1;
  stage_r2 := new_r2;
  stage_w := new_w;
  input_tick := false;
  input_sent := NONE;
  phase := 0;
end;

-- ===========================================================================
-- Reset state
-- ===========================================================================

startstate "reset"
begin
  for r : request_t do free_request(r); end;
  for sd : side_t do
    undefine side_fifo[sd];
    side_fifo[sd].count := 0;
  end;
  for i : id_t do
    for sd : side_t do
      undefine order_fifo[i][sd];
      order_fifo[i][sd].count := 0;
      list_head[i][sd] := NONE;
      list_tail[i][sd] := NONE;
    end;
  end;
  for s : slot_t do
    undefine slot_owner[s];
    slot_owner[s].valid := false;
  end;
  launched := false;
  prefer := WRITE_SIDE;
  clear_stage(stage_r1);
  clear_stage(stage_r2);
  clear_stage(stage_w);
  allocated_last := false;
  for t : tag_t do
    undefine entry[t];
    entry[t].generation := 0;
    clear_entry(t);
    timeout_queue[t] := false;
    clear_track(t);
    next[t] := NONE;
    release_queue[t] := false;
    queued[t] := false;
    undefine flight[t];
    flight[t].valid := false;
  end;
  for q : queue_t do
    undefine ring[q];
    ring[q].count := 0;
  end;
  undefine timeout_event;
  timeout_event.valid := false;
  undefine stage_x1;
  stage_x1.valid := false;
  undefine stage_x2;
  stage_x2.valid := false;
  input_tick := false;
  input_sent := NONE;
  phase := 0;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

rule "clock"
  true
==>
begin
  cycle();
end;

-- ===========================================================================
-- AXI requests
-- ===========================================================================

-- Inputs between two clock edges are taken in one fixed order (the phase), so
-- that their permutations do not multiply the states.

-- shape 0 read of one block, 1 NWRITE_R over two blocks, 2 read of two blocks,
-- 3 NWRITE_R, 4 two NWRITE_R pieces in one block, 5 SWRITE
ruleset r : request_t; i : id_t; q : queue_t; a : signature_t; b : signature_t; shape : 0..5 do
  rule "axi request"
    phase <= 1
    & shape < SHAPES
    & !request[r].valid
    & (shape = 1 | shape = 2 | a = b)
    & side_fifo[(shape = 0 | shape = 2 ? READ_SIDE : WRITE_SIDE)].count < SIDE_DEPTH
  ==>
  var sd : side_t;
  begin
    phase := 1;
    if shape = 0 | shape = 2 then sd := READ_SIDE; else sd := WRITE_SIDE; endif;
    request[r].valid := true;
    request[r].side := sd;
    request[r].id := i;
    request[r].queue := q;
    request[r].first_sig := a;
    request[r].second_sig := b;
    request[r].allocated := 0;
    request[r].written := 0;
    request[r].returned := 0;
    switch shape
      case 0: request[r].kind := NREAD;    request[r].pieces := 1; request[r].same_block := false;
      case 1: request[r].kind := NWRITE_R; request[r].pieces := 2; request[r].same_block := false;
      case 2: request[r].kind := NREAD;    request[r].pieces := 2; request[r].same_block := false;
      case 3: request[r].kind := NWRITE_R; request[r].pieces := 1; request[r].same_block := false;
      case 4: request[r].kind := NWRITE_R; request[r].pieces := 2; request[r].same_block := true;
      case 5: request[r].kind := SWRITE;   request[r].pieces := 1; request[r].same_block := false;
    endswitch;
    if request[r].pieces = 1 then undefine request[r].second_sig; endif;
    fifo_push(side_fifo[sd], r);
    fifo_push(order_fifo[i][sd], r);
  end;
end;

-- W beats of one block of the head AW
ruleset s : slot_t do
  rule "w block"
    phase <= 2
    & side_fifo[WRITE_SIDE].count > 0
    & !slot_owner[s].valid
    & (s = 0 | slot_owner[0].valid)
    & request[side_fifo[WRITE_SIDE].item[0]].written < blocks(side_fifo[WRITE_SIDE].item[0])
  ==>
  var r : request_t;
  begin
    phase := 2;
    r := side_fifo[WRITE_SIDE].item[0];
    slot_owner[s].valid := true;
    slot_owner[s].piece.request := r;
    slot_owner[s].piece.index := request[r].written;
    request[r].written := request[r].written + 1;
  end;
end;

-- ===========================================================================
-- PHY and fabric
-- ===========================================================================

-- any ring head may go first, which covers strict priority under any credits
ruleset q : queue_t do
  rule "phy accepts last beat"
    phase < 5 & ring[q].count > 0 & input_sent = NONE
  ==>
  begin
    phase := 5;
    input_sent := ring[q].item[0];
  end;
end;

-- A duplicate follows its response in the next cycle, the closest case. Later
-- duplicates find the entry no longer waiting and are left to the message model.
ruleset t : tag_t; again : boolean do
  rule "response header"
    phase < 6 & flight[t].valid & !stage_x1.valid & (DUPLICATES | !again)
  ==>
  begin
    phase := 6;
    stage_x1.valid := true;
    stage_x1.tag := t;
    stage_x1.generation := flight[t].generation;
    stage_x1.failed := false;
    stage_x1.again := again;
    undefine flight[t];
    flight[t].valid := false;
  end;
end;

rule "tick"
  TIMEOUTS & phase < 7 & !input_tick & exists k : tag_t do entry[k].waiting | entry[k].quarantine endexists
==>
begin
  phase := 7;
  input_tick := true;
end;

-- ===========================================================================
-- AXI responses
-- ===========================================================================

ruleset i : id_t do
  rule "r handshake"
    phase < 3
    & list_head[i][READ_SIDE] != NONE & track[list_head[i][READ_SIDE]].complete
  ==>
  var t : tag_t;
      p : piece_rec;
      r : request_t;
  begin
    phase := 3;
    t := list_head[i][READ_SIDE];
    p := entry[t].piece;
    r := p.request;
    if order_fifo[i][READ_SIDE].count = 0 | order_fifo[i][READ_SIDE].item[0] != r then
      error "read data out of its ID's order";
    endif;
    if request[r].returned != p.index then
      error "read pieces of one burst out of order";
    endif;
    list_head[i][READ_SIDE] := next[t];
    if list_tail[i][READ_SIDE] = t then list_tail[i][READ_SIDE] := NONE; endif;
    next[t] := NONE;
    release_queue[t] := true;
    request[r].returned := request[r].returned + 1;
    if request[r].returned = request[r].pieces then
      fifo_pop(order_fifo[i][READ_SIDE]);
      free_request(r);
    endif;
  end;

  rule "b handshake"
    phase < 4
    & list_head[i][WRITE_SIDE] != NONE
    & track[list_head[i][WRITE_SIDE]].count = 0
    & track[list_head[i][WRITE_SIDE]].last
  ==>
  var t : tag_t;
      r : request_t;
  begin
    phase := 4;
    t := list_head[i][WRITE_SIDE];
    r := entry[t].piece.request;
    if order_fifo[i][WRITE_SIDE].count = 0 | order_fifo[i][WRITE_SIDE].item[0] != r then
      error "write response out of its ID's order";
    endif;
    if request[r].allocated != request[r].pieces then
      error "write response before every piece was allocated";
    endif;
    list_head[i][WRITE_SIDE] := next[t];
    if list_tail[i][WRITE_SIDE] = t then list_tail[i][WRITE_SIDE] := NONE; endif;
    next[t] := NONE;
    release_queue[t] := true;
    fifo_pop(order_fifo[i][WRITE_SIDE]);
    free_request(r);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

function list_count(t : tag_t) : 0..8;
var n : 0..8;
    l : link_t;
    steps : 0..TAGS+1;
begin
  n := 0;
  for i : id_t do
    for sd : side_t do
      l := list_head[i][sd];
      steps := 0;
      while l != NONE & steps <= TAGS do
        if l = t then n := n + 1; endif;
        l := next[l];
        steps := steps + 1;
      end;
    end;
  end;
  return n;
end;

invariant "no tag in two lists"
  forall t : tag_t do list_count(t) <= 1 endforall;

invariant "a listed tag is allocated"
  forall t : tag_t do list_count(t) = 0 | entry[t].allocated | stage_w.valid & stage_w.tag = t endforall;

invariant "one piece between R1 and R2"
  !(stage_r1.valid & stage_r2.valid);

liveness "every request answered"
  !PROGRESS | forall r : request_t do !request[r].valid endforall;
