#!/usr/bin/env python3
# Functional patch cones

import argparse
import json
import os
import re
import subprocess
import sys
import time

# Clock pins, which no cone reaches, and tie cell outputs
CLOCK_PINS = {"CLK", "clk0", "clk1"}
TIE_VALUES = {"HI": 1, "LO": 0}


def log(message):
    print(f"cones: {message}", flush=True)


def fail(message):
    print(f"cones: ERROR {message}", flush=True)
    sys.exit(1)


def run_yosys(script, log_path, timeout):
    with open(log_path, "w") as out:
        try:
            result = subprocess.run(["yosys", "-q", "-l", log_path + ".full", "-p", script],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"yosys did not finish within {timeout} s (log {log_path}.full)")
    if result.returncode != 0:
        fail(f"yosys stopped with status {result.returncode} (log {log_path}, {log_path}.full)")


class Netlist:
    """One synthesized netlist, flat, read from Yosys's JSON"""

    def __init__(self, module, label):
        self.label = label
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        # Sort each cell by kind and find each bit's driver
        self.key = {}
        self.kind = {}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                fail(f"{label}: cell {name} of type {cell['type']} has no pin directions (no Liberty view)")
            pins = set(directions)
            outputs = {pin for pin, direction in directions.items() if direction == "output"}
            if cell["type"].startswith("sky130_sram"):
                kind = "macro"
            elif "GCLK" in outputs:
                kind = "gate"
            elif "CLK" in pins and outputs & {"Q", "Q_N"}:
                kind = "reg"
            elif cell["type"].endswith("__conb_1"):
                kind = "tie"
            else:
                kind = "logic"
            self.kind[name] = kind
            self.key[name] = name
            for pin in outputs:
                for index, bit in enumerate(cell["connections"][pin]):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, self.pin_bit(cell, pin, index))
        for port, data in self.ports.items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    self.driver[bit] = ("port", self.port_bit(port, index))

    def pin_bit(self, cell, pin, index):
        return pin if len(cell["connections"][pin]) == 1 else f"{pin}[{index}]"

    def port_bit(self, port, index):
        return port if len(self.ports[port]["bits"]) == 1 else f"{port}[{index}]"

    def registers(self):
        return sorted(name for name, kind in self.kind.items() if kind == "reg")

    def unnamed_registers(self):
        """Registers that Yosys named by number alone, in the order of their numbers"""
        return sorted((name for name in self.registers() if re.fullmatch(r"_\d+_", name)),
                      key=lambda name: int(name.strip("_")))

    def source_id(self, bit):
        """The cone input that drives a bit, or None for a logic or tie cell"""
        if bit not in self.driver:
            return f"floating/{self.names.get(bit, bit)}"
        owner, pin = self.driver[bit]
        if owner == "port":
            return f"port/{pin}"
        kind = self.kind[owner]
        if kind in ("reg", "macro", "gate"):
            return f"{kind}/{self.key[owner]}/{pin}"
        return None

    def points(self):
        """Compared points: non-clock inputs of registers, macros and clock gates, and output ports"""
        points = {}
        for name, cell in self.cells.items():
            if self.kind[name] not in ("reg", "macro", "gate"):
                continue
            for pin, direction in cell["port_directions"].items():
                if direction != "input" or pin in CLOCK_PINS:
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    points[f"{self.kind[name]}/{self.key[name]}/{self.pin_bit(cell, pin, index)}"] = bit
        for port, data in self.ports.items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    points[f"port/{self.port_bit(port, index)}"] = bit
        return points


def escaped(name):
    return "\\" + name + " "


def constant(bit):
    if bit in ("0", "1"):
        return f"1'b{bit}"
    fail(f"constant {bit!r} in a netlist")


