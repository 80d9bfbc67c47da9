-- Row information queue between the row setup, the fill and the coordinate generator

-- Scaled sizes. DEPTH is ROW_QUEUE_DEPTH, which make sets from 1 to 48.
const
  DEPTH: 48;
  D: 48;
  SLOTS: 128;
  LUMA_ROWS: 51;
  CHROMA_ROWS: 26;
  STRIPS: 2;
  ROWS_IN_FLIGHT: 2;
  FETCH_AHEAD: 2;
  JUMP: 40;
  JUMP_ROWS: 3;
  MAXTOP: JUMP * JUMP_ROWS;
  MAXROW: MAXTOP + D;

  -- Planted fault. With STALE_TOP true the row setup writes the queue entry
  -- from its top register before the commit updates it, so an entry carries
  -- the top of the row before, and the first entry of a strip the last top
  -- of the strip before.
  STALE_TOP: false;

type
  count_t: 0..DEPTH;
  queue_index_t: 0..DEPTH - 1;
  strip_t: 0..STRIPS - 1;
  out_row_t: 0..LUMA_ROWS - 1;
  out_count_t: 0..LUMA_ROWS;
  top_t: 0..MAXTOP;
  row_t: 0..MAXROW;
  level_t: 0..MAXROW + 1;
  bound_t: 0..MAXROW + SLOTS + 1;
  flight_index_t: 0..ROWS_IN_FLIGHT - 1;
  measure_t: 0..4 * 1024 * STRIPS;
  profile_t: enum { Zoom, Unit, Down, Jump };
  phase_t: enum { Running, Ending, Done };
  setup_t: enum { SetupIdle, SetupRun, SetupWait };
  fill_t: enum { FillIdle, FillFirst, FillSelect };

  record_t: record
    strip: strip_t;
    row: out_row_t;
    top: top_t;
    last: boolean;
  end;

var
  phase: phase_t;
  strip: strip_t;
  profile: profile_t;

  -- row setup
  setup: setup_t;
  setup_row: out_row_t;
  setup_top: top_t;

  -- row information queue, oldest first
  queue_count: count_t;
  queue: array [queue_index_t] of record_t;

  -- fill
  fill: fill_t;
  taken: out_count_t;
  buffered: boolean;
  buffer: record_t;
  current: record_t;
  strip_top: top_t;
  next_row: level_t;
  resident_end: level_t;

  -- coordinate generator and window
  gen_buffered: boolean;
  gen_row: out_row_t;
  started: out_count_t;
  finished: out_count_t;
  wide: array [flight_index_t] of boolean;

function strip_rows(s: strip_t): out_count_t;
begin
  if s = STRIPS - 1 then
    return CHROMA_ROWS;
  end;
  return LUMA_ROWS;
end;

function top_of(v: out_row_t): top_t;
begin
  if profile = Zoom then
    return v / 4;
  elsif profile = Unit then
    return v;
  elsif profile = Down then
    return 2 * v;
  elsif v < JUMP_ROWS then
    return JUMP * v;
  end;
  return MAXTOP;
end;

-- Last tap row: 4 rows below the top, or the whole window once clamped
function bottom_of(v: out_row_t; w: boolean): row_t;
begin
  if w then
    return top_of(v) + D;
  end;
  return top_of(v) + 4;
end;

-- Fill's retire bound: the window's retire row, never less than the strip's first row
function retire_bound(): top_t;
var retire: top_t;
begin
  if started > finished then
    retire := top_of(finished);
  elsif finished > 0 then
    retire := top_of(finished - 1);
  else
    retire := strip_top;
  end;
  if retire < strip_top then
    return strip_top;
  end;
  return retire;
end;

function slot_bound(): bound_t;
begin
  if retire_bound() < resident_end then
    return retire_bound() + SLOTS;
  end;
  return resident_end + SLOTS;
end;

