#!/usr/bin/env python3
"""Testbench case generator."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pocono_ref.device import Timing  # noqa: E402
from pocono_ref.flash import Geometry, entry_location  # noqa: E402
from pocono_ref.stimulus import Case, syntax_errors  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests",
                         "cases")
LINE = 1 << 13
STRIPE_IN_FLIGHT_SEED = 51
CLOSE_BARRIER_SEED = 1
CLOSE_BARRIER_LINES = 120
TRAFFIC_RESET_SEEDS = (1, 2, 3, 4, 5, 6)
HEAVY_RESET_SEEDS = (1, 2, 3, 4, 5, 7, 9, 10, 11, 12, 17, 24)
HEAVY_POOL_BASE = 0x0E980
HEAVY_FIRST_RESET_NS = 1_500_000
HEAVY_STREAM_NS = 3_500_000
EXPOSED_RESET_SEEDS = (1, 2, 3)
EXPOSED_POOL_BASE = 0x105C0
EXPOSED_POOL_SIZE = 113
EXPOSED_SINGLE_SHARE = 0.09
EXPOSED_STREAM_NS = 2_900_000
EXPOSE_LIMIT_US = 2_000
LOG_WRAP_RESET_SEEDS = (1, 2, 3, 4, 5, 6)
LOG_WRAP_POOL_BASE = 0x3C600
LOG_WRAP_POOL_SIZE = 74
LOG_WRAP_LINES = 154
PIN_RULE = ("After a pin reset every address reads zero, and the host resends every request "
            "not acknowledged before it. Bytes stored since the last wait_acks or wait_idle "
            "before the reset are therefore left open until stored again, and are not loaded.")


def line_address(lla, chunk=0):
    return lla * LINE + chunk * 64


def wait_until_ready(case):
    """Return once the device answers a load from the map, which it clears after power-up."""
    case.comment("a load of a never-written chunk is answered once the forward map is clear "
                 "(5.5 ms after power-up), and no line leaves the buffer before then")
    case.load(0xFFFF_0000)
    case.wait_idle()


def write_line(case, lla, chunks=range(128)):
    for chunk in chunks:
        case.store(line_address(lla, chunk))


def smoke(case):
    rng = case.rng
    case.comment("never-written address")
    case.load(0x0000_0000)
    case.comment("store, then loads that hit dirty data")
    case.store(0x0000_1000, bytes(range(64)))
    case.load(0x0000_1000)
    case.store(0x0000_1040, bytes(range(64, 128)), mask=0x0000_0000_FFFF_00FF)
    case.load(0x0000_1040)
    case.store(0x0000_1040, bytes(range(128, 192)), mask=0xFF00_0000_0000_FF00)
    case.load(0x0000_1040)
    case.comment("top of the host window, and a masked rewrite")
    case.store(0xFFFF_FFC0)
    case.load(0xFFFF_FFC0)
    case.store(0x1234_5680)
    case.store(0x1234_5680, mask=rng.getrandbits(64))
    case.load(0x1234_5680)
    case.comment("never-written chunk of a written line")
    case.load(0x0000_1080)
    case.flush()
    case.wait_idle()
    case.comment("the same chunks from flash")
    for addr in (0x0000_1000, 0x0000_1040, 0xFFFF_FFC0, 0x1234_5680, 0x0000_1080):
        case.load(addr)
    case.readback()


def short_mixed(case):
    rng = case.rng
    lines = [0x20, 0x21, 0x5A3, 0x7FFFF]
    hot = [line_address(lla, c) for lla in lines for c in (0, 1, 2, 127)]
    case.skew(3, 2)
    case.skew(6, 1)
    case.drift(100)

    def traffic(count):
        for _ in range(count):
            roll = rng.random()
            addr = rng.choice(hot) if rng.random() < 0.6 else \
                line_address(rng.choice(lines), rng.randrange(128))
            if roll < 0.45:
                case.store(addr)
            elif roll < 0.65:
                case.store(addr, mask=rng.getrandbits(64))
            elif roll < 0.9:
                case.load(addr)
            else:
                case.idle(rng.choice([1, 7, 50, 400]))

    traffic(25)
    case.comment("bad and lost frames, each followed by a request to a hot chunk")
    case.crc_error()
    case.store(hot[0])
    case.drop()
    case.load(hot[0])
    case.crc_error()
    case.store(hot[1], mask=0x00FF_00FF_00FF_00FF)
    case.drop()
    case.store(hot[1])
    traffic(20)
    case.drift(-100)
    for domain, follow in (("link", "store"), ("flash", "load"), ("sdram", "store"),
                           ("usb", "load"), ("core_reg", "store")):
        case.comment(f"reset of the {domain} domain in mid-traffic, then a request at once")
        traffic(12)
        case.reset(domain)
        if follow == "store":
            case.store(hot[2])
        else:
            case.load(hot[2])
        traffic(12)
    case.flush()
    traffic(15)
    case.wait_idle()
    case.readback()


def dr01_clock_loss(case):
    hot = [line_address(0x300, c) for c in range(4)]
    case.comment("rewrites of the same chunks bracket every clock stop, so a store applied "
                 "twice or lost shows")
    for gap, phase in ((200, 1), (50_000, 2), (3_000, 3), (120, 0)):
        for addr in hot:
            case.store(addr)
        case.load(hot[0])
        case.clock_stop(gap, phase)
        for addr in hot:
            case.store(addr, mask=case.rng.getrandbits(64))
        case.load(hot[1])
        write_line(case, 0x301 + phase, range(8))
    case.wait_acks()
    case.readback()


def dr05_burst_rate(case):
    case.comment("1408 back-to-back full stores from the middle of one line on, so the rate "
                 "can be measured over stores 256 to 1280")
    write_line(case, 0x400, range(32, 128))
    for lla in range(0x401, 0x40B):
        write_line(case, lla)
    write_line(case, 0x40B, range(32))
    case.wait_acks()
    case.comment("every eighth chunk, the first and the last, instead of a full read-back")
    stored = case.memory.stored_chunks()
    for chunk in sorted(set(stored[::8]) | {stored[0], stored[-1]}):
        case.load(chunk << 6)


def open_stripe_setup(case, failing_line):
    """A complete first line and two Open lines that keep its stripe open."""
    case.comment("the model places the first line of the first stripe on die 1, block 0, "
                 "page 0 (group 0, parity on channel 0)")
    write_line(case, failing_line)
    for lla in (failing_line + 1, failing_line + 2):
        write_line(case, lla, (0, 5))
    case.comment("wait for the transfer and the program, with two Open lines in the stripe")
    case.idle(60_000)


def dr06_prog_fail_open_stripe(case):
    case.prog_fail(1, 0, 0)
    open_stripe_setup(case, 0x500)
    case.comment("loads of the failed line, rebuilt from the accumulator and the Open lines")
    for chunk in (0, 1, 64, 127):
        case.load(line_address(0x500, chunk))
    write_line(case, 0x501, range(6, 12))
    case.wait_idle()
    case.readback()


def open_stripe_read(case, lla):
    """Stop unless a load of lla now misses the buffer and reads a line of an open stripe."""
    device = case.device
    if lla in device.open_slot or lla in device.older:
        raise ValueError(f"{case.name}: LLA {lla:#x} is still in the buffer")
    location = entry_location(device.forward[lla])
    stripe = device.positions.get(location.position)
    if stripe is None or stripe.sealed or stripe.acc is None:
        raise ValueError(f"{case.name}: the stripe of LLA {lla:#x} is no longer open")


def dr06_uncorrectable_open_stripe(case):
    failing = 0x510
    wait_until_ready(case)
    case.comment("wait 6 ms more for the first erases of both groups, which hold every "
                 "program after power-up")
    case.idle(750_000)
    case.comment("the model places the first line of the first stripe on die 1, block 0, "
                 "page 0 (group 0, parity on channel 0)")
    write_line(case, failing)
    for lla in (failing + 1, failing + 2):
        write_line(case, lla, (0, 5))
    case.comment("wait until every store is in the buffer, then for the transfer of the "
                 "complete line, while two Open lines keep its stripe open")
    case.wait_acks()
    case.idle(60_000)

    # each read is armed alone and given time to happen, because a second bit_errors line
    # on the same die replaces the first; stores to the Open lines hold off the flush interval
    case.comment("a sector read with 16 bit errors, corrected")
    case.store(line_address(failing + 1, 1))
    open_stripe_read(case, failing)
    case.bit_errors(1, 16)
    case.load(line_address(failing, 3))
    case.idle(25_000)
    case.comment("a sector read with 17 bit errors, rebuilt from the accumulator and the "
                 "Open lines while the stripe is open")
    case.store(line_address(failing + 2, 1))
    open_stripe_read(case, failing)
    uncorrectable = case.device.stats["sectors_uncorrectable"]
    case.bit_errors(1, 17)
    case.load(line_address(failing, 70))
    if case.device.stats["sectors_uncorrectable"] != uncorrectable + 1:
        raise ValueError(f"{case.name}: the model read no uncorrectable sector")
    case.idle(25_000)
    case.load(line_address(failing, 71))
    write_line(case, failing + 2, range(6, 12))
    case.wait_idle()
    case.readback()


def dr06_flash_reset_during_program(case):
    write_line(case, 0x520)
    write_line(case, 0x521, range(10))
    write_line(case, 0x522, range(10))
    case.comment("flash reset while the first line transfers")
    case.idle(8_000)
    case.reset("flash")
    case.load(line_address(0x520, 1))
    case.comment("flash reset while the same line programs in the die")
    case.idle(30_000)
    case.reset("flash")
    case.load(line_address(0x520, 2))
    write_line(case, 0x523, range(10))
    case.wait_idle()
    case.readback()


def dr06_flash_reset_during_erase(case):
    case.comment("dies of 8 blocks of 4 pages, so each group takes a new row and erases "
                 "another every four of its stripes")
    case.comment("a flash reset 1 ms after power-up, while the first rows are erased")
    case.idle(110_000)
    case.reset("flash")
    wait_until_ready(case)
    lla = 0x1500
    for round_number in range(2):
        case.comment(f"round {round_number}: four chunks of each of 28 lines, and once they "
                     "are programmed a flash reset while the row they opened may still be "
                     "erased. A reset in a program's data input would leave the die in data "
                     "input.")
        for _ in range(28):
            write_line(case, lla, range(0, 128, 32))
            lla += 1
        case.wait_idle()
        case.reset("flash")
    case.comment("traffic after the resets: partial lines and rewrites of earlier lines")
    for index in range(14):
        write_line(case, lla + index, range(5, 128, 40))
        write_line(case, 0x1500 + 5 * index, range(3))
    case.load(line_address(0x1505, 1))
    case.wait_idle()
    case.readback()


def dr07_rewrite_closed_incomplete(case):
    rng = case.rng
    case.comment("a complete line closes while its stripe has one member, and is rewritten")
    write_line(case, 0x600)
    for chunk in range(0, 128, 4):
        case.store(line_address(0x600, chunk), mask=rng.getrandbits(64))
    for chunk in (0, 4, 5, 124):
        case.load(line_address(0x600, chunk))
    write_line(case, 0x601, range(12))
    write_line(case, 0x602, range(12))
    case.load(line_address(0x600, 8))
    case.wait_idle()
    case.readback()


def dr08_stream_mid_line(case):
    case.comment("a stream that starts in the middle of a line and stops in the middle of one")
    write_line(case, 0x700, range(110, 128))
    write_line(case, 0x701)
    write_line(case, 0x702, range(34))
    case.comment("idle past the idle interval, so the partial lines close without a flush")
    case.idle(10_000)
    case.load(line_address(0x700, 110))
    case.load(line_address(0x702, 0))
    case.wait_idle()
    case.readback()


def dr09_core_reset_register(case):
    rng = case.rng
    for lla in (0x800, 0x801):
        write_line(case, lla, range(20))
    case.load(line_address(0x800, 3))
    for chunk in range(20, 40):
        case.store(line_address(0x801, chunk), mask=rng.getrandbits(64))
    case.reset("core_reg")
    case.comment("a store in the first cycle after the reset")
    case.store(line_address(0x800, 3))
    case.load(line_address(0x800, 3))
    write_line(case, 0x802, range(10))
    case.wait_idle()
    case.readback()


def dr09_core_reset_register_rows(case):
    rng = case.rng
    groups = case.device.groups

    # each flush follows the acknowledgement of its seven lines, because a flush register
    # write can overtake stores still in the ingress bridge
    def stripes(first, count, chunks):
        for lla in range(first, first + 7 * count):
            write_line(case, lla, chunks)
            if (lla - first) % 7 == 6:
                case.wait_acks()
                case.flush()

    case.comment("dies of 8 blocks of 4 pages: a row holds four stripes of each group, and "
                 "group 1 starts at page 2")
    case.comment("before the reset: four stripes on rows of both groups, programmed")
    stripes(0x1300, 4, (0, 37, 64, 127))
    for lla in range(0x1300, 0x131C, 5):
        case.store(line_address(lla, 37), mask=rng.getrandbits(64))
    case.wait_idle()
    rows_before = [group.block for group in groups]

    case.comment("stores in flight at the reset, some over programmed chunks")
    write_line(case, 0x1320, range(3))
    write_line(case, 0x1321, range(3))
    for lla in (0x1301, 0x1309, 0x1311):
        case.store(line_address(lla, 64), mask=rng.getrandbits(64))
    case.reset("core_reg")
    case.comment("a store in the first cycle after the reset, and a load of it")
    case.store(line_address(0x1302, 0))
    case.load(line_address(0x1302, 0))

    case.comment("after the reset: six more stripes, so both groups take and erase new rows")
    stripes(0x1330, 6, (1, 100))
    for lla in (0x1303, 0x1310, 0x131B):
        case.store(line_address(lla, 127), mask=rng.getrandbits(64))
    case.load(line_address(0x1303, 127))
    case.flush()
    for group, before in zip(groups, rows_before):
        if group.block == before:
            raise ValueError(f"{case.name}: group {group.index} took no new row after the reset")
    case.comment("wait longer than an erase (2 ms), then read everything back")
    case.idle(300_000)
    case.wait_idle()
    case.readback()


def dr09_core_reset_pin(case):
    case.comment(PIN_RULE, expected=True)
    case.comment("phase A: stores that are acknowledged before the reset")
    write_line(case, 0x900, range(16))
    case.load(line_address(0x900, 2))
    case.wait_idle()
    case.comment("phase B: stores in flight at the reset")
    write_line(case, 0x901, range(16))
    case.reset("pin")
    case.comment("a load at once after the reset: phase A data is gone")
    case.load(line_address(0x900, 2))
    case.comment("phase C: new stores, some over phase A and phase B chunks")
    write_line(case, 0x902, range(16))
    write_line(case, 0x901, range(0, 16, 2))
    write_line(case, 0x900, range(8, 12))
    case.load(line_address(0x901, 4))
    case.load(line_address(0x777, 0))
    case.wait_idle()
    case.readback()


def full_store_stream(case, first, last, step):
    """Full stores of chunks first to last - 1, then loads of every step-th chunk."""
    case.comment("each word of a chunk is its byte address plus its word number")
    for chunk in range(first, last):
        address = chunk << 6
        data = b"".join(((address + word) & 0xFFFF_FFFF).to_bytes(4, "little")
                        for word in range(16))
        case.store(address, data)
    case.comment("the stream ends at the first wait_acks")
    case.wait_acks()
    case.comment(f"every {step}th chunk, the first and the last, instead of a full read-back")
    for chunk in sorted(set(range(first, last, step)) | {first, last - 1}):
        case.load(chunk << 6)


def rate_sustained(case):
    first, last = 0x1400 * 128 + 64, 0x1480 * 128 + 32
    wait_until_ready(case)
    case.comment("16,352 back-to-back full stores from the middle of one line to the middle "
                 "of another, 1 MB, so the program rate can be measured with the buffer full")
    full_store_stream(case, first, last, 64)


def rate_block_boundary(case):
    # A group's dies erase the row after next when they leave their first row. Group 1 starts
    # at page 32, so it leaves row 0 after 32 of its stripes and group 0 after 64. 1,024
    # lines (146 stripes of seven data lines) take both groups past that point.
    first = 0x1800 * 128 + 64
    last = first + 1024 * 128
    wait_until_ready(case)
    case.comment("131,072 back-to-back full stores, 8 MB from the middle of a line, so that "
                 "both groups cross a block boundary and erase while the buffer is full")
    full_store_stream(case, first, last, 128)


def dr10_log_wrap(case):
    rng = case.rng
    hot = [0xA00 + i for i in range(4)]
    cold = 0xB00
    case.comment("small dies, so the log wraps: hot lines are rewritten and cold lines "
                 "stay live until reclaim copies them forward")
    for rounds in range(110):
        for lla in hot:
            case.store(line_address(lla, rng.randrange(16)))
        if rounds % 3 == 0:
            case.store(line_address(cold, rng.randrange(128)))
            cold += 1
        if rounds % 16 == 15:
            case.load(line_address(rng.choice(hot), 0))
        case.flush()
        case.idle(rng.choice([100, 1_000, 5_000]))
    case.wait_idle()
    case.readback()


def rate_log_wrap(case):
    # A group's eight rows of four pages hold 32 stripes. The 1,248 lines of the stream
    # take about 180 stripes, so every row of both groups is erased at least twice. The
    # working set of 96 lines leaves the four erased rows a group keeps before it reclaims.
    first, lines, passes = 0x2000, 96, 13
    wait_until_ready(case)
    case.comment(f"{passes} passes of back-to-back full stores over the {lines} lines from "
                 f"{first:#x}, so the log of the small dies wraps at least twice")
    for rewrite in range(passes):
        for chunk in range(first * 128, (first + lines) * 128):
            address = chunk << 6
            data = b"".join(((address + word + rewrite) & 0xFFFF_FFFF).to_bytes(4, "little")
                            for word in range(16))
            case.store(address, data)
    case.comment("the stream ends at the first wait_acks")
    case.wait_acks()
    case.comment("the first and the last chunk of every line of the working set")
    for lla in range(first, first + lines):
        case.load(line_address(lla, 0))
        case.load(line_address(lla, 127))


def dr11_link_reset_ingress(case):
    hot = [line_address(0xC00, c) for c in range(6)]
    case.comment("a back-to-back burst fills the ingress bridge, then the link is reset")
    for rounds in range(3):
        for addr in hot:
            case.store(addr)
        case.load(hot[0])
        write_line(case, 0xC01 + rounds, range(12))
        case.load(hot[1])
        case.reset("link")
        case.store(hot[0])
        case.load(hot[0])
    case.wait_acks()
    case.readback()


def dr11_burst_no_replay(case):
    case.comment("a full-rate burst of stores and loads with no error: no replay request")
    for chunk in range(128):
        case.store(line_address(0xC10, chunk))
        if chunk % 16 == 15:
            case.load(line_address(0xC10, chunk - 3))
    write_line(case, 0xC11, range(40))
    case.wait_acks()
    case.readback()


def rv01_late_prog_fail(case):
    rng = case.rng
    case.prog_fail(1, 0, 0)
    case.comment("version 1 closes complete, version 2 opens while version 1 programs and fails")
    write_line(case, 0xD00)
    case.idle(2_500)
    for chunk in range(0, 128, 2):
        case.store(line_address(0xD00, chunk))
    for chunk in range(1, 40, 2):
        case.store(line_address(0xD00, chunk), mask=rng.getrandbits(64))
    case.load(line_address(0xD00, 1))
    write_line(case, 0xD01, range(4))
    case.idle(60_000)
    for chunk in (0, 1, 41, 127):
        case.load(line_address(0xD00, chunk))
    case.wait_idle()
    case.readback()


def rv02_interleaved_streams(case):
    case.comment("two sequential streams interleaved store by store")
    for chunk in range(96):
        case.store(line_address(0xE00, chunk + 64))
        case.store(line_address(0xE80, chunk))
    case.wait_acks()
    case.readback()


def rv03_lines_per_die_2(case):
    rng = case.rng
    llas = [0xF00 + i for i in range(20)]
    for lla in llas:
        write_line(case, lla, range(rng.randrange(2, 6)))
    write_line(case, llas[0], range(40))
    case.flush()
    for lla in llas[::3]:
        case.store(line_address(lla, 1), mask=rng.getrandbits(64))
        case.load(line_address(lla, 1))
    write_line(case, llas[1], range(30))
    case.wait_idle()
    case.readback()


def rv04_word_slip_retrain(case):
    rng = case.rng
    hot = [line_address(0x1000, c) for c in range(4)]
    for addr in hot:
        case.store(addr)
    case.comment("one lost clock cycle slips the word boundary, so frames fail until retrain")
    case.clock_slip()
    for rounds in range(3):
        for addr in hot:
            case.store(addr, mask=rng.getrandbits(64))
        case.load(hot[rounds])
    write_line(case, 0x1001, range(16))
    case.clock_slip()
    case.store(hot[3])
    case.load(hot[3])
    case.wait_acks()
    case.readback()


def rv05_parity_prog_fail(case):
    case.comment("seven partial lines and a flush give a stripe whose parity is on die 0, "
                 "block 0, page 0, which fails program")
    case.prog_fail(0, 0, 0)
    for lla in range(0x1100, 0x1107):
        write_line(case, lla, range(3))
    case.flush()
    case.idle(60_000)
    case.load(line_address(0x1100, 1))
    case.comment("rewrites while the live lines are copied forward")
    write_line(case, 0x1102, range(2, 5))
    case.idle(60_000)
    case.load(line_address(0x1103, 0))
    case.wait_idle()
    case.readback()


def bch_error_counts(case):
    case.comment("two complete lines in a padded stripe: die 1 and die 2, block 0, page 0, "
                 "with parity on die 0")
    write_line(case, 0x1200)
    write_line(case, 0x1201)
    case.flush()
    case.wait_idle()
    case.comment("one load a sector read, each after 1 to 16 bit errors (corrected), then 17 "
                 "(rebuilt from the stripe's flash parity)")
    for count in range(1, 18):
        chunk = (count * 17) % 128
        case.bit_errors(1, count)
        case.load(line_address(0x1200, chunk))
        case.wait_idle()
    case.comment("the second line's channel: 16 and 17 bit errors, and a clean read")
    for count in (16, 17):
        case.bit_errors(2, count)
        case.load(line_address(0x1201, 127 - count))
        case.wait_idle()
    case.load(line_address(0x1201, 5))
    case.readback()


def link_lost_last_request(case):
    case.comment("a burst whose last store is lost on the wire with nothing behind it, so only "
                 "the host's time-out recovers it")
    write_line(case, 0xC20, range(100))
    case.drop()
    case.store(line_address(0xC20, 100))
    case.wait_acks()
    case.comment("a lost last load, with the stores before it still unacknowledged")
    write_line(case, 0xC21, range(8))
    case.drop()
    case.load(line_address(0xC20, 100))
    case.wait_acks()
    case.readback()


def link_response_interval(case):
    # own seed, so that the case stays the same wherever it stands in the list
    rng = case.rng = random.Random(0xC40)
    lines = (0xC40, 0xC41, 0xC42, 0xC43)
    whole = [line_address(lla, chunk) for lla in lines for chunk in range(0, 128, 8)]
    case.comment("full stores of every eighth chunk of four lines, so that the loads below are "
                 "answered from the buffer, which keeps the lines until the map is clear")
    for addr in whole:
        case.store(addr)
    case.wait_acks()
    case.comment("rounds of a few stores and masked stores, a burst of 1 to 12 loads of those "
                 "chunks and an idle gap of up to 800 words, so that the load responses fall "
                 "at every point of the control interval")
    for _ in range(120):
        for _ in range(rng.randint(0, 4)):
            addr = line_address(rng.choice(lines), rng.randrange(128))
            if rng.random() < 0.5:
                case.store(addr)
            else:
                case.store(addr, mask=rng.getrandbits(64))
        for _ in range(rng.randint(1, 12)):
            case.load(rng.choice(whole))
        case.idle(rng.randrange(800))

    # A response that becomes ready on an idle link, just as the control interval runs out,
    # meets the choice of the next frame with a second response close behind it. Two loads
    # on two dies are answered about a page read after they are sent, and a store at a
    # random time in between restarts the interval, so that the responses fall at a random
    # point of it.
    case.comment("the four lines programmed to four dies, then rounds of two loads of two of "
                 "them, a store after 0 to 4,999 idle words and 6,000 idle words for the "
                 "responses")
    case.wait_idle()
    for _ in range(48):
        first, second = rng.sample(lines, 2)
        case.load(line_address(first, 8 * rng.randrange(16)))
        case.load(line_address(second, 8 * rng.randrange(16)))
        case.idle(rng.randrange(5_000))
        case.store(line_address(0xC44, rng.randrange(128)))
        case.idle(6_000)
    case.wait_acks()
    case.comment("an idle link, on which only the control interval sends frames")
    case.idle(2_000)


def data_lines_count(case):
    # own seed, so that the case stays the same wherever it stands in the list
    rng = case.rng = random.Random(0x1B00)
    wait_until_ready(case)
    case.comment("wait 6 ms more for the first erases of both groups")
    case.idle(750_000)

    # Loads are few, so that a load waiting for a page read seldom holds up the stream
    # behind it until its tag is free again
    case.comment("96 lines back to back, faster than the dies program, each stored in full in "
                 "random chunk order with masked rewrites and loads of it and of earlier lines "
                 "among the stores, so that both dies of every channel keep programming")
    lines = list(range(0x1B00, 0x1B60))
    for index, lla in enumerate(lines):
        order = rng.sample(range(128), 128)
        for count, chunk in enumerate(order):
            case.store(line_address(lla, chunk))
            roll = rng.random()
            if roll < 0.05:
                case.store(line_address(lla, rng.choice(order[:count + 1])),
                           mask=rng.getrandbits(64))
            elif roll < 0.08:
                case.load(line_address(lla, rng.choice(order[:count + 1])))
            elif roll < 0.09 and index > 0:
                case.load(line_address(rng.choice(lines[:index]), rng.randrange(128)))
    case.wait_idle()

def next_stripe_position(case):
    """Group, block and page of the model's next stripe, which the design also takes.

    With the buffer idle, both designs give a new stripe to the group not used
    last, at its next row position.
    """
    group = case.device._pick_group()
    if group is None or group.block is None:
        raise ValueError(f"{case.name}: the model has no row position ready")
    return group.index, group.block, group.next_page


def rv05_parity_fail_rebuild(case):
    wait_until_ready(case)
    case.comment("wait 6 ms more for the first erases of both groups")
    case.idle(750_000)
    for round_index in range(7):
        group, block, page = next_stripe_position(case)
        parity_die = 8 * group + page % 8
        case.comment(f"seven partial lines and a flush give a stripe at group {group}, block "
                     f"{block}, page {page}, whose parity line on die {parity_die} fails program")
        case.prog_fail(parity_die, block, page)
        llas = [0x1300 + 8 * round_index + k for k in range(7)]
        if round_index == 2:
            channel = 0 if page % 8 != 0 else 1
            member_die = 8 * group + channel
            case.comment(f"the first data member (die {member_die}, LLA {llas[0]:#x}) reads "
                         f"its next sector with 17 bit errors, so the fill of its copy meets an "
                         f"uncorrectable sector while the failed stripe is copied forward")
            case.bit_errors(member_die, 17)
        for lla in llas:
            write_line(case, lla, range(3))
        case.comment("every line in the buffer before the flush, which would otherwise seal the "
                     "stripe ahead of the last lines")
        case.wait_acks()
        case.flush()
        case.wait_idle()
        if round_index == 2:
            case.comment("a partial store to that member and its fill")
            case.store(line_address(llas[0], 40))
            case.wait_acks()
            case.flush()
            case.wait_idle()
    case.readback()


def stripes_sealed_walk(case):
    wait_until_ready(case)
    case.comment("wait 6 ms more for the first erases of both groups")
    case.idle(750_000)
    for round_index in range(2):
        group, block, page = next_stripe_position(case)
        parity_die = 8 * group + page % 8
        case.comment(f"five stripes of one partial line each, each sealed with six pad lines by "
                     f"its own flush. The parity line of the first, at group {group}, block "
                     f"{block}, page {page} on die {parity_die}, fails program while the other "
                     f"four still hold their accumulators, so no stripe that stores fill can "
                     f"open and the walk places its copy in a walk stripe, which it seals with "
                     f"six pad lines.")
        case.prog_fail(parity_die, block, page)
        for lla in range(0x1700 + 8 * round_index, 0x1700 + 8 * round_index + 5):
            write_line(case, lla, range(2))
            case.wait_acks()
            case.flush()
        case.wait_idle()
    case.readback()


def dr06_fill_uncorrectable(case):
    wait_until_ready(case)
    case.comment("wait 6 ms more for the first erases of both groups")
    case.idle(750_000)
    case.comment("the model places the first line of the first stripe on die 1, block 0, "
                 "page 0 (group 0, parity on channel 0), padded by the flush")
    write_line(case, 0x1400)
    case.wait_acks()
    case.flush()
    case.wait_idle()
    case.comment("a partial store to the line, whose fill reads its first sector with 17 bit "
                 "errors and must rebuild it from the stripe")
    case.bit_errors(1, 17)
    case.store(line_address(0x1400, 5))
    case.store(line_address(0x1400, 70), mask=case.rng.getrandbits(64))
    case.wait_acks()
    case.flush()
    case.wait_idle()
    case.readback()


def dr04_loads_during_erase(case):
    rng = case.rng
    groups = case.device.groups
    chunks = (0, 41, 86, 127)

    def stripe(first, targets, loads):
        for lla in range(first, first + 7):
            write_line(case, lla, chunks)
            for _ in range(loads):
                case.load(line_address(rng.choice(targets), rng.choice(chunks)))
        case.wait_acks()
        case.flush()

    wait_until_ready(case)
    case.comment("dies of 16 blocks of 4 pages: a row holds four stripes of each group, "
                 "group 1 starts at page 2, and the stream never needs reclaim")
    case.comment("two stripes of lines on flash, which the loads below read")
    targets = range(0x400, 0x40E)
    stripe(0x400, targets, 0)
    stripe(0x407, targets, 0)
    case.wait_idle()
    rows_before = [group.block for group in groups]

    case.comment("14 flushes of seven new lines, four loads of the lines on flash after each "
                 "line, so that loads miss the buffer back to back while both groups cross "
                 "block boundaries and erase")
    reached = list(rows_before)
    for index in range(14):
        stripe(0x500 + 7 * index, targets, 4)
        reached = [max(r, g.block if g.block is not None else r) for r, g in zip(reached, groups)]
    for group, before, after in zip(groups, rows_before, reached):
        if after - before < 3:
            raise ValueError(f"{case.name}: group {group.index} crossed fewer than three "
                             "block boundaries under the loads")
    case.wait_idle()
    case.readback()


def flash_place(case, lla):
    """Location of the flash copy the model maps LLA to, after a wait_idle."""
    entry = case.device.forward.get(lla, 0)
    if not entry >> 31:
        raise ValueError(f"{case.name}: LLA {lla:#x} is not on flash in the model")
    return entry_location(entry)


def dr06_two_members_lost(case):
    wait_until_ready(case)
    case.comment("wait 6 ms more for the first erases of both groups")
    case.idle(750_000)
    case.comment("seven partial lines and a flush make one stripe (group 0, block 0, page 0, "
                 "parity on die 0), closed and programmed")
    llas = range(0x1600, 0x1607)
    for lla in llas:
        write_line(case, lla, (0, 41, 86, 127))
    case.wait_acks()
    case.flush()
    case.wait_idle()
    first, second = flash_place(case, llas[0]), flash_place(case, llas[1])
    if first.position != second.position or first.position in case.device.positions:
        raise ValueError(f"{case.name}: the two lines are not in one closed stripe")

    # a load reads its sector twice and its rebuild reads the other members twice, so each
    # die gets two bit_errors lines a load, which the testbench applies to its reads in turn
    for lla, own_die, other_die in ((llas[0], first.die, second.die),
                                    (llas[1], second.die, first.die)):
        case.comment(f"LLA {lla:#x} (die {own_die}) reads sector 0 twice with 17 bit errors, "
                     f"and both tries of its rebuild read 17 in sector 0 of die {other_die}, so "
                     "its load returns data lost")
        for die in (own_die, own_die, other_die, other_die):
            case.bit_errors(die, 17)
        case.load(line_address(lla, 0), lost=True)
        case.wait_idle()
    case.comment("the same sectors read without errors, then every chunk")
    case.load(line_address(llas[0], 0))
    case.load(line_address(llas[1], 0))
    case.readback()


def dr06_two_fills_rebuild(case):
    wait_until_ready(case)
    case.comment("wait 6 ms more for the first erases of both groups")
    case.idle(750_000)
    case.comment("two stripes of seven partial lines, programmed: dies 1 to 7 of group 0 and "
                 "dies 9 to 15 of group 1")
    llas = list(range(0x1700, 0x170E))
    for first in (0x1700, 0x1707):
        for lla in range(first, first + 7):
            write_line(case, lla, (0, 41, 86, 127))
        case.wait_acks()
        case.flush()
    case.wait_idle()

    # Two failing lines a stripe, each with one bit_errors line on its die: a rebuild that
    # reads the other die before that die's own fill takes its errors and is done once
    # more, and the second try then reads no die with errors left, so every order of reads
    # keeps the data.
    failing = [lla for lla in llas if (lla - 0x1700) % 7 < 2]
    dies = [flash_place(case, lla).die for lla in failing]
    if len(set(dies)) != len(dies):
        raise ValueError(f"{case.name}: two failing lines share a die")
    case.comment("the next sector read of each of dies " + ", ".join(map(str, dies))
                 + " has 17 bit errors, which the fills of their lines meet")
    for die in dies:
        case.bit_errors(die, 17)
    case.comment("a full and a masked store to each of the 14 lines, back to back, and a flush "
                 "that closes them all, so both fill contexts are busy with clean fills while "
                 "fills wait for rebuilds")
    for lla in llas:
        case.store(line_address(lla, 64))
        case.store(line_address(lla, 100), mask=case.rng.getrandbits(64))
    case.wait_acks()
    case.flush()
    case.wait_idle()
    case.readback()


def cr04_flash_reset_cut_read_erase(case):
    rng = case.rng
    groups = case.device.groups
    wait_until_ready(case)
    case.comment("dies of 8 blocks of 4 pages: a row holds four stripes of each group")
    case.comment("eight stripes of partial lines, programmed, so each group fills its first row")
    targets = range(0x1800, 0x1838)
    for first in range(0x1800, 0x1838, 7):
        for lla in range(first, first + 7):
            write_line(case, lla, (0, 41, 86, 127))
        case.wait_acks()
        case.flush()
    case.wait_idle()
    rows_before = [group.block for group in groups]
    case.comment("four more stripes sent back to back, so that both groups take new rows and "
                 "erase, with 32 loads of the lines on flash, whose reads keep the channels "
                 "busy while the erases are issued")
    for first in range(0x1840, 0x185C, 7):
        for lla in range(first, first + 7):
            write_line(case, lla, (0, 64))
        for _ in range(8):
            case.load(line_address(rng.choice(targets), rng.choice((0, 41, 86, 127))))
        case.flush()
    for group, before in zip(groups, rows_before):
        if group.block == before:
            raise ValueError(f"{case.name}: group {group.index} took no new row")
    case.comment("the testbench holds the flash reset, without waiting for the loads to be "
                 "sent, until a read is in data output on a channel that holds a queued erase "
                 "and no program is open")
    case.reset("flash")
    case.wait_idle()
    case.readback()


def cr05_core_reset_long_drain(case):
    wait_until_ready(case)
    lines = range(0x1900, 0x1900 + 102)
    case.comment("one chunk of each of 102 lines, programmed")
    for lla in lines:
        case.store(line_address(lla, 0))
    case.wait_acks()
    case.flush()
    case.wait_idle()
    case.comment("the testbench gives every sector read 16 bit errors until the core reset "
                 "is over")
    case.comment("the whole credit window of 102 as partial stores to the 102 lines on flash, "
                 "so 86 of them wait for fills, then CORE_RESET")
    for lla in lines:
        case.store(line_address(lla, 64))
    case.reset("core_reg")
    case.wait_idle()
    case.readback()


def cr02_first_store_after_pin_reset(case):
    case.comment(PIN_RULE, expected=True)
    wait_until_ready(case)
    case.comment("stores acknowledged before the pin reset, which then read zero")
    write_line(case, 0x1A00, range(8))
    case.wait_acks()
    case.reset("pin")
    case.comment("stores queued at once, so the host sends them as soon as credits return; "
                 "40 partial lines 150 us apart keep the stream going for 6 ms, across the "
                 "first erases of both groups")
    for index in range(40):
        write_line(case, 0x1A10 + index, range(32))
        case.idle(18_000)
    case.wait_acks()
    case.comment("every 16th chunk of the stream and two chunks stored before the reset")
    stored = [chunk for chunk in case.memory.stored_chunks() if chunk >= 0x1A10 * 128]
    for chunk in [0x1A00 * 128, 0x1A00 * 128 + 7] + stored[::16] + [stored[-1]]:
        case.load(chunk << 6)


def own_line(case, rng, lla, chunks=range(128)):
    """Whole-chunk stores whose data comes from the case's own generator, not from its place."""
    for chunk in chunks:
        case.store(line_address(lla, chunk), rng.randbytes(64))