def write_cut(netlist, prefix, sources, points, path):
    """Write the netlist's logic as a module whose inputs are the cone inputs and whose outputs are the points"""
    netlist_points = netlist.points()
    lines = []

    def signal(bit):
        if not isinstance(bit, int):
            return constant(bit)
        source = netlist.source_id(bit)
        if source is not None:
            if source not in sources:
                fail(f"{netlist.label}: cone input {source} is missing from the port list")
            return escaped("in:" + source)
        return escaped(f"{prefix}.b{bit}")

    # Instance the logic and tie cells
    for name, cell in netlist.cells.items():
        if netlist.kind[name] not in ("logic", "tie"):
            continue
        connections = []
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                fail(f"{netlist.label}: logic cell {name} has a bus pin {pin}")
            connections.append(f".{pin}({signal(bits[0])})")
        lines.append(f"  {cell['type']} {escaped(prefix + '.c:' + name)}({', '.join(connections)});")

    # Drive the points
    for point in points:
        lines.append(f"  assign {escaped('out:' + point)}= {signal(netlist_points[point])};")
    wires = set()
    for line in lines:
        wires.update(re.findall(r"\\(" + re.escape(prefix) + r"\.b\d+) ", line))
    with open(path, "w") as out:
        out.write(f"module {prefix}_cut (\n")
        ports = [f"  input {escaped('in:' + source)}" for source in sources] + \
                [f"  output {escaped('out:' + point)}" for point in points]
        out.write(",\n".join(ports) + "\n);\n")
        for wire in sorted(wires):
            out.write(f"  wire {escaped(wire)};\n")
        out.write("\n".join(lines) + "\n")
        out.write("endmodule\n")


def all_sources(netlist):
    """Every cone input that the netlist offers: register, macro and clock gate outputs, input ports"""
    sources = set()
    for bit in netlist.driver:
        source = netlist.source_id(bit)
        if source is not None:
            sources.add(source)
    for name, cell in netlist.cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int) and bit not in netlist.driver:
                    sources.add(netlist.source_id(bit))
    return sources


def write_miter(sources, points, path):
    """Write a miter of the two cut modules with one output for each point, high where they differ"""
    with open(path, "w") as out:
        inputs = [f"i{index}" for index in range(len(sources))]
        outputs = [f"o{index}" for index in range(len(points))]
        out.write(f"module miter ({', '.join(inputs + outputs)});\n")
        out.write("".join(f"  input {name};\n" for name in inputs))
        for index in range(len(points)):
            out.write(f"  output o{index};\n  wire old{index};\n  wire new{index};\n")
            out.write(f"  assign o{index} = old{index} ^ new{index};\n")
        for side in ("old", "new"):
            connections = [f".{escaped('in:' + source)}(i{index})" for index, source in enumerate(sources)]
            connections += [f".{escaped('out:' + point)}({side}{index})" for index, point in enumerate(points)]
            out.write(f"  {side}_cut u_{side} ({', '.join(connections)});\n")
        out.write("endmodule\n")


