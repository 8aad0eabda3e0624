# Palitana-LL reference model tests

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cxl_ll_model as m

results = {"passed": 0, "failed": 0}


def check(condition, message):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL", message)


def random_flit(rng):
    return bytearray(rng.getrandbits(8) for _ in range(m.FLIT_BYTES))


def run(name, function):
    start = time.time()
    before = dict(results)
    try:
        function()
    except Exception as error:
        results["failed"] += 1
        print("FAIL", name, "raised", repr(error))
    print("%-28s %5d passed %3d failed  %.2f s" % (name, results["passed"] - before["passed"],
                                                    results["failed"] - before["failed"], time.time() - start))


# CRC and field arithmetic

def test_crc():
    rng = random.Random(1)
    for t in range(24):
        flit = random_flit(rng)
        check(m.crc64_serial(flit) == m.crc64_beatwise(flit), "serial and beat-wise CRC differ on flit %d" % t)

    # Check that bytes 242 to 255 do not enter the CRC
    flit = random_flit(rng)
    other = bytearray(flit)
    other[242:] = bytes(14)
    check(m.crc64_serial(flit) == m.crc64_serial(other), "CRC depends on bytes past 241")

    # Check the skew beat boundaries
    crc = m.BeatCrc()
    flit = bytearray(range(256))
    check(crc.crc_input_beat(flit, 0) == bytes(14) + bytes(range(50)), "beat 0 input is not 14 zeros then bytes 0 to 49")
    check(crc.crc_input_beat(flit, 3) == bytes(range(178, 242)), "beat 3 input does not end with byte 241")

    # Check detection of every single-bit error in the first bytes
    clean = m.encode_flit(random_flit(rng))
    reference = m.crc64_serial(clean)
    for bit in range(0, 8 * 242, 7):
        broken = bytearray(clean)
        broken[bit // 8] ^= 1 << (bit % 8)
        check(m.crc64_serial(broken) != reference, "bit %d error not seen by the CRC" % bit)

    # Check the stored CRC byte order
    encoded = m.encode_flit(random_flit(rng))
    value = m.crc64_serial(encoded)
    check(all(encoded[242 + k] == (value >> (8 * k)) & 0xFF for k in range(8)), "CRC bytes not little-endian")


def test_gf():
    rng = random.Random(2)
    for _ in range(500):
        a = rng.getrandbits(8)
        b = rng.getrandbits(8)
        check(m.gf_mul(a, b) == m.gf_mul_serial(a, b), "gf_mul %02x %02x" % (a, b))
    check(len(set(m.GF_EXP[:255])) == 255, "alpha is not primitive")


# Reed-Solomon

def test_rs_single():
    rng = random.Random(3)
    for trial in range(3):
        clean = m.encode_flit(random_flit(rng))
        result = m.decode_flit(clean)
        check(result.outcome == m.OUTCOME_CLEAN, "encoded flit does not decode clean")
        check(all(m.rs_syndromes([clean[i] for i in m.codeword_bytes(c)]) == (0, 0) for c in range(3)),
              "encoded codeword has nonzero syndromes")
        for i in range(m.FLIT_BYTES):
            value = rng.randrange(1, 256) if trial else (1 << (i % 8))
            broken = bytearray(clean)
            broken[i] ^= value
            result = m.decode_flit(broken)
            check(result.outcome == m.OUTCOME_CORRECTED and result.corrected == clean and result.positions == [i],
                  "byte %d error %02x not corrected" % (i, value))

    # Check one error in every codeword at once
    clean = m.encode_flit(random_flit(rng))
    for _ in range(50):
        broken = bytearray(clean)
        for c in range(3):
            broken[rng.choice(m.codeword_bytes(c))] ^= rng.randrange(1, 256)
        result = m.decode_flit(broken)
        check(result.outcome == m.OUTCOME_CORRECTED and result.corrected_codewords == 3 and result.corrected == clean,
              "three single errors not corrected")


def test_rs_double():
    rng = random.Random(4)
    clean = m.encode_flit(random_flit(rng))
    seen = {m.OUTCOME_UNCORRECTABLE: 0, m.OUTCOME_CRC_FAIL: 0}
    for _ in range(3000):
        c = rng.randrange(3)
        first, second = rng.sample(m.codeword_bytes(c), 2)
        broken = bytearray(clean)
        broken[first] ^= rng.randrange(1, 256)
        broken[second] ^= rng.randrange(1, 256)
        result = m.decode_flit(broken)
        check(result.outcome in seen, "double error at %d and %d gave outcome %d" % (first, second, result.outcome))
        if result.outcome in seen:
            seen[result.outcome] += 1
    check(seen[m.OUTCOME_UNCORRECTABLE] > 0 and seen[m.OUTCOME_CRC_FAIL] > 0, "double errors did not reach both outcomes")
    print("  double errors: %d uncorrectable, %d miscorrected and caught by the CRC"
          % (seen[m.OUTCOME_UNCORRECTABLE], seen[m.OUTCOME_CRC_FAIL]))

    # Check that equal values make S0 zero and so are uncorrectable
    broken = bytearray(clean)
    broken[0] ^= 0x5A
    broken[3] ^= 0x5A
    check(m.decode_flit(broken).outcome == m.OUTCOME_UNCORRECTABLE, "equal double error not uncorrectable")


# Flit fields and placement

def test_packing():
    rng = random.Random(5)
    flit = m.Flit(kind=m.FLIT_CACHEMEM, ack_cmd=m.ACK_NAK, ack_seq=777, seq=513, freed=(17, 250, 3))
    cache = [rng.getrandbits(256) for _ in range(4)]
    mem = [rng.getrandbits(256) for _ in range(3)]
    flit.place_cachemem(m.CHANNEL_CACHE, cache, mem)
    data = flit.pack()
    back = m.Flit.unpack(data)
    check(back.kind == m.FLIT_CACHEMEM and back.ack_cmd == m.ACK_NAK and back.ack_seq == 777, "header round trip")
    check(back.seq == 513 and back.freed == [17, 250, 3], "control slot round trip")
    check(back.messages()[m.CHANNEL_CACHE] == cache and back.messages()[m.CHANNEL_MEM] == mem, "pair messages round trip")
    check(int.from_bytes(data[2:34], "little") == cache[0], "pair 0 not at bytes 2 to 33")
    check(int.from_bytes(data[34:66], "little") == mem[0], "pair 1 not at bytes 34 to 65")
    check(data[0] == (2 | 2 << 2 | (777 & 0xF) << 4), "header byte 0")
    check((int.from_bytes(data[226:242], "little") >> 10) & 3 == m.SLOT_CACHE, "slot 0 code")
    check(m.placement_legal(back), "full cache/mem flit illegal")

    # Check the init seen bit position
    init = m.Flit(kind=m.FLIT_INIT, init_seen=1).pack()
    check(init[1] == 0x40 and init[0] == 3, "init seen not in header bit 14")

    # Check the legal placements
    legal = []
    legal.append(m.Flit(kind=m.FLIT_IDLE))
    legal.append(m.Flit(kind=m.FLIT_INIT, init_seen=1))
    io = m.Flit(kind=m.FLIT_IO)
    io.place_io([1, 2, 3, 4])
    legal.append(io)
    io = m.Flit(kind=m.FLIT_IO)
    io.codes[8] = m.SLOT_IO
    legal.append(io)
    legal.append(m.Flit(kind=m.FLIT_IO))
    swapped = m.Flit(kind=m.FLIT_CACHEMEM)
    swapped.place_cachemem(m.CHANNEL_MEM, [5], [6, 7])
    legal.append(swapped)
    odd_only = m.Flit(kind=m.FLIT_CACHEMEM)
    odd_only.place_pair(3, m.CHANNEL_MEM, 9)
    odd_only.place_pair(5, m.CHANNEL_MEM, 10)
    legal.append(odd_only)
    even_only = m.Flit(kind=m.FLIT_CACHEMEM)
    for pair in (0, 2, 4, 6):
        even_only.place_pair(pair, m.CHANNEL_CACHE, pair)
    legal.append(even_only)
    reserved = m.Flit(kind=m.FLIT_IDLE, reserved_control=(1 << 66) - 1)
    legal.append(reserved)
    for k, flit in enumerate(legal):
        check(m.placement_legal(m.Flit.unpack(flit.pack())), "legal placement %d rejected" % k)

    # Check the illegal placements
    illegal = []
    for slot in range(m.SLOT_COUNT):
        if slot not in m.IO_SLOTS:
            flit = m.Flit(kind=m.FLIT_IO)
            flit.codes[slot] = m.SLOT_IO
            illegal.append(flit)
    for code in (m.SLOT_CACHE, m.SLOT_MEM):
        flit = m.Flit(kind=m.FLIT_IO)
        flit.codes[0] = code
        illegal.append(flit)
    flit = m.Flit(kind=m.FLIT_CACHEMEM)
    flit.codes[0] = m.SLOT_IO
    flit.codes[1] = m.SLOT_IO
    illegal.append(flit)
    flit = m.Flit(kind=m.FLIT_CACHEMEM)
    flit.codes[2] = m.SLOT_CACHE
    illegal.append(flit)
    flit = m.Flit(kind=m.FLIT_CACHEMEM)
    flit.codes[4] = m.SLOT_CACHE
    flit.codes[5] = m.SLOT_MEM
    illegal.append(flit)
    flit = m.Flit(kind=m.FLIT_CACHEMEM)
    flit.place_pair(0, m.CHANNEL_CACHE, 1)
    flit.place_pair(4, m.CHANNEL_MEM, 2)
    illegal.append(flit)
    flit = m.Flit(kind=m.FLIT_CACHEMEM)
    flit.place_pair(1, m.CHANNEL_CACHE, 1)
    flit.place_pair(5, m.CHANNEL_MEM, 2)
    illegal.append(flit)
    flit = m.Flit(kind=m.FLIT_CACHEMEM)
    flit.place_pair(2, m.CHANNEL_MEM, 1)
    flit.place_pair(3, m.CHANNEL_MEM, 2)
    illegal.append(flit)
    for kind in (m.FLIT_IDLE, m.FLIT_INIT):
        for code in (m.SLOT_IO, m.SLOT_CACHE, m.SLOT_MEM):
            flit = m.Flit(kind=kind)
            flit.codes[13] = code
            illegal.append(flit)
    for k, flit in enumerate(illegal):
        check(not m.placement_legal(m.Flit.unpack(flit.pack())), "illegal placement %d accepted" % k)

    # Check the beat in which each pair starts and ends
    for pair in range(m.PAIR_COUNT):
        first = 2 + 32 * pair
        check((first // 64, (first + 31) // 64) == (m.PAIR_START_BEAT[pair], m.PAIR_END_BEAT[pair]), "pair %d beats" % pair)
    check(sorted((2 + 16 * s + 15) // 64 for s in m.IO_SLOTS) == [0, 1, 2, 3], "CXL.io slots do not end one per beat")


# Arbitration

def test_arbiter():
    rng = random.Random(6)
    for trial in range(200):
        arbiter = m.Arbiter()
        weights = {"io": rng.randrange(8), "cachemem": rng.randrange(8)}
        waiting = {"io": 0, "cachemem": 0}
        worst = 0
        for _ in range(400):
            if rng.random() < 0.05:
                weights = {"io": rng.randrange(8), "cachemem": rng.randrange(8)}
            io = rng.random() < 0.8
            cache = rng.random() < 0.6
            mem = rng.random() < 0.6
            full = rng.random() < 0.05
            kind, _ = arbiter.choose(io, cache, mem, weights["io"], weights["cachemem"], full)
            eligible = {"io": io, "cachemem": cache or mem}
            if full or not (io or cache or mem):
                check(kind == m.Arbiter.IDLE, "flit not idle with nothing to send")
                continue
            check(eligible[kind], "ineligible protocol chosen")
            for name in waiting:
                if name == kind or not eligible[name]:
                    waiting[name] = 0 if name == kind else waiting[name]
                else:
                    waiting[name] += 1
                    worst = max(worst, waiting[name])
        check(worst <= 8, "a protocol waited %d flits" % worst)

    # Check the run lengths with both always eligible
    for weight_io in range(8):
        for weight_cachemem in range(8):
            arbiter = m.Arbiter()
            kinds = [arbiter.choose(True, True, True, weight_io, weight_cachemem)[0] for _ in range(60)]
            runs = []
            for kind in kinds:
                if runs and runs[-1][0] == kind:
                    runs[-1][1] += 1
                else:
                    runs.append([kind, 1])
            expected = {m.Arbiter.IO: weight_io + 1, m.Arbiter.CACHEMEM: weight_cachemem + 1}
            check(all(count == expected[kind] for kind, count in runs[:-1]), "runs %d %d: %s" % (weight_io, weight_cachemem, runs[:4]))

    # Check that the first channel alternates
    arbiter = m.Arbiter()
    firsts = [arbiter.choose(False, True, True, 3, 3)[1] for _ in range(6)]
    check(firsts == [False, True, False, True, False, True], "first channel does not alternate: %s" % firsts)
    check(arbiter.choose(False, True, False, 3, 3)[1] is False, "cache alone does not go first")
    check(arbiter.choose(False, False, True, 3, 3)[1] is True, "mem alone does not go first")


# Link control

def run_end():
    end = m.LinkEnd()
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=1, freed=(128, 128, 128)))
    return end


def payload(seq, ack_cmd=m.ACK_ACK, ack_seq=0, freed=(128, 128, 128)):
    flit = m.Flit(kind=m.FLIT_IO, seq=seq, ack_cmd=ack_cmd, ack_seq=ack_seq, freed=freed)
    flit.place_io([seq])
    return flit


def test_init_table():
    # INIT, init with seen 0
    end = m.LinkEnd()
    check(end.next_flit().kind == m.FLIT_INIT and end.next_flit().init_seen == 0, "INIT does not send init seen 0")
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=0, freed=(10, 20, 30)))
    check(end.state == end.INIT and end.seen == 1 and end.credits == [10, 20, 30], "INIT init seen 0 row")
    flit = end.next_flit()
    check(flit.kind == m.FLIT_INIT and flit.init_seen == 1 and flit.ack_cmd == m.ACK_NONE, "init flit after seen")

    # INIT, init with seen 1
    end = m.LinkEnd()
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=1, freed=(5, 5, 5)))
    check(end.state == end.RUN and end.seen == 1 and end.credits == [5, 5, 5], "INIT init seen 1 row")
    check(end.next_flit().kind == m.FLIT_IDLE, "RUN sends no init flit")

    # INIT, idle or payload with seen 1
    end = m.LinkEnd()
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=0))
    committed = end.receive_flit(payload(0))
    check(end.state == end.RUN and committed[m.CHANNEL_IO] == [0] and end.expected == 1, "INIT payload with seen row")
    end = m.LinkEnd()
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=0))
    end.receive_flit(m.Flit(kind=m.FLIT_IDLE, ack_cmd=m.ACK_ACK, freed=(3, 0, 0)))
    check(end.state == end.RUN and end.credits == [3, 0, 0], "INIT idle with seen row")

    # INIT, idle or payload with seen 0
    end = m.LinkEnd()
    committed = end.receive_flit(payload(0, freed=(9, 9, 9)))
    check(end.state == end.INIT and end.seen == 0 and not committed[m.CHANNEL_IO] and end.credits == [0, 0, 0],
          "INIT payload without seen row")

    # INIT, bad flit
    end = m.LinkEnd()
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=1), good=False)
    check(end.state == end.INIT and end.seen == 0, "INIT bad flit not ignored")

    # RUN, init with seen 0
    end = run_end()
    end.offer(m.CHANNEL_IO, 1)
    end.next_flit()
    end.receive_flit(payload(0))
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=0, freed=(7, 8, 9)))
    check(end.state == end.INIT and end.seen == 1 and end.next_seq == 0 and end.expected == 0 and end.oldest == 0,
          "RUN init seen 0 row")
    check(end.credits == [7, 8, 9] and end.last_freed == [7, 8, 9] and not end.replay_buffer, "restart credits")

    # RUN, init with seen 1
    end = run_end()
    end.receive_flit(payload(0))
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=1, freed=(1, 1, 1)))
    check(end.state == end.RUN and end.expected == 1 and end.credits == [128, 128, 128], "RUN init seen 1 row")

    # Hold and restart of own freed counts
    end = run_end()
    end.receive_flit(payload(0))
    end.hold()
    check(end.state == end.INIT and end.seen == 0 and end.next_flit() is None, "hold")
    end.release()
    check(end.own_freed[m.CHANNEL_IO] == 127 and end.next_flit().freed == [128, 128, 127], "freed counts after restart")


