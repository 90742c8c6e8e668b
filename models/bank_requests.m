-- ==============================================================================
-- bank_requests.m
-- Accumulator bank requests and SRAM commands as messages
-- ==============================================================================

const
  -- 0 is the bank as specified, 1 to 3 are faults that the checks must catch
  VARIANT   : 0;
  ENTRIES   : 2;
  WORDS     : 4;
  ROWS      : 4;
  CONTRIBS  : 6;
  CAP       : 2;
  MAXSUM    : 3;
  PORT_SIZE : 2;
  CMD_SIZE  : 4;
  RSP_SIZE  : 2;

type
  word_t    : 0..WORDS - 1;
  sum_t     : 0..MAXSUM;
  slot_t    : 0..ENTRIES - 1;
  fill_t    : 0..ENTRIES;
  rows_t    : 0..ROWS;
  retires_t : 0..2 * ROWS;
  issued_t  : 0..CONTRIBS;

  kind_t : enum { CONTRIB, RETIRE, READ_CONTRIB, READ_RETIRE,
                  WRITE_EVICT, WRITE_CLEAR, DATA_CONTRIB, DATA_RETIRE };

  -- LIVE words take contributions. A retired word stays CLEARING until its
  -- clear is sent, CLEAR_SENT until the SRAM has written it.
  word_state_t : enum { LIVE, RETIRING, CLEARING, CLEAR_SENT };

  message_t : record
    kind : kind_t;
    addr : word_t;
    data : sum_t;
  end;

  entry_t : record
    addr : word_t;
    data : sum_t;
  end;

  port_t : record
    count : 0..PORT_SIZE;
    items : array [0..PORT_SIZE - 1] of message_t;
  end;

  cmd_t : record
    count : 0..CMD_SIZE;
    items : array [0..CMD_SIZE - 1] of message_t;
  end;

  rsp_t : record
    count : 0..RSP_SIZE;
    items : array [0..RSP_SIZE - 1] of message_t;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  -- splat and normalizer to the bank, in frame order
  port          : port_t;
  -- bank to SRAM in slot order, and read data back
  cmd           : cmd_t;
  rsp           : rsp_t;

  mem           : array [word_t] of sum_t;
  word_state    : array [word_t] of word_state_t;

  fill          : fill_t;
  buffer        : array [slot_t] of entry_t;
  evict_valid   : boolean;
  evict         : entry_t;
  write_wait    : boolean;
  write_entry   : entry_t;

  contrib_busy  : boolean;
  retire_busy   : boolean;
  retire_expect : sum_t;
  clear_wait    : boolean;
  clear_addr    : word_t;

  opened        : rows_t;
  closed        : rows_t;
  retired       : retires_t;
  finished      : retires_t;
  issued        : issued_t;
  ghost         : array [word_t] of sum_t;

-- ------------------------------------------------------------------------------
-- Tables
-- ------------------------------------------------------------------------------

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

function writes_in_flight() : boolean;
begin
  for i : 0..CMD_SIZE - 1 do
    if i < cmd.count & cmd.items[i].kind = WRITE_EVICT then
      return true;
    endif;
  endfor;
  return false;
end;

-- ------------------------------------------------------------------------------
-- Channels
-- ------------------------------------------------------------------------------

procedure port_push(kind : kind_t; addr : word_t);
begin
  assert port.count < PORT_SIZE "port overflow";
  port.items[port.count].kind := kind;
  port.items[port.count].addr := addr;
  port.count := port.count + 1;
end;

procedure port_pop();
begin
  for i : 0..PORT_SIZE - 2 do
    if i + 1 < port.count then
      port.items[i] := port.items[i + 1];
    endif;
  endfor;
  port.count := port.count - 1;
  undefine port.items[port.count];
end;

procedure cmd_push(kind : kind_t; addr : word_t; data : sum_t);
begin
  assert cmd.count < CMD_SIZE "command queue overflow";
  cmd.items[cmd.count].kind := kind;
  cmd.items[cmd.count].addr := addr;
  if kind = WRITE_EVICT then
    cmd.items[cmd.count].data := data;
  endif;
  cmd.count := cmd.count + 1;
end;

procedure cmd_pop();
begin
  for i : 0..CMD_SIZE - 2 do
    if i + 1 < cmd.count then
      cmd.items[i] := cmd.items[i + 1];
    endif;
  endfor;
  cmd.count := cmd.count - 1;
  undefine cmd.items[cmd.count];
