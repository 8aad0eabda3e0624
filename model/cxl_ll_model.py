# Palitana-LL reference model

from dataclasses import dataclass, field

FLIT_BYTES = 256
BEAT_BYTES = 64
BEATS = 4
SLOTS = 14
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

CHANNELS = ("cache", "mem", "io")
CHANNEL_CODE = {"io": SLOT_IO, "cache": SLOT_CACHE, "mem": SLOT_MEM}
CODE_CHANNEL = {SLOT_IO: "io", SLOT_CACHE: "cache", SLOT_MEM: "mem"}

SEQ_COUNT = 1024
REPLAY_FLITS = 128
QUEUE_DEPTH = 128
FREED_COUNT = 256

IO_SLOTS = (0, 4, 8, 12)
PAIR_COUNT = 7
EVEN_PAIRS = (0, 2, 4, 6)
ODD_PAIRS = (1, 3, 5)

CRC_POLY = 0x000000000000001B
CRC_INIT = (1 << 64) - 1
CRC_MASK = (1 << 64) - 1

GF_POLY = 0x11D

OUTCOME_NONE = 0
OUTCOME_CORRECTED = 1
OUTCOME_UNCORRECTABLE = 2
OUTCOME_CRC_FAIL = 3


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


# header and control slot
def pack_header(kind, ack_command=ACK_NONE, ack_seq=0, seen=0):
    value = (kind & 3) | (ack_command & 3) << 2 | (ack_seq & 0x3FF) << 4 | (seen & 1) << 14
    return value.to_bytes(2, "little")


def unpack_header(flit):
    value = int.from_bytes(bytes(flit[0:2]), "little")
    return {
        "kind": value & 3,
        "ack_command": value >> 2 & 3,
        "ack_seq": value >> 4 & 0x3FF,
        "seen": value >> 14 & 1,
        "reserved": value >> 15 & 1,
    }


def pack_control(seq, codes, freed):
    value = seq & 0x3FF
    for k, code in enumerate(codes):
        value |= (code & 3) << (10 + 2 * k)
    value |= (freed[0] & 0xFF) << 38
    value |= (freed[1] & 0xFF) << 46
    value |= (freed[2] & 0xFF) << 54
    return value.to_bytes(16, "little")


def unpack_control(flit):
    value = int.from_bytes(bytes(flit[CONTROL_BYTE:CONTROL_BYTE + 16]), "little")
    return {
        "seq": value & 0x3FF,
        "codes": [value >> (10 + 2 * k) & 3 for k in range(SLOTS)],
        "freed": (value >> 38 & 0xFF, value >> 46 & 0xFF, value >> 54 & 0xFF),
        "reserved": value >> 62,
    }


def slot_offset(k):
    return 2 + SLOT_BYTES * k


# CRC-64, one bit at a time as the specification defines it
def crc64_update_bit(state, bit):
    feedback = (state >> 63 & 1) ^ bit
    state = (state << 1) & CRC_MASK
    if feedback:
        state ^= CRC_POLY
    return state


def crc64_serial(data242, state=CRC_INIT):
    stream = bytes(CRC_SKEW_BYTES) + bytes(data242)
    for byte in stream:
        for j in range(8):
            state = crc64_update_bit(state, byte >> j & 1)
    return state


class BeatCrc:
    """CRC-64 as the hardware computes it, one 512-bit beat per update.

    The update is the linear map state' = A(state) ^ B(beat). Its columns are
    found once from the serial definition, so the beat form and the serial form
    agree only if the skew and the bit order are right.
    """

    def __init__(self):
        self.state_columns = []
        for i in range(64):
            state = 1 << i
            for _ in range(512):
                state = crc64_update_bit(state, 0)
            self.state_columns.append(state)
        self.data_columns = []
        for j in range(512):
            state = 0
            for position in range(512):
                state = crc64_update_bit(state, 1 if position == j else 0)
            self.data_columns.append(state)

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

    # CRC input beat k is flit bytes 64k-14 to 64k+49
    def input_beats(self, data242):
        padded = bytes(CRC_SKEW_BYTES) + bytes(data242)
        return [int.from_bytes(padded[BEAT_BYTES * k:BEAT_BYTES * (k + 1)], "little") for k in range(BEATS)]

    def compute(self, data242):
        state = CRC_INIT
        for beat in self.input_beats(data242):
            state = self.update(state, beat)
        return state


