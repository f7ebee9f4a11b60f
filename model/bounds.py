# ============================================================================
# bounds.py    metric spread bounds by exhaustive path exchange
# ============================================================================

import os
import subprocess
import sys

from model import block, trellis
from model.trellis import FORMATS, RUN_MAX

# The difference of two metrics is at most B times the number of bits in
# which the best path to the first state must be changed to reach the
# second, and exactly that when every branch metric is +B on the path's
# ones and -B on its zeros. model/exchange.c finds the largest such number
# over every input with groups free per step and codeword ends at least 16
# steps apart, which includes every legal configuration.

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "model")
PROGRAM = os.path.join(BUILD, "exchange")
SOURCE = os.path.join(ROOT, "model", "exchange.c")

END_GAP = 15
NODE_MILLIONS = 40

# legal configuration of the forward counterexample
COUNTER_LENGTH = 17
COUNTER_PATTERN = 0x0001

QUANTITIES = (
    ("forward", "tree", "forward pair compared in a column tree", "half"),
    ("forward", "columns", "forward column maxima, any two", "half"),
    ("forward", "spread", "forward valid spread", "full"),
    ("backward", "pair", "backward pair compared in one update", "half"),
    ("backward", "tree", "backward pair compared in a column tree", "half"),
    ("backward", "columns", "backward column maxima, any two", "half"),
    ("backward", "spread", "backward valid spread", "full"),
)


# ----------------------------------------------------------------------------
# Search program
# ----------------------------------------------------------------------------

def build():
    os.makedirs(BUILD, exist_ok=True)
    if os.path.exists(PROGRAM) and os.path.getmtime(PROGRAM) >= os.path.getmtime(SOURCE):
        return
    subprocess.run(["gcc", "-O2", "-Wall", "-o", PROGRAM, SOURCE], check=True)


