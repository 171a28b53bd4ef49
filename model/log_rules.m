-- ============================================================================
-- log_rules.m : log rules of one guest, capture to restore
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES       : 2;
  GROUPS      : 2;
  FIFO_DEPTH  : 2;
  RING_DEPTH  : 3;
  PTR_MOD     : 6;
  STAMP_MOD   : 16;
  STAMP_HALF  : 8;
  STAMP_START : 14;
  WRITES      : 4;
  PASSES      : 2;
  RESTORES    : 1;

  -- 0: rules as proposed; 1 to 4: seeded faults that the checks must catch
  --   1 restore boundary taken when the restore is accepted, not at the request
  --   2 restore stops of every lane taken once the last lane's held bit clears
  --   3 pass starts without waiting for queued writes at or before B
  --   4 a pass may start while a restore of the guest waits
  VARIANT     : 0;

type
  lane_t   : 0 .. LANES - 1;
  group_t  : 0 .. GROUPS - 1;
  reg_t    : 0 .. LANES * GROUPS - 1;
  stamp_t  : 0 .. STAMP_MOD - 1;
  data_t   : 1 .. WRITES;
  value_t  : 0 .. WRITES;
  ptr_t    : 0 .. PTR_MOD - 1;
  fill_t   : 0 .. RING_DEPTH;
  slot_t   : 0 .. RING_DEPTH - 1;
  qlen_t   : 0 .. FIFO_DEPTH;
  qslot_t  : 0 .. FIFO_DEPTH - 1;
  choice_t : 0 .. 4;

  entry_t : record
    stamp : stamp_t;
    grp   : group_t;
    cls   : 0 .. 1;
    data  : data_t;
  end;

  queue_t : record
    count : qlen_t;
    word  : array [qslot_t] of entry_t;
  end;

  ring_t : record
    head : ptr_t;
    tail : ptr_t;
    slot : array [slot_t] of entry_t;
  end;

  -- requests to a ring and its answers
  request_kind_t : enum { RD, SW, TAIL };
  request_t : record
    kind  : request_kind_t;
    pos   : ptr_t;
    entry : entry_t;
  end;

  control_t : enum { IDLE, P_WAIT, P_RUN, P_END, R_RUN };

var
  -- capture and queues
  stamp_now : stamp_t;
  written   : 0 .. WRITES;
  fifo      : array [lane_t] of queue_t;
  ring      : array [lane_t] of ring_t;
  overflow  : boolean;

  -- channels between the read side and each ring
  request   : array [lane_t] of request_t;
  response  : array [lane_t] of entry_t;

  -- context control
  control   : control_t;
  passes    : 0 .. PASSES;
  restores  : 0 .. RESTORES;

  -- pass state
  boundary  : stamp_t;
  top_known : array [lane_t] of boolean;
  top       : array [lane_t] of ptr_t;
  region    : array [lane_t] of fill_t;
  taken     : array [lane_t] of fill_t;
  kept      : array [lane_t] of fill_t;
  seen      : array [lane_t] of array [group_t] of boolean;
  new_stamp : stamp_t;
  last_old  : stamp_t;
  any_kept  : boolean;

  -- readers and merge heads
  read_pos  : array [lane_t] of ptr_t;
  read_left : array [lane_t] of fill_t;
  in_flight : array [lane_t] of boolean;
  head      : array [lane_t] of entry_t;

  -- restore request, taken at the request edge
  r_pending : boolean;
  r_bound   : stamp_t;
  r_stop    : array [lane_t] of ptr_t;
  r_known   : array [lane_t] of boolean;
  restored  : array [reg_t] of value_t;
  r_ordered : 0 .. WRITES;

  -- reference: register state and ordered writes in log order
  ref_reg   : array [reg_t] of value_t;
  ref_ord   : array [0 .. WRITES - 1] of data_t;
  ref_count : 0 .. WRITES;
  exp_reg   : array [reg_t] of value_t;
  exp_count : 0 .. WRITES;

-- ----------------------------------------------------------------------------
-- Order
-- ----------------------------------------------------------------------------

