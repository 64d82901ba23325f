#!/usr/bin/env python3
"""Write the stimulus files of the top-level testbench, one per scenario."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from zmodel.decoder import Status  # noqa: E402
from zmodel.encoder import Table  # noqa: E402
from zmodel.generator import Composer  # noqa: E402
from zmodel.link import (MAX_FRAME_BYTES, crc8, expected_output, segments, transfer_words,  # noqa: E402
                         watchdog_output, window_fault_output)

SCENARIOS = ("short", "stalls", "threshold", "framing", "unchecked", "oversize",
             "clock_loss", "retrain", "flush_races", "all_tags", "page_return", "resets",
             "registers", "skew", "reset_alone", "tx_unlock", "watchdog", "parity", "counters",
             "flash", "output_room", "lane_groups", "idle_slip", "tx_retrain", "queue_full", "flush_reuse",
             "tx_unlock_last")

# frame kinds: a framing fault takes the alignment-loss path
KIND_NORMAL = 0
KIND_FRAMING = 1
KIND_PREFIX = 2
KIND_REFUSED = 3

# late transfer starts, counted from the rx pair leaving ready or from the third retrain edge
AFTER_RX_PAUSE = 0
AFTER_RETRAIN = 1

# tx pair modes
TX_READY = 0
TX_HELD = 1
TX_RANDOM = 2
TX_DRIP = 3

REGISTER_ID = 0x00
REGISTER_VERSION = 0x01
REGISTER_STATUS = 0x02
REGISTER_CONTROL = 0x03
REGISTER_OPEN_LOW = 0x04
REGISTER_OPEN_HIGH = 0x05
REGISTER_WATCHDOG_LIMIT = 0x06
REGISTER_FRAMES_IN = 0x08
REGISTER_FRAMES_GOOD = 0x09
REGISTER_FRAMES_UNCHECKED = 0x0A
REGISTER_FRAMES_ERROR = 0x0B
REGISTER_LINK_LOSSES = 0x0C
REGISTER_CRC_ERRORS = 0x0D
REGISTER_WATCHDOGS = 0x0E
REGISTER_LOG_COUNT = 0x10
REGISTER_LOG_POP = 0x11
REGISTER_FLASH_ADDRESS = 0x18
REGISTER_FLASH_DATA = 0x19
REGISTER_FLASH_COMMAND = 0x1A
REGISTER_FLASH_STATUS = 0x1B
REGISTER_FLASH_ID = 0x1C
REGISTER_FLASH_REFUSED = 0x1D
REGISTER_FLASH_REBOOT = 0x1E

FLASH_READ_ID = 1
FLASH_READ = 2
FLASH_READ_STATUS = 3
FLASH_PROGRAM = 4
FLASH_ERASE = 5
FLASH_REBOOT_KEY = 0x424F4F54
FLASH_IDENTITY = 0xA54018
FLASH_GOLDEN_BASE = 0x200000
FLASH_REFUSED_STATUS = 0xF

# locked, aligned, accepting, tx pair ready, both other plls locked; the epoch is masked
STATUS_IDLE = 0x0000300F
STATUS_IDLE_MASK = 0xFFFFF1FF

SKEW_STEP_PS = 2000

# watchdog limits in core_clk cycles: the reset value, the register's minimum, and two below it
# that the testbench reaches by forcing off the clamp: one below the header stage's time to its
# first block, and one that ends the listed frames between blocks
WATCHDOG_DEFAULT = 0x10000
WATCHDOG_MINIMUM = 0x8000
WATCHDOG_SHORT = 16
WATCHDOG_MIDDLE = 300

# transfer events queued at most, from two events in any 33 rx_clk cycles against one taken
# every ctrl_clk cycle, with both pointer synchronizers in the way
EVENT_QUEUE_BOUND = 4

# log entry fields checked: valid, tag and status, not the engine
LOG_MASK = 0x803F0F00

MINIMUM_CASES = ("overlapping_matches", "rle_blocks", "literals_rle_headers")
HEADER_ERROR_CASES = ("corrupt_magic", "corrupt_reserved_descriptor")
LARGEST_CASE = "frame_limit"
TWO_SEGMENT_CASE = "sequences_fse"


class Case:
    def __init__(self, name, tag, kind, status, directory):
        self.name = name
        self.tag = tag
        self.kind = kind
        self.status = Status[status]
        path = os.path.join(directory, name)
        with open(path + ".zst", "rb") as handle:
            self.frame = handle.read()
        if not self.frame:
            raise SystemExit("%s.zst is empty" % path)
        self.link = None
        if kind == "link-corrupt":
            self.link = read_words(path + ".link")
        with open(path + ".exp") as handle:
            records = [line.split() for line in handle if line.strip() and line[0] != "#"]
        listed = [record for record in records if record[0] == "status"]
        if len(listed) != 1 or int(listed[0][1], 16) != self.status:
            raise SystemExit("%s.exp: status record does not match the manifest" % path)


def read_words(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and line[0] != "#"]
    if not words:
        raise SystemExit("%s holds no words" % path)
    return words


def read_cases(directory):
    cases = {}
    with open(os.path.join(directory, "manifest.txt")) as handle:
        for line in handle:
            if not line.strip() or line[0] == "#":
                continue
            fields = line.split()
            # the rate manifest adds the sequence count, bits a sequence and pairable share
            if len(fields) not in (4, 7):
                raise SystemExit("manifest line not understood: %s" % line.strip())
            name, tag, kind, status = fields[:4]
            cases[name] = Case(name, int(tag), kind, status, directory)
    if not cases:
        raise SystemExit("manifest lists no cases")
    return cases


class Scenario:
    def __init__(self, name, cases, limit_us):
        self.name = name
        self.cases = cases
        self.limit_us = limit_us
        self.frames = []
        self.commands = []
        self.next_tag = 0

    def take_tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % 64
        return tag

    def add_frame(self, name, tag, status, kind, words, expected):
        self.frames.append((name, tag, status, kind, words, expected))
        return len(self.frames) - 1

    def case(self, name, tag=None, lost=False):
        """Frame of a listed case, on its own tag unless another is given. A lost frame
        must end with a LINK_LOST segment and nothing else."""
        case = self.cases[name]
        if case.link is not None:
            return self.add_frame(name, case.tag, case.status, link_kind(case), case.link,
                                  segments(case.tag, case.status, b""))
        tag = case.tag if tag is None else tag
        result = expected_output(tag, case.frame)
        if result.status != case.status:
            raise SystemExit("%s: model gives %s, manifest %s"
                             % (name, result.status.name, case.status.name))
        words = transfer_words(tag, case.frame)
        if lost:
            return self.add_frame(name + "/lost", tag, Status.LINK_LOST, KIND_NORMAL, words,
                                  segments(tag, Status.LINK_LOST, b""))
        return self.add_frame(name, tag, result.status, KIND_NORMAL, words, result.segments)

    def frame_of(self, name, tag, data):
        """A frame built here rather than listed, with the model's result on the given tag."""
        result = expected_output(tag, data)
        return self.add_frame(name, tag, result.status, KIND_NORMAL, transfer_words(tag, data),
                              result.segments)

    def watchdog_case(self, name, tag, frame=None):
        """A listed case that the watchdog ends, after any whole leading segments."""
        frame = self.cases[name].frame if frame is None else frame
        result = watchdog_output(tag, frame)
        return self.add_frame(name + "/watchdog", tag, result.status, KIND_PREFIX,
                              transfer_words(tag, frame), result.segments)

    def window_fault_case(self, name, tag):
        """A listed case decoded while every window byte is stored with a wrong parity bit."""
        case = self.cases[name]
        result = window_fault_output(tag, case.frame)
        return self.add_frame(name + "/parity", tag, result.status, KIND_NORMAL,
                              transfer_words(tag, case.frame), result.segments)

    def refused_case(self, name, tag):
        """A listed case with a stored bit flipped in the output fifo, which the device sends with
        a refused segment and counts as PARITY."""
        case = self.cases[name]
        result = expected_output(tag, case.frame)
        return self.add_frame(name + "/refused", tag, result.status, KIND_REFUSED,
                              transfer_words(tag, case.frame), result.segments)

    def damaged_start(self, name, label, start):
        """A listed case whose start word is replaced, so it takes the alignment-loss path."""
        case = self.cases[name]
        tag = self.take_tag()
        words = transfer_words(tag, case.frame)
        words[0] = start(tag, len(case.frame))
        return self.add_frame("%s/%s" % (name, label), tag, Status.LINK_LOST, KIND_FRAMING,
                              words, segments(tag, Status.LINK_LOST, b""))

    def send(self, frame):
        self.emit("send", frame)

    def send_case(self, name, tag=None, lost=False):
        frame = self.case(name, tag, lost)
        self.send(frame)
        return frame

    def tag_of(self, frame):
        return self.frames[frame][1]

    def emit(self, *fields):
        self.commands.append(" ".join(field if isinstance(field, str) else "%x" % field
                                      for field in fields))

    def lines(self):
        lines = ["scenario %s" % self.name, "limit %x" % self.limit_us]
        for number, (name, tag, status, kind, words, expected) in enumerate(self.frames):
            expected = expected or []
            lines.append("frame %x %x %x %x %s %x %x"
                         % (number, tag, status, kind, name, len(words), len(expected)))
            lines += ["%08x" % word for word in words]
            for segment in expected:
                lines.append("%x" % len(segment))
                lines += ["%016x" % word for word in segment]
        return lines + self.commands + ["end"]


