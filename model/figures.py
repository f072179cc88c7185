import random
import sys

import numpy as np

import ege_model as model


# id streams

def ids_by_shard(rng, count, seed=0):
    pools = [[] for _ in range(model.SHARDS)]
    while min(len(pool) for pool in pools) < count:
        ident = rng.getrandbits(64)
        pools[model.shard_of_id(ident, seed)].append(ident)
    return [pool[:count] for pool in pools]


class Stream:
    def __init__(self, draw):
        self.draw = draw
        self.pending = []

    def offer(self):
        while len(self.pending) < model.LANES:
            self.pending.append(self.draw())
        return self.pending[:model.LANES]

    def consume(self, lanes):
        del self.pending[:lanes]


def warm(engine, idents):
    for ident in idents:
        h = model.hash_id(ident, engine.seed)
        engine.shards[h & 3].lookup_now(h)
    for shard in engine.shards:
        shard.counts = {name: 0 for name in shard.counts}


def run(engine, stream, cycles, warmup=100):
    for _ in range(warmup):
        stream.consume(engine.step(stream.offer()))
    start = engine.taken
    for _ in range(cycles):
        stream.consume(engine.step(stream.offer()))
    return (engine.taken - start) / cycles


def uniform_pool(rng, balanced=True):
    if balanced:
        return [ident for pool in ids_by_shard(rng, 128) for ident in pool]
    return [rng.getrandbits(64) for _ in range(512)]


def uniform_rate(admit_limit=8, miss=0.0, cycles=10000, seed=1, grants_counted=True,
                 balanced=True):
    rng = random.Random(seed)
    engine = model.Engine(admit_limit=admit_limit, grants_counted=grants_counted)
    pool = uniform_pool(rng, balanced)
    warm(engine, pool)

    def draw():
        if miss and rng.random() < miss:
            return rng.getrandbits(64)
        return rng.choice(pool)

    rate = run(engine, Stream(draw), cycles)
    return rate, engine


def lookup_cycles(seed=14):
    # one ID on lane 0 of a quiet engine, offered and taken in cycle t, counted to the cycle in
    # which its result is on res_*, as bus_in of cycle t is on bus_out in cycle t + 3
    engine = model.Engine()
    ident = random.Random(seed).getrandbits(64)
    for _ in range(4):
        engine.step()
    offered = engine.edge
    assert engine.step([ident]) == 1
    for _ in range(2 * model.LOOKUP_LATENCY):
        engine.step()
    seen = [edge for edge, lanes in engine.results if lanes[0] is not None]
    return seen[0] - offered


def four_shard_rate(cycles=5000, seed=2, new=False):
    rng = random.Random(seed)
    engine = model.Engine()
    pools = ids_by_shard(rng, 1200 if new else 128)
    if not new:
        warm(engine, [ident for pool in pools for ident in pool])
    order = []

    def draw():
        if not order:
            shards = list(range(model.SHARDS))
            rng.shuffle(shards)
            for s in shards:
                pool = pools[s]
                order.append(pool.pop() if new else rng.choice(pool))
        return order.pop(0)

    rate = run(engine, Stream(draw), cycles, warmup=0 if new else 100)
    return rate, engine


def all_miss_one_shard(insert_threshold=4, kick_limit=8, colliding=False,
                       cycles=3000, seed=3, offered=1.0, other=0.0, grants_counted=True,
                       registered_request=True):
    rng = random.Random(seed)
    engine = model.Engine(insert_threshold=insert_threshold, kick_limit=kick_limit,
                          insert_depth=1000, grants_counted=grants_counted,
                          registered_request=registered_request)
    others = ids_by_shard(rng, 200)

    def draw():
        if rng.random() >= offered:
            return None
        if other and rng.random() < other:
            return rng.choice(others[1 + rng.randrange(3)])
        if colliding:
            return model.id_for_hash_fields(0, 7, 9, rng.getrandbits(46))
        while True:
            ident = rng.getrandbits(64)
            if model.shard_of_id(ident) == 0:
                return ident

    stream = Stream(draw)
    for _ in range(cycles):
        stream.consume(engine.step(stream.offer()))
    return engine


