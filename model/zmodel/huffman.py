from .bits import BackwardBits
from .fse import TableError, build_table, read_description

MAX_BITS = 11
WEIGHT_MAX_LOG = 6


class HuffmanTable:
    def __init__(self, weights):
        total = sum(1 << (weight - 1) for weight in weights if weight)
        if total == 0:
            raise TableError("no weights")
        max_bits = total.bit_length()
        if max_bits > MAX_BITS:
            raise TableError("code length %d over %d" % (max_bits, MAX_BITS))
        rest = (1 << max_bits) - total
        if rest & (rest - 1):
            raise TableError("weights leave no power of two")
        if len(weights) > 255:
            raise TableError("more than 255 weights")
        weights = list(weights) + [rest.bit_length()]

        self.max_bits = max_bits
        self.weights = weights + [0] * (256 - len(weights))
        count = [0] * (MAX_BITS + 2)
        for weight in weights:
            count[weight] += 1

        # canonical code, weight 1 at the bottom of the code space
        self.start = [0] * (MAX_BITS + 2)
        self.rank = [0] * (MAX_BITS + 2)
        code = 0
        rank = 0
        for weight in range(1, MAX_BITS + 2):
            self.start[weight] = code
            self.rank[weight] = rank
            code += count[weight] << (weight - 1)
            rank += count[weight]
        self.symbols = [symbol for weight in range(1, MAX_BITS + 1)
                        for symbol, value in enumerate(weights) if value == weight]

        self.lookup = [None] * (1 << max_bits)
        position = 0
        for symbol in self.symbols:
            weight = weights[symbol]
            entry = (symbol, max_bits + 1 - weight)
            span = 1 << (weight - 1)
            self.lookup[position:position + span] = [entry] * span
            position += span

    def decode_stream(self, data, count):
        """Return (symbols, error)."""
        reader = BackwardBits(data)
        bits = reader.bits + "0" * (self.max_bits * (count + 1))
        lookup = self.lookup
        width = self.max_bits
        position = 0
        output = bytearray(count)
        for index in range(count):
            symbol, length = lookup[int(bits[position:position + width], 2)]
            output[index] = symbol
            position += length
        reader.position = position
        return bytes(output), not reader.exact()


def read_tree(data, start, end):
    """Return (table, bytes used) for a Huffman tree description."""
    if start >= end:
        raise TableError("tree description past its end")
    header = data[start]

    if header >= 128:
        number = header - 127
        size = (number + 1) // 2
        if start + 1 + size > end:
            raise TableError("direct weights past their end")
        weights = []
        for index in range(number):
            byte = data[start + 1 + index // 2]
            weights.append(byte >> 4 if index % 2 == 0 else byte & 15)
        return HuffmanTable(weights), 1 + size

    size = header
    if size == 0 or start + 1 + size > end:
        raise TableError("compressed weights past their end")
    counts, log, used = read_description(data, start + 1, start + 1 + size, WEIGHT_MAX_LOG,
                                         MAX_BITS)
    table = build_table(counts, log)
    reader = BackwardBits(data[start + 1 + used:start + 1 + size])
    if reader.bad:
        raise TableError("weight bitstream ends in a zero byte")

    # two interleaved states share the table
    symbols, bits, bases = table.symbols, table.bits, table.bases
    states = [reader.read(log), reader.read(log)]
    weights = []
    which = 0
    while True:
        state = states[which]
        weights.append(symbols[state])
        states[which] = bases[state] + reader.read(bits[state])
        if reader.overflow():
            weights.append(symbols[states[1 - which]])
            break
        which = 1 - which
        if len(weights) > 255:
            raise TableError("more than 255 weights")
    return HuffmanTable(weights), 1 + size