end;

procedure rsp_push(kind : kind_t; addr : word_t; data : sum_t);
begin
  assert rsp.count < RSP_SIZE "read data overflow";
  rsp.items[rsp.count].kind := kind;
  rsp.items[rsp.count].addr := addr;
  rsp.items[rsp.count].data := data;
  rsp.count := rsp.count + 1;
end;

procedure rsp_pop();
begin
  for i : 0..RSP_SIZE - 2 do
    if i + 1 < rsp.count then
      rsp.items[i] := rsp.items[i + 1];
    endif;
  endfor;
  rsp.count := rsp.count - 1;
  undefine rsp.items[rsp.count];
end;

procedure send_clear();
begin
  assert word_state[clear_addr] = CLEARING "clear of a word that is not retired";
  cmd_push(WRITE_CLEAR, clear_addr, 0);
  word_state[clear_addr] := CLEAR_SENT;
  clear_wait := false;
  undefine clear_addr;
end;

-- ------------------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  port.count := 0;
  undefine port.items;
  cmd.count := 0;
  undefine cmd.items;
  rsp.count := 0;
  undefine rsp.items;
  for w : word_t do
    mem[w] := 0;
    word_state[w] := LIVE;
    ghost[w] := 0;
  endfor;
  fill := 0;
  undefine buffer;
  evict_valid := false;
  undefine evict;
  write_wait := false;
  undefine write_entry;
  contrib_busy := false;
  retire_busy := false;
  undefine retire_expect;
  clear_wait := false;
  undefine clear_addr;
  opened := 0;
  closed := 0;
  retired := 0;
  finished := 0;
  issued := 0;
end;

-- ------------------------------------------------------------------------------
-- Splat and normalizer
-- ------------------------------------------------------------------------------

-- A row opens once the previous row of its slot has its last retire result,
-- without waiting for the clear.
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

ruleset w : word_t do
  rule "send contribution"
    issued < CONTRIBS & word_open(w) & port.count < PORT_SIZE
  ==>
    port_push(CONTRIB, w);
    issued := issued + 1;
  endrule;
endruleset;

rule "send retire"
  retired < 2 * ROWS & retired / 2 < closed & port.count < PORT_SIZE
==>
  port_push(RETIRE, retire_word(retired));
  retired := retired + 1;
endrule;

-- ------------------------------------------------------------------------------
-- Bank requests
-- ------------------------------------------------------------------------------

-- One contribution and one retire at a time, taken in frame order. A pending
-- clear goes out before the next request, or in VARIANT 2 with the next
-- retire read. A waiting eviction write goes out before a retire read, as
-- phase 1 comes before phase 2, but a contribution read may pass it.
rule "take request"
  port.count > 0
  & cmd.count + 2 <= CMD_SIZE
  & (VARIANT = 2 | !clear_wait)
  & (port.items[0].kind = CONTRIB -> !contrib_busy)
  & (port.items[0].kind = RETIRE -> (!retire_busy & !write_wait))
==>
  var addr : word_t;
begin
  addr := port.items[0].addr;

  switch port.items[0].kind
  case CONTRIB:
    switch word_state[addr]
    case LIVE, CLEAR_SENT:
      cmd_push(READ_CONTRIB, addr, 0);
      contrib_busy := true;
      if ghost[addr] <= CAP then
        ghost[addr] := ghost[addr] + 1;
      endif;
    else
      error "contribution to a word that is being retired";
    endswitch;

  case RETIRE:
    switch word_state[addr]
    case LIVE:
      if clear_wait then
        send_clear();
      endif;
      cmd_push(READ_RETIRE, addr, 0);
      word_state[addr] := RETIRING;
      retire_busy := true;
      retire_expect := ghost[addr];
      ghost[addr] := 0;
    else
      error "retire of a word that is not live";
    endswitch;

  else
    error "unexpected request";
  endswitch;

  port_pop();
end;

rule "send eviction write"
  write_wait & cmd.count < CMD_SIZE
==>
  cmd_push(WRITE_EVICT, write_entry.addr, write_entry.data);
  write_wait := false;
  undefine write_entry;
endrule;

