# Flit codec

FLIT_BYTES = 256
BEAT_BYTES = 32
FLIT_BEATS = 8
HDR_BYTE = 236
CRC_BYTE = 242
ECC_BYTE = 250
PAYLOAD_BYTES = 236

SEQ_MOD = 1024
REPLAY_DEPTH = 128

IDLE, DATA, CTRL, INIT_REQ, INIT_ANS, INIT_CFM = range(6)

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_MASK = (1 << 64) - 1
GF_POLY = 0x11D

# check symbol bytes per codeword, lower position first
CHECK_BYTES = {0: (252, 255), 1: (250, 253), 2: (251, 254)}


def codeword_bytes(index):
    return list(range(index, FLIT_BYTES, 3))


# build CRC table, one byte per step
def _crc_table():
    table = []
    for value in range(256):
        crc = value << 56
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc >> 63 else (crc << 1)
            crc &= CRC_MASK
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc64(data):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & CRC_MASK) ^ _CRC_TABLE[(crc >> 56) ^ byte]
    return crc


# build GF(2^8) exponent and log tables
GF_EXP = [0] * 510
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 510):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def gf_pow(power):
    return GF_EXP[power % 255]


# link header
def pack_header(ftype, seq=0, goback=0, field2=0, field3=0):
    return ((ftype & 0xF) | ((goback & 1) << 4) | ((seq % SEQ_MOD) << 8)
            | ((field2 % SEQ_MOD) << 24) | ((field3 & 0xFF) << 40))


def unpack_header(value):
    return {
        "type": value & 0xF,
        "goback": (value >> 4) & 1,
        "seq": (value >> 8) & 0x3FF,
        "field2": (value >> 24) & 0x3FF,
        "field3": (value >> 40) & 0xFF,
    }


def header_of(flit):
    return unpack_header(int.from_bytes(bytes(flit[HDR_BYTE:CRC_BYTE]), "little"))


# syndromes of one codeword
def syndromes(flit, index):
    s0 = 0
    s1 = 0
    for position, k in enumerate(codeword_bytes(index)):
        s0 ^= flit[k]
        s1 ^= gf_mul(flit[k], gf_pow(position))
    return s0, s1


def encode(payload, header):
    """Return a 256-byte flit from up to 236 payload bytes and a header value."""
    flit = bytearray(FLIT_BYTES)
    flit[:len(payload)] = payload
    flit[HDR_BYTE:CRC_BYTE] = header.to_bytes(6, "little")
    flit[CRC_BYTE:ECC_BYTE] = crc64(flit[:CRC_BYTE]).to_bytes(8, "big")

    # solve the two check symbols of each codeword
    for index in range(3):
        low, high = CHECK_BYTES[index]
        p, q = low // 3, high // 3
        flit[low] = flit[high] = 0
        a, b = syndromes(flit, index)
        flit[high] = gf_div(b ^ gf_mul(a, gf_pow(p)), gf_pow(p) ^ gf_pow(q))
        flit[low] = a ^ flit[high]
    return flit


def decode(raw):
    """Correct a received flit.

    Returns (corrected flit, symbols corrected, uncorrectable, CRC good).
    """
    flit = bytearray(raw)
    corrected = 0
    uncorrectable = False
    for index in range(3):
        s0, s1 = syndromes(raw, index)
        if s0 == 0 and s1 == 0:
            continue
        if s0 == 0 or s1 == 0:
            uncorrectable = True
            continue
        position = (GF_LOG[s1] - GF_LOG[s0]) % 255
        members = codeword_bytes(index)
        if position >= len(members):
            uncorrectable = True
            continue
        flit[members[position]] ^= s0
        corrected += 1
    crc_good = crc64(flit[:CRC_BYTE]) == int.from_bytes(flit[CRC_BYTE:ECC_BYTE], "big")
    return flit, corrected, uncorrectable, crc_good


def to_beats(flit):
    """Split a flit into eight beat integers, byte 32*b in bits 7:0 of beat b."""
    return [int.from_bytes(bytes(flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]), "little")
            for b in range(FLIT_BEATS)]


def from_beats(beats):
    flit = bytearray()
    for beat in beats:
        flit += beat.to_bytes(BEAT_BYTES, "little")
    return flit
