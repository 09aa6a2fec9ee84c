import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

SIG_WIDTH = 35
SIG_MASK = (1 << SIG_WIDTH) - 1
LINE_BITS = 512
LINE_MASK = (1 << LINE_BITS) - 1
SLICES = 8
SETS = 256
WAYS = 4
TAG_MASK = (1 << 24) - 1
PPA_MASK = (1 << 30) - 1
COUNT_STICKY = 255

TRACKER_DEPTH = 32
OP_CREDITS = 12
FP_DEPTH = 8

KIND_ZERO = 0
KIND_DUPLICATE = 1
KIND_UNIQUE = 2
KIND_FREE_ONLY = 3

FLAG_INSERTED = 1
FLAG_VERIFY_FAILED = 2
FLAG_OVERFLOW = 4

COUNTERS = ("writes", "zero", "duplicate", "unique", "freed", "overflow", "verify_fail", "parity", "stale")


# signature

def _rotl(value, amount):
    return ((value << amount) | (value >> (SIG_WIDTH - amount))) & SIG_MASK


def fold(line):
    line &= LINE_MASK
    folded = 0
    for index in range(15):
        folded ^= (line >> (35 * index)) & SIG_MASK
    return folded


def mix(folded):
    return folded ^ _rotl(folded, 7) ^ _rotl(folded, 19)


def signature(line):
    """Return the 35-bit signature of a 512-bit line (bit i of the integer is line bit i).

    The line is cut into fifteen 35-bit words w_i = line[35*i+34 : 35*i] for i = 0..14, where
    w_14 carries line[511:490] in its low 22 bits and zeros above.  The words are XORed into
    f[34:0], and the signature is f ^ rotl35(f, 7) ^ rotl35(f, 19).  Bits 2:0 select the slice,
    bits 10:3 the set and bits 34:11 form the tag.
    """
    return mix(fold(line))


def split_signature(sig):
    return sig & 7, (sig >> 3) & 0xFF, (sig >> 11) & TAG_MASK


def join_signature(slice_index, set_index, tag):
    return (slice_index & 7) | ((set_index & 0xFF) << 3) | ((tag & TAG_MASK) << 11)


def _mix_inverse_columns():
    # gauss-jordan over gf(2), the mix is linear and invertible
    rows = [(mix(1 << bit), 1 << bit) for bit in range(SIG_WIDTH)]
    for bit in range(SIG_WIDTH):
        pivot = next(index for index in range(bit, SIG_WIDTH) if rows[index][0] >> bit & 1)
        rows[bit], rows[pivot] = rows[pivot], rows[bit]
        for index in range(SIG_WIDTH):
            if index != bit and rows[index][0] >> bit & 1:
                rows[index] = (rows[index][0] ^ rows[bit][0], rows[index][1] ^ rows[bit][1])
    return [source for _, source in rows]


_MIX_INVERSE = _mix_inverse_columns()


def unmix(sig):
    folded = 0
    for bit in range(SIG_WIDTH):
        if sig >> bit & 1:
            folded ^= _MIX_INVERSE[bit]
    return folded


def line_with_signature(sig, content=0):
    """Return a line whose signature is sig; lines of different content are different.

    The content is written into words 1 and 2, where it cancels in the fold.
    """
    content &= SIG_MASK
    return unmix(sig & SIG_MASK) | (content << 35) | (content << 70)


# table entry

def encode_entry(tag, pointer, count, valid):
    word = (tag & TAG_MASK) | ((pointer & PPA_MASK) << 24) | ((count & 0xFF) << 54) | (int(bool(valid)) << 62)
    return word | (bin(word).count("1") & 1) << 63


def parity_good(word):
    return bin(word).count("1") % 2 == 0


def entry_fields(word):
    return {
        "tag": word & TAG_MASK,
        "pointer": (word >> 24) & PPA_MASK,
        "count": (word >> 54) & 0xFF,
        "valid": bool(word >> 62 & 1),
        "parity_good": parity_good(word),
    }


def _key(word):
    return word & ((1 << 54) - 1)


@dataclass
class Decision:
    kind: int
    lpa: int = 0
    ppa: int = 0
    flags: int = 0
    free_ppa: int | None = None
    slice_index: int | None = None


@dataclass
class VerifyRequest:
    slice_index: int
    entry: int
    gen: int
    ppa: int


