const
  MODULUS: 4;
  CAPACITY: 2;
  REQUESTS: 3;
  BROKEN: 0;

type
  host_id: 0..1;
  sequence: 0..MODULUS-1;
  request_index: 0..REQUESTS-1;
  slot_index: 0..CAPACITY-1;
  register_value: 0..2;
  operation: enum { WRITE, READ, RESET };

  -- Index and operation travel as ghost fields so the checks can tie
  -- a reply to the request that produced it.
  request: record
    number: sequence;
    resync: boolean;
    op: operation;
    data: register_value;
    index: request_index;
  end;

  reply: record
    refused: boolean;
    number: sequence;
    data: 0..MODULUS-1;
    op: operation;
    index: request_index;
  end;

  request_slot: record
    valid: boolean;
    message: request;
  end;

  reply_slot: record
    valid: boolean;
    message: reply;
  end;

var
  -- NETWORK
  downstream: array [host_id] of array [slot_index] of request_slot;
  upstream: array [host_id] of array [slot_index] of reply_slot;

  -- HOSTS
  host_step: array [host_id] of 0..REQUESTS;
  host_number: array [host_id] of sequence;
  host_synchronized: array [host_id] of boolean;

  -- BOARD PORTS
  expected: array [host_id] of sequence;
  cache_valid: array [host_id] of boolean;
  cache: array [host_id] of reply;
  resync_valid: array [host_id] of boolean;
  resync_number: array [host_id] of sequence;
  pending: array [host_id] of request_slot;
  last_grant: host_id;
  shared_register: register_value;

  -- RECORD OF EXECUTIONS
  executions: array [host_id] of array [request_index] of 0..2;
  results: array [host_id] of array [request_index] of 0..MODULUS-1;

-- HOST PROGRAMS
function requests_of(h: host_id): 0..REQUESTS;
begin
  if h = 0 then return 3; else return 1; endif;
end;

function program(h: host_id; k: request_index): request;
var r: request;
begin
  r.index := k;
  r.number := 0;
  r.resync := false;
  r.data := 0;
  if h = 0 then
    switch k
      case 0: r.op := READ; r.resync := true;
      case 1: r.op := RESET;
      case 2: r.op := WRITE; r.data := 1;
    endswitch;
  else
    switch k
      case 0: r.op := WRITE; r.data := 2;
      case 1: r.op := READ;
      case 2: r.op := READ;
    endswitch;
  endif;
  return r;
end;

function host_done(h: host_id): boolean;
begin
  return host_step[h] = requests_of(h);
end;

-- SLOT ORDER
function request_key(s: request_slot): 0..255;
begin
  if !s.valid then return 0; endif;
  return 1 + s.message.number * 32 + (s.message.resync ? 16 : 0)
           + s.message.index * 4 + s.message.data;
end;

function reply_key(s: reply_slot): 0..255;
begin
  if !s.valid then return 0; endif;
  return 1 + s.message.number * 48 + (s.message.refused ? 24 : 0)
           + s.message.index * 8 + s.message.data;
end;

procedure sort_downstream(h: host_id);
var t: request_slot;
begin
  if request_key(downstream[h][0]) < request_key(downstream[h][1]) then
    t := downstream[h][0];
    downstream[h][0] := downstream[h][1];
    downstream[h][1] := t;
  endif;
  for i: slot_index do
    if !downstream[h][i].valid then undefine downstream[h][i].message; endif;
  endfor;
end;

procedure sort_upstream(h: host_id);
var t: reply_slot;
begin
  if reply_key(upstream[h][0]) < reply_key(upstream[h][1]) then
    t := upstream[h][0];
    upstream[h][0] := upstream[h][1];
    upstream[h][1] := t;
  endif;
  for i: slot_index do
    if !upstream[h][i].valid then undefine upstream[h][i].message; endif;
  endfor;
end;

function downstream_free(h: host_id): boolean;
begin
  return !downstream[h][CAPACITY-1].valid;
end;

procedure send_request(h: host_id; r: request);
begin
  downstream[h][CAPACITY-1].valid := true;
  downstream[h][CAPACITY-1].message := r;
  sort_downstream(h);
end;

procedure send_reply(h: host_id; r: reply);
begin
  if !upstream[h][CAPACITY-1].valid then
    upstream[h][CAPACITY-1].valid := true;
    upstream[h][CAPACITY-1].message := r;
    sort_upstream(h);
  endif;
end;

function outstanding(h: host_id): request;
var r: request;
begin
  r := program(h, host_step[h]);
  r.number := host_number[h];
  return r;
end;

