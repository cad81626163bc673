# ============================================================================
# sav_model.py
# Reference model of Benitoite-SAV at its ports
# ============================================================================

from collections import deque
from dataclasses import dataclass, field, replace


# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

SETS          = 512
WAYS          = 2
CREDITS       = 3
QUEUE_DEPTH   = 3
RESERVED      = 16
REFRESH_EVERY = 32
TICK_UNIT     = 32
STAMP_MOD     = 4096
TOKEN_MAX     = (1 << 24) - 1
RATE_MAX      = (1 << 16) - 1
PROFILES      = 16
LATENCY_MAX   = 12
ISSUE_DELAY   = 2
VERDICT_DELAY = 4
COUNT_DELAY   = 5

ACT_FORWARD = 0
ACT_MARKED  = 1
ACT_DROP    = 2

COL_GREEN  = 0
COL_YELLOW = 1
COL_RED    = 2
COL_NONE   = 3

WHY_PASS       = 0
WHY_NO_SESSION = 1
WHY_MAC        = 2
WHY_IPV4       = 3
WHY_IPV6       = 4
WHY_RED        = 5

OP_NONE     = 0
OP_SETUP    = 1
OP_TEARDOWN = 2

C_FORWARD = 0
C_UPDATE  = 6
COUNTERS  = 7

ST_OK    = 0
ST_BUSY  = 1
ST_ERROR = 2

A_ID      = 0x000
A_STATUS  = 0x001
A_TICK    = 0x002
A_COUNT   = 0x010
A_PROFILE = 0x100
ID_VALUE  = 0x53415601


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def rev(value, width):
    result = 0
    for index in range(width):
        if (value >> index) & 1:
            result |= 1 << (width - 1 - index)
    return result


# ----------------------------------------------------------------------------
# Key and set index
# ----------------------------------------------------------------------------

def pppoe_key(port, session):
    return ((port & 0xFF) << 16) | (session & 0xFFFF)


def vlan_key(svlan, cvlan):
    return ((svlan & 0xFFF) << 12) | (cvlan & 0xFFF)


def set_index(key_type, key):
    if key_type == 0:
        port    = bits(key, 16, 8)
        session = bits(key, 0, 16)
        return (bits(session, 0, 9)
                ^ (bits(session, 9, 7) << 2)
                ^ (rev(port, 8) << 1)) & 0x1FF
    svlan = bits(key, 12, 12)
    cvlan = bits(key, 0, 12)
    return (bits(cvlan, 0, 9)
            ^ rev(bits(svlan, 0, 9), 9)
            ^ (bits(svlan, 9, 3) << 6)
            ^ (bits(cvlan, 9, 3) << 3)) & 0x1FF


# ----------------------------------------------------------------------------
# Port formats
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    key_type: int = 0
    ipv6:     int = 0
    tag:      int = 0
    port:     int = 0
    cvlan:    int = 0
    svlan:    int = 0
    session:  int = 0
    length:   int = 64
    mac:      int = 0
    source:   int = 0

    @property
    def key(self):
        if self.key_type == 0:
            return pppoe_key(self.port, self.session)
        return vlan_key(self.svlan, self.cvlan)

    @property
    def set(self):
        return set_index(self.key_type, self.key)

    def pack(self):
        return ((self.key_type & 1)
                | (self.ipv6 & 1) << 1
                | (self.tag & 0xFF) << 8
                | (self.port & 0xFF) << 16
                | (self.cvlan & 0xFFF) << 24
                | (self.svlan & 0xFFF) << 36
                | (self.session & 0xFFFF) << 48
                | (self.length & 0xFFFF) << 64
                | (self.mac & ((1 << 48) - 1)) << 80
                | (self.source & ((1 << 128) - 1)) << 128)

    @classmethod
    def unpack(cls, word):
        return cls(key_type=bits(word, 0, 1), ipv6=bits(word, 1, 1),
                   tag=bits(word, 8, 8), port=bits(word, 16, 8),
                   cvlan=bits(word, 24, 12), svlan=bits(word, 36, 12),
                   session=bits(word, 48, 16), length=bits(word, 64, 16),
                   mac=bits(word, 80, 48), source=bits(word, 128, 128))


def descriptor_for(key_type, key, **fields):
    if key_type == 0:
        return Descriptor(key_type=0, port=bits(key, 16, 8),
                          session=bits(key, 0, 16), **fields)
    return Descriptor(key_type=1, svlan=bits(key, 12, 12),
                      cvlan=bits(key, 0, 12), **fields)


