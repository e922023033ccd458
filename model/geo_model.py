#!/usr/bin/env python3
# =============================================================================
# geo_model.py : bit-exact reference model of geo_assembler
# =============================================================================

import random

# -----------------------------------------------------------------------------
# Sizes and formats
# -----------------------------------------------------------------------------

MODULES      = 16
MODULE_SIZE  = 64
BANDS        = 8
BAND_ROWS    = 8
LAB_SIZE     = 256
BEATS_IN     = 4
BEATS_OUT    = 32
ROW_BITS     = MODULES * BAND_ROWS
TILE_BEATS   = BAND_ROWS * BEATS_OUT
PASS_BEATS   = 4 * TILE_BEATS

FRAME_MASK   = (1 << 22) - 1
TAG_MODULUS  = 1 << 25
TAG_HALF     = 1 << 24
WORD_MASK    = (1 << 28) - 1
STEP_UNIT    = 65536
U_LIMIT      = MODULE_SIZE * STEP_UNIT - 1
UNITY        = 64
PIXEL_MAX    = 65535

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ADDRESS_ID           = 0x000
ADDRESS_CTRL         = 0x004
ADDRESS_STATUS       = 0x008
ADDRESS_IRQ_STATUS   = 0x00C
ADDRESS_IRQ_ENABLE   = 0x010
ADDRESS_TIMEOUT      = 0x014
ADDRESS_CNT_BAD      = 0x018
ADDRESS_CNT_LATE     = 0x01C
ADDRESS_CNT_RELEASE  = 0x020
ADDRESS_CNT_SEAM     = 0x024
ADDRESS_GEO_STAGE    = 0x040
ADDRESS_GEO_COMMIT   = 0x050
ADDRESS_GEO_TABLE    = 0x100

ID_VALUE             = 0x47410001
TIMEOUT_RESET        = 4096
TIMEOUT_LONG         = 65536

FLAG_RELEASE         = 1 << 0
FLAG_SEAM            = 1 << 1
FLAG_BAD             = 1 << 2
FLAG_LATE            = 1 << 3
FLAG_COMMIT          = 1 << 4
FLAG_ALL             = 0x1F

COUNTER_BAD          = 0
COUNTER_LATE         = 1
COUNTER_RELEASE      = 2
COUNTER_SEAM         = 3
COUNTER_MAX          = 0xFFFF

COUNTER_ADDRESSES = {
    ADDRESS_CNT_BAD:     COUNTER_BAD,
    ADDRESS_CNT_LATE:    COUNTER_LATE,
    ADDRESS_CNT_RELEASE: COUNTER_RELEASE,
    ADDRESS_CNT_SEAM:    COUNTER_SEAM,
}


class ModelError(Exception):
    pass


class Deadlock(ModelError):
    pass


class TimingDependent(ModelError):
    pass


# -----------------------------------------------------------------------------
# Tags and headers
# -----------------------------------------------------------------------------

def make_tag(frame, band):
    return ((frame & FRAME_MASK) << 3) | band


def tag_frame(tag):
    return tag >> 3


def tag_band(tag):
    return tag & 7


def tag_later(first, second):
    difference = (first - second) % TAG_MODULUS
    return 1 <= difference <= TAG_HALF - 1


def tag_next(tag):
    return (tag + 1) % TAG_MODULUS


def ingress_user(frame, module, row):
    return ((frame & FRAME_MASK) << 10) | (module << 6) | row


def egress_user(frame, lab_row):
    return ((frame & FRAME_MASK) << 8) | lab_row


def split_ingress_user(user):
    return (user >> 10) & FRAME_MASK, (user >> 6) & 0xF, user & 0x3F


# -----------------------------------------------------------------------------
# Geometry records
# -----------------------------------------------------------------------------

def signed28(value):
    value &= WORD_MASK
    if value & (1 << 27):
        return value - (1 << 28)
    return value