def link_kind(case):
    return KIND_FRAMING if case.status == Status.LINK_LOST else KIND_NORMAL


def start_with_marker(marker):
    def start(tag, length):
        upper = (marker << 20) | (tag << 14) | length
        return (upper << 8) | crc8(((0xA << 20) | (tag << 14) | length).to_bytes(3, "big"))
    return start


def start_with_length(length_field):
    def start(tag, length):
        upper = (0xA << 20) | (tag << 14) | length_field
        return (upper << 8) | crc8(upper.to_bytes(3, "big"))
    return start


def plain_cases(cases, kinds):
    return [name for name, case in cases.items() if case.kind in kinds]


def short(cases):
    scenario = Scenario("short", cases, 4000)
    for name in plain_cases(cases, ("valid", "corrupt")):
        scenario.send_case(name)
    scenario.emit("drain")
    return scenario


def stalls(cases):
    scenario = Scenario("stalls", cases, 6000)

    # tx pair held at pause long enough that the engines fill and the rx pair pauses
    scenario.emit("tx_pair", TX_HELD)
    for _ in range(2):
        for name in ("content_limit", "mixed_4k", "small_window", "huffman_long_codes"):
            scenario.send_case(name, scenario.take_tag())
    for index in range(24):
        scenario.send_case(MINIMUM_CASES[index % 3], scenario.take_tag())
    scenario.emit("wait_pause")
    scenario.emit("delay", 20000)

    # random pauses on the tx pair while the transfers go on
    scenario.emit("tx_pair", TX_RANDOM)
    for name in plain_cases(cases, ("valid",)):
        scenario.send_case(name, scenario.take_tag())
    scenario.emit("drain")
    scenario.emit("tx_pair", TX_READY)
    return scenario


def threshold(cases):
    scenario = Scenario("threshold", cases, 6000)

    # with the output held, five 12 KB frames leave exactly one engine with six free pages
    scenario.emit("tx_pair", TX_HELD)
    for _ in range(5):
        scenario.send_case(LARGEST_CASE, scenario.take_tag())

    # minimum transfers back to back, then a largest frame that must wait for room
    for index in range(12):
        scenario.send_case(MINIMUM_CASES[index % 3], scenario.take_tag())
    scenario.send_case(LARGEST_CASE, scenario.take_tag())
    scenario.emit("wait_pause")
    scenario.emit("delay", 5000)
    scenario.emit("tx_pair", TX_READY)

    # the engines drain while minimum transfers keep arriving at the threshold
    for index in range(60):
        if index % 20 == 10:
            scenario.send_case(LARGEST_CASE, scenario.take_tag())
        scenario.send_case(MINIMUM_CASES[index % 3], scenario.take_tag())
    scenario.emit("drain")
    return scenario


def framing(cases):
    scenario = Scenario("framing", cases, 4000)
    damaged = (("raw_block", "bad_marker", start_with_marker(0x2)),
               ("repeat_offsets", "zero_length", start_with_length(0)))
    faults = plain_cases(cases, ("link-corrupt",)) + list(damaged)

    # every fault lands while frames of several segments are open
    for fault in faults:
        scenario.send_case("content_limit", scenario.take_tag())
        scenario.send_case("mixed_4k", scenario.take_tag())
        if isinstance(fault, tuple):
            scenario.send(scenario.damaged_start(*fault))
        else:
            scenario.send_case(fault)
        for name in ("raw_block", "sequences_fse", "overlapping_matches"):
            scenario.send_case(name, scenario.take_tag())
        scenario.emit("drain")
    return scenario


def unchecked(cases):
    scenario = Scenario("unchecked", cases, 1000)
    for name in ("rle_blocks", "size_field_eight_bytes", "corrupt_unchecked_literal",
                 "raw_block", "corrupt_unchecked_literal", "rle_blocks"):
        scenario.send_case(name, scenario.take_tag())
    scenario.emit("drain")
    return scenario


def oversize(cases):
    scenario = Scenario("oversize", cases, 2000)
    for name in ("mixed_4k", "raw_block", "corrupt_frame_over_limit", "sequences_fse",
                 "content_limit", "corrupt_frame_over_limit", "overlapping_matches"):
        scenario.send_case(name, scenario.take_tag())
    scenario.emit("drain")
    return scenario


def traffic(scenario, names=("raw_block", "mixed_2k", "sequences_fse", "rle_blocks")):
    for name in names:
        scenario.send_case(name, scenario.take_tag())