def test_receive_table():
    # Nak once, then pending
    end = run_end()
    end.receive_flit(payload(0))
    end.receive_flit(payload(1), good=False)
    first = end.next_flit()
    second = end.next_flit()
    check((first.ack_cmd, first.ack_seq) == (m.ACK_NAK, 1), "bad flit gave no nak")
    check((second.ack_cmd, second.ack_seq) == (m.ACK_ACK, 1), "nak sent twice")
    end.receive_flit(payload(2))
    end.receive_flit(payload(2), good=False)
    check(end.next_flit().ack_cmd == m.ACK_ACK, "nak repeated while pending")
    end.receive_flit(payload(1))
    check(end.expected == 2 and not end.nak_pending, "flit E did not clear the pending nak")
    end.receive_flit(payload(5))
    check(end.next_flit().ack_cmd == m.ACK_NAK, "new nak not due after clear")
    check(end.counters["nak_sent"] == 2 and end.counters["crc_fail"] == 2, "nak and bad flit counts")

    # Nak due before it goes out, with a second cause
    end = run_end()
    end.receive_flit(payload(1))
    end.receive_flit(payload(3))
    check(end.next_flit().ack_cmd == m.ACK_NAK and end.next_flit().ack_cmd == m.ACK_ACK, "nak due twice")

    # Duplicates
    end = run_end()
    for seq in range(3):
        end.receive_flit(payload(seq))
    committed = end.receive_flit(payload(1))
    check(not committed[m.CHANNEL_IO] and not end.nak_due and end.expected == 3, "duplicate flit not dropped quietly")
    end.receive_flit(payload((3 - 512) % 1024))
    check(not end.nak_due, "flit 512 behind E naked")
    end.receive_flit(payload((3 - 513) % 1024))
    check(end.nak_due, "flit 513 behind E not naked")

    # Good idle acts on acks and freed counts only
    end = run_end()
    end.offer(m.CHANNEL_IO, 1)
    end.next_flit()
    end.receive_flit(m.Flit(kind=m.FLIT_IDLE, ack_cmd=m.ACK_ACK, ack_seq=1, freed=(128, 128, 130)))
    check(end.oldest == 1 and end.credits[m.CHANNEL_IO] == 129, "idle ack and freed counts")

    # Bad flit ignores its ack and freed counts
    end = run_end()
    end.offer(m.CHANNEL_IO, 1)
    end.next_flit()
    end.receive_flit(m.Flit(kind=m.FLIT_IDLE, ack_cmd=m.ACK_ACK, ack_seq=1, freed=(0, 0, 140)), good=False)
    check(end.oldest == 0 and end.credits[m.CHANNEL_IO] == 127, "bad flit acted on")

    # Dropped payload still acts on acks and freed counts
    end = run_end()
    end.offer(m.CHANNEL_IO, 1)
    end.next_flit()
    end.receive_flit(payload(4, ack_seq=1, freed=(128, 128, 131)))
    check(end.oldest == 1 and end.credits[m.CHANNEL_IO] == 130, "dropped payload ack and freed counts")

    # No room is bad
    end = run_end()
    end.queues[m.CHANNEL_IO].extend(range(128))
    end.receive_flit(payload(0))
    check(end.expected == 0 and end.nak_due, "flit without room not bad")


