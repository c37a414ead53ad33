from ctd_cabac import (
    ArithmeticDecoder, init_contexts, context_word, CONTEXT_INIT, RESIDUAL_INIT,
    CTX_SPLIT_CU, CTX_SPLIT_QT, CTX_MTT_VERTICAL, CTX_MTT_BINARY, CTX_MIP,
    CTX_REF_IDX, CTX_ISP_MODE, CTX_ISP_SPLIT, CTX_MPM_FLAG, CTX_NOT_PLANAR,
    CTX_BDPCM_LUMA, CTX_BDPCM_LUMA_DIR, CTX_BDPCM_CHROMA, CTX_BDPCM_CHROMA_DIR,
    CTX_CCLM_FLAG, CTX_CCLM_IDX, CTX_CHROMA_MODE, CTX_LFNST, CTX_MTS,
)

CTU_SIZE = 128
LUMA = 1
CHROMA = 2

NO_SPLIT = 0
SPLIT_QT = 1
SPLIT_BT_VER = 2
SPLIT_BT_HOR = 3
SPLIT_TT_VER = 4
SPLIT_TT_HOR = 5
SPLIT_NAMES = ("none", "qt", "bt_ver", "bt_hor", "tt_ver", "tt_hor")

# REGISTER ADDRESSES
REG_PIC_WIDTH = 0x01
REG_PIC_HEIGHT = 0x02
REG_LUMA_TREE = 0x03
REG_CHROMA_TREE = 0x04
REG_TOOLS = 0x05

# res_req_cu of a CTU filter request
REQUEST_CTU_FILTER = 1 << 35


def log2(value):
    return value.bit_length() - 1


class TreeLimits:
    def __init__(self, log2_min_qt, log2_max_bt, log2_max_tt, max_mtt_depth):
        self.log2_min_qt = log2_min_qt
        self.log2_max_bt = log2_max_bt
        self.log2_max_tt = log2_max_tt
        self.max_mtt_depth = max_mtt_depth
        self.min_qt = 1 << log2_min_qt
        self.max_bt = 1 << log2_max_bt
        self.max_tt = 1 << log2_max_tt

    @classmethod
    def from_word(cls, word):
        return cls(word & 7, (word >> 4) & 7, (word >> 8) & 7, (word >> 12) & 15)

    def word(self):
        return (self.max_mtt_depth << 12) | (self.log2_max_tt << 8) | (self.log2_max_bt << 4) | self.log2_min_qt


class Config:
    def __init__(self, width, height, luma, chroma, mip=True, mrl=True, isp=True, bdpcm=True,
                 cclm=True, chroma_format=1, log2_max_ts=4, max_tb_64=True):
        self.width = width
        self.height = height
        self.luma = luma
        self.chroma = chroma
        self.mip = mip
        self.mrl = mrl
        self.isp = isp
        self.bdpcm = bdpcm
        self.cclm = cclm
        self.chroma_format = chroma_format
        self.log2_max_ts = log2_max_ts
        self.max_tb_64 = max_tb_64
        self.max_ts = 1 << log2_max_ts
        self.max_tb = 64 if max_tb_64 else 32
        self.sub_height = 2 if chroma_format == 1 else 1

    @classmethod
    def from_registers(cls, registers):
        tools = registers[REG_TOOLS]
        return cls(registers[REG_PIC_WIDTH] & 0x3FFF, registers[REG_PIC_HEIGHT] & 0x3FFF,
                   TreeLimits.from_word(registers[REG_LUMA_TREE]),
                   TreeLimits.from_word(registers[REG_CHROMA_TREE]),
                   mip=bool(tools & 1), mrl=bool(tools & 2), isp=bool(tools & 4),
                   bdpcm=bool(tools & 8), cclm=bool(tools & 16), chroma_format=(tools >> 5) & 3,
                   log2_max_ts=(tools >> 7) & 7, max_tb_64=bool(tools & 1024))

    def tools_word(self):
        return (int(self.mip) | (int(self.mrl) << 1) | (int(self.isp) << 2) | (int(self.bdpcm) << 3)
                | (int(self.cclm) << 4) | (self.chroma_format << 5) | (self.log2_max_ts << 7)
                | (int(self.max_tb_64) << 10))

    def registers(self):
        return [(REG_PIC_WIDTH, self.width), (REG_PIC_HEIGHT, self.height),
                (REG_LUMA_TREE, self.luma.word()), (REG_CHROMA_TREE, self.chroma.word()),
                (REG_TOOLS, self.tools_word())]

    def ctu_columns(self):
        return (self.width + CTU_SIZE - 1) // CTU_SIZE

    def ctu_rows(self):
        return (self.height + CTU_SIZE - 1) // CTU_SIZE

    def check(self):
        problems = []
        if not (8 <= self.width <= 8192 and self.width % 8 == 0):
            problems.append("picture width")
        if not (8 <= self.height <= 8192 and self.height % 8 == 0):
            problems.append("picture height")
        if self.chroma_format not in (1, 2):
            problems.append("chroma_format_idc")
        if not 2 <= self.log2_max_ts <= 5:
            problems.append("log2 MaxTsSize")
        for name, limits in (("luma", self.luma), ("chroma", self.chroma)):
            if not 2 <= limits.log2_min_qt <= 6:
                problems.append(name + " MinQtSize")
            for size in (limits.log2_max_bt, limits.log2_max_tt):
                if not limits.log2_min_qt <= size <= 6:
                    problems.append(name + " MaxBt or MaxTt size")
            if not 1 <= limits.max_mtt_depth <= 10:
                problems.append(name + " MaxMttDepth")
        return problems


