import itertools
import random

import pytest

from model.ddf_model import (
    COUNT_STICKY, FLAG_INSERTED, FLAG_OVERFLOW, FLAG_VERIFY_FAILED, FP_DEPTH, KIND_DUPLICATE, KIND_FREE_ONLY,
    KIND_UNIQUE, LINE_BITS, OP_CREDITS, Filter, Host, ProtocolError, join_signature, line_with_signature,
    selftest, signature, split_signature,
)

SLICE = 2
SET = 9


def content(tag, variant=1, slice_index=SLICE, set_index=SET):
    return line_with_signature(join_signature(slice_index, set_index, tag), variant)


def make_host(depth=32, pointers=range(0x1000, 0x1400)):
    host = Host(Filter(depth), pointers)
    host.feed()
    return host


def settle(host):
    host.drain()
    assert host.check_counts() == []


def decisions_for(host, lpa):
    return [decision for decision in host.decisions if decision.kind != KIND_FREE_ONLY and decision.lpa == lpa]


def freed(host):
    return [decision.free_ppa for decision in host.decisions if decision.free_ppa is not None]


def way_of(host, ppa):
    place = host.filter.find(ppa)
    return None if place is None else place[2]


def count_of(host, ppa):
    place = host.filter.find(ppa)
    return None if place is None else place[3]


# signature

def reference_signature(line):
    bits = [(line >> index) & 1 for index in range(LINE_BITS)] + [0] * 13
    folded = [0] * 35
    for word in range(15):
        for bit in range(35):
            folded[bit] ^= bits[35 * word + bit]
    return sum((folded[bit] ^ folded[(bit - 7) % 35] ^ folded[(bit - 19) % 35]) << bit for bit in range(35))


def test_signature_matches_bitwise_definition():
    rng = random.Random(7)
    lines = [0, 1, 1 << 511, (1 << 512) - 1, 1 << 490, 1 << 489] + [rng.getrandbits(LINE_BITS) for _ in range(200)]
    for line in lines:
        assert signature(line) == reference_signature(line)


def test_signature_fields_and_constructed_lines():
    assert signature(0) == 0
    sig = join_signature(5, 200, 0xABCDEF)
    assert split_signature(sig) == (5, 200, 0xABCDEF)
    first = line_with_signature(sig, 1)
    second = line_with_signature(sig, 2)
    assert first != second
    assert signature(first) == signature(second) == sig


# r1: back-to-back operations on one set

@pytest.mark.parametrize("mix", ["".join(ops) for ops in itertools.product("LRG", repeat=3)])
def test_r1_three_operations_on_one_set(mix):
    host = make_host()
    shared = content(0x11)
    other = content(0x22)
    for lpa in (1, 2, 3):
        host.write(lpa, shared)
        settle(host)
    host.write(4, other)
    settle(host)
    pointer = host.map[1][0]
    assert count_of(host, pointer) == 3

    next_lpa = itertools.count(10)
    pending = []
    for _ in range(mix.count("G")):
        lpa = next(next_lpa)
        host.write(lpa, content(0x11, variant=50 + lpa))
        host.accept()
        host.collect_verifies()
        pending.append(lpa)
    holders = [1, 2, 3]

    for op in mix:
        if op == "L":
            lpa = next(next_lpa)
            host.write(lpa, shared)
            host.write(next(next_lpa), other)
        elif op == "R":
            host.write(holders.pop(), 0)
        else:
            host.deliver(0)

    settle(host)
    expected = 3 + mix.count("L") - mix.count("R")
    assert count_of(host, host.map[4][0]) == 1 + mix.count("L")
    if expected:
        assert count_of(host, pointer) == expected
        assert pointer not in freed(host)
    else:
        assert freed(host) == [pointer]
    for lpa in pending:
        assert decisions_for(host, lpa)[-1].flags == FLAG_VERIFY_FAILED


# r2: repeated content

