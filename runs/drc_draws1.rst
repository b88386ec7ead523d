DRC draws on the layouts of releases 1.2, 1.1 and 1.0 after release 1.3.1
==========================================================================

The sign-off's DRC deck judges 51 of a die's 252 windows of about 10 um in a run, and ``--seed`` draws others. The
records of releases 1.0, 1.1 and 1.2 counted the windows that their draws judged with one-off scripts that are not
part of the project, so their counts were approximate, and whether the window of the 1.2 gate of ``u_coef_ram0`` was
judged was not known. After release 1.3.1 the draws ran again on the developers' build, whose 1.0, 1.1 and 1.2 layouts
are those of run clean8 (the 1.2 final DEF is byte for byte that of run clean9), and ``speed_grade/drc_windows.py``
counted them as on the grade: each window file is placed by the extent of its via layers V1 to V7 in an 18 by 14 grid
over the die, a file that cannot be placed fails the count, and the cells that an ECO added (those whose names the
layout before it does not hold, fillers, decaps and taps aside) are placed in the same grid by their outline from the
LEF. No layout, configuration or release file changed; none of these runs is part of ``make signoff``.

Release 1.2 (runs pr_drc2_seed1 to 30, pr_drc_windows)
------------------------------------------------------

``signoff run signoff/pdnp_power_recovery.toml --only drc --seed N -j 3`` for N from 1 to 30 (the runs that ``make
pr-drc-seeds`` now makes, started by hand at commit 8925f65, five at a time; 606 to 819 s of deck each, about 19
minutes a round of five, 72 minutes in all) passed in every run, with 0 violations in its 51 windows and 66,587 to
71,490 markers in the 11 to 15 rules that stock blocks break too, not judged. ``make pr-drc-windows`` (run
pr_drc_windows, commit 2edbd00) over these 30 draws and the default draw of run clean8's 1.2 sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Windows judged, default draw and seeds 1 to 18
     - 221 of 252 (the record of 1.2 gave 204 to 210 for the same seeds, counted by other means)
   * - Windows judged, default draw and seeds 1 to 30
     - 230 of 252
   * - The four cells that 1.2 added (``--new-since`` the 1.1 layout finds the same four)
     - in 3 grid cells, all judged: the gate of ``u_coef_ram0`` at (19.9, 39.7) um in column 2 of row 4 by 5 draws
       (seeds 7, 9, 21, 26 and 30), the gate of ``u_coef_ram1`` in column 3 of row 4 by 4 (seeds 12, 17, 18 and
       26), and both AO21 enables in column 6 of row 3 by 9
   * - Windows that no draw picked
     - 22: 14 in the three rows along the south edge, where the memories stand (row 0: columns 0, 2, 3, 5, 12, 17;
       row 1: 0, 2, 12, 17; row 2: 0, 1, 12, 17), 3 in row 3 (columns 0, 4, 17), 1 more in the east column (row 5)
       and 4 more in the west (columns 0 and 1 of row 12, columns 0 and 2 of row 13)

Columns count from the west and rows from the south; the list is ``build/eco/power_recovery/drc_windows.txt``. The
threshold swaps of 1.2 change implant layers across the block, and the 22 windows that no draw picked have not been
judged by the deck on the 1.2 layout. ``make pr-drc-windows-fail`` gives the count two bad inputs, a new cell's name
that the layout does not hold and the 1.2 layout as its own reference (no new cell), and both fail: 'FAIL instance
u_loader/u_coef_ram0/u_clock_gate/u_missing is not placed in build/eco/power_recovery/flow/20_pr_final.def' and
'FAIL 428452 instances in build/eco/power_recovery/flow/20_pr_final.def, 0 new ones in ...'.

Release 1.1 (runs eco_drc_seed1 to 30, eco_drc_windows, eco_drc_windows2)
------------------------------------------------------------------------

``make eco-drc-seeds ECO_DRC_PARALLEL=4`` (``signoff run signoff/pdnp_llr_limit.toml --only drc --seed N -j 3`` for N
from 1 to 20, at commit 2369325, four at a time; 652 to 707 s of deck each, 58 minutes in all) passed in every run,
with 0 violations in its 51 windows and 66,592 to 71,489 markers in the 11 to 15 rules that stock blocks break too,
not judged. ``make eco-drc-windows`` (run eco_drc_windows, commit a3d562f) over these 20 draws and the default draw
of run clean8's 1.1 sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Windows judged, default draw and seeds 1 to 18
     - 221 of 252 (the record of 1.1 gave about 218 for the same seeds, counted by other means)
   * - Windows judged, default draw and seeds 1 to 20
     - 223 of 252
   * - The cells that the ECO added (547 instances of the 1.1 layout whose names the 1.0 layout does not hold)
     - in 49 grid cells, 47 of them judged, by 2 to 12 draws each; the two that no draw picked lie side by side in
       row 2, columns 11 and 12 (x 107.6 to 127.1 um, y 19.4 to 29.1 um), and hold 13 new cells (5 and 8), the two
       windows that the record of 1.1 named
   * - Windows that no draw picked
     - 29: 20 in the three rows along the south edge (row 0: columns 0, 1, 2, 3, 5, 12, 14, 17; row 1: 0, 1, 2, 12,
       17; row 2: 0, 1, 3, 11, 12, 15, 17), 3 in row 3 (columns 0, 4, 17), 1 in the west column (row 4), 1 in the
       east (row 5) and 4 more in the west (columns 0 and 1 of row 12, columns 0 and 2 of row 13)

