#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# every fault of the stand-in, which must match the names that its files test for
FAULTS = [
    "backpressure", "barrier", "bogus", "cfgearly", "drop", "dup", "early", "field", "gapready", "hold", "lane1",
    "latency", "liveness", "loadactive", "memorder", "noreply", "order", "ordertable", "ordlate", "ordready",
    "outermask", "over64",
    "readyreset", "readyslow", "resetreply", "single", "clearsingle", "spurious", "stale", "tag", "tags63",
    "throughput", "xout",
    "rpt_config", "rpt_dropped", "rpt_early", "rpt_hold", "rpt_inflight", "rpt_lane", "rpt_lane0last", "rpt_late",
    "rpt_nolast", "rpt_pairnone", "rpt_reset", "rpt_status", "rpt_tag", "rpt_twolast",
]

# testbench copies with one bench rule broken: the rule's message, then the text replaced
CASES = {
    "slot1": ("slot 1 valid without slot 0", [
        ("in_valid = in_current.count == 2 ? 2'b11 : 2'b01;",
         "in_valid = in_current.count == 2 ? 2'b10 : 2'b01;"),
    ]),
    "request_early": ("core request %0d presented before an older streaming memory instruction was accepted", [
        ("if (ord_queue[i].not_before <= now + 1 && !memory_waiting_older(ord_queue[i].seq))",
         "if (ord_queue[i].not_before <= now + 1)"),
    ]),
    "barrier_late": ("instruction seq %h accepted before an older barrier opened", [
        ("if (!barrier_unopened_older(seq))\n            in_current = in_queue.pop_front();",
         "if (1)\n            in_current = in_queue.pop_front();"),
        ("if (!barrier_unopened_older_except(in_current.word[0][127:96], bar_current))",
         "if (1)"),
    ]),
    "close_none": ("ord_bar_close with no barrier open", [
        ("ord_bar_close = close_current != null;",
         "ord_bar_close = close_current != null || (block_open == 0 && now % 50 == 0);"),
    ]),
    "five_open": ("%0d barriers open", [
        ("if (bar_current == null && block_open < 4) begin",
         "if (bar_current == null && block_open < 6) begin"),
        ("if (chance(barrier_percent) && barriers.size() < 3) begin",
         "if (chance(barrier_percent) && barriers.size() < 8) begin"),
    ]),
    "reset_early": ("rst_n rose with a completion of an earlier micro-op still due (tag %0d)", [
        ("while (now < start + low_edges - 1 || now < start + 2 || pre_reset_due_after(now + 1))",
         "while (now < start + low_edges - 1 || now < start + 2)"),
    ]),
    "reset_short": ("rst_n low for %0d edges", [
        ("while (now < start + low_edges - 1 || now < start + 2 || pre_reset_due_after(now + 1))",
         "while (now < start + low_edges - 2 || now < start + 2 || pre_reset_due_after(now + 1))"),
    ]),
    "completion_twice": ("completion lane %0d names tag %0d, which is not in flight", [
        ("cpl_pending[index].due = -1;",
         "cpl_pending[index].due = lane == 0 && now % 7 == 0 ? now + 3 : -1;"),
    ]),
    "same_tag_both_lanes": ("both completion lanes carry tag %0d", [
        ("    if (!cpl_valid[0] && bogus_percent > 0 && !in_reset && rst_drive)\n",
         "    if (cpl_valid == 2'b01 && now % 11 == 0) begin\n"
         "      cpl_valid[1] = 1;\n"
         "      cpl_data1[6:0] = cpl_data0[6:0];\n"
         "    end\n"
         "    if (!cpl_valid[0] && bogus_percent > 0 && !in_reset && rst_drive)\n"),
    ]),
    "untaken_tag": ("completion lane %0d names tag %0d, which no micro-op taken since the reset carried", [
        ("if (!tag_taken[cpl_data0[6:0]]) begin",
         "if (0) begin"),
    ]),
    "not_in_flight_lane1": ("completion lane 1 names tag %0d, which is not in flight, where only lane 0 may", [
        ("    // west port: transfers\n",
         "    if (cpl_bogus[0] && !cpl_valid[1]) begin\n"
         "      cpl_valid = 2'b10;\n"
         "      cpl_data1[6:0] = cpl_data0[6:0];\n"
         "      cpl_bogus[0] = 0;\n"
         "      cpl_bogus[1] = 1;\n"
         "    end\n"
         "    // west port: transfers\n"),
    ]),
    "memory_top": ("streaming memory instruction seq %h at address %h has a byte above address 2^64 - 1", [
        ("      scalar = pool_address(8, chance(50));\n      return encode_slice(pick < 72 ? 4 : 5,",
         "      scalar = chance(3) ? 64'hffff_ffff_ffff_ffc1 : pool_address(8, chance(50));\n"
         "      return encode_slice(pick < 72 ? 4 : 5,"),
    ]),
    "request_top": ("core request %0d at address %h of %0d bytes has a byte above address 2^64 - 1", [
        ("      void'(push_request(pool_address(8, chance(50)), random_range(1, 64), chance(50), 0));\n      return;",
         "      void'(push_request(chance(5) ? '1 : pool_address(8, chance(50)), random_range(2, 64), chance(50), 0));\n"
         "      return;"),
    ]),
}


