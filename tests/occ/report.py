#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

BEGIN = ".. results begin"
END = ".. results end"
CONTROLLERS = [("obs", "clk_obs", "1.0627 GHz (0.941 ns)"), ("kal", "clk_kal", "800 MHz (1.25 ns)")]
MODES = ["func", "shift", "capture"]
DESIGNS = [("rtl", "RTL"), ("cut", "cut"), ("whole", "whole netlist")]
CORNERS = ["SS", "TT", "FF"]

# Bad inputs of the bench and the error each must raise
BAD_INPUTS = [
    ("squeeze_ps=300", "one clk_obs burst pulse cut to 300 ps", r"obs_clk high pulse of 0\.3000 ns"),
    ("extra_pulse", "one pulse forced onto kal_clk after a burst", r"3 fast pulses at kal_clk"),
]
SOURCES = ["tb/occ_tb.sv", "tests/occ", "rtl/clock_ctrl.v", "rtl/occ.v", "rtl/clock_mux.v",
           "rtl/clock_gate.v", "rtl/reset_sync.v", "rtl/sync_bit.v"]


class Failure(Exception):
    pass


def read_run(log):
    if not os.path.exists(log):
        raise Failure(f"{log} is missing")
    text = open(log).read()
    cases = {}
    for line in text.splitlines():
        if line.startswith("CASE|"):
            fields = line.split("|")
            if len(fields) != 9:
                raise Failure(f"{log}: unparsed line {line}")
            _, control, title, expected, runs, seen, low_high, low_low, result = fields
            cases[(control, title)] = dict(expected=expected, runs=int(runs), seen=seen,
                                           high=int(low_high), low=int(low_low), result=result)
    closing = re.search(r"^(Cases: \d+ passed, \d+ failed)$", text, re.M)
    verdict = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    errors = re.findall(r"^ERROR .*$", text, re.M)
    return dict(cases=cases, closing=closing.group(1) if closing else None,
                verdict=verdict[-1] if len(verdict) == 1 else None, errors=errors, text=text)


def chain_places(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    text = open(path).read()
    places = {}
    for field in ("CHAIN", "AHEAD"):
        found = re.search(rf"RETIME_{field} \[2\]\[2\] = '\{{'\{{(\d+), (\d+)\}}, '\{{(\d+), (\d+)\}}\}};", text)
        if not found:
            raise Failure(f"{path} has no retiming flop {field.lower()}")
        places[field] = [int(value) for value in found.groups()]
    return [(places["CHAIN"][index], places["AHEAD"][index], places["AHEAD"][index + 1]) for index in (0, 2)]


def check_pass(name, run):
    if run["verdict"] != "PASS" or not run["closing"] or not run["closing"].endswith(" 0 failed"):
        raise Failure(f"the {name} run did not end on its pass line")
    if run["errors"] or not run["cases"]:
        raise Failure(f"the {name} run raised errors or gave no cases")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# SIGN-OFF QUOTES
# Gating checks are the timer's setup and hold checks at the enable pins of the controller's
# clock gates, and pulse widths those at the controller's flops, as the sign-off tabled them.
def signoff_quotes(folder, definition):
    report = json.load(open(os.path.join(folder, "report.json")))
    recorded = {os.path.basename(path): digest for path, digest in report["inputs"].items()}
    if recorded.get("6_final.def") != sha256(definition):
        raise Failure(f"the sign-off in {folder} was not run on {definition}")
    quotes = {}
    for control, _, _ in CONTROLLERS:
        prefix = f"u_clock_ctrl.u_occ_{control}."
        worst = {}
        for mode in MODES:
            for corner in CORNERS:
                table = os.path.join(folder, "timing", mode, corner, "sta.tsv")
                if not os.path.exists(table):
                    raise Failure(f"{table} is missing")
                for line in open(table):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "slack" and len(fields) >= 7 and fields[5].startswith(prefix) \
                            and fields[5].endswith(".u_icg/ENA") and fields[2] in ("setup", "hold"):
                        gate = fields[5][len(prefix):].split(".")[0]
                        key = (f"clock gating {fields[2]}", f"{gate}.u_icg/ENA")
                    elif fields[0] == "width" and len(fields) >= 3 and fields[2].startswith(prefix):
                        key = ("pulse width", "flop clock pins")
                    else:
                        continue
                    slack = float(fields[4] if fields[0] == "slack" else fields[1])
                    pin = fields[5] if fields[0] == "slack" else fields[2]
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, mode, corner, pin)
        quotes[control] = worst
    summary = [(item["name"], item["text"]) for item in report["checks"]["slack"]["items"]
               if item["name"].startswith("pulse_width/") and "u_clock_ctrl.u_occ_" in item["text"]]
    return report, quotes, summary


