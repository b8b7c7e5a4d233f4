USERS = 32
BINS = 32
FRAME_CYCLES = 96
HALF_FRAME = 16
TAPS = 384
TAPS_PER_SAMPLE = 24
COEFFICIENT_WORDS = 96
OUTPUT_LATENCY = 204
RESTART_DELAY = 3
ON_GRID_COUNT = 93
STROBE_HOLDOFF = 2

ADDRESS_CTRL = 0x0000
ADDRESS_STATUS = 0x0001
ADDRESS_ACTIVE = 0x0002
ADDRESS_LOADED = 0x0003
ADDRESS_UNDERRUN = 0x0004
ADDRESS_OVERFLOW = 0x0005
ADDRESS_BINMAP = 0x0100
ADDRESS_SEED = 0x0200
ADDRESS_WORD = 0x1000
ADDRESS_COEF = 0x2000

STATUS_EPOCH_CUT = 1 << 1
STATUS_EPOCH_IGNORED = 1 << 2
STATUS_BIN_CONFLICT = 1 << 3
STATUS_FIFO_STALL = 1 << 4

FIFO_DEPTH = 16

# timing guards for judging a symbol word or ring write against a cycle
SYMBOL_GUARD = 2
RING_GUARD = 4

CORDIC_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)

TWIDDLES = (
    (16384, 0), (16069, 3196), (15137, 6270), (13623, 9102),
    (11585, 11585), (9102, 13623), (6270, 15137), (3196, 16069),
    (0, 16384), (-3196, 16069), (-6270, 15137), (-9102, 13623),
    (-11585, 11585), (-13623, 9102), (-15137, 6270), (-16069, 3196),
)


class ModelError(Exception):
    pass


class TimingAmbiguity(ModelError):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def bit_reverse5(index):
    result = 0
    for bit in range(5):
        result |= ((index >> bit) & 1) << (4 - bit)
    return result


# word layouts

def pack_state(phase, symbol, chip, code_i, code_q):
    return ((phase & 0xFFFFFF) << 40) | ((symbol & 0xF) << 36) | ((chip & 0x7F) << 29) \
        | ((code_i & 0x7FFF) << 14) | (code_q & 0x3FFF)


def unpack_state(word):
    return ((word >> 40) & 0xFFFFFF, (word >> 36) & 0xF, (word >> 29) & 0x7F,
            (word >> 14) & 0x7FFF, word & 0x3FFF)


def pack_frequency(frequency, doppler, gain, sf_log2, enable):
    return ((frequency & 0xFFFFFF) << 40) | ((doppler & 0xFF) << 32) | ((gain & 0x3FFF) << 18) \
        | ((sf_log2 & 0x7) << 15) | ((enable & 1) << 14)


def unpack_frequency(word):
    return ((word >> 40) & 0xFFFFFF, (word >> 32) & 0xFF, (word >> 18) & 0x3FFF,
            (word >> 15) & 0x7, (word >> 14) & 1)


def pack_seed(code_i, code_q):
    return ((code_i & 0x7FFF) << 14) | (code_q & 0x3FFF)


def pack_coefficients(taps):
    if len(taps) != TAPS:
        raise ModelError("need %d taps" % TAPS)
    words = [0] * COEFFICIENT_WORDS
    for m in range(HALF_FRAME):
        for s in range(6):
            word = 0
            for lane in range(4):
                tap = taps[m + 16 * (4 * s + lane)]
                if not -2048 <= tap <= 2047:
                    raise ModelError("tap %d does not fit 12 bits" % tap)
                word |= (tap & 0xFFF) << (12 * lane)
            words[6 * m + s] = word
    return words


def unpack_coefficients(words):
    taps = [0] * TAPS
    for m in range(HALF_FRAME):
        for s in range(6):
            word = words[6 * m + s]
            for lane in range(4):
                taps[m + 16 * (4 * s + lane)] = signed(word >> (12 * lane), 12)
    return taps


# long codes

def step_code_i(code):
    feedback = ((code >> 14) ^ (code >> 13)) & 1
    return ((code << 1) | feedback) & 0x7FFF


def step_code_q(code):
    feedback = ((code >> 13) ^ (code >> 12) ^ (code >> 11) ^ (code >> 1)) & 1
    return ((code << 1) | feedback) & 0x3FFF


# rotator

