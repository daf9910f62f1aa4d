import hashlib

from . import standard as std
from .coding import largest_block, segment
from .engine import Carrier, Case, Tti, User

# Largest 64QAM transport block (42,192 bits, 15 codes) and its read ratio.
# The workload runs every block at this ratio.
PEAK_BLOCK = 42192
PEAK_RATIO = 3 * segment(PEAK_BLOCK).stream_bits / std.ndata(15, True)


def gains(tag):
    raw = hashlib.shake_256(tag.encode()).digest(2 * std.SLOTS)
    values = []
    for slot in range(std.SLOTS):
        value = int.from_bytes(raw[2 * slot:2 * slot + 2], "little") & std.GAIN_MAX
        values.append(max(value, 256))
    values[(len(tag) * 7) % std.SLOTS] = std.GAIN_MAX
    return tuple(values)


def tb_user(carrier, user, first, count, mod64, transport_block, s=1, r=0, b=0):
    size = segment(transport_block).stream_bits
    return User(carrier, user, first, count, mod64, s, r, b, size, size, size, transport_block)


def raw_user(carrier, user, first, count, mod64, nsys, np1, np2, s, r, b):
    return User(carrier, user, first, count, mod64, s, r, b, nsys, np1, np2)


def _workload():
    codes = (0, 1234, 4660, 8191)
    split = ((0, 4), (4, 4), (8, 4), (12, 3))
    users = []
    for c in range(4):
        for u, (first, count) in enumerate(split):
            block = largest_block(std.ndata(count, True), PEAK_RATIO)
            users.append(tb_user(c, u, first, count, True, block))

    # subframe 1 is built while subframe 0 is on air, which gives one steady-state TTI
    ttis = []
    for subframe, tag in ((0, "workload"), (1, "workload/b")):
        carriers = tuple(Carrier(c, codes[c], gains(f"{tag}/{c}")) for c in range(4))
        ttis.append(Tti(0, subframe, carriers, tuple(users)))
    return Case("workload", "four carriers, fifteen 64QAM codes each, largest blocks, two TTIs",
                tuple(ttis), ttis[-1].first_chip + std.TTI_CHIPS,
                (f"read ratio capped at that of the {PEAK_BLOCK}-bit block on 15 64QAM codes"
                 f" ({PEAK_RATIO:.4f})",))


def _peak():
    codes = (5, 600, 2047, 7000)
    carriers = tuple(Carrier(c, codes[c], gains(f"peak/{c}")) for c in range(4))
    users = tuple(tb_user(c, 0, 0, 15, True, PEAK_BLOCK) for c in range(4))
    tti = Tti(0, 0, carriers, users)
    return Case("peak", "four carriers, one 42,192-bit block on fifteen 64QAM codes each",
                (tti,), tti.first_chip + std.TTI_CHIPS,
                ("s = 1, so all parity of a block is needed in its last 948 columns",))


def _idle():
    return Case("idle", "no descriptor, no packet, two TTIs long", (),
                std.TTI_FIRST_CHIP + 2 * std.TTI_CHIPS)


def _onecarrier():
    user = tb_user(0, 0, 5, 5, False, 6000)
    ttis = (Tti(0, 0, (Carrier(0, 100, gains("onecarrier/0")),), (user,)),
            Tti(0, 1, (Carrier(0, 100, gains("onecarrier/b/0")),), (user,)))
    return Case("onecarrier", "carrier 0, one user on five 16QAM codes, two TTIs",
                ttis, ttis[-1].first_chip + std.TTI_CHIPS)


def _small():
    carrier = Carrier(1, 2, gains("small/1"))
    tti = Tti(0, 0, (carrier,), (tb_user(1, 0, 13, 2, False, 1500),))
    return Case("small", "one carrier, one user on two 16QAM codes",
                (tti,), tti.first_chip + std.TTI_CHIPS)


