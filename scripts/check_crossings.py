#!/usr/bin/env python3
"""Check every clock crossing of the elaborated design against the crossing table of the clock plan."""

import argparse
import copy
import json
import re
import sys
from pathlib import Path

from crossing_table import crossing_rows

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
# output bit i of these cells depends only on bit i of each data input and on the selects
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$bwmux"}
INVERTERS = {"$not", "$logic_not"}
# the only gates allowed between a reset source and the reset input of a reset synchronizer
RESET_GATES = {"$or", "$logic_or", "$reduce_or", "$reduce_bool", "$not", "$logic_not"}
# clock primitive inputs that logic drives, and the crossing kind that covers them
PRIMITIVE_INPUTS = {"ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST",), "EHXPLLL": ("PHASESTEP", "PHASEDIR")}
TOKEN = re.compile(r"``([A-Za-z0-9_\[\]]+)``")


class PlanError(Exception):
    pass


def read_plan(path):
    """Rows of the crossing table in the section "Clock crossings" and the clocks of the plan."""
    text = Path(path).read_text()
    clocks = set(re.findall(r"^``([a-z_]+)`` +[0-9]+ MHz", text, re.M))
    if not clocks:
        raise PlanError(f"{path}: no clock table")
    try:
        rows = crossing_rows(text)
    except ValueError as error:
        raise PlanError(f"{path}: {error}")

    crossings = []
    for cells in rows:
        if len(cells) != 7 or not cells[0].isdigit():
            raise PlanError(f"{path}: unparsed crossing row {cells[0]!r} with {len(cells)} cells")
        number, source, target, signals, module, mechanism, _ = cells
        crossings.append({
            "number": int(number),
            "from": ends(source, clocks, number),
            "to": ends(target, clocks, number),
            "signals": set(TOKEN.findall(signals)),
            "names": TOKEN.findall(module),
            "mechanism": mechanism,
            "both": "both ways" in mechanism,
        })
    numbers = [crossing["number"] for crossing in crossings]
    if numbers != list(range(1, len(numbers) + 1)):
        raise PlanError(f"{path}: crossings are not numbered 1 to {len(numbers)} in order")
    return crossings, clocks


def ends(cell, clocks, number):
    """Clocks or other sources named in the From or To cell of a row."""
    found = set()
    for token in TOKEN.findall(cell):
        if token not in clocks:
            raise PlanError(f"crossing {number}: {token} is not a clock of the plan")
        found.add(token)
    words = TOKEN.sub("", cell)
    if re.search(r"\bpins?\b", words):
        found.add("pin")
    if re.search(r"\bPLLs?\b", words):
        found.add("pll")
    if re.search(r"\bedge clocks\b", words):
        found |= {"rx_eclk", "tx_eclk"}
    if not found:
        raise PlanError(f"crossing {number}: unparsed end {cell!r}")
    return found


