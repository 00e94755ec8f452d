"""Beaulor-MXE model self-test."""

import sys

from model import arith
from model.engine import OP_LOAD, OP_MAC, OP_MAC_STORE, OP_STORE, Engine, encode, id_value

failures = 0


def check(name, seen, expected):
    global failures
    if seen != expected:
        failures += 1
        print(f"FAIL {name}: expected {expected}, seen {seen}")


# rounding at exact halves, both signs
def test_round():
    print("rounding")
    check("round 5 >> 1", arith.round_half_up(5, 1), 3)
    check("round -5 >> 1", arith.round_half_up(-5, 1), -2)
    check("round -6 >> 2", arith.round_half_up(-6, 2), -1)
    check("round 6 >> 2", arith.round_half_up(6, 2), 2)
    check("round 0x7fff >> 15", arith.round_half_up(0x7FFF, 15), 1)
    check("round -0x4000 >> 15", arith.round_half_up(-0x4000, 15), 0)
    check("round -0x4001 >> 15", arith.round_half_up(-0x4001, 15), -1)
    check("round 123 >> 0", arith.round_half_up(123, 0), 123)
    for shift in range(16):
        for value in (-(1 << 30), -12345, -1, 0, 1, 99999, 1 << 30):
            expected = (value * 2 + (1 << shift)) // (1 << (shift + 1)) if shift else value
            check(f"round {value} >> {shift}", arith.round_half_up(value, shift), expected)


# clamping at both ends
def test_saturate():
    print("saturation")
    check("sat max", arith.saturate((1 << 31) - 1), ((1 << 31) - 1, False))
    check("sat max + 1", arith.saturate(1 << 31), ((1 << 31) - 1, True))
    check("sat min", arith.saturate(-(1 << 31)), (-(1 << 31), False))
    check("sat min - 1", arith.saturate(-(1 << 31) - 1), (-(1 << 31), True))


# real and complex outer products
def test_mac():
    print("mac")
    row = [-32768, 32767, 3, -3, 0, 1, -1, 2]
    col = ([-32768] * 4 + [1, -1, 7, 9] + [3] * arith.COLS)[:arith.COLS]
    zeros = [[0] * arith.COLS for _ in range(arith.ROWS)]
    tile, hit = arith.mac_real(zeros, row, col, 0, 1)
    check("real (0,0)", tile[0][0], 1 << 30)
    check("real (1,4)", tile[1][4], 32767)
    check("real flag", hit, False)
    tile, hit = arith.mac_real(tile, row, col, 0, 0)
    tile, hit = arith.mac_real(tile, row, col, 0, 0)
    check("real saturates up", tile[0][0], (1 << 31) - 1)
    check("real flag set", hit, True)
    tile, hit = arith.mac_real(tile, row, col, 1, 1)
    check("real zero shift 1 (3,5)", tile[3][5], 2)
    check("real zero shift 1 (2,5)", tile[2][5], -1)
    pair_row = [-32768, -32768] + [0] * 6
    pair_col = [-32768, -32768] + [0] * (arith.COLS - 2)
    tile, hit = arith.mac_complex(zeros, pair_row, pair_col, 0, 1)
    check("complex re", tile[0][0], 0)
    check("complex im saturates", tile[0][1], (1 << 31) - 1)
    check("complex flag", hit, True)
    ones = [[5] * arith.COLS for _ in range(arith.ROWS)]
    tile, hit = arith.mac_complex(ones, [1, 2, 3, 4, 5, 6, 7, 8], list(range(1, arith.COLS + 1)), 0, 0)
    check("complex odd row kept", tile[1], [5] * arith.COLS)
    check("complex re", tile[2][2], 5 + 3 * 3 - 4 * 4)
    check("complex im", tile[2][3], 5 + 3 * 4 + 4 * 3)
    unknown = [[None] * arith.COLS for _ in range(arith.ROWS)]
    tile, hit = arith.mac_real(unknown, row, col, 0, 0)
    check("unknown stays unknown", (tile[0][0], hit), (None, None))


