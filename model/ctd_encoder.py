import math

from ctd_cabac import ArithmeticEncoder, init_contexts, CONTEXT_INIT, RESIDUAL_INIT
from ctd_syntax import (
    RowSyntax, RowHeader, NeighborMap, Config, TreeLimits, LUMA, CHROMA,
    NO_SPLIT, SPLIT_QT, SPLIT_BT_VER, SPLIT_BT_HOR, SPLIT_TT_VER, SPLIT_TT_HOR, log2, mode_from_remainder,
)

RESIDUAL_CONTEXTS = len(RESIDUAL_INIT)


class EncoderIO:
    def __init__(self, contexts, slice_qp):
        self.arith = ArithmeticEncoder()
        self.contexts = contexts
        self.residual_contexts = init_contexts(RESIDUAL_INIT, slice_qp)
        self.bins = 0
        self.snapshot = None
        self.stream_error = False
        self.scripts = []

    def regular(self, context, want):
        self.bins += 1
        self.arith.regular(self.contexts[context], want)
        return want

    def bypass(self, want):
        self.bins += 1
        self.arith.bypass(want)
        return want

    def terminate(self, want):
        self.bins += 1
        self.arith.terminate(want)
        return want

    def store_snapshot(self):
        self.snapshot = [list(state) for state in self.contexts]

    def residual(self, cu, script):
        entries, tu = script
        values = []
        for context, value in entries:
            if context is None:
                self.arith.bypass(value)
            else:
                self.arith.regular(self.residual_contexts[context], value)
            values.append(value)
        self.scripts.append(([context for context, _ in entries], tu))
        return None, None, tu, values


