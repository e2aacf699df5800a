"""Step-accurate model of the signal quality analyzer."""

from detector import (STATE_BITS, STATE_COUNT, STATE_BRANCHES, PREDECESSORS,
                      DECISION_FIELDS, BRANCH_COUNT, BRANCH_LEVEL0, BRANCH_LEVEL1,
                      NOMINAL_LEVELS, predecessor, branch_levels, modulo_less)

MASK32 = 0xFFFFFFFF
SEGMENT = 256
FORWARD_LATENCY = 1032
BUFFER_LATENCY = 1035
BUFFER_WORDS = 512
LATENESS_LIMIT = 4096
CANDIDATES = 5
LOCK_LIMIT = 1
LOCK_WAIT = 2048

ID_VALUE = 0x53510100
CTRL_RESET = 0x1C9
EDGE_HEADER = 0x5D000200
AMP_HEADER = 0x5D010200

ADDRESS_ID = 0x000
ADDRESS_CONFIG = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_CTRL = 0x00C
ADDRESS_COMMAND = 0x010
ADDRESS_SNAP_BITS = 0x014
ADDRESS_SNAP_CYCLES = 0x018
ADDRESS_SNAP_STEPS = 0x01C
ADDRESS_DROPPED_EDGE = 0x020
ADDRESS_DROPPED_AMP = 0x024
ADDRESS_TAP = 0x100
ADDRESS_LEVEL = 0x140
ADDRESS_EDGE_COUNT = 0x200
ADDRESS_EDGE_SUM = 0x240
ADDRESS_MARK8_SUM = 0x280
ADDRESS_MARK8_COUNT = 0x284
ADDRESS_SPACE8_SUM = 0x288
ADDRESS_SPACE8_COUNT = 0x28C
ADDRESS_EDGE_MISSED = 0x290
ADDRESS_EDGE_LONG = 0x294
ADDRESS_ERR_CLASS = 0x300
ADDRESS_ERR_BITS = 0x320
ADDRESS_ERR_TOTAL = 0x324
ADDRESS_ERR_LOCK = 0x328