def sent_end(count):
    end = run_end()
    for k in range(4 * count):
        end.offer(m.CHANNEL_IO, k)
    flits = [end.next_flit() for _ in range(count)]
    check(all(flit.kind == m.FLIT_IO for flit in flits), "payload flits not sent")
    return end, flits


def ack(command, number):
    return m.Flit(kind=m.FLIT_IDLE, ack_cmd=command, ack_seq=number, freed=(128, 128, 128))


def test_window():
    end, flits = sent_end(5)
    check(end.next_seq == 5 and [f.seq for f in flits] == [0, 1, 2, 3, 4], "four CXL.io messages per flit")

    # Acks inside and outside A < X <= N
    end.receive_flit(ack(m.ACK_ACK, 0))
    check(end.oldest == 0, "ack at A moved A")
    end.receive_flit(ack(m.ACK_ACK, 6))
    check(end.oldest == 0, "ack past N taken")
    end.receive_flit(ack(m.ACK_ACK, 1000))
    check(end.oldest == 0, "ack far outside taken")
    end.receive_flit(ack(m.ACK_ACK, 2))
    check(end.oldest == 2 and 1 not in end.replay_buffer and 2 in end.replay_buffer, "ack inside not taken")

    # Nak at A replays at once
    end.receive_flit(ack(m.ACK_NAK, 2))
    check(end.replay_active() and end.replay_from == 2 and end.counters["nak_received"] == 1, "nak at A gave no replay")
    check(end.next_flit().seq == 2, "replay does not start at A")

    # Repeated nak for the replay under way
    end.receive_flit(ack(m.ACK_NAK, 2))
    check(end.counters["replay"] == 1 and end.replay_next == 3, "repeated nak restarted the replay")

    # Nak for a later flit during the replay
    end.receive_flit(ack(m.ACK_NAK, 4))
    check(end.oldest == 4 and end.replay_from == 4 and end.counters["replay"] == 2, "later nak did not restart")
    replayed = end.next_flit()
    check(replayed.seq == 4 and not end.replay_active(), "replay does not end at N - 1")
    check(replayed.codes == flits[4].codes and replayed.slots == flits[4].slots, "replayed flit changed")

    # Nak at N acts as an ack only
    end2, _ = sent_end(8)
    end2.receive_flit(ack(m.ACK_NAK, 2))
    end2.receive_flit(ack(m.ACK_NAK, 2))
    for _ in range(6):
        end2.next_flit()
    check(not end2.replay_active(), "replay did not end")
    replays = end2.counters["replay"]
    end2.receive_flit(ack(m.ACK_NAK, end2.next_seq))
    check(end2.oldest == end2.next_seq and end2.counters["replay"] == replays, "nak at N not an ack only")

    # Nak outside A <= X <= N
    end3, _ = sent_end(8)
    end3.receive_flit(ack(m.ACK_ACK, 1))
    end3.receive_flit(ack(m.ACK_NAK, 0))
    check(end3.oldest == 1 and not end3.replay_active(), "nak before A taken")
    end3.receive_flit(ack(m.ACK_NAK, 9))
    check(end3.oldest == 1 and not end3.replay_active(), "nak past N taken")

    # Window of 128 unacknowledged flits
    end4 = run_end()
    end4.credits = [0, 0, 10 ** 6]
    for k in range(4 * 130):
        end4.offer(m.CHANNEL_IO, k)
    kinds = [end4.next_flit().kind for _ in range(130)]
    check(kinds.count(m.FLIT_IO) == 128 and kinds[-1] == m.FLIT_IDLE, "window not held at 128")
    end4.receive_flit(ack(m.ACK_ACK, 1))
    check(end4.next_flit().seq == 128, "window did not reopen")
    check(end4.next_flit().kind == m.FLIT_IDLE, "window reopened too far")

    # Sequence numbers wrap at 1024
    end5 = run_end()
    end5.next_seq = end5.oldest = 1022
    end5.expected = 1023
    end5.offer(m.CHANNEL_IO, 1)
    end5.offer(m.CHANNEL_IO, 2)
    end5.credits = [0, 0, 10]
    flit = end5.next_flit()
    check(flit.seq == 1022, "seq near wrap")
    end5.receive_flit(payload(1023, ack_seq=1023))
    check(end5.expected == 0 and end5.oldest == 1023, "wrap of E and A")


