# Palitana-LL reference model

import copy

FLIT_BYTES = 256
BEAT_BYTES = 64
BEATS = 4
SLOT_COUNT = 14
SLOT_BYTES = 16
CONTROL_BYTE = 226
CRC_BYTE = 242
FEC_BYTE = 250
CRC_SKEW_BYTES = 14

FLIT_IDLE = 0
FLIT_IO = 1
FLIT_CACHEMEM = 2
FLIT_INIT = 3

ACK_NONE = 0
ACK_ACK = 1
ACK_NAK = 2

SLOT_EMPTY = 0
SLOT_IO = 1
SLOT_CACHE = 2
SLOT_MEM = 3

# channel index order of the credit counters and freed counts
CHANNEL_CACHE = 0
CHANNEL_MEM = 1
CHANNEL_IO = 2
CHANNELS = (CHANNEL_CACHE, CHANNEL_MEM, CHANNEL_IO)
CHANNEL_NAMES = ("cache", "mem", "io")
CHANNEL_CODE = {CHANNEL_CACHE: SLOT_CACHE, CHANNEL_MEM: SLOT_MEM, CHANNEL_IO: SLOT_IO}
CODE_CHANNEL = {SLOT_CACHE: CHANNEL_CACHE, SLOT_MEM: CHANNEL_MEM, SLOT_IO: CHANNEL_IO}

SEQ_COUNT = 1024
REPLAY_FLITS = 128
QUEUE_DEPTH = 128
FREED_COUNT = 256
MINIMUM_TIMEOUT = 64

IO_SLOTS = (0, 4, 8, 12)
PAIR_COUNT = 7
EVEN_PAIRS = (0, 2, 4, 6)
ODD_PAIRS = (1, 3, 5)

CRC_POLY = 0x000000000000001B
CRC_INIT = (1 << 64) - 1
CRC_MASK = (1 << 64) - 1
GF_POLY = 0x11D

OUTCOME_CLEAN = 0
OUTCOME_CORRECTED = 1
OUTCOME_UNCORRECTABLE = 2
OUTCOME_CRC_FAIL = 3


def slot_offset(k):
    return 2 + SLOT_BYTES * k