def record_words(u0, v0, step, left=UNITY, right=UNITY, top=UNITY, bottom=UNITY):
    weights = (left & 0x7F) | ((right & 0x7F) << 7) | ((top & 0x7F) << 14) | ((bottom & 0x7F) << 21)
    return (u0 & WORD_MASK, v0 & WORD_MASK, step & WORD_MASK, weights)


def record_in_range(words):
    u0_word, v0_word, step_word, _ = [word & WORD_MASK for word in words]
    if u0_word >> 22:
        return False
    if v0_word >> 8:
        return False
    step = signed28(step_word)
    if step < -STEP_UNIT or step > STEP_UNIT:
        return False
    last = u0_word + 63 * step
    return 0 <= last <= U_LIMIT


class Geometry:

    def __init__(self, words):
        if not record_in_range(words):
            raise ModelError("record out of range in the table: %r" % (words,))
        self.words   = tuple(word & WORD_MASK for word in words)
        u0           = self.words[0]
        step         = signed28(self.words[2])
        weights      = self.words[3]
        self.fv      = self.words[1] & 0xFF
        self.left    = weights & 0x7F
        self.right   = (weights >> 7) & 0x7F
        self.top     = (weights >> 14) & 0x7F
        self.bottom  = (weights >> 21) & 0x7F
        self.columns = []
        for x in range(MODULE_SIZE):
            u        = u0 + step * x
            column   = u >> 16
            fraction = (u >> 8) & 0xFF
            right    = min(column + 1, MODULE_SIZE - 1)
            self.columns.append((column, right, fraction))

    def weight(self, x, y):
        edges = []
        if x == 0:
            edges.append(self.left)
        if x == MODULE_SIZE - 1:
            edges.append(self.right)
        if y == 0:
            edges.append(self.top)
        if y == MODULE_SIZE - 1:
            edges.append(self.bottom)
        if not edges:
            return UNITY
        return min(edges)

    def pixel(self, x, y, top_row, bottom_row):
        column, right, fu = self.columns[x]
        if top_row is None:
            top_left = 0
            top_right = 0
        else:
            top_left = top_row[column]
            top_right = top_row[right]
        if bottom_row is None:
            bottom_left = 0
            bottom_right = 0
        else:
            bottom_left = bottom_row[column]
            bottom_right = bottom_row[right]
        h_top    = top_left * 256 + fu * (top_right - top_left)
        h_bottom = bottom_left * 256 + fu * (bottom_right - bottom_left)
        vv       = h_top * 256 + self.fv * (h_bottom - h_top)
        ip       = (vv + 32768) >> 16
        out      = (ip * self.weight(x, y) + 32) >> 6
        return min(out, PIXEL_MAX)

    def lab_row(self, y, top_row, bottom_row):
        return [self.pixel(x, y, top_row, bottom_row) for x in range(MODULE_SIZE)]


_geometry_cache = {}


def geometry(words):
    words = tuple(word & WORD_MASK for word in words)
    if words not in _geometry_cache:
        _geometry_cache[words] = Geometry(words)
    return _geometry_cache[words]


# -----------------------------------------------------------------------------
# Whole-frame reference (every row present)
# -----------------------------------------------------------------------------

def frame_lab_image(table, image):
    lab = [[0] * LAB_SIZE for _ in range(LAB_SIZE)]
    for module in range(MODULES):
        tile_row, tile_column = divmod(module, 4)
        record = geometry(table[module])
        for y in range(MODULE_SIZE):
            bottom = min(y + 1, MODULE_SIZE - 1)
            values = record.lab_row(y, image[module][y], image[module][bottom])
            lab[64 * tile_row + y][64 * tile_column:64 * tile_column + 64] = values
    return lab


# -----------------------------------------------------------------------------
# Stream words
# -----------------------------------------------------------------------------

