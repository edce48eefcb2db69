#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist of the partition or the die."""

import os
import pathlib
import re
import subprocess
import sys
import time

CHAIN_CLOCKS = {0: "core_clk", 1: "rx_fclk"}
BLOCK = "bb_port"
BANK = "fakeram7_2048x39"
PORTS = 8
BANKS = 8
DIE_CHAINS = 20
CHAINS_CHECK = "scan_chains"
FALLING = re.compile(r"^(SDFL|DFFL)")
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|ICG)")
MODELS = ["SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "SIMPLE_RVT_TT_201020",
          "AO_RVT_TT_201020", "OA_RVT_TT_201020"]


def fail(message, check="input"):
    print(f"check {check:<28} FAIL  {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, buses=()):
    """Cells as {instance: (master, {pin: net})}, and net aliases from assigns.
    Pins of the masters in buses may take a concatenation, split into bits."""
    text = pathlib.Path(path).read_text()
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    bus = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {p: net_name(n) for p, n in pin.findall(body)}
        if master in buses:
            for name_of_bus, items in bus.findall(body):
                bits = re.findall(r"\\\S+\s|[^,\s]+", items + " ")
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{name_of_bus}[{index}]"] = net_name(bit)
        cells[net_name(name)] = (master, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M):
        aliases[net_name(right)] = net_name(left)
    if not cells:
        fail(f"no cells in {path}")
    return cells, aliases


def next_steps(net, end, cells, aliases, loads, depth=24, block=None):
    """Scan inputs and the chain's end reached from a net through repeaters, each with its inversions.
    A scan input of a block instance is given as (instance, chain)."""
    if aliases.get(net) == end or net == end:
        return [("end", 0)]
    found = []
    for cell, pin in loads.get(net, []):
        master, pins = cells[cell]
        if pin == "SI" and FLOP.match(master):
            found.append((cell, 0))
        elif master == block and pin.startswith("scan_in["):
            found.append(((cell, int(pin[8:-1])), 0))
        elif pin == "A" and REPEATER.match(master) and depth > 0 and "Y" in pins:
            flip = 1 if master.startswith("INV") else 0
            for target, inversions in next_steps(pins["Y"], end, cells, aliases, loads, depth - 1, block):
                found.append((target, inversions + flip))
    return found


def trace_chain(chain, cells, aliases, loads, check="input"):
    """Flops of a chain in order, with the inversions between scan_in and scan_out."""
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    while True:
        steps = next_steps(net, end, cells, aliases, loads)
        if len(steps) != 1:
            fail(f"chain {chain} has {len(steps)} next steps after {len(flops)} flops at net {net}", check)
        target, flips = steps[0]
        inversions += flips
        if target == "end":
            return flops, inversions
        flops.append(target)
        inversions += 1
        net = cells[target][1].get("QN")
        if net is None or len(flops) > len(cells):
            fail(f"chain {chain} stops at {target}", check)


def falls(cell, cells, drivers):
    """Whether a flop takes its clock's falling edge, through the tree's inverters."""
    master, pins = cells[cell]
    inverted = bool(FALLING.match(master))
    net = pins.get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return inverted
        driver_master, driver_pins = cells[driver]
        if not CLOCK_CELL.match(driver_master):
            return inverted
        if driver_master.startswith("INV"):
            inverted = not inverted
        net = driver_pins.get("CLK" if driver_master.startswith("ICG") else "A")
    fail(f"clock of {cell} not traced")


def net_source(net, cells, drivers):
    """Net that a clock net comes from through the tree, and whether the tree inverts it."""
    inverted = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, inverted
        driver_master, driver_pins = cells[driver]
        if not CLOCK_CELL.match(driver_master):
            return net, inverted
        if driver_master.startswith("INV"):
            inverted = not inverted
        net = driver_pins.get("CLK" if driver_master.startswith("ICG") else "A")
    fail(f"clock net {net} not traced")


def clock_source(cell, cells, drivers):
    """Net that clocks a flop, and whether the flop takes its falling edge."""
    master, pins = cells[cell]
    source, inverted = net_source(pins.get("CLK"), cells, drivers)
    return source, inverted != bool(FALLING.match(master))


def index_nets(cells):
    """Loads and drivers of every net."""
    loads = {}
    drivers = {}
    for cell, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers[net] = cell
            else:
                loads.setdefault(net, []).append((cell, pin))
    return loads, drivers


def write_cells(work):
    """Cell models of the kit under every threshold voltage, with the own scan flop and clock gate."""
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = [str(kit / f"asap7sc7p5t_{name}.v") for name in MODELS]
    work.mkdir(parents=True, exist_ok=True)
    cell_file = work / "cells.v"
    subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("cell_models.py")), "--scan",
                    str(cell_file), *models], check=True)
    return cell_file


