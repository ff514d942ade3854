-- lane l serves queue pair l; reads and payload beats are one beat each,
-- so a packet's beats are its reads in order

const
  LANES: 2;
  SLOTS: 2;
  WINDOW: 3;
  ALLOWANCE: 2;
  CREDITS: 1;
  PL_CREDITS: 1;
  WQES: 3;
  RESETS: 1;
  MISSES: 1;

  -- each is true in the design; false shows the check that it protects
  GRANT_ON_FULL_WINDOW: true;
  KEEP_ALLOWANCE: true;
  HOST_ALWAYS_READY: true;
  HOST_DROPS_WQE: true;
  AGENT_DROPS: true;

  -- hold of a packet that is not aged while another lane's is: 0 none, 1 behind
  -- every aged packet (release 1.1), 2 behind one aged by its age or one whose
  -- first beat is ready (ECO 1)
  GRANT_HOLD: 2;

  -- a free bus waits with a ready packet only for another lane's complete
  -- packet; off to check release 1.1's rule for everything else
  CHECK_HOLD: true;

type
  lane_t: 0..LANES-1;
  id_t: 0..WQES-1;
  kind_t: enum { ONE_READ, TWO_PACKETS, LONG_PACKET };
  packet_t: 0..1;
  read_t: 0..4;
  seq_t: 0..WINDOW-1;
  epoch_t: 0..RESETS;

  wqe_rec: record
    kind: kind_t;
    id: id_t;
  end;

  beat_rec: record
    seq: seq_t;
    id: id_t;
    packet: packet_t;
    index: read_t;
    epoch: epoch_t;
  end;

  lane_rec: record
    count: 0..SLOTS;
    queue: array [0..SLOTS-1] of wqe_rec;
    req_wqe: 0..SLOTS;
    req_packet: packet_t;
    req_read: read_t;
    send_packet: packet_t;
    send_beat: read_t;
    outstanding: 0..WINDOW;
    info: array [0..WINDOW-1] of beat_rec;
    next_seq: seq_t;
    landed: 0..CREDITS;
    landing: array [0..CREDITS-1] of beat_rec;
    owed: 0..CREDITS;
    waiting_fill: boolean;
    age_aged: boolean;
  end;

  host_queue_rec: record
    count: 0..ALLOWANCE;
    beats: array [0..ALLOWANCE-1] of beat_rec;
  end;

  position_rec: record
    message: 0..WQES;
    packet: packet_t;
    beat: read_t;
  end;

  sent_rec: record
    count: 0..WQES;
    ids: array [0..WQES-1] of id_t;
  end;

var
  in_reset: boolean;
  epoch: epoch_t;
  resets_left: 0..RESETS;
  misses_left: 0..MISSES;
  wqes_left: 0..WQES;

  lane: array [lane_t] of lane_rec;
  req_valid: boolean;
  req_dest: lane_t;
  req_beat: beat_rec;
  intake_busy: boolean;
  intake_lane: lane_t;
  intake_wqe: wqe_rec;
  owner_valid: boolean;
  owner: lane_t;
  pl_count: 0..PL_CREDITS;

  host_flushed: boolean;
  host_queue: array [lane_t] of host_queue_rec;
  host_credit: array [lane_t] of 0..CREDITS;
  host_sending: boolean;
  host_lane: lane_t;
  host_wqe: wqe_rec;

  agent_flushed: boolean;
  agent_valid: array [lane_t] of boolean;
  agent_epoch: array [lane_t] of epoch_t;

  builder_flushed: boolean;
  builder_held: 0..PL_CREDITS;
  builder_free: 0..PL_CREDITS;
  builder_open: boolean;
  builder_lane: lane_t;
  expected: array [lane_t] of position_rec;
  sent: array [lane_t] of sent_rec;

function packets(kind: kind_t): 1..2;
begin
  if kind = TWO_PACKETS then return 2; endif;
  return 1;
end;

function reads(kind: kind_t): 1..5;
begin
  if kind = LONG_PACKET then return 5; endif;
  return 1;
end;

function issued_all(l: lane_t): boolean;
begin
  return lane[l].req_wqe > 0 | lane[l].req_packet > lane[l].send_packet;
end;

function window_full(l: lane_t): boolean;
begin
  return lane[l].outstanding = WINDOW
       | (KEEP_ALLOWANCE & lane[l].outstanding = ALLOWANCE);
end;

-- second half of the grant rule, also the credit rule
function packet_ready(l: lane_t): boolean;
begin
  return lane[l].count > 0
       & (issued_all(l) | (GRANT_ON_FULL_WINDOW & window_full(l)));
end;

-- a complete packet ages at some later step, which stands for its read latency
function age_aged(l: lane_t): boolean;
begin
  return lane[l].count > 0 & lane[l].age_aged;
end;

