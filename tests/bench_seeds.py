#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time

from bench_selftest import ROOT, build, first_error, outcome, run_name


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="the four-state simulator's command for the bench on the RTL, "
                                                     "to which the plusargs are added")
    parser.add_argument("--build", default="build/bench_seeds", help="build folder")
    parser.add_argument("--seeds", type=int, default=64, help="random runs at seeds 1 to this")
    parser.add_argument("--jobs", type=int, default=8, help="builds and runs at once, 8 at most")
    return parser.parse_args()


def run(command, log, timeout):
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(text + f"\ntimed out after {timeout} s\n")
        return "timeout", text
    except OSError as problem:
        log.write_text(f"{problem}\n")
        return "unparsed", str(problem)
    # the simulators' warnings go to the error stream and may come after the bench's last line
    log.write_text(result.stdout + result.stderr)
    return outcome(result.stdout, result.returncode), result.stdout + result.stderr


def bound_taken(text):
    found = re.search(r"^issue\.single, the \w+ run: (\d+) bound micro-ops taken", text, re.M)
    return found.group(1) if found else "-"


def cell(verdict, text):
    return f"{verdict} {bound_taken(text)}" if verdict == "pass" else verdict


def main():
    args = parse_args()
    jobs = max(1, min(args.jobs, 8))
    start = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    timeout = design["bench"]["seconds"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    directed = [plusargs for plusargs in design["bench"]["plusargs"] if "+test=random" not in plusargs]
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    standin = ROOT / "tests" / "standin"
    standin_files = [standin / "pungwe_seq_standin.sv", standin / "pungwe_seq_report_standin.sv"]
    rtl_files = [ROOT / "rtl" / "macros" / "fakeregfile_64x64.sv", ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.sv"]
    rtl_files += [ROOT / name for name in design["files"]]
    folder = ROOT / args.build
    seeds = list(range(1, args.seeds + 1))
    random_run = [f"+test=random +seed={seed}" for seed in seeds]
    failures = []

    # four states, on the RTL, one run at a time: the simulator runs its own threads
    four_state = {}
    for plusargs in random_run:
        command = shlex.split(args.sim) + [period, *plusargs.split()]
        four_state[plusargs] = run(command, folder / "logs" / "four_state" / f"{run_name(plusargs)}.log", timeout)
    print(f"four-state runs done in {time.time() - start:.0f} s", flush=True)

    # two states: the bench built as the self-test builds it, on the RTL and on the stand-in
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        builds = {"rtl": pool.submit(build, "rtl", folder / "two_state_rtl", bench_files, rtl_files),
                  "standin": pool.submit(build, "standin", folder / "two_state_standin", bench_files, standin_files)}
        binaries = {}
        for name, future in builds.items():
            _, binary, text = future.result()
            print(f"build {name}: {text}", flush=True)
            binaries[name] = binary
            if binary is None:
                failures.append(f"two-state build on the {name}: {text}")

    two_state = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        work = {}
        for name, runs in (("rtl", random_run), ("standin", directed + random_run)):
            if binaries[name] is None:
                continue
            for plusargs in runs:
                log = folder / "logs" / f"two_state_{name}" / f"{run_name(plusargs)}.log"
                command = [str(binaries[name]), *plusargs.split(), period]
                work[(name, plusargs)] = pool.submit(run, command, log, timeout)
        for key, future in work.items():
            two_state[key] = future.result()

    # the table
    lines = ["random run (+test=random +seed=N), verdict and bound micro-ops taken in the single-mode section", "",
             "==== ================= ================= =================",
             "seed four-state RTL    two-state RTL     two-state stand-in",
             "==== ================= ================= ================="]
    missing = ("-", "")
    for seed, plusargs in zip(seeds, random_run):
        columns = [four_state[plusargs], two_state.get(("rtl", plusargs), missing),
                   two_state.get(("standin", plusargs), missing)]
        lines.append(f"{seed:<4} " + " ".join(f"{cell(*column):<17}" for column in columns).rstrip())
        for what, (verdict, text) in zip(("four-state RTL", "two-state RTL", "two-state stand-in"), columns):
            if verdict != "pass":
                failures.append(f"seed {seed}, {what}: {verdict}; {first_error(text)}")
    lines.append("==== ================= ================= =================")
    lines += ["", "the other runs on the stand-in, two states", ""]
    for plusargs in directed:
        verdict, text = two_state.get(("standin", plusargs), missing)
        lines.append(f"{plusargs}: {cell(verdict, text)}")
        if verdict != "pass":
            failures.append(f"stand-in {plusargs}: {verdict}; {first_error(text)}")
    lines += ["", f"{len(failures)} failed"] + failures
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "seeds.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table in {folder / 'seeds.txt'}, run time {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