def pack_pixels(pixels):
    word = 0
    for index, value in enumerate(pixels):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack_pixels(word, count):
    return [(word >> (16 * index)) & 0xFFFF for index in range(count)]


def ingress_words(row_pixels):
    return [pack_pixels(row_pixels[16 * beat:16 * beat + 16]) for beat in range(BEATS_IN)]


def egress_words(lab_pixels):
    return [pack_pixels(lab_pixels[8 * beat:8 * beat + 8]) for beat in range(BEATS_OUT)]


# -----------------------------------------------------------------------------
# Ingress packets
# -----------------------------------------------------------------------------

class Beat:

    def __init__(self, user, last, pixels, word=None):
        self.user   = user & 0xFFFFFFFF
        self.last   = bool(last)
        self.pixels = tuple(pixels)
        self.word   = word


class Packet:

    def __init__(self, beats):
        self.beats = beats
        first      = beats[0].user
        self.good  = len(beats) == BEATS_IN and all(beat.user == first for beat in beats)
        frame, module, row = split_ingress_user(first)
        self.frame    = frame
        self.module   = module
        self.row      = row
        self.tag      = make_tag(frame, row >> 3)
        self.band_row = row & 7
        self.pixels   = None
        if self.good:
            pixels = []
            for beat in beats:
                pixels.extend(beat.pixels)
            self.pixels = tuple(pixels)


class PacketParser:

    def __init__(self):
        self.beats = []

    def reset(self):
        self.beats = []

    def feed(self, beat):
        self.beats.append(beat)
        if not beat.last:
            return None
        packet = Packet(self.beats)
        self.beats = []
        return packet


# -----------------------------------------------------------------------------
# Row tracker, band pass and core registers
# -----------------------------------------------------------------------------

class Slot:

    def __init__(self):
        self.clear()

    def clear(self):
        self.held     = False
        self.tag      = None
        self.rows     = {}
        self.claimed  = set()
        self.released = False
        self.flushed  = False
        self.age      = 0

    def complete(self):
        return len(self.rows) == ROW_BITS


class BandPass:

    def __init__(self, slot_index, slot, table):
        self.slot_index = slot_index
        self.tag        = slot.tag
        self.band       = tag_band(slot.tag)
        self.frame      = tag_frame(slot.tag)
        self.table      = tuple(table)
        self.own        = {}
        for module in range(MODULES):
            for row in range(BAND_ROWS):
                self.own[(module, row)] = slot.rows.get((module, row))
        self.seam       = {}
        self.missing    = False
        self.tile       = 0
        self.column     = 0
        self.rows_done  = False

    def tile_record(self, tile_row):
        modules = range(4 * tile_row, 4 * tile_row + 4)
        own = tuple(tuple(self.own[(module, row)] for row in range(BAND_ROWS)) for module in modules)
        seam = tuple(self.seam.get(module) for module in modules)
        words = tuple(self.table[module] for module in modules)
        return (self.tag, tile_row, words, own, seam)


SEAM_BLOCKED = object()
ZERO_ROW     = None


