--- a/model/README.rst
+++ b/model/README.rst
@@ -55,7 +55,7 @@
 modulate.py      constellation rearrangement and QAM levels
 engine.py        blocks and TTIs from coded bits to samples, rounding and
                  saturation, the memory image of a TTI set
-fabric.py        packets, need indices, need order and bursts
+fabric.py        packets, need indices, need order, bursts and pads
 cases.py         the cases of ``tests/cases``
 vectors.py       the files of each case
 ===============  ============================================================
@@ -71,6 +71,18 @@
 and the stream). The first rate-matching stage is transparent, so a transport
 block of A bits gives Nsys = Np1 = Np2 = C (K + 4).
 
+Pad packets
+-----------
+
+From release 1.4 the fabric's transfer engine ends every transfer on a whole
+number of four-word beats with a pad packet (type 6), whose payload the
+engine ignores. ``fabric.pad_packet`` encodes a pad of 0 to 255 payload
+words, ``fabric.pad_to_beats`` fills the last beat of a transfer with one
+pad, and ``tti_packets(..., beats=True)`` does so for a TTI's send group.
+``python3 -m hstx_model.vectors --out DIR --beats`` writes every case that
+way. The committed vectors are written without pads, so they stay valid for
+every release, and the samples do not depend on the option.
+
 Points of interpretation
 ------------------------
 
--- a/model/hstx_model/fabric.py
+++ b/model/hstx_model/fabric.py
@@ -5,9 +5,11 @@
 from . import standard as std
 from .harq import SYSTEMATIC, PARITY1, PARITY2
 
-CARRIER, USER, COMMIT, BURST, CLEAR = 1, 2, 3, 4, 5
+CARRIER, USER, COMMIT, BURST, CLEAR, PAD = 1, 2, 3, 4, 5, 6
 BURST_MAX = 255
+PAD_MAX = 255
 WORD_BITS = 64
+BEAT_WORDS = 4
 
 # ties in need order: systematic, then parity 2, then parity 1
 TIE_RANK = {SYSTEMATIC: 0, PARITY2: 1, PARITY1: 2}
@@ -50,6 +52,27 @@
     return [header(CLEAR, 0, low=mask & 0xF)]
 
 
+def pad_packet(length, payload=None):
+    """A pad of release 1.4: a header and `length` payload words that the engine ignores."""
+    if payload is None:
+        payload = [0] * length
+    if len(payload) != length:
+        raise ValueError(f"a pad of length {length} has {len(payload)} payload words")
+    if not all(0 <= word < (1 << WORD_BITS) for word in payload):
+        raise ValueError("a pad's payload word does not fit 64 bits")
+    return [header(PAD, length)] + list(payload)
+
+
+def pad_to_beats(words, beat=BEAT_WORDS):
+    """The transfer's words followed by one pad that fills its last beat, if it is not whole."""
+    missing = -len(words) % beat
+    if missing == 0:
+        return list(words)
+    if missing - 1 > PAD_MAX:
+        raise ValueError(f"a beat of {beat} words cannot be filled by one pad")
+    return list(words) + pad_packet(missing - 1)
+
+
 def stream_words(bits):
     """Stream bit i is bit (i mod 64) of word (i div 64); the last word is zero-padded."""
     bits = np.asarray(bits, dtype=np.uint8)
@@ -126,12 +149,18 @@
     return out
 
 
-def tti_packets(tti, blocks):
-    """Every word of one TTI in send order: descriptors, commit, then the bursts."""
+def tti_packets(tti, blocks, beats=False):
+    """Every word of one TTI in send order: descriptors, commit, then the bursts.
+
+    With beats, the TTI's transfer ends on a whole number of four-word beats, as the fabric's
+    transfer engine sends it from release 1.4.
+    """
     out = descriptor_packets(tti)
     if tti.commit:
         for block in blocks:
             out.extend(block_packets(tti.subframe, block))
+    if beats:
+        out = pad_to_beats(out)
     return out
 
 
