-- ============================================================================
-- reassembly.m : row tracker protocol at message level
-- ============================================================================

const
  -- reduced sizes
  MODULES        : 2;
  TILE_COLUMNS   : 1;
  ROWS           : 2;
  BANDS          : 2;
  FRAMES         : 4;
  TAGS           : BANDS * FRAMES;
  WINDOW         : TAGS / 2 - 1;
  TILE_ROWS      : MODULES / TILE_COLUMNS;
  TILE_STEPS     : 2 * TILE_COLUMNS;
  STEPS          : TILE_ROWS * TILE_STEPS;
  LAB_ROWS       : TILE_ROWS * ROWS;
  IN_FLIGHT      : 1;       -- claimed rows on their way to the bank
  NEW_BANDS      : 2;       -- farthest new band past the newest

  -- run configuration, set for each run
  VIOLATIONS     : false;
  RESETS         : false;
  TIMEOUT        : false;
  FLUSH          : false;
  FAULTS         : 0;

  -- rule numbers for FAULTS, one bit each
  RELEASED_IS_LATE   : 1;
  CLAIM_IS_DUPLICATE : 2;
  END_CHECK          : 3;
  RELEASE_CANCELS    : 4;
  SEAM_OTHER_BAND    : 5;
  TIMEOUT_ONE_BAND   : 6;
  SEAM_FLUSHED       : 7;

type
  tag_t          : 0 .. TAGS - 1;
  slot_t         : 0 .. 1;
  module_t       : 0 .. MODULES - 1;
  row_t          : 0 .. ROWS - 1;
  step_t         : 0 .. STEPS - 1;
  lab_row_t      : 0 .. LAB_ROWS - 1;
  result_t       : enum { HELD, NEW, DUPLICATE, LATE, WAIT };
  phase_t        : enum { IDLE, BODY, WAITING };
  seam_t         : enum { SEAM_READ, SEAM_ZERO, SEAM_CLAMPED, SEAM_MISSING,
                          SEAM_WAIT };
  rows_t         : array [module_t] of array [row_t] of boolean;

  slot_r : record
    held     : boolean;
    tag      : tag_t;
    mask     : rows_t;
    claim    : rows_t;
    intact   : rows_t;
    released : boolean;
    flushed  : boolean;
  end;

  ingress_r : record
    phase    : phase_t;
    tag      : tag_t;
    module   : module_t;
    row      : row_t;
    result   : result_t;
    slot     : slot_t;
  end;

  source_r : record
    tag      : tag_t;
    row      : row_t;
    sent     : array [module_t] of boolean;
    stopped  : boolean;
  end;

  pass_r : record
    active   : boolean;
    slot     : slot_t;
    step     : step_t;
    missing  : boolean;
  end;

var
  slots          : array [slot_t] of slot_r;
  older          : slot_t;
  newest         : tag_t;
  ingress        : ingress_r;
  source         : source_r;
  pass           : pass_r;
  output_tag     : tag_t;
  output_row     : lab_row_t;
  progress       : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function fixed (rule_number : 0 .. 15) : boolean;
begin
  return ((FAULTS >> rule_number) & 1) = 0;
end;

function distance (a : tag_t; b : tag_t) : 0 .. TAGS - 1;
begin
  return (a + TAGS - b) % TAGS;
end;