class Assembler:

    def __init__(self):
        self.table      = [None] * MODULES
        self.irq_enable = 0
        self.stage      = [0, 0, 0, 0]
        self.rate       = 0
        self.phases     = [[]]
        self.reset_core(start_phase=False)

    # reset
    def reset_core(self, start_phase=True):
        self.slots         = [Slot(), Slot()]
        self.newest        = None
        self.age           = 0
        self.current       = None
        self.counters      = [0, 0, 0, 0]
        self.flags         = 0
        self.timeout       = TIMEOUT_RESET
        self.pending       = None
        self.waiting       = False
        self.lose_next     = False
        if start_phase:
            self.phases.append([])

    def reset_apb(self):
        self.irq_enable = 0
        self.stage      = [0, 0, 0, 0]

    # events
    def count(self, counter, flag):
        self.counters[counter] = min(self.counters[counter] + 1, COUNTER_MAX)
        self.flags |= flag

    def beats_in_phase(self):
        return TILE_BEATS * len(self.phases[-1])

    # lookup
    def lookup(self, tag):
        # a released band takes no more rows, so its packets are late
        for index, slot in enumerate(self.slots):
            if slot.held and slot.tag == tag:
                if slot.released:
                    return ("late", None)
                return ("held", index)
        if self.newest is not None and not tag_later(tag, self.newest):
            return ("late", None)
        for index, slot in enumerate(self.slots):
            if not slot.held:
                return ("new", index)
        return ("wait", None)

    def accept(self, packet, result):
        kind, index = result
        if not packet.good:
            self.count(COUNTER_BAD, FLAG_BAD)
            return "bad"
        if kind == "late":
            self.count(COUNTER_LATE, FLAG_LATE)
            return "late"
        if kind == "wait":
            raise ModelError("accept of a waiting packet")
        slot = self.slots[index]
        if kind == "new":
            slot.clear()
            slot.held = True
            slot.tag  = packet.tag
            slot.age  = self.age
            self.age += 1
            self.newest = packet.tag
        key = (packet.module, packet.band_row)
        if key in slot.rows or key in slot.claimed:
            self.count(COUNTER_LATE, FLAG_LATE)
            return "duplicate"
        if self.lose_next:
            # claimed at the last beat, released before its last beat is in the bank
            self.lose_next = False
            slot.claimed.add(key)
            return kind
        slot.rows[key] = packet.pixels
        return kind

    # slots
    def held_slots(self):
        return sorted([index for index in (0, 1) if self.slots[index].held],
                      key=lambda index: self.slots[index].age)

    def older_slot(self):
        held = self.held_slots()
        if not held:
            return None
        return held[0]

    def at_frame_boundary(self):
        if self.current is not None:
            return False
        older = self.older_slot()
        if older is None:
            return True
        return tag_band(self.slots[older].tag) == 0

    # timeout and flush
    def releasable(self):
        for index in self.held_slots():
            slot = self.slots[index]
            if not slot.complete() and not slot.released:
                return True
        return False

    def fire_timeout(self):
        for index in self.held_slots():
            slot = self.slots[index]
            if not slot.complete() and not slot.released:
                slot.released = True
                self.count(COUNTER_RELEASE, FLAG_RELEASE)
                return True
        return False

    def flush(self):
        for index in self.held_slots():
            slot = self.slots[index]
            if slot.released and not slot.complete():
                raise TimingDependent("flush of a band already released incomplete")
            if not slot.complete():
                self.count(COUNTER_RELEASE, FLAG_RELEASE)
            slot.released = True
            slot.flushed  = True

    # seam rule
    def seam_source(self, band_pass, module):
        if band_pass.missing:
            return ZERO_ROW
        own   = self.slots[band_pass.slot_index]
        other = self.slots[1 - band_pass.slot_index]
        wanted = tag_next(band_pass.tag)
        if other.held and other.tag == wanted:
            row = other.rows.get((module, 0))
            if row is not None:
                return row
            if other.released:
                return ZERO_ROW
            return SEAM_BLOCKED
        if other.held or own.flushed:
            band_pass.missing = True
            self.count(COUNTER_SEAM, FLAG_SEAM)
            if self.newest is None or tag_later(wanted, self.newest):
                self.newest = wanted
            return ZERO_ROW
        return SEAM_BLOCKED

    # engine
    def step(self):
        if self.pending is not None and self.at_frame_boundary():
            module, words = self.pending
            self.table[module] = tuple(words)
            self.pending = None
            self.flags |= FLAG_COMMIT
            return True
        if self.current is None:
            older = self.older_slot()
            if older is None:
                return False
            slot = self.slots[older]
            if not (slot.complete() or slot.released):
                return False
            for module in range(MODULES):
                if self.table[module] is None:
                    raise ModelError("pass with no record for module %d" % module)
            self.current = BandPass(older, slot, self.table)
            return True
        band_pass = self.current
        if not band_pass.rows_done:
            band_pass.rows_done = True
            return True
        module = 4 * band_pass.tile + band_pass.column
        if band_pass.band == BANDS - 1:
            source = ZERO_ROW
        else:
            source = self.seam_source(band_pass, module)
            if source is SEAM_BLOCKED:
                return False
        band_pass.seam[module] = source
        band_pass.column += 1
        if band_pass.column < 4:
            return True
        self.phases[-1].append(band_pass.tile_record(band_pass.tile))
        band_pass.tile += 1
        band_pass.column = 0
        band_pass.rows_done = False
        if band_pass.tile == 4:
            # the slot is free once its last group has read the banks
            self.slots[band_pass.slot_index].clear()
            self.current = None
        return True

    def can_step(self):
        if self.pending is not None and self.at_frame_boundary():
            return True
        if self.current is None:
            older = self.older_slot()
            if older is None:
                return False
            slot = self.slots[older]
            return slot.complete() or slot.released
        band_pass = self.current
        if not band_pass.rows_done:
            return True
        if band_pass.band == BANDS - 1 or band_pass.missing:
            return True
        module = 4 * band_pass.tile + band_pass.column
        own   = self.slots[band_pass.slot_index]
        other = self.slots[1 - band_pass.slot_index]
        if other.held and other.tag == tag_next(band_pass.tag):
            return (module, 0) in other.rows or other.released
        return other.held or own.flushed

    def settle(self):
        while self.step():
            pass

    # registers
    def status(self):
        value = self.rate & 1
        value |= int(self.slots[0].held) << 1
        value |= int(self.slots[1].held) << 2
        value |= int(self.current is not None) << 3
        value |= int(self.pending is not None) << 4
        value |= int(self.waiting) << 5
        return value

    def apb(self, address, write, data, core_in_reset=False):
        data &= 0xFFFFFFFF
        if address & 3:
            return (True, 0)
        if address == ADDRESS_ID:
            if write:
                return (True, 0)
            return (False, ID_VALUE)
        if address == ADDRESS_IRQ_ENABLE:
            if write:
                self.irq_enable = data & FLAG_ALL
                return (False, 0)
            return (False, self.irq_enable)
        if ADDRESS_GEO_STAGE <= address < ADDRESS_GEO_STAGE + 16:
            index = (address - ADDRESS_GEO_STAGE) >> 2
            if write:
                if self.pending is not None:
                    return (True, 0)
                self.stage[index] = data & WORD_MASK
                return (False, 0)
            return (False, self.stage[index])
        core = address in (ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_TIMEOUT,
                           ADDRESS_GEO_COMMIT) or address in COUNTER_ADDRESSES or \
            ADDRESS_GEO_TABLE <= address < ADDRESS_GEO_TABLE + 256
        if not core:
            return (True, 0)
        if address == ADDRESS_CTRL:
            if not write or core_in_reset:
                return (True, 0)
            if data & 1:
                self.flush()
            if data & 2:
                self.counters = [0, 0, 0, 0]
            return (False, 0)
        if address == ADDRESS_STATUS:
            if write or core_in_reset:
                return (True, 0)
            return (False, self.status())
        if address == ADDRESS_IRQ_STATUS:
            if core_in_reset:
                return (True, 0)
            if write:
                self.flags &= ~data & FLAG_ALL
                return (False, 0)
            return (False, self.flags)
        if address == ADDRESS_TIMEOUT:
            if core_in_reset:
                return (True, 0)
            if write:
                self.timeout = data & 0xFFFFFF
                return (False, 0)
            return (False, self.timeout)
        if address in COUNTER_ADDRESSES:
            if write or core_in_reset:
                return (True, 0)
            return (False, self.counters[COUNTER_ADDRESSES[address]])
        if address == ADDRESS_GEO_COMMIT:
            if not write or core_in_reset:
                return (True, 0)
            if self.pending is not None:
                return (True, 0)
            if not record_in_range(self.stage):
                return (True, 0)
            self.pending = (data & 0xF, tuple(self.stage))
            return (False, 0)
        if write or core_in_reset:
            return (True, 0)
        index = (address - ADDRESS_GEO_TABLE) >> 2
        words = self.table[index >> 2]
        if words is None:
            raise ModelError("read of a table word never committed")
        return (False, words[index & 3])

    def irq(self):
        return int(bool(self.flags & self.irq_enable))