def _ratematch():
    carriers = tuple(Carrier(c, 16 * (c + 1) + c, gains(f"ratematch/{c}")) for c in range(4))
    users = (
        # s = 0 with Nt,sys = 0, 1, 720 and 7,199
        raw_user(0, 0, 0, 1, False, 600, 1000, 1000, s=0, r=0, b=0),
        raw_user(0, 1, 1, 1, False, 100, 959, 960, s=0, r=1, b=1),
        raw_user(0, 2, 2, 1, False, 1000, 600, 600, s=0, r=0, b=2),
        raw_user(0, 3, 3, 3, True, 8000, 720, 721, s=0, r=1, b=3),
        # s = 1 with Nc = Ncol / 2, repetition
        raw_user(1, 0, 0, 2, False, 2400, 2400, 2400, s=1, r=0, b=0),
        raw_user(1, 1, 2, 2, True, 3360, 3360, 3360, s=1, r=1, b=1),
        raw_user(1, 2, 4, 4, False, 2000, 2000, 2000, s=1, r=0, b=2),
        raw_user(1, 3, 8, 2, True, 1500, 1200, 1201, s=0, r=1, b=3),
        # repetition at the limit, systematic only, uneven parity
        raw_user(2, 0, 0, 4, False, 120, 120, 120, s=1, r=1, b=0),
        raw_user(2, 1, 4, 1, True, 5000, 5000, 5000, s=1, r=0, b=1),
        raw_user(2, 2, 5, 3, True, 6000, 6000, 6000, s=1, r=1, b=2),
        raw_user(2, 3, 8, 3, False, 2950, 3001, 3000, s=1, r=0, b=3),
        # transport blocks, and Ndata equal to the stream total
        raw_user(3, 0, 0, 5, True, 12000, 5000, 5000, s=0, r=0, b=1),
        tb_user(3, 1, 5, 5, False, 7000, s=1, r=1, b=2),
        tb_user(3, 2, 10, 3, True, 6000, s=0, r=1, b=3),
        raw_user(3, 3, 13, 2, False, 1280, 1280, 1280, s=0, r=0, b=0),
    )
    tti = Tti(0, 0, carriers, users)
    return Case("ratematch", "sixteen blocks across the second rate matching stage",
                (tti,), tti.first_chip + std.TTI_CHIPS)


def _latest():
    carriers = tuple(Carrier(c, 511 * c + 3, gains(f"latest/{c}")) for c in range(4))
    users = tuple(raw_user(c, u, 3 * u + c, 1, False, std.NMAX, std.NMAX, std.NMAX,
                           s=0, r=u % 2, b=(c + u) % 4)
                  for c in range(4) for u in range(4))
    tti = Tti(0, 0, carriers, users)
    return Case("latest", "sixteen longest blocks on one 16QAM code each",
                (tti,), tti.first_chip + std.TTI_CHIPS,
                ("s = 0 so that both parity streams are read whole (1,350 words a block)",))


def _mixed():
    sf2 = Tti(0, 2,
              (Carrier(0, 7, gains("mixed/a/0")),
               Carrier(1, 300, gains("mixed/a/1")),
               Carrier(3, 8000, gains("mixed/a/3"))),
              (tb_user(0, 0, 0, 5, False, 5000),
               tb_user(0, 1, 5, 6, True, 14000, s=1, r=0, b=1),
               tb_user(1, 0, 0, 15, False, 27952),
               tb_user(3, 0, 2, 10, True, 20000)))
    # mid-frame change of allocation, gains, modulation and scrambling code
    sf3 = Tti(0, 3,
              (Carrier(0, 7, gains("mixed/b/0")),
               Carrier(1, 300, gains("mixed/b/1")),
               Carrier(2, 4095, gains("mixed/b/2")),
               Carrier(3, 8001, gains("mixed/b/3"))),
              (tb_user(0, 0, 10, 5, True, 12000),
               tb_user(0, 1, 0, 3, False, 3000, s=0, r=1, b=1),
               tb_user(1, 0, 0, 15, True, 30000),
               tb_user(2, 0, 7, 8, False, 9000, s=1, r=0, b=2),
               tb_user(2, 1, 0, 2, False, 1200),
               tb_user(2, 2, 2, 5, True, 8000, s=1, r=1, b=3),
               tb_user(3, 0, 2, 10, True, 20000, s=0, r=1, b=2)))
    # subframe 4 runs into frame 1, where the scrambling code restarts
    sf4 = Tti(0, 4,
              (Carrier(0, 7, gains("mixed/c/0")),
               Carrier(1, 301, gains("mixed/c/1")),
               Carrier(3, 8001, gains("mixed/c/3"))),
              (tb_user(0, 0, 0, 15, False, 20000),
               tb_user(1, 0, 0, 7, False, 6000, s=1, r=0, b=3),
               tb_user(1, 3, 7, 8, False, 4000, s=0, r=0, b=0),
               tb_user(3, 0, 0, 15, True, 25000)))
    # frame 1 subframe 0 carries data, and carrier 2 comes back with slot 5 off but slot 4,
    # in the same group of four slots, on
    sf0 = Tti(1, 0,
              (Carrier(0, 4096, gains("mixed/e/0")),
               Carrier(1, 301, gains("mixed/e/1")),
               Carrier(2, 4095, gains("mixed/e/2")),
               Carrier(3, 8191, gains("mixed/e/3"))),
              (tb_user(0, 0, 0, 2, False, 1500),
               tb_user(0, 1, 3, 12, True, 30000, s=1, r=1, b=0),
               tb_user(1, 0, 0, 4, False, 4000),
               tb_user(1, 1, 4, 4, True, 9000, s=0, r=0, b=2),
               tb_user(1, 2, 8, 7, False, 7000),
               tb_user(2, 0, 0, 5, False, 3000, s=0, r=1, b=1),
               tb_user(2, 3, 14, 1, True, 1500),
               tb_user(3, 0, 0, 1, False, 600),
               tb_user(3, 2, 1, 14, True, 33000, s=1, r=0, b=1)))
    ttis = (sf2, sf3, sf4, sf0)
    return Case("mixed", "16QAM and 64QAM, changes at TTI boundaries, frame crossing",
                ttis, sf0.first_chip + std.TTI_CHIPS,
                ("carrier 2 is idle in subframe 4, between two TTIs in which it is active",
                 "slot 5 of carrier 2 is on in subframe 3 and off in frame 1 subframe 0",
                 "block (0, 0) of frame 1 subframe 0 ends its parity 1 stream inside a packed word"))