def every_page_back(scenario):
    """Six largest frames need all 36 pages while the output is held."""
    scenario.emit("wait_ready")
    scenario.emit("tx_pair", TX_HELD)
    for _ in range(6):
        scenario.send_case(LARGEST_CASE, scenario.take_tag())
    scenario.emit("wait_sent")
    scenario.emit("tx_pair", TX_READY)
    scenario.emit("drain")


def clock_loss(cases):
    scenario = Scenario("clock_loss", cases, 5000)

    # mid-transfer
    traffic(scenario, ("content_limit", "mixed_4k"))
    scenario.emit("cut", scenario.case("huffman_long_codes", scenario.take_tag()), 100, 3000)
    traffic(scenario)
    scenario.emit("drain")

    # mid-decode
    traffic(scenario, ("mixed_4k",))
    scenario.send_case("frame_limit", scenario.take_tag())
    scenario.emit("wait_sent")
    scenario.emit("delay", 1000)
    scenario.emit("stop", 3000)
    traffic(scenario)
    scenario.emit("drain")

    # mid-output
    frame = scenario.send_case("content_limit", scenario.take_tag())
    traffic(scenario, ("mixed_2k", "small_window"))
    scenario.emit("wait_segment", scenario.tag_of(frame), 3, 20)
    scenario.emit("stop", 3000)
    traffic(scenario)
    scenario.emit("drain")
    return scenario


def retrain(cases):
    scenario = Scenario("retrain", cases, 4000)

    # at a segment boundary
    frame = scenario.send_case("content_limit", scenario.take_tag())
    traffic(scenario, ("mixed_4k", "small_window"))
    scenario.emit("wait_segment_end", scenario.tag_of(frame), 2)
    scenario.emit("retrain", 2000)
    traffic(scenario)
    scenario.emit("drain")

    # in the middle of a segment
    frame = scenario.send_case("content_limit", scenario.take_tag())
    traffic(scenario, ("mixed_4k",))
    scenario.emit("wait_segment", scenario.tag_of(frame), 1, 60)
    scenario.emit("retrain", 2000)
    traffic(scenario)
    scenario.emit("drain")

    # through the register port
    frame = scenario.send_case("content_limit", scenario.take_tag())
    scenario.emit("wait_segment", scenario.tag_of(frame), 1, 10)
    scenario.emit("loss")
    scenario.emit("spi_write", REGISTER_CONTROL, 1)
    traffic(scenario)
    scenario.emit("drain")
    return scenario


def flush_races(cases):
    scenario = Scenario("flush_races", cases, 4000)

    # a transfer started inside the round trip after the rx pair leaves ready, on tag 0
    scenario.emit("wait_ready")
    scenario.emit("late", scenario.case("raw_block", 0, lost=True), AFTER_RX_PAUSE, 100)
    scenario.emit("retrain", 2000)
    scenario.emit("drain")
    scenario.send_case("raw_block", 0)
    scenario.emit("drain")

    # transfers started 0 to 8 rx_clk cycles after the loss
    for offset in range(9):
        scenario.emit("wait_ready")
        scenario.emit("late", scenario.case(MINIMUM_CASES[offset % 3], scenario.take_tag(), lost=True),
                      AFTER_RETRAIN, 8 * offset)
        scenario.emit("retrain", 1500)
        scenario.emit("drain")

    # a committed first segment that is still unsent at the retrain; the flush of the last
    # loss needs a ready tx pair, so the pair is held only once the rx pair is ready again
    scenario.emit("wait_ready")
    scenario.emit("tx_pair", TX_HELD)
    scenario.send_case(TWO_SEGMENT_CASE, scenario.take_tag(), lost=True)
    scenario.emit("wait_sent")
    scenario.emit("delay", 20000)
    scenario.emit("tx_pair", TX_READY)
    scenario.emit("retrain", 2000)
    scenario.emit("drain")

    # a second loss while the flush of the first is running
    scenario.emit("wait_ready")
    scenario.emit("tx_pair", TX_HELD)
    for index in range(10):
        scenario.send_case(MINIMUM_CASES[index % 3], scenario.take_tag(), lost=True)
    scenario.emit("wait_sent")
    scenario.emit("delay", 2000)
    scenario.emit("tx_pair", TX_READY)
    scenario.emit("retrain", 1500)
    scenario.emit("wait_flush")
    scenario.emit("retrain", 1500)
    scenario.emit("drain")
    traffic(scenario)
    scenario.emit("drain")
    return scenario


def all_tags(cases):
    scenario = Scenario("all_tags", cases, 4000)

    # every tag open at one loss, then every tag reused; frames that fail in their header leave
    # a two-word segment each, so all 64 fit in the output FIFOs while the output is held
    scenario.emit("wait_ready")
    scenario.emit("tx_pair", TX_HELD)
    for tag in range(64):
        scenario.send_case(HEADER_ERROR_CASES[tag % 2], tag, lost=True)
    scenario.emit("wait_sent")
    scenario.emit("delay", 2000)
    scenario.emit("tx_pair", TX_READY)
    scenario.emit("retrain", 1500)
    scenario.emit("drain")
    for tag in range(64):
        scenario.send_case(MINIMUM_CASES[tag % 3], tag)
    scenario.emit("drain")
    return scenario


# Eight frames open at a retrain of a ready TX pair, the last on tag 29 with a failing
# checksum, which the controller sends again on its first ready sample after the flush.
REUSED_TAG = 29


def flush_reuse(cases):
    scenario = Scenario("flush_reuse", cases, 1500)
    scenario.emit("wait_ready")
    for tag in range(7):
        scenario.send_case("content_limit", tag)
    scenario.send_case("corrupt_checksum", REUSED_TAG, lost=True)
    scenario.emit("wait_sent")
    scenario.emit("expect_open", 8)
    scenario.emit("retrain", 2000)
    scenario.send_case("raw_block", REUSED_TAG)
    scenario.emit("drain")
    scenario.emit("expect_note", "start_on_first_ready_after_loss", 1)
    scenario.emit("check_counts")
    return scenario


def page_return(cases):
    scenario = Scenario("page_return", cases, 6000)

    # one-page and six-page frames alternately at full rate
    for _ in range(4):
        scenario.send_case("overlapping_matches", scenario.take_tag())
        scenario.send_case(LARGEST_CASE, scenario.take_tag())
    scenario.emit("drain")

    # clock stopped inside a 12 KB transfer, whose pages must come back
    scenario.emit("cut", scenario.case(LARGEST_CASE, scenario.take_tag(), lost=True), 1500, 3000)
    scenario.emit("drain")

    every_page_back(scenario)
    return scenario


# Content lengths that end frames at different words of a segment, the largest first so that
# every engine is busy while the output drips.
ROOM_CASES = (LARGEST_CASE, "content_limit", "mixed_4k", LARGEST_CASE, "mixed_2k", "sequences_fse",
              "content_limit", LARGEST_CASE, "mixed_4k", "repeat_offsets", LARGEST_CASE, "content_limit")


