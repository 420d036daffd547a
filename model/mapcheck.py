"""Memory-map and schedule checks by enumeration.

Run as python3 -m model.mapcheck. With --break NAME the map or schedule is
deliberately broken so that check NAME must fail; the command then exits
non-zero like any other failure.
"""

import argparse
import collections
import itertools
import sys

from .code import BEATS, CODEWORDS, SHIFTS, WORDS

STEPS = WORDS
LOOP_LIMIT = 40
REVISIT_CODEWORDS = 5


class Schedule:
    """Word map and step schedule of one engine."""

    def __init__(self):
        self.shifts = list(SHIFTS)
        self.fill_lag = 1
        self.decode_offset = 1
        self.decode_delay = 1
        self.drain_age = 3
        self.second_read = 25
        self.write_back = 30
        self.copy_old_half = False

    def old_word(self, codeword, beat):
        if self.copy_old_half and codeword == 1:
            codeword = 0
        return ((codeword - self.shifts[beat]) % CODEWORDS) * BEATS + beat

    @staticmethod
    def location(block, word):
        codeword, beat = divmod(word, BEATS)
        slot = block % 3
        return 4 * slot + beat % 4, codeword + CODEWORDS * (beat // 4)

    def first_read(self, block, codeword, beat):
        return STEPS * (block + self.decode_delay) + BEATS * codeword + beat + self.decode_offset

    def decoded_at(self, step):
        """Codeword beat (block, codeword, beat) whose first-pass read is at this step."""
        block, offset = divmod(step - self.decode_offset - STEPS * self.decode_delay, STEPS)
        codeword, beat = divmod(offset, BEATS)
        return block, codeword, beat


BREAKS = {
    "coverage": ("codeword 1 takes the old half of codeword 0",
                 lambda s: setattr(s, "copy_old_half", True)),
    "sharing": ("shifts 5, 5, 9, 14, 20, 27, 37, 39",
                lambda s: setattr(s, "shifts", [5, 5, 9, 14, 20, 27, 37, 39])),
    "golomb": ("shifts 5, 6, 9, 14, 20, 27, 37, 38",
               lambda s: setattr(s, "shifts", [5, 6, 9, 14, 20, 27, 37, 38])),
    "revisit": ("shifts 4, 5, 8, 13, 19, 26, 36, 38",
                lambda s: setattr(s, "shifts", [4, 5, 8, 13, 19, 26, 36, 38])),
    "banks": ("L2 = 24", lambda s: setattr(s, "second_read", 24)),
    "fill": ("decode in the input period with offset 0",
             lambda s: (setattr(s, "decode_delay", 0), setattr(s, "decode_offset", 0))),
    "drain": ("drain block n-1 instead of n-2",
              lambda s: setattr(s, "drain_age", 2)),
    "loop": ("L3 = 34", lambda s: setattr(s, "write_back", 34)),
    "overwrite": ("drain block n-3 instead of n-2",
                  lambda s: setattr(s, "drain_age", 4)),
}


# Static map checks
def check_coverage(schedule):
    members = collections.Counter()
    for codeword in range(CODEWORDS):
        for beat in range(BEATS):
            members[BEATS * codeword + beat] += 1
            members[schedule.old_word(codeword, beat)] += 1
    bad = [word for word in range(WORDS) if members[word] != 2]
    if bad:
        word = bad[0]
        return [f"{len(bad)} words are not in exactly two codewords "
                f"(word {word} is in {members[word]})"]
    return []


def check_sharing(schedule):
    shared = collections.Counter()
    for codeword in range(CODEWORDS):
        for beat in range(BEATS):
            owner = schedule.old_word(codeword, beat) // BEATS
            shared[owner, codeword] += 1
    bad = [(pair, count) for pair, count in shared.items() if count > 1]
    if bad:
        (owner, codeword), count = bad[0]
        return [f"{len(bad)} codeword pairs share more than one word (codeword {owner} "
                f"of block n and codeword {codeword} of block n+1 share {count})"]
    return []


def check_golomb(schedule):
    seen = {}
    errors = []
    for a, b in itertools.permutations(range(BEATS), 2):
        difference = (schedule.shifts[a] - schedule.shifts[b]) % CODEWORDS
        if difference in seen:
            errors.append(f"shift difference {difference} occurs for beats {seen[difference]} "
                          f"and {(a, b)}")
        seen.setdefault(difference, (a, b))
    return errors[:1] + ([f"{len(errors)} repeated differences in all"] if errors else [])


# Schedule enumeration
def enumerate_accesses(schedule, periods):
    """Every bank access in steps 0 .. periods*1024-1 as (step, kind, block, word, codeword)."""
    accesses = []
    end = periods * STEPS
    for step in range(end):
        period, t = divmod(step, STEPS)
        accesses.append((step, "drain", period - schedule.drain_age, t, None))
        filled = step - schedule.fill_lag
        if filled >= 0:
            accesses.append((step, "fill", filled // STEPS, filled % STEPS, None))
        for kind, lag in (("read", 0), ("reread", schedule.second_read),
                          ("writeback", schedule.write_back)):
            block, codeword, beat = schedule.decoded_at(step - lag)
            name = (block, codeword)
            accesses.append((step, kind, block, BEATS * codeword + beat, name))
            accesses.append((step, kind, block - 1, schedule.old_word(codeword, beat), name))
    return accesses


def check_banks(schedule, accesses):
    use = collections.defaultdict(list)
    for step, kind, block, word, _ in accesses:
        bank, _ = schedule.location(block, word)
        use[step, bank].append(kind)
    bad = sorted((key, kinds) for key, kinds in use.items() if len(kinds) > 1)
    if bad:
        (step, bank), kinds = bad[0]
        return [f"{len(bad)} bank-steps with two accesses (step {step}, bank {bank}: "
                f"{', '.join(kinds)})"]
    return []


def check_fill(schedule, accesses):
    filled = {(block, word): step for step, kind, block, word, _ in accesses if kind == "fill"}
    bad = [(step, kind, block, word) for step, kind, block, word, _ in accesses
           if kind in ("read", "reread", "writeback") and block >= 0
           and filled.get((block, word), step) >= step]
    if bad:
        step, kind, block, word = bad[0]
        return [f"{len(bad)} decoder accesses before the fill (step {step}: {kind} of "
                f"block {block} word {word})"]
    return []


def check_drain(schedule, accesses):
    drained = {(block, word): step for step, kind, block, word, _ in accesses if kind == "drain"}
    bad = [(step, block, word) for step, kind, block, word, _ in accesses
           if kind == "writeback" and (block, word) in drained
           and drained[block, word] <= step]
    if bad:
        step, block, word = bad[0]
        return [f"{len(bad)} write-backs at or after the drain (step {step}: block {block} "
                f"word {word}, drained at step {drained[block, word]})"]
    return []


def check_overwrite(schedule, accesses):
    # The owner of a location is the block most recently filled into it.
    owner = {}
    errors = []
    by_step = collections.defaultdict(list)
    for access in accesses:
        by_step[access[0]].append(access)
    for step in sorted(by_step):
        fills = []
        for _, kind, block, word, _ in by_step[step]:
            location = schedule.location(block, word)
            if kind == "fill":
                fills.append((location, block))
            elif location in owner and owner[location] != block:
                errors.append(f"step {step}: {kind} of block {block} word {word} finds "
                              f"block {owner[location]} in bank {location[0]} row {location[1]}")
        for location, block in fills:
            owner[location] = block
    drained = {(block, word) for _, kind, block, word, _ in accesses if kind == "drain"}
    lost = [(step, block, word) for step, kind, block, word, _ in accesses
            if kind == "fill" and block >= 3 and (block - 3, word) not in drained]
    for step, block, word in lost[:1]:
        errors.append(f"step {step}: fill of block {block} word {word} overwrites block "
                      f"{block - 3} before it is drained")
    if errors:
        return [f"{len(errors)} accesses find the wrong block", errors[0]]
    return []


def check_revisit(schedule, accesses):
    reads = collections.defaultdict(list)
    writes = collections.defaultdict(dict)
    for step, kind, block, word, name in accesses:
        if kind == "read":
            reads[block, word].append((step, name))
        elif kind == "writeback":
            writes[block, word][name] = step
    shortest = None
    errors = []
    for key, visits in reads.items():
        visits.sort()
        for (first, name), (second, _) in zip(visits, visits[1:]):
            if shortest is None or second - first < shortest[0]:
                shortest = (second - first, key)
            written = writes[key].get(name)
            if written is None or written >= second:
                errors.append(f"block {key[0]} word {key[1]} is read again at step {second} "
                              f"before the write-back of its earlier codeword")
    if shortest and shortest[0] < REVISIT_CODEWORDS * BEATS:
        errors.insert(0, f"word {shortest[1][1]} of block {shortest[1][0]} is revisited "
                         f"after {shortest[0]} steps, less than {REVISIT_CODEWORDS} codewords")
    return errors[:2]


def check_loop(schedule, accesses):
    span = collections.defaultdict(lambda: [None, None])
    for step, kind, block, word, name in accesses:
        if kind == "read" and span[name][0] is None:
            span[name][0] = step
        if kind == "writeback":
            span[name][1] = step
    longest = max(last - first + 1 for first, last in span.values()
                  if first is not None and last is not None)
    if longest > LOOP_LIMIT:
        return [f"a codeword takes {longest} steps from first read to last write-back, "
                f"more than {LOOP_LIMIT}"]
    return []


def run(schedule, periods):
    results = {
        "coverage": check_coverage(schedule),
        "sharing": check_sharing(schedule),
        "golomb": check_golomb(schedule),
    }
    accesses = enumerate_accesses(schedule, periods)
    for name, check in (("banks", check_banks), ("fill", check_fill), ("drain", check_drain),
                        ("overwrite", check_overwrite), ("revisit", check_revisit),
                        ("loop", check_loop)):
        results[name] = check(schedule, accesses)
    return results, len(accesses)


def main():
    parser = argparse.ArgumentParser(description="Memory-map and schedule checks")
    parser.add_argument("--break", dest="broken", choices=sorted(BREAKS),
                        help="break the map so that this check must fail")
    parser.add_argument("--periods", type=int, default=6)
    parser.add_argument("--list", action="store_true", help="print the names of the checks")
    args = parser.parse_args()

    if args.list:
        print("\n".join(sorted(BREAKS)))
        return 0

    schedule = Schedule()
    if args.broken:
        description, apply = BREAKS[args.broken]
        apply(schedule)
        print(f"deliberately broken: {description}")

    results, count = run(schedule, args.periods)
    print(f"{count} bank accesses over {args.periods} block periods")
    failed = 0
    for name, errors in results.items():
        print(f"{'FAIL' if errors else 'PASS'} {name}")
        for error in errors:
            print(f"    {error}")
        failed += bool(errors)

    if args.broken and not results[args.broken]:
        print(f"ERROR: check {args.broken} passed on a map broken for it")
        return 2
    if failed:
        print(f"mapcheck: {failed} check(s) failed")
        return 1
    print("mapcheck: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
