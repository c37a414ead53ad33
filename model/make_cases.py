#!/usr/bin/env python3

import argparse
import functools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from ctd_encoder import Policy, draw_config, encode_stream, row_headers
from ctd_syntax import (
    Config, LUMA, CHROMA, CTU_SIZE, NO_SPLIT, SPLIT_QT, SPLIT_BT_VER, SPLIT_BT_HOR, SPLIT_TT_VER, SPLIT_TT_HOR,
    REG_PIC_WIDTH, REG_PIC_HEIGHT, REG_LUMA_TREE, REG_CHROMA_TREE, REG_TOOLS, decode_stream, split_packets,
)

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")

MAX_WORDS = 65536
MAX_UNITS = 16384
MAX_FILTERS = 4096
MAX_ROWS = 1024

# The released level's engine count, for which CASES are drawn
BASE_ENGINES = 3

# The CTU filters of a case draw from random.Random(FILTER_SEED + seed)
FILTER_SEED = 1000


# CASE POLICIES

class SnapshotPolicy(Policy):
    """Ends CTU 0 and the row on a context that the next row uses early:
    lfnst_idx bin 0 on even rows, intra_chroma_pred_mode bin 0 on odd rows."""

    def forced(self, cu):
        columns = self.config.ctu_columns()
        column = cu.x0 // CTU_SIZE
        first = cu.x0 == 0 and cu.y0 == self.header.ctu_row * CTU_SIZE
        last_node = cu.x0 % CTU_SIZE >= 64 and cu.y0 % CTU_SIZE >= 64
        return first or (cu.tree == CHROMA and last_node and column in (0, columns - 1))

    def even(self):
        return self.header.row_seq % 2 == 0

    def value(self, name, cu, *args):
        if self.forced(cu):
            if name in ("lfnst_idx", "intra_bdpcm_chroma_flag", "cclm_mode_flag"):
                return 0
        return Policy.value(self, name, cu, *args)

    def empty_residual_for(self, cu):
        if self.forced(cu) and (cu.tree == LUMA or self.even()):
            return False
        return Policy.empty_residual_for(self, cu)

    def residual_tu(self, cu):
        if not self.forced(cu):
            return Policy.residual_tu(self, cu)
        if cu.tree == LUMA:
            return 1
        return 1 if self.even() else 0


