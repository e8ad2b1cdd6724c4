# ============================================================================
# kmap_cycle.py  Cycle model of expansion, crossbar and banks
# ============================================================================

import argparse
import collections
import heapq
import random
import sys
import time

from kmap_hash import SEED_RESET, bank_index, linear_bank_index
from kmap_model import KmapModel, pack, read_workload, shifted_key

# ============================================================================
# Sizes
# ============================================================================

LANES              = 8
BANKS              = 8
SRAMS              = 4
BANK_ENTRIES       = 1024
OFFSETS            = 27
LANE_KEY_DEPTH     = 18
LANE_WINDOW        = 4
MATCHING_ROUNDS    = 2
REQUEST_DEPTH      = 8
RETRY_DEPTH        = 8
RESULT_CREDITS     = 8
COORD_CREDITS      = 4
COORD_EXTRA        = 4     # coordinate FIFO entries beyond the credits
VOXEL_TAGS         = 8     # voxel table entries
VOXEL_QUEUE        = 12    # input register and queue behind it
OUTPUT_STAGE       = 2
LOAD_LIMIT         = 896

# ============================================================================
# Latencies in cycles
# ============================================================================

# Columns 0 and 3 are far from the centre, and their first-insert flags and
# slot returns take one more stage
FAR_BANKS          = (0, 1, 6, 7)
REQUEST_DELAY      = 3     # match to a request the bank can dispatch
REQUEST_CREDIT     = 3     # dispatch to a credit the crossbar can match with
RESULT_CREDIT      = 4     # pair into the output stage to a result the bank can load
COORD_CREDIT       = 3     # coordinate FIFO credit to an insert decision
FLAG_DELAY         = 1     # result port to the allocator's flag register
SLOT_DELAY         = 2     # allocation to slot_valid at the bank
PAIR_DELAY         = 1     # allocation to the coordinate FIFO, and to the slot of a waiting pair


def far(bank):
    return 1 if bank in FAR_BANKS else 0


# ============================================================================
# Bank
# ============================================================================

PROBING, AWAIT_RESULT, AWAIT_SLOT, AWAIT_WRITE, WAITING, RESULT_READY = range(6)


class Entry:
    __slots__ = ("key", "home", "in_index", "offset", "age", "state", "slot", "owner", "index", "probes",
                 "ready", "dispatched", "hold")

    def __init__(self, request, age):
        self.key, self.home, self.in_index, self.offset = request
        self.age = age
        self.state = PROBING
        self.slot = None
        self.owner = None
        self.index = request[1]
        self.probes = 0
        self.ready = 0
        self.dispatched = 0
        self.hold = False