@dataclass
class TrackerEntry:
    busy: bool = False
    gen: int = 0
    ppa: int = 0
    tag: int = 0
    set_index: int = 0
    lpa: int = 0
    line: int = 0
    gate: int = 0
    requested: bool = False
    failed: bool = False


class Slice:
    def __init__(self, index, tracker_depth):
        self.index = index
        self.table = [[0] * WAYS for _ in range(SETS)]
        self.tracker = [TrackerEntry() for _ in range(tracker_depth)]
        self.pointers = deque()
        self.operations = deque()
        self.freed = deque()
        self.decisions = deque()
        self.made = 0
        self.accepted = 0
        self.inject = False

    def words_queued(self):
        return sum(1 for word in self.operations if word[0] != "outcome")


class Filter:
    """Transaction-level model of the filter's decisions and reference counts.

    Each call is one transfer at a port, and every slice applies its operations in the order of
    the calls.  The following are not fixed by the design and a testbench must accept any of them:
    the order of decisions of different slices and of the zero path; the order of one slice's
    decisions relative to its write order (a duplicate waits for its verify response); which
    slice's queue a supplied pointer enters, and so which pointer a unique decision names; which
    tracker entry and generation a verify uses; whether a freed pointer rides on a decision or
    leaves in a free-only decision; the order of verify responses; the point in a slice's operation
    order at which a giveback applies (the point of its response); and whether a lookup that waits
    for a pointer after finding no free tracker entry becomes a match when an entry frees meanwhile.
    """

    def __init__(self, tracker_depth=TRACKER_DEPTH):
        if not 16 <= tracker_depth <= 40:
            raise ValueError("tracker depth must be 16 to 40")
        self.tracker_depth = tracker_depth
        self.reset()

    def reset(self):
        self.slices = [Slice(index, self.tracker_depth) for index in range(SLICES)]
        self.zero_decisions = deque()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.parity_seen = False

    # write port

    def can_write(self, line, old_sig=0, old_valid=False):
        for index in self._slices_named(line, old_sig, old_valid):
            if self.slices[index].words_queued() >= OP_CREDITS:
                return False
        return True

    def _slices_named(self, line, old_sig, old_valid):
        named = set()
        if line & LINE_MASK:
            named.add(signature(line) & 7)
        if old_valid:
            named.add(old_sig & 7)
        return named

    def write(self, line, lpa, old_ppa=0, old_sig=0, old_valid=False):
        if not self.can_write(line, old_sig, old_valid):
            raise RuntimeError("write without operation credit")
        line &= LINE_MASK
        self.counters["writes"] += 1
        words = {}
        if old_valid:
            slice_index, set_index, tag = split_signature(old_sig)
            words.setdefault(slice_index, []).append(("release", set_index, tag, old_ppa & PPA_MASK))
        if line:
            slice_index, set_index, tag = split_signature(signature(line))
            words.setdefault(slice_index, []).append(("lookup", set_index, tag, lpa & PPA_MASK, line))
        else:
            self.counters["zero"] += 1
            self.zero_decisions.append(Decision(KIND_ZERO, lpa & PPA_MASK))
        for slice_index, items in words.items():
            self.slices[slice_index].operations.append(["word", items])
            self._run(self.slices[slice_index])

    # free pointer port

    def can_supply(self):
        return any(len(part.pointers) < FP_DEPTH for part in self.slices)

    def supply(self, ppa, slice_index=None):
        if slice_index is None:
            target = min(self.slices, key=lambda part: (len(part.pointers), part.index))
        else:
            target = self.slices[slice_index]
        if len(target.pointers) >= FP_DEPTH:
            raise RuntimeError("pointer without room")
        target.pointers.append(ppa & PPA_MASK)
        self._run(target)

    # verify ports

    def take_verifies(self):
        requests = []
        for part in self.slices:
            for index, entry in enumerate(part.tracker):
                if entry.busy and not entry.requested and part.accepted >= entry.gate:
                    entry.requested = True
                    requests.append(VerifyRequest(part.index, index, entry.gen, entry.ppa))
        return requests

    def respond(self, slice_index, entry_index, gen, line, poison=False):
        part = self.slices[slice_index]
        if entry_index >= len(part.tracker):
            self.counters["stale"] += 1
            return
        entry = part.tracker[entry_index]
        if not entry.busy or entry.failed or entry.gen != gen:
            self.counters["stale"] += 1
            return
        if (line & LINE_MASK) == entry.line and not poison:
            self.counters["duplicate"] += 1
            self._decide(part, Decision(KIND_DUPLICATE, entry.lpa, entry.ppa))
            entry.busy = False
            return
        self.counters["verify_fail"] += 1
        entry.failed = True
        part.operations.append(["outcome", entry_index])
        self._run(part)

    # decision port

    def take_decisions(self):
        taken = list(self.zero_decisions)
        self.zero_decisions.clear()
        for part in self.slices:
            while part.decisions:
                taken.append(part.decisions.popleft())
                part.accepted += 1
            while part.freed:
                self._decide(part, Decision(KIND_FREE_ONLY))
                taken.append(part.decisions.popleft())
                part.accepted += 1
        return taken

    # error injection and test access

    def inject_parity(self, slice_index):
        self.slices[slice_index].inject = True

    def upset(self, slice_index, set_index, way, bit):
        self.slices[slice_index].table[set_index][way] ^= 1 << bit

    def entry(self, slice_index, set_index, way):
        return entry_fields(self.slices[slice_index].table[set_index][way])

    def find(self, ppa, failed=False):
        for part in self.slices:
            for set_index, ways in enumerate(part.table):
                for way, word in enumerate(ways):
                    fields = entry_fields(word)
                    if fields["parity_good"] != failed and fields["pointer"] == ppa and (failed or fields["valid"]):
                        return part.index, set_index, way, fields["count"]
        return None

    def pending_verify_pointers(self):
        return [entry.ppa for part in self.slices for entry in part.tracker if entry.busy]

    def idle(self):
        return all(not part.operations and not part.decisions and not part.freed for part in self.slices) \
            and not self.zero_decisions

    # operation order

    def _run(self, part):
        while part.operations:
            word = part.operations[0]
            if word[0] == "outcome":
                if not self._outcome(part, word[1]):
                    return
                part.operations.popleft()
                continue
            items = word[1]
            while items:
                if not self._apply(part, items[0]):
                    return
                items.pop(0)
            part.operations.popleft()

    def _apply(self, part, item):
        if item[0] == "release":
            _, set_index, tag, ppa = item
            self._release(part, set_index, tag, ppa)
            return True
        return self._lookup(part, *item[1:])

    def _write_way(self, part, set_index, way, word):
        if part.inject:
            word ^= 1 << 63
            part.inject = False
        part.table[set_index][way] = word

    def _read_set(self, part, set_index):
        words = part.table[set_index]
        good = [parity_good(word) for word in words]
        return words, good

    def _release(self, part, set_index, tag, ppa):
        words, good = self._read_set(part, set_index)
        if not all(good):
            self._parity_event()
        release_key = (tag & TAG_MASK) | (ppa << 24)
        for way, word in enumerate(words):
            fields = entry_fields(word)
            if good[way] and fields["valid"] and fields["tag"] == tag and fields["pointer"] == ppa:
                count = fields["count"]
                # a sticky entry is rewritten unchanged, so a pending parity injection lands on it
                if count == COUNT_STICKY:
                    self._write_way(part, set_index, way, word)
                elif count <= 1:
                    self._write_way(part, set_index, way, encode_entry(0, 0, 0, False))
                    self._free(part, ppa)
                else:
                    self._write_way(part, set_index, way, encode_entry(tag, ppa, count - 1, True))
                return
        # a failed way counts here whatever its stored valid bit, since that bit may be the upset one
        for way, word in enumerate(words):
            if not good[way] and bin(_key(word) ^ release_key).count("1") <= 1:
                return
        self._free(part, ppa)

    def _lookup(self, part, set_index, tag, lpa, line):
        words, good = self._read_set(part, set_index)
        for way, word in enumerate(words):
            fields = entry_fields(word)
            if good[way] and fields["valid"] and fields["tag"] == tag:
                free_entries = [index for index, entry in enumerate(part.tracker) if not entry.busy]
                if free_entries:
                    self._count_parity(good)
                    index = free_entries[0]
                    entry = part.tracker[index]
                    entry.busy = True
                    entry.requested = False
                    entry.failed = False
                    entry.gen ^= 1
                    entry.ppa = fields["pointer"]
                    entry.tag = tag
                    entry.set_index = set_index
                    entry.lpa = lpa
                    entry.line = line
                    entry.gate = part.made
                    count = min(fields["count"] + 1, COUNT_STICKY)
                    self._write_way(part, set_index, way, encode_entry(tag, fields["pointer"], count, True))
                    return True
                if not part.pointers:
                    return False
                self._count_parity(good)
                self.counters["overflow"] += 1
                self.counters["unique"] += 1
                self._decide(part, Decision(KIND_UNIQUE, lpa, part.pointers.popleft(), FLAG_OVERFLOW))
                return True
        if not part.pointers:
            return False
        self._count_parity(good)
        ppa = part.pointers.popleft()
        target = None
        for way, word in enumerate(words):
            if good[way] and not entry_fields(word)["valid"]:
                target = way
                break
        if target is None:
            for way, word in enumerate(words):
                fields = entry_fields(word)
                if good[way] and fields["valid"] and fields["count"] == 1:
                    target = way
                    break
        flags = 0
        if target is not None:
            self._write_way(part, set_index, target, encode_entry(tag, ppa, 1, True))
            flags = FLAG_INSERTED
        self.counters["unique"] += 1
        self._decide(part, Decision(KIND_UNIQUE, lpa, ppa, flags))
        return True

    # the entry stays busy until its giveback applies, and a response to it meanwhile is stale
    def _outcome(self, part, entry_index):
        if not part.pointers:
            return False
        entry = part.tracker[entry_index]
        self._release(part, entry.set_index, entry.tag, entry.ppa)
        self.counters["unique"] += 1
        self._decide(part, Decision(KIND_UNIQUE, entry.lpa, part.pointers.popleft(), FLAG_VERIFY_FAILED))
        entry.busy = False
        entry.failed = False
        return True

    def _count_parity(self, good):
        if not all(good):
            self._parity_event()

    def _parity_event(self):
        self.counters["parity"] += 1
        self.parity_seen = True

    def _free(self, part, ppa):
        part.freed.append(ppa)

    def _decide(self, part, decision):
        decision.slice_index = part.index
        if part.freed:
            decision.free_ppa = part.freed.popleft()
            self.counters["freed"] += 1
        part.made += 1
        part.decisions.append(decision)