def run(*arguments):
    result = subprocess.run([PROGRAM, *map(str, arguments)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"exchange {' '.join(map(str, arguments))} failed with "
                           f"{result.returncode}: {result.stderr.strip()[-400:]}")
    return parse(result.stdout)


def parse(text):
    report = {"values": {}, "witnesses": {}, "lines": text.splitlines()}
    for line in report["lines"]:
        words = line.split()
        if not words:
            continue
        if words[0] == "direction":
            report["nodes"] = int(words[words.index("nodes") + 1])
        elif words[0] in ("spread", "columns", "tree", "pair"):
            report["values"][words[0]] = int(words[1])
        elif "witness" in words:
            words = words[words.index("witness"):]
            moves = words[words.index("moves") + 1:words.index("target")]
            report["witnesses"][words[1]] = {
                "value": int(words[2]),
                "origin": words[4],
                "moves": [(int(move[0]), int(move[1]), int(move[2])) for move in moves],
            }
    return report


# ----------------------------------------------------------------------------
# Exact measures
# ----------------------------------------------------------------------------

def unbounded(width):
    """Format of the width's branch metrics whose compares never wrap."""
    fmt = trellis.Format(width)
    fmt.modulus = 1 << 40
    fmt.modmask = fmt.modulus - 1
    fmt.half = 1 << 39
    return fmt


def larger(a, b, worst):
    if a is None:
        return b
    if b is None:
        return a
    worst[0] = max(worst[0], abs(a - b))
    return max(a, b)


def measure(exact):
    """Largest tree pair, column maxima difference and valid spread."""
    worst = [0]
    maxima = []
    for q in range(4):
        leaf = [exact[4 * r + q] for r in range(RUN_MAX + 1)]
        low = larger(larger(leaf[0], leaf[1], worst), larger(leaf[2], leaf[3], worst), worst)
        high = larger(larger(leaf[4], leaf[5], worst), larger(leaf[6], leaf[7], worst), worst)
        maxima.append(larger(low, high, worst))
    valid_maxima = [value for value in maxima if value is not None]
    valid = [value for value in exact if value is not None]
    return {"tree": worst[0],
            "columns": max(valid_maxima) - min(valid_maxima),
            "spread": max(valid) - min(valid)}


def backward_pair(exact, branch_max):
    worst = 0
    for group in (1, 2):
        for bm in (-branch_max, branch_max):
            for p in range(4):
                reset = exact[p ^ group]
                for r in range(RUN_MAX):
                    stay = exact[4 * (r + 1) + p]
                    if reset is not None and stay is not None:
                        worst = max(worst, abs(stay - reset - bm))
    return worst


def replay_forward(width, moves):
    fmt = unbounded(width)
    vector = trellis.start_forward(fmt)
    for bit, group, end in moves:
        bm = fmt.branch_max if bit else -fmt.branch_max
        vector = trellis.forward_step(fmt, vector, bm, group, end)
    return measure(vector[0])


def replay_backward(width, witness):
    fmt = unbounded(width)
    vector = trellis.start_backward(fmt)
    if witness["origin"] == "boundary":
        vector = trellis.end_mask(vector)
    for bit, group, end in witness["moves"]:
        bm = fmt.branch_max if bit else -fmt.branch_max
        vector = trellis.backward_step(fmt, vector, bm, group, end)
    found = measure(vector[0])
    found["pair"] = backward_pair(vector[0], fmt.branch_max)
    return found


# ----------------------------------------------------------------------------
# Legal configurations
# ----------------------------------------------------------------------------

def realise_backward(witness, last=127):
    """A codeword length and pattern that put the backward witness on steps
    last, last - 1, ... of a track, or None."""
    for length in range(16, 256):
        pattern = {}
        for index, (_, group, end) in enumerate(witness["moves"]):
            step = last - index
            position = step % length
            forced = index == 0 and witness["origin"] == "boundary"
            if not forced and end != (position == length - 1):
                break
            bit = 1 if group == trellis.GROUP_10 else 0
            if pattern.setdefault(position % 16, bit) != bit:
                break
        else:
            return length, sum(bit << position for position, bit in pattern.items())
    return None


def counterexample(fmt):
    """Decode the forward counterexample and return the model's error."""
    moves = COUNTER["moves"]
    llrs = [trellis.LLR_MAX if bit else -trellis.LLR_MAX for bit, _, _ in moves]
    llrs += [0] * (block.WINDOW - len(llrs))
    try:
        block.decode_track(fmt, llrs, True, COUNTER_LENGTH, COUNTER_PATTERN, 1)
    except trellis.ModuloError as error:
        return str(error)
    return None


COUNTER = {}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    build()
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    forward = run("forward", END_GAP, NODE_MILLIONS)
    backward = run("backward", END_GAP, NODE_MILLIONS)
    legal = run("legal", COUNTER_LENGTH, COUNTER_PATTERN, COUNTER_PATTERN, 1)
    COUNTER.update(legal["witnesses"]["tree"])
    searches = {"forward": forward, "backward": backward}

    # lower bounds from witnesses replayed in the model
    found = {}
    legality = {}
    for name in ("tree", "columns", "spread"):
        witness = legal["witnesses"][name]
        for width in (8, 7):
            value = replay_forward(width, witness["moves"])[name]
            found[("forward", name, width)] = value
        legality[("forward", name)] = f"L {COUNTER_LENGTH} pattern 0x{COUNTER_PATTERN:04x}"
    for name in ("pair", "tree", "columns", "spread"):
        witness = backward["witnesses"][name]
        for width in (8, 7):
            found[("backward", name, width)] = replay_backward(width, witness)[name]
        config = realise_backward(witness)
        legality[("backward", name)] = ("groups free" if config is None
                                        else f"L {config[0]} pattern 0x{config[1]:04x}")

    say(f"Path exchange search, groups free, codeword ends at least {END_GAP + 1} steps apart.")
    say(f"Forward {forward['nodes']} and backward {backward['nodes']} search states, "
        f"every one explored.")
    say()
    say(f"{'Quantity':<42}{'Proven':>8}{'Found':>7}  {'8-bit':<14}{'7-bit':<14}Witness")
    failures = []
    for direction, name, label, kind in QUANTITIES:
        exchange = searches[direction]["values"][name]
        columns = []
        for width in (8, 7):
            fmt = FORMATS[width]
            limit = fmt.half if kind == "half" else fmt.modulus
            bound = exchange * fmt.branch_max
            if found[(direction, name, width)] != bound:
                failures.append(f"{label} at {width} bits: witness gives "
                                f"{found[(direction, name, width)]}, search {bound}")
            verdict = "safe" if bound < limit else "FAILS"
            columns.append(f"{bound:>3}/{limit:<4}{verdict:<6}")
        low = found[(direction, name, 8)] // FORMATS[8].branch_max
        say(f"{label:<42}{exchange:>7}B{low:>6}B  {columns[0]:<14}{columns[1]:<14}"
            f"{legality[(direction, name)]}")
    say()

    # The halved branch metrics of the first plan must still fail on the
    # counterexample, and the chosen formats must pass it.
    for width in (8, 7):
        halved = trellis.Format(width, divisor=1 << (9 - width))
        error = counterexample(halved)
        if error is None:
            failures.append(f"counterexample passes at {width} bits with divisor {halved.divisor}")
        else:
            say(f"{width}-bit counterexample, divisor {halved.divisor}: {error}")
        error = counterexample(FORMATS[width])
        if error is not None:
            failures.append(f"counterexample fails at {width} bits with divisor "
                            f"{FORMATS[width].divisor}: {error}")
        else:
            say(f"{width}-bit counterexample, divisor {FORMATS[width].divisor}: no compare error")
    bits = "".join(str(bit) for bit, _, _ in COUNTER["moves"])
    say(f"Counterexample LLRs, +31 for 1 and -31 for 0 from step 0: {bits}")
    say()

    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "bounds.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"bounds: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
