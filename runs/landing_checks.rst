Landing checks side by side
===========================

``make test`` used to run its parts one after another. A clean clone of commit c851cd3 ran ``.ci/run`` from 00:18:18 to 02:28:16 UTC, 7,798 s, and passed. Most of that time went into the Verilator builds of the hub testbench. The sign-off command counts 4 cores for each build, so at ``-j 4`` a level's three builds (bench, coverage, mutants) ran one at a time, each about 12 minutes, most of it spent on one large C++ file that compiles on one core. ``make sim`` and ``make sim-lookup`` then built the same testbench twice more.

``make test`` now runs eleven parts side by side (``mk/ci.mk``). The function checks of each level run with ``-j 12``, so that the three builds of a level run together. The partition's layout keeps 4 threads and the top's synthesis 6. The equivalence, the partition's early sign-off and the floorplan check start when the layout ends, and the top's early sign-off when its synthesis ends. Before the clean run, ``bb_hub``'s function checks were run alone at ``-j 12`` with their processes held to 4 CPUs. The three builds started together and the run passed in 2,262 s.

Result
------

A clean clone of commit 89192a9 ran ``.ci/run`` as CI does, with an empty ``HOME``, from 01:53:11 to 02:37:01 UTC. It took 2,630 s and ended with exit 0::

   test: function-bb_hub   pass  2586 s   4719 s of CPU  build/ci/function-bb_hub.log
   test: function-bb_port  pass  2338 s   4174 s of CPU  build/ci/function-bb_port.log
   test: sim-lookup        pass  2626 s   1392 s of CPU  build/ci/sim-lookup.log
   test: 11 passed, 0 failed
   test: every landing check passed
   .ci/run rc=0 02:37:01 2630 s

The machine was shared with other sessions' builds during the run. Its load average, sampled every 30 s, ranged from 8.6 to 47.4 and averaged 26. The CPU column counts only processes that their parent waits for.

.. list-table::
   :header-rows: 1

   * - Part
     - One after another, c851cd3 (s)
     - Side by side, 89192a9 (s)
     - CPU, side by side (s)
   * - ``function-bb_hub``
     - 2,926
     - 2,586
     - 4,719
   * - ``function-bb_port``
     - 2,505
     - 2,338
     - 4,174
   * - ``sim``
     - about 900
     - 2,189
     - 1,161
   * - ``sim-lookup``
     - about 1,140
     - 2,626
     - 1,392
   * - ``proof``
     - about 45
     - 271
     - 78
   * - ``layout``, ``synth-bb_hub``, ``equiv``, ``early-bb_port``, ``early-bb_hub``, ``floorplan``
     - about 270 together
     - 104, 6, 51, 1,287, 476 and 4
     - 698 together
   * - Whole ``.ci/run``
     - 7,798
     - 2,630
     - 

The times before come from the sign-off command's own figures and from the build folder's file times of that run.

Open points
-----------

The run ended 70 s inside the 45 minutes, so the margin depends on the load of the rest of the machine. The longest parts were ``sim-lookup`` and ``function-bb_hub``. Each waits for a build of the hub testbench whose largest C++ file compiles on one core. Under this load each such compile got about 40% of a core. The monitor build of ``sim-lookup`` took 43 minutes and the build of ``sim`` 34, where the build of ``sim`` took 12 minutes alone at a load average of about 7. The run was not repeated on an idle machine, and the parts' core counts were not tuned beyond this run. At the start the parts ask for more than 15 cores (24 for the two function parts), because the sign-off command counts 4 cores for each build while a build keeps all 4 busy only while its small files compile.

Landing checks of 65f9c6c
-------------------------

A clean clone of commit 65f9c6c (the power window, the partition's edge straps and the documents of issues 23 and 24) ran ``.ci/run`` with an empty ``HOME`` from 19:07:25 UTC on 2026-12-25, while the partition's ``signoff run --release`` shared the machine at 4 cores. It ended with exit 0 after 2,076 s: ``test: 11 passed, 0 failed``. Seconds of wall time and of CPU for each part, from the parts' verdict files: function-bb_hub 2,070 and 8,354; function-bb_port 1,708 and 5,742; sim 1,880 and 1,726; sim-lookup 1,877 and 1,741; early-bb_port 528 and 488; early-bb_hub 308 and 212; layout 100 and 99; proof 81 and 66; equiv 25 and 33; synth-bb_hub 9 and 10; floorplan 2 and 1.