def verilator_command(top, files, work, binary, threads, options=()):
    return ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
            "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-PINMISSING",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", top,
            *options, *files, "--Mdir", str(work / "obj"), "-o", binary, "-j", threads, "-CFLAGS", "-O1"]


def shift_partition(netlist, work, threads):
    print(f"scan_shift: reading {netlist}")
    cells, aliases = read_netlist(netlist)
    loads, drivers = index_nets(cells)

    # Expected cycles and polarity of each chain. A chain that starts on a
    # falling-edge flop takes its first bit half a cycle early.
    expected = {}
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    on_chains = 0
    for chain in CHAIN_CLOCKS:
        flops, inverters = trace_chain(chain, cells, aliases, loads)
        head_falls = falls(flops[0], cells, drivers)
        cycles = len(flops) - (1 if head_falls else 0)
        expected[chain] = (cycles, inverters % 2)
        on_chains += len(flops)
        print(f"scan_shift: chain {chain} on {CHAIN_CLOCKS[chain]}: {len(flops)} flops, "
              f"{inverters} inversions, head on the {'falling' if head_falls else 'rising'} edge, "
              f"expect the pattern after {cycles} cycles")
    print(f"scan_shift: {on_chains} of {scan_flops} scan flops on the chains")
    if on_chains != scan_flops:
        fail(f"{scan_flops - on_chains} scan flops on no chain")

    # Build the netlist with the kit's models under every threshold voltage
    cell_file = write_cells(work)
    parameters = [f"-GCORE_CYCLES={expected[0][0]}", f"-GRX_CYCLES={expected[1][0]}",
                  f"-GCORE_INVERT={expected[0][1]}", f"-GRX_INVERT={expected[1][1]}"]
    command = verilator_command("bb_scan_shift_tb", [str(cell_file), netlist, "tb/bb_scan_shift_tb.sv"],
                                work, "shift", threads, parameters)
    print("scan_shift: building the simulation")
    with open(work / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the netlist did not build, see {work / 'verilator.log'}")

    # Shift and judge
    print("scan_shift: shifting")
    run = subprocess.run([str(work / "obj/shift"), "+verilator+rand+reset+2"],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode or "SCAN SHIFT PASS" not in run.stdout.splitlines():
        print("check scan_shift                   FAIL  see above")
        sys.exit(1)
    print("check scan_shift                   PASS  both chains give the pattern after their length")


def die_clock(chain):
    """Die pin that clocks a chain."""
    if chain < 2 * PORTS:
        return "core_clk" if chain % 2 == 0 else f"rx_fclk[{chain // 2}]"
    return "apb_clk" if chain == DIE_CHAINS - 1 else "core_clk"


def trace_die_chain(chain, cells, aliases, loads):
    """Top flops and partition chains, as (instance, chain), of a die chain in order,
    with the inversions of the top's own cells."""
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    steps = []
    seen = set()
    inversions = 0
    while True:
        found = next_steps(net, end, cells, aliases, loads, block=BLOCK)
        if len(found) != 1:
            what = "breaks" if not found else f"forks into {len(found)} scan inputs"
            fail(f"chain {chain} {what} after {len(steps)} steps at net {net}", CHAINS_CHECK)
        target, flips = found[0]
        inversions += flips
        if target == "end":
            return steps, inversions
        if target in seen:
            fail(f"chain {chain} comes back to {target}", CHAINS_CHECK)
        seen.add(target)
        steps.append(target)
        if isinstance(target, tuple):
            instance, block_chain = target
            net = cells[instance][1].get(f"scan_out[{block_chain}]")
        else:
            inversions += 1
            net = cells[target][1].get("QN")
        if net is None:
            fail(f"chain {chain} stops at {target}", CHAINS_CHECK)


def shift_die(netlist, work, threads):
    port_netlist = os.environ.get("SCAN_PORT_NETLIST", "")
    if not port_netlist or not pathlib.Path(port_netlist).is_file():
        fail(f"SCAN_PORT_NETLIST '{port_netlist}' cannot be read")

    # Trace both chains of the partition once
    print(f"scan_shift: reading the partition {port_netlist}")
    port_cells, port_aliases = read_netlist(port_netlist)
    port_loads, port_drivers = index_nets(port_cells)
    port_chains = {}
    for chain, clock in CHAIN_CLOCKS.items():
        flops, inversions = trace_chain(chain, port_cells, port_aliases, port_loads, CHAINS_CHECK)
        edges = []
        for flop in flops:
            source, falling = clock_source(flop, port_cells, port_drivers)
            if source != clock:
                fail(f"partition chain {chain} changes clock at {flop}, clocked from {source} and not {clock}",
                     CHAINS_CHECK)
            edges.append(falling)
        port_chains[chain] = (len(flops), inversions, edges)
        print(f"scan_shift: partition chain {chain} on {clock}: {len(flops)} flops, {inversions} inversions, "
              f"{sum(edges)} on the falling edge")
    port_scan_flops = sum(1 for master, _ in port_cells.values() if master.startswith("SDF"))
    port_on_chains = sum(length for length, _, _ in port_chains.values())
    print(f"scan_shift: {port_on_chains} of {port_scan_flops} scan flops of the partition on its chains")
    if port_on_chains != port_scan_flops:
        fail(f"{port_scan_flops - port_on_chains} scan flops of the partition on no chain", CHAINS_CHECK)

    # Check the partitions and banks that the testbench names
    print(f"scan_shift: reading the top {netlist}")
    cells, aliases = read_netlist(netlist, buses=(BLOCK,))
    loads, drivers = index_nets(cells)
    partitions = sorted(name for name, (master, _) in cells.items() if master == BLOCK)
    banks = sorted(name for name, (master, _) in cells.items() if master == BANK)
    if partitions != [f"u_port{port}" for port in range(PORTS)]:
        fail(f"the top has the partitions {' '.join(partitions) or 'none'}, not u_port0 to u_port{PORTS - 1}")
    if banks != [f"u_bank{bank}/u_ram" for bank in range(BANKS)]:
        fail(f"the top has the banks {' '.join(banks) or 'none'}, not u_bank0/u_ram to u_bank{BANKS - 1}/u_ram")

    # Trace every chain of the die and judge its place and clock. A chain
    # that starts on a falling-edge flop takes its first bit half a cycle early.
    expected = []
    top_on_chains = set()
    for chain in range(DIE_CHAINS):
        steps, inversions = trace_die_chain(chain, cells, aliases, loads)
        clock = die_clock(chain)
        edges = []
        places = []
        for step in steps:
            if isinstance(step, tuple):
                instance, block_chain = step
                length, block_inversions, block_edges = port_chains[block_chain]
                source, inverted = net_source(cells[instance][1].get(CHAIN_CLOCKS[block_chain]), cells, drivers)
                if source != clock:
                    fail(f"chain {chain} changes clock in {instance} chain {block_chain}, "
                         f"clocked from {source} and not {clock}", CHAINS_CHECK)
                edges.extend(falling != inverted for falling in block_edges)
                inversions += block_inversions
                places.append(f"{instance} chain {block_chain}")
            else:
                source, falling = clock_source(step, cells, drivers)
                if source != clock:
                    fail(f"chain {chain} changes clock at {step}, clocked from {source} and not {clock}",
                         CHAINS_CHECK)
                edges.append(falling)
                top_on_chains.add(step)
        block_steps = [step for step in steps if isinstance(step, tuple)]
        top_flops = len(steps) - len(block_steps)
        if top_flops:
            places.append("the top")
        if chain < 2 * PORTS:
            placed = block_steps == [(f"u_port{chain // 2}", chain % 2)] and not top_flops
        else:
            placed = not block_steps
        if not placed or not edges:
            fail(f"chain {chain} runs through {', '.join(places) or 'no flop'}", CHAINS_CHECK)
        if any(edges[place] and not edges[place - 1] for place in range(1, len(edges))):
            fail(f"chain {chain} has a falling-edge flop after a rising-edge flop", CHAINS_CHECK)
        cycles = len(edges) - (1 if edges[0] else 0)
        expected.append((cycles, inversions % 2))
        print(f"scan_shift: chain {chain} on {clock}: {len(edges)} flops of {', '.join(places)}, "
              f"{inversions} inversions, head on the {'falling' if edges[0] else 'rising'} edge, "
              f"expect the pattern after {cycles} cycles")
    top_scan_flops = [name for name, (master, _) in cells.items() if master.startswith("SDF")]
    print(f"scan_shift: {len(top_on_chains)} of {len(top_scan_flops)} scan flops of the top on chains "
          f"{2 * PORTS} to {DIE_CHAINS - 1}")
    unchained = sorted(set(top_scan_flops) - top_on_chains)
    if unchained:
        fail(f"{len(unchained)} scan flops of the top on no chain, first {unchained[0]}", CHAINS_CHECK)

    # Build the die with the kit's models and the bank model
    cell_file = write_cells(work)
    files = [str(cell_file), "tb/models/fakeram7_2048x39.sv", port_netlist, netlist, "tb/bb_scan_shift_hub_tb.sv"]
    # Skip the lifetime passes, which take most of the build on the die, and
    # compile the C++ in 16 groups, so that each compiler stays within a few GB
    options = ["-fno-life", "-fno-life-post", "--output-groups", "16", "--autoflush"]
    command = verilator_command("bb_scan_shift_hub_tb", files, work, "shift_hub", threads, options)
    print("scan_shift: building the simulation of the die")
    started = time.monotonic()
    with open(work / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the die did not build, see {work / 'verilator.log'}")
    print(f"scan_shift: built in {time.monotonic() - started:.0f} s")

    # Shift and judge, with each chain's length and polarity as plusargs
    print("scan_shift: shifting")
    plusargs = [f"+cycles_{chain}={cycles}" for chain, (cycles, _) in enumerate(expected)]
    plusargs += [f"+invert_{chain}={invert}" for chain, (_, invert) in enumerate(expected)]
    started = time.monotonic()
    lines = []
    with subprocess.Popen([str(work / "obj/shift_hub"), "+verilator+rand+reset+2", *plusargs],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            print(line, end="")
            lines.append(line.rstrip("\n"))
    print(f"scan_shift: shifted in {time.monotonic() - started:.0f} s")
    (work / "run.log").write_text("\n".join(lines) + "\n")
    if run.returncode or "SCAN SHIFT PASS" not in lines:
        print("check scan_shift_hub               FAIL  see above")
        sys.exit(1)
    print("check scan_shift_hub               PASS  every chain gives the pattern after its length, "
          "and no bank word changed")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    top = os.environ.get("SCAN_TOP", "bb_port")
    netlist = os.environ.get("SCAN_NETLIST", "")
    work = pathlib.Path(os.environ.get("SCAN_WORK", "build/checks/scan"))
    threads = os.environ.get("THREADS", "4")
    if top not in ("bb_port", "bb_hub"):
        fail(f"SCAN_TOP is '{top}', not bb_port or bb_hub")
    if not netlist or not pathlib.Path(netlist).is_file():
        fail(f"SCAN_NETLIST '{netlist}' cannot be read")
    if top == "bb_port":
        shift_partition(netlist, work, threads)
    else:
        shift_die(netlist, work, threads)


if __name__ == "__main__":
    main()
