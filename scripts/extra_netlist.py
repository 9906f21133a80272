# Extra testbench on a netlist
import argparse
import concurrent.futures
import os
import sys

import gatesim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sim-hook", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="the extra testbench's files in order")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, comma-separated")
    parser.add_argument("--period", default="10")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # List the kit's models, the netlist and the bench
    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    gatesim.write_file_list(file_list, gatesim.library_files(args.build), [args.netlist, *args.bench])
    print(f"extra_netlist: {args.top} on {args.netlist}, {len(args.run)} runs, {args.jobs} at a time", flush=True)

    # Run each and judge it by its last verdict
    def one(run):
        name = run.replace("+", "").replace(",", "_")
        log = os.path.join(args.build, f"{name}.log")
        status, lines, seconds = gatesim.run(args.sim_hook, file_list, args.top, log,
                                             [*run.split(","), f"+period_ns={args.period}"], timeout=args.timeout)
        verdicts = [line for line in lines if line.startswith("BENCH")]
        verdict = verdicts[-1] if verdicts else "no verdict"
        passed = status == 0 and verdict == "BENCH PASS" and not any(v.startswith("BENCH FAIL") for v in verdicts)
        return name, passed, seconds, status, verdict, log

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, seconds, status, verdict, log in pool.map(one, args.run):
            if passed:
                print(f"PASS  {name:24s} {seconds:7.1f} s", flush=True)
            else:
                print(f"FAIL  {name:24s} {seconds:7.1f} s  exit {status}, last verdict \"{verdict}\", log {log}", flush=True)
                failed.append(name)
    if failed:
        print(f"FAIL extra_netlist: failed: {' '.join(failed)}")
        return 1
    print(f"PASS extra_netlist: {len(args.run)} of {len(args.run)} runs on the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
