from collections import deque

MASK31 = (1 << 31) - 1
MASK62 = (1 << 62) - 1
MASK64 = (1 << 64) - 1

LANES = 4
SHARDS = 4
SLOTS = 256
BUCKETS = 256
LOOKUP_LATENCY = 10
ADMIT_LIMIT = 8
ISSUE_QUEUE_DEPTH = 8
STORE_DEPTH = 48
INSERT_QUEUE_DEPTH = 16
INSERT_THRESHOLD = 4
STASH_DEPTH = 4
KICK_LIMIT_DEFAULT = 8
FETCH_CREDITS = 8
GRAD_CREDITS = 8
GRAD_QUEUE_DEPTH = 16
ADDER_STAGES = 4

HASH_C0 = 0x1555_5555_5555_5555
HASH_C1 = 0x0F0F_0F0F_0F0F_0F0F
HASH_KEYS = (0x2B7E1516, 0x28AED2A6, 0x1BF71588)

QNAN = 0x7FC00000


# hash

def prefold(x):
    y = x & MASK64
    for shift in (1, 2, 4, 8, 16, 32):
        y ^= y >> shift
    return y


def prefold_inverse(y):
    return (y ^ (y >> 1)) & MASK64


def rotl31(value, amount):
    return ((value << amount) | (value >> (31 - amount))) & MASK31


def feistel_round(right, key):
    return (rotl31(right, 1) & rotl31(right, 7)) ^ rotl31(right, 3) ^ rotl31(right, 13) ^ key


def _whiten(y):
    v = 0
    if y & 1:
        v ^= HASH_C0
    if y & 2:
        v ^= HASH_C1
    return v


def hash_finish(y):
    v = (y >> 2) ^ _whiten(y)
    left = v >> 31
    right = v & MASK31
    for key in HASH_KEYS:
        left, right = right, left ^ feistel_round(right, key)
    return (left << 33) | (right << 2) | (y & 3)


def hash_finish_inverse(h):
    left = h >> 33
    right = (h >> 2) & MASK31
    for key in reversed(HASH_KEYS):
        left, right = right ^ feistel_round(left, key), left
    v = (left << 31) | right
    return ((v ^ _whiten(h)) << 2) | (h & 3)


def hash_id(ident, seed=0):
    return hash_finish(prefold(ident ^ seed))


def unhash(h, seed=0):
    return prefold_inverse(hash_finish_inverse(h)) ^ seed


def _parity_array(values):
    import numpy as np
    values = values.copy()
    for shift in (32, 16, 8, 4, 2, 1):
        values ^= values >> np.uint64(shift)
    return values & np.uint64(1)


def hash_array(ids, seed=0, revised=False):
    import numpy as np
    x = np.asarray(ids, dtype=np.uint64) ^ np.uint64(seed)
    mask = np.uint64(MASK31)
    if revised:
        low = _parity_array(x & np.uint64(SHARD_MASK0))
        low |= _parity_array(x & np.uint64(SHARD_MASK1)) << np.uint64(1)
        upper = x
        keys = HASH_KEYS_REVISED
    else:
        upper = x.copy()
        for shift in (1, 2, 4, 8, 16, 32):
            upper ^= upper >> np.uint64(shift)
        low = upper & np.uint64(3)
        keys = HASH_KEYS
    v = (upper >> np.uint64(2)) ^ np.where(low & np.uint64(1), np.uint64(HASH_C0), np.uint64(0))
    v ^= np.where(low & np.uint64(2), np.uint64(HASH_C1), np.uint64(0))
    left = v >> np.uint64(31)
    right = v & mask
    if revised:
        right ^= left

    def rotl(value, amount):
        return ((value << np.uint64(amount)) | (value >> np.uint64(31 - amount))) & mask

    for key in keys:
        mixed = (rotl(right, 1) & rotl(right, 7)) ^ rotl(right, 3) ^ rotl(right, 13) ^ np.uint64(key)
        left, right = right, left ^ mixed
    return (left << np.uint64(33)) | (right << np.uint64(2)) | low