# slice layout
def test_slices():
    print("slices")
    parts = arith.ROW_SLICES_PER_ROW
    check("row slice 0", arith.slice_elements(0, 0)[7], (0, 7))
    check("row 1 part 1", arith.slice_elements(0, parts + 1)[0], (1, 8))
    check("last row slice", arith.slice_elements(0, arith.SLICES - 1)[7], (7, arith.COLS - 1))
    check("column slice 9", arith.slice_elements(1, 9)[5], (5, 9))
    check("row 1 part 1 shares column 9", arith.slices_share(0, parts + 1, 1, 9), True)
    check("row 1 part 0 misses column 9", arith.slices_share(0, parts, 1, 9), False)
    check("rows differ", arith.slices_share(0, 2, 0, 3), False)


def run(engine, cycles, commands=()):
    """Drive commands back to back and return the store beats as (cycle, addr, words)."""
    pending = list(commands)
    beats = []
    for _ in range(cycles):
        valid = bool(pending) and engine.cmd_ready
        word, row, col, load = pending[0] if pending else (0, None, None, None)
        if valid:
            pending.pop(0)
        ready, st_valid, st_addr, st_data = engine.step(1, valid, word, row, col, load)
        if st_valid:
            beats.append((engine.edge - 1, st_addr, list(st_data)))
    return beats


# pipeline timing and holds
def test_engine():
    print("engine timing")
    engine = Engine()
    for _ in range(4):
        engine.step(rst_n=0)
    run(engine, 3)
    start = engine.edge
    row = [1] * 8
    col = list(range(arith.COLS))
    commands = [
        (encode(OP_MAC, acc=0, zero=1), row, col, None),
        (encode(OP_STORE, acc=0, direction=1, first=3, count=2, addr=254), None, None, None),
        (encode(OP_MAC_STORE, acc=0, direction=1, first=3, count=1, addr=7), row, col, None),
        (encode(OP_MAC, acc=1, zero=1), row, col, None),
        (encode(OP_LOAD, acc=1, direction=0, first=0), None, None, list(range(100, 108))),
    ]
    beats = run(engine, 40, commands)
    accepted = [entry[0] - start for entry in engine.issued]
    issued = [entry[1] - start for entry in engine.issued]
    check("accept edges", accepted, [0, 1, 2, 3, 5])
    check("issue edges", issued, [1, 2, 4, 5, 6])
    check("beat cycles", [beat[0] - start for beat in beats], [8, 9, 10])
    check("beat addrs", [beat[1] for beat in beats], [254, 255, 7])
    check("beat sees mac", beats[0][2], [3] * 8)
    check("held beat misses mac", beats[2][2], [None] * 8)
    check("mac count", engine.counters["MAC_COUNT"], 3)
    check("store beats", engine.counters["STORE_BEATS"], 3)


# a core reset keeps the accumulators up to a prefix of the updates in flight
def test_reset_cut():
    print("reset cut")
    engine = Engine()
    for _ in range(4):
        engine.step(rst_n=0)
    run(engine, 3)
    row = [1] * 8
    col = [2] * arith.COLS
    commands = [
        (encode(OP_MAC, acc=0, zero=1), row, col, None),
        (encode(OP_MAC, acc=1, zero=1), row, col, None),
    ]
    run(engine, 12, commands)
    commands = [
        (encode(OP_MAC, acc=0), row, col, None),
        (encode(OP_LOAD, acc=1, direction=1, first=4), None, None, list(range(200, 208))),
        (encode(OP_MAC, acc=0, shift=1), row, col, None),
    ]
    run(engine, 3, commands)
    engine.step(rst_n=0)
    engine.step(rst_n=0)
    engine.step(rst_n=0)
    engine.step(rst_n=0)
    states = engine.reset_states
    check("prefixes kept", len(states), 4)
    check("none applied", (states[0][0][0][0], states[0][1][3][4]), (2, 2))
    check("first MAC applied", (states[1][0][0][0], states[1][1][3][4]), (4, 2))
    check("LOAD applied", (states[2][0][0][0], states[2][1][3][4]), (4, 203))
    check("all applied", (states[3][0][0][0], states[3][1][3][4]), (5, 203))
    check("undecided element", engine.acc[0][0][0], None)
    check("untouched element", engine.acc[1][0][0], 2)
    check("prefix of two", engine.reset_prefix(states[2]), 2)
    mixed = [[list(row) for row in tile] for tile in states[3]]
    mixed[1][3][4] = 2
    check("no prefix explains a skipped LOAD", engine.reset_prefix(mixed), None)


