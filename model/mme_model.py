#!/usr/bin/env python3
import argparse
import itertools
import sys
from dataclasses import dataclass, field

# SIZES AND CODES
BANKS = 8
MEMORIES = 32
ROWS = 1024
OP_NOP, OP_READ, OP_WRITE = 0, 1, 2
ORDERED, DONT_CARE = 0, 1
STATUS_OK, STATUS_ERROR = 0, 1
KIND_READ, KIND_WRITE, KIND_PARTIAL, KIND_ERROR_READ = 0, 1, 2, 3
HOP_MISSED = 63
CMD_DESC_WRITE = 0
FULL_BE = 0xFF


@dataclass
class Descriptor:
    valid: int = 0
    mode: int = ORDERED
    ilog: int = 0
    nports_m1: int = 0
    base_bank: int = 0
    base_row: int = 0
    depth: int = 0
    rank: int = 0

    def port_rank(self, port):
        return (self.rank >> (3 * port)) & 7

    def pack(self):
        value = self.valid
        for width, field_value in ((1, self.mode), (2, self.ilog), (3, self.nports_m1), (3, self.base_bank),
                                   (10, self.base_row), (14, self.depth), (24, self.rank)):
            value = (value << width) | (field_value & ((1 << width) - 1))
        return value


@dataclass
class Request:
    cluster: int
    step: int
    mem: int
    port: int
    op: int
    addr: int = 0
    wdata: int = 0
    be: int = FULL_BE


@dataclass
class Return:
    step: int
    mem: int
    port: int
    status: int
    allowed: frozenset


# ADDRESS MAP

def address_map(desc, word):
    k = desc.ilog
    bank = (desc.base_bank + (word & ((1 << k) - 1))) % BANKS
    row = desc.base_row + (word >> k)
    return bank, row


# Returns (class, rank, kind, bank, row). Class is one of normal, nop, ranked_error,
# unranked_error; kind is None when nothing enters a bank.
def classify(table, request):
    desc = table[request.mem]
    if not desc.valid:
        rank = None
        error_class = "unranked_error"
    elif request.port > desc.nports_m1:
        rank = None
        error_class = "unranked_error"
    else:
        rank = desc.port_rank(request.port)
        error_class = None
        if request.op > OP_WRITE:
            error_class = "ranked_error"
        elif request.op == OP_NOP:
            return "nop", rank, None, None, None
        elif request.addr >= desc.depth:
            error_class = "ranked_error"
        else:
            bank, row = address_map(desc, request.addr)
            if row >= ROWS:
                error_class = "ranked_error"
            elif request.op == OP_READ:
                return "normal", rank, KIND_READ, bank, row
            elif request.be == FULL_BE:
                return "normal", rank, KIND_WRITE, bank, row
            else:
                return "normal", rank, KIND_PARTIAL, bank, row
    if request.op in (OP_NOP, OP_WRITE):
        return error_class, rank, None, None, None
    return error_class, rank, KIND_ERROR_READ, request.cluster, None


# ISSUE RULE

def check_issue_rule(table, streams):
    """Raise ValueError where a cluster stream breaks the issue rule."""
    seen = {}
    for cluster, stream in enumerate(streams):
        last_key = None
        for request in stream:
            request_class, rank, *_ = classify(table, request)
            if rank is None:
                continue
            key = (request.step, request.mem, rank)
            if last_key is not None and key <= last_key:
                raise ValueError(f"cluster {cluster} issues {key} after {last_key}")
            last_key = key
            seen.setdefault((request.mem, request.step), []).append(rank)
    for (mem, step), ranks in seen.items():
        nports = table[mem].nports_m1 + 1
        if sorted(ranks) != list(range(nports)):
            raise ValueError(f"memory {mem} step {step} has ranks {sorted(ranks)}")


# TRANSACTIONS

def merge(old, wdata, be):
    value = old
    for byte in range(8):
        if (be >> byte) & 1:
            mask = 0xFF << (8 * byte)
            value = (value & ~mask) | (wdata & mask)
    return value


