-- Sample queue, bank pipelines, swap and restart of the multi-tau engine

-- FAULT 0 is the design. Every other value breaks one rule on purpose, and
-- make model checks that each of them is caught.
const
  FAULT: 0;
  PROGRESS: false;
  RECORDS: true;
  KEPT_STARTS: true;

  QUEUE_DEPTH: 2;
  FLIGHT_DEPTH: 2;
  WAIT_LIMIT: 2;
  SUM_MAX: 2;
  FILL_MAX: 1;
  FILL_NEED: 1;
  NUMBER_MAX: 2;

type
  half_t: 0..1;
  bank_t: 0..1;
  slot_t: 0..1;
  octave_t: 0..2;
  index_t: 0..3;
  sum_t: 0..SUM_MAX;
  fill_t: 0..FILL_MAX;
  count_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH - 1;
  flight_count_t: 0..FLIGHT_DEPTH;
  flight_position_t: 0..FLIGHT_DEPTH - 1;
  wait_t: 0..WAIT_LIMIT + 1;
  number_t: 0..NUMBER_MAX;
  choice_t: 0..3;

  sample_t: record
    index: index_t;
    half: half_t;
    adds: array [bank_t] of array [slot_t] of boolean;
  end;

  update_t: record
    half: half_t;
    tag: half_t;
    adds: boolean;
  end;

  boundary_t: enum { NoBoundary, Before, Passed, Reported };

  request_kind_t: enum { SwapWrite, ShadowRead };

  request_t: record
    kind: request_kind_t;
    half: half_t;
    bank: bank_t;
  end;

  response_t: record
    data: boolean;
    sum: sum_t;
    flag: boolean;
    number: number_t;
  end;

var
  -- sample source and queue
  index: index_t;
  queue: array [position_t] of sample_t;
  queued: count_t;
  taken: array [bank_t] of count_t;
  cursor: array [bank_t] of slot_t;

  -- bank pipelines
  flight: array [bank_t] of array [flight_position_t] of update_t;
  flights: array [bank_t] of flight_count_t;
  fill: array [octave_t] of fill_t;
  bin: array [bank_t] of array [half_t] of sum_t;
  valid: array [bank_t] of array [half_t] of boolean;
  bank_half: array [bank_t] of half_t;
  boundary: array [bank_t] of boundary_t;
  read_request: array [bank_t] of half_t;
  read_wait: array [bank_t] of wait_t;
  read_data: array [bank_t] of sum_t;
  report: array [bank_t] of boolean;

  -- swap and restart control
  wanted: half_t;
  view: half_t;
  pending: boolean;
  boundary_at: count_t;
  reported: array [bank_t] of boolean;
  draining: boolean;
  keep: boolean;
  restart_flag: array [half_t] of boolean;
  number: array [half_t] of number_t;
  sampled: boolean;
  reading: boolean;
  read_bank: bank_t;

  -- host
  host_request: request_t;
  host_response: response_t;
  host_asked: request_t;

  -- reference, as the specification states it
  spec_active: half_t;
  spec_index: index_t;
  spec_fill: array [octave_t] of fill_t;
  spec_sum: array [bank_t] of array [half_t] of sum_t;
  spec_flag: array [half_t] of boolean;
  spec_keep: boolean;
  spec_number: array [half_t] of number_t;
  spec_sampled: boolean;

-- Sample n updates octaves 0 to tz(n), all three when n is 0. The even bank
-- holds octaves 0 and 2, the odd bank octave 1.
function updates(index: index_t; bank: bank_t; slot: slot_t): boolean;
begin
  if slot = 0 then
    return bank = 0 | index % 2 = 0;
  end;
  return bank = 0 & index = 0;
end;

function add_one(sum: sum_t): sum_t;
begin
  if sum = SUM_MAX then
    return SUM_MAX;
  end;
  return sum + 1;
end;

function number_one(count: number_t): number_t;
begin
  if count = NUMBER_MAX then
    return NUMBER_MAX;
  end;
  return count + 1;
end;

function count_one(count: fill_t): fill_t;
begin
  if count = FILL_MAX then
    return FILL_MAX;
  end;
  return count + 1;
end;

function old_in_flight(bank: bank_t): boolean;
begin
  return exists position: flight_position_t do
    position < flights[bank] & flight[bank][position].half != wanted
  end;
end;

function old_in_queue(): boolean;
begin
  return exists position: position_t do
    position < queued & queue[position].half != wanted
  end;
end;

