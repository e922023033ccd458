-- ============================================================================
-- tracker_pipeline.m : row tracker and sequencer pipeline by cycle
-- ============================================================================

const
  -- reduced sizes
  MODULES        : 2;
  ROWS           : 1;
  BEATS          : 2;
  BANDS          : 2;
  FRAMES         : 4;
  TAGS           : BANDS * FRAMES;
  WINDOW         : TAGS / 2 - 1;
  NEW_BANDS      : 2;       -- farthest new band past the newest
  SEAM_GROUPS    : 2;       -- seam groups of each module
  GROUPS         : 1 + MODULES * SEAM_GROUPS;
  TAG_CHOICES    : 2 + NEW_BANDS;
  HEADERS        : TAG_CHOICES * MODULES * ROWS;
  OFFERS         : 3 + HEADERS;

  -- run configuration, set for each run
  VIOLATIONS     : true;
  TIMEOUT        : true;
  FLUSH          : true;
  FAULTS         : 0;

  -- rule numbers for FAULTS, one bit each
  MASK_AFTER_WRITE   : 1;
  CLAIM_IS_DUPLICATE : 2;
  FREE_AFTER_READ    : 3;
  RELEASE_DISCARDS   : 4;
  MISSING_BEFORE_NEW : 5;

type
  tag_t          : 0 .. TAGS - 1;
  slot_t         : 0 .. 1;
  module_t       : 0 .. MODULES - 1;
  row_t          : 0 .. ROWS - 1;
  word_t         : 0 .. BEATS - 1;
  position_t     : 0 .. GROUPS;
  offer_t        : 0 .. OFFERS - 1;
  event_t        : enum { QUIET, FLUSH_PULSE, TIMEOUT_PULSE };
  result_t       : enum { HELD, NEW, DUPLICATE, LATE, WAIT };
  seam_t         : enum { SEAM_READ, SEAM_ZERO, SEAM_CLAMPED, SEAM_MISSING,
                          SEAM_WAIT };
  rows_t         : array [module_t] of array [row_t] of boolean;
  words_t        : array [word_t] of boolean;

  slot_r : record
    held     : boolean;
    tag      : tag_t;
    mask     : rows_t;
    claim    : rows_t;
    released : boolean;
    flushed  : boolean;
    fresh    : array [module_t] of array [row_t] of words_t;
  end;

  -- beat in the check stage
  check_r : record
    valid    : boolean;
    index    : word_t;
    changed  : boolean;
  end;

  -- packet in the check stage, header from its first beat
  packet_r : record
    received : 0 .. BEATS;
    tag      : tag_t;
    module   : module_t;
    row      : row_t;
    result   : result_t;
    slot     : slot_t;
    landed   : words_t;
  end;

  -- bank write register
  write_r : record
    valid    : boolean;
    slot     : slot_t;
    module   : module_t;
    row      : row_t;
    word     : word_t;
    row_end  : boolean;
    claimant : boolean;
    current  : boolean;
  end;

  pass_r : record
    active   : boolean;
    slot     : slot_t;
    position : position_t;
    missing  : boolean;
  end;

  -- issued group in G0 and G1
  group_r : record
    valid    : boolean;
    slot     : slot_t;
    tag      : tag_t;
    module   : module_t;
    read     : rows_t;
    other    : boolean;
    last     : boolean;
  end;

var
  slots          : array [slot_t] of slot_r;
  older          : slot_t;
  newest         : tag_t;
  check          : check_r;
  packet         : packet_r;
  write          : write_r;
  pass           : pass_r;
  stage          : array [0 .. 1] of group_r;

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

function tag_allowed (tag : tag_t) : boolean;
begin
  if isundefined(newest) then
    return true;
  elsif later(tag, newest) then
    return distance(tag, newest) <= NEW_BANDS
           & (isundefined(older) | distance(tag, slots[older].tag) <= WINDOW);
  else
    return distance(newest, tag) <= WINDOW;
  end;
end;

procedure clear_slot (slot : slot_t);
begin
  slots[slot].held     := false;
  slots[slot].released := false;
  slots[slot].flushed  := false;
  undefine slots[slot].tag;
  undefine slots[slot].fresh;
  for module : module_t do
    for row : row_t do
      slots[slot].mask[module][row]  := false;
      slots[slot].claim[module][row] := false;
    end;
  end;