COMMAND_STATS_CLEAR = 1 << 0
COMMAND_EDGE_HIST_CLEAR = 1 << 1
COMMAND_AMP_HIST_CLEAR = 1 << 2
COMMAND_EDGE_HIST_DUMP = 1 << 3
COMMAND_AMP_HIST_DUMP = 1 << 4
COMMAND_ERR_START = 1 << 5
COMMAND_ERR_STOP = 1 << 6
COMMAND_SNAPSHOT = 1 << 7


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sign(value):
    return (value > 0) - (value < 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class RegisterError(Exception):
    """An access that the block answers with pslverr."""


class Histogram:
    def __init__(self, header):
        self.header = header
        self.bins = [0] * 512
        self.dropped = 0
        self.offered = 0
        self.clearing = False

    def clear(self):
        self.bins = [0] * 512
        self.dropped = 0
        self.offered = 0

    # a case that runs traffic through a clear pass sets clearing for its steps
    def update(self, address):
        self.offered += 1
        if self.clearing:
            self.dropped = (self.dropped + 1) & MASK32
        elif self.bins[address] < MASK32:
            self.bins[address] += 1

    def dump(self):
        return [self.header] + list(self.bins)


class Analyzer:
    """Driven by valid sample pairs (step) and by register accesses between
    steps. An attribute that mirrors an RTL register holds its value during the
    current step."""

    def __init__(self, taps=7):
        assert taps % 2 == 1 and 5 <= taps <= 11
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.trace = None
        self.reset()

    # reset

    def reset(self):
        taps = self.taps
        self.ctrl = CTRL_RESET
        self.accumulators = [0] * taps
        self.accumulators[self.centre] = 1024 << 8
        self.levels = list(NOMINAL_LEVELS)
        self.steps = 0
        self.detected_bits = 0
        self.snap_bits = 0
        self.snap_steps = 0

        self.samples = []
        self.products = (0, 0)
        self.y_pair = (0, 0)
        self.y_history = [(0, 0)] * 15
        self.branch_metrics = [0] * BRANCH_COUNT
        self.path_metrics = [0] * STATE_COUNT
        self.decisions = 0
        self.survivors = [0] * STATE_COUNT
        self.best = 0
        self.tentative = 0
        self.tentative_history = [0, 0]
        self.error_sign = 0
        self.tentative_bits = {}
        self.max_spread = 0

        self.banks = [[None] * SEGMENT for _ in range(4)]
        self.traceback_reads = [None, None]
        self.decode_reads = [None, None]
        self.traceback_start = 0
        self.traceback_state = None
        self.traceback_result = None
        self.decode_state = None
        self.decode_output = (False, 0, 0, 0, 0, 0, 0)
        self.detected = {}

        self.forward = []
        self.buffer = [None] * BUFFER_WORDS
        self.buffer_writes = {}
        self.syncs = []

        self.edge_count = [0] * 14
        self.edge_sum = [0] * 14
        self.mark8_sum = 0
        self.mark8_count = 0
        self.space8_sum = 0
        self.space8_count = 0
        self.edge_missed = 0
        self.edge_long = 0
        self.last_edge = 0
        self.edge_events = []

        self.hist_edge = Histogram(EDGE_HEADER)
        self.hist_amp = Histogram(AMP_HEADER)
        self.dumps = []

        self.error_class = [0] * 8
        self.error_bits = 0
        self.error_total = 0
        self.error_lock = 0
        self.armed = False
        self.locked = False
        self.overflow = False
        self.lock_failed = False
        self.held = None
        self.lock_position = None
        self.word_index = 0
        self.run_value = None
        self.run_length = 0
        self.run_errors = 0
        self.ecc_queue = []
        self.ecc_log = []

    # control fields

    @property
    def eq_adapt(self):
        return self.ctrl & 1

    @property
    def eq_mu(self):
        return (self.ctrl >> 1) & 3

    @property
    def level_adapt(self):
        return (self.ctrl >> 3) & 1

    @property
    def level_mu(self):
        return (self.ctrl >> 4) & 3

    @property
    def edge_enable(self):
        return (self.ctrl >> 6) & 1

    @property
    def edge_hist_enable(self):
        return (self.ctrl >> 7) & 1

    @property
    def amp_hist_enable(self):
        return (self.ctrl >> 8) & 1

    def sample(self, index):
        return self.samples[index] if index >= 0 else 0

    def tap_values(self):
        return [a >> 8 for a in self.accumulators]

    def levels_int(self):
        return [saturate((level + 8) >> 4, 8) for level in self.levels]

    # one step

    def step(self, pair):
        s = self.steps
        x0, x1 = pair
        assert -128 <= x0 <= 127 and -128 <= x1 <= 127
        self.samples.append(x0)
        self.samples.append(x1)
        if self.trace:
            self.trace(self, s)

        # equalizer products of pair s with the taps of this step
        coefficients = self.tap_values()
        outputs = []
        for k in (2 * s, 2 * s + 1):
            total = 0
            for i, c in enumerate(coefficients):
                if c and k - i >= 0:
                    total += c * self.samples[k - i]
            outputs.append(saturate((total + 512) >> 10, 8))
        new_products = (outputs[0], outputs[1])

        # branch metrics of pair s-2
        lint = self.levels_int()
        y0, y1 = self.y_pair
        new_branch_metrics = [abs(y0 - lint[BRANCH_LEVEL0[b]]) + abs(y1 - lint[BRANCH_LEVEL1[b]])
                              for b in range(BRANCH_COUNT)]

        # add-compare-select of pair s-3
        old_metrics = self.path_metrics
        metrics = self.branch_metrics
        new_path_metrics = [0] * STATE_COUNT
        new_decisions = 0
        for state in range(STATE_COUNT):
            best_value = None
            best_index = 0
            for index, branch in enumerate(STATE_BRANCHES[state]):
                candidate = (old_metrics[PREDECESSORS[state][index]] + metrics[branch]) & 0xFFF
                if best_value is None or modulo_less(candidate, best_value):
                    best_value = candidate
                    best_index = index
            new_path_metrics[state] = best_value
            new_decisions |= best_index << DECISION_FIELDS[state][0]

        # survivors and best state of pair s-4
        new_survivors = [0] * STATE_COUNT
        for state in range(STATE_COUNT):
            previous = predecessor(self.decisions, state)
            new_survivors[state] = ((self.survivors[previous] & 0x3FFFFF) << 2) | (STATE_BITS[state] >> 2)
        new_best = 0
        for state in range(1, STATE_COUNT):
            if modulo_less(old_metrics[state], old_metrics[new_best]):
                new_best = state
        spread = max((m - old_metrics[new_best]) & 0xFFF for m in old_metrics)
        if s >= 4 and spread > self.max_spread:
            self.max_spread = spread

        # tentative bits of pair s-16
        new_tentative = (self.survivors[self.best] >> 22) & 3
        if s >= 16:
            self.tentative_bits[s - 16] = new_tentative

        # LMS error signs of pair s-17
        q_bits = self.tentative
        q1_bits = self.tentative_history[0]
        q2_bits = self.tentative_history[1]
        b = [(q2_bits >> 0) & 1, (q2_bits >> 1) & 1, (q1_bits >> 0) & 1, (q1_bits >> 1) & 1,
             (q_bits >> 0) & 1, (q_bits >> 1) & 1]
        pr0 = b[4] + 2 * b[3] + 2 * b[2] + 2 * b[1] + b[0]
        pr1 = b[5] + 2 * b[4] + 2 * b[3] + 2 * b[2] + b[1]
        ey0, ey1 = self.y_history[14]
        e0 = ey0 - (16 * pr0 - 64)
        e1 = ey1 - (16 * pr1 - 64)
        new_error_sign = ((e0 != 0) | ((e0 < 0) << 1) | ((e1 != 0) << 2) | ((e1 < 0) << 3))

        # tap update from pair s-18
        new_accumulators = self.accumulators
        if self.eq_adapt:
            q = s - 18
            sign0 = 0 if not self.error_sign & 1 else (-1 if self.error_sign & 2 else 1)
            sign1 = 0 if not self.error_sign & 4 else (-1 if self.error_sign & 8 else 1)
            if q >= 0 and (sign0 or sign1):
                mu = self.eq_mu
                new_accumulators = []
                for i, a in enumerate(self.accumulators):
                    change = sign0 * self.sample(2 * q - i) + sign1 * self.sample(2 * q + 1 - i)
                    new_accumulators.append(saturate(a - (change << mu), 20))

        # traceback memory: write, traceback read, decode read
        period, position = divmod(s, SEGMENT)
        traceback_word = self.traceback_reads[1]
        decode_word = self.decode_reads[1]
        self.traceback_reads = [self.banks[(period - 1) % 4][255 - position], self.traceback_reads[0]]
        self.decode_reads = [self.banks[(period - 3) % 4][255 - position], self.decode_reads[0]]
        self.banks[period % 4][position] = (self.decisions, self.y_history[1])

        # traceback of segment period-1
        new_traceback_start = self.best if position == 0 else self.traceback_start
        new_traceback_result = self.traceback_result
        origin = self.traceback_start if position == 2 else self.traceback_state
        new_traceback_state = self.follow(origin, traceback_word)
        if position == 1:
            new_traceback_result = new_traceback_state

        # decode of segment period-3
        decode_period = period if position >= 2 else period - 1
        address = (257 - position) % 256
        origin = self.traceback_result if position == 2 else self.decode_state
        new_decode_state = self.follow(origin, decode_word)
        if decode_period >= 3:
            decisions, (dy0, dy1) = decode_word
            level0, level1 = branch_levels(origin, new_decode_state)
            new_decode_output = (True, STATE_BITS[origin] >> 2, dy0, dy1, level0, level1, address)
            pair_number = SEGMENT * (decode_period - 3) - 4 + address
            self.detected[pair_number] = STATE_BITS[origin] >> 2
        else:
            new_decode_output = (False, 0, 0, 0, 0, 0, 0)

        # decode output held in this step: levels, amplitude histogram, bit count
        valid, bits, dy0, dy1, level0, level1, _ = self.decode_output
        new_levels = self.levels
        if valid:
            if self.level_adapt:
                change = [0] * 16
                change[level0] += sign(16 * dy0 - self.levels[level0]) << self.level_mu
                change[level1] += sign(16 * dy1 - self.levels[level1]) << self.level_mu
                new_levels = [saturate(level + delta, 12) for level, delta in zip(self.levels, change)]
            if self.amp_hist_enable:
                self.hist_amp.update((level0 << 5) | ((dy0 + 128) >> 3))
            self.detected_bits = (self.detected_bits + 2) & MASK32

        # edge analyzer on pair s-20
        if s >= 20:
            self.edges(s - 20, s)

        # forward stream and alignment buffer
        if s >= FORWARD_LATENCY - 4:
            self.forward_pair(s - FORWARD_LATENCY, s)
        if s >= BUFFER_LATENCY and (s - BUFFER_LATENCY) % 8 == 0:
            word_number = (s - BUFFER_LATENCY) // 8
            value = 0
            for bit in range(16):
                value |= self.forward[16 * word_number + bit] << bit
            self.buffer[word_number % BUFFER_WORDS] = value
            self.buffer_writes[word_number] = s

        # corrected words taken in this step
        if self.held is not None:
            self.retry_lock(s)
        while self.ecc_queue and self.ecc_queue[0][0] <= s and self.ready(s):
            offer, word = self.ecc_queue.pop(0)
            self.accept(word, s, offer)

        # commit
        self.y_history = [self.y_pair] + self.y_history[:-1]
        self.y_pair = self.products
        self.products = new_products
        self.branch_metrics = new_branch_metrics
        self.path_metrics = new_path_metrics
        self.decisions = new_decisions
        self.survivors = new_survivors
        self.best = new_best
        self.tentative_history = [self.tentative, self.tentative_history[0]]
        self.tentative = new_tentative
        self.error_sign = new_error_sign
        self.accumulators = new_accumulators
        self.traceback_start = new_traceback_start
        self.traceback_state = new_traceback_state
        self.traceback_result = new_traceback_result
        self.decode_state = new_decode_state
        self.decode_output = new_decode_output
        self.levels = new_levels
        self.steps = s + 1

    @staticmethod
    def follow(state, word):
        if state is None or word is None:
            return None
        return predecessor(word[0], state)

    # edge analyzer

    def edges(self, q, s):
        bits = self.tentative_bits[q]
        previous = self.tentative_bits.get(q - 1, 0)
        stream = {2 * q - 1: (previous >> 1) & 1, 2 * q: bits & 1, 2 * q + 1: (bits >> 1) & 1}
        for k in (2 * q, 2 * q + 1):
            if k < 1 or stream[k] == stream[k - 1]:
                continue
            rising = stream[k] == 1
            length = k - self.last_edge
            self.last_edge = k
            if length < 2:
                self.edge_events.append((s, k, 'one-bit run'))
                continue
            shift = self.crossing(k, rising)
            if shift is None:
                if self.edge_enable:
                    self.edge_missed = (self.edge_missed + 1) & MASK32
                self.edge_events.append((s, k, 'missed'))
                continue
            polarity = 0 if rising else 1
            edge_class = length - 2 if length <= 8 else 7
            if self.edge_enable:
                if edge_class < 7:
                    index = 7 * polarity + edge_class
                    self.edge_count[index] = (self.edge_count[index] + 1) & MASK32
                    self.edge_sum[index] = (self.edge_sum[index] + shift) & MASK32
                else:
                    self.edge_long = (self.edge_long + 1) & MASK32
                if length == 8:
                    centre = self.sample(k - self.centre - 3) + self.sample(k - self.centre - 2)
                    if rising:
                        self.space8_sum = (self.space8_sum + centre) & MASK32
                        self.space8_count = (self.space8_count + 1) & MASK32
                    else:
                        self.mark8_sum = (self.mark8_sum + centre) & MASK32
                        self.mark8_count = (self.mark8_count + 1) & MASK32
            histogram_bin = min(31, max(0, (shift >> 1) + 16))
            address = (polarity << 8) | (edge_class << 5) | histogram_bin
            if self.edge_hist_enable:
                self.hist_edge.update(address)
            self.edge_events.append((s, k, address, shift))

    def crossing(self, k, rising):
        m0 = k - self.centre + 1
        for m in (m0, m0 - 1, m0 + 1):
            first = self.sample(m)
            second = self.sample(m + 1)
            if rising and not (first < 0 <= second):
                continue
            if not rising and not (second < 0 <= first):
                continue
            fraction = min(31, (32 * abs(first)) // (abs(first) + abs(second)))
            return 32 * (m - m0) + fraction - 16
        return None

    # forward stream, frame syncs, error counter

    def forward_pair(self, p, s):
        bits = self.detected[p]
        for i in (0, 1):
            self.forward.append((bits >> i) & 1)
            self.check_sync(s)

    def check_sync(self, s):
        last = len(self.forward) - 1
        start = last - 18
        if start < 1:
            return
        f = self.forward
        first = f[start]
        if f[start - 1] == first or f[last] == f[last - 1]:
            return
        if any(f[start + i] != first for i in range(9)):
            return
        if any(f[start + 9 + i] == first for i in range(9)):
            return
        self.syncs.append((start, s))

    def buffer_word_step(self, bit_index):
        return 8 * (bit_index // 16) + BUFFER_LATENCY

    def detected_word(self, position):
        value = 0
        for bit in range(32):
            value |= self.forward[position + bit] << bit
        return value

    def offer(self, step, word):
        assert not self.ecc_queue or step >= self.ecc_queue[-1][0]
        assert step >= self.steps
        self.ecc_queue.append((step, word))

    def candidates(self, s):
        """Candidates whose 32 bits are in the buffer by step s."""
        return [position for position, detected_step in self.syncs[-CANDIDATES:]
                if detected_step <= s and self.buffer_word_step(position + 31) <= s]

    def ready(self, s):
        """ecc_ready for the next corrected word in step s."""
        if not self.armed or self.overflow or self.lock_failed:
            return True
        if self.held is not None:
            return False
        if not self.locked:
            return bool(self.candidates(s))
        position = self.lock_position + 32 * self.word_index
        return self.buffer_word_step(position + 31) <= s

    def compare_candidates(self, positions, word):
        """Fewest disagreeing bits, the newest among equals."""
        best = None
        for position in positions:
            difference = bin(self.detected_word(position) ^ word).count('1')
            if best is None or difference <= best[0]:
                best = (difference, position)
        return best

    def accept(self, word, s, offer=None):
        record = {'step': s, 'offer': s if offer is None else offer, 'word': word, 'armed': self.armed}
        self.ecc_log.append(record)
        if not self.armed or self.overflow or self.lock_failed:
            record['action'] = 'dropped'
            return
        if not self.locked:
            usable = self.candidates(s)
            assert usable, 'no frame sync candidate for the first corrected word'
            best = self.compare_candidates(usable, word)
            record['candidates'] = usable
            self.held = {'word': word, 'step': s, 'tried': set(usable), 'best': best[0], 'record': record}
            if best[0] > LOCK_LIMIT:
                record['action'] = 'held'
                return
            self.lock(best, s)
        self.compare(word, s, record)

    def retry_lock(self, s):
        """The held first word against each candidate that is written later."""
        held = self.held
        new = [p for p in self.candidates(s) if p not in held['tried']]
        if new:
            held['tried'].update(new)
            best = self.compare_candidates(new, held['word'])
            held['best'] = min(held['best'], best[0])
            if best[0] <= LOCK_LIMIT:
                record = held['record']
                record['candidates'] = record['candidates'] + new
                record['locked_step'] = s
                self.lock(best, held['step'])
                self.compare(held['word'], held['step'], record)
                return
        if s - held['step'] >= LOCK_WAIT:
            self.lock_failed = True
            self.error_lock = held['best']
            self.held = None
            self.ecc_log.append({'step': s, 'action': 'lock failed', 'best': self.error_lock})

    def lock(self, best, s):
        self.held = None
        self.locked = True
        self.lock_position = best[1]
        self.error_lock = best[0]
        self.word_index = 0
        self.run_value = None

    def compare(self, word, s, record):
        position = self.lock_position + 32 * self.word_index
        lateness = s - self.buffer_word_step(position + 31)
        record['position'] = position
        record['lateness'] = lateness
        if lateness > LATENESS_LIMIT:
            self.overflow = True
            record['action'] = 'overflow'
            return
        detected = self.detected_word(position)
        record['errors'] = bin(detected ^ word).count('1')
        record['action'] = 'compared'
        for bit in range(32):
            value = (word >> bit) & 1
            if self.run_value is not None and value != self.run_value:
                run_class = min(7, max(0, self.run_length - 2))
                self.error_class[run_class] = (self.error_class[run_class] + self.run_errors) & MASK32
                self.run_length = 0
                self.run_errors = 0
            self.run_value = value
            self.run_length += 1
            if value != (detected >> bit) & 1:
                self.run_errors += 1
                self.error_total = (self.error_total + 1) & MASK32
        self.error_bits = (self.error_bits + 32) & MASK32
        self.word_index += 1

    # registers

    def status(self):
        return ((self.steps >= 3 * SEGMENT) | (self.armed << 5) | (self.locked << 6)
                | (self.overflow << 7) | (self.lock_failed << 8))

    def read(self, address):
        address &= 0xFFC
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONFIG:
            return self.taps
        if address == ADDRESS_STATUS:
            return self.status()
        if address == ADDRESS_CTRL:
            return self.ctrl
        if address == ADDRESS_COMMAND:
            return 0
        if address == ADDRESS_SNAP_BITS:
            return self.snap_bits
        if address == ADDRESS_SNAP_CYCLES:
            return None
        if address == ADDRESS_SNAP_STEPS:
            return self.snap_steps
        if address == ADDRESS_DROPPED_EDGE:
            return self.hist_edge.dropped
        if address == ADDRESS_DROPPED_AMP:
            return self.hist_amp.dropped
        if ADDRESS_TAP <= address < ADDRESS_TAP + 4 * self.taps:
            return (self.accumulators[(address - ADDRESS_TAP) // 4] >> 8) & MASK32
        if ADDRESS_LEVEL <= address < ADDRESS_LEVEL + 64:
            return self.levels[(address - ADDRESS_LEVEL) // 4] & MASK32
        if ADDRESS_EDGE_COUNT <= address < ADDRESS_EDGE_COUNT + 56:
            return self.edge_count[(address - ADDRESS_EDGE_COUNT) // 4]
        if ADDRESS_EDGE_SUM <= address < ADDRESS_EDGE_SUM + 56:
            return self.edge_sum[(address - ADDRESS_EDGE_SUM) // 4]
        simple = {
            ADDRESS_MARK8_SUM: self.mark8_sum,
            ADDRESS_MARK8_COUNT: self.mark8_count,
            ADDRESS_SPACE8_SUM: self.space8_sum,
            ADDRESS_SPACE8_COUNT: self.space8_count,
            ADDRESS_EDGE_MISSED: self.edge_missed,
            ADDRESS_EDGE_LONG: self.edge_long,
            ADDRESS_ERR_BITS: self.error_bits,
            ADDRESS_ERR_TOTAL: self.error_total,
            ADDRESS_ERR_LOCK: self.error_lock,
        }
        if address in simple:
            return simple[address]
        if ADDRESS_ERR_CLASS <= address < ADDRESS_ERR_CLASS + 32:
            return self.error_class[(address - ADDRESS_ERR_CLASS) // 4]
        raise RegisterError(hex(address))

    def readable(self, address):
        try:
            self.read(address)
        except RegisterError:
            return False
        return True

    def write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if not self.readable(address) and address != ADDRESS_COMMAND:
            raise RegisterError(hex(address))
        if address == ADDRESS_CTRL:
            self.ctrl = data & 0x1FF
        elif address == ADDRESS_COMMAND:
            self.command(data)
        elif ADDRESS_TAP <= address < ADDRESS_TAP + 4 * self.taps:
            self.accumulators[(address - ADDRESS_TAP) // 4] = signed(data, 12) << 8
        elif ADDRESS_LEVEL <= address < ADDRESS_LEVEL + 64:
            self.levels[(address - ADDRESS_LEVEL) // 4] = signed(data, 12)

    def command(self, data):
        if data & COMMAND_STATS_CLEAR:
            self.edge_count = [0] * 14
            self.edge_sum = [0] * 14
            self.mark8_sum = self.mark8_count = 0
            self.space8_sum = self.space8_count = 0
            self.edge_missed = self.edge_long = 0
        if data & COMMAND_EDGE_HIST_CLEAR:
            self.hist_edge.clear()
        if data & COMMAND_AMP_HIST_CLEAR:
            self.hist_amp.clear()
        if data & COMMAND_EDGE_HIST_DUMP:
            self.dumps.append((0, self.hist_edge.dump(), self.hist_edge.offered))
        if data & COMMAND_AMP_HIST_DUMP:
            self.dumps.append((1, self.hist_amp.dump(), self.hist_amp.offered))
        if data & COMMAND_ERR_START:
            self.error_class = [0] * 8
            self.error_bits = self.error_total = self.error_lock = 0
            self.armed = True
            self.locked = False
            self.overflow = False
            self.lock_failed = False
            self.held = None
            self.lock_position = None
            self.run_value = None
            self.run_length = 0
            self.run_errors = 0
        if data & COMMAND_ERR_STOP:
            self.armed = False
            self.held = None
        if data & COMMAND_SNAPSHOT:
            self.snap_bits = self.detected_bits
            self.snap_steps = self.steps & MASK32

    def register_addresses(self):
        addresses = [ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_CTRL, ADDRESS_COMMAND,
                     ADDRESS_SNAP_BITS, ADDRESS_SNAP_STEPS, ADDRESS_DROPPED_EDGE, ADDRESS_DROPPED_AMP]
        addresses += [ADDRESS_TAP + 4 * i for i in range(self.taps)]
        addresses += [ADDRESS_LEVEL + 4 * i for i in range(16)]
        addresses += [ADDRESS_EDGE_COUNT + 4 * c for c in range(14)]
        addresses += [ADDRESS_EDGE_SUM + 4 * c for c in range(14)]
        addresses += list(range(ADDRESS_MARK8_SUM, ADDRESS_EDGE_LONG + 4, 4))
        addresses += [ADDRESS_ERR_CLASS + 4 * r for r in range(8)]
        addresses += [ADDRESS_ERR_BITS, ADDRESS_ERR_TOTAL, ADDRESS_ERR_LOCK]
        return addresses