class Policy:
    """Draws the syntax of a case. Split decisions follow a target coding-unit
    area (log2 of luma samples) per 64x64 node; everything else is drawn from
    simple probabilities."""

    FLAG_PROBABILITY = {
        "intra_bdpcm_luma_flag": 0.15, "intra_bdpcm_luma_dir_flag": 0.5,
        "intra_mip_flag": 0.25, "intra_mip_transposed_flag": 0.5,
        "intra_subpartitions_mode_flag": 0.25, "intra_subpartitions_split_flag": 0.5,
        "intra_luma_mpm_flag": 0.6, "intra_luma_not_planar_flag": 0.7,
        "intra_bdpcm_chroma_flag": 0.15, "intra_bdpcm_chroma_dir_flag": 0.5,
        "cclm_mode_flag": 0.4,
    }
    SPLIT_WEIGHTS = {SPLIT_QT: 3.0, SPLIT_BT_VER: 2.0, SPLIT_BT_HOR: 2.0, SPLIT_TT_VER: 1.0, SPLIT_TT_HOR: 1.0}

    def __init__(self, rng, detail=(6.0, 11.0), split_weights=None, flags=None,
                 empty_residual=0.3, residual_bins=40, bypass_share=0.4, lfnst=0.4, mts=0.4,
                 chroma_detail=None, chroma_split_weights=None, near_modes=0.0,
                 ctu_filters=0.0, empty_filter=0.3, filter_bins=(1, 40)):
        self.rng = rng
        self.detail = detail
        self.chroma_detail = chroma_detail or detail
        self.split_weights = dict(self.SPLIT_WEIGHTS)
        if split_weights:
            self.split_weights.update(split_weights)
        self.chroma_split_weights = dict(self.split_weights)
        if chroma_split_weights:
            self.chroma_split_weights.update(chroma_split_weights)
        self.near_modes = near_modes
        self.syntax = None
        self.flags = dict(self.FLAG_PROBABILITY)
        if flags:
            self.flags.update(flags)
        self.empty_residual = empty_residual
        self.residual_bins = residual_bins
        self.bypass_share = bypass_share
        self.lfnst = lfnst
        self.mts = mts
        self.targets = {}
        self.header = None
        self.ctu_filters = ctu_filters
        self.empty_filter = empty_filter
        self.filter_bins = filter_bins
        self.filter_rng = None

    def start_row(self, header, config):
        self.header = header
        self.config = config

    # SPLITS

    def target(self, syntax, x0, y0, tree):
        key = (syntax.header.picture, syntax.header.row_seq, x0 & ~63, y0 & ~63, tree)
        if key not in self.targets:
            self.targets[key] = self.node_target(syntax, x0 & ~63, y0 & ~63, tree)
        return self.targets[key]

    def node_target(self, syntax, x0, y0, tree):
        low, high = self.chroma_detail if tree == CHROMA else self.detail
        return self.rng.uniform(low, high)

    def split(self, syntax, x0, y0, width, height, cqt_depth, mtt_depth, tree, allow, inside):
        self.syntax = syntax
        options = [mode for mode, allowed in allow.items() if allowed]
        if inside:
            if not options:
                return NO_SPLIT
            excess = log2(width * height) - self.target(syntax, x0, y0, tree)
            probability = 1.0 / (1.0 + math.exp(-1.5 * excess))
            if self.rng.random() >= probability:
                return NO_SPLIT
        table = self.chroma_split_weights if tree == CHROMA else self.split_weights
        weights = [table[mode] for mode in options]
        return self.rng.choices(options, weights)[0]

    # CODING-UNIT SYNTAX

    def value(self, name, cu, *args):
        rng = self.rng
        if name in self.flags:
            return int(rng.random() < self.flags[name])
        if name == "intra_mip_mode":
            return rng.randint(0, args[0])
        if name == "intra_luma_ref_idx":
            return rng.choices((0, 1, 2), (6, 2, 2))[0]
        if name == "intra_luma_mpm_idx":
            return rng.choices(range(5), (4, 3, 2, 1, 1))[0]
        if name == "intra_luma_mpm_remainder":
            if self.near_modes and rng.random() < self.near_modes:
                return self.near_remainder(cu)
            return rng.randint(0, 60)
        if name == "cclm_mode_idx":
            return rng.randint(0, 2)
        if name == "intra_chroma_pred_mode":
            return rng.choices(range(5), (1, 1, 1, 1, 3))[0]
        if name == "lfnst_idx":
            return rng.randint(0, 2)
        if name == "mts_idx":
            return rng.randint(0, 4)
        raise KeyError(name)

    def near_remainder(self, cu):
        """A remainder whose mode lies one or two modes from a candidate, or at
        most two from an end of the angular range, so that later coding units
        meet the MPM list's rules for close and wrapping neighbor modes."""
        candidates = self.syntax.luma_candidates(cu)
        if self.rng.random() < 0.5:
            wanted = {2, 3, 4, 64, 65, 66}
        else:
            wanted = set()
            for candidate in candidates:
                if candidate > 1:
                    wanted.update(2 + (candidate - 2 + step) % 65 for step in (-2, -1, 1, 2))
        modes = sorted(wanted - set(candidates))
        if not modes:
            return self.rng.randint(0, 60)
        mode = self.rng.choice(modes)
        for remainder in range(61):
            if mode_from_remainder(remainder, candidates) == mode:
                return remainder
        raise AssertionError("mode %d has no remainder" % mode)

    # RESIDUAL SEGMENTS

    def residual_tu(self, cu):
        if cu.bdpcm or max(cu.width, cu.height) > self.config.max_tb:
            return 0
        tu = int(self.rng.random() < self.lfnst)
        if (cu.tree == LUMA and max(cu.width, cu.height) <= 32 and not cu.isp_mode
                and self.rng.random() < self.mts):
            tu |= 2
        return tu

    def empty_residual_for(self, cu):
        return self.rng.random() < self.empty_residual

    def residual(self, cu):
        rng = self.rng
        if self.empty_residual_for(cu):
            return [], 0
        entries = []
        for _ in range(rng.randint(1, self.residual_bins)):
            if rng.random() < self.bypass_share:
                entries.append((None, rng.randint(0, 1)))
            else:
                context = rng.randrange(RESIDUAL_CONTEXTS)
                entries.append((context, int(rng.random() < 0.1 + 0.1 * context)))
        return entries, self.residual_tu(cu)

    # CTU FILTER SEGMENTS

    def start_filters(self, headers, rng):
        """Sets ctu_filters per slice and keeps rng for the filter segments.
        ctu_filters is the probability that a slice codes filters, or a list
        of values, one per slice in decoding order. The filters draw from a
        generator of their own so that the coding trees stay as they were."""
        self.filter_rng = rng
        slice_index = -1
        value = False
        for header in headers:
            if header.slice_start:
                slice_index += 1
                if isinstance(self.ctu_filters, (list, tuple)):
                    value = bool(self.ctu_filters[slice_index % len(self.ctu_filters)])
                else:
                    value = rng.random() < self.ctu_filters
            header.ctu_filters = value

    def filter_segment(self, unit):
        rng = self.filter_rng
        if rng.random() < self.empty_filter:
            return [], 0
        entries = []
        for _ in range(rng.randint(*self.filter_bins)):
            if rng.random() < self.bypass_share:
                entries.append((None, rng.randint(0, 1)))
            else:
                context = rng.randrange(RESIDUAL_CONTEXTS)
                entries.append((context, int(rng.random() < 0.1 + 0.1 * context)))
        return entries, 0


