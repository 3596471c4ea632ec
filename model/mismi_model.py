"""Bit-exact reference model of MISMI-SAE."""

from dataclasses import dataclass, field

import numpy as np

SLOTS = 1024
SLICES = 8
SLICE_TOKENS = 128
COLUMNS = 4
DIMS = 64
LIST_ENTRIES = 32
QUERY_BEATS = 4
OUTPUT_BEATS = 16
PARTS = 8

IMPORTANCE_MAX = 1023
BINS = 16
BIN_SHIFT = 6
HALVE_BIN = 8
PROTECTED_SLOTS = 4

EXP_SHIFT_DEFAULT = 13
BUDGET_DEFAULT = 0
RECIPROCAL_TABLE = (4096, 3641, 3277, 2979, 2731, 2521, 2341, 2185, 2048)

RESULT_MIN = -32768
RESULT_MAX = 32767


# Settings and status words

def settings_word(exp_shift, budget):
    return ((budget & 0x7FF) << 5) | (exp_shift & 0x1F)


def split_settings(word):
    return word & 0x1F, (word >> 5) & 0x7FF


SETTINGS_DEFAULT = settings_word(EXP_SHIFT_DEFAULT, BUDGET_DEFAULT)


def status_word(pass_cycles, lanes):
    return (pass_cycles & 0x7FF) | ((lanes & 0x1F) << 11)


# Beat packing

def pack_bytes(elements):
    return int.from_bytes(bytes(int(x) & 0xFF for x in elements), "little")


def unpack_bytes(word, count=16):
    raw = int(word).to_bytes(count, "little")
    return [b - 256 if b >= 128 else b for b in raw]


def pack_halfwords(elements):
    word = 0
    for index, value in enumerate(elements):
        word |= (int(value) & 0xFFFF) << (16 * index)
    return word


def unpack_halfwords(word, count=8):
    out = []
    for index in range(count):
        value = (int(word) >> (16 * index)) & 0xFFFF
        out.append(value - 65536 if value >= 32768 else value)
    return out


def pack_bits(bits):
    word = 0
    for index, bit in enumerate(bits):
        if bit:
            word |= 1 << index
    return word


# Scores and selection

def scores(keys, query):
    keys = np.asarray(keys, dtype=np.int64)
    query = np.asarray(query, dtype=np.int64)
    high = (keys >> 4) @ query
    low = (keys & 15) @ query
    return high, 16 * high + low


def margin(query):
    return (15 * int(np.abs(np.asarray(query, dtype=np.int64)).sum()) + 15) >> 4


def rank(slots, score):
    slots = np.asarray(slots, dtype=np.int64)
    order = np.lexsort((slots, -score[slots]))
    return slots[order]


def select(live, high, exact, query):
    candidates = np.flatnonzero(live)
    high_list = rank(candidates, high)[:LIST_ENTRIES]
    if len(high_list) == LIST_ENTRIES:
        threshold = int(high[high_list[-1]]) - margin(query)
        refetched = candidates[high[candidates] >= threshold]
    else:
        refetched = candidates
    return rank(refetched, exact)[:LIST_ENTRIES], refetched


def best_by_exact(live, exact):
    return rank(np.flatnonzero(live), exact)[:LIST_ENTRIES]


# Exponent

def exponent_argument(d, exp_shift, revision="A"):
    t = d + (d >> 1) - (d >> 4)
    x = (t << 8) >> exp_shift
    r = 0
    if revision == "B" and exp_shift >= 9:
        r = (t >> (exp_shift - 9)) & 1
    return x, r


def linear_exponent(x, r=0):
    i = x >> 8
    f = x & 255
    mant = 65536 - 128 * (f + r)
    return mant >> i if i < 17 else 0


def exponent(d, exp_shift, revision="A"):
    return linear_exponent(*exponent_argument(d, exp_shift, revision))


def weight(d, exp_shift, revision="A"):
    return exponent(d, exp_shift, revision) >> 5