def flash_reset_stripe_in_flight(case):
    rng = random.Random(STRIPE_IN_FLIGHT_SEED)
    members = [0x0C000 + index * 0x53 for index in range(6)]
    wait_until_ready(case)
    case.comment("six complete lines back to back. Each closes as its last chunk arrives, so "
                 "the members of the first stripe enter data input about 20 us apart, and the "
                 "first programs while the later ones still take their data.")
    for lla in members:
        own_line(case, rng, lla)
    case.comment("the testbench holds the flash reset, for at most 5 ms, until a die awaits the "
                 "status of its program while two dies of the same stripe are in data input")
    case.reset("flash")
    case.comment("rewrites and loads of the stripe's lines after the reset")
    for lla in members[:3]:
        own_line(case, rng, lla, sorted(rng.sample(range(128), 4)))
    for lla in members:
        case.load(line_address(lla, rng.randrange(128)))
    case.flush()
    case.wait_idle()
    case.readback()


def log_wrap_close_barrier(case):
    rng = random.Random(CLOSE_BARRIER_SEED)
    working_set = [0x03400 + index * 0x13 for index in range(149)]
    wait_until_ready(case)
    case.comment("dies of 8 blocks of 4 pages: 448 data lines in the two groups, a third of "
                 "them in the working set of 149 LLAs")
    case.comment("each LLA written whole once, in order")
    for lla in working_set:
        own_line(case, rng, lla)
    case.comment(f"{CLOSE_BARRIER_LINES} whole lines of LLAs picked at random from the set, a "
                 "masked store after 30 percent of them and a load after 20 percent, so that "
                 "the log wraps and reclaim copies lines while stores keep landing")
    masked = set()
    for _ in range(CLOSE_BARRIER_LINES):
        own_line(case, rng, rng.choice(working_set))
        if rng.random() < 0.3:
            address = line_address(rng.choice(working_set), rng.randrange(128))
            case.store(address, rng.randbytes(64), mask=rng.getrandbits(64))
            masked.add(address)
        if rng.random() < 0.2:
            case.load(line_address(rng.choice(working_set), rng.randrange(128)))
    case.wait_acks()
    case.flush()
    case.wait_idle()
    case.comment("the first and the last chunk of every line, and every chunk of a masked store")
    for address in sorted({line_address(lla, chunk) for lla in working_set for chunk in (0, 127)}
                          | masked):
        case.load(address)