The list was ``build/eco/llr_limit/drc_windows.txt``. Seeds 21 to 30 ran in the next session: ``make eco-drc-seeds
ECO_DRC_SEEDS="21 22 23 24 25 26 27 28 29 30" ECO_DRC_PARALLEL=5`` at commit ee9d36d (720 to 804 s of deck each, 27
minutes in all) passed in every run, with 0 violations in its 51 windows and 68,284 to 70,880 markers in 11 to 14 of
the rules that stock blocks break too, not judged. ``make eco-drc-seeds`` now makes seeds 1 to 30, and ``make
eco-drc-windows`` over the 30 draws and the default draw (run eco_drc_windows2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Windows judged, default draw and seeds 1 to 30
     - 230 of 252
   * - The cells that the ECO added
     - in the same 49 grid cells, 48 of them judged; row 2, column 11 (5 new cells) is now judged by 2 draws; row 2,
       column 12 (x 117.4 to 127.1 um, y 19.4 to 29.1 um, 8 new cells) is picked by no draw
   * - Windows that no draw picked
     - 22: 14 in the three rows along the south edge (row 0: columns 0, 2, 3, 5, 12, 17; row 1: 0, 2, 12, 17; row 2:
       0, 1, 12, 17), 3 in row 3 (columns 0, 4, 17), 1 in the east column (row 5) and 4 in the west (columns 0 and 1
       of row 12, columns 0 and 2 of row 13)

Seeds 21 to 30 added 7 windows: row 0 columns 1 and 14, row 1 column 1, row 2 columns 3, 11 and 15, and row 4
column 0. The 22 windows, the one with 8 new cells among them, have not been judged by the deck on the 1.1 layout.
The count finds 547 new instances where the record of 1.1 counted 545 new cells by other means. ``make
eco-drc-windows-fail`` (the 1.1 layout as its own reference, so no new cell) fails with 'FAIL 428486 instances in
build/eco/llr_limit/flow/15_eco_final.def, 0 new ones in ...'.

Release 1.0 (runs drc_seed1 to 30, drc_windows, drc_windows2)
-------------------------------------------------------------

``make drc-seeds DRC_PARALLEL=4`` (``signoff run signoff/pdnp.toml --only drc --seed N -j 3`` for N from 1 to 25, the
seeds of the 1.0 record, at commit a3d562f, four at a time; 557 to 707 s of deck each, 72 minutes in all, CI run ci19
beside the first 23 minutes) passed in every run, with 0 violations in its 51 windows and 67,141 to 70,935 markers in
the 11 to 15 rules that stock blocks break too, not judged. ``make drc-windows`` (run drc_windows, commit c64719e)
over these 25 draws and the default draw of run clean8's 1.0 sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Windows judged, default draw and seeds 1 to 18
     - 221 of 252
   * - Windows judged, default draw and seeds 1 to 25
     - 227 of 252 (the record of 1.0 gave 213 for the same seeds, counted by other means)
   * - Windows that no draw picked
     - 25: 16 in the three rows along the south edge (row 0: columns 0, 1, 2, 3, 5, 12, 14, 17; row 1: 0, 2, 12, 17;
       row 2: 0, 1, 12, 17), 4 in row 3 (columns 0, 1, 4, 17), 1 more in the east column (row 5) and 4 more in the
       west (columns 0 and 1 of row 12, columns 0 and 2 of row 13)

Seeds 26 to 30 ran in the next session: ``make drc-seeds DRC_SEEDS="26 27 28 29 30" DRC_PARALLEL=5`` at commit
ee9d36d (785 to 835 s of deck each, 14 minutes in all) passed in every run, with 0 violations in its 51 windows and
68,225 to 70,527 markers in 11 to 14 of the rules that stock blocks break too, not judged. ``make drc-seeds`` now
makes seeds 1 to 30, and ``make drc-windows`` over the 30 draws and the default draw (run drc_windows2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Windows judged, default draw and seeds 1 to 30
     - 229 of 252
   * - Windows that no draw picked
     - 23: 14 in the three rows along the south edge (row 0: columns 0, 2, 3, 5, 12, 17; row 1: 0, 2, 12, 17; row 2:
       0, 1, 12, 17), 4 in row 3 (columns 0, 1, 4, 17), 1 in the east column (row 5) and 4 in the west (columns 0
       and 1 of row 12, columns 0 and 2 of row 13)

Seeds 26 to 30 added 2 windows, columns 1 and 14 of row 0. The list is ``build/checks/drc_windows.txt``. The 23
windows have not been judged by the deck on the 1.0 layout. The count's bad input is that of the grade (``make sg-drc-windows-fail``, a window file cut short), since the script
is the same.

On all three layouts, and on the grade's, the windows that no draw picked lie along the die's edges and in the rows
of the memories along the south edge, and more draws add few of them: on 1.2, seeds 19 to 30 added 9 windows to the
221 of the first 19 draws, on 1.1 seeds 19 to 30 added 9 to its 221, and on 1.0 seeds 19 to 30 added 8.
