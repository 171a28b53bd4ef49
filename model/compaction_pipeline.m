-- ============================================================================
-- compaction_pipeline.m : compaction pass, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES      : 2;
  GROUPS     : 2;
  DEPTH      : 2;
  TOTAL      : 4;
  STAGES     : 4;
  BUFFER     : 7;
  SURVIVOR_Q : 2;
  PAUSES     : 1;

  -- 0: pipeline as proposed; 1 to 4: seeded faults that the checks must catch
  --   1 a seen bit set in a cycle survives a clear of its group by an older entry
  --   2 a group clear removes a seen bit set in the same cycle by an older entry
  --   3 merge bound of a lane with a head and no next ignores pending entries
  --   4 the resume point counts entries the merge released, not those taken
  VARIANT    : 0;

type
  lane_t   : 0 .. LANES - 1;
  group_t  : 0 .. GROUPS - 1;
  pos_t    : 0 .. DEPTH - 1;
  count_t  : 0 .. DEPTH;
  stamp_t  : 0 .. TOTAL;
  id_t     : 1 .. TOTAL;
  choice_t : 0 .. 4;
  stage_t  : 0 .. STAGES - 1;
  place_t  : 0 .. BUFFER - 1;
  out_t    : 0 .. LANES - 1;
  sq_t     : 0 .. SURVIVOR_Q - 1;

  entry_t : record
    stamp : stamp_t;
    grp   : group_t;
    cls   : 0 .. 1;
    id    : id_t;
  end;

  reader_t : record
    left  : count_t;
    pos   : pos_t;
    stage : array [stage_t] of entry_t;
    count : 0 .. BUFFER;
    place : array [place_t] of entry_t;
  end;

  queue_t : record
    count : 0 .. SURVIVOR_Q;
    entry : array [sq_t] of entry_t;
  end;

  phase_t : enum { FILL, RUN, PAUSED, DONE };

var
  phase     : phase_t;
  stamp_now : stamp_t;
  total     : 0 .. TOTAL;
  size      : array [lane_t] of count_t;
  ring      : array [lane_t] of array [pos_t] of entry_t;

  -- pipeline registers
  reader    : array [lane_t] of reader_t;
  out_count : 0 .. LANES;
  out_entry : array [out_t] of entry_t;
  out_lane  : array [out_t] of lane_t;
  seen      : array [lane_t] of array [group_t] of boolean;
  new_stamp : stamp_t;
  last_old  : stamp_t;
  any_kept  : boolean;
  survivors : array [lane_t] of queue_t;
  taken     : array [lane_t] of count_t;
  released  : array [lane_t] of count_t;
  written   : array [lane_t] of count_t;
  ever_read : array [lane_t] of count_t;
  pauses    : 0 .. PAUSES;

  -- order check and the rule's result
  last_entry : entry_t;
  last_lane  : lane_t;
  exp_count  : array [lane_t] of count_t;
  exp_id     : array [lane_t] of array [pos_t] of id_t;
  exp_stamp  : array [lane_t] of array [pos_t] of stamp_t;

-- ----------------------------------------------------------------------------
-- Order, newest-first
-- ----------------------------------------------------------------------------

function newer(a : entry_t; la : lane_t; b : entry_t; lb : lane_t) : boolean;
begin
  if a.stamp != b.stamp then
    return a.stamp > b.stamp;
  end;
  if a.grp != b.grp then
    return a.grp > b.grp;
  end;
  return la > lb;
end;

function in_flight(l : lane_t) : 0 .. STAGES;
var k : 0 .. STAGES;
begin
  k := 0;
  for s : stage_t do
    if !isundefined(reader[l].stage[s].id) then
      k := k + 1;
    end;
  end;
  return k;
end;

function pending(l : lane_t) : boolean;
begin
  return reader[l].left > 0 | in_flight(l) > 0 | reader[l].count > 2;
end;

function lane_empty(l : lane_t) : boolean;
begin
  return reader[l].count = 0 & !pending(l);
end;

-- ----------------------------------------------------------------------------
-- Rule result: newest-first seen test over the whole region
-- ----------------------------------------------------------------------------

procedure compute_expected();
var left : array [lane_t] of count_t;
    mark : array [lane_t] of array [group_t] of boolean;
    l : lane_t; e : entry_t; keep : boolean; stamp : stamp_t; previous : stamp_t; first : boolean;
