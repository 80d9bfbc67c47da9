-- Bank grant: window reads, per-column-bank fill queues and the replay buffer, cycle by cycle

-- Scaled sizes
const
  ROW_BANKS: 2;
  COLUMN_BANKS: 4;
  QUEUE_DEPTH: 2;
  REPLAY_DEPTH: 4;
  OUT_DEPTH: 4;
  SAMPLES: 7;
  WORDS: 8;
  FULL_WAIT_LIMIT: 1;
  STALL_LIMIT: 3;

  -- With FULL_QUEUE_FIRST false a full queue is presented only when the
  -- previous cycle's reads left its column bank idle, as the head rule alone
  -- gives.
  FULL_QUEUE_FIRST: true;

type
  row_bank_t: 0..ROW_BANKS - 1;
  column_bank_t: 0..COLUMN_BANKS - 1;
  sample_t: 0..SAMPLES - 1;
  word_id_t: 0..WORDS - 1;
  replay_index_t: 0..REPLAY_DEPTH - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  full_wait_t: 0..FULL_WAIT_LIMIT;
  stall_wait_t: 0..STALL_LIMIT;

  entry_t: record
    sample: sample_t;
    pair: column_bank_t;
    granted: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    word: array [queue_index_t] of word_id_t;
  end;

var
  -- replay buffer, oldest first; entries before present are granted
  replay_count: 0..REPLAY_DEPTH;
  replay: array [replay_index_t] of entry_t;
  present: 0..REPLAY_DEPTH;
  squash: boolean;
  rewind: replay_index_t;
  offered: 0..SAMPLES;

  -- macro read and tap select stages
  read_valid: boolean;
  read_sample: sample_t;
  select_valid: boolean;
  select_sample: sample_t;

  -- resampler input buffer
  out_count: 0..OUT_DEPTH;
  delivered: 0..SAMPLES;

  -- fill queues and head register
  queue: array [column_bank_t] of queue_t;
  arrived: 0..WORDS;
  written: array [word_id_t] of boolean;
  head_valid: boolean;
  head_word: word_id_t;
  head_force: boolean;

  -- progress counters
  full_wait: full_wait_t;
  stall_wait: stall_wait_t;

function column_of(w: word_id_t): column_bank_t;
begin
  return w % COLUMN_BANKS;
end;

function row_of(w: word_id_t): row_bank_t;
begin
  return (w / COLUMN_BANKS) % ROW_BANKS;
end;

function in_pair(c: column_bank_t; pair: column_bank_t): boolean;
begin
  return c = pair | c = (pair + 1) % COLUMN_BANKS;
end;

function granted_count(): 0..REPLAY_DEPTH;
var n: 0..REPLAY_DEPTH;
begin
  n := 0;
  for k: replay_index_t do
    if k < replay_count then
      if replay[k].granted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pending(): boolean;
begin
  return replay_count > 0
       | exists c: column_bank_t do queue[c].count > 0 end;
end;

procedure reset_state();
begin
  replay_count := 0;
  undefine replay;
  present := 0;
  squash := false;
  undefine rewind;
  offered := 0;
  read_valid := false;
  undefine read_sample;
  select_valid := false;
  undefine select_sample;
  out_count := 0;
  delivered := 0;
  for c: column_bank_t do
    queue[c].count := 0;
    undefine queue[c].word;
  end;
  arrived := 0;
  for w: word_id_t do
    written[w] := false;
  end;
  head_valid := false;
  undefine head_word;
  undefine head_force;
  full_wait := 0;
  stall_wait := 0;
end;

startstate "reset"
begin
  reset_state();
end;

