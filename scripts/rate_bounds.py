#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import sys
from dataclasses import dataclass

LINE_OUT_MB_S = 1000.0
LINE_IN_MB_S = 500.0
ENGINES = 3
CORE_MHZ = 75.0
RX_MHZ = 125.0
TX_MHZ = 125.0
CTRL_MHZ = 50.0
MIN_MATCH = 3
MAX_CONTENT = 16384

SEGMENT_BYTES = 1024
WORD_BYTES_OUT = 8
SEGMENT_OVERHEAD_WORDS = 2

HUF_STREAMS = 4
HUF_SYMBOLS_PER_STREAM = 1

HEADER_BUDGET_CYCLES = 1700
# longest block measured, table_blocks_long_16k at 378de02
HEADER_MEASURED_CYCLES = 1158
# most that a block without new tables took in table_blocks_long_16k
HEADER_OTHER_CYCLES = 33
# four-entry fill of an 11-bit index (5025353)
HUF_FILL_CYCLES = 531
# waits for a free table set, read from the RTL's states: FSE write-out at log 9, and the
# Huffman symbol list with its commit
FSE_WRITE_CYCLES = 512
SYMBOL_LIST_CYCLES = 266
CHECKSUM_FINISH_CYCLES = 62
FRAME_BLOCKS = 8
# lengths_log9_16k: after the raw block every sequence is a match of 3 bytes or more and takes
# at most three FSE cycles on the log-9 match length table
LOG9_RAW_BYTES = 64
LOG9_SEQUENCE_CYCLES = 3
# whole block less the header stage and the decode, 319.6 to 321.5 cycles on 360 frames at 0d6e5e1
LOG9_REST_CYCLES = 322
FIRST_BYTE_LIMIT_US = 50.0
WHOLE_BLOCK_LIMIT_US = 120.0
MIN_TRANSFER_WORDS = 32
RX_WORD_NS = 1000.0 / RX_MHZ
SPI_SCK_MHZ = 10.0
FLUSH_RELEASE_CYCLES = 17


def engine_bytes_per_cycle():
    return LINE_OUT_MB_S / ENGINES / CORE_MHZ


def min_match_rate():
    return engine_bytes_per_cycle() / MIN_MATCH


def feed_bits_per_cycle():
    return LINE_IN_MB_S / ENGINES / CORE_MHZ * 8


def required_rate(bits_per_sequence):
    # With every table in RLE mode a sequence reads no bits, and the manifest gives 0.00.
    if bits_per_sequence <= 0:
        return min_match_rate()
    return min(min_match_rate(), feed_bits_per_cycle() / bits_per_sequence)


def cycles_us(cycles, mhz=CORE_MHZ):
    return cycles / mhz


def outbound_mb_s(bytes_per_cycle):
    return ENGINES * bytes_per_cycle * CORE_MHZ


# pair rule: a sequence whose LL and ML states read no bits and whose OF state reads at most five
# bits completes together with the next one

def state_widths(count, log):
    if count == -1:
        return [log]
    size = 1 << log
    widths = []
    for next_state in range(count, 2 * count):
        widths.append(log - (next_state.bit_length() - 1))
    assert all(0 <= width <= log for width in widths) and count <= size
    return widths


def wide_visits_bound(count, log, reach):
    # a symbol's low states are visited at most twice as often as its high ones
    widths = state_widths(count, log)
    wide = sum(1 for width in widths if width > reach)
    if wide == 0:
        return 0.0
    share = 2 * wide / (2 * wide + (len(widths) - wide))
    return min(1.0, share) * count


def wide_share_limit(log, reach, codes=15):
    size = 1 << log
    small = codes - 1
    best = 0.0
    for count in range(1, size):
        if small * count >= size:
            break
        best = max(best, wide_visits_bound(count, log, reach))
    return small * best / size


def worst_order_rate(eligible_share):
    # eligible sequences pair only with each other, the others go alone
    return 2.0 / (2.0 - eligible_share)


# required rates of a family, per unit and at the top level

MIN_DATA_WORDS = 30
TRANSFER_EXTRA_WORDS = 3
ALONE_PASSES = 1


