DRC draws on release 1.0
========================

Sign-off's ``drc`` check runs the flow's KLayout deck on 97 of the die's 484
windows of about 10 um, drawn at random, and ``--seed`` draws others. The
draws below ran on the release run's GDS (``runs/release_run.rst``, SHA-256
``9be3327d...6e5910``) as::

   signoff run signoff/tnr.toml --only drc --seed SEED -j THREADS --out FOLDER

``scripts/drc_windows.py`` placed each run's window clips on the die's
22 x 22 grid, counted their union and wrote it to
``runs/drc_windows_release.txt``::

   $PYTHON_EXE scripts/drc_windows.py 216.162 484 --write runs/drc_windows_release.txt FOLDER...

A later count adds new draws to that list without the run folders, by
naming the list among them.

.. list-table::
   :header-rows: 1
   :widths: 26 14 24 36

   * - draw
     - result
     - wall time
     - windows on the grid
   * - the whole release run (default seed)
     - pass, 0
     - part of the whole run, ``-j 12``
     - 97
   * - the ``--release`` run (default seed)
     - pass, 0
     - part of that run, ``-j 8``
     - 97
   * - seed 11
     - pass, 0
     - 2,819 s, ``-j 4``
     - 91
   * - seed 12
     - pass, 0
     - 2,394 s, ``-j 4``
     - 97
   * - seed 13
     - pass, 0
     - 1,781 s, ``-j 4``
     - 95
   * - seed 14
     - pass, 0
     - 2,423 s, ``-j 4``
     - 93
   * - seed 15
     - pass, 0
     - 1,729 s, ``-j 4``
     - 95
   * - seed 18
     - pass, 0
     - 1,586 s, ``-j 4``
     - 94
   * - seed 19
     - pass, 0
     - 2,109 s, ``-j 3``
     - 95

The whole run and seven seed draws judged **329 of the 484 windows (68.0%)** on the release's GDS, every one clean of the rules that sign-off judges. 155 windows have not been judged on this layout, and release 1.0 lists them as open.

The whole run and the ``--release`` run, both on the default seed, drew
the same 97 windows. Where two clips of one draw
fall in one grid window, the count takes them once, so the union may
undercount. The draws ran beside other work, on 3 or 4 threads, which is
why they took 26 to 47 minutes each against about 25 minutes on 6 idle
cores.

The fifth pass's eight draws (``runs/drc_coverage_fifth.rst``) judged 317
windows on a layout that the release reproduces in every recorded figure,
all clean. Their window lists were not kept, so they are not counted here.
