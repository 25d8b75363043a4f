#!/usr/bin/env python3
"""Sequential equivalence of a surviving RTL mutant against the original module.

Usage: python3 tests/equiv/run_equiv.py CASE [--mutation NAME] [--expect different]
                                          [--rtl-root DIR]

Each case puts the original module and a copy with one mutation applied into a
miter whose inputs are constrained as the rest of the chip drives them, and
asks SymbiYosys for an unbounded proof (abc pdr) that every output of the two
stays equal from power-up. The survivor itself must be proved equal, and the
second mutation of each case, which does matter, must show a difference.
The RTL is read from rtl/ unless --rtl-root names another copy.
The framer_outputs case is no miter. It proves on the receive chain,
from the PHY and reset pins to the framer and the alarm unit, the properties
that the downlink miter assumes of the framer's outputs, so "equal" there means
that every assertion holds. Its mutation reads the elastic buffer every cycle
at 614.4 Mbit/s and must fail.
Exit status 0 means the expected verdict, 1 the other one, 2 no verdict (an
undecided proof or a time-out included).
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "equiv")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"{where}: the text to mutate is not found exactly once: {old!r}")
    return text.replace(old, new)


def renamed(source, path, old_name, new_name):
    with open(os.path.join(source, path)) as handle:
        text = handle.read()
    return replace_once(text, f"module {old_name} ", f"module {new_name} ", path)


# Downlink load enable: survivor 24 of release 1.0, 25 of release 1.1, and a
# mutation that matters beside it
def downlink_mutant(mutation, source):
    text = renamed(source, "rtl/iq_downlink.sv", "iq_downlink", "iq_downlink_mutant")
    old = "  assign load = dl_iq_clk & ~rx_hf_start;\n"
    new = {
        "survivor": "  assign load = dl_iq_clk & 1'b1;\n",
        "phase": "  assign load = ~dl_iq_clk & ~rx_hf_start;\n",
    }[mutation]
    return {"iq_downlink_mutant.sv": replace_once(text, old, new, "rtl/iq_downlink.sv")}


# Receive chain behind the framer's outputs, as built, and with the elastic
# buffer reading every cycle at 614.4 Mbit/s, which lets the decode register
# load in consecutive cycles
def framer_chain(mutation, source):
    if mutation == "as_built":
        return {}
    with open(os.path.join(source, "rtl/rx_elastic_buffer.sv")) as handle:
        text = handle.read()
    old = "  assign read_enable = running_q & (rate_wide_q | read_phase_q);\n"
    new = {
        "read_every_cycle": "  assign read_enable = running_q;\n",
    }[mutation]
    return {"rx_elastic_buffer.sv": replace_once(text, old, new, "rtl/rx_elastic_buffer.sv")}


# SPI request synchroniser: survivor 27 and a one-flop synchroniser, which matters
def request_sync_mutant(mutation, source):
    slave = renamed(source, "rtl/spi_slave.sv", "spi_slave", "spi_slave_mutant")
    slave = replace_once(slave, "  synchroniser #(\n    .WIDTH (1)\n  ) u_request_sync (\n",
                         "  synchroniser_mutant #(\n    .WIDTH (1)\n  ) u_request_sync (\n", "rtl/spi_slave.sv")
    sync = renamed(source, "rtl/synchroniser.sv", "synchroniser", "synchroniser_mutant")
    old = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
           "    if (!rst_n) begin\n"
           "      stage1_q <= '0;\n"
           "      stage2_q <= '0;\n"
           "    end else begin\n"
           "      stage1_q <= d;\n"
           "      stage2_q <= stage1_q;\n"
           "    end\n"
           "  end\n")
    new = {
        "survivor": ("  always_ff @(posedge clk or negedge rst_n) begin\n"
                     "    if (!rst_n) begin\n"
                     "      stage1_q <= '0;\n"
                     "    end else begin\n"
                     "      stage1_q <= d;\n"
                     "    end\n"
                     "  end\n"
                     "\n"
                     "  always_ff @(posedge clk) begin\n"
                     "    stage2_q <= stage1_q;\n"
                     "  end\n"),
        "one_flop": ("  always_ff @(posedge clk or negedge rst_n) begin\n"
                     "    if (!rst_n) begin\n"
                     "      stage1_q <= '0;\n"
                     "      stage2_q <= '0;\n"
                     "    end else begin\n"
                     "      stage1_q <= d;\n"
                     "      stage2_q <= d;\n"
                     "    end\n"
                     "  end\n"),
    }[mutation]
    sync = replace_once(sync, old, new, "rtl/synchroniser.sv")
    return {"spi_slave_mutant.sv": slave, "synchroniser_mutant.sv": sync}


CASES = {
    "downlink_load_11": {
        "top": "iq_downlink_miter",
        "rtl": ["rtl/clock_gate.sv", "rtl/iq_downlink.sv"],
        "make": downlink_mutant,
        "mutations": ["survivor", "phase"],
        "defines": ["RELEASE_1_1"],
    },
    "framer_outputs": {
        "top": "rx_framer_outputs",
        "rtl": ["rtl/clock_mux.sv", "rtl/clock_gate.sv", "rtl/reset_synchroniser.sv",
                "rtl/synchroniser.sv", "rtl/clock_reset.sv", "rtl/rx_elastic_buffer.sv",
                "rtl/rx_comma_align.sv", "rtl/dec_8b10b.sv", "rtl/rx_framer.sv",
                "rtl/l1_alarms.sv"],
        "make": framer_chain,
        "mutations": ["as_built", "read_every_cycle"],
    },
    "request_sync": {
        "top": "spi_slave_miter",
        "rtl": ["rtl/synchroniser.sv", "rtl/reset_synchroniser.sv", "rtl/clock_gate.sv",
                "rtl/clock_mux.sv", "rtl/spi_slave.sv"],
        "make": request_sync_mutant,
        "mutations": ["survivor", "one_flop"],
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--mutation")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "equiv"))
    parser.add_argument("--expect", choices=["equal", "different"], default="equal")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--rtl-root")
    args = parser.parse_args()

    case = CASES[args.case]
    args.mutation = args.mutation or case["mutations"][0]
    if args.mutation not in case["mutations"]:
        raise SystemExit(f"{args.case} has the mutations {', '.join(case['mutations'])}")
    work = os.path.join(os.path.abspath(args.out), f"{args.case}_{args.mutation}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    source = os.path.join(ROOT, args.rtl_root or case.get("source", "."))
    if not os.path.isdir(os.path.join(source, "rtl")):
        raise SystemExit(f"{source} holds no rtl/ folder")

    written = case["make"](args.mutation, source)
    for name, text in written.items():
        with open(os.path.join(work, name), "w") as handle:
            handle.write(text)

    # A written file of the same name as an RTL file stands in for it
    rtl = " ".join(os.path.join(source, path) for path in case["rtl"]
                   if os.path.basename(path) not in written)
    mutants = " ".join(os.path.join(work, name) for name in written)
    wrapper = os.path.join(HERE, case["top"] + ".sv")
    defines = "".join(f"-D{name} " for name in case.get("defines", []))
    sby = f"""[options]
mode prove
multiclock on
timeout {args.timeout}

[engines]
abc pdr

[script]
read_verilog -sv {os.path.join(HERE, "kit_cells.sv")}
read_slang --ignore-assertions --timescale 1ns/1ps {rtl} {mutants}
read_verilog {defines}-formal -sv {wrapper}
prep -top {case["top"]}
"""
    sby_file = os.path.join(work, "equiv.sby")
    with open(sby_file, "w") as handle:
        handle.write(sby)

    command = ["sby", "-f", "-d", os.path.join(work, "run"), sby_file]
    start = time.time()
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    seconds = time.time() - start
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    status = None
    for line in result.stdout.splitlines():
        match = re.search(r"DONE \((\w+), rc=", line)
        if match:
            status = match.group(1)
    verdict = {"PASS": "equal", "FAIL": "different"}.get(status)
    rtl_folder = os.path.relpath(os.path.join(source, "rtl"), ROOT)
    print(f"{args.case} {args.mutation} on {rtl_folder}: {verdict or 'no verdict'} ({status}) "
          f"after {seconds:.1f} s, expected {args.expect}; log in {work}/sby.log")
    if verdict is None:
        print(result.stdout[-3000:])
        return 2
    return 0 if verdict == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())
