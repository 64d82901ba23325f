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


def worst_order(pairable, unpairable, run, period):
    # runs of unpairable sequences, each followed by an even run of pairable ones, so no
    # unpairable sequence is ever the second of a pair
    def draw(composer):
        produced = len(composer.content)
        place = len(composer.pending) % period
        codes = unpairable if place < run else pairable
        code = composer.rng.choice([c for c in codes if values_of(c, produced, composer.repeats)])
        return composer.rng.choice(values_of(code, produced, composer.repeats))
    return draw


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

# Fourteen codes of count 4 read 6 state bits on every state at log 8, and code 3 with the rest
# reads at most one, so a sequence pairs exactly when its code is 3.
ORDER_COUNTS = [4] * 15
ORDER_COUNTS[3] = 256 - 4 * 14
ORDER_RUN = 14
ORDER_PERIOD = 64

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
    Family("of_log6_codes_3_5", Table("fse", equal_counts(range(3, 6), 6), 6),
           offsets_5_to_60, seed=64),
    Family("of_log7_codes_3_5", Table("fse", equal_counts(range(3, 6), 7), 7),
           offsets_5_to_60, seed=64),
    Family("of_log8_codes_3_5", Table("fse", equal_counts(range(3, 6), 8), 8),
           offsets_5_to_60, seed=64),
    Family("of_worst_order", Table("fse", ORDER_COUNTS, 8),
           worst_order([3], WORST_OTHERS, ORDER_RUN, ORDER_PERIOD)),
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


@dataclass
class LiteralFamily:
    name: str
    lengths: dict


def flat(bits, first=0x40):
    return {first + index: bits for index in range(1 << bits)}


def long_codes():
    # two codes of each length from 2 to 10 and four of 11 bits, a complete code
    lengths = [length for length in range(2, 11) for _ in range(2)] + [11] * 4
    return {0x30 + index: length for index, length in enumerate(lengths)}


LITERAL_FAMILIES = [
    LiteralFamily("literals_3bit", flat(3)),
    LiteralFamily("literals_4bit", flat(4)),
    LiteralFamily("literals_4_5bit", {**{0x40 + i: 4 for i in range(8)},
                                      **{0x60 + i: 5 for i in range(16)}}),
    LiteralFamily("literals_11bit", long_codes()),
]


def literal_case(family, size):
    # literals are drawn with the probability their code length stands for, as from a Huffman
    # table built on the data
    name = f"{family.name}_{size // 1024}k"
    composer = Composer(name)
    longest = max(family.lengths.values())
    weights = [0] * 256
    for symbol, length in family.lengths.items():
        weights[symbol] = longest + 1 - length
    symbols = sorted(family.lengths)
    chances = [2.0 ** -family.lengths[symbol] for symbol in symbols]
    data = bytes(composer.rng.choices(symbols, chances, k=size))
    composer.compressed(data, mode="compressed", streams=4, table=HuffmanTable(weights))
    return composer.frame(name)


TABLE_BLOCK_COUNT = 8
TABLE_BLOCKS = (0, 5, 6, 7)
TABLE_TAIL = 512
LONGEST_SEQUENCE = 64 + 203


def every_byte(composer, size):
    tail = bytearray(range(256)) + composer.noise(size - 256)
    composer.rng.shuffle(tail)
    return bytes(tail)


def table_blocks_case(prefix="table_blocks", building_blocks=TABLE_BLOCKS, offset_log=8):
    # Minimum matches with RLE length tables, as the controller codes them. Each table-building
    # block also writes an offset table with every code up to 28 and a 256-symbol Huffman table
    # for a tail of literals.
    name = f"{prefix}_{MAX_CONTENT // 1024}k"
    composer = Composer(name)
    tails = TABLE_TAIL * len(TABLE_BLOCKS)
    composer.raw(composer.noise(64 + (MAX_CONTENT - 64 - tails) % 3))
    block_size = MAX_CONTENT // TABLE_BLOCK_COUNT
    for block in range(TABLE_BLOCK_COUNT):
        building = block in building_blocks
        end = block_size * (block + 1) - (TABLE_TAIL if building else 0)
        while len(composer.content) < end:
            composer.sequence(b"", 3, offsets_5_to_60(composer))
        if building:
            composer.compressed(every_byte(composer, TABLE_TAIL), mode="compressed", streams=4,
                                tree="fse", ll=Table("rle"), ml=Table("rle"),
                                of=Table("fse", log=offset_log, cover=29))
        else:
            composer.compressed(ll=Table("repeat"), ml=Table("repeat"), of=Table("repeat"))
    return composer.frame(name)