class Bank:
    def __init__(self, number, inflight_entries, stats):
        self.number = number
        self.inflight_entries = inflight_entries
        self.stats = stats

        # Table
        self.word_key = [None] * BANK_ENTRIES
        self.word_slot = [0] * BANK_ENTRIES
        self.live_count = 0
        self.claimed = {}

        # Pipeline state
        self.fifo = collections.deque()
        self.arrivals = collections.deque()
        self.entries = []
        self.retiring = []
        self.retry = []
        self.reads = [None] * SRAMS
        self.writes = [None] * SRAMS
        self.slot_order = collections.deque()
        self.slot_returns = collections.deque()
        self.result_credits = RESULT_CREDITS
        self.coord_credits = COORD_CREDITS
        self.credit_returns = collections.deque()
        self.age = 0

    # Same key in flight, owner or its waiter
    def owner_of(self, key):
        for entry in self.entries:
            if entry.key == key and entry.state != WAITING:
                return entry
        return None

    def finish(self, entry, slot, state, cycle):
        entry.slot = slot
        entry.state = state
        entry.ready = cycle + 1
        for waiter in self.entries:
            if waiter.owner is entry:
                waiter.slot = slot
                waiter.state = RESULT_READY
                waiter.owner = None
                waiter.ready = cycle + 1

    def step(self, cycle, top):
        stats = self.stats

        # Arrivals
        while self.arrivals and self.arrivals[0][0] <= cycle:
            self.fifo.append(self.arrivals.popleft()[1])
        while self.credit_returns and self.credit_returns[0][0] <= cycle:
            kind = self.credit_returns.popleft()[1]
            if kind == "result":
                self.result_credits += 1
            else:
                self.coord_credits += 1

        # An entry whose word was written last cycle is free from this one
        for entry in self.retiring:
            self.entries.remove(entry)
        self.retiring = []

        # SRAM accesses, decided in SRAM order
        for sram in range(SRAMS):
            entry = self.writes[sram]
            if entry is not None:
                self.writes[sram] = None
                index = entry.index
                self.word_key[index] = entry.key
                self.word_slot[index] = entry.slot
                del self.claimed[index]
                self.retiring.append(entry)
                stats.access(cycle, self.number * SRAMS + sram)
                continue
            entry = self.reads[sram]
            if entry is None:
                continue
            self.reads[sram] = None
            stats.access(cycle, self.number * SRAMS + sram)
            entry.probes += 1
            index = entry.index
            if index in self.claimed or (self.word_key[index] is not None and self.word_key[index] != entry.key):
                entry.index = (index + 1) % BANK_ENTRIES
                self.retry.append((cycle + 1, entry))
            elif self.word_key[index] == entry.key:
                stats.probe_lengths.append((entry.dispatched, entry.probes, True))
                self.finish(entry, self.word_slot[index], RESULT_READY, cycle)
            elif self.live_count >= LOAD_LIMIT:
                stats.refused += 1
                self.entries = [other for other in self.entries if other is not entry and other.owner is not entry]
            elif self.coord_credits == 0:
                # No coordinate credit, so the probe reads this index again once one is held
                entry.probes -= 1
                entry.hold = True
                self.retry.append((cycle + 1, entry))
            else:
                stats.probe_lengths.append((entry.dispatched, entry.probes, False))
                self.claimed[index] = entry
                self.live_count += 1
                self.coord_credits -= 1
                entry.state = AWAIT_RESULT
                entry.ready = cycle + 1

        # Slot returns, in the order of this bank's new results
        while self.slot_returns and self.slot_returns[0][0] <= cycle:
            slot = self.slot_returns.popleft()[1]
            entry = self.slot_order.popleft()
            self.finish(entry, slot, AWAIT_WRITE, cycle)

        # Result port, oldest first among those the credits allow
        chosen = None
        for entry in self.entries:
            if (entry.state == RESULT_READY or entry.state == AWAIT_RESULT) and entry.ready <= cycle:
                if self.result_credits == 0:
                    break
                if chosen is None or entry.age < chosen.age:
                    chosen = entry
        if chosen is not None:
            self.result_credits -= 1
            if chosen.state == AWAIT_RESULT:
                chosen.state = AWAIT_SLOT
                self.slot_order.append(chosen)
                top.result(cycle, self.number, chosen, True)
            else:
                self.entries.remove(chosen)
                top.result(cycle, self.number, chosen, False)

        # SRAM schedule for the next cycle: write, then retry, then new
        busy = [False] * SRAMS
        for entry in self.entries:
            if entry.state == AWAIT_WRITE:
                sram = entry.index % SRAMS
                if not busy[sram]:
                    busy[sram] = True
                    self.writes[sram] = entry
                    entry.state = None
        remaining = []
        for ready, entry in self.retry:
            sram = entry.index % SRAMS
            if ready <= cycle and not busy[sram] and (not entry.hold or self.coord_credits > 0):
                busy[sram] = True
                entry.hold = False
                self.reads[sram] = entry
            else:
                remaining.append((ready, entry))
        self.retry = remaining
        stats.retry_peak = max(stats.retry_peak, len(self.retry))

        # Dispatch from either of the first two entries, while fewer entries probe than the retry queue holds
        probing = sum(1 for entry in self.entries if entry.state == PROBING)
        if len(self.entries) < self.inflight_entries and probing < RETRY_DEPTH:
            for position in range(min(2, len(self.fifo))):
                request = self.fifo[position]
                sram = request[1] % SRAMS
                if busy[sram]:
                    continue
                del self.fifo[position]
                top.request_credit(cycle + REQUEST_CREDIT, self.number)
                entry = Entry(request, self.age)
                entry.dispatched = cycle
                self.age += 1
                owner = self.owner_of(request[0])
                if owner is None:
                    self.reads[sram] = entry
                elif owner.slot is not None:
                    entry.slot = owner.slot
                    entry.state = RESULT_READY
                    entry.ready = cycle + 1
                    stats.waiters += 1
                else:
                    entry.owner = owner
                    entry.state = WAITING
                    stats.waiters += 1
                self.entries.append(entry)
                break
        stats.inflight_peak = max(stats.inflight_peak, len(self.entries))