-- a full window ages only a packet with reads still to issue
function window_aged(l: lane_t): boolean;
begin
  return lane[l].count > 0
       & GRANT_ON_FULL_WINDOW & window_full(l) & !issued_all(l);
end;

function is_aged(l: lane_t): boolean;
begin
  return age_aged(l) | window_aged(l);
end;

function first_beat_ready(l: lane_t): boolean;
begin
  return lane[l].landed > 0 & lane[l].send_beat = 0;
end;

function holds_others(k: lane_t): boolean;
begin
  if GRANT_HOLD = 0 then
    return false;
  elsif GRANT_HOLD = 1 then
    return is_aged(k);
  else
    return age_aged(k) | (window_aged(k) & first_beat_ready(k));
  endif;
end;

function may_grant(l: lane_t): boolean;
begin
  if is_aged(l) then
    return true;
  endif;
  for k: lane_t do
    if k != l & holds_others(k) then
      return false;
    endif;
  endfor;
  return true;
end;

function may_take_bus(l: lane_t): boolean;
begin
  return first_beat_ready(l) & packet_ready(l) & may_grant(l);
end;

function may_request(l: lane_t): boolean;
begin
  return !in_reset
       & lane[l].req_wqe < lane[l].count
       & !lane[l].waiting_fill
       & lane[l].outstanding < WINDOW
       & (!KEEP_ALLOWANCE | lane[l].outstanding < ALLOWANCE);
end;

procedure clear_lane(l: lane_t);
begin
  undefine lane[l];
  lane[l].count := 0;
  lane[l].req_wqe := 0;
  lane[l].req_packet := 0;
  lane[l].req_read := 0;
  lane[l].send_packet := 0;
  lane[l].send_beat := 0;
  lane[l].outstanding := 0;
  lane[l].next_seq := 0;
  lane[l].landed := 0;
  lane[l].owed := 0;
  lane[l].waiting_fill := false;
  lane[l].age_aged := false;
end;

procedure clear_expected();
begin
  for l: lane_t do
    undefine sent[l];
    sent[l].count := 0;
    expected[l].message := 0;
    expected[l].packet := 0;
    expected[l].beat := 0;
  endfor;
end;

procedure clear_host_queue(l: lane_t);
begin
  undefine host_queue[l];
  host_queue[l].count := 0;
end;

function all_done(): boolean;
begin
  if in_reset | wqes_left > 0 | host_sending | intake_busy | req_valid then
    return false;
  endif;
  for l: lane_t do
    if lane[l].count > 0 | host_queue[l].count > 0 | agent_valid[l] then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  in_reset := false;
  epoch := 0;
  resets_left := RESETS;
  misses_left := MISSES;
  wqes_left := WQES;
  for l: lane_t do
    clear_lane(l);
    lane[l].owed := CREDITS;
    clear_host_queue(l);
    host_credit[l] := 0;
    agent_valid[l] := false;
    undefine agent_epoch[l];
  endfor;
  req_valid := false;
  undefine req_dest;
  undefine req_beat;
  intake_busy := false;
  undefine intake_lane;
  undefine intake_wqe;
  owner_valid := false;
  undefine owner;
  pl_count := 0;
  host_flushed := false;
  host_sending := false;
  undefine host_lane;
  undefine host_wqe;
  agent_flushed := false;
  builder_flushed := false;
  builder_held := 0;
  builder_free := PL_CREDITS;
  builder_open := false;
  undefine builder_lane;
  clear_expected();
end;

-- wqe intake

ruleset l: lane_t; k: kind_t do
  rule "host sends a wqe header"
    !in_reset & !host_sending & !intake_busy & wqes_left > 0
    & lane[l].count < SLOTS
  ==>
  begin
    host_sending := true;
    host_lane := l;
    host_wqe.kind := k;
    host_wqe.id := WQES - wqes_left;
    wqes_left := wqes_left - 1;
    intake_busy := true;
    intake_lane := l;
    intake_wqe := host_wqe;
  endrule;
endruleset;

rule "host sends the last wqe beat"
  !in_reset & host_sending
==>
begin
  if !intake_busy then
    error "wqe beat without its header";
  endif;
  alias ln: lane[intake_lane] do
    ln.queue[ln.count] := intake_wqe;
    ln.count := ln.count + 1;
  endalias;
  alias s: sent[intake_lane] do
    s.ids[s.count] := intake_wqe.id;
    s.count := s.count + 1;
  endalias;
  intake_busy := false;
  undefine intake_lane;
  undefine intake_wqe;
  host_sending := false;
  undefine host_lane;
  undefine host_wqe;
endrule;

-- read requests and misses

