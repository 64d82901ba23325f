import importlib.util
import os

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "rate_bounds.py")


@pytest.fixture(scope="module")
def bounds():
    spec = importlib.util.spec_from_file_location("rate_bounds", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_engine_rate(bounds):
    assert round(bounds.engine_bytes_per_cycle(), 2) == 4.44
    assert round(bounds.min_match_rate(), 2) == 1.48
    assert round(bounds.feed_bits_per_cycle(), 1) == 17.8


def test_required_rate(bounds):
    assert bounds.required_rate(8.0) == pytest.approx(bounds.min_match_rate())
    assert round(bounds.required_rate(16.5), 2) == 1.08


def test_worst_order(bounds):
    assert bounds.worst_order_cycles(100, 56) == 72
    assert round(bounds.worst_order_rate(0.56), 2) == 1.39
    assert round(bounds.spread_rate(0.56), 2) == 1.56
    assert bounds.worst_order_rate(0.56) < bounds.min_match_rate()


def test_order_rate(bounds):
    adjacent = [True] * 56 + [False] * 44
    assert round(bounds.order_rate(adjacent), 2) == 1.39
    # the last two sequences of a block never pair
    assert bounds.order_rate([True] * 10) == pytest.approx(10 / 6)
    assert bounds.order_rate([True] * 10, lengths_rle=False) == 0.5


def test_wide_share(bounds):
    assert bounds.wide_share_limit(8, 4) == pytest.approx(112 / 256)
    assert bounds.wide_share_limit(8, 5) == pytest.approx(56 / 256)
    assert bounds.wide_share_limit(5, 5) == 0.0
    assert round(bounds.worst_order_rate(1 - bounds.wide_share_limit(8, 5)), 2) == 1.64


def test_predefined_offsets(bounds):
    widths = bounds.predefined_of_widths()
    assert sum(abs(count) for count in bounds.OF_PREDEFINED_COUNTS) == 32
    assert [code for code, found in widths.items() if found == [4]] == [6, 7, 8]
    assert all(widths[bounds.offset_code(offset)] == [5] for offset in range(5, 61))


def test_predefined_offsets_match_model(bounds):
    from zmodel.fse import DEFAULT_COUNTS
    assert list(bounds.OF_PREDEFINED_COUNTS) in [list(counts) for counts in DEFAULT_COUNTS.values()]


def test_literals(bounds):
    assert bounds.literal_peak_bytes() == 8
    assert round(bounds.literal_rate_with_gap(16384), 1) == 7.5
    assert round(bounds.literal_feed_bytes(4), 2) == 4.44


def test_outbound_content(bounds):
    share = bounds.content_share()
    assert int(share * 1000) == 984
    assert round(bounds.LINE_OUT_MB_S * share, 1) == 984.6


def test_latency(bounds):
    first = sum(value for _, value in bounds.first_byte_terms(bounds.HEADER_BUDGET_CYCLES, 1.5))
    assert first < bounds.FIRST_BYTE_LIMIT_US
    whole = sum(value for _, value in bounds.whole_block_terms(bounds.HEADER_BUDGET_CYCLES, 1.0))
    assert whole < bounds.WHOLE_BLOCK_LIMIT_US
    assert bounds.table_blocks_that_fit(1700) == 4
    assert bounds.table_blocks_time(8, 1700) > bounds.WHOLE_BLOCK_LIMIT_US


def test_ready_round_trip(bounds):
    total = sum(value for _, value, _ in bounds.ready_round_trip_terms())
    assert total == 197
    assert total < bounds.min_transfer_ns() == 256
    assert bounds.flush_wait_ns() > total


def test_spi(bounds):
    assert round(bounds.spi_margin_ns()) == 23
    assert bounds.spi_max_sck_mhz() == 12.9
    assert bounds.spi_margin_ns(bounds.spi_max_sck_mhz()) > 0 > bounds.spi_margin_ns(13.0)


INTERFACE = os.path.join(HERE, "..", "doc", "interface.rst")
BUDGET_TITLES = {"Inbound data against the forwarded clock", "Inbound lane skew",
                 "Outbound data against the forwarded clock", "Flow-control pairs", "Outbound pause",
                 "Flush before ready", "Ready round trip", "SPI register port", "Reset pin"}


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
        "sum": text.replace("margin                                                                      385",
                            "margin                                                                      386"),
        "source": text.replace("-24   assumed", "-24   guessed"),
        "figure": text.replace("-640  assumed", "-64O  assumed"),
        "section": text.replace("Timing budgets\n--------------", "Timing\n------"),
    }
    for name, copy in damaged.items():
        assert copy != text, name
        path = tmp_path / f"{name}.rst"
        path.write_text(copy)
        with pytest.raises(ValueError):
            bounds.interface_budgets(path)


def test_families_need_the_model(bounds):
    rows = bounds.family_rows()
    names = [row[0] for row in rows]
    assert len(rows) == 18 and "of_worst_case_16k" in names
    misses = sorted(row[0] for row in rows if row[1] and row[5] < row[6])
    assert misses == ["lengths_predefined_16k", "lengths_predefined_4k"]


def test_engine_units(bounds):
    assert bounds.ENGINES * bounds.engine_units_luts() == 112707
    assert bounds.ENGINES * bounds.engine_units_luts() > bounds.DEVICE_LUTS


def test_measured_lines(bounds, tmp_path):
    good = tmp_path / "good.txt"
    good.write_text("hdr mixed_4k block 1: 1041\n"
                    "fse grant 100 of_codes_8_11_4k block 1: 1280 sequences in 641 cycles\n")
    assert round(bounds.measured_rates(good)[("of_codes_8_11_4k", 100)], 2) == 2.00
    bad = tmp_path / "bad.txt"
    bad.write_text("fse grant 100 of_codes_8_11_4k block 1: 1280 sequences\n")
    with pytest.raises(ValueError):
        bounds.measured_rates(bad)
    empty = tmp_path / "empty.txt"
    empty.write_text("")
    with pytest.raises(ValueError):
        bounds.measured_rates(empty)
