-- Line cache window: fill, window read and retire messages across a strip change

-- Scaled sizes
const
  SLOTS: 4;
  WORDS: 2;
  D: 1;
  ROWS: 3;
  SAMPLES: 1;
  IN_FLIGHT: 2;
  QUEUE_DEPTH: 2;
  BURSTS: 2;
  RECORDS: 2;
  AHEAD: 2;
  STRIPS: 2;
  JUMP: SLOTS + D;
  MAXROW: SLOTS - 1 + (ROWS - 1) * JUMP + D;

  -- Rules under decision. With IDLE_WAITS_FOR_WRITES false the fill counts
  -- as idle once no burst is outstanding, and with START_RETIRE_AT_TOP false
  -- the fill sees no retire limit before the first sample of a strip.
  IDLE_WAITS_FOR_WRITES: true;
  START_RETIRE_AT_TOP: true;

type
  row_t: 0..MAXROW;
  level_t: 0..MAXROW + 1;
  out_row_t: 0..ROWS - 1;
  out_count_t: 0..ROWS;
  sample_index_t: 0..SAMPLES - 1;
  word_t: 0..WORDS - 1;
  slot_index_t: 0..SLOTS - 1;
  flight_index_t: 0..IN_FLIGHT - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  burst_index_t: 0..BURSTS - 1;
  strip_t: 0..STRIPS - 1;
  phase_t: enum { Running, Ending };

  sample_t: record
    row: out_row_t;
    index: sample_index_t;
    first: row_t;
    last: row_t;
    read: boolean;
  end;

  slot_t: record
    used: boolean;
    row: row_t;
    written: array [word_t] of boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [queue_index_t] of row_t;
  end;

var
  strip: strip_t;
  phase: phase_t;

  -- row setup records
  records: out_count_t;
  top: array [out_row_t] of row_t;

  -- coordinate generator
  gen_row: out_count_t;
  gen_index: sample_index_t;

  -- window address stage and samples in flight
  address_valid: boolean;
  address: sample_t;
  flight_count: 0..IN_FLIGHT;
  flight: array [flight_index_t] of sample_t;
  out_row: out_count_t;
  out_index: sample_index_t;
  retire_valid: boolean;
  retire: row_t;

  -- fill
  fill_base: out_count_t;
  next_row: level_t;
  burst_count: 0..BURSTS;
  burst: array [burst_index_t] of row_t;
  beat_word: word_t;
  queue: array [word_t] of queue_t;

  -- cache rows and residency
  slot: array [slot_index_t] of slot_t;
  expected_origin: level_t;
  resident_end: level_t;

function slot_of(y: row_t): slot_index_t;
begin
  return y % SLOTS;
end;

function oldest_top(): row_t;
begin
  if flight_count > 0 then
    return top[flight[0].row];
  end;
  return top[address.row];
end;

function resident(y: row_t): boolean;
begin
  return slot[slot_of(y)].used
       & slot[slot_of(y)].row = y
       & forall w: word_t do slot[slot_of(y)].written[w] end;
end;

-- A sample in flight may still read, or replay, any of its tap rows.
function reader_in_slot(s: slot_index_t; y: row_t): boolean;
begin
  return exists j: flight_index_t do
    j < flight_count
    & exists r: row_t do
        r >= flight[j].first & r <= flight[j].last & slot_of(r) = s & r != y
      end
  end;
end;

function slot_free(y: level_t): boolean;
begin
  if retire_valid then
    return y - SLOTS < retire;
  end;
  if START_RETIRE_AT_TOP then
    return y - SLOTS < top[0];
  end;
  return true;
end;

function fill_finished(): boolean;
begin
  return records = ROWS & next_row > top[ROWS - 1] + D;
end;

function fill_idle(): boolean;
begin
  if IDLE_WAITS_FOR_WRITES then
    return burst_count = 0
         & forall b: word_t do queue[b].count = 0 end
         & fill_finished();
  end;
  return burst_count = 0;
end;

procedure clear_strip();
begin
  records := 0;
  undefine top;
  gen_row := 0;
  gen_index := 0;
  address_valid := false;
  undefine address;
  flight_count := 0;
  undefine flight;
  out_row := 0;
  out_index := 0;
  retire_valid := false;
  undefine retire;
  fill_base := 0;
  undefine next_row;
  undefine expected_origin;
  undefine resident_end;
  for s: slot_index_t do
    slot[s].used := false;
    undefine slot[s].row;
    undefine slot[s].written;
  end;
  phase := Running;
end;

startstate "reset"
begin
  strip := 0;
  burst_count := 0;
  undefine burst;
  beat_word := 0;
  for b: word_t do
    queue[b].count := 0;
    undefine queue[b].entry;
  end;
  clear_strip();
end;

-- Row setup: one record to the fill and the coordinate generator
ruleset step: 0..JUMP do
  rule "row record"
    phase = Running
    & records < ROWS
    & records - gen_row < AHEAD
    & records - fill_base < RECORDS
    & (records = 0 | top[records - 1] + step + D <= MAXROW)
    & (records > 0 | step < SLOTS)
  ==>
  begin
    if records = 0 then
      top[0] := step;
      next_row := step;
      expected_origin := step;
      resident_end := step;
    else
      top[records] := top[records - 1] + step;
    end;
    records := records + 1;
  end;
end;

-- Coordinate generator: next sample into the window address stage
ruleset first: 0..D; span: 0..1 do
  rule "sample"
    phase = Running
    & gen_row < records
    & !address_valid
    & first + span <= D
  ==>
  begin
    address.row := gen_row;
    address.index := gen_index;
    address.first := top[gen_row] + first;
    address.last := top[gen_row] + first + span;
    address.read := false;
    address_valid := true;
    if flight_count = 0 then
      retire := top[gen_row];
      retire_valid := true;
    end;
    if gen_index = SAMPLES - 1 then
      gen_index := 0;
      gen_row := gen_row + 1;
    else
      gen_index := gen_index + 1;
    end;
  end;