class UnevenPolicy(Policy):
    """Heavy (H) and flat (F) CTUs in a fixed pattern, one string per row."""

    PATTERN = ("FFFFF", "HHHHH", "FFFFF", "HHFFF", "FFFFH", "HFFFH")

    def __init__(self, rng, pattern=PATTERN, **settings):
        Policy.__init__(self, rng, **settings)
        self.pattern = pattern

    def node_target(self, syntax, x0, y0, tree):
        row = self.pattern[syntax.header.ctu_row % len(self.pattern)]
        if row[(x0 // CTU_SIZE) % len(row)] == "H":
            return self.rng.uniform(8.0, 10.0)
        return 15.0


class SeamPolicy(Policy):
    """Flat CTUs, except the first two CTUs of the first picture's last row,
    which are heavy, so that the next picture's first row catches up with it."""

    def node_target(self, syntax, x0, y0, tree):
        header = syntax.header
        if header.picture == 0 and header.ctu_row == self.config.ctu_rows() - 1 and x0 < 2 * CTU_SIZE:
            return self.rng.uniform(8.0, 8.5)
        return self.rng.uniform(12.5, 13.5)


class ColumnPolicy(Policy):
    """Chroma nodes of 32x32 along the top and bottom of each CTU row split into
    parts 8, 16 and 8 or 8, 8 and 16 wide (the top always the first), so that
    a chroma line-buffer entry taken from the wrong column or left from the
    row before changes a split context. Luma coding units are 64x64, which
    keeps the line-buffer traffic dense."""

    def split(self, syntax, x0, y0, width, height, cqt_depth, mtt_depth, tree, allow, inside):
        if tree == LUMA:
            return NO_SPLIT
        top = y0 % CTU_SIZE == 0
        if top or (y0 + height) % CTU_SIZE == 0:
            if width == 64 and allow[SPLIT_QT]:
                return SPLIT_QT
            if width == 32 and height == 32:
                if top or self.rng.random() < 0.5:
                    return SPLIT_TT_VER
                return SPLIT_BT_VER
            if width == 16 and mtt_depth == 1 and x0 % 32 == 0 and allow[SPLIT_BT_VER]:
                return SPLIT_BT_VER
            if mtt_depth != 1 or self.rng.random() >= 0.3:
                return NO_SPLIT
        return Policy.split(self, syntax, x0, y0, width, height, cqt_depth, mtt_depth, tree, allow, inside)


# CASES

def case_smoke(rng):
    registers = {REG_PIC_WIDTH: 256, REG_PIC_HEIGHT: 256, REG_LUMA_TREE: 0x3652, REG_CHROMA_TREE: 0x3652,
                 REG_TOOLS: 0x063F}
    config = Config.from_registers(registers)
    headers = row_headers(config, 1, 32, 0.0, rng)
    return config, headers, Policy(rng, detail=(8.0, 12.0))


def case_workload(rng):
    config = draw_config(rng, 1024, 1024, tools={"mip": True, "mrl": True, "isp": True, "bdpcm": True,
                                                  "cclm": True, "log2_max_ts": 4, "max_tb_64": True},
                         luma=(3, 5, 5, 3), chroma=(3, 5, 5, 2))
    headers = row_headers(config, 1, 32, 0.0, rng)
    return config, headers, Policy(rng, detail=(6.5, 12.0), ctu_filters=1.0)


def case_wide8192(rng):
    config = draw_config(rng, 8192, 192, luma=(5, 6, 6, 2), chroma=(5, 6, 6, 2))
    headers = row_headers(config, 1, 27, 0.0, rng)
    return config, headers, Policy(rng, detail=(12.5, 14.0), empty_residual=0.5, residual_bins=12)


def case_one_row(rng):
    config = draw_config(rng, 512, 128)
    headers = row_headers(config, 1, 30, 0.0, rng)
    return config, headers, Policy(rng, detail=(7.0, 11.0))


def case_few_rows(rng):
    config = draw_config(rng, 384, 256)
    headers = row_headers(config, 1, 35, set(), rng)
    return config, headers, Policy(rng, detail=(7.5, 11.5))


def case_odd_size(rng):
    config = draw_config(rng, 360, 232, luma=(5, 5, 5, 1), chroma=(4, 5, 4, 2))
    headers = row_headers(config, 1, 29, 0.0, rng)
    return config, headers, Policy(rng, detail=(8.0, 12.0))


def case_two_pictures(rng):
    config = draw_config(rng, 256, 256)
    headers = row_headers(config, 2, (12, 51), 0.3, rng)
    return config, headers, Policy(rng, detail=(8.0, 11.5))


def case_snapshot(rng):
    config = draw_config(rng, 256, 1280, tools={"bdpcm": True, "cclm": True, "log2_max_ts": 3})
    headers = row_headers(config, 1, (0, 63), {1, 2, 5, 8}, rng)
    return config, headers, SnapshotPolicy(rng, detail=(9.5, 12.0), empty_residual=0.4, residual_bins=20)


def case_uneven(rng, rows=6, pattern=UnevenPolicy.PATTERN):
    config = draw_config(rng, 640, rows * CTU_SIZE, luma=(3, 5, 5, 3), chroma=(3, 5, 5, 2))
    headers = row_headers(config, 1, 31, 0.0, rng)
    return config, headers, UnevenPolicy(rng, pattern=pattern, residual_bins=16)


def case_residual_mix(rng):
    config = draw_config(rng, 256, 256, tools={"log2_max_ts": 5, "max_tb_64": True},
                         luma=(2, 6, 6, 4), chroma=(2, 6, 6, 4))
    headers = row_headers(config, 1, 33, 0.0, rng)
    return config, headers, Policy(rng, detail=(5.0, 12.0), empty_residual=0.45, lfnst=0.5, mts=0.5,
                                   ctu_filters=1.0)


def case_chroma422(rng, rows=2):
    config = draw_config(rng, 256, CTU_SIZE * rows, chroma_format=2, luma=(3, 5, 5, 3), chroma=(2, 5, 5, 4))
    headers = row_headers(config, 1, 30, 0.0, rng)
    return config, headers, Policy(rng, detail=(6.0, 11.0), split_weights={SPLIT_BT_VER: 4.0})


def case_tools_off(rng):
    tools = {"mip": False, "mrl": False, "isp": False, "bdpcm": False, "cclm": False}
    config = draw_config(rng, 384, 256, tools=tools, luma=(3, 5, 5, 1), chroma=(3, 4, 4, 1))
    headers = row_headers(config, 1, 26, 0.5, rng)
    return config, headers, Policy(rng, detail=(6.0, 11.0))


def case_deep(rng):
    config = draw_config(rng, 128, 128, luma=(2, 6, 6, 8), chroma=(2, 6, 6, 8))
    headers = row_headers(config, 1, 37, 0.0, rng)
    weights = {SPLIT_QT: 0.5, SPLIT_BT_VER: 4.0, SPLIT_BT_HOR: 1.0, SPLIT_TT_VER: 2.0, SPLIT_TT_HOR: 1.0}
    return config, headers, Policy(rng, detail=(4.0, 7.0), split_weights=weights, residual_bins=8)


def case_chroma420_limits(rng, rows=3):
    tools = {"mip": False, "mrl": True, "isp": True, "cclm": True, "log2_max_ts": 3, "max_tb_64": True}
    config = draw_config(rng, 256, rows * CTU_SIZE, tools=tools, luma=(4, 5, 5, 2), chroma=(3, 6, 6, 5))
    headers = row_headers(config, 1, 34, 0.0, rng)
    weights = {SPLIT_TT_VER: 2.5, SPLIT_TT_HOR: 4.0}
    return config, headers, Policy(rng, detail=(8.5, 11.0), chroma_detail=(5.0, 7.0), chroma_split_weights=weights,
                                   near_modes=0.5, empty_residual=0.6, residual_bins=8)


def case_chroma422_limits(rng, rows=3):
    config = draw_config(rng, 256, rows * CTU_SIZE, chroma_format=2, tools={"cclm": True, "log2_max_ts": 3},
                         luma=(4, 5, 5, 2), chroma=(3, 6, 6, 6))
    headers = row_headers(config, 1, 28, 0.0, rng)
    weights = {SPLIT_QT: 8.0, SPLIT_BT_HOR: 3.0, SPLIT_TT_VER: 2.5, SPLIT_TT_HOR: 4.0}
    return config, headers, Policy(rng, detail=(8.5, 11.0), chroma_detail=(4.5, 6.5), chroma_split_weights=weights,
                                   empty_residual=0.6, residual_bins=8)


# the last row is 40 lines high
def case_edges(rng, rows=6):
    config = draw_config(rng, 232, (rows - 1) * CTU_SIZE + 40, luma=(6, 6, 6, 3), chroma=(3, 5, 5, 2))
    headers = row_headers(config, 1, 32, 0.0, rng)
    return config, headers, Policy(rng, detail=(9.0, 12.0), empty_residual=0.5, residual_bins=12)


def case_above_columns(rng):
    config = draw_config(rng, 768, 768, luma=(3, 5, 5, 2), chroma=(3, 5, 5, 3))
    headers = row_headers(config, 1, 30, 0.0, rng)
    return config, headers, ColumnPolicy(rng, detail=(11.0, 12.5), empty_residual=0.9, residual_bins=4)


def case_bare_rows(rng, rows=3):
    config = draw_config(rng, 128, rows * CTU_SIZE)
    headers = row_headers(config, 1, 36, 0.0, rng)
    return config, headers, Policy(rng, detail=(7.0, 10.0), empty_residual=1.0)


def case_mode_pairs(rng, rows=3):
    tools = {"mip": False, "mrl": False, "isp": True, "bdpcm": False, "cclm": True}
    config = draw_config(rng, 128, rows * CTU_SIZE, tools=tools, luma=(2, 5, 5, 2), chroma=(4, 5, 5, 1))
    headers = row_headers(config, 1, 38, 0.0, rng)
    return config, headers, Policy(rng, detail=(5.0, 7.0), chroma_detail=(11.0, 12.5), empty_residual=0.7,
                                   residual_bins=6, flags={"intra_luma_mpm_flag": 0.3}, near_modes=0.9)


# Slices start at row rows/2 - 1 and at the last row, with filters on, off and
# on. With two rows per engine every engine decodes a row of each kind.
def case_filters(rng, rows=6):
    config = draw_config(rng, 360, (rows - 1) * CTU_SIZE + 40, luma=(4, 5, 5, 2), chroma=(3, 5, 5, 2))
    headers = row_headers(config, 1, 30, {rows // 2 - 1, rows - 1}, rng)
    return config, headers, Policy(rng, detail=(9.0, 12.0), empty_residual=0.5, residual_bins=12,
                                   ctu_filters=(1, 0, 1), empty_filter=0.3, filter_bins=(24, 40))


def case_picture_seam(rng):
    config = draw_config(rng, 512, 512, luma=(4, 5, 5, 2), chroma=(4, 5, 5, 2))
    headers = row_headers(config, 2, 32, 0.0, rng)
    return config, headers, SeamPolicy(rng, empty_residual=0.6, residual_bins=8)


# 4:2:2 with MinQtSizeC 16 (CHROMA_TREE holds log2 8) on pictures of one CTU
# row whose width and height are not multiples of 16: in CTU 1 the chroma
# tree reaches the 16x16 node at (224, 64), which crosses both edges and codes
# split_qt_flag. One picture per engine.
def case_chroma422_corner(rng, pictures=3):
    registers = {REG_PIC_WIDTH: 232, REG_PIC_HEIGHT: 72, REG_LUMA_TREE: 0x4662, REG_CHROMA_TREE: 0x2553,
                 REG_TOOLS: 0x065F}
    config = Config.from_registers(registers)
    headers = row_headers(config, pictures, (20, 45), 0.0, rng)
    return config, headers, Policy(rng, detail=(7.0, 11.0))


CASES = [
    ("smoke", 1, case_smoke,
     "One 256x256 picture (two rows of two CTUs) with the registers' reset configuration."),
    ("workload", 2, case_workload,
     "Sustained run: a 1024x1024 picture (eight rows of eight CTUs) with a realistic mix of coding-unit sizes "
     "and ctu_filters in every slice, as with SAO on. Its bins give the throughput figure."),
    ("wide8192", 3, case_wide8192,
     "An 8192x192 picture (two rows of 64 CTUs, the second one half high), mostly large coding units."),
    ("one_row", 4, case_one_row,
     "A picture of one CTU row."),
    ("few_rows", 5, case_few_rows,
     "Two rows, fewer than the engines, the second continuing the slice from the snapshot."),
    ("odd_size", 6, case_odd_size,
     "A 360x232 picture: implicit QT and BT splits at the right and bottom edges and at the corner, "
     "with depthOffset growing at the edges."),
    ("two_pictures", 7, case_two_pictures,
     "Two 256x256 pictures back to back with one configuration and drawn slice starts and QPs."),
    ("snapshot", 8, case_snapshot,
     "CTU 0 and each row end on lfnst_idx or intra_chroma_pred_mode contexts that the next row uses early, "
     "with slice starts and continuations mixed (review finding R2)."),
    ("uneven", 9, case_uneven,
     "Heavy and flat CTUs in a fixed pattern, so that a row above finishes early or runs ahead "
     "(review findings R3 and R4)."),
    ("residual_mix", 10, case_residual_mix,
     "Empty residual segments with res_rsp_tu 0 and segments of up to 40 bins with every res_rsp_tu value, "
     "on coding units of many sizes in both trees (review finding R1), and a CTU filter request at every CTU."),
    ("chroma422", 11, case_chroma422,
     "chroma_format_idc 2: rules N1 to N3 are off, so chroma blocks two samples wide occur."),
    ("tools_off", 12, case_tools_off,
     "MIP, MRL, ISP, BDPCM and CCLM disabled, MaxMttDepth 1 in both trees."),
    ("deep", 13, case_deep,
     "MaxMttDepth 8 and MinQtSize 4 in both trees, with many 4xN luma blocks."),
    ("chroma420_limits", 14, case_chroma420_limits,
     "Three rows of 4:2:0 chroma trees that split down to the chroma area limits after every split mode, "
     "and luma trees with MIP off, MRL on and modes near their neighbors' modes."),
    ("chroma422_limits", 15, case_chroma422_limits,
     "Three rows of 4:2:2 chroma trees split down to the chroma area limits, with many blocks four samples "
     "high."),
    ("edges", 16, case_edges,
     "A 232x680 picture of six rows, so that every engine meets the right edge and the last engine the "
     "bottom edge. MinQtSizeY is 64, so the luma tree infers chains of binary splits there, and the chroma "
     "tree infers quad splits."),
    ("above_columns", 17, case_above_columns,
     "Six rows of 64x64 luma coding units and chroma trees whose top and bottom edges change every 8 luma "
     "samples, so that the engines stream line-buffer words at once and the rows below use every chroma column."),
    ("bare_rows", 18, case_bare_rows,
     "Three rows of one CTU each with every residual segment empty, so that a gap in the substream stops an "
     "engine inside its own bins."),
    ("mode_pairs", 19, case_mode_pairs,
     "Three rows of one CTU each with small luma coding units, MIP off and most modes drawn near the ends of "
     "the angular range or next to a neighbor's mode, so that every rule of the MPM list meets its boundary "
     "cases on every engine."),
    ("filters", 20, case_filters,
     "A 360x680 picture of six rows in three slices (rows 0 to 1, 2 to 4 and 5) with ctu_filters 1, 0 and 1, "
     "so that with three engines each engine decodes a row with filters and one without. CTU filter segments "
     "are empty or 24 to 40 bins long, also in the CTUs at the right and bottom edges."),
    ("picture_seam", 21, case_picture_seam,
     "Two 512x512 pictures of four rows each, row_seq 0 to 7. The first two CTUs of the first picture's last "
     "row are heavy and the second picture's first row is flat, so that it must wait on the row above across "
     "the picture boundary while rows of both pictures are in flight."),
    ("chroma422_corner", 22, case_chroma422_corner,
     "Three 232x72 pictures in 4:2:2 with MinQtSizeC 16, one row each, so that every engine decodes the "
     "chroma node of MinQtSizeC at the bottom-right corner, which crosses both edges and codes split_qt_flag."),
]


# COPIES FOR OTHER ENGINE COUNTS
# Cases that are meant to reach every engine, or the last one, are drawn again
# with more rows for a level with more engines. A copy is named after its case
# with the suffix _e and the engine count, and a testbench built with that
# engine count reads it in place of the case. The settings go to the case's
# builder.
COPIES = {
    4: [
        ("uneven", {"rows": 8, "pattern": UnevenPolicy.PATTERN + ("FFFFF", "FFFFF")},
         "Eight rows of uneven, two on each engine and the last two flat, so that every engine takes its next "
         "row's header while the row below still waits on the one it finished, and every engine reads above "
         "entries from a row two CTUs ahead (review findings R3 and R4)."),
        ("chroma420_limits", {"rows": 4},
         "Four rows of chroma420_limits, so that every engine meets the 4:2:0 chroma area limits."),
        ("chroma422", {"rows": 4},
         "Four rows of chroma422, so that every engine, engine 3 included, decodes 4:2:2 chroma trees with "
         "blocks two samples wide, which rev B forbids."),
        ("chroma422_limits", {"rows": 4},
         "Four rows of chroma422_limits, so that every engine meets the 4:2:2 chroma area limits and decodes "
         "chroma blocks two samples wide."),
        ("edges", {"rows": 4},
         "A 232x424 picture of four rows, so that every engine meets the right edge and engine 3 the bottom "
         "edge."),
        ("bare_rows", {"rows": 4},
         "Four rows of bare_rows, so that a substream gap stops every engine inside its own bins."),
        ("mode_pairs", {"rows": 4},
         "Four rows of mode_pairs, so that the MPM list meets its boundary cases on every engine."),
        ("filters", {"rows": 8},
         "A 360x936 picture of eight rows in three slices (rows 0 to 2, 3 to 6 and 7) with ctu_filters 1, 0 and "
         "1, so that every engine decodes a row with filters and one without, and engine 3 the bottom row with "
         "filters."),
        ("chroma422_corner", {"pictures": 4},
         "Four pictures of chroma422_corner, so that every engine, engine 3 included, decodes the chroma node of "
         "MinQtSizeC at the bottom-right corner."),
    ],
}


def copy_name(name, engines):
    return "%s_e%d" % (name, engines)


def case_table(engines):
    """The cases written for one engine count: the base cases, or the copies."""
    if engines == BASE_ENGINES:
        return list(CASES)
    bases = {name: (seed, builder) for name, seed, builder, _ in CASES}
    table = []
    for name, settings, text in COPIES[engines]:
        seed, builder = bases[name]
        table.append((copy_name(name, engines), seed, functools.partial(builder, **settings), text))
    return table


def all_cases():
    table = case_table(BASE_ENGINES)
    for engines in sorted(COPIES):
        table.extend(case_table(engines))
    return table


# BUILDING A CASE

def build(seed, builder):
    rng = random.Random(seed)
    config, headers, policy = builder(rng)
    policy.start_filters(headers, random.Random(FILTER_SEED + seed))
    problems = config.check()
    if problems:
        raise ValueError("configuration out of range: " + ", ".join(problems))
    encoded = encode_stream(config, headers, policy)
    return config, encoded


def hex_lines(config, packets, decoded):
    """The case's files as lists of lines, from the decoder's results."""
    files = {}
    files["config.hex"] = ["%02X%04X" % (address, value) for address, value in config.registers()] + ["FFFFFF"]

    packet_lines = []
    row_lines = []
    unit_lines = []
    filter_lines = []
    for packet, row in zip(packets, decoded):
        row_lines.append("%06X%04X%06X%04X%06X%06X%04X" % (
            len(packet_lines), len(packet), len(unit_lines), len(row["units"]), row["bins"],
            len(filter_lines), len(row["filters"])))
        for index, word in enumerate(packet):
            packet_lines.append("%09X" % ((int(index == len(packet) - 1) << 32) | word))
        for cu in row["units"]:
            unit_lines.append("%070X" % unit_word(cu))
        for unit in row["filters"]:
            filter_lines.append("%038X" % request_word(unit))
    files["packets.hex"] = packet_lines
    files["rows.hex"] = row_lines + ["F" * 36]
    files["cus.hex"] = unit_lines
    files["filters.hex"] = filter_lines + ["F" * 38]
    files["info.hex"] = ["%04X%06X%06X" % (len(decoded), len(unit_lines), len(packet_lines))]
    return files


def request_word(unit):
    """The residual link's request and response, as in a cus.hex line."""
    request_range, request_offset, request_bitpos = unit.request
    response_range, response_offset, response_bitpos = unit.response
    fields = [
        (request_range, 9), (request_offset, 9), (request_bitpos, 32), (unit.request_word(), 48),
        (response_range, 9), (response_offset, 9), (response_bitpos, 32), (unit.tu, 4),
    ]
    word = 0
    for value, width in fields:
        assert 0 <= value < (1 << width)
        word = (word << width) | value
    return word


def unit_word(cu):
    descriptor = cu.descriptor()
    assert descriptor < (1 << 128)
    return (request_word(cu) << 128) | descriptor


def compare_traces(expected_rows, decoded_rows):
    """First difference between the encoder's intent and the decoding, or None."""
    if len(expected_rows) != len(decoded_rows):
        return "%d rows decoded, %d encoded" % (len(decoded_rows), len(expected_rows))
    for index, (expected, decoded) in enumerate(zip(expected_rows, decoded_rows)):
        for position, (want, got) in enumerate(zip(expected["trace"], decoded["trace"])):
            if want != got:
                return "row %d, syntax element %d: encoded %s = %s, decoded %s = %s" % (
                    index, position, want[0], want[1], got[0], got[1])
        if len(expected["trace"]) != len(decoded["trace"]):
            return "row %d: %d syntax elements encoded, %d decoded" % (
                index, len(expected["trace"]), len(decoded["trace"]))
        if decoded["stream_error"]:
            return "row %d: stream error while decoding" % index
        if expected["bins"] != decoded["bins"]:
            return "row %d: %d bins encoded, %d decoded" % (index, expected["bins"], decoded["bins"])
        if decoded["bitpos"] != expected["bits"]:
            return "row %d: decoding ended at bit %d, the substream has %d" % (
                index, decoded["bitpos"], expected["bits"])
        want_units = [cu.descriptor() for cu in expected["units"]]
        got_units = [cu.descriptor() for cu in decoded["units"]]
        if want_units != got_units:
            return "row %d: descriptors differ" % index
        want_filters = [unit.request_word() for unit in expected["filters"]]
        got_filters = [unit.request_word() for unit in decoded["filters"]]
        if want_filters != got_filters:
            return "row %d: CTU filter requests differ" % index
    return None


def check_tiling(config, decoded):
    """Each tree's coding units must cover every picture exactly once."""
    columns = config.width // 4
    coverage = {}
    for row in decoded:
        picture = row["header"].picture
        for cu in row["units"]:
            counts = coverage.setdefault((picture, cu.tree), [0] * (columns * (config.height // 4)))
            if cu.x0 + cu.width > config.width or cu.y0 + cu.height > config.height:
                return "picture %d: coding unit at (%d, %d) leaves the picture" % (picture, cu.x0, cu.y0)
            for y in range(cu.y0 // 4, (cu.y0 + cu.height) // 4):
                for x in range(cu.x0 // 4, (cu.x0 + cu.width) // 4):
                    counts[y * columns + x] += 1
    for (picture, tree), counts in sorted(coverage.items()):
        if any(count != 1 for count in counts):
            return "picture %d, tree %d: coding units do not tile the picture" % (picture, tree)
    if len(coverage) != 2 * len({row["header"].picture for row in decoded}):
        return "a tree of a picture has no coding units"
    return None


def check_limits(files):
    problems = []
    if len(files["packets.hex"]) > MAX_WORDS:
        problems.append("more than %d packet words" % MAX_WORDS)
    if len(files["cus.hex"]) > MAX_UNITS:
        problems.append("more than %d coding units" % MAX_UNITS)
    if len(files["filters.hex"]) - 1 > MAX_FILTERS:
        problems.append("more than %d CTU filter requests" % MAX_FILTERS)
    if len(files["rows.hex"]) - 1 > MAX_ROWS:
        problems.append("more than %d rows" % MAX_ROWS)
    return problems


# READING A CASE BACK

def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_config(lines):
    registers = {}
    for line in lines:
        if line.upper() == "FFFFFF":
            break
        value = int(line, 16)
        registers[value >> 16] = value & 0xFFFF
    return Config.from_registers(registers)


def read_packets(lines):
    words = [((int(line, 16) >> 32) & 1, int(line, 16) & 0xFFFFFFFF) for line in lines]
    return split_packets(words)


# COMMANDS

def summary(name, encoded, files):
    bins = sum(row["bins"] for row in encoded)
    return {"name": name, "rows": len(encoded), "units": len(files["cus.hex"]),
            "filters": len(files["filters.hex"]) - 1, "words": len(files["packets.hex"]), "bins": bins}


def generate(table, selected, cases_dir):
    for name, seed, builder, text in table:
        if selected and name not in selected:
            continue
        config, encoded = build(seed, builder)
        packets = [row["words"] for row in encoded]
        scripts = [row["scripts"] for row in encoded]
        decoded = decode_stream(config, packets, scripts)
        difference = compare_traces(encoded, decoded) or check_tiling(config, decoded)
        if difference:
            raise SystemExit("%s: the model does not decode its own encoding: %s" % (name, difference))
        files = hex_lines(config, packets, decoded)
        problems = check_limits(files)
        if problems:
            raise SystemExit("%s: %s" % (name, ", ".join(problems)))
        folder = os.path.join(cases_dir, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, lines in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        item = summary(name, encoded, files)
        print("%-19s rows %4d  coding units %6d  filters %4d  words %6d  engine bins %7d" % (
            name, item["rows"], item["units"], item["filters"], item["words"], item["bins"]))
    if not selected:
        write_readme(cases_dir)


def check(table, selected, cases_dir):
    failures = 0
    for name, seed, builder, text in table:
        if selected and name not in selected:
            continue
        folder = os.path.join(cases_dir, name)
        try:
            result = check_case(folder, seed, builder)
        except (OSError, ValueError, IndexError, KeyError, AssertionError) as error:
            result = "%s: %s" % (type(error).__name__, error)
        if result:
            failures += 1
            print("FAIL %s: %s" % (name, result))
        else:
            print("PASS %s" % name)
    if failures:
        print("%d case(s) failed" % failures)
        return 1
    return 0


def check_case(folder, seed, builder):
    config, encoded = build(seed, builder)
    disk = {name: read_lines(os.path.join(folder, name))
            for name in ("config.hex", "packets.hex", "rows.hex", "cus.hex", "filters.hex", "info.hex")}

    # Decode what is on disk
    disk_config = read_config(disk["config.hex"])
    problems = disk_config.check()
    if problems:
        return "config.hex out of range: " + ", ".join(problems)
    packets = read_packets(disk["packets.hex"])
    scripts = [row["scripts"] for row in encoded]
    decoded = decode_stream(disk_config, packets, scripts)
    difference = compare_traces(encoded, decoded) or check_tiling(disk_config, decoded)
    if difference:
        return "decoding packets.hex: " + difference

    # Files derived from that decoding
    derived = hex_lines(disk_config, packets, decoded)
    for name, lines in derived.items():
        if [line.upper() for line in disk[name]] != lines:
            return "%s differs from the decoding of packets.hex" % name

    # Regeneration is deterministic
    regenerated = hex_lines(config, [row["words"] for row in encoded], decoded)
    for name, lines in regenerated.items():
        if [line.upper() for line in disk[name]] != lines:
            return "%s differs from a fresh generation" % name
    return None


def write_bin_log(table, selected, cases_dir, path):
    lines = ["# bin kind ctx range offset bitpos context_before -> value"]
    for name, seed, builder, text in table:
        if selected and name not in selected:
            continue
        config, encoded = build(seed, builder)
        folder = os.path.join(cases_dir, name)
        packets = read_packets(read_lines(os.path.join(folder, "packets.hex")))
        lines.append("case %s" % name)
        decode_stream(config, packets, [row["scripts"] for row in encoded], lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def disk_summary(folder):
    """Rows, coding units, filters and engine bins of a written case."""
    rows = read_lines(os.path.join(folder, "rows.hex"))[:-1]
    return {"rows": len(rows), "units": len(read_lines(os.path.join(folder, "cus.hex"))),
            "filters": len(read_lines(os.path.join(folder, "filters.hex"))) - 1,
            "bins": sum(int(line[20:26], 16) for line in rows)}


# Every case folder on disk is listed, so that writing one engine count's cases keeps the others' lines
def write_readme(cases_dir):
    header = ("Case", "Rows", "CUs", "Filters", "Bins", "Exercises")
    table = []
    for name, _, _, text in all_cases():
        folder = os.path.join(cases_dir, name)
        if not os.path.isdir(folder):
            continue
        item = disk_summary(folder)
        table.append((name, str(item["rows"]), str(item["units"]), str(item["filters"]), str(item["bins"]), text))
    numbers = len(header) - 1
    widths = [max(len(header[column]), max(len(row[column]) for row in table)) for column in range(numbers)]
    rule = "  ".join("=" * width for width in widths) + "  " + "=" * 40

    def line(row):
        return "  ".join(row[column].ljust(widths[column]) for column in range(numbers)) + "  " + row[numbers]

    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by the reference model with",
        "``python3 model/make_cases.py`` from fixed seeds, and",
        "``python3 model/make_cases.py --check`` decodes each case again and compares it",
        "with what the encoder drew. Edit the generator, never the files. The model and",
        "the file format are described in doc/model.rst.",
        "",
        "A case whose name ends in ``_e4`` is drawn again with more rows for the",
        "four-engine level, with ``python3 model/make_cases.py --engines 4``, so that",
        "every engine or the last one meets what the case is for. A testbench built",
        "with four engines reads it in place of the case without the suffix.",
        "",
        "Filters counts the CTU filter requests. Bins are the bins that the engines",
        "decode themselves (regular, bypass and terminate), summed over the rows,",
        "without the residual parser's bins of residual and CTU filter segments.",
        "",
        rule,
        line(header),
        rule,
    ]
    lines.extend(line(row) for row in table)
    lines.append(rule)
    with open(os.path.join(cases_dir, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the test cases in tests/cases.")
    parser.add_argument("--check", action="store_true", help="decode every case and compare with the encoder")
    parser.add_argument("--dir", default=CASES_DIR, help="case folder (default tests/cases)")
    parser.add_argument("--bins", metavar="FILE", help="write a bin-by-bin log of the named cases to FILE")
    parser.add_argument("--engines", type=int, choices=[BASE_ENGINES] + sorted(COPIES),
                        help="write the cases of this engine count (default %d); --check and --bins take "
                             "every engine count unless it is given" % BASE_ENGINES)
    parser.add_argument("cases", nargs="*", help="only these cases")
    arguments = parser.parse_args()
    if arguments.engines:
        table = case_table(arguments.engines)
    elif arguments.check or arguments.bins:
        table = all_cases()
    else:
        table = case_table(BASE_ENGINES)
    known = {name for name, _, _, _ in table}
    unknown = [name for name in arguments.cases if name not in known]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))
    if arguments.bins:
        return write_bin_log(table, arguments.cases, arguments.dir, arguments.bins)
    if arguments.check:
        return check(table, arguments.cases, arguments.dir)
    generate(table, arguments.cases, arguments.dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
