# ============================================================================
# kmap_model.py  Functional reference model of the kernel-map builder
# ============================================================================

import argparse
import sys

from kmap_hash import SEED_RESET, bank_index

BANKS              = 8
BANK_ENTRIES       = 1024
SLOT_SPACE         = 1 << 17
EPOCH_RESET        = 0
MASK_RESET         = 0x7FFFFFF
LOAD_LIMIT_RESET   = 896
OFFSETS            = 27

# ============================================================================
# Keys and offsets
# ============================================================================


def unpack(coord):
    return coord & 0xFFF, (coord >> 12) & 0xFFF, (coord >> 24) & 0x3F


def pack(x, y, z):
    return (z << 24) | (y << 12) | x


def offset_delta(offset):
    return offset % 3 - 1, (offset // 3) % 3 - 1, offset // 9 - 1


def shifted_key(coord, offset):
    """Key of one offset, or None when a field leaves its range."""
    x, y, z = unpack(coord)
    dx, dy, dz = offset_delta(offset)
    x, y, z = x + dx, y + dy, z + dz
    if not (0 <= x < 4096 and 0 <= y < 4096 and 0 <= z < 64):
        return None
    return pack(x, y, z)


# ============================================================================
# Model
# ============================================================================


class Bank:
    def __init__(self):
        self.valid = [False] * BANK_ENTRIES
        self.epoch = [0] * BANK_ENTRIES
        self.key = [0] * BANK_ENTRIES
        self.slot = [0] * BANK_ENTRIES
        self.live_count = 0

    def sweep(self):
        self.valid = [False] * BANK_ENTRIES
        self.live_count = 0

    def lookup(self, key, home, epoch):
        """Probe from home: (position, probes, hit)."""
        for step in range(BANK_ENTRIES):
            position = (home + step) % BANK_ENTRIES
            live = self.valid[position] and self.epoch[position] == epoch
            if not live:
                return position, step + 1, False
            if self.key[position] == key:
                return position, step + 1, True
        return None, BANK_ENTRIES, False


# Requests are taken one at a time in voxel and offset order. The hardware may
# answer in another order, so only these outcomes are fixed: the set of pairs
# (in_index, offset, key), one slot per key carried by every pair of that key,
# each new key once on the coordinate stream, dense slots from 0 since the last
# frame start, and the number of inserts each bank takes before its load limit.
# Which slot a new key takes, the order of pairs across lanes and which keys a
# full bank refuses are free.
class KmapModel:
    def __init__(self, inflight_entries=16):
        self.inflight_entries = inflight_entries
        self.slot_threshold = SLOT_SPACE - 8 * inflight_entries
        self.banks = [Bank() for _ in range(BANKS)]
        self.sweeps = 0

        # Ring side
        self.staging = dict(epoch=EPOCH_RESET, mask=MASK_RESET, seed=SEED_RESET, load_limit=LOAD_LIMIT_RESET)
        self.applied_copy = dict(self.staging)

        self.reset_core()

    # ------------------------------------------------------------------
    # Resets and configuration
    # ------------------------------------------------------------------

    def reset_core(self):
        """Core reset alone: counters and slots cleared, sweep, reload of the applied copy."""
        self.slot_counter = 0
        self.slots_exhausted = False
        self.sticky_load = False
        self.sticky_slots = False
        self.counters = dict(voxels=0, pairs=0, coords=0, refused_load=0, refused_slots=0)
        self.pairs = []
        self.coords = []
        self.refusals = []
        self.probes = []
        self.sweep()
        self.config = dict(self.applied_copy)
        self.used_epochs = 1 << self.config["epoch"]

    def reset_ring(self):
        self.staging = dict(epoch=EPOCH_RESET, mask=MASK_RESET, seed=SEED_RESET, load_limit=LOAD_LIMIT_RESET)
        self.applied_copy = dict(self.staging)

    def write(self, **fields):
        self.staging.update(fields)

    def sweep(self):
        for bank in self.banks:
            bank.sweep()
        self.sweeps += 1

    def apply(self, frame_start=False):
        """Apply at a drained point, taking the staging registers."""
        new = dict(self.staging)
        self.applied_copy = dict(new)
        bit = 1 << new["epoch"]

        # A reused epoch would see old words as live, so the table is swept first
        if self.used_epochs & bit:
            self.sweep()
            self.used_epochs = bit
        else:
            self.used_epochs |= bit
            if new["epoch"] != self.config["epoch"]:
                for bank in self.banks:
                    bank.live_count = 0

        self.config = new
        if frame_start:
            self.slot_counter = 0
            self.slots_exhausted = False
            self.sticky_load = False
            self.sticky_slots = False

    # ------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------

    def request(self, key, in_index, offset):
        bank_number, home = bank_index(key, self.config["seed"])
        bank = self.banks[bank_number]
        epoch = self.config["epoch"]
        position, probes, hit = bank.lookup(key, home, epoch)
        self.probes.append((bank_number, probes, hit))

        if hit:
            self.pairs.append((in_index, bank.slot[position], offset, key, bank_number))
            self.counters["pairs"] += 1
            return

        # Refusal is decided with the insert decision, so a refused key never claims a position
        if bank.live_count >= self.config["load_limit"] or position is None:
            self.refusals.append((key, in_index, offset, bank_number, "load"))
            self.counters["refused_load"] += 1
            self.sticky_load = True
            return
        if self.slots_exhausted:
            self.refusals.append((key, in_index, offset, bank_number, "slots"))
            self.counters["refused_slots"] += 1
            self.sticky_slots = True
            return

        slot = self.slot_counter
        self.slot_counter += 1
        if self.slot_counter > self.slot_threshold:
            self.slots_exhausted = True
        bank.valid[position] = True
        bank.epoch[position] = epoch
        bank.key[position] = key
        bank.slot[position] = slot
        bank.live_count += 1
        self.pairs.append((in_index, slot, offset, key, bank_number))
        self.coords.append((key, slot))
        self.counters["pairs"] += 1
        self.counters["coords"] += 1

    def voxel(self, coord, in_index):
        self.counters["voxels"] += 1
        mask = self.config["mask"]
        for offset in range(OFFSETS):
            if not (mask >> offset) & 1:
                continue
            key = shifted_key(coord, offset)
            if key is None:
                continue
            self.request(key, in_index, offset)

    def status(self):
        return dict(slot_count=self.slot_counter, sticky_load=self.sticky_load, sticky_slots=self.sticky_slots,
                    slots_exhausted=self.slots_exhausted, live=[bank.live_count for bank in self.banks],
                    **self.counters)


# ============================================================================
# Workload file
# ============================================================================


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_workload(directory):
    entries = read_hex(f"{directory}/workload.hex")
    preload, total = read_hex(f"{directory}/workload_window.hex")
    voxels = [(entry & 0x3FFFFFFF, entry >> 30) for entry in entries]
    if len(voxels) != total:
        raise ValueError(f"workload holds {len(voxels)} voxels, window file says {total}")
    return voxels, preload


# ============================================================================
# Self-checks
# ============================================================================


def check_outputs(model):
    """Slots dense and unique, one slot per key, each new key once."""
    slot_of_key = {}
    for key, slot in model.coords:
        assert key not in slot_of_key, f"key {key:08x} on the coordinate stream twice"
        slot_of_key[key] = slot
    slots = sorted(slot_of_key.values())
    assert slots == list(range(len(slots))), "slots not dense"
    for in_index, slot, offset, key, bank_number in model.pairs:
        assert slot_of_key.get(key) == slot, f"pair of key {key:08x} carries slot {slot}"


def scenarios():
    results = []

    # Mask and clipping at both field ends
    model = KmapModel()
    model.voxel(pack(0, 0, 0), 1)
    model.voxel(pack(4095, 4095, 63), 2)
    assert model.counters["pairs"] == 16, model.counters
    model.write(mask=1 << 13)
    model.apply()
    model.voxel(pack(100, 100, 10), 3)
    assert model.counters["pairs"] == 17 and model.sweeps == 2
    check_outputs(model)
    results.append("mask and clipping: corner voxels give 8 pairs each, mask 1<<13 gives 1 pair")

    # Load limit, checked per bank
    model = KmapModel()
    model.write(load_limit=4, epoch=1)
    model.apply(frame_start=True)
    for index in range(8):
        model.voxel(pack(200 + 3 * index, 300, 20), index)
    live = [bank.live_count for bank in model.banks]
    assert max(live) == 4 and model.sticky_load and model.counters["refused_load"] > 0
    assert model.counters["coords"] == sum(live)
    check_outputs(model)
    results.append(f"load limit 4: live {live}, refused {model.counters['refused_load']}")

    # Epoch change, reuse with sweep, wrap
    model = KmapModel()
    model.voxel(pack(50, 50, 5), 0)
    first = model.counters["coords"]
    for epoch in list(range(1, 16)) + [0]:
        model.write(epoch=epoch)
        model.apply(frame_start=True)
    assert model.sweeps == 2, model.sweeps
    model.voxel(pack(50, 50, 5), 1)
    assert model.counters["coords"] == 2 * first
    results.append("epoch 0 to 15 and back to 0: one sweep at the wrap, keys new again")

    # Same epoch applied again sweeps the table
    model = KmapModel()
    model.voxel(pack(60, 60, 6), 0)
    model.apply()
    model.voxel(pack(60, 60, 6), 1)
    assert model.counters["coords"] == 54 and model.sweeps == 2
    results.append("apply with the epoch unchanged sweeps, so the tile starts again without frame start")

    # Slot exhaustion near the top of the slot space
    model = KmapModel()
    model.slot_counter = model.slot_threshold - 5
    model.voxel(pack(700, 700, 30), 0)
    assert model.sticky_slots and model.slot_counter == model.slot_threshold + 1
    assert model.counters["refused_slots"] == 27 - 6
    model.apply(frame_start=True)
    assert model.slot_counter == 0 and not model.sticky_slots
    results.append(f"slot exhaustion: counter stops at {model.slot_threshold + 1}, 21 refused, frame start clears")

    # Core reset keeps the applied copy, ring reset restores reset values
    model = KmapModel()
    model.write(epoch=5, mask=0x1FF)
    model.apply()
    model.reset_core()
    assert model.config["epoch"] == 5 and model.config["mask"] == 0x1FF
    model.reset_ring()
    model.reset_core()
    assert model.config["epoch"] == 0 and model.config["mask"] == MASK_RESET
    results.append("core reset reloads the applied copy, ring reset returns it to reset values")
    return results


# ============================================================================
# Report
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases", metavar="DIRECTORY")
    parser.add_argument("--inflight", type=int, default=16)
    arguments = parser.parse_args()

    for line in scenarios():
        print(f"scenario  {line}")

    voxels, preload = read_workload(arguments.cases)
    model = KmapModel(arguments.inflight)
    pairs_at_preload = coords_at_preload = probes_at_preload = 0
    for number, (coord, in_index) in enumerate(voxels):
        if number == preload:
            pairs_at_preload = model.counters["pairs"]
            coords_at_preload = model.counters["coords"]
            probes_at_preload = len(model.probes)
        model.voxel(coord, in_index)
    check_outputs(model)

    measured = len(voxels) - preload
    window_probes = model.probes[probes_at_preload:]
    hits = [probes for _, probes, hit in window_probes if hit]
    inserts = [probes for _, probes, hit in window_probes if not hit]
    requests_per_bank = [0] * BANKS
    for bank_number, _, _ in model.probes:
        requests_per_bank[bank_number] += 1
    live = [bank.live_count for bank in model.banks]
    mean_requests = sum(requests_per_bank) / BANKS

    print(f"workload  voxels {len(voxels)} (preload {preload}, measured {measured})")
    print(f"workload  pairs {model.counters['pairs']}, coordinates {model.counters['coords']}, "
          f"refused {model.counters['refused_load'] + model.counters['refused_slots']}")
    print(f"window    pairs {model.counters['pairs'] - pairs_at_preload}, "
          f"new outputs {model.counters['coords'] - coords_at_preload}, "
          f"per voxel {(model.counters['coords'] - coords_at_preload) / measured:.2f}")
    print(f"window    mean probes: hit {sum(hits) / len(hits):.2f}, insert {sum(inserts) / len(inserts):.2f}, "
          f"all {(sum(hits) + sum(inserts)) / len(window_probes):.2f}")
    print(f"banks     requests {requests_per_bank}, max/mean {max(requests_per_bank) / mean_requests:.3f}")
    print(f"banks     live entries at end {live}, load {100 * sum(live) / (BANKS * BANK_ENTRIES):.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
