# ============================================================================
# test_model.py
# Tests of the Benitoite-SAV reference model
# ============================================================================

import os
import random
import sys
from collections import Counter

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import gen_cases                                           # noqa: E402
import sav_model as m                                      # noqa: E402


# ----------------------------------------------------------------------------
# Set index: dense key plans place exactly two keys in every set
# ----------------------------------------------------------------------------

def two_per_set(keys):
    counts = Counter(m.set_index(key_type, key) for key_type, key in keys)
    return len(keys) == 1024 and len(counts) == m.SETS \
        and set(counts.values()) == {2}


@pytest.mark.parametrize("port", [0, 1, 0x5A, 0xFF])
@pytest.mark.parametrize("high", [0, 0x0400, 0xFC00, 0x9C00])
def test_session_plan_one_port(port, high):
    keys = [(0, m.pppoe_key(port, high | low)) for low in range(1024)]
    assert two_per_set(keys)


@pytest.mark.parametrize("a", [1, 2, 3])
def test_session_plan_ports(a):
    keys = [(0, m.pppoe_key(port, session))
            for port in range(1 << a) for session in range(1 << (10 - a))]
    assert two_per_set(keys)


@pytest.mark.parametrize("a", range(10))
def test_vlan_grid(a):
    keys = [(1, m.vlan_key(svlan, cvlan))
            for svlan in range(1 << a) for cvlan in range(1 << (10 - a))]
    assert two_per_set(keys)


def test_fold_is_linear():
    rnd = random.Random(1)
    for key_type in (0, 1):
        for _ in range(2000):
            x = rnd.randrange(1 << 24)
            y = rnd.randrange(1 << 24)
            assert m.set_index(key_type, x ^ y) == \
                m.set_index(key_type, x) ^ m.set_index(key_type, y)


def test_fold_examples():
    # Typed from the set index formulas of the interface, section 4.2
    assert m.set_index(0, m.pppoe_key(0x00, 0x0001)) == 0x001
    assert m.set_index(0, m.pppoe_key(0x00, 0x0200)) == 0x004
    assert m.set_index(0, m.pppoe_key(0x01, 0x0000)) == 0x100
    assert m.set_index(0, m.pppoe_key(0x80, 0x0000)) == 0x002
    assert m.set_index(1, m.vlan_key(0x001, 0x000)) == 0x100
    assert m.set_index(1, m.vlan_key(0x200, 0x000)) == 0x040
    assert m.set_index(1, m.vlan_key(0x000, 0x200)) == 0x008
    assert m.set_index(1, m.vlan_key(0x000, 0x1FF)) == 0x1FF


def collision_share(rnd, key_type):
    taken = Counter()
    keys = set()
    full = 0
    while len(keys) < 1024:
        key = rnd.randrange(1 << 24)
        if key in keys:
            continue
        keys.add(key)
        index = m.set_index(key_type, key)
        if taken[index] >= m.WAYS:
            full += 1
        taken[index] += 1
    return full / 1024


@pytest.mark.parametrize("key_type", [0, 1])
def test_random_keys_collide(key_type):
    rnd = random.Random(7 + key_type)
    shares = [collision_share(rnd, key_type) for _ in range(200)]
    mean = sum(shares) / len(shares)
    assert 0.26 <= mean <= 0.28


# ----------------------------------------------------------------------------
# Policer against hand-worked examples
# ----------------------------------------------------------------------------

PROFILE = m.Profile(cir=100, pir=250, cbs=5000, pbs=9000)

# stamp, tc, tp, now, length: colour, tc, tp after
HAND_WORKED = [
    # e = 4: tc 1000 + 400 = 1400, tp 3000 + 1000 = 4000, B = 1280
    (10, 1000, 3000, 14, 80, m.COL_GREEN, 120, 2720),
    # e = 4, B = 1600: tc 1400 < B, tp 4000 >= B
    (10, 1000, 3000, 14, 100, m.COL_YELLOW, 1400, 2400),
    # e = 4, B = 4800: tp 4000 < B
    (10, 1000, 3000, 14, 300, m.COL_RED, 1400, 4000),
    # e = 100 caps both: tc 5000, tp 9000, B = 4800
    (0, 1000, 3000, 100, 300, m.COL_GREEN, 200, 4200),
    # stamp wrap: e = (5 - 4090) mod 4096 = 11, tc 1100 + 1100, tp 0 + 2750
    (4090, 1100, 0, 5, 137, m.COL_GREEN, 8, 558),
    # e = 0 and tokens above the bursts: both capped first
    (77, 7000, 12000, 77, 0, m.COL_GREEN, 5000, 9000),
    # B = 0 is always green
    (0, 0, 0, 0, 0, m.COL_GREEN, 0, 0),
    # exact equality: tc = B and tp = B are enough
    (3, 1600, 1600, 3, 100, m.COL_GREEN, 0, 0),
    # one short: tc = B - 1
    (3, 1599, 1600, 3, 100, m.COL_YELLOW, 1599, 0),
]


