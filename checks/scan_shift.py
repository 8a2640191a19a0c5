#!/usr/bin/env python3
"""Scan shift through every chain of a stitched gate netlist, against the chain list of scan stitching."""

import argparse
import fcntl
import hashlib
import random
import re
import shutil
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

from gate_sim import (CELL_DIR, CHECKS, ROOT, THREADS, CannotRun, add_level, cannot_run, check_netlist, level_of,
                      need_file, need_tool, run, sram_models, verdict, verilator_primitives)

NAME = "scan shift"
CHAIN_COUNT = 9
ROOT_CLOCKS = ("clk_core", "clk_cfg")
PATTERN_MARGIN = 64
MAX_CYCLES = 1 << 16
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__se?df\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


@dataclass
class Chain:
    index: int
    root: str
    length: int
    header_line: int
    flops: list = field(default_factory=list)


def read_chains(path):
    path = need_file(path, "chain list")
    chains = {}
    chain = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)$", text)
        if header:
            index, root, length = int(header.group(1)), header.group(2), int(header.group(3))
            if index in chains:
                raise CannotRun(f"{path}:{number} lists chain {index} a second time")
            if root not in ROOT_CLOCKS:
                raise CannotRun(f"{path}:{number} gives chain {index} the root clock {root}")
            chain = chains[index] = Chain(index, root, length, number)
        elif chain is None or len(text.split()) != 1 or text.startswith("chain"):
            raise CannotRun(f"{path}:{number} is neither a chain header nor a flop name: {text}")
        else:
            chain.flops.append(text)

    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CannotRun(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    seen = {}
    for chain in chains.values():
        if chain.length != len(chain.flops):
            raise CannotRun(f"{path}:{chain.header_line} gives chain {chain.index} {chain.length} flops "
                            f"but names {len(chain.flops)}")
        if chain.length == 0:
            raise CannotRun(f"{path}:{chain.header_line} gives chain {chain.index} no flops")
        for flop in chain.flops:
            if flop in seen:
                raise CannotRun(f"{path} puts {flop} on chains {seen[flop]} and {chain.index}")
            seen[flop] = chain.index
    return [chains[index] for index in range(CHAIN_COUNT)]


def scan_flops(netlist):
    names = SCAN_FLOP.findall(netlist.read_text(errors="replace"))
    return {name[1:] if name.startswith("\\") else name for name in names}


def tie_scan_data(netlist, flop, copy):
    """A copy of the netlist in which one flop's SCD is tied low."""
    text = netlist.read_text(errors="replace")
    escaped = re.escape("\\" + flop) + r"\s" if re.search(r"[^\w$]", flop) else re.escape(flop) + r"(?=[\s(])"
    instance = re.search(r"sky130_fd_sc_hd__se?df\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if instance is None:
        raise CannotRun(f"the netlist has no scan flop {flop}")
    ports, count = re.subn(r"\.SCD\s*\(\s*(?:\\\S+\s+|[^\s)]+)\s*\)", ".SCD(1'b0)", instance.group(1))
    if count != 1:
        raise CannotRun(f"scan flop {flop} has {count} SCD connections")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:instance.start(1)] + ports + text[instance.end(1):])
    return copy


