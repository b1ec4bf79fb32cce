-- Lane bank arbitration model

-- One firing of the rule is one core_clk cycle of one lane. Bank A stands for
-- banks 0 and 1 and bank B for banks 2 and 3. A depth/stencil write always
-- uses one of these pairs (chosen by quad_x[0]), so the conflicts are exact,
-- and a loader write needs A, B or both. The fill buffer holds two words
-- instead of sixteen. The other three lanes, which can only delay the source,
-- the pixel data and the bank read ports are left out. One core reset can
-- come in any cycle, and it is taken as a single firing.
const
  -- false for the base revision, true for the guard revision
  GUARD: false;

  -- Set to true to restrict the depth/stencil unit to a write of bank A in
  -- every cycle. The base revision is expected to fail "loader writes a fill
  -- word" then, and model.mk checks that it does.
  WRITE_EVERY_CYCLE: false;

  -- Set to true to leave the older loss bit out of the ready rule. The guard
  -- then drops ready one bank cycle early, and model.mk checks that it fails.
  SHORT_HISTORY: false;

  FILL_DEPTH: 2;

  -- Fill words are numbered modulo this, more than the words in flight.
  SEQUENCE: 4;

  -- Bank cycles in a row that the guard revision lets the loader lose. The
  -- ready rule below is written out for four.
  LOSS_LIMIT: 4;

type
  bank_t: enum { A, B };
  bank_set_t: enum { SET_A, SET_B, SET_AB };
  kind_t: enum { NONE, READ, WRITE };
  sequence_t: 0 .. SEQUENCE - 1;
  credit_t: 0 .. FILL_DEPTH;

  -- bank is defined for writes only
  request_t: record
    kind: kind_t;
    bank: bank_t;
  end;

  word_t: record
    valid: boolean;
    sequence: sequence_t;
  end;

  loader_write_t: record
    valid: boolean;
    banks: bank_set_t;
    sequence: sequence_t;
  end;

var
  -- depth/stencil port, R1 and the depth/stencil side of R2
  ready: boolean;
  port_request: request_t;
  bank_request: request_t;
  read_data: boolean;
  response: boolean;

  -- guard revision only, the losses of the bank cycle in R2 and the one before
  lost_bank: boolean;
  lost_last: boolean;

  -- loader, its pending write and its side of R2
  loader_write: loader_write_t;
  bank_write: loader_write_t;
  fill_buffer: array [0 .. FILL_DEPTH - 1] of sequence_t;
  fill_count: 0 .. FILL_DEPTH;
  fill_credit: boolean;

  -- fill link through the top
  decode_word: word_t;
  top_word: word_t;
  lane_word: word_t;
  top_credit: boolean;
  decode_credit: boolean;

  -- decode partition
  credits: credit_t;
  next_sequence: sequence_t;

  -- checker
  expected_sequence: sequence_t;
  accepted: array [1 .. 4] of request_t;
  loss_streak: 0 .. LOSS_LIMIT + 1;
  ready_history: array [1 .. 4] of boolean;
  loader_wrote: boolean;
  reset_done: boolean;
  reset_cycle: boolean;

function needs(banks: bank_set_t; bank: bank_t): boolean;
begin
  return banks = SET_AB | (banks = SET_A & bank = A) | (banks = SET_B & bank = B);
end;

function idle_request(): request_t;
var
  request: request_t;
begin
  request.kind := NONE;
  undefine request.bank;
  return request;
end;

function idle_word(): word_t;
var
  word: word_t;
begin
  word.valid := false;
  undefine word.sequence;
  return word;
end;

function next_in_sequence(value: sequence_t): sequence_t;
begin
  return value = SEQUENCE - 1 ? 0 : value + 1;
end;

function idle_write(): loader_write_t;
var
  write: loader_write_t;
begin
  write.valid := false;
  undefine write.banks;
  undefine write.sequence;
  return write;
end;

-- The pending write is arbitrated against R1 one cycle before its bank cycle,
-- as the arbiter's hold does.
function loader_holds(): boolean;
begin
  return loader_write.valid & port_request.kind = WRITE
         & needs(loader_write.banks, port_request.bank);
end;

function forms_write(): boolean;
begin
  return !loader_holds() & fill_count > 0;
end;

procedure reset_lane();
begin
  port_request := idle_request();
  bank_request := idle_request();
  read_data := false;
  response := false;
  lost_bank := false;
  lost_last := false;

  loader_write := idle_write();
  bank_write := idle_write();
  undefine fill_buffer;
  fill_count := 0;
  fill_credit := false;

  decode_word := idle_word();
  top_word := idle_word();
  lane_word := idle_word();
  top_credit := false;
  decode_credit := false;
  credits := FILL_DEPTH;
  next_sequence := 0;

  expected_sequence := 0;
  for age := 1 to 4 do
    accepted[age] := idle_request();
    ready_history[age] := true;
  end;
  loss_streak := 0;
  loader_wrote := false;
end;

startstate "reset"
begin
  reset_lane();
  ready := true;
  reset_done := false;
  reset_cycle := false;
end;

-- Ready is low in the first cycle after the reset, because its register was
-- reset. That cycle enters the history, so a guard drop in the next four
-- cycles fails the history check.
rule "core reset"
  !reset_done
==>
begin
  reset_lane();
  ready := false;
  reset_done := true;
  reset_cycle := true;