def output_room(cases):
    scenario = Scenario("output_room", cases, 3000)

    # output held until the fifos reach their room limit, then let out in short bursts
    scenario.emit("tx_pair", TX_HELD)
    for name in ROOM_CASES[:3]:
        scenario.send_case(name, scenario.take_tag())
    scenario.emit("wait_pause")
    scenario.emit("tx_pair", TX_DRIP)
    for name in ROOM_CASES[3:]:
        scenario.send_case(name, scenario.take_tag())
    scenario.emit("wait_sent")
    scenario.emit("expect_reached", "out_fifo_words", 0x180)
    scenario.emit("expect_reached", "staging_words", 0x17E)
    scenario.emit("tx_pair", TX_READY)
    scenario.emit("drain")
    return scenario


# Oversize transfers take no pages, so while every engine has six free pages they all go to engine
# 0 until its descriptor queue is full. On a fresh device that queue fills with the push of
# oversize transfer QUEUE_FILLED_AT (from 0), and the valid frame is sent right behind it. With
# one idle word the next engine is chosen while the transfer before is still in reception, with
# three and seven words in the first and last cycle in which its descriptor is on its way to the
# queue and the full flag does not show it yet.
QUEUE_OVERSIZE = 26
QUEUE_FILLED_AT = 21
QUEUE_PARTS = ((1, "mixed_2k"), (1, None), (3, None), (7, None))


def queue_full(cases):
    scenario = Scenario("queue_full", cases, 6000)
    oversize = cases["corrupt_frame_over_limit"].frame[:MAX_FRAME_BYTES + 1]

    for idle, valid in QUEUE_PARTS:
        if valid and len(cases[valid].frame) > 1536:
            raise SystemExit("queue_full: %s is over 1.5 KB" % valid)

        # output held from the start, one largest frame in each engine
        scenario.emit("tx_pair", TX_HELD)
        scenario.emit("idle_words", idle)
        for _ in range(3):
            scenario.send_case(LARGEST_CASE, scenario.take_tag())

        for index in range(QUEUE_OVERSIZE):
            scenario.send(scenario.frame_of("oversize_%d" % index, scenario.take_tag(), oversize))
            if valid and index == QUEUE_FILLED_AT:
                scenario.send_case(valid, scenario.take_tag())
        scenario.emit("wait_sent")
        scenario.emit("delay", 20000)
        scenario.emit("tx_pair", TX_READY)
        scenario.emit("drain")

    scenario.emit("idle_words", 1)
    every_page_back(scenario)
    return scenario


def resets(cases):
    scenario = Scenario("resets", cases, 5000)

    # reset pin in mid-traffic, then a register read and a transfer right after it
    frame = scenario.send_case("content_limit", scenario.take_tag())
    traffic(scenario, ("mixed_4k", "small_window"))
    scenario.emit("wait_segment", scenario.tag_of(frame), 1, 30)
    scenario.emit("reset", 1000)
    scenario.emit("spi_read", REGISTER_ID, 0x5A535444, 0xFFFFFFFF)
    traffic(scenario)
    scenario.emit("drain")
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE, STATUS_IDLE_MASK)

    # rx reset: the forwarded clock stops long enough to unlock the rx pll
    frame = scenario.send_case("content_limit", scenario.take_tag())
    scenario.emit("wait_segment", scenario.tag_of(frame), 1, 1)
    scenario.emit("stop", 3000)
    scenario.emit("spi_read", REGISTER_ID, 0x5A535444, 0xFFFFFFFF)
    traffic(scenario)
    scenario.emit("drain")

    # tx retrain
    frame = scenario.send_case("content_limit", scenario.take_tag())
    scenario.emit("wait_segment", scenario.tag_of(frame), 1, 1)
    scenario.emit("retrain", 1000)
    scenario.emit("spi_read", REGISTER_ID, 0x5A535444, 0xFFFFFFFF)
    traffic(scenario)
    scenario.emit("drain")
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE, STATUS_IDLE_MASK)
    return scenario


def flash_preset(address):
    """Content of a flash byte that nothing has written, as the flash model gives it."""
    return (address ^ (address >> 8) ^ (address >> 16) ^ 0x5A) & 0xFF


def flash(cases):
    scenario = Scenario("flash", cases, 3000)
    words = [(0x9E3779B9 * (index + 1)) & 0xFFFFFFFF for index in range(128)]
    sector = 0x010000

    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_READ_ID)
    scenario.emit("flash_idle", 50)
    scenario.emit("spi_read", REGISTER_FLASH_ID, FLASH_IDENTITY, 0xFFFFFFFF)

    # update: erase one 64 KB sector, program two pages, read both back
    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, sector + 0x1234)
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_ERASE)
    scenario.emit("spi_read", REGISTER_FLASH_STATUS, 0x01, 0x3F)
    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, 0)
    scenario.emit("flash_idle", 200)
    scenario.emit("spi_read", REGISTER_FLASH_STATUS, 0x20, 0x3F)
    scenario.emit("spi_read", REGISTER_FLASH_ADDRESS, sector + 0x1234, 0xFFFFFFFF)
    scenario.emit("flash_counts", 0, 1)

    # read status clears the ignored bit, and an unknown code does nothing
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_READ_STATUS)
    scenario.emit("flash_idle", 50)
    scenario.emit("spi_read", REGISTER_FLASH_STATUS, 0, 0xFF3F)
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, 7)
    scenario.emit("spi_read", REGISTER_FLASH_STATUS, 0, 0xFF3F)
    for address in (sector, sector + 0xFFFF):
        scenario.emit("flash_byte", address, 0xFF)
    scenario.emit("flash_byte", sector + 0x10000, flash_preset(sector + 0x10000))

    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, sector)
    for page in range(2):
        for word in words[page * 64:(page + 1) * 64]:
            scenario.emit("spi_write", REGISTER_FLASH_DATA, word)
        scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_PROGRAM | (64 << 8))
        scenario.emit("flash_idle", 200)
    scenario.emit("spi_read", REGISTER_FLASH_ADDRESS, sector + 0x200, 0xFFFFFFFF)
    scenario.emit("flash_counts", 2, 1)
    scenario.emit("flash_byte", sector, words[0] >> 24)
    scenario.emit("flash_byte", sector + 0x200, 0xFF)

    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, sector)
    for page in range(2):
        scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_READ | (64 << 8))
        scenario.emit("flash_idle", 200)
        for word in words[page * 64:(page + 1) * 64]:
            scenario.emit("spi_read", REGISTER_FLASH_DATA, word, 0xFFFFFFFF)

    # golden region: an erase at its base and a program of the last page are refused
    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, FLASH_GOLDEN_BASE)
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_ERASE)
    scenario.emit("spi_read", REGISTER_FLASH_STATUS, 0x08, 0x3F)
    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, 0xFFFF00)
    for _ in range(64):
        scenario.emit("spi_write", REGISTER_FLASH_DATA, 0)
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_PROGRAM | (64 << 8))
    scenario.emit("spi_read", REGISTER_FLASH_STATUS, 0x08, 0x3F)
    scenario.emit("flash_counts", 2, 1)
    scenario.emit("flash_preset", FLASH_GOLDEN_BASE, 256)
    scenario.emit("flash_preset", 0xFFFF00, 256)
    scenario.emit("spi_read", REGISTER_FLASH_REFUSED, 2, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_LOG_COUNT, 2, 0xFFFFFFFF)
    for command in (FLASH_ERASE, FLASH_PROGRAM):
        scenario.emit("spi_read", REGISTER_LOG_POP,
                      (1 << 31) | (command << 16) | (FLASH_REFUSED_STATUS << 8) | 3, 0x803F0F03)

    # the golden region still reads back through the port, one address below it still programs
    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, FLASH_GOLDEN_BASE)
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_READ | (1 << 8))
    scenario.emit("flash_idle", 50)
    golden = [flash_preset(FLASH_GOLDEN_BASE + offset) for offset in range(4)]
    scenario.emit("spi_read", REGISTER_FLASH_DATA, int.from_bytes(bytes(golden), "big"), 0xFFFFFFFF)
    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, FLASH_GOLDEN_BASE - 4)
    scenario.emit("spi_write", REGISTER_FLASH_DATA, 0)
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_PROGRAM | (1 << 8))
    scenario.emit("flash_idle", 50)
    scenario.emit("spi_read", REGISTER_FLASH_STATUS, 0, 0x3F)
    scenario.emit("flash_counts", 3, 1)

    # a reset while the flash erases: busy holds until the flash is idle
    scenario.emit("spi_write", REGISTER_FLASH_ADDRESS, sector + 0x10000)
    scenario.emit("spi_write", REGISTER_FLASH_COMMAND, FLASH_ERASE)
    scenario.emit("delay", 5000)
    scenario.emit("reset", 1000)
    scenario.emit("flash_idle", 200)
    scenario.emit("flash_counts", 3, 2)
    scenario.emit("flash_byte", sector + 0x10000, 0xFF)

    # a wrong key does nothing, the key pulses PROGRAMN
    scenario.emit("spi_write", REGISTER_FLASH_REBOOT, FLASH_REBOOT_KEY ^ 1)
    scenario.emit("delay", 2000)
    scenario.emit("expect_reboot")
    scenario.emit("spi_write", REGISTER_FLASH_REBOOT, FLASH_REBOOT_KEY)
    scenario.emit("wait_reboot", 20)
    return scenario


