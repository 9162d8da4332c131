-- Depth pipeline of the shadow-map unit, cycle by cycle, on a tiny tile

const
  -- 0 as designed, 1 forwarding write bits load only on writes,
  -- 2 no D4 forwarding entry, 3 forwarding matches the word index but not the slot,
  -- 4 the D4 entry takes priority over the D3 entry, 5 no resolve share,
  -- 6 a clear flag drops when its write leaves D4, 7 the clear flag is read at acceptance
  VARIANT: 0;

  WORDS: 1;
  SHARE: 2;
  CLEAR_DEPTH: 1;
  BUFFER: 1;
  LANE_CODES: (CLEAR_DEPTH + 1) * (CLEAR_DEPTH + 1);

type
  slot_t: 0..1;
  bank_t: 0..1;
  word_t: 0..WORDS-1;
  texel_t: 0..1;
  depth_t: 0..2;
  -- a lane is uncovered (0) or carries depth value-1; a depth equal to the clear depth
  -- never passes, so the offers stop one below it
  lane_t: 0..CLEAR_DEPTH;

  data_t: array [texel_t] of depth_t;

  quad_t: record
    slot: slot_t;
    word: word_t;
    texel: texel_t;
    lane: array [bank_t] of lane_t;
    last: boolean;
    pass: array [bank_t] of boolean;
    -- clear flag as read in D1, or at acceptance in variant 7
    flag: boolean;
  end;

  entry_t: record
    slot: slot_t;
    word: word_t;
    write: array [bank_t] of boolean;
    data: array [bank_t] of data_t;
  end;

var
  banks: array [slot_t] of array [bank_t] of array [word_t] of data_t;
  flags: array [slot_t] of array [word_t] of boolean;
  busy: array [slot_t] of boolean;
  tile_open: boolean;
  next_slot: slot_t;

  -- reference, updated in acceptance order
  expected: array [slot_t] of array [bank_t] of array [word_t] of data_t;

  d1_valid: boolean;
  d1: quad_t;
  d2_valid: boolean;
  d2: quad_t;
  -- D2 read data is the bank word as it is now, unless the word was written at the edge
  -- that latched it
  d2_undefined: array [bank_t] of boolean;
  d3_valid: boolean;
  d3_slot: slot_t;
  d3: entry_t;
  d4_valid: boolean;
  d4_slot: slot_t;
  d4: entry_t;

  -- closed tiles waiting for their resolve, oldest first
  waiting: 0..2;
  resolve_active: boolean;
  resolve_slot: slot_t;
  resolve_word: word_t;
  buffered: 0..BUFFER;
  share_count: 0..SHARE-1;
  starved: 0..SHARE+1;

function in_flight(s: slot_t): boolean;
begin
  return (d1_valid & d1.slot = s) | (d2_valid & d2.slot = s)
       | (d3_valid & d3_slot = s) | (d4_valid & d4_slot = s);
end;

function resolve_wants(): boolean;
begin
  return resolve_active & buffered < BUFFER;
end;

function entry_hits(e: entry_t; s: slot_t; w: word_t; b: bank_t): boolean;
begin
  if VARIANT = 3 then
    return e.write[b] & e.word = w;
  else
    return e.write[b] & e.slot = s & e.word = w;
  endif;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  for b: bank_t do e.write[b] := false; endfor;
end;

-- Data behind a clear write bit is never used, so it is dropped to keep the state space
-- small. The RTL keeps it in its registers.
procedure drop_idle(var e: entry_t);
begin
  for b: bank_t do
    if !e.write[b] then
      undefine e.data[b];
    endif;
  endfor;
  if !(e.write[0] | e.write[1]) then
    undefine e.slot;
    undefine e.word;
  endif;
end;