class Design:
    def __init__(self, data, clocks):
        modules = data.get("modules", {})
        if "zstd_offload_top" not in modules:
            raise PlanError("the netlist has no module zstd_offload_top")
        top = modules["zstd_offload_top"]
        self.cells = top["cells"]
        self.ports = top["ports"]
        self.driver = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for bit in info["bits"]:
                    self.driver[bit] = ("port", port)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port, index)
        self.clock_of_bit = {}
        self.bit_names = {}
        self.nets = top["netnames"]
        for net, info in top["netnames"].items():
            if net in clocks:
                for bit in info["bits"]:
                    self.clock_of_bit[bit] = net
            if not net.startswith("$"):
                for index, bit in enumerate(info["bits"]):
                    self.bit_names.setdefault(bit, []).append((net, index))
        for clock in clocks:
            if clock not in top["netnames"]:
                raise PlanError(f"the netlist has no clock net {clock}")

        # instance paths and the module of each, from the source of the processes in them
        self.module_of = {}
        for name, cell in self.cells.items():
            source = cell.get("attributes", {}).get("src", "")
            if not source:
                continue
            if name.startswith("$driver$"):
                path = name[len("$driver$"):]
            elif cell["type"] == "$memrd_v2":
                path = cell["parameters"]["MEMID"].lstrip("\\")
            elif not name.startswith("$"):
                path = name
            else:
                continue
            if "." in path:
                self.module_of.setdefault(path.rsplit(".", 1)[0], Path(source.split(":")[0]).stem)
        self.memory_clocks = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$memwr_v2":
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                self.memory_clocks.setdefault(memory, set()).add(self.clock(cell, "CLK"))
        self.memo = {}

    def clock(self, cell, port="CLK"):
        bit = cell["connections"][port][0]
        return self.clock_of_bit.get(bit, f"unknown net {bit}")

    def module(self, path):
        """Module of an instance path, or of the instance that holds a generate scope."""
        while path:
            if path in self.module_of:
                return self.module_of[path]
            path = path.rsplit(".", 1)[0] if "." in path else ""
        return "zstd_offload_top"

    def parent_module(self, path):
        return self.module(path.rsplit(".", 1)[0]) if "." in path else "zstd_offload_top"

    def net_name(self, bit):
        names = self.bit_names.get(bit)
        if not names:
            return f"bit {bit}"
        net, index = min(names, key=lambda item: (item[0].count("."), len(item[0])))
        return f"{net}[{index}]"

    def inputs_of(self, name, index):
        """Input bits of a combinational cell that output bit index depends on."""
        cell = self.cells[name]
        kind = cell["type"]
        connections, directions = cell["connections"], cell.get("port_directions", {})
        if kind in BITWISE:
            bits = [connections[port][index] for port in ("A", "B") if port in connections]
            return bits + connections.get("S", [])
        if kind == "$pmux":
            width = len(connections["A"])
            return ([connections["A"][index]] + connections["B"][index::width] + connections["S"])
        return [bit for port, bits in connections.items() if directions.get(port) == "input"
                for bit in bits]

    def leaf(self, bit):
        """Kind of the driver of a bit: a source, or None for combinational logic."""
        if not isinstance(bit, int):
            return ("const",)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        if driver[0] == "port":
            return ("pin", driver[1])
        _, name, port, _ = driver
        cell = self.cells[name]
        kind = cell["type"]
        if kind in FLOPS:
            return ("flop", name, self.clock(cell))
        if kind == "EHXPLLL" and port == "LOCK":
            return ("pll", name)
        if kind == "IDDRX2F":
            return ("flop", name, self.clock(cell, "SCLK"))
        if kind == "$memrd_v2" and cell["parameters"]["CLK_ENABLE"].strip("0") == "1":
            return ("flop", name, self.clock(cell))
        if kind.startswith("$") or kind in ("LUT4", "PFUMX", "L6MUX21", "CCU2C"):
            return None
        return ("primitive", name, kind)

    def domains(self, bit):
        """Source domains of the combinational cone of a bit, memoised."""
        stack, open_bits = [bit], set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            found = self.leaf(current)
            if found is not None:
                self.memo[current] = frozenset([domain_of(found)])
                stack.pop()
                continue
            _, name, _, index = self.driver[current]
            inputs = self.inputs_of(name, index)
            pending = [item for item in inputs if isinstance(item, int) and item not in self.memo]
            if pending:
                # every bit still open lies on the path to the current one
                if current in open_bits or any(item in open_bits for item in pending):
                    raise PlanError(f"combinational loop through {self.net_name(current)}")
                open_bits.add(current)
                stack.extend(pending)
                continue
            result = set()
            cell = self.cells[name]
            if cell["type"] == "$memrd_v2":
                result.add(("memory", cell["parameters"]["MEMID"].lstrip("\\")))
            for item in inputs:
                if isinstance(item, int):
                    result |= self.memo[item]
            self.memo[current] = frozenset(result)
            open_bits.discard(current)
            stack.pop()
        return self.memo[bit]

    def sources(self, bit, seen=None):
        """Source leaves of the combinational cone of a bit, with the gate types passed."""
        seen = set() if seen is None else seen
        leaves, gates, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found = self.leaf(current)
            if found is not None:
                leaves.add(found)
                continue
            _, name, _, index = self.driver[current]
            gates.add(self.cells[name]["type"])
            stack.extend(self.inputs_of(name, index))
        return leaves, gates


def domain_of(leaf):
    if leaf[0] == "flop":
        return ("clock", leaf[2])
    if leaf[0] == "pin":
        return ("pin", leaf[1])
    if leaf[0] == "pll":
        return ("pll",)
    if leaf[0] == "const":
        return ("const",)
    return (leaf[0], leaf[1])


def direct_source(design, bit):
    """Driver of a synchronizer input. An inverter is let through, because it cannot glitch."""
    found = design.leaf(bit)
    if found is not None:
        return found
    _, name, _, _ = design.driver[bit]
    cell = design.cells[name]
    if cell["type"] in INVERTERS and len(cell["connections"]["A"]) == 1:
        found = design.leaf(cell["connections"]["A"][0])
        if found is not None:
            return found
    return ("logic", cell["type"])