def flash_reset_traffic(case, seed):
    rng = case.rng = random.Random(seed)
    lines = [0x09000 + k * 0x53 for k in range(10)]
    weights = [5, 5] + [1] * 8
    wait_until_ready(case)

    def traffic(count):
        for _ in range(count):
            address = line_address(rng.choices(lines, weights)[0], rng.randrange(128))
            roll = rng.random()
            if roll < 0.4:
                case.load(address)
            elif roll < 0.7:
                case.store(address)
            else:
                case.store(address, mask=rng.getrandbits(64))

    case.comment("random full stores, masked stores and loads (40 percent) over ten LLAs, the "
                 "first two five times as likely as the others")
    for _ in range(3):
        count = rng.randint(60, 160)
        before = rng.randrange(count + 1)
        traffic(before)
        case.comment("a flush among the requests starts the programs of the Open lines, and the "
                     "requests after it open newer versions of lines in flight")
        case.flush()
        traffic(count - before)
        case.comment("a pause of up to 150 us, then a flash reset once FLASH_READY is set, which "
                     "meets the programs in data input or awaiting their status")
        case.idle(rng.randrange(18_751))
        case.wait_flash_ready()
        case.reset("flash")
    traffic(100)
    case.comment("every store in the buffer, then a flush that must end within 10 ms")
    case.wait_acks()
    case.wait_flush(10_000)
    case.readback()