-- Serial-number order, as on the 25-bit tag
function later (a : tag_t; b : tag_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= WINDOW;
end;

function next_tag (tag : tag_t) : tag_t;
begin
  return (tag + 1) % TAGS;
end;

function other (slot : slot_t) : slot_t;
begin
  return 1 - slot;
end;

function complete (slot : slot_t) : boolean;
begin
  return forall module : module_t do
           forall row : row_t do slots[slot].mask[module][row] end
         end;
end;

function drained () : boolean;
begin
  return source.stopped & !slots[0].held & !slots[1].held & !pass.active
         & ingress.phase = IDLE;
end;

procedure clear_slot (slot : slot_t);
begin
  slots[slot].held     := false;
  slots[slot].released := false;
  slots[slot].flushed  := false;
  undefine slots[slot].tag;
  for module : module_t do
    for row : row_t do
      slots[slot].mask[module][row]  := false;
      slots[slot].claim[module][row] := false;
      undefine slots[slot].intact[module][row];
    end;
  end;
end;

procedure clear_ingress ();
begin
  ingress.phase := IDLE;
  undefine ingress.tag;
  undefine ingress.module;
  undefine ingress.row;
  undefine ingress.result;
  undefine ingress.slot;
end;

procedure clear_pass ();
begin
  pass.active := false;
  undefine pass.slot;
  undefine pass.step;
  undefine pass.missing;
end;

-- ----------------------------------------------------------------------------
-- Row tracker
-- ----------------------------------------------------------------------------

procedure lookup (tag : tag_t; module : module_t; row : row_t;
                  var result : result_t; var slot : slot_t);
begin
  undefine slot;
  for held_slot : slot_t do
    if slots[held_slot].held & slots[held_slot].tag = tag then
      if slots[held_slot].released & fixed(RELEASED_IS_LATE) then
        result := LATE;
      elsif slots[held_slot].mask[module][row] then
        result := DUPLICATE;
      elsif slots[held_slot].claim[module][row] & fixed(CLAIM_IS_DUPLICATE) then
        result := DUPLICATE;
      else
        result := HELD;
        slot   := held_slot;
      end;
      return;
    end;
  end;
  if !isundefined(newest) & !later(tag, newest) then
    result := LATE;
  elsif !slots[0].held then
    result := NEW;
    slot   := 0;
  elsif !slots[1].held then
    result := NEW;
    slot   := 1;
  else
    result := WAIT;
  end;
end;

-- A write that reaches a claimed or complete row from any packet other than
-- its claimant overwrites data that a pass will read.
procedure write_row (slot : slot_t; module : module_t; row : row_t;
                     claimant : boolean);
begin
  assert !(pass.active & pass.slot = slot) "write into the slot in pass";
  assert !slots[slot].released "write into a released band";
  if slots[slot].mask[module][row] | slots[slot].claim[module][row] then
    if !claimant then
      slots[slot].intact[module][row] := false;
    end;
  end;
end;

procedure release (slot : slot_t);
begin
  slots[slot].released := true;
  if fixed(RELEASE_CANCELS) then
    for module : module_t do
      for row : row_t do
        if slots[slot].claim[module][row] then
          slots[slot].claim[module][row] := false;
          undefine slots[slot].intact[module][row];
        end;
      end;
    end;
  end;
end;

procedure claim (slot : slot_t);
begin
  assert slots[slot].held & slots[slot].tag = ingress.tag
    "claim in a slot that does not hold the band";
  if slots[slot].mask[ingress.module][ingress.row]
     | slots[slot].claim[ingress.module][ingress.row] then
    error "claim of a row that is already claimed or written";
  end;
  slots[slot].claim[ingress.module][ingress.row]  := true;
  slots[slot].intact[ingress.module][ingress.row] := true;
end;

procedure allocate (slot : slot_t);
begin
  if slots[slot].held then
    error "allocation of a held slot";
  end;
  for held_slot : slot_t do
    assert !(slots[held_slot].held & slots[held_slot].tag = ingress.tag)
      "two held bands with one tag";
  end;
  clear_slot(slot);
  slots[slot].held := true;
  slots[slot].tag  := ingress.tag;
  if slots[other(slot)].held then
    older := other(slot);
  else
    older := slot;
  end;
  newest := ingress.tag;
end;

procedure free (slot : slot_t);
begin
  clear_slot(slot);
  if slots[other(slot)].held then
    older := other(slot);
  else
    undefine older;
  end;
end;

-- A beat for a released slot is discarded before the bank
procedure last_beat ();
begin
  if !(slots[ingress.slot].released & fixed(RELEASE_CANCELS)) then
    write_row(ingress.slot, ingress.module, ingress.row, false);
  end;
end;

-- Last beat of a good packet
procedure packet_end ();
var
  slot : slot_t;
begin
  switch ingress.result
  case HELD:
    slot := ingress.slot;
    if !fixed(END_CHECK) then
      claim(slot);
    elsif slots[slot].held & slots[slot].tag = ingress.tag
          & !slots[slot].released then
      claim(slot);
    elsif slots[slot].held & slots[slot].tag != ingress.tag then
      error "held packet ends in a slot of another band";
    else
      last_beat();
    end;
  case NEW:
    slot := ingress.slot;
    if !fixed(END_CHECK) then
      allocate(slot);
      claim(slot);
    elsif slots[slot].held then
      error "new packet ends in a held slot";
    elsif isundefined(newest) | later(ingress.tag, newest) then
      allocate(slot);
      claim(slot);
    else
      last_beat();
    end;
  case DUPLICATE, LATE:
  else
    error "packet end without a lookup";
  end;
end;

-- ----------------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------------

function step_module (step : step_t) : module_t;
begin
  return (step / TILE_STEPS) * TILE_COLUMNS + step % TILE_COLUMNS;
end;

function step_is_seam (step : step_t) : boolean;
begin
  return step % TILE_STEPS >= TILE_COLUMNS;
end;

-- Seam source of the current step
function seam_source () : seam_t;
var
  this_slot  : slot_t;
  next_slot  : slot_t;
  seam_tag   : tag_t;
  module     : module_t;
begin
  this_slot := pass.slot;
  next_slot := other(this_slot);
  seam_tag  := next_tag(slots[this_slot].tag);
  module    := step_module(pass.step);
  if slots[this_slot].tag % BANDS = BANDS - 1 then
    return SEAM_CLAMPED;
  elsif pass.missing then
    return SEAM_ZERO;
  elsif slots[next_slot].held & slots[next_slot].tag = seam_tag then
    if slots[next_slot].mask[module][0] then
      return SEAM_READ;
    elsif slots[next_slot].released then
      return SEAM_ZERO;
    else
      return SEAM_WAIT;
    end;
  elsif slots[next_slot].held then
    assert later(slots[next_slot].tag, seam_tag) "other slot holds an older band";
    if fixed(SEAM_OTHER_BAND) then
      return SEAM_MISSING;
    else
      return SEAM_WAIT;
    end;
  elsif slots[this_slot].flushed & fixed(SEAM_FLUSHED) then
    return SEAM_MISSING;
  else
    return SEAM_WAIT;
  end;
end;

procedure read_row (slot : slot_t; module : module_t; row : row_t);
begin
  if slots[slot].mask[module][row] then
    assert slots[slot].intact[module][row] "pass reads an overwritten row";
  elsif !slots[slot].released then
    error "pass reads a row that was never written";
  end;
end;

procedure emit (tag : tag_t; lab_row : lab_row_t);
begin
  if isundefined(output_tag) then
    assert lab_row = 0 "first output row out of order";
  elsif tag = output_tag then
    assert lab_row = output_row + 1 "output rows out of order";
  else
    assert later(tag, output_tag) & lab_row = 0 "passes out of tag order";
  end;
  output_tag := tag;
  output_row := lab_row;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_slot(0);
  clear_slot(1);
  undefine older;
  undefine newest;
  clear_ingress();
  clear_pass();
  source.stopped := false;
  if VIOLATIONS then
    undefine source.tag;
    undefine source.row;
    undefine source.sent;
  else
    source.tag := 0;
    source.row := 0;
    for module : module_t do
      source.sent[module] := false;
    end;
  end;
  undefine output_tag;
  undefine output_row;
  progress := false;
end;

-- ----------------------------------------------------------------------------
-- Source
-- ----------------------------------------------------------------------------

-- Every tag in use stays within WINDOW of the newest band and of the oldest
-- band still held or passed, so that the reduced tag keeps the order of the
-- 25-bit one.
function tag_allowed (tag : tag_t) : boolean;
begin
  if isundefined(newest) then
    return true;
  elsif later(tag, newest) then
    if distance(tag, newest) > NEW_BANDS then
      return false;
    elsif !isundefined(older) then
      return distance(tag, slots[older].tag) <= WINDOW;
    elsif !isundefined(output_tag) then
      return distance(tag, output_tag) <= WINDOW;
    else
      return true;
    end;
  else
    return distance(newest, tag) <= WINDOW;
  end;
end;

-- Shift every tag by whole frames so that the newest band is in frame 0
procedure normalize ();
var
  shift : tag_t;
begin
  if !isundefined(newest) then
    shift := newest - newest % BANDS;
  elsif !isundefined(output_tag) then
    shift := output_tag - output_tag % BANDS;
  elsif !isundefined(ingress.tag) then
    shift := ingress.tag - ingress.tag % BANDS;
  elsif !isundefined(source.tag) then
    shift := source.tag - source.tag % BANDS;
  else
    shift := 0;
  end;
  if shift != 0 then
    for slot : slot_t do
      if slots[slot].held then
        slots[slot].tag := (slots[slot].tag + TAGS - shift) % TAGS;
      end;
    end;
    if !isundefined(newest) then
      newest := (newest + TAGS - shift) % TAGS;
    end;
    if !isundefined(output_tag) then
      output_tag := (output_tag + TAGS - shift) % TAGS;
    end;
    if !isundefined(ingress.tag) then
      ingress.tag := (ingress.tag + TAGS - shift) % TAGS;
    end;
    if !isundefined(source.tag) then
      source.tag := (source.tag + TAGS - shift) % TAGS;
    end;
  end;
end;

-- In-order source under the row-major contract
function source_may_send (module : module_t) : boolean;
var
  last_of_band : boolean;
begin
  last_of_band := source.row = ROWS - 1
                  & forall other_module : module_t do
                      other_module = module | source.sent[other_module]
                    end;
  return !source.sent[module] & tag_allowed(source.tag)
         & (!last_of_band | tag_allowed(next_tag(source.tag)));
end;

procedure source_advance (module : module_t);
begin
  source.sent[module] := true;
  if forall any : module_t do source.sent[any] end then
    for any : module_t do
      source.sent[any] := false;
    end;
    if source.row = ROWS - 1 then
      source.row := 0;
      source.tag := next_tag(source.tag);
    else
      source.row := source.row + 1;
    end;
  end;
end;

procedure admit (result : result_t; slot : slot_t);
begin
  if result = WAIT then
    ingress.phase := WAITING;
  else
    ingress.phase  := BODY;
    ingress.result := result;
    if result = HELD | result = NEW then
      ingress.slot := slot;
      write_row(slot, ingress.module, ingress.row, false);
    end;
  end;
end;

procedure start_packet (tag : tag_t; module : module_t; row : row_t);
var
  result : result_t;
  slot   : slot_t;
begin
  ingress.tag    := tag;
  ingress.module := module;
  ingress.row    := row;
  lookup(tag, module, row, result, slot);
  admit(result, slot);
end;

ruleset module : module_t do
  rule "packet in order"
    !VIOLATIONS & ingress.phase = IDLE & source_may_send(module)
  ==>
  begin
    progress := false;
    start_packet(source.tag, module, source.row);
    source_advance(module);
    normalize();
  end;
end;

-- Any header, repeated, late, early or lost, with any ending
ruleset tag : tag_t; module : module_t; row : row_t do
  rule "packet"
    VIOLATIONS & ingress.phase = IDLE & !source.stopped & tag_allowed(tag)
  ==>
  begin
    progress := false;
    start_packet(tag, module, row);
    normalize();
  end;
end;

rule "source stops"
  FLUSH & ingress.phase = IDLE & !source.stopped
==>
begin
  progress := false;
  source.stopped := true;
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

function waits () : boolean;
var
  result : result_t;
  slot   : slot_t;
begin
  lookup(ingress.tag, ingress.module, ingress.row, result, slot);
  return result = WAIT;
end;

rule "third band admitted"
  ingress.phase = WAITING & !waits()
==>
var
  result : result_t;
  slot   : slot_t;
begin
  progress := false;
  lookup(ingress.tag, ingress.module, ingress.row, result, slot);
  admit(result, slot);
end;

function in_flight () : 0 .. 2 * MODULES * ROWS;
var
  count : 0 .. 2 * MODULES * ROWS;
begin
  count := 0;
  for slot : slot_t do
    for module : module_t do
      for row : row_t do
        if slots[slot].claim[module][row] then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

rule "packet end good"
  ingress.phase = BODY & in_flight() < IN_FLIGHT
==>
begin
  progress := false;
  packet_end();
  clear_ingress();
  normalize();
end;

-- A bad packet's last beat still reaches the bank, and nothing is claimed
rule "packet end bad"
  VIOLATIONS & ingress.phase = BODY
==>
begin
  progress := false;
  if ingress.result = HELD | ingress.result = NEW then
    last_beat();
  end;
  clear_ingress();
end;

ruleset slot : slot_t; module : module_t; row : row_t do
  rule "row written"
    slots[slot].claim[module][row]
  ==>
  begin
    progress := false;
    if !slots[slot].held then
      error "row written into a free slot";
    end;
    write_row(slot, module, row, true);
    slots[slot].claim[module][row] := false;
    slots[slot].mask[module][row]  := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Release
-- ----------------------------------------------------------------------------

rule "timeout"
  TIMEOUT & ingress.phase = WAITING & waits()
==>
var
  oldest : slot_t;
  newer  : slot_t;
begin
  progress := false;
  oldest := older;
  newer  := other(older);
  if !fixed(TIMEOUT_ONE_BAND) then
    if !complete(oldest) & !complete(newer) & !slots[oldest].released then
      release(oldest);
    end;
  elsif !complete(oldest) & !slots[oldest].released then
    release(oldest);
  elsif slots[newer].held & !complete(newer) & !slots[newer].released then
    release(newer);
  end;
end;

rule "flush"
  FLUSH & exists slot : slot_t do slots[slot].held & !slots[slot].flushed end
==>
begin
  progress := false;
  for slot : slot_t do
    if slots[slot].held then
      release(slot);
      slots[slot].flushed := true;
    end;
  end;
end;

rule "core reset"
  RESETS
==>
begin
  progress := false;
  clear_slot(0);
  clear_slot(1);
  undefine older;
  undefine newest;
  clear_ingress();
  clear_pass();
  undefine output_tag;
  undefine output_row;
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Band pass
-- ----------------------------------------------------------------------------

rule "pass start"
  !pass.active & !isundefined(older)
  & (complete(older) | slots[older].released)
==>
begin
  progress       := false;
  pass.active    := true;
  pass.slot      := older;
  pass.step      := 0;
  pass.missing   := false;
end;

rule "pass step"
  pass.active & (!step_is_seam(pass.step) | seam_source() != SEAM_WAIT)
==>
var
  this_slot : slot_t;
  tag       : tag_t;
  module    : module_t;
  tile      : 0 .. TILE_ROWS - 1;
  source_of : seam_t;
begin
  progress  := false;
  this_slot := pass.slot;
  tag       := slots[this_slot].tag;
  module    := step_module(pass.step);
  tile      := pass.step / TILE_STEPS;

  -- interior rows
  if !step_is_seam(pass.step) then
    for row : row_t do
      read_row(this_slot, module, row);
    end;
    if pass.step % TILE_STEPS = TILE_COLUMNS - 1 then
      for row : 0 .. ROWS - 2 do
        emit(tag, tile * ROWS + row);
      end;
    end;

  -- seam row
  else
    read_row(this_slot, module, ROWS - 1);
    source_of := seam_source();
    if source_of = SEAM_READ then
      read_row(other(this_slot), module, 0);
    elsif source_of = SEAM_MISSING then
      pass.missing := true;
      if later(next_tag(tag), newest) then
        newest := next_tag(tag);
      end;
    end;
    if pass.step % TILE_STEPS = TILE_STEPS - 1 then
      emit(tag, tile * ROWS + ROWS - 1);
    end;
  end;

  -- pass done
  if pass.step = STEPS - 1 then
    free(this_slot);
    clear_pass();
    progress := true;
  else
    pass.step := pass.step + 1;
  end;
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "two held bands with one tag"
  !(slots[0].held & slots[1].held & slots[0].tag = slots[1].tag);

invariant "older slot holds the earlier band"
  (slots[0].held & slots[1].held)
  -> later(slots[other(older)].tag, slots[older].tag);

invariant "tags inside the serial-number window"
  forall slot : slot_t do
    slots[slot].held
    -> !isundefined(newest) & distance(newest, slots[slot].tag) <= WINDOW
  end;

invariant "pass runs on a ready band"
  pass.active -> slots[pass.slot].held;

liveness "a pass completes or the block drains"
  progress | drained();