@pytest.mark.parametrize("depth", [16, 32, 40])
def test_r2_repeated_content_overflows_instead_of_stalling(depth):
    host = make_host(depth)
    line = content(0x33)
    for lpa in range(64):
        assert host.write(lpa, line)
        host.feed()
    host.accept()
    host.collect_verifies()
    assert len(host.responses) == depth
    assert host.filter.counters["overflow"] == 63 - depth
    pointer = host.map[0][0]
    assert count_of(host, pointer) == 1 + depth

    settle(host)
    kinds = [decisions_for(host, lpa)[0] for lpa in range(64)]
    assert kinds[0].flags == FLAG_INSERTED
    assert sum(decision.kind == KIND_DUPLICATE for decision in kinds) == depth
    assert sum(decision.flags == FLAG_OVERFLOW for decision in kinds) == 63 - depth


# r3: verify of a pointer whose unique decision is not yet accepted

def test_r3_verify_waits_for_earlier_decision():
    host = make_host()
    line = content(0x44)
    host.write(1, line)
    host.write(2, line)
    assert host.filter.take_verifies() == []

    host.accept()
    host.collect_verifies()
    assert len(host.responses) == 1
    host.deliver()
    host.accept()
    assert decisions_for(host, 2)[0].kind == KIND_DUPLICATE
    assert decisions_for(host, 2)[0].ppa == decisions_for(host, 1)[0].ppa
    settle(host)


def test_r3_gate_counts_only_earlier_decisions():
    host = make_host()
    line = content(0x45)
    host.write(1, line)
    host.write(2, line)
    host.write(3, content(0x46))
    decisions = host.filter.slices[SLICE].decisions
    assert len(decisions) == 2
    host.accept()
    host.collect_verifies()
    assert len(host.responses) == 1
    settle(host)


# r4: eviction while a verify is pending

@pytest.mark.parametrize("poison", [False, True])
def test_r4_giveback_searches_and_never_frees_the_replacing_line(poison):
    host = make_host()
    lines = {tag: content(tag) for tag in (0x50, 0x51, 0x52, 0x53)}
    for lpa, tag in enumerate(lines, start=1):
        host.write(lpa, lines[tag])
        settle(host)
    for lpa, tag in ((11, 0x50), (12, 0x51), (14, 0x53)):
        host.write(lpa, lines[tag])
        settle(host)
    victim = host.map[3][0]
    assert way_of(host, victim) == 2
    assert count_of(host, victim) == 1

    matching = lines[0x52] if poison else content(0x52, variant=9)
    host.write(5, matching)
    host.accept()
    host.collect_verifies()
    assert count_of(host, victim) == 2

    host.write(3, 0)
    host.accept()
    assert count_of(host, victim) == 1
    host.write(6, content(0x5F))
    host.accept()
    replacement = host.map[6][0]
    assert way_of(host, replacement) == 2
    assert host.filter.find(victim) is None

    host.deliver(0, poison=poison)
    settle(host)
    assert decisions_for(host, 5)[0].flags == FLAG_VERIFY_FAILED
    assert victim in freed(host)
    assert replacement not in freed(host)
    assert count_of(host, replacement) == 1


# r5 and s5: core reset and stale responses

def test_r5_core_reset_discards_state_and_drops_old_responses():
    host = make_host()
    shared = content(0x60)
    for lpa in (1, 2, 3):
        host.write(lpa, shared)
        settle(host)
    host.write(4, shared)
    host.accept()
    host.collect_verifies()
    request, data = host.responses[0]

    host.reset()
    model = host.filter
    assert all(value == 0 for value in model.counters.values())
    assert model.find(request.ppa) is None
    model.respond(request.slice_index, request.entry, request.gen, data)
    assert model.counters["stale"] == 1
    assert model.counters["duplicate"] == 0

    host.feed()
    host.write(1, shared)
    host.accept()
    assert decisions_for(host, 1)[-1].kind == KIND_UNIQUE
    assert decisions_for(host, 1)[-1].flags == FLAG_INSERTED
    settle(host)
    assert freed(host) == []


def test_s5_wrong_generation_and_idle_entry_are_stale():
    host = make_host()
    line = content(0x61)
    host.write(1, line)
    host.write(2, line)
    host.accept()
    host.collect_verifies()
    first, data = host.responses[0]
    host.deliver()
    settle(host)

    host.write(3, line)
    host.accept()
    host.collect_verifies()
    second, _ = host.responses[0]
    assert second.entry == first.entry
    assert second.gen != first.gen

    model = host.filter
    model.respond(first.slice_index, first.entry, first.gen, data)
    model.respond(first.slice_index, first.entry + 1, 0, data)
    assert model.counters["stale"] == 2
    host.deliver()
    settle(host)
    assert decisions_for(host, 3)[0].kind == KIND_DUPLICATE