def first_flop(design, path, net):
    """Flop that drives bit 0 of a synchronizer's first stage."""
    info = design.nets.get(f"{path}.{net}")
    driver = design.driver.get(info["bits"][0]) if info else None
    if driver is None or driver[0] != "cell" or design.cells[driver[1]]["type"] not in FLOPS:
        raise PlanError(f"{path}.{net} is not driven by a flop")
    return driver[1]


def describe(end):
    return {"pll": "a PLL lock", "pin": "a pin"}.get(end, f"a {end} register")


def check(design, crossings, clocks):
    problems = []
    def instances(module):
        return {path for path, name in design.module_of.items() if name == module}

    sync_paths = instances("sync_bits")
    reset_paths = instances("reset_sync")
    fifo_paths = instances("async_fifo")
    if not sync_paths or not reset_paths or not fifo_paths:
        raise PlanError("the netlist has no sync_bits, reset_sync or async_fifo instance")
    modules = set(design.module_of.values()) | {"zstd_offload_top"}

    # rows against the design
    claimed = {}
    for crossing in crossings:
        number = crossing["number"]
        named_modules = [token for token in crossing["names"] if token in modules]
        crossing["modules"] = set(named_modules)
        crossing["paths"] = set()
        for token in crossing["names"]:
            if token in modules or token in clocks:
                continue
            matches = {path for path in sync_paths | reset_paths | fifo_paths
                       if path.rpartition(".")[2] == token
                       and design.parent_module(path) in crossing["modules"]}
            matches |= {name for name, cell in design.cells.items()
                        if cell["type"] in PRIMITIVE_INPUTS and name.rpartition(".")[2] == token
                        and design.parent_module(name) in crossing["modules"]}
            if not matches:
                problems.append(f"crossing {number}: {token} of {sorted(crossing['modules'])} "
                                f"is no synchronizer or clock primitive of the design")
            crossing["paths"] |= matches
            for path in matches:
                claimed.setdefault(path, []).append(number)
        if not crossing["modules"]:
            problems.append(f"crossing {number}: no module of the design named")

    for path in sorted(sync_paths | reset_paths | fifo_paths):
        owner = next((fifo for fifo in fifo_paths if path.startswith(fifo + ".")), None)
        if not claimed.get(owner or path):
            problems.append(f"{design.module(path)} {path} is in no row of the crossing table")

    def rows_of(path):
        owner = next((fifo for fifo in fifo_paths if path.startswith(fifo + ".")), path)
        numbers = claimed.get(owner, [])
        return [c for c in crossings if c["number"] in numbers]

    def allowed(crossing, leaf, destination):
        ends_from, ends_to = crossing["from"], crossing["to"]
        if crossing["both"]:
            ends_from = ends_to = ends_from | ends_to
        if destination not in ends_to and destination not in ends_from:
            return False
        if leaf[0] == "const":
            return True
        if leaf[0] == "flop":
            return leaf[2] in ends_from or leaf[2] == destination
        if leaf[0] == "pin":
            return "pin" in ends_from
        if leaf[0] == "pll":
            return "pll" in ends_from
        return False

    # level, toggle and Gray synchronizers
    sync_first = set()
    for path in sorted(sync_paths):
        rows = rows_of(path)
        name = first_flop(design, path, "meta")
        sync_first.add(name)
        if not rows:
            continue
        numbers = "/".join(str(c["number"]) for c in rows)
        cell = design.cells[name]
        if cell["type"] not in ("$dff", "$adff"):
            problems.append(f"crossing {numbers}: first flop of {path} is a {cell['type']} "
                            f"with logic ahead of its D input")
        destination = design.clock(cell)
        if not any(destination in c["to"] or c["both"] and destination in c["from"] for c in rows):
            problems.append(f"crossing {numbers}: {path} runs on {destination}, not on the clock of the row")
        for index, bit in enumerate(cell["connections"]["D"]):
            leaf = direct_source(design, bit)
            if any(allowed(crossing, leaf, destination) for crossing in rows):
                continue
            label = leaf[0] if leaf[0] != "logic" else f"logic ({leaf[1]})"
            if leaf[0] == "flop":
                label = f"a {leaf[2]} flop ({design.net_name(design.cells[leaf[1]]['connections']['Q'][0])})"
            sources = sorted(describe(end) for end in set().union(*(c["from"] for c in rows)))
            problems.append(f"crossing {numbers}: {path} bit {index} into {destination} "
                            f"comes from {label}, not from {' or '.join(sources)}")

    # reset synchronizers, an OR of named resets in front of the asynchronous input
    for path in sorted(reset_paths):
        rows = rows_of(path)
        name = first_flop(design, path, "stages")
        sync_first.add(name)
        if len(rows) != 1:
            continue
        crossing = rows[0]
        cell = design.cells[name]
        destination = design.clock(cell)
        if cell["type"] != "$adff" or cell["connections"]["D"][0] != "0":
            problems.append(f"crossing {crossing['number']}: {path} does not shift in a constant")
        leaves, gates = design.sources(cell["connections"]["ARST"][0])
        if gates - RESET_GATES:
            problems.append(f"crossing {crossing['number']}: {path} reset input passes "
                            f"{', '.join(sorted(gates - RESET_GATES))}")
        for leaf in sorted(leaves):
            if leaf[0] == "flop" and (leaf[2] in crossing["from"] or leaf[2] == destination):
                continue
            if leaf[0] == "pll":
                continue
            problems.append(f"crossing {crossing['number']}: {path} reset input comes from {leaf}")

    # clock primitive inputs
    for name, cell in design.cells.items():
        for port in PRIMITIVE_INPUTS.get(cell["type"], ()):
            bit = cell["connections"][port][0]
            leaf = direct_source(design, bit)
            if leaf[0] == "const":
                continue
            numbers = [c for c in crossings if design.parent_module(name) in c["modules"]
                       and (name in c["paths"] or not c["paths"])]
            source = leaf[2] if leaf[0] == "flop" else leaf[0]
            if not any(source in c["from"] for c in numbers):
                problems.append(f"{cell['type']} {name}.{port} is driven from {source}, in no crossing row "
                                f"of {design.parent_module(name)}")

    # every other path between clocks: memories of listed modules and held buses
    held = {}
    for crossing in crossings:
        if "held" in crossing["mechanism"]:
            for signal in crossing["signals"]:
                held[signal] = crossing
    memory_rows = [c for c in crossings if "block RAM" in c["mechanism"]]
    seen = set()
    for name, cell in design.cells.items():
        kind = cell["type"]
        if kind in FLOPS:
            own = design.clock(cell)
            ports = [p for p in ("D", "EN", "SRST") if p in cell["connections"]]
        elif kind == "$memwr_v2":
            own = design.clock(cell)
            ports = ["ADDR", "DATA", "EN"]
        elif kind == "$memrd_v2" and cell["parameters"]["CLK_ENABLE"].strip("0") == "1":
            own = design.clock(cell)
            ports = ["ADDR", "EN", "SRST"]
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            writers = design.memory_clocks.get(memory, set()) - {own}
            if writers and memory not in seen:
                seen.add(memory)
                if not any(memory_owner(design, memory, c) for c in memory_rows):
                    problems.append(f"block RAM {memory} written in {sorted(writers)} and read in {own} "
                                    f"is in no block RAM row")
        else:
            continue
        if own not in clocks:
            problems.append(f"{kind} {name} runs on {own}, not a clock of the plan")
            continue
        if name in sync_first:
            continue
        foreign = set()
        for port in ports:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    foreign |= {d for d in design.domains(bit) if crosses(design, d, own)}
        for domain in sorted(foreign, key=str):
            if domain[0] == "memory":
                if domain[1].rpartition(".")[0] in claimed:
                    continue
                if any(memory_owner(design, domain[1], c) for c in memory_rows):
                    continue
                problems.append(f"storage {domain[1]} is read in {own} and is in no FIFO or block RAM row")
                continue
            if domain[0] == "clock" and held_bus(design, cell, ports, domain[1], own, held):
                continue
            target = design.net_name(cell["connections"]["Q" if "Q" in cell["connections"] else "ADDR"][0])
            source = domain[-1] if domain[0] == "clock" else describe(domain[0])
            problems.append(f"{target.rpartition('[')[0]} in {own} takes {source} logic "
                            f"without a synchronizer")
    return list(dict.fromkeys(problems))