_beat_crc = None


def crc64(data242):
    global _beat_crc
    if _beat_crc is None:
        _beat_crc = BeatCrc()
    return _beat_crc.compute(data242)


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


# Reed-Solomon codewords
def codeword_length(c):
    return 86 if c == 0 else 85


def codeword_positions(c):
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
    """Return (outcome, index, value) for one codeword."""
    n = len(codeword)
    s0, s1 = rs_syndromes(codeword)
    if s0 == 0 and s1 == 0:
        return "none", None, 0
    if s0 != 0 and s1 != 0:
        power = (GF_LOG[s1] - GF_LOG[s0]) % 255
        if power < n:
            return "corrected", n - 1 - power, s0
    return "uncorrectable", None, 0


def fec_encode(flit):
    for c in range(3):
        positions = codeword_positions(c)
        data = [flit[i] for i in positions[:-2]]
        high, low = rs_check_bytes(data)
        flit[positions[-2]] = high
        flit[positions[-1]] = low
    return flit


def seal_flit(flit):
    """Insert the CRC and the FEC check bytes into a 256-byte flit."""
    flit = bytearray(flit)
    crc = crc64(flit[:CRC_BYTE])
    flit[CRC_BYTE:FEC_BYTE] = crc.to_bytes(8, "little")
    return fec_encode(flit)


@dataclass
class CheckResult:
    outcome: int
    flit: bytearray
    corrected: int
    codewords: list


def check_flit(received):
    """Correct a received flit and check its CRC."""
    flit = bytearray(received)
    codewords = []
    corrections = []
    for c in range(3):
        positions = codeword_positions(c)
        outcome, index, value = rs_decode([flit[i] for i in positions])
        codewords.append(outcome)
        if outcome == "corrected":
            corrections.append((positions[index], value))
    if "uncorrectable" in codewords:
        return CheckResult(OUTCOME_UNCORRECTABLE, flit, 0, codewords)
    for position, value in corrections:
        flit[position] ^= value
    crc_good = crc64(flit[:CRC_BYTE]) == int.from_bytes(bytes(flit[CRC_BYTE:FEC_BYTE]), "little")
    if not crc_good:
        return CheckResult(OUTCOME_CRC_FAIL, flit, len(corrections), codewords)
    if corrections:
        return CheckResult(OUTCOME_CORRECTED, flit, len(corrections), codewords)
    return CheckResult(OUTCOME_NONE, flit, 0, codewords)


# slot placement
def pair_slots(p):
    return 2 * p, 2 * p + 1


def pair_start_beat(p):
    return slot_offset(2 * p) // BEAT_BYTES


def pair_end_beat(p):
    return (slot_offset(2 * p + 1) + SLOT_BYTES - 1) // BEAT_BYTES


def slot_end_beat(k):
    return (slot_offset(k) + SLOT_BYTES - 1) // BEAT_BYTES


def placement_legal(kind, codes):
    if kind in (FLIT_IDLE, FLIT_INIT):
        return all(code == SLOT_EMPTY for code in codes)
    if kind == FLIT_IO:
        for k, code in enumerate(codes):
            if code not in (SLOT_EMPTY, SLOT_IO):
                return False
            if code == SLOT_IO and k not in IO_SLOTS:
                return False
        return True

    # cache/mem: whole pairs, one channel on the even pairs and the other on the odd
    even = set()
    odd = set()
    for p in range(PAIR_COUNT):
        low, high = pair_slots(p)
        if codes[low] != codes[high]:
            return False
        code = codes[low]
        if code == SLOT_EMPTY:
            continue
        if code not in (SLOT_CACHE, SLOT_MEM):
            return False
        (even if p % 2 == 0 else odd).add(code)
    if len(even) > 1 or len(odd) > 1:
        return False
    return not (even and odd and even == odd)


