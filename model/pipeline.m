-- one shard at the smallest size at which keys collide: one bucket a way,
-- one entry a bucket, so every key shares both buckets with every other key

const
  LANES: 4;
  ADMIT_LIMIT: 8;
  QUEUE_DEPTH: 8;
  KEYS: 4;
  SLOTS: 5;
  INSERT_DEPTH: 4;
  INSERT_THRESHOLD: 2;
  STASH_DEPTH: 1;
  KICK_MAX: 1;
  STARVE_LIMIT: 10;
  -- false gives the rule as first written, where a grant is counted only from the next cycle
  GRANT_IN_BACKLOG: true;

type
  key_t: scalarset(KEYS);
  slot_t: 0..SLOTS - 1;
  way_t: 0..1;
  token_t: enum { LOOKUP, GRANT };
  entry_t: record
    key: key_t;
    slot: slot_t;
  end;
  phase_t: enum { RUN, DRAIN, START, WALK };

var
  -- spine
  ingress: 0..LANES;
  queue: array [0..QUEUE_DEPTH - 1] of token_t;
  queue_count: 0..QUEUE_DEPTH;
  issue: token_t;
  hold: boolean;
  phase: phase_t;

  -- shard
  read_key: key_t;
  table: array [way_t] of entry_t;
  insert_queue: array [0..INSERT_DEPTH - 1] of entry_t;
  insert_count: 0..INSERT_DEPTH;
  kick: entry_t;
  kick_way: way_t;
  stash: array [0..STASH_DEPTH - 1] of entry_t;
  stash_count: 0..STASH_DEPTH;
  next_slot: 0..SLOTS;
  read_done: boolean;
  steps: 0..KICK_MAX;
  kick_limit: 0..KICK_MAX;
  idle_req: boolean;
  walking: boolean;
  walk_address: way_t;
  starve: 0..STARVE_LIMIT;

  -- slot last returned for each key, undefined while the key is absent
  given: array [key_t] of slot_t;

function holds(e: entry_t; k: key_t): boolean;
begin
  if isundefined(e.key) then
    return false;
  endif;
  return e.key = k;
end;

function issuing(): boolean;
begin
  if isundefined(issue) then
    return false;
  endif;
  return issue = LOOKUP;
end;

function queued_lookup(): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i] = LOOKUP then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function backlog(): 0..QUEUE_DEPTH + LANES + 1;
begin
  if GRANT_IN_BACKLOG & idle_req then
    return queue_count + ingress + 1;
  endif;
  return queue_count + ingress;
end;

function offered(): 0..LANES;
begin
  if backlog() >= ADMIT_LIMIT then
    return 0;
  elsif ADMIT_LIMIT - backlog() < LANES then
    return ADMIT_LIMIT - backlog();
  endif;
  return LANES;
end;

function places(k: key_t): 0..10;
var
  count: 0..10;
begin
  count := 0;
  for w: way_t do
    if holds(table[w], k) then
      count := count + 1;
    endif;
  endfor;
  for i: 0..INSERT_DEPTH - 1 do
    if holds(insert_queue[i], k) then
      count := count + 1;
    endif;
  endfor;
  if holds(kick, k) then
    count := count + 1;
  endif;
  for i: 0..STASH_DEPTH - 1 do
    if holds(stash[i], k) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function find(k: key_t): 0..SLOTS;
var
  slot: 0..SLOTS;
begin
  slot := SLOTS;
  for w: way_t do
    if holds(table[w], k) then
      slot := table[w].slot;
    endif;
  endfor;
  for i: 0..INSERT_DEPTH - 1 do
    if holds(insert_queue[i], k) then
      slot := insert_queue[i].slot;
    endif;
  endfor;
  if holds(kick, k) then
    slot := kick.slot;
  endif;
  for i: 0..STASH_DEPTH - 1 do
    if holds(stash[i], k) then
      slot := stash[i].slot;
    endif;
  endfor;
  return slot;
end;

procedure park(e: entry_t);
begin
  if stash_count < STASH_DEPTH then
    stash[stash_count] := e;
    stash_count := stash_count + 1;
  else
    undefine given[e.key];
  endif;
end;

-- one write of the insert in progress
procedure insert_write();
var
  entry: entry_t;
  displaced: entry_t;
  target: way_t;
begin
  if isundefined(kick.key) then
    entry := insert_queue[0];
    for i: 0..INSERT_DEPTH - 2 do
      if i + 1 < insert_count then
        insert_queue[i] := insert_queue[i + 1];
      else
        undefine insert_queue[i];
      endif;
    endfor;
    undefine insert_queue[INSERT_DEPTH - 1];
    insert_count := insert_count - 1;
    if isundefined(table[0].key) then
      table[0] := entry;
      return;
    endif;
    if isundefined(table[1].key) then
      table[1] := entry;
      return;
    endif;
    displaced := table[0];
    table[0] := entry;
    steps := 0;
    target := 0;
  else
    entry := kick;
    undefine kick;
    target := 1 - kick_way;
    undefine kick_way;
    steps := steps + 1;
    if isundefined(table[target].key) then
      table[target] := entry;
      steps := 0;
      return;
    endif;
    displaced := table[target];
    table[target] := entry;
  endif;
  if steps < kick_limit then
    kick := displaced;
    kick_way := target;
  else
    steps := 0;
    park(displaced);
  endif;