def shard_of_id(ident, seed=0):
    return prefold(ident ^ seed) & 3


# revised hash: shard from two masked parities, halves folded, four rounds

SHARD_MASK0 = 0xDB6D_B6DB_6DB6_DB6D
SHARD_MASK1 = 0x6DB6_DB6D_B6DB_6DB6
HASH_KEYS_REVISED = HASH_KEYS + (0x09CF4F3C,)


def revised_shard(x):
    return parity(x & SHARD_MASK0) | (parity(x & SHARD_MASK1) << 1)


def hash_id_revised(ident, seed=0):
    x = (ident ^ seed) & MASK64
    shard = revised_shard(x)
    v = (x >> 2) ^ _whiten(shard)
    left = v >> 31
    right = (v & MASK31) ^ left
    for key in HASH_KEYS_REVISED:
        left, right = right, left ^ feistel_round(right, key)
    return (left << 33) | (right << 2) | shard


def unhash_revised(h, seed=0):
    shard = h & 3
    left = h >> 33
    right = (h >> 2) & MASK31
    for key in reversed(HASH_KEYS_REVISED):
        left, right = right ^ feistel_round(left, key), left
    upper = ((left << 31) | (right ^ left)) ^ _whiten(shard)
    low0 = (shard & 1) ^ parity((upper << 2) & SHARD_MASK0)
    low1 = (shard >> 1) ^ parity((upper << 2) & SHARD_MASK1)
    return ((upper << 2) | (low1 << 1) | low0) ^ seed


def id_for_hash_fields(shard, bucket0, bucket1, upper, seed=0):
    # upper is h[63:18], 46 bits
    h = (upper << 18) | (bucket1 << 10) | (bucket0 << 2) | shard
    return unhash(h, seed)


# fields of h, and of h[63:2] as the shard holds it

def bucket_of(h62, way):
    return (h62 >> (8 * way)) & 0xFF


def tag_of(h62, way):
    if way == 0:
        return h62 >> 8
    return ((h62 >> 16) << 8) | (h62 & 0xFF)


def h62_from_entry(way, bucket, tag):
    if way == 0:
        return (tag << 8) | bucket
    return ((tag >> 8) << 16) | (bucket << 8) | (tag & 0xFF)


# fp32 accumulation

def widen_bf16(b):
    return (b & 0xFFFF) << 16


def _operand(word):
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = ((word & 0x7FFFFF) | 0x800000) << (exponent - 1)
    return -magnitude if word >> 31 else magnitude


def fp32_add(a, b):
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    nan_a = exp_a == 0xFF and (a & 0x7FFFFF) != 0
    nan_b = exp_b == 0xFF and (b & 0x7FFFFF) != 0
    if nan_a or nan_b:
        return QNAN
    inf_a = exp_a == 0xFF
    inf_b = exp_b == 0xFF
    if inf_a and inf_b:
        return a if (a >> 31) == (b >> 31) else QNAN
    if inf_a:
        return a
    if inf_b:
        return b

    # exact sum in units of 2^-149, subnormal operands read as zero
    value_a = _operand(a)
    value_b = _operand(b)
    if value_a == 0 and value_b == 0:
        sign_a = a >> 31
        sign_b = b >> 31
        return (sign_a << 31) if sign_a == sign_b else 0
    total = value_a + value_b
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total
    if magnitude < (1 << 23):
        return sign << 31

    # round to nearest even on 24 bits
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude
    exponent = shift + 1
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def add_beat(word128_elements, beat_data):
    # word128_elements: four fp32 words; beat_data: 64 bits of four bf16
    return [fp32_add(word128_elements[e], widen_bf16(beat_data >> (16 * e)))
            for e in range(4)]


# lane words

def parity(value):
    return bin(value).count("1") & 1


