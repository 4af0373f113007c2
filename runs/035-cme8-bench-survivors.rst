035 ``cme8``: tests for the mutant survivors, and the refill miss
=================================================================

The mutants check at eight runs caught 25 of 30 in its draw over all modules
(bar 26) and 18 of 20 in its control draw (runs 031 and 033). Each survivor
was read against the RTL and the interface, and a test was sought that shows
it at the ports. The mutants were applied by hand to a scratch copy of the
RTL where a test was tried (108 and 20), and the testbench was run on that
copy at eight runs.

Survivors
---------

====== ========= ================================================ ==============================================
number draw      change                                           result
====== ========= ================================================ ==============================================
108    control   ``g_run[1].u_unpacker.primed`` stuck at 1        caught by ``test=mixes`` (commit ``24e4622``)
8      all       ``|pair_busy`` inverted in the engine enable     the engine clock no longer stops while idle;
                                                                  no port changes
11     all       intake ``beat_valid`` stuck at 1 in ``busy``     the same; during a job the intake's busy term
                                                                  keeps the clock on anyway
20     all       pair 3 ``read_any`` stuck at 1 in the grant      changes only which of runs 6 and 7 reads first
                                                                  after an idle cycle
21     all       bank 5 ``hold[35]`` stuck at 0 while walking     reaches the memory only if bank 5 writes while
                                                                  walking, which it never does
93     control   bank 5 ``take`` on any run's fence beat          the extra loads are never read
28     all       ``table_index[0]`` set at a merge start          the score start clears the index before use
====== ========= ================================================ ==============================================

The new part of ``test=mixes`` merges two-run jobs of one to four fetched
blocks a run, and one job at each larger fan-in, in which run 0 opens with a
block of the job's lowest keys that passes and every other block is full. The
interface promises full rate there. On the mutated copy it fails::

    BENCH FAIL a job of 2 runs that opens with a passed block: 256 tokens in 259 cycles

The mutants check on the new testbench (``signoff run signoff/cme8.toml
--only mutants``) gave::

    OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
        pass control: 95 % (at least 70), 19 of 20 caught

For ``cme`` the same check passed, 26 of 30 and 18 of 20, with coverage at
99.795 % of lines and 99.259 % of branches. The six-run draw's number for
the ``primed`` mutant (101) is now caught there too.

Survivor 20 was simulated on its mutated copy in 60 random jobs and with
fixed return latencies of 1 to 32 cycles, and timed every beat as the RTL
did. The reasons for 8, 11, 21, 93 and 28 come from reading the RTL; those
mutants were not simulated by hand. Survivors 8 and 11 show only in idle
power, which ``make idle-power`` measures outside the testbench. The
testbench reads no internal signal, so no test catches them, and
``cme8:mutants:all`` stays in the pending list.

The refill miss
---------------

While writing these tests, a job was found that meets every condition of full
rate and still misses it on the unchanged RTL. One run holds twelve full
blocks with four records of each other run among its keys, and each other run
then supplies the 124 remaining records of its only block, so every run but
one refills at once. The test is ``test=refill``. It is not in the testbench's
list of the design descriptions, because it fails, and ``make
full-rate-refill`` runs it on the RTL with the simulator for the testbench
seeds 1 to 8 (commit ``ed931d0``)::

    bench test refill: FAIL for 4 of 8 seeds (1, 4, 6, 8), logs in build/bench/cme8
    bench test refill: FAIL for 4 of 8 seeds (2, 4, 6, 7), logs in build/bench/cme

==================== =============================== ===============================
seed                 eight runs (``cme8``)           six runs (``cme``)
==================== =============================== ===============================
1                    1 of 8 jobs, 2,433 cycles       pass
2                    pass                            1 of 6 jobs, 2,181 cycles
3                    pass                            pass
4                    3 of 8 jobs, first 2,433        2 of 6 jobs, first 2,178
5                    pass                            pass
6                    2 of 8 jobs, first 2,435        2 of 6 jobs, first 2,177
7                    pass                            1 of 6 jobs, 2,177 cycles
8                    1 of 8 jobs, 2,441 cycles       pass
==================== =============================== ===============================

Each job carries 2,432 records at eight runs and 2,176 at six, so a job at
full rate takes as many cycles. In a failing job that was traced at eight
runs, the leading run's prefetch buffer ran dry while the return port carried
another run's eight-beat refill, so the buffer's margin of 16 slots does not
cover several runs refilling at once. This is a miss of the design against its
interface in both configurations, release 1.2 included, and it stands in the
pending list as ``full_rate_refill``. It does not touch the rate target of
the sustained workload, which stays 1000 at eight runs and 1001 at six.

Gaps in the interface noticed on the way, and left as they are: it bounds
neither the time to a job's first write beat nor what becomes of a beat of
the current epoch sent beyond a request while the stream still has beats
outstanding, and its 32-cycle bound on a request's first beat cannot hold
while the initial fills saturate the return port.

Seeds
-----

The testbench takes ``+seed`` to draw other jobs, which the sign-off never
gives. Run with the simulator at ``+seed=1``, ``test=registers`` never ended:
its counter job was a random merge of a nominal 1,500 records that planned
only 212, and the test waited for 300 write beats. The design wrote all 212
and its job-end descriptor as the reference model expected. The test now
builds a counter job of fixed size (three runs of 500 records at bottom level,
about 1,200 after tombstones) and fails at once if the job plans fewer than
600 records (commit ``8657945``). Seeds 1 to 12 then pass at six and eight
runs, and the sign-off's bench passes for both configurations.

Two weaknesses of the testbench were found on the way and left:

- ``test=reset_both`` did not end at ``+seed=7`` at six runs. Its rounds wait
  for 300 + 200 x round records of a random job, probably the same fault; it
  was not traced. ``test=reset_core`` waits for 20 records of a random job and
  has the same exposure.
- The testbench's own random stream differs between the simulator and the
  sign-off's Verilator, because Verilator evaluates a function call in the
  unused branch of ``?:`` and after a short-circuited ``&&`` or ``||``. A
  seed therefore draws other jobs in the two, so a run with the simulator
  does not replay the sign-off's bench.

Bench times
-----------

The eight-run testbench took 29.3 s with the new tests against 31.1 s before,
back to back on a loaded machine, of its 40 s budget. By cycle count the new
part adds about 4 % (``mixes`` grows from 302,014 to 330,462 cycles).