end;

-- Inputs of one cycle: the offered request and the banks of a new loader
-- write. Combinations that make no difference are fired once.
ruleset kind: kind_t; bank: bank_t; banks: bank_set_t do
  rule "cycle"
    (kind = WRITE | bank = A)
    & (forms_write() | banks = SET_A)
    & (!WRITE_EVERY_CYCLE | (kind = WRITE & bank = A))
  ==>
  var
    request: request_t;
    accept: boolean;
    hold: boolean;
    request_conflict: boolean;
    pop: boolean;
    send: boolean;
    next_write: loader_write_t;
    next_ready: boolean;
  begin
    -- sample the port
    if kind = NONE then
      request := idle_request();
    else
      request.kind := kind;
      if kind = WRITE then
        request.bank := bank;
      else
        undefine request.bank;
      end;
    end;
    accept := ready & kind != NONE;

    -- arbitrate the next bank cycle
    hold := loader_holds();

    -- check the bank cycle in R2
    if accepted[2].kind = WRITE then
      assert "depth/stencil write missed its bank cycle"
        bank_request.kind = WRITE & bank_request.bank = accepted[2].bank;
    end;
    assert "depth/stencil write without a request"
      bank_request.kind != WRITE | accepted[2].kind = WRITE;
    assert "read response not 4 cycles after acceptance"
      response = (accepted[4].kind = READ);
    if bank_write.valid then
      assert "loader and depth/stencil write share a bank"
        bank_request.kind != WRITE | !needs(bank_write.banks, bank_request.bank);
    end;

    -- check the fill word order
    if bank_write.valid then
      assert "fill word lost or duplicated" bank_write.sequence = expected_sequence;
      expected_sequence := next_in_sequence(expected_sequence);
    end;
    loader_wrote := bank_write.valid;

    -- Check the loss bound. Ready in this cycle decides the bank cycle after
    -- the one that is arbitrated now, so it must be low exactly when the
    -- loader loses its fourth bank cycle in a row now.
    if GUARD then
      if hold then
        assert "loader lost more than four bank cycles in a row"
          loss_streak < LOSS_LIMIT;
        loss_streak := loss_streak + 1;
      else
        loss_streak := 0;
      end;
      assert "ds_req_ready low in the wrong cycle"
        (!ready & !reset_cycle) = (loss_streak = LOSS_LIMIT);
      assert "ds_req_ready low twice in five cycles"
        ready | forall age: 1 .. 4 do ready_history[age] end;
    end;

    -- Drop ready for the port cycle whose request would take the bank cycle
    -- after the fourth loss in a row. The losses of the bank cycle in R2 and
    -- the one before are registered, and hold gives the next one. The request
    -- accepted now loses the one after, because a held write keeps its banks.
    if GUARD then
      request_conflict := accept & kind = WRITE & loader_write.valid
                          & needs(loader_write.banks, bank);
      next_ready := !((lost_last | SHORT_HISTORY) & lost_bank & hold
                      & request_conflict);
      lost_last := lost_bank;
      lost_bank := hold;
    else
      next_ready := true;
    end;

    -- load the loader side of R2
    if hold then
      bank_write := idle_write();
    else
      bank_write := loader_write;
    end;

    -- form the next loader write
    pop := forms_write();
    if pop then
      next_write.valid := true;
      next_write.banks := banks;
      next_write.sequence := fill_buffer[0];
    elsif hold then
      next_write := loader_write;
    else
      next_write := idle_write();
    end;
    loader_write := next_write;

    -- update the fill buffer
    if pop then
      for i := 0 to FILL_DEPTH - 2 do
        if i + 1 < fill_count then
          fill_buffer[i] := fill_buffer[i + 1];
        else
          undefine fill_buffer[i];
        end;
      end;
      undefine fill_buffer[FILL_DEPTH - 1];
      fill_count := fill_count - 1;
    end;
    if lane_word.valid then
      assert "fill buffer overflow" fill_count < FILL_DEPTH;
      fill_buffer[fill_count] := lane_word.sequence;
      fill_count := fill_count + 1;
    end;

    -- send while credits last
    send := credits > 0;
    if decode_credit then
      assert "credit beyond the fill buffer depth" credits - (send ? 1 : 0) < FILL_DEPTH;
    end;
    credits := credits - (send ? 1 : 0) + (decode_credit ? 1 : 0);

    -- shift the fill link and the credit return
    lane_word := top_word;
    top_word := decode_word;
    decode_credit := top_credit;
    top_credit := fill_credit;
    fill_credit := pop;

    if send then
      decode_word.valid := true;
      decode_word.sequence := next_sequence;
      next_sequence := next_in_sequence(next_sequence);
    else
      decode_word := idle_word();
    end;

    -- shift the depth/stencil pipeline
    response := read_data;
    read_data := bank_request.kind = READ;
    bank_request := port_request;
    if accept then
      port_request := request;
    else
      port_request := idle_request();
    end;

    -- record the history for the checks
    for age := 4 to 2 by -1 do
      accepted[age] := accepted[age - 1];
      ready_history[age] := ready_history[age - 1];
    end;
    accepted[1] := port_request;
    ready_history[1] := ready;

    ready := next_ready;
    reset_cycle := false;
  end;
end;

liveness "loader writes a fill word" loader_wrote;

liveness "ds_req_ready is high" ready;