# legal variants of the stand-in, which must pass every run
VARIANTS = ["fast"]

# testbench copies that put back a weakness of an earlier bench: the edits, the runs, and the variant of the stand-in
# that must fail them with the message given, while the plain stand-in passes them
WEAKNESSES = {
    # sequence tags restarted after the wrap cases, so that a block faster than the RTL meets a held tag
    "held_tags": ([
        ("    seq_next = resume;\n  endtask", "  endtask"),
        ("if (uop.data[38] && hold_seq.exists(uop.seq))", "if (0)"),
        ("if (seq_held(transfer.word[s][127:96]))", "if (0)"),
    ], ["+test=memory"], "fast", "block not idle after"),
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/selftest/bench", help="build folder")
    parser.add_argument("--standin", default="tests/standin", help="folder of the stand-in")
    parser.add_argument("--jobs", type=int, default=4, help="builds and runs at once, 4 at most")
    return parser.parse_args()


def fault_names(standin_files):
    names = set()
    for path in standin_files:
        names |= set(re.findall(r'\bbug\s*[!=]=\s*"([^"]+)"', path.read_text()))
    return names


def rule_pattern(text):
    pattern = re.escape(text).replace("%0d", r"-?\d+").replace("%h", "[0-9a-fA-F]+")
    return re.compile(r"^error: edge \d+: bench rule, " + pattern + "$")


def run_name(plusargs):
    return re.sub(r"[^a-z0-9]+", "_", plusargs.lower()).strip("_")


# the bench's main process becomes one C++ function of some 160,000 lines, which takes minutes to
# compile at the default optimization, so the C++ is compiled without it
def build(name, folder, bench_files, standin_files):
    folder.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "pungwe_seq_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        *map(str, bench_files), *map(str, standin_files), "-Mdir", str(folder / "obj"), "-o", "bench",
    ]
    log = folder / "build.log"
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    except OSError as problem:
        log.write_text(f"{problem}\n")
        status = -1
    binary = folder / "obj" / "bench"
    if status != 0 or not binary.is_file():
        return name, None, f"build failed (exit {status}), see {log}"
    return name, binary, f"built in {time.time() - start:.0f} s"


def outcome(text, status):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines:
        return "pass"
    if lines and lines[-1] == "BENCH FAIL":
        return "fail"
    return "unparsed"


def simulate(binary, plusargs, log, timeout, extra=()):
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [str(binary), *plusargs.split(), *extra]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(text + f"\ntimed out after {timeout} s\n")
        return "timeout", text
    text = result.stdout + result.stderr
    log.write_text(text)
    return outcome(text, result.returncode), text


def run_list(failed, runs):
    if len(failed) == len(runs):
        return "every run"
    return ", ".join(plusargs.replace("+test=", "").replace(" +seed=", " seed ") for plusargs in failed)


def first_error(text):
    return next((line for line in text.splitlines() if line.startswith("error:")), "no error line")[:200]


