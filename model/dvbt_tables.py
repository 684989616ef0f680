# figures typed in from ETSI EN 300 744, Digital Video Broadcasting (DVB);
# Framing structure, channel coding and modulation for digital terrestrial
# television: clause 4.4 (OFDM parameters), clause 4.5 (reference signals)
# and clause 4.6 (transmission parameter signalling, BCH code in 4.6.2)

import numpy as np

SAMPLE_RATE = 64e6 / 7

# mode parameters
FFT_SIZE = {"2k": 2048, "8k": 8192}
KMIN = 0
KMAX = {"2k": 1704, "8k": 6816}
CARRIERS = {"2k": 1705, "8k": 6817}

# guard code as in MODE_SET and TPS s36..s37
GUARD_DIVISOR = {0: 32, 1: 16, 2: 8, 3: 4}


def guard_length(mode, guard):
    return FFT_SIZE[mode] // GUARD_DIVISOR[guard]


def symbol_length(mode, guard):
    return FFT_SIZE[mode] + guard_length(mode, guard)


def carrier_bin(mode, k):
    """FFT bin (natural order) of carrier k, with the centre carrier at bin 0."""
    return (np.asarray(k) - KMAX[mode] // 2) % FFT_SIZE[mode]


# continual pilots
CONTINUAL_2K = (
    0, 48, 54, 87, 141, 156, 192, 201, 255, 279, 282, 333, 432, 450, 483,
    525, 531, 618, 636, 714, 759, 765, 780, 804, 873, 888, 918, 939, 942,
    969, 984, 1050, 1101, 1107, 1110, 1137, 1140, 1146, 1206, 1269, 1323,
    1377, 1491, 1683, 1704,
)

CONTINUAL_8K = (
    0, 48, 54, 87, 141, 156, 192, 201, 255, 279, 282, 333, 432, 450, 483,
    525, 531, 618, 636, 714, 759, 765, 780, 804, 873, 888, 918, 939, 942,
    969, 984, 1050, 1101, 1107, 1110, 1137, 1140, 1146, 1206, 1269, 1323,
    1377, 1491, 1683, 1704, 1752, 1758, 1791, 1845, 1860, 1896, 1905, 1959,
    1983, 1986, 2037, 2136, 2154, 2187, 2229, 2235, 2322, 2340, 2418, 2463,
    2469, 2484, 2508, 2577, 2592, 2622, 2643, 2646, 2673, 2688, 2754, 2805,
    2811, 2814, 2841, 2844, 2850, 2910, 2973, 3027, 3081, 3195, 3387, 3408,
    3456, 3462, 3495, 3549, 3564, 3600, 3609, 3663, 3687, 3690, 3741, 3840,
    3858, 3891, 3933, 3939, 4026, 4044, 4122, 4167, 4173, 4188, 4212, 4281,
    4296, 4326, 4347, 4350, 4377, 4392, 4458, 4509, 4515, 4518, 4545, 4548,
    4554, 4614, 4677, 4731, 4785, 4899, 5091, 5112, 5160, 5166, 5199, 5253,
    5268, 5304, 5313, 5367, 5391, 5394, 5445, 5544, 5562, 5595, 5637, 5643,
    5730, 5748, 5826, 5871, 5877, 5892, 5916, 5985, 6000, 6030, 6051, 6054,
    6081, 6096, 6162, 6213, 6219, 6222, 6249, 6252, 6258, 6318, 6381, 6435,
    6489, 6603, 6795, 6816,
)

# tps carriers
TPS_2K = (
    34, 50, 209, 346, 413, 569, 595, 688, 790, 901, 1073, 1219, 1262, 1286,
    1469, 1594, 1687,
)

TPS_8K = (
    34, 50, 209, 346, 413, 569, 595, 688, 790, 901, 1073, 1219, 1262, 1286,
    1469, 1594, 1687, 1738, 1754, 1913, 2050, 2117, 2273, 2299, 2392, 2494,
    2605, 2777, 2923, 2966, 2990, 3173, 3298, 3391, 3442, 3458, 3617, 3754,
    3821, 3977, 4003, 4096, 4198, 4309, 4481, 4627, 4670, 4694, 4877, 5002,
    5095, 5146, 5162, 5321, 5458, 5525, 5681, 5707, 5800, 5902, 6013, 6185,
    6331, 6374, 6398, 6581, 6706, 6799,
)

CONTINUAL = {"2k": CONTINUAL_2K, "8k": CONTINUAL_8K}
TPS_CARRIERS = {"2k": TPS_2K, "8k": TPS_8K}

PILOT_BOOST = 4.0 / 3.0


def scattered_pilots(mode, symbol):
    """Scattered pilot carriers of symbol l (of the frame), k = 3 (l mod 4) + 12 p."""
    return tuple(range(3 * (symbol % 4), KMAX[mode] + 1, 12))


# reference sequence w_k
def prbs(count=6817):
    """w_k for k = 0..count-1 from x^11 + x^2 + 1, all ones at k = 0.

    The register is clocked once per carrier, pilot or not, so w_k of a
    carrier is its own index into the sequence.
    """
    register = [1] * 11
    out = np.empty(count, dtype=np.int8)
    for k in range(count):
        out[k] = register[10]
        feedback = register[10] ^ register[8]
        register = [feedback] + register[:10]
    return out


W = prbs(6817)


def pilot_value(k):
    """Continual or scattered pilot on carrier k: 4/3 * 2 (1/2 - w_k), real."""
    return PILOT_BOOST * (1 - 2 * int(W[k]))


def tps_reference(k):
    """First TPS symbol of a block on carrier k: 2 (1/2 - w_k), real."""
    return 1 - 2 * int(W[k])


# tps block
TPS_BITS = 68
SYNC_WORD = 0b0011010111101110
SYNC_WORD_INVERSE = SYNC_WORD ^ 0xFFFF
LENGTH_NO_CELL_ID = 0b010111
LENGTH_CELL_ID = 0b011111

# field name, first bit, last bit (s-index, first bit is the MSB)
TPS_FIELDS = (
    ("initialization", 0, 0),
    ("sync", 1, 16),
    ("length", 17, 22),
    ("frame", 23, 24),
    ("constellation", 25, 26),
    ("hierarchy", 27, 29),
    ("code_rate_hp", 30, 32),
    ("code_rate_lp", 33, 35),
    ("guard", 36, 37),
    ("mode", 38, 39),
    ("cell_id", 40, 47),
    ("dvbh", 48, 49),
    ("reserved", 50, 53),
    ("parity", 54, 67),
)
TPS_FIELD = {name: (first, last) for name, first, last in TPS_FIELDS}


def sync_word(frame):
    """Frames 1 and 3 (frame number 0 and 2) carry the sync word, 2 and 4 its inverse."""
    return SYNC_WORD if frame % 2 == 0 else SYNC_WORD_INVERSE


def put_field(bits, name, value):
    first, last = TPS_FIELD[name]
    width = last - first + 1
    for index in range(width):
        bits[first + index] = (value >> (width - 1 - index)) & 1


def get_field(bits, name):
    first, last = TPS_FIELD[name]
    value = 0
    for index in range(first, last + 1):
        value = (value << 1) | int(bits[index])
    return value


# bch(67,53), shortened from bch(127,113)
BCH_N = 67
BCH_K = 53
BCH_GENERATOR = 0x4377
GF_PRIMITIVE = 0x89


def bch_parity(info):
    """14 parity bits of 53 information bits s1..s53.

    s1 is the coefficient of x^66, so the 60 leading zeros of the
    shortening never enter the register.
    """
    register = 0
    for bit in info:
        feedback = ((register >> 13) & 1) ^ int(bit)
        register = (register << 1) & 0x3FFF
        if feedback:
            register ^= BCH_GENERATOR & 0x3FFF
    return [(register >> (13 - index)) & 1 for index in range(14)]


def bch_remainder(word):
    """Remainder of a 67-bit word s1..s67 modulo g(x); zero for a codeword."""
    register = 0
    for bit in word:
        register = (register << 1) | int(bit)
        if register & 0x4000:
            register ^= BCH_GENERATOR
    return register


def gf_tables():
    exp = [0] * 254
    log = [0] * 128
    value = 1
    for power in range(127):
        exp[power] = value
        exp[power + 127] = value
        log[value] = power
        value <<= 1
        if value & 0x80:
            value ^= GF_PRIMITIVE
    return exp, log


GF_EXP, GF_LOG = gf_tables()


def bch_syndromes(word):
    """S1 and S3 of a 67-bit word s1..s67, as GF(128) elements."""
    s1 = 0
    s3 = 0
    for index, bit in enumerate(word):
        if bit:
            power = BCH_N - 1 - index
            s1 ^= GF_EXP[power % 127]
            s3 ^= GF_EXP[(3 * power) % 127]
    return s1, s3


def encode_tps(frame, fields):
    """68 bits s0..s67 of one block; fields maps field names to values."""
    bits = [0] * TPS_BITS
    put_field(bits, "sync", sync_word(frame))
    put_field(bits, "length", fields.get("length", LENGTH_NO_CELL_ID))
    put_field(bits, "frame", frame % 4)
    for name in ("constellation", "hierarchy", "code_rate_hp", "code_rate_lp",
                 "guard", "mode", "cell_id", "dvbh", "reserved"):
        put_field(bits, name, fields.get(name, 0))
    bits[54:68] = bch_parity(bits[1:54])
    return bits


def bch_error_table(positions=BCH_N):
    """Remainder of every error pattern of weight 1 and 2 over the given positions."""
    table = {}
    for first in range(positions):
        single = 1 << (positions - 1 - first)
        table[remainder_of_int(single, positions)] = (first,)
        for second in range(first + 1, positions):
            double = single | (1 << (positions - 1 - second))
            table[remainder_of_int(double, positions)] = (first, second)
    return table


def remainder_of_int(value, length):
    register = 0
    for index in range(length - 1, -1, -1):
        register = (register << 1) | ((value >> index) & 1)
        if register & 0x4000:
            register ^= BCH_GENERATOR
    return register


_ERROR_TABLE = None


def bch_decode(word):
    """Bounded-distance decode of s1..s67: (corrected word, bits corrected, failed)."""
    global _ERROR_TABLE
    if _ERROR_TABLE is None:
        _ERROR_TABLE = bch_error_table()
    remainder = bch_remainder(word)
    corrected = [int(bit) for bit in word]
    if remainder == 0:
        return corrected, 0, False
    if remainder not in _ERROR_TABLE:
        return corrected, 0, True
    for position in _ERROR_TABLE[remainder]:
        corrected[position] ^= 1
    return corrected, len(_ERROR_TABLE[remainder]), False


def self_check():
    # carrier tables
    assert len(CONTINUAL_2K) == 45
    assert len(CONTINUAL_8K) == 177
    assert len(TPS_2K) == 17
    assert len(TPS_8K) == 68
    for table in (CONTINUAL_2K, CONTINUAL_8K, TPS_2K, TPS_8K):
        assert list(table) == sorted(set(table))
    assert CONTINUAL_2K[-1] == KMAX["2k"] and CONTINUAL_8K[-1] == KMAX["8k"]

    # the 8k tables repeat the 2k ones every 1704 carriers
    repeated = sorted({k + 1704 * step for k in CONTINUAL_2K for step in range(4)})
    assert tuple(repeated) == CONTINUAL_8K
    repeated = sorted({k + 1704 * step for k in TPS_2K for step in range(4)})
    assert tuple(repeated) == TPS_8K

    # tps carriers fall on no pilot
    for mode in ("2k", "8k"):
        pilots = set(CONTINUAL[mode])
        for symbol in range(4):
            pilots |= set(scattered_pilots(mode, symbol))
        assert not pilots & set(TPS_CARRIERS[mode])

    # data carriers: 1512 in 2k, 6048 in 8k
    for mode, data in (("2k", 1512), ("8k", 6048)):
        for symbol in range(4):
            used = set(CONTINUAL[mode]) | set(scattered_pilots(mode, symbol)) | set(TPS_CARRIERS[mode])
            assert CARRIERS[mode] - len(used) == data

    # prbs: eleven ones, then nine zeros, period 2047
    assert list(W[:22]) == [1] * 11 + [0] * 9 + [1, 1]
    long = prbs(2047 + 50)
    assert list(long[2047:]) == list(long[:50])
    assert int(long[:2047].sum()) == 1024

    # sync words
    assert SYNC_WORD == 0x35EE and SYNC_WORD_INVERSE == 0xCA11

    # generator is m1(x) m3(x) over GF(128)
    def minimal(power):
        roots = set()
        element = power
        while element not in roots:
            roots.add(element)
            element = (element * 2) % 127
        poly = [1]
        for root in roots:
            value = GF_EXP[root]
            product = [0] * (len(poly) + 1)
            for index, coefficient in enumerate(poly):
                product[index + 1] ^= coefficient
                if coefficient:
                    product[index] ^= GF_EXP[(GF_LOG[coefficient] + GF_LOG[value]) % 127]
            poly = product
        assert all(coefficient in (0, 1) for coefficient in poly)
        return sum(coefficient << index for index, coefficient in enumerate(poly))

    def multiply(left, right):
        product = 0
        while right:
            if right & 1:
                product ^= left
            left <<= 1
            right >>= 1
        return product

    assert multiply(minimal(1), minimal(3)) == BCH_GENERATOR

    # encoded blocks have zero syndrome, and single and double errors are corrected
    rng = np.random.default_rng(1)
    for trial in range(64):
        fields = {
            "constellation": int(rng.integers(3)),
            "hierarchy": int(rng.integers(4)),
            "code_rate_hp": int(rng.integers(5)),
            "code_rate_lp": int(rng.integers(5)),
            "guard": int(rng.integers(4)),
            "mode": int(rng.integers(2)),
            "cell_id": int(rng.integers(256)),
        }
        bits = encode_tps(trial, fields)
        word = bits[1:]
        assert bch_remainder(word) == 0
        assert bch_syndromes(word) == (0, 0)
        assert get_field(bits, "frame") == trial % 4
        assert get_field(bits, "sync") == sync_word(trial)
        errors = rng.choice(BCH_N, size=1 + trial % 2, replace=False)
        damaged = list(word)
        for position in errors:
            damaged[position] ^= 1
        assert bch_syndromes(damaged) != (0, 0)
        corrected, count, failed = bch_decode(damaged)
        assert corrected == word and count == len(errors) and not failed

    return True


if __name__ == "__main__":
    self_check()
    print("dvbt_tables: self-check passed")