def row_headers(config, pictures, slice_qp, slice_starts, rng):
    """Headers of every row in decoding order. The first row of each picture
    starts a slice. Other rows start one with the given probability, or when
    their ctu_row is in the given set."""
    headers = []
    row_seq = 0
    for picture in range(pictures):
        for ctu_row in range(config.ctu_rows()):
            if isinstance(slice_starts, set):
                start = ctu_row == 0 or ctu_row in slice_starts
            else:
                start = ctu_row == 0 or rng.random() < slice_starts
            if start:
                qp = slice_qp if isinstance(slice_qp, int) else rng.randint(*slice_qp)
            headers.append(RowHeader(picture, ctu_row, row_seq, qp, start, False))
            row_seq += 1
    for index in range(len(headers) - 1):
        headers[index].next_continues = not headers[index + 1].slice_start
    return headers


def packet_words(header, bits):
    padded = bits + [0] * ((-len(bits)) % 32)
    words = header.words()
    for start in range(0, len(padded), 32):
        word = 0
        for bit in padded[start:start + 32]:
            word = (word << 1) | bit
        words.append(word)
    return words


def encode_stream(config, headers, policy):
    """Encodes every row. Returns per row the packet words, the syntax trace,
    the residual scripts and the engine's bin count."""
    rows = []
    maps = {}
    snapshot = None
    for header in headers:
        if header.slice_start:
            contexts = init_contexts(CONTEXT_INIT, header.slice_qp)
        else:
            contexts = [list(state) for state in snapshot]
        if header.ctu_row == 0:
            maps[header.picture] = {LUMA: NeighborMap(config), CHROMA: NeighborMap(config)}
        io = EncoderIO(contexts, header.slice_qp)
        policy.start_row(header, config)
        syntax = RowSyntax(config, header, io, maps[header.picture], policy)
        syntax.run()
        assert io.arith.finished
        snapshot = io.snapshot
        bits = io.arith.byte_aligned_bits()
        rows.append({
            "header": header, "words": packet_words(header, bits), "trace": syntax.trace,
            "scripts": io.scripts, "bins": io.bins, "units": syntax.units, "filters": syntax.filters,
            "bits": len(io.arith.bits),
        })
    return rows


def draw_config(rng, width, height, chroma_format=1, tools=None, luma=None, chroma=None):
    """A configuration within the register ranges. luma and chroma override
    the drawn tree limits with (log2 MinQt, log2 MaxBt, log2 MaxTt, MaxMttDepth)."""

    def tree(fixed):
        if fixed is not None:
            return TreeLimits(*fixed)
        min_qt = rng.randint(2, 5)
        return TreeLimits(min_qt, rng.randint(min_qt, 6), rng.randint(min_qt, 6), rng.randint(1, 4))

    enabled = {name: rng.random() < 0.8 for name in ("mip", "mrl", "isp", "bdpcm", "cclm")}
    enabled["log2_max_ts"] = rng.randint(2, 5)
    enabled["max_tb_64"] = rng.random() < 0.7
    if tools:
        enabled.update(tools)
    config = Config(width, height, tree(luma), tree(chroma), chroma_format=chroma_format, **enabled)
    problems = config.check()
    if problems:
        raise ValueError("configuration out of range: " + ", ".join(problems))
    return config
