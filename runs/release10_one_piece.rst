Release 1.0 in one piece (not completed)
========================================

``make signoff THREADS=8`` from a clean clone of 1ffaace (release 1.0 as
named in the README), with ``build/`` linked to an empty folder. The run
did not finish within the session: it was stopped at 09:13 UTC in the
narrowed revision's route stage, because the session's landing time came
before the narrowed build, the two sign-off runs and the own checks could
end. Nothing of it is a sign-off result.

A first start at 03:52 UTC was stopped at 04:12 in the tree stage by a
kill command meant for a trial's process; the build folder was emptied and
the run started again at 04:19:30.

Beside it ran the clock power trials of release 1.1 (run record Clock
power): up to one build at four threads and one tree-stage trial at two or
three threads at a time, with short estimate and check sessions, and a
two-thread test of the routed clock balance; the load average stayed
between 11 and 15 on 15 cores. This is more than the four threads that the
job allows beside the run, so its stage times are longer than on a quiet
machine and are not an estimate of ``make signoff``'s time.

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - time
   * - synthesis to placement, frozen
     - 04:19:30
     - 6 min
   * - clock tree, frozen
     - 04:25:50
     - 32 min
   * - route, frozen
     - 04:57:22
     - 1 h 46 min
   * - ECO, frozen (three rounds)
     - 06:43:37
     - 1 h 10 min
   * - final, GDS and views, frozen
     - 07:53:12
     - 6 min
   * - narrowed floorplan to placement
     - 07:58:49
     - 6 min
   * - narrowed clock tree
     - 08:04:45
     - 32 min
   * - narrowed route
     - 08:36:33
     - stopped at 09:13

The frozen build took 3 h 39 min under this load. Its ECO report is the
same as run K's line for line, and its final netlist and DEF are
byte-identical to run K's (same md5), so its power figures would be run
K's. The stage starts are in ``release10_one_piece/stage_starts.txt``.

The README's statement of about eight hours for ``make signoff`` stays
unconfirmed by a run of this project: this run did not end, and it shared
the machine. The run is to be repeated at the start of the next session
with no more than four threads beside it.
