# ----------------------------------------------------------------------
# kylite_model.py               Kylite-TRG bit-exact reference model
# ----------------------------------------------------------------------
import heapq
import random
import re
from dataclasses import dataclass, field
from pathlib import Path


# -- Geometry ------------------------------------------------------------

SIZE           = 48
QUAD_SIZE      = 24
BEATS          = 144
LANES          = 4
BEATS_PER_ROW  = 6
PMT_COUNT      = 36

NW, NE, SW, SE = 0, 1, 2, 3
QUADRANTS      = (NW, NE, SW, SE)


# -- Candidate depth -------------------------------------------------------

PACKAGE        = Path(__file__).resolve().parent.parent / 'rtl' / 'common' / 'trg_pkg.sv'
MAX_DEPTH      = 8


def package_depth(path=PACKAGE):
    """CAND_DEPTH as the RTL package sets it."""
    try:
        text = path.read_text()
    except OSError as error:
        raise SystemExit(f'cannot read CAND_DEPTH: {error}')
    text = re.sub(r'//[^\n]*', '', text)
    values = re.findall(r'\blocalparam\s+int\s+CAND_DEPTH\s*=\s*(\d+)\s*;', text)
    if len(values) != 1 or len(re.findall(r'\bCAND_DEPTH\s*=', text)) != 1:
        raise SystemExit(f'{path}: expected one plain "localparam int CAND_DEPTH = N;"')
    depth = int(values[0])

    # SNAP_CAND has room for eight entries ahead of SNAP_SUM
    if not 1 <= depth <= MAX_DEPTH:
        raise SystemExit(f'{path}: CAND_DEPTH = {depth} is outside 1 to {MAX_DEPTH}')
    return depth


CAND_DEPTH     = package_depth()


def module_coord(quadrant, row, column):
    """Local (r, c) to module (R, C); the mapping is its own inverse."""
    if quadrant in (SW, SE):
        row = SIZE - 1 - row
    if quadrant in (NE, SE):
        column = SIZE - 1 - column
    return row, column