def registers(cases):
    scenario = Scenario("registers", cases, 1000)
    scenario.emit("wait_ready")
    scenario.emit("spi_read", REGISTER_ID, 0x5A535444, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_VERSION, 0x00010000, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE, STATUS_IDLE_MASK)
    scenario.emit("spi_read", REGISTER_LOG_COUNT, 0, 0xFFFFFFFF)

    names = ("raw_block", "rle_blocks", "sequences_fse", "corrupt_magic", "mixed_2k")
    counts = {Status.GOOD: 0, Status.UNCHECKED: 0}
    error = None
    for name in names:
        frame = scenario.send_case(name, scenario.take_tag())
        status = scenario.frames[frame][2]
        if status in counts:
            counts[status] += 1
        else:
            error = (scenario.tag_of(frame), status)
    scenario.emit("drain")

    scenario.emit("spi_read", REGISTER_OPEN_LOW, 0, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_OPEN_HIGH, 0, 0xFFFFFFFF)
    scenario.emit("spi_write", REGISTER_CONTROL, 2)
    scenario.emit("spi_read", REGISTER_FRAMES_IN, len(names), 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_GOOD, counts[Status.GOOD], 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_UNCHECKED, counts[Status.UNCHECKED], 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_ERROR, 1, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_CRC_ERRORS, 0, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_LOG_COUNT, 1, 0xFFFFFFFF)
    tag, status = error
    scenario.emit("spi_read", REGISTER_LOG_POP, (1 << 31) | (tag << 16) | (status << 8),
                  0x803F0F00)
    scenario.emit("spi_read", REGISTER_LOG_COUNT, 0, 0xFFFFFFFF)

    # the watchdog limit is clamped to its minimum, and a write while frames decode ends none
    for written, kept in ((WATCHDOG_SHORT, WATCHDOG_MINIMUM), (WATCHDOG_MINIMUM - 1, WATCHDOG_MINIMUM),
                          (0, WATCHDOG_MINIMUM), (WATCHDOG_MINIMUM, WATCHDOG_MINIMUM),
                          (0x1FFFF, 0x1FFFF), (0xFFFE0010, WATCHDOG_MINIMUM)):
        scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, written)
        scenario.emit("spi_read", REGISTER_WATCHDOG_LIMIT, kept, 0xFFFFFFFF)
    traffic(scenario, ("mixed_4k", "sequences_fse"))
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, 0)
    scenario.emit("drain")
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_DEFAULT)
    scenario.emit("spi_read", REGISTER_WATCHDOG_LIMIT, WATCHDOG_DEFAULT, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE, STATUS_IDLE_MASK)
    return scenario


def skew(cases):
    scenario = Scenario("skew", cases, 2000)
    names = iter(("raw_block", "huffman_fse_four_streams", "sequences_fse", "repeat_offsets",
                  "overlapping_matches", "mixed_4k", "content_limit", "rle_blocks", "mixed_2k",
                  "repeat_offsets"))

    # whole bits, lane 0 earliest and lanes up to three bits behind it
    scenario.emit("rx_skew", SKEW_STEP_PS, 4)
    for _ in range(3):
        scenario.send_case(next(names), scenario.take_tag())
    scenario.emit("drain")

    # Each later setting is made while the forwarded clock is stopped, so the receiver searches
    # again from its reset: lane 0 latest with the others up to 7.5 ns ahead and a few hundred
    # picoseconds off whole bits, then two groups 7.5 ns apart with every lane 700 ps behind the
    # clock, which the nominal sampling phase leaves 300 ps from an edge, then lanes spread over
    # the whole 8,300 ps budget.
    for delays, count in (((7500, 0, 2100, 4000, 1900, 6000, 5900, 300), 3),
                          ((700, 8200, 700, 8200, 700, 8200, 700, 8200), 2),
                          ((0, 2100, 4200, 6300, 8300, 2000, 4100, 6200), 2)):
        scenario.emit("stop", 3000)
        scenario.emit("delay", 500)
        scenario.emit("rx_lanes", *delays)
        for _ in range(count):
            scenario.send_case(next(names), scenario.take_tag())
        scenario.emit("drain")
    return scenario


