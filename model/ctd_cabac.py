# CONTEXT TABLE
# (initValue, shiftIdx) of every coding-tree context for intra slices, in
# context-index order.
CONTEXT_INIT = (
    [(19, 12), (28, 13), (38, 8), (27, 8), (29, 13), (38, 12), (20, 5), (30, 9), (31, 9)]
    + [(27, 0), (6, 8), (15, 8), (25, 12), (19, 12), (37, 8)]
    + [(43, 9), (42, 8), (29, 9), (27, 8), (44, 5)]
    + [(36, 12), (45, 13), (36, 12), (45, 13)]
    + [(33, 9), (49, 10), (50, 9), (25, 6)]
    + [(25, 5), (60, 8)]
    + [(33, 9), (43, 2), (45, 6), (13, 1), (28, 5)]
    + [(19, 1), (35, 4), (1, 1), (27, 0)]
    + [(59, 4), (27, 9), (34, 5)]
    + [(52, 9), (42, 10)]
    + [(29, 8), (0, 0), (28, 9), (0, 0)]
)

CTX_SPLIT_CU = 0
CTX_SPLIT_QT = 9
CTX_MTT_VERTICAL = 15
CTX_MTT_BINARY = 20
CTX_MIP = 24
CTX_REF_IDX = 28
CTX_ISP_MODE = 30
CTX_ISP_SPLIT = 31
CTX_MPM_FLAG = 32
CTX_NOT_PLANAR = 33
CTX_BDPCM_LUMA = 35
CTX_BDPCM_LUMA_DIR = 36
CTX_BDPCM_CHROMA = 37
CTX_BDPCM_CHROMA_DIR = 38
CTX_CCLM_FLAG = 39
CTX_CCLM_IDX = 40
CTX_CHROMA_MODE = 41
CTX_LFNST = 42
CTX_MTS = 44
NUM_CONTEXTS = len(CONTEXT_INIT)

# Residual parser stand-in: its own contexts, never seen by the engine
RESIDUAL_INIT = [(35, 9), (44, 8), (20, 5), (52, 10), (11, 4), (61, 6), (27, 12), (40, 1)]


def clip3(low, high, value):
    return max(low, min(high, value))


def init_state(init_value, shift_idx, slice_qp):
    slope_idx = init_value >> 3
    offset_idx = init_value & 7
    m = slope_idx - 4
    n = offset_idx * 18 + 1
    pre_state = clip3(1, 127, ((m * (clip3(0, 63, slice_qp) - 16)) >> 1) + n)
    return [pre_state << 3, pre_state << 7, shift_idx]


def init_contexts(table, slice_qp):
    return [init_state(value, shift, slice_qp) for value, shift in table]


def context_word(state):
    return (state[2] << 24) | (state[1] << 10) | state[0]


def lps_range(state, current_range):
    p_state = state[1] + 16 * state[0]
    val_mps = p_state >> 14
    probability = (32767 - p_state) if val_mps else p_state
    return val_mps, (((current_range >> 5) * (probability >> 9)) >> 1) + 4


def update_state(state, bin_value):
    shift0 = (state[2] >> 2) + 2
    shift1 = (state[2] & 3) + 3 + shift0
    state[0] = state[0] - (state[0] >> shift0) + ((1023 * bin_value) >> shift0)
    state[1] = state[1] - (state[1] >> shift1) + ((16383 * bin_value) >> shift1)


class ArithmeticDecoder:
    """Decoder over a list of bits; reads past the end give 0 and mark an overrun."""

    def __init__(self, bits, current_range=None, offset=None, bitpos=None):
        self.bits = bits
        self.overrun = False
        if current_range is None:
            self.bitpos = 0
            self.range = 510
            self.offset = 0
            for _ in range(9):
                self.offset = (self.offset << 1) | self.read_bit()
        else:
            self.range = current_range
            self.offset = offset
            self.bitpos = bitpos

    def read_bit(self):
        position = self.bitpos
        self.bitpos += 1
        if position < len(self.bits):
            return self.bits[position]
        self.overrun = True
        return 0

    def state(self):
        return self.range, self.offset, self.bitpos

    def regular(self, state):
        val_mps, lps = lps_range(state, self.range)
        self.range -= lps
        if self.offset >= self.range:
            bin_value = 1 - val_mps
            self.offset -= self.range
            self.range = lps
        else:
            bin_value = val_mps
        update_state(state, bin_value)
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return bin_value

    def bypass(self):
        self.offset = (self.offset << 1) | self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return 0


class ArithmeticEncoder:
    """Encoder with a 10-bit low register and outstanding bits."""

    def __init__(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.bits = []
        self.finished = False

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding > 0:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def regular(self, state, bin_value):
        val_mps, lps = lps_range(state, self.range)
        self.range -= lps
        if bin_value != val_mps:
            self.low += self.range
            self.range = lps
        update_state(state, bin_value)
        self.renormalize()

    def bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, bin_value):
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.flush()
        else:
            self.renormalize()

    def flush(self):
        # The last of the two bits written here is the alignment one bit.
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)
        self.finished = True

    def byte_aligned_bits(self):
        padding = (-len(self.bits)) % 8
        return self.bits + [0] * padding