# Normalisation

def reciprocal(total):
    if total == 0:
        return 0, 0
    e = total.bit_length() - 1
    g = ((total << 16) >> e) & 0xFFFF
    k = g >> 13
    r = (g >> 5) & 255
    upper = RECIPROCAL_TABLE[k]
    lower = RECIPROCAL_TABLE[k + 1]
    return upper - (((upper - lower) * r) >> 8), e


def normalise(value, inv, e):
    return (value * inv) >> (e + 4)


def saturate(value):
    return max(RESULT_MIN, min(RESULT_MAX, value))


# Importance and eviction

def add_importance(importance, add):
    return min(IMPORTANCE_MAX, importance + add)


def halve(importance):
    return importance >> 1


def histogram(live, importance, revision="A"):
    counted = live.copy()
    if revision == "B":
        counted[:PROTECTED_SLOTS] = False
    bins = importance >> BIN_SHIFT
    return np.bincount(bins[counted], minlength=BINS), counted


def threshold_bin(counts, budget):
    reached = np.flatnonzero(np.cumsum(counts) >= budget)
    return int(reached[0]) if len(reached) else BINS - 1


def slice_quotas(bin_counts, need):
    quotas = []
    for count in bin_counts:
        quotas.append(min(int(count), need))
        need -= quotas[-1]
    return quotas


def evictions(counted, importance, counts, budget):
    bins = importance >> BIN_SHIFT
    threshold = threshold_bin(counts, budget)
    need = budget - int(counts[:threshold].sum())
    evicted = counted & (bins < threshold)
    in_bin = counted & (bins == threshold)
    per_slice = in_bin.reshape(SLICES, SLICE_TOKENS)
    quotas = slice_quotas(per_slice.sum(axis=1), need)
    for slice_index, quota in enumerate(quotas):
        local = np.flatnonzero(per_slice[slice_index])[:quota]
        evicted[slice_index * SLICE_TOKENS + local] = True
    return evicted, threshold


# Status

