#!/usr/bin/env python3
# Netlist simulation runner

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def report(message, log):
    print(message, flush=True)
    log.write(message + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, action="append", default=[], help="netlist to name in the log")
    parser.add_argument("--pass-line", help="line that a passing run prints")
    parser.add_argument("--fail-line", help="line that the expected failure prints")
    parser.add_argument("--reached", help="line that shows the run reached its checks")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or (args.pass_line is None) == (args.fail_line is None):
        sys.exit("run: give a command and exactly one of --pass-line and --fail-line")

    args.log.parent.mkdir(parents=True, exist_ok=True)
    with open(args.log, "w") as log:
        # Name the inputs
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True).stdout.strip()
        report(f"run: commit {commit or 'unknown'}{' with local changes' if dirty else ''}", log)
        for netlist in args.netlist:
            if not netlist.is_file():
                report(f"run: FAIL netlist {netlist} is missing", log)
                return 1
            digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist.stat().st_mtime))
            report(f"run: netlist {netlist} (sha256 {digest}, written {stamp})", log)
        report(f"run: {' '.join(command)}", log)

        # Run the simulation
        started = time.time()
        lines = []
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            report(f"run: FAIL {error}", log)
            return 1
        for line in process.stdout:
            log.write(line)
            log.flush()
            sys.stdout.write(line)
            sys.stdout.flush()
            lines.append(line.rstrip("\n"))
        code = process.wait()
        elapsed = time.time() - started

        # Judge the run by its exit code and its own lines
        reached = args.reached is None or any(args.reached in line for line in lines)
        if args.pass_line is not None:
            seen = any(args.pass_line in line for line in lines)
            if code == 0 and seen:
                report(f"run: PASS in {elapsed:.0f} s", log)
                return 0
            why = f"exit code {code}" if code != 0 else f"no line '{args.pass_line}'"
            report(f"run: FAIL in {elapsed:.0f} s, {why}", log)
            return 1
        failed_as_expected = code != 0 and reached and any(args.fail_line in line for line in lines)
        if failed_as_expected:
            report(f"run: PASS, failed as expected in {elapsed:.0f} s, exit code {code}", log)
            return 0
        why = "it passed" if code == 0 else ("it stopped before its checks" if not reached
                                              else f"'{args.fail_line}' not seen")
        report(f"run: FAIL, expected a failure, but {why} (exit code {code}, {elapsed:.0f} s)", log)
        return 1


if __name__ == "__main__":
    sys.exit(main())