@pytest.mark.parametrize("case", HAND_WORKED)
def test_police_hand_worked(case):
    stamp, tc, tp, now, length, colour, tc_after, tp_after = case
    way = m.Way(valid=1, tc=tc, tp=tp, stamp=stamp)
    assert m.police(way, now, PROFILE, length) == (colour, tc_after,
                                                   tp_after)


def test_refill_wraps_after_4096_ticks():
    way = m.Way(valid=1, tc=0, tp=0, stamp=100)
    big = m.Profile(cir=1, pir=1, cbs=1 << 23, pbs=1 << 23)
    assert m.refill(way, 100 + 4095, big) == (4095, 4095)
    assert m.refill(way, (100 + 4096) % 4096, big) == (0, 0)
    assert m.refill(way, (100 + 4097) % 4096, big) == (1, 1)


# ----------------------------------------------------------------------------
# Check verdicts
# ----------------------------------------------------------------------------

def installed(**fields):
    table = m.Table()
    upd = m.Update(op=m.OP_SETUP, way=1, key_type=1,
                   key=m.vlan_key(0x123, 0x456), mac=0x0A0B0C0D0E0F,
                   ipv4=0xC0A80100, len4=24, len6=48, v4ok=1, v6ok=1,
                   prefix6=0x20010DB8AAAA0000, profile=3,
                   commit=10000, peak=20000)
    for name, value in fields.items():
        setattr(upd, name, value)
    table.update(upd, 0)
    profiles = [m.Profile() for _ in range(m.PROFILES)]
    profiles[3] = m.Profile(cir=0, pir=0, cbs=10000, pbs=20000)
    return table, profiles, upd


def probe(upd, **fields):
    desc = m.descriptor_for(upd.key_type, upd.key, tag=0x5C, length=100,
                            mac=upd.mac, source=0xC0A801FE)
    for name, value in fields.items():
        setattr(desc, name, value)
    return desc


def test_verdict_pass_fields():
    table, profiles, upd = installed()
    verdict = table.check(probe(upd), 0, profiles)
    assert verdict == m.Verdict(profile=3, way=1, set=upd.set,
                                reason=m.WHY_PASS, colour=m.COL_GREEN,
                                action=m.ACT_FORWARD, tag=0x5C)
    word = verdict.pack()
    assert word & 3 == 0
    assert m.Verdict.unpack(word) == verdict


def test_verdict_no_session_and_type():
    table, profiles, upd = installed()
    desc = probe(upd, key_type=0)
    verdict = table.check(desc, 0, profiles)
    assert (verdict.reason, verdict.colour, verdict.action, verdict.way,
            verdict.profile) == (m.WHY_NO_SESSION, m.COL_NONE, m.ACT_DROP,
                                 0, 0)
    assert verdict.set == desc.set


def test_verdict_mac():
    table, profiles, upd = installed()
    verdict = table.check(probe(upd, mac=upd.mac ^ 1), 0, profiles)
    assert (verdict.reason, verdict.colour, verdict.way, verdict.profile) \
        == (m.WHY_MAC, m.COL_NONE, 1, 3)


@pytest.mark.parametrize("len4,source,reason", [
    (24, 0xC0A801FE, m.WHY_PASS),
    (24, 0xC0A802FE, m.WHY_IPV4),
    (0, 0x01020304, m.WHY_PASS),
    (32, 0xC0A80100, m.WHY_PASS),
    (32, 0xC0A80101, m.WHY_IPV4),
    (63, 0xC0A80101, m.WHY_IPV4),
    (63, 0xC0A80100, m.WHY_PASS),
    (1, 0x80000000, m.WHY_PASS),
    (1, 0x40000000, m.WHY_IPV4),
])
def test_verdict_ipv4_prefix(len4, source, reason):
    table, profiles, upd = installed(len4=len4)
    verdict = table.check(probe(upd, source=source), 0, profiles)
    assert verdict.reason == reason


