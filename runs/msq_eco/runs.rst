Release 1.1 ECO runs
====================

Each run edits release 1.0's final top database. Timing is sign-off's, with
its extraction, in the functional mode. The figures of what changed are
sign-off's ``[frozen]`` figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup at SS (ps)
     - hold at FF (ps)
     - cells added / removed / moved
     - nets rerouted
     - DRC
     - cell area (um2)
   * - e1, on r17's database (runs/msq_eco e1_eco)
     - GDS, views, sign-off: SIGNOFF PASS at the second run (the first lacked the ``[frozen]`` exceptions and the recorded figures), and with ``--release``
     - +3.48
     - +1.823
     - 119 / 92 / 0
     - 263
     - 0 (router); routing, LVS and DRC clean (sign-off)
     - 8,825.5
   * - e2, inside ``make signoff`` from a clean checkout at commit a7da203, on r18's database (runs/msq_eco e2_signoff)
     - the whole target: SIGNOFF PASS at ``msq_bank``, ``msq`` and ``msq_eco``, every own check passed; final database byte for byte e1's
     - +3.48
     - +1.823
     - 119 / 92 / 0
     - 263
     - 0 (router); routing, LVS and DRC clean (sign-off)
     - 8,825.5