function before(a : stamp_t; b : stamp_t) : boolean;
begin
  return (a - b + STAMP_MOD) % STAMP_MOD >= STAMP_HALF;
end;

function at_or_before(a : stamp_t; b : stamp_t) : boolean;
begin
  return a = b | before(a, b);
end;

-- offset order within a stamp: group first, then lane
function key_before(a : entry_t; la : lane_t; b : entry_t; lb : lane_t) : boolean;
begin
  if a.stamp != b.stamp then
    return before(a.stamp, b.stamp);
  end;
  if a.grp != b.grp then
    return a.grp < b.grp;
  end;
  return la < lb;
end;

function fill(l : lane_t) : fill_t;
begin
  return (ring[l].head - ring[l].tail + PTR_MOD) % PTR_MOD;
end;

function held(l : lane_t; bound : stamp_t) : boolean;
begin
  for i : qslot_t do
    if i < fifo[l].count & at_or_before(fifo[l].word[i].stamp, bound) then
      return true;
    end;
  end;
  return false;
end;

function lane_done(l : lane_t) : boolean;
begin
  return read_left[l] = 0 & !in_flight[l] & isundefined(head[l].data);
end;

function lane_ready(l : lane_t) : boolean;
begin
  return !isundefined(head[l].data) | (read_left[l] = 0 & !in_flight[l]);
end;

-- lane whose head goes next: newest-first in a pass, oldest-first in a restore
function pick(newest : boolean) : lane_t;
var best : lane_t; found : boolean;
begin
  best := 0;
  found := false;
  for l : lane_t do
    if !isundefined(head[l].data) then
      if !found then
        best := l;
        found := true;
      elsif newest & key_before(head[best], best, head[l], l) then
        best := l;
      elsif !newest & key_before(head[l], l, head[best], best) then
        best := l;
      end;
    end;
  end;
  return best;
end;

function any_head() : boolean;
begin
  return exists l : lane_t do !isundefined(head[l].data) end;
end;

function all_ready() : boolean;
begin
  return forall l : lane_t do lane_ready(l) end;
end;

function channels_idle() : boolean;
begin
  return forall l : lane_t do isundefined(request[l].pos) & isundefined(response[l].data) end;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_head(l : lane_t);
begin
  undefine head[l];
end;

procedure clear_pass();
begin
  for l : lane_t do
    undefine top[l];
    undefine region[l];
    undefine taken[l];
    undefine kept[l];
    undefine read_pos[l];
    undefine read_left[l];
    in_flight[l] := false;
    top_known[l] := false;
    for g : group_t do
      undefine seen[l][g];
    end;
  end;
  undefine boundary;
  undefine new_stamp;
  undefine last_old;
  undefine any_kept;
end;

procedure clear_restore();
begin
  r_pending := false;
  undefine r_bound;
  for l : lane_t do
    undefine r_stop[l];
    r_known[l] := false;
  end;
  for r : reg_t do
    undefine exp_reg[r];
    undefine restored[r];
  end;
  undefine exp_count;
  undefine r_ordered;
end;

procedure push(l : lane_t; e : entry_t);
begin
  fifo[l].word[fifo[l].count] := e;
  fifo[l].count := fifo[l].count + 1;
end;

procedure log_reference(r : reg_t; e : entry_t);
begin
  ref_reg[r] := e.data;
  if e.cls = 1 then
    ref_ord[ref_count] := e.data;
    ref_count := ref_count + 1;
  end;
end;

-- lane stops are taken in the first cycle in which a lane holds no queued
-- write at or before the boundary, as the hardware does
procedure take_stops();
begin
  if VARIANT = 2 then
    if !r_known[0] & forall l : lane_t do !held(l, r_bound) end then
      for l : lane_t do
        r_known[l] := true;
        r_stop[l] := ring[l].head;
      end;
    end;
  else
    for l : lane_t do
      if !r_known[l] & !held(l, r_bound) then
        r_known[l] := true;
        r_stop[l] := ring[l].head;
      end;
    end;
  end;
end;