def required_literals(bits_per_literal):
    return min(engine_bytes_per_cycle(), feed_bits_per_cycle() / bits_per_literal)


def transfer_words_in(frame_bytes):
    # start word, data words, CRC word and the idle word before the next start
    return max((frame_bytes + 3) // 4, MIN_DATA_WORDS) + TRANSFER_EXTRA_WORDS


def line_words_out(content_bytes):
    segments = max(1, math.ceil(content_bytes / SEGMENT_BYTES))
    return math.ceil(content_bytes / WORD_BYTES_OUT) + SEGMENT_OVERHEAD_WORDS * segments


def required_occupancy(frame_bytes, content_bytes):
    # both links move one word a 125 MHz cycle, so the fed share of the line is a word ratio
    return min(1.0, line_words_out(content_bytes) / transfer_words_in(frame_bytes))


@dataclass
class Requirement:
    name: str
    sequences: int
    bits: float
    pairable: float
    frame_bytes: int
    content_bytes: int

    @property
    def literal_only(self):
        return self.sequences == 0

    @property
    def family(self):
        return self.name.rsplit("_", 1)[0]

    def fse(self):
        return None if self.literal_only else required_rate(self.bits)

    def huf(self):
        return required_literals(self.bits) if self.literal_only else None

    def exec(self):
        if self.literal_only:
            return self.huf()
        return min(engine_bytes_per_cycle(), self.fse() * self.content_bytes / self.sequences)

    def pair_rate(self):
        return None if self.literal_only else worst_order_rate(self.pairable)

    def occupancy(self):
        return required_occupancy(self.frame_bytes, self.content_bytes)


def read_manifest(path):
    folder = os.path.dirname(path)
    rows = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            name, sequences, bits, share = words[0], int(words[4]), float(words[5]), float(words[6])
            frame = os.path.getsize(os.path.join(folder, name + ".zst"))
            size = int(name.rsplit("_", 1)[1].rstrip("k")) * 1024
            rows.append(Requirement(name, sequences, bits, share, frame, size))
    if not rows:
        raise ValueError(f"{path}: no rate cases")
    return rows


def requirements(path=None):
    path = path or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                                "rate", "manifest.txt")
    return {row.name: row for row in read_manifest(path)}


# literal-only blocks

def literal_peak_bytes():
    return HUF_STREAMS * HUF_SYMBOLS_PER_STREAM


def literal_feed_bytes(bits_per_code):
    return feed_bits_per_cycle() / bits_per_code


# outbound line

def content_share():
    words = SEGMENT_BYTES // WORD_BYTES_OUT
    return words / (words + SEGMENT_OVERHEAD_WORDS)


def segment_words():
    return SEGMENT_BYTES // WORD_BYTES_OUT + SEGMENT_OVERHEAD_WORDS


# latency on an idle device

def handoff_ns():
    # framer end and CRC compare, dispatcher step and plan, push, two-stage bus, FIFO write
    rx_cycles = 8
    # Gray pointer through two flops, empty flag, job issue
    core_cycles = 4
    return rx_cycles * 1000.0 / RX_MHZ + core_cycles * 1000.0 / CORE_MHZ


def segment_out_us():
    # publish one word a core cycle, merge collects the whole segment, then sends it
    publish = segment_words() / CORE_MHZ
    collect = segment_words() / TX_MHZ
    send = segment_words() / TX_MHZ
    return publish, collect, send


def rounded(terms):
    # the specification gives every term to 0.01 us and adds the rounded terms
    return [(name, round(value, 2)) for name, value in terms]


def first_byte_terms(header_cycles, sequences_per_cycle):
    publish, collect, _ = segment_out_us()
    return rounded([
        ("transfer CRC and handoff", handoff_ns() / 1000.0),
        ("header stage", cycles_us(header_cycles)),
        ("Huffman table fill, 11-bit index", cycles_us(HUF_FILL_CYCLES)),
        ("first 1 KB segment decoded", cycles_us(SEGMENT_BYTES / (sequences_per_cycle * MIN_MATCH))),
        ("segment published to tx_clk", publish),
        ("segment collected, header word and first content word sent", collect + 2 / TX_MHZ),
    ])


