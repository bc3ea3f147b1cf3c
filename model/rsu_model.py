#!/usr/bin/env python3
# ============================================================================
#  rsu_model.py          Bit-exact reference model of Skipper-RSU
# ============================================================================

import copy

LANES      = 32
SCAN_LANES = 16
MASK32     = 0xFFFFFFFF

# ----------------------------------------------------------------------------
#  Descriptor
# ----------------------------------------------------------------------------

OP_LOAD       = 0
OP_STORE      = 1
OP_XOR        = 2
OP_ROTATE     = 3
OP_SHIFT_UP   = 4
OP_SHIFT_DOWN = 5
OP_COMPACT    = 6
OP_REDUCE     = 7
OP_SCAN_INCL  = 8
OP_SCAN_EXCL  = 9

CFG_WRITE = 0
CFG_READ  = 1

FN_ADD  = 0
FN_SMIN = 1
FN_UMIN = 2
FN_SMAX = 3
FN_UMAX = 4
FN_AND  = 5
FN_OR   = 6
FN_XOR  = 7

IDENTITY = {
    FN_ADD:  0x00000000,
    FN_SMIN: 0x7FFFFFFF,
    FN_UMIN: 0xFFFFFFFF,
    FN_SMAX: 0x80000000,
    FN_UMAX: 0x00000000,
    FN_AND:  0xFFFFFFFF,
    FN_OR:   0x00000000,
    FN_XOR:  0x00000000,
}

GROUP_SIZES = (4, 8, 16, 32)


def encode_desc(opcode, function=0, group=0, amount=0, config=0):
    return ((opcode & 0xF)
            | (function & 0x7) << 4
            | (group & 0x3) << 7
            | (amount & 0x1F) << 9
            | (config & 0x1) << 14)


def decode_desc(desc):
    return {
        "opcode":   desc & 0xF,
        "function": (desc >> 4) & 0x7,
        "group":    (desc >> 7) & 0x3,
        "amount":   (desc >> 9) & 0x1F,
        "config":   (desc >> 14) & 0x1,
    }


def responds(desc):
    d = decode_desc(desc)
    if d["config"]:
        return d["opcode"] == CFG_READ
    return d["opcode"] in (OP_LOAD, OP_XOR, OP_ROTATE, OP_SHIFT_UP,
                           OP_SHIFT_DOWN, OP_COMPACT, OP_REDUCE,
                           OP_SCAN_INCL, OP_SCAN_EXCL)


# ----------------------------------------------------------------------------
#  Scan functions
# ----------------------------------------------------------------------------

def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def combine(function, a, b):
    if function == FN_ADD:
        return (a + b) & MASK32
    if function == FN_SMIN:
        return a if signed(a) <= signed(b) else b
    if function == FN_UMIN:
        return min(a, b)
    if function == FN_SMAX:
        return a if signed(a) >= signed(b) else b
    if function == FN_UMAX:
        return max(a, b)
    if function == FN_AND:
        return a & b
    if function == FN_OR:
        return a | b
    return a ^ b


def bit(value, index):
    return (value >> index) & 1


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def highest_bit(value):
    return value.bit_length() - 1


# ----------------------------------------------------------------------------
#  Pass rule for load and store warps
# ----------------------------------------------------------------------------

def load_conflict(i, j, slot_i, slot_j):
    m = lowest_bit(i ^ j)
    return m >= 1 and (slot_i >> m) == (slot_j >> m)


def store_conflict(i, j, slot_i, slot_j):
    m = highest_bit(i ^ j)
    low = (2 << m) - 1
    return m <= 3 and (slot_i & low) == (slot_j & low)