procedure take_tops();
begin
  for l : lane_t do
    if !top_known[l] & (VARIANT = 3 | !held(l, boundary)) then
      top_known[l] := true;
      top[l] := (ring[l].head + PTR_MOD - 1) % PTR_MOD;
      region[l] := fill(l);
    end;
  end;
end;

procedure set_restore_boundary();
begin
  r_bound := stamp_now;
  take_stops();
end;

procedure start_restore();
begin
  control := R_RUN;
  for l : lane_t do
    read_pos[l] := ring[l].tail;
    read_left[l] := (r_stop[l] - ring[l].tail + PTR_MOD) % PTR_MOD;
    in_flight[l] := false;
  end;
  for r : reg_t do
    restored[r] := 0;
  end;
  r_ordered := 0;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "empty log"
begin
  stamp_now := STAMP_START;
  written := 0;
  overflow := false;
  for l : lane_t do
    fifo[l].count := 0;
    undefine fifo[l].word;
    ring[l].head := 0;
    ring[l].tail := 0;
    undefine ring[l].slot;
    undefine request[l];
    undefine response[l];
    undefine head[l];
  end;
  control := IDLE;
  passes := 0;
  restores := 0;
  clear_pass();
  clear_restore();
  for r : reg_t do
    ref_reg[r] := 0;
  end;
  undefine ref_ord;
  ref_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Capture: one edge, one write a lane at most
-- ----------------------------------------------------------------------------

-- choice 0 is no write; 1 to 4 give group (choice - 1) / 2 and class (choice - 1) % 2
ruleset c0 : choice_t; c1 : choice_t do
  rule "capture edge"
    (c0 != 0 | c1 != 0)
    & written + (c0 != 0 ? 1 : 0) + (c1 != 0 ? 1 : 0) <= WRITES
    & (c0 = 0 | fifo[0].count < FIFO_DEPTH)
    & (c1 = 0 | fifo[1].count < FIFO_DEPTH)
  ==>
  var e : entry_t; choice : choice_t;
  begin
    stamp_now := (stamp_now + 1) % STAMP_MOD;

    -- ascending offset: group, then lane
    for g : group_t do
      for l : lane_t do
        choice := (l = 0 ? c0 : c1);
        if choice != 0 & (choice - 1) / 2 = g then
          written := written + 1;
          e.stamp := stamp_now;
          e.grp := g;
          e.cls := (choice - 1) % 2;
          e.data := written;
          push(l, e);
          log_reference(g * LANES + l, e);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane FIFO to ring: a capture write, or a drop when the ring is full
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "capture write"
    fifo[l].count > 0
  ==>
  begin
    if fill(l) = RING_DEPTH then
      overflow := true;
    else
      ring[l].slot[ring[l].head % RING_DEPTH] := fifo[l].word[0];
      ring[l].head := (ring[l].head + 1) % PTR_MOD;
    end;
    for i : qslot_t do
      if i + 1 < fifo[l].count then
        fifo[l].word[i] := fifo[l].word[i + 1];
      end;
    end;
    fifo[l].count := fifo[l].count - 1;
    undefine fifo[l].word[fifo[l].count];

    -- boundaries waiting for this lane
    if control = P_WAIT then
      take_tops();
    end;
    if r_pending & !isundefined(r_bound) then
      take_stops();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ring: serves reads, survivor writes and tail updates
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "ring request"
    !isundefined(request[l].pos) & isundefined(response[l].data)
  ==>
  var p : ptr_t; depth : fill_t;
  begin
    p := request[l].pos;
    switch request[l].kind
    case RD:
      if control != P_RUN & control != R_RUN then
        error "read request while no read stream runs";
      end;
      if (p - ring[l].tail + PTR_MOD) % PTR_MOD >= fill(l) then
        error "read of a position outside the ring";
      end;
      response[l] := ring[l].slot[p % RING_DEPTH];
    case SW:
      if control != P_RUN then
        error "survivor write outside a pass";
      end;
      depth := (top[l] - p + PTR_MOD) % PTR_MOD;
      if depth >= region[l] then
        error "survivor write outside the pass region";
      end;
      if depth >= taken[l] then
        error "survivor write over an entry not yet taken";
      end;
      ring[l].slot[p % RING_DEPTH] := request[l].entry;
    case TAIL:
      if control != P_END then
        error "tail update outside the end of a pass";
      end;
      ring[l].tail := p;
    end;
    undefine request[l];
  end;
