diff --git a/model/ctd_syntax.py b/model/ctd_syntax.py
index c3e0d71..d1a19d6 100644
--- a/model/ctd_syntax.py
+++ b/model/ctd_syntax.py
@@ -28,6 +28,10 @@ REG_TOOLS = 0x05
 # res_req_cu of a CTU filter request
 REQUEST_CTU_FILTER = 1 << 35
 
+# chroma_format_idc values under the narrow-chroma rules N1 to N3, per revision
+NARROW_FORMATS = {"a": (1,), "b": (1, 2)}
+REVISIONS = tuple(sorted(NARROW_FORMATS))
+
 
 def log2(value):
     return value.bit_length() - 1
@@ -53,7 +57,7 @@ class TreeLimits:
 
 class Config:
     def __init__(self, width, height, luma, chroma, mip=True, mrl=True, isp=True, bdpcm=True,
-                 cclm=True, chroma_format=1, log2_max_ts=4, max_tb_64=True):
+                 cclm=True, chroma_format=1, log2_max_ts=4, max_tb_64=True, revision="a"):
         self.width = width
         self.height = height
         self.luma = luma
@@ -69,16 +73,17 @@ class Config:
         self.max_ts = 1 << log2_max_ts
         self.max_tb = 64 if max_tb_64 else 32
         self.sub_height = 2 if chroma_format == 1 else 1
+        self.revision = revision
 
     @classmethod
-    def from_registers(cls, registers):
+    def from_registers(cls, registers, revision="a"):
         tools = registers[REG_TOOLS]
         return cls(registers[REG_PIC_WIDTH] & 0x3FFF, registers[REG_PIC_HEIGHT] & 0x3FFF,
                    TreeLimits.from_word(registers[REG_LUMA_TREE]),
                    TreeLimits.from_word(registers[REG_CHROMA_TREE]),
                    mip=bool(tools & 1), mrl=bool(tools & 2), isp=bool(tools & 4),
                    bdpcm=bool(tools & 8), cclm=bool(tools & 16), chroma_format=(tools >> 5) & 3,
-                   log2_max_ts=(tools >> 7) & 7, max_tb_64=bool(tools & 1024))
+                   log2_max_ts=(tools >> 7) & 7, max_tb_64=bool(tools & 1024), revision=revision)
 
     def tools_word(self):
         return (int(self.mip) | (int(self.mrl) << 1) | (int(self.isp) << 2) | (int(self.bdpcm) << 3)
@@ -90,6 +95,12 @@ class Config:
                 (REG_LUMA_TREE, self.luma.word()), (REG_CHROMA_TREE, self.chroma.word()),
                 (REG_TOOLS, self.tools_word())]
 
+    def narrow_chroma(self):
+        return self.chroma_format in NARROW_FORMATS[self.revision]
+
+    def max_mtt_depth(self, tree):
+        return (self.luma if tree == LUMA else self.chroma).max_mtt_depth
+
     def ctu_columns(self):
         return (self.width + CTU_SIZE - 1) // CTU_SIZE
 
@@ -377,7 +388,7 @@ class RowSyntax:
         config = self.config
         limits = config.luma if tree == LUMA else config.chroma
         chroma = tree == CHROMA