class LineStream:
    """Whole lines in turn over a pool, with random picks between two lines.

    Stream time is what the requests take on the link at its full rate, the words of a
    frame times 8 ns. It stands for simulated time while the link is the bottleneck.
    """

    def __init__(self, case, rng, pool, single_share):
        self.singles = set()
        self.sent = 0
        self._requests = self._generate(case, rng, pool, single_share)

    def _generate(self, case, rng, pool, single_share):
        while True:
            for lla in pool:
                for chunk in range(128):
                    case.store(line_address(lla, chunk))
                    yield 20
                while True:
                    address = line_address(rng.choice(pool), rng.randrange(128))
                    if rng.random() < 0.1:
                        case.load(address)
                        yield 4
                    elif rng.random() >= single_share:
                        break
                    elif rng.random() < 0.5:
                        case.store(address, mask=rng.getrandbits(64))
                        self.singles.add(address)
                        yield 22
                    else:
                        case.store(address)
                        self.singles.add(address)
                        yield 20

    def step(self):
        self.sent += 8 * next(self._requests)

    def run(self, nanoseconds):
        end = self.sent + nanoseconds
        while self.sent < end:
            self.step()


def flash_reset_heavy(case, seed):
    rng = case.rng = random.Random(seed)
    size = rng.randint(50, 120)
    spacing = rng.randint(1, 7)
    single_share = rng.randint(5, 25) / 100
    pool = [HEAVY_POOL_BASE + spacing * index for index in range(size)]
    stream = LineStream(case, rng, pool, single_share)
    wait_until_ready(case)

    case.comment(f"whole lines in turn over {size} LLAs, {HEAVY_POOL_BASE:#x} + {spacing}k, and "
                 f"between two lines random picks: a load (one in ten), a single-chunk store "
                 f"({single_share:.0%} of the other picks, half of them masked) or the next line")
    stream.run(HEAVY_FIRST_RESET_NS)
    case.comment("a flash reset in mid-stream once FLASH_READY is set, with lines of several "
                 "stripes in data input or awaiting their status")
    case.wait_flash_ready()
    case.reset("flash")

    # Place the next two resets by time, because a reset line waits until the requests before
    # it are sent and the design can take milliseconds to acknowledge again after a reset. The
    # few requests that the credits left can take go first, then an idle of 80 to 400 us.
    for _ in range(2):
        for _ in range(rng.randint(0, 40)):
            stream.step()
        case.comment("a flash reset 80 to 400 us after the last, while the device still holds "
                     "the requests before it and programs the lines the last reset failed")
        case.idle(rng.randint(80, 400) * 125)
        case.wait_flash_ready()
        case.reset("flash")
    stream.run(HEAVY_STREAM_NS - stream.sent)
    case.comment("every store in the buffer, then a flush that must end within 10 ms")
    case.wait_acks()
    case.wait_flush(10_000)

    # Load two chunks a line, because a load from flash takes about 30 us
    case.comment("the first and the last chunk of every line, and every chunk of a single-chunk "
                 "store")
    for address in sorted({line_address(lla, chunk) for lla in pool for chunk in (0, 127)}
                          | stream.singles):
        case.load(address)


