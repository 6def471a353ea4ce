Run 32: DRC over the whole die (run drc_windows)
=================================================

The sign-off DRC check runs the kit's deck on 36 of the die's 165 windows of
about 10 um, and its seed option draws other windows. Release 4.0's final
layout (final DEF ``c5f5d3f6``, from run release_4_0) was checked again with
the DRC check alone, one seed a run, each run with its own output folder:

::

   signoff run signoff/zrop.toml --only drc --seed N -j 6 --out .../seed_N    (seeds 1 to 14)
   signoff run signoff/zrop.toml --only drc --seed N -j 3 --out .../seed_N    (seeds 101 to 105, beside them)

The runs took 1 h 58 min of wall time (07:09 to 09:07 UTC), 349 to 558 s each
at six threads and 783 to 920 s at three, and then stopped at the two-hour
bound with 24 windows never drawn. With the draw of run release_4_0 itself
that makes 20 draws of 36 windows.

The report does not name the windows that it checked. It gives the count in a
note (``the deck ran on 36 of the die's 165 windows; --seed draws others``),
the figures ``drc_violations`` and ``drc_stock_markers``, and every marker in
``drc/violations.txt`` in die coordinates. The run's folder also keeps the
clip of each window that the deck read (``drc/windowN.gds``).
``scripts/drc_windows.py`` places each clip on the grid of 11 x 15 windows
(9.111 x 9.600 um) by the extents of its layers, since the routing layers
are cut at the clip's edge, about 0.6 um outside the window, and fails on a
clip that fits no single window, a count that differs from the note, or an
unparsed marker line. ``make fault-drc-windows`` shows it failing on a report
without the note. ``runs/32_drc_windows.csv`` was written by that script
(``make drc-windows DRC_RUNS="..."``) and lists the windows of each draw,
counted as column.row from the south-west corner.

Result
------

Every draw passed: ``drc_violations`` 0, and 17,632 to 19,594 markers in the
rules that stock blocks break too (``drc_stock_markers``), which the check
does not judge. Markers came from 14 rules over all draws: GATE.ACTIVE.S.4,
GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5,
V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2. GATE.ACTIVE.S.4
and GATE.S.1 appear only in the draws of seeds 2, 5, 8, 10 and 105 (1 and 11
markers) and are among the stock rules, since the check judged none of them.
No marker of any draw lies outside the rules that stock blocks break.

.. list-table::
   :header-rows: 1

   * - draws
     - windows added
     - windows checked at least once
   * - release_4_0 and seeds 1 to 7
     - 36, 28, 16, 10, 13, 5, 6, 5
     - 119 of 165
   * - seeds 101, 8, 102, 9, 10, 103, 11, 12
     - 4, 4, 4, 3, 2, 2, 1, 2
     - 141 of 165
   * - seeds 104, 13, 14, 105
     - 0, 0, 0, 0
     - 141 of 165

The draw is not uniform. 141 of the 165 windows were checked, and these 24
were never drawn:

* Twelve in column 5 (x 45.6 to 54.7 um), which lies over the SRAM pair and
  holds no standard cell: rows 0 to 6, 8 to 11 and 14. The other three
  windows of that column were drawn.
* Twelve windows with few standard cells (2 to 140 against a median of 236
  a window): the corners 0.0, 0.14, 9.14, the south edge 1.0, 8.0 and 9.0,
  the north edge 3.14 and 4.13, and 10.6 to 10.9 on the east edge.

What was not checked
--------------------

The 24 windows above have had no DRC run. The last four draws added none, so
further seeds would take far longer than the two hours. The
SRAMs are black boxes with no layout, so the windows of column 5 hold only
the routing over them and the SRAM pins.
