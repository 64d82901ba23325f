from .bits import ForwardBits


class TableError(Exception):
    pass


LITERAL_LENGTH, MATCH_LENGTH, OFFSET = 0, 1, 2
KIND_NAMES = ("ll", "ml", "of")

MAX_LOG = {LITERAL_LENGTH: 9, MATCH_LENGTH: 9, OFFSET: 8}
MAX_SYMBOL = {LITERAL_LENGTH: 35, MATCH_LENGTH: 52, OFFSET: 31}

# predefined distributions, RFC 8878 section 3.1.1.3.2.2
DEFAULT_COUNTS = {
    LITERAL_LENGTH: [4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2,
                     2, 3, 2, 1, 1, 1, 1, 1, -1, -1, -1, -1],
    MATCH_LENGTH: [1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                   1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1,
                   -1, -1, -1, -1, -1],
    OFFSET: [1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
             -1, -1, -1, -1, -1],
}
DEFAULT_LOG = {LITERAL_LENGTH: 6, MATCH_LENGTH: 6, OFFSET: 5}

# code to baseline and extra bits, RFC 8878 section 3.1.1.3.2.1
LL_BASE = list(range(16)) + [16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256, 512, 1024,
                             2048, 4096, 8192, 16384, 32768, 65536]
LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
ML_BASE = [code + 3 for code in range(32)] + [35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99,
                                              131, 259, 515, 1027, 2051, 4099, 8195,
                                              16387, 32771, 65539]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]


class FseTable:
    def __init__(self, log, entries, mode):
        self.log = log
        self.entries = entries
        self.mode = mode
        self.symbols = [entry[0] for entry in entries]
        self.bits = [entry[1] for entry in entries]
        self.bases = [entry[2] for entry in entries]


def read_description(data, start, end, max_log, max_symbol):
    """Return (counts, log, bytes used). Raises TableError on a bad description."""
    reader = ForwardBits(data, start, end)
    log = reader.read(4) + 5
    if log > max_log:
        raise TableError("accuracy log %d over %d" % (log, max_log))

    remaining = (1 << log) + 1
    threshold = 1 << log
    width = log + 1
    counts = []
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            repeat = reader.read(2)
            zeros = repeat
            while repeat == 3:
                repeat = reader.read(2)
                zeros += repeat
            counts.extend([0] * zeros)
            if len(counts) > max_symbol + 1:
                raise TableError("zero run past the last symbol")
            if reader.bytes_used() > reader.available:
                raise TableError("description past its end")

        if len(counts) > max_symbol:
            raise TableError("symbol over %d" % max_symbol)
        largest = 2 * threshold - 1 - remaining
        low = reader.peek(width - 1)
        if low < largest:
            value = low
            reader.skip(width - 1)
        else:
            value = reader.peek(width)
            if value >= threshold:
                value -= largest
            reader.skip(width)
        count = value - 1
        remaining -= abs(count)
        counts.append(count)
        previous_zero = count == 0
        if remaining < 1:
            raise TableError("counts exceed the table")
        while remaining < threshold:
            width -= 1
            threshold >>= 1

    if remaining != 1:
        raise TableError("counts do not fill the table")
    used = reader.bytes_used()
    if used > reader.available:
        raise TableError("description past its end")
    return counts, log, used


def build_table(counts, log, mode="fse"):
    size = 1 << log
    symbols = [0] * size
    high = size - 1
    next_state = []
    for symbol, count in enumerate(counts):
        if count == -1:
            symbols[high] = symbol
            high -= 1
            next_state.append(1)
        else:
            next_state.append(count)

    # spread
    step = (size >> 1) + (size >> 3) + 3
    mask = size - 1
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & mask
            while position > high:
                position = (position + step) & mask
    if position != 0:
        raise TableError("spread did not return to zero")

    entries = []
    for state in range(size):
        symbol = symbols[state]
        value = next_state[symbol]
        next_state[symbol] += 1
        bits = log - (value.bit_length() - 1)
        entries.append((symbol, bits, (value << bits) - size))
    return FseTable(log, entries, mode)


def rle_table(symbol):
    return FseTable(0, [(symbol, 0, 0)], "rle")


DEFAULT_TABLES = {kind: build_table(DEFAULT_COUNTS[kind], DEFAULT_LOG[kind], "predefined")
                  for kind in (LITERAL_LENGTH, MATCH_LENGTH, OFFSET)}
