#!/usr/bin/env python3
"""Runs the jobs of an integration run side by side within a thread budget.

Each job is one make call with a pinned thread count, given as
    NAME|THREADS|AFTER|KIND|MAKE ARGUMENTS
where AFTER lists the jobs it waits for (comma-separated, or -) and KIND is
  build  a failure starts no further job, as make does without -k; running jobs finish
  check  a failure stops nothing but the jobs that wait for it, as make -k does; its make call runs with -k
A job starts once every job it waits for has passed and its threads fit in the budget beside those running.
Jobs are taken in the order given, and a job that does not fit holds back those after it, so that a long
job that the others wait for is not starved by short ones.
Each job's output goes to LOG_DIR/NAME.log. The summary gives each job's result, start and time, the
tail of each failing log, and a closing count; the exit status is 0 only if every job ran and passed.
"""
import argparse
import os
import signal
import subprocess
import sys
import time

KINDS = ('build', 'check')


class Job:
    def __init__(self, spec, line):
        fields = spec.split('|')
        if len(fields) != 5:
            raise ValueError(f'job {line}: expected NAME|THREADS|AFTER|KIND|ARGUMENTS, got {spec!r}')
        name, threads, after, kind, arguments = (field.strip() for field in fields)
        if not name or not threads.isdigit() or int(threads) < 1:
            raise ValueError(f'job {line}: a name and a thread count of 1 or more are needed, got {spec!r}')
        if kind not in KINDS:
            raise ValueError(f'job {name}: kind is build or check, not {kind!r}')
        if not arguments.split():
            raise ValueError(f'job {name}: no make arguments')
        self.name = name
        self.threads = int(threads)
        self.after = [] if after in ('', '-') else [one.strip() for one in after.split(',')]
        self.kind = kind
        self.arguments = arguments.split()
        self.state = 'waiting'
        self.reason = ''
        self.process = None
        self.log = None
        self.start = None
        self.end = None


def read_jobs(specs, budget):
    jobs = {}
    for line, spec in enumerate(specs, 1):
        job = Job(spec, line)
        if job.name in jobs:
            raise ValueError(f'job {job.name} is given twice')
        if job.threads > budget:
            raise ValueError(f'job {job.name} needs {job.threads} threads, over the budget of {budget}')
        for other in job.after:
            if other not in jobs:
                raise ValueError(f'job {job.name} waits for {other}, which is not given before it')
        jobs[job.name] = job
    return list(jobs.values())


# make options whose value is the next word
VALUE_OPTIONS = ('-o', '-j', '-C', '-f', '-I', '-W')


def job_targets(job):
    """The goals of a job's make call: its words that are neither options, their values, nor assignments."""
    targets = []
    words = iter(job.arguments)
    for word in words:
        if word in VALUE_OPTIONS:
            next(words, None)
        elif not word.startswith('-') and '=' not in word:
            targets.append(word)
    return targets


def compare_targets(jobs, expected):
    """Every expected target is a goal of exactly one job, and no job has a goal that is not expected."""
    goals = [target for job in jobs for target in job_targets(job)]
    problems = []
    missing = sorted(set(expected) - set(goals))
    extra = sorted(set(goals) - set(expected))
    twice = sorted({target for target in goals if goals.count(target) > 1})
    if missing:
        problems.append(f'no job makes {" ".join(missing)}')
    if extra:
        problems.append(f'jobs make {" ".join(extra)}, which the expected list lacks')
    if twice:
        problems.append(f'more than one job makes {" ".join(twice)}')
    return problems


def child_make_flags():
    """MAKEFLAGS for the jobs' make calls: the caller's variables and flags, without its job slots and -k."""
    flags = os.environ.get('MAKEFLAGS', '')
    words = flags.split(' ')
    kept = []
    for index, word in enumerate(words):
        if index == 0 and word and not word.startswith('-'):
            word = word.replace('k', '').replace('j', '')
        if word.startswith('-j') or word.startswith('--jobserver') or word == '-k' or word == '--keep-going':
            continue
        kept.append(word)
    return ' '.join(kept).strip()


def minutes(seconds):
    return f'{seconds / 60:5.1f}'