-        narrow = chroma and config.chroma_format == 1
+        narrow = chroma and config.narrow_chroma()
         chroma_width = width // 2
         chroma_area = chroma_width * (height // config.sub_height)
         max_mtt = limits.max_mtt_depth + depth_offset
@@ -758,6 +769,12 @@ def substream_bits(words):
     return bits
 
 
+def mtt_depth_exceeded(config, rows):
+    """STATUS[2] of revision b after the rows: some coding unit is deeper than
+    MaxMttDepth of its tree, which only depthOffset at a picture edge allows."""
+    return any(cu.mtt_depth > config.max_mtt_depth(cu.tree) for row in rows for cu in row["units"])
+
+
 def decode_stream(config, packets, scripts, log=None):
     """Decodes rows in decoding order. scripts[row] lists the script of each
     residual and CTU filter segment in the row's order (contexts, None for
diff --git a/model/make_cases.py b/model/make_cases.py
index faf9cb2..dfad5c0 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -12,7 +12,8 @@ sys.path.insert(0, HERE)
 from ctd_encoder import Policy, draw_config, encode_stream, row_headers
 from ctd_syntax import (
     Config, LUMA, CHROMA, CTU_SIZE, NO_SPLIT, SPLIT_QT, SPLIT_BT_VER, SPLIT_BT_HOR, SPLIT_TT_VER, SPLIT_TT_HOR,
-    REG_PIC_WIDTH, REG_PIC_HEIGHT, REG_LUMA_TREE, REG_CHROMA_TREE, REG_TOOLS, decode_stream, split_packets,
+    REG_PIC_WIDTH, REG_PIC_HEIGHT, REG_LUMA_TREE, REG_CHROMA_TREE, REG_TOOLS, REVISIONS, decode_stream,
+    mtt_depth_exceeded, split_packets,
 )
 
 CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")
@@ -28,6 +29,8 @@ BASE_ENGINES = 3
 # The CTU filters of a case draw from random.Random(FILTER_SEED + seed)
 FILTER_SEED = 1000
 
+CASE_FILES = ("config.hex", "packets.hex", "rows.hex", "cus.hex", "filters.hex", "info.hex")
+
 
 # CASE POLICIES
 
@@ -249,6 +252,14 @@ def case_mode_pairs(rng, rows=3):
                                    residual_bins=6, flags={"intra_luma_mpm_flag": 0.3}, near_modes=0.9)
 
 
+# The width is a whole number of CTUs and the last row is 40 lines high, so
+# that only the bottom edge adds depthOffset.
+def case_mtt_depth_engine3(rng, rows=4):
+    config = draw_config(rng, 2 * CTU_SIZE, (rows - 1) * CTU_SIZE + 40, luma=(6, 6, 6, 3), chroma=(3, 5, 5, 2))
+    headers = row_headers(config, 1, 32, 0.0, rng)
+    return config, headers, Policy(rng, detail=(9.0, 12.0), empty_residual=0.5, residual_bins=12)
+
+
 # Slices start at row rows/2 - 1 and at the last row, with filters on, off and
 # on. With two rows per engine every engine decodes a row of each kind.
 def case_filters(rng, rows=6):
@@ -366,30 +377,55 @@ def copy_name(name, engines):
     return "%s_e%d" % (name, engines)
 
 
-def case_table(engines):
-    """The cases written for one engine count: the base cases, or the copies."""
+# REVISION B
+# Case texts that revision b changes, and cases that exist only in revision b,
+# per engine count
+REVISION_B_TEXTS = {
+    "chroma422": "chroma_format_idc 2 under rules N1 to N3, so no chroma block is two samples wide.",
+    "chroma422_e4": "Four rows of chroma422, so that every engine, engine 3 included, decodes 4:2:2 chroma trees "
+                    "under rules N1 to N3, with no chroma block two samples wide.",
+    "chroma422_limits_e4": "Four rows of chroma422_limits, so that every engine meets the 4:2:2 chroma area "
+                           "limits under rules N1 to N3.",
+}
+
+REVISION_B_CASES = {
+    4: [
+        ("mtt_depth_engine3", 22, case_mtt_depth_engine3,
+         "A 256x424 picture of four rows. Only the last row, which engine 3 decodes, meets the bottom edge, and "
+         "only its luma trees go deeper than MaxMttDepthY, so that engine 3 alone sets the multi-type depth flag."),
+    ],
+}
+
+
+def case_table(engines, revision="a"):
+    """The cases written for one engine count: the base cases, or the copies,
+    and in revision b its own cases."""
     if engines == BASE_ENGINES:
-        return list(CASES)
-    bases = {name: (seed, builder) for name, seed, builder, _ in CASES}
-    table = []
-    for name, settings, text in COPIES[engines]:
-        seed, builder = bases[name]
-        table.append((copy_name(name, engines), seed, functools.partial(builder, **settings), text))
+        table = list(CASES)
+    else:
+        bases = {name: (seed, builder) for name, seed, builder, _ in CASES}
+        table = []
+        for name, settings, text in COPIES[engines]:
+            seed, builder = bases[name]
+            table.append((copy_name(name, engines), seed, functools.partial(builder, **settings), text))
+    if revision != "a":
+        table.extend(REVISION_B_CASES.get(engines, []))
     return table
 
 
-def all_cases():
-    table = case_table(BASE_ENGINES)
+def all_cases(revision="a"):
+    table = case_table(BASE_ENGINES, revision)
     for engines in sorted(COPIES):
-        table.extend(case_table(engines))
+        table.extend(case_table(engines, revision))
     return table
 
 
 # BUILDING A CASE
 
-def build(seed, builder):
+def build(seed, builder, revision="a"):
     rng = random.Random(seed)
     config, headers, policy = builder(rng)
+    config.revision = revision
     policy.start_filters(headers, random.Random(FILTER_SEED + seed))
     problems = config.check()
     if problems:
@@ -422,6 +458,8 @@ def hex_lines(config, packets, decoded):
     files["cus.hex"] = unit_lines
     files["filters.hex"] = filter_lines + ["F" * 38]
     files["info.hex"] = ["%04X%06X%06X" % (len(decoded), len(unit_lines), len(packet_lines))]
+    if config.revision != "a":
+        files["flags.hex"] = ["%X" % int(mtt_depth_exceeded(config, decoded))]
     return files
 
 
@@ -497,6 +535,17 @@ def check_tiling(config, decoded):
     return None
 
 
+def check_narrow(config, decoded):
+    """Under rules N1 to N3 no chroma coding unit is two chroma samples wide."""
+    if not config.narrow_chroma():
+        return None
+    for row in decoded:
+        for cu in row["units"]:
+            if cu.tree == CHROMA and cu.width // 2 < 4:
+                return "chroma coding unit at (%d, %d) is %d chroma samples wide" % (cu.x0, cu.y0, cu.width // 2)
+    return None
+
+
 def check_limits(files):
     problems = []
     if len(files["packets.hex"]) > MAX_WORDS:
@@ -517,14 +566,14 @@ def read_lines(path):
         return [line.strip() for line in handle if line.strip()]
 
 
-def read_config(lines):
+def read_config(lines, revision):
     registers = {}
     for line in lines:
         if line.upper() == "FFFFFF":
             break
         value = int(line, 16)
         registers[value >> 16] = value & 0xFFFF
-    return Config.from_registers(registers)
+    return Config.from_registers(registers, revision)
 
 
 def read_packets(lines):
@@ -537,18 +586,20 @@ def read_packets(lines):
 def summary(name, encoded, files):
     bins = sum(row["bins"] for row in encoded)
     return {"name": name, "rows": len(encoded), "units": len(files["cus.hex"]),
-            "filters": len(files["filters.hex"]) - 1, "words": len(files["packets.hex"]), "bins": bins}
+            "filters": len(files["filters.hex"]) - 1, "words": len(files["packets.hex"]), "bins": bins,
+            "flag": files.get("flags.hex", [None])[0]}
 
 
-def generate(table, selected, cases_dir):
+def generate(table, selected, cases_dir, revision):
     for name, seed, builder, text in table:
         if selected and name not in selected:
             continue
-        config, encoded = build(seed, builder)
+        config, encoded = build(seed, builder, revision)
         packets = [row["words"] for row in encoded]
         scripts = [row["scripts"] for row in encoded]
         decoded = decode_stream(config, packets, scripts)
-        difference = compare_traces(encoded, decoded) or check_tiling(config, decoded)
+        difference = (compare_traces(encoded, decoded) or check_tiling(config, decoded)
+                      or check_narrow(config, decoded))
         if difference:
             raise SystemExit("%s: the model does not decode its own encoding: %s" % (name, difference))
         files = hex_lines(config, packets, decoded)
@@ -561,20 +612,21 @@ def generate(table, selected, cases_dir):
             with open(os.path.join(folder, file_name), "w") as handle:
                 handle.write("\n".join(lines) + "\n")
         item = summary(name, encoded, files)
-        print("%-19s rows %4d  coding units %6d  filters %4d  words %6d  engine bins %7d" % (
-            name, item["rows"], item["units"], item["filters"], item["words"], item["bins"]))
+        flag = "" if item["flag"] is None else "  flag %s" % item["flag"]
+        print("%-19s rows %4d  coding units %6d  filters %4d  words %6d  engine bins %7d%s" % (
+            name, item["rows"], item["units"], item["filters"], item["words"], item["bins"], flag))
     if not selected:
-        write_readme(cases_dir)
+        write_readme(cases_dir, revision)
 
 
-def check(table, selected, cases_dir):
+def check(table, selected, cases_dir, revision):
     failures = 0
     for name, seed, builder, text in table:
         if selected and name not in selected:
             continue
         folder = os.path.join(cases_dir, name)
         try:
-            result = check_case(folder, seed, builder)
+            result = check_case(folder, seed, builder, revision)
         except (OSError, ValueError, IndexError, KeyError, AssertionError) as error:
             result = "%s: %s" % (type(error).__name__, error)
         if result:
@@ -588,20 +640,21 @@ def check(table, selected, cases_dir):
     return 0
 
 
-def check_case(folder, seed, builder):
-    config, encoded = build(seed, builder)
-    disk = {name: read_lines(os.path.join(folder, name))
-            for name in ("config.hex", "packets.hex", "rows.hex", "cus.hex", "filters.hex", "info.hex")}
+def check_case(folder, seed, builder, revision):
+    config, encoded = build(seed, builder, revision)
+    names = CASE_FILES + (("flags.hex",) if revision != "a" else ())
+    disk = {name: read_lines(os.path.join(folder, name)) for name in names}
 
     # Decode what is on disk
-    disk_config = read_config(disk["config.hex"])
+    disk_config = read_config(disk["config.hex"], revision)
     problems = disk_config.check()
     if problems:
         return "config.hex out of range: " + ", ".join(problems)
     packets = read_packets(disk["packets.hex"])
     scripts = [row["scripts"] for row in encoded]
     decoded = decode_stream(disk_config, packets, scripts)
-    difference = compare_traces(encoded, decoded) or check_tiling(disk_config, decoded)
+    difference = (compare_traces(encoded, decoded) or check_tiling(disk_config, decoded)
+                  or check_narrow(disk_config, decoded))
     if difference:
         return "decoding packets.hex: " + difference
 
@@ -619,12 +672,12 @@ def check_case(folder, seed, builder):
     return None
 
 
-def write_bin_log(table, selected, cases_dir, path):
+def write_bin_log(table, selected, cases_dir, path, revision):
     lines = ["# bin kind ctx range offset bitpos context_before -> value"]
     for name, seed, builder, text in table:
         if selected and name not in selected:
             continue
-        config, encoded = build(seed, builder)
+        config, encoded = build(seed, builder, revision)
         folder = os.path.join(cases_dir, name)
         packets = read_packets(read_lines(os.path.join(folder, "packets.hex")))
         lines.append("case %s" % name)
@@ -634,24 +687,43 @@ def write_bin_log(table, selected, cases_dir, path):
     return 0
 
 
-def disk_summary(folder):
-    """Rows, coding units, filters and engine bins of a written case."""
+def disk_summary(folder, revision):
+    """Rows, coding units, filters and engine bins of a written case, and in
+    revision b its flag."""
     rows = read_lines(os.path.join(folder, "rows.hex"))[:-1]
-    return {"rows": len(rows), "units": len(read_lines(os.path.join(folder, "cus.hex"))),
+    item = {"rows": len(rows), "units": len(read_lines(os.path.join(folder, "cus.hex"))),
             "filters": len(read_lines(os.path.join(folder, "filters.hex"))) - 1,
             "bins": sum(int(line[20:26], 16) for line in rows)}
+    if revision != "a":
+        item["flag"] = read_lines(os.path.join(folder, "flags.hex"))[0]
+    return item
 
 
 # Every case folder on disk is listed, so that writing one engine count's cases keeps the others' lines
-def write_readme(cases_dir):
+def write_readme(cases_dir, revision):
     header = ("Case", "Rows", "CUs", "Filters", "Bins", "Exercises")
+    texts = REVISION_B_TEXTS if revision != "a" else {}
     table = []
-    for name, _, _, text in all_cases():
+    for name, _, _, text in all_cases(revision):
         folder = os.path.join(cases_dir, name)
         if not os.path.isdir(folder):
             continue
-        item = disk_summary(folder)
-        table.append((name, str(item["rows"]), str(item["units"]), str(item["filters"]), str(item["bins"]), text))
+        item = disk_summary(folder, revision)
+        row = (name, str(item["rows"]), str(item["units"]), str(item["filters"]), str(item["bins"]))
+        if revision != "a":
+            row += (item["flag"],)
+        table.append(row + (texts.get(name, text),))
+    notes = []
+    if revision != "a":
+        header = header[:-1] + ("Flag",) + header[-1:]
+        notes = [
+            "",
+            "These cases are generated with ``--revision %s``, under which rules N1 to N3" % revision,
+            "also hold in 4:2:2. Flag is 1 where a coding unit is deeper than MaxMttDepth",
+            "of its tree, so that ``STATUS[2]`` must be set at the end of the case. It is",
+            "kept in ``flags.hex``. ``mtt_depth_engine3`` exists in this revision alone,",
+            "and a testbench built with four engines runs it in its ``limits`` test.",
+        ]
     numbers = len(header) - 1
     widths = [max(len(header[column]), max(len(row[column]) for row in table)) for column in range(numbers)]
     rule = "  ".join("=" * width for width in widths) + "  " + "=" * 40
@@ -677,6 +749,7 @@ def write_readme(cases_dir):
         "Filters counts the CTU filter requests. Bins are the bins that the engines",
         "decode themselves (regular, bypass and terminate), summed over the rows,",
         "without the residual parser's bins of residual and CTU filter segments.",
+    ] + notes + [
         "",
         rule,
         line(header),
@@ -696,23 +769,26 @@ def main():
     parser.add_argument("--engines", type=int, choices=[BASE_ENGINES] + sorted(COPIES),
                         help="write the cases of this engine count (default %d); --check and --bins take "
                              "every engine count unless it is given" % BASE_ENGINES)
+    parser.add_argument("--revision", choices=REVISIONS, default="a",
+                        help="rev b also applies rules N1 to N3 in 4:2:2 and writes flags.hex (default a)")
     parser.add_argument("cases", nargs="*", help="only these cases")
     arguments = parser.parse_args()
+    revision = arguments.revision
     if arguments.engines:
-        table = case_table(arguments.engines)
+        table = case_table(arguments.engines, revision)
     elif arguments.check or arguments.bins:
-        table = all_cases()
+        table = all_cases(revision)
     else:
-        table = case_table(BASE_ENGINES)
+        table = case_table(BASE_ENGINES, revision)
     known = {name for name, _, _, _ in table}
     unknown = [name for name in arguments.cases if name not in known]
     if unknown:
         parser.error("unknown case: " + ", ".join(unknown))
     if arguments.bins:
-        return write_bin_log(table, arguments.cases, arguments.dir, arguments.bins)
+        return write_bin_log(table, arguments.cases, arguments.dir, arguments.bins, revision)
     if arguments.check:
-        return check(table, arguments.cases, arguments.dir)
-    generate(table, arguments.cases, arguments.dir)
+        return check(table, arguments.cases, arguments.dir, revision)
+    generate(table, arguments.cases, arguments.dir, revision)
     return 0
 
 
diff --git a/rtl/ctd_core_control.sv b/rtl/ctd_core_control.sv
index 781106d..f579696 100644
--- a/rtl/ctd_core_control.sv
+++ b/rtl/ctd_core_control.sv
@@ -18,6 +18,7 @@ module ctd_core_control
   // ENGINES
   input  logic [ENGINES-1:0]               engine_idle,
   input  logic [ENGINES-1:0]               stream_error,
+  input  logic [ENGINES-1:0]               mtt_exceeded,
   input  logic [ENGINES-1:0]               row_done,
   input  logic [ENGINES-1:0]               cu_valid,
   input  logic [ENGINES-1:0]               cu_ready,
@@ -114,8 +115,22 @@ module ctd_core_control
     end
   end
 
-  // Spare status bit: a tie in this revision, wired to a spare register by a metal change
-  assign reserved_flag = 1'b0;
+  // MULTI-TYPE DEPTH FLAG
+  // Set by any engine at any time, so its register sits on an ungated clock.
+  // It clears like stream error, when a configuration is applied.
+  logic mtt_flag;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      mtt_flag <= 1'b0;
+    end else if (|mtt_exceeded) begin
+      mtt_flag <= 1'b1;
+    end else if (apply) begin
+      mtt_flag <= 1'b0;
+    end
+  end
+
+  assign reserved_flag = mtt_flag;
 
   // COUNTERS
   always_comb begin
diff --git a/rtl/ctd_engine.sv b/rtl/ctd_engine.sv
index b086dae..3979900 100644
--- a/rtl/ctd_engine.sv
+++ b/rtl/ctd_engine.sv
@@ -62,6 +62,7 @@ module ctd_engine
   input  logic [27:0]  snap_load_data,
   // status
   output logic         stream_error,
+  output logic         mtt_exceeded,       // the held coding unit is deeper than MaxMttDepth of its tree
   output logic         row_done,
   output logic [15:0]  perf_bins,
   output logic [15:0]  perf_cycles
@@ -534,6 +535,16 @@ module ctd_engine
     .cu_data   (cu_data)
   );
 
+  // MULTI-TYPE DEPTH
+  // Every node below MaxMttDepth ends in coding units at least as deep, so the
+  // held coding unit's depth shows every tree that goes too deep.
+  logic [3:0] held_mtt_depth;
+  logic [3:0] held_mtt_limit;
+
+  assign held_mtt_depth = push_data[66:63];
+  assign held_mtt_limit = push_data[29] ? cfg.chroma.max_mtt_depth : cfg.luma.max_mtt_depth;
+  assign mtt_exceeded = descriptor_held && (held_mtt_depth > held_mtt_limit);
+
   // STREAM ERRORS
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff --git a/rtl/ctd_tree_walker.sv b/rtl/ctd_tree_walker.sv
index b3f62b2..64f9fc1 100644
--- a/rtl/ctd_tree_walker.sv
+++ b/rtl/ctd_tree_walker.sv
@@ -260,7 +260,7 @@ module ctd_tree_walker
   // a metal change of its input alone can extend them to another chroma
   // format. The configuration changes only while the engines are idle.
   always_ff @(posedge clk) begin
-    narrow_rules <= cfg.chroma_format == 2'd1;
+    narrow_rules <= cfg.chroma_format == 2'd1 || cfg.chroma_format == 2'd2;
   end
 
   // CURRENT NODE
diff --git a/rtl/gulbene_ctd.sv b/rtl/gulbene_ctd.sv
index 794b07c..ce09862 100644
--- a/rtl/gulbene_ctd.sv
+++ b/rtl/gulbene_ctd.sv
@@ -85,6 +85,7 @@ module gulbene_ctd
   // Engine outputs
   logic [ENGINES-1:0]             engine_idle;
   logic [ENGINES-1:0]             engine_stream_error;
+  logic [ENGINES-1:0]             engine_mtt_exceeded;
   logic [ENGINES-1:0]             engine_row_done;
   logic [ENGINES-1:0][15:0]       perf_bins;
   logic [ENGINES-1:0][15:0]       perf_cycles;
@@ -192,6 +193,7 @@ module gulbene_ctd
       .snap_load_last    (snap_load_last[ABOVE]),
       .snap_load_data    (snap_load_data[ABOVE]),
       .stream_error      (engine_stream_error[e]),
+      .mtt_exceeded      (engine_mtt_exceeded[e]),
       .row_done          (engine_row_done[e]),
       .perf_bins         (perf_bins[e]),
       .perf_cycles       (perf_cycles[e])
@@ -262,6 +264,7 @@ module gulbene_ctd
     .inputs_open      (inputs_open),
     .engine_idle      (engine_idle),
     .stream_error     (engine_stream_error),
+    .mtt_exceeded     (engine_mtt_exceeded),
     .row_done         (engine_row_done),
     .cu_valid         (cu_valid),
     .cu_ready         (cu_ready),
diff --git a/tb/gulbene_ctd_tb.sv b/tb/gulbene_ctd_tb.sv
index 3249df4..1d1f58d 100644
--- a/tb/gulbene_ctd_tb.sv
+++ b/tb/gulbene_ctd_tb.sv
@@ -43,7 +43,7 @@ module gulbene_ctd_tb;
   // STATUS BITS
   localparam int STATUS_LOST = 0;
   localparam int STATUS_IDLE = 1;
-  localparam int STATUS_RESERVED = 2;
+  localparam int STATUS_DEPTH = 2;             // reserved in rev A, multi-type depth exceeded in rev B
   localparam int STATUS_ERROR = 3;
   localparam int STATUS_PENDING = 4;
   localparam int STATUS_CLOSED = 5;
@@ -144,6 +144,8 @@ module gulbene_ctd_tb;
   real period_ns;
   string test_name;
   string case_dir;
+  string revision;
+  bit depth_flag;                              // rev B: STATUS[2] is the multi-type depth flag
   string case_names [MAX_CASES];
   int case_total;
   int seed;
@@ -167,6 +169,7 @@ module gulbene_ctd_tb;
   logic [151:0] filter_memory [MAX_FILTERS+1];
   logic [23:0] config_memory [MAX_CONFIG];
   logic [63:0] info_memory [1];
+  logic [3:0] flag_memory [1];
   string case_name;
   int num_rows;
   int num_cus;
@@ -185,6 +188,7 @@ module gulbene_ctd_tb;
   bit row_slice_start [MAX_ROWS];
   logic [15:0] case_pic_width;
   logic [15:0] case_pic_height;
+  bit case_depth_flag;                         // STATUS[2] expected at the end of the case
 
   // CONTROL FROM THE MAIN SEQUENCE
   bit dma_enable;
@@ -1132,6 +1136,7 @@ module gulbene_ctd_tb;
 
     // cleared first, so that a missing file fails the format checks below
     info_memory[0] = '1;
+    flag_memory[0] = '1;
     for (int i = 0; i < MAX_CONFIG; i++) config_memory[i] = '0;
     for (int i = 0; i <= MAX_ROWS; i++) row_memory[i] = '0;
     for (int i = 0; i < MAX_WORDS; i++) packet_memory[i] = '0;
@@ -1150,6 +1155,10 @@ module gulbene_ctd_tb;
     $readmemh(path, cu_memory);
     path = {case_dir, "/", name, "/filters.hex"};
     $readmemh(path, filter_memory);
+    if (depth_flag) begin
+      path = {case_dir, "/", name, "/flags.hex"};
+      $readmemh(path, flag_memory);
+    end
 
     if ($isunknown(info_memory[0]) || info_memory[0] === '1) begin
       abort($sformatf("case %s has no info.hex", name));
@@ -1214,6 +1223,11 @@ module gulbene_ctd_tb;
     end
     num_filters = filters_seen;
     if (filter_memory[num_filters] !== '1) abort($sformatf("case %s: filters.hex does not end after %0d lines", name, num_filters));
+    case_depth_flag = 1'b0;
+    if (depth_flag) begin
+      if ($isunknown(flag_memory[0]) || flag_memory[0] > 4'd1) abort($sformatf("case %s has no flags.hex of 0 or 1", name));
+      case_depth_flag = flag_memory[0][0];
+    end
     case_pic_width = 16'h0780;
     case_pic_height = 16'h0438;
     for (int i = 0; i < num_config; i++) begin
@@ -1223,6 +1237,22 @@ module gulbene_ctd_tb;
     $display("case %s: %0d rows, %0d coding units, %0d CTU filter requests, %0d words", name, num_rows, num_cus, num_filters, num_words);
   endtask
 
+  // MULTI-TYPE DEPTH FLAG
+  task automatic expect_depth_flag(input bit expected, input string what);
+    logic [15:0] value;
+    ring_read(ADDR_STATUS, value);
+    if (value[STATUS_DEPTH] !== expected) fail($sformatf("%s: STATUS reads %h, multi-type depth flag %0d expected", what, value, expected));
+  endtask
+
+  // a configuration applied after the flag was set clears it
+  task automatic commit_clears_depth_flag();
+    $display("commit with the multi-type depth flag set");
+    ring_commit();
+    ring_idle(8);
+    wait_status(16'h0011, 16'h0000, 60, "configuration not applied after the commit at the end of the case");
+    expect_depth_flag(1'b0, "configuration applied after the flag was set");
+  endtask
+
   // CONFIGURATION
   task automatic write_case_config();
     for (int i = 0; i < num_config; i++) ring_write(config_memory[i][23:16], config_memory[i][15:0]);
@@ -1259,6 +1289,7 @@ module gulbene_ctd_tb;
     ring_idle(8);
     wait_status(16'h0011, 16'h0000, 60, "configuration not applied after the commit");
     expect_closed("configuration applied without RESTART");
+    if (depth_flag) expect_depth_flag(1'b0, "configuration of the case applied");
     dma_flush();
     wait_cycles(100);
     open_inputs("inputs not opened by RESTART after the commit");
@@ -1324,11 +1355,11 @@ module gulbene_ctd_tb;
     run_decode_cycles += decode_cycles;
     ring_idle(40);
     ring_read(ADDR_STATUS, value);
-    if (value[STATUS_LOST] !== 1'b0 || value[STATUS_IDLE] !== 1'b1 || value[STATUS_RESERVED] !== 1'b0
+    if (value[STATUS_LOST] !== 1'b0 || value[STATUS_IDLE] !== 1'b1 || value[STATUS_DEPTH] !== case_depth_flag
         || value[STATUS_ERROR] !== (damage_kind != DAMAGE_NONE) || value[STATUS_PENDING] !== 1'b0
         || value[STATUS_CLOSED] !== 1'b0) begin
-      fail($sformatf("STATUS reads %h after the case, expected lost 0, idle 1, error %0d, pending 0, closed 0",
-                     value, damage_kind != DAMAGE_NONE));
+      fail($sformatf("STATUS reads %h after the case, expected lost 0, idle 1, depth %0d, error %0d, pending 0, closed 0",
+                     value, case_depth_flag, damage_kind != DAMAGE_NONE));
     end
     expect_register(ADDR_CU_COUNT, 16'(observed_descriptors), "CU_COUNT");
     expect_register(ADDR_ROW_COUNT, 16'(num_rows), "ROW_COUNT");
@@ -1798,6 +1829,9 @@ module gulbene_ctd_tb;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = MAX_ERRORS;
+    if (!$value$plusargs("revision=%s", revision)) revision = "a";
+    if (revision != "a" && revision != "b") abort($sformatf("unknown revision %s", revision));
+    depth_flag = revision == "b";
     random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
     if (random_state == 0) random_state = 32'h1;
     ring_random_state = xorshift(random_state ^ 32'h5bd1e995);
@@ -1824,6 +1858,8 @@ module gulbene_ctd_tb;
       pad_packets = 1'b1;
     end else if (test_name == "limits") begin
       list = "wide8192,one_row,few_rows,odd_size,two_pictures,edges,picture_seam";
+      // rev B on four engines: a tree deeper than MaxMttDepth on engine 3 alone
+      if (depth_flag && ENGINES == 4) list = {list, ",mtt_depth_engine3"};
     end else if (test_name == "snapshot") begin
       list = "snapshot,uneven";
     end else if (test_name == "residual") begin
@@ -1866,12 +1902,17 @@ module gulbene_ctd_tb;
         end
       end
     end
-    $display("test %s, seed %0d, period %0.3f ns, %0d case(s)", test_name, seed, period_ns, case_total);
+    $display("test %s, seed %0d, period %0.3f ns, revision %s, %0d case(s)", test_name, seed, period_ns, revision, case_total);
 
     // both resets at power-up
     first_case = 1'b1;
     for (int c = 0; c < case_total; c++) begin
       load_case(case_names[c]);
+
+      // these scenarios apply a configuration in mid-case, which would clear the flag
+      if (case_depth_flag && (scenario == SCENARIO_RING_RESET || scenario == SCENARIO_COMMIT || scenario == SCENARIO_STREAM_ERROR)) begin
+        abort($sformatf("test %s needs a case that leaves the multi-type depth flag clear", test_name));
+      end
       if (first_case) begin
         #(period_ns / 8.0);
         core_reset_seen = 1'b1;
@@ -1904,6 +1945,7 @@ module gulbene_ctd_tb;
         default: wait_decode(4000);
       endcase
       finish_case(started);
+      if (case_depth_flag) commit_clears_depth_flag();
       if (scenario == SCENARIO_RING_RESET) test_mode_resets();
       dma_enable = 1'b0;
     end