startstate "after reset"
begin
  undefine banks;
  undefine flags;
  undefine expected;
  for s: slot_t do busy[s] := false; endfor;
  tile_open := false;
  next_slot := 0;

  d1_valid := false;
  undefine d1;
  d2_valid := false;
  undefine d2;
  undefine d2_undefined;
  d3_valid := false;
  undefine d3_slot;
  clear_entry(d3);
  d4_valid := false;
  undefine d4_slot;
  clear_entry(d4);

  waiting := 0;
  resolve_active := false;
  undefine resolve_slot;
  undefine resolve_word;
  buffered := 0;
  share_count := 0;
  starved := 0;
end;

-- the rasterizer offers a quad (two lanes, texel, last, word) or nothing (offer 0),
-- and the fabric may take a resolve beat
ruleset offer: 0..WORDS*LANE_CODES*4; ready: boolean do
rule "core_clk edge"
  (ready -> buffered > 0)
  & (offer != 0 -> (tile_open | !busy[next_slot])
                   & !(VARIANT != 5 & resolve_wants() & share_count = SHARE - 1)) ==>
var
  q: quad_t;
  accept: boolean;
  slot: slot_t;
  wants: boolean;
  start: boolean;
  resolve_read: boolean;
  reads_bank: boolean;
  written: array [bank_t] of boolean;
  merged: array [bank_t] of data_t;
  any_pass: boolean;
  flagged: boolean;
  stored: depth_t;
  value: depth_t;
  code: 0..WORDS*LANE_CODES*4;
  new_d3: entry_t;
  new_d3_valid: boolean;
  new_d3_slot: slot_t;
  read_undefined: array [bank_t] of boolean;
  read_flag: boolean;