def fetch_lane(ident, slot_id):
    body = (ident & MASK64) | ((slot_id & 0x3FF) << 64)
    return body | (parity(body) << 74)


def grad_lane(data, slot_id):
    body = (data & MASK64) | ((slot_id & 0x3FF) << 64)
    return body | (parity(body) << 74)


def result_lane(slot_id, new, overflow):
    return (slot_id & 0x3FF) | (int(new) << 10) | (int(overflow) << 11)


def table_entry_word(tag, slot, valid):
    return (tag & ((1 << 54) - 1)) | ((slot & 0xFF) << 54) | (int(valid) << 62)


# shard tables, insert queue, kick register and stash

class Lookup:
    __slots__ = ("ident", "h", "shard", "edge", "lane", "issue_edge",
                 "arrive_edge", "slot", "new", "overflow", "fetched")

    def __init__(self, ident, h, edge, lane):
        self.ident = ident
        self.h = h
        self.shard = h & 3
        self.edge = edge
        self.lane = lane
        self.issue_edge = None
        self.arrive_edge = None
        self.slot = None
        self.new = None
        self.overflow = None
        self.fetched = False


class Shard:
    def __init__(self, index, kick_limit=KICK_LIMIT_DEFAULT,
                 insert_threshold=INSERT_THRESHOLD,
                 insert_depth=INSERT_QUEUE_DEPTH, stash_depth=STASH_DEPTH):
        self.index = index
        self.insert_threshold = insert_threshold
        self.insert_depth = insert_depth
        self.stash_depth = stash_depth
        self.clear(kick_limit)
        self.counts = dict(lookups=0, hits=0, new=0, overflows=0, kicks=0,
                           stash_entries=0, insert_fails=0)
        self.insert_fail = False
        self.max_insert_queue = 0
        self.insert_queue_overflow = 0
        self.free_edges = 0

    def clear(self, kick_limit):
        self.kick_limit = kick_limit
        self.table = [[[None, None] for _ in range(BUCKETS)] for _ in range(2)]
        self.insert_queue = deque()
        self.kick = None
        self.stash = []
        self.next_slot = 0
        self.steps = 0
        self.read_done = False
        self.read_stage = None
        self.result = None
        self.idle_req = False
        self.insert_fail = False

    # search

    def find(self, h62):
        for way in (0, 1):
            bucket = self.table[way][bucket_of(h62, way)]
            for entry in bucket:
                if entry is not None and entry[0] == h62:
                    return entry[1]
        for entry in self.insert_queue:
            if entry[0] == h62:
                return entry[1]
        if self.kick is not None and self.kick[0] == h62:
            return self.kick[1]
        for entry in self.stash:
            if entry[0] == h62:
                return entry[1]
        return None

    def places(self, h62):
        found = 0
        for way in (0, 1):
            for entry in self.table[way][bucket_of(h62, way)]:
                if entry is not None and entry[0] == h62:
                    found += 1
        found += sum(1 for entry in self.insert_queue if entry[0] == h62)
        if self.kick is not None and self.kick[0] == h62:
            found += 1
        found += sum(1 for entry in self.stash if entry[0] == h62)
        return found

    def resolve(self, h62):
        slot = self.find(h62)
        self.counts["lookups"] += 1
        if slot is not None:
            self.counts["hits"] += 1
            return slot, False, False
        if self.next_slot >= SLOTS:
            self.counts["overflows"] += 1
            return 0, False, True
        slot = self.next_slot
        self.next_slot += 1
        self.counts["new"] += 1
        return slot, True, False

    # inserts

    def _place(self, h62, slot, way):
        # write into a free entry of the bucket, or over entry 0; returns the displaced entry
        bucket = self.table[way][bucket_of(h62, way)]
        for position in (0, 1):
            if bucket[position] is None:
                bucket[position] = (h62, slot)
                return None
        displaced = bucket[0]
        bucket[0] = (h62, slot)
        return displaced

    def _park(self, entry):
        if len(self.stash) < self.stash_depth:
            self.stash.append(entry)
            self.counts["stash_entries"] += 1
        else:
            self.counts["insert_fails"] += 1
            self.insert_fail = True

    def insert_write(self):
        if self.kick is None:
            h62, slot = self.insert_queue.popleft()
            displaced = None
            for way in (0, 1):
                bucket = self.table[way][bucket_of(h62, way)]
                for position in (0, 1):
                    if displaced is None and bucket[position] is None:
                        bucket[position] = (h62, slot)
                        displaced = False
            if displaced is False:
                return
            displaced = self._place(h62, slot, 0)
            self.steps = 0
            from_way = 0
        else:
            h62, slot, from_way = self.kick
            self.kick = None
            from_way ^= 1
            displaced = self._place(h62, slot, from_way)
            self.steps += 1
            self.counts["kicks"] += 1
            if displaced is None:
                return
        if self.steps < self.kick_limit:
            self.kick = (displaced[0], displaced[1], from_way)
        else:
            self._park(displaced)

    def insert_now(self, h62, slot):
        # functional insert, all steps at once
        self.insert_queue.append((h62, slot))
        self.insert_write()
        while self.kick is not None:
            self.insert_write()

    def lookup_now(self, h):
        slot, new, overflow = self.resolve(h >> 2)
        if new:
            self.insert_now(h >> 2, slot)
        return slot, new, overflow

    # one cycle: issued is the lookup on lk_* in this cycle, or None

    def step(self, issued, edge):
        result = None
        append = None
        lookup = self.read_stage
        if lookup is not None:
            h62 = lookup.h >> 2
            slot, new, overflow = self.resolve(h62)
            lookup.slot = slot
            lookup.new = new
            lookup.overflow = overflow
            result = lookup
            if new:
                append = (h62, slot)

        request = (len(self.insert_queue) >= self.insert_threshold
                   or self.kick is not None)

        # edge: macro access, result flop, insert queue
        if issued is None:
            self.free_edges += 1
            if self.read_done:
                self.insert_write()
                self.read_done = False
            elif self.kick is not None or self.insert_queue:
                self.read_done = True
        if append is not None:
            if len(self.insert_queue) >= self.insert_depth:
                self.insert_queue_overflow += 1
            self.insert_queue.append(append)
            self.max_insert_queue = max(self.max_insert_queue, len(self.insert_queue))
        self.read_stage = issued
        self.result = result
        self.idle_req = request

    def busy(self):
        return (self.read_stage is not None or self.result is not None
                or bool(self.insert_queue) or self.kick is not None)

    def table_word(self, macro, address):
        word = 0
        for position in (0, 1):
            entry = self.table[macro][address][position]
            if entry is not None:
                value = table_entry_word(tag_of(entry[0], macro), entry[1], True)
                word |= value << (64 * position)
        return word