end;

startstate "reset"
begin
  ingress := 0;
  undefine queue;
  queue_count := 0;
  undefine issue;
  hold := false;
  phase := RUN;
  undefine read_key;
  undefine table;
  undefine insert_queue;
  insert_count := 0;
  undefine kick;
  undefine kick_way;
  undefine stash;
  stash_count := 0;
  next_slot := 0;
  read_done := false;
  steps := 0;
  kick_limit := KICK_MAX;
  idle_req := false;
  walking := false;
  undefine walk_address;
  starve := 0;
  undefine given;
end;

ruleset taken: 0..LANES; k: key_t; clear_request: boolean; limit: 0..KICK_MAX do
  rule "cycle"
    (taken = 0 | !hold)
    & taken <= offered()
    & (!clear_request | phase = RUN)
    & (limit = 0 | phase = START)
  ==>
  var
    grant: boolean;
    slot: 0..SLOTS;
    fresh: entry_t;
    append: boolean;
    free: boolean;
    progress: boolean;
    request: boolean;
    head: token_t;
  begin
    grant := idle_req;

    -- compare of the lookup in the macro read cycle
    append := false;
    if !isundefined(read_key) then
      slot := find(read_key);
      if slot < SLOTS then
        if isundefined(given[read_key]) then
          error "hit on a key that holds no slot";
        endif;
        if given[read_key] != slot then
          error "returned slot changed";
        endif;
      elsif next_slot < SLOTS then
        if !isundefined(given[read_key]) then
          error "present key missed";
        endif;
        fresh.key := read_key;
        fresh.slot := next_slot;
        given[read_key] := next_slot;
        next_slot := next_slot + 1;
        append := true;
      else
        if !isundefined(given[read_key]) then
          error "present key overflowed";
        endif;
      endif;
    endif;

    request := insert_count >= INSERT_THRESHOLD | !isundefined(kick.key);


    -- free edge: walk, insert read or insert write
    free := !issuing();
    progress := false;
    if phase = START then
      undefine insert_queue;
      insert_count := 0;
      undefine kick;
      undefine kick_way;
      undefine stash;
      stash_count := 0;
      read_done := false;
      steps := 0;
      next_slot := 0;
      kick_limit := limit;
      walking := true;
      walk_address := 0;
      undefine given;
      append := false;
      if !isundefined(read_key) then
        error "lookup in the shard at clear start";
      endif;
    elsif walking then
      if !free then
        error "lookup during the walk";
      endif;
      undefine table[walk_address];
      if walk_address = 1 then
        walking := false;
        undefine walk_address;
      else
        walk_address := walk_address + 1;
      endif;
    elsif free then
      if read_done then
        insert_write();
        read_done := false;
        progress := true;
      elsif !isundefined(kick.key) | insert_count > 0 then
        read_done := true;
        progress := true;
      endif;
    endif;
    if append then
      if insert_count = INSERT_DEPTH then
        error "insert queue overflow";
      endif;
      insert_queue[insert_count] := fresh;
      insert_count := insert_count + 1;
    endif;

    if idle_req & !progress & !walking & phase != START then
      if starve = STARVE_LIMIT then
        error "idle-cycle request not served";
      endif;
      starve := starve + 1;
    else
      starve := 0;
    endif;
    idle_req := request;

    -- issue queue: queued items, then the ingress group, then the grant
    for i: 0..LANES - 1 do
      if i < ingress then
        if queue_count + i > 6 then
          error "lookup waits more than six cycles";
        endif;
      endif;
    endfor;
    for i: 0..LANES - 1 do
      if i < ingress then
        if queue_count = QUEUE_DEPTH then
          error "issue queue overflow";
        endif;
        queue[queue_count] := LOOKUP;
        queue_count := queue_count + 1;
      endif;
    endfor;
    if grant then
      if queue_count = QUEUE_DEPTH then
        error "issue queue overflow";
      endif;
      queue[queue_count] := GRANT;
      queue_count := queue_count + 1;
    endif;
    if issuing() then
      read_key := k;
    else
      undefine read_key;
    endif;
    if queue_count > 0 then
      head := queue[0];
      for i: 0..QUEUE_DEPTH - 2 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      issue := head;
    else
      undefine issue;
    endif;
    ingress := taken;

    -- clear sequence
    if phase = RUN then
      if clear_request then
        phase := DRAIN;
        hold := true;
      endif;
    elsif phase = DRAIN then
      if ingress = 0 & isundefined(read_key) & !issuing() & !queued_lookup() then
        phase := START;
      endif;
    elsif phase = START then
      phase := WALK;
    elsif !walking then
      for w: way_t do
        if !isundefined(table[w].key) then
          error "entry left after the walk";
        endif;
      endfor;
      phase := RUN;
      hold := false;
    endif;
  end;
end;

invariant "every key has one place"
  forall k: key_t do
    places(k) <= 1
    & (isundefined(given[k]) -> (places(k) = 0 | walking))
    & (!isundefined(given[k]) -> (places(k) = 1 & find(k) = given[k]))
  endforall;