def cordic(in_i, in_q, angle):
    quadrant = (angle >> 14) & 3
    if quadrant == 0:
        x, y = in_i, in_q
    elif quadrant == 1:
        x, y = -in_q, in_i
    elif quadrant == 2:
        x, y = -in_i, -in_q
    else:
        x, y = in_q, -in_i
    x = signed(x, 18)
    y = signed(y, 18)
    z = angle & 0x3FFF

    for i, step in enumerate(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = signed(x, 18)
        y = signed(y, 18)
        z = signed(z, 18)

    return signed(x >> 1, 16), signed(y >> 1, 16)


# ifft

def ifft32(bins, wraps=None):
    data = [(re, im) for re, im in bins]
    for stage in range(5):
        span = 16 >> stage
        for base in range(0, BINS, 2 * span):
            for i in range(span):
                upper_re, upper_im = data[base + i]
                lower_re, lower_im = data[base + i + span]
                cos, sin = TWIDDLES[i * 16 // span]
                sum_re = (upper_re + lower_re) >> 1
                sum_im = (upper_im + lower_im) >> 1
                difference_re = upper_re - lower_re
                difference_im = upper_im - lower_im
                product_re = (difference_re * cos - difference_im * sin) >> 15
                product_im = (difference_re * sin + difference_im * cos) >> 15
                results = [sum_re, sum_im, product_re, product_im]
                for index, value in enumerate(results):
                    if not -32768 <= value <= 32767:
                        if wraps is not None:
                            wraps.append((stage, base + i, value))
                        results[index] = signed(value, 16)
                data[base + i] = (results[0], results[1])
                data[base + i + span] = (results[2], results[3])
    return [data[bit_reverse5(n)] for n in range(BINS)]


# synthesis filter

def synthesis_frame(taps, history, frame):
    samples = []
    saturations = 0
    for m in range(HALF_FRAME):
        sum_i = 0
        sum_q = 0
        for j in range(TAPS_PER_SAMPLE):
            past = history.get(frame - j)
            if past is None:
                continue
            tap = taps[m + 16 * j]
            value_i, value_q = past[(m + 16 * j) % BINS]
            sum_i += tap * value_i
            sum_q += tap * value_q
        out_i = (sum_i + 512) >> 10
        out_q = (sum_q + 512) >> 10
        if saturate16(out_i) != out_i or saturate16(out_q) != out_q:
            saturations += 1
        samples.append((saturate16(out_i), saturate16(out_q)))
    return samples, saturations


class SymbolWord:
    __slots__ = ("value", "earliest", "latest")

    def __init__(self, value, earliest, latest):
        self.value = value
        self.earliest = earliest
        self.latest = latest


class Sample:
    __slots__ = ("cycle", "out_i", "out_q", "frame", "index")

    def __init__(self, cycle, out_i, out_q, frame, index):
        self.cycle = cycle
        self.out_i = out_i
        self.out_q = out_q
        self.frame = frame
        self.index = index

    def word(self):
        return ((self.out_i & 0xFFFF) << 16) | (self.out_q & 0xFFFF)


class Modulator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.run = 0
        self.active = 0
        self.bins = list(range(USERS))
        self.seeds = [0] * USERS
        self.state_loaded = 0
        self.frequency_loaded = 0
        self.status = 0
        self.underrun = 0
        self.overflow = 0

        # none marks a word not written since reset, whose contents are not trusted
        self.state_words = [None] * USERS
        self.frequency_words = [None] * USERS
        self.coefficients = [None] * 256

        self.fifos = [[] for _ in range(USERS)]
        self.heads = [0] * USERS

        self.running = False
        self.segment = 0
        self.segment_start = None
        self.frame = 0
        self.epoch_index = 0
        self.reload_frame = 0
        self.frequency_zero = None
        self.taps = None
        self.history = {}
        self.pending = {}
        self.last_strobe = None

        self.samples = []
        self.pop_log = []
        self.underrun_log = []
        self.write_log = []
        self.epoch_log = []
        self.ifft_wraps = []
        self.saturations = 0
        self.chip_overruns = []

    # configuration

    def write(self, address, data, earliest=None, latest=None):
        if earliest is None:
            if self.running:
                raise ModelError("untimed write 0x%04x while running" % address)
            self._apply_stopped(address, data)
            return None
        if not self.running:
            self._apply_stopped(address, data)
            self.write_log.append((None, None, address, data))
            return None

        frame = self._landing_frame(earliest, latest)
        if frame < self.frame:
            raise ModelError("write 0x%04x lands in a frame already processed" % address)
        self.pending.setdefault(frame, []).append((address, data))
        self.write_log.append((self.segment, frame, address, data))
        return frame

    def _landing_frame(self, earliest, latest):
        offset = latest + RING_GUARD - self.segment_start
        frame = -(-offset // FRAME_CYCLES)
        if frame < 1:
            raise ModelError("write reaches the core before the first frame")
        previous_boundary = self.segment_start + FRAME_CYCLES * (frame - 1)
        if earliest < previous_boundary + RING_GUARD:
            raise TimingAmbiguity("write window %d..%d meets the boundary at %d"
                                  % (earliest, latest, previous_boundary))
        return frame

    def _apply_stopped(self, address, data):
        if ADDRESS_WORD <= address < ADDRESS_WORD + 2 * USERS:
            self._write_word(address - ADDRESS_WORD, data)
        elif ADDRESS_COEF <= address < ADDRESS_COEF + 256:
            self.coefficients[address - ADDRESS_COEF] = data & ((1 << 48) - 1)
        else:
            self._apply_register(address, data)

    def _write_word(self, index, data):
        data &= (1 << 64) - 1
        if index < USERS:
            self.state_words[index] = data
            self.state_loaded |= 1 << index
        else:
            self.frequency_words[index - USERS] = data
            self.frequency_loaded |= 1 << (index - USERS)

    def _apply_register(self, address, data):
        if address == ADDRESS_CTRL:
            self.run = data & 1
        elif address == ADDRESS_STATUS:
            self.status &= ~(data & 0x1E)
        elif address == ADDRESS_ACTIVE:
            self.active = data & self.state_loaded & self.frequency_loaded & 0xFFFFFFFF
        elif address == ADDRESS_UNDERRUN:
            self.underrun &= ~data
        elif address == ADDRESS_OVERFLOW:
            self.overflow &= ~data
        elif ADDRESS_BINMAP <= address < ADDRESS_BINMAP + USERS:
            self.bins[address - ADDRESS_BINMAP] = data & 0x1F
        elif ADDRESS_SEED <= address < ADDRESS_SEED + USERS:
            self.seeds[address - ADDRESS_SEED] = data & 0x1FFFFFFF
        elif ADDRESS_COEF <= address < ADDRESS_COEF + 256:
            raise ModelError("coefficient write while running is refused")
        else:
            raise ModelError("write to address 0x%04x is not a register" % address)

    # symbol input

    def offer_symbol(self, user, value, earliest, latest):
        self.fifos[user].append(SymbolWord(value & 0xFFFFFFFF, earliest, latest))

    def occupancy(self, user):
        return len(self.fifos[user]) - self.heads[user]

    def _head_present(self, user, cycle):
        fifo = self.fifos[user]
        head = self.heads[user]
        if head >= len(fifo):
            return False
        word = fifo[head]
        if word.latest + SYMBOL_GUARD <= cycle:
            return True
        if word.earliest >= cycle:
            return False
        raise TimingAmbiguity("user %d word %d (cycles %d..%d) meets its check at %d"
                              % (user, head, word.earliest, word.latest, cycle))

    def check_fifo_room(self):
        for user in range(USERS):
            pops = [cycle for cycle, _, _, popped in self.pop_log if popped == user]
            for index, word in enumerate(self.fifos[user]):
                done = sum(1 for cycle in pops if cycle + SYMBOL_GUARD <= word.earliest)
                if index - done >= FIFO_DEPTH:
                    raise ModelError("user %d word %d can meet a full FIFO" % (user, index))

    # frame sequence

    def advance(self, cycle):
        while self.running and self.segment_start + FRAME_CYCLES * (self.frame + 1) <= cycle:
            self._process_frame(None)

    def epoch(self, cycle):
        if self.last_strobe is not None and cycle - self.last_strobe <= STROBE_HOLDOFF:
            # an ignored strobe opens a window of its own
            self.last_strobe = cycle
            self.status |= STATUS_EPOCH_IGNORED
            self.epoch_log.append((cycle, "ignored", None))
            return "ignored"
        self.advance(cycle)
        self.last_strobe = cycle

        if not self.running:
            if self.run:
                self._start(cycle + RESTART_DELAY)
                self.epoch_log.append((cycle, "start", None))
                return "start"
            self.epoch_log.append((cycle, "none", None))
            return "none"

        offset = cycle - self.segment_start
        if offset // FRAME_CYCLES != self.frame:
            raise ModelError("epoch outside the frame in progress")
        count = offset % FRAME_CYCLES

        if self.run and count == ON_GRID_COUNT:
            self.reload_frame = self.frame + 1
            self.epoch_log.append((cycle, "on grid", count))
            return "on grid"

        self._process_frame(count)
        self.samples = [sample for sample in self.samples if sample.cycle <= cycle]
        if self.pending:
            raise ModelError("ring write pending across a cut or stop")
        if not self.run:
            self.running = False
            self.epoch_log.append((cycle, "stop", count))
            return "stop"
        self.status |= STATUS_EPOCH_CUT
        self._start(cycle + RESTART_DELAY)
        self.epoch_log.append((cycle, "cut", count))
        return "cut"

    def _start(self, first_cycle):
        # a word not written since reset reads as zero
        words = [word or 0 for word in self.coefficients[:COEFFICIENT_WORDS]]
        self.taps = unpack_coefficients(words)
        self.running = True
        self.segment += 1
        self.segment_start = first_cycle
        self.frame = 0
        self.epoch_index = 0
        self.reload_frame = 0
        self.frequency_zero = self.frequency_words[0]
        self.history = {}
        self.pending = {}

    def _process_frame(self, cut_count):
        frame = self.frame
        frame_start = self.segment_start + FRAME_CYCLES * frame
        reload = frame == self.reload_frame
        if reload:
            self.epoch_index = 0

        state_writes = {}
        writes = self.pending.pop(frame, [])
        if writes and cut_count is not None:
            raise ModelError("ring write lands in a cut frame")
        for address, data in writes:
            if ADDRESS_WORD <= address < ADDRESS_WORD + USERS:
                state_writes[address - ADDRESS_WORD] = data
            elif ADDRESS_WORD + USERS <= address < ADDRESS_WORD + 2 * USERS:
                self._write_word(address - ADDRESS_WORD, data)
            else:
                self._apply_register(address, data)

        active = self.active
        bin_words = {}
        for user in range(USERS):
            if cut_count is not None and 3 * user >= cut_count:
                break
            if not (active >> user) & 1:
                if user in state_writes:
                    self._write_word(user, state_writes[user])
                continue

            frequency_word = self.frequency_zero if user == 0 else self.frequency_words[user]
            state_word = self.state_words[user]
            if reload:
                seed = self.seeds[user]
                state_word = pack_state(0, 0, 0, seed >> 14, seed)
            new_state, sample, bin_index = self._spread(user, frame, frame_start,
                                                        state_word, frequency_word)
            if user in state_writes:
                self._write_word(user, state_writes[user])
            else:
                self.state_words[user] = new_state

            if sample is not None and cut_count is None:
                if bin_index in bin_words:
                    self.status |= STATUS_BIN_CONFLICT
                bin_words[bin_index] = sample

        if cut_count is not None:
            return

        self.frequency_zero = self.frequency_words[0]
        spectrum = [bin_words.get(k, (0, 0)) for k in range(BINS)]
        self.history[frame] = ifft32(spectrum, self.ifft_wraps)
        self.history.pop(frame - 32, None)

        samples, saturations = synthesis_frame(self.taps, self.history, frame)
        self.saturations += saturations
        for m, (out_i, out_q) in enumerate(samples):
            cycle = self.segment_start + OUTPUT_LATENCY + FRAME_CYCLES * frame + 6 * m
            self.samples.append(Sample(cycle, out_i, out_q, (self.segment, frame), m))

        self.frame += 1
        self.epoch_index = (self.epoch_index + 1) & 0xFF

    def _spread(self, user, frame, frame_start, state_word, frequency_word):
        phase, symbol, chip, code_i, code_q = unpack_state(state_word)
        frequency, doppler, gain, sf_log2, enable = unpack_frequency(frequency_word)
        bin_index = self.bins[user]

        angle = ((phase >> 8) + 256 * ((self.epoch_index * doppler) & 0xFF)
                 + 32768 * (bin_index & frame & 1)) & 0xFFFF
        new_phase = (phase + frequency) & 0xFFFFFF
        new_code_i = step_code_i(code_i)
        new_code_q = step_code_q(code_q)

        if not enable:
            return pack_state(new_phase, symbol, chip, new_code_i, new_code_q), None, bin_index

        # emptiness is judged one cycle before the state read
        check_cycle = frame_start + 3 * user - 1
        if not self._head_present(user, check_cycle):
            self.underrun |= 1 << user
            self.underrun_log.append((self.segment, frame, user))
            sample = cordic(0, 0, angle)
            return pack_state(new_phase, 0, 0, new_code_i, new_code_q), sample, bin_index

        if self.heads[user] >= len(self.fifos[user]):
            raise ModelError("user %d is inside a word with no head" % user)
        data = self.fifos[user][self.heads[user]].value
        chip_i = (code_i >> 14) & 1
        chip_q = (code_q >> 13) & 1
        data_i = (data >> (2 * symbol)) & 1
        data_q = (data >> (2 * symbol + 1)) & 1
        in_i = -gain if data_i ^ chip_i else gain
        in_q = -gain if data_q ^ chip_q else gain
        sample = cordic(in_i, in_q, angle)

        last_chip = (1 << sf_log2) - 1
        if chip > last_chip:
            self.chip_overruns.append((frame_start, user, chip, sf_log2))
        if chip == last_chip:
            chip = 0
            if symbol == 15:
                symbol = 0
                self.heads[user] += 1
                self.pop_log.append((frame_start + 3 * user + 2, self.segment, frame, user))
            else:
                symbol += 1
        else:
            chip = (chip + 1) & 0x7F

        return pack_state(new_phase, symbol, chip, new_code_i, new_code_q), sample, bin_index

    def finish(self, cycle):
        self.advance(cycle)
        self.check_fifo_room()
        return [sample for sample in self.samples if sample.cycle <= cycle]