def place_cachemem(first, cache_messages, mem_messages):
    """Slot list for a cache/mem flit, first channel on the even pairs."""
    messages = {"cache": list(cache_messages), "mem": list(mem_messages)}
    second = "mem" if first == "cache" else "cache"
    if len(messages[first]) > len(EVEN_PAIRS) or len(messages[second]) > len(ODD_PAIRS):
        raise ValueError("too many messages for one flit")
    slots = [None] * SLOTS
    for pairs, channel in ((EVEN_PAIRS, first), (ODD_PAIRS, second)):
        for p, message in zip(pairs, messages[channel]):
            low, high = pair_slots(p)
            data = int(message).to_bytes(32, "little")
            slots[low] = (CHANNEL_CODE[channel], data[:16])
            slots[high] = (CHANNEL_CODE[channel], data[16:])
    return slots


def place_io(io_messages):
    if len(io_messages) > len(IO_SLOTS):
        raise ValueError("too many CXL.io messages for one flit")
    slots = [None] * SLOTS
    for k, message in zip(IO_SLOTS, io_messages):
        slots[k] = (SLOT_IO, int(message).to_bytes(16, "little"))
    return slots


def build_flit(kind, ack_command=ACK_NONE, ack_seq=0, seen=0, seq=0, slots=None, freed=(0, 0, 0), seal=True):
    """Assemble a flit. Each slot entry is None or (code, 16 bytes)."""
    slots = slots or [None] * SLOTS
    flit = bytearray(FLIT_BYTES)
    flit[0:2] = pack_header(kind, ack_command, ack_seq, seen)
    codes = []
    for k, entry in enumerate(slots):
        if entry is None:
            codes.append(SLOT_EMPTY)
            continue
        code, data = entry
        codes.append(code)
        flit[slot_offset(k):slot_offset(k) + SLOT_BYTES] = data
    flit[CONTROL_BYTE:CONTROL_BYTE + 16] = pack_control(seq, codes, freed)
    return seal_flit(flit) if seal else flit


def unpack_flit(flit):
    """Fields of a corrected flit and its messages per channel in slot order."""
    header = unpack_header(flit)
    control = unpack_control(flit)
    codes = control["codes"]
    messages = {channel: [] for channel in CHANNELS}
    legal = placement_legal(header["kind"], codes)
    if legal and header["kind"] == FLIT_IO:
        for k in IO_SLOTS:
            if codes[k] == SLOT_IO:
                messages["io"].append(int.from_bytes(bytes(flit[slot_offset(k):slot_offset(k) + 16]), "little"))
    if legal and header["kind"] == FLIT_CACHEMEM:
        for p in range(PAIR_COUNT):
            low, _ = pair_slots(p)
            if codes[low] != SLOT_EMPTY:
                data = bytes(flit[slot_offset(low):slot_offset(low) + 32])
                messages[CODE_CHANNEL[codes[low]]].append(int.from_bytes(data, "little"))
    return {"header": header, "control": control, "legal": legal, "messages": messages}


class CacheMemPacker:
    """Chooses the channel that takes the even pairs of each cache/mem flit."""

    def __init__(self):
        self.next_first = "cache"

    def first_channel(self, cache_ready, mem_ready):
        if cache_ready and not mem_ready:
            first = "cache"
        elif mem_ready and not cache_ready:
            first = "mem"
        else:
            first = self.next_first
        self.next_first = "mem" if first == "cache" else "cache"
        return first


