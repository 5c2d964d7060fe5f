Clock check on damaged layouts
==============================

``make check-clock`` fails on the specification's clock limits: the
insertion at the latest ``clk_core`` flop at SS with the 5% late derate
(350 ps), the skew at the port registers at SS, TT and FF (80 ps) with the
port registers' window about their mean (45 ps), and any figure that it
cannot read. It reports each portion of the tree against its allocation as
a line of its own, with the overrun in ps, and no portion fails it.

Each damaged layout below is a copy of release 1.0.1's final database
(``make signoff`` from a clean checkout of commit bf99dc1,
``runs/release_101.rst``), changed by a script in
``tests/cases/layout_faults/`` and timed with that run's extracted SPEF.
The new cells and nets have no parasitics in it, so the damage is read at
its cells' delays alone.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - input
     - damage
     - undamaged
     - damaged
   * - ``trunk_delay.tcl``
     - an HB4xp67 after the first trunk buffer
     - insertion 346.2 ps, pass
     - insertion 414.5 ps at SS, **fails**; skew 33.8 ps, passes
   * - ``port_register_early.tcl``
     - one port register (the chain end at ``scan_out[9]``) clocked from
       the trunk's end
     - skew 33.8, 26.1 and 22.4 ps at SS, TT and FF, pass
     - skew 197.0, 155.3 and 134.3 ps, **fails** at every corner, with the
       window; insertion 346.2 ps, passes
   * - ``port_register_delay.tcl``
     - an HB4xp67 ahead of the same register's clock pin
     - as above
     - insertion 370.1 ps and window 57.9 ps, **fail**; skew 79.7 ps,
       passes by 0.3 ps

The delay cell ahead of a port register moves that register to the latest
arrival of the whole tree, so the insertion fails before the skew does. The
early clock shows the skew failing alone.

Commands
--------

You damage a copy and run the check on it, for example::

   FAULT_IN=build/flow/results/asap7/tnr/base/6_final.odb \
   FAULT_OUT=build/checks/faults/trunk_delay.odb \
     openroad -exit tests/cases/layout_faults/trunk_delay.tcl
   make check-clock CHECK_CORNERS=ss CHECK_ODB=build/checks/faults/trunk_delay.odb \
     CHECKS_OUT=build/checks/faults/trunk_delay

Each damaged run exited with status 2 from make (1 from OpenROAD).

Report lines
------------

Trunk delay, SS::

   check_clock: FAIL clk_core insertion at 14633 flops, late with the derate: worst 414.5 ps (result/camera_store[6].camera_value_q[14]$_DFF_P_), mean 383.7 ps, min 346.7 ps (result/slot_store[7].chroma_value_q[21]$_DFF_P_), over the 350.0 ps target
   check_clock: clk_core trunk portion, largest 163.3 ps (port to clk_trunk_2), 48.3 ps over its 115.0 ps allocation (a report line; the limits are the insertion and the skew)
   check_clock: clk_core tree portion, largest 178.0 ps (front.u_crossbar/g_cache[0].g_entry[0].word[36]$_DFF_P_), 48.0 ps over its 130.0 ps allocation (a report line; the limits are the insertion and the skew)
   check_clock: pass clk_core skew at 689 port registers (644 from inputs, 38 more to outputs, 7 more chain ends) 33.8 ps, from 326.5 ps (apb_core.alive$_SDFF_PP0_) to 360.3 ps (front.u_input/accept_cam[3]$_DFFE_PP_), target 80.0 ps
   check_clock: FAILED with 1 failures

Port register clocked early, SS::

   check_clock: pass clk_core insertion at 14633 flops, late with the derate: worst 346.2 ps (result/camera_store[6].camera_value_q[14]$_DFF_P_), mean 315.4 ps, min 108.6 ps (front.u_crossbar/write5[1]$_SDFF_PP0_), target 350.0 ps
   check_clock: FAIL clk_core skew at 689 port registers (644 from inputs, 38 more to outputs, 7 more chain ends) 197.0 ps, from 100.8 ps (front.u_crossbar/write5[1]$_SDFF_PP0_) to 297.9 ps (front.u_input/accept_cam[3]$_DFFE_PP_), over the 80.0 ps target
   check_clock: FAIL clk_core window at the port registers: mean 285.5 ps, farthest 184.6 ps from it (front.u_crossbar/write5[1]$_SDFF_PP0_), over the 45.0 ps limit
   check_clock: FAILED with 2 failures

Port register behind a delay cell, SS::

   check_clock: FAIL clk_core insertion at 14633 flops, late with the derate: worst 370.1 ps (front.u_crossbar/write5[1]$_SDFF_PP0_), mean 315.4 ps, min 278.4 ps (result/slot_store[7].chroma_value_q[21]$_DFF_P_), over the 350.0 ps target
   check_clock: pass clk_core skew at 689 port registers (644 from inputs, 38 more to outputs, 7 more chain ends) 79.7 ps, from 264.0 ps (apb_core.alive$_SDFF_PP0_) to 343.8 ps (front.u_crossbar/write5[1]$_SDFF_PP0_), target 80.0 ps
   check_clock: FAIL clk_core window at the port registers: mean 285.8 ps, farthest 57.9 ps from it (front.u_crossbar/write5[1]$_SDFF_PP0_), over the 45.0 ps limit
   check_clock: FAILED with 2 failures

Not covered: a figure that the check cannot read is failed by the script's
own code paths (a missing arrival, portion or port register), which these
runs do not exercise.