def lane_groups(cases):
    scenario = Scenario("lane_groups", cases, 4000)
    draw = random.Random(7980)
    names = ("raw_block", "mixed_2k", "sequences_fse")

    # Lanes 1 to 7 lie within 20 ps of each other and lane 0 almost a word behind them, then
    # ahead of them. Each setting starts from a device reset, after which the first transfer may
    # end LINK_LOST and every later one must arrive.
    for lane_0_late in (True, True, True, True, False, False):
        common = draw.randint(300, 1800)
        gap = draw.randint(7970, 7990)
        group = [common + draw.randint(0, 20) for _ in range(7)]
        if lane_0_late:
            delays = [common + gap] + group
        else:
            delays = [common] + [delay + gap - 20 for delay in group]
        scenario.emit("rx_lanes", *delays)
        scenario.emit("reset", 1000)
        scenario.emit("wait_ready")
        scenario.emit("loss")
        scenario.send_case(names[0], scenario.take_tag())
        scenario.emit("drain")
        scenario.emit("loss_over")
        for name in names[1:]:
            scenario.send_case(name, scenario.take_tag())
            scenario.emit("drain")

        # a bad start word after good ones realigns on the same lane
        scenario.send(scenario.damaged_start("raw_block", "bad_marker", start_with_marker(0x2)))
        scenario.emit("drain")
        scenario.send_case("repeat_offsets", scenario.take_tag())
        scenario.emit("drain")
    return scenario


def idle_slip(cases):
    scenario = Scenario("idle_slip", cases, 1000)
    scenario.emit("wait_ready")

    # IDLE_B straight after a good transfer's CRC word, twice about 10 us apart, is one link
    # error each time and never loses the alignment
    for name in ("mixed_2k", "sequences_fse"):
        scenario.emit("slip")
        scenario.send_case(name, scenario.take_tag())
        scenario.emit("wait_sent")
        scenario.emit("delay", 2000)
        scenario.emit("link_errors", 1)
        scenario.emit("delay", 8000)
    scenario.emit("drain")
    scenario.emit("spi_write", REGISTER_CONTROL, 2)
    scenario.emit("spi_read", REGISTER_LINK_LOSSES, 0, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE, STATUS_IDLE_MASK)
    return scenario


def late_tables_frame():
    """A 2 KB raw block, then a block whose FSE and Huffman tables take the header stage
    about 500 cycles. Its content starts long after the first segment has closed, while the
    second is full and still open."""
    composer = Composer("late_tables")
    composer.raw(composer.text(2048))
    composer.random_matches(120, literals=5, longest=6)
    composer.compressed(mode="compressed", streams=4, ll=Table("fse", log=7), of=Table("fse", log=6),
                        ml=Table("fse", log=8))
    return composer.frame("late_tables").frame


def status_word(tx_locked=True):
    """STATUS with the system PLL locked and the TX PLL as given, under its mask."""
    return (0x3000 if tx_locked else 0x2000), 0x3000


def reset_alone(cases):
    scenario = Scenario("reset_alone", cases, 3000)

    # device reset at idle, a register read begun as the pin rises, a transfer on the first ready
    scenario.emit("wait_ready")
    scenario.emit("reset", 1000)
    scenario.emit("spi_read", REGISTER_ID, 0x5A535444, 0xFFFFFFFF)
    traffic(scenario, ("raw_block",))
    scenario.emit("drain")
    scenario.emit("expect_figure", "ctrl_first_access_cycles", 64)
    scenario.emit("expect_note", "rx_start_on_first_ready", 1)

    # receiver reset at idle, the forwarded clock stopped long enough to unlock the rx pll
    scenario.emit("stop", 3000)
    traffic(scenario, ("sequences_fse",))
    scenario.emit("drain")
    scenario.emit("expect_note", "rx_start_on_first_ready", 2)

    # outbound gearing reset at idle
    scenario.emit("retrain", 1000)
    traffic(scenario, ("mixed_2k",))
    scenario.emit("drain")

    # TX domain reset, the TX PLL held unlocked past a device reset while frames decode
    scenario.emit("wait_ready")
    scenario.emit("ref_steps", 12)
    scenario.emit("reset", 1000)
    scenario.emit("spi_read", REGISTER_STATUS, *status_word(tx_locked=False))
    traffic(scenario, ("raw_block", "sequences_fse", "mixed_2k"))
    scenario.emit("wait_sent")
    scenario.emit("spi_poll", REGISTER_STATUS, *status_word(), 40)
    scenario.emit("drain")
    scenario.emit("expect_figure", "tx_first_take_cycles", 4)

    # engine pipeline reset, a watchdog on a short limit
    scenario.emit("limit_floor", 0)
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_SHORT)
    scenario.send(scenario.watchdog_case("sequences_fse", scenario.take_tag()))
    scenario.emit("drain")
    scenario.emit("limit_floor", 1)
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_DEFAULT)
    traffic(scenario, ("repeat_offsets",))
    scenario.emit("drain")
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE, STATUS_IDLE_MASK)
    return scenario


def tx_retrain(cases):
    scenario = Scenario("tx_retrain", cases, 3000)

    # a middle segment of a 16 KB frame with 120 words to go; the rest of the frame is lost
    scenario.emit("wait_ready")
    frame = scenario.send_case("content_limit", scenario.take_tag())
    scenario.emit("wait_segment", scenario.tag_of(frame), 3, 10)
    scenario.emit("retrain_receiving", 2000)
    scenario.emit("drain")

    # the last segment of a 12 KB frame with 110 words to go, so the frame ends GOOD
    frame = scenario.send_case(LARGEST_CASE, scenario.take_tag())
    scenario.emit("wait_segment", scenario.tag_of(frame), 12, 10)
    scenario.emit("retrain_receiving", 2000)
    scenario.emit("drain")

    # the last segment of a 16 KB frame whose checksum fails, 120 words to go
    content = bytearray(cases["content_limit"].frame)
    content[-1] ^= 1
    tag = scenario.take_tag()
    frame = scenario.frame_of("content_limit/bad_checksum", tag, bytes(content))
    if scenario.frames[frame][2] != Status.CHECKSUM:
        raise SystemExit("tx_retrain: a flipped checksum gives %s" % scenario.frames[frame][2].name)
    scenario.send(frame)
    scenario.emit("wait_segment", tag, 15, 10)
    scenario.emit("retrain_receiving", 2000)
    scenario.emit("drain")

    traffic(scenario)
    scenario.emit("drain")
    scenario.emit("expect_note", "clock_restarts", 3)
    scenario.emit("check_record")
    scenario.emit("spi_read", REGISTER_LINK_LOSSES, 3, 0xFFFFFFFF)
    return scenario


def tx_unlock(cases):
    scenario = Scenario("tx_unlock", cases, 3000)

    # alone
    scenario.emit("wait_ready")
    scenario.emit("tx_unlock", 3)
    scenario.emit("spi_poll", REGISTER_STATUS, *status_word(), 20)
    traffic(scenario, ("raw_block", "sequences_fse"))
    scenario.emit("drain")

    # while a frame is being sent and others decode
    frame = scenario.send_case("content_limit", scenario.take_tag())
    traffic(scenario, ("mixed_4k", "small_window"))
    scenario.emit("wait_segment", scenario.tag_of(frame), 1, 1)
    scenario.emit("tx_unlock", 3)
    traffic(scenario)
    scenario.emit("drain")

    # two losses and no device reset, which would have cleared the counters and the epoch
    scenario.emit("spi_write", REGISTER_CONTROL, 2)
    scenario.emit("spi_read", REGISTER_LINK_LOSSES, 2, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE | (3 << 9), STATUS_IDLE_MASK | (7 << 9))
    return scenario


