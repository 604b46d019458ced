#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

STAGES = ("6_final.v", "5_route.v", "4_cts.v", "3_place.v")


def newest_netlist(results):
    found = [path for stage in STAGES for path in glob.glob(os.path.join(results, stage))]
    if not found:
        sys.exit(f"Scan flush: no stitched netlist in {results}")
    return max(found, key=os.path.getmtime)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default="build/flow/results/asap7/orxeq/base")
    parser.add_argument("--netlist", help="stitched netlist, else the newest stage in --results")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--work", default="build/verify/scan")
    parser.add_argument("--longest", type=int, help="pattern length, for chains left unequal by an ECO")
    parser.add_argument("--broken", action="store_true",
                        help="flush a copy with one SI left open, which must fail")
    options = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    netlist = os.path.abspath(options.netlist or newest_netlist(options.results))
    work = os.path.abspath(options.work + ("_broken" if options.broken else ""))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # NETLIST SNAPSHOT
    # The flow may rewrite its results during the run, so the chains and the flush read one copy.
    design = os.path.join(work, "netlist.v")
    shutil.copy(netlist, design)
    print(f"Scan flush: {netlist}")

    # CELL MODELS
    models = sorted(glob.glob(os.path.join(options.platform, "verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    wrappers = os.path.join(work, "kit_wrappers.v")
    subprocess.run([sys.executable, os.path.join(root, "tests/scan/kit_cells.py"), wrappers] + models, check=True)

    # CHAINS
    chains = os.path.join(work, "chains.txt")
    trace = [sys.executable, os.path.join(root, "tests/scan/scan_chains.py"), design, chains]
    if options.longest is not None:
        trace += ["--longest", str(options.longest)]
    if options.broken:
        simulated = os.path.join(work, "broken.v")
        trace += ["--broken", simulated]
    else:
        simulated = design
    status = run(trace, os.path.join(work, "chains.log"))
    traced = open(os.path.join(work, "chains.log")).read()
    print(traced, end="")
    if status != 0:
        print("Scan flush: FAIL, the chains could not be traced")
        return 1

    # FLUSH
    files = os.path.join(work, "files.f")
    sources = [os.path.join(root, "tests/scan/scan_flush_tb.sv"), simulated, wrappers] + models
    sources += sorted(glob.glob(os.path.join(root, "sram/*.v")))
    with open(files, "w") as output:
        output.write("\n".join(sources) + "\n")
    log = os.path.join(work, "flush.log")
    start = time.time()
    status = run(["bash", os.path.join(root, "tools/simulate.sh"), files, "scan_flush_tb", f"+chains={chains}"], log)
    seconds = time.time() - start
    text = open(log).read()
    failing = re.findall(r"^Chain (\d+): .*, [1-9]\d* errors$", text, re.M)
    for line in text.splitlines():
        if line.startswith(("Flush", "SCAN FLUSH", "FATAL")):
            print(line)
    passed = status == 0 and "SCAN FLUSH PASS" in text

    # VERDICT
    # The broken copy must fail on its own chain alone, and only through the bench's check.
    if options.broken:
        broken_chain = re.search(r"^Broken copy: .*\(chain (\d+),", traced, re.M).group(1)
        expected = not passed and "SCAN FLUSH FAIL" in text and failing == [broken_chain]
        print(f"Scan flush, broken SI: {'failed as expected' if expected else 'FAIL, not caught'} "
              f"(chains with errors: {' '.join(failing) or 'none'}), {seconds:.1f} s")
        return 0 if expected else 1
    print(f"Scan flush: {'PASS' if passed else 'FAIL'}, chains with errors: {' '.join(failing) or 'none'}, "
          f"{seconds:.1f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