def exposed_reset(case):
    case.wait_flash_ready()
    case.wait_exposed(EXPOSE_LIMIT_US)
    case.reset("flash")


def flash_reset_exposed(case, seed):
    rng = case.rng = random.Random(seed)
    pool = [EXPOSED_POOL_BASE + 3 * index for index in range(EXPOSED_POOL_SIZE)]
    stream = LineStream(case, rng, pool, EXPOSED_SINGLE_SHARE)
    case.comment("a load of a never-written chunk, answered once the forward map is clear, and "
                 "six lines of warm-up while it is cleared")
    case.load(0xFFFF_0000)
    for lla in pool[:6]:
        write_line(case, lla)
    case.wait_idle()

    case.comment(f"whole lines in turn over {len(pool)} LLAs, {EXPOSED_POOL_BASE:#x} + 3k, and "
                 f"between two lines random picks: a load (one in ten), a single-chunk store "
                 f"({EXPOSED_SINGLE_SHARE:.0%} of the other picks, half of them masked) or the "
                 f"next line")
    stream.run(rng.randint(1_300, 1_450) * 1_000)
    case.comment("a flash reset once FLASH_READY is set and a page is exposed, a die in the data "
                 "input of a program or programming")
    exposed_reset(case)
    for _ in range(rng.randint(0, 40)):
        stream.step()
    case.comment("a second one 60 to 120 us later, while the device still holds the requests "
                 "before it and programs again the lines the first one cut")
    case.idle(rng.randint(60, 120) * 125)
    exposed_reset(case)
    for _ in range(rng.randint(0, 40)):
        stream.step()
    case.comment("a third one 0.7 to 1 ms later, placed by time as well, so that it can meet the "
                 "device while it still works off the first two")
    case.idle(rng.randint(700, 1_000) * 125)
    exposed_reset(case)
    stream.run(EXPOSED_STREAM_NS - stream.sent)
    case.comment("every store in the buffer, then a flush that must end within 10 ms")
    case.wait_acks()
    case.wait_flush(10_000)
    case.comment("the first and the last chunk of every line, and every chunk of a single-chunk "
                 "store")
    for address in sorted({line_address(lla, chunk) for lla in pool for chunk in (0, 127)}
                          | stream.singles):
        case.load(address)


