#!/usr/bin/env python3
"""CI's make targets side by side, within a bound on the cores that they take together."""

import argparse
import os
import signal
import sys
import time

GRACE_S = 10
TAIL_LINES = 40


class Job:
    def __init__(self, target, cores):
        self.target = target
        self.cores = cores
        self.after = []
        self.pid = None
        self.started = None
        self.seconds = 0
        self.cpu_seconds = 0.0
        self.status = None
        self.reason = None
        self.stopped_at = None
        self.tree = {}


def read_jobs(words, limit):
    jobs = {}
    for word in words:
        before = None
        for item in word.split(":"):
            target, _, count = item.partition("=")
            if not target or (count and not count.isdigit()):
                raise ValueError(f"cannot read '{item}' in '{word}'")
            if target not in jobs:
                jobs[target] = Job(target, 1)
            if count:
                jobs[target].cores = min(max(int(count), 1), limit)
            if before and before not in jobs[target].after:
                jobs[target].after.append(before)
            before = target

    # a loop in the order would leave its targets waiting for ever
    state = {}

    def visit(target, path):
        if state.get(target) == "done":
            return
        if state.get(target) == "open":
            raise ValueError("the order loops: " + " > ".join(path + [target]))
        state[target] = "open"
        for before in jobs[target].after:
            visit(before, path + [target])
        state[target] = "done"

    for target in jobs:
        visit(target, [])
    return jobs


def process_tree(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append((int(entry), fields[19]))
    tree = {}
    pending = [root]
    while pending:
        for pid, start in children.get(pending.pop(), []):
            tree[pid] = start
            pending.append(pid)
    return tree


def start_time(pid):
    try:
        with open(f"/proc/{pid}/stat") as stat:
            return stat.read().rsplit(")", 1)[1].split()[19]
    except OSError:
        return None


def signal_tree(job, number):
    # Tools that leave make's process group are reached through the tree as it stood when the
    # job was stopped, and a pid is signalled only while it is still that process.
    job.tree.update(process_tree(job.pid))
    try:
        os.killpg(job.pid, number)
    except OSError:
        pass
    for pid, start in job.tree.items():
        if start_time(pid) == start:
            try:
                os.kill(pid, number)
            except OSError:
                pass


def launch(job, logs):
    log = open(os.path.join(logs, job.target + ".log"), "w")
    pid = os.fork()
    if pid == 0:
        try:
            os.setpgid(0, 0)
            null = os.open(os.devnull, os.O_RDONLY)
            os.dup2(null, 0)
            os.dup2(log.fileno(), 1)
            os.dup2(log.fileno(), 2)
            os.execvp("make", ["make", job.target])
        finally:
            os._exit(127)
    log.close()
    try:
        os.setpgid(pid, pid)
    except OSError:
        pass
    job.pid = pid
    job.started = time.monotonic()


def report(job, logs):
    print(f"{job.status} {job.target} ({job.seconds} s)")
    if job.status == "FAIL":
        if job.reason:
            print(f"{job.target}: {job.reason}")
        path = os.path.join(logs, job.target + ".log")
        if job.pid is not None:
            with open(path, errors="replace") as log:
                lines = log.readlines()
            sys.stdout.write("".join(lines[-TAIL_LINES:]))
    sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--timeout", type=int, required=True, help="seconds for one target")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("jobs", nargs="+", help="TARGET=CORES, or such words joined by ':' to run in order")
    args = parser.parse_args()

    began = time.monotonic()
    limit = max(args.cores, 1)
    try:
        jobs = read_jobs(args.jobs, limit)
    except ValueError as error:
        print(f"ci: {error}")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    for target in jobs:
        if os.path.exists(os.path.join(args.logs, target + ".log")):
            os.remove(os.path.join(args.logs, target + ".log"))
    print(f"{len(jobs)} targets on at most {limit} cores")
    sys.stdout.flush()

    stop = []
    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, lambda number, frame: stop.append(number))

    waiting = list(jobs.values())
    running = {}
    finished = []
    used = 0

    def finish(job, status, reason=None):
        job.status = status
        job.reason = job.reason or reason
        finished.append(job)
        report(job, args.logs)

    while waiting or running:
        # targets after a failed one cannot run
        blocked = True
        while blocked:
            blocked = False
            for job in list(waiting):
                failed = [before for before in job.after if jobs[before].status == "FAIL"]
                if failed or stop:
                    waiting.remove(job)
                    finish(job, "FAIL", f"not run, since {failed[0]} failed" if failed else "not run, CI was stopped")
                    blocked = True

        for job in list(waiting):
            if all(jobs[before].status == "PASS" for before in job.after) and used + job.cores <= limit:
                waiting.remove(job)
                launch(job, args.logs)
                running[job.pid] = job
                used += job.cores

        now = time.monotonic()
        for job in running.values():
            if job.stopped_at is None and (stop or now - job.started > args.timeout):
                job.reason = (f"stopped by its time-out of {args.timeout} s" if not stop
                              else f"stopped by signal {signal.Signals(stop[0]).name}")
                job.stopped_at = now
                signal_tree(job, signal.SIGTERM)
            elif job.stopped_at is not None and now - job.stopped_at > GRACE_S:
                signal_tree(job, signal.SIGKILL)

        time.sleep(0.5)
        for pid, job in list(running.items()):
            try:
                done, status, usage = os.wait4(pid, os.WNOHANG)
            except ChildProcessError:
                done, status, usage = pid, 255 << 8, None
            if done == 0:
                continue
            del running[pid]
            used -= job.cores
            job.seconds = round(time.monotonic() - job.started)
            if usage:
                job.cpu_seconds = usage.ru_utime + usage.ru_stime
            if job.stopped_at is not None:
                signal_tree(job, signal.SIGKILL)
                finish(job, "FAIL")
            elif os.WIFSIGNALED(status):
                finish(job, "FAIL", f"ended by signal {signal.Signals(os.WTERMSIG(status)).name}")
            else:
                finish(job, "PASS" if os.waitstatus_to_exitcode(status) == 0 else "FAIL")

    wall = round(time.monotonic() - began)
    with open(os.path.join(args.logs, "times.tsv"), "w") as times:
        times.write("target\tcores\tstart_s\tseconds\tcpu_s\tstatus\n")
        for job in finished:
            start = round(job.started - began) if job.started else "-"
            times.write(f"{job.target}\t{job.cores}\t{start}\t{job.seconds}\t{job.cpu_seconds:.0f}\t{job.status}\n")

    failed = [job.target for job in finished if job.status == "FAIL"]
    if failed:
        print("failed: " + " ".join(failed))
    print(f"wall time {wall} s")
    print(f"{len(finished) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or stop else 0


if __name__ == "__main__":
    sys.exit(main())