# ============================================================================
# Top
# ============================================================================


class Stats:
    def __init__(self):
        self.accesses = [0] * (BANKS * SRAMS)
        self.window = (0, 1 << 30)
        self.probe_lengths = []
        self.refused = 0
        self.waiters = 0
        self.retry_peak = 0
        self.inflight_peak = 0
        self.requests = [0] * BANKS

    def access(self, cycle, sram):
        if self.window[0] <= cycle < self.window[1]:
            self.accesses[sram] += 1


class Top:
    def __init__(self, inflight_entries=16, hash_function=bank_index, seed=SEED_RESET, mask=0x7FFFFFF):
        self.hash_function = hash_function
        self.seed = seed
        self.mask = mask
        self.stats = Stats()
        self.banks = [Bank(number, inflight_entries, self.stats) for number in range(BANKS)]

        # Input and expansion
        self.input_queue = collections.deque()
        self.input_ready = False
        self.deepest_queue = 0
        self.pace = 0
        self.expanding = None
        self.expand_step = 0
        self.rotation = 0
        self.accepted = []
        self.tags = collections.deque()
        self.matched_tags = set()
        self.voxel_number = 0

        # Crossbar
        self.lane_keys = [[] for _ in range(LANES)]
        self.request_credits = [REQUEST_DEPTH] * BANKS
        self.credit_returns = []
        self.grant_pointer = [0] * BANKS

        # Allocator and outputs
        self.flags = collections.deque()
        self.slot_counter = 0
        self.lane_results = [collections.deque() for _ in range(LANES)]
        self.lane_pending = [collections.deque() for _ in range(LANES)]
        self.pair_stages = [0] * LANES
        self.coord_fifos = [collections.deque() for _ in range(BANKS)]
        self.coord_owed = [0] * BANKS
        self.coord_advanced = [0] * BANKS
        self.coord_stage = collections.deque()
        self.coord_hold = None
        self.coord_pointer = 0
        self.pairs = []
        self.coords = []
        self.coord_transfers = []
        self.pair_ready = True
        self.coord_ready = True

    def request_credit(self, cycle, bank):
        heapq.heappush(self.credit_returns, (cycle, bank))

    # Results enter their lane FIFO at once, and a first insert waits there for its slot
    def result(self, cycle, bank, entry, new):
        item = [None if new else cycle, entry.in_index, entry.slot, entry.offset, entry.key]
        self.lane_results[bank].append(item)
        if new:
            self.lane_pending[bank].append(item)
            self.flags.append((cycle + FLAG_DELAY + far(bank), bank, entry.key))

    # ------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------

    def step(self, cycle, source):
        # Outputs, ready high
        for lane in range(LANES):
            room = self.pair_stages[lane] < OUTPUT_STAGE
            if self.pair_ready and self.pair_stages[lane]:
                self.pair_stages[lane] -= 1
            head = self.lane_results[lane][0] if self.lane_results[lane] else None
            if room and head is not None and head[0] is not None and head[0] <= cycle:
                item = self.lane_results[lane].popleft()
                self.pair_stages[lane] += 1
                self.pairs.append(tuple(item[1:]) + (cycle + 1,))
                self.banks[lane].credit_returns.append((cycle + RESULT_CREDIT, "result"))
        # The collector fills a hold register at the centre, which moves into the
        # output stage while the stage's second entry is free
        room = len(self.coord_stage) < OUTPUT_STAGE
        if self.coord_ready and self.coord_stage:
            self.coord_stage.popleft()
            self.coord_transfers.append(cycle)
        if room and self.coord_hold is not None:
            self.coord_stage.append(self.coord_hold)
            self.coord_hold = None
        picked = None
        if self.coord_hold is None:
            for turn in range(BANKS):
                bank = (self.coord_pointer + turn) % BANKS
                fifo = self.coord_fifos[bank]
                if fifo and fifo[0][0] <= cycle:
                    item = fifo.popleft()
                    self.coord_hold = item
                    self.coords.append(item[1:])
                    picked = bank
                    self.coord_pointer = (bank + 1) % BANKS
                    break

        # Slot allocation in lane order
        pushed = [0] * BANKS
        arrived = [flag for flag in self.flags if flag[0] <= cycle]
        if arrived:
            self.flags = collections.deque(flag for flag in self.flags if flag[0] > cycle)
            arrived.sort(key=lambda flag: flag[1])
            for _, bank, key in arrived:
                slot = self.slot_counter
                self.slot_counter += 1
                self.coord_fifos[bank].append((cycle + PAIR_DELAY, key, slot))
                pushed[bank] = 1
                self.banks[bank].slot_returns.append((cycle + SLOT_DELAY + far(bank), slot))
                waiting = self.lane_pending[bank].popleft()
                waiting[0] = cycle + PAIR_DELAY + far(bank)
                waiting[2] = slot

        # Coordinate credits return early while the extra entries can take
        # every coordinate that the bank may still send
        for bank in range(BANKS):
            pick = 1 if picked == bank else 0
            credit = (self.coord_owed[bank] + pushed[bank] > 0) and \
                (pick or self.coord_advanced[bank] != COORD_EXTRA)
            self.coord_owed[bank] += pushed[bank] - int(credit)
            self.coord_advanced[bank] += int(credit) - pick
            if credit:
                self.banks[bank].credit_returns.append((cycle + COORD_CREDIT, "coord"))

        # Banks
        for bank in self.banks:
            bank.step(cycle, self)

        # Crossbar, two matching rounds over four-entry windows
        while self.credit_returns and self.credit_returns[0][0] <= cycle:
            self.request_credits[heapq.heappop(self.credit_returns)[1]] += 1
        lane_matched = [False] * LANES
        bank_matched = [False] * BANKS
        matched_tags = set()
        self.lane_matched = lane_matched
        for _ in range(MATCHING_ROUNDS):
            grants = collections.defaultdict(list)
            for bank in range(BANKS):
                if bank_matched[bank] or self.request_credits[bank] == 0:
                    continue
                for turn in range(LANES):
                    lane = (self.grant_pointer[bank] + turn) % LANES
                    if lane_matched[lane]:
                        continue
                    if any(item[1] == bank and item[0] <= cycle for item in self.lane_keys[lane][:LANE_WINDOW]):
                        grants[lane].append(bank)
                        break
            for lane, banks in grants.items():
                window = self.lane_keys[lane][:LANE_WINDOW]
                position = min(position for position, item in enumerate(window)
                               if item[1] in banks and item[0] <= cycle)
                item = self.lane_keys[lane].pop(position)
                matched_tags.add(item[3])
                bank = item[1]
                lane_matched[lane] = True
                bank_matched[bank] = True
                self.grant_pointer[bank] = (lane + 1) % LANES
                self.request_credits[bank] -= 1
                self.stats.requests[bank] += 1
                self.banks[bank].arrivals.append((cycle + REQUEST_DELAY, item[2]))

        # Voxel table, tags released in order. A key stays in its FIFO for the
        # cycle after its match, and the release takes effect at the next cycle.
        release = bool(self.tags) and (self.expanding is None or self.expanding[2] != self.tags[0]) and \
            self.tags[0] not in matched_tags and self.tags[0] not in self.matched_tags and \
            not any(item[3] == self.tags[0] for keys in self.lane_keys for item in keys)
        self.matched_tags = matched_tags

        # Expansion, one offset per lane per cycle, all lanes in step
        if self.expanding is not None:
            coord, in_index, number = self.expanding
            pushes = []
            for lane in range(LANES):
                offset = (lane - self.rotation) % 8 + 8 * self.expand_step
                if offset < OFFSETS:
                    pushes.append((lane, offset))
            # A key matched this cycle leaves its FIFO at the next edge, so it still
            # takes room, and every lane must have room
            if all(len(keys) + matched < LANE_KEY_DEPTH for keys, matched in zip(self.lane_keys, self.lane_matched)):
                for lane, offset in pushes:
                    key = shifted_key(coord, offset)
                    if key is None or not (self.mask >> offset) & 1:
                        continue
                    bank, home = self.hash_function(key, self.seed)
                    self.lane_keys[lane].append((cycle + 1, bank, (key, home, in_index, offset), number))
                self.expand_step += 1
                if self.expand_step == 4:
                    self.expanding = None
                    self.expand_step = 0
                    self.rotation = (self.rotation + OFFSETS) % 8
        if self.expanding is None and self.input_queue and len(self.tags) < VOXEL_TAGS:
            self.expanding = self.input_queue.popleft() + (self.voxel_number,)
            self.tags.append(self.voxel_number)
            self.voxel_number += 1
        if release:
            self.tags.popleft()

        # Voxel input. Ready leaves a flop and stays low for 3 cycles after
        # each acceptance and while the queue is full.
        accept = False
        if self.input_ready:
            voxel = source(cycle)
            if voxel is not None:
                self.input_queue.append(voxel)
                self.accepted.append(cycle)
                accept = True
        self.pace = 3 if accept else max(self.pace - 1, 0)
        self.input_ready = self.pace == 0 and len(self.input_queue) < VOXEL_QUEUE
        self.deepest_queue = max(self.deepest_queue, len(self.input_queue))

    def idle(self):
        return (not self.input_queue and self.expanding is None and not any(self.lane_keys)
                and not self.flags and not any(self.lane_results) and not any(self.pair_stages)
                and not any(self.coord_fifos) and not self.coord_stage and self.coord_hold is None
                and all(not bank.fifo and not bank.arrivals and not bank.entries for bank in self.banks))