end;

procedure clear_group (var group : group_r);
begin
  undefine group;
  group.valid := false;
end;

function shifted (tag : tag_t; shift : tag_t) : tag_t;
begin
  return (tag + TAGS - shift) % TAGS;
end;

-- Shift every tag by whole frames so that the newest band is in frame 0
procedure normalize ();
var
  shift : tag_t;
begin
  if !isundefined(newest) then
    shift := newest - newest % BANDS;
  elsif !isundefined(packet.tag) then
    shift := packet.tag - packet.tag % BANDS;
  else
    shift := 0;
  end;
  if shift != 0 then
    for slot : slot_t do
      if slots[slot].held then
        slots[slot].tag := shifted(slots[slot].tag, shift);
      end;
    end;
    if !isundefined(newest) then
      newest := shifted(newest, shift);
    end;
    if !isundefined(packet.tag) then
      packet.tag := shifted(packet.tag, shift);
    end;
    for number : 0 .. 1 do
      if stage[number].valid then
        stage[number].tag := shifted(stage[number].tag, shift);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Row tracker lookup, combinational on the tables
-- ----------------------------------------------------------------------------

procedure lookup (tag : tag_t; module : module_t; row : row_t;
                  var result : result_t; var slot : slot_t);
begin
  undefine slot;
  for held_slot : slot_t do
    if slots[held_slot].held & slots[held_slot].tag = tag then
      if slots[held_slot].released then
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

-- ----------------------------------------------------------------------------
-- Sequencer decode
-- ----------------------------------------------------------------------------

-- Group 0 stands for every interior group of the band, then SEAM_GROUPS
-- seam groups per module.
function seam_module (position : position_t) : module_t;
begin
  return (position - 1) / SEAM_GROUPS;
end;

function seam_source (position : position_t) : seam_t;
var
  this_slot : slot_t;
  next_slot : slot_t;
  seam_tag  : tag_t;
  module    : module_t;
begin
  this_slot := pass.slot;
  next_slot := other(this_slot);
  seam_tag  := next_tag(slots[this_slot].tag);
  module    := seam_module(position);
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
  elsif slots[next_slot].held | slots[this_slot].flushed then
    return SEAM_MISSING;
  else
    return SEAM_WAIT;
  end;
end;

function can_issue () : boolean;
begin
  return pass.active & pass.position < GROUPS
         & (pass.position = 0 | seam_source(pass.position) != SEAM_WAIT);
end;

-- Banks are (slot, row parity)
function reads_bank (slot : slot_t; parity : 0 .. 1) : boolean;
begin
  if !stage[1].valid then
    return false;
  end;
  if stage[1].slot = slot then
    return exists module : module_t do
             exists row : row_t do
               stage[1].read[module][row] & row % 2 = parity
             end
           end;
  end;
  return stage[1].other & parity = 0;
end;

-- ----------------------------------------------------------------------------
-- Ingress decode
-- ----------------------------------------------------------------------------

-- Result and bank write of the beat in the check stage
procedure check_decision (var result : result_t; var slot : slot_t;
                          var to_bank : boolean);
begin
  if check.index = 0 then
    lookup(packet.tag, packet.module, packet.row, result, slot);
  else
    result := packet.result;
    if result = HELD | result = NEW then
      slot := packet.slot;
    else
      undefine slot;
    end;
  end;
  to_bank := result = HELD | result = NEW;
  if to_bank & result = HELD then
    if slots[slot].released & fixed(RELEASE_DISCARDS) then
      to_bank := false;
    end;
  end;
end;

function write_discarded () : boolean;
begin
  return write.valid & slots[write.slot].released & fixed(RELEASE_DISCARDS);
end;

-- A lane read always wins the bank
function write_lands () : boolean;
begin
  return write.valid & !write_discarded()
         & !reads_bank(write.slot, write.row % 2);
end;

function check_leaves () : boolean;
var
  result  : result_t;
  slot    : slot_t;
  to_bank : boolean;