begin
  -- decode the offer
  undefine q;
  if offer != 0 then
    code := offer - 1;
    q.lane[0] := code % (CLEAR_DEPTH + 1);
    q.lane[1] := (code / (CLEAR_DEPTH + 1)) % (CLEAR_DEPTH + 1);
    q.texel := (code / LANE_CODES) % 2;
    q.last := (code / (LANE_CODES * 2)) % 2 = 1;
    q.word := code / (LANE_CODES * 4);
    -- variant 7: the flag as D0 sees it
    if VARIANT = 7 & tile_open then
      q.flag := flags[next_slot][q.word];
    endif;
  endif;

  -- resolve start once the closing quad has left D4, read when the quad in D1 reads neither bank
  start := !resolve_active & waiting > 0 & !in_flight(resolve_slot);
  reads_bank := d1_valid & (d1.lane[0] != 0 | d1.lane[1] != 0);
  wants := resolve_wants();
  resolve_read := wants & !reads_bank;
  if resolve_read then
    for b: bank_t do
      for t: texel_t do
        if flags[resolve_slot][resolve_word] then
          value := CLEAR_DEPTH;
        else
          assert !isundefined(banks[resolve_slot][b][resolve_word][t]) "resolve reads an unwritten texel";
          value := banks[resolve_slot][b][resolve_word][t];
        endif;
        assert value = expected[resolve_slot][b][resolve_word][t] "resolve beat differs from the reference";
      endfor;
    endfor;
  endif;

  -- A closed tile that has drained is checked whole against the reference and replaced
  -- by one canonical tile, which keeps the state space small. A later write into the
  -- slot still shows as a difference at the next check or at the resolve.
  for s: slot_t do
    if busy[s] & !(tile_open & s = next_slot) & !in_flight(s) then
      for w: word_t do
        for b: bank_t do
          for t: texel_t do
            if flags[s][w] then
              value := CLEAR_DEPTH;
            else
              assert !isundefined(banks[s][b][w][t]) "closed tile holds an unwritten texel";
              value := banks[s][b][w][t];
            endif;
            assert value = expected[s][b][w][t] "closed tile differs from the reference";
          endfor;
        endfor;
        flags[s][w] := false;
        for b: bank_t do
          for t: texel_t do
            banks[s][b][w][t] := CLEAR_DEPTH;
            expected[s][b][w][t] := CLEAR_DEPTH;
          endfor;
        endfor;
      endfor;
    endif;
  endfor;

  -- D1 read, latched at the edge where D3 writes
  undefine read_undefined;
  if d1_valid then
    for b: bank_t do
      if d1.lane[b] != 0 then
        read_undefined[b] := d3.write[b] & d3.slot = d1.slot & d3.word = d1.word;
      endif;
    endfor;
  endif;

  -- D1 flag read, before this edge's flag updates
  undefine read_flag;
  if d1_valid then
    if VARIANT = 7 then
      read_flag := d1.flag;
    else
      read_flag := flags[d1.slot][d1.word];
    endif;
  endif;

  -- D2 merge: read or clear, then D4, then D3, then the own texel
  new_d3_valid := d2_valid;
  undefine new_d3_slot;
  clear_entry(new_d3);
  if d2_valid then
    new_d3_slot := d2.slot;
    flagged := d2.flag;
    any_pass := false;
    for b: bank_t do
      written[b] := false;
      if d2.lane[b] != 0 then
        if VARIANT = 4 & entry_hits(d4, d2.slot, d2.word, b) then
          stored := d4.data[b][d2.texel];
        elsif entry_hits(d3, d2.slot, d2.word, b) then
          stored := d3.data[b][d2.texel];
        elsif VARIANT != 2 & entry_hits(d4, d2.slot, d2.word, b) then
          stored := d4.data[b][d2.texel];
        elsif flagged then
          stored := CLEAR_DEPTH;
        else
          assert !d2_undefined[b] "compare uses an undefined read";
          assert !isundefined(banks[d2.slot][b][d2.word][d2.texel]) "compare uses an unwritten texel";
          stored := banks[d2.slot][b][d2.word][d2.texel];
        endif;
        written[b] := d2.lane[b] - 1 < stored;
        assert written[b] = d2.pass[b] "pass differs from the reference";
        any_pass := any_pass | written[b];
      endif;
    endfor;

    -- A flag read as set writes every bank, also behind the first write of the word,
    -- whose entry then holds the whole word
    if any_pass & flagged then
      for b: bank_t do written[b] := true; endfor;
    endif;

    if any_pass then
      new_d3.slot := d2.slot;
      new_d3.word := d2.word;
      for b: bank_t do
        new_d3.write[b] := written[b];
        if written[b] then
          for t: texel_t do
            if VARIANT = 4 & entry_hits(d4, d2.slot, d2.word, b) then
              merged[b][t] := d4.data[b][t];
            elsif entry_hits(d3, d2.slot, d2.word, b) then
              merged[b][t] := d3.data[b][t];
            elsif VARIANT != 2 & entry_hits(d4, d2.slot, d2.word, b) then
              merged[b][t] := d4.data[b][t];
            elsif flagged then
              merged[b][t] := CLEAR_DEPTH;
            else
              assert !d2_undefined[b] "merge uses an undefined read";
              assert !isundefined(banks[d2.slot][b][d2.word][t]) "merge uses an unwritten texel";
              merged[b][t] := banks[d2.slot][b][d2.word][t];
            endif;
          endfor;
          if d2.lane[b] != 0 & d2.pass[b] then
            merged[b][d2.texel] := d2.lane[b] - 1;
          endif;
          new_d3.data[b] := merged[b];
        endif;
      endfor;
    endif;
  endif;

  -- D3 write at this edge, which also drops the word's clear flag
  for b: bank_t do
    if d3.write[b] then
      banks[d3.slot][b][d3.word] := d3.data[b];
    endif;
  endfor;
  if VARIANT != 6 & (d3.write[0] | d3.write[1]) then
    flags[d3.slot][d3.word] := false;
  endif;
  if VARIANT = 6 & (d4.write[0] | d4.write[1]) then
    flags[d4.slot][d4.word] := false;
  endif;

  -- D4 takes the D3 entry
  d4_valid := d3_valid;
  undefine d4_slot;
  if d3_valid then
    d4_slot := d3_slot;
  endif;
  if VARIANT = 1 then
    if d3.write[0] | d3.write[1] then
      d4 := d3;
    endif;
  else
    d4.write := d3.write;
    if d3.write[0] | d3.write[1] then
      d4.slot := d3.slot;
      d4.word := d3.word;
      d4.data := d3.data;
    endif;
  endif;
  drop_idle(d4);

  -- D3 takes the D2 result
  d3_valid := new_d3_valid;
  undefine d3_slot;
  if new_d3_valid then
    d3_slot := new_d3_slot;
  endif;
  if VARIANT = 1 then
    if new_d3.write[0] | new_d3.write[1] then
      d3 := new_d3;
    endif;
  else
    d3.write := new_d3.write;
    if new_d3.write[0] | new_d3.write[1] then
      d3.slot := new_d3.slot;
      d3.word := new_d3.word;
      d3.data := new_d3.data;
    endif;
  endif;
  drop_idle(d3);

  -- D2 takes D1, its read data and its flag
  d2_valid := d1_valid;
  d2 := d1;
  if d1_valid then
    d2.flag := read_flag;
  endif;
  d2_undefined := read_undefined;

  -- the resolve may wait for the read ports at most SHARE cycles
  if wants & !resolve_read then
    starved := starved + 1;
  else
    starved := 0;
  endif;

  -- resolve buffer and slot release, seen by D0 from the next edge on
  if ready & buffered > 0 then
    buffered := buffered - 1;
  endif;
  if start then
    resolve_active := true;
  endif;
  if resolve_read then
    buffered := buffered + 1;
    if resolve_word = WORDS - 1 then
      resolve_active := false;
      busy[resolve_slot] := false;
      undefine banks[resolve_slot];
      undefine expected[resolve_slot];
      undefine flags[resolve_slot];
      waiting := waiting - 1;
      if waiting = 0 then
        undefine resolve_slot;
        undefine resolve_word;
      else
        resolve_slot := 1 - resolve_slot;
        resolve_word := 0;
      endif;
    else
      resolve_word := resolve_word + 1;
    endif;
  endif;

  -- D0: the resolve wins one cycle in every SHARE that it wants, the count holding in between
  if wants then
    if share_count = SHARE - 1 then
      share_count := 0;
    else
      share_count := share_count + 1;
    endif;
  endif;

  accept := offer != 0;
  d1_valid := accept;
  undefine d1;
  if accept then
    if !tile_open then
      if VARIANT = 7 then
        q.flag := true;
      endif;
      tile_open := true;
      busy[next_slot] := true;
      for w: word_t do
        flags[next_slot][w] := true;
        for b: bank_t do
          for t: texel_t do
            expected[next_slot][b][w][t] := CLEAR_DEPTH;
          endfor;
        endfor;
      endfor;
    endif;
    slot := next_slot;
    q.slot := slot;
    for b: bank_t do
      q.pass[b] := q.lane[b] != 0 & q.lane[b] - 1 < expected[slot][b][q.word][q.texel];
      if q.pass[b] then
        expected[slot][b][q.word][q.texel] := q.lane[b] - 1;
      endif;
    endfor;
    d1 := q;
    if q.last then
      tile_open := false;
      next_slot := 1 - next_slot;
      if waiting = 0 then
        resolve_slot := slot;
        resolve_word := 0;
      endif;
      waiting := waiting + 1;
    endif;
  endif;
end;
endruleset;

invariant "resolve starved of read cycles"
  starved <= SHARE;

cover "read latched at the edge its word is written"
  d2_valid & d2.lane[0] != 0 & d2_undefined[0];

cover "flagged word read while a D4 write bit is set"
  d2_valid & d2.flag & (d4.write[0] | d4.write[1]);

cover "flag read as set one behind the first write of its word"
  d2_valid & d2.flag & d3.write[0] & d3.write[1] & d3.slot = d2.slot & d3.word = d2.word;

cover "flag read as set two behind the first write of its word"
  d2_valid & d2.flag & !flags[d2.slot][d2.word];

cover "resolve read while a tile is open"
  waiting > 0 & buffered > 0 & tile_open;

cover "tile closed by a quad that writes"
  d3_valid & !isundefined(d3.slot) & d3.write[0] & waiting > 0 & d3_slot = resolve_slot;

cover "both slots closed and waiting"
  waiting = 2;
