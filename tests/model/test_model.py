#!/usr/bin/env python3
import sys

from cru_model import (CYCLE_LIMIT, EMPTY, NO_PEAK, Chip, Grid, Profile, cell, estimate_fill,
                       interpolate, largest_window, second_cycle)

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")


def row(cy, fraction=5):
    return 1024 * cy + fraction


def beat(row0, row1, frame=False):
    return 1, int(frame), (row1 << 15) | row0


# one cell of nodes with X = 1024 per column and Z code 100 at row 0, 200 at row 1024
def small_grid():
    grid = Grid()
    grid.set(0, 0, 0, 1600)
    grid.set(1, 0, 32768, 1600)
    grid.set(0, 1, 0, 3200)
    grid.set(1, 1, 32768, 3200)
    return grid


def test_interpolation():
    check("interior", interpolate(1000, 2000, 3000, 5000, 16, 512), 2750)
    check("floor in x", interpolate(1000, 999, 1000, 999, 1, 0), 999)
    check("floor in y", interpolate(10, 10, 9, 9, 0, 1), 9)
    check("extrapolate x", interpolate(100, 200, 100, 200, 63, 0), 296)
    check("extrapolate y", interpolate(1000, 1000, 2000, 2000, 0, 2046), 2998)
    check("extrapolate both", interpolate(100, 200, 300, 500, 63, 2046), 1089)
    check("clamp low", interpolate(100, 0, 100, 0, 63, 0), 0)
    check("clamp high", interpolate(1048000, 1048500, 1048000, 1048500, 63, 0), (1 << 20) - 1)
    check("negative a unclamped", interpolate(100, 0, 500, 500, 63, 512), 201)


def test_cells():
    check("cell last", cell(2047, 0x7FFE), (62, 63, 30, 2046))
    check("cell first edge", cell(31, 1023), (0, 31, 0, 1023))
    check("cell second", cell(32, 1024), (1, 0, 1, 0))
    check("cell row 30", cell(1984, 31743), (62, 0, 30, 1023))

    grid = small_grid()
    check("lookup", grid.point(16, 512), (16384, 2400))
    check("missing corner", grid.point(32, 0), None)
    grid.set(1, 1, 32768, 3200, valid=False)
    check("invalid corner", grid.point(16, 512), None)


def test_conflict_rule():
    pairs = {
        (0, 0): False,
        (0, 1): False,
        (0, 2): False,
        (0, 3): True,
        (0, 4): True,
        (0, 5): True,
        (0, 6): False,
        (0, 7): True,
        (3, 0): True,
        (10, 20): False,
        (0, 30): False,
        (1, 30): True,
        (29, 2): True,
    }
    for (cy0, cy1), expected in pairs.items():
        check(f"conflict {cy0} {cy1}", second_cycle(row(cy0), row(cy1)), expected)
    check("conflict top code", second_cycle(0x7FFE, row(6)), True)
    check("no peak lane 1", second_cycle(row(6), NO_PEAK), False)
    check("no peak lane 0", second_cycle(NO_PEAK, row(2)), False)

    lines = [
        beat(row(0), row(3), frame=True),
        beat(row(0), NO_PEAK),
        beat(row(2), row(4)),
        beat(row(1), row(5)),
        beat(0x7FFE, row(6)),
    ]
    chip = Chip(small_grid(), lanes=2)
    chip.run(lines)
    chip.stop()
    check("issue cycles", chip.closed[0].issue_cycles, 8)
    check("conflict cycles", chip.registers()["CONFLICT_CYCLES"], 3)

    # one lane: two cycles a beat, whether the lanes conflict or have a peak
    single = Chip(small_grid())
    single.run(lines)
    single.stop()
    check("single lane issue cycles", single.closed[0].issue_cycles, 10)
    check("single lane second cycles", single.registers()["CONFLICT_CYCLES"], 5)
    check("single lane bank conflicts", single.closed[0].conflicts, 3)
    check("single lane costs", single.costs, [2] * 5)
    check("single lane bins", single.closed[0].bins, chip.closed[0].bins)