# r6: poisoned responses with a full tracker

def test_r6_poison_with_full_tracker_does_not_deadlock():
    host = make_host(depth=16)
    line = content(0x70)
    for lpa in range(40):
        assert host.write(lpa, line)
        host.feed()
    host.accept()
    host.collect_verifies()
    assert len(host.responses) == 16
    for index in range(16):
        host.deliver(0, poison=index % 2 == 0)
    settle(host)
    assert len({decision.lpa for decision in host.decisions if decision.kind != KIND_FREE_ONLY}) == 40
    assert host.filter.counters["verify_fail"] == 8
    assert host.filter.counters["overflow"] == 23
    assert count_of(host, host.map[0][0]) == 9


def test_r6_outcome_waits_for_pointer_and_completes():
    host = Host(Filter(16), range(0x2000, 0x2048))
    host.feed()
    line = content(0x71)
    for lpa in range(24):
        host.write(lpa, line)
    host.accept()
    host.collect_verifies()
    assert not host.filter.slices[SLICE].pointers
    host.deliver(0, poison=True)
    assert decisions_for(host, 1) == []
    assert host.free
    settle(host)
    assert decisions_for(host, 1)[0].flags == FLAG_VERIFY_FAILED


# r7 and s2: parity errors

def test_r7_upset_count_in_shared_entry_leaks_and_never_frees_early():
    host = make_host()
    shared = content(0x80)
    for lpa in (1, 2, 3):
        host.write(lpa, shared)
        settle(host)
    pointer = host.map[1][0]
    slice_index, set_index, way, count = host.filter.find(pointer)
    assert count == 3
    host.filter.upset(slice_index, set_index, way, 55)
    assert host.filter.entry(slice_index, set_index, way)["count"] == 1

    for lpa in (1, 2, 3):
        host.write(lpa, 0)
        host.accept()
    host.drain()
    assert pointer not in freed(host)
    assert host.check_counts() == [pointer]
    assert host.filter.counters["parity"] == 3
    assert host.filter.parity_seen


def test_r7_injected_parity_in_shared_entry():
    host = make_host()
    shared = content(0x81)
    for lpa in (1, 2, 3):
        host.write(lpa, shared)
        settle(host)
    pointer = host.map[1][0]
    host.filter.inject_parity(SLICE)
    host.write(4, shared)
    host.drain()
    assert decisions_for(host, 4)[0].kind == KIND_DUPLICATE
    assert not host.filter.entry(SLICE, SET, 0)["parity_good"]

    host.write(5, shared)
    host.drain()
    assert decisions_for(host, 5)[0].flags == FLAG_INSERTED
    assert host.map[5][0] != pointer
    assert way_of(host, host.map[5][0]) == 1

    for lpa in (1, 2, 3, 4):
        host.write(lpa, 0)
    host.drain()
    assert pointer not in freed(host)
    assert host.check_counts() == [pointer]


def test_s2_parity_error_withholds_only_within_one_bit():
    near, far = 0x101, 0x10E
    host = Host(Filter(), [0x100, near, far])
    line = content(0x90)
    host.feed_to(SLICE, [0x100, near, far])
    host.write(1, line)
    settle(host)

    for lpa, ppa in ((10, near), (11, far)):
        host.write(lpa, content(0x90, variant=lpa))
        host.accept()
        host.collect_verifies()
        host.deliver()
        settle(host)
        assert host.map[lpa][0] == ppa
        assert decisions_for(host, lpa)[0].flags == FLAG_VERIFY_FAILED

    host.filter.inject_parity(SLICE)
    host.write(2, line)
    host.drain()
    assert not host.filter.entry(SLICE, SET, 0)["parity_good"]
    parity_before = host.filter.counters["parity"]

    host.write(10, 0)
    host.write(11, 0)
    host.drain()
    assert far in freed(host)
    assert near not in freed(host)
    assert host.filter.counters["parity"] == parity_before + 2
    assert host.check_counts() == [near]