def main():
    args = parse_args()
    jobs = max(1, min(args.jobs, 4))
    start = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    timeout = design["bench"]["seconds"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    testbench = ROOT / "tb" / "pungwe_seq_tb.sv"
    standin = ROOT / args.standin
    standin_files = [standin / "pungwe_seq_standin.sv", standin / "pungwe_seq_report_standin.sv"]
    folder = ROOT / args.build
    results = []

    def report(name, passed, text):
        results.append(passed)
        print(f"{name}: {text}", flush=True)

    for path in standin_files + bench_files:
        if not path.is_file():
            print(f"missing {path}")
            print("0 passed, 1 failed")
            return 1
    if shutil.which("verilator") is None:
        print("verilator not found")
        print("0 passed, 1 failed")
        return 1
    for part in ("clean", "cases", "weaknesses", "logs"):
        shutil.rmtree(folder / part, ignore_errors=True)

    # fault list against the stand-in
    found = fault_names(standin_files)
    unlisted = sorted(found - set(FAULTS))
    absent = sorted(set(FAULTS) - found)
    report("fault list", not unlisted and not absent,
           f"{len(found)} faults in the stand-in, {len(FAULTS)} listed"
           + (f", not listed here: {' '.join(unlisted)}" if unlisted else "")
           + (f", listed but not in the stand-in: {' '.join(absent)}" if absent else ""))
    faults = sorted(set(FAULTS) | found, key=lambda name: (name.startswith("rpt_"), name))

    # bench rules against the cases
    rules = re.findall(r'bench rule, ([^"]*)"', testbench.read_text())
    uncovered = [rule for rule in rules if rule not in [case[0] for case in CASES.values()]]
    unknown = [name for name, case in CASES.items() if case[0] not in rules]
    report("bench rules", not uncovered and not unknown,
           f"{len(rules)} in the testbench, {len(CASES)} cases"
           + "".join(f", no case for '{rule}'" for rule in uncovered)
           + "".join(f", case {name} names no rule of the testbench" for name in unknown))

    # testbench copies
    base = testbench.read_text()
    case_files = {}
    for name, (rule, edits) in CASES.items():
        text = base
        for old, new in edits:
            if text.count(old) != 1:
                text = None
                break
            text = text.replace(old, new)
        if text is None:
            report(f"case {name}", False, "the text to replace is not found exactly once in the testbench")
            continue
        (folder / "cases" / name).mkdir(parents=True, exist_ok=True)
        copy = folder / "cases" / name / "pungwe_seq_tb.sv"
        copy.write_text(text)
        case_files[name] = [copy if path == testbench else path for path in bench_files]
    weakness_files = {}
    for name, (edits, _, _, _) in WEAKNESSES.items():
        text = base
        for old, new in edits:
            if text.count(old) != 1:
                text = None
                break
            text = text.replace(old, new)
        if text is None:
            report(f"weakness {name}", False, "the text to replace is not found exactly once in the testbench")
            continue
        (folder / "weaknesses" / name).mkdir(parents=True, exist_ok=True)
        copy = folder / "weaknesses" / name / "pungwe_seq_tb.sv"
        copy.write_text(text)
        weakness_files[name] = [copy if path == testbench else path for path in bench_files]

    # builds
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        work = [pool.submit(build, "clean", folder / "clean", bench_files, standin_files)]
        work += [pool.submit(build, name, folder / "cases" / name, files, standin_files)
                 for name, files in case_files.items()]
        work += [pool.submit(build, f"weakness {name}", folder / "weaknesses" / name, files, standin_files)
                 for name, files in weakness_files.items()]
        for done in work:
            name, binary, text = done.result()
            print(f"build {name}: {text}", flush=True)
            if binary is None:
                report(f"build {name}", False, "no bench")
            binaries[name] = binary
    if binaries["clean"] is None:
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # clean runs
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        work = {plusargs: pool.submit(simulate, binaries["clean"], plusargs,
                                      folder / "logs" / "clean" / f"{run_name(plusargs)}.log", timeout, [period])
                for plusargs in runs}
        clean = {plusargs: future.result() for plusargs, future in work.items()}
    for plusargs, (verdict, text) in clean.items():
        report(f"clean {plusargs}", verdict == "pass", verdict if verdict == "pass" else f"{verdict}; {first_error(text)}")
    if any(verdict != "pass" for verdict, _ in clean.values()):
        print("the clean runs did not all pass, so no fault is judged")
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # faults, each over every run
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        work = {(fault, plusargs): pool.submit(simulate, binaries["clean"], plusargs,
                                               folder / "logs" / "fault" / fault / f"{run_name(plusargs)}.log",
                                               timeout, [period, f"+bug={fault}"])
                for fault in faults for plusargs in runs}
        for fault in faults:
            verdicts = {plusargs: work[(fault, plusargs)].result() for plusargs in runs}
            failed = [plusargs for plusargs in runs if verdicts[plusargs][0] == "fail"]
            broken = [f"{plusargs} {verdicts[plusargs][0]}" for plusargs in runs
                      if verdicts[plusargs][0] in ("timeout", "unparsed")]
            if broken:
                report(f"fault {fault}", False, "no outcome from " + ", ".join(broken))
            elif failed:
                report(f"fault {fault}", True, f"failed {run_list(failed, runs)}; {first_error(verdicts[failed[0]][1])}")
            else:
                report(f"fault {fault}", False, "NOT CAUGHT, every run passed")

    # bench copies with a rule broken, each over every run
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        work = {(name, plusargs): pool.submit(simulate, binary, plusargs,
                                              folder / "logs" / "case" / name / f"{run_name(plusargs)}.log",
                                              timeout, [period])
                for name, binary in binaries.items() if name in CASES and binary is not None
                for plusargs in runs}
        for name in CASES:
            if binaries.get(name) is None:
                continue
            pattern = rule_pattern(CASES[name][0])
            verdicts = {plusargs: work[(name, plusargs)].result() for plusargs in runs}
            caught = [plusargs for plusargs in runs if verdicts[plusargs][0] == "fail"
                      and any(pattern.match(line) for line in verdicts[plusargs][1].splitlines())]
            broken = [f"{plusargs} {verdicts[plusargs][0]}" for plusargs in runs
                      if verdicts[plusargs][0] in ("timeout", "unparsed")]
            if broken:
                report(f"case {name}", False, "no outcome from " + ", ".join(broken))
            elif caught:
                text = verdicts[caught[0]][1]
                line = next(line for line in text.splitlines() if pattern.match(line))
                first = first_error(text)
                report(f"case {name}", True, f"failed {run_list(caught, runs)}; {first}"
                       + ("" if pattern.match(first) else f"; then {line[:200]}"))
            else:
                report(f"case {name}", False, f"NOT CAUGHT, no run failed with '{CASES[name][0]}'")

    # variants of the stand-in, each over every run
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        work = {(variant, plusargs): pool.submit(simulate, binaries["clean"], plusargs,
                                                 folder / "logs" / "variant" / variant / f"{run_name(plusargs)}.log",
                                                 timeout, [period, f"+variant={variant}"])
                for variant in VARIANTS for plusargs in runs}
        for variant in VARIANTS:
            verdicts = {plusargs: work[(variant, plusargs)].result() for plusargs in runs}
            failed = [f"{plusargs} {verdicts[plusargs][0]}; {first_error(verdicts[plusargs][1])}" for plusargs in runs
                      if verdicts[plusargs][0] != "pass"]
            report(f"variant {variant}", not failed,
                   f"passed {len(runs)} runs" if not failed else "failed " + "; ".join(failed))

    # weaknesses put back: the plain stand-in passes, the variant fails
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        work = {}
        for name, (_, weak_runs, variant, _) in WEAKNESSES.items():
            if binaries.get(f"weakness {name}") is None:
                continue
            for plusargs in weak_runs:
                for kind, extra in (("plain", []), (variant, [f"+variant={variant}"])):
                    log = folder / "logs" / "weakness" / name / kind / f"{run_name(plusargs)}.log"
                    work[(name, plusargs, kind)] = pool.submit(simulate, binaries[f"weakness {name}"], plusargs, log,
                                                               timeout, [period, *extra])
        for name, (_, weak_runs, variant, message) in WEAKNESSES.items():
            if binaries.get(f"weakness {name}") is None:
                continue
            problems = []
            lines = []
            for plusargs in weak_runs:
                plain, plain_text = work[(name, plusargs, "plain")].result()
                weak, weak_text = work[(name, plusargs, variant)].result()
                if plain != "pass":
                    problems.append(f"{plusargs} {plain} with the plain stand-in; {first_error(plain_text)}")
                if weak != "fail" or message not in first_error(weak_text):
                    problems.append(f"{plusargs} {weak} with the {variant} stand-in; {first_error(weak_text)}")
                else:
                    lines.append(f"{plusargs} passed with the plain stand-in and failed with the {variant} stand-in; "
                                 f"{first_error(weak_text)}")
            report(f"weakness {name}", not problems, "; ".join(problems) if problems else "; ".join(lines))

    print(f"run time {time.time() - start:.0f} s")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
