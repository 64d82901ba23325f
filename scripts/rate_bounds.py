#!/usr/bin/env python3
import argparse
import math
import os
import sys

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

# widest offset state that pairs
OF_REACH = 5
OFFSET_CODES_16K = 15

# predefined offset distribution, RFC 8878, section 3.1.1.3.2.2
OF_PREDEFINED_LOG = 5
OF_PREDEFINED_COUNTS = [1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                        -1, -1, -1, -1, -1]

HUF_STREAMS = 4
HUF_SYMBOLS_PER_STREAM = 2
HUF_TABLE_GAP_CYCLES = 128

HEADER_BUDGET_CYCLES = 1700
HEADER_MEASURED_CYCLES = 1048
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
    return min(min_match_rate(), feed_bits_per_cycle() / bits_per_sequence)


def cycles_us(cycles, mhz=CORE_MHZ):
    return cycles / mhz


# pair decoding

def spread_rate(pair_share):
    return 1.0 + pair_share


def worst_order_cycles(sequences, eligible):
    # eligible sequences pair only with each other, the others go alone
    return eligible / 2 + (sequences - eligible)


def worst_order_rate(eligible_share):
    return 2.0 / (2.0 - eligible_share)


def order_rate(eligible, lengths_rle=True):
    # a length state that is not RLE costs a row read on every sequence
    if not lengths_rle:
        return 0.5
    cycles = 0
    index = 0
    count = len(eligible)
    while index < count:
        remaining = count - index
        if eligible[index] and remaining > 2:
            index += 2
        else:
            index += 1
        cycles += 1
    return count / cycles if cycles else 0.0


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


def wide_share_limit(log, reach, codes=OFFSET_CODES_16K):
    size = 1 << log
    small = codes - 1
    best = 0.0
    for count in range(1, size):
        if small * count >= size:
            break
        best = max(best, wide_visits_bound(count, log, reach))
    return small * best / size


def predefined_of_widths():
    return {code: sorted(set(state_widths(count, OF_PREDEFINED_LOG)))
            for code, count in enumerate(OF_PREDEFINED_COUNTS)}


def offset_code(offset):
    return (offset + 3).bit_length() - 1


# literal-only blocks

def literal_peak_bytes():
    return HUF_STREAMS * HUF_SYMBOLS_PER_STREAM


def literal_rate_with_gap(block_bytes):
    cycles = block_bytes / literal_peak_bytes() + HUF_TABLE_GAP_CYCLES
    return block_bytes / cycles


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


def first_byte_terms(header_cycles, decode_bytes_per_cycle):
    publish, collect, _ = segment_out_us()
    return [
        ("transfer CRC and handoff", handoff_ns() / 1000.0),
        ("header stage", cycles_us(header_cycles)),
        ("first 1 KB segment decoded", cycles_us(SEGMENT_BYTES / decode_bytes_per_cycle)),
        ("segment published to tx_clk", publish),
        ("segment collected by the merge", collect),
        ("header word and first content word", 2 / TX_MHZ),
    ]


def whole_block_terms(header_cycles, sequences_per_cycle, content=MAX_CONTENT):
    publish, collect, send = segment_out_us()
    sequences = content / MIN_MATCH
    return [
        ("transfer CRC and handoff", handoff_ns() / 1000.0),
        ("header stage", cycles_us(header_cycles)),
        ("all sequences decoded", cycles_us(sequences / sequences_per_cycle)),
        ("last segment published, collected and sent", publish + collect + send),
    ]


