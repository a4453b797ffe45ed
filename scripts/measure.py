"""Run one part of a sign-off run and record its wall time and peak memory."""

import argparse
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def session_rss(session):
    """Resident memory summed over every process of the session, in bytes."""
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        # fields after the name: state, ppid, pgrp, session, ..., rss is the 22nd
        if int(fields[3]) == session:
            total += int(fields[21]) * PAGE
    return total


def available():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--record", required=True, help="file to which the part's line is appended")
    parser.add_argument("--every", type=float, default=2.0, help="sampling interval in seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print(f"FAIL part {args.name}: no command")
        return 2

    start = time.time()
    process = subprocess.Popen(command, start_new_session=True)

    # the part runs in a session of its own, so a stop must be passed on to it
    def stop(number, frame):
        os.killpg(process.pid, number)
    signal.signal(signal.SIGINT, stop)
    signal.signal(signal.SIGTERM, stop)

    peak, lowest = 0, available()
    while process.poll() is None:
        peak = max(peak, session_rss(process.pid))
        lowest = min(lowest, available())
        time.sleep(args.every)
    seconds = time.time() - start
    line = (f"part {args.name} status {process.returncode} seconds {seconds:.0f} "
            f"peak_gb {peak / 2 ** 30:.1f} lowest_available_gb {lowest / 2 ** 30:.1f}")
    with open(args.record, "a") as handle:
        handle.write(line + "\n")
    try:
        print(line, flush=True)
    except BrokenPipeError:
        pass
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