end;

-- ----------------------------------------------------------------------------
-- Readers and merge heads
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "reader request"
    (control = P_RUN | control = R_RUN)
    & read_left[l] > 0 & !in_flight[l] & isundefined(head[l].data)
    & isundefined(request[l].pos)
  ==>
  begin
    request[l].kind := RD;
    request[l].pos := read_pos[l];
    undefine request[l].entry;
    in_flight[l] := true;
    read_left[l] := read_left[l] - 1;
    if control = P_RUN then
      read_pos[l] := (read_pos[l] + PTR_MOD - 1) % PTR_MOD;
    else
      read_pos[l] := (read_pos[l] + 1) % PTR_MOD;
    end;
    if read_left[l] = 0 then
      undefine read_pos[l];
    end;
  end;

  rule "reader response"
    !isundefined(response[l].data)
  ==>
  begin
    if (control != P_RUN & control != R_RUN) | !in_flight[l] then
      error "read response that no reader expects";
    end;
    head[l] := response[l];
    in_flight[l] := false;
    undefine response[l];
  end;
end;

-- ----------------------------------------------------------------------------
-- Compaction
-- ----------------------------------------------------------------------------

rule "pass request"
  control = IDLE & passes < PASSES & (VARIANT = 4 | !r_pending)
  & (fill(0) > 0 | fill(1) > 0 | fifo[0].count > 0 | fifo[1].count > 0)
==>
begin
  control := P_WAIT;
  passes := passes + 1;
  boundary := stamp_now;
  take_tops();
end;

rule "pass start"
  control = P_WAIT & forall l : lane_t do top_known[l] end
==>
begin
  control := P_RUN;
  any_kept := false;
  for l : lane_t do
    taken[l] := 0;
    kept[l] := 0;
    read_pos[l] := top[l];
    read_left[l] := region[l];
    if region[l] = 0 then
      undefine read_pos[l];
    end;
    for g : group_t do
      seen[l][g] := false;
    end;
  end;
end;

rule "compactor takes the newest head"
  control = P_RUN & any_head() & all_ready()
  & isundefined(request[pick(true)].pos)
==>
var l : lane_t; e : entry_t; keep : boolean;
begin
  l := pick(true);
  e := head[l];
  clear_head(l);
  taken[l] := taken[l] + 1;

  -- seen test and group clear
  if e.cls = 1 then
    keep := true;
    for m : lane_t do
      seen[m][e.grp] := false;
    end;
  else
    keep := !seen[l][e.grp];
    seen[l][e.grp] := true;
  end;

  -- renumbering and survivor write
  if keep then
    if !any_kept then
      new_stamp := boundary;
    elsif e.stamp != last_old then
      new_stamp := (new_stamp + STAMP_MOD - 1) % STAMP_MOD;
    end;
    any_kept := true;
    last_old := e.stamp;
    request[l].kind := SW;
    request[l].pos := (top[l] - kept[l] + PTR_MOD) % PTR_MOD;
    request[l].entry := e;
    request[l].entry.stamp := new_stamp;
    kept[l] := kept[l] + 1;
  end;
end;

rule "pass end"
  control = P_RUN & (forall l : lane_t do lane_done(l) end) & channels_idle()
==>
begin
  control := P_END;
  for l : lane_t do
    request[l].kind := TAIL;
    request[l].pos := (top[l] - kept[l] + 1 + PTR_MOD) % PTR_MOD;
    undefine request[l].entry;
  end;
end;

rule "pass tails set"
  control = P_END & channels_idle()
==>
begin
  control := IDLE;
  clear_pass();
end;

-- ----------------------------------------------------------------------------
-- Restore
-- ----------------------------------------------------------------------------