def flash_reset_log_wrap(case, seed):
    rng = case.rng = random.Random(seed)
    working_set = [LOG_WRAP_POOL_BASE + 3 * index for index in range(LOG_WRAP_POOL_SIZE)]
    masked = set()
    wait_until_ready(case)

    def line(lla):
        write_line(case, lla)
        if rng.random() < 0.3:
            address = line_address(rng.choice(working_set), rng.randrange(128))
            case.store(address, mask=rng.getrandbits(64))
            masked.add(address)
        if rng.random() < 0.2:
            case.load(line_address(rng.choice(working_set), rng.randrange(128)))

    def random_lines(count):
        for _ in range(count):
            line(rng.choice(working_set))

    case.comment(f"dies of 8 blocks of 2 pages: 224 data lines in the two groups, a third of them "
                 f"in the set of {len(working_set)} LLAs, {LOG_WRAP_POOL_BASE:#x} + 3k, each "
                 f"written whole once in order. After every line a masked single-chunk store "
                 f"(30 percent) and a load (20 percent) of random LLAs of the set.")
    for lla in working_set:
        line(lla)
    case.comment(f"{LOG_WRAP_LINES} whole lines of random LLAs of the set, so that the log wraps "
                 f"and reclaim copies lines")
    random_lines(LOG_WRAP_LINES)
    for _ in range(3):
        random_lines(rng.randint(6, 40))
        case.comment("a flash reset once FLASH_READY is set and a page is exposed, a die in the "
                     "data input of a program or programming")
        exposed_reset(case)
    random_lines(rng.randint(20, 40))
    case.comment("every store in the buffer, then a flush that must end within 10 ms")
    case.wait_acks()
    case.wait_flush(10_000)
    case.comment("the first and the last chunk of every LLA, and every chunk of a masked store")
    for address in sorted({line_address(lla, chunk) for lla in working_set for chunk in (0, 127)}
                          | masked):
        case.load(address)


