Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner (SS, 0.63 V, 100 C) with the 5% derates and the uncertainty of the functional SDC. Before the clock tree, clocks are ideal and hold is not repaired, so the hold column of those rows is for information only. Overflow is the last global-placement overflow until a global route exists. Area is the standard-cell area as placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-1
     - a52edd5
     - detailed placement
     - +89.6
     - 0
     - -17.7 (fast, ideal clocks)
     - 0.0998 (placement)
     - not routed
     - 80,763
     - 10,032 at synthesis
     - place-1.rst