def test_window():
    profile = Profile()
    check("first point", profile.store(40, 5), True)
    check("window start", profile.word, 6)
    check("late point", profile.store(23, 5), False)
    check("first window bin", profile.store(24, 7), True)
    check("last window bin", profile.store(43, 9), True)
    check("no move", profile.word, 6)
    profile.store(44, 9)
    check("moved", profile.word, 7)
    check("moves", profile.window_moves, 2)

    for first, second in ((9, 4), (4, 9)):
        profile = Profile()
        profile.store(30, first)
        profile.store(30, second)
        check(f"collision {first} {second}", profile.bins[30], 4)


def test_chip_late_and_collision():
    grid = Grid()
    grid.set(0, 0, 40960, 1600)
    grid.set(1, 0, 73728, 1600)
    grid.set(0, 1, 0, 1600)
    grid.set(1, 1, 32768, 1600)
    chip = Chip(grid, x_origin=0, x_scale=1, bin_shift=10)
    chip.run([beat(0, 1023, frame=True)])
    chip.stop()
    check("late drops", chip.counters["LATE_DROPS"], 1)
    check("late kept bin", chip.closed[0].bins[40], 100)

    for rows in ((512, 0), (0, 512)):
        chip = Chip(small_grid(), x_origin=0, x_scale=1, bin_shift=11)
        chip.run([beat(*rows, frame=True)])
        chip.stop()
        check(f"lane collision {rows}", chip.closed[0].bins[0], 100)

    chip = Chip(small_grid(), x_origin=2048, x_scale=1, bin_shift=10)
    chip.run([beat(0, 0, frame=True), beat(0, 0)])
    chip.stop()
    check("range drops", chip.counters["RANGE_DROPS"], 2)
    check("in range", chip.closed[0].bins[:4], [100, 100, EMPTY, EMPTY])


def test_framing():
    chip = Chip(small_grid(), x_origin=0, x_scale=1, bin_shift=10, lanes=2)
    lines = [(0, 0, 0)] * 3
    lines += [beat(0, 0)] * 2
    lines += [(0, 1, 0)]
    lines += [beat(0, 0, frame=True)] + [beat(0, 0)] * 9
    lines += [beat(0, 0, frame=True)] + [beat(0, 0)] * 1023 + [beat(0, 0)] * 5
    lines += [beat(0, 0, frame=True), beat(0, 0)]
    chip.run(lines)
    check("open profile", chip.profile.beats, 2)
    chip.stop()

    short = chip.closed[0]
    check("profiles", len(chip.closed), 3)
    check("short beats", short.beats, 10)
    check("short flag", (short.short, chip.closed[1].short), (True, False))
    check("short bins", short.bins[:21], [100] * 20 + [EMPTY])
    check("short cycles", short.issue_cycles, 10)
    check("short count", chip.counters["SHORT_COUNT"], 2)
    check("extra beats", chip.counters["EXTRA_BEATS"], 5)
    check("full cycles", chip.closed[1].issue_cycles, 1024)
    output = list(chip.output())
    check("output bins", len(output), 3 * 1024)
    check("output frames", [index for index, (frame, _) in enumerate(output) if frame], [0, 1024, 2048])

    single = Chip(small_grid(), x_origin=0, x_scale=1, bin_shift=10)
    single.run(lines)
    single.stop()
    check("single lane cycles", [profile.issue_cycles for profile in single.closed], [20, 2048, 4])
    check("single lane counters", single.counters, chip.counters)
    check("single lane output", list(single.output()), output)

    # the frame that closes a short profile costs one more cycle for the close token
    check("close token costs", [single.costs[index] for index in (0, 2, 12, 1036, 1041, 1042)],
          [1, 2, 3, 1, 2, 2])

    chip = Chip(small_grid())
    chip.beat(1, 0)
    chip.beat(0, 0)
    chip.beat(1, 0, dropped=True)
    chip.beat(0, 0)
    chip.stop()
    check("merged beats", chip.closed[0].beats, 3)
    check("merged counters", (chip.counters["OVERFLOW_COUNT"], chip.counters["DAMAGED_COUNT"]), (1, 1))

    # drops at the end of a profile damage it and not the next one, a run of them is one event,
    # and drops with no profile open damage none
    chip = Chip(small_grid())
    chip.beat(1, 0)
    chip.beat(0, 0, dropped=True)
    chip.beat(0, 0, dropped=True)
    chip.beat(1, 0)
    chip.beat(0, 0, dropped=True)
    chip.beat(0, 0)
    chip.beat(0, 0, dropped=True)
    chip.stop()
    chip.beat(0, 0, dropped=True)
    check("damage by drop", [profile.damaged for profile in chip.closed], [True, True])
    check("overflow runs", chip.counters["OVERFLOW_COUNT"], 4)
    chip = Chip(small_grid())
    chip.beat(1, 0)
    chip.beat(0, 0, dropped=True)
    chip.beat(1, 0)
    chip.beat(0, 0)
    chip.stop()
    check("damage stays behind", [profile.damaged for profile in chip.closed], [True, False])
    check("damaged count", chip.counters["DAMAGED_COUNT"], 1)

    chip.count("EXTRA_BEATS", 0xFFFE)
    chip.count("EXTRA_BEATS", 2)
    check("saturation", chip.counters["EXTRA_BEATS"], 0xFFFF)