begin
  if !check.valid then
    return true;
  end;
  check_decision(result, slot, to_bank);
  if result = WAIT then
    return false;
  end;
  return !to_bank | !write.valid | write_discarded() | write_lands();
end;

function check_waits () : boolean;
var
  result  : result_t;
  slot    : slot_t;
  to_bank : boolean;
begin
  if !check.valid then
    return false;
  elsif check.index != 0 then
    return false;
  end;
  check_decision(result, slot, to_bank);
  return result = WAIT;
end;

-- First beat: the band of the older or the newer held slot, or a band one or
-- two past the newest
function header_allowed (choice : 0 .. TAG_CHOICES - 1) : boolean;
begin
  if isundefined(newest) then
    return choice = 2;
  elsif choice = 0 then
    return !isundefined(older);
  elsif choice = 1 then
    return !isundefined(older) & slots[other(older)].held;
  else
    return tag_allowed((newest + choice - 1) % TAGS);
  end;
end;

function header_tag (choice : 0 .. TAG_CHOICES - 1) : tag_t;
begin
  if isundefined(newest) then
    return 0;
  elsif choice = 0 then
    return slots[older].tag;
  elsif choice = 1 then
    return slots[other(older)].tag;
  else
    return (newest + choice - 1) % TAGS;
  end;
end;

-- Offers: 0 none, 1 next beat, 2 next beat with a changed header, then
-- first beats
function offer_allowed (offer : offer_t) : boolean;
begin
  if offer = 0 then
    return true;
  elsif offer <= 2 then
    if isundefined(packet.received) then
      return false;
    elsif packet.received = BEATS | (offer = 2 & !VIOLATIONS) then
      return false;
    end;
  elsif !isundefined(packet.received) then
    if packet.received < BEATS then
      return false;
    end;
  end;
  if offer >= 3 then
    if !header_allowed((offer - 3) / (MODULES * ROWS)) then
      return false;
    end;
  end;
  return check_leaves();
end;