# -----------------------------------------------------------------------------
# Schedules
# -----------------------------------------------------------------------------
#
# The stimulus is a list of events in source order: ("beat", Beat), ("sync", id,
# actions) where the source waits for the control, and ("stall", actions) which the
# control runs while the next packet waits as a third band. Actions are
#   ("apb", key, address, write, data, core_in_reset, read mask)
#   ("fixed", key)          settle, the result is the beat count of the phase
#   ("egress", count)       progress until the phase has that many beats
#   ("core_reset",)         core reset, a new output phase
#   ("apb_reset",)
#   ("rate", value)
#   ("irq", key)            the irq level
#   ("commit_done",)        progress until the pending commit is in the table
# A schedule decides how far the band passes run between the events and when a
# timeout fires. The outcome must not depend on it. A TIMEOUT of TIMEOUT_LONG or more
# is longer than any stimulus, so it never fires.
#
# Where the port timing decides a race, the stimulus holds ("choice", id, branches),
# a list of event lists, one for each outcome. The run takes the branch that its
# choices name (branch 0 by default). Branches may hold these events too:
#   ("freeze", on)          no band pass step between events while on
#   ("advance",)            steps until the pass in progress declares its next band missing
#   ("lose",)               the next accepted row is claimed, but its last beat meets a release

