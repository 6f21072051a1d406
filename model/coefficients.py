import math

PHASES = 4
Q = 11
UNITY = 1 << Q
COEF_MIN = -(1 << 11)
COEF_MAX = (1 << 11) - 1


def prototype(taps):
    length = PHASES * taps
    centre = (length - 1) / 2
    values = []
    for j in range(length):
        x = (j - centre) / PHASES
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * j / (length - 1))
        values.append(sinc * window)
    return values


def round_to_sum(values, total):
    # largest remainder rounding
    floors = [math.floor(v) for v in values]
    short = total - sum(floors)
    order = sorted(range(len(values)), key=lambda k: (floors[k] - values[k], k))
    for k in order[:short]:
        floors[k] += 1
    return floors


def recommended(taps):
    """h[p][k] for phase p and tap k, signed Q11, every phase summing to 2048."""
    if not 3 <= taps <= 6:
        raise ValueError(f"TAPS must be 3 to 6, not {taps}")
    proto = prototype(taps)
    phases = []
    for p in range(PHASES):
        branch = [proto[PHASES * k + p] for k in range(taps)]
        scale = UNITY / sum(branch)
        coefs = round_to_sum([v * scale for v in branch], UNITY)
        if min(coefs) < COEF_MIN or max(coefs) > COEF_MAX:
            raise ValueError(f"phase {p} does not fit 12 bits: {coefs}")
        phases.append(coefs)
    return phases


if __name__ == "__main__":
    import sys
    for taps in range(3, 7) if len(sys.argv) < 2 else [int(sys.argv[1])]:
        print(f"TAPS = {taps}")
        for p, coefs in enumerate(recommended(taps)):
            print(f"  h[{p}] = {coefs}")