def wrap(paragraph, indent=""):
    return textwrap.wrap(paragraph, 110, initial_indent=indent, subsequent_indent=indent,
                         break_on_hyphens=False) + [""]


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "\\ "))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/occ-report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--run", required=True, help="name of the sign-off run in runs/runs.csv")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--document", default="doc/controller_report.rst")
    options = parser.parse_args()

    try:
        runs_of = {}
        for design, title in DESIGNS:
            runs_of[design] = read_run(os.path.join(options.work, design, "occ.log"))
            check_pass(title, runs_of[design])
            if set(runs_of[design]["cases"]) != set(runs_of["rtl"]["cases"]):
                raise Failure(f"the {title} run gave other cases than the RTL run")

        bad_rows = []
        for design, title in DESIGNS:
            for plusarg, meaning, error in BAD_INPUTS:
                log = os.path.join(options.work, design, f"bad_{plusarg.split('=')[0]}.log")
                run = read_run(log)
                hits = [line for line in run["errors"] if re.search(error, line)]
                if run["verdict"] != "FAIL" or not hits:
                    raise Failure(f"{log}: the bad input +{plusarg} did not fail on its check")
                failed = [f"{control} {name}" for (control, name), case in run["cases"].items()
                          if case["result"] != "pass"]
                bad_rows.append([f"``+{plusarg}``, {meaning}", title, f"``{hits[0]}``",
                                 ", ".join(failed), f"``{run['closing']}``, ``BENCH FAIL``"])

        extracted = open(os.path.join(options.work, "cut", "extract.log")).read()
        cells = re.search(r"^Extracted (\d+) cells", extracted, re.M)
        tied = re.search(r"^Scan data from scan_in: (.*)$", extracted, re.M)
        if not cells or not tied:
            raise Failure("the extraction log has no cell count")
        places = chain_places(os.path.join(options.work, "whole", "reset_load.svh"))

        ends = {}
        for control, _, _ in CONTROLLERS:
            found = [re.search(rf"^FIGURE occ_{control}_burst_end_ps (\d+)$", run["text"], re.M)
                     for run in runs_of.values()]
            if not all(found):
                raise Failure(f"no burst end figure of the {control} controller")
            ends[control] = max(int(end.group(1)) for end in found)

        definition = os.path.join(os.path.dirname(options.netlist), "6_final.def")
        report, quotes, summary = signoff_quotes(options.signoff, definition)
        runs = {row["run"]: row for row in csv.DictReader(open("runs/runs.csv"))}
        if options.run not in runs:
            raise Failure(f"runs/runs.csv has no run {options.run}")
        record = open(os.path.join("runs", options.run + ".rst")).readline().strip()
    except (Failure, OSError, KeyError, ValueError) as problem:
        print(f"Controller report: FAIL, {problem}")
        return 1

    commit = git("log", "-1", "--format=%h", "--", *SOURCES)
    changed = git("status", "--porcelain", "--", *SOURCES)
    bench_commit = f"commit {commit}" + (" with uncommitted changes" if changed else "")
    netlist_sum = sha256(options.netlist)[:12]

    # RESULTS
    lines = [BEGIN, ""]
    lines += wrap(f"Every run used seed {options.seed} and the bench of {bench_commit}. The netlist runs "
                  f"simulate the final netlist (sha256 {netlist_sum}) of run record {record}, whose design is "
                  f"that of commit {runs[options.run]['commit']}. The cut holds {cells.group(1)} cells. The "
                  f"chains lie outside it, so its {len(tied.group(1).split())} scan data nets, which lead into the "
                  "reset retiming flops, are inputs of the cut that the bench drives.")
    (obs_chain, obs_first, obs_second), (kal_chain, kal_first, kal_second) = places
    lines += wrap("In test mode the hold flops of each reset synchronizer are clocked out of reset and the reset "
                  "pins have no effect, so a domain reset in capture is whatever the chains loaded into its two "
                  "retiming flops. Ahead of every run of case reset during a burst, the bench therefore shifts "
                  "the reset deasserted into both retiming flops of the domain under test, from scan_in in the "
                  "whole netlist and from the scan data nets in the cut. In the whole netlist the clk_obs "
                  f"domain's flops are in chain {obs_chain} with {obs_first} and {obs_second} flops ahead of "
                  f"them, and the clk_kal domain's in chain {kal_chain} with {kal_first} and {kal_second}. On "
                  "the RTL the shift clocks them functionally, so both hold 0 without a load.")
    for control, clock, frequency in CONTROLLERS:
        title = f"{clock} controller"
        lines += [title, "~" * len(title), ""]
        rows = []
        same = True
        for (case_control, name), case in runs_of["rtl"]["cases"].items():
            if case_control != control:
                continue
            others = [runs_of[design]["cases"][(case_control, name)] for design, _ in DESIGNS]
            row = [name, case["expected"], case["runs"]]
            for field in ("seen", "high", "low"):
                values = [str(other[field]) for other in others]
                if len(set(values)) > 1:
                    same = False
                row.append(values[0] if len(set(values)) == 1 else " / ".join(values))
            rows.append(row + [" / ".join(other["result"] for other in others)])
        lines += wrap(f"The bench ran {clock} at {frequency} and scan_clk at 100 MHz. "
                      + ("The netlist runs gave the same counts and widths as the RTL run in every case."
                         if same else "Where the runs differ, a cell gives the figures of the RTL, the cut "
                         "and the whole netlist in turn."))
        lines += table(["Case", "Expected", "Runs", "Pulses per run (runs)", "Shortest high (ps)",
                        "Shortest low (ps)", "RTL / cut / whole"], rows, [16, 22, 5, 22, 7, 7, 10])
        lines += wrap(f"Each run ended on ``{runs_of['rtl']['closing']}`` and ``BENCH PASS``. The second pulse "
                      f"of a burst ended at most {ends[control] / 1000:.1f} ns after scan_en fell.")

        signoff_rows = []
        for title, key in (("gating setup", ("clock gating setup", "u_fast_gate.u_icg/ENA")),
                           ("gating hold", ("clock gating hold", "u_fast_gate.u_icg/ENA")),
                           ("enable bound", ("clock gating setup", "u_scan_gate.u_icg/ENA")),
                           ("enable hold", ("clock gating hold", "u_scan_gate.u_icg/ENA")),
                           ("pulse width", ("pulse width", "flop clock pins"))):
            found = quotes[control].get(key)
            if found:
                slack, mode, corner, pin = found
                pin = pin.replace("u_clock_ctrl.", "").replace("$_DFF_P_", "")
                signoff_rows.append([title, pin, f"{slack * 1000:.0f} ps", f"{mode}, {corner}"])
            else:
                signoff_rows.append([title, f"u_occ_{control}.{key[1]}", "not timed", "every mode"])
        lines += wrap(f"The sign-off timed the {clock} controller's cells in the three modes at SS, TT and FF, "
                      f"from run record {record}. The worst slack of each check:")
        lines += table(["Check", "Pin", "Worst slack", "Mode, corner"], signoff_rows, [16, 40, 10, 14])

        lines += [f".. figure:: controller/{control}_waveform.png", "   :width: 100%", ""]
        lines += wrap(f"The {clock} controller in the whole netlist: the functional clock, shift, one capture "
                      f"trigger and shift again. The output {control}_clk is drawn in red.", "   ")

    lines += wrap("Where the sign-off's worst pulse width of a mode and corner lay in a controller, its "
                  "report read:")
    lines += [f"- {name}: ``{text}``" for name, text in summary] + [""]

    lines += ["Bad inputs", "~~~~~~~~~~", "",
              "Each bad input must make the bench fail on its own check. Every one did:", ""]
    lines += table(["Bad input", "Run", "First error", "Failed cases", "Closing lines"], bad_rows,
                   [22, 10, 36, 12, 20])
    lines += [END]

    # DOCUMENT
    text = open(options.document).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"Controller report: FAIL, {options.document} lacks its result markers")
        return 1
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    open(options.document, "w").write(head + "\n".join(lines) + tail)
    print(f"Controller report: {options.document} written from {bench_commit}, "
          f"sign-off of {options.run}, netlist sha256 {netlist_sum}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
