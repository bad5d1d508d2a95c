# Hyacinth-PIC reference model

import bisect
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from coefficients import table as coefficient_table

COEFF = coefficient_table()
TAPS = len(COEFF[0])

# sizes
USERS = 8
NPART = 4
MAX_PATHS = 36
TABLE_WORDS = 256
CHIPS_PER_BLOCK = 256
SAMPLES_PER_BLOCK = 512
BLOCKS_PER_SLOT = 10
BLOCKS_PER_FRAME = 150
SAMPLES_PER_SLOT = SAMPLES_PER_BLOCK * BLOCKS_PER_SLOT
SAMPLES_PER_FRAME = SAMPLES_PER_BLOCK * BLOCKS_PER_FRAME
BUFFER_WORDS = 1024
ALIAS_LIMIT = 508
LEAD_MIN_LOWEST = 7
LEAD_MIN_DEFAULT = 8
LEAD_MAX_DEFAULT = 48
LEAD_MAX_LIMIT = 56
ANTENNAS_DEFAULT = 0xF
CYCLES_PER_SAMPLE = 15

# The list leaves out every delay that could alias at the largest L_max, so that a
# later L_max raise needs no list build (447 + 56 + 4 = 507).
DELAY_LIMIT = ALIAS_LIMIT - 4 - LEAD_MAX_LIMIT

# sample timing at the antenna ports
SAMPLE_GAP_MIN = 8
GRID_SPREAD_MAX = 60

# register map
CTRL = 0x000
LEAD = 0x004
CMD = 0x008
STATUS = 0x00C
IRQ_EN = 0x010
IRQ_STATUS = 0x014
CNT_LATE_STEP = 0x020
CNT_LATE_USER = 0x024
CNT_LATE_WORD = 0x028
CNT_EARLY_WORD = 0x02C
CNT_EXCLUDED = 0x030
CNT_LIST = 0x034
CNT_SAT = 0x038
CNT_SYNC = 0x03C
CNT_REALIGN = 0x040
RTT = 0x044
LEAD_MIN = 0x048
PERF_JOBS = 0x04C
PERF_BUSY = 0x050
USER_BASE = 0x100
USER_CODE = 0x0
USER_TIMING = 0x4
USER_GAIN = 0x8
USER_ENABLE = 0xC
PT_ADDR = 0x200
PT_DATA_LO = 0x204
PT_DATA_HI = 0x208

CMD_SETTINGS = 0x1
CMD_TABLE = 0x2
CMD_SNAPSHOT = 0x4

CTRL_FIELDS = 0xFF1

ST_CORE_RESET = 0x01
ST_PENDING = 0x02
ST_BUSY = 0x04
ST_SWAP_DONE = 0x08
ST_ALIGNED = 0x10

IRQ_SWAP = 0
IRQ_LATE_STEP = 1
IRQ_LATE_USER = 2
IRQ_WORD = 3
IRQ_SAT = 4
IRQ_SYNC = 5

# event codes
OP_WRITE = 1
OP_READ = 2
OP_DECODER = 3
OP_RANGE = 4
OP_POLL = 5
OP_START = 6
OP_DEADLINE = 7
OP_CORE_RESET = 8
OP_IRQ = 9

# sample flags
FLAG_SLOT = 0x01
FLAG_FRAME = 0x02
FLAG_NONE = 0x04
FLAG_SLOT_ANT = 0x10

# Timing margins in samples. The design's cycle timing inside these bounds is
# free, so every outcome that depends on it is a range or a don't-care.
CTRL_WINDOW = 4
LANDING_MARGIN = 8
REGEN_SPAN = 40
FIRST_BLOCK_START = 30
FIRST_BLOCK_SPAN = 75
LIST_BUILD_SPAN = 140
EVENT_SLACK = 16
SNAPSHOT_SLACK = 4
PENDING_SPAN = 16
TABLE_CLEAR_SPAN = 24
PROBE_SETTLE = 1024


class ModelError(Exception):
    pass


# arithmetic helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def parity(value):
    return bin(value).count("1") & 1


def bitrev8(value):
    return int(f"{value & 0xFF:08b}"[::-1], 2)


def ovsf(code, chip):
    return -1 if parity(code & bitrev8(chip)) else 1


def sign(bit):
    return -1 if bit else 1


# long scrambling code, four chips per step

X_MASK_Z2 = (1 << 4) | (1 << 7) | (1 << 18)
Y_MASK_Z2 = (1 << 4) | (1 << 6) | (1 << 17)
REGISTER_MASK = (1 << 25) - 1