def crosses(design, domain, own):
    if domain[0] == "clock":
        return domain[1] != own
    if domain[0] == "pll":
        return True
    if domain[0] == "memory":
        return bool(design.memory_clocks.get(domain[1], set()) - {own})
    return domain[0] in ("undriven", "primitive")


def memory_owner(design, memory, crossing):
    path = memory
    while "." in path:
        path = path.rsplit(".", 1)[0]
        if design.module(path) in crossing["modules"]:
            return True
    return False


def held_bus(design, cell, ports, source, own, held):
    """A bus held stable from its request toggle, taken from a register of the source clock."""
    for port in ports:
        for bit in cell["connections"].get(port, []):
            leaves, _ = design.sources(bit)
            for leaf in leaves:
                if leaf[0] != "flop" or leaf[2] != source:
                    continue
                names = {net.rpartition(".")[2] for net, _ in design.bit_names.get(
                    design.cells[leaf[1]]["connections"]["Q"][0], [])}
                rows = [held[name] for name in names if name in held]
                if not any(source in row["from"] and own in row["to"] for row in rows):
                    return False
    return True


def plant_and(data, name, other):
    """Copy of the netlist with an AND gate of another bit in front of bit 0 of a flop's D input."""
    planted = copy.deepcopy(data)
    cells = planted["modules"]["zstd_offload_top"]["cells"]
    new = max(bit for cell in cells.values() for bits in cell["connections"].values()
              for bit in bits if isinstance(bit, int)) + 1
    cells["$planted"] = {"type": "$and", "parameters": {}, "attributes": {},
                         "port_directions": {"A": "input", "B": "input", "Y": "output"},
                         "connections": {"A": [cells[name]["connections"]["D"][0]], "B": [other],
                                         "Y": [new]}}
    cells[name]["connections"]["D"] = [new] + cells[name]["connections"]["D"][1:]
    return planted


