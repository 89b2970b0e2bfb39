Release 1.0
===========

Release 1.0 hands ``tse_top`` to the analyzer's chip team. The block is the
indexed trace search engine in IHP SG13G2, one top level with four copies of
the hardened slice ``tse_slice``, at 133.33 MHz on ``clk_core`` and 50 MHz on
``pclk``. The views, pins, budgets and supply taps are described in the
Integration notes. This note records which databases and sign-off runs the
release was built from and what they reported.

Every entry marked *to fill* is taken from the named file of the final
closure run. Nothing in this note is filled from an earlier run.

Identification
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - taken from
   * - repository commit
     - *to fill*
     - ``commit`` in ``build/handoff/MANIFEST.json``
   * - commit of the constraints and ``tse_pkg.sv``
     - *to fill*
     - ``constraints_commit`` in the same file
   * - top database
     - *to fill*
     - ``HANDOFF_TOP_ODB`` and its ``sha256`` under ``inputs``
   * - slice database
     - *to fill*
     - ``HANDOFF_SLICE_ODB`` and its ``sha256`` under ``inputs``
   * - top sign-off run
     - *to fill*
     - ``signoff.tse_top.report`` and ``verdict``
   * - slice sign-off run
     - *to fill*
     - ``signoff.tse_slice.report`` and ``verdict``

The release is built with ``make handoff`` and the variables of the final
run (Integration notes, Hand-off views). With ``HANDOFF_VERDICTS`` left at
``PASS`` the target refuses a level that is not signed off.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tse_slice``
     - ``tse_top``
     - field of ``report.json``
   * - verdict
     - *to fill*
     - *to fill*
     - ``verdict``
   * - setup slack, ``func``, slow corner
     - *to fill*
     - *to fill*
     - ``setup_slack_func_slow_1p08V_125C_ns``
   * - hold slack, ``func``, fast corner
     - *to fill*
     - *to fill*
     - ``hold_slack_func_fast_1p32V_m40C_ns``
   * - setup and hold slack, ``shift``
     - *to fill*
     - *to fill*
     - ``setup_slack_shift_*`` and ``hold_slack_shift_*``
   * - DRC violations
     - *to fill*
     - *to fill*
     - ``drc_violations``
   * - power at the workload
     - *to fill*
     - *to fill*
     - ``power_mw``
   * - static IR drop
     - *to fill*
     - *to fill*
     - ``ir_drop_pct``
   * - die
     - *to fill*
     - *to fill*
     - ``die_width_um`` and ``die_height_um``

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - taken from
   * - grid margin at 1.25 times the workload's power, both levels
     - *to fill*
     - ``build/handoff/grid/grid_margin.txt``
   * - GDS readback of the top
     - *to fill*
     - ``build/handoff/logs/gds_readback.log``
   * - readback on a top without slice layout
     - *to fill*
     - ``make handoff-readback-bad``
   * - netlist hierarchy with the slice as a module
     - *to fill*
     - ``build/handoff/logs/hierarchy.txt``
   * - scan chains
     - *to fill*
     - ``build/handoff/logs/chains.log``
   * - flat timing across the hierarchy
     - *to fill*
     - ``make flat-timing`` on the final sign-off folders

Open items at release
---------------------

*To fill* from ``signoff/pending`` and the open items of ``README.md`` at the
release commit. Each item that is carried into the release gets its effect
on the chip and the workaround, if the chip needs one.

Changes
-------

This is the first release, so there is no earlier hand-off to compare with.