def kilobyte_frame(seed):
    """A frame of 1,024 content bytes, which leaves as one segment that is first and last."""
    composer = Composer(seed)
    composer.raw(composer.text(256))
    while len(composer.content) < 700:
        composer.random_matches(1, literals=4, longest=12)
    composer.compressed(composer.text(1024 - len(composer.content)), mode="compressed", streams=4)
    return composer.frame(seed).frame


# The TX PLL unlock is placed after this many words of the segment have arrived, so the clock
# stops with more than 60 words to come. The reference steps go on for about 11 us.
UNLOCK_WORD = 50
UNLOCK_STEPS = 11
UNLOCK_WORDS_LEFT = 61


def unlock_in_segment(scenario, tag, index, cuts):
    scenario.emit("wait_segment", tag, index, UNLOCK_WORD)
    scenario.emit("tx_unlock_receiving", UNLOCK_STEPS)
    scenario.emit("spi_read", REGISTER_STATUS, *status_word(tx_locked=False))
    scenario.emit("spi_poll", REGISTER_STATUS, *status_word(), 40)
    scenario.emit("wait_flush")
    scenario.emit("drain")
    scenario.emit("wait_ready")
    scenario.emit("expect_note", "cut_segments", cuts)
    scenario.emit("expect_reached", "cut_words_left", UNLOCK_WORDS_LEFT)


def tx_unlock_last(cases):
    scenario = Scenario("tx_unlock_last", cases, 3000)

    # nine one-segment frames held back by a TX pause, the unlock inside the first to leave
    scenario.emit("wait_ready")
    scenario.emit("tx_pair", TX_HELD)
    for tag in range(20, 29):
        name = "kilobyte_%d" % tag
        frame = scenario.frame_of(name, tag, kilobyte_frame(name))
        expected = scenario.frames[frame][5]
        if scenario.frames[frame][2] != Status.GOOD or [len(segment) for segment in expected] != [130]:
            raise SystemExit("tx_unlock_last: %s is not one whole GOOD segment" % name)
        scenario.send(frame)
    scenario.emit("wait_sent")
    scenario.emit("delay", 40000)
    scenario.emit("tx_pair", TX_READY)
    unlock_in_segment(scenario, 20, 0, 1)
    scenario.emit("check_counts")

    # the last segment of a 16 KB frame
    frame = scenario.send_case("content_limit", scenario.take_tag())
    unlock_in_segment(scenario, scenario.tag_of(frame), 15, 2)
    traffic(scenario, ("raw_block", "sequences_fse"))
    scenario.emit("drain")
    scenario.emit("check_counts")
    scenario.emit("spi_read", REGISTER_LINK_LOSSES, 2, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_CRC_ERRORS, 0, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_WATCHDOGS, 0, 0xFFFFFFFF)
    return scenario


def watchdog(cases):
    scenario = Scenario("watchdog", cases, 3000)
    expiries = 0
    scenario.emit("wait_ready")
    scenario.emit("spi_read", REGISTER_WATCHDOG_LIMIT, WATCHDOG_DEFAULT, 0xFFFFFFFF)
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_SHORT)
    scenario.emit("spi_read", REGISTER_WATCHDOG_LIMIT, WATCHDOG_MINIMUM, 0xFFFFFFFF)
    traffic(scenario, ("sequences_fse",))
    scenario.emit("drain")

    # below the minimum, with the clamp forced off
    scenario.emit("limit_floor", 0)
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_SHORT)
    scenario.emit("spi_read", REGISTER_WATCHDOG_LIMIT, WATCHDOG_SHORT, 0xFFFFFFFF)

    # frames back to back, so each one after an expiry is issued again out of the reset
    for name in ("sequences_fse", "raw_block", "mixed_2k", "repeat_offsets"):
        scenario.send(scenario.watchdog_case(name, scenario.take_tag()))
        expiries += 1
    scenario.emit("drain")
    scenario.emit("expect_note", "pipe_reset_first_cycle_job", 1)
    scenario.emit("expect_note", "prefix_at_start", 4)

    # a limit of zero ends a frame once, and its last segment still leaves
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, 0)
    scenario.send(scenario.watchdog_case("raw_block", scenario.take_tag()))
    expiries += 1
    scenario.emit("drain")
    scenario.emit("expect_note", "prefix_at_start", 5)

    # part way through a frame, after whole segments have left
    late = late_tables_frame()
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_MIDDLE)
    scenario.send(scenario.watchdog_case("late_tables", scenario.take_tag(), late))
    expiries += 1
    scenario.emit("drain")
    scenario.emit("expect_note", "prefix_after_segments", 1)

    # back to the reset value, and the same frames decode
    scenario.emit("limit_floor", 1)
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_DEFAULT)
    traffic(scenario, ("sequences_fse",))
    scenario.send(scenario.frame_of("late_tables", scenario.take_tag(), late))
    scenario.emit("drain")
    scenario.emit("spi_write", REGISTER_CONTROL, 2)
    scenario.emit("spi_read", REGISTER_WATCHDOGS, expiries, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_ERROR, expiries, 0xFFFFFFFF)
    return scenario


def parity(cases):
    scenario = Scenario("parity", cases, 1000)
    scenario.emit("wait_ready")
    scenario.emit("window_fault", 1)
    failed = scenario.window_fault_case("sequences_fse", scenario.take_tag())
    if scenario.frames[failed][2] != Status.PARITY:
        raise SystemExit("parity: the model does not see a window read in sequences_fse")
    scenario.send(failed)
    scenario.emit("drain")

    # no match reaches the window, so the bad parity is never read
    scenario.send(scenario.window_fault_case("raw_block", scenario.take_tag()))
    scenario.emit("drain")
    scenario.emit("window_fault", 0)
    scenario.send_case("sequences_fse", scenario.take_tag())
    scenario.emit("drain")
    scenario.emit("expect_note", "window_parity_flips", 1)

    # A stored bit of the output fifo flipped after the checksum took the word: a content bit, a
    # header bit that the merge clears on the link, and a check bit. Each frame must leave with
    # a refused segment and end as PARITY in the counters and the log.
    refused = []
    for header, bit in ((0, 5), (1, 2), (0, 65)):
        scenario.emit("output_fault", header, bit)
        frame = scenario.refused_case(TWO_SEGMENT_CASE, scenario.take_tag())
        scenario.send(frame)
        scenario.emit("drain")
        refused.append(frame)
    scenario.send_case(TWO_SEGMENT_CASE, scenario.take_tag())
    scenario.emit("drain")
    scenario.emit("expect_note", "output_fault_flips", 3)
    scenario.emit("expect_note", "refused_frames", 3)

    statuses = [status for _, _, status, kind, _, _ in scenario.frames if kind != KIND_REFUSED]
    scenario.emit("spi_write", REGISTER_CONTROL, 2)
    scenario.emit("spi_read", REGISTER_FRAMES_GOOD, statuses.count(Status.GOOD), 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_ERROR, len(statuses) - statuses.count(Status.GOOD) + len(refused),
                  0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_LOG_COUNT, 1 + len(refused), 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_LOG_POP, log_entry(scenario.tag_of(failed), Status.PARITY), LOG_MASK)
    for frame in refused:
        scenario.emit("spi_read", REGISTER_LOG_POP, log_entry(scenario.tag_of(frame), Status.PARITY), LOG_MASK)
    return scenario