-- queue head
procedure release_head();
begin
  if taken[0] > 0 & taken[1] > 0 then
    for position: position_t do
      if position < queued - 1 then
        queue[position] := queue[position + 1];
      end;
    end;
    undefine queue[queued - 1];
    queued := queued - 1;
    taken[0] := taken[0] - 1;
    taken[1] := taken[1] - 1;
    if !isundefined(boundary_at) & FAULT != 15 then
      if boundary_at > 0 then
        boundary_at := boundary_at - 1;
      end;
    end;
  end;
end;

-- boundary at the queue tail
procedure place_boundary(half: half_t);
begin
  assert !pending & boundary[0] = NoBoundary & boundary[1] = NoBoundary
    "a change of half waits until the last one is complete";
  wanted := half;
  pending := true;
  boundary_at := queued;
  for bank: bank_t do
    boundary[bank] := Before;
    reported[bank] := false;
  end;
  if FAULT = 8 then
    restart_flag[half] := false;
  else
    restart_flag[half] := draining;
  end;
  if FAULT != 17 then
    number[half] := 0;
  end;
end;

procedure clear_half(bank: bank_t; half: half_t);
begin
  valid[bank][half] := false;
  undefine bin[bank][half];
end;

startstate "reset"
begin
  index := 0;
  undefine queue;
  queued := 0;
  for bank: bank_t do
    taken[bank] := 0;
    cursor[bank] := 0;
    undefine flight[bank];
    flights[bank] := 0;
    bank_half[bank] := 0;
    boundary[bank] := NoBoundary;
    undefine read_request[bank];
    read_wait[bank] := 0;
    undefine read_data[bank];
    undefine report[bank];
    reported[bank] := false;
    for half: half_t do
      clear_half(bank, half);
      spec_sum[bank][half] := 0;
    end;
  end;
  for octave: octave_t do
    fill[octave] := 0;
    spec_fill[octave] := 0;
  end;
  wanted := 0;
  view := 1;
  pending := false;
  undefine boundary_at;
  draining := false;
  undefine keep;
  sampled := false;
  reading := false;
  undefine read_bank;
  undefine host_request;
  undefine host_response;
  undefine host_asked;
  spec_active := 0;
  spec_index := 0;
  undefine spec_keep;
  spec_sampled := false;
  for half: half_t do
    restart_flag[half] := false;
    spec_flag[half] := false;
    number[half] := 0;
    spec_number[half] := 0;
  end;
end;

-- sample source

-- The source only offers a sample while the queue has room. The queue depth
-- against the burst rate is a matter for the cycle count, not for this model.
rule "sample enters the queue"
  !draining & queued < QUEUE_DEPTH
==>
var
  sample: sample_t;
  octave: octave_t;
begin
  assert index = spec_index "a restart leaves the sample index alone";
  sample.index := index;
  sample.half := wanted;
  for bank: bank_t do
    for slot: slot_t do
      if updates(index, bank, slot) then
        octave := bank + 2 * slot;
        sample.adds[bank][slot] := spec_fill[octave] >= FILL_NEED;
        if sample.adds[bank][slot] then
          spec_sum[bank][spec_active] := add_one(spec_sum[bank][spec_active]);
        end;
        spec_fill[octave] := count_one(spec_fill[octave]);
      else
        undefine sample.adds[bank][slot];
      end;
    end;
  end;
  queue[queued] := sample;
  queued := queued + 1;
  index := (index + 1) % 4;
  spec_index := (spec_index + 1) % 4;
  if RECORDS then
    sampled := true;
    spec_sampled := true;
  end;
end;

rule "adc reset starts a restart"
  !draining
==>
begin
  draining := true;
  keep := false;
  spec_keep := false;
  if FAULT != 8 then
    restart_flag[wanted] := true;
  end;
  spec_flag[spec_active] := true;
end;

-- A test start with KEEP_FILL stands for a stop and a start of the engine.
rule "host starts the engine keeping the fill counts"
  KEPT_STARTS & !draining
==>
begin
  draining := true;
  keep := true;
  spec_keep := true;
  if FAULT != 8 then
    restart_flag[wanted] := true;
  end;
  spec_flag[spec_active] := true;
end;

rule "adc reset joins the restart"
  draining & spec_keep
==>
begin
  if FAULT != 18 then
    keep := false;
  end;
  spec_keep := false;
end;

rule "restart completes"
  draining & (FAULT = 1 | (queued = 0 & flights[0] = 0 & flights[1] = 0))