def test_timer():
    for setting, limit in ((10, 64), (0, 64), (64, 64), (200, 200)):
        end, _ = sent_end(4)
        end.replay_timeout = setting
        end.receive_flit(ack(m.ACK_ACK, 0))
        end.timer = 0
        end.advance(limit - 1)
        check(not end.replay_active(), "timer %d expired early" % setting)
        end.advance(1)
        check(end.replay_active() and end.replay_from == end.oldest, "timer %d did not replay from A" % setting)

    # Ack restarts the timer
    end, _ = sent_end(8)
    end.replay_timeout = 100
    end.advance(90)
    end.receive_flit(ack(m.ACK_ACK, 1))
    end.advance(90)
    check(not end.replay_active(), "ack did not restart the timer")

    # Idle with nothing unacknowledged
    end = run_end()
    end.advance(5000)
    check(not end.replay_active() and end.timer == 0, "timer ran with nothing unacknowledged")


def test_status():
    end = m.LinkEnd()
    check(end.status(link_up=False) == 0 and end.status() == 1, "STATUS after a reset")
    end, flits = sent_end(3)
    check(end.status() == 0x3, "STATUS in RUN")

    # Replay from the boundary of its first flit to the boundary after its last
    end.receive_flit(ack(m.ACK_NAK, 1))
    check(end.replay_active() and end.status() == 0x3, "replay bit set before the first replayed flit starts")
    check(end.next_flit().seq == 1 and end.status() == 0x7, "replay bit clear while the first replayed flit is sent")
    check(end.next_flit().seq == 2 and not end.replay_active() and end.status() == 0x7,
          "replay bit clear while the last replayed flit is sent")
    check(end.next_flit().kind == m.FLIT_IDLE and end.status() == 0x3, "replay bit set after the last replayed flit")

    # Timer replay
    end.advance(end.limit())
    check(end.next_flit().seq == 1 and end.status() == 0x7, "replay bit clear during a timer replay")

    # Window of 128 unacknowledged flits
    end = run_end()
    end.credits = [0, 0, 10 ** 6]
    for k in range(4 * 130):
        end.offer(m.CHANNEL_IO, k)
    for _ in range(127):
        end.next_flit()
    check(end.status() == 0x3, "window_full set at 127 unacknowledged flits")
    end.next_flit()
    check(end.status() == 0xB, "window_full clear at 128 unacknowledged flits")
    end.next_flit()
    check(end.status() == 0xB, "window_full clear while the window holds new flits back")
    end.receive_flit(ack(m.ACK_NAK, 0))
    end.next_flit()
    check(end.status() == 0xF, "replay and window_full not both set")
    end.receive_flit(ack(m.ACK_ACK, 1))
    check(end.status() == 0x7, "window_full set after an ack")

    # A restart clears both
    end.hold()
    check(end.status(link_up=False) == 0, "STATUS not clear after a fall of link_up")


