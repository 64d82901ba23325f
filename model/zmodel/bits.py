class ForwardBits:
    """Little-endian bit reader for table descriptions. Bits past the end read as zero."""

    def __init__(self, data, start, end):
        self.value = int.from_bytes(data[start:end], "little")
        self.available = end - start
        self.position = 0

    def peek(self, count):
        return (self.value >> self.position) & ((1 << count) - 1)

    def skip(self, count):
        self.position += count

    def read(self, count):
        value = self.peek(count)
        self.position += count
        return value

    def bytes_used(self):
        return (self.position + 7) >> 3


class BackwardBits:
    """Reader for a backward bitstream. The highest set bit of the last byte is the
    end marker. Reads past the start of the stream return zero bits."""

    def __init__(self, data):
        self.bad = not data or data[-1] == 0
        if self.bad:
            self.bits = ""
        else:
            self.bits = format(int.from_bytes(data, "little"), "b")[1:]
        self.total = len(self.bits)
        self.position = 0

    def peek(self, count):
        position = self.position
        if position + count <= self.total:
            return int(self.bits[position:position + count] or "0", 2)
        return int(self.bits[position:position + count].ljust(count, "0") or "0", 2)

    def read(self, count):
        if count == 0:
            return 0
        value = self.peek(count)
        self.position += count
        return value

    def overflow(self):
        return self.position > self.total

    def exact(self):
        return not self.bad and self.position == self.total
