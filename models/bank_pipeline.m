-- ==============================================================================
-- bank_pipeline.m
-- Accumulator bank pipeline, one clock edge a rule
-- ==============================================================================

const
  -- 0 is the bank as specified, 1 to 3 are faults that the checks must catch
  VARIANT  : 0;
  ENTRIES  : 2;
  WORDS    : 4;
  ROWS     : 4;
  CONTRIBS : 7;
  CAP      : 2;
  MAXSUM   : 3;

type
  word_t    : 0..WORDS - 1;
  sum_t     : 0..MAXSUM;
  phase_t   : 0..2;
  slot_t    : 0..ENTRIES - 1;
  fill_t    : 0..ENTRIES;
  rows_t    : 0..ROWS;
  retires_t : 0..2 * ROWS;
  issued_t  : 0..CONTRIBS;

  entry_t : record
    addr : word_t;
    data : sum_t;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  phase         : phase_t;
  mem           : array [word_t] of sum_t;

  -- write-combining buffer, oldest entry first
  fill          : fill_t;
  buffer        : array [slot_t] of entry_t;

  -- eviction register and its SRAM write
  evict_valid   : boolean;
  evict         : entry_t;
  evict_write   : boolean;

  -- contribution between its SRAM read and the add
  read_valid    : boolean;
  read_addr     : word_t;
  read_data     : sum_t;

  -- retire between its SRAM read and the result
  retire_valid  : boolean;
  retire_addr   : word_t;
  retire_data   : sum_t;
  retire_expect : sum_t;

  clear_valid   : boolean;
  clear_addr    : word_t;

  -- splat and normalizer
  opened        : rows_t;
  closed        : rows_t;
  retired       : retires_t;
  finished      : retires_t;
  issued        : issued_t;
  ghost         : array [word_t] of sum_t;

-- ------------------------------------------------------------------------------
-- Tables
-- ------------------------------------------------------------------------------

-- Row r holds window slot r mod 2, and each slot has one word on each macro.
function macro(w : word_t) : 0..1;
begin
  return w % 2;
end;

function row_slot(w : word_t) : 0..1;
begin
  return w / 2;
end;

function word_open(w : word_t) : boolean;
begin
  for r : 0..ROWS - 1 do
    if r >= closed & r < opened & r % 2 = row_slot(w) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Retire order: rows in order, macro 0 then macro 1 within a row
function retire_word(k : 0..2 * ROWS - 1) : word_t;
begin
  return 2 * ((k / 2) % 2) + k % 2;
end;

function capped_add(base : sum_t) : sum_t;
begin
  if base > CAP then
    return base;
  else
    return base + 1;
  endif;
end;

function buffer_find(w : word_t) : fill_t;
begin
  for i : slot_t do
    if i < fill & buffer[i].addr = w then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