def test_credits():
    end = run_end()
    end.credits = [1, 2, 0]
    for k in range(4):
        end.offer(m.CHANNEL_CACHE, k)
        end.offer(m.CHANNEL_MEM, 10 + k)
        end.offer(m.CHANNEL_IO, 20 + k)
    flit = end.next_flit()
    messages = flit.messages()
    check(flit.kind == m.FLIT_CACHEMEM and messages[m.CHANNEL_CACHE] == [0] and messages[m.CHANNEL_MEM] == [10, 11],
          "grants beyond credits")
    check(end.credits == [0, 0, 0] and m.placement_legal(flit), "credits not taken")
    check(end.next_flit().kind == m.FLIT_IDLE, "flit without credits not idle")

    # Freed count steps wrap at 256
    end = run_end()
    end.receive_flit(ack(m.ACK_ACK, 0))
    end.last_freed = [250, 250, 250]
    end.credits = [0, 0, 0]
    end.receive_flit(m.Flit(kind=m.FLIT_IDLE, ack_cmd=m.ACK_ACK, freed=(4, 250, 251)))
    check(end.credits == [10, 0, 1], "freed count wrap")

    # Delivery counts freed entries
    end = run_end()
    end.receive_flit(payload(0))
    before = list(end.own_freed)
    check(end.deliver(m.CHANNEL_IO) == 0 and end.own_freed[m.CHANNEL_IO] == (before[m.CHANNEL_IO] + 1) % 256, "freed count")