==>
begin
  assert queued = 0 & flights[0] = 0 & flights[1] = 0
    "a restart waits for an empty queue and empty banks";
  for octave: octave_t do
    if FAULT != 12 & !keep then
      fill[octave] := 0;
    end;
    if !spec_keep then
      spec_fill[octave] := 0;
    end;
  end;
  if FAULT = 11 then
    index := 0;
  end;
  restart_flag[wanted] := true;
  spec_flag[spec_active] := true;

  -- The record of the half that is active at step 3. A restart with no
  -- sample since the last one replaces it and does not count.
  if RECORDS then
    if FAULT = 19 | sampled | number[wanted] = 0 then
      number[wanted] := number_one(number[wanted]);
    end;
    sampled := false;
    if spec_sampled | spec_number[spec_active] = 0 then
      spec_number[spec_active] := number_one(spec_number[spec_active]);
    end;
    spec_sampled := false;
  end;

  draining := false;
  undefine keep;
  undefine spec_keep;
end;

-- bank pipelines

ruleset bank: bank_t do

  rule "bank takes a step"
    taken[bank] < queued
    & flights[bank] < FLIGHT_DEPTH
    & (FAULT = 6 | !(boundary[bank] = Before & taken[bank] = boundary_at))
    & (FAULT != 6 | queue[taken[bank]].half = bank_half[bank])
    & (FAULT = 10 | isundefined(read_request[bank]) | read_wait[bank] < WAIT_LIMIT)
  ==>
  var
    sample: sample_t;
    slot: slot_t;
    octave: octave_t;
    update: update_t;
  begin
    sample := queue[taken[bank]];
    slot := cursor[bank];
    if sample.half != bank_half[bank] then
      error "a bank got a sample of the other half";
    end;
    if updates(sample.index, bank, slot) then
      octave := bank + 2 * slot;
      update.adds := fill[octave] >= FILL_NEED;
      assert update.adds = sample.adds[bank][slot]
        "a step adds exactly when its history is from after the last restart";
      fill[octave] := count_one(fill[octave]);
      update.tag := sample.half;
      if FAULT = 7 then
        update.half := wanted;
      else
        update.half := bank_half[bank];
      end;
      flight[bank][flights[bank]] := update;
      flights[bank] := flights[bank] + 1;
      if !isundefined(read_request[bank]) then
        read_wait[bank] := read_wait[bank] + 1;
      end;
    end;
    if slot = 0 & updates(sample.index, bank, 1) then
      cursor[bank] := 1;
    else
      cursor[bank] := 0;
      taken[bank] := taken[bank] + 1;
      release_head();
    end;
  end;

  rule "bank passes the boundary"
    FAULT != 6 & boundary[bank] = Before & taken[bank] = boundary_at
  ==>
  begin
    bank_half[bank] := wanted;
    clear_half(bank, wanted);
    if FAULT = 2 | FAULT = 14 then
      report[bank] := true;
    end;
    if FAULT = 2 then
      boundary[bank] := Reported;
    else
      boundary[bank] := Passed;
    end;
  end;

  rule "bank reports its last old-half write"
    FAULT != 6 & boundary[bank] = Passed & !old_in_flight(bank) & isundefined(report[bank])
  ==>
  begin
    report[bank] := true;
    boundary[bank] := Reported;
  end;

  -- Passing on the first sample of the new half, rather than at the boundary
  -- itself, leaves the half uncleared when no sample falls in an interval.
  rule "bank follows the half of its next sample"
    FAULT = 6 & taken[bank] < queued & cursor[bank] = 0
    & queue[taken[bank]].half != bank_half[bank]
  ==>
  begin
    bank_half[bank] := queue[taken[bank]].half;
    clear_half(bank, bank_half[bank]);
  end;

  rule "bank reports once its old samples are written"
    FAULT = 6 & boundary[bank] = Before & taken[bank] >= boundary_at & cursor[bank] = 0
    & !old_in_flight(bank) & isundefined(report[bank])
  ==>
  begin
    report[bank] := true;
    boundary[bank] := Reported;
  end;

  rule "bank writes its oldest update"
    flights[bank] > 0
  ==>
  var
    update: update_t;
  begin
    update := flight[bank][0];
    for position: flight_position_t do
      if position < flights[bank] - 1 then
        flight[bank][position] := flight[bank][position + 1];
      end;
    end;
    undefine flight[bank][flights[bank] - 1];
    flights[bank] := flights[bank] - 1;
    assert update.half = update.tag "every update lands in the half of its sample";
    if update.adds then
      if valid[bank][update.half] then
        bin[bank][update.half] := add_one(bin[bank][update.half]);
      else
        bin[bank][update.half] := 1;
        valid[bank][update.half] := true;
      end;
    end;
  end;

  rule "bank answers a host read"
    !isundefined(read_request[bank]) & isundefined(read_data[bank])
    & (FAULT != 9 | !pending)
  ==>
  begin
    if valid[bank][read_request[bank]] then
      read_data[bank] := bin[bank][read_request[bank]];
    else
      read_data[bank] := 0;
    end;
    undefine read_request[bank];
    read_wait[bank] := 0;
  end;

  -- register block

  rule "registers take a bank report"
    !isundefined(report[bank])
  ==>
  begin
    undefine report[bank];
    if FAULT = 13 & boundary[1 - bank] = Before then
      return;
    end;
    if !pending | reported[bank] then
      error "a bank report that no swap waits for";
    end;
    reported[bank] := true;
    if reported[0] & reported[1] then
      assert !old_in_flight(0) & !old_in_flight(1) & !old_in_queue()
        "the host view flips only after the last old-half write";
      pending := false;
      view := 1 - wanted;
      if FAULT = 17 then
        number[wanted] := 0;
      end;
      undefine boundary_at;
      for other: bank_t do
        boundary[other] := NoBoundary;
        reported[other] := false;
      end;
    end;
  end;

  rule "registers take read data"
    !isundefined(read_data[bank])
  ==>
  begin
    if !reading | read_bank != bank then
      error "read data that no request waits for";
    end;
    host_response.data := true;
    host_response.sum := read_data[bank];
    host_response.flag := restart_flag[view];
    host_response.number := number[view];
    undefine read_data[bank];
    reading := false;
    undefine read_bank;
  end;

