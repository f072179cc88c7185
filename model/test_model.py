import random

import numpy as np
import pytest

import ege_model as model
import figures


def to_float(word):
    return float(np.array([word], dtype=np.uint32).view(np.float32)[0])


# hash

def test_prefold_is_suffix_parity():
    rng = random.Random(1)
    for _ in range(200):
        x = rng.getrandbits(64)
        y = model.prefold(x)
        for i in range(64):
            assert (y >> i) & 1 == bin(x >> i).count("1") & 1
        assert model.prefold_inverse(y) == x


@pytest.mark.parametrize("revised", [False, True])
def test_hash_round_trips(revised):
    assert figures.round_trips(count=5000, seed=2, revised=revised) == 0


@pytest.mark.parametrize("revised", [False, True])
def test_hash_array_matches_scalar(revised):
    rng = random.Random(3)
    ids = [rng.getrandbits(64) for _ in range(300)]
    seed = rng.getrandbits(64)
    scalar = model.hash_id_revised if revised else model.hash_id
    values = model.hash_array(ids, seed, revised=revised)
    assert [int(v) for v in values] == [scalar(i, seed) for i in ids]


def test_colliding_ids_from_inverse():
    rng = random.Random(4)
    for _ in range(50):
        upper = rng.getrandbits(46)
        ident = model.id_for_hash_fields(2, 17, 200, upper, seed=0x1234)
        h = model.hash_id(ident, 0x1234)
        assert h & 3 == 2
        assert model.bucket_of(h >> 2, 0) == 17
        assert model.bucket_of(h >> 2, 1) == 200


def test_entry_fields_rebuild_hash():
    rng = random.Random(5)
    for _ in range(200):
        h62 = rng.getrandbits(62)
        for way in (0, 1):
            tag = model.tag_of(h62, way)
            assert tag < 1 << 54
            assert model.tag_of(h62, way) & 0xFF == model.bucket_of(h62, way ^ 1)
            assert model.h62_from_entry(way, model.bucket_of(h62, way), tag) == h62


@pytest.mark.parametrize("revised", [False, True])
def test_reach(revised):
    table = figures.reach(count=1500, seed=8, revised=revised)
    assert table.min() > 0.4
    assert table.max() < 0.6


def test_revised_hash_spreads_structured_ids():
    for name, ids in figures.id_sets().items():
        result = figures.spread(ids, revised=True)
        assert min(result["per_shard"]) > 200, name
        assert result["chi0"] < 1.5, name
        assert result["fails"] == 0, name


def test_specified_hash_spreads_uniform_and_sequential():
    sets = figures.id_sets()
    for name in ("uniform", "sequential"):
        result = figures.spread(sets[name])
        assert min(result["per_shard"]) > 200, name
        assert result["fails"] == 0, name


# fp32 accumulation

ONE = 0x3F800000

FP32_CASES = [
    (ONE, ONE, 0x40000000),
    (ONE, 0x33800000, ONE),
    (ONE, 0x34400000, 0x3F800002),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800001, 0x33000000, 0x3F800001),
    (0x00000001, ONE, ONE),
    (0x80000001, 0x80000000, 0x80000000),
    (0x00400000, 0x80000000, 0x00000000),
    (0x00800000, 0x80800001, 0x80000000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x01000000, 0x80800000, 0x00800000),
    (ONE, 0xBF800000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x7F800001, ONE, model.QNAN),
    (0xFFC00000, 0xFFC00000, model.QNAN),
    (0x7F800000, 0xFF800000, model.QNAN),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, ONE, 0xFF800000),
    (0x7F800000, 0x00000001, 0x7F800000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
]


@pytest.mark.parametrize("a, b, expected", FP32_CASES)
def test_fp32_cases(a, b, expected):
    assert model.fp32_add(a, b) == expected
    assert model.fp32_add(b, a) == expected


def test_fp32_matches_numpy_on_normal_values():
    rng = np.random.default_rng(9)
    count = 50000
    a = rng.integers(0, 2**32, size=count, dtype=np.uint64).astype(np.uint32)
    b = rng.integers(0, 2**32, size=count, dtype=np.uint64).astype(np.uint32)
    near = rng.integers(-26, 27, size=count)
    exponent_a = (a >> 23) & 0xFF
    mixed = (b & np.uint32(0x807FFFFF)) | (np.clip(exponent_a.astype(int) + near, 1, 254).astype(np.uint32) << 23)
    b = np.where(np.arange(count) % 2 == 0, b, mixed)
    with np.errstate(all="ignore"):
        total = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    checked = 0
    for x, y, z in zip(a.tolist(), b.tolist(), total.tolist()):
        if ((x >> 23) & 0xFF) in (0, 0xFF) or ((y >> 23) & 0xFF) in (0, 0xFF):
            continue
        if ((z >> 23) & 0xFF) == 0:
            continue
        assert model.fp32_add(x, y) == z, (hex(x), hex(y))
        checked += 1
    assert checked > 20000