ruleset l: lane_t do
  rule "lane issues a read"
    may_request(l) & !req_valid
  ==>
  begin
    alias ln: lane[l] do
      req_valid := true;
      req_dest := l;
      req_beat.seq := ln.next_seq;
      req_beat.id := ln.queue[ln.req_wqe].id;
      req_beat.packet := ln.req_packet;
      req_beat.index := ln.req_read;
      req_beat.epoch := epoch;
      ln.info[ln.outstanding] := req_beat;
      ln.outstanding := ln.outstanding + 1;
      ln.next_seq := (ln.next_seq + 1) % WINDOW;
      if ln.req_read + 1 < reads(ln.queue[ln.req_wqe].kind) then
        ln.req_read := ln.req_read + 1;
      else
        ln.req_read := 0;
        if ln.req_packet + 1 < packets(ln.queue[ln.req_wqe].kind) then
          ln.req_packet := ln.req_packet + 1;
        else
          ln.req_packet := 0;
          ln.req_wqe := ln.req_wqe + 1;
        endif;
      endif;
    endalias;
  endrule;

  rule "lane misses before a read"
    may_request(l) & misses_left > 0 & !agent_valid[l]
  ==>
  begin
    misses_left := misses_left - 1;
    lane[l].waiting_fill := true;
    agent_valid[l] := true;
    agent_epoch[l] := epoch;
  endrule;

  rule "agent returns a fill"
    agent_valid[l] & !in_reset
  ==>
  begin
    if !lane[l].waiting_fill then
      error "fill without a miss";
    endif;
    if agent_epoch[l] != epoch then
      error "fill of a miss from before the reset";
    endif;
    lane[l].waiting_fill := false;
    agent_valid[l] := false;
    undefine agent_epoch[l];
  endrule;
endruleset;

rule "host takes the request"
  req_valid & (HOST_ALWAYS_READY | host_queue[req_dest].count < ALLOWANCE)
==>
begin
  alias q: host_queue[req_dest] do
    if q.count = ALLOWANCE then
      error "read data beyond the host's queue for its destination";
    endif;
    q.beats[q.count] := req_beat;
    q.count := q.count + 1;
  endalias;
  req_valid := false;
  undefine req_dest;
  undefine req_beat;
endrule;

-- completions and credits

ruleset l: lane_t do
  rule "host sends a completion beat"
    host_credit[l] > 0 & host_queue[l].count > 0
  ==>
  var beat: beat_rec;
  begin
    beat := host_queue[l].beats[0];
    for i: 0..ALLOWANCE-2 do
      host_queue[l].beats[i] := host_queue[l].beats[i+1];
    endfor;
    undefine host_queue[l].beats[ALLOWANCE-1];
    host_queue[l].count := host_queue[l].count - 1;
    host_credit[l] := host_credit[l] - 1;
    if !in_reset then
      alias ln: lane[l] do
        if ln.landed = CREDITS then
          error "completion beat without space";
        endif;
        if beat.epoch != epoch then
          error "completion of a read from before the reset";
        endif;
        if ln.outstanding = 0 | ln.info[0].seq != beat.seq then
          error "completion out of request order";
        endif;
        for i: 0..WINDOW-2 do
          ln.info[i] := ln.info[i+1];
        endfor;
        undefine ln.info[WINDOW-1];
        ln.outstanding := ln.outstanding - 1;
        ln.landing[ln.landed] := beat;
        ln.landed := ln.landed + 1;
      endalias;
    endif;
  endrule;

  rule "lane returns a credit"
    !in_reset & lane[l].owed > 0 & packet_ready(l)
  ==>
  begin
    if host_credit[l] = CREDITS then
      error "more credits than landing space";
    endif;
    lane[l].owed := lane[l].owed - 1;
    host_credit[l] := host_credit[l] + 1;
  endrule;
endruleset;

-- payload bus

ruleset l: lane_t do
  rule "a complete packet ages"
    !in_reset & lane[l].count > 0 & issued_all(l) & !lane[l].age_aged
  ==>
  begin
    lane[l].age_aged := true;
  endrule;

  rule "arbiter grants the payload bus"
    !in_reset & !owner_valid & may_take_bus(l)
  ==>
  begin
    owner_valid := true;
    owner := l;
  endrule;
endruleset;

-- a packet with reads still to issue may be a whole host read latency from
-- its first beat, so no ready packet may wait for it on a free bus
rule "arbiter leaves the payload bus idle"
  CHECK_HOLD & !in_reset & !owner_valid
  & forall l: lane_t do !may_take_bus(l) end
==>
begin
  for l: lane_t do
    if lane[l].count > 0 & issued_all(l) & lane[l].landed > 0
       & !exists k: lane_t do
            k != l & lane[k].count > 0 & issued_all(k) & lane[k].landed = 0
          end
    then
      error "a ready packet waits on a free bus for no complete packet";
    endif;
  endfor;
endrule;

rule "owner sends a payload beat"
  !in_reset & owner_valid & pl_count > 0 & lane[owner].landed > 0
