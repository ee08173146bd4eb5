-- CONSTANTS

const
  CLIENT_COUNT: 2;
  ENGINE: 2;                -- requester index of the engine (scrub write-backs)
  REQUESTER_COUNT: 3;
  ADDRESS_COUNT: 2;
  MERGE_ENTRIES: 2;

  -- crossbar variants, AGE_ORDER is the design
  ROUND_ROBIN: 0;
  WAITER: 1;                -- one waiter register per bank
  AGE_ORDER: 2;
  ARBITER: AGE_ORDER;
  CHECK_ORDER: true;        -- no grant passes an older held head
  CHECK_DATA: true;         -- false: all data zero, for the wait check
  CHECK_WAIT: false;
  WAIT_LIMIT: 17;           -- cycles a request may spend as port head, arrival and grant included

  -- merge stream to one bank, client 0 alone
  STREAM: false;
  RATE_MERGES: 1;
  RATE_CYCLES: 3;
  STREAM_PERIODS: 4;

  INPUT_COUNT: 5 * ADDRESS_COUNT + 1;
  CLIENT1_INPUTS: 3 * ADDRESS_COUNT + 1;    -- client 1 reads and writes, no merges
  WINDOW: STREAM_PERIODS * RATE_CYCLES;
  CYCLE_LIMIT: 2 * WINDOW + 8;

-- TYPES

type
  requester_t: 0..REQUESTER_COUNT - 1;
  client_t: 0..CLIENT_COUNT - 1;
  winner_t: 0..REQUESTER_COUNT;           -- REQUESTER_COUNT: no grant
  address_t: 0..ADDRESS_COUNT - 1;
  entry_t: 0..MERGE_ENTRIES - 1;
  input_t: 0..INPUT_COUNT - 1;
  engine_input_t: 0..ADDRESS_COUNT;
  kind_t: enum { READ, WRITE, MERGE };

  request_t: record
    kind: kind_t;
    address: address_t;
    enable: boolean;        -- byte enable of a merge
    data: boolean;
  end;

  operation_t: record
    valid: boolean;
    request: request_t;
    expect: boolean;        -- checker only: read value in grant order
    entry: entry_t;         -- bank merge entry, from B on
  end;

  merge_stage_t: record
    valid: boolean;
    entry: entry_t;
    old: boolean;           -- corrected read data
  end;

-- STATE

var
  -- port heads
  head_valid: array [requester_t] of boolean;
  head: array [requester_t] of request_t;
  watch: requester_t;       -- checker only: the requester whose wait is counted
  wait: 0..WAIT_LIMIT - 1;

  -- crossbar
  older: array [client_t] of array [requester_t] of boolean;   -- row came first, the engine has no row
  held_hazard: array [client_t] of boolean;   -- since the head arrived
  held_entry: array [client_t] of boolean;
  met_merge: array [client_t] of boolean;     -- checker only: a merge to its address was in flight
  last_grant: requester_t;
  next_grant: winner_t;     -- winner() of this state, kept to speed up the guards
  in_flight: array [entry_t] of record valid: boolean; address: address_t; age: 0..3; end;
  waiter: record valid: boolean; requester: requester_t; address: address_t; merge: boolean; end;

  -- bank pipeline
  stage_x: operation_t;     -- bank request register, loaded at the grant edge
  stage_b: operation_t;
  stage_m: merge_stage_t;   -- only merges have work left after the SRAM read
  stage_r: merge_stage_t;
  stage_d: merge_stage_t;
  write_back: record valid: boolean; address: address_t; data: boolean; end;
  bank_entry: array [entry_t] of record valid: boolean; address: address_t; enable: boolean; data: boolean; end;
  sram: array [address_t] of boolean;

  -- memory in grant order
  shadow: array [address_t] of boolean;

  -- merge stream measurement
  cycle: 0..CYCLE_LIMIT;
  stream_address: address_t;
  first_merge: 0..CYCLE_LIMIT;
  merges: 0..CYCLE_LIMIT;

-- INPUT DECODE

function decode(i: input_t): request_t;
var
  request: request_t;
  k: 0..INPUT_COUNT;
