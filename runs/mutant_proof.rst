Proof of the row step mutant
============================

Sign-off's ``mutants`` check passes with one survivor, mutant 94::

   survivor 94 (control): rtl/tnr_writeback.sv: regs.frame_start inverted as
   the condition of 'if (frame_start) begin', in the logic of writeback.row_step

The mutant loads the write-back's ``row_step`` (pitch - 1) at each edge of
the address clock except the one at ``frame_start``, in place of at that
edge alone. ``make mutant-proof`` proves that no run can tell it apart from
the RTL: wherever the address step takes the row step, the mutant's value
equals the RTL's.

How the proof is built
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - what it holds
   * - ``tb/formal/row_step_copy.py``
     - writes a proof copy of ``rtl/tnr_writeback.sv`` beside it. The copy
       keeps the RTL's logic and names, takes the address clock gate as the
       enable that it is (the ICG passes an edge exactly when its enable or
       test enable is high ahead of that edge), and adds the mutant's
       register, two lemmas and the check. It stops when the RTL no longer
       holds the row step's load, its two uses or the gate as written.
   * - ``tb/formal/row_step_env.sv``
     - resets at the first edge, holds ``scan_en`` low (the functional
       mode), and lets ``cfg_pitch`` change only in a cycle with
       ``frame_start`` or after a reset. In ``tnr_regs`` both
       ``cfg_pitch`` and ``frame_start`` load from ``start`` at one edge,
       and the reset clears them, so this is how the block drives the
       write-back. Every other input is free.
   * - ``tb/formal/row_step.sby``
     - three tasks, below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - task
     - what it shows
     - result (sby on this machine, RTL of release 1.0)
   * - ``prove``
     - k-induction of depth 20: the check ``a_row_step_taken`` and the
       lemmas ``a_reset_first``, ``a_frame_row_step`` (inside a frame the
       RTL's row step is the frame's pitch - 1) and ``a_half_mutant``
       (inside a frame, in a second half, so is the mutant's)
     - PASS, successful proof by k-induction, 1 s
   * - ``cover``
     - that the check is not vacuous: a run from reset that reaches a
       second half where the address step takes the row step
     - PASS, reached at step 30
   * - ``free_pitch``
     - the check without the held pitch and without the lemmas, which must
       fail (``expect fail``)
     - FAIL as expected, ``a_row_step_taken`` at step 30

The check was seen to fail on bad inputs:

- With ``expect fail`` taken out of the ``free_pitch`` task, sby exits with
  2 (``DONE (FAIL, rc=2)``), so ``make mutant-proof`` fails.
- Given another module (``rtl/tnr_fill.sv``), ``row_step_copy.py`` stops:
  ``FAIL the module header appears 0 times in the RTL, not once``.

What it leaves out
------------------

- The proof covers the functional mode. With ``scan_en`` high the clock
  gate is open at every edge; the scan modes shift the chains and do not
  run the write-back's function.
- The relation between ``cfg_pitch`` and ``frame_start`` is taken from the
  registers block's RTL as described above; it is an assumption of the
  proof, not proved on the whole block.
- The clock gate is modelled as an enable, not as the ICG cell's latch.

``make mutant-proof`` runs in CI, in a few seconds.
