"""Combining buffer, stripes, map, dies and reclaim."""

import random

import numpy as np
import pytest

from pocono_ref.checks import (random_bytes, readback_faults, rebuild_faults, run_random,
                               stripe_positions)
from pocono_ref.device import Device, ModelDeadlock
from pocono_ref.flash import CHANNELS, Geometry, PageOrderError
from pocono_ref.memory import FULL_MASK, Memory

SMALL = Geometry(blocks=8, pages=4)


def summary(device):
    stats = device.stats
    rows = 2 * device.geometry.blocks
    return (f"{stats['stores']} stores, {stats['programs_data']} data lines, "
            f"{stats['programs_parity']} stripes, {stats['pads']} pads, "
            f"{stats['erases']} row erases ({stats['erases'] / rows:.1f} wraps), "
            f"{stats['reclaims']} reclaims, {stats['copies_reclaim']} copies, "
            f"{device.now / 1e6:.1f} ms")


@pytest.mark.parametrize("lines_per_die", [1, 2])
def test_every_store_reads_back_after_eviction(lines_per_die):
    geometry = Geometry(blocks=8, pages=2, lines_per_die=lines_per_die)
    device, memory, faults = run_random(31 + lines_per_die, geometry, 3000, 24)
    faults += readback_faults(device, memory)
    print(f"\nLINES_PER_DIE {lines_per_die}: {summary(device)}, "
          f"{len(memory.stored_chunks())} chunks read back")
    assert faults == []
    assert device.stats["erases"] > 2 * 2 * geometry.blocks, "log did not wrap twice"
    assert device.stats["copies_reclaim"] > 0


def test_readback_on_full_geometry():
    device, memory, faults = run_random(33, Geometry(), 2000, 40)
    faults += readback_faults(device, memory)
    print(f"\n{summary(device)}")
    assert faults == []


def test_readback_checker_catches_zero_fill():
    # break check: a fill that ignores the old flash copy loses bytes of rewritten lines
    device, memory, faults = run_random(34, SMALL, 800, 12, breaks=("fill_zero",))
    faults += readback_faults(device, memory)
    print(f"\nbroken fill: {len(faults)} faults, first: {faults[:1]}")
    assert faults


def fill_stripes(device, memory, rng, llas, rewrites=3):
    """Write whole lines with masked rewrites, so the fold sees overwritten bytes."""
    for lla in llas:
        for rewrite in range(rewrites):
            for chunk in range(128):
                if rewrite and rng.random() < 0.7:
                    continue
                mask = FULL_MASK if rewrite == 0 else rng.getrandbits(64)
                data = random_bytes(rng, 64)
                device.store((lla << 7) | chunk, data, mask)
                memory.store((lla << 7) | chunk, data, mask)
                device.advance(160)


def test_parity_rebuilds_each_position():
    rng = random.Random(35)
    device, memory = Device(seed=35), Memory()
    fill_stripes(device, memory, rng, range(100, 139), rewrites=1)
    fill_stripes(device, memory, rng, range(200, 203), rewrites=3)
    device.run_until_idle()
    faults, checked = rebuild_faults(device)
    full = [k for k, m in stripe_positions(device).items()
            if sum(kind == "data" for kind, _ in m.values()) == 7]
    positions = {c for k in full for c in range(CHANNELS)}
    print(f"\n{checked} members rebuilt in {len(stripe_positions(device))} stripes, "
          f"{len(full)} with seven data lines")
    assert faults == [] and full and positions == set(range(CHANNELS))
    parity_channels = {k[2] % CHANNELS for k in full}
    assert len(parity_channels) >= 3


def test_open_stripe_rebuilds_from_accumulator():
    # members already transferred are rebuilt from the accumulator and the open members
    rng = random.Random(36)
    device, memory = Device(seed=36), Memory()
    fill_stripes(device, memory, rng, [7, 8, 9], rewrites=1)
    for chunk in range(10):
        for lla in (10, 11):
            data = random_bytes(rng, 64)
            device.store((lla << 7) | chunk, data)
            memory.store((lla << 7) | chunk, data)

    # two Open members keep the stripe open past the idle interval
    device.advance(400_000)
    stripe = device.stripes[0]
    assert stripe.acc is not None and not stripe.sealed
    transferred = [m for m in stripe.members if m.kind == "data" and m.slot is None]
    assert transferred
    for member in transferred:
        rebuilt = device.rebuild_line(member.location)
        assert np.array_equal(rebuilt, device.raw_line(member.location))
    assert readback_faults(device, memory) == []


def test_rebuild_checker_catches_broken_fold():
    # break check: folding new bytes instead of new XOR old corrupts parity on rewrites
    rng = random.Random(37)
    device, memory = Device(seed=37, breaks=("fold",)), Memory()
    fill_stripes(device, memory, rng, range(300, 314), rewrites=3)
    device.run_until_idle()
    faults, checked = rebuild_faults(device)
    print(f"\nbroken fold: {len(faults)} of {checked} members fail to rebuild")
    assert faults


