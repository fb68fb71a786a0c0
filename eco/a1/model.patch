diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -121,18 +121,45 @@
         self.assertEqual(model.unpack_inks(inks), [expected_cyan, 0, 0, 0, 0, 1000 - expected_cyan])
         self.assertTrue(hit)
 
+    def test_inks_under_four_become_zero(self):
+        # Every node carries the same inks, which the identity curves pass unchanged
+        tables = model.Tables()
+        for ch in range(4):
+            tables.curves[ch] = [min(x * 6, 1536) for x in range(256)]
+        pixel = model.pack_pixel([10, 32, 21, 0])
+        for codes, a1_inks in (([0, 1, 2, 3, 4, 5], [0, 0, 0, 0, 4, 5]),
+                               ([1023, 1020, 512, 7, 8, 3], [1023, 1020, 512, 7, 8, 0])):
+            for n in range(model.GRID ** 4):
+                tables.set_node(*model.node_coordinates(n), model.pack_inks(codes))
+            self.assertEqual(model.unpack_inks(model.process_pixel(tables, pixel, revision=0)[0]), codes)
+            self.assertEqual(model.unpack_inks(model.process_pixel(tables, pixel)[0]), a1_inks)
+            self.assertEqual(model.process_stream(tables, [(1, 1, pixel)]), [(1, 1, model.pack_inks(a1_inks))])
+
+    def test_zeroing_follows_the_output_curve(self):
+        # A curve that maps small limited inks to 4 or more keeps them, and one that maps large inks under 4 zeroes them
+        tables = model.Tables()
+        for ch in range(4):
+            tables.curves[ch] = [min(x * 6, 1536) for x in range(256)]
+        for n in range(model.GRID ** 4):
+            tables.set_node(*model.node_coordinates(n), model.pack_inks([2, 600, 0, 0, 0, 0]))
+        tables.knot_values[0] = [4, 132, 260, 388, 516, 644, 772, 900, 1028]
+        tables.knot_values[1] = [3] * 9
+        pixel = model.pack_pixel([10, 32, 21, 0])
+        self.assertEqual(model.unpack_inks(model.process_pixel(tables, pixel, revision=0)[0])[:2], [6, 3])
+        self.assertEqual(model.unpack_inks(model.process_pixel(tables, pixel)[0])[:2], [6, 0])
+
 
 class RegisterMapTest(unittest.TestCase):
     def setUp(self):
         self.regs = model.RegisterMap()
 
     def test_reset_values(self):
-        self.assertEqual(self.regs.read(0x0000), (0x43534500, OKAY))
+        self.assertEqual(self.regs.read(0x0000), (0x43534501, OKAY))
         self.assertEqual(self.regs.read(0x0004), (1, OKAY))
         self.assertEqual(self.regs.read(0x0008), (0, OKAY))
         self.assertEqual(self.regs.read(0x000C), (6138, OKAY))
         self.assertEqual(self.regs.read(0x0400 + 0x100 * 5 + 4 * 8), (1024, OKAY))
-        self.assertEqual(model.RegisterMap(revision=1).read(0x0000), (0x43534501, OKAY))
+        self.assertEqual(model.RegisterMap(revision=0).read(0x0000), (0x43534500, OKAY))
 
     def test_size_alignment_and_holes(self):
         self.assertEqual(self.regs.read(0x0008, size=1), (0, ERROR))
@@ -219,21 +246,25 @@
 
     def test_pclk_side_in_reset(self):
         self.regs.pclk_in_reset = True
-        self.assertEqual(self.regs.read(0x0000), (0x43534500, OKAY))
+        self.assertEqual(self.regs.read(0x0000), (0x43534501, OKAY))
         self.assertEqual(self.regs.read(0x0004), (1, OKAY))
         self.assertEqual(self.regs.read(0x0008), (0, ERROR))
         self.assertEqual(self.regs.write(0x0004, 2), (0, ERROR))
 
     def test_limited_flag_by_revision(self):
-        self.regs.record_limit_hit()
-        self.assertEqual(self.regs.read(0x0004), (1, OKAY))
-        regs = model.RegisterMap(revision=1)
+        regs = model.RegisterMap(revision=0)
         regs.record_limit_hit()
-        self.assertEqual(regs.read(0x0004), (3, OKAY))
-        self.assertEqual(regs.write(0x0004, 1), (0, OKAY))
-        self.assertEqual(regs.read(0x0004), (3, OKAY))
-        self.assertEqual(regs.write(0x0004, 2), (0, OKAY))
         self.assertEqual(regs.read(0x0004), (1, OKAY))
+        self.regs.record_limit_hit()
+        self.assertEqual(self.regs.read(0x0004), (3, OKAY))
+        self.assertEqual(self.regs.write(0x0004, 1), (0, OKAY))
+        self.assertEqual(self.regs.read(0x0004), (3, OKAY))
+        self.assertEqual(self.regs.write(0x0004, 2), (0, OKAY))
+        self.assertEqual(self.regs.read(0x0004), (1, OKAY))
+        self.regs.record_limit_hit()
+        self.regs.pclk_in_reset = True
+        self.regs.reset_pclk()
+        self.assertEqual(self.regs.read(0x0004), (1, OKAY))
 
 
 if __name__ == "__main__":
diff -ruN a/model/unimak_cse_model.py b/model/unimak_cse_model.py
--- a/model/unimak_cse_model.py
+++ b/model/unimak_cse_model.py
@@ -189,7 +189,7 @@
     return [ink_lane([corners[m][e] for m in range(5)], weights) for e in range(INKS)]
 
 
-def process_pixel(tables, pix_data, revision=0):
+def process_pixel(tables, pix_data, revision=1):
     inks = linear_inks(tables, pix_data)
     limited, hit = limit_inks(inks, tables.limit)
     out = [out_curve(limited[e], tables.knot_values[e]) for e in range(INKS)]
@@ -198,7 +198,7 @@
     return pack_inks(out), hit
 
 
-def process_stream(tables, pixels, revision=0):
+def process_stream(tables, pixels, revision=1):
     results = []
     for eop, eol, pix_data in pixels:
         ink_data, _ = process_pixel(tables, pix_data, revision)
@@ -238,7 +238,7 @@
 
 
 class RegisterMap:
-    def __init__(self, tables=None, knots=DEFAULT_KNOTS, revision=0):
+    def __init__(self, tables=None, knots=DEFAULT_KNOTS, revision=1):
         self.tables = tables if tables is not None else Tables(knots)
         self.revision = revision
         self.pipe_idle = True
@@ -394,7 +394,7 @@
 def main():
     parser = argparse.ArgumentParser(description="Recompute a case's expected inks and compare them with inks.hex.")
     parser.add_argument("case", help="folder holding the case's hex files")
-    parser.add_argument("--revision", type=int, default=0)
+    parser.add_argument("--revision", type=int, default=1)
     arguments = parser.parse_args()
 
     tables, pixels = load_case(arguments.case)