function event_allowed (event : event_t) : boolean;
begin
  switch event
  case QUIET:
    return true;
  case FLUSH_PULSE:
    return FLUSH & exists slot : slot_t do
                     slots[slot].held & !slots[slot].flushed
                   end;
  case TIMEOUT_PULSE:
    return TIMEOUT & check_waits();
  end;
  return false;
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
  undefine check;
  check.valid := false;
  undefine packet;
  undefine write;
  write.valid := false;
  undefine pass;
  pass.active := false;
  clear_group(stage[0]);
  clear_group(stage[1]);
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- Every decision below is taken on the registers of this cycle, and every
-- register is then written at the closing edge.
ruleset offer : offer_t; credit : boolean; event : event_t do
  rule "cycle"
    offer_allowed(offer) & (credit | can_issue()) & event_allowed(event)
  ==>
  var
    -- ingress
    result       : result_t;
    slot         : slot_t;
    to_bank      : boolean;
    leaves       : boolean;
    lands        : boolean;
    discards     : boolean;
    good         : boolean;
    claimed      : boolean;
    allocated    : boolean;
    landed       : words_t;
    next_write   : write_r;
    first_tag    : tag_t;
    index        : 0 .. HEADERS - 1;
    -- sequencer
    issue        : boolean;
    issued       : group_r;
    declared     : boolean;
    missing_tag  : tag_t;
    pass_done    : boolean;
    done_slot    : slot_t;
    start        : boolean;
    -- tracker
    release      : array [slot_t] of boolean;
  begin
    -- ------------------------------------------------------------------------
    -- Bank reads of G1, sampled at this edge
    -- ------------------------------------------------------------------------
    if stage[1].valid then
      alias group : stage[1]; this : slots[stage[1].slot] do
        for module : module_t do
          for row : row_t do
            if group.read[module][row] then
              assert this.held & this.tag = group.tag
                "slot freed before its last read";
              assert this.mask[module][row]
                "read of a row whose mask bit is clear";
              for word : word_t do
                assert this.fresh[module][row][word]
                  "read of a row before its last beat is written";
              end;
            end;
          end;
        end;
      end;
      if stage[1].other then
        alias group : stage[1]; next : slots[other(stage[1].slot)] do
          assert next.held & next.tag = next_tag(group.tag)
            "seam read of a slot that no longer holds the next band";
          assert next.mask[group.module][0]
            "seam read of a row whose mask bit is clear";
          for word : word_t do
            assert next.fresh[group.module][0][word]
              "seam read of a row before its last beat is written";
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Decisions on this cycle's registers
    -- ------------------------------------------------------------------------

    -- first beat offered
    if offer >= 3 then
      index     := offer - 3;
      first_tag := header_tag(index / (MODULES * ROWS));
    else
      undefine index;
      undefine first_tag;
    end;

    -- bank write
    lands    := write_lands();
    discards := write_discarded();
    if isundefined(packet.received) then
      undefine landed;
    else
      landed := packet.landed;
      if lands & write.current then
        landed[write.word] := true;
      end;
    end;

    -- check stage and packet end
    leaves  := false;
    good    := false;
    to_bank := false;
    undefine result;
    undefine slot;
    if check.valid then
      check_decision(result, slot, to_bank);
      leaves := check_leaves();
      good   := leaves & check.index = BEATS - 1 & !check.changed;
    end;

    -- issue, with the seam check on this cycle's tables
    issue    := credit & can_issue();
    declared := false;
    undefine missing_tag;
    clear_group(issued);
    if issue then
      issued.valid := true;
      issued.slot  := pass.slot;
      issued.tag   := slots[pass.slot].tag;
      issued.last  := pass.position = GROUPS - 1;
      issued.other := false;
      for module : module_t do
        for row : row_t do
          if pass.position = 0
             | module = seam_module(pass.position) & row = ROWS - 1 then
            issued.read[module][row] := slots[pass.slot].mask[module][row];
          else
            issued.read[module][row] := false;
          end;
        end;
      end;
      if pass.position != 0 then
        issued.module := seam_module(pass.position);
        switch seam_source(pass.position)
        case SEAM_READ:
          issued.other := true;
        case SEAM_MISSING:
          declared    := true;
          missing_tag := next_tag(issued.tag);
        else
        end;
      end;
    end;

    -- pass done frees the slot after its last bank read
    pass_done := false;
    undefine done_slot;
    if fixed(FREE_AFTER_READ) then
      if stage[1].valid & stage[1].last then
        pass_done := true;
        done_slot := stage[1].slot;
      end;
    elsif issue & issued.last then
      pass_done := true;
      done_slot := issued.slot;
    end;
    start := !pass.active & !isundefined(older);
    if start then
      start := complete(older) | slots[older].released;
    end;

    -- claim and allocation, a band declared missing is no longer new
    claimed   := false;
    allocated := false;
    if good then
      if result = HELD then
        claimed := slots[slot].held & slots[slot].tag = packet.tag
                   & !slots[slot].released
                   & !slots[slot].mask[packet.module][packet.row]
                   & !slots[slot].claim[packet.module][packet.row];
      elsif result = NEW then
        if slots[slot].held then
          error "new packet ends in a held slot";
        end;
        allocated := isundefined(newest) | later(packet.tag, newest);
        if declared & fixed(MISSING_BEFORE_NEW) then
          allocated := allocated & later(packet.tag, missing_tag);
        end;
        claimed := allocated;
      end;
    end;

    -- releases by flush or timeout
    for any : slot_t do
      release[any] := event = FLUSH_PULSE & slots[any].held;
    end;
    if event = TIMEOUT_PULSE then
      if !complete(older) & !slots[older].released then
        release[older] := true;
      elsif !complete(other(older)) & !slots[other(older)].released then
        release[other(older)] := true;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Bank write at the edge
    -- ------------------------------------------------------------------------
    if lands then
      alias target : slots[write.slot] do
        assert !target.released "write into a released band";
        assert !(pass.active & pass.slot = write.slot)
               & !(stage[0].valid & stage[0].slot = write.slot)
               & !(stage[1].valid & stage[1].slot = write.slot)
          "write into a slot while its pass reads it";
        if target.mask[write.module][write.row]
           | target.claim[write.module][write.row] then
          if !write.claimant then
            error "another packet writes a claimed or written row";
          end;
          target.fresh[write.module][write.row][write.word] := true;
        end;

        -- mask bit once the last beat is in the bank
        if write.row_end & fixed(MASK_AFTER_WRITE) then
          if target.held & target.claim[write.module][write.row] then
            target.claim[write.module][write.row] := false;
            target.mask[write.module][write.row]  := true;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Tracker tables at the edge
    -- ------------------------------------------------------------------------
    for any : slot_t do
      if release[any] then
        slots[any].released := true;
        if event = FLUSH_PULSE then
          slots[any].flushed := true;
        end;
      end;
    end;

    if allocated then
      assert !(declared & packet.tag = missing_tag)
        "band allocated in the cycle that declares it missing";
      assert !(pass.active & pass.slot = slot)
             & !(stage[0].valid & stage[0].slot = slot)
             & !(stage[1].valid & stage[1].slot = slot)
        "slot reused before its last read";
      clear_slot(slot);
      slots[slot].held := true;
      slots[slot].tag  := packet.tag;
      if slots[other(slot)].held then
        older := other(slot);
      else
        older := slot;
      end;
      newest := packet.tag;
    end;

    if claimed then
      alias target : slots[slot] do
        target.claim[packet.module][packet.row] := true;
        for word : word_t do
          target.fresh[packet.module][packet.row][word] :=
            word != BEATS - 1 & landed[word];
        end;
        if !fixed(MASK_AFTER_WRITE) then
          target.claim[packet.module][packet.row] := false;
          target.mask[packet.module][packet.row]  := true;
        end;
      end;
    end;

    if declared then
      if later(missing_tag, newest) then
        newest := missing_tag;
      end;
    end;

    if pass_done then
      clear_slot(done_slot);
      if slots[other(done_slot)].held then
        older := other(done_slot);
      else
        undefine older;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Pipeline registers at the edge
    -- ------------------------------------------------------------------------

    -- pass
    if pass_done then
      undefine pass;
      pass.active := false;
    elsif issue then
      if declared then
        pass.missing := true;
      end;
      pass.position := pass.position + 1;
    elsif start then
      pass.active   := true;
      pass.slot     := older;
      pass.position := 0;
      pass.missing  := false;
    end;
    stage[1] := stage[0];
    stage[0] := issued;

    -- bank write register
    if lands | discards then
      undefine next_write;
      next_write.valid := false;
    else
      next_write := write;
    end;
    if leaves & to_bank then
      next_write.valid    := true;
      next_write.slot     := slot;
      next_write.module   := packet.module;
      next_write.row      := packet.row;
      next_write.word     := check.index;
      next_write.row_end  := good;
      next_write.claimant := claimed;
      next_write.current  := true;
    end;

    -- packet context
    if !isundefined(packet.received) then
      packet.landed := landed;
    end;
    if leaves & check.index = 0 then
      packet.result := result;
      if result = HELD | result = NEW then
        packet.slot := slot;
      end;
    end;

    -- check stage
    if leaves then
      undefine check;
      check.valid := false;
      if packet.received = BEATS then
        undefine packet;
      end;
    end;
    if offer = 1 | offer = 2 then
      check.valid     := true;
      check.index     := packet.received;
      check.changed   := offer = 2;
      packet.received := packet.received + 1;
    elsif offer >= 3 then
      undefine packet;
      check.valid     := true;
      check.index     := 0;
      check.changed   := false;
      packet.tag      := first_tag;
      packet.module   := (index / ROWS) % MODULES;
      packet.row      := index % ROWS;
      packet.received := 1;
      for word : word_t do
        packet.landed[word] := false;
      end;
      if next_write.valid then
        next_write.current := false;
      end;
    end;
    write := next_write;
    normalize();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "two held bands with one tag"
  !(slots[0].held & slots[1].held & slots[0].tag = slots[1].tag);

invariant "older slot holds the earlier band"
  (slots[0].held & slots[1].held)
  -> later(slots[other(older)].tag, slots[older].tag);

invariant "at most one row in flight to the banks"
  forall slot : slot_t do
    forall module : module_t do
      forall row : row_t do
        slots[slot].claim[module][row] & !slots[slot].released
        -> (write.valid & write.slot = slot & write.module = module
            & write.row = row & write.row_end)
      end
    end
  end;

liveness "a pass completes"
  stage[1].valid & stage[1].last;