PAIR_START_BEAT = [slot_offset(2 * p) // BEAT_BYTES for p in range(PAIR_COUNT)]
PAIR_END_BEAT = [(slot_offset(2 * p + 1) + SLOT_BYTES - 1) // BEAT_BYTES for p in range(PAIR_COUNT)]


# beats and hex lines
def flit_to_beats(flit):
    return [int.from_bytes(bytes(flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]), "little") for b in range(BEATS)]


def beats_to_flit(beats):
    flit = bytearray()
    for beat in beats:
        flit += beat.to_bytes(BEAT_BYTES, "little")
    return flit


def beat_hex(beat):
    return format(beat, "0128x")


# CRC-64, one bit at a time as the specification defines it
def crc64_update_bit(state, bit):
    feedback = (state >> 63 & 1) ^ bit
    state = (state << 1) & CRC_MASK
    if feedback:
        state ^= CRC_POLY
    return state


def crc64_serial(flit):
    state = CRC_INIT
    for byte in bytes(CRC_SKEW_BYTES) + bytes(flit[:CRC_BYTE]):
        for j in range(8):
            state = crc64_update_bit(state, byte >> j & 1)
    return state


class BeatCrc:
    """CRC-64 one 512-bit beat per update, as the hardware computes it.

    The update is the linear map state' = A(state) ^ B(beat). Its columns are
    found once from the serial definition, so the two forms agree only if the
    skew and the bit order are right.
    """

    def __init__(self):
        self.state_columns = []
        for i in range(64):
            state = 1 << i
            for _ in range(8 * BEAT_BYTES):
                state = crc64_update_bit(state, 0)
            self.state_columns.append(state)
        self.data_columns = []
        for j in range(8 * BEAT_BYTES):
            state = 0
            for position in range(8 * BEAT_BYTES):
                state = crc64_update_bit(state, 1 if position == j else 0)
            self.data_columns.append(state)

    # CRC input beat k is flit bytes 64k-14 to 64k+49
    def crc_input_beat(self, flit, k):
        padded = bytes(CRC_SKEW_BYTES) + bytes(flit[:CRC_BYTE])
        return padded[BEAT_BYTES * k:BEAT_BYTES * (k + 1)]

    def update(self, state, beat):
        result = 0
        for i in range(64):
            if state >> i & 1:
                result ^= self.state_columns[i]
        j = 0
        while beat:
            if beat & 1:
                result ^= self.data_columns[j]
            beat >>= 1
            j += 1
        return result

    def compute(self, flit):
        state = CRC_INIT
        for k in range(BEATS):
            state = self.update(state, int.from_bytes(self.crc_input_beat(flit, k), "little"))
        return state


_beat_crc = None


def crc64_beatwise(flit):
    global _beat_crc
    if _beat_crc is None:
        _beat_crc = BeatCrc()
    return _beat_crc.compute(flit)


# GF(2^8) with 0x11D, alpha = 2
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_mul_serial(a, b):
    product = 0
    for i in range(8):
        if b >> i & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= GF_POLY
    return product


# Reed-Solomon codewords
def codeword_length(c):
    return 86 if c == 0 else 85


def codeword_bytes(c):
    return list(range(c, FLIT_BYTES, 3))


def rs_check_bytes(data):
    """Remainder of data(x) * x^2 divided by (x + 1)(x + alpha), as (x^1, x^0)."""
    high = 0
    low = 0
    for byte in data:
        feedback = byte ^ high
        high = low ^ gf_mul(feedback, 3)
        low = gf_mul(feedback, 2)
    return high, low


def rs_syndromes(codeword):
    n = len(codeword)
    s0 = 0
    s1 = 0
    for j, byte in enumerate(codeword):
        s0 ^= byte
        s1 ^= gf_mul(byte, GF_EXP[(n - 1 - j) % 255])
    return s0, s1


def rs_decode(codeword):
    """('clean' | 'corrected' | 'uncorrectable', index, value) of one codeword."""
    n = len(codeword)
    s0, s1 = rs_syndromes(codeword)
    if s0 == 0 and s1 == 0:
        return "clean", None, 0
    if s0 != 0 and s1 != 0:
        power = (GF_LOG[s1] - GF_LOG[s0]) % 255
        if power < n:
            return "corrected", n - 1 - power, s0
    return "uncorrectable", None, 0


def encode_flit(flit):
    """Insert the CRC and the FEC check bytes into a 256-byte flit."""
    flit = bytearray(flit)
    flit[CRC_BYTE:FEC_BYTE] = crc64_beatwise(flit).to_bytes(8, "little")
    for c in range(3):
        positions = codeword_bytes(c)
        high, low = rs_check_bytes([flit[i] for i in positions[:-2]])
        flit[positions[-2]] = high
        flit[positions[-1]] = low
    return flit


class DecodeResult:
    def __init__(self, outcome, corrected, positions, codewords):
        self.outcome = outcome
        self.corrected = corrected
        self.positions = positions
        self.codewords = codewords
        self.corrected_codewords = len(positions)


def decode_flit(received):
    """Correct a received flit and check its CRC.

    The corrected copy also repairs check bytes, which the hardware leaves alone
    because it does not deliver them.
    """
    flit = bytearray(received)
    codewords = []
    corrections = []
    for c in range(3):
        positions = codeword_bytes(c)
        outcome, index, value = rs_decode([flit[i] for i in positions])
        codewords.append(outcome)
        if outcome == "corrected":
            corrections.append((positions[index], value))
    if "uncorrectable" in codewords:
        return DecodeResult(OUTCOME_UNCORRECTABLE, flit, [], codewords)
    for position, value in corrections:
        flit[position] ^= value
    positions = sorted(position for position, _ in corrections)
    if crc64_beatwise(flit) != int.from_bytes(bytes(flit[CRC_BYTE:FEC_BYTE]), "little"):
        return DecodeResult(OUTCOME_CRC_FAIL, flit, positions, codewords)
    if corrections:
        return DecodeResult(OUTCOME_CORRECTED, flit, positions, codewords)
    return DecodeResult(OUTCOME_CLEAN, flit, [], codewords)


# flits
class Flit:
    """Fields of one flit. Slot data are 128-bit integers, message bit 0 in bit 0."""

    def __init__(self, kind=FLIT_IDLE, ack_cmd=ACK_NONE, ack_seq=0, init_seen=0, seq=0, freed=(0, 0, 0),
                 reserved_control=0):
        self.kind = kind
        self.ack_cmd = ack_cmd
        self.ack_seq = ack_seq
        self.init_seen = init_seen
        self.seq = seq
        self.freed = list(freed)
        self.reserved_control = reserved_control
        self.reserved_header = 0
        self.codes = [SLOT_EMPTY] * SLOT_COUNT
        self.slots = [0] * SLOT_COUNT

    def place_pair(self, pair, channel, message):
        low = 2 * pair
        self.codes[low] = self.codes[low + 1] = CHANNEL_CODE[channel]
        self.slots[low] = message & ((1 << 128) - 1)
        self.slots[low + 1] = message >> 128

    def place_cachemem(self, first, cache_messages, mem_messages):
        """First channel on the even pairs, the other on the odd pairs."""
        messages = {CHANNEL_CACHE: list(cache_messages), CHANNEL_MEM: list(mem_messages)}
        second = CHANNEL_MEM if first == CHANNEL_CACHE else CHANNEL_CACHE
        if len(messages[first]) > len(EVEN_PAIRS) or len(messages[second]) > len(ODD_PAIRS):
            raise ValueError("too many messages for one flit")
        for pairs, channel in ((EVEN_PAIRS, first), (ODD_PAIRS, second)):
            for pair, message in zip(pairs, messages[channel]):
                self.place_pair(pair, channel, message)

    def place_io(self, messages):
        if len(messages) > len(IO_SLOTS):
            raise ValueError("too many CXL.io messages for one flit")
        for slot, message in zip(IO_SLOTS, messages):
            self.codes[slot] = SLOT_IO
            self.slots[slot] = message

    def messages(self):
        """Messages per channel in slot order, as a receiver reads them."""
        result = {channel: [] for channel in CHANNELS}
        if self.kind == FLIT_IO:
            for slot in range(SLOT_COUNT):
                if self.codes[slot] == SLOT_IO:
                    result[CHANNEL_IO].append(self.slots[slot])
        if self.kind == FLIT_CACHEMEM:
            for pair in range(PAIR_COUNT):
                code = self.codes[2 * pair]
                if code in (SLOT_CACHE, SLOT_MEM):
                    result[CODE_CHANNEL[code]].append(self.slots[2 * pair] | self.slots[2 * pair + 1] << 128)
        return result

    def header_value(self):
        return (self.kind | self.ack_cmd << 2 | (self.ack_seq & 0x3FF) << 4 | self.init_seen << 14
                | self.reserved_header << 15)

    def control_value(self):
        value = self.seq & 0x3FF
        for k, code in enumerate(self.codes):
            value |= code << (10 + 2 * k)
        value |= (self.freed[CHANNEL_CACHE] & 0xFF) << 38
        value |= (self.freed[CHANNEL_MEM] & 0xFF) << 46
        value |= (self.freed[CHANNEL_IO] & 0xFF) << 54
        return value | self.reserved_control << 62

    def pack(self, encode=True):
        data = bytearray(FLIT_BYTES)
        data[0:2] = self.header_value().to_bytes(2, "little")
        for k in range(SLOT_COUNT):
            data[slot_offset(k):slot_offset(k) + SLOT_BYTES] = self.slots[k].to_bytes(SLOT_BYTES, "little")
        data[CONTROL_BYTE:CRC_BYTE] = self.control_value().to_bytes(16, "little")
        return encode_flit(data) if encode else data

    @classmethod
    def unpack(cls, data):
        header = int.from_bytes(bytes(data[0:2]), "little")
        control = int.from_bytes(bytes(data[CONTROL_BYTE:CRC_BYTE]), "little")
        flit = cls(kind=header & 3, ack_cmd=header >> 2 & 3, ack_seq=header >> 4 & 0x3FF,
                   init_seen=header >> 14 & 1, seq=control & 0x3FF,
                   freed=(control >> 38 & 0xFF, control >> 46 & 0xFF, control >> 54 & 0xFF),
                   reserved_control=control >> 62)
        flit.reserved_header = header >> 15 & 1
        flit.codes = [control >> (10 + 2 * k) & 3 for k in range(SLOT_COUNT)]
        flit.slots = [int.from_bytes(bytes(data[slot_offset(k):slot_offset(k) + SLOT_BYTES]), "little")
                      for k in range(SLOT_COUNT)]
        return flit


def placement_legal(flit):
    codes = flit.codes
    if flit.kind in (FLIT_IDLE, FLIT_INIT):
        return all(code == SLOT_EMPTY for code in codes)
    if flit.kind == FLIT_IO:
        return all(code == SLOT_EMPTY or (code == SLOT_IO and k in IO_SLOTS) for k, code in enumerate(codes))

    # cache/mem: whole pairs, one channel on the used even pairs and the other on the odd
    even = set()
    odd = set()
    for pair in range(PAIR_COUNT):
        code = codes[2 * pair]
        if codes[2 * pair + 1] != code or code == SLOT_IO:
            return False
        if code != SLOT_EMPTY:
            (even if pair % 2 == 0 else odd).add(code)
    if len(even) > 1 or len(odd) > 1:
        return False
    return not (even and even == odd)


# arbitration between CXL.io and CXL.cache/mem
class Arbiter:
    IDLE = "idle"
    IO = "io"
    CACHEMEM = "cachemem"

    def __init__(self):
        self.previous = None
        self.run = 0
        self.next_mem_first = False

    def choose(self, io, cache, mem, weight_io, weight_cachemem, full=False):
        """Protocol of the next new flit and whether CXL.mem takes the even pairs.

        Each argument says that the channel has a message and a credit. Idle
        flits and replays leave the run count as it is.
        """
        cachemem = cache or mem
        if full or not (io or cachemem):
            return self.IDLE, False
        weights = {self.IO: weight_io, self.CACHEMEM: weight_cachemem}
        if io and cachemem:
            if self.previous is None:
                kind = self.CACHEMEM
            elif self.run >= weights[self.previous] + 1:
                kind = self.IO if self.previous == self.CACHEMEM else self.CACHEMEM
            else:
                kind = self.previous
        else:
            kind = self.IO if io else self.CACHEMEM
        if kind == self.previous:
            self.run += 1
        else:
            self.previous = kind
            self.run = 1
        mem_first = False
        if kind == self.CACHEMEM:
            if cache and mem:
                mem_first = self.next_mem_first
            else:
                mem_first = mem
            self.next_mem_first = not mem_first
        return kind, mem_first


# link control of one end, with its ingress buffers and receive queues
def seq_distance(first, last):
    return (last - first) % SEQ_COUNT


class LinkEnd:
    INIT = "INIT"
    RUN = "RUN"

    def __init__(self, replay_timeout=1024, weight_io=3, weight_cachemem=3, queue_depth=QUEUE_DEPTH):
        self.replay_timeout = replay_timeout
        self.weight_io = weight_io
        self.weight_cachemem = weight_cachemem
        self.queue_depth = queue_depth
        self.ingress = [[] for _ in CHANNELS]
        self.queues = [[] for _ in CHANNELS]
        self.counters = {"corrected": 0, "crc_fail": 0, "nak_sent": 0, "nak_received": 0, "replay": 0}
        self.held = False
        self.restart()

    # restart, and the release of a link reset
    def restart(self):
        self.arbiter = Arbiter()
        self.state = self.INIT
        self.seen = 0
        self.next_seq = 0
        self.oldest = 0
        self.expected = 0
        self.replay_from = None
        self.replay_next = None
        self.replay_buffer = {}
        self.sending_replay = False
        self.timer = 0
        self.credits = [0, 0, 0]
        self.last_freed = [0, 0, 0]
        self.own_freed = [(self.queue_depth - len(queue)) % FREED_COUNT for queue in self.queues]
        self.nak_due = False
        self.nak_pending = False

    def hold(self):
        """Fall of link_up or enable at 0: INIT with seen 0, nothing sent or taken."""
        self.held = True
        self.restart()

    def release(self):
        self.held = False

    def link_reset(self):
        self.ingress = [[] for _ in CHANNELS]
        self.queues = [[] for _ in CHANNELS]
        self.hold()

    def replay_active(self):
        return self.replay_from is not None

    def unacknowledged(self):
        return seq_distance(self.oldest, self.next_seq)

    def limit(self):
        return max(self.replay_timeout, MINIMUM_TIMEOUT)

    def status(self, link_up=True):
        """STATUS as the link domain holds it: link_up, run, replay and window_full in bits 0 to 3."""
        return (int(link_up) | int(self.state == self.RUN) << 1 | int(self.sending_replay) << 2
                | int(self.unacknowledged() >= REPLAY_FLITS) << 3)

    # transaction layer side
    def offer(self, channel, message):
        self.ingress[channel].append(message)

    def deliver(self, channel):
        message = self.queues[channel].pop(0)
        self.own_freed[channel] = (self.own_freed[channel] + 1) % FREED_COUNT
        return message

    # timer, one call per link cycle
    def advance(self, cycles=1):
        for _ in range(cycles):
            if self.state == self.RUN and self.unacknowledged():
                self.timer += 1
                if self.timer >= self.limit():
                    self.start_replay(self.oldest)
            else:
                self.timer = 0

    def start_replay(self, first):
        self.replay_from = first
        self.replay_next = first
        self.timer = 0
        self.counters["replay"] += 1

    def release_acknowledged(self):
        if self.replay_active() and seq_distance(self.oldest, self.replay_next) > self.unacknowledged():
            self.replay_next = self.oldest
        if self.replay_next == self.next_seq:
            self.replay_from = None
            self.replay_next = None
        self.replay_buffer = {seq: flit for seq, flit in self.replay_buffer.items()
                              if seq_distance(self.oldest, seq) < self.unacknowledged()}

    # transmit side
    def header(self, flit):
        flit.ack_cmd = ACK_ACK
        if self.nak_due:
            flit.ack_cmd = ACK_NAK
            self.nak_due = False
            self.nak_pending = True
            self.counters["nak_sent"] += 1
        flit.ack_seq = self.expected
        flit.freed = list(self.own_freed)
        return flit

    def grant(self, channel):
        self.credits[channel] -= 1
        return self.ingress[channel].pop(0)

    def ready(self, channel):
        return bool(self.ingress[channel]) and self.credits[channel] > 0

    def next_flit(self):
        """The next flit that this end starts, None while held."""
        self.sending_replay = False
        if self.held:
            return None
        if self.state == self.INIT:
            return Flit(kind=FLIT_INIT, init_seen=self.seen, freed=self.own_freed)

        # replay before any new payload flit, reported until the next flit starts
        if self.replay_active():
            self.sending_replay = True
            seq = self.replay_next
            flit = copy.deepcopy(self.replay_buffer[seq])
            self.replay_next = (seq + 1) % SEQ_COUNT
            if self.replay_next == self.next_seq:
                self.replay_from = None
                self.replay_next = None
            self.release_acknowledged()
            return self.header(flit)

        kind, mem_first = self.arbiter.choose(self.ready(CHANNEL_IO), self.ready(CHANNEL_CACHE),
                                              self.ready(CHANNEL_MEM), self.weight_io, self.weight_cachemem,
                                              self.unacknowledged() >= REPLAY_FLITS)
        if kind == Arbiter.IDLE:
            return self.header(Flit(kind=FLIT_IDLE))

        # grant in slot order while a message and a credit are there
        flit = Flit(kind=FLIT_IO if kind == Arbiter.IO else FLIT_CACHEMEM, seq=self.next_seq)
        if kind == Arbiter.IO:
            for slot in IO_SLOTS:
                if self.ready(CHANNEL_IO):
                    flit.codes[slot] = SLOT_IO
                    flit.slots[slot] = self.grant(CHANNEL_IO)
        else:
            first = CHANNEL_MEM if mem_first else CHANNEL_CACHE
            second = CHANNEL_CACHE if mem_first else CHANNEL_MEM
            for pair in range(PAIR_COUNT):
                channel = first if pair % 2 == 0 else second
                if self.ready(channel):
                    flit.place_pair(pair, channel, self.grant(channel))
        self.replay_buffer[self.next_seq] = copy.deepcopy(flit)
        self.next_seq = (self.next_seq + 1) % SEQ_COUNT
        return self.header(flit)

    def send(self):
        """Encoded bytes of the next flit, four link cycles later."""
        flit = self.next_flit()
        self.advance(BEATS)
        return None if flit is None else flit.pack()

    # receive side
    def check(self, raw):
        result = decode_flit(raw)
        self.counters["corrected"] += result.corrected_codewords
        flit = Flit.unpack(result.corrected)
        good = result.outcome in (OUTCOME_CLEAN, OUTCOME_CORRECTED) and placement_legal(flit)
        return good, flit

    def take_freed(self, freed):
        for channel in CHANNELS:
            self.credits[channel] += (freed[channel] - self.last_freed[channel]) % FREED_COUNT
            self.last_freed[channel] = freed[channel]

    def take_ack(self, command, number):
        if command not in (ACK_ACK, ACK_NAK):
            return
        ahead = seq_distance(self.oldest, number)
        if ahead > self.unacknowledged():
            return
        if command == ACK_ACK and ahead == 0:
            return
        if ahead:
            self.oldest = number
            self.timer = 0
            self.release_acknowledged()
        if command == ACK_NAK and number != self.next_seq:
            if self.replay_active() and self.replay_from == number:
                return
            self.counters["nak_received"] += 1
            self.start_replay(number)

    def bad(self):
        if self.state == self.RUN:
            self.counters["crc_fail"] += 1
            if not self.nak_pending:
                self.nak_due = True

    def receive_flit(self, flit, good=True):
        """Act on one received flit. Returns the messages committed from it."""
        committed = {channel: [] for channel in CHANNELS}
        if self.held:
            return committed
        if not good:
            self.bad()
            return committed

        if flit.kind == FLIT_INIT:
            if self.state == self.INIT:
                self.seen = 1
                if flit.init_seen:
                    self.state = self.RUN
                self.take_freed(flit.freed)
            elif not flit.init_seen:
                self.restart()
                self.seen = 1
                self.take_freed(flit.freed)
            return committed

        if self.state == self.INIT:
            if not self.seen:
                return committed
            self.state = self.RUN

        # a flit without room for its messages is bad and acts on nothing
        messages = flit.messages()
        if flit.kind != FLIT_IDLE and flit.seq == self.expected:
            for channel in CHANNELS:
                if len(self.queues[channel]) + len(messages[channel]) > self.queue_depth:
                    self.bad()
                    return committed

        self.take_ack(flit.ack_cmd, flit.ack_seq)
        self.take_freed(flit.freed)
        if flit.kind == FLIT_IDLE:
            return committed

        if flit.seq == self.expected:
            for channel in CHANNELS:
                self.queues[channel].extend(messages[channel])
                committed[channel] = messages[channel]
            self.expected = (self.expected + 1) % SEQ_COUNT
            self.nak_due = False
            self.nak_pending = False
        elif not 0 < seq_distance(flit.seq, self.expected) <= SEQ_COUNT // 2:
            if not self.nak_pending:
                self.nak_due = True
        return committed