def test_replay_and_restart_rules():
    # Ack during a replay removes the flits that it acknowledges
    end, flits = sent_end(4)
    end.receive_flit(ack(m.ACK_NAK, 0))
    check(end.next_flit().seq == 0, "replay does not start at 0")
    end.receive_flit(ack(m.ACK_ACK, 3))
    check(end.replay_next == 3 and end.next_flit().seq == 3 and not end.replay_active(), "ack did not shorten the replay")

    # Commands none and reserved carry no ack
    end, _ = sent_end(2)
    end.receive_flit(ack(m.ACK_NONE, 1))
    end.receive_flit(ack(3, 2))
    check(end.oldest == 0, "ack command none or reserved acted on")

    # CXL.cache/mem first after a restart, CXL.cache on the even pairs
    end = run_end()
    for k in range(8):
        end.offer(m.CHANNEL_IO, k)
    end.next_flit()
    end.offer(m.CHANNEL_CACHE, 1)
    end.offer(m.CHANNEL_MEM, 2)
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=0, freed=(128, 128, 128)))
    end.receive_flit(m.Flit(kind=m.FLIT_INIT, init_seen=1, freed=(128, 128, 128)))
    flit = end.next_flit()
    check(flit.kind == m.FLIT_CACHEMEM and flit.codes[0] == m.SLOT_CACHE and flit.codes[2] == m.SLOT_MEM,
          "arbiter not restarted")

    # Stale init after a reset of one end: the hold ignores it
    near = m.LinkEnd(queue_depth=1)
    far = m.LinkEnd(queue_depth=1)
    far.receive_flit(near.next_flit())
    first = far.next_flit()
    stale = far.next_flit()
    near.receive_flit(first)
    check(near.state == near.RUN and stale.init_seen == 1, "bring-up")
    near.offer(m.CHANNEL_IO, 7)
    far.receive_flit(near.next_flit())
    check(far.state == far.RUN and far.queues[m.CHANNEL_IO] == [7], "first message")
    near.link_reset()
    near.receive_flit(stale)
    check(near.state == near.INIT and near.credits == [0, 0, 0], "stale init taken during the hold")
    near.release()
    far.receive_flit(near.next_flit())
    check(far.state == far.INIT and far.seen == 1 and far.own_freed[m.CHANNEL_IO] == 0, "far end did not restart")
    near.receive_flit(far.next_flit())
    check(near.state == near.RUN and near.credits[m.CHANNEL_IO] + len(far.queues[m.CHANNEL_IO]) <= 1,
          "credits and occupied entries above the queue size")
    far.deliver(m.CHANNEL_IO)
    far.receive_flit(near.next_flit())
    near.receive_flit(far.next_flit())
    check(far.state == far.RUN and near.credits[m.CHANNEL_IO] == 1, "credit of the drained entry not returned")
    near.offer(m.CHANNEL_IO, 8)
    committed = far.receive_flit(near.next_flit())
    check(committed[m.CHANNEL_IO] == [8], "first message after the restart not committed")


