NO_PEAK = 0x7FFF
PROFILE_BEATS = 1024
BIN_COUNT = 1024
WINDOW_BINS = 20
EMPTY = 0xFFFF
CODE_MAX = 0xFFFE
COUNTER_MAX = 0xFFFF
VALUE_MAX = (1 << 20) - 1

# the specification's profile cycle limit for each LANES setting
CYCLE_LIMIT = {1: 3000, 2: 1500}

COUNTERS = (
    "PROFILE_COUNT",
    "OVERFLOW_COUNT",
    "EXTRA_BEATS",
    "RANGE_DROPS",
    "LATE_DROPS",
    "SHORT_COUNT",
    "DAMAGED_COUNT",
)


def cell(column, row):
    cx = min(column >> 5, 62)
    cy = min(row >> 10, 30)
    return cx, column - 32 * cx, cy, row - 1024 * cy


def interpolate(q00, q10, q01, q11, fx, fy):
    a = q00 + (((q10 - q00) * fx) >> 5)
    b = q01 + (((q11 - q01) * fx) >> 5)
    q = a + (((b - a) * fy) >> 10)
    return min(max(q, 0), VALUE_MAX)


def lane_rows(data):
    return data & 0x7FFF, (data >> 15) & 0x7FFF


def second_cycle(row0, row1):
    if row0 == NO_PEAK or row1 == NO_PEAK:
        return False
    distance = abs(min(row1 >> 10, 30) - min(row0 >> 10, 30))
    return distance >= 3 and distance % 4 != 2


def z_code(z):
    return min(z >> 4, CODE_MAX)


class Grid:
    def __init__(self):
        self.nodes = {}

    def set(self, cx, cy, x, z, valid=True):
        if not (0 <= cx < 64 and 0 <= cy < 32 and 0 <= x <= VALUE_MAX and 0 <= z <= VALUE_MAX):
            raise ValueError(f"node ({cx}, {cy}) out of range")
        self.nodes[64 * cy + cx] = (x, z, valid)

    def point(self, column, row):
        cx, fx, cy, fy = cell(column, row)
        corners = [self.nodes.get(64 * (cy + dy) + cx + dx) for dy in (0, 1) for dx in (0, 1)]
        if any(node is None or not node[2] for node in corners):
            return None
        x = interpolate(*(node[0] for node in corners), fx, fy)
        z = interpolate(*(node[1] for node in corners), fx, fy)
        return x, z


class Profile:
    def __init__(self):
        self.bins = [EMPTY] * BIN_COUNT
        self.word = 0
        self.beats = 0
        self.second_cycles = 0
        self.conflicts = 0
        self.damaged = False
        self.short = False
        self.window_moves = 0
        self.largest_move = 0
        self.collisions = 0

    @property
    def issue_cycles(self):
        return self.beats + self.second_cycles

    def store(self, index, code):
        start = 4 * self.word
        if index < start:
            return False
        if index >= start + WINDOW_BINS:
            word = (index >> 2) - 4
            self.window_moves += 1
            self.largest_move = max(self.largest_move, word - self.word)
            self.word = word
        self.collisions += self.bins[index] != EMPTY
        self.bins[index] = min(self.bins[index], code)
        return True


class Chip:
    def __init__(self, grid, x_origin=0, x_scale=0x100, bin_shift=8, lanes=1):
        if lanes not in CYCLE_LIMIT:
            raise ValueError(f"LANES = {lanes} is not built")
        self.grid = grid
        self.lanes = lanes
        self.x_origin = x_origin & VALUE_MAX
        self.x_scale = x_scale & 0xFFFF
        self.bin_shift = bin_shift & 0x1F
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.closed = []
        self.profile = None
        self.framed = False
        self.gap = False
        self.peaks = 0
        self.points = 0
        self.costs = []

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)

    def bin_of(self, x):
        if x < self.x_origin:
            return None
        index = ((x - self.x_origin) * self.x_scale) >> self.bin_shift
        return index if index < BIN_COUNT else None

    def run(self, lines):
        for valid, frame, data in lines:
            if valid:
                self.beat(frame, data)

    # A dropped beat is one the input buffer refused. Each run of them is one overflow event, and
    # it damages the profile that is open, into which a dropped frame merges.
    def beat(self, frame, data, dropped=False):
        if dropped:
            if not self.gap:
                self.count("OVERFLOW_COUNT")
            self.gap = True
            if self.profile is not None:
                self.profile.damaged = True
            return

        self.gap = False
        closing = 0
        if frame:
            if self.profile is not None:
                closing = 1
                self.close()
            self.profile = Profile()
            self.framed = True
        elif self.profile is None:
            if self.framed:
                self.count("EXTRA_BEATS")
            self.costs.append(1)
            return

        profile = self.profile
        row0, row1 = lane_rows(data)
        column = 2 * profile.beats
        profile.beats += 1
        conflict = second_cycle(row0, row1)
        profile.conflicts += conflict

        # with one lane, lane 1 always takes a cycle of its own, peak or not
        second = 1 if self.lanes == 1 else int(conflict)
        profile.second_cycles += second
        self.costs.append(closing + 1 + second)

        for lane, row in enumerate((row0, row1)):
            if row != NO_PEAK:
                self.take(profile, column + lane, row)

        if profile.beats == PROFILE_BEATS:
            self.close()

    def take(self, profile, column, row):
        self.peaks += 1
        point = self.grid.point(column, row)
        if point is None:
            return
        self.points += 1
        x, z = point
        index = self.bin_of(x)
        if index is None:
            self.count("RANGE_DROPS")
        elif not profile.store(index, z_code(z)):
            self.count("LATE_DROPS")

    def close(self):
        profile = self.profile
        profile.short = profile.beats < PROFILE_BEATS
        self.count("SHORT_COUNT", profile.short)
        self.count("DAMAGED_COUNT", profile.damaged)
        self.count("PROFILE_COUNT")
        self.closed.append(profile)
        self.profile = None

    # CTRL.RUN written to 0, which also ends a run of dropped beats
    def stop(self):
        if self.profile is not None:
            self.close()
        self.framed = False
        self.gap = False

    def registers(self):
        values = dict(self.counters)
        last = self.closed[-1] if self.closed else None
        values["PROFILE_CYCLES"] = last.issue_cycles if last else 0
        values["PROFILE_CYCLES_MAX"] = max((profile.issue_cycles for profile in self.closed), default=0)
        values["CONFLICT_CYCLES"] = last.second_cycles if last else 0
        return values

    def output(self):
        for profile in self.closed:
            for index, code in enumerate(profile.bins):
                yield index == 0, code


# The input buffer fill if beats entered it at once and left at their issue
# cycles (one, two with a second cycle, one more behind a close token), with
# 100 MHz in and 140 MHz out. Pipeline latency and output waits are ignored,
# so this is an estimate.
def estimate_fill(lines, costs):
    arrivals = [14 * index for index, line in enumerate(lines) if line[0]]
    written = 0
    read = 0
    busy = 0
    peak = 0
    first_full = None
    time = 0
    while read < len(arrivals):
        while written < len(arrivals) and arrivals[written] <= time:
            written += 1
        if written - read > peak:
            peak = written - read
        if first_full is None and written - read >= 256:
            first_full = written
        if busy == 0 and read < written:
            busy = costs[read]
            read += 1
        busy = max(busy - 1, 0)
        time += 10
    return peak, first_full


def largest_window(flags, length=PROFILE_BEATS):
    total = sum(flags[:length])
    largest = total
    for index in range(length, len(flags)):
        total += flags[index] - flags[index - length]
        largest = max(largest, total)
    return largest