def _single():
    carrier = Carrier(0, 37, gains("single/0"))
    tti = Tti(0, 0, (carrier,), (raw_user(0, 0, 0, 3, True, 3005, 3008, 3012, s=0, r=1, b=1),))
    return Case("single", "one 64QAM block on three codes of carrier 0, whose build is timed at full fabric rate",
                (tti,), tti.first_chip + std.TTI_CHIPS,
                ("142 stream words, every stream sent up to its last word",))


def _fourblocks():
    carrier = Carrier(0, 1001, gains("fourblocks/0"))
    users = (raw_user(0, 0, 0, 4, True, 17137, 17142, 17143, s=1, r=0, b=0),
             raw_user(0, 1, 4, 2, True, 2438, 2432, 2436, s=0, r=0, b=0),
             raw_user(0, 2, 6, 6, True, 5126, 5126, 2415, s=0, r=0, b=0),
             raw_user(0, 3, 12, 3, True, 8521, 8518, 8521, s=0, r=0, b=0))
    tti = Tti(0, 0, (carrier,), users)
    return Case("fourblocks", "four 64QAM blocks filling carrier 0, sent at full fabric rate in build order",
                (tti,), tti.first_chip + std.TTI_CHIPS,
                ("block 0 sends systematic words only and block 3 parity only",
                 "block 2 is repeated, its parity 2 stream from 2,415 bits to 5,760"))


def _threeblocks():
    users = (tb_user(0, 0, 0, 5, False, 3000),
             tb_user(0, 1, 5, 5, True, 6000, s=1, r=1, b=2),
             tb_user(0, 2, 10, 5, False, 2500, s=0, r=1, b=1))
    ttis = (Tti(0, 0, (Carrier(0, 2222, gains("threeblocks/0")),), users),
            Tti(0, 1, (Carrier(0, 2222, gains("threeblocks/b/0")),), users))
    return Case("threeblocks", "three blocks on carrier 0, two TTIs, for a later block's burst sent among block 0's",
                ttis, ttis[-1].first_chip + std.TTI_CHIPS)


def _fourcarriers():
    codes = (11, 1500, 3333, 8000)
    ttis = []
    for subframe, tag in ((0, "fourcarriers"), (1, "fourcarriers/b")):
        carriers = tuple(Carrier(c, codes[c], gains(f"{tag}/{c}")) for c in range(4))
        users = tuple(user for c in range(4) for user in (
            tb_user(c, 0, 0, 5, c % 2 == 1, 1200 + 300 * c),
            tb_user(c, 1, 5, 5, c % 2 == 0, 900 + 200 * c, s=c % 2, r=1, b=c),
            tb_user(c, 2, 10, 5, False, 700 + 100 * c, s=0, r=c % 2, b=(c + 1) % 4)))
        ttis.append(Tti(0, subframe, carriers, users))
    return Case("fourcarriers", "four carriers of three blocks on every slot, two TTIs, for fabric resets "
                "inside each descriptor", tuple(ttis), ttis[-1].first_chip + std.TTI_CHIPS)


BUILDERS = {
    "workload": _workload,
    "peak": _peak,
    "idle": _idle,
    "onecarrier": _onecarrier,
    "mixed": _mixed,
    "ratematch": _ratematch,
    "small": _small,
    "latest": _latest,
    "single": _single,
    "fourblocks": _fourblocks,
    "threeblocks": _threeblocks,
    "fourcarriers": _fourcarriers,
}


def all_cases():
    return [build() for build in BUILDERS.values()]


def case(name):
    return BUILDERS[name]()
