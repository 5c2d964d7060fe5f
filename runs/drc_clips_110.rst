DRC stand-in for the windows left on release 1.1
================================================

Sign-off's ``drc`` check judges 97 of the die's 484 windows a run
(``runs/drc_windows_110.txt``, listed by ``scripts/drc_windows.py`` from
the working sign-off run on this layout). This record covers the other 387
windows of release 1.1's GDS (SHA-256 ``645d2c9d...f1c228``, the stream of
the release run, ``runs/release_110.rst``) with the project's stand-in,
``scripts/drc_clips.py``, which runs the platform's KLayout deck on a clip
of each window. How the script judges a window is in
``runs/drc_clips_release.rst``. It is not sign-off's check, and the
``drc-coverage`` row stays open in ``signoff/pending``.

The run::

   $PYTHON_EXE scripts/drc_clips.py GDS --die 216.162 216.27 --windows 484 \
     --judged runs/drc_windows_110.txt \
     --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc --out build/drc_clips -j 3

Result
------

The first pass (every rule, 1 um rim) ran on all 387 windows, 4 to 69 s a
clip on 3 threads. The second pass (``ACTIVE.LUP.1`` again from a 31 um
rim) was stopped before any clip ended: it had 115 windows to judge, at 10
to 18 min a clip on release 1.0's GDS, which this run had no time for.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - result of the first pass
     - windows
     - state
   * - clean
     - 254
     - judged clean by the deck
   * - only ``ACTIVE.LUP.1`` (an active area more than 30 um from a tap),
       2 marks each
     - 115
     - not judged: the 1 um rim cuts off the taps in reach, and the
       second pass did not run. Sign-off's ``placement`` check finds every
       cell within 12.42 um of a tap.
   * - unparsed markers (1 to 9 a window)
     - 18
     - not judged: ``V1.S.3`` markers reported in a power grid via cell
       (``VIA_via1_2_39528_18_1_1098_36_36``) that land outside the cell's
       instances; all lie in grid rows 7 and 14, for instance at y = 79.6
       um in window (7, 7), on the outer edge of the clip's rim. A via
       array cut by the rim is the likely cause; it was not traced further.

The first run of the script named 43 windows' stock ``LIG.LISD.S.7``
markers as an unknown rule, because the deck writes that rule's name twice,
joined to its description. The script now reads the name, and those
windows were judged again (commit 298140b). The width fault still fails a
window: ``FAIL M3.W.1 1`` on window (0, 15), exit 1.

What this leaves open
---------------------

Sign-off judged 97 windows and the stand-in 254 more, so 133 windows of
release 1.1's GDS have been judged by neither: 115 on the tap rule alone
and 18 with unparsed markers. Only sign-off's SIGNOFF PASS signs the block
off, and whole-die coverage by sign-off stays open as the tool row
``drc-coverage``.