# a case's seed follows its place in this list, so new cases are added at the end
CASES = [
    ("smoke", smoke, "stores, masked stores and loads, a never-written address and "
     "dirty-data hits, then flash", (), ()),
    ("short_mixed", short_mixed, "short frames, idle stalls, CRC errors and drops, lane skew "
     "of 2 bits, drift of 100 ppm each way, and a reset of each domain alone", (), ()),
    ("dr01_clock_loss", dr01_clock_loss, "host clock stops of 120 ns to 50 us with new word "
     "phases around rewrites", (), ()),
    ("dr05_burst_rate", dr05_burst_rate, "full-rate burst of stores", (), ()),
    ("dr06_prog_fail_open_stripe", dr06_prog_fail_open_stripe, "program failure of a data "
     "line of an open stripe, then loads of it", (), ()),
    ("dr06_uncorrectable_open_stripe", dr06_uncorrectable_open_stripe, "corrected and "
     "uncorrectable sectors of a line of an open stripe", (), ()),
    ("dr06_flash_reset_during_program", dr06_flash_reset_during_program, "flash domain resets "
     "during a transfer and during a program", (), ()),
    ("dr07_rewrite_closed_incomplete", dr07_rewrite_closed_incomplete, "rewrite of a closed "
     "line whose stripe is incomplete", (), ()),
    ("dr08_stream_mid_line", dr08_stream_mid_line, "stream that starts and stops mid-line",
     (), ()),
    ("dr09_core_reset_register", dr09_core_reset_register, "sequenced core reset in "
     "mid-traffic", (), ()),
    ("dr09_core_reset_pin", dr09_core_reset_pin, "hard reset from the pin in mid-traffic",
     (), ()),
    ("dr10_log_wrap", dr10_log_wrap, "log wraps on small dies with rewrites and reclaim",
     (("BLOCKS", 8), ("PAGES", 2)), Geometry(blocks=8, pages=2)),
    ("dr11_link_reset_ingress", dr11_link_reset_ingress, "link resets with frames in the "
     "ingress bridge", (), ()),
    ("dr11_burst_no_replay", dr11_burst_no_replay, "error-free full-rate burst", (), ()),
    ("rv01_late_prog_fail", rv01_late_prog_fail, "program failure of version 1 while "
     "version 2 is open", (), ()),
    ("rv02_interleaved_streams", rv02_interleaved_streams, "two interleaved sequential "
     "streams", (), ()),
    ("rv03_lines_per_die_2", rv03_lines_per_die_2, "two line slots per die",
     (("LINES_PER_DIE", 2),), Geometry(lines_per_die=2)),
    ("rv04_word_slip_retrain", rv04_word_slip_retrain, "word slips that force a retrain",
     (), ()),
    ("rv05_parity_prog_fail", rv05_parity_prog_fail, "program failure of a parity line and "
     "its copy-forward", (), ()),
    ("bch_error_counts", bch_error_counts, "sector reads with 1 to 17 bit errors on a "
     "programmed, padded stripe", (), ()),
    ("dr09_core_reset_register_rows", dr09_core_reset_register_rows, "sequenced core reset "
     "with programmed rows in both groups, then new rows", (("BLOCKS", 8), ("PAGES", 4)),
     Geometry(blocks=8, pages=4)),
    ("rate_sustained", rate_sustained, "1 MB of back-to-back full stores for the sustained "
     "program rate", (), ()),
    ("rate_block_boundary", rate_block_boundary, "8 MB of back-to-back full stores across "
     "a block boundary of each group", (), ()),
    ("link_lost_last_request", link_lost_last_request, "last store and last load of a burst "
     "lost on the wire with nothing behind them", (), ()),
    ("rv05_parity_fail_rebuild", rv05_parity_fail_rebuild, "seven parity program failures, "
     "one with an uncorrectable sector in a data member while it is copied forward", (), ()),
    ("dr06_fill_uncorrectable", dr06_fill_uncorrectable, "partial store to a line whose fill "
     "meets an uncorrectable sector of an entry not marked degraded", (), ()),
    ("dr04_loads_during_erase", dr04_loads_during_erase, "loads that miss the buffer back to "
     "back while stores cross block boundaries", (("BLOCKS", 16), ("PAGES", 4)),
     Geometry(blocks=16, pages=4)),
    ("dr06_flash_reset_during_erase", dr06_flash_reset_during_erase, "flash domain resets "
     "while rows are erased, then traffic and a full read-back", (("BLOCKS", 8), ("PAGES", 4)),
     Geometry(blocks=8, pages=4)),
    ("rate_log_wrap", rate_log_wrap, "sequential full stores over a working set that wrap "
     "the log of small dies, tBERS cut with the block", (("BLOCKS", 8), ("PAGES", 4),
     ("T_BERS_NS", 125_000)), Geometry(blocks=8, pages=4)),
    ("dr06_two_members_lost", dr06_two_members_lost, "uncorrectable sectors in two data members "
     "of one closed stripe, whose loads return data lost", (), ()),
    ("dr06_two_fills_rebuild", dr06_two_fills_rebuild, "partial stores to four lines whose fills "
     "meet uncorrectable sectors and two clean lines, all filled at once", (), ()),
    ("cr04_flash_reset_cut_read_erase", cr04_flash_reset_cut_read_erase, "flash reset with a "
     "fill read in data output and erases queued in the channels", (("BLOCKS", 8), ("PAGES", 4)),
     Geometry(blocks=8, pages=4)),
    ("cr05_core_reset_long_drain", cr05_core_reset_long_drain, "register core reset with the "
     "credit window of partial stores to lines on flash, read with bit errors", (), ()),
    ("cr02_first_store_after_pin_reset", cr02_first_store_after_pin_reset, "stores queued at a "
     "pin reset, acknowledged within 100 us of the credits' return", (), ()),
    ("flash_reset_stripe_in_flight", flash_reset_stripe_in_flight, "flash reset while members "
     "of one stripe are in data input and another awaits its program status",
     (("T_R_NS", 5_000), ("T_PROG_NS", 40_000), ("T_BERS_NS", 100_000)), ()),
    ("log_wrap_close_barrier", log_wrap_close_barrier, "whole-line rewrites of a working set of "
     "a third of the small dies' data lines, so that reclaim copies while stores land",
     (("BLOCKS", 8), ("PAGES", 4), ("T_R_NS", 5_000), ("T_PROG_NS", 40_000),
      ("T_BERS_NS", 100_000)), Geometry(blocks=8, pages=4)),
]


