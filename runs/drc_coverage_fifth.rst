DRC draws on the fifth pass
===========================

Sign-off's ``drc`` check runs the flow's KLayout deck on 97 of the die's 484
windows of about 10 um, drawn at random; ``--seed`` draws others. Each draw
below ran on the fifth pass's GDS (``runs/full_fifth.rst``) as::

   signoff run signoff/tnr.toml --only drc --seed SEED -j 6 --out FOLDER

and ``scripts/drc_windows.py`` placed each run's window clips on the die's
22 x 22 grid and counted their union::

   $PYTHON_EXE scripts/drc_windows.py 216.162 484 FOLDER...

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - draw
     - result
     - wall time
     - windows on the grid
   * - default (the whole sign-off run)
     - pass, 0
     - part of the whole run
     - 97
   * - seed 6
     - pass, 0
     - 1,560 s, ``-j 6``
     - 97
   * - seed 7
     - pass, 0
     - 1,421 s, ``-j 6``
     - 94
   * - seed 8
     - pass, 0
     - 1,493 s, ``-j 6``
     - 94
   * - seed 9
     - pass, 0
     - 1,569 s, ``-j 6``
     - 95
   * - seed 10
     - pass, 0
     - 1,600 s, ``-j 5``
     - 91
   * - seed 16
     - pass, 0
     - 2,141 s, ``-j 4``
     - 95
   * - seed 17
     - pass, 0
     - 2,226 s, ``-j 4``
     - 97

Eight draws judged **317 of the 484 windows (65.5%)**, every one clean
of the rules that sign-off judges. Where two clips of one draw fall in one
grid window, the count takes them once, so the union may undercount. 167
windows have not been judged on this layout. A draw costs about 25 minutes
on 6 cores, and each new draw adds fewer windows, so judging the whole die
by draws takes about twenty more; this is open.

First draws of seeds 10 and 18 were stopped part-way, to keep memory for
a detailed routing run beside them, and are not counted; seed 10 was then
drawn again in full.

This count placed each clip by the centre of its layers, which puts clips
by the die's edges and the macros on a neighbouring window. The release's
draws, counted again by their vias (``runs/drc_coverage_release.rst``),
showed the method both missing windows and listing a few that no draw had
judged, so 317 is a figure of that method alone.