begin
  for m : lane_t do
    left[m] := size[m];
    exp_count[m] := 0;
    undefine exp_id[m];
    undefine exp_stamp[m];
    for g : group_t do
      mark[m][g] := false;
    end;
  end;
  stamp := stamp_now;
  first := true;
  previous := 0;
  for k : 1 .. TOTAL do
    if left[0] > 0 | left[1] > 0 then
      if left[0] = 0 then
        l := 1;
      elsif left[1] = 0 then
        l := 0;
      elsif newer(ring[0][left[0] - 1], 0, ring[1][left[1] - 1], 1) then
        l := 0;
      else
        l := 1;
      end;
      e := ring[l][left[l] - 1];
      left[l] := left[l] - 1;
      if e.cls = 1 then
        keep := true;
        for m : lane_t do
          mark[m][e.grp] := false;
        end;
      else
        keep := !mark[l][e.grp];
        mark[l][e.grp] := true;
      end;
      if keep then
        if !first & e.stamp != previous then
          stamp := stamp - 1;
        end;
        first := false;
        previous := e.stamp;
        exp_id[l][exp_count[l]] := e.id;
        exp_stamp[l][exp_count[l]] := stamp;
        exp_count[l] := exp_count[l] + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state and log contents
-- ----------------------------------------------------------------------------

startstate "empty region"
begin
  phase := FILL;
  stamp_now := 0;
  total := 0;
  for l : lane_t do
    size[l] := 0;
    undefine ring[l];
    undefine reader[l];
    undefine survivors[l];
    undefine seen[l];
    undefine taken[l];
    undefine released[l];
    undefine written[l];
    undefine ever_read[l];
    undefine exp_count[l];
    undefine exp_id[l];
    undefine exp_stamp[l];
  end;
  out_count := 0;
  undefine out_entry;
  undefine out_lane;
  undefine new_stamp;
  undefine last_old;
  undefine any_kept;
  undefine last_entry;
  undefine last_lane;
  pauses := 0;
end;

-- choice 0 is no write; 1 to 4 give group (choice - 1) / 2 and class (choice - 1) % 2
ruleset c0 : choice_t; c1 : choice_t do
  rule "log edge"
    phase = FILL & (c0 != 0 | c1 != 0)
    & total + (c0 != 0 ? 1 : 0) + (c1 != 0 ? 1 : 0) <= TOTAL
    & (c0 = 0 | size[0] < DEPTH) & (c1 = 0 | size[1] < DEPTH)
  ==>
  var choice : choice_t;
  begin
    stamp_now := stamp_now + 1;
    for l : lane_t do
      choice := (l = 0 ? c0 : c1);
      if choice != 0 then
        total := total + 1;
        ring[l][size[l]].stamp := stamp_now;
        ring[l][size[l]].grp := (choice - 1) / 2;
        ring[l][size[l]].cls := (choice - 1) % 2;
        ring[l][size[l]].id := total;
        size[l] := size[l] + 1;
      end;
    end;
  end;
end;

procedure start_readers();
begin
  for l : lane_t do
    reader[l].left := size[l] - (VARIANT = 4 ? released[l] : taken[l]);
    if reader[l].left > 0 then
      reader[l].pos := reader[l].left - 1;
    else
      undefine reader[l].pos;
    end;
    undefine reader[l].stage;
    reader[l].count := 0;
    undefine reader[l].place;
  end;
end;

rule "pass start"
  phase = FILL & total > 0
==>
begin
  compute_expected();
  phase := RUN;
  any_kept := false;
  for l : lane_t do
    taken[l] := 0;
    if VARIANT = 4 then
      released[l] := 0;
    end;
    written[l] := 0;
    ever_read[l] := 0;
    survivors[l].count := 0;
    undefine survivors[l].entry;
    for g : group_t do
      seen[l][g] := false;
    end;
  end;
  start_readers();
end;

procedure check_result();
begin
  for l : lane_t do
    if written[l] != exp_count[l] then
      error "survivor count differs from the rule";
    end;
    for k : pos_t do
      if k < exp_count[l] then
        if ring[l][size[l] - 1 - k].id != exp_id[l][k] then
          error "survivors differ from the rule";
        end;
        if ring[l][size[l] - 1 - k].stamp != exp_stamp[l][k] then
          error "survivor stamp differs from the rule";
        end;
      end;
    end;
  end;
end;

-- keep only the result, so that finished passes of one log share a state
procedure clear_pipeline();
begin
  for l : lane_t do
    undefine reader[l];
    undefine survivors[l];
    undefine seen[l];
    undefine taken[l];
    undefine released[l];
    undefine ever_read[l];
  end;
  undefine new_stamp;
  undefine last_old;
  undefine any_kept;
  undefine last_entry;
  undefine last_lane;
  pauses := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- steal: capture takes the lane's port this cycle (its FIFO holds four or more)
