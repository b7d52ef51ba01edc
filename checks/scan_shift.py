#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : shift patterns through every scan chain
# ==============================================================================

# The simulator's command comes from the make include in tools/. In it,
# {files} stands for a file that lists the sources, one a line, and {top} for
# the testbench module.

import argparse
import os
import random
import re
import subprocess
import sys

KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

# The kit models RVT only; the other flavours have the same function
FLAVOURS = ["L", "SL"]

SRAM_MODEL = os.path.join("tb", "models", "fakeram7_64x256.sv")

TILES = 8
TILE_CHAINS = 5
TOP_CHAINS = 8
TILE_RING_FLOPS = 26 * 8
MARGIN = 64
TIME_LIMIT = 3600

# Inputs held during the shift: the enable high, the resets released
HELD = {"scan_en": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
BENCH_TOP = "scan_shift_tb"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


def read_chain_record(path):
    chains = {}
    with open(path) as record:
        for line in record:
            words = line.split()
            if words and words[0] == "chain":
                if len(words) != 4:
                    raise SystemExit("scan: unreadable line in %s: %s" % (path, line.strip()))
                chains[int(words[1])] = (words[2], int(words[3]))
    if not chains:
        raise SystemExit("scan: no chains in %s" % path)
    return chains


def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as source:
        for line in source:
            if re.match(r"\s*module\s+%s\b" % re.escape(module), line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    direction, high, low, name = match.groups()
                    width = int(high) - int(low) + 1 if high is not None else 1
                    ports.append((direction, name, width))
    if not ports:
        raise SystemExit("scan: module %s has no ports in %s" % (module, netlist))
    return ports


def count_scan_flops(netlist):
    count = 0
    with open(netlist) as source:
        for line in source:
            if re.match(r"\s*SDFH\w+_ASAP7_75t_\w+\s", line):
                count += 1
    return count


# ------------------------------------------------------------------------------
# Expected chains
# ------------------------------------------------------------------------------


def expected_chains(arguments):
    # Block chain 5t+s is chain s of tile t; the top's own chains follow
    tile = read_chain_record(arguments.tile_chains)
    if sorted(tile) != list(range(TILE_CHAINS)):
        raise SystemExit("scan: the tile record lists chains %s, not 0 to %d" % (sorted(tile), TILE_CHAINS - 1))
    if tile[0] != ("ring_clk", TILE_RING_FLOPS):
        raise SystemExit("scan: tile chain 0 is %s with %d flops, not ring_clk with %d" % (tile[0] + (TILE_RING_FLOPS,)))
    if arguments.level == "ctp_tile":
        return dict(tile)

    top = read_chain_record(arguments.top_chains)
    first = TILES * TILE_CHAINS
    if sorted(top) != list(range(first, first + TOP_CHAINS)):
        raise SystemExit("scan: the top record lists chains %s, not %d to %d" % (sorted(top), first, first + TOP_CHAINS - 1))
    if top[first][0] != "ring_clk":
        raise SystemExit("scan: the top's first chain %d is on %s, not ring_clk" % (first, top[first][0]))
    chains = {}
    for index in range(TILES):
        for chain, entry in tile.items():
            chains[TILE_CHAINS * index + chain] = entry
    chains.update(top)
    return chains


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------


def write_bench(path, module, ports, chains, seed):
    generator = random.Random(seed)
    cycles = max(length for clock, length in chains.values()) + MARGIN
    count = max(chains) + 1

    lines = []
    add = lines.append
    add("// " + "=" * 76)
    add("// %s : generated scan shift bench of %s" % (os.path.basename(path), module))
    add("// " + "=" * 76)
    add("")
    add("// Written by checks/scan_shift.py; never edited by hand.")
    add("")
    add("`timescale 1ns/10ps")
    add("")
    add("module %s;" % BENCH_TOP)
    add("")
    add("  localparam int CHAINS = %d;" % count)
    add("  localparam int CYCLES = %d;" % cycles)
    add("")
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        add("  %-5s %-8s %s;" % (kind, "[%d:0]" % (width - 1) if width > 1 else "", name))
    add("")
    add("  %s u_dut (" % module)
    add(",\n".join("    .%s(%s)" % (name, name) for direction, name, width in ports))
    add("  );")
    add("")
    add("  // Patterns, lengths and clocks by chain (0 clk, 1 ring_clk)")
    add("  bit [CYCLES-1:0] pattern [CHAINS];")
    add("  int              length  [CHAINS];")
    add("  bit              domain  [CHAINS];")
    add("  bit [CYCLES-1:0] seen    [CHAINS];")
    add("  bit [CYCLES-1:0] unknown [CHAINS];")
    add("")
    add("  initial begin")
    for bit in range(count):
        clock, length = chains.get(bit, ("clk", 0))
        add("    pattern[%d] = %d'h%x;" % (bit, cycles, generator.getrandbits(cycles)))
        add("    length[%d]  = %d;" % (bit, length))
        add("    domain[%d]  = %d;" % (bit, 1 if clock == "ring_clk" else 0))
    add("  end")
    add("")
    add("  int faults;")
    add("")
    add("  // One pass at 100 MHz: shift every chain, then compare each output of the")
    add("  // chains whose clock ran with its input delayed by the chain's length")
    add("  task automatic shift_pass(string name, bit core, bit ring);")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      for (int chain = 0; chain < CHAINS; chain++)")
    add("        scan_in[chain] = pattern[chain][cycle] ^ ring;")
    add("      #5;")
    add("      clk      = core;")
    add("      ring_clk = ring;")
    add("      #4;")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        seen[chain][cycle]    = scan_out[chain];")
    add("        unknown[chain][cycle] = $isunknown(scan_out[chain]);")
    add("      end")
    add("      #1;")
    add("      clk      = 1'b0;")
    add("      ring_clk = 1'b0;")
    add("    end")
    add("")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      int wrong;")
    add("      int blank;")
    add("      int checked;")
    add("      int first;")
    add("      bit invert;")
    add("      wrong   = 0;")
    add("      blank   = 0;")
    add("      checked = 0;")
    add("      first   = -1;")
    add("      if (length[chain] == 0 || (domain[chain] ? !ring : !core))")
    add("        continue;")
    add("")
    add("      // Each flop drives the next from QN, so the chain inverts once a flop")
    add("      invert = (length[chain] % 2) ^ ring;")
    add("      for (int cycle = length[chain] - 1; cycle < CYCLES; cycle++) begin")
    add("        checked++;")
    add("        if (unknown[chain][cycle])")
    add("          blank++;")
    add("        else if (seen[chain][cycle] != (pattern[chain][cycle - length[chain] + 1] ^ invert)) begin")
    add("          wrong++;")
    add("          if (first < 0)")
    add("            first = cycle;")
    add("        end")
    add("      end")
    add("      $display(\"SCAN %s chain %0d length %0d: %0d bits checked, %0d wrong, %0d unknown, first wrong at cycle %0d\",")
    add("               name, chain, length[chain], checked, wrong, blank, first);")
    add("      if (wrong != 0 || blank != 0 || checked == 0)")
    add("        faults++;")
    add("    end")
    add("  endtask")
    add("")
    add("  // Both clocks together as in shift mode, then each clock alone, so that")
    add("  // a chain that mixes the clocks fails one of the single-clock passes")
    add("  initial begin")
    held = [name for direction, name, width in ports if direction == "input"]
    column = max(len(name) for name in held)
    for name in held:
        add("    %s = %s;" % (name.ljust(column), HELD.get(name, "'0")))
    add("    %s = 0;" % "faults".ljust(column))
    add("    #10;")
    add("")
    add("    shift_pass(\"both\", 1'b1, 1'b1);")
    add("    shift_pass(\"clk\", 1'b1, 1'b0);")
    add("    shift_pass(\"ring_clk\", 1'b0, 1'b1);")
    add("")
    add("    if (faults == 0)")
    add("      $display(\"SCAN SHIFT PASS\");")
    add("    else")
    add("      $display(\"SCAN SHIFT FAIL: %0d chains\", faults);")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------


def cell_models(folder):
    # Copies of the kit's RVT models under each other flavour's names, made
    # at run time and kept out of the repository
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    files = []
    for name in KIT_MODELS:
        source = os.path.join(kit, name)
        if not os.path.isfile(source):
            raise SystemExit("scan: the kit's cell model %s is missing" % source)
        files.append(source)
        with open(source) as model:
            text = model.read()
        for flavour in FLAVOURS:
            copy = os.path.join(folder, name.replace("_RVT_", "_%sVT_" % flavour))
            with open(copy, "w") as renamed:
                renamed.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_%s" % flavour, text))
            files.append(copy)
    return files


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a stitched netlist.")
    parser.add_argument("--level", required=True, choices=["ctp_tile", "ctp"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--tile-netlist", help="tile netlist, for the top")
    parser.add_argument("--tile-chains", required=True, help="chain record of the tile")
    parser.add_argument("--top-chains", help="chain record of the top")
    parser.add_argument("--out", required=True, help="folder for the bench, the lists and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("scan: no simulator command given (the make include in tools/ supplies it)")
        return 2
    if arguments.level == "ctp" and not (arguments.tile_netlist and arguments.top_chains):
        print("scan: the top needs --tile-netlist and --top-chains")
        return 2

    os.makedirs(os.path.join(arguments.out, "cells"), exist_ok=True)
    chains = expected_chains(arguments)
    ports = read_ports(arguments.netlist, arguments.level)

    # Every scan flop lies in exactly one chain
    flops = count_scan_flops(arguments.netlist)
    if arguments.level == "ctp":
        flops += TILES * count_scan_flops(arguments.tile_netlist)
    chained = sum(length for clock, length in chains.values())
    print("scan: %d scan flops in the netlists, %d in the recorded chains" % (flops, chained))

    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    write_bench(bench, arguments.level, ports, chains, arguments.seed)

    sources = cell_models(os.path.join(arguments.out, "cells"))
    if arguments.level == "ctp":
        sources += [SRAM_MODEL, arguments.tile_netlist]
    sources += [arguments.netlist, bench]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        print("scan: missing sources: %s" % " ".join(missing))
        return 1
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")

    words = [word.replace("{files}", file_list).replace("{top}", BENCH_TOP) for word in command]
    log_path = os.path.join(arguments.out, "scan_shift.log")
    try:
        finished = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
        output, status = finished.stdout, finished.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\nscan: stopped after %d s\n" % TIME_LIMIT
        status = 1
    with open(log_path, "w") as log:
        log.write(output)

    lines = output.splitlines()
    reports = [line for line in lines if re.match(r"SCAN \S+ chain", line)]
    for line in reports:
        print(line)

    faults = []
    if status != 0:
        faults.append("the simulator ended with status %d" % status)
    if "SCAN SHIFT PASS" not in lines:
        faults.append("the bench did not pass")
    # Each chain in the pass with both clocks and in the pass of its own clock
    if len(reports) != 2 * len(chains):
        faults.append("%d chain results reported, %d expected" % (len(reports), 2 * len(chains)))
    if flops != chained:
        faults.append("%d scan flops, but the chains hold %d" % (flops, chained))

    if faults:
        for fault in faults:
            print("  " + fault)
        print("CHECK FAIL scan_shift_%s (log %s)" % (arguments.level, log_path))
        print("MISS scan_shift_%s %s" % (arguments.level, "; ".join(faults)))
        return 1
    print("CHECK PASS scan_shift_%s: %d chains, %d flops" % (arguments.level, len(chains), chained))
    return 0


if __name__ == "__main__":
    sys.exit(main())
