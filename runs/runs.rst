Flow runs
=========

Every figure below was read from the run's own reports in ``build/flow/``.
Slack is the worst setup slack at the slow corner with 5% OCV, the
specification's uncertainties, scan flops and clock gates, and ideal clocks.
Hold, global-route overflow and DRC are not measured before the clock tree and
routing stages, which these runs did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Synthesized cells
     - Placed cells
     - Utilization
     - WNS core / div2 / div4 (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Record
   * - 1
     - first complete RTL, ``TAPE_STREAMS`` = 16
     - floorplan
     - 162,524
     - not placed
     - 49.2% (floorplan)
     - not timed after buffering
     - not timed
     - not run
     - not run
     - not run
     - ``r01-first-synthesis.rst``
   * - 2
     - ``TAPE_STREAMS`` = 8, 40-beat west FIFO, 16 grant slots
     - placement
     - 154,821
     - 159,949
     - 56.0%
     - -4.0 / -4.3 / +67.3
     - -52
     - not run
     - not run
     - not run
     - ``r02-first-placement.rst``
   * - 3
     - commit 2fe749a (engine queue credits, parked-frame bound)
     - placement
     - 152,123
     - 158,319
     - 56.0%
     - -33.6 / -6.5 / +176.9
     - -233
     - not run
     - not run
     - not run
     - ``r03-placement.rst``
