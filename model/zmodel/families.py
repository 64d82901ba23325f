from dataclasses import dataclass

from .encoder import HuffmanTable, Table, normalize, resolve_offset
from .generator import MAX_CONTENT, Composer

SIZES = (4096, MAX_CONTENT)


def values_of(code, produced, repeats):
    """Offset values of an OF code that reach inside the content produced so far (LL = 0)."""
    if code <= 1:
        return [v for v in range(1 << code, 2 << code)
                if 1 <= resolve_offset(v, 0, repeats)[0] <= produced]
    return range(1 << code, min((2 << code) - 1, produced + 3) + 1)


def uniform_codes(codes):
    def draw(composer):
        open_codes = [c for c in codes
                      if values_of(c, len(composer.content), composer.repeats)]
        code = composer.rng.choice(open_codes)
        return composer.rng.choice(values_of(code, len(composer.content), composer.repeats))
    return draw


def worst_case_codes(dominant, others, share):
    # hold the share of sequences on the wide states while the far codes are still closed
    def draw(composer):
        produced = len(composer.content)
        open_codes = [c for c in others if values_of(c, produced, composer.repeats)]
        code = composer.rng.choice(open_codes) if composer.rng.random() < share else dominant
        return composer.rng.choice(values_of(code, produced, composer.repeats))
    return draw


def uniform_history(composer):
    return composer.rng.randint(1, len(composer.content)) + 3


def offsets_5_to_60(composer):
    return composer.rng.randint(5, 60) + 3


def equal_counts(codes, log):
    return normalize({code: 1 for code in codes}, log)


@dataclass
class Family:
    name: str
    of: Table
    draw: object
    lengths: str = "rle"
    seed: int = 16


WORST_OTHERS = [0, 1, 2] + list(range(4, 15))
WORST_COUNTS = [8] * 15
WORST_COUNTS[3] = 144

MATCH_FAMILIES = [
    Family("of_codes_8_11", Table("fse", equal_counts(range(8, 12), 5), 5),
           uniform_codes(range(8, 12)), seed=256),
    Family("of_codes_4_7", Table("fse", equal_counts(range(4, 8), 5), 5),
           uniform_codes(range(4, 8))),
    Family("of_eight_codes", Table("fse", equal_counts(range(4, 12), 5), 5),
           uniform_codes(range(4, 12))),
    Family("of_fifteen_codes", Table("fse", equal_counts(range(15), 8), 8),
           uniform_codes(range(15))),
    Family("of_uniform_history", Table("fse", log=8), uniform_history),
    Family("of_worst_case", Table("fse", WORST_COUNTS, 8),
           worst_case_codes(3, WORST_OTHERS, 112 / 256)),
    Family("of_predefined", Table("predefined"), offsets_5_to_60, seed=64),
    # predefined LL and ML states read 10 bits a sequence, so short offsets keep 16 KB of
    # content inside a 12 KB frame
    Family("lengths_predefined", Table("fse", equal_counts(range(3, 7), 5), 5),
           uniform_codes(range(3, 7)), lengths="predefined"),
]


def match_case(family, size):
    name = f"{family.name}_{size // 1024}k"
    composer = Composer(name)
    composer.raw(composer.noise(family.seed + (size - family.seed) % 3))
    while len(composer.content) < size:
        composer.sequence(b"", 3, family.draw(composer))
    lengths = Table(family.lengths)
    composer.compressed(ll=lengths, of=family.of, ml=lengths)
    return composer.frame(name)


def literal_case(size):
    # sixteen symbols of equal weight give codes of exactly 4 bits
    name = f"literals_4bit_{size // 1024}k"
    composer = Composer(name)
    symbols = list(range(0x40, 0x50))
    weights = [0] * 256
    for symbol in symbols:
        weights[symbol] = 1
    data = bytes(composer.rng.choice(symbols) for _ in range(size))
    composer.compressed(data, mode="compressed", streams=4, table=HuffmanTable(weights))
    return composer.frame(name)


def rate_cases():
    cases = []
    for family in MATCH_FAMILIES:
        cases += [match_case(family, size) for size in SIZES]
    cases += [literal_case(size) for size in SIZES]
    for tag, case in enumerate(cases):
        case.tag = tag
    return cases


def rate_figures(case):
    """Sequences, bitstream bits per sequence and the share of sequences whose LL and ML
    states read no bits and whose OF state reads at most four."""
    widths = case.widths
    bits = sum(r.end - r.start for r in case.regions if r.kind == "sequence_bitstream") * 8
    if not widths:
        return 0, 0.0, 0.0
    narrow = sum(1 for ll, ml, of in widths if ll == 0 and ml == 0 and of <= 4)
    return len(widths), bits / len(widths), narrow / len(widths)
