import sys

# Worst setup and hold slack of each scene with the kit's and the platform's cell Liberty, and the
# difference, from the two timing logs of make lib-compare.


def read(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if words[:1] != ["libraries:"]:
            continue
        if len(words) != 7 or words[3] != "setup" or words[5] != "hold":
            sys.exit(f"lib-compare: cannot read '{line.strip()}' in {path}")
        figures[words[2]] = (float(words[4]), float(words[6]))
    if len(figures) != 4:
        sys.exit(f"lib-compare: {path} gives {len(figures)} scenes, not 4")
    return figures


def main():
    kit, platform = read(sys.argv[1]), read(sys.argv[2])
    print(f"{'scene':12s} {'setup kit':>10s} {'platform':>10s} {'diff':>8s} {'hold kit':>10s} {'platform':>10s} {'diff':>8s}")
    for scene in ("slow", "fast", "slow_shift", "fast_shift"):
        (setup_kit, hold_kit), (setup_platform, hold_platform) = kit[scene], platform[scene]
        print(f"{scene:12s} {setup_kit:10.3f} {setup_platform:10.3f} {setup_kit - setup_platform:+8.3f} "
              f"{hold_kit:10.3f} {hold_platform:10.3f} {hold_kit - hold_platform:+8.3f}")


if __name__ == "__main__":
    main()
