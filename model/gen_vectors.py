# Flit vector generator

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cxl_ll_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases", "flit_vectors.hex")
SEED = 20261223


def clean_flits(rng):
    """Realistic flits of every type, encoded."""
    flits = {}

    # Link start and idle
    flits["init seen 0"] = m.Flit(kind=m.FLIT_INIT, init_seen=0, freed=(128, 128, 128))
    flits["init seen 1"] = m.Flit(kind=m.FLIT_INIT, init_seen=1, freed=(128, 128, 128))
    flits["idle ack"] = m.Flit(kind=m.FLIT_IDLE, ack_cmd=m.ACK_ACK, ack_seq=37, freed=(131, 140, 129))
    flits["idle nak"] = m.Flit(kind=m.FLIT_IDLE, ack_cmd=m.ACK_NAK, ack_seq=1023, freed=(4, 250, 77))

    # CXL.io
    io = m.Flit(kind=m.FLIT_IO, ack_cmd=m.ACK_ACK, ack_seq=512, seq=211, freed=(200, 17, 255))
    io.place_io([rng.getrandbits(128) for _ in range(4)])
    flits["io full"] = io
    io = m.Flit(kind=m.FLIT_IO, ack_cmd=m.ACK_NAK, ack_seq=5, seq=1023, freed=(1, 2, 3))
    io.place_io([rng.getrandbits(128) for _ in range(2)])
    flits["io half"] = io

    # CXL.cache/mem
    cachemem = m.Flit(kind=m.FLIT_CACHEMEM, ack_cmd=m.ACK_ACK, ack_seq=88, seq=640, freed=(33, 66, 99))
    cachemem.place_cachemem(m.CHANNEL_CACHE, [rng.getrandbits(256) for _ in range(4)],
                            [rng.getrandbits(256) for _ in range(3)])
    flits["cachemem cache first"] = cachemem
    cachemem = m.Flit(kind=m.FLIT_CACHEMEM, ack_cmd=m.ACK_ACK, ack_seq=700, seq=3, freed=(128, 0, 64))
    cachemem.place_cachemem(m.CHANNEL_MEM, [rng.getrandbits(256)], [rng.getrandbits(256) for _ in range(2)])
    flits["cachemem mem first"] = cachemem
    cachemem = m.Flit(kind=m.FLIT_CACHEMEM, ack_cmd=m.ACK_ACK, ack_seq=0, seq=0, freed=(128, 128, 128))
    cachemem.place_pair(1, m.CHANNEL_MEM, rng.getrandbits(256))
    flits["cachemem odd only"] = cachemem
    return {name: flit.pack() for name, flit in flits.items()}


def illegal_flit(rng):
    """CXL.io code in slot 1, which the placement rules forbid."""
    flit = m.Flit(kind=m.FLIT_IO, ack_cmd=m.ACK_ACK, ack_seq=9, seq=10, freed=(5, 6, 7))
    flit.place_io([rng.getrandbits(128)])
    flit.codes[1] = m.SLOT_IO
    flit.slots[1] = rng.getrandbits(128)
    return flit.pack()


def region_bytes(c):
    """One byte of codeword c in each field of the flit."""
    positions = m.codeword_bytes(c)
    regions = {}
    regions["header"] = next(i for i in positions if i < 2) if c < 2 else None
    regions["slot"] = next(i for i in positions if 100 <= i < m.CONTROL_BYTE)
    regions["control"] = next(i for i in positions if m.CONTROL_BYTE + 4 <= i < m.CRC_BYTE)
    regions["crc"] = next(i for i in positions if m.CRC_BYTE <= i < m.FEC_BYTE)
    regions["fec"] = positions[-1]
    if regions["header"] is None:
        regions["header"] = 2
    return regions


def records():
    rng = random.Random(SEED)
    clean = clean_flits(rng)
    names = list(clean)
    result = []

    # Clean flits and the illegal placement
    for name in names:
        result.append((clean[name], clean[name]))
    illegal = illegal_flit(rng)
    result.append((illegal, illegal))

    # Single errors in each codeword and field
    k = 0
    for c in range(3):
        for region, position in region_bytes(c).items():
            base = clean[names[k % len(names)]]
            k += 1
            sent = bytearray(base)
            sent[position] ^= rng.randrange(1, 256)
            result.append((sent, base))

    # One error in every codeword
    for name in ("io full", "cachemem cache first", "idle ack"):
        sent = bytearray(clean[name])
        for c in range(3):
            sent[rng.choice(m.codeword_bytes(c))] ^= rng.randrange(1, 256)
        result.append((sent, clean[name]))

    # Errors in the first and last byte of the flit
    for position in (0, 255):
        sent = bytearray(clean["cachemem mem first"])
        sent[position] ^= 0x80
        result.append((sent, clean["cachemem mem first"]))

    # Two-byte errors in one codeword, by outcome
    wanted = {m.OUTCOME_UNCORRECTABLE: 8, m.OUTCOME_CRC_FAIL: 8}
    while any(wanted.values()):
        name = names[rng.randrange(len(names))]
        c = rng.randrange(3)
        first, second = rng.sample(m.codeword_bytes(c), 2)
        sent = bytearray(clean[name])
        sent[first] ^= rng.randrange(1, 256)
        sent[second] ^= rng.randrange(1, 256)
        outcome = m.decode_flit(sent).outcome
        if wanted.get(outcome, 0):
            wanted[outcome] -= 1
            result.append((sent, clean[name]))

    # Equal values, S0 zero
    sent = bytearray(clean["io full"])
    sent[4] ^= 0x3C
    sent[7] ^= 0x3C
    result.append((sent, clean["io full"]))

    # A corrected codeword next to an uncorrectable one
    sent = bytearray(clean["cachemem cache first"])
    sent[0] ^= 0x11
    sent[1] ^= 0x22
    sent[4] ^= 0x22
    result.append((sent, clean["cachemem cache first"]))
    return result


def main():
    lines = ["// generated by model/gen_vectors.py"]
    counts = [0, 0, 0, 0]
    for sent, base in records():
        result = m.decode_flit(sent)
        outcome = result.outcome
        if outcome <= m.OUTCOME_CORRECTED and result.corrected != base:
            raise SystemExit("record %d does not correct to its clean flit" % (len(lines) // 9))
        counts[outcome] += 1
        lines += [format(beat, "0128x") for beat in m.flit_to_beats(sent)]
        lines += [format(beat, "0128x") for beat in m.flit_to_beats(base)]
        lines.append(format(outcome, "0128x"))
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s: %d records, %d clean, %d corrected, %d uncorrectable, %d CRC failures"
          % (os.path.relpath(OUTPUT, ROOT), sum(counts), *counts))


if __name__ == "__main__":
    main()
