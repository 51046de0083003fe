#!/usr/bin/env python3
"""Runs scripts/ci_jobs.py on small make jobs that pass, fail and overlap, and checks its verdicts."""
import os
import subprocess
import sys
import tempfile
import textwrap
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
RUNNER = os.path.join(ROOT, 'scripts', 'ci_jobs.py')

# each job writes its start and end time, in ns, to the folder's file of its own name
MAKEFILE = textwrap.dedent('''\
    stamp = echo "$$(date +%s%N) $(1)" >> times.txt
    ok-%:
    \t$(call stamp,start $* $(THREADS_$*))
    \tsleep 0.3
    \t$(call stamp,end $* $(THREADS_$*))
    bad-%:
    \t$(call stamp,start $* $(THREADS_$*))
    \tsleep 0.1
    \techo "cause of the failure of $*"; exit 3
    second:
    \techo second ran > second.txt
    keep: bad-first second
    ''')


class RunnerTest(unittest.TestCase):
    def run_jobs(self, budget, *specs, flags=()):
        self.folder = tempfile.mkdtemp(prefix='ci_jobs_')
        with open(os.path.join(self.folder, 'Makefile'), 'w') as handle:
            handle.write(MAKEFILE)
        environment = {key: value for key, value in os.environ.items() if not key.startswith('MAKE')}
        result = subprocess.run([sys.executable, RUNNER, '--threads', str(budget), '--root', self.folder,
                                 '--log-dir', os.path.join(self.folder, 'logs'), *flags, *specs],
                                capture_output=True, text=True, env=environment, timeout=120)
        return result

    def events(self):
        path = os.path.join(self.folder, 'times.txt')
        if not os.path.exists(path):
            return []
        with open(path) as handle:
            return [line.split() for line in handle]

    def test_all_pass(self):
        result = self.run_jobs(4, 'a|2|-|build|ok-a', 'b|2|a|check|ok-b')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('ci: 2 passed, 0 failed', result.stdout.splitlines())
        names = [event[2] for event in self.events() if event[1] == 'start']
        self.assertEqual(names, ['a', 'b'])

    def test_budget_holds(self):
        specs = [f'{name}|{threads}|-|check|ok-{name} THREADS_{name}={threads}'
                 for name, threads in (('a', 3), ('b', 2), ('c', 2), ('d', 1), ('e', 3))]
        result = self.run_jobs(5, *specs)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        busy = 0
        most = 0
        for _, kind, _, threads in sorted(self.events(), key=lambda event: (int(event[0]), event[1] == 'start')):
            busy += int(threads) if kind == 'start' else -int(threads)
            most = max(most, busy)
        self.assertLessEqual(most, 5)
        self.assertGreater(most, 3, 'no two jobs ran side by side')

    def test_failed_check_runs_the_rest(self):
        result = self.run_jobs(2, 'a|1|-|check|bad-a', 'b|1|a|check|ok-b', 'c|1|-|check|ok-c')
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r'\na +1 .* FAIL \(exit 2\)')
        self.assertRegex(result.stdout, r'\nb +1 .* NOT RUN \(waits for a\)')
        self.assertRegex(result.stdout, r'\nc +1 .* pass')
        self.assertIn('cause of the failure of a', result.stdout)
        self.assertIn('ci: 1 passed, 2 failed', result.stdout.splitlines())

    def test_failed_build_starts_nothing_more(self):
        result = self.run_jobs(2, 'a|2|-|build|bad-a', 'c|1|-|check|ok-c')
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r'\nc +1 .* NOT RUN \(a failed\)')
        self.assertEqual([event[2] for event in self.events() if event[1] == 'start'], ['a'])

    def test_check_job_keeps_going(self):
        result = self.run_jobs(1, 'k|1|-|check|keep', 'm|1|-|build|keep')
        self.assertEqual(result.returncode, 1)
        self.assertTrue(os.path.exists(os.path.join(self.folder, 'second.txt')))
        with open(os.path.join(self.folder, 'logs', 'm.log')) as handle:
            self.assertNotIn('second ran', handle.read())

    def test_expected_targets(self):
        specs = ['a|1|-|build|-o x ok-a V=1', 'b|1|a|check|-j 2 ok-b']
        self.assertEqual(self.run_jobs(2, *specs, flags=('--expect', 'ok-a ok-b')).returncode, 0)
        for expected in ('ok-a', 'ok-a ok-b ok-c', 'ok-a ok-b x'):
            result = self.run_jobs(2, *specs, flags=('--expect', expected))
            self.assertEqual(result.returncode, 2, expected)
            self.assertEqual(self.events(), [], expected)
        result = self.run_jobs(2, *specs, 'c|1|-|check|ok-b', flags=('--expect', 'ok-a ok-b'))
        self.assertEqual(result.returncode, 2)
        self.assertIn('more than one job makes ok-b', result.stderr)

    def test_caller_job_slots_dropped(self):
        sys.path.insert(0, os.path.dirname(RUNNER))
        import ci_jobs
        saved = os.environ.get('MAKEFLAGS')
        flags = {'k -j4 --jobserver-auth=fifo:/tmp/GMfifo1 --trace -- BUILD=/x A=1\\ 2': '--trace -- BUILD=/x A=1\\ 2',
                 'ks -- V=1': 's -- V=1', '': '', ' -j --jobserver-auth=3,4': ''}
        for given, wanted in flags.items():
            os.environ['MAKEFLAGS'] = given
            self.assertEqual(ci_jobs.child_make_flags(), wanted, given)
        if saved is None:
            os.environ.pop('MAKEFLAGS')
        else:
            os.environ['MAKEFLAGS'] = saved

    def test_bad_job_lists(self):
        for specs in (['a|16|-|build|ok-a'], ['a|1|b|build|ok-a', 'b|1|-|build|ok-b'], ['a|1|-|later|ok-a'],
                      ['a|1|-|build|ok-a', 'a|1|-|build|ok-a'], ['a|x|-|build|ok-a'], ['a|1|-|build']):
            result = self.run_jobs(15, *specs)
            self.assertEqual(result.returncode, 2, specs)
            self.assertEqual(self.events(), [], specs)


if __name__ == '__main__':
    unittest.main(verbosity=2)
