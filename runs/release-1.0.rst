Release 1.0
===========

Release 1.0 hands the chip team the views of route-7, the layout at the frozen outline of 2,760.92 by 1,376.32 um. The block is released as not signed off.

Views
-----

Run handoff-1 was ``make handoff`` in a clean clone of commit 45b63d5, on the build that run full-5 had made there. It rebuilt the final database and GDS and wrote every view into build/flow/final in 90 s:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, cells and SRAMs merged, pins on the pin and label datatypes
     - ``cpa_slice.gds``
   * - LEF abstract, met1 to met4, reserved met4 tracks open, signal pins cut free
     - ``cpa_slice.lef``
   * - Liberty models, nominal, one session a corner
     - ``cpa_slice_slow.lib``, ``cpa_slice_typical.lib``, ``cpa_slice_fast.lib``
   * - netlist and SPEF per corner
     - ``cpa_slice.v``, ``cpa_slice_slow.spef``, ``cpa_slice_typical.spef``, ``cpa_slice_fast.spef``
   * - SDC per mode
     - constraints/func.sdc, constraints/shift.sdc, and ``views.sdc`` under which the models were written
   * - pin order
     - flow/pin_order.txt
   * - rule compliance report
     - build/checks/compliance.rpt

In the same run the Liberty comparison found none of 548 port arcs optimistic at any corner, the four-copy trial passed 23 checks, its off-grid copy failed on that copy's grid check alone, and the compliance report passed all three rules:

.. code-block:: text

   548 port arcs compared, 0 optimistic in the model, 0 worst paths through an SRAM, 0 problems
   23 passed, 0 failed
   FAIL grid slice1 MY at 2886.040 62.560 um: x 2886.040 um is 0.920 um past the 3.680 um pitch, 751 of 751 reserved tracks off the chip's pattern
   reserved met4 tracks         67081 shapes       0  pass
   clock layers            1017 of 1017 nets       0  pass
   padding                       38420 cells       0  pass

Sign-off
--------

The clean ``make signoff`` of this release is run full-5, and the release run is ``signoff run signoff/cpa_slice.toml --release`` at commit 45b63d5 on the same layout (runs/signoff.rst):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1179 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL cpa_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

What stays open is listed in signoff/pending, with its figure and cause:

* mutants: 25 of 30 caught against the bar of 26. Four survivors change no output that any input reaches, and the fifth only delays ``host_rx_ready`` by one host cycle after overlapping resets, which the specification leaves open.
* equiv-layout: the project's equivalence run of the routed netlist left one compare point undecided in its 3,600 s budget. The sign-off command's own equivalence check passes on that netlist. After the release, run eq-3 proved the same routed netlist against the RTL in two steps, through the synthesized netlist, and the item left the pending list (runs/signoff.rst).