-- The eviction write of phase 1 always precedes the clear of phase 2.
rule "send clear"
  VARIANT != 2 & clear_wait & !write_wait & cmd.count < CMD_SIZE
==>
  send_clear();
endrule;

-- ------------------------------------------------------------------------------
-- SRAM
-- ------------------------------------------------------------------------------

rule "SRAM"
  cmd.count > 0
  & (rsp.count < RSP_SIZE
     | cmd.items[0].kind = WRITE_EVICT | cmd.items[0].kind = WRITE_CLEAR)
==>
  var addr : word_t;
begin
  addr := cmd.items[0].addr;

  switch cmd.items[0].kind
  case READ_CONTRIB:
    rsp_push(DATA_CONTRIB, addr, mem[addr]);
  case READ_RETIRE:
    rsp_push(DATA_RETIRE, addr, mem[addr]);
  case WRITE_EVICT:
    mem[addr] := cmd.items[0].data;
    -- VARIANT 1 takes the register out of the compare once written
    if VARIANT = 1 then
      evict_drop();
    endif;
  case WRITE_CLEAR:
    switch word_state[addr]
    case CLEAR_SENT:
      mem[addr] := 0;
      word_state[addr] := LIVE;
    else
      error "clear of a word that is not retired";
    endswitch;
  else
    error "unexpected SRAM command";
  endswitch;

  cmd_pop();
end;

-- ------------------------------------------------------------------------------
-- Bank compare
-- ------------------------------------------------------------------------------

-- A contribution compare waits for the previous eviction write to land,
-- which the slot schedule gives for free (write at t+5, next add at t+6).
rule "read data"
  rsp.count > 0
  & (rsp.items[0].kind = DATA_CONTRIB -> (!write_wait & !writes_in_flight()))
==>
  var addr : word_t;
  var hit : fill_t;
  var base : sum_t;
  var value : sum_t;
  var evict_hit : boolean;
begin
  addr := rsp.items[0].addr;
  hit := buffer_find(addr);
  evict_hit := evict_valid & evict.addr = addr;
  if hit < ENTRIES then
    base := buffer[hit].data;
  elsif evict_hit then
    base := evict.data;
  else
    base := rsp.items[0].data;
  endif;

  switch rsp.items[0].kind
  case DATA_CONTRIB:
    switch word_state[addr]
    case LIVE, RETIRING:
      if hit < ENTRIES then
        buffer[hit].data := capped_add(base);
      else
        if fill = ENTRIES then
          switch word_state[buffer[0].addr]
          case LIVE, RETIRING:
          else
            error "eviction of a retired word";
          endswitch;
          evict_valid := true;
          evict := buffer[0];
          write_wait := true;
          write_entry := buffer[0];
          buffer_remove(0);
        endif;
        buffer[fill].addr := addr;
        buffer[fill].data := capped_add(base);
        fill := fill + 1;
      endif;
      contrib_busy := false;
    else
      error "contribution data for a word that is being retired";
    endswitch;

  case DATA_RETIRE:
    switch word_state[addr]
    case RETIRING:
      assert addr = retire_word(finished) "retire out of order";
      value := base;
      assert value = retire_expect "retire returned a wrong sum";
      if hit < ENTRIES then
        buffer_remove(hit);
      endif;
      -- the matching eviction register goes too, except in VARIANT 3
      if evict_hit & VARIANT != 3 then
        evict_drop();
      endif;
      word_state[addr] := CLEARING;
      clear_wait := true;
      clear_addr := addr;
      retire_busy := false;
      undefine retire_expect;
      finished := finished + 1;
    else
      error "retire data for a word that is not retiring";
    endswitch;

  else
    error "unexpected read data";
  endswitch;

  rsp_pop();
end;

-- ------------------------------------------------------------------------------
-- End of frame and properties
-- ------------------------------------------------------------------------------

rule "frame done"
  finished = 2 * ROWS & !clear_wait & cmd.count = 0
==>
  -- the bank idles until the next frame
endrule;

invariant "bank empty after the last retire"
  (finished = 2 * ROWS & !clear_wait & cmd.count = 0 & port.count = 0)
    -> (fill = 0 & !evict_valid & !write_wait & !contrib_busy
        & forall w : word_t do mem[w] = 0 endforall);

liveness "every row retired"
  finished = 2 * ROWS & !clear_wait & cmd.count = 0;