def grad_rate(pattern="one", repeated=False, acc_lanes=4, queue_depth=16,
              credits=8, cycles=2000, seed=4, check=False):
    rng = random.Random(seed)
    engine = model.Engine(acc_lanes=acc_lanes, grad_queue_depth=queue_depth,
                          grad_credits=credits)
    expected = {}
    row = 0
    for _ in range(cycles):
        if pattern == "one":
            shard = 0
        elif pattern == "rotate":
            shard = row % model.SHARDS
        else:
            shard = rng.randrange(model.SHARDS)
        slot = 5 if repeated else row % model.SLOTS
        slot_id = (shard << 8) | slot
        beats = []
        for _ in range(4):
            data = rng.getrandbits(64)
            beats.append((data, slot_id, model.parity(data | (slot_id << 64))))
        ready = engine.grad_ready
        engine.step((), beats)
        if ready:
            row += 1
            if check:
                for position, beat in enumerate(beats):
                    key = (shard, slot, position)
                    expected[key] = model.add_beat(expected.get(key, [0] * 4), beat[0])
    done = sum(grad.beats_done for grad in engine.grad_shards)
    rows_per_cycle = done / 4 / cycles
    if check:
        engine.drain()
        for (shard, slot, position), words in expected.items():
            assert engine.grad_shards[shard].macro_word(position, slot) == words
    return rows_per_cycle, engine


# hash checks

def round_trips(count=100000, seed=5, revised=False):
    forward = model.hash_id_revised if revised else model.hash_id
    inverse = model.unhash_revised if revised else model.unhash
    rng = random.Random(seed)
    failures = 0
    for _ in range(count):
        ident = rng.getrandbits(64)
        key = rng.getrandbits(64)
        h = rng.getrandbits(64)
        if inverse(forward(ident, key), key) != ident:
            failures += 1
        if forward(inverse(h, key), key) != h:
            failures += 1
    return failures


def reach(count=4000, seed=6, bits=range(64), revised=False):
    rng = np.random.default_rng(seed)
    ids = rng.integers(0, 2**63, size=count, dtype=np.uint64) * np.uint64(2)
    ids ^= rng.integers(0, 2, size=count, dtype=np.uint64)
    base = model.hash_array(ids, revised=revised)
    table = np.zeros((64, 16))
    for i in bits:
        flipped = model.hash_array(ids ^ np.uint64(1 << i), revised=revised)
        diff = (flipped ^ base) >> np.uint64(2)
        for j in range(16):
            table[i, j] = np.mean((diff >> np.uint64(j)) & np.uint64(1))
    return table


def spread(ids, kick_limit=model.KICK_LIMIT_DEFAULT, revised=False):
    ids = np.asarray(ids, dtype=np.uint64)
    h = model.hash_array(ids, revised=revised)
    shards = (h & np.uint64(3)).astype(int)
    bucket0 = ((h >> np.uint64(2)) & np.uint64(0xFF)).astype(int)
    bucket1 = ((h >> np.uint64(10)) & np.uint64(0xFF)).astype(int)
    per_shard = np.bincount(shards, minlength=4)
    load0 = np.zeros((4, 256), dtype=int)
    load1 = np.zeros((4, 256), dtype=int)
    np.add.at(load0, (shards, bucket0), 1)
    np.add.at(load1, (shards, bucket1), 1)
    expected = len(ids) / 1024
    chi0 = float(((load0 - expected) ** 2 / expected).sum() / 1023)
    pairs = {}
    for s, b0, b1 in zip(shards, bucket0, bucket1):
        pairs[(s, b0, b1)] = pairs.get((s, b0, b1), 0) + 1

    shard_models = [model.Shard(s, kick_limit) for s in range(4)]
    for value in h:
        value = int(value)
        shard_models[value & 3].lookup_now(value)
    return dict(per_shard=per_shard.tolist(), max0=int(load0.max()), max1=int(load1.max()),
                chi0=chi0, pair=max(pairs.values()),
                kicks=sum(m.counts["kicks"] for m in shard_models),
                stash=sum(len(m.stash) for m in shard_models),
                fails=sum(m.counts["insert_fails"] for m in shard_models),
                overflows=sum(m.counts["overflows"] for m in shard_models))


def id_sets(count=1024, seed=7):
    rng = random.Random(seed)
    base = rng.getrandbits(50)
    return {
        "uniform": [rng.getrandbits(64) for _ in range(count)],
        "sequential": [(base + k) & model.MASK64 for k in range(count)],
        "high-field": [base | (k << 50) for k in range(count)],
        "even": [(base + 2 * k) & model.MASK64 for k in range(count)],
        "grid": [(a << 32) | b for a in range(32) for b in range(32)],
    }


def store_run(depth, new, seed=9):
    rng = random.Random(seed)
    engine = model.Engine(store_depth=depth)
    pools = ids_by_shard(rng, 300)
    if not new:
        warm(engine, [ident for pool in pools for ident in pool])
    order = []

    def draw():
        if not order:
            for s in range(model.SHARDS):
                order.append(pools[s].pop() if new else rng.choice(pools[s]))
        return order.pop(0)

    cycles = 250 if new else 2000
    stream = Stream(draw)
    for _ in range(cycles):
        stream.consume(engine.step(stream.offer()))
    return engine.taken / cycles, engine


def all_miss_rate(cycles=600, seed=3):
    engine = all_miss_one_shard(cycles=cycles, seed=seed)
    shard = engine.shards[0]
    return shard.counts["new"] / cycles, engine


