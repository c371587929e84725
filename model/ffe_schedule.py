import argparse
import sys
from dataclasses import dataclass, replace

QUADS = 256
QUAD_ROWS = 16
WORDS = 384
G1_WORDS = 128
PIPELINE = 5


@dataclass
class Settings:
    pass1_cycles: int = 9           # last beat to G3 complete, as the pyramid takes (bound 24)
    mean_cycles: int = 19           # res_add of a last frame to mean_valid, as the residual unit takes
    fifo_depth: int = 24            # G0 prefetch FIFO of select_l0, words
    l12_g1_depth: int = 4           # G1 words select_l12 may hold ahead
    l0_g1_depth: int = 28           # three G1 rows in the lane plus four words ahead
    ring_rows: int = 4              # G1' rows the collapse keeps
    row_limits: bool = True         # off only to see the overwrite checks fire
    l0_buffer: int = 6              # final L0 quads the collapse can take, pipeline plus one
    g1_form_cycles: int = 1         # final L1 value to G1' entry
    output_cycles: int = 3          # L0 quad and G1' to the output register, through the sum register
    lanes: int = 4                  # level 0 lanes, 2 or 4


# SLOT TABLES

def level_slots(n):
    """Slots of one L1 or L2 pass: (feed, decision, stored read), positions as (y, x)."""
    slots = []
    for k in range(n * n + 2 * n + 2):
        feed = divmod(k, n) if k < n * n else None
        decision = divmod(k - 2 * n - 2, n) if k >= 2 * n + 2 else None
        if n + 1 <= k <= n * n + n:
            read = divmod(k - n - 1, n)
        else:
            read = None
        if read is None and decision is not None:
            read = (min(decision[0] + 1, n - 1), min(decision[1] + 1, n - 1))
        slots.append((feed, decision, read))
    return slots


def l0_slots():
    slots = []
    for k in range(QUADS + 17):
        feed = divmod(k, QUAD_ROWS) if k < QUADS else None
        decision = divmod(k - 17, QUAD_ROWS) if k >= 17 else None
        if k < QUADS:
            read = divmod(k, QUAD_ROWS)
        else:
            read = (min(decision[0] + 1, 15), min(decision[1] + 1, 15))
        slots.append((feed, decision, read))
    return slots


def window(n, position):
    y, x = position
    return {(min(max(y + i, 0), n - 1), min(max(x + j, 0), n - 1)) for i in (-1, 0, 1) for j in (-1, 0, 1)}


def quad_words(k):
    j = k // 2
    return (3 * j, 3 * j + 1) if k % 2 == 0 else (3 * j + 1, 3 * j + 2)


class WordReader:

    def __init__(self, total, depth):
        self.total = total
        self.depth = depth
        self.issued = 0
        self.arrival = {}
        self.issue_time = {}

    def room(self, oldest_needed):
        return self.issued < self.total and self.issued - oldest_needed < self.depth

    def read(self, t):
        self.arrival[self.issued] = t + 2
        self.issue_time[self.issued] = t
        self.issued += 1

    def ready(self, word, t):
        return word in self.arrival and self.arrival[word] <= t


class SelectUnit:

    def __init__(self, frame, passes):
        self.frame = frame
        self.passes = passes          # list of (level name, n, slot table)
        self.pass_index = 0
        self.slot = 0
        self.last_read = {}
        self.issues = []              # (cycle, level, decision)
        self.writeback = {}
        self.rmw_worst = 0
        self.last_writeback = None
        self.last_issue = None

    def current(self):
        level, n, slots = self.passes[self.pass_index]
        return level, n, slots[self.slot]

    def done_issuing(self):
        return self.pass_index >= len(self.passes)

    def issue(self, t, delay=0):
        """Issue the current slot at t; its stored read and write-back follow delay cycles later."""
        self.last_issue = t
        t += delay
        level, n, (feed, decision, read) = self.current()
        if read is not None:
            self.last_read[(level, read)] = t
        if decision is not None:
            last = max(self.last_read[(level, q)] for q in window(n, decision))
            self.writeback[(level, decision)] = t + PIPELINE
            self.rmw_worst = max(self.rmw_worst, t + PIPELINE - last)
            self.last_writeback = t + PIPELINE
        self.slot += 1
        if self.slot == len(self.passes[self.pass_index][2]):
            self.pass_index += 1
            self.slot = 0