# arbitration between CXL.io and CXL.cache/mem
class Arbiter:
    def __init__(self, weight_io=3, weight_cachemem=3):
        self.weights = {"io": weight_io, "cachemem": weight_cachemem}
        self.previous = None
        self.run = 0

    def set_weights(self, weight_io, weight_cachemem):
        self.weights = {"io": weight_io, "cachemem": weight_cachemem}

    def choose(self, io_eligible, cachemem_eligible, window_full=False):
        """Protocol of the next new flit, or None for an idle flit."""
        if window_full or not (io_eligible or cachemem_eligible):
            return None
        if io_eligible and cachemem_eligible:
            if self.previous is None:
                choice = "cachemem"
            elif self.run >= self.weights[self.previous] + 1:
                choice = "io" if self.previous == "cachemem" else "cachemem"
            else:
                choice = self.previous
        else:
            choice = "io" if io_eligible else "cachemem"
        if choice == self.previous:
            self.run += 1
        else:
            self.previous = choice
            self.run = 1
        return choice


# link control of one end
def seq_distance(first, last):
    return (last - first) % SEQ_COUNT


@dataclass
class FlitInfo:
    good: bool = True
    kind: int = FLIT_IDLE
    ack_command: int = ACK_NONE
    ack_seq: int = 0
    seen: int = 0
    seq: int = 0
    freed: tuple = (0, 0, 0)
    messages: dict = field(default_factory=dict)