@dataclass
class Update:
    op:       int = OP_SETUP
    way:      int = 0
    key_type: int = 0
    key:      int = 0
    mac:      int = 0
    ipv4:     int = 0
    len4:     int = 32
    len6:     int = 64
    v4ok:     int = 1
    v6ok:     int = 1
    prefix6:  int = 0
    profile:  int = 0
    commit:   int = 0
    peak:     int = 0

    @property
    def set(self):
        return set_index(self.key_type, self.key)

    def pack(self):
        return ((self.peak & TOKEN_MAX) << 81
                | (self.commit & TOKEN_MAX) << 105
                | (self.profile & 0xF) << 129
                | (self.prefix6 & ((1 << 64) - 1)) << 133
                | (self.v6ok & 1) << 197
                | (self.v4ok & 1) << 198
                | (self.len6 & 0x7F) << 199
                | (self.len4 & 0x3F) << 206
                | (self.ipv4 & 0xFFFFFFFF) << 212
                | (self.mac & ((1 << 48) - 1)) << 244
                | (self.key & 0xFFFFFF) << 292
                | (self.key_type & 1) << 316
                | (self.way & 1) << 317
                | (self.op & 3) << 318)

    @classmethod
    def unpack(cls, word):
        return cls(peak=bits(word, 81, 24), commit=bits(word, 105, 24),
                   profile=bits(word, 129, 4), prefix6=bits(word, 133, 64),
                   v6ok=bits(word, 197, 1), v4ok=bits(word, 198, 1),
                   len6=bits(word, 199, 7), len4=bits(word, 206, 6),
                   ipv4=bits(word, 212, 32), mac=bits(word, 244, 48),
                   key=bits(word, 292, 24), key_type=bits(word, 316, 1),
                   way=bits(word, 317, 1), op=bits(word, 318, 2))


@dataclass
class Verdict:
    profile: int = 0
    way:     int = 0
    set:     int = 0
    reason:  int = 0
    colour:  int = COL_NONE
    action:  int = ACT_DROP
    tag:     int = 0

    def pack(self):
        return ((self.profile & 0xF) << 2
                | (self.way & 1) << 6
                | (self.set & 0x1FF) << 7
                | (self.reason & 0xF) << 16
                | (self.colour & 3) << 20
                | (self.action & 3) << 22
                | (self.tag & 0xFF) << 24)

    @classmethod
    def unpack(cls, word):
        return cls(profile=bits(word, 2, 4), way=bits(word, 6, 1),
                   set=bits(word, 7, 9), reason=bits(word, 16, 4),
                   colour=bits(word, 20, 2), action=bits(word, 22, 2),
                   tag=bits(word, 24, 8))


@dataclass
class Profile:
    cir: int = 0
    pir: int = 0
    cbs: int = 0
    pbs: int = 0


# ----------------------------------------------------------------------------
# Table and operations
# ----------------------------------------------------------------------------

@dataclass
class Way:
    valid:    int = 0
    key_type: int = 0
    key:      int = 0
    mac:      int = 0
    ipv4:     int = 0
    len4:     int = 0
    len6:     int = 0
    v4ok:     int = 0
    v6ok:     int = 0
    prefix6:  int = 0
    profile:  int = 0
    tc:       int = 0
    tp:       int = 0
    stamp:    int = 0


def prefix_match(source, entry, width, length):
    if length <= 0:
        return True
    shift = width - length
    return (source >> shift) == (entry >> shift)


def refill(way, now, profile):
    elapsed = (now - way.stamp) % STAMP_MOD
    tc = min(profile.cbs, way.tc + profile.cir * elapsed)
    tp = min(profile.pbs, way.tp + profile.pir * elapsed)
    return tc, tp


def police(way, now, profile, length):
    """Two-rate colour-blind bucket: returns colour, new tc, new tp."""
    tc, tp = refill(way, now, profile)
    cost = 16 * length
    if tp < cost:
        return COL_RED, tc, tp
    if tc < cost:
        return COL_YELLOW, tc, tp - cost
    return COL_GREEN, tc - cost, tp - cost


