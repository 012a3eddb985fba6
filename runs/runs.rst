Runs
====

One row a run that decided something; the record of each is in this folder. Slack is
at SS (0.63 V, 100 C) with 40 ps setup uncertainty and 5% derates, ideal clocks and
placement parasitics until the clock tree exists.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2, cells)
   * - `trial synthesis <trial_synthesis.rst>`_
     - ac8dad9
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,339 (50,523 cells)
   * - `first placement <trial_placement.rst>`_
     - ac8dad9
     - placement with scan
     - -3,329.6 / -6,322.6
     - 19.8
     - not routed
     - not routed
     - 14,618 (62% of the core)
   * - `placement after select fix <trial_placement.rst>`_
     - e3c9293
     - placement with scan
     - -49.8 / -995.7
     - 16.7
     - not routed
     - not routed
     - 14,639 (62% of the core)