end;

-- A shadow read waits while a swap is pending, and so does a write that
-- changes the half. The host sees both as pready held low.
rule "registers take a host request"
  !isundefined(host_request.kind) & !reading
  & !(pending & host_request.kind = ShadowRead & FAULT != 3 & FAULT != 9)
  & !(pending & host_request.kind = SwapWrite & (host_request.half != wanted | FAULT = 5) & FAULT != 4)
==>
begin
  if host_request.kind = SwapWrite then
    if FAULT = 5 then
      place_boundary(1 - wanted);
    elsif host_request.half != wanted then
      place_boundary(host_request.half);
    end;
    if host_request.half != spec_active then
      spec_active := host_request.half;
      for bank: bank_t do
        spec_sum[bank][spec_active] := 0;
      end;
      spec_flag[spec_active] := draining;
      spec_number[spec_active] := 0;
    end;
    host_response.data := false;
    undefine host_response.sum;
    undefine host_response.flag;
    undefine host_response.number;
  else
    read_request[host_request.bank] := view;
    reading := FAULT != 16;
    read_bank := host_request.bank;
  end;
  undefine host_request;
end;

-- host

-- Choices 0 and 1 write the active half, 2 and 3 read a shadow bin of
-- the even or the odd bank.
ruleset choice: choice_t do
  rule "host sends a request"
    isundefined(host_asked.kind)
  ==>
  begin
    if choice < 2 then
      host_request.kind := SwapWrite;
      host_request.half := choice;
      undefine host_request.bank;
    else
      host_request.kind := ShadowRead;
      undefine host_request.half;
      host_request.bank := choice - 2;
    end;
    host_asked := host_request;
  end;
end;

rule "host takes the response"
  !isundefined(host_response.data)
==>
begin
  if host_asked.kind = ShadowRead then
    assert host_response.sum = spec_sum[host_asked.bank][1 - spec_active]
      "a shadow read returns the whole last interval";
    assert host_response.flag = spec_flag[1 - spec_active]
      "the restart flag belongs to the shadow interval";
    assert host_response.number = spec_number[1 - spec_active]
      "the restart record belongs to the shadow interval";
  end;
  undefine host_response;
  undefine host_asked;
end;

invariant "the host view is the shadow half"
  (pending -> view = spec_active) & (!pending -> view = 1 - spec_active);

invariant "a host read waits at most the stall limit"
  read_wait[0] <= WAIT_LIMIT & read_wait[1] <= WAIT_LIMIT;

-- Checked at a smaller size, because the liveness pass takes far longer
-- than the search itself.
liveness "every sample and every host request completes"
  !PROGRESS | queued = 0 & flights[0] = 0 & flights[1] = 0 & !pending & isundefined(host_asked.kind);