# ============================================================================
# Runs
# ============================================================================


def stream(voxels, start=0):
    position = [0]

    def source(cycle):
        if cycle < start or position[0] >= len(voxels):
            return None
        position[0] += 1
        return voxels[position[0] - 1]
    return source


def run(top, voxels, start=0, limit=200000):
    source = stream(voxels, start)
    begin = len(top.accepted)
    cycle = getattr(top, "cycle", 0)
    while cycle < limit:
        top.step(cycle, source)
        cycle += 1
        if len(top.accepted) - begin == len(voxels) and top.idle():
            break
    top.cycle = cycle
    return top.accepted[begin:]


def rate(accepted):
    return (accepted[-1] - accepted[0]) / (len(accepted) - 1)


def check_against_reference(top, voxels):
    """Pairs and slots of the cycle model against the functional model."""
    reference = KmapModel()
    for coord, in_index in voxels:
        reference.voxel(coord, in_index)
    expected = sorted((in_index, offset, key) for in_index, _, offset, key, _ in reference.pairs)
    seen = sorted((in_index, offset, key) for in_index, _, offset, key, _ in top.pairs)
    assert seen == expected, "pair set differs from the reference model"
    slot_of_key = dict((key, slot) for key, slot in top.coords)
    assert len(slot_of_key) == len(top.coords) == len(reference.coords), "coordinate stream differs"
    assert sorted(slot_of_key.values()) == list(range(len(slot_of_key))), "slots not dense"
    for in_index, slot, offset, key, _ in top.pairs:
        assert slot_of_key[key] == slot, f"key {key:08x} pair with slot {slot}"