@dataclass
class Engine:
    table: list = field(default_factory=lambda: [Descriptor() for _ in range(MEMORIES)])
    sram: dict = field(default_factory=dict)

    def write_descriptor(self, index, desc):
        self.table[index] = desc

    def run(self, streams):
        """Return the reads per return port in delivery order and the memory afterwards.

        Every read carries the set of values that the specification allows. In ORDERED the
        set has one value; in DONT_CARE it holds the value at every position of the read in
        any order of its step's requests.
        """
        check_issue_rule(self.table, streams)
        ranked = {}
        unranked = []
        for stream in streams:
            for request in stream:
                request_class, rank, kind, bank, row = classify(self.table, request)
                if rank is None:
                    unranked.append(request)
                else:
                    ranked.setdefault(request.step, {}).setdefault(request.mem, []).append((rank, request))

        returns = {cluster: [] for cluster in range(len(streams))}
        for request in unranked:
            if request.op != OP_WRITE and request.op != OP_NOP:
                returns[request.cluster].append(
                    Return(request.step, request.mem, request.port, STATUS_ERROR, frozenset({0})))

        for step in sorted(ranked):
            for mem, entries in sorted(ranked[step].items()):
                entries.sort(key=lambda entry: entry[0])
                desc = self.table[mem]
                if desc.mode == ORDERED:
                    orders = [entries]
                else:
                    orders = list(itertools.permutations(entries))
                allowed = {}
                finals = {}
                for order in orders:
                    memory = dict(self.sram)
                    for rank, request in order:
                        request_class, _, kind, bank, row = classify(self.table, request)
                        if kind == KIND_READ:
                            allowed.setdefault(id(request), set()).add(memory.get((bank, row), 0))
                        elif kind == KIND_ERROR_READ:
                            allowed.setdefault(id(request), set()).add(0)
                        elif kind == KIND_WRITE:
                            memory[(bank, row)] = request.wdata
                        elif kind == KIND_PARTIAL:
                            memory[(bank, row)] = merge(memory.get((bank, row), 0), request.wdata, request.be)
                    for key, value in memory.items():
                        finals.setdefault(key, set()).add(value)
                for rank, request in entries:
                    if id(request) in allowed:
                        request_class, *_ = classify(self.table, request)
                        status = STATUS_OK if request_class == "normal" else STATUS_ERROR
                        returns[request.cluster].append(
                            Return(step, mem, request.port, status, frozenset(allowed[id(request)])))
                # A word written twice in one DONT_CARE step keeps one of its final values;
                # the model carries the rank-order value forward.
                memory = dict(self.sram)
                for rank, request in entries:
                    request_class, _, kind, bank, row = classify(self.table, request)
                    if kind == KIND_WRITE:
                        memory[(bank, row)] = request.wdata
                    elif kind == KIND_PARTIAL:
                        memory[(bank, row)] = merge(memory.get((bank, row), 0), request.wdata, request.be)
                self.sram = memory
        for cluster in returns:
            returns[cluster].sort(key=lambda item: item.step)
        return returns


def check_returns(expected, observed):
    """Compare observed (step, mem, port, status, data) per port against the model."""
    problems = []
    for port, reads in expected.items():
        got = observed.get(port, [])
        if len(got) != len(reads):
            problems.append(f"port {port}: {len(got)} reads, expected {len(reads)}")
            continue
        last_step = None
        for item in got:
            if last_step is not None and item[0] < last_step:
                problems.append(f"port {port}: step {item[0]} after step {last_step}")
            last_step = item[0]
        pending = list(reads)
        for step, mem, mport, status, data in got:
            match = [r for r in pending if (r.step, r.mem, r.port, r.status) == (step, mem, mport, status)
                     and data in r.allowed]
            if not match:
                problems.append(f"port {port}: unexpected read {(step, mem, mport, status, hex(data))}")
            else:
                pending.remove(match[0])
    return problems


# CONFIGURATION RING

def descriptor_packet(hop, index, desc, command=CMD_DESC_WRITE):
    header = (hop << 26) | (command << 21) | (index << 16) | (desc.valid << 15) | (desc.mode << 14)
    header |= (desc.ilog << 12) | (desc.nports_m1 << 9) | (desc.base_bank << 6)
    return [header, (desc.depth << 10) | desc.base_row, desc.rank]


def unpack_packet(words):
    header, second, third = words
    desc = Descriptor(valid=(header >> 15) & 1, mode=(header >> 14) & 1, ilog=(header >> 12) & 3,
                      nports_m1=(header >> 9) & 7, base_bank=(header >> 6) & 7,
                      base_row=second & 0x3FF, depth=(second >> 10) & 0x3FFF, rank=third & 0xFFFFFF)
    return (header >> 16) & 31, desc