class LongCode:
    def __init__(self, code=0):
        self.reload(code)

    def reload(self, code):
        self.x = (code & 0xFFFFFF) | (1 << 24)
        self.y = REGISTER_MASK
        self.index = 0

    def step4(self):
        x, y = self.x, self.y
        z1 = (x ^ y) & 0xF
        z2 = 0
        for k in range(4):
            z2 |= (parity(x & (X_MASK_Z2 << k)) ^ parity(y & (Y_MASK_Z2 << k))) << k
        self.x = (x >> 4) | ((((x >> 3) ^ x) & 0xF) << 21)
        self.y = (y >> 4) | ((((y >> 3) ^ (y >> 2) ^ (y >> 1) ^ y) & 0xF) << 21)
        self.index += 4
        return z1, z2

    def advance(self, chips):
        for _ in range(chips // 4):
            self.step4()

    def scrambling(self, chips):
        """Return (a, b) pairs of the complex code for the next chips."""
        pairs = []
        for _ in range(chips // 4):
            z1, z2 = self.step4()
            for k in range(4):
                a = -1 if (z1 >> k) & 1 else 1
                c2 = -1 if (z2 >> (k & 2)) & 1 else 1
                b = a * (-1 if k & 1 else 1) * c2
                pairs.append((a, b))
        return pairs


# user settings and block regeneration

@dataclass
class UserSettings:
    code: int = 0
    frame_start: int = 0
    beta_c: int = 0
    beta_hs: int = 0
    hs_code: int = 0
    hs_q: int = 0
    enable: int = 0


@dataclass
class Settings:
    enable: int = 0
    scale: int = 0
    antennas: int = ANTENNAS_DEFAULT
    lead_min: int = LEAD_MIN_DEFAULT
    lead_max: int = LEAD_MAX_DEFAULT
    users: list = field(default_factory=lambda: [UserSettings() for _ in range(USERS)])


@dataclass
class Bits:
    dpcch_bit: int
    dpcch_present: int
    hs_bit: int
    hs_present: int


def decode_word(word):
    block = word & 0xFF
    user = (word >> 8) & 0x7
    bits = Bits((word >> 16) & 1, (word >> 17) & 1, (word >> 18) & 1, (word >> 19) & 1)
    return block, user, bits


def encode_word(block, user, dpcch_bit, dpcch_present, hs_bit, hs_present):
    return (block & 0xFF) | ((user & 7) << 8) | (dpcch_bit << 16) | (dpcch_present << 17) \
        | (hs_bit << 18) | (hs_present << 19)


def regen_block(user, bits, generator):
    """Return the 256 chips (I, Q) of one block and advance the generator."""
    pairs = generator.scrambling(CHIPS_PER_BLOCK)
    chips = []
    for n, (a, b) in enumerate(pairs):
        hs = user.beta_hs * sign(bits.hs_bit) * ovsf(user.hs_code, n) if bits.hs_present else 0
        d_i = hs if user.hs_q == 0 else 0
        d_q = (user.beta_c * sign(bits.dpcch_bit) if bits.dpcch_present else 0) \
            + (hs if user.hs_q == 1 else 0)
        chips.append((sat(d_i * a - d_q * b, 8), sat(d_i * b + d_q * a, 8)))
    return chips


# interpolator lane

def interpolate(window, phase):
    out = []
    for j in range(4):
        t = 4 * j - phase
        base = t // 8
        row = COEFF[t % 8]
        acc_i = 0
        acc_q = 0
        for k in range(TAPS):
            chip = window[base + 1 + k]
            acc_i += row[k] * chip[0]
            acc_q += row[k] * chip[1]
        out.append((rnd(acc_i, 8), rnd(acc_q, 8)))
    return out


def weigh(x, weight):
    w_i, w_q = weight
    y_i = x[0] * w_i - x[1] * w_q
    y_q = x[0] * w_q + x[1] * w_i
    return sat(rnd(y_i, 2), 16), sat(rnd(y_q, 2), 16)


def lane(window, phase, weight):
    return [weigh(x, weight) for x in interpolate(window, phase)]


# path table words

def geometry_word(valid, user, delay, phase):
    return (valid << 31) | ((user & 7) << 16) | ((delay & 0x1FF) << 3) | (phase & 7)


def weight_word(weights):
    word = 0
    for k, (w_i, w_q) in enumerate(weights):
        word |= (((w_i & 0xFF) << 8) | (w_q & 0xFF)) << (16 * k)
    return word


def unpack_weights(word):
    return [(wrap((word >> (16 * k + 8)) & 0xFF, 8), wrap((word >> (16 * k)) & 0xFF, 8))
            for k in range(NPART)]


def build_list(table):
    """Return the scheduler list [(path, user, delay, phase)] and the excluded count."""
    candidates = []
    excluded = 0
    for path in range(TABLE_WORDS // 2):
        word = table[2 * path]
        if not (word >> 31) & 1:
            continue
        user = (word >> 16) & 7
        delay = (word >> 3) & 0x1FF
        phase = word & 7
        if delay >= DELAY_LIMIT:
            excluded += 1
            continue
        candidates.append((user, path, delay, phase))
    candidates.sort()
    excluded += max(0, len(candidates) - MAX_PATHS)
    return [(path, user, delay, phase) for user, path, delay, phase in candidates[:MAX_PATHS]], excluded


def timing_fault(gaps, flags):
    """Return why a case's sample timing breaks the antenna streams' rules, or None.

    gaps[k] is the number of cycles from slot k-1 to slot k. A slot that carries
    no sample keeps its place on the grid."""
    time = 0
    last = None
    low = None
    high = None
    for k, gap in enumerate(gaps):
        time += gap if k else 0
        if flags[k] & FLAG_NONE:
            continue
        if last is not None and time - last < SAMPLE_GAP_MIN:
            return f"sample {k} follows the previous one after {time - last} cycles, under {SAMPLE_GAP_MIN}"
        last = time
        offset = time - CYCLES_PER_SAMPLE * k
        low = offset if low is None else min(low, offset)
        high = offset if high is None else max(high, offset)
        if high - low > GRID_SPREAD_MAX:
            return (f"sample {k} takes the offsets from the {CYCLES_PER_SAMPLE}-cycle grid to {low}..{high}, "
                    f"a spread over {GRID_SPREAD_MAX} cycles")
    return None


# scheduler step timing

LANES = 3
LANE_CREDITS = 2
WINDOWS = 3
JOB_CYCLES = 4


class StepTiming:
    """Cycle model of one scheduler step, from its start to its last job.

    The banks never hold a lane back, so the four partitions return their
    credits in the same cycles and one stands for all."""

    def __init__(self, user_counts, last_lane=LANES - 1):
        self.counts = list(user_counts) + [0] * (USERS - len(user_counts))
        self.jobs = sum(self.counts)
        self.last_lane = last_lane

    def fetch_user(self, fetched):
        best = None
        for user in range(USERS):
            if self.counts[user] and not fetched[user]:
                if best is None or self.counts[user] > self.counts[best]:
                    best = user
        return best

    def run(self):
        """Return the busy cycle (1 for the first) of every job's issue."""
        fetched = [False] * USERS
        fetch_active = False
        fetch_word = 0
        fetch_window = 0
        read = None
        data_1 = None
        data_2 = None
        loading = [False] * WINDOWS
        full = [False] * WINDOWS
        unread = [0] * WINDOWS
        held = None
        issued = 0
        issue_cycles = []

        credits = [LANE_CREDITS] * LANES
        last_lane = self.last_lane
        credit_q = [False] * LANES
        job_q = None
        link_q = None
        queue = [0] * LANES
        lane_step = [None] * LANES
        credit_out = [False] * LANES

        cycle = 0
        while issued < self.jobs:
            cycle += 1
            if cycle > 64 * (self.jobs + 8):
                raise ModelError("step did not finish")

            # window fetch
            user = self.fetch_user(fetched)
            free = [not loading[w] and not full[w] for w in range(WINDOWS)]
            fill = free.index(True) if any(free) else None
            fetch_go = not fetch_active and user is not None and fill is not None
            arriving = [data_2 is not None and data_2 == (w, 2) for w in range(WINDOWS)]
            eligible = [(full[w] or arriving[w]) and unread[w] > 0 for w in range(WINDOWS)]
            source = None
            for w in range(WINDOWS):
                if eligible[w] and (source is None or unread[w] < unread[source]):
                    source = w

            # lane choice and issue
            lane = None
            for distance in range(LANES, 0, -1):
                candidate = (last_lane + distance) % LANES
                if credits[candidate]:
                    lane = candidate
            issue = held is not None and full[held] and lane is not None
            weight_read = source is not None and (held is None or issue)
            held_last = issue and unread[held] == 0

            # partition: the lane takes a queued job when it is idle or ends its job
            take = [queue[l] > 0 and (lane_step[l] is None or lane_step[l] == JOB_CYCLES - 1)
                    for l in range(LANES)]

            # registers
            credit_back = list(credit_q)
            credit_q = list(credit_out)
            credit_out = list(take)
            for l in range(LANES):
                queue[l] -= int(take[l])
                if take[l]:
                    lane_step[l] = 0
                elif lane_step[l] is not None:
                    lane_step[l] = None if lane_step[l] == JOB_CYCLES - 1 else lane_step[l] + 1
            if link_q is not None:
                queue[link_q] += 1
            link_q = job_q
            job_q = lane if issue else None
            for l in range(LANES):
                credits[l] += int(credit_back[l]) - int(issue and lane == l)
            if issue:
                last_lane = lane
                issued += 1
                issue_cycles.append(cycle)

            data_2 = data_1
            data_1 = read
            read = None
            if fetch_go:
                read = (fill, 0)
                fetched[user] = True
                fetch_active = True
                fetch_word = 1
                fetch_window = fill
                loading[fill] = True
                unread[fill] = self.counts[user]
            elif fetch_active:
                read = (fetch_window, fetch_word)
                if fetch_word == 2:
                    fetch_active = False
                else:
                    fetch_word += 1
            if data_2 is not None and data_2[1] == 2:
                loading[data_2[0]] = False
                full[data_2[0]] = True
            if weight_read:
                unread[source] -= 1
            if held_last:
                full[held] = False
            if weight_read:
                held = source
            elif issue:
                held = None
        self.last_lane = last_lane
        return issue_cycles


def step_cycles(user_counts):
    """Busy cycles of a step that starts with every credit returned."""
    return StepTiming(user_counts).run()[-1]


# event records

@dataclass
class Event:
    sample: int
    op: int
    addr: int = 0
    data: int = 0
    aux: int = 0
    mask: int = 0
    expect: bool = False


@dataclass
class Count:
    low: float
    high: float
    cmin: int
    cmax: int


@dataclass
class Epoch:
    start: int
    life: int
    end: int = None
    next_block: int = 1
    blocks: dict = field(default_factory=dict)
    active: list = field(default_factory=lambda: [False] * USERS)
    generators: list = field(default_factory=lambda: [LongCode() for _ in range(USERS)])
    store: list = field(default_factory=lambda: [[None, None] for _ in range(USERS)])
    lists: list = field(default_factory=list)
    pending: dict = None
    drops: dict = field(default_factory=dict)
    lead_min_low: int = LEAD_MIN_DEFAULT
    lead_max_high: int = LEAD_MAX_DEFAULT
    realign_window: int = 0


def cancelling(settings, antenna):
    return bool(settings.enable and (settings.antennas >> antenna) & 1)


def readout_sample(value, held, settings, suppressed, antenna):
    """Return ((I, Q), saturated) of the readout subtractor of one antenna."""
    if not cancelling(settings, antenna) or suppressed:
        return value, False
    limit = 1 << 23
    out_i = value[0] - (held[0] << settings.scale)
    out_q = value[1] - (held[1] << settings.scale)
    saturated = not (-limit <= out_i < limit and -limit <= out_q < limit)
    return (sat(out_i, 24), sat(out_q, 24)), saturated


# subsystem model

class Model:
    def __init__(self, flags, events):
        self.flags = list(flags)
        self.events = list(events)
        self.samples = len(self.flags)

        # APB side
        self.apb = {CTRL: ANTENNAS_DEFAULT << 8, LEAD: (LEAD_MAX_DEFAULT << 8) | LEAD_MIN_DEFAULT, IRQ_EN: 0,
                    PT_ADDR: 0, PT_DATA_LO: 0, PT_DATA_HI: 0}
        for user in range(USERS):
            for offset in (USER_CODE, USER_TIMING, USER_GAIN, USER_ENABLE):
                self.apb[USER_BASE + 16 * user + offset] = 0
        self.pt_latch = 0
        self.irq_clear = [-1e9] * 6
        self.swap_clear = -1e9

        # core side, histories kept across core resets
        self.lives = [(-1e9, 0)]
        self.settings_timeline = []
        self.list_history = []
        self.excluded_history = []
        self.counts = {name: [] for name in ("late_step", "late_user", "late_word", "early_word",
                                             "realign", "jobs", "swap")}
        self.counts.update({f"sat{a}": [] for a in range(NPART)})
        self.counts.update({f"sync{a}": [] for a in range(NPART)})
        self.epochs = []
        self.reads = []
        self.core_reset(-1e9, first=True)

    # core reset

    def core_reset(self, time, first=False):
        self.settings_timeline.append((time, Settings(), False))
        self.next_table = [0] * TABLE_WORDS
        self.current_table = [0] * TABLE_WORDS
        self.current_list = []
        self.list_history.append((time, time, 0, False))
        self.excluded_history.append((time, time, 0, False))
        self.reset_time = time
        self.snapshot_time = time
        self.previous_snapshot = time
        self.busy = ("clear", time, time + TABLE_CLEAR_SPAN) if not first else None
        self.pending_until = time
        self.epoch = None
        if not first:
            self.lives.append((time, len(self.lives)))

    @property
    def settings(self):
        return self.settings_timeline[-1][1]

    # time helpers

    def step_window(self, epoch, n):
        low = epoch.start + 2 * (n - epoch.lead_max_high)
        high = epoch.start + 2 * (n - epoch.lead_min_low) + 2
        return low, high

    def block_zone(self, epoch, block):
        if block == 1:
            return epoch.start + FIRST_BLOCK_START, epoch.start + FIRST_BLOCK_SPAN
        low, high = self.step_window(epoch, CHIPS_PER_BLOCK * (block - 1) + 2)
        return low, high + 4 + REGEN_SPAN

    def count(self, name, low, high, cmin=1, cmax=None):
        self.counts[name].append(Count(low, high, cmin, cmin if cmax is None else cmax))

    # advance the core to a time

    def advance(self, time):
        epoch = self.epoch
        if epoch is None:
            return
        while True:
            low, high = self.block_zone(epoch, epoch.next_block)
            if high >= time:
                break
            self.write_block(epoch, epoch.next_block, low, high)
        if epoch.pending and epoch.pending["window"][1] < time:
            self.apply_swap(epoch)

    def apply_swap(self, epoch):
        pending = epoch.pending
        epoch.lists.append((pending["step"], pending["list"], pending["table"]))
        self.current_table = pending["table"]
        self.current_list = pending["list"]
        low, high = pending["window"]
        self.list_history.append((low, high, len(pending["list"]), True))
        self.busy = ("copy", pending["commit"], low)
        epoch.pending = None

    def check_quiet(self, time, what, slack=EVENT_SLACK):
        """Fail when a block write may overlap the interval [time, time + slack]."""
        epoch = self.epoch
        if epoch is None:
            return
        low, high = self.block_zone(epoch, epoch.next_block)
        if low <= time + slack and high >= time:
            raise ModelError(f"{what} at sample {time} overlaps the write of block "
                             f"{epoch.next_block} ({low:.0f}..{high:.0f})")

    def write_block(self, epoch, block, low, high):
        settings = self.settings
        in_frame = block % BLOCKS_PER_FRAME
        chips = []
        for u in range(USERS):
            user = settings.users[u]
            if epoch.active[u] and not user.enable:
                epoch.active[u] = False
            if user.enable and in_frame == user.frame_start:
                epoch.active[u] = True
                epoch.generators[u].reload(user.code)
            bits = epoch.store[u][in_frame % 2]
            epoch.store[u][in_frame % 2] = None
            if not epoch.active[u]:
                chips.append(None)
            elif bits is None:
                self.count("late_user", low, high)
                epoch.generators[u].advance(CHIPS_PER_BLOCK)
                chips.append(None)
            else:
                chips.append(regen_block(user, bits, epoch.generators[u]))
        epoch.blocks[block] = chips
        epoch.next_block = block + 1

    # alignment

    def frame_sync(self, sample):
        epoch = self.epoch
        if epoch is None:
            self.start_epoch(sample)
            return
        if (sample - epoch.start) % SAMPLES_PER_FRAME == 0:
            return
        if epoch.pending:
            raise ModelError("restart with a table swap pending")
        self.advance(sample)
        epoch.end = sample
        self.count("realign", sample, sample + 1)
        lead_max = epoch.lead_max_high
        delays = [path[2] for _, paths, _ in epoch.lists for path in paths] or [0]
        window = 2 * (lead_max + max(delays) + 4)
        self.start_epoch(sample)
        self.epoch.realign_window = window

    def start_epoch(self, sample):
        life = self.lives[-1][1]
        epoch = Epoch(start=sample, life=life)
        epoch.lists.append((0, self.current_list, self.current_table))
        epoch.lead_min_low = self.settings.lead_min
        epoch.lead_max_high = self.settings.lead_max
        self.epoch = epoch
        self.epochs.append(epoch)

    # APB handling

    def apb_write(self, event, time):
        addr = event.addr & 0xFFF
        data = event.data
        error = 0
        if addr == CMD:
            error = self.command(data, time)
        elif addr == STATUS:
            if data & ST_SWAP_DONE:
                self.swap_clear = time
        elif addr == IRQ_STATUS:
            for bit in range(6):
                if (data >> bit) & 1:
                    self.irq_clear[bit] = time
        elif addr == IRQ_EN:
            self.apb[IRQ_EN] = data & 0x3F
        elif addr == PT_ADDR:
            self.apb[PT_ADDR] = data & 0xFF
        elif addr == PT_DATA_LO:
            self.apb[PT_DATA_LO] = data
        elif addr == PT_DATA_HI:
            self.apb[PT_DATA_HI] = data
            if self.table_busy(time, "table write"):
                error = 1
            else:
                self.next_table[self.apb[PT_ADDR]] = (data << 32) | self.apb[PT_DATA_LO]
        elif addr in (CTRL, LEAD) or USER_BASE <= addr < USER_BASE + 16 * USERS:
            if time < self.pending_until:
                if time < self.pending_until - PENDING_SPAN + 1:
                    error = 1
                else:
                    raise ModelError(f"settings write at {time} while a commit may be pending")
            elif addr == CTRL:
                self.apb[CTRL] = data & CTRL_FIELDS
            elif addr == LEAD:
                lead_min = data & 0x3F
                lead_max = (data >> 8) & 0x3F
                if lead_max > LEAD_MAX_LIMIT or lead_min < LEAD_MIN_LOWEST or lead_min >= lead_max:
                    error = 1
                else:
                    self.apb[LEAD] = data & 0x3F3F
            else:
                offset = (addr - USER_BASE) % 16
                masks = {USER_CODE: 0xFFFFFF, USER_TIMING: 0xFF, USER_GAIN: 0x1FF3F3F, USER_ENABLE: 1}
                self.apb[addr] = data & masks[offset]
        return error

    def table_busy(self, time, what):
        if self.busy is None:
            return False
        kind, begin, free = self.busy
        if kind == "clear":
            if time >= free:
                self.busy = None
                return False
            raise ModelError(f"{what} at {time} during the table clear after reset")
        if time < free:
            return True
        raise ModelError(f"{what} at {time}: the copy after the swap may be running; poll first")

    def apb_settings(self):
        settings = Settings()
        ctrl = self.apb[CTRL]
        settings.enable = ctrl & 1
        settings.scale = (ctrl >> 4) & 0xF
        settings.antennas = (ctrl >> 8) & 0xF
        settings.lead_min = self.apb[LEAD] & 0x3F
        settings.lead_max = (self.apb[LEAD] >> 8) & 0x3F
        for u in range(USERS):
            base = USER_BASE + 16 * u
            gain = self.apb[base + USER_GAIN]
            settings.users[u] = UserSettings(
                code=self.apb[base + USER_CODE], frame_start=self.apb[base + USER_TIMING],
                beta_c=gain & 0x3F, beta_hs=(gain >> 8) & 0x3F, hs_code=(gain >> 16) & 0xFF,
                hs_q=(gain >> 24) & 1, enable=self.apb[base + USER_ENABLE])
        return settings

    def command(self, data, time):
        error = 0
        if data & CMD_SETTINGS:
            if time < self.pending_until:
                error = 1
            else:
                self.commit_settings(time)
        if data & CMD_TABLE:
            if self.table_busy(time, "table commit"):
                error = 1
            else:
                self.commit_table(time)
        if data & CMD_SNAPSHOT:
            self.previous_snapshot = self.snapshot_time
            self.snapshot_time = time
        return error

    def commit_settings(self, time):
        old = self.settings
        new = self.apb_settings()
        users_changed = old.users != new.users
        ctrl_changed = (old.enable, old.scale, old.antennas) != (new.enable, new.scale, new.antennas)
        if users_changed:
            self.check_quiet(time - CTRL_WINDOW, "user settings commit", 2 * CTRL_WINDOW)
        epoch = self.epoch
        if epoch is not None and (new.lead_min, new.lead_max) != (old.lead_min, old.lead_max):
            self.lead_change(epoch, time, old, new)
        self.settings_timeline.append((time, new, ctrl_changed and time >= 0))
        self.pending_until = time + PENDING_SPAN

    def lead_change(self, epoch, time, old, new):
        epoch.lead_min_low = min(epoch.lead_min_low, new.lead_min)
        epoch.lead_max_high = max(epoch.lead_max_high, new.lead_max)
        if new.lead_min <= old.lead_min:
            return
        base = time - epoch.start
        chip_low = int(base - CTRL_WINDOW) // 2
        chip_high = int(base + CTRL_WINDOW) // 2 + 1
        sure_low = chip_high + old.lead_max + 2
        sure_high = chip_low + new.lead_min - 2
        maybe_low = chip_low + old.lead_min - 2
        maybe_high = chip_high + new.lead_min + 2
        sure = 0
        maybe = 0
        for n in range(maybe_low + (maybe_low & 1), maybe_high + 1, 2):
            if n % CHIPS_PER_BLOCK in (0, 2, 252, 254):
                raise ModelError(f"lead change at {time} may drop step {n}, which paces the regenerator")
            if sure_low <= n <= sure_high:
                epoch.drops[n] = "dropped"
                sure += 1
            else:
                epoch.drops[n] = "unknown"
            maybe += 1
        self.count("late_step", time - CTRL_WINDOW, time + CTRL_WINDOW + 8, sure, maybe)

    def commit_table(self, time):
        paths, excluded = build_list(self.next_table)
        self.excluded_history.append((time, time + LIST_BUILD_SPAN, excluded, False))
        table = list(self.next_table)
        epoch = self.epoch
        if epoch is None:
            self.current_table = table
            self.current_list = paths
            self.list_history.append((time, time + LIST_BUILD_SPAN, len(paths), False))
            self.busy = ("copy", time, time)
            return
        if epoch.pending:
            raise ModelError("second table commit before the swap")
        slot_chips = CHIPS_PER_BLOCK * BLOCKS_PER_SLOT
        n = slot_chips
        while True:
            low, high = self.step_window(epoch, n)
            if low > time + LIST_BUILD_SPAN:
                break
            if high >= time:
                raise ModelError(f"table commit at {time} too close to the slot start at step {n}")
            n += slot_chips
        epoch.pending = {"step": n, "list": paths, "table": table, "window": (low, high + 4),
                         "commit": time}
        self.busy = ("window", time, low)

    def poll(self, event, time):
        addr = event.addr & 0xFFF
        if addr != STATUS:
            return
        if event.mask & ST_BUSY and not event.aux & ST_BUSY and self.busy is not None:
            kind, begin, free = self.busy
            if kind == "window":
                raise ModelError(f"poll at {time} waits for a swap that has not happened")
            if kind == "copy":
                self.count("swap", free, time)
            self.busy = None
        if event.mask & ST_PENDING and not event.aux & ST_PENDING:
            self.pending_until = min(self.pending_until, time)

    def decoder_word(self, event, time):
        epoch = self.epoch
        if epoch is None:
            raise ModelError(f"decoder word at {time} before alignment")
        self.check_quiet(time, "decoder word")
        block, user, bits = decode_word(event.data)
        current = epoch.next_block % BLOCKS_PER_FRAME
        delta = (block - current) % BLOCKS_PER_FRAME
        if delta <= 1:
            epoch.store[user][block % 2] = bits
        elif delta < 75:
            self.count("early_word", time, time + EVENT_SLACK)
        else:
            self.count("late_word", time, time + EVENT_SLACK)

    # main loop

    def run(self):
        timeline = []
        for k, flags in enumerate(self.flags):
            if flags & FLAG_FRAME and not flags & FLAG_NONE:
                timeline.append((k, 0, k, None))
        setup = True
        for index, event in enumerate(self.events):
            if event.op == OP_START:
                setup = False
                continue
            time = -1.0 + index * 1e-6 if setup else event.sample + index * 1e-6
            if event.op == OP_CORE_RESET:
                time = event.sample + event.aux / CYCLES_PER_SAMPLE
            timeline.append((time, 1, index, event))
        timeline.sort(key=lambda item: (item[0], item[1], item[2]))

        for time, kind, _, event in timeline:
            self.advance(time)
            if kind == 0:
                self.frame_sync(int(time))
                continue
            self.handle(event, time)

        self.advance(self.samples + 4 * SAMPLES_PER_BLOCK)
        if self.epoch is not None:
            self.epoch.end = self.samples
        self.finish_steps()
        self.readout()
        return self

    def handle(self, event, time):
        if event.op == OP_WRITE:
            error = self.apb_write(event, time)
            if event.expect:
                event.aux = error
            elif (event.aux & 1) != error:
                raise ModelError(f"write {event.addr:#x} at {time}: model PSLVERR {error}")
        elif event.op in (OP_READ, OP_RANGE):
            self.reads.append((event, time, self.read_state(event, time)))
        elif event.op == OP_POLL:
            self.poll(event, time)
        elif event.op == OP_DECODER:
            self.decoder_word(event, time)
        elif event.op == OP_CORE_RESET:
            if self.epoch is not None:
                self.epoch.end = time
            self.core_reset(time)
        elif event.op == OP_IRQ:
            self.reads.append((event, time, self.read_state(event, time)))

    # register reads

    def read_state(self, event, time):
        addr = event.addr & 0xFFF
        state = {"addr": addr, "time": time, "snapshot": self.snapshot_time,
                 "previous": self.previous_snapshot, "reset": self.reset_time,
                 "irq_clear": list(self.irq_clear), "swap_clear": self.swap_clear,
                 "irq_en": self.apb[IRQ_EN], "busy": self.busy, "pending_until": self.pending_until,
                 "aligned": self.epoch is not None, "epoch": self.epoch}
        if addr == PT_DATA_LO:
            word = self.next_table[self.apb[PT_ADDR]]
            self.table_busy_read(time)
            self.pt_latch = word >> 32
            state["value"] = word & 0xFFFFFFFF
        elif addr == PT_DATA_HI:
            state["value"] = self.pt_latch
        elif addr in self.apb:
            state["value"] = self.apb[addr]
        return state

    def table_busy_read(self, time):
        if self.busy and self.busy[0] == "clear" and time < self.busy[2]:
            raise ModelError(f"table read at {time} during the table clear after reset")

    def counter_range(self, name, snapshot, reset):
        low = 0
        high = 0
        for item in self.counts[name]:
            if item.low < reset:
                continue
            if item.high < snapshot:
                low += item.cmin
                high += item.cmax
            elif item.low <= snapshot + SNAPSHOT_SLACK:
                high += item.cmax
        return low, high

    def event_seen(self, names, after, before):
        """Return (surely, maybe) that an event of the names lies in (after, before]."""
        surely = False
        maybe = False
        slack_after = SNAPSHOT_SLACK if after >= 0 else 0
        slack_before = SNAPSHOT_SLACK if before >= 0 else 0
        for name in names:
            for item in self.counts[name]:
                if item.cmax == 0:
                    continue
                if item.low > after and item.high < before and item.cmin > 0:
                    surely = True
                if item.high > after - slack_after and item.low <= before + slack_before:
                    maybe = True
        return surely, maybe

    def evaluate(self, event, time, state):
        """Return fields [(mask, low, high)] of the expected read data."""
        addr = state["addr"]
        snapshot = state["snapshot"]
        reset = state["reset"]

        def history(entries, at):
            value = 0
            candidates = set()
            for begin, end, item, core_timed in entries:
                if end < at:
                    value = item
                    candidates = set()
                elif begin <= at + (SNAPSHOT_SLACK if core_timed else 0):
                    candidates.add(item)
            values = candidates | {value}
            return min(values), max(values)

        def single(name):
            low, high = self.counter_range(name, snapshot, reset)
            return [(0xFFFFFFFF, low & 0xFFFFFFFF, high & 0xFFFFFFFF)]

        if addr == CTRL:
            return [(CTRL_FIELDS, state["value"], state["value"])]
        if addr == LEAD:
            return [(0x3F3F, state["value"], state["value"])]
        if addr == IRQ_EN:
            return [(0x3F, state["value"], state["value"])]
        if addr == PT_ADDR:
            return [(0xFF, state["value"], state["value"])]
        if USER_BASE <= addr < USER_BASE + 16 * USERS:
            return [(0xFFFFFFFF, state["value"], state["value"])]
        if addr in (PT_DATA_LO, PT_DATA_HI):
            return [(0xFFFFFFFF, state["value"], state["value"])]
        if addr == CMD:
            return [(0xFFFFFFFF, 0, 0)]
        if addr == CNT_LATE_STEP:
            return single("late_step")
        if addr == CNT_LATE_USER:
            return single("late_user")
        if addr == CNT_LATE_WORD:
            return single("late_word")
        if addr == CNT_EARLY_WORD:
            return single("early_word")
        if addr == CNT_REALIGN:
            return single("realign")
        if addr == PERF_JOBS:
            return single("jobs")
        if addr == CNT_EXCLUDED:
            low, high = history(self.excluded_history, snapshot)
            return [(0xFFFFFFFF, low, high)]
        if addr == CNT_LIST:
            low, high = history(self.list_history, snapshot)
            return [(0xFFFFFFFF, low, high)]
        if addr in (CNT_SAT, CNT_SYNC):
            prefix = "sat" if addr == CNT_SAT else "sync"
            fields = []
            for a in range(NPART):
                low, high = self.counter_range(f"{prefix}{a}", snapshot, reset)
                fields.append((0xFF << (8 * a), min(low, 255), min(high, 255)))
            return fields
        if addr == RTT:
            if snapshot - self.life_start(reset) > PROBE_SETTLE:
                return [(0xFF << (8 * a), 1, 8) for a in range(NPART)]
            return [(0, 0, 0)]
        if addr == LEAD_MIN:
            return [self.lead_min_field(state)]
        if addr == PERF_BUSY:
            return [(0, 0, 0)]
        if addr == STATUS:
            return self.status_fields(state)
        if addr == IRQ_STATUS:
            return self.irq_fields(state)
        return [(0xFFFFFFFF, 0, 0)]

    def life_start(self, reset):
        for k, flags in enumerate(self.flags):
            if k > reset and not flags & FLAG_NONE:
                return k
        return self.samples

    def lead_min_field(self, state):
        snapshot = state["snapshot"]
        previous = state["previous"]
        seen = [item for item in self.counts["jobs"]
                if item.high > previous - SNAPSHOT_SLACK and item.low <= snapshot + SNAPSHOT_SLACK]
        if not seen:
            return (0xFF, 0x7F, 0x7F)
        dropped = [item for item in self.counts["late_step"]
                   if item.high > previous - SNAPSHOT_SLACK and item.low <= snapshot + SNAPSHOT_SLACK]
        if dropped:
            return (0, 0, 0)
        leads = []
        for begin, settings, _ in self.settings_timeline:
            if begin <= previous:
                leads = [settings]
            elif begin <= snapshot + SNAPSHOT_SLACK:
                leads.append(settings)
        low = min(s.lead_min for s in leads)
        high = max(s.lead_max for s in leads)
        sure = any(item.high < snapshot and item.low > previous for item in seen)
        return (0xFF, low, high if sure else 0x7F)

    def status_fields(self, state):
        """Return fields [(mask, low, high)] in field units (value >> lowest mask bit)."""
        time = state["time"]
        fields = [(ST_CORE_RESET, 0, 0)]
        if time >= state["pending_until"]:
            fields.append((ST_PENDING, 0, 0))
        elif time < state["pending_until"] - PENDING_SPAN + 2:
            fields.append((ST_PENDING, 1, 1))
        busy = state["busy"]
        if busy is None:
            fields.append((ST_BUSY, 0, 0))
        elif busy[0] == "window" and busy[1] + 1 < time < busy[2]:
            fields.append((ST_BUSY, 1, 1))
        surely, maybe = self.event_seen(["swap"], state["swap_clear"], time)
        if surely:
            fields.append((ST_SWAP_DONE, 1, 1))
        elif not maybe:
            fields.append((ST_SWAP_DONE, 0, 0))
        epoch = state["epoch"]
        if epoch is None:
            fields.append((ST_ALIGNED, 0, 0))
        elif time > epoch.start + 4:
            fields.append((ST_ALIGNED, 1, 1))
        return fields

    def irq_status(self, state):
        """Return (sure bits, maybe bits) of IRQ_STATUS at the read."""
        time = state["time"]
        classes = {IRQ_SWAP: ["swap"], IRQ_LATE_STEP: ["late_step"], IRQ_LATE_USER: ["late_user"],
                   IRQ_WORD: ["late_word", "early_word"], IRQ_SAT: [f"sat{a}" for a in range(NPART)],
                   IRQ_SYNC: [f"sync{a}" for a in range(NPART)] + ["realign"]}
        sure = 0
        maybe = 0
        for bit, names in classes.items():
            surely, possibly = self.event_seen(names, state["irq_clear"][bit], time)
            sure |= surely << bit
            maybe |= possibly << bit
        return sure, maybe

    def irq_fields(self, state):
        sure, maybe = self.irq_status(state)
        fields = []
        for bit in range(6):
            if (sure >> bit) & 1:
                fields.append((1 << bit, 1, 1))
            elif not (maybe >> bit) & 1:
                fields.append((1 << bit, 0, 0))
        return fields

    # scheduler steps and reconstruction

    def finish_steps(self):
        for epoch in self.epochs:
            self.epoch_steps(epoch)

    def epoch_steps(self, epoch):
        end = epoch.end if epoch.end is not None else self.samples
        span = int(end - epoch.start) + 1
        last_block = max(epoch.blocks) if epoch.blocks else 0
        chips = []
        for u in range(USERS):
            flat = [(0, 0)] * (CHIPS_PER_BLOCK * (last_block + 2))
            for block, users in epoch.blocks.items():
                if users[u] is not None:
                    flat[CHIPS_PER_BLOCK * block:CHIPS_PER_BLOCK * (block + 1)] = users[u]
            chips.append(flat)
        size = span + 2 * SAMPLES_PER_BLOCK + 16
        recon = [([0] * size, [0] * size) for _ in range(NPART)]
        unknown = bytearray(size)
        touched = bytearray(size)
        delays = []
        n = CHIPS_PER_BLOCK
        while True:
            low, high = self.step_window(epoch, n)
            if low >= end or 2 * n >= size:
                break
            if n + 4 >= len(chips[0]):
                break
            entry = max((item for item in epoch.lists if item[0] <= n), key=lambda item: item[0])
            paths = entry[1]
            table = entry[2]
            status = epoch.drops.get(n, "taken")
            if high >= end:
                status = "unknown"
            if status == "taken":
                self.count_jobs(epoch, low, high, len(paths), len(paths))
            elif status == "unknown":
                self.count_jobs(epoch, low, high, 0, len(paths))
            cache = {}
            for path, user, delay, phase in paths:
                delays.append(delay)
                base = 2 * (n + delay)
                for j in range(4):
                    touched[base + j] = 1
                if status == "dropped":
                    continue
                if status == "unknown":
                    for j in range(4):
                        unknown[base + j] = 1
                    continue
                key = (user, phase)
                if key not in cache:
                    window = chips[user][n - 3:n + 5]
                    cache[key] = interpolate(window, phase) if any(c != (0, 0) for c in window) else None
                x = cache[key]
                if x is None:
                    continue
                weights = unpack_weights(table[2 * path + 1])
                for a in range(NPART):
                    out_i, out_q = recon[a]
                    for j in range(4):
                        z_i, z_q = weigh(x[j], weights[a])
                        out_i[base + j] += z_i
                        out_q[base + j] += z_q
            n += 2
        epoch.recon = recon
        epoch.unknown = unknown
        epoch.touched = touched
        epoch.delay_low = min(delays) if delays else 0
        epoch.delay_high = max(delays) if delays else 0

    def count_jobs(self, epoch, low, high, cmin, cmax):
        if cmax:
            self.counts["jobs"].append(Count(low, high + 4, cmin, cmax))

    # readout

    def readout(self):
        """Assign every buffer update to the sample that reads its word."""
        samples = self.samples
        self.held = [[None] * samples for _ in range(NPART)]
        self.dont_care = [bytearray(samples) for _ in range(NPART)]
        self.suppressed = [bytearray(samples) for _ in range(NPART)]
        self.index = [[-1] * samples for _ in range(NPART)]
        boundaries = [time for time, _ in self.lives[1:]] + [float(samples)]
        for a in range(NPART):
            life = 0
            words = [dict() for _ in self.lives]
            expected_index = None
            previous = None
            for k in range(samples):
                while k > boundaries[life]:
                    life += 1
                    expected_index = None
                    previous = None
                flags = self.flags[k]
                if flags & FLAG_NONE:
                    continue
                if expected_index is None:
                    expected_index = 0
                    self.add_read(words[life], k - 0.5, 0, k)
                sync = flags & FLAG_SLOT or flags & (FLAG_SLOT_ANT << a)
                index = expected_index
                if sync and index != 0:
                    self.count(f"sync{a}", k, k + 1)
                    index = 0
                    for m in range(k, min(k + BUFFER_WORDS, samples)):
                        self.suppressed[a][m] = 1
                    self.add_read(words[life], k + 0.4, 0, None)
                self.index[a][k] = index
                following = self.next_valid(k, boundaries[life])
                self.add_read(words[life], k + 0.5, (index + 1) % BUFFER_WORDS, following)
                expected_index = (index + 1) % BUFFER_WORDS
                previous = k
            for life_index, table in enumerate(words):
                for word in table.values():
                    word.sort(key=lambda item: item[0])
            self.assign(a, words)

    def next_valid(self, k, boundary):
        for m in range(k + 1, self.samples):
            if m > boundary:
                return None
            if not self.flags[m] & FLAG_NONE:
                return m
        return None

    @staticmethod
    def add_read(table, time, word, target):
        table.setdefault(word, []).append((time, target))

    def assign(self, a, words):
        held = self.held[a]
        dont_care = self.dont_care[a]
        sums = {}
        for epoch in self.epochs:
            table = words[epoch.life]
            out_i, out_q = epoch.recon[a]
            lead_min = epoch.lead_min_low
            lead_max = epoch.lead_max_high
            reach_low = 2 * epoch.delay_high + 3 + 2 * lead_max
            reach_high = 2 * epoch.delay_low + 2 * lead_min - LANDING_MARGIN
            end = epoch.end if epoch.end is not None else self.samples
            for s in range(len(epoch.touched)):
                if not epoch.touched[s]:
                    continue
                time = epoch.start + s
                reads = table.get(s % BUFFER_WORDS)
                if not reads:
                    continue
                low = time - reach_low
                high = time - reach_high
                if low >= end:
                    continue
                times = [item[0] for item in reads]
                first = bisect.bisect_right(times, low)
                after = bisect.bisect_right(times, high)
                if first < after:
                    for item in reads[first:after + 1]:
                        if item[1] is not None:
                            dont_care[item[1]] = 1
                    continue
                if after >= len(reads):
                    continue
                target = reads[after][1]
                if target is None:
                    continue
                if epoch.unknown[s]:
                    dont_care[target] = 1
                    continue
                total = sums.setdefault(target, [0, 0])
                total[0] += out_i[s]
                total[1] += out_q[s]
            if epoch.realign_window:
                for k in range(epoch.start, min(epoch.start + epoch.realign_window, self.samples)):
                    dont_care[k] = 1
        for target, (value_i, value_q) in sums.items():
            held[target] = (wrap(value_i, 16), wrap(value_q, 16))

    # outputs

    def ctrl_at(self, k):
        """Return (settings, candidates) of the readout at sample k.

        candidates lists every setting that the sample may see when it lies
        within CTRL_WINDOW of a change of CTRL, else it is empty."""
        current = None
        candidates = []
        life_start = max(time for time, _ in self.lives if time < k)
        life_end = min([time for time, _ in self.lives if time >= k] + [float(self.samples)])
        for time, settings, changed in self.settings_timeline:
            if time <= k:
                current = settings
            if changed and abs(int(time) - k) <= CTRL_WINDOW and life_start < time < life_end:
                before = [s for t, s, _ in self.settings_timeline if t < time]
                candidates += [before[-1], settings]
        return current, candidates

    def outputs(self, inputs):
        """Return expected outputs, masks, and resolve the read expectations.

        inputs[k][a] = (I, Q) for every sample k and antenna a."""
        samples = self.samples
        expected = [[(0, 0)] * NPART for _ in range(samples)]
        masks = [0] * samples
        limit = (1 << 23) - 1
        reach = (1 << 15) << max(s.scale for _, s, _ in self.settings_timeline)
        for a in range(NPART):
            self.counts[f"sat{a}"] = []
        for k in range(samples):
            if self.flags[k] & FLAG_NONE:
                continue
            settings, candidates = self.ctrl_at(k)
            for a in range(NPART):
                value = inputs[k][a]
                known = self.held[a][k] or (0, 0)
                suppressed = self.suppressed[a][k]
                result, saturated = readout_sample(value, known, settings, suppressed, a)
                if self.dont_care[a][k]:
                    possible = not suppressed and (abs(value[0]) + reach > limit
                                                   or abs(value[1]) + reach > limit)
                    if possible:
                        self.counts[f"sat{a}"].append(Count(k, k + 1, 0, 1))
                    continue
                if candidates:
                    outcomes = [readout_sample(value, known, s, suppressed, a)[1] for s in candidates]
                    if any(outcomes):
                        self.counts[f"sat{a}"].append(Count(k, k + 1, int(all(outcomes)), 1))
                    continue
                if saturated:
                    self.counts[f"sat{a}"].append(Count(k, k + 1, 1, 1))
                expected[k][a] = result
                masks[k] |= 1 << a
        self.expected = expected
        self.masks = masks
        self.resolve_reads()
        return expected, masks

    def resolve_reads(self):
        for event, time, state in self.reads:
            if event.op == OP_IRQ:
                sure, maybe = self.irq_status(state)
                enabled = state["irq_en"]
                if sure & enabled:
                    level = 1
                elif not maybe & enabled:
                    level = 0
                else:
                    raise ModelError(f"irq level at {time} is not defined")
                if event.expect:
                    event.data = level
                elif event.data & 1 != level:
                    raise ModelError(f"irq check at {time}: model level {level}")
                continue
            event.fields = self.evaluate(event, time, state)