def started_engine():
    engine = Engine()
    for _ in range(4):
        engine.step(rst_n=0)
    run(engine, 3)
    return engine


def settle(engine, cycles=12, flags_clear=0):
    engine.step(flags_clear=flags_clear)
    for _ in range(cycles - 1):
        engine.step()


# per-tile saturation flags and their clearing
def test_flags():
    print("flags")
    check("ID", id_value(), 0x4D580300 | arith.COLS_PER_TILE)
    if arith.COLS_PER_TILE == 6:
        check("ID at six columns per tile", id_value(), 0x4D580306)
    big_row = [-32768] * arith.ROWS
    big_col = [-32768] * arith.COLS
    small_row = [1] * arith.ROWS
    small_col = [1] * arith.COLS

    # one saturating MAC per tile, the other tile staying in range
    for tile in range(2):
        engine = started_engine()
        run(engine, 12, [(encode(OP_MAC, acc=tile, zero=1), big_row, big_col, None),
                         (encode(OP_MAC, acc=1 - tile, zero=1), small_row, small_col, None)])
        check(f"tile {tile} in range", engine.flags_word(), 0)
        run(engine, 12, [(encode(OP_MAC, acc=tile), big_row, big_col, None),
                         (encode(OP_MAC, acc=1 - tile), small_row, small_col, None)])
        check(f"tile {tile} saturates", engine.flags_word(), 1 | 4 << tile)

    # MACs alternating tiles every cycle, the fourth one saturating
    engine = started_engine()
    commands = [(encode(OP_MAC, acc=k % 2, zero=k != 3), big_row, big_col, None) for k in range(8)]
    run(engine, 20, commands)
    check("alternating tiles, tile 1 saturates", engine.flags_word(), 0b1001)
    check("alternating tiles issued back to back", [entry[1] - engine.issued[0][1] for entry in engine.issued],
          list(range(8)))

    # MAC with STORE saturating tile 0 while tile 1 drains
    engine = started_engine()
    run(engine, 12, [(encode(OP_MAC, acc=0, zero=1), big_row, big_col, None),
                     (encode(OP_MAC, acc=1, zero=1), big_row, big_col, None)])
    beats = run(engine, 40, [(encode(OP_MAC_STORE, acc=0, direction=1, first=0, count=4, addr=0), big_row, big_col, None),
                             (encode(OP_MAC, acc=0, zero=1), small_row, small_col, None)])
    check("drain of tile 1", [beat[2][0] for beat in beats], [1 << 30] * 4)
    check("MAC with STORE saturates tile 0", engine.flags_word(), 0b0101)

    # clear each bit alone
    engine = started_engine()
    run(engine, 12, [(encode(OP_MAC, acc=0, zero=1), big_row, big_col, None),
                     (encode(OP_MAC, acc=1, zero=1), big_row, big_col, None)])
    for bit in range(4):
        run(engine, 12, [(encode(OP_MAC, acc=0), big_row, big_col, None),
                         (encode(OP_MAC, acc=1), big_row, big_col, None),
                         (encode(0), None, None, None)])
        check(f"every flag set before clearing bit {bit}", engine.flags_word(), 0b1111)
        settle(engine, flags_clear=1 << bit)
        check(f"bit {bit} cleared alone", engine.flags_word(), 0b1111 ^ 1 << bit)

    # a clear at the edge of the update keeps the flag
    engine = started_engine()
    run(engine, 12, [(encode(OP_MAC, acc=0, zero=1), big_row, big_col, None),
                     (encode(OP_MAC, acc=1, zero=1), big_row, big_col, None)])
    run(engine, 1, [(encode(OP_MAC, acc=1), big_row, big_col, None)])
    for _ in range(4):
        engine.step()
    check("update still due", engine.flags_word(), 0)
    settle(engine, flags_clear=0b1111)
    check("clear at the update's edge", engine.flags_word(), 0b1001)
    settle(engine, flags_clear=0b1000)
    check("clear after the update", engine.flags_word(), 0b0001)

    # a core reset clears every flag
    run(engine, 12, [(encode(OP_MAC, acc=0), big_row, big_col, None),
                     (encode(OP_MAC, acc=1), big_row, big_col, None),
                     (encode(5), None, None, None)])
    check("every flag set before the reset", engine.flags_word(), 0b1111)
    for _ in range(4):
        engine.step(rst_n=0)
    check("reset clears every flag", engine.flags_word(), 0)

    # an unknown base leaves its own tile's flag undecided
    engine = started_engine()
    run(engine, 12, [(encode(OP_MAC, acc=0, zero=1), big_row, big_col, None),
                     (encode(OP_MAC, acc=1), big_row, big_col, None)])
    check("undecided tile 1", (engine.flags()["SAT_ACC0"], engine.flags()["SAT_ACC1"]), (0, None))