class ProtocolError(AssertionError):
    pass


class Host:
    """Transaction layer, translation engine and read path around the filter, with their checks."""

    def __init__(self, filter_model, pointers):
        self.filter = filter_model
        self.pool = list(pointers)
        self.free = deque(self.pool)
        self.lent = set()
        self.map = {}
        self.memory = {}
        self.holders = {}
        self.in_flight = {}
        self.responses = []
        self.decisions = []

    def reset(self):
        self.filter.reset()
        self.free = deque(sorted(self.pool))
        self.lent.clear()
        self.map.clear()
        self.memory.clear()
        self.holders.clear()
        self.in_flight.clear()
        self.responses.clear()

    def write(self, lpa, line):
        if lpa in self.in_flight:
            raise ProtocolError(f"second write to lpa {lpa:#x} before its decision")
        old = self.map.get(lpa)
        old_valid = old is not None
        old_ppa, old_sig = (old[0], old[1]) if old_valid else (0, 0)
        if not self.filter.can_write(line, old_sig, old_valid):
            return False
        if old_valid:
            self.holders[old_ppa] -= 1
        self.map.pop(lpa, None)
        self.in_flight[lpa] = line & LINE_MASK
        self.filter.write(line, lpa, old_ppa, old_sig, old_valid)
        return True

    def feed(self, limit=None):
        supplied = 0
        while self.free and self.filter.can_supply() and (limit is None or supplied < limit):
            ppa = self.free.popleft()
            self.lent.add(ppa)
            self.filter.supply(ppa)
            supplied += 1
        return supplied

    def feed_to(self, slice_index, pointers):
        for ppa in pointers:
            self.free.remove(ppa)
            self.lent.add(ppa)
            self.filter.supply(ppa, slice_index)

    def collect_verifies(self):
        for request in self.filter.take_verifies():
            if request.ppa not in self.memory:
                raise ProtocolError(f"verify reads {request.ppa:#x} before its unique decision is accepted")
            self.responses.append((request, self.memory[request.ppa]))

    def deliver(self, index=0, line=None, poison=False):
        request, data = self.responses.pop(index)
        self.filter.respond(request.slice_index, request.entry, request.gen, data if line is None else line, poison)

    def accept(self):
        taken = self.filter.take_decisions()
        for decision in taken:
            self._check(decision)
        self.decisions.extend(taken)
        return taken

    def _check(self, decision):
        if decision.free_ppa is not None:
            ppa = decision.free_ppa
            if self.holders.get(ppa, 0) > 0:
                raise ProtocolError(f"{ppa:#x} freed while a logical line maps to it")
            if ppa in self.filter.pending_verify_pointers():
                raise ProtocolError(f"{ppa:#x} freed while a verify against it is pending")
            if ppa not in self.memory:
                raise ProtocolError(f"{ppa:#x} freed but not in use")
            del self.memory[ppa]
            self.free.append(ppa)
        if decision.kind == KIND_FREE_ONLY:
            return
        line = self.in_flight.pop(decision.lpa)
        if decision.kind == KIND_ZERO:
            return
        ppa = decision.ppa
        if decision.kind == KIND_DUPLICATE:
            if self.memory.get(ppa) != line:
                raise ProtocolError(f"duplicate of {ppa:#x} with different data")
        else:
            if ppa not in self.lent:
                raise ProtocolError(f"unique decision names {ppa:#x}, which the filter does not hold")
            self.lent.discard(ppa)
            self.memory[ppa] = line
        self.map[decision.lpa] = (ppa, signature(line))
        self.holders[ppa] = self.holders.get(ppa, 0) + 1

    def drain(self, rounds=64):
        for _ in range(rounds):
            self.feed()
            self.accept()
            self.collect_verifies()
            while self.responses:
                self.deliver()
            if not self.responses and not self.in_flight and self.filter.idle():
                self.accept()
                return
        raise ProtocolError("filter did not drain")

    def check_counts(self):
        leaked = []
        for part in self.filter.slices:
            for ways in part.table:
                for word in ways:
                    fields = entry_fields(word)
                    if fields["valid"] and fields["parity_good"] and fields["count"] != COUNT_STICKY:
                        if self.holders.get(fields["pointer"], 0) != fields["count"]:
                            raise ProtocolError(f"{fields['pointer']:#x} has count {fields['count']} "
                                                f"and {self.holders.get(fields['pointer'], 0)} holders")
        for ppa, count in self.holders.items():
            if count == 0:
                continue
            place = self.filter.find(ppa)
            if place is None and self.filter.find(ppa, failed=True) is not None:
                continue
            if place is None:
                if count != 1:
                    raise ProtocolError(f"{ppa:#x} is out of the table with {count} holders")
            elif place[3] != COUNT_STICKY and place[3] != count:
                raise ProtocolError(f"{ppa:#x} has count {place[3]} and {count} holders")
        for ppa in self.memory:
            if self.holders.get(ppa, 0) == 0:
                leaked.append(ppa)
        return leaked