==>
var beat: beat_rec;
var last_beat: boolean;
var last_packet: boolean;
begin
  alias ln: lane[owner] do
    beat := ln.landing[0];
    for i: 0..CREDITS-1 do
      if i + 1 < CREDITS then
        ln.landing[i] := ln.landing[i+1];
      endif;
    endfor;
    undefine ln.landing[CREDITS-1];
    ln.landed := ln.landed - 1;
    ln.owed := ln.owed + 1;
    pl_count := pl_count - 1;

    -- packet builder checks
    if builder_held = PL_CREDITS then
      error "payload beat without a credit";
    endif;
    builder_held := builder_held + 1;
    if builder_open & builder_lane != owner then
      error "two packets interleaved on the payload bus";
    endif;
    alias e: expected[owner] do
      if e.message >= sent[owner].count then
        error "payload of a message that was never sent";
      endif;
      if sent[owner].ids[e.message] != beat.id
         | e.packet != beat.packet | e.beat != beat.index then
        error "payload beat out of order or lost";
      endif;
      last_beat := beat.index + 1 = reads(ln.queue[0].kind);
      last_packet := beat.packet + 1 = packets(ln.queue[0].kind);
      if last_beat then
        e.beat := 0;
        if last_packet then
          e.packet := 0;
          e.message := e.message + 1;
        else
          e.packet := e.packet + 1;
        endif;
        builder_open := false;
        undefine builder_lane;
      else
        e.beat := e.beat + 1;
        builder_open := true;
        builder_lane := owner;
      endif;
    endalias;

    -- sender position
    if last_beat then
      ln.send_beat := 0;
      ln.age_aged := false;
      owner_valid := false;
      if last_packet then
        assert ln.req_wqe > 0 "message ended before its reads";
        for i: 0..SLOTS-2 do
          ln.queue[i] := ln.queue[i+1];
        endfor;
        undefine ln.queue[SLOTS-1];
        ln.count := ln.count - 1;
        ln.req_wqe := ln.req_wqe - 1;
        ln.send_packet := 0;
      else
        ln.send_packet := ln.send_packet + 1;
      endif;
    else
      ln.send_beat := ln.send_beat + 1;
    endif;
  endalias;
  if !owner_valid then
    undefine owner;
  endif;
endrule;

rule "packet builder grants a credit"
  builder_free > 0 & (!in_reset | !builder_flushed)
==>
begin
  builder_free := builder_free - 1;
  if !in_reset then
    pl_count := pl_count + 1;
  endif;
endrule;

rule "packet builder drains a beat"
  builder_held > 0
==>
begin
  builder_held := builder_held - 1;
  builder_free := builder_free + 1;
endrule;

-- core reset and flush

rule "core reset"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  epoch := epoch + 1;
  for l: lane_t do
    clear_lane(l);
  endfor;
  req_valid := false;
  undefine req_dest;
  undefine req_beat;
  intake_busy := false;
  undefine intake_lane;
  undefine intake_wqe;
  owner_valid := false;
  undefine owner;
  pl_count := 0;
  host_flushed := false;
  agent_flushed := false;
  builder_flushed := false;
  clear_expected();
endrule;

rule "host-DMA block sees cpl_flush"
  in_reset & !host_flushed
==>
begin
  host_flushed := true;
  for l: lane_t do
    clear_host_queue(l);
    host_credit[l] := 0;
  endfor;
  if HOST_DROPS_WQE then
    host_sending := false;
    undefine host_lane;
    undefine host_wqe;
  endif;
endrule;

rule "translation agent sees xlt_flush"
  in_reset & !agent_flushed
==>
begin
  agent_flushed := true;
  if AGENT_DROPS then
    for l: lane_t do
      agent_valid[l] := false;
      undefine agent_epoch[l];
    endfor;
  endif;
endrule;

rule "packet builder sees pl_flush"
  in_reset & !builder_flushed
==>
begin
  builder_flushed := true;
  builder_open := false;
  undefine builder_lane;
  builder_held := 0;
  builder_free := 0;
endrule;

-- the minimum reset length covers every neighbour's flush
rule "core reset ends"
  in_reset & host_flushed & agent_flushed & builder_flushed
==>
begin
  in_reset := false;
  for l: lane_t do
    lane[l].owed := CREDITS;
  endfor;
  builder_free := PL_CREDITS;
endrule;

invariant "only the owner is inside a packet"
  forall l: lane_t do
    lane[l].send_beat > 0 -> owner_valid & owner = l
  end;

invariant "completion credits match landing space"
  in_reset | forall l: lane_t do
    host_credit[l] + lane[l].landed + lane[l].owed = CREDITS
  end;

invariant "payload credits match the builder's buffer"
  in_reset | pl_count + builder_held + builder_free = PL_CREDITS;

liveness "every message is sent"
  all_done();