def table_blocks_that_fit(header_cycles, block_bytes=2048, sequences_per_cycle=1.0):
    # the header stage runs one block ahead, so it paces the frame when it is the slower stage
    publish, collect, send = segment_out_us()
    fixed = handoff_ns() / 1000.0 + publish + collect + send
    last_decode = cycles_us(block_bytes / MIN_MATCH / sequences_per_cycle)
    header = cycles_us(header_cycles)
    return int((WHOLE_BLOCK_LIMIT_US - fixed - last_decode) // header)


def table_blocks_time(blocks, header_cycles, block_bytes=2048, sequences_per_cycle=1.0):
    publish, collect, send = segment_out_us()
    return (handoff_ns() / 1000.0 + blocks * cycles_us(header_cycles)
            + cycles_us(block_bytes / MIN_MATCH / sequences_per_cycle) + publish + collect + send)


# interface budgets in ns, each term (name, ns, assumed)

def ready_round_trip_terms():
    rx = 1000.0 / RX_MHZ
    ctrl = 1000.0 / CTRL_MHZ
    return [
        ("controller decision to start word on the wire", 24.0, True),
        ("board, controller to device", 2.0, True),
        ("IDDRX2F gearing", 2 * rx, True),
        ("lane alignment and word assembly", 2 * rx, False),
        ("framer start pulse", 1 * rx, False),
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

BUDGET_SOURCES = ("assumed", "RTL", "LPF", "chapter", "this chapter", "run record")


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


# resources, out-of-context TRELLIS_COMB of one engine's units as recorded in runs/

DEVICE_LUTS = 83640
ENGINE_UNIT_LUTS = {"hdr_stage": 8921, "fse_decoder": 14730, "executor": 8323, "segmenter": 5595}
UNIT_ESTIMATES = {"fse_decoder": 6500, "executor": 2800}

# Yosys LUT4 counts of the inbound link and control modules
INBOUND_LUT4 = {"rx_align": 706, "rx_framer": 541, "rx_dispatch": 1131}
CONTROL_LUT4 = {"ctrl_link_monitor": 89, "ctrl_inflight": 381, "ctrl_spi": 318,
                "ctrl_registers": 609}


def engine_units_luts():
    return sum(ENGINE_UNIT_LUTS.values())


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
            rates[(words[3], int(words[2]))] = int(words[6]) / int(words[9])
    if not rates:
        raise ValueError(f"no rate lines in {path}")
    return rates


# rate families

def family_rows():
    here = os.path.dirname(os.path.abspath(__file__))
    sys.path.insert(0, os.path.join(here, "..", "model"))
    from zmodel.families import rate_cases, rate_figures

    rows = []
    for case in rate_cases():
        count, bits, _ = rate_figures(case)
        name = case.name
        if count == 0:
            rows.append((name, 0, 0.0, None, None, None, None))
            continue
        lengths_rle = all(ll == 0 and ml == 0 for ll, ml, _ in case.widths)
        eligible = [ll == 0 and ml == 0 and of <= OF_REACH for ll, ml, of in case.widths]
        share = sum(eligible) / count
        block = order_rate(eligible, lengths_rle)
        worst = worst_order_rate(share) if lengths_rle else 0.5
        rows.append((name, count, bits, share, block, worst, required_rate(bits)))
    return rows


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Rate and latency figures of the specification")
    parser.add_argument("--no-families", action="store_true",
                        help="skip the rate families, which need the reference model")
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

    sequences, eligible = 100, 56
    cycles = worst_order_cycles(sequences, eligible)
    print_table("pair rate", ["figure", "value"], [
        ["1 + h, h = 0.56", f"{spread_rate(0.56):.2f}"],
        ["worst order, 56 of 100 eligible", f"{eligible / 2:.0f} + {sequences - eligible} = "
                                            f"{cycles:.0f} cycles, {sequences / cycles:.2f}"],
        ["wide share limit, log 8, reach 4", f"{wide_share_limit(8, 4):.4f}"],
        ["wide share limit, log 8, reach 5", f"{wide_share_limit(8, 5):.4f}"],
        ["worst order rate, reach 4", f"{worst_order_rate(1 - wide_share_limit(8, 4)):.2f}"],
        ["eligible share limit, log 8, reach 5", f"{1 - wide_share_limit(8, 5):.3f}"],
        ["worst order rate, reach 5", f"{worst_order_rate(1 - wide_share_limit(8, 5)):.2f}"],
    ])

    widths = predefined_of_widths()
    print_table("predefined offset table, log 5", ["state width", "codes"], [
        [width, " ".join(str(code) for code, found in widths.items() if found == [width])]
        for width in sorted({w for found in widths.values() for w in found})
    ])
    print(f"offsets 5 to 60 use codes {offset_code(5)} to {offset_code(60)}\n")

    print_table("literal-only blocks", ["figure", "value"], [
        ["peak bytes per cycle", f"{literal_peak_bytes():.1f}"],
        ["16 KB block with table gap", f"{literal_rate_with_gap(16384):.2f}"],
        ["4 KB block with table gap", f"{literal_rate_with_gap(4096):.2f}"],
        ["link feed at 4 bits per code", f"{literal_feed_bytes(4):.2f}"],
        ["link feed at 5 bits per code", f"{literal_feed_bytes(5):.2f}"],
    ])

    print_table("outbound line", ["figure", "value"], [
        ["content share of the line", f"{100 * content_share():.2f} %"],
        ["content rate at full occupancy", f"{LINE_OUT_MB_S * content_share():.1f} MB/s"],
    ])

    for title, terms in [
        ("first byte, budgeted header stage, 1.5 B per cycle",
         first_byte_terms(HEADER_BUDGET_CYCLES, 1.5)),
        ("first byte, measured header stage, 1.5 B per cycle",
         first_byte_terms(HEADER_MEASURED_CYCLES, 1.5)),
        ("whole 16 KB block, budgeted header stage, 1 sequence per cycle",
         whole_block_terms(HEADER_BUDGET_CYCLES, 1.0)),
        ("whole 16 KB block, budgeted header stage, 0.5 sequences per cycle",
         whole_block_terms(HEADER_BUDGET_CYCLES, 0.5)),
    ]:
        rows = [[name, f"{value:.2f}"] for name, value in terms]
        rows.append(["total", f"{sum(value for _, value in terms):.2f}"])
        print_table(title + " (us)", ["term", "us"], rows)

    slow = sum(value for _, value in whole_block_terms(HEADER_BUDGET_CYCLES, 0.5))
    print(f"handoff {handoff_ns():.0f} ns, 0.5 sequences a cycle misses 120 us by "
          f"{slow - WHOLE_BLOCK_LIMIT_US:.1f} us\n")

    print_table("table-building 2 KB blocks in 120 us", ["header cycles", "blocks that fit",
                                                         "eight blocks (us)"], [
        [cycles, table_blocks_that_fit(cycles), f"{table_blocks_time(8, cycles):.1f}"]
        for cycles in (HEADER_BUDGET_CYCLES, HEADER_MEASURED_CYCLES)
    ])
    last = 2048 / MIN_MATCH
    print(f"last 2 KB block: {last:.0f} sequences, {cycles_us(last):.1f} us at one a cycle\n")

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

    units = engine_units_luts()
    rows = [[name, value] for name, value in ENGINE_UNIT_LUTS.items()]
    rows.append(["one engine", units])
    rows.append(["three engines", ENGINES * units])
    rows.append(["device", DEVICE_LUTS])
    rows += [[f"{name} against its estimate", f"{ENGINE_UNIT_LUTS[name] / estimate:.1f} x"]
             for name, estimate in UNIT_ESTIMATES.items()]
    print_table("engine units, TRELLIS_COMB", ["unit", "value"], rows)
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
    for name, count, bits, share, block, worst, required in family_rows():
        if count == 0:
            size = int(name.rsplit("_", 1)[1][:-1]) * 1024
            rows.append([name, "-", "-", f"{engine_bytes_per_cycle():.2f} B",
                         "-", f"{literal_rate_with_gap(size):.2f} B", "-",
                         "yes" if literal_rate_with_gap(size) >= engine_bytes_per_cycle() else "no"])
            continue
        rows.append([name, count, f"{bits:.2f}", f"{required:.2f}", f"{share:.3f}",
                     f"{block:.2f}", f"{worst:.2f}", "yes" if worst >= required else "no"])
    print_table("rate families, pair rule with offset reach 5",
                ["family", "sequences", "b", "required", "eligible", "this order",
                 "worst order", "meets"], rows)


if __name__ == "__main__":
    main()
