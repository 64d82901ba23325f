#!/usr/bin/env python3
"""Check the LPF against the Trellis package database and the board rules."""

import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

LEFT_BANKS = {6, 7}
RIGHT_BANKS = {2, 3}
LVDS_BANKS = LEFT_BANKS | RIGHT_BANKS
VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
CLOCK_PORTS = {"ref_clk": 100.0, "rx_fwd_clk": 250.0}
CLOCK_NETS = {"rx_eclk": 250.0, "rx_clk": 125.0, "tx_eclk": 250.0, "tx_clk": 125.0,
              "core_clk": 75.0, "ctrl_clk": 50.0}
TX_LVDS_OUTPUTS = 17


def load_package(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, place in database["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        info = dict(metadata.get(key, {}))
        info.update(pin=pin, row=place["row"], col=place["col"], pio=place["pio"])
        pins[pin] = info
        by_site[key] = pin
    return pins, by_site


def complement(pins, by_site, pin):
    info = pins[pin]
    partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
    return by_site.get((info["row"], info["col"], partner))


def read_ports(path):
    text = open(path).read()
    match = re.search(r"module\s+zstd_offload_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"{path}: no zstd_offload_top header")
    ports = {}
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        found = re.match(r"(input|output|inout)\s+(?:wire\s+|logic\s+)*(\[(\d+):(\d+)\]\s*)?(\w+)$", line)
        if not found:
            raise ValueError(f"{path}: cannot read port line '{line}'")
        direction, _, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path):
    locate, iobuf, port_freq, net_freq = {}, {}, {}, {}
    errors = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        found = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', line)
        if found:
            if found.group(1) in locate:
                errors.append(f"{where}: {found.group(1)} located twice")
            locate[found.group(1)] = found.group(2)
            continue
        found = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;', line)
        if found:
            settings = dict(item.split("=") for item in found.group(2).split())
            if found.group(1) in iobuf:
                errors.append(f"{where}: {found.group(1)} has two IOBUF lines")
            iobuf[found.group(1)] = settings
            continue
        found = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;', line)
        if found:
            table = port_freq if found.group(1) == "PORT" else net_freq
            table[found.group(2)] = float(found.group(3))
            continue
        errors.append(f"{where}: unparsed line '{line}'")
    return locate, iobuf, port_freq, net_freq, errors


def check(lpf, top, database):
    pins, by_site = load_package(database)
    ports = read_ports(top)
    locate, iobuf, port_freq, net_freq, errors = read_lpf(lpf)

    def fail(message):
        errors.append(message)

    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            fail(f"{name}: constrained but not a port of zstd_offload_top")

    used = {}
    bank_voltage = {}
    right_lvds_outputs = 0
    for name, direction in sorted(ports.items()):
        site = locate.get(name)
        settings = iobuf.get(name)
        if site is None:
            fail(f"{name}: no LOCATE")
            continue
        if settings is None or "IO_TYPE" not in settings:
            fail(f"{name}: no IO_TYPE")
            continue
        if site not in pins:
            fail(f"{name}: pin {site} is not in {PACKAGE}")
            continue
        info = pins[site]
        bank = info.get("bank")
        io_type = settings["IO_TYPE"]
        if io_type not in VCCIO:
            fail(f"{name}: I/O standard {io_type} is not in the plan")
            continue

        claimed = [site]
        if io_type == "LVDS":
            partner = complement(pins, by_site, site)
            if info["pio"] not in ("A", "C") or partner is None:
                fail(f"{name}: LVDS on {site} (PIO {info['pio']}), not the true pin of a pair")
            else:
                claimed.append(partner)
            if bank not in LVDS_BANKS:
                fail(f"{name}: LVDS in bank {bank}, outside the left and right banks")
            if direction == "output":
                if info["pio"] != "A":
                    fail(f"{name}: LVDS output on {site} (PIO {info['pio']}), true LVDS needs an A/B pair")
                if "DIFFRESISTOR" in settings:
                    fail(f"{name}: termination on an output")
                if bank in RIGHT_BANKS:
                    right_lvds_outputs += 1
            elif settings.get("DIFFRESISTOR") != "100":
                fail(f"{name}: LVDS input without the 100 ohm on-die termination")
        for pin in claimed:
            if pin in used:
                fail(f"{name}: pin {pin} already used by {used[pin]}")
            used[pin] = name

        voltage = VCCIO[io_type]
        if bank_voltage.setdefault(bank, (voltage, name))[0] != voltage:
            other = bank_voltage[bank][1]
            fail(f"{name}: bank {bank} VCCIO {voltage} V conflicts with {other}")

        if name.startswith("rx_"):
            if bank not in LEFT_BANKS or io_type != "LVDS":
                fail(f"{name}: receive group must be LVDS in banks 6 and 7, found {io_type} in bank {bank}")
        elif name.startswith("tx_"):
            if bank not in RIGHT_BANKS or io_type != "LVDS":
                fail(f"{name}: transmit group must be LVDS in banks 2 and 3, found {io_type} in bank {bank}")
        elif name.startswith("flash_"):
            if bank != 8 or io_type != "LVCMOS33":
                fail(f"{name}: flash must be LVCMOS33 in bank 8, found {io_type} in bank {bank}")
        else:
            if io_type != "LVCMOS33" or bank in LVDS_BANKS or bank == 8:
                fail(f"{name}: must be LVCMOS33 in a 3.3 V bank off the link sides, found {io_type} in bank {bank}")

        function = info.get("function", "")
        if name == "rx_fwd_clk" and not re.fullmatch(r"(ULC|LLC)_GPLL\dT_IN", function):
            fail(f"rx_fwd_clk: {site} is not the true input of a left PLL ({function or 'no function'})")
        if name == "ref_clk" and not re.fullmatch(r"\w\wC_GPLL\dT_IN", function):
            fail(f"ref_clk: {site} is not a PLL input ({function or 'no function'})")

    for bank in LVDS_BANKS:
        if bank in bank_voltage and bank_voltage[bank][0] != 2.5:
            fail(f"bank {bank}: link bank must be 2.5 V")
    if right_lvds_outputs != TX_LVDS_OUTPUTS:
        fail(f"right side carries {right_lvds_outputs} LVDS outputs, the link needs {TX_LVDS_OUTPUTS}")

    for name, mhz in CLOCK_PORTS.items():
        if port_freq.get(name) != mhz:
            fail(f"{name}: FREQUENCY PORT {port_freq.get(name)} MHz, expected {mhz}")
    for name, mhz in CLOCK_NETS.items():
        if net_freq.get(name) != mhz:
            fail(f"{name}: FREQUENCY NET {net_freq.get(name)} MHz, expected {mhz}")

    return ports, used, errors


# damaged copies of the LPF, each with a message that its check must give
FAULTS = [
    ("output on a C/D pair", r'SITE "P25"', 'SITE "T25"', "true LVDS needs an A/B pair"),
    ("port left out", r'LOCATE COMP "spi_miso" SITE "A22";', "", "spi_miso: no LOCATE"),
    ("pin used twice", r'SITE "A23"', 'SITE "A24"', "already used by"),
    ("lane on the wrong side", r'"rx_data[3]" SITE "F5"', '"rx_data[3]" SITE "P23"',
     "receive group must be LVDS in banks 6 and 7"),
    ("mixed bank voltage", r'"spi_sck" IO_TYPE=LVCMOS33', '"spi_sck" IO_TYPE=LVCMOS25', "conflicts with"),
    ("clock without frequency", r'FREQUENCY NET "tx_clk" 125 MHZ;', "", "tx_clk: FREQUENCY NET None"),
    ("forwarded clock off the PLL", r'SITE "C2"', 'SITE "C4"', "not the true input of a left PLL"),
    ("pin not in the package", r'SITE "A21"', 'SITE "Z99"', "is not in CABGA554"),
    ("input without termination", r'"tx_flow" IO_TYPE=LVDS DIFFRESISTOR=100', '"tx_flow" IO_TYPE=LVDS',
     "without the 100 ohm"),
    ("unknown line", r'# board reference, bank 1', 'LOCATE COMP ref_clk SITE A24', "unparsed line"),
]


def selftest(args, work):
    import os
    text = open(args.lpf).read()
    failures = 0
    for name, old, new, expected in FAULTS:
        if old not in text:
            print(f"check_pins: selftest '{name}' does not apply to {args.lpf}")
            failures += 1
            continue
        path = os.path.join(work, re.sub(r"\W+", "_", name) + ".lpf")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new, 1))
        _, _, errors = check(path, args.top, args.database)
        hit = [message for message in errors if expected in message]
        if hit:
            print(f"check_pins: selftest '{name}' refused: {hit[0]}")
        else:
            print(f"check_pins: selftest '{name}' NOT refused, got {errors}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--top", default="rtl/top/zstd_offload_top.sv")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--selftest", metavar="DIR", help="check damaged copies of the LPF in DIR")
    args = parser.parse_args()
    if args.selftest:
        try:
            failures = selftest(args, args.selftest)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"check_pins: FAIL, {error}")
            return 1
        if failures:
            print(f"check_pins: FAIL, {failures} damaged copies accepted")
            return 1
        print(f"check_pins: PASS, all {len(FAULTS)} damaged copies refused")
        return 0
    try:
        ports, used, errors = check(args.lpf, args.top, args.database)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"check_pins: FAIL, {error}")
        return 1
    for message in errors:
        print(f"check_pins: {message}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} violations in {args.lpf}")
        return 1
    print(f"check_pins: PASS, {len(ports)} port bits on {len(used)} pins of {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