def flop_of(data, net):
    top = data["modules"]["zstd_offload_top"]
    bit = top["netnames"][net]["bits"][0]
    return next(name for name, cell in top["cells"].items()
                if cell["type"] in FLOPS and bit in cell["connections"]["Q"])


def net_bit(data, net):
    return data["modules"]["zstd_offload_top"]["netnames"][net]["bits"][0]


def run(data, plan):
    crossings, clocks = read_plan(plan)
    return check(Design(data, clocks), crossings, clocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="design after proc, flatten and opt, as Yosys JSON")
    parser.add_argument("--plan", default="doc/clocks.rst")
    parser.add_argument("--selftest", metavar="FOLDER",
                        help="check that a planted gate, a missing row and a bad table each fail")
    arguments = parser.parse_args()

    try:
        data = json.loads(Path(arguments.netlist).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL crossings: cannot read the netlist: {error}")
        return 1

    if arguments.selftest:
        return selftest(data, arguments.plan, Path(arguments.selftest))

    try:
        problems = run(data, arguments.plan)
    except PlanError as error:
        problems = [str(error)]
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL crossings: {len(problems)} problems")
        return 1
    print("PASS crossings: every synchronizer takes a register of its source clock, and every "
          "crossing of the design is in the table")
    return 0


def selftest(data, plan, folder):
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(plan).read_text()
    dropped = folder / "missing_row.rst"
    dropped.write_text(re.sub(r"\n   \* - 22\n.*?(?=\n   \* - 23\n)", "", text, flags=re.S)
                       .replace("* - 23", "* - 22").replace("* - 24", "* - 23")
                       .replace("* - 25", "* - 24"))
    unparsed = folder / "unparsed_row.rst"
    unparsed.write_text(text.replace("     - ``rx_clk``\n     - ``ctrl_clk``\n",
                                     "     - rx side\n     - ``ctrl_clk``\n", 1))
    cases = [
        ("planted gate", plant_and(data, flop_of(data, "link_monitor.tx_sync.meta"),
                                   net_bit(data, "link_monitor.tx_previous")),
         plan, "tx_sync bit 0 into ctrl_clk comes from logic"),
        ("missing row", data, dropped, "is in no row of the crossing table"),
        ("unparsed row", data, unparsed, "unparsed end"),
        ("unsynchronized path", plant_and(data, flop_of(data, "gen_engine[0].engine.control.watch_count"),
                                          net_bit(data, "link_monitor.tx_previous")),
         plan, "watch_count in core_clk takes ctrl_clk logic"),
        ("empty netlist", {"modules": {}}, plan, "no module zstd_offload_top"),
    ]
    failed = 0
    for label, netlist, table, expected in cases:
        try:
            problems = run(netlist, table)
        except PlanError as error:
            problems = [str(error)]
        caught = [problem for problem in problems if expected in problem]
        failed += not caught
        print(f"{'pass' if caught else 'FAIL'} selftest {label}: "
              f"{caught[0] if caught else 'no such problem reported'}")
    print(f"{'PASS' if failed == 0 else 'FAIL'} crossings selftest: {len(cases) - failed} of {len(cases)} "
          f"bad inputs refused")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