begin
  request.enable := false;
  request.data := false;
  if i <= ADDRESS_COUNT then
    request.kind := READ;
    request.address := i - 1;
  elsif i <= 3 * ADDRESS_COUNT then
    k := i - ADDRESS_COUNT - 1;
    request.kind := WRITE;
    request.address := k / 2;
    request.data := k % 2 = 1;
  else
    k := i - 3 * ADDRESS_COUNT - 1;
    request.kind := MERGE;
    request.enable := true;
    request.address := k / 2;
    request.data := k % 2 = 1;
  endif;
  return request;
end;

function input_data(i: input_t): boolean;
var request: request_t;
begin
  if i = 0 then
    return false;
  endif;
  request := decode(i);
  return request.data;
end;

-- CROSSBAR CONDITIONS

function hazard(a: address_t): boolean;
begin
  return exists e: entry_t do in_flight[e].valid & in_flight[e].address = a endexists;
end;

function entries_full(): boolean;
begin
  return forall e: entry_t do in_flight[e].valid endforall;
end;

-- nothing is granted into the write-back slot of a merge granted four edges ago
function reserved(): boolean;
begin
  return exists e: entry_t do in_flight[e].valid & in_flight[e].age = 3 endexists;
end;

function blocked(r: requester_t): boolean;
begin
  return hazard(head[r].address) | (head[r].kind = MERGE & entries_full());
end;

function behind_older(r: requester_t): boolean;
begin
  return exists h: client_t do
    h != r & older[h][r]
    & ((held_hazard[h] & head[h].address = head[r].address)
       | (held_entry[h] & head[r].kind = MERGE))
  endexists;
end;

-- checker only, apart from the crossbar flags
function passes_older_same_address(r: requester_t): boolean;
begin
  return exists h: client_t do
    h != r & older[h][r] & met_merge[h] & head[h].address = head[r].address
  endexists;
end;

function waiter_blocks(r: requester_t): boolean;
begin
  if ARBITER != WAITER | !waiter.valid | waiter.requester = r then
    return false;
  endif;
  return head[r].address = waiter.address
       | (head[r].kind = MERGE & waiter.merge & !hazard(waiter.address));
end;

function grantable(r: requester_t): boolean;
begin
  return head_valid[r] & !reserved() & !blocked(r) & !waiter_blocks(r)
       & (ARBITER != AGE_ORDER | !behind_older(r));
end;

function winner(): winner_t;
var k: requester_t;
begin
  k := last_grant;
  for i: requester_t do
    k := (k + 1) % REQUESTER_COUNT;
    if grantable(k) then
      return k;
    endif;
  endfor;
  return REQUESTER_COUNT;
end;

function head_free(r: requester_t; w: winner_t): boolean;
begin
  return !head_valid[r] | w = r;
end;

function stream_input(): input_t;
begin
  return 3 * ADDRESS_COUNT + 1 + 2 * stream_address;
end;

-- STARTSTATE

ruleset watched: 0..(CHECK_WAIT ? REQUESTER_COUNT - 1 : 0) do
startstate "reset"
begin
  for r: requester_t do
    head_valid[r] := false;
    undefine head[r];
  endfor;
  for h: client_t do
    for r: requester_t do
      older[h][r] := false;
    endfor;
    held_hazard[h] := false;
    held_entry[h] := false;
    met_merge[h] := false;
  endfor;
  watch := watched;
  wait := 0;
  next_grant := REQUESTER_COUNT;

  last_grant := REQUESTER_COUNT - 1;
  for e: entry_t do
    in_flight[e].valid := false;
    undefine in_flight[e].address;
    undefine in_flight[e].age;
    bank_entry[e].valid := false;
    undefine bank_entry[e].address;
    undefine bank_entry[e].enable;
    undefine bank_entry[e].data;
  endfor;
  waiter.valid := false;
  undefine waiter.requester;
  undefine waiter.address;
  undefine waiter.merge;

  stage_x.valid := false;
  undefine stage_x.request;
  undefine stage_x.expect;
  undefine stage_x.entry;
  stage_b := stage_x;
  stage_m.valid := false;
  undefine stage_m.entry;
  undefine stage_m.old;
  stage_r := stage_m;
  stage_d := stage_m;
  write_back.valid := false;
  undefine write_back.address;
  undefine write_back.data;

  for a: address_t do
    sram[a] := false;
    shadow[a] := false;
  endfor;

  cycle := 0;
  stream_address := 0;
  if STREAM then
    undefine first_merge;
    merges := 0;
  else
    undefine first_merge;
    undefine merges;
  endif;