procedure buffer_remove(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < fill then
      buffer[j] := buffer[j + 1];
    endif;
  endfor;
  fill := fill - 1;
  undefine buffer[fill];
end;

procedure evict_drop();
begin
  evict_valid := false;
  undefine evict;
end;

-- ------------------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  for w : word_t do
    mem[w] := 0;
    ghost[w] := 0;
  endfor;
  fill := 0;
  undefine buffer;
  evict_valid := false;
  undefine evict;
  evict_write := false;
  read_valid := false;
  undefine read_addr;
  undefine read_data;
  retire_valid := false;
  undefine retire_addr;
  undefine retire_data;
  undefine retire_expect;
  clear_valid := false;
  undefine clear_addr;
  opened := 0;
  closed := 0;
  retired := 0;
  finished := 0;
  issued := 0;
end;

-- ------------------------------------------------------------------------------
-- Rows
-- ------------------------------------------------------------------------------

-- A row opens once the previous row of its slot has given its last retire
-- result. The real gap is at least one input line, so this is the tightest
-- case that the bank has to cover.
rule "open row"
  opened < ROWS & (opened < 2 | finished >= 2 * opened - 2)
==>
  opened := opened + 1;
endrule;

rule "close row"
  closed < opened
==>
  closed := closed + 1;
endrule;

-- ------------------------------------------------------------------------------
-- Phase 0: contribution read
-- ------------------------------------------------------------------------------

-- target = WORDS is a frame without a contribution for this bank
ruleset target : 0..WORDS do
  rule "phase 0"
    phase = 0 & (target = WORDS | (issued < CONTRIBS & word_open(target)))
  ==>
  begin
    assert !read_valid "contribution stage busy";

    if target < WORDS then
      read_valid := true;
      read_addr := target;
      read_data := mem[target];
      issued := issued + 1;
      if ghost[target] <= CAP then
        ghost[target] := ghost[target] + 1;
      endif;
    endif;

    phase := 1;
  endrule;
endruleset;

-- ------------------------------------------------------------------------------
-- Phase 1: retire result, eviction write
-- ------------------------------------------------------------------------------

rule "phase 1"
  phase = 1
==>
  var hit : fill_t;
  var value : sum_t;
  var evict_hit : boolean;
begin
  -- retire compare, against the registers as they stood before this edge
  if retire_valid then
    hit := buffer_find(retire_addr);
    evict_hit := evict_valid & evict.addr = retire_addr;
    if hit < ENTRIES then
      value := buffer[hit].data;
    elsif evict_hit then
      value := evict.data;
    else
      value := retire_data;
    endif;
    assert retire_addr = retire_word(finished) "retire out of order";
    assert value = retire_expect "retire returned a wrong sum";
  endif;

  if evict_write then
    mem[evict.addr] := evict.data;
    evict_write := false;
    -- VARIANT 1 takes the register out of the compare once written
    if VARIANT = 1 then
      evict_drop();
    endif;
  endif;

  if retire_valid then
    if hit < ENTRIES then
      buffer_remove(hit);
    endif;
    -- the matching eviction register goes too, except in VARIANT 3
    if evict_hit & VARIANT != 3 then
      evict_drop();
    endif;
    finished := finished + 1;
    retire_valid := false;
    undefine retire_addr;
    undefine retire_data;
    undefine retire_expect;
  endif;

  phase := 2;
end;

-- ------------------------------------------------------------------------------
-- Phase 2: contribution add, clear write, retire read
-- ------------------------------------------------------------------------------

ruleset retire : boolean do
  rule "phase 2"
    phase = 2 & (!retire | (retired < 2 * ROWS & retired / 2 < closed))
  ==>
    var hit : fill_t;
    var base : sum_t;
    var addr : word_t;
  begin
    -- compare and add
    if read_valid then
      hit := buffer_find(read_addr);
      if hit < ENTRIES then
        buffer[hit].data := capped_add(buffer[hit].data);
      else
        if evict_valid & evict.addr = read_addr then
          base := evict.data;
        else
          base := read_data;
        endif;
        if fill = ENTRIES then
          assert !evict_write "eviction register replaced before its write";
          evict_valid := true;
          evict := buffer[0];
          evict_write := true;
          buffer_remove(0);
        endif;
        buffer[fill].addr := read_addr;
        buffer[fill].data := capped_add(base);
        fill := fill + 1;
      endif;
      read_valid := false;
      undefine read_addr;
      undefine read_data;
    endif;

    -- clear of the previous retired word, held for a retire read in VARIANT 2
    if retire then
      addr := retire_word(retired);
    endif;
    if clear_valid & (VARIANT != 2 | retire) then
      if retire then
        assert macro(clear_addr) != macro(addr) "clear and retire read on one macro";
      endif;
      mem[clear_addr] := 0;
      clear_valid := false;
      undefine clear_addr;
    endif;

    -- retire read
    if retire then
      assert !retire_valid "retire stage busy";
      retire_valid := true;
      retire_addr := addr;
      retire_data := mem[addr];
      retire_expect := ghost[addr];
      ghost[addr] := 0;
      clear_valid := true;
      clear_addr := addr;
      retired := retired + 1;
    endif;

    phase := 0;
  endrule;
endruleset;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

-- After the last retire the bank must be as the clear sweep leaves it,
-- because the next frame reuses every word without another sweep.
invariant "bank empty after the last retire"
  (finished = 2 * ROWS & !clear_valid & !read_valid)
    -> (fill = 0 & !evict_valid & !evict_write
        & forall w : word_t do mem[w] = 0 endforall);

liveness "every row retired"
  finished = 2 * ROWS & !clear_valid;
