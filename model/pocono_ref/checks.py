"""Property checkers over the device model and random traffic."""

import random

import numpy as np

from .device import Device
from .flash import CHANNELS, LINE_BYTES, MAP_VALID, Location, entry_location
from .memory import FULL_MASK, Memory


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def random_traffic(device, memory, rng, requests, llas, load_share=0.3, flush_share=0.01,
                   gap_share=0.05, failures=None, bit_errors=None, word_ns=8):
    """Random stores (full, masked, rewrites) and loads. Returns the load faults seen on the way."""
    faults = []
    hot = max(1, llas // 4)
    for index in range(requests):
        roll = rng.random()
        lla = rng.randrange(hot) if rng.random() < 0.5 else rng.randrange(llas)
        if rng.random() < 0.5:
            chunk = (lla << 7) | (index % 128)
        else:
            chunk = (lla << 7) | rng.randrange(128)
        if roll < load_share:
            status, data = device.load(chunk)
            expected, _ = memory.load(chunk)
            if status != 0 or data != expected:
                faults.append(f"load {chunk:#x} at {device.now} ns: status {status}")
            device.advance(4 * word_ns)
            continue
        if roll < load_share + flush_share:
            device.flush()
            continue
        if roll < load_share + flush_share + gap_share:
            device.advance(rng.choice([2_000, 20_000, 200_000, 600_000]))
            continue
        if failures is not None and rng.random() < failures[0]:
            failures[1](device, rng)
        # one injected error count at a time, so no rebuild meets a second bad sector
        if bit_errors is not None and rng.random() < bit_errors[0] and \
                not any(die.bit_errors for die in device.dies):
            device.inject_bit_errors(rng.randrange(16), rng.choice(bit_errors[1]))
        data = random_bytes(rng, 64)
        mask = FULL_MASK if rng.random() < 0.7 else rng.getrandbits(64)
        device.store(chunk, data, mask)
        memory.store(chunk, data, mask)
        device.advance((20 if mask == FULL_MASK else 22) * word_ns)
    return faults


def readback_faults(device, memory):
    """Flush everything, then every stored chunk must load back and sit in flash at its map entry."""
    device.run_until_idle()
    device.check_invariants()
    faults = []
    if any(slot.state != "free" for slot in device.slots):
        faults.append("slots still hold lines after the flush")
    lines = {}
    for chunk in memory.stored_chunks():
        expected, known = memory.load(chunk)
        status, data = device.load(chunk)
        if status != 0 or bytes(np.where(known, np.frombuffer(data, np.uint8), 0)) != \
                bytes(np.where(known, np.frombuffer(expected, np.uint8), 0)):
            faults.append(f"chunk {chunk:#x} reads back wrong (status {status})")
            continue

        # compare the evicted flash copy directly, zero for an unmapped LLA
        lla = chunk >> 7
        if lla not in lines:
            entry = device.forward.get(lla, 0)
            lines[lla] = device.raw_line(entry_location(entry)) if entry & MAP_VALID \
                else np.zeros(LINE_BYTES, np.uint8)
        offset = (chunk & 0x7F) * 64
        flash = lines[lla][offset:offset + 64]
        if known.all() and flash.tobytes() != expected:
            faults.append(f"chunk {chunk:#x}: flash copy differs")
    return faults


def stripe_positions(device):
    """Row positions of every programmed stripe, from the program log."""
    members = {}
    for _, die, block, page, kind, lla, failed in device.program_log:
        key = (die // CHANNELS, block, page)
        members.setdefault(key, {})[die % CHANNELS] = (kind, failed)
    return members


def rebuild_faults(device, positions=None):
    """Rebuild each of the eight members of closed stripes and compare with flash."""
    faults, checked = [], 0
    for key, members in sorted(stripe_positions(device).items()):
        if positions is not None and key not in positions:
            continue
        if len(members) != CHANNELS or any(failed for _, failed in members.values()):
            continue
        group, block, page = key
        for channel in range(CHANNELS):
            location = Location(group, block, page, channel)
            actual = device.raw_line(location)
            if actual is None:
                continue
            rebuilt = device.rebuild_line(location, use_accumulator=False)
            checked += 1
            if rebuilt is None or not np.array_equal(rebuilt, actual):
                faults.append(f"stripe {key} position {channel} ({members[channel][0]}) "
                              "does not rebuild")
    return faults, checked


def run_random(seed, geometry, requests, llas, breaks=(), request_clock=True, **options):
    rng = random.Random(seed)
    device = Device(geometry, seed=seed, breaks=breaks, request_clock=request_clock)
    memory = Memory()
    faults = random_traffic(device, memory, rng, requests, llas, **options)
    return device, memory, faults


