-- One bank's read-add-write pipeline of the multi-tau engine, cycle by cycle

-- FAULT 0 is the design. Every other value breaks one rule on purpose, and
-- make model checks that each of them is caught. SPLIT_ADD selects the add
-- over two stages (low word, then high word with the registered carry).
const
  FAULT: 0;
  SPLIT_ADD: false;
  SATURATED_FLAG: false;

  -- bins in half 0 and in half 1
  BINS_0: 2;
  BINS_1: 1;
  WORD_MAX: 3;
  HALF_WORD: 2;
  SQUARE_MAX: 3;
  WAIT_LIMIT: 2;
  EMPTY_STEP: BINS_0 * (SQUARE_MAX + 1) + 1;

type
  half_t: 0..1;
  bin_t: 0..BINS_0 - 1;
  address_t: 0..BINS_0 + BINS_1 - 1;
  word_t: 0..WORD_MAX;
  part_t: 0..HALF_WORD - 1;
  square_t: 0..SQUARE_MAX;
  wait_t: 0..WAIT_LIMIT + 1;
  total_t: 0..WORD_MAX + SQUARE_MAX;
  part_sum_t: 0..2 * HALF_WORD;
  count_t: 0..BINS_0;
  input_t: 0..BINS_0 * (SQUARE_MAX + 1) + 1;
  request_t: 0..BINS_0;

  -- issued at the last edge, port 1 read in progress
  read_stage_t: record
    address: address_t;
    square: square_t;
    valid: boolean;
    collided: boolean;
  end;

  -- read data registered
  add_stage_t: record
    address: address_t;
    square: square_t;
    valid: boolean;
    data: word_t;
  end;

  -- low word of the split add
  low_stage_t: record
    address: address_t;
    square: square_t;
    low: part_t;
    carry: boolean;
    base_high: part_t;
    high_from_next: boolean;
  end;

  -- sum registered, being written, or written one cycle ago
  sum_stage_t: record
    address: address_t;
    value: word_t;
    square: square_t;
    saturated: boolean;
  end;

  host_read_t: record
    address: address_t;
    valid: boolean;
    data: word_t;
  end;

var
  read: read_stage_t;
  add: add_stage_t;
  low: low_stage_t;
  sum: sum_stage_t;
  write: sum_stage_t;
  done: sum_stage_t;

  ram: array [address_t] of word_t;
  valid: array [address_t] of boolean;
  active: half_t;
  view: half_t;
  pending: boolean;

  host_address: address_t;
  host_wait: wait_t;
  host_read: host_read_t;

  -- in-order reference of the bins, applied in issue order as each write
  -- is captured
  reference: array [address_t] of word_t;

function half_of(address: address_t): half_t;
begin
  if address < BINS_0 then
    return 0;
  end;
  return 1;
end;

function bins_of(half: half_t): count_t;
begin
  if half = 0 then
    return BINS_0;
  end;
  return BINS_1;
end;

function address_of(half: half_t; bin: bin_t): address_t;
begin
  return half * BINS_0 + bin;
end;

function saturate(value: total_t): word_t;
begin
  if value > WORD_MAX then
    return WORD_MAX;
  end;
  return value;
end;

function holds(address: address_t; stage: sum_stage_t): boolean;
begin
  return !isundefined(stage.address) & stage.address = address;
end;

function in_flight(address: address_t): boolean;
begin
  return (!isundefined(read.address) & read.address = address)
       | (!isundefined(add.address) & add.address = address)
       | (!isundefined(low.address) & low.address = address)
       | holds(address, sum);
end;

function old_in_flight(): boolean;
begin
  return (!isundefined(read.address) & half_of(read.address) != active)
       | (!isundefined(add.address) & half_of(add.address) != active)
       | (!isundefined(low.address) & half_of(low.address) != active)
       | (FAULT != 4 & !isundefined(sum.address) & half_of(sum.address) != active);
end;

-- The macro gives undefined read data for a read and a write of one address
-- captured at the same edge.
function collides(address: address_t): boolean;
begin
  return holds(address, sum);
end;

procedure port_data(address: address_t; collided: boolean; var data: word_t);
begin
  if collided | isundefined(ram[address]) then
    undefine data;
  else
    data := ram[address];
  end;
end;

-- Youngest older update first. In the split add the stage ahead of the low
-- word only has its own low word, so the high word is taken a cycle later.
procedure single_add(var result: sum_stage_t);
var
  base: word_t;
begin
  if FAULT = 3 & holds(add.address, done) then
    base := done.value;
  elsif FAULT = 3 & holds(add.address, write) then
    base := write.value;
  elsif holds(add.address, sum) then
    base := sum.value;
  elsif holds(add.address, write) then
    base := write.value;
  elsif FAULT != 1 & holds(add.address, done) then
    base := done.value;
  elsif add.valid | FAULT = 6 then
    base := add.data;
  else
    base := 0;
  end;
  result.address := add.address;
  result.value := saturate(base + add.square);
  result.square := add.square;
  undefine result.saturated;
end;

procedure low_add(var result: low_stage_t);
var
  base: word_t;
  low_sum: part_sum_t;
begin
  result.high_from_next := false;
  if !isundefined(low.address) & low.address = add.address then
    base := low.low;
    result.high_from_next := true;
  elsif holds(add.address, sum) then
    base := sum.value;
  elsif holds(add.address, write) then
    base := write.value;
  elsif FAULT != 8 & holds(add.address, done) then
    base := done.value;
  elsif add.valid then
    base := add.data;
  else
    base := 0;
  end;
  low_sum := base % HALF_WORD + add.square % HALF_WORD;
  result.address := add.address;
  result.square := add.square;
  result.low := low_sum % HALF_WORD;
  result.carry := low_sum >= HALF_WORD;
  if result.high_from_next then
    undefine result.base_high;
  else
    result.base_high := base / HALF_WORD;
  end;