def test_two_ends():
    rng = random.Random(7)
    near = m.LinkEnd(replay_timeout=80, weight_io=1, weight_cachemem=2)
    far = m.LinkEnd(replay_timeout=100, weight_io=4, weight_cachemem=0)
    ends = (near, far)
    sent = {(e, c): [] for e in range(2) for c in m.CHANNELS}
    received = {(e, c): [] for e in range(2) for c in m.CHANNELS}
    counter = 0
    for step in range(2500):
        for e, end in enumerate(ends):
            for channel in m.CHANNELS:
                if len(end.ingress[channel]) < 8 and rng.random() < 0.5:
                    counter += 1
                    end.offer(channel, counter)
                    sent[(e, channel)].append(counter)
                if end.queues[channel] and rng.random() < 0.7:
                    received[(1 - e, channel)].append(end.deliver(channel))
        flits = [end.send() for end in ends]
        for e, raw in enumerate(flits):
            raw = bytearray(raw)
            roll = rng.random()
            if roll < 0.05:
                raw[rng.randrange(256)] ^= rng.randrange(1, 256)
            elif roll < 0.08:
                first, second = rng.sample(m.codeword_bytes(rng.randrange(3)), 2)
                raw[first] ^= rng.randrange(1, 256)
                raw[second] ^= rng.randrange(1, 256)
            good, flit = ends[1 - e].check(raw)
            if flit.kind == m.FLIT_IO:
                check(m.placement_legal(flit) or not good, "sent CXL.io flit illegal")
            ends[1 - e].receive_flit(flit, good)
        for end in ends:
            for channel in m.CHANNELS:
                check(0 <= end.credits[channel] <= 128, "credits out of range")
    total = 0
    for key in sent:
        got = received[key]
        check(got == sent[key][:len(got)], "messages out of order or lost on %s" % (key,))
        total += len(got)
    check(total > 5000, "too few messages delivered: %d" % total)
    check(near.counters["replay"] > 0 and far.counters["nak_sent"] > 0, "no replay exercised")
    print("  two ends: %d messages delivered, %d and %d replays" % (total, near.counters["replay"], far.counters["replay"]))


def main():
    start = time.time()
    for name, function in (("crc serial and beat-wise", test_crc), ("gf arithmetic", test_gf),
                           ("rs single errors", test_rs_single), ("rs double errors", test_rs_double),
                           ("packing and placement", test_packing), ("arbiter", test_arbiter),
                           ("init table", test_init_table), ("receive table", test_receive_table),
                           ("ack and nak window", test_window), ("replay timer", test_timer), ("status", test_status),
                           ("credits", test_credits), ("replay and restart rules", test_replay_and_restart_rules),
                           ("two ends", test_two_ends)):
        run(name, function)
    print("elapsed %.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