# Cases too large to commit. tb/run_cases.sh writes them into the build folder
# before it runs them, so they always follow the model of the checkout.
BUILT_CASES = ("rate_sustained", "rate_block_boundary", "rate_log_wrap",
               "log_wrap_close_barrier", "data_lines_count")

# die timing parameters and the model's fields for them
DIE_TIMINGS = {"T_R_NS": "read_ns", "T_PROG_NS": "program_ns", "T_BERS_NS": "erase_ns"}

CASES += [
    ("link_response_interval", link_response_interval, "load responses from the buffer at "
     "random spacing, which meet the device's control interval", (), ()),
    ("data_lines_count", data_lines_count, "96 lines stored back to back among masked stores and "
     "loads, then the line counters against the programs of the dies", (), ()),
]

CASES += [
    (f"flash_reset_traffic_seed{seed}",
     lambda case, seed=seed: flash_reset_traffic(case, seed),
     f"random stores and loads over ten lines with three flash resets in mid-traffic, a "
     f"bounded flush and a full read-back, seed {seed}",
     (("T_R_NS", 5_000), ("T_PROG_NS", 40_000), ("T_BERS_NS", 100_000)), ())
    for seed in TRAFFIC_RESET_SEEDS
]


CASES += [
    (f"flash_reset_heavy_seed{seed}",
     lambda case, seed=seed: flash_reset_heavy(case, seed),
     f"whole lines in turn over a pool of 50 to 120 LLAs with single-chunk stores and loads "
     f"between them, three flash resets in mid-stream, a bounded flush and loads of every line, "
     f"seed {seed}",
     (("T_R_NS", 5_000), ("T_PROG_NS", 40_000), ("T_BERS_NS", 100_000)), ())
    for seed in HEAVY_RESET_SEEDS
]
BUILT_CASES += tuple(f"flash_reset_heavy_seed{seed}" for seed in HEAVY_RESET_SEEDS)

CASES += [
    ("stripes_sealed_walk", stripes_sealed_walk, "a parity program failure while five stripes "
     "hold their accumulators, twice, so that a walk stripe is sealed with pad lines", (), ()),
]

CASES += [
    (f"flash_reset_exposed_seed{seed}",
     lambda case, seed=seed: flash_reset_exposed(case, seed),
     f"whole lines in turn over 113 LLAs with single-chunk stores and loads between them, three "
     f"flash resets each at an exposed page, a bounded flush and loads of every line, seed {seed}",
     (("T_R_NS", 5_000), ("T_PROG_NS", 40_000), ("T_BERS_NS", 100_000)), ())
    for seed in EXPOSED_RESET_SEEDS
]
BUILT_CASES += tuple(f"flash_reset_exposed_seed{seed}" for seed in EXPOSED_RESET_SEEDS)

CASES += [
    (f"flash_reset_log_wrap_seed{seed}",
     lambda case, seed=seed: flash_reset_log_wrap(case, seed),
     f"whole lines over a third of the data lines of dies of 8 blocks of 2 pages until the log "
     f"wraps and reclaim copies, three flash resets each at an exposed page, a bounded flush and "
     f"loads of every LLA, seed {seed}",
     (("BLOCKS", 8), ("PAGES", 2), ("T_R_NS", 5_000), ("T_PROG_NS", 40_000),
      ("T_BERS_NS", 100_000)), Geometry(blocks=8, pages=2))
    for seed in LOG_WRAP_RESET_SEEDS
]
BUILT_CASES += tuple(f"flash_reset_log_wrap_seed{seed}" for seed in LOG_WRAP_RESET_SEEDS)


def build(name):
    for index, (case_name, function, description, params, geometry) in enumerate(CASES):
        if case_name == name:
            timing = Timing(**{DIE_TIMINGS[key]: value for key, value in params
                               if key in DIE_TIMINGS})
            case = Case(name, description, random.Random(1000 + index),
                        geometry or Geometry(), params, timing)
            function(case)
            summary = case.finish()
            stim, exp = case.texts()
            errors = syntax_errors(stim, exp)
            if errors:
                raise ValueError(f"{name}: {errors[:3]}")
            return stim, exp, summary
    raise KeyError(name)


def main(all_names=None, build_case=None):
    """Write or check the cases; the register case generator reuses this with its own builder."""
    all_names = all_names or [name for name, *_ in CASES]
    build_case = build_case or build
    parser = argparse.ArgumentParser(description="write tests/cases/NAME.stim and NAME.exp")
    parser.add_argument("names", nargs="*", help="cases to write (all when none)")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder instead of writing")
    parser.add_argument("--list-built", action="store_true",
                        help="print the cases that are written at run time, not committed")
    args = parser.parse_args()
    if args.list_built:
        print("\n".join(name for name in BUILT_CASES if name in all_names))
        return 0
    committed = os.path.realpath(args.out) == os.path.realpath(CASES_DIR)
    names = args.names or [name for name in all_names
                           if not (committed and name in BUILT_CASES)]
    for name in names:
        if committed and name in BUILT_CASES:
            print(f"{name}: not committed, give --out (tb/run_cases.sh writes it into its build folder)")
            return 2
    differ = 0
    for name in names:
        stim, exp, summary = build_case(name)
        print(summary, flush=True)
        for suffix, text in ((".stim", stim), (".exp", exp)):
            path = os.path.join(args.out, name + suffix)
            if args.check:
                old = open(path).read() if os.path.exists(path) else None
                if old != text:
                    print(f"  {path} differs from the generator's output")
                    differ += 1
            else:
                os.makedirs(args.out, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
    if args.check:
        print(f"{len(names) - differ} passed, {differ} failed")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
