Chroma word cache refill fault
==============================

This record shows the bench's ``window_cache_refill`` case failing on an RTL
whose chroma word cache keeps a word across its window slot's refill, while
the twelve runs of the bench at commit 1d49531 pass on it.

Fault
-----

In ``rtl/tnr_tap_cache.sv`` the tag update clears an entry when the fill
starts to load a new row into the entry's slot. The fault drops that clear,
at line 215 of commit 1d49531:

.. code-block:: text

   old:           tag_valid[b][e] <= 1'b0;
   new:           ;

You make the faulty copy and build its bench in a worktree of its own::

   git worktree add --detach /var/cache/guaviare-tnr/mut 1d49531
   cd /var/cache/guaviare-tnr/mut
   sed -i '215s/tag_valid\[b\]\[e\] <= 1.b0;/;/' rtl/tnr_tap_cache.sv
   make sim

Why the other runs pass
-----------------------

The fault shows only when a bank's entry outlives its slot's refill, and a
quad then reads the same word column of the row 32 rows on. The last quad
row that may read row r is r + 10 and the first that may read row r + 32 is
r + 22, so the entry must last at least 12 quad rows without a read of its
bank replacing it. ``model/stale_hits.py`` (``make cache-stale-hits``)
replays each generated case's first frame through a cache that keeps the
last two words read from each chroma bank and is emptied only at stripe
starts, and counts the reads that such a cache would answer with an older
row's word. It finds none in any case but ``window_cache_refill``, where it
finds beat 767. The bench's two self-built frames (``window_tall`` and
``chroma_stall``) are not replayed; the faulty RTL passes them.

The case
--------

``window_cache_refill`` (``model/gen_cases.py``, ``make cases``) is a
64 x 72 frame, one stripe of 36 window rows, with zero fractions, so every
quad's chroma taps read one word. Every quad reads an even chroma row near
its own, except two probes in pair 31, word column 11 of the odd chroma
bank:

===== ======== ============ ========== ===========
beat  quad row quad column  chroma row window slot
===== ======== ============ ========== ===========
63    1        31           1          1
767   23       31           33         1
===== ======== ============ ========== ===========

The generator checks that both probes read the same odd-bank word, that no
beat between them reads the odd bank, and that row 1's word in row 33's
place changes beat 767. Each of these checks was seen to fail on a damaged
copy of the generator: with the second probe on chroma row 31 it stops with
"the probes read bank words (1, 11) and (1, 251)", and with quad row 5 on
chroma row 5 it stops with "beat 160 reads the odd chroma bank between the
probes".

Results
-------

Bench built on each RTL and run as ``+test=window
+case=window_cache_refill``, and ``make sim`` in the faulty RTL's worktree,
first with the bench and cases of commit 1d49531 and then with those of
commit 281ce49, which add the case to the ``window`` run; the RTL of
commit 281ce49 is that of 1d49531:

============================ ============= ========================================
run                          RTL           result
============================ ============= ========================================
``window_cache_refill``      1d49531       PASS, 1152 beats, 2006 cycles
``window_cache_refill``      with fault    FAIL, 2 mismatches
twelve runs, cases 1d49531   with fault    all PASS
twelve runs, bench 281ce49   1d49531       all PASS, ``window`` 13 of 13 cases
twelve runs, bench 281ce49   with fault    ``window`` FAIL (12 of 13 cases pass),
                                           the other eleven PASS
============================ ============= ========================================

The faulty RTL's two mismatches, both from the probe beat, are at the pixel-out
port and at the write port:

.. code-block:: text

   MISMATCH pixel beat 767 (stripe 0 quad row 23 column 31): expected 6bdd7915082f35d73d got 6c7d8415082f35d73d (case window_cache_refill)
   MISMATCH write buffer word at 0x1000030cf0: expected 0c6bdd790b92b3c909548bd9056c19be got 006c7d840b92b3c909548bd9056c19be (case window_cache_refill)
   BENCH FAIL 1 of 1 window cases failed: window_cache_refill (test window, case window_cache_refill, core cycle 12880)

The chroma values of beat 767 and its history word differ, and its luma does
not. The bench's ``window`` run now runs the case among its window cases.