class Outcome:

    def __init__(self):
        self.phases  = []
        self.results = {}
        self.classes = []


def flatten(events, choices):
    for event in events:
        if event[0] == "choice":
            branch = event[2][choices.get(event[1], 0)]
            yield from flatten(branch, choices)
        else:
            yield event


def run_schedule(events, policy, seed=0, choices=None):
    rng       = random.Random(seed)
    assembler = Assembler()
    parser    = PacketParser()
    outcome   = Outcome()
    stall     = None
    frozen    = False

    def wander():
        if frozen:
            return
        if policy == "eager":
            assembler.settle()
        elif policy == "random":
            for _ in range(rng.choice((0, 0, 1, 2, 3, 7, 30, 200))):
                if not assembler.step():
                    break

    def perform(action):
        kind = action[0]
        if kind == "apb":
            _, key, address, write, data, in_reset, mask = action
            error, read_data = assembler.apb(address, write, data, in_reset)
            outcome.results[key] = (error, read_data & mask)
        elif kind == "fixed":
            assembler.settle()
            outcome.results[action[1]] = assembler.beats_in_phase()
        elif kind == "egress":
            while assembler.beats_in_phase() < action[1]:
                if not assembler.step():
                    raise Deadlock("egress wait for %d beats stops at %d"
                                   % (action[1], assembler.beats_in_phase()))
        elif kind == "core_reset":
            parser.reset()
            assembler.reset_core()
        elif kind == "apb_reset":
            assembler.reset_apb()
        elif kind == "rate":
            assembler.rate = action[1]
        elif kind == "irq":
            outcome.results[action[1]] = assembler.irq()
        elif kind == "commit_done":
            while assembler.pending is not None:
                if not assembler.step():
                    raise Deadlock("a commit stays pending")
        else:
            raise ModelError("unknown action %r" % (kind,))

    def handle(packet):
        nonlocal stall
        wander()
        result = assembler.lookup(packet.tag)
        if result[0] == "wait":
            assembler.waiting = True
            while True:
                options = []
                if assembler.can_step():
                    options.append("step")
                if 0 < assembler.timeout < TIMEOUT_LONG and assembler.releasable():
                    options.append("timeout")
                if stall is not None:
                    if "step" in options:
                        assembler.step()
                        continue
                    if "timeout" in options:
                        raise ModelError("a timeout can fire before the stall actions")
                    for action in stall:
                        perform(action)
                    stall = None
                    continue
                if not options:
                    raise Deadlock("third-band packet %x waits for ever" % packet.tag)
                if policy == "eager":
                    choice = options[0]
                elif policy == "lazy":
                    choice = options[-1]
                else:
                    choice = rng.choice(options)
                if choice == "step":
                    assembler.step()
                else:
                    assembler.fire_timeout()
                result = assembler.lookup(packet.tag)
                if result[0] != "wait":
                    break
            assembler.waiting = False
        elif stall is not None:
            raise ModelError("stall actions given for a packet that does not wait")
        outcome.classes.append(assembler.accept(packet, result))

    for event in flatten(events, choices or {}):
        kind = event[0]
        if kind == "beat":
            packet = parser.feed(event[1])
            if packet is not None:
                handle(packet)
        elif kind == "sync":
            for action in event[2]:
                wander()
                perform(action)
        elif kind == "stall":
            stall = event[1]
        elif kind == "freeze":
            frozen = event[1]
        elif kind == "advance":
            while assembler.current is None or not assembler.current.missing:
                if not assembler.step():
                    raise Deadlock("no pass declares its next band missing")
        elif kind == "lose":
            assembler.lose_next = True
        else:
            raise ModelError("unknown event %r" % (kind,))

    if frozen:
        raise ModelError("stimulus ends frozen")
    assembler.settle()
    if parser.beats:
        raise ModelError("stimulus ends inside a packet")
    outcome.phases    = assembler.phases
    outcome.assembler = assembler
    return outcome