def test_helpers():
    check("largest window", largest_window([1, 0, 1, 1, 0, 1], 3), 2)
    quiet = [beat(0, 0)] * 100
    check("fill without conflicts", estimate_fill(quiet, [1] * 100)[0], 1)
    check("fill with conflicts", estimate_fill(quiet, [2] * 100)[0] in range(28, 32), True)

    # one lane keeps up with seven beats in ten lin_clk cycles, and falls behind at eight
    fills = []
    for busy in (7, 8):
        paced = ([beat(0, 0)] * busy + [(0, 0, 0)] * (10 - busy)) * 300
        fills.append(estimate_fill(paced, [2] * (300 * busy))[0])
    check("single lane fill at 7 in 10", fills[0] <= 4, True)
    check("single lane fill at 8 in 10", fills[1] >= 256, True)


def test_two_lanes():
    # a beat a cycle, and a second cycle only for lanes that both have a peak and a bank conflict
    lines = [beat(row(4), row(8), frame=True), beat(row(4), row(4)), beat(row(4), NO_PEAK), beat(row(0), row(6))]
    chip = Chip(small_grid(), lanes=2)
    chip.run(lines)
    chip.stop()
    check("two lane costs", chip.costs, [2, 1, 1, 1])
    check("two lane second cycles", chip.registers()["CONFLICT_CYCLES"], 1)

    # The specification's worst case: 452 beats with a second cycle in a row, sent at the link's full
    # rate, leave a backlog of about 194 beats, and the profile issues in 1,476 cycles.
    worst = [beat(row(4), row(8), frame=k == 0) for k in range(452)] + [beat(row(4), row(4))] * 572
    chip = Chip(Grid(), lanes=2)
    chip.run(worst)
    check("two lane worst case cycles", chip.closed[0].issue_cycles, 1476)
    check("two lane worst case fill", estimate_fill(worst, chip.costs)[0] in range(190, 200), True)


def test_lanes():
    check("default lanes", Chip(Grid()).lanes, 1)
    check("cycle limits", (CYCLE_LIMIT[1], CYCLE_LIMIT[2]), (3000, 1500))
    try:
        Chip(Grid(), lanes=3)
        failures.append("lanes 3")
        print("FAIL lanes 3: accepted")
    except ValueError:
        pass


test_interpolation()
test_cells()
test_conflict_rule()
test_window()
test_chip_late_and_collision()
test_framing()
test_helpers()
test_two_lanes()
test_lanes()

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all model checks passed")
