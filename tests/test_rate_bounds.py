import importlib.util
import itertools
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "scripts")
sys.path.insert(0, SCRIPTS)


def load(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(SCRIPTS, name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def bounds():
    return load("rate_bounds")


@pytest.fixture(scope="module")
def checker():
    return load("check_rates")


@pytest.fixture(scope="module")
def rows(bounds):
    return bounds.requirements()


def test_engine_rate(bounds):
    assert round(bounds.engine_bytes_per_cycle(), 2) == 4.44
    assert round(bounds.min_match_rate(), 2) == 1.48
    assert round(bounds.feed_bits_per_cycle(), 1) == 17.8


def test_required_rate(bounds):
    assert bounds.required_rate(8.0) == pytest.approx(bounds.min_match_rate())
    assert round(bounds.required_rate(16.5), 2) == 1.08
    assert bounds.required_rate(0.0) == pytest.approx(bounds.min_match_rate())
    assert bounds.required_literals(4.0) == pytest.approx(bounds.engine_bytes_per_cycle())
    assert round(bounds.required_literals(4.5), 2) == 3.95


def test_worst_order(bounds):
    assert bounds.worst_order_rate(1.0) == 2.0
    assert bounds.worst_order_rate(0.0) == 1.0
    assert round(bounds.worst_order_rate(50 / 64), 3) == 1.641
    assert bounds.wide_share_limit(8, 5) == pytest.approx(56 / 256)
    assert round(bounds.worst_order_rate(1 - bounds.wide_share_limit(8, 5)), 2) == 1.64
    assert bounds.worst_order_rate(2 - 2 / bounds.min_match_rate()) == pytest.approx(bounds.min_match_rate())


def pair_cycles(widths):
    # the pair rule applied greedily to the sequences in their order
    from zmodel.families import pairable
    cycles, index = 0, 0
    while index < len(widths):
        index += 2 if pairable(widths[index]) and index + 1 < len(widths) else 1
        cycles += 1
    return cycles


def test_worst_order_family_is_worst():
    from zmodel.families import MATCH_FAMILIES, match_case, pairable
    family = [f for f in MATCH_FAMILIES if f.name == "of_worst_order"][0]
    case = match_case(family, 4096)
    share = sum(map(pairable, case.widths)) / len(case.widths)
    unpaired = sum(1 for w in case.widths if not pairable(w))
    assert pair_cycles(case.widths) == unpaired + (len(case.widths) - unpaired + 1) // 2
    assert len(case.widths) / pair_cycles(case.widths) == pytest.approx(2 / (2 - share), rel=0.002)


def test_family_requirements(rows):
    assert len(rows) == 37
    assert round(rows["lengths_predefined_4k"].fse(), 3) == 1.075
    assert round(rows["lengths_predefined_16k"].occupancy(), 3) == 0.736
    assert round(rows["of_uniform_history_16k"].fse(), 3) == 1.322
    assert round(rows["of_uniform_history_16k"].occupancy(), 3) == 0.900
    assert round(rows["literals_4_5bit_4k"].huf(), 3) == 3.933
    assert rows["of_codes_4_7_4k"].exec() == pytest.approx(1000 / 3 / 75)
    for row in rows.values():
        assert 0 < row.occupancy() <= 1
        assert (row.fse() is None) == row.literal_only == (row.huf() is not None)
        if row.literal_only:
            assert row.exec() == row.huf()
        else:
            assert row.exec() <= 1000 / 3 / 75


def test_line_words(bounds):
    assert bounds.line_words_out(4096) == 520
    assert bounds.line_words_out(16384) == 2080
    assert bounds.line_words_out(1) == 3
    assert bounds.transfer_words_in(20) == 33
    assert bounds.transfer_words_in(2072) == 521


def test_outbound_content(bounds):
    share = bounds.content_share()
    assert int(share * 1000) == 984
    assert round(bounds.LINE_OUT_MB_S * share, 1) == 984.6


def total(terms):
    return round(sum(value for _, value in terms), 2)


def test_latency(bounds):
    budget, measured = bounds.HEADER_BUDGET_CYCLES, bounds.HEADER_MEASURED_CYCLES
    need = bounds.sequence_need(budget)
    assert round(need, 3) == 0.852
    assert round(bounds.sequence_need(measured), 3) == 0.785
    assert total(bounds.whole_block_terms(budget, need)) == 120.0
    assert total(bounds.whole_block_terms(measured, bounds.sequence_need(measured))) == 120.0
    assert total(bounds.whole_block_terms(budget, bounds.min_match_rate())) == 83.66
    assert total(bounds.first_byte_terms(budget, need)) == 38.00
    assert bounds.sequence_need(budget) < bounds.sequence_need(budget + 1)


# the controller rule of the interface chapter, section "Blocks with new tables"
def rule_allows(tables):
    blocks = set(tables)
    both = {0, 1} <= blocks
    if len(blocks) <= 1:
        return True
    if len(blocks) == 2:
        return not both
    if len(blocks) == 3:
        return not both and blocks not in ({0, 2, 3}, {1, 2, 3})
    if len(blocks) == 4:
        rest = blocks - {7}
        return 7 in blocks and not {0, 1} <= rest and rest not in ({0, 2, 3}, {1, 2, 3}, {0, 5, 6})
    return False


def test_frame_latency(bounds):
    us = lambda tables: round(bounds.frame_bound_cycles(tables) / bounds.CORE_MHZ, 2)
    assert (bounds.handoff_cycles(), bounds.last_segment_cycles(), bounds.limit_cycles()) == (9, 286, 9000)
    assert us(()) == us((7,)) < us((0,)) == 107.25
    assert us((0, 1)) == 120.83 and us((0, 2)) == 112.17
    assert us((4, 5, 6, 7)) == 113.36 and us((0, 5, 6, 7)) == 125.64 and us((0, 1, 2, 3)) == 147.97

    allowed = bounds.allowed_arrangements()
    every = [tables for count in range(9) for tables in itertools.combinations(range(8), count)]
    assert set(allowed) == {tables for tables in every if rule_allows(tables)}
    counts = [sum(1 for tables in allowed if len(tables) == count) for count in range(9)]
    assert counts == [1, 8, 27, 48, 27, 0, 0, 0, 0]
    measured = bounds.allowed_arrangements(bounds.HEADER_MEASURED_CYCLES)
    counts = [sum(1 for tables in measured if len(tables) == count) for count in range(9)]
    assert counts == [1, 8, 28, 56, 70, 55, 16, 0, 0]
    assert bounds.table_blocks_in_any_frame() == 4


def test_watchdog(bounds):
    assert bounds.log9_sequences() == 5440
    assert bounds.log9_bound_cycles() == 18342
    longest = sum(value for _, value in bounds.watchdog_terms())
    assert longest == 27369
    assert bounds.watchdog_minimum() == 32768 > longest > 32768 // 2


def spec_tables(title, first, path=None):
    import docutils.core
    from docutils import nodes

    path = path or os.path.join(HERE, "..", "doc", "specification.rst")
    tree = docutils.core.publish_doctree(open(path).read(), settings_overrides={"report_level": 5})
    section = [s for s in tree.findall(nodes.section) if s[0].astext() == title]
    assert len(section) == 1, title
    tables = [[[" ".join(entry.astext().split()) for entry in row.findall(nodes.entry)]
               for row in table.findall(nodes.row)] for table in section[0].findall(nodes.table)]
    tables = [rows for rows in tables if rows[0][0] == first]
    assert len(tables) == 1, (title, first)
    return " ".join(section[0].astext().split()), tables[0][0], tables[0][1:]


def latency_mismatches(bounds, path=None):
    text, header, body = spec_tables("Latency", "Term (µs)", path)
    budget = bounds.HEADER_BUDGET_CYCLES
    need = bounds.sequence_need(budget)
    first = [f"{value:.2f}" for _, value in bounds.first_byte_terms(budget, need)]
    first.insert(4, "n/a")
    columns = [first] + [[f"{value:.2f}" for _, value in bounds.whole_block_terms(budget, rate)]
                         for rate in (bounds.min_match_rate(), need)]
    for column in columns[1:]:
        column.append(f"{sum(float(value) for value in column):.2f}")
    columns[0].append(f"{sum(float(value) for value in first if value != 'n/a'):.2f}")
    found = [[line[index] for line in body] for index in (1, 2, 3)]
    mismatches = [f"column {index + 1}: {got} against {want}"
                  for index, (got, want) in enumerate(zip(found, columns)) if got != want]
    for index, rate in ((1, f"{need:.3f}"), (2, f"{bounds.min_match_rate():.2f}"), (3, f"{need:.3f}")):
        if f"at {rate} a cycle" not in header[index]:
            mismatches.append(f"header '{header[index]}' without {rate}")
    figures = [f"{bounds.sequence_need(bounds.HEADER_MEASURED_CYCLES):.3f}",
               f"{bounds.HEADER_MEASURED_CYCLES:,} cycles", f"{bounds.HUF_FILL_CYCLES} cycles"]
    for tables in [(0,), (0, 1), (4, 5, 6, 7), (0, 1, 2, 3), (0, 5, 6, 7)]:
        figures.append(f"{bounds.frame_bound_cycles(tables) / bounds.CORE_MHZ:.2f} µs")
    mismatches += [f"no '{figure}' in the text" for figure in figures if figure not in text]
    return mismatches


def test_specification_latency(bounds, tmp_path):
    assert latency_mismatches(bounds) == []
    text = open(os.path.join(HERE, "..", "doc", "specification.rst")).read()
    for old, new in (("85.49", "85.50"), ("0.785", "0.780"), ("147.97", "154.80")):
        assert old in text, old
        damaged = tmp_path / "specification.rst"
        damaged.write_text(text.replace(old, new))
        assert latency_mismatches(bounds, damaged), old


def watchdog_mismatches(bounds, path=None):
    text, header, body = spec_tables("Watchdog limit", "Term", path)
    terms = bounds.watchdog_terms()
    want = [f"{value:,}" for _, value in terms] + [f"{sum(value for _, value in terms):,}"]
    mismatches = [] if [line[1] for line in body] == want else [f"cycles {[line[1] for line in body]}"]
    minimum = bounds.watchdog_minimum()
    longest = sum(value for _, value in terms)
    bound = bounds.log9_bound_cycles()
    figures = [f"{minimum:,} cycles", f"{bounds.cycles_us(minimum):.1f} µs",
               f"{minimum - longest:,} cycles", f"{bounds.cycles_us(minimum - longest):.1f} µs",
               f"{bounds.HEADER_BUDGET_CYCLES:,} + {bounds.LOG9_REST_CYCLES} + "
               f"{bounds.LOG9_SEQUENCE_CYCLES * bounds.log9_sequences():,} = {bound:,} cycles",
               f"{bounds.cycles_us(bound):.2f} µs", f"{bounds.log9_sequences():,} sequences"]
    mismatches += [f"no '{figure}' in the text" for figure in figures if figure not in text]
    return mismatches


def test_specification_watchdog(bounds, tmp_path):
    assert watchdog_mismatches(bounds) == []
    text = open(os.path.join(HERE, "..", "doc", "specification.rst")).read()
    damaged = tmp_path / "specification.rst"
    damaged.write_text(text.replace("3 x 531", "3 x 1,043").replace("1,593", "3,129"))
    assert damaged.read_text() != text
    assert watchdog_mismatches(bounds, damaged)
    for old, new in (("244.56 µs", "201.70 µs"), ("5,440 sequences", "5,461 sequences")):
        assert old in text, old
        damaged.write_text(text.replace(old, new))
        assert watchdog_mismatches(bounds, damaged), old


def test_ready_round_trip(bounds):
    total = sum(value for _, value, _ in bounds.ready_round_trip_terms())
    assert total == 205
    assert total < bounds.min_transfer_ns() == 256
    assert bounds.flush_wait_ns() > total


def test_spi(bounds):
    assert round(bounds.spi_margin_ns()) == 23
    assert bounds.spi_max_sck_mhz() == 12.9
    assert bounds.spi_margin_ns(bounds.spi_max_sck_mhz()) > 0 > bounds.spi_margin_ns(13.0)


INTERFACE = os.path.join(HERE, "..", "doc", "interface.rst")
BUDGET_TITLES = {"Inbound data against the forwarded clock", "Inbound lane skew",
                 "Outbound data against the forwarded clock", "Flow-control pairs", "Outbound pause",
                 "Flush before ready", "Ready round trip", "SPI register port", "Reset pin",
                 "Configuration flash port"}


def budget(budgets, title, index=0):
    return [body for name, _, body in budgets if name == title][index]


def test_interface_budgets(bounds):
    budgets = bounds.interface_budgets(INTERFACE)
    assert {title for title, _, _ in budgets} == BUDGET_TITLES

    round_trip = sum(value for _, value, _ in bounds.ready_round_trip_terms())
    assert int(budget(budgets, "Ready round trip")[-1][1]) == bounds.min_transfer_ns() - round_trip
    assert int(budget(budgets, "SPI register port")[-1][1]) == round(bounds.spi_margin_ns())
    flush = budget(budgets, "Flush before ready")
    assert int(flush[0][1]) == bounds.flush_wait_ns() and int(flush[1][1]) == -round_trip
    assert int(budget(budgets, "Outbound pause")[1][1]) == 1000 * bounds.segment_words() / bounds.TX_MHZ


def test_budget_checker_refuses_bad_tables(bounds, tmp_path):
    text = open(INTERFACE).read()
    damaged = {
        "sum": text.replace("margin                                                                     561",
                            "margin                                                                     562"),
        "source": text.replace("-24   assumed", "-24   guessed"),
        "figure": text.replace("-420  Trellis", "-42O  Trellis"),
        "section": text.replace("Timing budgets\n--------------", "Timing\n------"),
    }
    for name, copy in damaged.items():
        assert copy != text, name
        path = tmp_path / f"{name}.rst"
        path.write_text(copy)
        with pytest.raises(ValueError):
            bounds.interface_budgets(path)


def test_engine_units(bounds):
    assert bounds.engine_units_luts() == 22896 > bounds.ENGINE_BUDGET
    assert bounds.design_luts() == 74643 < bounds.DEVICE_LUTS
    assert bounds.design_ebr() == 140 <= bounds.DEVICE_EBR
    assert sum(bounds.UNIT_BUDGETS.values()) <= bounds.ENGINE_BUDGET


def test_measured_lines(bounds, tmp_path):
    good = tmp_path / "good.txt"
    good.write_text("hdr mixed_4k block 1: 1048\n"
                    "fse grant 100 of_fifteen_codes_4k block 1: 1360 sequences in 2719 cycles\n"
                    "fse grant 56 of_codes_8_11_16k block 1: 5376 sequences in 5376 cycles\n"
                    "fse grant 56 of_codes_8_11_16k block 2: 10 sequences in 30 cycles\n")
    rates = bounds.measured_rates(good)
    assert round(rates[("of_fifteen_codes_4k", 100)], 2) == 0.50
    assert rates[("of_codes_8_11_16k", 56)] == pytest.approx(5386 / 5406)
    bad = tmp_path / "bad.txt"
    bad.write_text("fse grant 100 of_codes_8_11_4k block 1: 1280 sequences\n")
    with pytest.raises(ValueError):
        bounds.measured_rates(bad)
    empty = tmp_path / "empty.txt"
    empty.write_text("")
    with pytest.raises(ValueError):
        bounds.measured_rates(empty)


def test_manifest_refuses_bad_lines(bounds, tmp_path):
    path = tmp_path / "manifest.txt"
    path.write_text("of_codes_4_7_4k 2 valid GOOD 1360 7.54\n")
    with pytest.raises(ValueError):
        bounds.read_manifest(str(path))
    path.write_text("# nothing\n")
    with pytest.raises(ValueError):
        bounds.read_manifest(str(path))


# each check passes on a trace at its required rate and fails on a slow, short or broken one

def traces(row, unit, rate):
    if unit == "fse":
        count = row.sequences
        return f"rate v block 1: {count} sequences in {round(count / rate)} cycles\nPASS v\n"
    if unit == "huf":
        return f"rate v block 0: 4096 literals in {round(4096 / rate)} cycles\nPASS v\n"
    if unit == "exec":
        return f"rate v frame: 4096 bytes in {round(4096 / rate)} cycles\nPASS v\n"
    return top_trace(rate, 0)


def top_trace(rate, paused):
    return (f"rate tb_top s: {round(100000 * rate)} busy of 100000 words between frame ends 3 and 21\n"
            f"rate tb_top s: {paused} words of rx pause with the tx pair ready over transfers 4 to 21\n"
            "PASS tb_top s: 24 transfers\n")


@pytest.mark.parametrize("unit,name", [("fse", "of_codes_4_7_4k"), ("exec", "of_codes_4_7_4k"),
                                       ("huf", "literals_4bit_4k"), ("exec", "literals_4_5bit_4k"),
                                       ("top", "lengths_predefined_4k"), ("top", "of_codes_8_11_4k")])
def test_rate_check_fails_on_a_slow_trace(checker, rows, unit, name):
    row = rows[name]
    target = checker.required(unit, row)
    assert checker.judge(unit, row, traces(row, unit, target * 1.001))[1]
    assert not checker.judge(unit, row, traces(row, unit, target * 0.99))[1]
    good = traces(row, unit, target * 1.001)
    assert not checker.judge(unit, row, good.replace("PASS", "FAIL"))[1]
    assert not checker.judge(unit, row, good + "\nexit 1\n")[1]
    assert not checker.judge(unit, row, "PASS v\nPASS tb_top s\n")[1]
    assert not checker.judge(unit, row, good.replace(" cycles", " cycle").replace(" words", " word"))[1]
    assert not checker.judge(unit, row, "")[1]


# a literal-only case that the inbound link paces passes within one frame of the window and
# fails on any rx pause or a missing pause line
def test_fed_line_check(checker, rows):
    row = rows["literals_4bit_4k"]
    floor = checker.window_floor(row.occupancy(), 18)
    assert checker.feed_limited(row) and not checker.feed_limited(rows["literals_11bit_4k"])
    assert checker.judge("top", row, top_trace(floor * 1.001, 0))[1]
    assert not checker.judge("top", row, top_trace(floor * 0.999, 0))[1]
    assert not checker.judge("top", row, top_trace(row.occupancy(), 1))[1]
    no_pause_line = "".join(line for line in top_trace(row.occupancy(), 0).splitlines(True)
                            if "rx pause" not in line)
    assert not checker.judge("top", row, no_pause_line)[1]


def latency_trace(first, whole):
    return (f"latency tb_top l n tag 0: first byte {first:.3f} us, last byte {whole:.3f} us after the "
            f"last word in\nPASS tb_top l: 1 transfers\n")


def test_latency_check_fails_on_a_late_trace(checker, rows):
    row = rows["of_codes_4_7_16k"]
    assert checker.judge("latency", row, latency_trace(49.9, 119.9))[1]
    assert not checker.judge("latency", row, latency_trace(50.1, 119.9))[1]
    assert not checker.judge("latency", row, latency_trace(49.9, 120.1))[1]
    assert not checker.judge("latency", row, latency_trace(1, 2) + latency_trace(1, 2))[1]
    assert not checker.judge("latency", row, "PASS tb_top l\n")[1]


def test_rate_check_exit_code(tmp_path):
    script = os.path.join(SCRIPTS, "check_rates.py")
    log = tmp_path / "slow.log"
    log.write_text("rate v block 1: 1360 sequences in 1360 cycles\nPASS v\n")
    slow = subprocess.run([sys.executable, script, "--judge", "fse", str(log), "of_codes_4_7_4k"],
                          capture_output=True, text=True)
    assert slow.returncode == 1 and slow.stdout.startswith("MISS fse of_codes_4_7_4k: 1.000 against 1.481")
    log.write_text("rate v block 1: 1360 sequences in 900 cycles\nPASS v\n")
    fast = subprocess.run([sys.executable, script, "--judge", "fse", str(log), "of_codes_4_7_4k"],
                          capture_output=True, text=True)
    assert fast.returncode == 0, fast.stdout
    missing = subprocess.run([sys.executable, script, "--judge", "fse", str(tmp_path / "none.log"),
                              "of_codes_4_7_4k"], capture_output=True, text=True)
    assert missing.returncode == 1


# every family has its CI checks, and a listed miss says what it missed by

def ci_names():
    with open(os.path.join(HERE, "ci_checks.txt")) as lines:
        return {line.split("\t")[0] for line in lines if line.strip() and not line.startswith("#")}


def test_every_family_is_checked(rows):
    names = ci_names()
    families = {row.family for row in rows.values() if row.name.endswith("_4k")}
    for family in families:
        assert f"rate-{family}" in names, family
        assert f"latency-{family}" in names, family
    assert {"latency-table_blocks", "latency-table_blocks_long", "latency-lengths_log9",
            "latency-literal_matches", "latency-front_tables"} <= names


def test_listed_misses_give_figures():
    with open(os.path.join(HERE, "known_misses.txt")) as lines:
        for line in lines:
            if line.startswith(("rate-", "latency-")):
                name, reason = line.rstrip("\n").split("\t")
                assert any(character.isdigit() for character in reason), name
                assert name in ci_names(), name


def spec_rows():
    _, header, body = spec_tables("Rate families", "Case")
    return header, body


def test_specification_rate_table(rows):
    header, body = spec_rows()
    assert {line[0] for line in body} == set(rows)
    for line in body:
        row = rows[line[0]]
        figures = [f"{row.bits:.2f}"]
        if row.literal_only:
            figures += ["n/a", "n/a", "n/a", f"{row.huf():.2f}"]
        else:
            figures += [f"{row.pairable:.3f}", f"{row.pair_rate():.2f}", f"{row.fse():.2f}", "n/a"]
        figures += [f"{row.exec():.2f}", f"{100 * row.occupancy():.1f}"]
        assert line[1:] == figures, line[0]