class Schedule:
    def __init__(self, stack_lengths, settings):
        self.settings = settings
        self.frames = []              # (stack, frame in stack, last)
        for stack, length in enumerate(stack_lengths):
            for f in range(length):
                self.frames.append((stack, f, f == length - 1))
        self.stacks = len(stack_lengths)
        self.l2_slots = level_slots(8)
        self.l1_slots = level_slots(16)
        self.l0_table = l0_slots()
        self.violations = []
        self.stalls = {}

        # input and pyramid
        self.beat = 0
        self.in_frame = 0
        self.accepts = []
        self.first_beat = {}
        self.last_beat = {}
        self.write_queue = []
        self.input_stalls = 0
        self.pass1_done = {}

        # sequencer and residual
        self.res_add = {}
        self.mean_valid = {}
        self.mean_take = {}
        self.l12_start = {}
        self.l0_start = {}

        # select units
        self.l12 = None
        self.l0 = None
        self.l12_done = {}
        self.l0_done = {}
        self.l12_units = {}
        self.l0_units = {}
        self.l12_row_times = {}
        self.l12_fed = {}
        self.l0_fed_rows = {}
        self.l12_g1 = {}
        self.l0_g1 = {}
        self.l0_fifo = {}
        self.rmw = {"select_l12": 0, "select_l0": 0}

        # collapse
        self.l0_arrival = {}
        self.l0_issued = {}
        self.g1_formed = {}
        self.g1_released = {}
        self.last_g1_row = {}
        self.out_stack = 0
        self.out_next = 0
        self.out_time = {}

    def stall(self, reason):
        self.stalls[reason] = self.stalls.get(reason, 0) + 1

    # INPUT

    def row_limit(self, frame):
        older = frame - 2
        if older < 0 or older in self.l0_done or not self.settings.row_limits:
            return QUAD_ROWS
        if self.l0 is not None and self.l0.frame == older:
            return self.l0_fed_rows[older]
        return 0

    def step_input(self, t):
        busy_set = None
        if self.write_queue:
            frame, word = self.write_queue.pop(0)
            busy_set = frame % 2
            self.check_g0_overwrite(frame, word, t)
            if word % 24 == 23:
                self.check_gauss_overwrite(frame, word // 24, t)
        if self.in_frame >= len(self.frames):
            return busy_set
        if sum(1 for a in self.accepts[-2:] if a >= t - 2) >= 2:
            return busy_set
        if self.beat // QUAD_ROWS >= self.row_limit(self.in_frame):
            self.input_stalls += 1
            return busy_set
        self.accepts.append(t)
        if self.beat == 0:
            self.first_beat[self.in_frame] = t
        j = self.beat // 2
        if self.beat % 2 == 0:
            self.write_queue.append((self.in_frame, 3 * j))
        else:
            self.write_queue.append((self.in_frame, 3 * j + 1))
            self.write_queue.append((self.in_frame, 3 * j + 2))
        self.beat += 1
        if self.beat == QUADS:
            self.last_beat[self.in_frame] = t
            self.pass1_done[self.in_frame] = t + self.settings.pass1_cycles
            self.in_frame += 1
            self.beat = 0
        return busy_set

    def check_g0_overwrite(self, frame, word, t):
        older = frame - 2
        if older < 0:
            return
        reader = self.l0_fifo.get(older)
        if reader is None or word not in reader.issue_time or reader.issue_time[word] >= t:
            self.violations.append("cycle %d: G0 word %d of frame %d written before frame %d read it" % (t, word, frame, older))

    def check_gauss_overwrite(self, frame, row, t):
        # The pyramid writes G1 row r once quad row r + 1 is in, G2 row u once quad row 2u + 3 is in.
        older = frame - 2
        if older < 0:
            return
        for g1_row in ([row - 1] if row < 15 else [14, 15]):
            if g1_row < 0:
                continue
            for name, readers in (("select_l12", self.l12_g1), ("select_l0", self.l0_g1)):
                reader = readers.get(older)
                if reader is None or 8 * g1_row + 7 not in reader.issue_time:
                    self.violations.append("cycle %d: G1 row %d of frame %d written before %s read it for frame %d" % (t, g1_row, frame, name, older))
        for g2_row in range(8):
            if min(2 * g2_row + 3, 15) == row and self.l12_fed.get(older, -1) < 64 + 16 * min(2 * g2_row + 2, 15) + 15:
                self.violations.append("cycle %d: G2 row %d of frame %d written before select_l12 used it for frame %d" % (t, g2_row, frame, older))
        if row == 15 and self.l12_fed.get(older, -1) < 63:
            self.violations.append("cycle %d: G3 of frame %d due before select_l12 finished L2 of frame %d" % (t, frame, older))

    # SEQUENCER

    def mean_held(self, t):
        for frame in self.mean_valid:
            take = self.mean_take.get(self.frames[frame][0])
            if take is None or take >= t:
                return True
        return False

    def step_sequencer(self, t):
        frame = len(self.res_add)
        if frame in self.pass1_done and self.pass1_done[frame] < t:
            if self.mean_held(t):
                self.stall("residual holds a mean")
            else:
                self.res_add[frame] = t
                if self.frames[frame][2]:
                    self.mean_valid[frame] = t + self.settings.mean_cycles

        frame = len(self.l12_start)
        if self.l12 is None and frame in self.res_add and self.res_add[frame] < t:
            previous_done = frame == 0 or self.l12_done.get(frame - 1, t) < t
            mean_ready = not self.frames[frame][2] or self.mean_valid[frame] < t
            if previous_done and mean_ready:
                self.l12_start[frame] = t
                self.l12 = SelectUnit(frame, [("L2", 8, self.l2_slots), ("L1", 16, self.l1_slots)])
                self.l12_g1[frame] = WordReader(G1_WORDS, self.settings.l12_g1_depth)
                self.l12_row_times[frame] = []

        frame = len(self.l0_start)
        if self.l0 is None and frame in self.l12_start and self.l12_start[frame] < t:
            if frame == 0 or self.l0_done.get(frame - 1, t) < t:
                self.l0_start[frame] = t
                self.l0 = SelectUnit(frame, [("L0", 16, self.l0_table)])
                self.l0_g1[frame] = WordReader(G1_WORDS, self.settings.l0_g1_depth)
                self.l0_fifo[frame] = WordReader(WORDS, self.settings.fifo_depth)
                self.l0_fed_rows[frame] = 0

    def l0_row_allow(self, frame, t):
        if self.l12_done.get(frame, t) < t:
            return QUAD_ROWS
        rows = sum(1 for h in self.l12_row_times[frame] if h < t)
        return max(rows - 1, 0)

    # SELECT_L12

    def step_l12(self, t):
        unit = self.l12
        if unit is None:
            return
        frame = unit.frame
        stack, _, last = self.frames[frame]
        if unit.done_issuing():
            if t >= unit.last_writeback:
                self.l12_done[frame] = t
                self.l12_units[frame] = unit
                self.rmw["select_l12"] = max(self.rmw["select_l12"], unit.rmw_worst)
                self.l12 = None
            return
        reader = self.l12_g1[frame]
        level, n, (feed, decision, read) = unit.current()
        ready = True
        if feed is not None and level == "L1":
            ready = reader.ready(8 * feed[0] + (feed[1] >> 1), t)
            if not ready:
                self.stall("select_l12 G1 word")
        if ready and last and decision is not None and not self.collapse_room(level, stack, decision, t):
            self.stall("select_l12 collapse " + level)
            ready = False
        if ready:
            unit.issue(t)
            h = t + PIPELINE
            if feed is not None:
                self.l12_fed[frame] = (64 + 16 * feed[0] + feed[1]) if level == "L1" else 8 * feed[0] + feed[1]
            if decision is not None and level == "L1" and decision[1] == 15:
                self.l12_row_times[frame].append(h)
            if decision is not None and last and level == "L2" and decision == (0, 0):
                self.mean_take[stack] = h
            if decision is not None and last and level == "L1":
                self.g1_formed[(stack, decision)] = h + self.settings.g1_form_cycles
                if decision == (15, 15):
                    self.last_g1_row[stack] = h + self.settings.g1_form_cycles

        # G1 prefetch on the even cycles of port 1
        if t % 2 == 0 and not unit.done_issuing():
            oldest = 0
            if level == "L1" and feed is not None:
                oldest = 8 * feed[0] + (feed[1] >> 1)
            elif level == "L1":
                oldest = G1_WORDS
            if reader.room(oldest):
                reader.read(t)

    def collapse_room(self, level, stack, decision, t):
        if level == "L2":
            return stack == 0 or self.last_g1_row.get(stack - 1, t) < t
        y, x = decision
        row = 16 * stack + y - self.settings.ring_rows
        if row < 0:
            return True
        released = self.g1_released.get((row // 16, (row % 16, x)))
        return released is not None and released < t

    # SELECT_L0

    def step_l0(self, t, busy_set):
        unit = self.l0
        if unit is None:
            return
        frame = unit.frame
        stack, _, last = self.frames[frame]
        fifo = self.l0_fifo[frame]
        g1 = self.l0_g1[frame]
        if unit.done_issuing():
            if t >= unit.last_writeback:
                self.l0_done[frame] = t
                self.l0_units[frame] = unit
                self.rmw["select_l0"] = max(self.rmw["select_l0"], unit.rmw_worst)
                self.l0 = None
                return
        else:
            self.try_l0_issue(unit, t, frame, stack, last, fifo, g1)

        # prefetch: port 1 every cycle, port 0 when the input unit leaves it free
        oldest = quad_words(unit.slot)[0] if not unit.done_issuing() and unit.slot < QUADS else WORDS
        if fifo.room(oldest):
            fifo.read(t)
        if busy_set != frame % 2 and fifo.room(oldest):
            fifo.read(t)
        if t % 2 == 1:
            oldest = G1_WORDS
            if not unit.done_issuing() and unit.slot < QUADS:
                row, column = divmod(unit.slot, QUAD_ROWS)
                oldest = 8 * max(row - 1, 0) + (max(column - 1, 0) >> 1)
            if g1.room(oldest):
                g1.read(t)

    def try_l0_issue(self, unit, t, frame, stack, last, fifo, g1):
        level, n, (feed, decision, read) = unit.current()
        delay = 0
        if self.settings.lanes == 2:
            # Two lanes take a slot every other cycle. The stored-entry pipeline starts a cycle
            # later, and two cycles later for the first slot of a right-edge pair.
            if unit.last_issue is not None and t - unit.last_issue < 2:
                self.stall("select_l0 two lanes")
                return
            pair_first = unit.slot % 16 == 15 and 31 <= unit.slot <= 239
            delay = 2 if pair_first else 1
        if decision is not None and decision[0] >= self.l0_row_allow(frame, t):
            self.stall("select_l0 L1 rows")
            return
        if feed is not None:
            if not all(fifo.ready(w, t) for w in quad_words(16 * feed[0] + feed[1])):
                self.stall("select_l0 G0 word")
                return
            if not g1.ready(8 * min(feed[0] + 1, 15) + (min(feed[1] + 1, 15) >> 1), t):
                self.stall("select_l0 G1 word")
                return
        if last and decision is not None:
            outstanding = self.l0_issued.get(stack, 0) - (self.out_next if self.out_stack == stack else 0)
            if outstanding >= self.settings.l0_buffer:
                self.stall("select_l0 collapse L0")
                return
        unit.issue(t, delay)
        if feed is not None and feed[1] == 15:
            self.l0_fed_rows[frame] = feed[0] + 1
        if decision is not None and last:
            self.l0_arrival[(stack, decision)] = t + delay + PIPELINE
            self.l0_issued[stack] = self.l0_issued.get(stack, 0) + 1

    # COLLAPSE

    def step_collapse(self, t):
        if self.out_stack >= self.stacks:
            return
        stack = self.out_stack
        row, column = divmod(self.out_next, QUAD_ROWS)
        arrived = self.l0_arrival.get((stack, (row, column)))
        formed = self.g1_formed.get((stack, (min(row + 1, 15), min(column + 1, 15))))
        if arrived is None or arrived > t or formed is None or formed > t:
            return
        self.out_time.setdefault(stack, []).append(t + self.settings.output_cycles)
        for y in ([row - 1] if row < 15 else [14, 15]):
            for x in ([column - 1] if column < 15 else [14, 15]):
                if y >= 0 and x >= 0:
                    self.g1_released[(stack, (y, x))] = t
        self.out_next += 1
        if self.out_next == QUADS:
            self.out_stack += 1
            self.out_next = 0

    # RUN

    def run(self, limit=400000):
        for t in range(limit):
            busy_set = self.step_input(t)
            self.step_sequencer(t)
            self.step_l12(t)
            self.step_l0(t, busy_set)
            self.step_collapse(t)
            if self.out_stack >= self.stacks:
                return t
        raise RuntimeError("schedule did not finish within %d cycles" % limit)

    # FIGURES

    def tile_interval(self):
        starts = [self.first_beat[f] for f in sorted(self.first_beat)]
        return max(b - a for a, b in zip(starts, starts[1:])) if len(starts) > 1 else None

    def stack_overheads(self):
        overheads = []
        for stack in range(self.stacks):
            last_frame = max(f for f, (s, _, _) in enumerate(self.frames) if s == stack)
            overheads.append(self.out_time[stack][-1] - self.last_beat[last_frame])
        return overheads

    def stack_cycles(self):
        """First beat of each stack to its last output beat."""
        spans = []
        for stack in range(self.stacks):
            frames = [f for f, (s, _, _) in enumerate(self.frames) if s == stack]
            spans.append(self.out_time[stack][-1] - self.first_beat[frames[0]])
        return spans


# SCENARIOS

FRAME_COUNTS = (1, 2, 4, 16)
TILE_LIMIT = {4: 384, 2: 672}       # cycles a tile, by lanes
OVERHEAD_LIMIT = 512                 # last beat to last output, four lanes
LATENCY_BASE = 512                   # a stack of N frames ends within N tiles and this
RMW_LIMIT = 6


def scenario(frames, settings):
    stacks = 3 if frames == 16 else 4
    schedule = Schedule([frames] * stacks, settings)
    schedule.run()
    return schedule


def signature(schedule):
    writebacks = tuple(tuple(sorted(unit.writeback.items())) for _, unit in sorted(schedule.l0_units.items()))
    return (schedule.tile_interval(), tuple(schedule.stack_overheads()), tuple(sorted(schedule.rmw.items())),
            tuple(tuple(times) for _, times in sorted(schedule.out_time.items())), writebacks)


def smallest(field, settings, low, high):
    """Smallest value of a setting that leaves every scenario as it is at the high value."""
    reference = {n: signature(scenario(n, replace(settings, **{field: high}))) for n in FRAME_COUNTS}
    while low < high:
        middle = (low + high) // 2
        trial = replace(settings, **{field: middle})
        if all(signature(scenario(n, trial)) == reference[n] for n in FRAME_COUNTS):
            high = middle
        else:
            low = middle + 1
    return low


def timeline(settings):
    schedule = Schedule([1, 1], settings)
    schedule.run()
    frame = 1
    t = schedule.last_beat[frame]
    l12 = schedule.l12_units[frame]
    l0 = schedule.l0_units[frame]
    print("timeline of the second one-frame stack, cycles after its last beat T")
    print("  first beat %d, pass 1 ends %d, select_l12 starts %d, select_l0 starts %d"
          % (schedule.first_beat[frame] - t, schedule.pass1_done[frame] - t, schedule.l12_start[frame] - t, schedule.l0_start[frame] - t))
    print("  L2 decided %d" % (max(v for (level, _), v in l12.writeback.items() if level == "L2") - t))
    print("  L1 row decided " + " ".join(str(l12.writeback[("L1", (r, 15))] - t) for r in range(16)))
    print("  L0 quad row decided " + " ".join(str(l0.writeback[("L0", (r, 15))] - t) for r in range(16)))
    print("  output quad row first beat " + " ".join(str(schedule.out_time[frame][16 * r] - t) for r in range(16)))
    print("  last output beat %d, select_l12 busy %d cycles, select_l0 busy %d cycles"
          % (schedule.out_time[frame][-1] - t, schedule.l12_done[frame] - schedule.l12_start[frame], schedule.l0_done[frame] - schedule.l0_start[frame]))


def main():
    parser = argparse.ArgumentParser(description="Slot-level schedule of one Mitre-FFE core.")
    parser.add_argument("--ring-rows", type=int, default=Settings.ring_rows)
    parser.add_argument("--l0-buffer", type=int, default=Settings.l0_buffer)
    parser.add_argument("--fifo-depth", type=int, default=Settings.fifo_depth)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=Settings.lanes)
    parser.add_argument("--no-row-limits", action="store_true", help="let the input overrun select_l0 (checks the checks)")
    parser.add_argument("--no-search", action="store_true", help="skip the minimum-size searches")
    parser.add_argument("--timeline", action="store_true", help="print the event times of one stack")
    parser.add_argument("--frames", type=lambda text: tuple(int(n) for n in text.split(",")), default=FRAME_COUNTS,
                        help="stack lengths to run, such as 1,2,4,16")
    arguments = parser.parse_args()
    settings = Settings(ring_rows=arguments.ring_rows, l0_buffer=arguments.l0_buffer, fifo_depth=arguments.fifo_depth,
                        row_limits=not arguments.no_row_limits, lanes=arguments.lanes)
    print("settings " + " ".join("%s=%s" % item for item in vars(settings).items()))

    if arguments.timeline:
        timeline(settings)

    missed = []
    for frames in arguments.frames:
        schedule = scenario(frames, settings)
        interval = schedule.tile_interval()
        overhead = max(schedule.stack_overheads())
        span = max(schedule.stack_cycles())
        span_limit = TILE_LIMIT[settings.lanes] * frames + LATENCY_BASE
        rmw = max(schedule.rmw.values())
        print("stack_frames %d tile_interval_cycles %d stack_overhead_cycles %d rmw_worst_cycles %d"
              " (select_l12 %d, select_l0 %d) input_stall_cycles %d"
              % (frames, interval, overhead, rmw, schedule.rmw["select_l12"], schedule.rmw["select_l0"], schedule.input_stalls))
        print("  stack_cycles %d (limit %d)" % (span, span_limit))
        print("  stalls " + ", ".join("%s %d" % item for item in sorted(schedule.stalls.items())))
        for violation in schedule.violations[:5]:
            print("  VIOLATION " + violation)
        if interval > TILE_LIMIT[settings.lanes]:
            missed.append("tile_interval_cycles %d > %d (stack_frames %d)" % (interval, TILE_LIMIT[settings.lanes], frames))
        if span > span_limit:
            missed.append("stack_cycles %d > %d (stack_frames %d)" % (span, span_limit, frames))
        if settings.lanes == 4 and overhead > OVERHEAD_LIMIT:
            missed.append("stack_overhead_cycles %d > %d (stack_frames %d)" % (overhead, OVERHEAD_LIMIT, frames))
        if rmw > RMW_LIMIT:
            missed.append("rmw_worst_cycles %d > %d (stack_frames %d)" % (rmw, RMW_LIMIT, frames))
        if schedule.violations:
            missed.append("%d overwrite violations (stack_frames %d)" % (len(schedule.violations), frames))

    if not arguments.no_search:
        print("fifo_depth_min_words %d" % smallest("fifo_depth", settings, 1, WORDS))
        print("l0_buffer_min_quads %d" % smallest("l0_buffer", settings, 1, 32))
        print("ring_rows_min %d" % smallest("ring_rows", settings, 3, 16))

    for line in missed:
        print("LIMIT MISSED " + line)
    print("SCHEDULE %s" % ("MEETS LIMITS" if not missed else "MISSES LIMITS"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