def test_verdict_ipv4_not_allowed():
    table, profiles, upd = installed(v4ok=0, len4=0)
    assert table.check(probe(upd), 0, profiles).reason == m.WHY_IPV4


@pytest.mark.parametrize("len6,high,reason", [
    (48, 0x20010DB8AAAA1234, m.WHY_PASS),
    (48, 0x20010DB8AAAB0000, m.WHY_IPV6),
    (0, 0xFFFFFFFFFFFFFFFF, m.WHY_PASS),
    (64, 0x20010DB8AAAA0000, m.WHY_PASS),
    (64, 0x20010DB8AAAA0001, m.WHY_IPV6),
    (127, 0x20010DB8AAAA0001, m.WHY_IPV6),
])
def test_verdict_ipv6_prefix(len6, high, reason):
    table, profiles, upd = installed(len6=len6)
    desc = probe(upd, ipv6=1, source=(high << 64) | 0x1234)
    assert table.check(desc, 0, profiles).reason == reason


def test_verdict_ipv6_not_allowed():
    table, profiles, upd = installed(v6ok=0, len6=0)
    desc = probe(upd, ipv6=1, source=0x20010DB8AAAA0000 << 64)
    assert table.check(desc, 0, profiles).reason == m.WHY_IPV6


def test_colours_drain_in_order():
    table, profiles, upd = installed()
    seen = []
    for _ in range(5):
        verdict = table.check(probe(upd, length=400), 0, profiles)
        seen.append((verdict.colour, verdict.action, verdict.reason))
    assert seen == [
        (m.COL_GREEN, m.ACT_FORWARD, m.WHY_PASS),
        (m.COL_YELLOW, m.ACT_MARKED, m.WHY_PASS),
        (m.COL_YELLOW, m.ACT_MARKED, m.WHY_PASS),
        (m.COL_RED, m.ACT_DROP, m.WHY_RED),
        (m.COL_RED, m.ACT_DROP, m.WHY_RED),
    ]


def test_both_ways_hit_uses_way_zero():
    table, profiles, upd = installed()
    twin = m.Update(**{**upd.__dict__, "way": 0, "profile": 5})
    table.update(twin, 0)
    assert table.check(probe(upd), 0, profiles).way == 0


def test_teardown_and_noop():
    table, profiles, upd = installed()
    table.update(m.Update(op=3, way=1, key_type=1, key=upd.key), 0)
    assert table.check(probe(upd), 0, profiles).reason == m.WHY_PASS
    table.update(m.Update(op=m.OP_TEARDOWN, way=1, key_type=1,
                          key=upd.key), 0)
    assert table.check(probe(upd), 0, profiles).reason == m.WHY_NO_SESSION


def test_refresh_changes_no_verdict():
    rnd = random.Random(3)
    for _ in range(300):
        profile = m.Profile(rnd.randrange(0, 3000), rnd.randrange(0, 6000),
                            rnd.randrange(1, 40000), rnd.randrange(1, 80000))
        start = m.Way(valid=1, tc=rnd.randrange(50000),
                      tp=rnd.randrange(90000), stamp=rnd.randrange(4096))
        middle = (start.stamp + rnd.randrange(0, 2000)) % 4096
        now = (middle + rnd.randrange(0, 2000)) % 4096
        length = rnd.randrange(0, 3000)
        plain = m.police(m.Way(**start.__dict__), now, profile, length)
        refreshed = m.Way(**start.__dict__)
        refreshed.tc, refreshed.tp = m.refill(refreshed, middle, profile)
        refreshed.stamp = middle
        assert m.police(refreshed, now, profile, length) == plain


# ----------------------------------------------------------------------------
# Slots, credits and latency
# ----------------------------------------------------------------------------