def candidate_cycle(slot, lanes):
    slice_index = slot // SLICE_TOKENS
    send_slot = slice_index % COLUMNS if lanes == 16 else slice_index
    return (DIMS // lanes) * (slot % SLICE_TOKENS) + send_slot


def pass_cycles(live, lanes):
    slots = np.flatnonzero(live)
    if len(slots) == 0:
        return 0
    cycles = [candidate_cycle(int(s), lanes) for s in slots]
    return max(cycles) - min(cycles) + 1


@dataclass
class QueryResult:
    query: list
    exp_shift: int
    budget: int
    listed: list
    refetched: int
    maximum: int
    weights: list
    total: int
    inv: int
    e: int
    acc: list
    results: list
    adds: list
    halved: bool
    counts: list
    threshold: int
    evicted: list
    live_map: list
    beats: list = field(default_factory=list)


class MismiModel:
    def __init__(self, revision="A", lanes=16):
        if revision not in ("A", "B"):
            raise ValueError("revision must be A or B")
        if lanes not in (8, 16):
            raise ValueError("lanes must be 8 or 16")
        self.revision = revision
        self.lanes = lanes

        # SRAM contents are not reset, so zeros here stand for unknown data
        self.keys = np.zeros((SLOTS, DIMS), dtype=np.int8)
        self.values = np.zeros((SLOTS, DIMS), dtype=np.int8)

        self.ring = SETTINGS_DEFAULT
        self.held_status = status_word(0, lanes)
        self.core_reset()

    # Resets

    def core_reset(self):
        self.importance = np.zeros(SLOTS, dtype=np.int64)
        self.live = np.zeros(SLOTS, dtype=bool)
        self.exp_shift = EXP_SHIFT_DEFAULT
        self.budget = BUDGET_DEFAULT
        self.halve_next = False
        self.beats = None
        self.last_pass_cycles = 0

    def ring_reset(self):
        self.ring = SETTINGS_DEFAULT
        self.held_status = status_word(0, self.lanes)

    # Settings ring

    def status(self):
        return status_word(self.last_pass_cycles, self.lanes)

    def shift_in(self, word):
        self.ring = word & 0xFFFF

    def update(self):
        self.exp_shift, self.budget = split_settings(self.ring)
        self.ring = self.held_status
        self.held_status = self.status()

    def configure(self, word):
        self.shift_in(word)
        self.update()

    def read_status(self, word):
        self.configure(word)
        self.configure(word)
        value = self.ring

        # The ring then holds whatever was shifted in behind the status, taken as zeros
        self.ring = 0
        return value

    # Fill link

    def fill(self, address, data):
        slot = (address >> 3) & (SLOTS - 1)
        part = address & 7
        elements = np.array(unpack_bytes(data), dtype=np.int8)
        if part < 4:
            self.keys[slot, 16 * part:16 * part + 16] = elements
        else:
            self.values[slot, 16 * (part - 4):16 * (part - 4) + 16] = elements
        if part == 0:
            self.live[slot] = False
        if part == 7:
            self.live[slot] = True
            self.importance[slot] = 0

    def fill_token(self, slot, key, value):
        for part in range(PARTS):
            source = key if part < 4 else value
            base = 16 * (part % 4)
            self.fill(slot * PARTS + part, pack_bytes(source[base:base + 16]))

    # Query link

    def query_beat(self, first, data):
        if first:
            self.beats = [data]
        elif self.beats is None:
            return None
        else:
            self.beats.append(data)
        if len(self.beats) < QUERY_BEATS:
            return None
        query = [x for beat in self.beats for x in unpack_bytes(beat)]
        self.beats = None
        return self.run_query(query)

    def query(self, query):
        result = None
        for beat in range(QUERY_BEATS):
            result = self.query_beat(beat == 0, pack_bytes(query[16 * beat:16 * beat + 16]))
        return result

    def run_query(self, query):
        exp_shift, budget = self.exp_shift, self.budget
        high, exact = scores(self.keys, query)

        # Selection
        listed, refetched = select(self.live, high, exact, query)
        listed = [int(s) for s in listed]
        self.last_pass_cycles = pass_cycles(self.live, self.lanes)
        maximum = int(exact[listed[0]]) if listed else 0

        # Weights and normalisation
        weights = [weight(maximum - int(exact[s]), exp_shift, self.revision) for s in listed]
        total = sum(weights)
        acc = [sum(w * int(self.values[s, d]) for w, s in zip(weights, listed)) for d in range(DIMS)]
        inv, e = reciprocal(total)
        results = [saturate(normalise(a, inv, e)) for a in acc]

        # Importance
        adds = [normalise(w, inv, e) for w in weights]
        for slot, add in zip(listed, adds):
            self.importance[slot] = add_importance(int(self.importance[slot]), add)
        halved = self.halve_next
        if halved:
            self.importance = halve(self.importance)

        # Histogram and eviction
        counts, counted = histogram(self.live, self.importance, self.revision)
        self.halve_next = bool(counts[HALVE_BIN:].any())
        evicted, threshold = evictions(counted, self.importance, counts, budget)
        self.live &= ~evicted

        live_map = [bool(b) for b in self.live]
        beats = [pack_halfwords(results[8 * k:8 * k + 8]) for k in range(8)]
        beats += [pack_bits(live_map[128 * s:128 * s + 128]) for s in range(SLICES)]

        return QueryResult(
            query=list(query), exp_shift=exp_shift, budget=budget, listed=listed,
            refetched=len(refetched), maximum=maximum, weights=weights, total=total,
            inv=inv, e=e, acc=acc, results=results, adds=adds, halved=halved,
            counts=[int(c) for c in counts], threshold=threshold,
            evicted=[int(s) for s in np.flatnonzero(evicted)], live_map=live_map,
            beats=beats)
