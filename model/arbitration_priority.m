-- Leaves out the other sections, the data path and the slice's pipeline between the
-- header registers and the arbiter: a port that may send a new header can instead
-- wait any number of cycles, which covers stalls, credits and the grants of other
-- sections. One section arbiter with two banks.

const
  PORTS: 3;
  FAULT: 0;

-- FAULT 1: headers first refused in the same cycle are equally old, and the oldest is
--          the first of them after the round-robin pointer
-- FAULT 2: plain round robin, no priority and no reservation
-- FAULT 3: priority without the reservation
-- FAULT 4: the priority header is granted on the bank granted in the previous cycle
-- FAULT 5: the round robin also grants when the priority header is granted
-- FAULT 6: a refused header is due one cycle early

  REISSUE: 6;                -- refused header to the same header again
  IDLE: REISSUE;             -- due of a port with no waiting header

type
  port_t: 0..PORTS-1;
  bank_t: 0..1;
  due_t: 0..IDLE;
  age_t: 1..REISSUE;

  port_state_t: record
    pending: boolean;        -- header presented, its outcome not yet back
    age: age_t;              -- cycles since the header was presented
    bank: bank_t;
    granted: boolean;
    refusals: 0..PORTS;      -- of the header, in a row
  end;

var
  port: array [port_t] of port_state_t;

  -- ARBITER
  after_last: port_t;
  grant_valid: boolean;
  grant_bank: bank_t;
  due: array [port_t] of due_t;
  wait_bank: array [port_t] of bank_t;
  older: array [port_t] of array [port_t] of boolean;   -- [p][q] with p < q
  tied: array [port_t] of array [port_t] of boolean;    -- [p][q] with p < q, FAULT 1 only

  -- CHECKER
  busy: array [bank_t] of boolean;                      -- granted in the last cycle


-- HELPERS

procedure free(var q: port_state_t);
begin
  q.pending := false;
  undefine q.age;
  undefine q.bank;
  undefine q.granted;
  undefine q.refusals;
end;

-- The header of p waits longer than the header of q
function is_older(p: port_t; q: port_t): boolean;
begin
  if p < q then
    return !tied[p][q] & older[p][q];
  endif;
  return !tied[q][p] & !older[q][p];
end;

procedure make_older(p: port_t; q: port_t);
begin
  if p < q then
    older[p][q] := true;
    tied[p][q] := false;
  else
    older[q][p] := false;
    tied[q][p] := false;
  endif;
end;

procedure forget_order(p: port_t);
begin
  for q: port_t do
    if q < p then
      undefine older[q][p];
      undefine tied[q][p];
    elsif q > p then
      undefine older[p][q];
      undefine tied[p][q];
    endif;
  endfor;
end;


-- START

startstate
begin
  for p: port_t do
    free(port[p]);
    due[p] := IDLE;
    undefine wait_bank[p];
    for q: port_t do
      undefine older[p][q];
      undefine tied[p][q];
    endfor;
  endfor;
  after_last := 0;
  grant_valid := false;
  undefine grant_bank;
  for b: bank_t do
    busy[b] := false;
  endfor;
end;


-- ONE CYCLE

-- Bit p of present: port p, free, presents a new header, on the bank in bit p of bank.
-- The cycle in which no port presents anything needs no rule of its own. From a state
-- with nothing outstanding it leads back to the same state, but a new header leads
-- elsewhere, so stuttering detection does not report the quiet state as a deadlock.
ruleset present: 0..(1 << PORTS) - 1; bank: 0..(1 << PORTS) - 1 do
rule "cycle"
  (bank & ~present) = 0
  & forall p: port_t do ((present >> p) & 1) = 0 | !port[p].pending endforall
==>
var
  presents: array [port_t] of boolean;
  banks: array [port_t] of bank_t;
  reissue: array [port_t] of boolean;
  waiting: array [port_t] of boolean;
  has_oldest: boolean;
  oldest: port_t;
  oldest_count: 0..PORTS;
  candidate: port_t;
  priority: boolean;
  reserve: boolean;
  eligible: array [port_t] of boolean;
  grant: array [port_t] of boolean;
  granted_oldest: boolean;
  picked: boolean;
  grants: 0..PORTS;