-- Every rule but the frame start raises this, so no run cycles inside a frame
function progress(): measure_t;
var m: measure_t;
begin
  m := strip * 4096;
  if phase = Ending then
    return m + 1024;
  elsif phase = Done then
    return m + 2048;
  end;
  if setup = SetupIdle then
    m := m + 2 * strip_rows(strip);
  else
    m := m + 2 * setup_row;
    if setup = SetupWait then
      m := m + 1;
    end;
  end;
  m := m + started + finished + taken;
  if fill = FillSelect then
    m := m + 1 + current.row;
  elsif fill = FillIdle then
    m := m + 1 + strip_rows(strip);
  end;
  if !isundefined(next_row) then
    m := m + next_row + resident_end;
  end;
  return m;
end;

procedure check_progress(before: measure_t);
begin
  if progress() <= before then
    error "rule fired without progress";
  end;
end;

procedure start_strip(p: profile_t);
begin
  if queue_count > 0 then
    error "strip start with row information in the queue";
  end;
  if buffered then
    error "strip start with a record in the fill's buffer";
  end;
  if gen_buffered | setup != SetupIdle then
    error "strip start with a row record not taken";
  end;
  profile := p;
  phase := Running;
  setup := SetupRun;
  setup_row := 0;
  fill := FillFirst;
  taken := 0;
  undefine current;
  undefine strip_top;
  undefine next_row;
  undefine resident_end;
  started := 0;
  finished := 0;
  undefine wide;
end;

startstate "reset"
begin
  phase := Done;
  strip := STRIPS - 1;
  undefine profile;
  setup := SetupIdle;
  undefine setup_row;
  if STALE_TOP then
    setup_top := 0;
  else
    undefine setup_top;
  end;
  queue_count := 0;
  undefine queue;
  fill := FillIdle;
  taken := 0;
  buffered := false;
  undefine buffer;
  undefine current;
  undefine strip_top;
  undefine next_row;
  undefine resident_end;
  gen_buffered := false;
  undefine gen_row;
  started := 0;
  finished := 0;
  undefine wide;
end;

-- Row setup: commit into the queue and offer the row record
rule "commit"
  setup = SetupRun & queue_count < DEPTH
==>
var
  before: measure_t;
  entry: record_t;
begin
  before := progress();
  entry.strip := strip;
  entry.row := setup_row;
  entry.last := setup_row = strip_rows(strip) - 1;
  if STALE_TOP then
    entry.top := setup_top;
    setup_top := top_of(setup_row);
  else
    entry.top := top_of(setup_row);
  end;
  queue[queue_count] := entry;
  queue_count := queue_count + 1;
  setup := SetupWait;
  check_progress(before);
end;

-- Coordinate generator: row record into its one-entry buffer
rule "record taken"
  setup = SetupWait & !gen_buffered
==>
var before: measure_t;
begin
  before := progress();
  gen_buffered := true;
  gen_row := setup_row;
  if setup_row = strip_rows(strip) - 1 then
    setup := SetupIdle;
    undefine setup_row;
  else
    setup_row := setup_row + 1;
    setup := SetupRun;
  end;
  check_progress(before);
end;

-- Coordinate generator: start stepping the buffered row
ruleset w: boolean do
  rule "row start"
    gen_buffered & started - finished < ROWS_IN_FLIGHT
  ==>
  var before: measure_t;
  begin
    before := progress();
    if gen_row != started then
      error "row record taken out of order";
    end;
    wide[started - finished] := w;
    started := started + 1;
    gen_buffered := false;
    undefine gen_row;
    check_progress(before);
  end;
end;

-- Window: the oldest row in flight finishes once its tap rows are resident
rule "row finish"
  started > finished
  & !isundefined(resident_end)
  & resident_end > bottom_of(finished, wide[0])
==>
var before: measure_t;
begin
  before := progress();
  if top_of(finished) < strip_top then
    error "output row read rows that the fill never fetched";
  end;
  finished := finished + 1;
  for k: flight_index_t do
    if k < started - finished then
      wide[k] := wide[k + 1];
    else
      undefine wide[k];
    end;
  end;
  check_progress(before);
end;

