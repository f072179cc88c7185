-- spine and one shard, cycle by cycle, every wire registered on its sending side

const
  CREDITS: 2;
  WORK_DEPTH: 4;
  WINDOW_LIMIT: 12;
  DRAIN_LIMIT: 16;
  WALK_MAX: 2;
  ADDER_CYCLES: 5;
  -- false lets the shard take win_valid again in the cycle of its own win_done
  WINDOW_GUARD: true;

type
  phase_t: enum { RUN, DRAIN, STARTED, RISE, WALK };

var
  -- wires, as seen in the current cycle
  lk_valid: boolean;
  rs_valid: boolean;
  idle_req: boolean;
  gr_valid: boolean;
  gr_credit: boolean;
  win_valid: boolean;
  win_done: boolean;
  clear_start: boolean;
  clear_busy: boolean;
  grad_busy: boolean;

  -- spine
  pending: 0..1;
  expect_one: boolean;
  expect_two: boolean;
  expect_three: boolean;
  grad_queue: 0..2;
  credits: 0..CREDITS;
  hold: boolean;
  phase: phase_t;
  quiet: 0..2;
  window_age: 0..WINDOW_LIMIT;
  drain_age: 0..DRAIN_LIMIT;

  -- shard
  stage: boolean;
  fifo: 0..CREDITS;
  adder: 0..ADDER_CYCLES;
  work: 0..WORK_DEPTH;
  walking: boolean;
  walk_count: 0..WALK_MAX;

startstate "reset"
begin
  lk_valid := false;
  rs_valid := false;
  idle_req := false;
  gr_valid := false;
  gr_credit := false;
  win_valid := false;
  win_done := false;
  clear_start := false;
  clear_busy := false;
  grad_busy := false;
  pending := 0;
  expect_one := false;
  expect_two := false;
  expect_three := false;
  grad_queue := 0;
  credits := CREDITS;
  hold := false;
  phase := RUN;
  quiet := 0;
  window_age := 0;
  drain_age := 0;
  stage := false;
  fifo := 0;
  adder := 0;
  work := 0;
  walking := false;
  undefine walk_count;
end;

ruleset id: boolean; beat: boolean; window: boolean; clear_request: boolean; miss: boolean; walk_end: boolean do
  rule "cycle"
    (!clear_request | phase = RUN)
    & (!miss | stage)
    & (!walk_end | walking)
    & (!window | !win_valid | win_done)
  ==>
  var
    next_lk: boolean;
    next_rs: boolean;
    next_idle: boolean;
    next_gr: boolean;
    next_credit: boolean;
    next_win: boolean;
    next_done: boolean;
    next_start: boolean;
    next_busy: boolean;
    next_grad_busy: boolean;
    spine_idle: boolean;
    free: boolean;
  begin
    -- spine: what it receives
    if rs_valid != expect_three then
      if rs_valid then
        error "result the spine does not expect";
      else
        error "result missing";
      endif;
    endif;
    if win_done & !win_valid then
      error "window done without a request";
    endif;
    if clear_busy & (phase = RUN | phase = DRAIN | phase = STARTED) then
      error "clear busy without a clear";
    endif;
    if phase = RISE & !clear_busy then
      error "clear busy did not rise after clear start";
    endif;

    -- shard: what it receives
    if lk_valid & walking then
      error "lookup during the walk";
    endif;
    if gr_valid & walking then
      error "gradient beat during the walk";
    endif;
    if clear_start & walking then
      error "clear start during the walk";
    endif;
    if clear_start & (stage | fifo > 0 | rs_valid | lk_valid | gr_valid) then
      error "clear start with work in flight";
    endif;
    if clear_start & adder > 0 then
      error "clear start with a beat in the adder";
    endif;

    -- spine: lookups, with a free cycle whenever the shard asks
    next_lk := pending = 1 & !idle_req;
    if next_lk then
      pending := 0;
    endif;
    if id & !hold & pending = 0 then
      pending := 1;
    endif;
    expect_three := expect_two;
    expect_two := expect_one;
    expect_one := next_lk;

    -- spine: gradient queue and credits
    next_gr := grad_queue > 0 & credits > 0;
    if next_gr then
      grad_queue := grad_queue - 1;
      credits := credits - 1;
    endif;
    if gr_credit then
      if credits = CREDITS then
        error "credit returned beyond the limit";
      endif;
      credits := credits + 1;
    endif;
    if beat & !hold & grad_queue < 2 then
      grad_queue := grad_queue + 1;
    endif;

    -- spine: window request, held until done
    next_win := win_valid & !win_done;
    if window then
      next_win := true;
    endif;
    if next_win & phase = RUN then
      if window_age = WINDOW_LIMIT then
        error "window access not done in time";
      endif;
      window_age := window_age + 1;
    else
      window_age := 0;
    endif;
    if win_done then
      window_age := 0;
    endif;

    -- spine: clear sequence
    next_start := false;
    spine_idle := pending = 0 & !expect_one & !expect_two & !expect_three
                  & grad_queue = 0 & credits = CREDITS & !gr_valid & !next_lk & !next_gr;
    if phase = RUN then
      if clear_request then
        phase := DRAIN;
        hold := true;
        quiet := 0;
        drain_age := 0;
      endif;
    elsif phase = DRAIN then
      if drain_age = DRAIN_LIMIT then
        error "drain before the clear does not end";
      endif;
      drain_age := drain_age + 1;
      if spine_idle & !grad_busy then
        if quiet = 1 then
          next_start := true;
          phase := STARTED;
        else
          quiet := quiet + 1;
        endif;
      else
        quiet := 0;
      endif;
    elsif phase = STARTED then
      phase := RISE;
    elsif phase = RISE then
      phase := WALK;
    elsif !clear_busy then
      phase := RUN;
      hold := false;
    endif;

    -- shard: result flop and insert work
    next_rs := stage;
    if stage & miss then
      if work = WORK_DEPTH then
        error "insert queue overflow";
      endif;
      work := work + 1;
    endif;
    stage := lk_valid;

    -- shard: free cycle for the walk, a window access or an insert
    free := !lk_valid;
    next_done := false;
    if clear_start then
      walking := true;
      walk_count := 0;
      work := 0;
    elsif walking then
      if walk_end | walk_count = WALK_MAX - 1 then
        walking := false;
        undefine walk_count;
      else
        walk_count := walk_count + 1;
      endif;
    elsif free then
      if win_valid & (!WINDOW_GUARD | !win_done) then
        next_done := true;
      elsif work > 0 then
        work := work - 1;
      endif;
    endif;
    next_idle := work > 0 | (win_valid & !win_done & !next_done);
    next_busy := walking;

    -- shard: input fifo, one beat a cycle into the adder, a credit for each
    next_credit := fifo > 0;
    if adder > 0 then
      adder := adder - 1;
    endif;
    if next_credit then
      fifo := fifo - 1;
      adder := ADDER_CYCLES;
    endif;
    if gr_valid then
      if fifo = CREDITS then
        error "gradient beat with the fifo full";
      endif;
      fifo := fifo + 1;
    endif;
    next_grad_busy := fifo > 0 | adder > 0;

    lk_valid := next_lk;
    rs_valid := next_rs;
    idle_req := next_idle;
    gr_valid := next_gr;
    gr_credit := next_credit;
    win_valid := next_win;
    win_done := next_done;
    clear_start := next_start;
    clear_busy := next_busy;
    grad_busy := next_grad_busy;
  end;
end;

invariant "credits and beats add up"
  credits + fifo + (gr_valid ? 1 : 0) + (gr_credit ? 1 : 0) = CREDITS;
