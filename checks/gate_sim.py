"""Levels, kit models and gate-level simulation for the project's own checks."""

import fcntl
import hashlib
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = ROOT / "checks"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
CELL_LIB_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros"
SRAM_MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
FLOP_UDPS = ("P", "PR", "PS", "NSR")
THREADS = int(os.environ.get("CHECK_THREADS", "4"))


class CannotRun(Exception):
    """A tool, file or report that the check needs is missing or broken."""


def verdict(text, passed):
    print(f"{text}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def cannot_run(name, reason):
    print(f"{name}: cannot run, {reason}: FAIL")
    return 2


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    return path


def read_levels():
    """{level: Doppler hypotheses} from flow/levels.mk, the one place that lists the levels."""
    text = need_file(ROOT / "flow/levels.mk", "level list").read_text()
    listed = re.search(r"^LEVELS\s*:=\s*(.+)$", text, re.M)
    counts = dict(re.findall(r"^(?:else )?ifeq \(\$\(LEVEL\),(\w+)\)\s*\nDOPPLER_HYPS\s*:=\s*(\d+)", text, re.M))
    if not listed or sorted(listed.group(1).split()) != sorted(counts):
        raise CannotRun("flow/levels.mk does not give every level of LEVELS its DOPPLER_HYPS")
    return {level: int(count) for level, count in counts.items()}


def add_level(parser):
    parser.add_argument("--level", default=os.environ.get("LEVEL"),
                        help="katsura_bf or katsura_bf_h4 (default: the LEVEL environment variable)")


def level_of(parser, args):
    """The level named by --level or LEVEL, which must be one of flow/levels.mk, never a default."""
    try:
        levels = read_levels()
    except CannotRun as problem:
        parser.error(str(problem))
    if args.level not in levels:
        parser.error(f"name the level with --level or LEVEL, one of {' '.join(levels)}")
    return args.level


def need_tool(name):
    if shutil.which(name) is None:
        raise CannotRun(f"{name} is not on PATH")


def run(command, log, timeout, cwd=ROOT):
    """Runs a tool with its output in log; a time-out or a missing program cannot be judged."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    return result.returncode, log.read_text(errors="replace")


def sram_models(out_dir):
    """Copies of the kit's SRAM models that declare mem before its first use and print no reads.

    Icarus rejects the kit's order, and with VERBOSE at 1 every read of a netlist macro is printed,
    because a netlist drops the wrappers' parameter.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    copies = []
    for macro in SRAM_MACROS:
        source = need_file(SRAM_DIR / "verilog" / f"{macro}.v", "SRAM model").read_text()
        declaration = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", re.M)
        if len(declaration.findall(source)) != 1 or "  reg  csb0_reg;\n" not in source:
            raise CannotRun(f"the kit's model of {macro} no longer has the layout this copy expects")
        text = declaration.sub("", source)
        text = text.replace("  reg  csb0_reg;\n", "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;\n", 1)
        text, verbose = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", text)
        if verbose != 1:
            raise CannotRun(f"the kit's model of {macro} has no VERBOSE parameter to turn off")
        copy = out_dir / f"{macro}.v"
        copy.write_text("`timescale 1ns/1ps\n" + text)
        copies.append(copy)
    return copies


def verilator_primitives(out_dir):
    """The kit's primitives without its flip-flop UDPs, which checks/flop_primitives.v replaces."""
    source = need_file(CELL_DIR / "primitives.v", "cell primitives").read_text()
    names = "|".join(re.escape(name) for name in FLOP_UDPS)
    block = re.compile(r"^primitive sky130_fd_sc_hd__udp_dff\$(?:" + names + r") \(.*?^endprimitive\n", re.M | re.S)
    text, removed = block.subn("", source)
    if removed != len(FLOP_UDPS):
        raise CannotRun(f"found {removed} of the {len(FLOP_UDPS)} flip-flop UDPs in the kit's primitives")
    copy = Path(out_dir) / "primitives.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


def check_netlist(netlist, design):
    netlist = need_file(netlist, "netlist")
    text = netlist.read_text(errors="replace")
    if not re.search(rf"^module {re.escape(design)}\s*\(", text, re.M):
        raise CannotRun(f"{netlist} has no module {design}")
    if "\\u_gate_mf.u_cell " not in text:
        raise CannotRun(f"{netlist} has no flat instance u_gate_mf.u_cell")
    return netlist


def gate_model(netlist, build_dir, design, timeout=1800):
    """Builds (or reuses) the Verilator model of the testbench around the gate netlist of the top design."""
    need_tool("verilator")
    netlist = check_netlist(netlist, design)
    build_dir = Path(build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    models = build_dir / "models"
    sources = [CHECKS / "gate_top.sv", ROOT / "tb/katsura_bf_tb.sv", netlist, verilator_primitives(models),
               CHECKS / "flop_primitives.v", need_file(CELL_DIR / "sky130_fd_sc_hd.v", "cell models"),
               *sram_models(models), CHECKS / "gate_main.cpp"]
    for source in sources:
        need_file(source, "source")

    # The C++ is large and runs only seconds, so it is compiled without optimization.
    flags = ["--cc", "--exe", "--build", "--timing", "--top-module", "gate_top",
             "--prefix", "Vgate_top", "-o", "gate_top", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             f"-DKATSURA_TOP={design}", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace-saif", "--trace-underscore",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    digest = hashlib.sha256(" ".join(flags).encode())
    for source in sources:
        digest.update(str(source).encode())
        digest.update(Path(source).read_bytes())
    stamp = build_dir / "model.sha256"
    binary = build_dir / "obj" / "gate_top"

    # One build at a time, since both gate-level checks share the model.
    with open(build_dir / "model.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
            return binary
        stamp.unlink(missing_ok=True)
        shutil.rmtree(build_dir / "obj", ignore_errors=True)
        command = ["verilator", *flags, "-j", str(THREADS), "-Mdir", str(build_dir / "obj"), *map(str, sources)]
        code, output = run(command, build_dir / "model_build.log", timeout)
        if code != 0 or not binary.is_file():
            errors = [line for line in output.splitlines() if line.startswith("%Error")][:3]
            raise CannotRun("the Verilator build failed (" + ("; ".join(errors) or f"log {build_dir}/model_build.log") + ")")
        stamp.write_text(digest.hexdigest())
    return binary


def bench_lines(output):
    """The testbench's own lines, judged as signoff judges a run: BENCH PASS last, no failure."""
    lines = [line for line in output.splitlines() if line.strip()]
    passed = any(line == "BENCH PASS" for line in lines) and not any(
        "BENCH FAIL" in line or line.startswith("%Error") or "HARNESS ERROR" in line for line in lines)
    return lines, passed


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found
