FLOAT16 widening quiets a signaling NaN

A NaN half widens to a quiet FP32 NaN with its sign and payload, as IEEE
Standard for Floating-Point Arithmetic (IEEE 754-2019) sections 6.2 and 7.2
require of a conversion between formats. Infinities and all other values
convert as before. The testbench's own reference follows the rule, and its
formats run checks signaling and quiet NaNs of both signs, with low, high and
full payloads, and infinities, in every component of both lanes.

diff --git a/model/make_vectors.py b/model/make_vectors.py
index 6213890..ea54f61 100644
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -41,6 +41,7 @@ CORNERS = {
     vaf_model.FLOAT16: [
         0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x0400, 0x3C00, 0xBC00,
         0x7BFF, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFFFF, 0x3555, 0x0200,
+        0x7D00, 0x7DFF, 0xFC01, 0xFD00, 0xFDFF, 0xFE01,
     ],
     vaf_model.UNORM10_10_10_2: [
         0x00000000, 0xFFFFFFFF, 0x000003FF, 0x000FFC00, 0x3FF00000, 0xC0000000,
diff --git a/model/test_model.py b/model/test_model.py
index 7065d11..e44a12e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -59,7 +59,7 @@ def test_integer_and_normalized_corners(type_code, code, expected):
     (0x7C00, 0x7F800000),
     (0xFC00, 0xFF800000),
     (0x7E00, 0x7FC00000),
-    (0x7C01, 0x7F802000),
+    (0x7C01, 0x7FC02000),
     (0xFFFF, 0xFFFFE000),
 ])
 def test_float16_corners(half, expected):
@@ -75,6 +75,52 @@ def test_float16_matches_struct_widening():
         assert element(model.FLOAT16, half) == widened, hex(half)
 
 
+# NaN quieting
+
+@pytest.mark.parametrize("half, expected", [
+    (0x7C01, 0x7FC02000),
+    (0xFC01, 0xFFC02000),
+    (0x7D00, 0x7FE00000),
+    (0xFD00, 0xFFE00000),
+    (0x7DFF, 0x7FFFE000),
+    (0xFDFF, 0xFFFFE000),
+    (0x7E00, 0x7FC00000),
+    (0xFE01, 0xFFC02000),
+    (0x7C00, 0x7F800000),
+    (0xFC00, 0xFF800000),
+])
+def test_float16_signaling_nan_is_quieted(half, expected):
+    assert element(model.FLOAT16, half) == expected
+
+
+def test_float16_nans_keep_sign_and_payload():
+    nans = 0
+    for half in range(1 << 16):
+        if (half >> 10) & 0x1F != 0x1F or not half & 0x3FF:
+            continue
+        nans += 1
+        widened = element(model.FLOAT16, half)
+        assert widened >> 31 == half >> 15, hex(half)
+        assert (widened >> 22) & 0x1FF == 0x1FF, hex(half)
+        assert (widened >> 13) & 0x1FF == half & 0x1FF, hex(half)
+        assert widened & 0x1FFF == 0, hex(half)
+    assert nans == 2 * 1023
+
+
+def test_vectors_reach_signaling_nans():
+    halves = set()
+    for line in make_vectors.OUTPUT.read_text().splitlines():
+        word = int(line, 16)
+        if word >> 260 == model.FLOAT16:
+            raw = (word >> 128) & ((1 << 128) - 1)
+            count = (word >> 256) & 0x3
+            halves.update((raw >> (16 * index)) & 0xFFFF for index in range(count + 1))
+    for sign in (0x0000, 0x8000):
+        for payload in (0x001, 0x100, 0x1FF):
+            assert sign | 0x7C00 | payload in halves, hex(sign | 0x7C00 | payload)
+    assert {0x7E00, 0xFE01, 0x7C00, 0xFC00} <= halves
+
+
 @pytest.mark.parametrize("type_code", [9, 11, 12, 13, 14, 15])
 def test_float32_and_reserved_pass_bits(type_code):
     raw = bytes.fromhex("0100807f" "ffffffff" "00000080" "01000000")
diff --git a/model/vaf_model.py b/model/vaf_model.py
index d156dfb..bff7e32 100644
--- a/model/vaf_model.py
+++ b/model/vaf_model.py
@@ -102,8 +102,10 @@ def fp32_from_fp16(half):
     exponent = (half >> 10) & 0x1F
     fraction = half & 0x3FF
 