# gradient path of one shard: input fifo and accumulate pipeline

class GradShard:
    def __init__(self, acc_lanes=4, fifo_depth=GRAD_CREDITS):
        self.acc_lanes = acc_lanes
        self.passes = 4 // acc_lanes
        self.fifo_depth = fifo_depth
        self.accumulators = [[0] * 16 for _ in range(SLOTS)]
        self.fifo = deque()
        self.link = None
        self.credit = False
        self.in_flight = []
        self.busy_until = 0
        self.beats_done = 0
        self.max_fifo = 0
        self.fifo_overflow = 0
        self.stall_port = 0
        self.stall_dependency = 0
        self.forwarded = 0

    def macro_word(self, position, slot):
        return self.accumulators[slot][4 * position:4 * position + 4]

    def _blocked(self, beat, edge, writing):
        position, slot = beat[0], beat[1]
        if position in writing:
            self.stall_port += 1
            return True
        for started, other_position, other_slot, _ in self.in_flight:
            if (other_position == position and other_slot == slot
                    and edge - started != ADDER_STAGES):
                self.stall_dependency += 1
                return True
        return False

    def step(self, link_beat, edge):
        # writes that land at this edge
        write_delay = 3 + self.passes + 1
        remaining = []
        writing = set()
        for item in self.in_flight:
            started, position, slot, total = item
            if started + write_delay == edge:
                self.accumulators[slot][4 * position:4 * position + 4] = total
                self.beats_done += 1
                writing.add(position)
            else:
                remaining.append(item)
        self.in_flight = remaining

        # a read never meets a write of the same macro, and a repeated slot waits for the last adder stage
        self.credit = False
        if (self.fifo and edge >= self.busy_until
                and not self._blocked(self.fifo[0], edge, writing)):
            position, slot, data = self.fifo.popleft()
            source = None
            for started, other_position, other_slot, total in self.in_flight:
                if other_position == position and other_slot == slot:
                    source = total
                    self.forwarded += 1
            if source is None:
                source = self.macro_word(position, slot)
            total = add_beat(source, data)
            self.in_flight.append((edge, position, slot, total))
            self.busy_until = edge + self.passes
            self.credit = True

        if self.link is not None:
            if len(self.fifo) >= self.fifo_depth:
                self.fifo_overflow += 1
            self.fifo.append(self.link)
            self.max_fifo = max(self.max_fifo, len(self.fifo))
        self.link = link_beat

    def busy(self):
        return bool(self.fifo) or bool(self.in_flight) or self.link is not None