rule "restore request"
  !r_pending & control != R_RUN & restores < RESTORES
==>
begin
  r_pending := true;
  restores := restores + 1;
  for r : reg_t do
    exp_reg[r] := ref_reg[r];
  end;
  exp_count := ref_count;
  if VARIANT != 1 then
    set_restore_boundary();
  end;
end;

-- the faulty variant takes the boundary only when the engine is free
rule "restore accepted"
  r_pending & isundefined(r_bound) & control = IDLE
==>
begin
  set_restore_boundary();
end;

rule "restore start"
  r_pending & !isundefined(r_bound) & control = IDLE
  & forall l : lane_t do r_known[l] end
==>
begin
  if overflow then
    clear_restore();
  else
    start_restore();
  end;
end;

rule "restore takes the oldest head"
  control = R_RUN & any_head() & all_ready()
==>
var l : lane_t; e : entry_t;
begin
  l := pick(false);
  e := head[l];
  clear_head(l);
  restored[e.grp * LANES + l] := e.data;
  if e.cls = 1 then
    if r_ordered >= exp_count then
      error "ordered write replayed that was logged after the request";
    end;
    if ref_ord[r_ordered] != e.data then
      error "ordered writes replayed out of order";
    end;
    r_ordered := r_ordered + 1;
  end;
end;

rule "restore end"
  control = R_RUN & (forall l : lane_t do lane_done(l) end) & channels_idle()
==>
begin
  for r : reg_t do
    if restored[r] != exp_reg[r] then
      error "restored register differs from the log at the request";
    end;
  end;
  if r_ordered != exp_count then
    error "ordered write missing from the restore";
  end;
  control := IDLE;
  for l : lane_t do
    undefine read_pos[l];
    undefine read_left[l];
    in_flight[l] := false;
  end;
  clear_restore();
end;

-- ----------------------------------------------------------------------------
-- End of the run
-- ----------------------------------------------------------------------------

rule "quiescent"
  control = IDLE & !r_pending & written = WRITES
  & fifo[0].count = 0 & fifo[1].count = 0
  & (passes = PASSES | (fill(0) = 0 & fill(1) = 0)) & restores = RESTORES
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function span_kept() : boolean;
var e : entry_t;
begin
  for l : lane_t do
    for s : slot_t do
      if s < fill(l) then
        e := ring[l].slot[(ring[l].tail + s) % RING_DEPTH];
        if (stamp_now - e.stamp + STAMP_MOD) % STAMP_MOD >= STAMP_HALF then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function ring_ordered() : boolean;
begin
  for l : lane_t do
    for s : slot_t do
      if s + 1 < fill(l) then
        if !before(ring[l].slot[(ring[l].tail + s) % RING_DEPTH].stamp,
                   ring[l].slot[(ring[l].tail + s + 1) % RING_DEPTH].stamp) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function wrapped_in_log() : boolean;
begin
  for l : lane_t do
    if fill(l) >= 2 then
      if ring[l].slot[ring[l].tail % RING_DEPTH].stamp > ring[l].slot[(ring[l].tail + 1) % RING_DEPTH].stamp then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "stamp span below half the stamp range"
  span_kept();

invariant "ring entries in stamp order outside a pass"
  control = P_RUN | control = P_END | ring_ordered();

cover "pass granted with a queued write at or before B"
  control = P_WAIT & (held(0, boundary) | held(1, boundary));

function restore_waits() : boolean;
begin
  if !r_pending then
    return false;
  end;
  if isundefined(r_bound) then
    return false;
  end;
  return held(0, r_bound) | held(1, r_bound);
end;

cover "restore waits for a queued write"
  restore_waits();

cover "restore requested during a pass"
  r_pending & (control = P_RUN | control = P_WAIT);

cover "ordered write clears the other lane"
  control = P_RUN & exists l : lane_t do !isundefined(head[l].data) & head[l].cls = 1 end
  & exists l : lane_t do !isundefined(seen[l][0]) & seen[l][0] end;

cover "stamp wrapped inside the log"
  wrapped_in_log();