def workload_run(voxels, preload, inflight_entries=16, hash_function=bank_index, window=None):
    top = Top(inflight_entries, hash_function)
    if window is not None:
        top.stats.window = window
    accepted = run(top, voxels)
    measured = accepted[preload:]
    return top, accepted, rate(measured), measured


# Peak bursts P0 to P15, 4 x 4 patches of plane z0 at origin (x0, y0)
PEAK_BURSTS = ((1000, 1000, 3), (1000, 2000, 30), (3598, 2578, 14), (3610, 1600, 23),
               (3040, 904, 43), (1366, 162, 24), (2144, 1952, 3), (2172, 1980, 3),
               (2048, 2048, 3), (100, 3900, 50), (3900, 100, 8), (2500, 2500, 60),
               (3923, 4009, 27), (1345, 873, 1), (3885, 1936, 31), (862, 3842, 22))


def peak_bursts(inflight_entries=12):
    """Rate, acceptance gaps and deepest voxel queue (input register
    included) of each burst, each from the reset state."""
    figures = []
    for x0, y0, z0 in PEAK_BURSTS:
        patch = [(pack(x0 + i % 4, y0 + i // 4, z0), i) for i in range(16)]
        top = Top(inflight_entries)
        accepted = run(top, patch)
        figures.append((rate(accepted), [later - earlier for earlier, later in zip(accepted, accepted[1:])],
                        top.deepest_queue))
    return figures


def queue_search(count, seed, inflight_entries=12):
    """Deepest voxel queue of 4 x 4 bursts at random origins, each from the
    reset state: the count of bursts at each depth, and the deepest origins."""
    draw = random.Random(seed)
    depths = collections.Counter()
    deepest = []
    for _ in range(count):
        x0, y0, z0 = draw.randrange(4093), draw.randrange(4093), draw.randrange(64)
        patch = [(pack(x0 + i % 4, y0 + i // 4, z0), i) for i in range(16)]
        top = Top(inflight_entries)
        accepted = run(top, patch)
        depths[top.deepest_queue] += 1
        deepest.append((top.deepest_queue, rate(accepted), (x0, y0, z0)))
    deepest.sort(key=lambda item: item[0], reverse=True)
    return depths, deepest[:8]


def keys_at_homes(wanted, z, seed=SEED_RESET):
    """One key of plane z for each (bank, home index) wanted."""
    left = {home: number for number, home in enumerate(wanted)}
    keys = [None] * len(wanted)
    for y in range(1, 4095):
        for x in range(1, 4095):
            key = pack(x, y, z)
            number = left.pop(bank_index(key, seed), None)
            if number is not None:
                keys[number] = key
                if not left:
                    return keys
    raise ValueError(f"plane {z} has no key for {len(left)} homes")


def coordinate_credit_loops(keys_per_bank=12):
    """Cycles from the first coordinate transfer after a hold to the first pair of a waiting insert."""
    loops = []
    for bank in range(BANKS):
        top = Top(12, mask=1 << 13)
        wanted = [(bank, 4 * n + n % 4) for n in range(keys_per_bank)]
        keys = keys_at_homes(wanted, 50 + bank)
        source = stream([(key, number) for number, key in enumerate(keys)])
        top.coord_ready = False
        for cycle in range(600):
            top.step(cycle, source)
        inserted = len(top.pairs)
        top.coord_ready = True
        for cycle in range(600, 1200):
            top.step(cycle, source)
        first_coordinate = min(cycle for cycle in top.coord_transfers if cycle >= 600)
        first_pair = min(pair[-1] for pair in top.pairs[inserted:])
        loops.append(first_pair - first_coordinate)
    return loops


def continue_cycles(run_length=8):
    """Latency that run_length continuing probes add to a hit, per bank."""
    added = []
    for bank in range(BANKS):
        top = Top(12, mask=1 << 13)
        run_keys = keys_at_homes([(bank, 512 + i) for i in range(run_length)], 46)
        probe_key, = keys_at_homes([(bank, 512)], 47)
        latency = []
        for voxels in ([(key, i) for i, key in enumerate(run_keys)], [(probe_key, 100)],
                       [(run_keys[0], 101)], [(probe_key, 102)]):
            accepted = run(top, voxels, start=getattr(top, "cycle", 0))
            latency.append(top.pairs[-1][-1] - accepted[-1])
        added.append(latency[3] - latency[2])
    return added


def first_probe_latency(positions=48):
    """Worst uncontended latency: one voxel, one offset unmasked, over every offset and bank."""
    worst = 0
    banks_seen = [set() for _ in range(OFFSETS)]
    for offset in range(OFFSETS):
        for position in range(positions):
            top = Top(mask=1 << offset)
            coord = pack(500 + 7 * position, 900 + 3 * position, 20)
            run(top, [(coord, 0)])
            (_, _, _, key, pin), = top.pairs
            banks_seen[offset].add(bank_index(key)[0])
            worst = max(worst, pin - top.accepted[0])
    covered = min(len(seen) for seen in banks_seen)
    return worst, covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases", metavar="DIRECTORY")
    parser.add_argument("--queue-search", type=int, default=0, metavar="COUNT",
                        help="only send COUNT bursts at random origins and report the deepest voxel queue")
    parser.add_argument("--queue-seed", type=int, default=1, metavar="SEED")
    arguments = parser.parse_args()
    started = time.time()

    if arguments.queue_search > 0:
        depths, deepest = queue_search(arguments.queue_search, arguments.queue_seed)
        print(f"queue        {arguments.queue_search} bursts from seed {arguments.queue_seed}, bursts by deepest "
              f"voxel queue (input register included): "
              f"{', '.join(f'{depth}: {depths[depth]}' for depth in sorted(depths))}")
        for depth, figure, origin in deepest:
            print(f"queue        {depth} voxels at {origin}, {figure:.3f} cycles per voxel")
        return 0

    voxels, preload = read_workload(arguments.cases)
    measured_count = len(voxels) - preload

    # Workload at 16 entries, counted over the measured window
    _, _, _, measured = workload_run(voxels, preload)
    top, accepted, sustained, measured = workload_run(voxels, preload, window=(measured[0], measured[-1]))
    check_against_reference(top, voxels)
    stats = top.stats
    in_window = [(length, hit) for dispatched, length, hit in stats.probe_lengths if dispatched >= measured[0]]
    probes = [length for length, _ in in_window]
    hits = [length for length, hit in in_window if hit]
    inserts = [length for length, hit in in_window if not hit]
    mean_requests = sum(stats.requests) / BANKS
    total_cycles = top.cycle
    window_cycles = measured[-1] - measured[0]
    accesses = [count / window_cycles for count in stats.accesses]
    reference = KmapModel()
    for coord, in_index in voxels[:preload]:
        reference.voxel(coord, in_index)
    new_before = reference.counters["coords"]
    for coord, in_index in voxels[preload:]:
        reference.voxel(coord, in_index)
    window_new = reference.counters["coords"] - new_before

    print(f"workload     voxels {len(voxels)}, preload {preload}, measured {measured_count}, cycles {total_cycles}")
    print(f"workload     pairs {len(top.pairs)}, coordinates {len(top.coords)}, refused {stats.refused}, "
          f"same-key waiters {stats.waiters}, checked against the reference model")
    print(f"hash         requests per bank {stats.requests}, max/mean {max(stats.requests) / mean_requests:.3f}")
    print(f"hash         mean probes in the window: all {sum(probes) / len(probes):.2f}, hit {sum(hits) / len(hits):.2f}, "
          f"insert {sum(inserts) / len(inserts):.2f}")
    print(f"sram         window accesses per SRAM per cycle: mean {sum(accesses) / len(accesses):.3f}, "
          f"max {max(accesses):.3f}, per bank {sum(accesses) / BANKS:.2f} of 4")
    print(f"window       new outputs per voxel {window_new / measured_count:.2f}, "
          f"coordinate stream use {window_new / window_cycles:.2f} per cycle")
    print(f"peaks        in-flight entries {stats.inflight_peak}, retry queue {stats.retry_peak}")
    print(f"figure       sustained_cycles_per_voxel {sustained:.2f}  (INFLIGHT_ENTRIES 16, window of {measured_count})")

    # In-flight depth
    for entries in (12, 16, 24):
        _, _, figure, _ = workload_run(voxels, preload, entries)
        print(f"inflight     INFLIGHT_ENTRIES {entries}: sustained {figure:.2f} cycles per voxel")

    # Linear hash for comparison
    top_linear, _, linear_rate, _ = workload_run(voxels, preload, 16, linear_bank_index)
    linear_requests = top_linear.stats.requests
    linear_probes = [length for _, length, _ in top_linear.stats.probe_lengths]
    print(f"linear hash  requests per bank {linear_requests}, "
          f"max/mean {max(linear_requests) / (sum(linear_requests) / BANKS):.3f}, "
          f"mean probes {sum(linear_probes) / len(linear_probes):.2f}, sustained {linear_rate:.2f} cycles per voxel")

    # Peak bursts into a block in its reset state, INFLIGHT_ENTRIES 12
    bursts = peak_bursts()
    for number, (figure, gaps, deepest) in enumerate(bursts):
        print(f"peak         burst P{number} at {PEAK_BURSTS[number]}: {figure:.3f} cycles per voxel, "
              f"gaps {' '.join(str(gap) for gap in gaps)}, deepest voxel queue {deepest}")
    worst = max(range(len(bursts)), key=lambda number: bursts[number][0])
    print(f"figure       peak_cycles_per_voxel {bursts[worst][0]:.3f}  (worst of P0 to P{len(bursts) - 1}, P{worst})")
    loops = coordinate_credit_loops()
    print(f"loops        coordinate credit, banks 0 to 7: {' '.join(str(loop) for loop in loops)} cycles")
    added = continue_cycles()
    print(f"loops        8 continues added to a hit, banks 0 to 7: {' '.join(str(cycles) for cycles in added)} cycles")
    line = [(pack(1000 + i, 1000, 3), i) for i in range(16)]
    burst_line = run(Top(), line)
    print(f"peak         16 voxels on one row (9 new outputs each): {rate(burst_line):.2f} cycles per voxel")

    # Long burst of hits: the measured window again, after the whole workload
    repeat = [(coord, in_index) for coord, in_index in voxels[preload:]]
    accepted_long = run(top, repeat, start=top.cycle)
    print(f"long burst   {len(repeat)} voxels of hits at 60% load: {rate(accepted_long):.2f} cycles per voxel")

    # Uncontended latency
    worst, covered = first_probe_latency()
    print(f"latency      one unmasked offset per voxel, idle block: worst {worst} cycles from acceptance to the pin, "
          f"every offset seen in at least {covered} banks")

    print(f"run time     {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