class RingNode:
    """One node, cycle by cycle: a word (first, data) or None in, the word leaving three cycles later and any
    write out. A taken header leaves as missed when its packet is cut before word 2."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.synced = False
        self.held = [None, None]           # word, claimed, for one and two cycles in the node
        self.out = None                    # output register
        self.busy = False

    def header(self, data, node_free):
        hop = (data >> 26) & 63
        command = (data >> 21) & 15
        is_taken = (data >> 25) & 1
        if hop == 0 and not is_taken and command == CMD_DESC_WRITE:
            if node_free and not self.busy:
                return data | (1 << 25), True
            return (data & ~(63 << 26) & ~(1 << 25)) | (HOP_MISSED << 26), False
        if hop not in (0, HOP_MISSED):
            return (data & ~(63 << 26)) | ((hop - 1) << 26), False
        return data, False

    def cycle(self, word, node_free=True):
        entering = None
        taken = None
        if word is not None:
            first, data = word
            if first:
                self.synced = True
            if self.synced:
                entering = ((first, data), False)
                if first:
                    out, claimed = self.header(data, node_free)
                    entering = ((first, out), claimed)
        older, newer = self.held[1], self.held[0]
        leaving = older
        if older is not None and older[1]:
            complete = (word is not None and not word[0] and newer is not None and not newer[0][0])
            if complete:
                taken = unpack_packet([older[0][1], newer[0][1], word[1]])
            else:
                first, data = older[0]
                leaving = ((first, (data & ~(63 << 26) & ~(1 << 25)) | (HOP_MISSED << 26)), False)
        self.held = [entering, newer]
        out = self.out
        self.out = leaving[0] if leaving is not None else None
        return out, taken

    def word(self, first, data, node_free=True):
        return self.cycle((first, data), node_free)


# SELF-TEST

def self_test():
    failures = []

    def expect(name, condition):
        if not condition:
            failures.append(name)

    # address map and error classes
    table = [Descriptor() for _ in range(MEMORIES)]
    table[3] = Descriptor(valid=1, ilog=2, nports_m1=1, base_bank=6, base_row=1020, depth=20, rank=0b001_000)
    expect("bank of word 5", address_map(table[3], 5) == (7, 1021))
    expect("bank wraps", address_map(table[3], 2) == (0, 1020))
    expect("row past 1023", classify(table, Request(0, 0, 3, 0, OP_READ, addr=16))[0] == "ranked_error")
    expect("word past depth", classify(table, Request(0, 0, 3, 0, OP_READ, addr=20))[0] == "ranked_error")
    expect("invalid memory", classify(table, Request(2, 0, 4, 0, OP_READ))[:1] == ("unranked_error",))
    expect("unranked error bank", classify(table, Request(2, 0, 4, 0, OP_READ))[3] == 2)
    expect("undeclared port", classify(table, Request(0, 0, 3, 2, OP_READ))[0] == "unranked_error")
    expect("reserved opcode", classify(table, Request(1, 0, 3, 1, 5))[2] == KIND_ERROR_READ)
    expect("dropped write", classify(table, Request(1, 0, 3, 1, OP_WRITE, addr=30))[2] is None)
    expect("be zero is partial", classify(table, Request(1, 0, 3, 1, OP_WRITE, addr=1, be=0))[2] == KIND_PARTIAL)
    expect("descriptor width", Descriptor(valid=1, rank=(1 << 24) - 1).pack() >> 57 == 1)

    # ORDERED: a read after a write in rank order sees it, one before does not
    engine = Engine()
    engine.write_descriptor(1, Descriptor(valid=1, mode=ORDERED, nports_m1=2, depth=16, rank=0b010_001_000))
    streams = [
        [Request(0, 0, 1, 0, OP_READ, addr=4), Request(0, 1, 1, 0, OP_READ, addr=4)],
        [Request(1, 0, 1, 1, OP_WRITE, addr=4, wdata=0x1111, be=0x0F)],
        [Request(2, 0, 1, 2, OP_READ, addr=4), Request(2, 1, 1, 2, OP_NOP)],
    ]
    streams[1].append(Request(1, 1, 1, 1, OP_WRITE, addr=4, wdata=0x2222))
    returns = engine.run(streams)
    expect("ordered rank 1 old", returns[0][0].allowed == {0})
    expect("ordered rank 2 new", returns[2][0].allowed == {0x1111})
    expect("ordered next step", returns[0][1].allowed == {0x1111})
    observed = {0: [(0, 1, 0, 0, 0), (1, 1, 0, 0, 0x1111)], 1: [], 2: [(0, 1, 2, 0, 0x1111)]}
    expect("ordered returns match", check_returns(returns, observed) == [])

    # the check itself must fail on a wrong expectation
    wrong = {0: [(0, 1, 0, 0, 0x1111), (1, 1, 0, 0, 0x1111)], 1: [], 2: [(0, 1, 2, 0, 0x1111)]}
    expect("wrong value caught", check_returns(returns, wrong) != [])
    swapped = {0: [(1, 1, 0, 0, 0x1111), (0, 1, 0, 0, 0)], 1: [], 2: [(0, 1, 2, 0, 0x1111)]}
    expect("step order caught", check_returns(returns, swapped) != [])

    # DONT_CARE: either value
    engine = Engine()
    engine.write_descriptor(2, Descriptor(valid=1, mode=DONT_CARE, nports_m1=1, depth=8, rank=0b001_000))
    returns = engine.run([[Request(0, 5, 2, 0, OP_READ, addr=3)],
                          [Request(1, 5, 2, 1, OP_WRITE, addr=3, wdata=7)]])
    expect("don't care either", returns[0][0].allowed == {0, 7})

    # error returns and the issue rule
    engine = Engine()
    engine.write_descriptor(0, Descriptor(valid=1, nports_m1=0, depth=4))
    returns = engine.run([[Request(0, 0, 0, 0, OP_READ, addr=9), Request(0, 0, 9, 0, OP_READ),
                           Request(0, 1, 0, 0, 6)]])
    expect("error reads", [(r.step, r.status) for r in returns[0]] == [(0, 1), (0, 1), (1, 1)])
    try:
        engine.run([[Request(0, 1, 0, 0, OP_READ), Request(0, 0, 0, 0, OP_READ)]])
        failures.append("issue rule not checked")
    except ValueError:
        pass

    # ring node: taken, missed, forwarded three cycles later, discarded after reset, cut packets
    desc = Descriptor(valid=1, mode=DONT_CARE, ilog=3, nports_m1=3, base_bank=5, base_row=77, depth=900,
                      rank=0o3210)
    node = RingNode()
    words = [(i == 0, word) for i, word in enumerate(descriptor_packet(0, 9, desc))] + [None] * 3
    outputs = [node.cycle(word) for word in words]
    expect("packet taken", outputs[2][1] == (9, desc))
    expect("three cycles through", [out is not None for out, _ in outputs] == [False] * 3 + [True] * 3)
    expect("taken bit set", (outputs[3][0][1] >> 25) & 1 == 1)
    node.reset()
    node.synced = True
    outputs = [node.cycle(word, node_free=False)
               for word in [(True, descriptor_packet(0, 9, desc)[0])] + [None] * 3]
    header = outputs[3][0][1]
    expect("missed marking", (header >> 26) == HOP_MISSED and (header >> 25) & 1 == 0)
    node.reset()
    outputs = [node.cycle(word) for word in [(True, descriptor_packet(4, 9, desc)[0])] + [None] * 3]
    expect("hop decrement", (outputs[3][0][1] >> 26) == 3)
    node.reset()
    expect("discard until first", [node.cycle((False, 123)) for _ in range(4)][3] == (None, None))
    for cut in ([(True, descriptor_packet(5, 1, desc, command=3)[0])], [None]):
        node.reset()
        words = [(i == 0, word) for i, word in enumerate(descriptor_packet(0, 9, desc)[:2])] + cut + [None] * 3
        outputs = [node.cycle(word) for word in words]
        header = outputs[3][0][1]
        expect("cut packet missed", (header >> 26) == HOP_MISSED and (header >> 25) & 1 == 0)
        expect("cut packet not written", all(taken is None for _, taken in outputs))
    node.reset()
    words = [(i == 0, word) for i, word in enumerate(descriptor_packet(7, 9, desc))] + [(False, 0x5a)] + [None] * 3
    outputs = [node.cycle(word) for word in words]
    expect("word after a packet forwarded", outputs[6][0] == (False, 0x5a))
    expect("hop of a packet for another engine", (outputs[3][0][1] >> 26) == 6)

    for name in failures:
        print(f"FAIL {name}")
    print("SELF-TEST PASS" if not failures else "SELF-TEST FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    parser.print_help()