end;
endruleset;

-- CLOCK EDGE

ruleset input0: input_t; input1: input_t; engine_input: engine_input_t do
  rule "clock"
    (!STREAM | (input1 = 0 & engine_input = 0 & cycle < CYCLE_LIMIT
               & input0 = (head_free(0, next_grant) ? stream_input() : 0)))
    & (head_free(0, next_grant) | input0 = 0)
    & input1 < CLIENT1_INPUTS
    & (CHECK_DATA | (!input_data(input0) & !input_data(input1)))
    & (head_free(1, next_grant) | input1 = 0)
    & (head_free(ENGINE, next_grant) | engine_input = 0)
  ==>
  var
    w: winner_t;
    k: requester_t;
    grant: operation_t;
    placed: boolean;
    load: array [requester_t] of boolean;
  begin
    -- X: grant, held flags and waiter capture
    w := next_grant;
    grant.valid := false;
    undefine grant.request;
    undefine grant.expect;
    undefine grant.entry;

    if CHECK_ORDER & w != REQUESTER_COUNT then
      if behind_older(w) then
        error "bounded waiting: a later request passed an older held request";
      endif;
      if passes_older_same_address(w) then
        error "arrival order: a later request passed an older one held on its address";
      endif;
    endif;

    -- The hazard flag is also set in the reserved slot, where nothing is granted
    -- anyway, so that the head keeps its place ahead of later heads to its address.
    for h: client_t do
      if (ARBITER = AGE_ORDER | CHECK_ORDER) & head_valid[h] then
        held_hazard[h] := held_hazard[h] | hazard(head[h].address);
        held_entry[h] := held_entry[h] | (head[h].kind = MERGE & entries_full());
      endif;
      if CHECK_ORDER & head_valid[h] then
        met_merge[h] := met_merge[h] | hazard(head[h].address);
      endif;
    endfor;

    if ARBITER = WAITER & !waiter.valid then
      k := last_grant;
      for i: requester_t do
        k := (k + 1) % REQUESTER_COUNT;
        if !waiter.valid & head_valid[k] & k != w then
          if blocked(k) then
            waiter.valid := true;
            waiter.requester := k;
            waiter.address := head[k].address;
            waiter.merge := head[k].kind = MERGE;
          endif;
        endif;
      endfor;
    endif;

    if w != REQUESTER_COUNT then
      grant.valid := true;
      grant.request := head[w];
      if head[w].kind = READ then
        grant.expect := shadow[head[w].address];
      endif;
      if head[w].kind = WRITE | (head[w].kind = MERGE & head[w].enable) then
        shadow[head[w].address] := head[w].data;
      endif;
      if waiter.valid & waiter.requester = w then
        waiter.valid := false;
        undefine waiter.requester;
        undefine waiter.address;
        undefine waiter.merge;
      endif;
      last_grant := w;
    endif;

    -- in-flight ages, then the new merge
    for e: entry_t do
      if in_flight[e].valid then
        if in_flight[e].age = 3 then
          in_flight[e].valid := false;
          undefine in_flight[e].address;
          undefine in_flight[e].age;
        else
          in_flight[e].age := in_flight[e].age + 1;
        endif;
      endif;
    endfor;
    if grant.valid & grant.request.kind = MERGE then
      placed := false;
      for e: entry_t do
        if !placed & !in_flight[e].valid then
          in_flight[e].valid := true;
          in_flight[e].address := grant.request.address;
          in_flight[e].age := 0;
          placed := true;
        endif;
      endfor;
      assert placed "crossbar granted a merge with no free entry";
    endif;

    -- SRAM slot: the operation leaving B and the write-back register
    if stage_b.valid & write_back.valid then
      error "two SRAM accesses in one slot";
    endif;
    if write_back.valid then
      sram[write_back.address] := write_back.data;
    endif;

    -- write-back register from D, which frees the bank merge entry
    if stage_d.valid then
      write_back.valid := true;
      write_back.address := bank_entry[stage_d.entry].address;
      if bank_entry[stage_d.entry].enable then
        write_back.data := bank_entry[stage_d.entry].data;
      else
        write_back.data := stage_d.old;
      endif;
      bank_entry[stage_d.entry].valid := false;
      undefine bank_entry[stage_d.entry].address;
      undefine bank_entry[stage_d.entry].enable;
      undefine bank_entry[stage_d.entry].data;
    else
      write_back.valid := false;
      undefine write_back.address;
      undefine write_back.data;
    endif;
    stage_d := stage_r;
    stage_r := stage_m;

    -- M: SRAM capture of the operation in B
    stage_m.valid := false;
    undefine stage_m.entry;
    undefine stage_m.old;
    if stage_b.valid then
      switch stage_b.request.kind
      case READ:
        assert sram[stage_b.request.address] = stage_b.expect
          "read did not return the last write in grant order";
      case WRITE:
        sram[stage_b.request.address] := stage_b.request.data;
      case MERGE:
        stage_m.valid := true;
        stage_m.entry := stage_b.entry;
        stage_m.old := sram[stage_b.request.address];
      endswitch;
    endif;

    -- B: bank input register, a merge takes a bank entry here
    stage_b := stage_x;
    if stage_b.valid & stage_b.request.kind = MERGE then
      placed := false;
      for e: entry_t do
        if !placed & !bank_entry[e].valid then
          bank_entry[e].valid := true;
          bank_entry[e].address := stage_b.request.address;
          bank_entry[e].enable := stage_b.request.enable;
          bank_entry[e].data := stage_b.request.data;
          stage_b.entry := e;
          placed := true;
        endif;
      endfor;
      if !placed then
        error "merge entries exceeded";
      endif;
    endif;
    stage_x := grant;

    -- port heads
    if w != REQUESTER_COUNT then
      head_valid[w] := false;
      undefine head[w];
    endif;
    if CHECK_WAIT & head_valid[watch] then
      if wait = WAIT_LIMIT - 1 then
        error "bounded waiting: a request waited too long at the port head";
      endif;
      wait := wait + 1;
    else
      wait := 0;
    endif;

    load[0] := input0 != 0;
    load[1] := input1 != 0;
    load[ENGINE] := engine_input != 0;
    if input0 != 0 then
      head_valid[0] := true;
      head[0] := decode(input0);
    endif;
    if input1 != 0 then
      head_valid[1] := true;
      head[1] := decode(input1);
    endif;
    if engine_input != 0 then
      head_valid[ENGINE] := true;
      head[ENGINE].kind := MERGE;
      head[ENGINE].address := engine_input - 1;
      head[ENGINE].enable := false;
      head[ENGINE].data := false;
    endif;

    -- arrival order, heads loaded at one edge are not ordered
    -- The design keeps its engine column while the engine is idle and rewrites
    -- it when the engine loads. Here it is cleared, which saves states.
    for h: client_t do
      for r: requester_t do
        if h = r | !head_valid[h] | !head_valid[r] | (ARBITER != AGE_ORDER & !CHECK_ORDER) then
          older[h][r] := false;
        elsif load[r] then
          older[h][r] := !load[h];
        elsif load[h] then
          older[h][r] := false;
        endif;
      endfor;
      if load[h] | !head_valid[h] then
        held_hazard[h] := false;
        held_entry[h] := false;
        met_merge[h] := false;
      endif;
    endfor;

    -- merge stream count
    if STREAM then
      cycle := cycle + 1;
      if input0 != 0 then
        stream_address := (stream_address + 1) % ADDRESS_COUNT;
      endif;
      if w = 0 then
        if isundefined(first_merge) then
          first_merge := cycle;
        endif;
        if cycle < first_merge + WINDOW then
          merges := merges + 1;
        endif;
      endif;
      if !isundefined(first_merge) then
        if cycle = first_merge + WINDOW then
          assert merges = STREAM_PERIODS * RATE_MERGES & w = 0
            "merge-stream rate differs from the stated rate";
          put "merge stream: ";
          put merges;
          put " merges in the window\n";
        endif;
      endif;
    endif;

    next_grant := winner();
  end;
endruleset;

-- PROPERTIES

invariant "one merge in flight per address"
  forall e: entry_t do forall f: entry_t do
    (e != f & in_flight[e].valid & in_flight[f].valid) -> in_flight[e].address != in_flight[f].address
  endforall endforall;
