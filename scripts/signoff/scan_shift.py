#!/usr/bin/env python3

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from cell_models import ModelError, write_models
from netlist import Netlist, NetlistError

CHAINS = 16
CLOCKS = {chain: "clk" for chain in range(15)} | {15: "axi_clk"}
PATTERN_BITS = 256
CHAIN_LINE = re.compile(r"^\s*(?:chain\s+)?(\d+)\s+(clk|axi_clk)\s+(\d+)\b")
FLOP = re.compile(r"^SDFH")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
ENABLE_GATE = re.compile(r"^AND2x")


class CheckError(Exception):
    pass


def read_chain_report(path):
    """Lengths from the flow's report, one line a chain after comments and a header."""
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            if not lengths and line.split()[0] == "chain" and "length" in line.split():
                continue
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if chain in lengths:
            raise CheckError(f"{path}:{number}: chain {chain} listed twice")
        if CLOCKS.get(chain) != clock:
            raise CheckError(f"{path}:{number}: chain {chain} is on {clock}, expected {CLOCKS.get(chain)}")
        lengths[chain] = length
    missing = sorted(set(range(CHAINS)) - set(lengths))
    if missing or len(lengths) != CHAINS:
        raise CheckError(f"{path}: chains {missing} missing, {len(lengths)} listed")
    return lengths


def enabled_by_scan_en(netlist, net):
    """Whether the net comes from the scan_en port through buffers only."""
    for _ in range(1000):
        if not net:
            return False
        net = netlist.source(net)
        if net == "scan_en":
            return True
        if net not in netlist.drivers:
            return False
        instance, _ = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        if not BUFFER.match(master):
            return False
        net = pins.get("A")
    return False


def trace_chain(netlist, chain):
    """Walk back from scan_out through its enable gate, SI pins, buffers and inverters to scan_in."""
    net = netlist.source(f"scan_out[{chain}]")
    flops = 0
    inversion = 0
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            return flops, inversion
        if net not in netlist.drivers:
            raise CheckError(f"chain {chain}: net {net} has no driver in the netlist")
        instance, pin = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        if FLOP.match(master):
            flops += 1
            inversion ^= pin == "QN"
            net = pins.get("SI")
        elif INVERTER.match(master):
            inversion ^= 1
            net = pins.get("A")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif ENABLE_GATE.match(master) and flops == 0:
            if not enabled_by_scan_en(netlist, pins.get("B")):
                raise CheckError(f"chain {chain}: output gate {instance} is not enabled by scan_en")
            net = pins.get("A")
        else:
            raise CheckError(f"chain {chain}: passes through {master} {instance}")
        if not net:
            raise CheckError(f"chain {chain}: {instance} has an open input")
        net = netlist.source(net)
    raise CheckError(f"chain {chain}: no end found")


def measure(sent, seen):
    """The delay and inversion at which every bit seen after the flush matches one sent."""
    cycles = len(seen)
    for delay in range(cycles - PATTERN_BITS + 1):
        tail = seen[delay:]
        if any(bit not in "01" for bit in tail):
            continue
        for inversion in (0, 1):
            if all(int(tail[index]) == sent[index] ^ inversion for index in range(len(tail))):
                return delay, inversion
    return None, None


def simulate(args, lengths, work):
    cycles = max(lengths.values()) + PATTERN_BITS
    generator = random.Random(1)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join(
        "".join(str(sent[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))

    models = work / "cells.v"
    write_models(args.kit, [args.netlist], models, [args.macro])
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
               str(args.testbench), str(args.netlist), str(models), str(args.macro)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'compile.log'}: {result.stderr.strip()[:300]}")

    result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+stimulus={stimulus}"],
                            capture_output=True, text=True, timeout=args.timeout)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        raise CheckError(f"simulation did not finish, see {work / 'simulation.log'}")

    seen = [""] * CHAINS
    count = 0
    for line in result.stdout.splitlines():
        if line.startswith("SHIFT ERROR"):
            raise CheckError(line)
        match = re.match(r"SHIFT (\d+) ([01xzXZ]{16})$", line)
        if match:
            if int(match.group(1)) != count:
                raise CheckError(f"simulation printed cycle {match.group(1)} out of order")
            bits = match.group(2).lower()
            for chain in range(CHAINS):
                seen[chain] += bits[CHAINS - 1 - chain]
            count += 1
        elif line.strip() and line != "SHIFT DONE" and "$finish called" not in line:
            raise CheckError(f"unparsed simulation line '{line.strip()[:80]}'")
    if count != cycles:
        raise CheckError(f"simulation printed {count} of {cycles} cycles")
    return sent, seen


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the netlist.")
    parser.add_argument("--netlist", type=Path, default=Path("build/operand_gather/6_final.v"))
    parser.add_argument("--chains", type=Path, default=Path("build/operand_gather/reports/scan_chains.rpt"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit/asap7"))
    parser.add_argument("--macro", type=Path, default=Path("tb/fakeram_256x64.sv"))
    parser.add_argument("--testbench", type=Path, default=Path("tests/scan/scan_shift_tb.sv"))
    parser.add_argument("--work", type=Path, default=Path("build/operand_gather/own/scan_shift"))
    parser.add_argument("--report", type=Path, default=Path("build/operand_gather/reports/own/scan_shift.rpt"))
    parser.add_argument("--timeout", type=int, default=240)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = False
    try:
        for path in (args.netlist, args.chains, args.macro, args.testbench):
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        lengths = read_chain_report(args.chains)
        netlist = Netlist(args.netlist)
        traced = {chain: trace_chain(netlist, chain) for chain in range(CHAINS)}
        sent, seen = simulate(args, lengths, args.work)

        # RESULTS
        for chain in range(CHAINS):
            flops, inversion = traced[chain]
            delay, measured_inversion = measure(sent[chain], seen[chain])
            length_ok = delay is not None and delay == lengths[chain] == flops
            inversion_ok = measured_inversion is not None and measured_inversion == inversion
            failed |= not (length_ok and inversion_ok)
            lines.append(f"# chain {chain} on {CLOCKS[chain]}: report {lengths[chain]}, "
                         f"netlist {flops} flops with inversion {inversion}")
            lines.append(f"scan_chain_{chain}_length {delay if delay is not None else 'none'} "
                         f"{lengths[chain]} {'PASS' if length_ok else 'FAIL'}")
            lines.append(f"scan_chain_{chain}_inversion "
                         f"{measured_inversion if measured_inversion is not None else 'none'} "
                         f"{inversion} {'PASS' if inversion_ok else 'FAIL'}")
    except (CheckError, NetlistError, ModelError, OSError, subprocess.TimeoutExpired) as error:
        lines.append(f"scan_shift ERROR {error}")
        failed = True

    lines.append(f"scan_shift {'FAIL' if failed else 'PASS'}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("#")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