-- Fill: head of the queue into the empty record buffer
rule "take record"
  !buffered & queue_count > 0
==>
var before: measure_t;
begin
  before := progress();
  if queue[0].strip != strip then
    error "fill took a record of another strip";
  end;
  if queue[0].row != taken then
    error "fill took a record out of order";
  end;
  buffer := queue[0];
  buffered := true;
  taken := taken + 1;
  queue_count := queue_count - 1;
  for k: queue_index_t do
    if k < queue_count then
      queue[k] := queue[k + 1];
    else
      undefine queue[k];
    end;
  end;
  check_progress(before);
end;

-- Fill: the strip's first record sets the first row and the residency level
rule "first record"
  fill = FillFirst & buffered
==>
var before: measure_t;
begin
  before := progress();
  current := buffer;
  buffered := false;
  undefine buffer;
  strip_top := current.top;
  next_row := current.top;
  resident_end := current.top;
  fill := FillSelect;
  check_progress(before);
end;

-- Fill: next row, once its slot is free
rule "fetch"
  fill = FillSelect
  & next_row <= current.top + D
  & next_row < slot_bound()
  & next_row < resident_end + FETCH_AHEAD
==>
var before: measure_t;
begin
  before := progress();
  if finished < strip_rows(strip) & next_row >= top_of(finished) + SLOTS then
    error "slot reused while an unfinished output row may read its row";
  end;
  next_row := next_row + 1;
  check_progress(before);
end;

-- Fill: the buffered record becomes current once the current one is done
rule "next record"
  fill = FillSelect & next_row > current.top + D & !current.last & buffered
==>
var before: measure_t;
begin
  before := progress();
  current := buffer;
  buffered := false;
  undefine buffer;
  check_progress(before);
end;

rule "fill idle"
  fill = FillSelect & next_row > current.top + D & current.last
==>
var before: measure_t;
begin
  before := progress();
  fill := FillIdle;
  undefine current;
  check_progress(before);
end;

-- Cache writes: the residency level passes the fetched rows in order
rule "resident"
  !isundefined(resident_end) & resident_end < next_row
==>
var before: measure_t;
begin
  before := progress();
  resident_end := resident_end + 1;
  check_progress(before);
end;

-- Frame control: strip end once every row has finished and the fill is idle
rule "strip end"
  phase = Running
  & finished = strip_rows(strip)
  & fill = FillIdle
  & resident_end = next_row
==>
var before: measure_t;
begin
  before := progress();
  phase := Ending;
  check_progress(before);
end;

-- Luma strip to the first strip of the chroma pass
ruleset p: profile_t do
  rule "strip go"
    phase = Ending & strip < STRIPS - 1
  ==>
  var before: measure_t;
  begin
    before := progress();
    strip := strip + 1;
    start_strip(p);
    check_progress(before);
  end;
end;

rule "frame done"
  phase = Ending & strip = STRIPS - 1
==>
var before: measure_t;
begin
  before := progress();
  phase := Done;
  check_progress(before);
end;

ruleset p: profile_t do
  rule "frame start"
    phase = Done
  ==>
  begin
    strip := 0;
    start_strip(p);
  end;
end;

invariant "queue count within the depth"
  queue_count <= DEPTH;

invariant "queue and fill buffer empty between strips"
  phase != Running -> queue_count = 0 & !buffered;

invariant "queue holds the strip's next records in order"
  forall k: queue_index_t do
    k < queue_count -> queue[k].strip = strip & queue[k].row = taken + k
  end;

invariant "residency level behind the fetch"
  isundefined(resident_end) | resident_end <= next_row;

cover "row setup held by a full queue"
  setup = SetupRun & queue_count = DEPTH;

cover "fill waiting for a record"
  fill = FillSelect & next_row > current.top + D & !current.last & !buffered;

cover "fetch held by the retire row"
  fill = FillSelect & next_row <= current.top + D
  & next_row < resident_end + FETCH_AHEAD
  & next_row >= slot_bound();

cover "chroma strip finished"
  phase = Ending & strip = STRIPS - 1;
