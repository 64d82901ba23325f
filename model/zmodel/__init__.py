from .decoder import BlockTrace, LitMode, Result, Status, decode_frame
from .link import (classify_transfer, crc8, crc32, expected_output, parse_segment, segments,
                   transfer_words)
from .trace import trace_records, write_trace
from .xxh64 import xxh64

__all__ = [
    "BlockTrace", "LitMode", "Result", "Status", "decode_frame", "classify_transfer", "crc8",
    "crc32", "expected_output", "parse_segment", "segments", "transfer_words",
    "trace_records", "write_trace", "xxh64",
]