-- control: in RUN a restore of another guest pauses the pass; in PAUSED it resumes
ruleset steal0 : boolean; steal1 : boolean; control : boolean do
  rule "cycle"
    (phase = RUN | phase = PAUSED)
    & (!control | phase = PAUSED | pauses < PAUSES)
  ==>
  var bound_kind : array [lane_t] of 0 .. 2;   -- 0 key, 1 after everything, 2 before everything
      bound      : array [lane_t] of entry_t;
      release    : array [lane_t] of boolean;
      ready      : boolean;
      blocked    : boolean;
      incoming   : array [lane_t] of 0 .. LANES;
      work       : array [lane_t] of array [group_t] of boolean;
      sets       : array [lane_t] of array [group_t] of boolean;
      clears     : array [group_t] of boolean;
      fresh      : array [lane_t] of entry_t;
      keep       : boolean;
      e          : entry_t;
      l          : lane_t;
      read_entry : array [lane_t] of entry_t;
      head_entry : array [lane_t] of entry_t;
      steal      : boolean;
      room       : boolean;
      pausing    : boolean;
  begin
    pausing := phase = RUN & control;

    -- restart of the readers from the compactor's resume points
    if phase = PAUSED & control then
      phase := RUN;
      start_readers();
    end;

    -- merge bounds and release
    for m : lane_t do
      incoming[m] := 0;
    end;
    for k : out_t do
      if k < out_count then
        incoming[out_lane[k]] := incoming[out_lane[k]] + 1;
      end;
    end;
    ready := true;
    for m : lane_t do
      if survivors[m].count + incoming[m] + 1 > SURVIVOR_Q then
        ready := false;
      end;
    end;

    blocked := false;
    for m : lane_t do
      undefine bound[m];
      if reader[m].count >= 2 then
        bound_kind[m] := 0;
        bound[m] := reader[m].place[1];
      elsif reader[m].count = 1 & pending(m) & VARIANT != 3 then
        bound_kind[m] := 0;
        bound[m] := reader[m].place[0];
      elsif reader[m].count = 1 then
        bound_kind[m] := 1;
      elsif pending(m) then
        bound_kind[m] := 2;
        blocked := true;
      else
        bound_kind[m] := 1;
      end;
    end;
    for m : lane_t do
      release[m] := false;
      if ready & !blocked & phase = RUN & reader[m].count > 0 then
        release[m] := true;
        for j : lane_t do
          if bound_kind[j] = 0 then
            if newer(bound[j], j, reader[m].place[0], m) then
              release[m] := false;
            end;
          end;
        end;
      end;
    end;

    -- compactor: seen test, group clears, renumbering, in merge order
    for m : lane_t do
      undefine fresh[m];
      for g : group_t do
        work[m][g] := seen[m][g];
        sets[m][g] := false;
      end;
    end;
    for g : group_t do
      clears[g] := false;
    end;
    for k : out_t do
      if k < out_count then
        e := out_entry[k];
        l := out_lane[k];
        if !isundefined(last_entry.id) then
          if !newer(last_entry, last_lane, e, l) then
            error "merge gave the compactor an entry out of order";
          end;
        end;
        last_entry := e;
        last_lane := l;
        taken[l] := taken[l] + 1;
        if e.cls = 1 then
          keep := true;
          clears[e.grp] := true;
          for m : lane_t do
            work[m][e.grp] := false;
          end;
        else
          keep := !work[l][e.grp];
          work[l][e.grp] := true;
          sets[l][e.grp] := true;
        end;
        if keep then
          if !any_kept then
            new_stamp := stamp_now;
          elsif e.stamp != last_old then
            new_stamp := new_stamp - 1;
          end;
          any_kept := true;
          last_old := e.stamp;
          fresh[l] := e;
          fresh[l].stamp := new_stamp;
        end;
      end;
    end;

    -- seen array update: the result of the cycle's entries taken in merge order
    for m : lane_t do
      for g : group_t do
        if VARIANT = 1 then
          seen[m][g] := (seen[m][g] & !clears[g]) | sets[m][g];
        elsif VARIANT = 2 then
          seen[m][g] := (seen[m][g] | sets[m][g]) & !clears[g];
        else
          seen[m][g] := work[m][g];
        end;
      end;
    end;

    -- port of each lane: capture first when stolen, then survivor write, then read
    for m : lane_t do
      undefine read_entry[m];
      steal := (m = 0 ? steal0 : steal1);
      if steal then
      elsif survivors[m].count > 0 then
        if written[m] >= taken[m] | written[m] >= ever_read[m] then
          error "survivor write over an entry not yet read and taken";
        end;
        ring[m][size[m] - 1 - written[m]] := survivors[m].entry[0];
        written[m] := written[m] + 1;
        if survivors[m].count = 2 then
          survivors[m].entry[0] := survivors[m].entry[1];
        end;
        survivors[m].count := survivors[m].count - 1;
        undefine survivors[m].entry[survivors[m].count];
      elsif phase = RUN & reader[m].left > 0 then
        room := reader[m].count + in_flight(m) < BUFFER;
        if room then
          read_entry[m] := ring[m][reader[m].pos];
          if size[m] - reader[m].pos > ever_read[m] then
            ever_read[m] := size[m] - reader[m].pos;
          end;
          reader[m].left := reader[m].left - 1;
          if reader[m].left > 0 then
            reader[m].pos := reader[m].pos - 1;
          else
            undefine reader[m].pos;
          end;
        end;
      end;
    end;

    -- edge: merge output register, sorted newest-first
    for m : lane_t do
      undefine head_entry[m];
      if release[m] then
        head_entry[m] := reader[m].place[0];
      end;
    end;
    undefine out_entry;
    undefine out_lane;
    out_count := 0;
    if release[0] & release[1] then
      if newer(head_entry[0], 0, head_entry[1], 1) then
        out_entry[0] := head_entry[0];
        out_lane[0] := 0;
        out_entry[1] := head_entry[1];
        out_lane[1] := 1;
      else
        out_entry[0] := head_entry[1];
        out_lane[0] := 1;
        out_entry[1] := head_entry[0];
        out_lane[1] := 0;
      end;
      out_count := 2;
    else
      for m : lane_t do
        if release[m] then
          out_entry[0] := head_entry[m];
          out_lane[0] := m;
          out_count := 1;
        end;
      end;
    end;

    -- edge: reader buffers and read pipeline
    for m : lane_t do
      if release[m] & VARIANT = 4 then
        released[m] := released[m] + 1;
      end;
      if release[m] then
        for p : place_t do
          if p + 1 < reader[m].count then
            reader[m].place[p] := reader[m].place[p + 1];
          end;
        end;
        reader[m].count := reader[m].count - 1;
        undefine reader[m].place[reader[m].count];
      end;
      if !isundefined(reader[m].stage[STAGES - 1].id) then
        reader[m].place[reader[m].count] := reader[m].stage[STAGES - 1];
        reader[m].count := reader[m].count + 1;
      end;
      for s : stage_t do
        if s > 0 then
          reader[m].stage[STAGES - s] := reader[m].stage[STAGES - 1 - s];
        end;
      end;
      reader[m].stage[0] := read_entry[m];
    end;

    -- edge: survivor queues
    for m : lane_t do
      if !isundefined(fresh[m].id) then
        survivors[m].entry[survivors[m].count] := fresh[m];
        survivors[m].count := survivors[m].count + 1;
      end;
    end;

    -- edge: pause flushes the readers and the merge output
    if pausing then
      pauses := pauses + 1;
      phase := PAUSED;
      out_count := 0;
      undefine out_entry;
      undefine out_lane;
      for m : lane_t do
        reader[m].left := 0;
        undefine reader[m].pos;
        undefine reader[m].stage;
        reader[m].count := 0;
        undefine reader[m].place;
      end;
    end;

    -- edge: end of the pass
    if phase = RUN & out_count = 0
       & (forall m : lane_t do lane_empty(m) & survivors[m].count = 0 end) then
      phase := DONE;
      check_result();
      clear_pipeline();
    end;
  end;
end;

rule "pass ended"
  phase = DONE
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

cover "two entries taken in one cycle"
  out_count = 2;

cover "ordered entry and older class 0 entry of its group in one cycle"
  out_count = 2 & out_entry[0].cls = 1 & out_entry[1].cls = 0 & out_entry[0].grp = out_entry[1].grp;

cover "class 0 entry and older ordered entry of its group in one cycle"
  out_count = 2 & out_entry[0].cls = 0 & out_entry[1].cls = 1 & out_entry[0].grp = out_entry[1].grp;

cover "pass paused with entries in flight"
  phase = PAUSED & exists m : lane_t do taken[m] < size[m] end;