def whole_block_terms(header_cycles, sequences_per_cycle, content=MAX_CONTENT):
    publish, collect, send = segment_out_us()
    sequences = content // MIN_MATCH
    return rounded([
        ("transfer CRC and handoff", handoff_ns() / 1000.0),
        ("header stage", cycles_us(header_cycles)),
        ("Huffman table fill, 11-bit index", cycles_us(HUF_FILL_CYCLES)),
        ("all sequences decoded", cycles_us(sequences / sequences_per_cycle)),
        ("checksum finish", cycles_us(CHECKSUM_FINISH_CYCLES)),
        ("segment published to tx_clk", publish),
        ("segment collected and sent by the merge", collect + send),
    ])


def sequence_need(header_cycles):
    # sequences a cycle that bring a 16 KB block of 3-byte matches out within the whole-block limit
    fixed = sum(value for _, value in whole_block_terms(header_cycles, math.inf))
    return (MAX_CONTENT // MIN_MATCH) / ((WHOLE_BLOCK_LIMIT_US - fixed) * CORE_MHZ)


# frames of several table-building blocks, in core_clk cycles from the end of the transfer

def handoff_cycles():
    return math.ceil(handoff_ns() * CORE_MHZ / 1000.0)


def last_segment_cycles():
    return round(sum(segment_out_us()) * CORE_MHZ)


def limit_cycles():
    return round(WHOLE_BLOCK_LIMIT_US * CORE_MHZ)


def frame_bound_cycles(tables, header_table=HEADER_BUDGET_CYCLES, header_other=HEADER_OTHER_CYCLES,
                       blocks=FRAME_BLOCKS):
    # Each decoder holds two table sets, so a table-building block's tables are written only once
    # the previous table-building block has started its sequences and ended its fill. The
    # literals of a table-building block are taken as needed at its start.
    decode = MAX_CONTENT // blocks // MIN_MATCH
    header_done = decoded = 0
    previous = None
    for block in range(blocks):
        building = block in tables
        header_done += header_table if building else header_other
        if building and previous is not None:
            started, filled = previous
            header_done = max(header_done, started + FSE_WRITE_CYCLES, filled + SYMBOL_LIST_CYCLES)
        started = max(header_done, decoded)
        filled = header_done + HUF_FILL_CYCLES if building else 0
        decoded = max(started, filled) + decode
        if building:
            previous = (started, filled)
    return handoff_cycles() + decoded + CHECKSUM_FINISH_CYCLES + last_segment_cycles()


def allowed_arrangements(header_table=HEADER_BUDGET_CYCLES, blocks=FRAME_BLOCKS):
    return [tables for count in range(blocks + 1) for tables in itertools.combinations(range(blocks), count)
            if frame_bound_cycles(tables, header_table, blocks=blocks) <= limit_cycles()]


def table_blocks_in_any_frame():
    # the header work of every table-building block lies in series, and the last fill follows it
    room = limit_cycles() - handoff_cycles() - CHECKSUM_FINISH_CYCLES - last_segment_cycles()
    return (room - HUF_FILL_CYCLES) // HEADER_BUDGET_CYCLES


def log9_sequences():
    return (MAX_CONTENT - LOG9_RAW_BYTES) // MIN_MATCH


def log9_bound_cycles():
    return HEADER_BUDGET_CYCLES + LOG9_REST_CYCLES + LOG9_SEQUENCE_CYCLES * log9_sequences()


def watchdog_terms():
    more = table_blocks_in_any_frame() - 1
    return [
        ("16 KB frame of lengths_log9_16k, whole block", log9_bound_cycles()),
        (f"{more} more table-building blocks, {more} x {HEADER_BUDGET_CYCLES:,}", more * HEADER_BUDGET_CYCLES),
        (f"their table hand-over, {more} x {FSE_WRITE_CYCLES + SYMBOL_LIST_CYCLES:,}",
         more * (FSE_WRITE_CYCLES + SYMBOL_LIST_CYCLES)),
        (f"their Huffman table fills, {more} x {HUF_FILL_CYCLES:,}", more * HUF_FILL_CYCLES),
    ]


def watchdog_minimum():
    # next power of two above the longest active time
    return 1 << sum(value for _, value in watchdog_terms()).bit_length()


# interface budgets in ns, each term (name, ns, assumed)

def ready_round_trip_terms():
    rx = 1000.0 / RX_MHZ
    ctrl = 1000.0 / CTRL_MHZ
    return [
        ("controller decision to start word on the wire", 24.0, True),
        ("board, controller to device", 2.0, True),
        ("IDDRX2F gearing", 2 * rx, True),
        ("lane alignment and word assembly", 2 * rx, False),
        ("framer input stage and start pulse", 2 * rx, False),
        ("dispatcher step, pick, plan, busy and ready registers", 5 * rx, False),
        ("two ctrl_clk flops and the rx_flow register", 3 * ctrl, False),
        ("rx_flow register to the pin", 5.0, True),
        ("board, device to controller", 2.0, True),
        ("controller sampling of the RX pair", 24.0, True),
    ]


def spi_miso_terms():
    # MISO moves at the ctrl_clk edge after the synchronized SCK has risen
    ctrl = 1000.0 / CTRL_MHZ
    return [
        ("SCK from the controller to the device pin", 1.0, True),
        ("input buffer and route to the first flop", 2.0, True),
        ("wait for the first ctrl_clk edge", 1 * ctrl, False),
        ("second flop and the spi_miso register", 2 * ctrl, False),
        ("clock to output, route and output buffer", 8.0, True),
        ("MISO from the device to the controller", 1.0, True),
        ("controller setup", 5.0, True),
    ]


def spi_margin_ns(sck_mhz=SPI_SCK_MHZ):
    return 1000.0 / sck_mhz - sum(value for _, value, _ in spi_miso_terms())


def spi_max_sck_mhz():
    return math.floor(10000.0 / sum(value for _, value, _ in spi_miso_terms())) / 10


def flush_wait_ns():
    return FLUSH_RELEASE_CYCLES * 1000.0 / CTRL_MHZ


def min_transfer_ns():
    return MIN_TRANSFER_WORDS * RX_WORD_NS


# budget tables of the interface chapter

BUDGET_SOURCES = ("assumed", "RTL", "LPF", "Trellis", "chapter", "this chapter", "run record")


def budget_number(text, where):
    try:
        return int(text.replace(",", "").replace("\u2212", "-"))
    except ValueError:
        raise ValueError(f"{where}: unparsed figure '{text}'") from None


def interface_budgets(path):
    import docutils.core
    from docutils import nodes

    tree = docutils.core.publish_doctree(open(path).read(), source_path=str(path),
                                         settings_overrides={"report_level": 5, "halt_level": 5})
    sections = [section for section in tree.findall(nodes.section)
                if section[0].astext() == "Timing budgets"]
    if len(sections) != 1:
        raise ValueError(f"{path}: no single section 'Timing budgets'")

    budgets = []
    for section in sections[0].findall(nodes.section, include_self=False):
        title = section[0].astext()
        for table in section.findall(nodes.table):
            rows = [[" ".join(entry.astext().split()) for entry in row.findall(nodes.entry)]
                    for row in table.findall(nodes.row)]
            header, body = rows[0], rows[1:]
            if header[0] != "Term":
                continue
            where = f"{title}, table {len([b for b in budgets if b[0] == title]) + 1}"
            if header[1:] not in (["ps", "Source"], ["ns", "Source"]) or len(body) < 3:
                raise ValueError(f"{where}: header {header} or too few rows")
            if any(len(row) != 3 for row in body):
                raise ValueError(f"{where}: a row without three cells")
            last = body[-1]
            if not last[0].startswith(("margin", "total")):
                raise ValueError(f"{where}: last row '{last[0]}' is neither margin nor total")
            values = [budget_number(row[1], where) for row in body]
            if sum(values[:-1]) != values[-1]:
                raise ValueError(f"{where}: terms add up to {sum(values[:-1])}, not {values[-1]}")
            for row in body[1:-1]:
                if not row[2].startswith(BUDGET_SOURCES):
                    raise ValueError(f"{where}: term '{row[0]}' has no known source")
            budgets.append((title, header[1], body))
    if not budgets:
        raise ValueError(f"{path}: no budget tables under 'Timing budgets'")
    return budgets


# resources, latest out-of-context TRELLIS_COMB of one engine's units as recorded in runs/

DEVICE_LUTS = 83640
DEVICE_EBR = 208
ENGINE_UNIT_LUTS = {"hdr_stage": 7001, "huf_decoder": 7205, "fse_decoder": 3356,
                    "executor": 2939, "segmenter": 2395}
UNIT_BUDGETS = {"hdr_stage": 3500, "huf_decoder": 4500, "fse_decoder": 3500,
                "executor": 3500, "segmenter": 2500}
UNIT_ESTIMATES = {"hdr_stage": 2300, "huf_decoder": 2400, "fse_decoder": 6500,
                  "executor": 2800, "segmenter": 1200}
ENGINE_BUDGET = 18500
# clocks, both links, control and top level with the engines as blackboxes, packed
REST_OF_DESIGN_COMB = 5955
# whole design of the first release check run, packed ahead of placement
WHOLE_DESIGN_COMB = 111333

# block RAM of one engine as built, and the outbound staging buffer
ENGINE_EBR = {"frame_buffer": 12, "hdr_stage": 7, "huf_decoder": 12, "fse_decoder": 5,
              "executor": 8, "out_fifo": 2}
REST_OF_DESIGN_EBR = 2

# Yosys LUT4 counts of the inbound link and control modules
INBOUND_LUT4 = {"rx_align": 657, "rx_framer": 499, "rx_dispatch": 998}
CONTROL_LUT4 = {"ctrl_link_monitor": 89, "ctrl_inflight": 435, "ctrl_spi": 57,
                "ctrl_registers": 609}


def engine_units_luts():
    return sum(ENGINE_UNIT_LUTS.values())


def design_luts():
    return ENGINES * engine_units_luts() + REST_OF_DESIGN_COMB


def design_ebr():
    return ENGINES * sum(ENGINE_EBR.values()) + REST_OF_DESIGN_EBR


# measured rates, from the lines that make docs-measure prints

def measured_rates(path):
    rates = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] != ["fse", "grant"]:
                continue
            if len(words) != 11 or words[7] != "sequences" or words[10] != "cycles":
                raise ValueError(f"unparsed line: {line.strip()}")
            key = (words[3], int(words[2]))
            done, cycles = rates.get(key, (0, 0))
            rates[key] = (done + int(words[6]), cycles + int(words[9]))
    if not rates:
        raise ValueError(f"no rate lines in {path}")
    return {key: done / cycles for key, (done, cycles) in rates.items()}


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    print()


