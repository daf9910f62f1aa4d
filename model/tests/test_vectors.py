import os
import re
import tempfile
import unittest

from hstx_model import standard as std
from hstx_model.cases import all_cases, case
from hstx_model.engine import build_tti, check_tti
from hstx_model.fabric import bursts
from hstx_model.vectors import GENERATED, write_case

SCRATCH = os.environ.get("HSTX_MODEL_SCRATCH")


def read(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return handle.read().splitlines()


class Files(unittest.TestCase):
    def test_small_case_files(self):
        if SCRATCH:
            os.makedirs(SCRATCH, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=SCRATCH) as root:
            folder = os.path.join(root, "small")
            write_case(case("small"), folder)
            fabric = read(folder, "fabric.hex")
            schedule = read(folder, "schedule.hex")
            expect = read(folder, "expect.hex")
            figures = [int(v, 16) for v in read(folder, "case.hex")]

            self.assertTrue(all(re.fullmatch(r"[0-9a-f]{16}", w) for w in fabric))
            self.assertTrue(all(re.fullmatch(r"[0-9a-f]{8}", w) for w in expect))
            self.assertEqual(schedule[-1], "ffffffff 00000000")
            groups = [tuple(int(v, 16) for v in line.split()) for line in schedule[:-1]]
            self.assertEqual(groups, [(5120 * 28 - 71680, len(fabric))])
            self.assertEqual(figures, [12800, 1, len(fabric), 1, 5120])
            self.assertEqual(len(expect), 4 * 12800)
            self.assertEqual(read(folder, "README"), [GENERATED])

            # only carrier 1 sends, and only inside its TTI
            active = {n % 4 for n, v in enumerate(expect) if v != "00000000"}
            self.assertEqual(active, {1})
            self.assertEqual(expect[:4 * 5120], ["00000000"] * (4 * 5120))
            summary = read(folder, "summary.txt")
            self.assertIn("Nt,sys", summary[-2])


class Cases(unittest.TestCase):
    def test_cases_are_legal(self):
        names = [c.name for c in all_cases()]
        self.assertEqual(names, ["workload", "peak", "idle", "onecarrier", "mixed", "ratematch",
                                 "small", "latest", "single", "fourblocks", "threeblocks",
                                 "fourcarriers"])
        for item in all_cases():
            for tti in item.ttis:
                check_tti(tti)

    def test_workload(self):
        tti = case("workload").ttis[0]
        self.assertEqual(len(tti.users), 16)
        for user in tti.users:
            ratio = (user.nsys + user.np1 + user.np2) / user.ndata
            self.assertTrue(2.92 < ratio <= 2.935, ratio)
            self.assertTrue(user.mod64 and user.s == 1 and user.r == 0 and user.b == 0)
        self.assertEqual(sum(u.count for u in tti.users), 60)

    def test_power_cases(self):
        end = std.TTI_FIRST_CHIP + 2 * std.TTI_CHIPS
        self.assertEqual(case("idle").ttis, ())
        self.assertEqual(case("idle").chips, end)
        for name in ("workload", "onecarrier"):
            first, second = case(name).ttis
            self.assertEqual(case(name).chips, end)
            self.assertEqual([(t.frame, t.subframe) for t in (first, second)], [(0, 0), (0, 1)])
            self.assertEqual(first.users, second.users)
            self.assertEqual([c.code for c in first.carriers], [c.code for c in second.carriers])
            self.assertTrue(all(a.gains != b.gains for a, b in zip(first.carriers, second.carriers)))

    def test_mixed(self):
        ttis = case("mixed").ttis
        self.assertLessEqual(len(ttis), 4)
        starts = [t.first_chip for t in ttis]
        self.assertEqual(starts, [starts[0] + k * std.TTI_CHIPS for k in range(len(ttis))])
        self.assertTrue(any(u.transport_block == 27952 and not u.mod64
                            for t in ttis for u in t.users))
        # subframe 4 and the TTI after it carry data, and a carrier idle in subframe 4 is active on both sides
        fourth = [k for k, t in enumerate(ttis) if t.subframe == 4]
        self.assertEqual(len(fourth), 1)
        k = fourth[0]
        self.assertTrue(0 < k < len(ttis) - 1)
        self.assertTrue(ttis[k].users and ttis[k + 1].users and ttis[k + 1].subframe == 0)
        active = [{u.carrier for u in t.users} for t in ttis]
        self.assertTrue((active[k - 1] & active[k + 1]) - active[k])

    def test_latest(self):
        tti = case("latest").ttis[0]
        self.assertEqual(len(tti.users), 16)
        self.assertTrue(all((u.nsys, u.np1, u.np2, u.count, u.mod64) == (43200, 43200, 43200, 1, False)
                            for u in tti.users))

    def test_single(self):
        tti = case("single").ttis[0]
        (user,) = tti.users
        self.assertEqual((user.carrier, user.count, user.mod64, user.ndata), (0, 3, True, 8640))
        self.assertEqual((user.nsys, user.np1, user.np2, user.s, user.r, user.b), (3005, 3008, 3012, 0, 1, 1))
        (block,) = build_tti("single", tti)
        self.assertEqual(sum(burst.count for burst in bursts(block)), 142)

    def test_fourblocks(self):
        tti = case("fourblocks").ttis[0]
        self.assertEqual({u.carrier for u in tti.users}, {0})
        self.assertTrue(all(u.mod64 for u in tti.users))
        self.assertEqual([(u.count, u.s, u.nsys, u.np1, u.np2) for u in tti.build_order()],
                         [(4, 1, 17137, 17142, 17143), (2, 0, 2438, 2432, 2436),
                          (6, 0, 5126, 5126, 2415), (3, 0, 8521, 8518, 8521)])
        self.assertEqual(sum(u.count for u in tti.users), 15)

    def test_threeblocks(self):
        for tti in case("threeblocks").ttis:
            self.assertEqual([(u.carrier, u.user) for u in tti.build_order()], [(0, 0), (0, 1), (0, 2)])
            for block in build_tti("threeblocks", tti):
                self.assertGreater(len(bursts(block)), 2)

    def test_fourcarriers(self):
        for tti in case("fourcarriers").ttis:
            self.assertEqual(len(tti.carriers), 4)
            for carrier in range(4):
                users = [u for u in tti.users if u.carrier == carrier]
                self.assertEqual(len(users), 3)
                self.assertEqual(sorted(s for u in users for s in u.slots), list(range(15)))


if __name__ == "__main__":
    unittest.main()