def pass_masks(is_store, banks, rows, slots, mask):
    """Served mask of every pass, in order."""
    if mask == 0:
        return [0]
    pending = mask
    served_list = []
    while pending:
        winning_row = {}
        for i in range(LANES):
            if bit(pending, i) and banks[i] not in winning_row:
                winning_row[banks[i]] = rows[i]
        cand = [bool(bit(pending, i)) and rows[i] == winning_row.get(banks[i])
                for i in range(LANES)]
        served = 0
        if not is_store:
            for i in range(LANES):
                if not cand[i]:
                    continue
                blocked = any(cand[j] and slots[j] != slots[i]
                              and load_conflict(i, j, slots[i], slots[j])
                              for j in range(i))
                if not blocked:
                    served |= 1 << i
        else:
            shadow = [cand[i] and any(cand[j] and slots[j] == slots[i]
                                      for j in range(i + 1, LANES))
                      for i in range(LANES)]
            writer = [cand[i] and not shadow[i] for i in range(LANES)]
            for i in range(LANES):
                if not cand[i]:
                    continue
                blocked = any(writer[j] and store_conflict(i, j, slots[i], slots[j])
                              for j in range(i))
                if shadow[i] or not blocked:
                    served |= 1 << i
        assert served & (pending & -pending), "lowest pending lane not served"
        served_list.append(served)
        pending &= ~served
    return served_list


# ----------------------------------------------------------------------------
#  Model
# ----------------------------------------------------------------------------

class Response:
    def __init__(self, tag, mask, data):
        self.tag = tag
        self.mask = mask
        self.data = data

    def __eq__(self, other):
        return (self.tag, self.mask, self.data) == (other.tag, other.mask, other.data)


class Result:
    def __init__(self, response, passes, served):
        self.response = response
        self.passes = passes
        self.served = served


class UndefinedRead(Exception):
    pass