def aiger_outputs(path):
    """Return the output literals of a binary AIGER file"""
    with open(path, "rb") as aig:
        header = aig.readline().split()
        if not header or header[0] != b"aig" or len(header) < 6:
            fail(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        if latches:
            fail(f"{path} has latches")
        return [int(aig.readline()) for _ in range(outputs)]


def run_abc(commands, log_path, timeout):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    with open(log_path, "a") as out:
        out.write(f"== {commands}\n{result.stdout}{result.stderr}")
    if result.returncode != 0:
        fail(f"yosys-abc stopped with status {result.returncode} on '{commands}' (log {log_path})")
    return result.stdout


def prove(old, new, cell_liberty, work, timeout):
    """Compare every point that both netlists have; return the points that differ"""
    sources = sorted(all_sources(old) | all_sources(new))
    points = sorted(set(old.points()) & set(new.points()))
    write_cut(old, "old", sources, points, os.path.join(work, "old_cut.v"))
    write_cut(new, "new", sources, points, os.path.join(work, "new_cut.v"))
    write_miter(sources, points, os.path.join(work, "miter.v"))
    log(f"{len(points)} points in both netlists, {len(sources)} cone inputs")

    # Map the miter to an AIG
    started = time.time()
    aig = os.path.join(work, "miter.aig")
    run_yosys(f"read_liberty -ignore_miss_func {cell_liberty}; "
              f"read_verilog {work}/old_cut.v {work}/new_cut.v {work}/miter.v; "
              "hierarchy -check -top miter; flatten -noscopeinfo; techmap; opt_clean; aigmap; opt_clean; "
              f"write_aiger -map {work}/miter.map {aig}", os.path.join(work, "miter.log"), timeout)
    if len(aiger_outputs(aig)) != len(points):
        fail(f"the miter has {len(aiger_outputs(aig))} outputs for {len(points)} points")

    # Merge equal nodes; an output that becomes constant 0 is proved equal
    swept = os.path.join(work, "swept.aig")
    abc_log = os.path.join(work, "abc.log")
    if os.path.exists(abc_log):
        os.remove(abc_log)
    if run_abc(f"read {aig}; strash; fraig; write_aiger {swept}", abc_log, timeout) is None:
        fail(f"ABC's fraig did not finish within {timeout} s")
    literals = aiger_outputs(swept)
    open_points = [index for index, literal in enumerate(literals) if literal != 0]
    log(f"{len(points) - len(open_points)} points proved equal by merging equal nodes,"
        f" {len(open_points)} left for a proof each ({time.time() - started:.0f} s)")

    # Prove or refute each point left, on its own cone
    differ = set()
    for index in open_points:
        if literals[index] == 1:
            differ.add(points[index])
            log(f"differs: {points[index]} (always)")
            continue
        output = run_abc(f"read {swept}; cone -O {index}; strash; iprove", abc_log, timeout)
        if output is not None and re.search(r"^UNSATISFIABLE", output, re.M):
            log(f"equal: {points[index]}")
        elif output is not None and re.search(r"^SATISFIABLE", output, re.M):
            differ.add(points[index])
            log(f"differs: {points[index]}")
        else:
            fail(f"the proof of {points[index]} was not decided (log {abc_log})")
    log(f"proof of {len(points)} points: {len(differ)} differ, {time.time() - started:.0f} s")
    return differ, set(new.points()) - set(old.points()), set(old.points()) - set(new.points())


def cone(netlist, register, pins):
    """Return the cells, cone inputs and constants in the fan-in of some of a register's data pins"""
    cell = netlist.cells[register]
    cells = set()
    inputs = set()
    constants = set()
    pending = []
    for pin in pins:
        pending.extend(cell["connections"][pin])
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if not isinstance(bit, int):
            constants.add(bit)
            continue
        source = netlist.source_id(bit)
        if source is not None:
            if source.startswith(("floating/", "gate/")):
                fail(f"the cone of {register} reaches {source}")
            inputs.add(source)
            continue
        owner, _ = netlist.driver[bit]
        if netlist.kind[owner] == "tie":
            constants.add(bit)
            continue
        cells.add(owner)
        for pin, direction in netlist.cells[owner]["port_directions"].items():
            if direction == "input":
                pending.extend(netlist.cells[owner]["connections"][pin])
    return cells, inputs, constants


def net_entry(netlist, bit):
    """Describe a net of the patch: a cone input, a constant, or a net among the new cells"""
    if not isinstance(bit, int):
        return {"const": int(constant(bit)[-1])}
    source = netlist.source_id(bit)
    owner, pin = netlist.driver.get(bit, (None, None))
    if source is None and netlist.kind.get(owner) == "tie":
        return {"const": TIE_VALUES[pin], "name": netlist.names.get(bit, "")}
    entry = {"name": netlist.names.get(bit, "")}
    if source is not None:
        kind, rest = source.split("/", 1)
        if kind == "port":
            entry["source"] = {"kind": "port", "pin": rest}
        else:
            instance, pin = rest.rsplit("/", 1)
            entry["source"] = {"kind": {"reg": "register", "macro": "macro"}[kind], "instance": instance,
                               "pin": pin}
    return entry


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the registers that a functional change alters")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+",
                        help="Liberty views: the standard cells first, then the macros")
    parser.add_argument("--top", default="baq_rc")
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each Yosys run")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Read both netlists through Yosys, with the Liberty views for pin directions
    netlists = {}
    for label, path in (("old", args.old), ("new", args.new)):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        json_path = os.path.join(args.work, f"{label}.json")
        libraries = " ".join(f"read_liberty -lib {library};" for library in args.liberty)
        run_yosys(f"{libraries} read_verilog {path}; hierarchy -top {args.top}; write_json {json_path}",
                  os.path.join(args.work, f"{label}_json.log"), args.timeout)
        with open(json_path) as data:
            netlists[label] = Netlist(json.load(data)["modules"][args.top], label)
        log(f"{label} netlist {path}: {len(netlists[label].cells)} cells,"
            f" {len(netlists[label].registers())} registers")
    old, new = netlists["old"], netlists["new"]

    # Pair the registers that Yosys named by number alone, in the order of their numbers
    # Their numbers shift with the rest of the netlist. The proof below holds each pair to one next-state
    # function with every register output matched through the pairs, and a pair that differs stops the run.
    old_unnamed = old.unnamed_registers()
    new_unnamed = new.unnamed_registers()
    paired = {}
    if len(old_unnamed) == len(new_unnamed):
        for old_name, new_name in zip(old_unnamed, new_unnamed):
            new.key[new_name] = old_name
            paired[new_name] = old_name
        log(f"{len(paired)} registers named by number alone, paired in order"
            f" ({new_unnamed[0] if paired else '-'} with {old_unnamed[0] if paired else '-'} first)")
    else:
        log(f"{len(old_unnamed)} old and {len(new_unnamed)} new registers named by number alone: left unpaired")
    new_cell = {new.key[name]: name for name in new.registers()}

    # Prove every point of the new netlist against the old one
    # Random simulation would miss drop_count, whose new function shows only at 0xFFFE and 0xFFFF. Each point
    # is proved over every value of its cone inputs, matched by name, so a register is left out of the patch
    # only when its next state is the same in every state.
    differ, new_only, old_only = prove(old, new, args.liberty[0], args.work, args.timeout)
    log(f"{len(new_only)} points only in the new netlist, {len(old_only)} only in the old one")
    changed = {}
    unpatchable = []
    for point in sorted(differ | new_only):
        kind, rest = point.split("/", 1)
        instance, pin = rest.rsplit("/", 1) if kind != "port" else (rest, "")
        if kind == "reg" and instance in paired.values():
            unpatchable.append(f"{point} (a register paired by order)")
        elif kind == "reg" and pin in ("D", "DE"):
            changed.setdefault(instance, set()).add(pin)
        elif point in new_only and kind == "reg" and instance not in old.cells:
            changed.setdefault(instance, set()).add(pin)
        else:
            unpatchable.append(point)
    for point in sorted(new_only):
        log(f"only in the new netlist: {point}")
    for point in sorted(old_only):
        log(f"only in the old netlist: {point}")
    if unpatchable:
        fail(f"{len(unpatchable)} points differ that a register's data cone cannot carry, first {unpatchable[0]}")
    if not changed:
        fail("no register of the new netlist differs from the old one: nothing to patch")
    log(f"{len(changed)} changed registers: {', '.join(sorted(changed))}")

    # Only the data pins that differ take a new cone
    # An enable flop whose enable is proved unchanged keeps its enable net: on hrdata that net serves all 32
    # bits, and a copy of its cone would duplicate the address decode for two of them.

    # Collect each changed register's cone from the new netlist
    cells = {}
    nets = {}
    registers = []
    for register in sorted(changed):
        patched = sorted(pin for pin in changed[register] if pin in ("D", "DE"))
        cone_cells, inputs, constants = cone(new, new_cell[register], patched)
        log(f"cone of {register} ({', '.join(patched)}): {len(cone_cells)} cells, {len(inputs)} inputs,"
            f" {len(constants)} constants")
        cell = new.cells[new_cell[register]]
        pins = {}
        for pin in patched:
            if pin in cell["connections"]:
                bit = cell["connections"][pin][0]
                pins[pin] = f"n{bit}" if isinstance(bit, int) else f"c{bit}"
                nets[pins[pin]] = net_entry(new, bit)
        registers.append({"name": register, "master": cell["type"], "pins": pins,
                          "in_old": register in old.cells, "cone_cells": len(cone_cells),
                          "cone_inputs": sorted(inputs)})
        for name in cone_cells:
            entry = cells.setdefault(name, {"name": name, "master": new.cells[name]["type"], "pins": {},
                                            "registers": []})
            entry["registers"].append(register)
            for pin, bits in new.cells[name]["connections"].items():
                bit = bits[0]
                net = f"n{bit}" if isinstance(bit, int) else f"c{bit}"
                entry["pins"][pin] = net
                nets[net] = net_entry(new, bit)
    patch = {
        "old_netlist": os.path.abspath(args.old),
        "new_netlist": os.path.abspath(args.new),
        "registers": sorted(new_cell),
        "paired_registers": paired,
        "old_only_registers": sorted(set(old.registers()) - set(new_cell)),
        "changed": registers,
        "cells": [cells[name] for name in sorted(cells)],
        "nets": nets,
    }
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
    inputs = sum(1 for net in nets.values() if "source" in net)
    log(f"patch {args.out}: {len(registers)} registers, {len(cells)} cells, {len(nets)} nets, {inputs} cone inputs,"
        f" {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