end;

-- Window address: issue once every tap row is resident
rule "issue"
  address_valid
  & flight_count < IN_FLIGHT
  & address.last < resident_end
==>
begin
  flight[flight_count] := address;
  flight_count := flight_count + 1;
  address_valid := false;
  undefine address;
end;

-- Grant and macro read (a replay reads again, which the residency invariant covers)
ruleset j: flight_index_t do
  rule "read"
    j < flight_count & !flight[j].read
  ==>
  begin
    for r := flight[j].first to flight[j].last do
      if !slot[slot_of(r)].used then
        error "read of a free slot";
      end;
      if slot[slot_of(r)].row != r then
        error "read of a slot holding another row";
      end;
      if !resident(r) then
        error "read of a row that is not resident";
      end;
    end;
    flight[j].read := true;
  end;
end;

-- Tap data to the resampler, in order
rule "complete"
  flight_count > 0 & flight[0].read
==>
begin
  if flight[0].row != out_row | flight[0].index != out_index then
    error "sample completed out of order";
  end;
  if out_index = SAMPLES - 1 then
    out_index := 0;
    out_row := out_row + 1;
  else
    out_index := out_index + 1;
  end;
  flight_count := flight_count - 1;
  for k: flight_index_t do
    if k < flight_count then
      flight[k] := flight[k + 1];
    else
      undefine flight[k];
    end;
  end;
  if flight_count > 0 | address_valid then
    if oldest_top() < retire then
      error "retire moved up";
    end;
    retire := oldest_top();
  end;
end;

-- Fill: drop a record that no unfetched row refers to
rule "drop record"
  fill_base < records
  & top[fill_base] + D < next_row
==>
begin
  fill_base := fill_base + 1;
end;

-- Fill: start the next row, writing its origin
rule "fetch"
  fill_base < records
  & next_row <= top[records - 1] + D
  & burst_count < BURSTS
  & slot_free(next_row)
  & next_row - SLOTS < resident_end
==>
begin
  if isundefined(expected_origin) | next_row != expected_origin then
    error "origin out of row order";
  end;
  if slot[slot_of(next_row)].used & slot[slot_of(next_row)].row + SLOTS != next_row then
    error "slot taken from a row other than the one below";
  end;
  if reader_in_slot(slot_of(next_row), next_row) then
    error "slot reused while a sample in flight may read it";
  end;
  slot[slot_of(next_row)].used := true;
  slot[slot_of(next_row)].row := next_row;
  for w: word_t do
    slot[slot_of(next_row)].written[w] := false;
  end;
  expected_origin := next_row + 1;
  burst[burst_count] := next_row;
  burst_count := burst_count + 1;
  next_row := next_row + 1;
end;

-- AXI beat: one cache word into its column bank queue
rule "beat"
  burst_count > 0 & queue[beat_word].count < QUEUE_DEPTH
==>
begin
  queue[beat_word].entry[queue[beat_word].count] := burst[0];
  queue[beat_word].count := queue[beat_word].count + 1;
  if beat_word = WORDS - 1 then
    beat_word := 0;
    burst_count := burst_count - 1;
    for k: burst_index_t do
      if k < burst_count then
        burst[k] := burst[k + 1];
      else
        undefine burst[k];
      end;
    end;
  else
    beat_word := beat_word + 1;
  end;
end;

-- Cache write from the head of a column bank queue
ruleset b: word_t do
  rule "write"
    queue[b].count > 0
  ==>
  var y: row_t;
  begin
    y := queue[b].entry[0];
    if !slot[slot_of(y)].used then
      error "write into a free slot";
    end;
    if slot[slot_of(y)].row != y then
      error "write of a row into a slot holding another row";
    end;
    if slot[slot_of(y)].written[b] then
      error "word written twice";
    end;
    if reader_in_slot(slot_of(y), y) then
      error "slot written while a sample in flight may read it";
    end;
    slot[slot_of(y)].written[b] := true;
    queue[b].count := queue[b].count - 1;
    for k: queue_index_t do
      if k < queue[b].count then
        queue[b].entry[k] := queue[b].entry[k + 1];
      else
        undefine queue[b].entry[k];
      end;
    end;
  end;
end;

-- Residency level, advanced over complete rows in order
rule "resident"
  !isundefined(resident_end)
  & resident_end <= MAXROW
  & resident(resident_end)
==>
begin
  resident_end := resident_end + 1;
end;

-- Strip end: last sample taken and the fill idle
rule "strip end"
  phase = Running & out_row = ROWS & fill_idle()
==>
begin
  phase := Ending;
end;

-- Next strip: drain checked, every slot freed
rule "strip go"
  phase = Ending
==>
begin
  if address_valid | flight_count > 0 then
    error "strip change with samples in flight";
  end;
  if strip = STRIPS - 1 then
    strip := 0;
  else
    strip := strip + 1;
  end;
  clear_strip();
end;

invariant "tap rows of samples in flight stay resident"
  forall j: flight_index_t do
    j < flight_count
    -> forall r: row_t do
         (r >= flight[j].first & r <= flight[j].last) -> resident(r)
       end
  end;

invariant "resident rows have been fetched"
  phase = Ending | isundefined(resident_end) | resident_end <= next_row;

invariant "top never moves up within a strip"
  forall v: out_row_t do
    (v > 0 & v < records) -> top[v] >= top[v - 1]
  end;

liveness "every strip ends"
  phase = Ending & strip = STRIPS - 1;