class RsuModel:
    def __init__(self):
        self.memory = {}
        self.reset()

    def reset(self):
        self.swizzle_enable = 0
        self.swizzle_field = 0
        self.config_bits = 0
        self.pass_counter = 0
        self.replay_counter = 0

    def snapshot(self):
        return copy.deepcopy(self.memory)

    # address mapping
    def location(self, address):
        row = (address >> 5) & 0xFF
        bank = (address >> 2) & 0x7
        word = address & 0x3
        if self.swizzle_enable:
            shift = min(self.swizzle_field, 5)
            bank ^= (row >> shift) & 0x7
        return bank, row, word

    def slot(self, address):
        bank, _, word = self.location(address)
        return 4 * bank + word

    def read_word(self, address, memory=None):
        memory = self.memory if memory is None else memory
        bank, row, word = self.location(address)
        value = memory.get((bank, row, word))
        if value is None:
            raise UndefinedRead("read of unwritten word at address 0x%04x" % address)
        return value

    def fields(self, addresses):
        places = [self.location(a) for a in addresses]
        banks = [p[0] for p in places]
        rows = [p[1] for p in places]
        slots = [4 * p[0] + p[2] for p in places]
        return banks, rows, slots

    # operations
    def execute(self, desc, tag, mask, addresses, data):
        d = decode_desc(desc)
        opcode = d["opcode"]
        mask &= MASK32

        if d["config"]:
            if opcode == CFG_WRITE:
                self.config_bits = data[0] & 0xF
                self.swizzle_enable = (data[0] >> 3) & 1
                self.swizzle_field = data[0] & 0x7
                return Result(None, 1, [0])
            if opcode == CFG_READ:
                lanes = [0] * LANES
                lanes[0] = self.config_bits
                lanes[1] = self.pass_counter
                lanes[2] = self.replay_counter
                lanes[3] = 0
                return Result(Response(tag, 0xF, lanes), 1, [0])
            return Result(None, 1, [0])

        if opcode in (OP_LOAD, OP_STORE):
            return self.memory_op(opcode == OP_STORE, tag, mask, addresses, data)
        if opcode in (OP_XOR, OP_ROTATE, OP_SHIFT_UP, OP_SHIFT_DOWN, OP_COMPACT):
            return Result(self.permute(d, tag, mask, data), 1, [0])
        if opcode in (OP_REDUCE, OP_SCAN_INCL, OP_SCAN_EXCL):
            return Result(self.scan(d, tag, mask, data), LANES // SCAN_LANES, [0])
        return Result(None, 1, [0])

    def memory_op(self, is_store, tag, mask, addresses, data):
        banks, rows, slots = self.fields(addresses)
        served = pass_masks(is_store, banks, rows, slots, mask)
        self.pass_counter = (self.pass_counter + len(served)) & MASK32
        self.replay_counter = (self.replay_counter + len(served) - 1) & MASK32

        if not is_store:
            lanes = [0] * LANES
            for i in range(LANES):
                if bit(mask, i):
                    lanes[i] = self.read_word(addresses[i])
            return Result(Response(tag, mask, lanes), len(served), served)

        # highest lane wins
        final = {}
        for i in range(LANES):
            if bit(mask, i):
                final[(banks[i], rows[i], slots[i] & 3)] = data[i] & MASK32

        # pass by pass, writers only, as a check of the pass rule
        written = {}
        pending = mask
        for served_mask in served:
            winning_row = {}
            for i in range(LANES):
                if bit(pending, i) and banks[i] not in winning_row:
                    winning_row[banks[i]] = rows[i]
            cand = [bool(bit(pending, i)) and rows[i] == winning_row.get(banks[i])
                    for i in range(LANES)]
            for i in range(LANES):
                if not bit(served_mask, i):
                    continue
                shadowed = any(cand[j] and slots[j] == slots[i] for j in range(i + 1, LANES))
                if not shadowed:
                    written[(banks[i], rows[i], slots[i] & 3)] = data[i] & MASK32
            pending &= ~served_mask
        assert written == final, "pass-by-pass store differs from highest-lane-wins"

        self.memory.update(final)
        return Result(None, len(served), served)

    @staticmethod
    def permute(d, tag, mask, data):
        size = GROUP_SIZES[d["group"]]
        amount = d["amount"]
        opcode = d["opcode"]
        lanes = [0] * LANES
        out_mask = mask

        if opcode == OP_COMPACT:
            out_mask = 0
            for base in range(0, LANES, size):
                active = [data[base + j] for j in range(size) if bit(mask, base + j)]
                for j, value in enumerate(active):
                    lanes[base + j] = value & MASK32
                    out_mask |= 1 << (base + j)
            return Response(tag, out_mask, lanes)

        for i in range(LANES):
            if not bit(mask, i):
                continue
            base = i - i % size
            j = i - base
            if opcode == OP_XOR:
                source = base + (j ^ (amount % size))
            elif opcode == OP_ROTATE:
                source = base + (j + amount) % size
            elif opcode == OP_SHIFT_UP:
                source = i - amount if j >= amount else i
            else:
                source = i + amount if j + amount < size else i
            lanes[i] = data[source] & MASK32
        return Response(tag, out_mask, lanes)

    @staticmethod
    def scan(d, tag, mask, data):
        size = GROUP_SIZES[d["group"]]
        function = d["function"]
        identity = IDENTITY[function]
        opcode = d["opcode"]
        lanes = [0] * LANES
        for base in range(0, LANES, size):
            total = identity
            for j in range(size):
                if bit(mask, base + j):
                    total = combine(function, total, data[base + j] & MASK32)
            running = identity
            for j in range(size):
                i = base + j
                active = bit(mask, i)
                before = running
                if active:
                    running = combine(function, running, data[i] & MASK32)
                if not active:
                    continue
                if opcode == OP_REDUCE:
                    lanes[i] = total
                elif opcode == OP_SCAN_INCL:
                    lanes[i] = running
                else:
                    lanes[i] = before
        return Response(tag, mask, lanes)


# ----------------------------------------------------------------------------
#  Request port timing
# ----------------------------------------------------------------------------

WQ_DEPTH   = 8
BANKS      = 8

# The wait bound is not modelled. An entry that waits at most 31 cycles sees
# at most one tick of the 32-cycle age counter, so the bound never drops
# req_ready in a stream that this model accepts.
WAIT_LIMIT = 31


class PassUse:
    def __init__(self, reads, writes):
        self.reads = reads
        self.writes = writes


class WarpUse:
    """Bank use of one warp as bank control sees it (sets of bank numbers)."""

    def __init__(self, kind, passes, lane_banks=frozenset(), charged=False, charged_r=False):
        self.kind = kind
        self.passes = passes
        self.store = kind == "store"
        self.load_banks = lane_banks if kind == "load" else frozenset()
        self.store_banks = lane_banks if kind == "store" else frozenset()
        self.charged = self.store and charged
        # R knows only the quad test, so a store that passes the row test
        # alone is charged while it sits in R and uncharged from D on.
        self.charged_r = self.store and (charged or charged_r)


def quad_whole(mask, addresses, quad):
    lanes = mask >> (4 * quad) & 0xF
    if lanes == 0:
        return True
    if lanes != 0xF:
        return False
    group = [addresses[4 * quad + w] & 0x1FFF for w in range(4)]
    return (len({a >> 2 for a in group}) == 1
            and len({a & 3 for a in group}) == 4
            and (group[0] ^ group[1]) & 1 == 1
            and (group[2] ^ group[3]) & 1 == 1)


def row_whole(mask, banks, rows, slots):
    active = [i for i in range(LANES) if bit(mask, i)]
    row_of_bank = {}
    for i in active:
        if row_of_bank.setdefault(banks[i], rows[i]) != rows[i]:
            return False
    named = [slots[i] for i in active]
    if len(set(named)) != len(named):
        return False
    if any(sum(1 for slot in named if slot >> 2 == bank) not in (0, 4) for bank in range(BANKS)):
        return False
    return not any(store_conflict(active[n], active[m], named[n], named[m])
                   for m in range(len(active)) for n in range(m))


def quad_store(mask, addresses):
    return all(quad_whole(mask, addresses, q) for q in range(LANES // 4))


# The quad test reads the raw address, which is safe because the four words
# of one row take one swizzle value. The row test reads the swizzled banks,
# because lanes of two rows can meet in one bank or on one route under one
# mapping and not under another.
def uncharged_store(model, mask, addresses):
    banks, rows, slots = model.fields(addresses)
    return quad_store(mask, addresses) or row_whole(mask, banks, rows, slots)


def warp_use(model, desc, mask, addresses):
    """Bank use of a request, with the swizzle that the model holds now."""
    d = decode_desc(desc)
    if d["config"] or d["opcode"] not in (OP_LOAD, OP_STORE, OP_REDUCE, OP_SCAN_INCL,
                                         OP_SCAN_EXCL):
        return WarpUse("other", [PassUse(frozenset(), frozenset())])
    if d["opcode"] in (OP_REDUCE, OP_SCAN_INCL, OP_SCAN_EXCL):
        return WarpUse("scan", [PassUse(frozenset(), frozenset())] * (LANES // SCAN_LANES))

    is_store = d["opcode"] == OP_STORE
    banks, rows, slots = model.fields(addresses)
    lane_banks = frozenset(banks[i] for i in range(LANES) if bit(mask, i))
    charged_r = is_store and not quad_store(mask, addresses)
    charged = charged_r and not row_whole(mask, banks, rows, slots)
    reads_every_pending = not is_store or charged
    passes = []
    pending = mask
    for served in pass_masks(is_store, banks, rows, slots, mask):
        reads = frozenset(banks[i] for i in range(LANES) if bit(pending, i)) \
            if reads_every_pending else frozenset()
        writes = frozenset(banks[i] for i in range(LANES) if bit(served, i)) \
            if is_store else frozenset()
        passes.append(PassUse(reads, writes))
        pending &= ~served
    return WarpUse("store" if is_store else "load", passes, lane_banks, charged, charged_r)


class PortTiming:
    """Cycle model of the request skid, front hold, credits and req_ready.

    Follows the room and replay rules of the write queues for a stream that
    is offered back to back to an idle block, with rsp_ready held high.
    Returns, for every warp, the edges between its first offer and its
    handshake.
    """

    def __init__(self):
        self.queue = [[] for _ in range(BANKS)]
        self.credit = [0] * BANKS
        self.stages = [None] * 4
        self.skid = None
        self.r = None
        self.d = None
        self.p_warp = None
        self.p_pass = None
        self.p_next = 0
        self.replay_active = False
        self.req_ready = True
        self.longest_wait = 0
        self.full_queue_passes = set()

    def front_cost(self, front_move):
        after = int(self.skid is not None and self.skid.store) \
            + int(self.r is not None and self.r.charged_r) \
            + int(self.d is not None and self.d.charged and not front_move)
        replay = int(self.skid is not None and self.skid.store) \
            + int(self.r is not None and self.r.store) \
            + int(self.d is not None and self.d.charged)
        return after, replay

    def settled(self, bank):
        warp = self.p_warp if self.p_pass is not None else None
        write = warp is not None and bank in warp.store_banks
        read = warp is not None and (bank in warp.load_banks
                                     or (warp.charged and bank in warp.store_banks))
        return self.credit[bank] + int(write) - int(bool(self.queue[bank]) and not read)

    def run(self, warps):
        waits = []
        offered = 0
        offer_edge = 1
        edge = 0
        while offered < len(warps) or self.busy():
            assert edge < 4000, "port timing: stream does not finish"
            front_move = not self.replay_active
            after_cost, replay_cost = self.front_cost(front_move)

            # passes in P that meet a full queue of a bank they use
            if self.p_pass is not None:
                use = self.p_warp.passes[self.p_pass]
                if any(len(self.queue[b]) == WQ_DEPTH for b in use.reads | use.writes):
                    kind = self.p_warp.kind
                    if self.p_warp.store:
                        kind = "charged store" if self.p_warp.charged else "uncharged store"
                    self.full_queue_passes.add((kind, self.p_pass))

            # pass issue
            if self.replay_active:
                warp = self.p_warp
                issue = not warp.store or all(
                    self.settled(b) + 1 + replay_cost + int(self.req_ready) <= WQ_DEPTH
                    for b in warp.store_banks)
                index = self.p_next
                more = index + 1 < len(warp.passes)
                replay_next = not issue or more
            else:
                warp = self.d
                issue = warp is not None
                index = 0
                replay_next = issue and len(warp.passes) > 1

            # room of every bank
            room = True
            for b in range(BANKS):
                if self.replay_active:
                    issuing = b in self.p_warp.store_banks
                else:
                    issuing = self.d is not None and b in self.d.store_banks
                total = self.settled(b) + int(issuing) + after_cost + int(self.req_ready)
                room = room and total <= WQ_DEPTH

            # drains, credits and queue entries at the edge
            at_a = self.p_warp.passes[self.p_pass] if self.p_pass is not None else None
            leaving = self.stages[3]
            self.stages = [at_a] + self.stages[:3]
            for b in range(BANKS):
                if self.queue[b] and (at_a is None or b not in at_a.reads):
                    entered = self.queue[b].pop(0)
                    self.longest_wait = max(self.longest_wait, edge + 1 - entered)
                    self.credit[b] -= 1
                if at_a is not None and b in at_a.writes:
                    self.credit[b] += 1
                if leaving is not None and b in leaving.writes:
                    self.queue[b].append(edge + 1)
                    assert len(self.queue[b]) <= WQ_DEPTH, "port timing: queue overflow"
                if self.queue[b]:
                    self.longest_wait = max(self.longest_wait, edge + 1 - self.queue[b][0])
                assert self.credit[b] == len(self.queue[b]) + sum(
                    1 for stage in self.stages if stage is not None and b in stage.writes)

            # P register
            if issue:
                self.p_warp = warp
                self.p_pass = index
                self.p_next = index + 1
            else:
                self.p_pass = None
            self.replay_active = replay_next

            # front and handshake
            arriving = warps[offered] if offered < len(warps) else None
            accept = arriving is not None and self.req_ready
            r_free = self.r is None or front_move
            if front_move:
                self.d = self.r
            if r_free:
                if self.skid is not None:
                    self.r = self.skid
                    self.skid = None
                else:
                    self.r = arriving if accept else None
            elif accept:
                assert self.skid is None
                self.skid = arriving
            if accept:
                waits.append(edge + 1 - offer_edge)
                offered += 1
                offer_edge = edge + 2
            self.req_ready = self.skid is None and room
            edge += 1
        assert self.longest_wait <= WAIT_LIMIT, "port timing: a queue entry waits too long"
        return waits

    def busy(self):
        return (self.skid is not None or self.r is not None or self.d is not None
                or self.replay_active or self.p_pass is not None
                or any(self.stages) or any(self.queue))


# ----------------------------------------------------------------------------
#  Spot checks
# ----------------------------------------------------------------------------

def load_passes(model, addresses, mask=MASK32):
    banks, rows, slots = model.fields(addresses)
    return len(pass_masks(False, banks, rows, slots, mask))


def store_passes(model, addresses, mask=MASK32):
    banks, rows, slots = model.fields(addresses)
    return len(pass_masks(True, banks, rows, slots, mask))


def self_test():
    model = RsuModel()
    unit = [64 + i for i in range(LANES)]
    assert load_passes(model, unit) == 1
    assert store_passes(model, unit) == 1
    assert load_passes(model, [7] * LANES) == 1
    assert load_passes(model, [i // 16 for i in range(LANES)]) == 2
    assert load_passes(model, [i // 8 for i in range(LANES)]) == 4
    assert load_passes(model, [4 * (i % 8) + i // 8 for i in range(LANES)]) == 4
    assert load_passes(model, [32 * i for i in range(LANES)]) == 32
    assert store_passes(model, [32 * i for i in range(LANES)]) == 32

    # charge rule: whole rows in any lane order that takes one pass
    reverse_words = [32 * 5 + 4 * (i // 4) + 3 - i % 4 for i in range(LANES)]
    rotated = [32 * 7 + (i + 5) % LANES for i in range(LANES)]
    swapped_pairs = [32 * 2 + 4 * (i // 4) + (0, 2, 1, 3)[i % 4] for i in range(LANES)]
    assert uncharged_store(model, MASK32, unit) and uncharged_store(model, 0, unit)
    assert uncharged_store(model, MASK32, reverse_words) and uncharged_store(model, MASK32, rotated)
    assert uncharged_store(model, 0x07F8, rotated) and not uncharged_store(model, 0x0FF8, rotated)
    assert not uncharged_store(model, MASK32, swapped_pairs)
    assert store_passes(model, swapped_pairs) == 2

    # whole rows of two rows, each half warp on half a row
    two_rows = [32 * 9 + 16 + (i + 5) % 16 for i in range(16)] + \
        [32 * 12 + (i + 5) % 16 for i in range(16)]
    one_half = [32 * 9 + (i + 5) % 16 for i in range(16)] + \
        [32 * 12 + (i + 5) % 16 for i in range(16)]
    assert uncharged_store(model, MASK32, two_rows) and store_passes(model, two_rows) == 1
    assert not uncharged_store(model, MASK32 & ~(1 << 20), two_rows)
    assert not uncharged_store(model, MASK32, one_half) and store_passes(model, one_half) == 2

    # Halves interleaved on even and odd lanes: each alone is whole, but
    # lanes 2k and 2k+1 meet on slots k and 16+k.
    interleaved = [(32 * 9 + i // 2) if i % 2 == 0 else (32 * 12 + 16 + i // 2) for i in range(LANES)]
    assert uncharged_store(model, 0x55555555, interleaved) and uncharged_store(model, 0xAAAAAAAA, interleaved)
    assert not uncharged_store(model, MASK32, interleaved) and store_passes(model, interleaved) == 2

    # Swizzle at field 0. Row 12 flips bank bit 2 and row 9 does not, so the
    # halves of two_rows meet and those of one_half part.
    swizzled = RsuModel()
    swizzled.swizzle_enable = 1
    assert not uncharged_store(swizzled, MASK32, two_rows) and store_passes(swizzled, two_rows) == 2
    assert uncharged_store(swizzled, MASK32, one_half) and store_passes(swizzled, one_half) == 1

    # Bank pairs on four rows reach eight banks under the swizzle, but lanes
    # i and i+8 of each half warp then need one node of the network.
    route = [32 * (8, 22, 30, 32)[i // 8] + 8 * (i // 8) + (i + 1) % 8 for i in range(LANES)]
    assert uncharged_store(model, MASK32, route) and store_passes(model, route) == 1
    assert not uncharged_store(swizzled, MASK32, route) and store_passes(swizzled, route) == 2

    # both run at one store per cycle
    store = encode_desc(OP_STORE)
    assert not any(PortTiming().run([warp_use(model, store, MASK32, two_rows)] * 40))
    assert not any(PortTiming().run([warp_use(swizzled, store, MASK32, one_half)] * 40))

    # the fourth warp behind a scan fills the request skid, so the fifth waits
    scan = warp_use(model, encode_desc(OP_REDUCE), MASK32, [0] * LANES)
    permute = warp_use(model, encode_desc(OP_XOR), MASK32, [0] * LANES)
    assert PortTiming().run([scan] + [permute] * 5) == [0, 0, 0, 0, 1, 0]
    print("rsu_model self test passed")


if __name__ == "__main__":
    self_test()