class LinkControl:
    """INIT/RUN, sequence numbers, ack and nak, replay, timer and credits of one end."""

    def __init__(self, replay_timeout=1024, queue_depth=QUEUE_DEPTH, restart_hold=0):
        self.replay_timeout = max(replay_timeout, 64)
        self.queue_depth = queue_depth
        self.restart_hold = restart_hold
        self.occupied = [0, 0, 0]
        self.committed = {channel: [] for channel in CHANNELS}
        self.counters = {"corrected": 0, "crc_fail": 0, "nak_sent": 0, "nak_received": 0, "replay": 0}
        self.hold = 0
        self.restart()

    # restart or release of a link reset
    def restart(self):
        self.state = "INIT"
        self.seen = 0
        self.next_seq = 0
        self.oldest = 0
        self.expected = 0
        self.replaying = False
        self.replay_start = None
        self.replay_next = None
        self.timer = 0
        self.stored = {}
        self.credits = [0, 0, 0]
        self.last_freed = [0, 0, 0]
        self.own_freed = [(self.queue_depth - used) % FREED_COUNT for used in self.occupied]
        self.nak_due = False
        self.nak_pending = False

    def link_reset(self):
        self.occupied = [0, 0, 0]
        self.restart()
        self.hold = self.restart_hold

    def link_down(self):
        self.restart()
        self.hold = self.restart_hold

    def unacknowledged(self):
        return seq_distance(self.oldest, self.next_seq)

    def window_full(self):
        return self.unacknowledged() >= REPLAY_FLITS

    # header of the next flit that starts
    def next_header(self):
        if self.state == "INIT":
            return {"kind": FLIT_INIT, "ack_command": ACK_NONE, "ack_seq": 0, "seen": self.seen}
        command = ACK_ACK
        if self.nak_due:
            command = ACK_NAK
            self.nak_due = False
            self.nak_pending = True
            self.counters["nak_sent"] += 1
        return {"ack_command": command, "ack_seq": self.expected, "seen": 0}

    # transmit side
    def next_flit_source(self, eligible):
        """'init', 'replay', 'new' or 'idle' for the next flit boundary."""
        if self.state == "INIT":
            return "init"
        if self.replaying:
            return "replay"
        if eligible and not self.window_full():
            return "new"
        return "idle"

    def start_new_payload(self, content):
        seq = self.next_seq
        self.stored[seq % REPLAY_FLITS] = (seq, content)
        self.next_seq = (seq + 1) % SEQ_COUNT
        return seq

    def take_replay(self):
        seq = self.replay_next
        stored_seq, content = self.stored[seq % REPLAY_FLITS]
        assert stored_seq == seq
        self.replay_next = (seq + 1) % SEQ_COUNT
        if self.replay_next == self.next_seq:
            self.replaying = False
            self.replay_start = None
            self.replay_next = None
        return seq, content

    def start_replay(self, first):
        self.replaying = True
        self.replay_start = first
        self.replay_next = first
        self.timer = 0
        self.counters["replay"] += 1

    def grant(self, channel):
        index = CHANNELS.index(channel)
        if self.credits[index] == 0:
            raise RuntimeError("grant without a credit")
        self.credits[index] -= 1

    def drain(self, channel):
        index = CHANNELS.index(channel)
        if self.occupied[index] == 0:
            raise RuntimeError("drain of an empty queue")
        self.occupied[index] -= 1
        self.own_freed[index] = (self.own_freed[index] + 1) % FREED_COUNT

    def tick(self, cycles=1):
        for _ in range(cycles):
            if self.hold:
                self.hold -= 1
            if self.state == "RUN" and self.unacknowledged():
                self.timer += 1
                if self.timer >= self.replay_timeout:
                    self.start_replay(self.oldest)
            else:
                self.timer = 0

    # receive side
    def take_freed(self, freed):
        for index in range(3):
            difference = (freed[index] - self.last_freed[index]) % FREED_COUNT
            self.credits[index] += difference
            self.last_freed[index] = freed[index]

    def take_ack(self, command, number):
        ahead = seq_distance(self.oldest, number)
        if ahead > self.unacknowledged():
            return "ignored"
        if ahead:
            self.oldest = number
            self.timer = 0
        if command == ACK_NAK and number != self.next_seq:
            if self.replaying and self.replay_start == number:
                return "repeated nak"
            self.counters["nak_received"] += 1
            self.start_replay(number)
            return "replay"
        return "ack"

    def receive(self, flit):
        """Act on one received flit. Returns what happened to it."""
        if self.hold:
            return "held"
        if not flit.good:
            if self.state == "RUN":
                self.counters["crc_fail"] += 1
                if not self.nak_pending:
                    self.nak_due = True
                return "bad"
            return "ignored"

        if flit.kind == FLIT_INIT:
            if self.state == "INIT":
                self.seen = 1
                if flit.seen:
                    self.state = "RUN"
                self.take_freed(flit.freed)
                return "init"
            if not flit.seen:
                self.restart()
                self.seen = 1
                self.take_freed(flit.freed)
                return "restart"
            return "ignored"

        if self.state == "INIT":
            if not self.seen:
                return "ignored"
            self.state = "RUN"
        self.take_ack(flit.ack_command, flit.ack_seq)
        self.take_freed(flit.freed)
        if flit.kind == FLIT_IDLE:
            return "idle"

        # payload
        if flit.seq == self.expected:
            for channel, messages in flit.messages.items():
                index = CHANNELS.index(channel)
                if self.occupied[index] + len(messages) > self.queue_depth:
                    raise RuntimeError("payload flit finds no room")
            for channel, messages in flit.messages.items():
                self.occupied[CHANNELS.index(channel)] += len(messages)
                self.committed[channel].extend(messages)
            self.expected = (self.expected + 1) % SEQ_COUNT
            self.nak_due = False
            self.nak_pending = False
            return "commit"
        if 0 < seq_distance(flit.seq, self.expected) <= SEQ_COUNT // 2:
            return "duplicate"
        if not self.nak_pending:
            self.nak_due = True
        return "out of order"


def flit_info(received):
    """FlitInfo of a received flit after correction and checks."""
    result = check_flit(received)
    if result.outcome in (OUTCOME_UNCORRECTABLE, OUTCOME_CRC_FAIL):
        return FlitInfo(good=False), result
    fields = unpack_flit(result.flit)
    if not fields["legal"]:
        return FlitInfo(good=False), result
    header = fields["header"]
    control = fields["control"]
    info = FlitInfo(
        good=True,
        kind=header["kind"],
        ack_command=header["ack_command"],
        ack_seq=header["ack_seq"],
        seen=header["seen"],
        seq=control["seq"],
        freed=control["freed"],
        messages={channel: messages for channel, messages in fields["messages"].items() if messages},
    )
    return info, result