def explore(events, random_runs=6, seed=1, choices=None):
    reference = run_schedule(events, "eager", choices=choices)
    others = [run_schedule(events, "lazy", choices=choices)]
    for index in range(random_runs):
        others.append(run_schedule(events, "random", seed + index, choices))
    for other in others:
        if len(other.phases) != len(reference.phases):
            raise TimingDependent("phase count differs")
        for number, (mine, theirs) in enumerate(zip(reference.phases, other.phases)):
            if number == len(reference.phases) - 1:
                if mine != theirs:
                    raise TimingDependent("output of the last phase differs")
            elif theirs != mine[:len(theirs)]:
                raise TimingDependent("output of phase %d is not a prefix" % number)
        for key, value in reference.results.items():
            if other.results.get(key) != value:
                raise TimingDependent("result %r differs: %r and %r"
                                      % (key, value, other.results.get(key)))
        if other.classes != reference.classes:
            raise TimingDependent("packet classes differ")
    return reference


# -----------------------------------------------------------------------------
# Output beats
# -----------------------------------------------------------------------------

def tile_rows(record):
    # lab rows of one tile record: list of (egress tuser, 256 pixels)
    tag, tile_row, words, own, seam = record
    band  = tag_band(tag)
    frame = tag_frame(tag)
    rows  = []
    for row in range(BAND_ROWS):
        y = BAND_ROWS * band + row
        pixels = []
        for column in range(4):
            record_geometry = geometry(words[column])
            top = own[column][row]
            if row < BAND_ROWS - 1:
                bottom = own[column][row + 1]
            elif band < BANDS - 1:
                bottom = seam[column]
            else:
                bottom = top
            pixels.extend(record_geometry.lab_row(y, top, bottom))
        rows.append((egress_user(frame, 64 * tile_row + y), pixels))
    return rows


def phase_rows(records):
    rows = []
    for record in records:
        rows.extend(tile_rows(record))
    return rows