def counters(cases):
    scenario = Scenario("counters", cases, 4000)
    ended = []

    def drained(frame):
        scenario.send(frame)
        scenario.emit("drain")
        ended.append((scenario.tag_of(frame), scenario.frames[frame][2]))

    # minimum transfers back to back, two transfer events each at the shortest spacing
    scenario.emit("wait_ready")
    for index in range(24):
        frame = scenario.send_case(MINIMUM_CASES[index % 3], scenario.take_tag())
        ended.append((scenario.tag_of(frame), scenario.frames[frame][2]))
    scenario.emit("drain")
    scenario.emit("expect_figure", "event_queue_level", EVENT_QUEUE_BOUND)

    for name in ("raw_block", "rle_blocks", "corrupt_magic", "sequences_fse", "corrupt_descriptor",
                 "corrupt_size_field", "corrupt_unchecked_literal", "corrupt_checksum",
                 "corrupt_frame_over_limit", "link_bad_transfer_crc"):
        drained(scenario.case(name, None if cases[name].link else scenario.take_tag()))

    # a content size field one byte over the content, which only the frame end can catch
    frame = bytearray(cases["size_field_four_bytes"].frame)
    if frame[4] & 0xE3 != 0x80:
        raise SystemExit("counters: size_field_four_bytes has no four-byte field after a window byte")
    frame[6:10] = (int.from_bytes(frame[6:10], "little") + 1).to_bytes(4, "little")
    drained(scenario.frame_of("size_field_four_bytes/raised", scenario.take_tag(), bytes(frame)))

    scenario.emit("window_fault", 1)
    drained(scenario.window_fault_case("sequences_fse", scenario.take_tag()))
    scenario.emit("window_fault", 0)

    scenario.emit("limit_floor", 0)
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_SHORT)
    drained(scenario.watchdog_case("mixed_2k", scenario.take_tag()))
    scenario.emit("limit_floor", 1)
    scenario.emit("spi_write", REGISTER_WATCHDOG_LIMIT, WATCHDOG_DEFAULT)

    # a frame open at a retrain
    frame = scenario.send_case("content_limit", scenario.take_tag())
    scenario.emit("wait_segment", scenario.tag_of(frame), 1, 1)
    scenario.emit("retrain", 1500)
    scenario.emit("drain")
    ended.append((scenario.tag_of(frame), Status.LINK_LOST))

    # a start that breaks the ready rule while every page is taken
    scenario.emit("wait_ready")
    scenario.emit("tx_pair", TX_HELD)
    for _ in range(6):
        scenario.send_case(LARGEST_CASE, scenario.take_tag())
        ended.append((None, Status.GOOD))
    tag = scenario.take_tag()
    case = cases["raw_block"]
    result = expected_output(tag, case.frame, room=False)
    frame = scenario.add_frame("raw_block/no_room", tag, result.status, KIND_NORMAL,
                               transfer_words(tag, case.frame), result.segments)
    scenario.emit("late", frame, AFTER_RX_PAUSE, 500)
    scenario.emit("wait_sent")
    scenario.emit("delay", 2000)
    scenario.emit("tx_pair", TX_READY)
    scenario.emit("drain")
    ended.append((tag, Status.NO_ROOM))

    # counters against the statuses the model gave
    statuses = [status for _, status in ended]
    missing = sorted(status.name for status in set(Status) - set(statuses))
    if missing:
        raise SystemExit("counters: no frame ends %s" % ", ".join(missing))
    errors = [(tag, status) for tag, status in ended if status not in (Status.GOOD, Status.UNCHECKED)]
    opened = len(ended)
    scenario.emit("spi_write", REGISTER_CONTROL, 2)
    scenario.emit("spi_read", REGISTER_FRAMES_IN, opened, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_GOOD, statuses.count(Status.GOOD), 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_UNCHECKED, statuses.count(Status.UNCHECKED), 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_FRAMES_ERROR, len(errors), 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_LINK_LOSSES, 1, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_CRC_ERRORS, statuses.count(Status.LINK_CRC), 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_WATCHDOGS, statuses.count(Status.WATCHDOG), 0xFFFFFFFF)

    # the error log in the order the frames ended
    if len(errors) > 16:
        raise SystemExit("counters: %d error frames overflow the log" % len(errors))
    scenario.emit("spi_read", REGISTER_LOG_COUNT, len(errors), 0xFFFFFFFF)
    for tag, status in errors:
        scenario.emit("spi_read", REGISTER_LOG_POP, log_entry(tag, status), LOG_MASK)
    scenario.emit("spi_read", REGISTER_LOG_COUNT, 0, 0xFFFFFFFF)
    scenario.emit("spi_read", REGISTER_STATUS, STATUS_IDLE, STATUS_IDLE_MASK)
    return scenario


def log_entry(tag, status):
    return (1 << 31) | (tag << 16) | (int(status) << 8)


# Copies of one rate case go back to back on their own tags. Three frame ends at each side of
# the run are left out of the occupancy window, while the three engines fill and drain.
RATE_FRAMES = {4: 24, 16: 12}
RATE_SKIP = 3


def rate_scenario(cases, case):
    scenario = Scenario("rate_" + case, cases, 4000)
    scenario.emit("measure", RATE_SKIP)
    for _ in range(RATE_FRAMES[int(case.rsplit("_", 1)[1].rstrip("k"))]):
        scenario.send_case(case, scenario.take_tag())
    scenario.emit("drain")
    return scenario


# one frame on an idle device, with the latency lines printed
def latency_scenario(cases, case):
    scenario = Scenario("latency_" + case, cases, 2000)
    scenario.emit("measure", 0)
    scenario.send_case(case, scenario.take_tag())
    scenario.emit("drain")
    return scenario


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*", default=SCENARIOS)
    arguments = parser.parse_args()

    cases = read_cases(arguments.cases)
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        kind, _, case = name.partition("_")
        if kind in ("rate", "latency") and name not in SCENARIOS:
            rate_cases = read_cases(os.path.join(arguments.cases, "rate"))
            if case not in rate_cases:
                raise SystemExit("no rate case %s" % case)
            scenario = (rate_scenario if kind == "rate" else latency_scenario)(rate_cases, case)
        elif name not in SCENARIOS:
            raise SystemExit("unknown scenario %s" % name)
        else:
            scenario = globals()[name](cases)
        with open(os.path.join(arguments.out, name + ".txt"), "w") as handle:
            handle.write("\n".join(scenario.lines()) + "\n")
        print("%s: %d frames, %d commands" % (name, len(scenario.frames), len(scenario.commands)))


if __name__ == "__main__":
    main()