def stall(engine, cycles, flags_clear=0):
    engine.step(cmd_valid=1, enable=False, flags_clear=flags_clear)
    for _ in range(cycles - 1):
        engine.step(cmd_valid=1, enable=False)


def rest(engine, cycles=12):
    for _ in range(cycles):
        engine.step(enable=False)


# STALL_WRAP at the wrap of STALL_CYCLES
def test_stall_wrap():
    print("stall wrap")
    big_row = [-32768] * arith.ROWS
    big_col = [-32768] * arith.COLS

    # count up to the last value, which sets nothing, then wrap and count on
    engine = started_engine()
    engine.step(enable=False)
    engine.counters["STALL_CYCLES"] = 0xFFFFFFFD
    stall(engine, 2)
    check("STALL_CYCLES at its last value", engine.counters["STALL_CYCLES"], 0xFFFFFFFF)
    rest(engine)
    check("no flag at the last value", engine.flags_word(), 0)
    stall(engine, 1)
    check("STALL_CYCLES wraps to 0", engine.counters["STALL_CYCLES"], 0)
    check("STALL_WRAP after the wrap", engine.flags_word(), 0x10)
    stall(engine, 5)
    check("STALL_CYCLES counts on", engine.counters["STALL_CYCLES"], 5)
    check("STALL_WRAP stays set", engine.flags_word(), 0x10)

    # bit 4 alone clears STALL_WRAP, bits 3 to 0 leave it
    run(engine, 12, [(encode(OP_MAC, acc=0, zero=1), big_row, big_col, None),
                     (encode(OP_MAC, acc=1, zero=1), big_row, big_col, None),
                     (encode(OP_MAC, acc=0), big_row, big_col, None),
                     (encode(OP_MAC, acc=1), big_row, big_col, None),
                     (encode(0), None, None, None)])
    check("every flag set", engine.flags_word(), 0x1F)
    settle(engine, flags_clear=0xF)
    check("bits 3 to 0 leave STALL_WRAP", engine.flags_word(), 0x10)
    settle(engine, flags_clear=0x10)
    check("bit 4 clears STALL_WRAP", engine.flags_word(), 0)

    # a wrap at the edge of the clear keeps the flag
    rest(engine)
    engine.counters["STALL_CYCLES"] = 0xFFFFFFFF
    stall(engine, 1, flags_clear=0x10)
    check("wrap at the clear's edge", engine.flags_word(), 0x10)

    # a core reset clears it
    for _ in range(4):
        engine.step(rst_n=0)
    check("reset clears STALL_WRAP", engine.flags_word(), 0)
    check("reset clears STALL_CYCLES", engine.counters["STALL_CYCLES"], 0)


def main():
    test_round()
    test_saturate()
    test_mac()
    test_slices()
    test_engine()
    test_reset_cut()
    test_flags()
    test_stall_wrap()
    if failures:
        print(f"model self-test FAILED, {failures} checks")
        return 1
    print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
