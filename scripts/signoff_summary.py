#!/usr/bin/env python3
"""Last stage of `make signoff`: run the project's own checks and print them beside the verdicts.

Each --verdict names a sign-off run's log; its verdict is the last line that starts with
'SIGNOFF '. A log that is missing, or holds no such line, counts as a failed verdict. Each
--check is NAME=COMMAND; the command runs in a shell, its output goes to LOGS/NAME.log, and it
passes only on exit status 0. The table goes to the terminal and to LOGS/summary.txt. The exit
status is 1 unless every verdict is SIGNOFF PASS and every check passed.
"""
import argparse
import os
import subprocess
import sys
import time


def verdict(path):
    if not os.path.exists(path):
        return None, f"no log at {path}"
    last = None
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("SIGNOFF "):
                last = line.strip()
    if last is None:
        return None, f"no SIGNOFF line in {path}"
    return last.startswith("SIGNOFF PASS"), last


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", required=True, help="folder for the checks' logs and the summary")
    parser.add_argument("--verdict", action="append", default=[], metavar="NAME=LOG")
    parser.add_argument("--check", action="append", default=[], metavar="NAME=COMMAND")
    args = parser.parse_args()
    if not args.verdict and not args.check:
        parser.error("nothing to summarise")
    os.makedirs(args.logs, exist_ok=True)

    rows = []
    for item in args.verdict:
        name, _, path = item.partition("=")
        ok, text = verdict(path)
        rows.append((f"{name} sign-off", "PASS" if ok else "FAIL", "", text))

    for item in args.check:
        name, _, command = item.partition("=")
        if not command:
            parser.error(f"--check {item}: no command")
        log_path = os.path.join(args.logs, f"{name}.log")
        print(f"signoff: check {name}: {command}", flush=True)
        start = time.time()
        with open(log_path, "w") as log:
            status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip() for line in log if line.strip() and not line.startswith(("make:", "make["))]
        last = lines[-1] if lines else "(no output)"
        rows.append((name, "PASS" if status == 0 else "FAIL", f"{seconds:.0f} s",
                     last if status == 0 else f"exit {status}: {last}"))

    width = max(len(row[0]) for row in rows)
    table = [f"{'item':<{width}}  result  time    last line"]
    for name, result, seconds, text in rows:
        table.append(f"{name:<{width}}  {result:<6}  {seconds:>6}  {text}")
    failed = [row[0] for row in rows if row[1] != "PASS"]
    table.append(f"signoff: {len(rows) - len(failed)} of {len(rows)} passed"
                 + (f"; failed: {', '.join(failed)}" if failed else ""))
    with open(os.path.join(args.logs, "summary.txt"), "w") as summary:
        summary.write("\n".join(table) + "\n")
    print("\n".join(table))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