begin
  -- HEADERS AT THE ARBITER
  for p: port_t do
    reissue[p] := port[p].pending & port[p].age = REISSUE;
    if reissue[p] then
      presents[p] := true;
      banks[p] := port[p].bank;
    else
      presents[p] := ((present >> p) & 1) = 1;
      if presents[p] then
        banks[p] := (bank >> p) & 1;
      else
        undefine banks[p];
      endif;
    endif;
    assert (due[p] = 0) = reissue[p] & (!reissue[p] | wait_bank[p] = banks[p])
      "a waiting header not present exactly when its due is 0";
  endfor;

  -- OLDEST WAITING HEADER
  for p: port_t do
    waiting[p] := due[p] != IDLE;
  endfor;
  has_oldest := false;
  undefine oldest;
  if FAULT = 1 then
    for i: 0..PORTS-1 do
      candidate := (after_last + i) % PORTS;
      if !has_oldest & waiting[candidate]
         & forall r: port_t do !waiting[r] | r = candidate | !is_older(r, candidate) endforall then
        has_oldest := true;
        oldest := candidate;
      endif;
    endfor;
  else
    oldest_count := 0;
    for p: port_t do
      if waiting[p] & forall r: port_t do !waiting[r] | r = p | is_older(p, r) endforall then
        has_oldest := true;
        oldest := p;
        oldest_count := oldest_count + 1;
      endif;
    endfor;
    assert oldest_count = (exists p: port_t do waiting[p] endexists ? 1 : 0)
      "no single oldest waiting header";
  endif;

  -- PRIORITY AND RESERVATION
  -- The oldest header's bank is kept free in the cycle before its reissue, so that the
  -- exclusion cannot refuse it when it returns.
  priority := FAULT != 2 & has_oldest & due[oldest] = 0;
  reserve := FAULT != 2 & FAULT != 3 & has_oldest & due[oldest] = 1;
  for p: port_t do
    eligible[p] := presents[p]
                   & !(grant_valid & banks[p] = grant_bank)
                   & !(reserve & banks[p] = wait_bank[oldest]);
  endfor;

  -- GRANT
  for p: port_t do
    grant[p] := false;
  endfor;
  granted_oldest := priority & (eligible[oldest] | FAULT = 4);
  if granted_oldest then
    grant[oldest] := true;
  endif;
  if !granted_oldest | FAULT = 5 then
    picked := false;
    for i: 0..PORTS-1 do
      candidate := (after_last + i) % PORTS;
      if !picked & eligible[candidate] & !grant[candidate] then
        grant[candidate] := true;
        picked := true;
      endif;
    endfor;
  endif;

  -- CHECKS ON THE GRANTS
  grants := 0;
  for p: port_t do
    if grant[p] then
      assert !busy[banks[p]] "a bank granted in two consecutive cycles";
      grants := grants + 1;
    endif;
  endfor;
  assert grants <= 1 "more than one grant in a cycle";
  for b: bank_t do
    busy[b] := false;
  endfor;

  -- ARBITER REGISTERS
  grant_valid := false;
  undefine grant_bank;
  for p: port_t do
    if grant[p] then
      grant_valid := true;
      grant_bank := banks[p];
      busy[banks[p]] := true;
      after_last := (p + 1) % PORTS;
    endif;
  endfor;

  -- A port refused for the first time is younger than every waiting port. Of the
  -- ports first refused together, the lower port number is the older.
  for p: port_t do
    if grant[p] then
      due[p] := IDLE;
    elsif presents[p] then
      due[p] := (FAULT = 6) ? REISSUE - 2 : REISSUE - 1;
      wait_bank[p] := banks[p];
      if !waiting[p] then
        for r: port_t do
          if waiting[r] then
            make_older(r, p);
          elsif r < p & presents[r] & !grant[r] then
            if FAULT = 1 then
              older[r][p] := false;
              tied[r][p] := true;
            else
              make_older(r, p);
            endif;
          endif;
        endfor;
      endif;
    elsif waiting[p] then
      due[p] := due[p] - 1;
    endif;
  endfor;

  for p: port_t do
    if due[p] = IDLE then
      undefine wait_bank[p];
      forget_order(p);
    endif;
  endfor;

  -- PORTS
  for p: port_t do
    alias q: port[p] do
      if presents[p] then
        if grant[p] then
          q.granted := true;
          undefine q.refusals;
        else
          if reissue[p] then
            q.refusals := q.refusals + 1;
          else
            q.refusals := 1;
          endif;
          assert q.refusals <= PORTS - 1 "a header refused more than PORTS - 1 times";
          q.granted := false;
        endif;
        q.pending := true;
        q.age := 1;
        q.bank := banks[p];
      elsif q.pending then
        if q.age = REISSUE - 1 & q.granted then
          free(q);
        else
          q.age := q.age + 1;
        endif;
      endif;
    end;
  endfor;
end;
end;