-- EXECUTION
-- The sequence check, the operation and the cache update happen in one
-- bus grant, so a request dropped by a soft reset before its grant leaves
-- no trace and the host's retry is still accepted.
procedure execute(p: host_id);
var r: request;
var answer: reply;
var fresh: boolean;
begin
  r := pending[p].message;
  pending[p].valid := false;
  undefine pending[p].message;

  answer.number := r.number;
  answer.op := r.op;
  answer.index := r.index;
  answer.refused := false;
  answer.data := 0;

  -- replay check
  if cache_valid[p] & cache[p].number = r.number then
    send_reply(p, cache[p]);
    return;
  endif;

  -- sequence check
  if r.resync then
    fresh := BROKEN = 2 | !(resync_valid[p] & resync_number[p] = r.number);
  else
    fresh := r.number = expected[p];
  endif;
  if !fresh then
    answer.refused := true;
    answer.data := expected[p];
    send_reply(p, answer);
    return;
  endif;

  -- operation
  assert executions[p][r.index] = 0 "request executed twice";
  executions[p][r.index] := 1;
  switch r.op
    case WRITE: shared_register := r.data;
    case READ: answer.data := shared_register;
    case RESET: shared_register := 0;
  endswitch;
  results[p][r.index] := answer.data;

  -- sequence state and reply cache
  if r.resync then
    resync_valid[p] := true;
    resync_number[p] := r.number;
  endif;
  expected[p] := (r.number + 1) % MODULUS;
  cache_valid[p] := true;
  cache[p] := answer;

  -- soft reset
  if r.op = RESET then
    for q: host_id do
      pending[q].valid := false;
      undefine pending[q].message;
    endfor;
    if BROKEN = 1 then
      for q: host_id do
        expected[q] := 0;
        cache_valid[q] := false;
        undefine cache[q];
        resync_valid[q] := false;
        undefine resync_number[q];
      endfor;
    endif;
  else
    send_reply(p, answer);
  endif;
end;

-- START
ruleset first_expected: sequence; second_expected: 0..MODULUS-3 do
startstate "power-up"
begin
  for h: host_id do
    for i: slot_index do
      downstream[h][i].valid := false;
      undefine downstream[h][i].message;
      upstream[h][i].valid := false;
      undefine upstream[h][i].message;
    endfor;
    host_step[h] := 0;
    host_number[h] := 0;
    cache_valid[h] := false;
    undefine cache[h];
    resync_valid[h] := false;
    undefine resync_number[h];
    pending[h].valid := false;
    undefine pending[h].message;
    for k: request_index do
      executions[h][k] := 0;
      undefine results[h][k];
    endfor;
  endfor;
  -- Host 0 opens with a flagged request, host 1 learns the number from
  -- an error reply. Port 1 starts low enough that its numbers never wrap
  -- onto a datagram still in flight, which the protocol cannot detect.
  host_synchronized[0] := true;
  host_synchronized[1] := false;
  expected[0] := first_expected;
  expected[1] := second_expected;
  last_grant := 0;
  shared_register := 0;
end;
end;

ruleset h: host_id do

  -- HOST
  rule "host sends or retries"
    !host_done(h) & downstream_free(h)
  ==>
  begin
    send_request(h, outstanding(h));
  end;

  ruleset i: slot_index do
    rule "host takes a reply"
      upstream[h][i].valid
    ==>
    var r: reply;
    var wanted: request;
    begin
      r := upstream[h][i].message;
      upstream[h][i].valid := false;
      sort_upstream(h);
      if !host_done(h) & r.number = host_number[h] then
        if r.refused then
          assert !host_synchronized[h] "error reply to a synchronized host";
          host_number[h] := r.data;
          host_synchronized[h] := true;
        else
          wanted := outstanding(h);
          assert r.index = wanted.index & r.op = wanted.op "reply to another request";
          assert executions[h][r.index] = 1 "reply without execution";
          assert r.data = results[h][r.index] "reply data differs from execution";
          host_step[h] := host_step[h] + 1;
          host_number[h] := (host_number[h] + 1) % MODULUS;
          host_synchronized[h] := true;
        endif;
      endif;
    end;

    -- NETWORK
    rule "request lost"
      downstream[h][i].valid
    ==>
    begin
      downstream[h][i].valid := false;
      sort_downstream(h);
    end;

    rule "request repeated"
      downstream[h][i].valid & downstream_free(h)
    ==>
    begin
      send_request(h, downstream[h][i].message);
    end;

    rule "reply lost"
      upstream[h][i].valid
    ==>
    begin
      upstream[h][i].valid := false;
      sort_upstream(h);
    end;

    rule "reply repeated"
      upstream[h][i].valid & !upstream[h][CAPACITY-1].valid
    ==>
    begin
      send_reply(h, upstream[h][i].message);
    end;

    -- PORT
    rule "port receives"
      downstream[h][i].valid & !pending[h].valid
    ==>
    begin
      pending[h] := downstream[h][i];
      downstream[h][i].valid := false;
      sort_downstream(h);
    end;
  endruleset;

  -- ARBITER
  rule "bus grant"
    pending[h].valid & (!pending[1-h].valid | last_grant != h)
  ==>
  begin
    last_grant := h;
    execute(h);
  end;

endruleset;

rule "both hosts finished"
  host_done(0) & host_done(1)
==>
begin
  cover "register last written by port 0" shared_register = 1;
  cover "register last written by port 1" shared_register = 2;
  cover "port 0 read before the write of port 1" results[0][0] = 0;
  cover "port 0 read after the write of port 1" results[0][0] = 2;
end;

-- PROPERTIES
liveness "both hosts finish" host_done(0) & host_done(1);

invariant "at most one execution"
  forall h: host_id do forall k: request_index do executions[h][k] <= 1 endforall endforall;