def worst_chi_square(revised, seeds=20):
    worst = 0.0
    for index in range(seeds):
        key = random.Random(index).getrandbits(64)
        for ids in id_sets().values():
            h = model.hash_array(np.asarray(ids, dtype=np.uint64) ^ np.uint64(key), revised=revised)
            shards = (h & np.uint64(3)).astype(int)
            for shift in (2, 10):
                buckets = ((h >> np.uint64(shift)) & np.uint64(0xFF)).astype(int)
                load = np.zeros((4, 256), dtype=int)
                np.add.at(load, (shards, buckets), 1)
                expected = len(ids) / 1024
                worst = max(worst, float(((load - expected) ** 2 / expected).sum() / 1023))
    return worst


def mean_rate(function, seeds, **options):
    rates = []
    engines = []
    for seed in seeds:
        rate, engine = function(seed=seed, **options)
        rates.append(rate)
        engines.append(engine)
    return sum(rates) / len(rates), engines


def main():
    print("Lookup rate (10,000 cycles after warm-up, mean of 4 seeds)")
    rows = [
        ("uniform hits, 128 IDs a shard, constant 8", dict(admit_limit=8)),
        ("uniform hits, 128 IDs a shard, constant 7", dict(admit_limit=7)),
        ("one miss in sixty, 128 IDs a shard, constant 8", dict(admit_limit=8, miss=1 / 60)),
        ("one miss in sixty, 128 IDs a shard, constant 7", dict(admit_limit=7, miss=1 / 60)),
        ("uniform hits, random pool of 512, constant 8", dict(admit_limit=8, balanced=False)),
        ("uniform hits, random pool of 512, constant 7", dict(admit_limit=7, balanced=False)),
    ]
    waits = []
    for label, options in rows:
        rate, engines = mean_rate(uniform_rate, range(1, 5), **options)
        wait = max(e.max_wait for e in engines)
        queue = max(e.max_issue_queue for e in engines)
        store = max(e.max_store for e in engines)
        waits.append(wait)
        print(f"  {label:48s} {rate:5.3f}  max wait {wait}  max issue queue {queue}  max store {store}")
    rate, engines = mean_rate(four_shard_rate, range(1, 3))
    print(f"  {'hits, every group in four shards':48s} {rate:5.3f}  max wait {engines[0].max_wait}"
          f"  max store {engines[0].max_store}")
    rate, engines = mean_rate(four_shard_rate, range(1, 3), new=True, cycles=250)
    print(f"  {'all new, every group in four shards':48s} {rate:5.3f}  max wait {engines[0].max_wait}"
          f"  max store {engines[0].max_store}  max insert queue"
          f" {max(s.max_insert_queue for s in engines[0].shards)}")

    print()
    print("Issue queue wait with idle-cycle grants (all-miss stream into shard 0)")
    for counted in (True, False):
        engine = all_miss_one_shard(grants_counted=counted)
        label = "granted cycle counted in B of its own cycle" if counted else \
            "grant counted only from the next cycle"
        waits.append(engine.max_wait) if counted else None
        print(f"  {label:48s} max wait {engine.max_wait}  max issue queue"
              f" {engine.max_issue_queue}  late results {engine.late_results}")
    print(f"  largest wait over the counted runs: {max(waits)} cycles (bound 6)")
    print(f"  lookup latency: an ID taken in cycle t has its result in cycle t + {lookup_cycles()}")

    print()
    print("Insert queue under all-miss traffic into shard 0 (3,000 cycles)")
    for threshold in range(2, 9):
        worst = [0, 0]
        for registered in (True, False):
            for seed in range(3):
                for offered, other in ((1.0, 0.0), (0.6, 0.0), (1.0, 0.3)):
                    engine = all_miss_one_shard(insert_threshold=threshold, seed=seed,
                                                offered=offered, other=other, cycles=1500,
                                                registered_request=registered)
                    worst[registered] = max(worst[registered], engine.shards[0].max_insert_queue)
        print(f"  threshold {threshold}: largest insert queue {worst[1]} with idle_req registered"
              f" again in the spine, {worst[0]} without")
    rate, engine = all_miss_rate()
    print(f"  shard-0 lookup rate on an all-miss stream, threshold 4, first 600 cycles: {rate:.3f}")
    engine = all_miss_one_shard(colliding=True, kick_limit=15)
    shard = engine.shards[0]
    print(f"  colliding keys (one bucket pair), kick limit 15: largest insert queue"
          f" {shard.max_insert_queue}, kicks {shard.counts['kicks']}, stash {len(shard.stash)},"
          f" insert failures {shard.counts['insert_fails']}, max wait {engine.max_wait}")

    print()
    print("Gradient rows per cycle (2,000 cycles)")
    for acc_lanes in (4, 2):
        for repeated in (False, True):
            rate, engine = grad_rate("one", repeated, acc_lanes, check=True)
            kind = "repeated slot" if repeated else "distinct slots"
            print(f"  ACC_LANES = {acc_lanes}, one shard, {kind:14s} {rate:6.4f} rows/cycle"
                  f"  ({1 / rate:4.2f} cycles a row)  forwarded {engine.grad_shards[0].forwarded}")
    rate, _ = grad_rate("rotate", False, 4)
    print(f"  ACC_LANES = 4, rows rotating over four shards   {rate:6.4f} rows/cycle")
    rate, _ = grad_rate("random", False, 4)
    print(f"  ACC_LANES = 4, rows to random shards           {rate:6.4f} rows/cycle")

    for revised in (False, True):
        print()
        print("Revised hash (proposed)" if revised else "Hash as specified")
        print(f"  round trips H^-1(H(x)) and H(H^-1(h)), 100,000 random values with random seeds:"
              f" {round_trips(revised=revised)} failures")
        table = reach(revised=revised)
        print(f"  reach, 4,000 random IDs: P(bucket bit j flips | ID bit i flips) from"
              f" {table.min():.3f} to {table.max():.3f} over all 64 x 16 pairs")
        high = table[50:]
        print(f"  reach of ID bits 50 to 63: {high.min():.3f} to {high.max():.3f}")
        print("  spread of 1,024 IDs (256 a shard on average), kick limit 8:")
        print(f"    {'set':11s} {'per shard':22s} {'way0 max':>8s} {'way1 max':>8s}"
              f" {'chi2/dof':>8s} {'pair max':>8s} {'kicks':>6s} {'stash':>6s} {'fails':>6s}")
        for name, ids in id_sets().items():
            result = spread(ids, revised=revised)
            print(f"    {name:11s} {str(result['per_shard']):22s} {result['max0']:8d}"
                  f" {result['max1']:8d} {result['chi0']:8.2f} {result['pair']:8d}"
                  f" {result['kicks']:6d} {result['stash']:6d} {result['fails']:6d}")
        result = spread([k << 50 for k in range(1 << 14)], revised=revised)
        print(f"    all 16,384 IDs that differ only in bits 50 to 63: per shard"
              f" {result['per_shard']}, largest way-0 bucket {result['max0']},"
              f" chi2/dof {result['chi0']:.2f}")
        print(f"  largest chi2/dof of either way over these sets under 20 random seeds:"
              f" {worst_chi_square(revised):.2f}")

    print()
    print("Fetch credits per lane for four fetches a cycle")
    for delay in (2, 4, 6):
        needed = next(c for c in range(1, 20) if model.fetch_rate(c, delay) >= 3.99)
        print(f"  controller pulse {delay} cycles after the request (round trip {delay + 2}):"
              f" {needed} credits give 4.00; 8 credits give {model.fetch_rate(8, delay):.2f}")
    print(f"  8 credits hold 4.00 up to a pulse delay of "
          f"{max(d for d in range(20) if model.fetch_rate(8, d) >= 3.99)} cycles")

    print()
    print("Gradient depths for one beat a cycle per shard (ACC_LANES = 4)")
    for credits in range(2, 9):
        rate, _ = grad_rate("one", False, credits=credits, cycles=1000)
        print(f"  GRAD_CREDITS {credits}: {rate:6.4f} rows/cycle on one shard")
    for depth in (6, 7, 8, 9, 10, 12, 16):
        one, _ = grad_rate("one", False, queue_depth=depth, cycles=1000)
        rotate, _ = grad_rate("rotate", False, queue_depth=depth, cycles=1000)
        print(f"  GRAD_QUEUE_DEPTH {depth:2d}: one shard {one:6.4f}, four shards in turn"
              f" {rotate:6.4f} rows/cycle")

    print()
    print("Result store (four-shard groups, 2,000 cycles of hits, 250 cycles of new IDs)")
    for depth in (40, 43, 44, 46, 48):
        hits, hit_engine = store_run(depth, new=False)
        new, new_engine = store_run(depth, new=True)
        print(f"  depth {depth}: hits {hits:.3f} (store full in {hit_engine.store_limited} cycles,"
              f" largest {hit_engine.max_store}), new IDs {new:.3f} (store full in"
              f" {new_engine.store_limited} cycles, largest {new_engine.max_store})")
    engine = model.Engine(controller_delay=40)
    rng = random.Random(11)
    pools = ids_by_shard(rng, 200)
    stream = Stream(lambda: pools[rng.randrange(4)].pop())
    for _ in range(400):
        stream.consume(engine.step(stream.offer()))
    print(f"  credit round trip 42 cycles: largest store {engine.max_store}, store full in"
          f" {engine.store_limited} cycles, late results {engine.late_results}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
