DRC stand-in for the windows left on release 1.0
================================================

Sign-off's ``drc`` check and its seed draws judged 427 of the die's 484
windows on the release's GDS (``runs/drc_coverage_release.rst``). This
record covers the 57 windows that they left, with the project's own
stand-in: ``scripts/drc_clips.py`` cuts each window out of the GDS and runs
the platform's KLayout deck, unchanged, on the clip. It is not sign-off's
check, and the ``drc-coverage`` row stays open in ``signoff/pending``.

How to run it
-------------

From the project's root, with the release's GDS (SHA-256
``9be3327d...6e5910``, as the script prints)::

   $PYTHON_EXE scripts/drc_clips.py GDS --die 216.162 216.27 --windows 484 \
     --judged runs/drc_windows_release.txt \
     --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc \
     --out build/drc_clips -j 3 --write runs/drc_clips_release.txt

The windows are the die's 22 x 22 grid, as sign-off's. ``--judged`` names
the windows to leave out; the script judges every other one and exits 1 if
any window fails.

How a window is judged
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - what the script does
   * - clip
     - Cuts the window and a rim of 1 um round it into a GDS of its own.
       The die is 216.162 um wide and 216.27 um tall, and a rim at its
       edge reaches past it.
   * - deck
     - Runs ``klayout -b -r asap7.lydrc -rd in_gds=CLIP -rd
       report_file=REPORT`` on the clip. A deck that exits with an error,
       writes no report or runs past 90 minutes fails the window.
   * - place markers
     - Counts a top-level marker against the window if it overlaps the
       window. Markers in the rim belong to the neighbours, which are
       judged in their own clips by sign-off or by this script: the cut
       leaves markers there on cells and wells cut in two (hundreds to
       about 2,400 a clip at the die's edge). The deck reports a marker
       inside a cell once, in the cell's coordinates, and names one
       instance; the script places it at every instance of the cell,
       orientation variants included, and stops on a marker that lands
       outside its instance.
   * - rules
     - Passes the 17 rules that sign-off's 29 passing draws on this GDS list
       in ``drc/violations.txt`` and do not count, since stock blocks break
       them (``GATE.ACTIVE.S.4``, ``LIG.LISD.S.7``, ``LIG.S.4-5``,
       ``M1.S.2``, ``M1.S.4-5``, ``M1.S.6``, ``M4.S.3``, ``M4.S.4``,
       ``M4.S.5``, ``M5.S.5``, ``V0.S.1``, ``V1.S.4``, ``V2.M3.AUX.2``,
       ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V6.M7.AUX.2``,
       ``V7.M8.AUX.2``). Any other rule fails the window. The deck names
       one of its ``M1.S.2`` checks with a blank; the script takes the
       rule's name from its description.
   * - long rules
     - ``ACTIVE.LUP.1`` (an active area within 30 um of a tap) reaches past
       the 1 um rim. A window where it fires is judged again on that rule
       from a clip of its five layers with a rim of 31 um.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - pass
     - windows
     - result
   * - 1 um rim, every rule
     - 57
     - 54 clean. In (1, 0), (1, 1) and (19, 0), at the die's south-west
       and south edges, ``ACTIVE.LUP.1`` marked 2 areas each.
   * - 31 um rim, ``ACTIVE.LUP.1`` from its five layers
     - 3
     - all clean: the taps that the short rim had cut off lie in reach
   * - in all
     - 57
     - **all 57 clean**; no unparsed marker, no deck error

The run took 37 min on 3 threads beside the ECO's detailed routing: about
19 min for the first pass (9 to 130 s a clip) and 18 min for the second
(10 to 18 min a clip). ``runs/drc_clips_release.txt``, written by the
script, lists each window with its result, its stock markers, the other
markers left in its rim and its deck time.

Fault test
----------

With ``--fault`` the script draws an M3 bar 10 nm wide, against the rule's
18 nm, at the middle of the first window. On window (3, 5) alone::

   drc_clips: 483 of 484 windows judged already, 1 left
   drc_clips: 1 clips with a rim of 1 um written to .../clip_fault
   drc_clips: window 3 5, rim 1 um: FAIL M3.W.1 1, 179 stock markers, 1 other markers in the rim, 9 s
   drc_clips: FAIL 0 of 1 windows clean

The script exited 1. A first fault, two 18 nm M3 bars 200 nm long and 9 nm
apart, was not marked by the platform's deck. Its M3 spacing rules keep
only markers that touch no edge of a given length class, which is the
likely reason; this was not traced further. The stand-in is only as strong
as the platform's deck.

What this leaves open
---------------------

Sign-off judged 427 windows and this stand-in the other 57, so every
window of the release's GDS has been judged once, by sign-off's ``drc``
check or by the platform's deck in this stand-in. Only sign-off's SIGNOFF
PASS signs the block off, and its draws do not reach the windows over the
SRAM macros, so whole-die coverage by sign-off stays open as the tool row
``drc-coverage``.