def test_widen_is_exact():
    for b in (0x3F80, 0xC2F7, 0x0001, 0x7F80, 0xFFC1):
        word = model.widen_bf16(b)
        assert word == b << 16
    assert to_float(model.widen_bf16(0xC2F7)) == -123.5


# lane words

def test_fetch_lane_parity_and_fields():
    rng = random.Random(10)
    for _ in range(200):
        ident = rng.getrandbits(64)
        slot_id = rng.getrandbits(10)
        word = model.fetch_lane(ident, slot_id)
        assert bin(word).count("1") % 2 == 0
        assert word & model.MASK64 == ident
        assert (word >> 64) & 0x3FF == slot_id
        assert word >> 75 == 0


# admission and latency

def test_uniform_pool_has_128_ids_a_shard():
    pool = figures.uniform_pool(random.Random(1))
    shards = [model.shard_of_id(ident) for ident in pool]
    assert [shards.count(s) for s in range(model.SHARDS)] == [128] * 4
    assert len(set(pool)) == 512


def test_uniform_rate_meets_requirement():
    rate, engine = figures.uniform_rate(admit_limit=8, cycles=4000, seed=1)
    assert rate >= 3.2
    assert engine.max_wait <= 6
    assert engine.late_results == 0


def test_uniform_rate_with_misses_meets_requirement():
    rate, engine = figures.uniform_rate(admit_limit=8, miss=1 / 60, cycles=4000, seed=1)
    assert rate >= 3.2
    assert engine.max_wait <= 6
    assert engine.late_results == 0


def test_random_pool_rate_meets_requirement():
    rate, engine = figures.uniform_rate(admit_limit=8, cycles=4000, seed=1, balanced=False)
    assert rate >= 3.2
    assert engine.max_wait <= 6


def test_latency_counted_as_the_bus():
    assert figures.lookup_cycles() == 11


def test_four_shard_rate_is_four():
    rate, engine = figures.four_shard_rate(cycles=1000, seed=1)
    assert rate == 4.0


def test_wait_bound_with_grants():
    for colliding in (False, True):
        engine = figures.all_miss_one_shard(colliding=colliding, kick_limit=15, cycles=1500)
        assert engine.grants > 0
        assert engine.max_wait <= 6
        assert engine.max_issue_queue <= model.ISSUE_QUEUE_DEPTH
        assert engine.late_results == 0


def test_insert_queue_holds_all_miss_stream():
    for seed in range(2):
        engine = figures.all_miss_one_shard(cycles=1000, seed=seed)
        assert engine.shards[0].max_insert_queue <= model.INSERT_QUEUE_DEPTH


def test_results_and_fetches_match_functional_model():
    rng = random.Random(12)
    engine = model.Engine(seed=0x5EED)
    pool = [rng.getrandbits(64) for _ in range(300)]
    stream = figures.Stream(lambda: rng.choice(pool) if rng.random() < 0.9 else None)
    offered = []
    for _ in range(1500):
        lanes = stream.offer()
        taken = engine.step(lanes)
        offered.extend(ident for ident in lanes[:taken] if ident is not None)
        stream.consume(taken)
    engine.drain()

    slots = {}
    counters = [0] * 4
    expected = []
    for ident in offered:
        h = model.hash_id(ident, 0x5EED)
        shard = h & 3
        if ident in slots:
            expected.append(model.result_lane(slots[ident], False, False))
        else:
            slot_id = (shard << 8) | counters[shard]
            counters[shard] += 1
            slots[ident] = slot_id
            expected.append(model.result_lane(slot_id, True, False))
    returned = [word for _, lanes in engine.results for word in lanes if word is not None]
    assert returned == expected
    fetched = [word for _, _, word in engine.fetches]
    assert fetched == [model.fetch_lane(ident, slots[ident]) for ident in dict.fromkeys(offered)]
    assert all(engine.credits[k] == model.FETCH_CREDITS for k in range(4))


def test_overflow_after_256_slots():
    shard = model.Shard(0)
    rng = random.Random(13)
    for n in range(256):
        slot, new, overflow = shard.lookup_now(rng.getrandbits(62) << 2)
        assert (slot, new, overflow) == (n, True, False)
    assert shard.lookup_now(rng.getrandbits(62) << 2) == (0, False, True)


# gradients

@pytest.mark.parametrize("repeated", [False, True])
def test_gradient_row_rate_and_sums(repeated):
    rate, engine = figures.grad_rate("one", repeated, 4, cycles=600, check=True)
    assert rate >= 0.245
    rate, engine = figures.grad_rate("one", repeated, 2, cycles=600, check=True)
    assert 0.12 <= rate <= 0.125


def test_gradient_random_traffic_sums():
    rate, engine = figures.grad_rate("random", True, 4, cycles=600, check=True)
    assert engine.grad_queue_overflow == 0
    assert all(grad.fifo_overflow == 0 for grad in engine.grad_shards)


def test_fetch_credits_sustain_four():
    assert model.fetch_rate(model.FETCH_CREDITS, 4) >= 3.99
    assert model.fetch_rate(5, 4) < 3.9