def print_terms(title, terms):
    rows = [[name, f"{value:.2f}"] for name, value in terms]
    rows.append(["total", f"{sum(value for _, value in terms):.2f}"])
    print_table(title + " (us)", ["term", "us"], rows)


def main():
    parser = argparse.ArgumentParser(description="Rate and latency figures of the specification")
    parser.add_argument("--no-families", action="store_true",
                        help="skip the rate families of tests/cases/rate")
    parser.add_argument("--measured", metavar="FILE",
                        help="output of make docs-measure, to print the measured rates")
    parser.add_argument("--budgets", metavar="FILE",
                        help="check the budget tables of the interface chapter and stop")
    arguments = parser.parse_args()

    if arguments.budgets:
        budgets = interface_budgets(arguments.budgets)
        for title, unit, body in budgets:
            print(f"{title}: {body[-1][0]} {body[-1][1]} {unit}")
        print(f"{len(budgets)} budget tables add up")
        return

    print_table("engine rate", ["figure", "value"], [
        ["bytes per cycle per engine", f"{engine_bytes_per_cycle():.2f}"],
        ["sequences per cycle, 3-byte matches", f"{min_match_rate():.2f}"],
        ["inbound bits per cycle per engine", f"{feed_bits_per_cycle():.1f}"],
    ])

    print_table("pair rule in the worst order", ["figure", "value"], [
        ["wide share limit, offset log 8, fifteen codes", f"{wide_share_limit(8, 5):.4f}"],
        ["worst order rate at that share", f"{worst_order_rate(1 - wide_share_limit(8, 5)):.2f}"],
        ["pairable share that gives 1.48", f"{2 - 2 / min_match_rate():.3f}"],
    ])

    print_table("literal-only blocks", ["figure", "value"], [
        ["peak bytes per cycle", f"{literal_peak_bytes():.1f}"],
        ["outbound at the peak", f"{outbound_mb_s(literal_peak_bytes()):.0f} MB/s"],
        ["link feed at 4 bits per code", f"{literal_feed_bytes(4):.2f}"],
        ["link feed at 5 bits per code", f"{literal_feed_bytes(5):.2f}"],
    ])

    print_table("outbound line", ["figure", "value"], [
        ["content share of the line", f"{100 * content_share():.2f} %"],
        ["content rate at full occupancy", f"{LINE_OUT_MB_S * content_share():.1f} MB/s"],
    ])

    for header in (HEADER_BUDGET_CYCLES, HEADER_MEASURED_CYCLES):
        need = sequence_need(header)
        print(f"16 KB first block within 120 us, header stage {header} cycles: {need:.3f} sequences "
              f"a cycle ({need * MIN_MATCH:.2f} B)\n")
        print_terms(f"first byte, header stage {header} cycles, {need:.3f} sequences a cycle",
                    first_byte_terms(header, need))
        for rate in (min_match_rate(), need):
            print_terms(f"whole 16 KB block, header stage {header} cycles, {rate:.3f} sequences a cycle",
                        whole_block_terms(header, rate))

    block = MAX_CONTENT // FRAME_BLOCKS // MIN_MATCH
    print(f"{FRAME_BLOCKS} blocks of 2 KB, {block} cycles of decode each, limit {limit_cycles()} cycles "
          f"less {handoff_cycles()} of handoff, {CHECKSUM_FINISH_CYCLES} of checksum finish and "
          f"{last_segment_cycles()} of last segment\n")
    allowed = {header: allowed_arrangements(header) for header in (HEADER_BUDGET_CYCLES,
                                                                   HEADER_MEASURED_CYCLES)}
    print_table("arrangements of table-building 2 KB blocks within the bound",
                ["blocks", f"at {HEADER_BUDGET_CYCLES} cycles", f"at {HEADER_MEASURED_CYCLES} cycles", "of"],
                [[count] + [sum(1 for tables in allowed[header] if len(tables) == count) for header in allowed]
                 + [math.comb(FRAME_BLOCKS, count)] for count in range(FRAME_BLOCKS + 1)])
    budget = allowed[HEADER_BUDGET_CYCLES]
    for count in (2, 3):
        refused = [tables for tables in itertools.combinations(range(FRAME_BLOCKS), count)
                   if tables not in budget]
        print(f"{count} blocks refused at the budget: " + " ".join(
            ",".join(map(str, tables)) for tables in refused))
    print("4 blocks allowed at the budget: " + " ".join(
        ",".join(map(str, tables)) for tables in budget if len(tables) == 4) + "\n")
    arrangements = [(0,), (0, 1), (0, 2), (4, 5, 6, 7), (0, 5, 6, 7), (0, 1, 2, 3)]
    print_table("frame bound at the budget, one cycle a sequence", ["table-building blocks", "us"],
                [[", ".join(map(str, tables)), f"{cycles_us(frame_bound_cycles(tables)):.2f}"]
                 for tables in arrangements])
    print(f"table-building blocks in any frame within the bound: {table_blocks_in_any_frame()}\n")

    print(f"lengths_log9_16k whole block: header stage {HEADER_BUDGET_CYCLES:,}, rest {LOG9_REST_CYCLES}, "
          f"{LOG9_SEQUENCE_CYCLES} x {log9_sequences():,} sequences, {log9_bound_cycles():,} cycles "
          f"({cycles_us(log9_bound_cycles()):.2f} us)\n")

    terms = watchdog_terms()
    longest = sum(value for _, value in terms)
    rows = [[name, f"{value:,}"] for name, value in terms]
    rows.append(["longest active time", f"{longest:,}"])
    print_table("watchdog", ["term", "cycles"], rows)
    print(f"watchdog minimum {watchdog_minimum():,} cycles ({cycles_us(watchdog_minimum()):.1f} us), "
          f"longest active time {cycles_us(longest):.1f} us, margin {watchdog_minimum() - longest:,} cycles "
          f"({cycles_us(watchdog_minimum() - longest):.1f} us)\n")

    terms = ready_round_trip_terms()
    rows = [[name, f"{value:.0f}", "assumed" if assumed else "RTL"] for name, value, assumed in terms]
    rows.append(["total", f"{sum(value for _, value, _ in terms):.0f}", ""])
    rows.append(["minimum transfer", f"{min_transfer_ns():.0f}", ""])
    rows.append(["margin", f"{min_transfer_ns() - sum(value for _, value, _ in terms):.0f}", ""])
    print_table("ready round trip (ns)", ["term", "ns", "source"], rows)

    terms = spi_miso_terms()
    rows = [[name, f"{value:.0f}", "assumed" if assumed else "RTL"] for name, value, assumed in terms]
    rows.append(["SCK period", f"{1000.0 / SPI_SCK_MHZ:.0f}", ""])
    rows.append(["margin", f"{spi_margin_ns():.0f}", ""])
    rows.append(["highest SCK (MHz)", f"{spi_max_sck_mhz():.1f}", ""])
    print_table("SPI MISO setup at the controller (ns)", ["term", "ns", "source"], rows)
    round_trip = sum(value for _, value, _ in ready_round_trip_terms())
    print(f"flush wait {flush_wait_ns():.0f} ns against the ready round trip {round_trip:.0f} ns\n")

    rows = [[name, UNIT_ESTIMATES[name], UNIT_BUDGETS[name], value,
             f"{value / UNIT_ESTIMATES[name]:.1f} x", f"{value / UNIT_BUDGETS[name]:.1f} x"]
            for name, value in ENGINE_UNIT_LUTS.items()]
    rows.append(["one engine", sum(UNIT_ESTIMATES.values()), ENGINE_BUDGET, engine_units_luts(), "", ""])
    print_table("engine units, TRELLIS_COMB", ["unit", "estimate", "budget", "latest run",
                                                "to estimate", "to budget"], rows)
    print(f"three engines and the rest of the design: {ENGINES} x {engine_units_luts()} + "
          f"{REST_OF_DESIGN_COMB} = {design_luts()} of {DEVICE_LUTS} "
          f"({100 * design_luts() / DEVICE_LUTS:.0f}%)")
    print(f"whole design packed: {WHOLE_DESIGN_COMB} of {DEVICE_LUTS} "
          f"({100 * WHOLE_DESIGN_COMB / DEVICE_LUTS:.0f}%)")
    print(f"block RAM as built: {ENGINES} x {sum(ENGINE_EBR.values())} + {REST_OF_DESIGN_EBR} = "
          f"{design_ebr()} of {DEVICE_EBR}")
    print(f"inbound link {sum(INBOUND_LUT4.values())} LUT4, "
          f"control {sum(CONTROL_LUT4.values())} LUT4\n")

    if arguments.measured:
        rates = measured_rates(arguments.measured)
        names = sorted({name for name, _ in rates})
        print_table("measured FSE decoder rates", ["block", "all granted", "56% granted"], [
            [name, f"{rates.get((name, 100), 0):.2f}", f"{rates.get((name, 56), 0):.2f}"]
            for name in names
        ])

    if arguments.no_families:
        return
    rows = []
    for row in requirements().values():
        if row.literal_only:
            rows.append([row.name, "n/a", f"{row.bits:.2f}", "n/a", "n/a", "n/a", f"{row.huf():.2f}",
                         f"{row.exec():.2f}", f"{100 * row.occupancy():.1f}"])
            continue
        rows.append([row.name, row.sequences, f"{row.bits:.2f}", f"{row.pairable:.3f}",
                     f"{row.pair_rate():.2f}", f"{row.fse():.2f}", "n/a", f"{row.exec():.2f}",
                     f"{100 * row.occupancy():.1f}"])
    print_table("rate families, required figures", ["case", "sequences", "bits", "pairable",
                "pair rule, worst order", "sequences a cycle", "literals a cycle", "B a cycle",
                "line %"], rows)


if __name__ == "__main__":
    main()
