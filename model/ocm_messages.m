-- CONSTANTS

const
  CLIENT_COUNT: 3;          -- clients 0 and 1, client 2 streams reads
  STREAM_CLIENT: 2;
  ADDRESS_COUNT: 2;
  MERGE_ENTRIES: 1;
  OUTSTANDING: 2;           -- client 0, head included, others have one
  QUEUE_DEPTH: 4;           -- outstanding requests of all clients
  BANK_CHANNEL: 2;          -- operations between grant and bank

  -- crossbar variants, AGE_ORDER is the design
  ROUND_ROBIN: 0;
  WAITER: 1;                -- one waiter register per bank
  AGE_ORDER: 2;
  ARBITER: AGE_ORDER;

-- TYPES

type
  client_t: 0..CLIENT_COUNT - 1;
  address_t: 0..ADDRESS_COUNT - 1;
  entry_t: 0..MERGE_ENTRIES - 1;
  slot_t: 0..OUTSTANDING - 1;
  tag_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  outstanding_t: 0..OUTSTANDING;
  kind_t: enum { READ, WRITE, MERGE };

  request_t: record
    kind: kind_t;
    address: address_t;
    enable: boolean;        -- byte enable of a merge
    data: boolean;
  end;

  head_t: record
    valid: boolean;
    request: request_t;
    tag: tag_t;
  end;

  operation_t: record
    request: request_t;
    client: client_t;       -- checker only, the bank never sees it
    tag: tag_t;
  end;

  response_t: record
    data: boolean;
    client: client_t;
    tag: tag_t;
  end;

  expected_t: record
    tag: tag_t;
    read: boolean;
    data: boolean;
  end;

-- STATE

var
  -- clients
  head: array [client_t] of head_t;
  next_tag: array [client_t] of tag_t;
  pending_count: array [client_t] of outstanding_t;
  pending: array [client_t] of array [slot_t] of expected_t;
  older: array [client_t] of array [client_t] of boolean;
  held_hazard: array [client_t] of boolean;   -- since the head arrived
  held_entry: array [client_t] of boolean;

  -- crossbar
  last_grant: client_t;
  in_flight: array [entry_t] of record valid: boolean; address: address_t; end;
  waiter: record valid: boolean; client: client_t; address: address_t; merge: boolean; end;
  grant_count: queue_count_t;
  grant_client: array [queue_index_t] of client_t;

  -- channels
  to_bank_count: queue_count_t;
  to_bank: array [queue_index_t] of operation_t;

  -- bank
  memory: array [address_t] of boolean;
  merge_entry: array [entry_t] of record
    valid: boolean;
    address: address_t;
    enable: boolean;
    data: boolean;
    old: boolean;
  end;

  -- memory in grant order
  shadow: array [address_t] of boolean;

-- CROSSBAR CONDITIONS

function hazard(a: address_t): boolean;
begin
  return exists e: entry_t do in_flight[e].valid & in_flight[e].address = a endexists;
end;

function entries_full(): boolean;
begin
  return forall e: entry_t do in_flight[e].valid endforall;
end;

function blocked(c: client_t): boolean;
begin
  return hazard(head[c].request.address)
       | (head[c].request.kind = MERGE & entries_full());
end;

function behind_older(c: client_t): boolean;
begin
  return exists h: client_t do
    h != c & older[h][c]
    & ((held_hazard[h] & head[h].request.address = head[c].request.address)
       | (held_entry[h] & head[c].request.kind = MERGE))
  endexists;
end;

function waiter_blocks(c: client_t): boolean;
begin
  if ARBITER != WAITER | !waiter.valid | waiter.client = c then
    return false;
  endif;
  return head[c].request.address = waiter.address
       | (head[c].request.kind = MERGE & waiter.merge & !hazard(waiter.address));
end;

function grantable(c: client_t): boolean;
begin
  return head[c].valid & !blocked(c) & !waiter_blocks(c)
       & (ARBITER != AGE_ORDER | !behind_older(c))
       & to_bank_count < BANK_CHANNEL;
end;

-- round robin: the first grantable client after the last one granted
function winner(c: client_t): boolean;
var k: client_t;
begin
  if !grantable(c) then
    return false;
  endif;
  k := last_grant;
  while true do
    k := (k + 1) % CLIENT_COUNT;
    if k = c then
      return true;
    endif;
    if grantable(k) then
      return false;
    endif;
  endwhile;