--- a/model/hstx_model/vectors.py
+++ b/model/hstx_model/vectors.py
@@ -65,10 +65,10 @@
 """
 
 
-def case_packets(case, built):
+def case_packets(case, built, beats=False):
     groups = []
     for tti, blocks in zip(case.ttis, built):
-        words = tti_packets(tti, blocks)
+        words = tti_packets(tti, blocks, beats)
         if words:
             groups.append((send_cycle(tti), words))
     return groups
@@ -134,10 +134,10 @@
             handle.write("\n")
 
 
-def write_case(case, folder):
+def write_case(case, folder, beats=False):
     os.makedirs(folder, exist_ok=True)
     out_i, out_q, built = render(case.name, case.ttis, case.chips)
-    groups = case_packets(case, built)
+    groups = case_packets(case, built, beats)
     fabric = [word for _, words in groups for word in words]
     write_lines(os.path.join(folder, "fabric.hex"), (f"{word:016x}" for word in fabric))
     schedule = [(cycle, len(words)) for cycle, words in groups] + [END_OF_SCHEDULE]
@@ -175,12 +175,14 @@
     parser.add_argument("--out", required=True, help="folder of the case folders")
     parser.add_argument("--case", action="append", help="only this case (repeatable)")
     parser.add_argument("--images", help="also write TTI-buffer images into this folder")
+    parser.add_argument("--beats", action="store_true",
+                        help="end every send group on whole four-word beats with a pad (release 1.4)")
     args = parser.parse_args(argv)
 
     cases = [named_case(name) for name in args.case] if args.case else all_cases()
     os.makedirs(args.out, exist_ok=True)
     for case in cases:
-        built = write_case(case, os.path.join(args.out, case.name))
+        built = write_case(case, os.path.join(args.out, case.name), args.beats)
         if args.images:
             write_images(case, built, args.images)
         print(f"{case.name}: {case.chips} chips, {len(case.ttis)} TTIs")
--- a/model/tests/test_fabric.py
+++ b/model/tests/test_fabric.py
@@ -4,8 +4,9 @@
 
 from hstx_model.cases import case
 from hstx_model.engine import Carrier, User, build_block, build_tti
-from hstx_model.fabric import (bursts, carrier_packet, clear_packet, header, need_indices,
-                               need_order, stream_words, tti_packets, user_packet)
+from hstx_model.fabric import (PAD, bursts, carrier_packet, clear_packet, header, need_indices,
+                               need_order, pad_packet, pad_to_beats, stream_words, tti_packets,
+                               user_packet)
 from hstx_model.harq import PARITY1, PARITY2, SYSTEMATIC
 
 
@@ -211,5 +212,51 @@
             self.assertEqual(sum(p["kind"] == 3 for p in packets), 1)
 
 
+class Pads(unittest.TestCase):
+    def test_pad_packet(self):
+        for length in (0, 1, 255):
+            words = pad_packet(length)
+            self.assertEqual(len(words), 1 + length)
+            self.assertEqual(words[0], (6 << 60) | (length << 52))
+            self.assertEqual(parse(words)[0]["kind"], PAD)
+        payload = [0xFFFF_FFFF_FFFF_FFFF, 0x4FF0_0000_0000_0000]
+        self.assertEqual(pad_packet(2, payload)[1:], payload)
+        with self.assertRaises(ValueError):
+            pad_packet(256)
+        with self.assertRaises(ValueError):
+            pad_packet(2, [0])
+        with self.assertRaises(ValueError):
+            pad_packet(1, [1 << 64])
+
+    def test_whole_beats(self):
+        for count in range(13):
+            words = [w for _ in range(count) for w in clear_packet(2)]
+            padded = pad_to_beats(words)
+            self.assertEqual(len(padded) % 4, 0)
+            self.assertLess(len(padded) - count, 4)
+            self.assertEqual(padded[:count], words)
+            packets = parse(padded)
+            self.assertEqual(len(packets), count + (count % 4 != 0))
+            if count % 4:
+                self.assertEqual(packets[-1]["kind"], PAD)
+                self.assertEqual(packets[-1]["length"], 3 - count % 4)
+
+    def test_transfers_of_a_case(self):
+        mixed = case("mixed")
+        remainders = set()
+        for tti in mixed.ttis:
+            blocks = build_tti(mixed.name, tti)
+            plain = tti_packets(tti, blocks)
+            padded = tti_packets(tti, blocks, beats=True)
+            remainders.add(len(plain) % 4)
+            self.assertEqual(len(padded) % 4, 0)
+            self.assertEqual(padded[:len(plain)], plain)
+            extra = parse(padded[len(plain):]) if len(padded) > len(plain) else []
+            self.assertEqual(len(extra), int(len(plain) % 4 != 0))
+            self.assertTrue(all(p["kind"] == PAD for p in extra))
+        # both a whole transfer and a padded one
+        self.assertIn(0, remainders)
+        self.assertGreater(len(remainders), 1)
+
 if __name__ == "__main__":
     unittest.main()
--- a/model/tests/test_vectors.py
+++ b/model/tests/test_vectors.py
@@ -44,6 +44,38 @@
             summary = read(folder, "summary.txt")
             self.assertIn("Nt,sys", summary[-2])
 
+    def test_whole_beats(self):
+        if SCRATCH:
+            os.makedirs(SCRATCH, exist_ok=True)
+        with tempfile.TemporaryDirectory(dir=SCRATCH) as root:
+            plain = os.path.join(root, "plain")
+            padded = os.path.join(root, "padded")
+            write_case(case("small"), plain)
+            write_case(case("small"), padded, beats=True)
+            fabric = read(padded, "fabric.hex")
+            groups = [tuple(int(v, 16) for v in line.split()) for line in read(padded, "schedule.hex")[:-1]]
+            plain_groups = [tuple(int(v, 16) for v in line.split())
+                            for line in read(plain, "schedule.hex")[:-1]]
+            self.assertNotEqual(plain_groups[0][1] % 4, 0)
+            self.assertEqual([cycle for cycle, _ in groups], [cycle for cycle, _ in plain_groups])
+            self.assertTrue(all(count % 4 == 0 for _, count in groups))
+            self.assertEqual([-(-count // 4) * 4 for _, count in plain_groups],
+                             [count for _, count in groups])
+            self.assertEqual(int(read(padded, "case.hex")[2], 16), len(fabric))
+            self.assertEqual(read(padded, "expect.hex"), read(plain, "expect.hex"))
+
+            # each group is the plain group and, where it was not whole, one pad
+            plain_fabric = read(plain, "fabric.hex")
+            at = plain_at = 0
+            for (_, count), (_, plain_count) in zip(groups, plain_groups):
+                self.assertEqual(fabric[at:at + plain_count], plain_fabric[plain_at:plain_at + plain_count])
+                if count > plain_count:
+                    head = int(fabric[at + plain_count], 16)
+                    self.assertEqual(head >> 60, 6)
+                    self.assertEqual((head >> 52) & 0xFF, count - plain_count - 1)
+                at += count
+                plain_at += plain_count
+
 
 class Cases(unittest.TestCase):
     def test_cases_are_legal(self):