class Table:
    def __init__(self):
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]

    def check(self, desc, now, profiles):
        """Returns the verdict and the counter index."""
        index = desc.set
        row = self.ways[index]
        hit = None
        for way in range(WAYS):
            entry = row[way]
            if entry.valid and entry.key_type == desc.key_type \
                    and entry.key == desc.key:
                hit = way
                break
        if hit is None:
            return Verdict(set=index, reason=WHY_NO_SESSION, tag=desc.tag)
        entry = row[hit]
        verdict = Verdict(profile=entry.profile, way=hit, set=index,
                          tag=desc.tag)
        if entry.mac != desc.mac:
            verdict.reason = WHY_MAC
            return verdict
        if desc.ipv6 == 0:
            source = bits(desc.source, 0, 32)
            if not entry.v4ok or not prefix_match(source, entry.ipv4, 32,
                                                  min(entry.len4, 32)):
                verdict.reason = WHY_IPV4
                return verdict
        else:
            source = bits(desc.source, 64, 64)
            if not entry.v6ok or not prefix_match(source, entry.prefix6, 64,
                                                  min(entry.len6, 64)):
                verdict.reason = WHY_IPV6
                return verdict
        colour, tc, tp = police(entry, now, profiles[entry.profile],
                                desc.length)
        entry.tc, entry.tp, entry.stamp = tc, tp, now
        verdict.colour = colour
        if colour == COL_RED:
            verdict.reason = WHY_RED
            verdict.action = ACT_DROP
        elif colour == COL_YELLOW:
            verdict.reason = WHY_PASS
            verdict.action = ACT_MARKED
        else:
            verdict.reason = WHY_PASS
            verdict.action = ACT_FORWARD
        return verdict

    def update(self, upd, now):
        row = self.ways[upd.set]
        if upd.op == OP_SETUP:
            row[upd.way] = Way(valid=1, key_type=upd.key_type, key=upd.key,
                               mac=upd.mac, ipv4=upd.ipv4, len4=upd.len4,
                               len6=upd.len6, v4ok=upd.v4ok, v6ok=upd.v6ok,
                               prefix6=upd.prefix6, profile=upd.profile,
                               tc=upd.commit, tp=upd.peak, stamp=now)
        elif upd.op == OP_TEARDOWN:
            row[upd.way] = Way()

    def refresh(self, index, now, profiles):
        for entry in self.ways[index]:
            entry.tc, entry.tp = refill(entry, now, profiles[entry.profile])
            entry.stamp = now


def counter_of(verdict):
    return C_FORWARD if verdict.reason == WHY_PASS else verdict.reason


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------
# Edges are numbered from c, the edge that loads the first initial credit, so
# slot edges are the even edges. step() takes the inputs driven in cycle e and
# returns the outputs of cycle e + 1.

@dataclass
class Issue:
    edge:   int
    kind:   str
    sample: int = 0
    item:   object = None
    set:    int = 0


@dataclass
class Outputs:
    credit:  int = 0
    ready:   int = 0
    verdict: object = None


class Block:
    def __init__(self, profiles=None, tick=0):
        self.table = Table()
        self.profiles = [replace(p) for p in profiles] if profiles \
            else [Profile() for _ in range(PROFILES)]
        self.tick = tick
        self.edge = 0
        self.time = 0
        self.tick_count = 0
        self.queue = deque()
        self.held = None
        self.refresh_raised = None
        self.refresh_set = 0
        self.streak = 0
        self.last_noncheck = "refresh"
        self.owed = CREDITS
        self.verdicts = {}
        self.counts = {}
        self.counters = [0] * COUNTERS
        self.issues = []
        self.latencies = []
        self.errors = []
        self.out = Outputs(credit=self._credit(), ready=1)

    # Time base
    def tick_length(self):
        return TICK_UNIT * (self.tick + 1)

    def _next_time(self):
        if self.tick_count + 1 >= self.tick_length():
            return (self.time + 1) % STAMP_MOD
        return self.time

    def _advance_time(self):
        self.tick_count += 1
        if self.tick_count >= self.tick_length():
            self.tick_count = 0
            self.time = (self.time + 1) % STAMP_MOD

    def set_tick(self, value):
        self.tick = value & 0xFF

    # Credits: one pulse per slot edge cycle while any are owed
    def _credit(self):
        if self.edge % 2 == 0 and self.owed > 0:
            self.owed -= 1
            return 1
        return 0

    def step(self, desc=None, upd=None):
        edge = self.edge + 1
        ready = self.out.ready
        self.edge = edge
        self._advance_time()

        # Samples at this edge
        if desc is not None:
            self.queue.append((edge, desc))
            if len(self.queue) > QUEUE_DEPTH:
                self.errors.append(f"queue overflow at edge {edge}")
        if upd is not None and ready:
            self.held = (edge, upd)

        # Refresh request
        if edge % REFRESH_EVERY == 0 and self.refresh_raised is None:
            self.refresh_raised = edge

        # Slot arbitration
        if edge % 2 == 0:
            self._arbitrate(edge)

        # Counters that load at this edge
        for index in self.counts.pop(edge, []):
            self.counters[index] = (self.counters[index] + 1) & 0xFFFFFFFF

        credit = self._credit()
        verdict = self.verdicts.pop(edge, None)
        self.out = Outputs(credit=credit, ready=int(self.held is None),
                           verdict=verdict)
        return self.out

    def _arbitrate(self, edge):
        check = bool(self.queue) and self.queue[0][0] <= edge - ISSUE_DELAY
        update = self.held is not None and self.held[0] <= edge - ISSUE_DELAY
        refresh = self.refresh_raised is not None \
            and self.refresh_raised <= edge - ISSUE_DELAY
        noncheck = update or refresh
        now = self._next_time()
        if check and (not noncheck or self.streak < RESERVED - 1):
            self.streak = self.streak + 1 if noncheck else 0
            sample, desc = self.queue.popleft()
            verdict = self.table.check(desc, now, self.profiles)
            self.verdicts[edge + VERDICT_DELAY] = verdict
            self.counts.setdefault(edge + COUNT_DELAY, []).append(
                counter_of(verdict))
            self.owed += 1
            self.issues.append(Issue(edge, "check", sample, desc, desc.set))
            self.latencies.append(edge + VERDICT_DELAY + 1 - sample)
        elif noncheck:
            self.streak = 0
            if update and refresh:
                kind = "refresh" if self.last_noncheck == "update" \
                    else "update"
            else:
                kind = "update" if update else "refresh"
            self.last_noncheck = kind
            if kind == "update":
                sample, upd = self.held
                self.held = None
                self.table.update(upd, now)
                self.counts.setdefault(edge + COUNT_DELAY, []).append(
                    C_UPDATE)
                self.issues.append(Issue(edge, "update", sample, upd,
                                         upd.set))
            else:
                index = self.refresh_set
                self.table.refresh(index, now, self.profiles)
                self.refresh_set = (index + 1) % SETS
                self.refresh_raised = None
                self.issues.append(Issue(edge, "refresh", 0, None, index))