def inject_failure(device, rng):
    # fail the next program of a random page, at most one per row position
    group = rng.randrange(2)
    die = group * CHANNELS + rng.randrange(CHANNELS)
    block, page = rng.randrange(device.geometry.blocks), rng.randrange(device.geometry.pages)
    taken = {(d // CHANNELS, b, p) for d, die_ in enumerate(device.dies)
             for (b, p) in die_.fail_next}
    if (group, block, page) not in taken:
        device.inject_program_failure(die, block, page)


def test_program_failures_lose_no_store():
    device, memory, faults = run_random(39, SMALL, 2500, 20, failures=(0.02, inject_failure))
    faults += readback_faults(device, memory)
    stats = device.stats
    print(f"\n{summary(device)}, {stats['program_failures']} data and "
          f"{stats['parity_failures']} parity program failures, {stats['rebuilds']} rebuilds, "
          f"({stats['rebuilds_merged']} merged under an Open version), "
          f"{stats['copies_parity']} parity copies, {stats['lines_lost']} lost")
    assert faults == []
    assert stats["program_failures"] > 0 and stats["parity_failures"] > 0
    assert stats["rebuilds"] > 0 and stats["rebuilds_merged"] > 0
    assert stats["lines_lost"] == 0


def test_separately_staged_rebuild_deadlocks():
    # break check: with every rebuilt line staged as its own older version, a rebuilt
    # line lands in a newer stripe than the Open version and waits on its die for that
    # stripe's parity. Real-time intervals show that no timer breaks the wait.
    device, memory, faults = run_random(41, SMALL, 2500, 20, failures=(0.02, inject_failure),
                                        request_clock=False)
    assert faults == [] and readback_faults(device, memory) == []
    with pytest.raises(ModelDeadlock):
        run_random(41, SMALL, 2500, 20, failures=(0.02, inject_failure),
                   breaks=("stage_rebuild",), request_clock=False)


def test_open_version_never_joins_an_older_stripe():
    # break check: an Open version in a stripe older than its older version's stripe
    # (same group) closes a circular wait through the die's page order. Seed 30: since a
    # die's erase waits for the lines that open stripes of its group still owe it, seed 32
    # no longer reaches the wait; of seeds 30 to 59, seeds 30, 42, 43, 47 and 57 do.
    device, memory, faults = run_random(30, SMALL, 3000, 24, request_clock=False)
    assert faults == [] and readback_faults(device, memory) == []
    with pytest.raises(ModelDeadlock):
        run_random(30, SMALL, 3000, 24, breaks=("no_floor",), request_clock=False)


def test_drain_test_follows_the_die_queue():
    # break check: counting every Closed line as draining lets a store wait for a line
    # that waits for a parity page whose stripe still has Open lines
    device, memory, faults = run_random(30, SMALL, 2000, 24)
    assert faults == [] and readback_faults(device, memory) == []
    with pytest.raises(ModelDeadlock):
        run_random(30, SMALL, 2000, 24, breaks=("literal_drain",))


def test_bit_errors_are_corrected_or_rebuilt():
    device, memory, faults = run_random(39, Geometry(), 1500, 16, load_share=0.5,
                                        bit_errors=(0.05, [3, 16, 17]))
    faults += readback_faults(device, memory)
    stats = device.stats
    print(f"\n{stats['sectors_corrected']} sectors corrected, {stats['sectors_uncorrectable']} "
          f"uncorrectable and rebuilt, "
          f"{sum(d.miscorrections for d in device.dies)} miscorrected")
    assert faults == []
    assert stats["sectors_corrected"] > 0 and stats["sectors_uncorrectable"] > 0


def write_line(device, memory, lla, rng, value=None):
    for chunk in range(128):
        data = bytes([value] * 64) if value is not None else random_bytes(rng, 64)
        device.store((lla << 7) | chunk, data)
        memory.store((lla << 7) | chunk, data)
        device.advance(160)


def late_failure(breaks):
    """Version 1 fails program after version 2 of the same LLA is complete."""
    rng = random.Random(40)
    device, memory = Device(seed=40, breaks=breaks), Memory()
    device.inject_program_failure(1, 0, 0)
    write_line(device, memory, 5, rng, value=0x11)
    device.advance(175_000)
    write_line(device, memory, 5, rng, value=0x22)
    return device, memory


def test_late_program_failure_keeps_newer_version():
    device, memory = late_failure(())
    assert device.stats["program_failures"] == 0
    faults = readback_faults(device, memory)
    assert faults == []
    assert device.stats["program_failures"] == 1 and device.stats["rebuilds_merged"] == 1


def test_version_checker_catches_early_close():
    # break check: without the version rule the rebuilt old line lands over the new one
    device, memory = late_failure(("version_order",))
    faults = readback_faults(device, memory)
    print(f"\nbroken version order: {len(faults)} faults, first: {faults[:1]}")
    assert faults


def test_die_asserts_page_order():
    # break check: starting a later page of a die first trips the die's page-order assertion
    with pytest.raises(PageOrderError):
        run_random(41, SMALL, 1500, 20, breaks=("page_order",))
    device, memory, faults = run_random(41, SMALL, 1500, 20)
    assert faults == []


def interleaved_streams(breaks, request_clock=True, count=4):
    rng = random.Random(42)
    device, memory = Device(seed=42, breaks=breaks, request_clock=request_clock), Memory()
    streams = [1000 * (number + 1) for number in range(count)]
    for chunk in range(10 * 128):
        for base in streams:
            data = random_bytes(rng, 64)
            device.store((base << 7) + chunk, data)
            memory.store((base << 7) + chunk, data)
            device.advance(160)
    device.run_until_idle()
    programs = {}
    for *_, kind, lla, _ in device.program_log:
        if kind == "data":
            programs[lla] = programs.get(lla, 0) + 1
    return device, memory, programs


def test_interleaved_streams_program_each_line_once():
    device, memory, programs = interleaved_streams(())
    assert readback_faults(device, memory) == []
    twice = {lla: count for lla, count in programs.items() if count > 1}
    print(f"\ninterleaved streams: {len(programs)} lines, {len(twice)} programmed twice, "
          f"{device.stats['store_waits']} stores waited")
    assert len(programs) == 40 and not twice


def test_space_close_checker_catches_missing_drain_test():
    # break check: closing for space while lines still drain splits lines of both streams
    device, memory, programs = interleaved_streams(("space_close",))
    assert readback_faults(device, memory) == []
    twice = [lla for lla, count in programs.items() if count > 1]
    print(f"\nbroken drain test: {len(twice)} of {len(programs)} lines programmed twice")
    assert twice


def test_idle_interval_in_real_time_splits_streams():
    # with the idle interval counted while stores are held off, a stream's half-filled
    # line is closed for idleness while its own stores wait behind another stream's
    device, memory, programs = interleaved_streams((), request_clock=False, count=6)
    assert readback_faults(device, memory) == []
    twice = [lla for lla, count in programs.items() if count > 1]
    print(f"\nreal-time idle interval: {len(twice)} of {len(programs)} lines programmed twice, "
          f"{device.stats['close_idle']} idle closes")
    assert twice


def test_seal_counts_stores_as_activity():
    # break check: sealing when no line has joined for the idle interval pads a stripe
    # after each line of a sequential stream, which fills a line in 20.5 us
    def data_lines_per_stripe(breaks):
        rng = random.Random(46)
        device, memory = Device(seed=46, breaks=breaks), Memory()
        for lla in range(50, 64):
            write_line(device, memory, lla, rng)
        device.run_until_idle()
        assert readback_faults(device, memory) == []
        return [sum(kind == "data" for kind, _ in members.values())
                for members in stripe_positions(device).values()]

    good, broken = data_lines_per_stripe(()), data_lines_per_stripe(("join_only_seal",))
    print(f"\nsequential stream: data lines per stripe {good}, join-only seal {broken}")
    assert good == [7, 7] and max(broken) < 7


def test_flash_reset_during_programs():
    rng = random.Random(43)
    device, memory = Device(seed=43), Memory()
    for lla in (3, 4, 5):
        write_line(device, memory, lla, rng)
    device.advance(100_000)
    device.flash_reset()
    write_line(device, memory, 6, rng)
    device.advance(250_000)
    device.flash_reset()
    assert readback_faults(device, memory) == []
    assert device.stats["unknown_outcomes"] > 0


def test_loads_see_buffer_and_zero():
    rng = random.Random(44)
    device, memory = Device(seed=44), Memory()
    assert device.load(0x123456) == (0, bytes(64))
    data = random_bytes(rng, 64)
    device.store(0x40, data, 0x00000000FFFF0000)
    memory.store(0x40, data, 0x00000000FFFF0000)
    assert device.load(0x40) == (0, memory.load(0x40)[0])
    assert device.stats["load_hits"] == 0
    device.store(0x40, data)
    assert device.load(0x40) == (0, data)
    assert device.stats["load_hits"] == 1


def test_pin_reset_reads_zero_and_keeps_later_stores():
    rng = random.Random(45)
    device, memory = Device(seed=45), Memory()
    write_line(device, memory, 2, rng)
    memory.acknowledged()
    write_line(device, memory, 4, rng)
    device.advance(50_000)
    device.pin_reset()
    memory.pin_reset()
    write_line(device, memory, 3, rng)
    data = random_bytes(rng, 64)
    device.store(2 << 7, data)
    memory.store(2 << 7, data)
    assert memory.load((2 << 7) + 1) == (bytes(64), pytest.approx(np.ones(64, bool)))
    assert not memory.load(4 << 7)[1].any()
    assert readback_faults(device, memory) == []
    assert device.load((2 << 7) + 1) == (0, bytes(64))