# the engine, cycle by cycle

class Engine:
    def __init__(self, seed=0, kick_limit=KICK_LIMIT_DEFAULT, admit_limit=ADMIT_LIMIT,
                 store_depth=STORE_DEPTH, fetch_credits=FETCH_CREDITS,
                 controller_delay=4, acc_lanes=4, grad_credits=GRAD_CREDITS,
                 grad_queue_depth=GRAD_QUEUE_DEPTH, grad_fifo_depth=None,
                 insert_threshold=INSERT_THRESHOLD,
                 insert_depth=INSERT_QUEUE_DEPTH, grants_counted=True,
                 fetch_gap=1, hash_function=hash_id, registered_request=True):
        self.seed = seed
        self.registered_request = registered_request
        self.request_copy = [False] * SHARDS
        self.hash_function = hash_function
        self.admit_limit = admit_limit
        self.store_depth = store_depth
        self.fetch_credit_limit = fetch_credits
        self.controller_delay = controller_delay
        self.grad_credit_limit = grad_credits
        self.grad_queue_depth = grad_queue_depth
        self.grants_counted = grants_counted
        self.fetch_gap = fetch_gap
        self.shards = [Shard(s, kick_limit, insert_threshold, insert_depth)
                       for s in range(SHARDS)]
        self.grad_shards = [GradShard(acc_lanes, grad_fifo_depth or grad_credits)
                            for _ in range(SHARDS)]
        self.edge = 0

        # lookup path
        self.ingress = []
        self.issue_queues = [deque() for _ in range(SHARDS)]
        self.issue = [None] * SHARDS
        self.store = []
        self.outputs = {}
        self.results = []

        # fetch path
        self.credits = [fetch_credits] * LANES
        self.credit_pulses = {}
        self.fetch_queue = deque()
        self.fetches = []

        # gradient path
        self.grad_ready = False
        self.grad_ingress = []
        self.grad_queues = [deque() for _ in range(SHARDS)]
        self.grad_credits = [grad_credits] * SHARDS
        self.parity_errors = 0
        self.grad_beats = 0

        # statistics
        self.taken = 0
        self.max_wait = 0
        self.max_issue_queue = 0
        self.max_store = 0
        self.store_limited = 0
        self.late_results = 0
        self.max_fetch_delay = 0
        self.grants = 0
        self.max_grad_queue = 0
        self.grad_queue_overflow = 0

    # admission

    def backlog(self):
        worst = 0
        for s in range(SHARDS):
            value = len(self.issue_queues[s])
            value += sum(1 for lookup in self.ingress if lookup.shard == s)
            if self.grants_counted and self.granting(s):
                value += 1
            worst = max(worst, value)
        return worst

    def granting(self, s):
        # the spine registers idle_req once more, so the headroom can be precomputed
        if self.registered_request:
            return self.request_copy[s]
        return self.shards[s].idle_req

    def id_ready(self):
        free = self.store_depth - len(self.store)
        m = min(LANES, self.admit_limit - self.backlog(), free)
        if free < min(LANES, self.admit_limit - self.backlog()):
            self.store_limited += 1
        return max(0, m)

    def _grad_ready_next(self, accepted):
        for s in range(SHARDS):
            held = len(self.grad_queues[s])
            flight = sum(1 for beat in self.grad_ingress if beat[3] == s)
            flight += sum(1 for beat in accepted if beat[3] == s)
            if held + flight + 4 > self.grad_queue_depth:
                return False
        return True

    def step(self, ids=(), grads=()):
        # ids: up to four IDs or None, lanes 0 to m-1 are taken, m is returned
        # grads: up to four (data, slot_id, parity) or None, taken as one transfer while grad_ready
        edge = self.edge
        m = self.id_ready()
        next_edge = edge + 1

        # ids taken at the next edge
        taken_lookups = []
        for lane in range(min(m, len(ids))):
            ident = ids[lane]
            if ident is None:
                continue
            lookup = Lookup(ident, self.hash_function(ident, self.seed), next_edge, lane)
            taken_lookups.append(lookup)
        lanes_taken = min(m, len(ids))

        # grants follow the idle_req flops seen in this cycle
        grants = [self.granting(s) for s in range(SHARDS)]
        self.request_copy = [self.shards[s].idle_req for s in range(SHARDS)]

        # shards: compare, inserts, result flops
        arrivals = []
        for s in range(SHARDS):
            shard = self.shards[s]
            if shard.result is not None:
                arrivals.append(shard.result)
            issued = self.issue[s]
            if issued is not None and not isinstance(issued, Lookup):
                issued = None
            shard.step(issued, next_edge)

        # issue queues and issue registers
        for s in range(SHARDS):
            queue = self.issue_queues[s]
            for lookup in self.ingress:
                if lookup.shard == s:
                    queue.append(lookup)
            if grants[s]:
                queue.append("grant")
                self.grants += 1
            if queue:
                item = queue.popleft()
                self.issue[s] = item
                if isinstance(item, Lookup):
                    item.issue_edge = next_edge
                    self.max_wait = max(self.max_wait, next_edge - item.edge - 1)
            else:
                self.issue[s] = None
            self.max_issue_queue = max(self.max_issue_queue, len(queue))
        self.ingress = taken_lookups

        # result store
        for lookup in arrivals:
            lookup.arrive_edge = next_edge
        for lookup in taken_lookups:
            self.store.append(lookup)

        # results leave
        leaving = [None] * LANES
        for lookup in self.store:
            if lookup.edge + LOOKUP_LATENCY == next_edge:
                if lookup.arrive_edge is None or lookup.arrive_edge > next_edge:
                    self.late_results += 1
                    continue
                slot_id = (lookup.shard << 8) | lookup.slot
                leaving[lookup.lane] = result_lane(slot_id, lookup.new, lookup.overflow)
                if lookup.new:
                    self.fetch_queue.append(lookup)
        self.results.append((next_edge, leaving))

        # fetch requests, oldest first on the lowest lane with a credit
        lanes = [k for k in range(LANES) if self.credits[k] > 0]
        while self.fetch_queue and lanes:
            lookup = self.fetch_queue[0]
            if lookup.edge + LOOKUP_LATENCY + self.fetch_gap > next_edge:
                break
            self.fetch_queue.popleft()
            lane = lanes.pop(0)
            self.credits[lane] -= 1
            slot_id = (lookup.shard << 8) | lookup.slot
            self.fetches.append((next_edge, lane, fetch_lane(lookup.ident, slot_id)))
            self.max_fetch_delay = max(self.max_fetch_delay,
                                       next_edge - lookup.edge - LOOKUP_LATENCY)
            pulse = next_edge + self.controller_delay
            self.credit_pulses.setdefault(pulse, []).append(lane)
            lookup.fetched = True
        for lane in self.credit_pulses.pop(edge, []):
            self.credits[lane] += 1
            assert self.credits[lane] <= self.fetch_credit_limit

        # free store entries
        self.store = [lookup for lookup in self.store
                      if not (lookup.edge + LOOKUP_LATENCY <= next_edge
                              and (lookup.fetched or not lookup.new))]
        self.max_store = max(self.max_store, len(self.store))

        # gradients: link, shard fifo and adders
        accepted = []
        if self.grad_ready:
            for lane, beat in enumerate(grads):
                if beat is None:
                    continue
                data, slot_id, bit = beat
                accepted.append((lane, data, slot_id, (slot_id >> 8) & 3, bit))
        ready_next = self._grad_ready_next(accepted)
        for s in range(SHARDS):
            grad = self.grad_shards[s]
            link_beat = None
            queue = self.grad_queues[s]
            if queue and self.grad_credits[s] > 0:
                link_beat = queue.popleft()
                self.grad_credits[s] -= 1
            if grad.credit:
                self.grad_credits[s] += 1
                assert self.grad_credits[s] <= self.grad_credit_limit
            grad.step(link_beat, next_edge)
        for lane, data, slot_id, s, bit in self.grad_ingress:
            body = data | (slot_id << 64)
            if parity(body) != bit:
                self.parity_errors += 1
                continue
            self.grad_beats += 1
            self.grad_queues[s].append((lane, slot_id & 0xFF, data))
        for s in range(SHARDS):
            if len(self.grad_queues[s]) > self.grad_queue_depth:
                self.grad_queue_overflow += 1
            self.max_grad_queue = max(self.max_grad_queue, len(self.grad_queues[s]))
        self.grad_ingress = [(lane, data, slot_id, s, bit)
                             for lane, data, slot_id, s, bit in accepted]
        self.grad_ready = ready_next

        self.taken += len(taken_lookups)
        self.edge = next_edge
        return lanes_taken

    def idle(self):
        return (not self.store and not self.ingress
                and all(not q for q in self.issue_queues)
                and all(item is None or item == "grant" for item in self.issue)
                and not self.fetch_queue
                and not self.grad_ingress and all(not q for q in self.grad_queues)
                and not any(g.busy() for g in self.grad_shards))

    def drain(self, limit=10000):
        for _ in range(limit):
            if self.idle() and not any(s.busy() for s in self.shards):
                return
            self.step()
        raise RuntimeError("engine did not drain")

    def clear(self, seed=None, kick_limit=KICK_LIMIT_DEFAULT):
        self.drain()
        if seed is not None:
            self.seed = seed
        for shard in self.shards:
            shard.clear(kick_limit)
        for grad in self.grad_shards:
            grad.accumulators = [[0] * 16 for _ in range(SLOTS)]


# fetch stage alone, fed with new results at a fixed rate

def fetch_rate(credits, controller_delay, per_cycle=4, cycles=2000):
    # a credit used at edge e can be used again at e + controller_delay + 2
    counts = [credits] * LANES
    returns = {}
    backlog = 0
    sent_total = 0
    for edge in range(1, cycles + 1):
        for lane in returns.pop(edge, []):
            counts[lane] += 1
        backlog += per_cycle
        lanes = [k for k in range(LANES) if counts[k] > 0]
        sent = min(backlog, len(lanes))
        for lane in lanes[:sent]:
            counts[lane] -= 1
            returns.setdefault(edge + controller_delay + 2, []).append(lane)
        backlog -= sent
        sent_total += sent
    return sent_total / cycles