def pmt_index(row, column):
    return (row // 8) * 6 + column // 8


def ready_beat(word):
    """Beat that makes patch word `word` ready (row 23 takes row 24 in the same beats)."""
    row, group = divmod(word, BEATS_PER_ROW)
    return BEATS_PER_ROW * min(row + 1, QUAD_SIZE - 1) + min(group + 1, BEATS_PER_ROW - 1)


# -- Cycle relations -----------------------------------------------------

# Times are stim cycles. A beat at the pins in cycle c is in the
# partition input register at P = c + 2, and an event at edge e shows at
# the pins in cycle e.
PARTITION_DELAY = 2
QUEUE_DELAY     = PARTITION_DELAY + 2
ABORT_DELAY     = PARTITION_DELAY
WRITE_STAGE     = 6
SNAPSHOT_STAGE  = 8
TRIGGER_STAGE   = 12
DROP_LATENCY    = 23
PRIME_WAIT      = 12
IDLE_WAIT       = 32

# An APB operation takes effect anywhere in [start, start + 64]. The model
# widens that window, and every uncertain event, by a few cycles to cover
# its own choice of event cycles.
LANDING_EARLY   = -4
LANDING_LATE    = 68
EVENT_MARGIN    = 4
IDLE_MARGIN     = 6
OP_SPACING      = 80


# -- Registers -----------------------------------------------------------

ID             = 0x000
CTRL           = 0x004
STATUS         = 0x008
STATUS_CLEAR   = 0x00C
COMMIT         = 0x010
GLOBAL         = 0x014
FRAME_COUNT    = 0x018
ERROR_COUNT    = 0x01C
STATE_ADDR     = 0x020
STATE_WDATA0   = 0x024
STATE_WDATA1   = 0x028
STATE_CMD      = 0x02C
STATE_RDATA0   = 0x030
STATE_RDATA1   = 0x034
SNAP_FRAME     = 0x040
PMT_CFG        = 0x100
SNAP_CAND      = 0x200
SNAP_SUM       = 0x220

ID_CODE        = 0x4B5401
RESET_GAIN     = 64
RESET_OFFSET   = 32
RESET_TRACK    = 5
RESET_SHIFT    = 4

STATUS_BITS = {
    'init_done':      0,
    'running':        1,
    'idle':           2,
    'commit_pending': 3,
    'frame_error':    8,
    'stray':          9,
}

STORED = (CTRL, GLOBAL, FRAME_COUNT, ERROR_COUNT, STATE_ADDR, STATE_WDATA0,
          STATE_WDATA1, STATE_RDATA0, STATE_RDATA1, SNAP_FRAME)
WRITE_ONLY = (STATUS_CLEAR, COMMIT, STATE_CMD)


def pmt_cfg(pmt):
    return PMT_CFG + 4 * pmt


def snap_cand(quadrant, entry):
    return SNAP_CAND + 0x40 * quadrant + 4 * entry


def snap_sum(quadrant):
    return SNAP_SUM + 0x40 * quadrant


def snapshot_addresses(depth=CAND_DEPTH):
    addresses = {SNAP_FRAME}
    for quadrant in QUADRANTS:
        addresses.add(snap_sum(quadrant))
        addresses.update(snap_cand(quadrant, entry) for entry in range(depth))
    return addresses


class ModelError(Exception):
    """A stimulus whose outcome the model cannot fix to one value."""


# -- Configuration and state words ---------------------------------------

@dataclass
class Config:
    gain: list = field(default_factory=lambda: [RESET_GAIN] * PMT_COUNT)
    offset: list = field(default_factory=lambda: [RESET_OFFSET] * PMT_COUNT)
    track_len: int = RESET_TRACK
    bg_shift: int = RESET_SHIFT

    def copy(self):
        return Config(list(self.gain), list(self.offset), self.track_len, self.bg_shift)


def pack_patch(background, persistence, hit, mask):
    return background | persistence << 10 | int(hit) << 14 | int(mask) << 15


def patch_field(word, lane):
    return (word >> (16 * lane)) & 0xFFFF


def mask_bit(lane):
    return 1 << (16 * lane + 15)


# -- Patch arithmetic ----------------------------------------------------

@dataclass
class Patch:
    pixel_sum: int
    excess: int
    hit: bool
    persistence: int
    background: int
    track: bool


def patch_result(pixel_sum, background, gain, offset, masked, peak, track_len, bg_shift):
    difference = 4 * pixel_sum - background
    excess = (max(difference, 0) * gain) >> 6
    hit = not masked and excess > 4 * offset
    persistence = min(15, peak + 1) if hit else 0
    target = min(4 * pixel_sum, 1023)
    updated = background + ((target - background) >> bg_shift)
    track = hit and persistence >= track_len
    return Patch(pixel_sum, excess, hit, persistence, updated, track)


def neighbourhood(grid, reduce):
    out = [[0] * SIZE for _ in range(SIZE)]
    for row in range(SIZE):
        rows = grid[max(0, row - 1):row + 2]
        for column in range(SIZE):
            low = max(0, column - 1)
            out[row][column] = reduce(value for line in rows for value in line[low:column + 2])
    return out


@dataclass
class Candidate:
    excess: int
    quadrant: int
    row: int
    column: int
    persistence: int

    @property
    def module(self):
        return module_coord(self.quadrant, self.row, self.column)

    def register(self):
        module_row, module_column = self.module
        return self.excess << 16 | module_row << 10 | module_column << 4 | self.persistence


@dataclass
class QuadrantResult:
    words: list
    candidates: list
    hits: int
    track: bool
    patches: list


def process_frame(beats, memory, config, fresh, depth=CAND_DEPTH):
    """One frame of the four partitions.

    beats[q][b] is the 32-bit data of beat b of quadrant q, memory[q][w]
    the state word read for the frame, fresh takes previous-frame
    persistence as zero.
    """
    pixel = [[0] * SIZE for _ in range(SIZE)]
    previous = [[0] * SIZE for _ in range(SIZE)]
    for quadrant in QUADRANTS:
        for word in range(BEATS):
            row, group = divmod(word, BEATS_PER_ROW)
            data = beats[quadrant][word]
            state = memory[quadrant][word]
            for lane in range(LANES):
                module_row, module_column = module_coord(quadrant, row, 4 * group + lane)
                patch = patch_field(state, lane)
                if not patch >> 15:
                    pixel[module_row][module_column] = (data >> (8 * lane)) & 0xFF
                if not fresh:
                    previous[module_row][module_column] = (patch >> 10) & 0xF
    sums = neighbourhood(pixel, sum)
    peaks = neighbourhood(previous, max)

    results = []
    for quadrant in QUADRANTS:
        words = []
        patches = []
        hits = []
        track = False
        for word in range(BEATS):
            row, group = divmod(word, BEATS_PER_ROW)
            state = memory[quadrant][word]
            new_word = 0
            for lane in range(LANES):
                column = 4 * group + lane
                module_row, module_column = module_coord(quadrant, row, column)
                patch = patch_field(state, lane)
                masked = patch >> 15
                pmt = pmt_index(module_row, module_column)
                result = patch_result(sums[module_row][module_column], patch & 0x3FF,
                                      config.gain[pmt], config.offset[pmt], masked,
                                      peaks[module_row][module_column],
                                      config.track_len, config.bg_shift)
                patches.append(result)
                new_word |= pack_patch(result.background, result.persistence,
                                       result.hit, masked) << (16 * lane)
                if result.hit:
                    hits.append(Candidate(result.excess, quadrant, row, column, result.persistence))
                track = track or result.track
            words.append(new_word)

        # Stable sort, so the earlier patch stays ahead at equal excess
        candidates = sorted(hits, key=lambda candidate: -candidate.excess)[:depth]
        results.append(QuadrantResult(words, candidates, len(hits), track, patches))
    return results


# -- Trigger word --------------------------------------------------------

def trigger_word(results, frame_number):
    fire = any(result.track for result in results)
    hits = min(15, sum(result.hits for result in results))
    word = int(fire) << 31 | 1 << 30 | (frame_number & 3) << 28 | hits << 24
    best = None
    for result in results:
        if result.candidates and (best is None or result.candidates[0].excess > best.excess):
            best = result.candidates[0]
    if best is not None:
        module_row, module_column = best.module
        word |= best.persistence << 20 | module_row << 14 | module_column << 8
        word |= min(255, best.excess >> 2)
    return word


def dropped_word(frame_number):
    return (frame_number & 3) << 28


def decode_word(word):
    return {
        'fire':        word >> 31 & 1,
        'frame_valid': word >> 30 & 1,
        'frame':       word >> 28 & 3,
        'hits':        word >> 24 & 15,
        'persistence': word >> 20 & 15,
        'row':         word >> 14 & 63,
        'column':      word >> 8 & 63,
        'excess':      word & 255,
    }


# -- Partition queue -----------------------------------------------------

def lane_entry(beat_cycles, last_entry):
    """X(w) of every word whose ready beat has arrived, in address order."""
    entries = []
    previous = last_entry
    for word in range(BEATS):
        beat = ready_beat(word)
        if beat >= len(beat_cycles):
            break
        entry = max(beat_cycles[beat] + QUEUE_DELAY, previous + 1)
        entries.append(entry)
        previous = entry
    return entries


# -- Register history ----------------------------------------------------

class History:
    """Register and status values, each change known to within an interval."""

    def __init__(self):
        self.changes = {}

    def set(self, key, value, first, last=None):
        self.changes.setdefault(key, []).append((first, first if last is None else last, value))

    def read(self, key, first, last):
        changes = self.changes.get(key, [])
        for low, high, _ in changes:
            if low <= last and high >= first:
                raise ModelError(f'{key!r} changes within the read window {first}..{last}')
        before = [change for change in changes if change[1] < first]
        if not before:
            raise ModelError(f'{key!r} has no known value at {first}')
        latest = max(before, key=lambda change: change[1])
        for low, high, value in before:
            if high >= latest[0] and value != latest[2]:
                raise ModelError(f'{key!r} changes in an uncertain order before {first}')
        if latest[2] is None:
            raise ModelError(f'{key!r} is not fixed by the specification at {first}')
        return latest[2]


# -- Trigger ---------------------------------------------------------------

STOPPED, PRIMING, ARMED, OPEN = 'STOPPED', 'PRIMING', 'ARMED', 'OPEN'
NONE, BEAT, START, MISMATCH = 'none', 'beat', 'start', 'mismatch'


def classify(valid, sof):
    sof &= valid
    if valid == 0:
        return NONE
    if valid == 0xF and sof == 0:
        return BEAT
    if valid == 0xF and sof == 0xF:
        return START
    return MISMATCH


@dataclass
class Operation:
    write: bool
    address: int
    data: int = 0


@dataclass
class OpenFrame:
    start: int
    config: Config
    fresh: bool
    cycles: list
    beats: list


@dataclass
class FrameRecord:
    processed: bool
    start: int
    end: int
    cycles: list
    entries: list
    word_cycle: int
    word: int
    number: int
    fresh: bool
    config: Config
    results: list
    written: list


@dataclass
class Outcome:
    words: list
    results: list
    frames: list
    memory: list
    landings: list
    states: list


class Trigger:
    """Cycle-level model of the top: ingress, partitions, merge and registers."""

    def __init__(self, depth=CAND_DEPTH):
        self.depth = depth
        self.memory = [[0] * BEATS for _ in QUADRANTS]
        self.pending = Config()
        self.active = Config()
        self.commit_pending = False
        self.run = False
        self.snap_hold = False
        self.state = STOPPED
        self.prime_until = 0
        self.fresh = True
        self.frame = None
        self.last_end = -10 ** 6
        self.last_entry = -10 ** 6
        self.word_count = 0
        self.error_count = 0
        self.frame_error = False
        self.stray = False
        self.state_addr = 0
        self.write_data = [0, 0]
        self.words = []
        self.frames = []
        self.events = []
        self.sequence = 0
        self.history = History()

        # Values after rst_n and the initialisation pass
        start = -10 ** 6
        for address in STORED:
            self.history.set(address, 0, start)
        self.history.set(GLOBAL, RESET_TRACK | RESET_SHIFT << 4, start)
        for pmt in range(PMT_COUNT):
            self.history.set(pmt_cfg(pmt), RESET_GAIN | RESET_OFFSET << 8, start)
        for address in snapshot_addresses(depth):
            self.history.set(address, None, start)
        for name in STATUS_BITS:
            self.history.set(name, int(name in ('init_done', 'idle')), start)

    # -- Events --------------------------------------------------------------

    def schedule(self, time, action):
        heapq.heappush(self.events, (time, self.sequence, action))
        self.sequence += 1

    def run_events(self, until):
        while self.events and self.events[0][0] <= until:
            time, _, action = heapq.heappop(self.events)
            action(time)

    # -- Register writes -------------------------------------------------------

    def write(self, time, address, data):
        """Perform one APB write at `time`; returns True where it ends with PSLVERR."""
        if address == CTRL:
            run = bool(data & 1)
            if self.run and not run and self.state in (PRIMING, ARMED):
                raise ModelError(f'run cleared at {time} with no frame open')
            self.snap_hold = bool(data & 2)
            self.run = run
            self.history.set(CTRL, data & 3, time)
            if run and self.state == STOPPED:
                self.restart(time)
        elif address == STATUS_CLEAR:
            if data & 1 << 8:
                self.frame_error = False
                self.history.set('frame_error', 0, time)
            if data & 1 << 9:
                self.stray = False
                self.history.set('stray', 0, time)
        elif address == COMMIT:
            if data & 1:
                self.commit_pending = True
                self.history.set('commit_pending', 1, time)
        elif address == GLOBAL:
            self.pending.track_len = data & 0xF
            self.pending.bg_shift = data >> 4 & 0x7
            self.history.set(GLOBAL, data & 0x7F, time)
        elif address == STATE_ADDR:
            self.state_addr = data & 0x3FF
            self.history.set(STATE_ADDR, self.state_addr, time)
        elif address in (STATE_WDATA0, STATE_WDATA1):
            self.write_data[address == STATE_WDATA1] = data
            self.history.set(address, data, time)
        elif address == STATE_CMD:
            return self.state_command(time, data)
        elif PMT_CFG <= address < pmt_cfg(PMT_COUNT) and address % 4 == 0:
            pmt = (address - PMT_CFG) // 4
            self.pending.gain[pmt] = data & 0xFF
            self.pending.offset[pmt] = data >> 8 & 0xFF
            self.history.set(address, data & 0xFFFF, time)
        else:
            return True
        return False

    def idle(self, time):
        if self.state != STOPPED:
            return False
        settled = self.last_end + IDLE_WAIT
        if time < settled - IDLE_MARGIN:
            return False
        if time > settled + IDLE_MARGIN:
            return True
        raise ModelError(f'state access at {time} lands as the memories become idle')

    def state_command(self, time, command):
        quadrant = self.state_addr >> 8 & 3
        word = self.state_addr & 0xFF
        if command not in (1, 2) or word >= BEATS or not self.idle(time):
            return True
        if command == 1:
            self.memory[quadrant][word] = self.write_data[1] << 32 | self.write_data[0]
        else:
            value = self.memory[quadrant][word]
            self.history.set(STATE_RDATA0, value & 0xFFFFFFFF, time)
            self.history.set(STATE_RDATA1, value >> 32, time)
        return False

    def restart(self, time):
        if time < self.last_end + IDLE_WAIT + IDLE_MARGIN:
            raise ModelError(f'run set at {time} before the write-back has retired')
        self.state = PRIMING
        self.prime_until = time + PRIME_WAIT
        self.fresh = True
        self.history.set('running', 1, time, time + 2)
        self.history.set('idle', 0, time, time + 2)

    # -- Register reads ------------------------------------------------------

    def read(self, address, first, last):
        """Value read by an operation landing in [first, last]; (error, value)."""
        if address == ID:
            return False, ID_CODE << 8 | self.depth
        if address == STATUS:
            value = 0
            for name, bit in STATUS_BITS.items():
                value |= self.history.read(name, first, last) << bit
            return False, value
        if address in STORED or address in snapshot_addresses(self.depth):
            return False, self.history.read(address, first, last)
        if PMT_CFG <= address < pmt_cfg(PMT_COUNT) and address % 4 == 0:
            return False, self.history.read(address, first, last)
        if address in WRITE_ONLY:
            return False, 0

        # Entries at and beyond the depth, like every other address that
        # no register decodes, end with PSLVERR
        return True, 0

    # -- Ingress ---------------------------------------------------------------

    def ingress(self, cycle, valid, sof, data):
        kind = classify(valid, sof)
        if self.state == PRIMING and cycle >= self.prime_until:
            self.state = ARMED
        if kind == NONE or self.state == STOPPED:
            return
        if self.state == PRIMING:
            if not self.stray:
                self.history.set('stray', None, cycle, cycle + EVENT_MARGIN)
            return
        if self.state == ARMED:
            if kind == START:
                self.open(cycle, data)
            else:
                self.stray = True
                self.history.set('stray', 1, cycle, cycle + EVENT_MARGIN)
            return
        if kind == BEAT:
            self.frame.cycles.append(cycle)
            self.frame.beats.append(data)
            if len(self.frame.cycles) == BEATS:
                self.close(cycle)
        else:
            self.drop(cycle)

    def open(self, cycle, data):
        if self.commit_pending:
            self.active = self.pending.copy()
            self.commit_pending = False
            self.history.set('commit_pending', 0, cycle, cycle + EVENT_MARGIN)
        self.frame = OpenFrame(cycle, self.active.copy(), self.fresh, [cycle], [data])
        self.fresh = False
        self.state = OPEN

    def frame_beats(self, frame):
        beats = []
        for quadrant in QUADRANTS:
            stream = [beat[quadrant] for beat in frame.beats]
            beats.append(stream + [0] * (BEATS - len(stream)))
        return beats

    def emit(self, cycle, word):
        self.words.append((cycle, word))
        self.word_count += 1
        self.history.set(FRAME_COUNT, self.word_count & 0xFFFFFFFF,
                         cycle - EVENT_MARGIN, cycle + EVENT_MARGIN)

    def stop(self, cycle):
        self.state = STOPPED
        self.history.set('running', 0, cycle, cycle + EVENT_MARGIN)
        self.history.set('idle', 1, cycle + IDLE_WAIT - IDLE_MARGIN, cycle + IDLE_WAIT + IDLE_MARGIN)

    def close(self, cycle):
        frame = self.frame
        self.frame = None
        results = process_frame(self.frame_beats(frame), self.memory, frame.config,
                                frame.fresh, self.depth)
        entries = lane_entry(frame.cycles, self.last_entry)
        self.last_entry = entries[-1]
        for quadrant in QUADRANTS:
            self.memory[quadrant] = list(results[quadrant].words)
        number = self.word_count
        word = trigger_word(results, number)
        word_cycle = entries[-1] + TRIGGER_STAGE
        self.emit(word_cycle, word)
        self.schedule(entries[-1] + SNAPSHOT_STAGE,
                      lambda time: self.snapshot(time, results, number))
        self.frames.append(FrameRecord(True, frame.start, cycle, frame.cycles, entries,
                                       word_cycle, word, number, frame.fresh, frame.config,
                                       results, list(range(BEATS))))
        self.last_end = cycle
        if self.run:
            self.state = ARMED
        else:
            self.stop(cycle)

    def drop(self, cycle):
        frame = self.frame
        self.frame = None
        abort = cycle + ABORT_DELAY
        results = process_frame(self.frame_beats(frame), self.memory, frame.config,
                                frame.fresh, self.depth)
        entries = lane_entry(frame.cycles, self.last_entry)
        written = [word for word, entry in enumerate(entries) if entry + WRITE_STAGE < abort]
        entered = [entry for entry in entries if entry < abort]
        if entered:
            self.last_entry = entered[-1]
        for quadrant in QUADRANTS:
            for word in written:
                self.memory[quadrant][word] = results[quadrant].words[word]
        number = self.word_count
        word = dropped_word(number)
        self.emit(cycle + DROP_LATENCY, word)
        self.error_count = min(0xFFFF, self.error_count + 1)
        self.frame_error = True
        self.history.set(ERROR_COUNT, self.error_count, cycle, cycle + DROP_LATENCY + 2)
        self.history.set('frame_error', 1, cycle, cycle + DROP_LATENCY + 2)
        self.frames.append(FrameRecord(False, frame.start, cycle, frame.cycles, entries,
                                       cycle + DROP_LATENCY, word, number, frame.fresh,
                                       frame.config, results, written))
        self.fresh = True
        self.last_end = cycle
        if self.run:
            self.state = PRIMING
            self.prime_until = cycle + PRIME_WAIT
        else:
            self.stop(cycle)

    def snapshot(self, time, results, number):
        if self.snap_hold:
            return
        first, last = time - EVENT_MARGIN, time + EVENT_MARGIN
        self.history.set(SNAP_FRAME, number & 0xFFFFFFFF, first, last)
        for quadrant, result in zip(QUADRANTS, results):
            self.history.set(snap_sum(quadrant), result.hits | int(result.track) << 16, first, last)
            for entry in range(self.depth):
                value = 0
                if entry < len(result.candidates):
                    value = result.candidates[entry].register()
                self.history.set(snap_cand(quadrant, entry), value, first, last)

    # -- Whole run -------------------------------------------------------------

    def simulate(self, setup, stim, operations, offsets, tail=200):
        time = -10 ** 5
        for address, data in setup:
            if self.write(time, address, data):
                raise ModelError(f'setup write {address:#05x} ends with PSLVERR')
            time += 1
        if self.state == STOPPED:
            raise ModelError('setup leaves the trigger stopped')

        starts = [cycle for cycle, line in enumerate(stim) if line[0] & 1]
        if len(starts) != len(operations):
            raise ModelError(f'{len(starts)} operation marks for {len(operations)} operations')
        for earlier, later in zip(starts, starts[1:]):
            if later - earlier < OP_SPACING:
                raise ModelError(f'operations at {earlier} and {later} are too close')

        results = [None] * len(operations)
        landings = [None] * len(operations)
        states = [None] * len(operations)

        def perform(index, operation):
            def action(time):
                landings[index] = time
                states[index] = self.state
                results[index] = (self.write(time, operation.address, operation.data), 0)
            return action

        for index, (start, operation) in enumerate(zip(starts, operations)):
            if operation.write:
                self.schedule(start + offsets[index], perform(index, operation))

        for cycle in range(len(stim) + tail):
            self.run_events(cycle)
            if cycle < len(stim):
                _, valid, sof, data = stim[cycle]
                self.ingress(cycle, valid, sof, data)
        self.run_events(10 ** 9)

        for index, (start, operation) in enumerate(zip(starts, operations)):
            if not operation.write:
                results[index] = self.read(operation.address, start + LANDING_EARLY,
                                           start + LANDING_LATE)
        return Outcome(sorted(self.words), results, self.frames, self.memory, landings, states)


def landing_variants(count, seed=1):
    """Landing offsets of every operation: both ends of the window and random draws."""
    rng = random.Random(seed)
    variants = [[offset] * count for offset in (0, LANDING_EARLY, LANDING_LATE, 32)]
    for _ in range(4):
        variants.append([rng.randint(LANDING_EARLY, LANDING_LATE) for _ in range(count)])
    return variants


def run_case(setup, stim, operations, depth=CAND_DEPTH):
    """Run a case at every landing variant; every variant must give one outcome."""
    reference = None
    for offsets in landing_variants(len(operations)):
        outcome = Trigger(depth).simulate(setup, stim, operations, offsets)
        if reference is None:
            reference = outcome
            continue
        if outcome.words != reference.words:
            raise ModelError(f'trigger words depend on operation landing ({offsets})')
        if outcome.results != reference.results:
            changed = [index for index, (one, other) in
                       enumerate(zip(outcome.results, reference.results)) if one != other]
            raise ModelError(f'operations {changed} depend on operation landing')
    return reference