end;

-- The crossbar sees every head every cycle and a merge stays in flight for
-- five cycles, so a blocked head is marked held, or captured, at once.
procedure update_holds();
var k: client_t;
begin
  for h: client_t do
    if head[h].valid then
      held_hazard[h] := held_hazard[h] | hazard(head[h].request.address);
      held_entry[h] := held_entry[h] | (head[h].request.kind = MERGE & entries_full());
    endif;
  endfor;

  if ARBITER = WAITER & !waiter.valid then
    k := last_grant;
    for i: client_t do
      k := (k + 1) % CLIENT_COUNT;
      if !waiter.valid & head[k].valid then
        if blocked(k) then
          waiter.valid := true;
          waiter.client := k;
          waiter.address := head[k].request.address;
          waiter.merge := head[k].request.kind = MERGE;
        endif;
      endif;
    endfor;
  endif;
end;

function crossbar_entries(): 0..MERGE_ENTRIES;
var n: 0..MERGE_ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if in_flight[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function bank_entries(): 0..MERGE_ENTRIES;
var n: 0..MERGE_ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if merge_entry[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- STARTSTATE

startstate "reset"
begin
  for c: client_t do
    head[c].valid := false;
    undefine head[c].request;
    undefine head[c].tag;
    next_tag[c] := 0;
    pending_count[c] := 0;
    undefine pending[c];
    for k: client_t do
      older[c][k] := false;
    endfor;
    held_hazard[c] := false;
    held_entry[c] := false;
  endfor;

  last_grant := CLIENT_COUNT - 1;
  for e: entry_t do
    in_flight[e].valid := false;
    undefine in_flight[e].address;
    merge_entry[e].valid := false;
    undefine merge_entry[e].address;
    undefine merge_entry[e].enable;
    undefine merge_entry[e].data;
    undefine merge_entry[e].old;
  endfor;
  waiter.valid := false;
  undefine waiter.client;
  undefine waiter.address;
  undefine waiter.merge;
  grant_count := 0;
  undefine grant_client;

  to_bank_count := 0;
  undefine to_bank;

  for a: address_t do
    memory[a] := false;
    shadow[a] := false;
  endfor;
end;

-- CLIENTS

ruleset c: client_t; kind: kind_t; a: address_t; enable: boolean; data: boolean do
  rule "client request"
    !head[c].valid
    & pending_count[c] < OUTSTANDING
    & (c = 0 | pending_count[c] = 0)
    & (c != STREAM_CLIENT | kind = READ)
    & (kind = MERGE | !enable)
    & (kind != READ | !data)
    & (kind != MERGE | enable | !data)
  ==>
  begin
    head[c].valid := true;
    head[c].request.kind := kind;
    head[c].request.address := a;
    head[c].request.enable := enable;
    head[c].request.data := data;
    head[c].tag := next_tag[c];
    next_tag[c] := 1 - next_tag[c];

    for k: client_t do
      older[k][c] := head[k].valid & k != c;
      older[c][k] := false;
    endfor;

    update_holds();
  end;
endruleset;

-- CROSSBAR GRANT

ruleset c: client_t do
  rule "crossbar grant"
    winner(c)
  ==>
  var
    request: request_t;
    placed: boolean;
  begin
    request := head[c].request;

    if behind_older(c) then
      error "bounded waiting: a later request passed an older held request";
    endif;

    -- expected result in grant order
    assert pending_count[c] < OUTSTANDING "client pending list overflow";
    pending[c][pending_count[c]].tag := head[c].tag;
    pending[c][pending_count[c]].read := request.kind = READ;
    if request.kind = READ then
      pending[c][pending_count[c]].data := shadow[request.address];
    else
      pending[c][pending_count[c]].data := false;
    endif;
    pending_count[c] := pending_count[c] + 1;

    if request.kind = WRITE | (request.kind = MERGE & request.enable) then
      shadow[request.address] := request.data;
    endif;

    if request.kind = MERGE then
      placed := false;
      for e: entry_t do
        if !placed & !in_flight[e].valid then
          in_flight[e].valid := true;
          in_flight[e].address := request.address;
          placed := true;
        endif;
      endfor;
      assert placed "merge granted with no free entry";
    endif;

    assert to_bank_count < QUEUE_DEPTH "bank channel overflow";
    to_bank[to_bank_count].request := request;
    to_bank[to_bank_count].client := c;
    to_bank[to_bank_count].tag := head[c].tag;
    to_bank_count := to_bank_count + 1;
    grant_client[grant_count] := c;
    grant_count := grant_count + 1;

    if waiter.valid & waiter.client = c then
      waiter.valid := false;
      undefine waiter.client;
      undefine waiter.address;
      undefine waiter.merge;
    endif;

    head[c].valid := false;
    undefine head[c].request;
    undefine head[c].tag;
    for k: client_t do
      older[c][k] := false;
      older[k][c] := false;
    endfor;
    held_hazard[c] := false;
    held_entry[c] := false;
    last_grant := c;

    update_holds();
  end;
endruleset;

-- CROSSBAR RELEASE

-- The crossbar frees an in-flight address when the write-back slot has passed.
-- It does so by its own count in the design, here at the bank write-back.
procedure crossbar_release(a: address_t);
var
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & in_flight[e].valid then
      if in_flight[e].address = a then
        in_flight[e].valid := false;
        undefine in_flight[e].address;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "write-back for an address with no merge in flight";
  endif;

  update_holds();
end;

-- CROSSBAR RESPONSE

-- The response stage returns each bank response to the client at the head of
-- the grant list. The bank does not know the client.
procedure return_response(response: response_t);
var
  c: client_t;
begin
  if grant_count = 0 then
    error "bank response with no grant outstanding";
  endif;
  c := grant_client[0];
  for i: queue_index_t do
    if i < grant_count - 1 then
      grant_client[i] := grant_client[i + 1];
    endif;
  endfor;
  grant_count := grant_count - 1;
  undefine grant_client[grant_count];

  -- client checks
  assert response.client = c "response returned to the wrong client";
  if pending_count[c] = 0 then
    error "response with no request outstanding";
  endif;
  assert response.tag = pending[c][0].tag "response out of request order";
  if pending[c][0].read then
    assert response.data = pending[c][0].data "read did not return the last write";
  endif;

  for s: slot_t do
    if s < pending_count[c] - 1 then
      pending[c][s] := pending[c][s + 1];
    endif;
  endfor;
  pending_count[c] := pending_count[c] - 1;
  undefine pending[c][pending_count[c]];
end;

-- BANK

rule "bank operation"
  to_bank_count > 0
==>
var
  operation: operation_t;
  response: response_t;
  placed: boolean;
begin
  operation := to_bank[0];
  for i: queue_index_t do
    if i < to_bank_count - 1 then
      to_bank[i] := to_bank[i + 1];
    endif;
  endfor;
  to_bank_count := to_bank_count - 1;
  undefine to_bank[to_bank_count];

  response.client := operation.client;
  response.tag := operation.tag;
  response.data := false;

  switch operation.request.kind
  case READ:
    response.data := memory[operation.request.address];
  case WRITE:
    memory[operation.request.address] := operation.request.data;
  case MERGE:
    placed := false;
    for e: entry_t do
      if !placed & !merge_entry[e].valid then
        merge_entry[e].valid := true;
        merge_entry[e].address := operation.request.address;
        merge_entry[e].enable := operation.request.enable;
        merge_entry[e].data := operation.request.data;
        merge_entry[e].old := memory[operation.request.address];
        placed := true;
      endif;
    endfor;
    if !placed then
      error "merge arrived with every bank merge entry busy";
    endif;
  endswitch;

  return_response(response);
end;

ruleset e: entry_t do
  rule "bank write-back"
    merge_entry[e].valid
  ==>
  begin
    if merge_entry[e].enable then
      memory[merge_entry[e].address] := merge_entry[e].data;
    else
      memory[merge_entry[e].address] := merge_entry[e].old;
    endif;

    crossbar_release(merge_entry[e].address);

    merge_entry[e].valid := false;
    undefine merge_entry[e].address;
    undefine merge_entry[e].enable;
    undefine merge_entry[e].data;
    undefine merge_entry[e].old;
  end;
endruleset;

-- PROPERTIES

invariant "bank entries within the crossbar count"
  bank_entries() <= crossbar_entries();

invariant "one merge in flight per address"
  forall e: entry_t do forall f: entry_t do
    (e != f & in_flight[e].valid & in_flight[f].valid) -> in_flight[e].address != in_flight[f].address
  endforall endforall;
