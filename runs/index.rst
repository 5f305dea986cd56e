Run table
=========

Each row is one run of the flow that decided something. Its record, where
there is one, gives the tool's own lines, the diagnosis and the fix.
Slack is at the SS corner in func mode, in ps. Cell area excludes macros,
taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-place-32
     - a283ce9
     - placed, ideal clocks
     - +0.7
     - 0
     - not timed
     - 0
     - not run
     - not recorded
   * - trial-place-24
     - 26c07bb
     - placed, ideal clocks
     - +6.3
     - 0
     - not timed
     - 0
     - not run
     - 8,648 (flops as scan twins)
   * - scan-place-24
     - 1740ea5
     - placed with scan flops and chains, ideal clocks
     - -9.9 (scan enable pins)
     - -284.4
     - not timed
     - 0
     - not run
     - not recorded

   * - cts-24
     - 1740ea5
     - clock tree and repair at SS and FF
     - 0.0
     - 0
     - +8.0 (FF)
     - not routed
     - not run
     - 10,146 (all cells)
   * - cts-24-hold-cells
     - 82b13b1
     - clock tree and repair at SS and FF, HB hold cells
     - 0.0
     - 0
     - +3.3 (FF)
     - not routed
     - not run
     - 9,802 (all cells)

Records: `Trial placement <trial_placement.rst>`_, `Placement with scan flops <scan_placement.rst>`_, `Clock tree and repair <clock_tree.rst>`_.
