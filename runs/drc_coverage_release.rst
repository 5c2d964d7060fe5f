DRC draws on release 1.0
========================

Sign-off's ``drc`` check runs the flow's KLayout deck on 97 of the die's 484
windows of about 10 um, and ``--seed`` draws others. The draws below ran on
the release run's GDS (``runs/release_run.rst``, SHA-256
``9be3327d...6e5910``) as::

   signoff run signoff/tnr.toml --only drc --seed SEED -j THREADS --out FOLDER

``scripts/drc_windows.py`` places each run's window clips on the die's
22 x 22 grid, counts their union, draws the grid and writes the union to
``runs/drc_windows_release.txt``::

   $PYTHON_EXE scripts/drc_windows.py 216.162 484 --write runs/drc_windows_release.txt FOLDER...

A later count adds new draws to that list without the run folders, by
naming the list among them.

How a clip is placed
--------------------

A clip holds its window's shapes and the cells that cross the window's
edges. Its vias (V1 to V6) reach about 0.6 um past the window on each side,
while metal and device layers may reach a neighbouring window or more. The
script takes the grid window that the clip's vias overlap most, and stops if
a clip has no via or if its vias span more than a window and 2 um. Every
draw below put its 97 clips on 97 different windows.

Release 1.0's first count (329 windows after the whole run and seven seed
draws) took the centre of every layer under 30 um instead. Rails and cells
reaching past the window pulled clips by the die's edges and the macros onto
a neighbour. For the same eight draws the vias give 359 windows: 19 in the
die's west column, where the first count had 5, and 33 windows that it
missed. Three windows of its list, (1, 17), (13, 1) and (21, 20), had not
been judged by those draws; later draws below judged all three. The fifth
pass's count (``runs/drc_coverage_fifth.rst``) used the centres too, and its
folders are gone, so it cannot be counted again.

Draws
-----

.. list-table::
   :header-rows: 1
   :widths: 34 12 26 28

   * - draw
     - result
     - wall time
     - windows not judged before
   * - the whole release run (default seed)
     - pass, 0
     - part of the whole run, ``-j 12``
     - 97
   * - seed 11
     - pass, 0
     - 2,819 s, ``-j 4``
     - 71
   * - seed 12
     - pass, 0
     - 2,394 s, ``-j 4``
     - 53
   * - seed 13
     - pass, 0
     - 1,781 s, ``-j 4``
     - 43
   * - seed 14
     - pass, 0
     - 2,423 s, ``-j 4``
     - 33
   * - seed 15
     - pass, 0
     - 1,729 s, ``-j 4``
     - 22
   * - seed 18
     - pass, 0
     - 1,586 s, ``-j 4``
     - 26
   * - seed 19
     - pass, 0
     - 2,109 s, ``-j 3``
     - 14
   * - seed 20
     - pass, 0
     - 1,949 s, ``-j 5``
     - 5
   * - seed 21
     - pass, 0
     - 1,925 s, ``-j 5``
     - 6
   * - seed 22
     - pass, 0
     - 1,987 s, ``-j 5``
     - 9
   * - seed 23
     - pass, 0
     - 1,853 s, ``-j 5``
     - 7
   * - seed 24
     - pass, 0
     - 1,827 s, ``-j 5``
     - 8
   * - seed 25
     - pass, 0
     - 1,867 s, ``-j 5``
     - 4
   * - seed 26
     - pass, 0
     - 1,819 s, ``-j 5``
     - 6
   * - seed 27
     - pass, 0
     - 1,878 s, ``-j 5``
     - 4
   * - seed 28
     - pass, 0
     - 1,783 s, ``-j 5``
     - 4
   * - seed 29
     - pass, 0
     - 2,029 s, ``-j 5``
     - 3
   * - seed 30
     - pass, 0
     - 2,010 s, ``-j 5``
     - 1
   * - seed 31
     - pass, 0
     - 1,947 s, ``-j 5``
     - 0
   * - seed 32
     - pass, 0
     - 1,862 s, ``-j 5``
     - 3
   * - seed 33
     - pass, 0
     - 1,936 s, ``-j 5``
     - 1
   * - seed 34
     - pass, 0
     - 1,898 s, ``-j 5``
     - 2
   * - seed 35
     - pass, 0
     - 1,574 s, ``-j 5``
     - 2
   * - seed 36
     - pass, 0
     - 1,594 s, ``-j 5``
     - 3
   * - seed 37
     - pass, 0
     - 1,617 s, ``-j 5``
     - 0
   * - seed 38
     - pass, 0
     - 1,664 s, ``-j 5``
     - 0
   * - seed 39
     - pass, 0
     - 1,578 s, ``-j 5``
     - 0
   * - seed 40
     - pass, 0
     - 1,611 s, ``-j 5``
     - 0