-    # Keep infinities and NaN payloads
+    # Keep infinities, and quiet every NaN with its payload
     if exponent == 0x1F:
+        if fraction:
+            fraction |= 0x200
         return sign | 0x7F800000 | (fraction << 13)
     if exponent == 0 and fraction == 0:
         return sign
diff --git a/rtl/vaf_format_convert.sv b/rtl/vaf_format_convert.sv
index 0fdcd3a..b68fe2e 100644
--- a/rtl/vaf_format_convert.sv
+++ b/rtl/vaf_format_convert.sv
@@ -150,11 +150,13 @@ module vaf_format_convert (
     end
 
     // Widen zero, normal, infinite and NaN halves
+    // Every NaN leaves with mantissa bit 22 set, so a signaling NaN widens to a quiet one with its payload. An
+    // infinity has no fraction bit set and keeps bit 22 clear.
     assign half_special = (half_code[14:10] != 5'd0) | (half_code[9:0] == 10'd0);
 
     always_comb begin
       if (half_code[14:10] == 5'd31) begin
-        half_word = {half_code[15], 8'hFF, half_code[9:0], 13'd0};
+        half_word = {half_code[15], 8'hFF, |half_code[9:0], half_code[8:0], 13'd0};
       end else if (half_code[14:10] == 5'd0) begin
         half_word = {half_code[15], 31'd0};
       end else begin
--- a/tb/vaf_tb.sv
+++ b/tb/vaf_tb.sv
@@ -262,6 +262,8 @@
   logic [7:0] planted_bytes [logic [47:0]];
   logic [135:0] file_expectations [logic [47:0]];
   int file_vectors_checked = 0;
+  logic [127:0] float16_expectations [logic [47:0]];
+  int float16_cases_checked = 0;
 
   function automatic logic [7:0] memory_byte(logic [47:0] address);
     logic [63:0] word;
@@ -747,6 +749,43 @@
     end
   endfunction
 
+  function automatic void check_float16_specials(descriptor_table_t descriptors, logic [31:0] index, int position);
+    int           enabled[$];
+    int           entry_position;
+    descriptor_t  descriptor;
+    logic [47:0]  address;
+    logic [127:0] raw;
+    logic [31:0]  word;
+    logic [31:0]  expected;
+    string        names;
+    names = "xyzw";
+    for (int number = 0; number < 16; number++) begin
+      if (descriptors[number].enable) begin
+        enabled.push_back(number);
+      end
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      entry_position = position * LANES + lane;
+      if (entry_position < enabled.size()) begin
+        descriptor = descriptors[enabled[entry_position]];
+        address = attribute_address(descriptor, index);
+        if (descriptor.format == FLOAT16 && descriptor.count == 2'd3 && float16_expectations.exists(address)) begin
+          raw = attribute_raw(address, 8);
+          for (int component = 0; component < 4; component++) begin
+            word = shd_data[lane * 128 + component * 32 +: 32];
+            expected = float16_expectations[address][component * 32 +: 32];
+            float16_cases_checked++;
+            if (word !== expected) begin
+              fail($sformatf("FLOAT16 %h in lane %0d component %s (index %0d): %h, expected %h",
+                             raw[component * 16 +: 16], lane, names.substr(component, component), index, word,
+                             expected));
+            end
+          end
+        end
+      end
+    end
+  endfunction
+
   function automatic void check_shader_transfer();
     vertex_t   vertex;
     transfer_t expected;
@@ -785,6 +824,14 @@
     if (file_expectations.size() != 0) begin
       check_file_vectors(table_versions[survivors[0]], vertex.index, vertex_position);
     end
+
+    // Check the directed FLOAT16 words against the newest surviving table
+    // After a mismatch every candidate survives, and the oldest may be a table
+    // without the directed descriptors.
+    if (float16_expectations.size() != 0) begin
+      check_float16_specials(table_versions[survivors[survivors.size() - 1]], vertex.index, vertex_position);
+    end
+
     count_bank_collisions(table_versions[survivors[0]], vertex.index, vertex_position);
 
     // Count attributes and latency
@@ -1495,6 +1542,72 @@
     wait_idle();
   endtask
 
+  // FLOAT16 NaNs and infinities, each with its FP32 word
+  localparam int FLOAT16_SPECIALS = 14;
+
+  function automatic logic [47:0] float16_special(int position);
+    /* verilator no_inline_task */
+    logic [47:0] specials [FLOAT16_SPECIALS];
+    specials = '{{16'h7C01, 32'h7FC0_2000}, {16'h7D00, 32'h7FE0_0000}, {16'h7DFF, 32'h7FFF_E000},
+                 {16'hFC01, 32'hFFC0_2000}, {16'hFD00, 32'hFFE0_0000}, {16'hFDFF, 32'hFFFF_E000},
+                 {16'h7E01, 32'h7FC0_2000}, {16'h7E00, 32'h7FC0_0000}, {16'h7FFF, 32'h7FFF_E000},
+                 {16'hFE01, 32'hFFC0_2000}, {16'hFE00, 32'hFFC0_0000}, {16'hFFFF, 32'hFFFF_E000},
+                 {16'h7C00, 32'h7F80_0000}, {16'hFC00, 32'hFF80_0000}};
+    return specials[position % FLOAT16_SPECIALS];
+  endfunction
+
+  task automatic run_float16_specials();
+    descriptor_table_t descriptors;
+    logic [47:0] special;
+    logic [127:0] raw;
+    logic [127:0] expected;
+    logic [47:0] address;
+    int expected_cases;
+
+    // Check the own reference against the typed words
+    for (int position = 0; position < FLOAT16_SPECIALS; position++) begin
+      special = float16_special(position);
+      if (half_to_fp32(special[47:32]) !== special[31:0]) begin
+        fail($sformatf("reference widens FLOAT16 %h to %h, expected %h", special[47:32], half_to_fp32(special[47:32]),
+                       special[31:0]));
+      end
+    end
+
+    // Lay every code out once in each lane and component
+    // Descriptor l fills lane l, and index i puts code i + c + 7l in component
+    // c, so each code meets every lane and component at exactly one index.
+    descriptors = '0;
+    for (int number = 0; number < 2; number++) begin
+      descriptors[number] = make_descriptor(FORMAT_BASE + 48'h0300_0000 + 48'(number) * 48'h0001_0000 +
+                                            48'(random_range(0, 127)), random_range(0, 22) * 2 + 17,
+                                            random_range(0, 300), FLOAT16, 3, 1'b1);
+    end
+    for (int index = 0; index < FLOAT16_SPECIALS; index++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        raw = '0;
+        expected = '0;
+        for (int component = 0; component < 4; component++) begin
+          special = float16_special(index + component + 7 * lane);
+          raw[component * 16 +: 16] = special[47:32];
+          expected[component * 32 +: 32] = special[31:0];
+        end
+        address = attribute_address(descriptors[lane], 32'(index));
+        plant_raw(address, raw, 8);
+        float16_expectations[address] = expected;
+      end
+    end
+
+    // Fetch them and count the checked components
+    run_format_batch(descriptors, FLOAT16_SPECIALS);
+    expected_cases = FLOAT16_SPECIALS * LANES * 4;
+    if (float16_cases_checked != expected_cases) begin
+      fail($sformatf("%0d of %0d FLOAT16 NaN and infinity cases reached the shader port", float16_cases_checked,
+                     expected_cases));
+    end
+    $display("formats: %0d directed FLOAT16 NaN and infinity cases checked", float16_cases_checked);
+    float16_expectations.delete();
+  endtask
+
   task automatic test_formats();
     int file_handle;
     int vector_count;
@@ -1542,6 +1655,9 @@
       end
     end
 
+    // Fetch the directed FLOAT16 NaNs and infinities
+    run_float16_specials();
+
     // Place every vector and the special values in memory
     for (int position = 0; position < 64; position++) begin
       used[position] = 0;
--- a/tb/vaf_tb_pkg.sv
+++ b/tb/vaf_tb_pkg.sv
@@ -113,8 +113,11 @@
     sign = half[15];
     exponent = half[14:10];
     fraction = half[9:0];
+
+    // Set the quiet bit of every NaN
+    // Widening quiets a signaling NaN and keeps fraction bits 8:0.
     if (exponent == 5'd31) begin
-      return {sign, 8'hFF, fraction, 13'd0};
+      return {sign, 8'hFF, |fraction, fraction[8:0], 13'd0};
     end
     if (exponent != 5'd0) begin
       return {sign, 8'(int'(exponent) + 112), fraction, 13'd0};