def tail(path, count):
    try:
        with open(path, errors='replace') as handle:
            return handle.readlines()[-count:]
    except OSError as error:
        return [f'(no log: {error})\n']


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--threads', type=int, required=True, help='threads of all running jobs together')
    parser.add_argument('--log-dir', required=True)
    parser.add_argument('--root', required=True, help='folder of the Makefile')
    parser.add_argument('--make', default='make')
    parser.add_argument('--make-flag', action='append', default=[], help='added to every job\'s make call')
    parser.add_argument('--tail', type=int, default=30, help='lines of each failing log in the summary')
    parser.add_argument('--name', default='ci', help='word before the closing count')
    parser.add_argument('--list', action='store_true', help='print the jobs and their make calls, run nothing')
    parser.add_argument('--expect', default=None,
                        help='space-separated targets that the jobs must make, each in one job, and no others')
    parser.add_argument('job', nargs='+')
    args = parser.parse_args()
    try:
        jobs = read_jobs(args.job, args.threads)
    except ValueError as error:
        print(f'{args.name}: {error}', file=sys.stderr)
        return 2
    if args.expect is not None:
        problems = compare_targets(jobs, args.expect.split())
        if problems:
            for problem in problems:
                print(f'{args.name}: {problem}', file=sys.stderr)
            return 2

    def command(job):
        return [args.make, '-C', args.root, '--no-print-directory'] + (['-k'] if job.kind == 'check' else []) + \
            args.make_flag + job.arguments

    if args.list:
        for job in jobs:
            print(f'{job.name:24} {job.threads:2} thread{"s" if job.threads > 1 else " "}  after {",".join(job.after) or "-":32} {job.kind:5}  '
                  + ' '.join(command(job)[1:]))
        return 0

    os.makedirs(args.log_dir, exist_ok=True)
    environment = dict(os.environ)
    environment['MAKEFLAGS'] = child_make_flags()
    environment.pop('MFLAGS', None)
    environment.pop('MAKELEVEL', None)
    started = time.monotonic()
    stopped_by = None

    def now():
        return time.monotonic() - started

    def say(text):
        print(f'[{minutes(now())} min] {text}', flush=True)

    def end_all(signum, frame):
        for job in jobs:
            if job.state == 'running':
                try:
                    os.killpg(job.process.pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
        say(f'stopped by signal {signum}')
        sys.exit(128 + signum)

    signal.signal(signal.SIGTERM, end_all)
    signal.signal(signal.SIGINT, end_all)
    say(f'{len(jobs)} jobs, at most {args.threads} threads at once; logs in {args.log_dir}')
    by_name = {job.name: job for job in jobs}
    while True:
        # jobs whose predecessors failed or were not run cannot run
        for job in jobs:
            if job.state == 'waiting':
                lost = [other for other in job.after if by_name[other].state in ('failed', 'not run')]
                if lost:
                    job.state = 'not run'
                    job.reason = f'waits for {", ".join(lost)}'
        if stopped_by is None:
            busy = sum(job.threads for job in jobs if job.state == 'running')
            for job in jobs:
                if job.state != 'waiting' or any(by_name[other].state != 'passed' for other in job.after):
                    continue
                if busy + job.threads > args.threads:
                    break
                job.log = os.path.join(args.log_dir, f'{job.name}.log')
                handle = open(job.log, 'w')
                handle.write(' '.join(command(job)) + '\n')
                handle.flush()
                job.process = subprocess.Popen(command(job), stdout=handle, stderr=subprocess.STDOUT,
                                               stdin=subprocess.DEVNULL, env=environment, start_new_session=True)
                handle.close()
                job.state = 'running'
                job.start = now()
                busy += job.threads
                say(f'start {job.name} ({job.threads} thread{"s" if job.threads > 1 else ""}, {busy} in use)')
        running = [job for job in jobs if job.state == 'running']
        if not running:
            break
        pid, status = os.wait()
        for job in running:
            if job.process.pid != pid:
                continue
            job.process.returncode = os.waitstatus_to_exitcode(status)
            job.end = now()
            job.state = 'passed' if job.process.returncode == 0 else 'failed'
            say(f'{"pass" if job.state == "passed" else "FAIL"}  {job.name} in {minutes(job.end - job.start).strip()} min'
                + ('' if job.state == 'passed' else f' (exit {job.process.returncode}, log {job.log})'))
            if job.state == 'failed' and job.kind == 'build' and stopped_by is None:
                stopped_by = job.name
                say(f'{job.name} failed: no further job starts')
    for job in jobs:
        if job.state == 'waiting':
            job.state = 'not run'
            job.reason = f'{stopped_by} failed' if stopped_by else 'never started'

    lines = [f'{"job":24} {"threads":>7} {"start":>6} {"minutes":>7}  result',
             f'{"-" * 24} {"-" * 7} {"-" * 6} {"-" * 7}  {"-" * 30}']
    for job in jobs:
        start = minutes(job.start) if job.start is not None else '     -'
        spent = minutes(job.end - job.start) if job.end is not None else '      -'
        result = {'passed': 'pass', 'failed': f'FAIL (exit {job.process.returncode if job.process else "-"})',
                  'not run': f'NOT RUN ({job.reason})'}[job.state]
        lines.append(f'{job.name:24} {job.threads:7} {start:>6} {spent:>7}  {result}')
    passed = sum(job.state == 'passed' for job in jobs)
    failed = len(jobs) - passed
    lines.append(f'wall time {minutes(now()).strip()} min')
    summary = '\n'.join(lines) + '\n'
    with open(os.path.join(args.log_dir, 'summary.txt'), 'w') as handle:
        handle.write(summary)
    print('\n' + summary, end='')
    for job in jobs:
        if job.state == 'failed':
            print(f'\n--- {job.name}: last {args.tail} lines of {job.log}')
            print(''.join(tail(job.log, args.tail)), end='')
    print(f'\n{args.name}: {passed} passed, {failed} failed', flush=True)
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