def stream(turnaround, cycles, updates=True):
    harness = m.Harness(turnaround=turnaround)
    for index in range(cycles):
        harness.descs.append(m.Descriptor(tag=index & 0xFF, session=index))
    if updates:
        harness.updates.extend(m.Update(op=0) for _ in range(cycles // 8))
    harness.run(cycles)
    return harness


def test_initial_credits():
    harness = m.Harness(turnaround=100)
    credits = []
    for _ in range(20):
        if harness.block.out.credit:
            credits.append(harness.cycle)
        harness.tick()
    assert credits == [0, 2, 4]


def test_first_issue_credit_meets_third_initial_credit():
    # A descriptor sent in cycle c issues at c + 4, where the third initial
    # credit already returns, so its credit follows at c + 6
    harness = m.Harness(turnaround=0)
    harness.descs.append(m.Descriptor())
    credits = []
    for _ in range(12):
        if harness.block.out.credit:
            credits.append(harness.cycle)
        harness.tick()
    assert [i.edge for i in harness.block.issues] == [4]
    assert credits == [0, 2, 4, 6]


# Refreshes take one slot in 64 cycles from a sender that never pauses, so
# full rate is 31 checks in 64 cycles rather than one in 2. A refresh that
# waits absorbs the one raised at the edge where it issues.
@pytest.mark.parametrize("turnaround,per_cycle", [
    (0, 31 / 64), (1, 31 / 64), (2, 31 / 64), (3, 31 / 64),
    (4, 3 / 8), (5, 3 / 8), (6, 3 / 10), (7, 3 / 10)])
def test_sustained_rate(turnaround, per_cycle):
    harness = stream(turnaround, 2000 + 640, updates=False)
    window = [i for i in harness.block.issues
              if i.kind == "check" and 1024 <= i.edge < 1024 + 1280]
    assert len(window) / 1280 == pytest.approx(per_cycle, abs=0.001)
    assert harness.held_credits_max <= m.CREDITS


def test_saturated_rate_and_reserved_slot():
    harness = stream(0, 8000)
    window = [i for i in harness.block.issues if 1024 <= i.edge < 1024 + 6400]
    checks = sum(1 for i in window if i.kind == "check")
    others = len(window) - checks
    assert checks == 15 * 6400 // 32
    assert others == 6400 // 32
    assert max(harness.block.latencies) == m.LATENCY_MAX


@pytest.mark.parametrize("turnaround", range(8))
def test_latency_bound_with_bursts(turnaround):
    rnd = random.Random(turnaround)
    harness = m.Harness(turnaround=turnaround)
    for index in range(200000):
        harness.descs.append(m.Descriptor(session=index))
    harness.updates.extend(m.Update(op=0) for _ in range(3000))
    for _ in range(300):
        for _ in range(rnd.randrange(0, 50)):
            harness.tick()
        phase = rnd.randrange(2)
        while not (len(harness.sender.arrivals) == m.CREDITS
                   and harness.sender.may_send(harness.cycle + 2)
                   and (harness.cycle + 1) % 2 == phase):
            harness.tick(send=False)
        for _ in range(m.CREDITS):
            harness.tick()
    assert max(harness.block.latencies) <= m.LATENCY_MAX
    assert not harness.block.errors
    assert harness.held_credits_max <= m.CREDITS


def test_refresh_interval_under_saturation():
    harness = stream(0, 20000)
    edges = [i.edge for i in harness.block.issues if i.kind == "refresh"]
    gaps = [b - a for a, b in zip(edges, edges[1:])]
    assert max(gaps) <= 98
    sets = [i.set for i in harness.block.issues if i.kind == "refresh"]
    assert sets[:3] == [0, 1, 2]


def test_first_choice_goes_to_update():
    harness = m.Harness(turnaround=0)
    for index in range(200):
        harness.descs.append(m.Descriptor(session=index))
    harness.run(33)
    harness.updates.append(m.Update(op=0))
    harness.run(100)
    kinds = [i.kind for i in harness.block.issues if i.kind != "check"]
    assert kinds[:2] == ["update", "refresh"]


def test_updates_never_in_adjacent_slots():
    harness = m.Harness(turnaround=0)
    harness.updates.extend(m.Update(op=0) for _ in range(50))
    harness.run(600)
    edges = [i.edge for i in harness.block.issues if i.kind == "update"]
    assert min(b - a for a, b in zip(edges, edges[1:])) == 4


def test_operations_follow_issue_order():
    harness = m.Harness(turnaround=0)
    key = m.vlan_key(1, 2)
    setup = m.Update(op=m.OP_SETUP, way=0, key_type=1, key=key, mac=5,
                     len4=0, profile=0, commit=0, peak=0)
    harness.updates.append(setup)
    harness.run(6)
    harness.descs.append(m.descriptor_for(1, key, mac=5, length=0))
    harness.drain()
    verdicts = [item for _, kind, item in harness.records
                if kind == "verdict"]
    issues = [(i.kind, i.edge) for i in harness.block.issues]
    assert issues[:2] == [("update", 4), ("check", 10)]
    assert verdicts[0].reason == m.WHY_PASS


# ----------------------------------------------------------------------------
# Replay cases are current
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_cases_current(name):
    path = os.path.join(HERE, "cases", name)
    with open(path) as handle:
        assert handle.read() == gen_cases.generate(name)