def shift_model(netlist, build, design, timeout):
    """Builds (or reuses) the Verilator model of the shift harness around the netlist of the top design."""
    need_tool("verilator")
    netlist = check_netlist(netlist, design)
    models = build / "models"
    sources = [CHECKS / "scan_shift_tb.sv", netlist, verilator_primitives(models), CHECKS / "flop_primitives.v",
               need_file(CELL_DIR / "sky130_fd_sc_hd.v", "cell models"), *sram_models(models)]
    for source in sources:
        need_file(source, "source")

    # The model runs for seconds, so its large C++ is compiled without optimization.
    flags = ["--binary", "--top-module", "scan_shift_tb", "-o", "scan_shift", "--timescale", "1ns/1ps",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DKATSURA_TOP={design}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    digest = hashlib.sha256(" ".join(flags).encode())
    for source in sources:
        digest.update(str(source).encode())
        digest.update(Path(source).read_bytes())
    stamp = build / "model.sha256"
    binary = build / "obj" / "scan_shift"

    with open(build / "model.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
            return binary, None
        stamp.unlink(missing_ok=True)
        shutil.rmtree(build / "obj", ignore_errors=True)
        start = time.monotonic()
        command = ["verilator", *flags, "-j", str(THREADS), "-Mdir", str(build / "obj"), *map(str, sources)]
        code, output = run(command, build / "model_build.log", timeout)
        if code != 0 or not binary.is_file():
            errors = [line for line in output.splitlines() if line.startswith("%Error")][:3]
            raise CannotRun("the Verilator build failed (" + ("; ".join(errors) or f"log {build}/model_build.log") + ")")
        stamp.write_text(digest.hexdigest())
    return binary, time.monotonic() - start


def read_shift(output, cycles, log):
    if any(line.startswith("%Error") or "HARNESS ERROR" in line for line in output.splitlines()):
        raise CannotRun(f"the shift run stopped on an error (log {log})")
    if not re.search(rf"^SHIFT DONE {cycles}$", output, re.M):
        raise CannotRun(f"the shift run did not finish its {cycles} cycles (log {log})")
    observed = {}
    for cycle, bits in re.findall(r"^OUT (\d+) ([01]{%d})$" % CHAIN_COUNT, output, re.M):
        observed[int(cycle)] = bits
    if sorted(observed) != list(range(1, cycles + 1)):
        raise CannotRun(f"the shift run printed {len(observed)} of {cycles} scan_out samples (log {log})")
    return observed


def best_delay(sent, seen):
    """The delay at which scan_out follows scan_in most closely, as (delay, mismatches, bits compared)."""
    best = None
    for delay in range(1, len(sent) // 2 + 1):
        compared = len(sent) - delay + 1
        misses = sum(sent[bit] != seen[bit + delay] for bit in range(compared))
        if best is None or misses * best[2] < best[1] * compared:
            best = (delay, misses, compared)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level(parser)
    parser.add_argument("--netlist", help="default: the level's final netlist")
    parser.add_argument("--chains", help="default: the level's chain list from scan stitching")
    parser.add_argument("--build", help="default: build/LEVEL/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tie-scan-data", type=int, metavar="CHAIN",
                        help="ties SCD of the middle flop of CHAIN low in a copy of the netlist, which must fail")
    parser.add_argument("--compile-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the shift run")
    args = parser.parse_args()
    level = level_of(parser, args)

    build = ROOT / (args.build or f"build/{level}/checks/scan_shift")
    try:
        netlist = check_netlist(ROOT / (args.netlist or f"build/{level}/final/{level}.v"), level)
        chains = read_chains(ROOT / (args.chains or f"build/{level}/scan/chains.txt"))

        # Chain list against the netlist
        flops = scan_flops(netlist)
        if not flops:
            raise CannotRun(f"{netlist} has no scan flops, so it was written before scan insertion")
        listed = {flop for chain in chains for flop in chain.flops}
        strangers = [flop for chain in chains for flop in chain.flops if flop not in flops]
        if strangers:
            raise CannotRun(f"{len(strangers)} flops of the chain list are no scan flops of the netlist "
                            f"(first {strangers[0]})")
        unchained = sorted(flop for flop in flops if flop not in listed)

        if args.tie_scan_data is not None:
            if not 0 <= args.tie_scan_data < CHAIN_COUNT:
                raise CannotRun(f"there is no chain {args.tie_scan_data}")
            chain = chains[args.tie_scan_data]
            flop = chain.flops[chain.length // 2]
            netlist = tie_scan_data(netlist, flop, build / "tied_scan_data.v")
            print(f"SCD of {flop}, flop {chain.length // 2 + 1} of chain {chain.index}, tied low")

        # Pattern
        longest = max(chain.length for chain in chains)
        cycles = 2 * longest + PATTERN_MARGIN
        if cycles >= MAX_CYCLES:
            raise CannotRun(f"a {cycles}-cycle pattern does not fit the harness ({MAX_CYCLES} cycles)")
        generator = random.Random(args.seed)
        pattern = [[generator.getrandbits(1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
        build.mkdir(parents=True, exist_ok=True)
        pattern_file = build / "pattern.mem"
        pattern_file.write_text("".join("".join(map(str, reversed(bits))) + "\n" for bits in pattern))

        # Build and shift
        model, compile_seconds = shift_model(netlist, build, level, args.compile_timeout)
        log = build / "shift.log"
        start = time.monotonic()
        code, output = run([str(model), f"+pattern={pattern_file}", f"+cycles={cycles}"], log, args.timeout)
        shift_seconds = time.monotonic() - start
        if code != 0:
            raise CannotRun(f"the shift run ended with exit {code} (log {log})")
        observed = read_shift(output, cycles, log)
    except CannotRun as problem:
        return cannot_run(NAME, problem)

    built = "model reused" if compile_seconds is None else f"model built in {compile_seconds:.0f} s"
    print(f"{netlist.relative_to(ROOT) if netlist.is_relative_to(ROOT) else netlist}: {len(flops):,} scan flops, "
          f"{cycles:,}-cycle pattern (seed {args.seed}), {built}, shift run {shift_seconds:.0f} s")

    # Each chain's bits against scan_in, exactly its length later
    total_compared = 0
    total_misses = 0
    for chain in chains:
        port = CHAIN_COUNT - 1 - chain.index
        sent = [bits[chain.index] for bits in pattern]
        seen = [None] + [int(observed[cycle][port]) for cycle in range(1, cycles + 1)]
        compared = cycles - chain.length + 1
        misses = [bit for bit in range(compared) if sent[bit] != seen[bit + chain.length]]
        line = (f"chain {chain.index} ({chain.root}): {chain.length:,} flops, {compared:,} bits compared, "
                f"{len(misses):,} mismatches")
        if misses:
            delay, near, tried = best_delay(sent, seen)
            line += f", first at bit {misses[0]}"
            if near * 20 < tried:
                line += f", scan_out follows scan_in {delay} cycles later ({near} off)"
            else:
                line += ", and no delay makes scan_out follow scan_in"
        print(line)
        total_compared += compared
        total_misses += len(misses)

    if unchained:
        print(f"scan flops of the netlist on no chain: {len(unchained):,} (first {unchained[0]})")
    passed = total_misses == 0 and not unchained
    return verdict(f"{NAME} of {level}: {CHAIN_COUNT} chains, {len(listed):,} flops, {total_misses:,} mismatches in "
                   f"{total_compared:,} bits", passed)


if __name__ == "__main__":
    sys.exit(main())