def selftest(writes=20000, seed=1, tracker_depth=TRACKER_DEPTH):
    rng = random.Random(seed)
    model = Filter(tracker_depth)
    host = Host(model, range(0x100, 0x100 + 4096))
    contents = [line_with_signature(rng.getrandbits(SIG_WIDTH), rng.getrandbits(SIG_WIDTH) | 1) for _ in range(400)]
    for index in range(16):
        contents.append(line_with_signature(join_signature(3, 17, index), index + 1))
    lpas = list(range(600))
    done = 0
    while done < writes:
        host.feed()
        idle = [lpa for lpa in rng.sample(lpas, 8) if lpa not in host.in_flight]
        if idle:
            roll = rng.random()
            line = 0 if roll < 0.2 else rng.choice(contents)
            if host.write(idle[0], line):
                done += 1
        if rng.random() < 0.7:
            host.accept()
        host.collect_verifies()
        while host.responses and rng.random() < 0.5:
            index = rng.randrange(len(host.responses))
            roll = rng.random()
            if roll < 0.03:
                host.deliver(index, poison=True)
            elif roll < 0.05:
                host.deliver(index, line=rng.getrandbits(LINE_BITS))
            else:
                host.deliver(index)
    host.drain()
    leaked = host.check_counts()
    if leaked:
        raise ProtocolError(f"leaked without a parity error: {leaked[:4]}")
    total = len(host.free) + len(host.lent) + len(host.memory)
    if total != 4096:
        raise ProtocolError(f"pointer count {total}, expected 4096")
    return model.counters


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ddf_model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--writes", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=TRACKER_DEPTH)
    parser.add_argument("--signature", metavar="HEX")
    args = parser.parse_args(argv)
    if args.signature:
        sig = signature(int(args.signature, 16))
        slice_index, set_index, tag = split_signature(sig)
        print(f"sig {sig:09x} slice {slice_index} set {set_index} tag {tag:06x}")
        return 0
    if args.selftest:
        counters = selftest(args.writes, args.seed, args.depth)
        print(" ".join(f"{name} {value}" for name, value in counters.items()))
        print("selftest passed")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