def table_blocks_long_case():
    # Each table-building block writes literal and match length tables of log 9 with every
    # code, an offset table of log 8 with every code up to 28 and a 256-symbol Huffman table,
    # about the most work the header stage does for a block. The other blocks repeat them.
    name = f"table_blocks_long_{MAX_CONTENT // 1024}k"
    composer = Composer(name)
    composer.raw(composer.noise(64))
    block_size = MAX_CONTENT // TABLE_BLOCK_COUNT
    for block in range(TABLE_BLOCK_COUNT):
        building = block in TABLE_BLOCKS
        end = block_size * (block + 1)
        while len(composer.content) + len(composer.literals) < end - TABLE_TAIL - LONGEST_SEQUENCE:
            composer.random_matches(1, literals=4, longest=12, repeat=0.1)
        tail_size = end - len(composer.content)
        if building:
            composer.compressed(every_byte(composer, tail_size), mode="compressed", streams=4,
                                tree="fse", ll=Table("fse", log=9, cover=36),
                                ml=Table("fse", log=9, cover=53), of=Table("fse", log=8, cover=29))
        else:
            composer.compressed(composer.text(tail_size), mode="treeless", streams=4,
                                ll=Table("repeat"), ml=Table("repeat"), of=Table("repeat"))
    return composer.frame(name)


def lengths_log9_case(lengths=(3, 4), offsets=offsets_5_to_60, ml=None, of=None):
    # Matches of 3 and 4 bytes need a match length table of two codes, which the controller may
    # code in FSE mode at log 9. Such a table is read from block RAM rows.
    name = f"lengths_log9_{MAX_CONTENT // 1024}k"
    composer = Composer(name)
    composer.raw(composer.noise(64))
    while MAX_CONTENT - len(composer.content) > 8:
        composer.sequence(b"", composer.rng.choice(lengths), offsets(composer))
    if MAX_CONTENT - len(composer.content) > 6:
        composer.sequence(b"", 3, offsets(composer))
    composer.sequence(b"", MAX_CONTENT - len(composer.content), offsets(composer))
    composer.compressed(ll=Table("rle"), ml=ml or Table("fse", log=9), of=of or Table("predefined"))
    return composer.frame(name)


# Corners of lengths_log9_16k. In the even table no state of a match length code reads zero
# bits, so no sequence takes the decoder's two-step path. The wide corner reads the most bits a
# sequence that a 12 KB frame holds: 5 extra and 5 state bits of offset code 5 and 7 state bits
# of a length code at count 4. The counted corner takes the table that the encoder normalizes
# from the counts, in which nearly every state of code 0 reads no bits. The offset table corner
# describes its log-5 offset table in FSE mode, which adds to the header stage's work.
EVEN_LENGTHS = Table("fse", [255, 255, 1, 1], 9)

LENGTHS_LOG9_CORNERS = {
    "short": dict(lengths=(3,), ml=EVEN_LENGTHS),
    "long": dict(lengths=(4,), ml=EVEN_LENGTHS),
    "narrow": dict(lengths=(3,), offsets=lambda composer: composer.rng.randint(5, 12) + 3,
                   ml=EVEN_LENGTHS),
    "wide": dict(lengths=(3,), offsets=lambda composer: composer.rng.randint(29, 60) + 3,
                 ml=Table("fse", [4, 4, 1, 503], 9)),
    "counted": dict(lengths=(3,)),
    "offset_table": dict(lengths=(3,), ml=EVEN_LENGTHS, of=Table("fse", log=5)),
}


def literal_matches_case():
    # 32-bit values that differ only in their low byte, each coded as one literal and a 3-byte
    # match at repeat offset 4. The first block sets that repeat offset, so the second can code
    # every offset, length and table in RLE mode.
    name = f"literal_matches_{MAX_CONTENT // 1024}k"
    composer = Composer(name)
    low = composer.rng.randrange(256)
    first = bytes([low]) + composer.noise(3)
    composer.match(first + bytes([low]), 3, 4)
    composer.compressed(ll=Table("rle"), of=Table("rle"), ml=Table("rle"))

    while len(composer.content) < MAX_CONTENT:
        low = (low + composer.rng.randint(-3, 3)) % 256
        composer.match(bytes([low]), 3, 4)
    composer.compressed(mode="compressed", streams=4, tree="fse", ll=Table("rle"),
                        of=Table("rle"), ml=Table("rle"))
    return composer.frame(name)


def rate_cases():
    cases = []
    for family in MATCH_FAMILIES:
        cases += [match_case(family, size) for size in SIZES]
    for family in LITERAL_FAMILIES:
        cases += [literal_case(family, size) for size in SIZES]
    cases += [table_blocks_case(), table_blocks_long_case(), lengths_log9_case(),
              literal_matches_case()]
    # the first four blocks build tables, with offset tables that decode at one sequence a cycle
    cases.append(table_blocks_case("front_tables", (0, 1, 2, 3), 6))
    for tag, case in enumerate(cases):
        case.tag = tag
    return cases


PAIR_OF_BITS = 5


def pairable(widths):
    ll, ml, of = widths
    return ll == 0 and ml == 0 and of <= PAIR_OF_BITS


def rate_figures(case):
    """Sequences, bitstream bits per sequence and the share of pairable sequences, or for a
    literal-only case 0, Huffman stream bits per literal and 0."""
    widths = case.widths
    if not widths:
        bits = sum(r.end - r.start for r in case.regions if r.kind == "huffman_stream") * 8
        return 0, bits / len(case.content), 0.0
    bits = sum(r.end - r.start for r in case.regions if r.kind == "sequence_bitstream") * 8
    return len(widths), bits / len(widths), sum(map(pairable, widths)) / len(widths)