-- One core cycle. The parameters are what the neighbours do in it: a new
-- sample from the window address stage and its column pair, a fill word from
-- the repack, and the resampler taking a sample from its buffer.
ruleset offer: boolean; pair: column_bank_t; beat: boolean; take: boolean do
  rule "cycle"
    !(offered = SAMPLES & delivered = SAMPLES & arrived = WORDS & !pending())
  ==>
  var
    presenting: boolean;
    reading: boolean;
    collide: boolean;
    read_granted: boolean;
    write_granted: boolean;
    refused: boolean;
    p: replay_index_t;
    p_pair: column_bank_t;
    c: column_bank_t;
    accesses: 0..3;
    removed: 0..1;
    next_present: 0..REPLAY_DEPTH;
    full_at_start: boolean;
    full_written: boolean;
    any_full: boolean;
    best_valid: boolean;
    best: word_id_t;
    best_force: boolean;
    room: 0..REPLAY_DEPTH;
    w: word_id_t;
  begin
    -- replay buffer presents the oldest sample not yet granted
    presenting := present < replay_count & granted_count() + out_count < OUT_DEPTH;
    reading := presenting & !squash;
    if presenting then
      p := present;
      p_pair := replay[p].pair;
    end;

    -- grant
    collide := false;
    if reading & head_valid then
      collide := in_pair(column_of(head_word), p_pair);
    end;
    read_granted := reading & !(head_valid & collide & head_force);
    write_granted := head_valid & (!reading | !collide | head_force);
    refused := reading & !read_granted;

    -- one access per macro
    for r: row_bank_t do
      for m: column_bank_t do
        accesses := 0;
        if read_granted & in_pair(m, p_pair) then
          accesses := accesses + 1;
        end;
        if write_granted & row_of(head_word) = r & column_of(head_word) = m then
          accesses := accesses + 1;
        end;
        if accesses > 1 then
          error "two accesses to one macro in a cycle";
        end;
      end;
    end;

    if head_valid & head_force & !write_granted then
      error "forced fill head not written";
    end;

    full_at_start := exists m: column_bank_t do queue[m].count = QUEUE_DEPTH end;
    full_written := false;
    if write_granted then
      full_written := queue[column_of(head_word)].count = QUEUE_DEPTH;
    end;

    -- fill write
    if write_granted then
      c := column_of(head_word);
      if queue[c].count = 0 then
        error "fill head written from an empty queue";
      end;
      if queue[c].word[0] != head_word then
        error "fill head is not its queue's oldest word";
      end;
      if written[head_word] then
        error "fill word written twice";
      end;
      written[head_word] := true;
      queue[c].count := queue[c].count - 1;
      for k: queue_index_t do
        if k < queue[c].count then
          queue[c].word[k] := queue[c].word[k + 1];
        else
          undefine queue[c].word[k];
        end;
      end;
    end;

    -- resampler takes from its buffer
    if take & out_count > 0 then
      out_count := out_count - 1;
    end;

    -- tap select hands its sample to the resampler
    removed := 0;
    if select_valid then
      if out_count = OUT_DEPTH then
        error "resampler buffer overflow";
      end;
      if select_sample != delivered then
        error "sample delivered out of order";
      end;
      if replay_count = 0 then
        error "delivered sample missing from the replay buffer";
      end;
      if replay[0].sample != select_sample | !replay[0].granted then
        error "replay buffer out of step with the pipeline";
      end;
      out_count := out_count + 1;
      delivered := delivered + 1;
      removed := 1;
    end;

    -- pipeline
    select_valid := read_valid;
    if read_valid then
      select_sample := read_sample;
    else
      undefine select_sample;
    end;
    read_valid := read_granted;
    if read_granted then
      read_sample := replay[p].sample;
      replay[p].granted := true;
    else
      undefine read_sample;
    end;

    -- replay pointer: a refusal is registered, so the next cycle's sample is
    -- squashed and the pointer rewinds to the refused sample
    if squash then
      next_present := rewind;
    elsif presenting then
      next_present := present + 1;
    else
      next_present := present;
    end;
    squash := refused;
    if refused then
      rewind := p - removed;
    else
      undefine rewind;
    end;
    present := next_present - removed;

    -- replay buffer pops the delivered sample and takes a new one
    room := REPLAY_DEPTH - replay_count;
    if removed = 1 then
      replay_count := replay_count - 1;
      for k: replay_index_t do
        if k < replay_count then
          replay[k] := replay[k + 1];
        else
          undefine replay[k];
        end;
      end;
    end;
    if offer & offered < SAMPLES & room > 0 then
      replay[replay_count].sample := offered;
      replay[replay_count].pair := pair;
      replay[replay_count].granted := false;
      replay_count := replay_count + 1;
      offered := offered + 1;
    end;

    -- fill word into its column bank queue
    if beat & arrived < WORDS then
      w := arrived;
      c := column_of(w);
      if queue[c].count < QUEUE_DEPTH then
        queue[c].word[queue[c].count] := w;
        queue[c].count := queue[c].count + 1;
        arrived := arrived + 1;
      end;
    end;

    -- next head, from the column banks that this cycle's reads left idle
    any_full := false;
    for m: column_bank_t do
      if queue[m].count = QUEUE_DEPTH then
        any_full := true;
      end;
    end;
    best_valid := false;
    for m: column_bank_t do
      if queue[m].count > 0
         & (FULL_QUEUE_FIRST & any_full
              -> queue[m].count = QUEUE_DEPTH)
         & (!(FULL_QUEUE_FIRST & any_full)
              -> !(read_granted & in_pair(m, p_pair))) then
        if !best_valid then
          best_valid := true;
          best := queue[m].word[0];
        elsif queue[m].word[0] < best then
          best := queue[m].word[0];
        end;
      end;
    end;
    head_valid := best_valid;
    if best_valid then
      head_word := best;
      head_force := queue[column_of(best)].count = QUEUE_DEPTH;
    else
      undefine head_word;
      undefine head_force;
    end;

    -- a full queue must be written soon, whatever the reads do
    if full_at_start & !full_written then
      if full_wait = FULL_WAIT_LIMIT then
        error "full fill queue not written";
      end;
      full_wait := full_wait + 1;
    else
      full_wait := 0;
    end;

    -- no cycle without progress while work waits and the resampler has room
    if (read_granted | write_granted | select_valid)
       | !(present < replay_count | exists m: column_bank_t do queue[m].count > 0 end)
       | (granted_count() + out_count >= OUT_DEPTH
          & !exists m: column_bank_t do queue[m].count > 0 end) then
      stall_wait := 0;
    else
      if stall_wait = STALL_LIMIT then
        error "no progress with work waiting";
      end;
      stall_wait := stall_wait + 1;
    end;
  end;
end;

-- Every sample delivered and every word written: start again
rule "restart"
  offered = SAMPLES & delivered = SAMPLES & arrived = WORDS & !pending()
==>
begin
  for w: word_id_t do
    if !written[w] then
      error "fill word lost";
    end;
  end;
  reset_state();
end;

invariant "replay buffer holds consecutive samples"
  forall k: replay_index_t do
    k < replay_count -> replay[k].sample = delivered + k
  end;

invariant "granted samples lead the replay buffer"
  forall k: replay_index_t do
    k < replay_count
    -> replay[k].granted = ((squash -> k < rewind) & (!squash -> k < present))
  end;

liveness "every sample delivered and every word written"
  offered = SAMPLES & delivered = SAMPLES & arrived = WORDS & !pending();