# r8: empty pointer stream with the reserve

def test_r8_release_before_waiting_lookup_refills_own_slice():
    host = Host(Filter(), range(0x3000, 0x3000 + 65))
    host.feed()
    assert len(host.free) == 1
    target = 4
    host.write(0x777, content(0xA0, slice_index=target))
    host.feed()
    for lpa in range(0x100, 0x108):
        host.write(lpa, content(0xA1 + lpa, slice_index=target))
    host.feed()
    host.accept()
    assert not host.filter.slices[target].pointers
    assert not host.free
    old = host.map[0x777][0]

    host.write(0x777, content(0xB0, slice_index=target))
    assert host.filter.slices[target].operations
    assert host.write(0x200, content(0xB1, slice_index=1))
    taken = host.accept()
    assert old in [decision.free_ppa for decision in taken]
    assert 0x200 in [decision.lpa for decision in taken]

    host.feed()
    host.accept()
    assert host.map[0x777][0] == old
    assert not host.filter.slices[target].operations
    settle(host)


def test_r8_waiting_slice_holds_only_its_own_credits():
    host = Host(Filter(), range(0x3100, 0x3100 + 64))
    host.feed()
    target = 4
    queued = FP_DEPTH + OP_CREDITS
    for lpa in range(queued):
        assert host.write(lpa, content(0xC0 + lpa, slice_index=target))
    assert len(host.filter.slices[target].operations) == OP_CREDITS
    assert not host.write(queued, content(0xD0, slice_index=target))
    assert host.write(queued + 1, content(0xD1, slice_index=3))

    host.pool.extend(range(0x3200, 0x3200 + queued))
    host.free.extend(range(0x3200, 0x3200 + queued))
    host.feed()
    assert not host.filter.slices[target].operations
    assert host.write(queued, content(0xD0, slice_index=target))
    settle(host)


def test_r8_rewrites_complete_with_only_the_reserve():
    rng = random.Random(3)
    host = Host(Filter(), range(0x4000, 0x4000 + 64 + 40))
    host.feed()
    for lpa in range(40):
        host.write(lpa, content(0x100 + lpa, slice_index=lpa % 8, set_index=lpa))
        host.feed()
    settle(host)
    for step in range(400):
        lpa = rng.randrange(40)
        line = content(0x1000 + step, slice_index=rng.randrange(8), set_index=rng.randrange(256))
        for _ in range(4):
            if host.write(lpa, line):
                break
            host.feed()
            host.accept()
        else:
            pytest.fail(f"write {step} was never accepted")
        host.feed()
        host.accept()
    settle(host)
    assert len(host.map) == 40


# saturation

def test_count_255_is_sticky():
    host = make_host(pointers=range(0x5000, 0x5100))
    line = content(0xE0)
    for lpa in range(300):
        host.write(lpa, line)
        if lpa % 16 == 15:
            settle(host)
    settle(host)
    pointer = host.map[0][0]
    assert count_of(host, pointer) == COUNT_STICKY
    for lpa in range(300):
        host.write(lpa, 0)
    host.drain()
    assert count_of(host, pointer) == COUNT_STICKY
    assert pointer not in freed(host)


def test_set_full_line_is_not_inserted():
    host = make_host()
    for tag in range(4):
        for lpa in (2 * tag, 2 * tag + 1):
            host.write(lpa, content(0xF0 + tag))
            settle(host)
    host.write(20, content(0xFF))
    settle(host)
    assert decisions_for(host, 20)[0].flags == 0
    host.write(20, 0)
    settle(host)
    assert decisions_for(host, 20)[0].ppa in freed(host)


def test_random_workload():
    counters = selftest(writes=4000, seed=11, tracker_depth=16)
    assert counters["duplicate"] > 0
    assert counters["verify_fail"] > 0


def test_checker_catches_early_free():
    host = make_host()
    line = content(0x12)
    host.write(1, line)
    host.write(2, line)
    settle(host)
    pointer = host.map[1][0]
    slice_index, set_index, way, _ = host.filter.find(pointer)
    host.filter.slices[slice_index].table[set_index][way] = 0
    host.write(1, 0)
    with pytest.raises(ProtocolError):
        host.accept()