# ----------------------------------------------------------------------------
# Sender with a fixed turnaround
# ----------------------------------------------------------------------------

class Sender:
    """Spends each credit exactly turnaround cycles after it arrives."""

    def __init__(self, turnaround):
        self.turnaround = turnaround
        self.arrivals = deque()

    def credit(self, cycle):
        self.arrivals.append(cycle)

    def may_send(self, cycle):
        return bool(self.arrivals) and \
            self.arrivals[0] + self.turnaround <= cycle

    def spend(self):
        self.arrivals.popleft()


# ----------------------------------------------------------------------------
# Harness: block, sender and update source, cycle by cycle
# ----------------------------------------------------------------------------

class Harness:
    """Drives a Block from queues of descriptors and updates.

    records holds (cycle, kind, value) with cycles counted from c: each
    descriptor driven, the first cycle of each update offer (held until
    accepted), the edge that accepts it, and each verdict seen.
    """

    def __init__(self, block=None, turnaround=0):
        self.block = block if block is not None else Block()
        self.sender = Sender(turnaround)
        self.descs = deque()
        self.updates = deque()
        self.records = []
        self.held_credits_max = 0
        self.offering = False
        if self.block.out.credit:
            self.sender.credit(self.block.edge)

    @property
    def cycle(self):
        return self.block.edge

    def idle(self):
        return not self.descs and not self.updates \
            and not self.block.queue and self.block.held is None \
            and not self.block.verdicts and not self.block.counts

    def tick(self, send=True, offer=True):
        cycle = self.block.edge
        desc = None
        if send and self.descs and self.sender.may_send(cycle):
            desc = self.descs.popleft()
            self.sender.spend()
            self.records.append((cycle, "desc", desc))
        upd = self.updates[0] if offer and self.updates else None
        if upd is not None and not self.offering:
            self.records.append((cycle, "upd", upd))
            self.offering = True
        ready = self.block.out.ready
        out = self.block.step(desc, upd)
        if upd is not None and ready:
            self.updates.popleft()
            self.offering = False
            self.records.append((self.block.edge, "accept", upd))
        if out.credit:
            self.sender.credit(self.block.edge)
        self.held_credits_max = max(self.held_credits_max,
                                    len(self.sender.arrivals))
        if out.verdict is not None:
            self.records.append((self.block.edge, "verdict", out.verdict))
        return out

    def run(self, cycles, **kwargs):
        for _ in range(cycles):
            self.tick(**kwargs)

    def drain(self, limit=10000):
        for _ in range(limit):
            if self.idle():
                return
            self.tick()
        raise RuntimeError("harness did not drain")