class RowHeader:
    def __init__(self, picture, ctu_row, row_seq, slice_qp, slice_start, next_continues, ctu_filters=False):
        self.picture = picture
        self.ctu_row = ctu_row
        self.row_seq = row_seq
        self.slice_qp = slice_qp
        self.slice_start = slice_start
        self.next_continues = next_continues
        self.ctu_filters = ctu_filters

    def words(self):
        word0 = (self.picture & 0xFF) | ((self.ctu_row & 0xFF) << 8) | ((self.row_seq & 0xFFFF) << 16)
        word1 = ((self.slice_qp & 0x3F) | (int(self.slice_start) << 6) | (int(self.next_continues) << 7)
                 | (int(self.ctu_filters) << 8))
        return [word0, word1]

    @classmethod
    def from_words(cls, word0, word1):
        return cls(word0 & 0xFF, (word0 >> 8) & 0xFF, (word0 >> 16) & 0xFFFF, word1 & 0x3F,
                   bool(word1 & 0x40), bool(word1 & 0x80), bool(word1 & 0x100))


class NeighborMap:
    """Coding units of one tree of one picture, one entry per 4x4 luma samples."""

    def __init__(self, config):
        self.columns = config.width // 4
        self.entries = [None] * (self.columns * (config.height // 4))

    def get(self, x, y):
        return self.entries[(y >> 2) * self.columns + (x >> 2)]

    def put(self, cu):
        for row in range(cu.y0 >> 2, (cu.y0 + cu.height) >> 2):
            base = row * self.columns
            for column in range(cu.x0 >> 2, (cu.x0 + cu.width) >> 2):
                self.entries[base + column] = cu


class CodingUnit:
    def __init__(self, x0, y0, width, height, cqt_depth, mtt_depth, tree):
        self.x0 = x0
        self.y0 = y0
        self.width = width
        self.height = height
        self.cqt_depth = cqt_depth
        self.mtt_depth = mtt_depth
        self.tree = tree
        self.bdpcm = 0
        self.bdpcm_dir = 0
        self.mip = 0
        self.mip_transposed = 0
        self.mip_mode = 0
        self.ref_idx = 0
        self.isp_mode = 0
        self.isp_split = 0
        self.mode = 0
        self.cclm = 0
        self.cclm_idx = 0
        self.chroma_mode = 0
        self.lfnst = 0
        self.mts = 0
        self.tu = 0
        self.picture = 0
        self.ctu_row = 0
        self.ctu_column = 0
        self.last_in_ctu = 0
        self.last_in_row = 0
        self.request = None
        self.response = None

    def isp_type(self):
        return 1 + self.isp_split if self.isp_mode else 0

    def request_word(self):
        return ((self.x0 >> 2) | ((self.y0 >> 2) << 11) | (log2(self.width) << 22)
                | (log2(self.height) << 25) | (self.tree << 28) | (self.isp_type() << 30)
                | (self.mip << 32) | (self.bdpcm << 33) | (self.bdpcm_dir << 34))

    def descriptor(self):
        fields = [
            (self.x0 >> 2, 0, 11), (self.y0 >> 2, 11, 11), (log2(self.width), 22, 3),
            (log2(self.height), 25, 3), (self.tree, 28, 2), (self.isp_type(), 30, 2),
            (self.mip, 32, 1), (self.mip_transposed, 33, 1), (self.mip_mode, 34, 4),
            (self.ref_idx, 38, 2), (self.mode, 40, 7), (self.bdpcm, 47, 1),
            (self.bdpcm_dir, 48, 1), (self.cclm, 49, 1), (self.cclm_idx, 50, 2),
            (self.chroma_mode, 52, 3), (self.lfnst, 55, 2), (self.mts, 57, 3),
            (self.cqt_depth, 60, 3), (self.mtt_depth, 63, 4), (self.picture, 67, 8),
            (self.ctu_row, 75, 8), (self.ctu_column, 83, 6), (self.last_in_ctu, 89, 1),
            (self.last_in_row, 90, 1), (self.tu, 91, 4),
        ]
        word = 0
        for value, low, width in fields:
            assert 0 <= value < (1 << width)
            word |= value << low
        return word


class CtuFilter:
    """The CTU filter request at the start of a CTU: the residual parser
    decodes sao() and the CTU's ALF syntax and answers with its state."""

    def __init__(self, x0, y0):
        self.x0 = x0
        self.y0 = y0
        self.tu = 0
        self.request = None
        self.response = None

    def request_word(self):
        return (self.x0 >> 2) | ((self.y0 >> 2) << 11) | (7 << 22) | (7 << 25) | REQUEST_CTU_FILTER


def mpm_list(cand_a, cand_b):
    if cand_a == cand_b and cand_a > 1:
        return [cand_a, 2 + ((cand_a + 61) % 64), 2 + ((cand_a - 1) % 64),
                2 + ((cand_a + 60) % 64), 2 + (cand_a % 64)]
    if cand_a != cand_b and cand_a > 1 and cand_b > 1:
        low = min(cand_a, cand_b)
        high = max(cand_a, cand_b)
        if high - low == 1:
            tail = [2 + ((low + 61) % 64), 2 + ((high - 1) % 64), 2 + ((low + 60) % 64)]
        elif high - low >= 62:
            tail = [2 + ((low - 1) % 64), 2 + ((high + 61) % 64), 2 + (low % 64)]
        elif high - low == 2:
            tail = [2 + ((low - 1) % 64), 2 + ((low + 61) % 64), 2 + ((high - 1) % 64)]
        else:
            tail = [2 + ((low + 61) % 64), 2 + ((low - 1) % 64), 2 + ((high + 61) % 64)]
        return [cand_a, cand_b] + tail
    if cand_a > 1 or cand_b > 1:
        high = max(cand_a, cand_b)
        return [high, 2 + ((high + 61) % 64), 2 + ((high - 1) % 64),
                2 + ((high + 60) % 64), 2 + (high % 64)]
    return [1, 50, 18, 46, 54]


def mode_from_remainder(remainder, candidates):
    mode = remainder + 1
    for candidate in sorted(candidates):
        if mode >= candidate:
            mode += 1
    return mode


def mip_size_cmax(width, height):
    if width == 4 and height == 4:
        return 15
    if width == 4 or height == 4 or (width == 8 and height == 8):
        return 7
    return 5


class RowSyntax:
    """Walks one row's syntax. With a policy it encodes the policy's choices,
    without one it decodes them; io supplies the bins either way."""

    def __init__(self, config, header, io, maps, policy=None):
        self.config = config
        self.header = header
        self.io = io
        self.maps = maps
        self.policy = policy
        self.trace = []
        self.units = []
        self.filters = []
        self.ctu_column = 0

    # BINS AND BINARIZATIONS

    def choose(self, name, cu, *args):
        if self.policy is None:
            return None
        return self.policy.value(name, cu, *args)

    def bin(self, context, want):
        if context is None:
            return self.io.bypass(want)
        return self.io.regular(context, want)

    def flag(self, name, context, cu):
        value = self.bin(context, self.choose(name, cu))
        self.trace.append((name, value))
        return value

    def truncated_rice(self, name, cmax, contexts, cu):
        want = self.choose(name, cu, cmax)
        value = 0
        while value < cmax:
            if not self.bin(contexts[value], None if want is None else int(want > value)):
                break
            value += 1
        self.trace.append((name, value))
        return value

    def truncated_binary(self, name, cmax, cu):
        want = self.choose(name, cu, cmax)
        count = cmax + 1
        bits = log2(count)
        threshold = (1 << (bits + 1)) - count
        if want is not None and want >= threshold:
            code, length = want + threshold, bits + 1
        else:
            code, length = want, bits
        value = 0
        for index in range(bits):
            wanted_bit = None if want is None else (code >> (length - 1 - index)) & 1
            value = (value << 1) | self.io.bypass(wanted_bit)
        if value >= threshold:
            wanted_bit = None if want is None else code & 1
            value = ((value << 1) | self.io.bypass(wanted_bit)) - threshold
        self.trace.append((name, value))
        return value

    # ROW

    def run(self):
        config = self.config
        columns = config.ctu_columns()
        y_ctu = self.header.ctu_row * CTU_SIZE
        for column in range(columns):
            self.ctu_column = column
            first_unit = len(self.units)
            if self.header.ctu_filters:
                self.ctu_filter(column * CTU_SIZE, y_ctu)
            for index in range(4):
                xn = column * CTU_SIZE + (index & 1) * 64
                yn = y_ctu + (index >> 1) * 64
                if xn < config.width and yn < config.height:
                    self.coding_tree(xn, yn, 64, 64, 1, 0, 0, 0, NO_SPLIT, LUMA)
                    self.coding_tree(xn, yn, 64, 64, 1, 0, 0, 0, NO_SPLIT, CHROMA)
            if len(self.units) > first_unit:
                self.units[-1].last_in_ctu = 1
            if column == 0 and self.header.next_continues:
                self.io.store_snapshot()
            last = column == columns - 1
            want = None if self.policy is None else int(last and not self.header.next_continues)
            end = self.io.terminate(want)
            self.trace.append(("end_of_slice_segment_flag", end))
            if end and not last:
                self.io.stream_error = True
                end = 0
            if last and not end:
                one = self.io.terminate(None if self.policy is None else 1)
                self.trace.append(("end_of_subset_one_bit", one))
                if not one:
                    self.io.stream_error = True
        if self.units:
            self.units[-1].last_in_row = 1

    # CODING TREE

    def available_above(self, y0):
        if y0 == 0:
            return False
        return not (y0 % CTU_SIZE == 0 and self.header.slice_start)

    def allowed_splits(self, x0, y0, width, height, mtt_depth, depth_offset, part_idx, parent_split, tree):
        config = self.config
        limits = config.luma if tree == LUMA else config.chroma
        chroma = tree == CHROMA
        narrow = chroma and config.chroma_format == 1
        chroma_width = width // 2
        chroma_area = chroma_width * (height // config.sub_height)
        max_mtt = limits.max_mtt_depth + depth_offset
        crosses_right = x0 + width > config.width
        crosses_bottom = y0 + height > config.height

        # In a 4:2:2 chroma tree the register's MinQtSize is the quad split's
        # bound, MinQtSizeC / 2; a node that crosses both edges compares with
        # MinQtSizeC itself.
        corner_min_qt = limits.min_qt * (2 if chroma and config.chroma_format == 2 else 1)
        allow_qt = not (mtt_depth > 0 or width <= limits.min_qt or (narrow and chroma_width <= 4))

        def binary(vertical):
            side = width if vertical else height
            if side <= 4 or width > limits.max_bt or height > limits.max_bt or mtt_depth >= max_mtt:
                return False
            if chroma and chroma_area <= 16:
                return False
            if narrow and chroma_width == 4 and vertical:
                return False
            if vertical and crosses_bottom:
                return False
            if not vertical and crosses_right and not crosses_bottom:
                return False
            if crosses_right and crosses_bottom and width > corner_min_qt:
                return False
            if mtt_depth > 0 and part_idx == 1 and parent_split == (SPLIT_TT_VER if vertical else SPLIT_TT_HOR):
                return False
            return True

        def ternary(vertical):
            side = width if vertical else height
            limit = min(config.max_tb, limits.max_tt)
            if side <= 8 or width > limit or height > limit or mtt_depth >= max_mtt:
                return False
            if crosses_right or crosses_bottom:
                return False
            if chroma and chroma_area <= 32:
                return False
            if narrow and chroma_width == 8 and vertical:
                return False
            return True

        return {SPLIT_QT: allow_qt, SPLIT_BT_VER: binary(True), SPLIT_BT_HOR: binary(False),
                SPLIT_TT_VER: ternary(True), SPLIT_TT_HOR: ternary(False)}

    def coding_tree(self, x0, y0, width, height, cqt_depth, mtt_depth, depth_offset, part_idx, parent_split, tree):
        config = self.config
        allow = self.allowed_splits(x0, y0, width, height, mtt_depth, depth_offset, part_idx, parent_split, tree)
        allow_qt = allow[SPLIT_QT]
        bt_ver = allow[SPLIT_BT_VER]
        bt_hor = allow[SPLIT_BT_HOR]
        tt_ver = allow[SPLIT_TT_VER]
        tt_hor = allow[SPLIT_TT_HOR]
        any_mtt = bt_ver or bt_hor or tt_ver or tt_hor
        inside = x0 + width <= config.width and y0 + height <= config.height

        plan = None
        if self.policy is not None:
            plan = self.policy.split(self, x0, y0, width, height, cqt_depth, mtt_depth, tree, allow, inside)

        def want(*modes):
            return None if plan is None else int(plan in modes)

        neighbors = self.maps[tree]
        left = neighbors.get(x0 - 1, y0) if x0 > 0 else None
        above = neighbors.get(x0, y0 - 1) if self.available_above(y0) else None

        if (any_mtt or allow_qt) and inside:
            condition_left = int(left is not None and left.height < height)
            condition_above = int(above is not None and above.width < width)
            total = int(bt_ver) + int(bt_hor) + int(tt_ver) + int(tt_hor) + 2 * int(allow_qt) - 1
            set_index = min(int(total / 2), 2)
            context = CTX_SPLIT_CU + condition_left + condition_above + 3 * set_index
            split_cu = self.io.regular(context, want(SPLIT_QT, SPLIT_BT_VER, SPLIT_BT_HOR, SPLIT_TT_VER, SPLIT_TT_HOR))
            self.trace.append(("split_cu_flag", split_cu))
        else:
            split_cu = int(not inside)

        mode = NO_SPLIT
        if split_cu:
            if any_mtt and allow_qt:
                condition_left = int(left is not None and left.cqt_depth > cqt_depth)
                condition_above = int(above is not None and above.cqt_depth > cqt_depth)
                context = CTX_SPLIT_QT + condition_left + condition_above + 3 * int(cqt_depth >= 2)
                split_qt = self.io.regular(context, want(SPLIT_QT))
                self.trace.append(("split_qt_flag", split_qt))
            else:
                split_qt = int(allow_qt)
            if split_qt:
                mode = SPLIT_QT
            else:
                if (bt_hor or tt_hor) and (bt_ver or tt_ver):
                    vertical_count = int(bt_ver) + int(tt_ver)
                    horizontal_count = int(bt_hor) + int(tt_hor)
                    if vertical_count > horizontal_count:
                        context_inc = 4
                    elif vertical_count < horizontal_count:
                        context_inc = 3
                    elif left is None or above is None:
                        context_inc = 0
                    else:
                        ratio_above = width // above.width
                        ratio_left = height // left.height
                        if ratio_above == ratio_left:
                            context_inc = 0
                        elif ratio_above < ratio_left:
                            context_inc = 1
                        else:
                            context_inc = 2
                    vertical = self.io.regular(CTX_MTT_VERTICAL + context_inc, want(SPLIT_BT_VER, SPLIT_TT_VER))
                    self.trace.append(("mtt_split_cu_vertical_flag", vertical))
                else:
                    vertical = int(not (bt_hor or tt_hor))
                if (bt_ver and tt_ver and vertical) or (bt_hor and tt_hor and not vertical):
                    context = CTX_MTT_BINARY + 2 * vertical + int(mtt_depth <= 1)
                    binary = self.io.regular(context, want(SPLIT_BT_VER, SPLIT_BT_HOR))
                    self.trace.append(("mtt_split_cu_binary_flag", binary))
                else:
                    binary = int(bt_ver if vertical else bt_hor)
                if vertical:
                    mode = SPLIT_BT_VER if binary else SPLIT_TT_VER
                else:
                    mode = SPLIT_BT_HOR if binary else SPLIT_TT_HOR
        if plan is not None and plan != mode:
            raise AssertionError("split plan %s signalled as %s at (%d, %d) %dx%d"
                                 % (SPLIT_NAMES[plan], SPLIT_NAMES[mode], x0, y0, width, height))
        self.trace.append(("split", mode))

        if mode == SPLIT_QT:
            half_width = width // 2
            half_height = height // 2
            for index in range(4):
                x = x0 + (index & 1) * half_width
                y = y0 + (index >> 1) * half_height
                if x < config.width and y < config.height:
                    self.coding_tree(x, y, half_width, half_height, cqt_depth + 1, 0, 0, index, mode, tree)
        elif mode in (SPLIT_BT_VER, SPLIT_BT_HOR):
            vertical = mode == SPLIT_BT_VER
            if vertical:
                offset = depth_offset + int(x0 + width > config.width)
                size = (width // 2, height)
                second = (x0 + width // 2, y0)
                skip_second = second[0] >= config.width
            else:
                offset = depth_offset + int(y0 + height > config.height)
                size = (width, height // 2)
                second = (x0, y0 + height // 2)
                skip_second = second[1] >= config.height
            self.coding_tree(x0, y0, size[0], size[1], cqt_depth, mtt_depth + 1, offset, 0, mode, tree)
            if not skip_second:
                self.coding_tree(second[0], second[1], size[0], size[1], cqt_depth, mtt_depth + 1, offset, 1, mode, tree)
        elif mode == SPLIT_TT_VER:
            quarter = width // 4
            parts = ((x0, quarter), (x0 + quarter, 2 * quarter), (x0 + 3 * quarter, quarter))
            for index, (x, part_width) in enumerate(parts):
                self.coding_tree(x, y0, part_width, height, cqt_depth, mtt_depth + 1, depth_offset, index, mode, tree)
        elif mode == SPLIT_TT_HOR:
            quarter = height // 4
            parts = ((y0, quarter), (y0 + quarter, 2 * quarter), (y0 + 3 * quarter, quarter))
            for index, (y, part_height) in enumerate(parts):
                self.coding_tree(x0, y, width, part_height, cqt_depth, mtt_depth + 1, depth_offset, index, mode, tree)
        elif tree == LUMA:
            self.luma_unit(CodingUnit(x0, y0, width, height, cqt_depth, mtt_depth, LUMA), left, above)
        else:
            self.chroma_unit(CodingUnit(x0, y0, width, height, cqt_depth, mtt_depth, CHROMA))

    # CODING UNITS

    def luma_candidates(self, cu):
        neighbors = self.maps[LUMA]
        cand_a = 0
        if cu.x0 > 0:
            unit = neighbors.get(cu.x0 - 1, cu.y0 + cu.height - 1)
            if not unit.mip:
                cand_a = unit.mode
        cand_b = 0
        if cu.y0 % CTU_SIZE > 0:
            unit = neighbors.get(cu.x0 + cu.width - 1, cu.y0 - 1)
            if not unit.mip:
                cand_b = unit.mode
        return mpm_list(cand_a, cand_b)

    def luma_unit(self, cu, left, above):
        config = self.config
        width = cu.width
        height = cu.height
        if config.bdpcm and width <= config.max_ts and height <= config.max_ts:
            cu.bdpcm = self.flag("intra_bdpcm_luma_flag", CTX_BDPCM_LUMA, cu)
        if cu.bdpcm:
            cu.bdpcm_dir = self.flag("intra_bdpcm_luma_dir_flag", CTX_BDPCM_LUMA_DIR, cu)
            cu.mode = 50 if cu.bdpcm_dir else 18
        else:
            if config.mip:
                if abs(log2(width) - log2(height)) > 1:
                    context_inc = 3
                else:
                    context_inc = int(left is not None and left.mip) + int(above is not None and above.mip)
                cu.mip = self.flag("intra_mip_flag", CTX_MIP + context_inc, cu)
            if cu.mip:
                cu.mip_transposed = self.flag("intra_mip_transposed_flag", None, cu)
                cu.mip_mode = self.truncated_binary("intra_mip_mode", mip_size_cmax(width, height), cu)
                cu.mode = 0
            else:
                if config.mrl and cu.y0 % CTU_SIZE > 0:
                    cu.ref_idx = self.truncated_rice("intra_luma_ref_idx", 2, [CTX_REF_IDX, CTX_REF_IDX + 1], cu)
                if (config.isp and cu.ref_idx == 0 and width <= config.max_tb and height <= config.max_tb
                        and width * height > 16):
                    cu.isp_mode = self.flag("intra_subpartitions_mode_flag", CTX_ISP_MODE, cu)
                if cu.isp_mode:
                    cu.isp_split = self.flag("intra_subpartitions_split_flag", CTX_ISP_SPLIT, cu)
                mpm_flag = 1
                if cu.ref_idx == 0:
                    mpm_flag = self.flag("intra_luma_mpm_flag", CTX_MPM_FLAG, cu)
                candidates = self.luma_candidates(cu)
                if mpm_flag:
                    not_planar = 1
                    if cu.ref_idx == 0:
                        not_planar = self.flag("intra_luma_not_planar_flag", CTX_NOT_PLANAR + 1 - cu.isp_mode, cu)
                    if not_planar:
                        index = self.truncated_rice("intra_luma_mpm_idx", 4, [None] * 4, cu)
                        cu.mode = candidates[index]
                    else:
                        cu.mode = 0
                else:
                    remainder = self.truncated_binary("intra_luma_mpm_remainder", 60, cu)
                    cu.mode = mode_from_remainder(remainder, candidates)
        self.residual(cu)
        if cu.tu & 1:
            cu.lfnst = self.truncated_rice("lfnst_idx", 2, [CTX_LFNST, CTX_LFNST + 1], cu)
        if cu.tu & 2 and cu.lfnst == 0:
            cu.mts = self.truncated_rice("mts_idx", 4, [CTX_MTS + index for index in range(4)], cu)
        self.finish_unit(cu)

    def chroma_unit(self, cu):
        config = self.config
        if (config.bdpcm and cu.width // 2 <= config.max_ts
                and cu.height // config.sub_height <= config.max_ts):
            cu.bdpcm = self.flag("intra_bdpcm_chroma_flag", CTX_BDPCM_CHROMA, cu)
        if cu.bdpcm:
            cu.bdpcm_dir = self.flag("intra_bdpcm_chroma_dir_flag", CTX_BDPCM_CHROMA_DIR, cu)
        else:
            if config.cclm:
                cu.cclm = self.flag("cclm_mode_flag", CTX_CCLM_FLAG, cu)
            if cu.cclm:
                cu.cclm_idx = self.truncated_rice("cclm_mode_idx", 2, [CTX_CCLM_IDX, None], cu)
            else:
                want = self.choose("intra_chroma_pred_mode", cu)
                if self.io.regular(CTX_CHROMA_MODE, None if want is None else int(want != 4)):
                    high = self.io.bypass(None if want is None else want >> 1)
                    low = self.io.bypass(None if want is None else want & 1)
                    cu.chroma_mode = 2 * high + low
                else:
                    cu.chroma_mode = 4
                self.trace.append(("intra_chroma_pred_mode", cu.chroma_mode))
        self.residual(cu)
        if cu.tu & 1:
            cu.lfnst = self.truncated_rice("lfnst_idx", 2, [CTX_LFNST, CTX_LFNST + 1], cu)
        self.finish_unit(cu)

    def residual(self, cu):
        script = None
        if self.policy is not None:
            script = self.policy.residual(cu)
        cu.request, cu.response, cu.tu, values = self.io.residual(cu, script)
        self.trace.append(("residual", tuple(values)))
        self.trace.append(("res_rsp_tu", cu.tu))

    def ctu_filter(self, x0, y0):
        unit = CtuFilter(x0, y0)
        script = None
        if self.policy is not None:
            script = self.policy.filter_segment(unit)
        unit.request, unit.response, _, values = self.io.residual(unit, script)
        self.trace.append(("ctu_filter", tuple(values)))
        self.filters.append(unit)

    def finish_unit(self, cu):
        cu.picture = self.header.picture & 0xFF
        cu.ctu_row = self.header.ctu_row & 0xFF
        cu.ctu_column = self.ctu_column
        self.maps[cu.tree].put(cu)
        self.units.append(cu)


class DecoderIO:
    """Bins from the substream, as the engine sees them; the residual parser
    is played from each request's state with its script."""

    def __init__(self, bits, contexts, slice_qp, scripts):
        self.arith = ArithmeticDecoder(bits)
        self.bits = bits
        self.contexts = contexts
        self.residual_contexts = init_contexts(RESIDUAL_INIT, slice_qp)
        self.scripts = scripts
        self.script_index = 0
        self.bins = 0
        self.snapshot = None
        self.stream_error = False
        self.log = None

    @property
    def overrun(self):
        return self.arith.overrun

    def record(self, kind, context, value, before, state="-"):
        if self.log is not None:
            self.log.append("%6d %-9s %3s %3d %3d %6d %7s -> %d" % (
                self.bins, kind, "-" if context is None else context, before[0], before[1], before[2], state, value))

    def regular(self, context, want=None):
        before = self.arith.state()
        state = "%07X" % context_word(self.contexts[context])
        value = self.arith.regular(self.contexts[context])
        self.record("regular", context, value, before, state)
        self.bins += 1
        return value

    def bypass(self, want=None):
        before = self.arith.state()
        value = self.arith.bypass()
        self.record("bypass", None, value, before)
        self.bins += 1
        return value

    def terminate(self, want=None):
        before = self.arith.state()
        value = self.arith.terminate()
        self.record("terminate", None, value, before)
        self.bins += 1
        return value

    def store_snapshot(self):
        self.snapshot = [list(state) for state in self.contexts]

    def residual(self, cu, script=None):
        if self.script_index < len(self.scripts):
            kinds, tu = self.scripts[self.script_index]
        else:
            kinds, tu = [], 0
        self.script_index += 1
        request = self.arith.state()
        parser = ArithmeticDecoder(self.bits, *request)
        values = []
        for context in kinds:
            if context is None:
                values.append(parser.bypass())
            else:
                values.append(parser.regular(self.residual_contexts[context]))
        response = parser.state()
        if self.log is not None:
            kind = "filter" if cu.request_word() & REQUEST_CTU_FILTER else "residual"
            self.log.append("       %-9s request %d %d %d, %d bins, response %d %d %d, tu %d" % (
                (kind,) + request + (len(kinds),) + response + (tu,)))
        if parser.overrun:
            self.arith.overrun = True
        if response[2] < request[2]:
            self.stream_error = True
        else:
            self.arith.range, self.arith.offset, self.arith.bitpos = response
        return request, response, tu, values


def split_packets(words):
    """Packets from (tlast, tdata) pairs."""
    packets = []
    current = []
    for last, data in words:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    if current:
        packets.append(current)
    return packets


def substream_bits(words):
    bits = []
    for word in words:
        bits.extend((word >> (31 - index)) & 1 for index in range(32))
    return bits


def decode_stream(config, packets, scripts, log=None):
    """Decodes rows in decoding order. scripts[row] lists the script of each
    residual and CTU filter segment in the row's order (contexts, None for
    bypass, and res_rsp_tu). A log list, if given, receives one line per
    engine bin."""
    rows = []
    maps = {}
    snapshot = None
    for row_index, packet in enumerate(packets):
        header = RowHeader.from_words(packet[0], packet[1] if len(packet) > 1 else 0)
        if header.slice_start or snapshot is None:
            contexts = init_contexts(CONTEXT_INIT, header.slice_qp)
        else:
            contexts = [list(state) for state in snapshot]
        if header.picture not in maps or header.ctu_row == 0:
            maps[header.picture] = {LUMA: NeighborMap(config), CHROMA: NeighborMap(config)}
        bits = substream_bits(packet[2:])
        row_scripts = scripts[row_index] if row_index < len(scripts) else []
        io = DecoderIO(bits, contexts, header.slice_qp, row_scripts)
        if log is not None:
            log.append("row_seq %d picture %d ctu_row %d slice_qp %d slice_start %d next_continues %d "
                       "ctu_filters %d" % (header.row_seq, header.picture, header.ctu_row, header.slice_qp,
                                           header.slice_start, header.next_continues, header.ctu_filters))
            io.log = log
        syntax = RowSyntax(config, header, io, maps[header.picture])
        syntax.run()
        snapshot = io.snapshot
        rows.append({
            "header": header, "units": syntax.units, "filters": syntax.filters, "trace": syntax.trace,
            "bins": io.bins, "bitpos": io.arith.bitpos, "bits": len(bits), "overrun": io.overrun,
            "stream_error": io.stream_error or io.overrun,
        })
    return rows