end;

procedure high_add(var result: sum_stage_t);
var
  base_high: part_t;
  high_sum: part_sum_t;
begin
  if low.high_from_next then
    base_high := sum.value / HALF_WORD;
  else
    base_high := low.base_high;
  end;
  high_sum := base_high + low.square / HALF_WORD;
  if low.carry then
    high_sum := high_sum + 1;
  end;
  result.address := low.address;
  result.square := low.square;
  if high_sum >= HALF_WORD | (SATURATED_FLAG & low.high_from_next & sum.saturated) then
    result.value := WORD_MAX;
    result.saturated := true;
  else
    result.value := high_sum * HALF_WORD + low.low;
    result.saturated := false;
  end;
  if !SATURATED_FLAG then
    undefine result.saturated;
  end;
end;

startstate "reset"
begin
  undefine read;
  undefine add;
  undefine low;
  undefine sum;
  undefine write;
  undefine done;
  for address: address_t do
    undefine ram[address];
    valid[address] := false;
    reference[address] := 0;
  end;
  active := 0;
  view := 1;
  pending := false;
  undefine host_address;
  undefine host_wait;
  undefine host_read;
end;

-- One rising edge of core_clk. Input 0 leaves the cycle free, input i
-- issues an update of bin (i - 1) / 4 of the active half with square
-- (i - 1) % 4, and the last input is a step whose fill count is too low,
-- which takes port 1 but updates nothing. Request r > 0 asks for a host read
-- of bin r - 1 of the shadow half, and pass marks the bank passing a swap
-- boundary at this edge.
ruleset input: input_t; request: request_t; pass: boolean do
  rule "clock edge"
    (input = 0 | FAULT = 5 | isundefined(host_wait) | host_wait < WAIT_LIMIT)
    & (input = 0 | input = EMPTY_STEP
       | (input - 1) / (SQUARE_MAX + 1) < bins_of((pass ? 1 - active : active)))
    & (request = 0 | (!pending & !pass & isundefined(host_address) & isundefined(host_read.address)))
    & (request = 0 | request - 1 < bins_of(view))
    & (!pass | (!pending & isundefined(host_address) & isundefined(host_read.address)))
  ==>
  var
    issue: read_stage_t;
    registered: add_stage_t;
    result: sum_stage_t;
    low_result: low_stage_t;
    captured: host_read_t;
    host_capture: boolean;
    new_half: half_t;
    answer: word_t;
  begin
    -- Host read data registered at this edge. Its value follows from the
    -- write check, once no write to the bin is still to come.
    if !isundefined(host_read.address) then
      if host_read.valid then
        answer := host_read.data;
      else
        answer := 0;
      end;
      undefine host_read;
    end;

    -- swap boundary
    if pass then
      new_half := 1 - active;
      for address: address_t do
        if half_of(address) = new_half then
          if FAULT != 7 | input = 0 | input = EMPTY_STEP
             | address != address_of(new_half, (input - 1) / (SQUARE_MAX + 1)) then
            valid[address] := false;
          end;
          undefine ram[address];
          reference[address] := 0;
        end;
      end;
      active := new_half;
      pending := true;
    end;

    -- A shadow read can be captured at the edge at which it is presented.
    if request != 0 then
      host_address := address_of(view, request - 1);
      host_wait := 0;
    end;

    -- port 1 goes to the issuing update or to a waiting host read
    undefine issue;
    host_capture := false;
    if input = EMPTY_STEP then
      if !isundefined(host_wait) then
        host_wait := host_wait + 1;
      end;
    elsif input != 0 then
      issue.address := address_of(active, (input - 1) / (SQUARE_MAX + 1));
      issue.square := (input - 1) % (SQUARE_MAX + 1);
      issue.valid := valid[issue.address];
      issue.collided := collides(issue.address);
      valid[issue.address] := true;
      if !isundefined(host_wait) then
        host_wait := host_wait + 1;
      end;
    elsif !isundefined(host_address) then
      assert !in_flight(host_address) "a shadow read comes after the last write to its bin";
      captured.address := host_address;
      captured.valid := valid[host_address];
      port_data(host_address, collides(host_address), captured.data);
      host_capture := true;
    end;

    -- add
    undefine result;
    undefine low_result;
    if SPLIT_ADD then
      if !isundefined(low.address) then
        high_add(result);
      end;
      if !isundefined(add.address) then
        low_add(low_result);
      end;
    else
      if !isundefined(add.address) then
        single_add(result);
      end;
    end;

    -- read data registered at this edge
    undefine registered;
    if !isundefined(read.address) then
      registered.address := read.address;
      registered.square := read.square;
      registered.valid := read.valid;
      port_data(read.address, read.collided, registered.data);
    end;

    -- port 0 write captured at this edge
    if !isundefined(sum.address) then
      reference[sum.address] := saturate(reference[sum.address] + sum.square);
      assert sum.value = reference[sum.address] "every write carries the in-order sum";
      ram[sum.address] := sum.value;
    end;

    -- advance
    done := write;
    write := sum;
    undefine write.square;
    undefine write.saturated;
    sum := result;
    low := low_result;
    add := registered;
    read := issue;

    -- host side
    if host_capture then
      host_read := captured;
      undefine host_address;
      undefine host_wait;
    end;

    -- The view flips once no old-half write is still to be captured. A shadow
    -- read captured at the next edge then finds the write performed.
    if pending & !old_in_flight() then
      pending := false;
      view := 1 - active;
    end;
  end;
end;

invariant "a host read waits at most the stall limit"
  isundefined(host_wait) | host_wait <= WAIT_LIMIT;