The ``--release`` run (default seed, ``-j 8``) drew the same 97 windows as
the whole run and passed. Seeds 11 to 19 ran beside other work on 3 or 4
threads, seeds 20 to 40 three at a time on 5 threads each.

Result
------

**427 of the 484 windows (88.2%) were judged on the release's GDS, every
one clean** of the rules that sign-off judges. The grid, north up, with
``#`` for a judged window::

   21 ############.##.######
   20 ######################
   19 ######################
   18 ######################
   17 ###.##################
   16 ###.##################
   15 ###.##################
   14 ###.###############.##
   13 ###.##############..##
   12 ######################
   11 ###.###############.##
   10 ###.###############.##
    9 ###.##################
    8 ###################.##
    7 ##..#####.#########.##
    6 ###.#####.##.######.##
    5 ###.#####.#########.##
    4 ###.#####.##.######..#
    3 ###.#####.#.#######...
    2 ###.#####.##.######...
    1 ..##########.######...
    0 #..######.##.#####...#
      0123456789012345678901

.. list-table:: The 57 windows not judged
   :header-rows: 1
   :widths: 40 12 48

   * - where
     - windows
     - which (column, row)
   * - wholly over an SRAM macro
     - 37
     - the luma columns 3 and 19, the chroma columns 9 and 12
   * - partly over a macro
     - 12
     - (2, 0), (2, 7), (3, 17), (11, 3), (18, 0), (18, 13), (19, 0),
       (20, 0) to (20, 4)
   * - beside no macro, at the die's edge
     - 8
     - (0, 1), (1, 0), (1, 1), (12, 21), (15, 21), (21, 1) to (21, 3)

The draws do not reach these windows. A draw of 97 windows from 484 at
random would leave fewer than one window undrawn after 29 draws; the last
ten draws added 0, 3, 1, 2, 2, 3, 0, 0, 0 and 0 windows. Of the die's 48
windows that lie wholly over a macro, 11 were drawn in 29 draws, about once
in 110 draws a window against once in 5 for the rest, so the draws favour
windows with standard cells. Drawing on until every window has been judged
would take hundreds of runs of half an hour.

Stand-ins for the windows left
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - the router's own check of the whole die, at the end of detailed
       routing (release run)
     - 0 violations on every routing layer. It holds the wires, vias and
       pins to the technology LEF's rules, not to the KLayout deck.
   * - the platform's KLayout deck on a clip of each of the 57 windows
       (``scripts/drc_clips.py``)
     - all 57 clean (``runs/drc_clips_release.rst``)
   * - the platform's KLayout deck over the whole GDS, one run::

          klayout -b -rd in_gds=6_final.gds -rd report_file=6_drc.lyrdb \
            -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc
     - not completed: stopped after 2 h 19 min, still at line 186 of the
       deck's 561 (a gate rule, one step of over 78 min), on one thread and
       grown to 17.5 GB. It gave no result, and it took the memory that
       the ECO's routing needed (``runs/eco_release.rst``).

Whole-die DRC coverage stays open in ``signoff/pending`` (row
``drc-coverage``) with the figure above.
