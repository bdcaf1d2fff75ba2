Release 1.3
===========

Release 1.3 gives every sequence of the two resets an outcome at the host link, judges 1,000 drawn and 48 directed sequences in the bench, and fixes the handshake fault that one of them shows (review row S1) as an ECO on route-10. The base, release 1.2's RTL, scripts and layout, is unchanged and rebuilt byte for byte. The clean ``make signoff`` (run full-20) passed every project check of the base and of the ECO, and the ECO's release run (rel-1.3) ended ``SIGNOFF PASS``, both at commit 67261e4, so release 1.3 is **signed off**.

Runs before the fix
-------------------

The review's case S1 was traced by hand before any run. Release 1.2's bench fails every pattern outside its premise as such, so it cannot judge S1. The runs below were therefore made with release 1.3's model and bench (the edge-level link model and the sequence checks), first on release 1.2's RTL and then on the RTL with the fix, before the fix entered the project. Their scenarios are in ``tests/cases/release-1.3/``. Run rf-1 used release 1.2's ``rtl/``, and ``make eco-bench-bad`` repeats the S1 case from five random starts on the copy's RTL with the fix undone (target ``s1-case``, run rf-2).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Case
     - RTL
     - Starts
     - Result
   * - S1: core reset 507 to 1,017 ns, host reset 1,089.5 to 1,097 ns, read of ``ID`` at 1,098 ns
     - release 1.2
     - plain and random 1 to 5
     - BENCH FAIL in all six: ``host_rx_ready returned at 1143.000 ns, the model's edge is 1243.000 ns (5 host edges early)``, the read answered ``a5801000``, ``00000005``, and ``reset status for the request to 000, whose header was taken after host_rx_ready fell for the last core reset``
   * - S1
     - fixed
     - the same
     - BENCH PASS in all six, return at 1,243 ns (host edge 62), the read answered with ``ID``
   * - W4: a two-word write, a twelve-word write still arriving, a host reset 7.5 ns before the first write's last frame start
     - either
     - plain and random 1 to 5
     - BENCH PASS with release 1.3's model. Release 1.2's model and bench fail on both RTLs: ``response word 5 is 00000000, expected 10101010`` (the old model carries out the second write's first word)
   * - ``core_reset``, ``host_reset``, ``reset_overlap`` with the drawn sequences
     - release 1.2
     - plain, 1
     - BENCH FAIL, for example ``host_rx_ready returned at 87323.000 ns, the model's edge is 87283.000 ns (2 host edges late)``, and in ``reset_overlap`` a return 41.2 ns after its deadline
   * - the same
     - fixed
     - plain and random 1 to 5
     - BENCH PASS in all 18
   * - a second core reset in the flush of a core reset (``flush.scn``)
     - fixed
     - plain
     - BENCH FAIL against the first deadline rule: the return came on the model's edge, 14.75 ns after the terms of the second reset's own row

The last row led to the flush term. The model sweep seq-1 stepped 63,936 two-reset sequences at 80 and 50 MHz and found a core reset in a flush returning up to 23.75 ns after its own row's terms, and a host reset in a flush never. A core reset asserted after a release of its sequence now also takes assertion + 5 T + 15 H (*Interface of cpa_slice*, section Resets), and ``flush.scn`` passes with 25.25 ns of slack. Other handshakes were tried first in a shorter sweep of the model (run hs-1, 3,304 sequences each): a host side that also waits in ``clear`` until it sees the core side alive returned up to 73 ns after the rows, a waiting side that stays in ``wait`` on its own reset instead of going back to ``clear`` up to 111 ns, and a waiting side that also follows the other back to ``clear``, with or without a flag that holds the retracting side in ``clear`` until it sees the other there, up to 20.75 ns as before. The fix stayed as planned, and the extra round it allows stands as weakness W10.

The fix
-------

A side of the handshake in ``wait`` goes back to ``clear`` on its own reset, or when it sees the other side in ``stop`` (``eco/rtl-host-link-wait.patch``). Synthesis of the patched copy and two runs of the equivalence checker with registers paired show that exactly the four state registers of ``u_host_if.u_host_state`` and ``u_host_if.u_core_state`` changed their next state: the netlists differ at those four data pins out of 49,002 compare points, and are equivalent once those pins are cut. The ECO stage copied their cones (37 cells, 5 of them found in the layout already), kept the four scan flops and moved only their data pins, swept 10 gates, placed the new cells with every other cell locked, repaired slew and hold on the new nets alone, and routed the changed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-10
     - Route-10 with the ECO
   * - cells added, removed, resized, moved (frozen check)
     -
     - 35, 10, 0, 0
   * - nets rerouted (frozen check)
     -
     - 155
   * - setup, ``func``, slow corner
     - +0.763 ns
     - +0.763 ns
   * - hold, fast corner
     - +0.061 ns
     - +0.062 ns
   * - latest ``clk`` register (project clock report)
     - 3.001 ns
     - 3.003 ns
   * - ``clk`` latency (sign-off)
     - 2.876 ns
     - 2.877 ns
   * - power of the workload
     - 91.233 mW
     - 91.236 mW
   * - DRC, LVS, antennas
     - 0, pass, 0
     - 0, pass, 0
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lockstep with release 1.0.2 on release 1.2's twelve runs
     - equal
     - equal
   * - LEF abstract against release 1.0.2
     - equal
     - equal

Route-10's figures are from run full-19, the ECO's from the release run rel-1.3 and, for the latest register, from the ECO's clock report in run full-20. On the four changed registers, hold at the fast corner went from 0.107, 0.216, 0.305 and 0.362 ns to 0.179, 0.160, 0.426 and 0.368 ns. A first ECO stage that took each new cell's inputs from the port nets and left the new nets unrepaired missed hold by 0.117 ns on the new paths and cut the ``shift`` mode's setup from 1.188 to 0.238 ns, so the stage now takes each input from the nearest net of its signal's buffer tree and repairs the new nets with the base held.

The mutants count ``count_borrow``'s cases inside ``packets``, which catches survivors 15 and 25 of release 1.2. The three that still survive are those of weakness W2: the port-1 clock of the loop state memory inverted, the frame flywheel flag stuck at 0, and the engine's fit-issue term stuck at 1 (run eco-ci-1).

Runs
----

- hs-1: the handshake variants above in the reference model, sweep of 3,304 two-reset sequences each, not in the project.
- inrule-1: the reset delays of route-10 at the slow corner, from the port to every reset synchronizer, for the input rules (*Integration notes*, section Resets).
- rf-1: the table above, on release 1.2's RTL and the fixed RTL, before the fix landed.
- seq-1: the model sweep of two-reset sequences (``python3 tests/cases/reset_flush_sweep.py`` in the patched copy).
- seq-2: the twelve bench runs on the fixed RTL, the three reset runs also from random starts 1 to 5, 27 of 27 passing, 1,296 returns judged in each start, 0 draws refused.
- seq-3: a probe of the core side's stop edge F on the RTL, 40 accesses at two host reset timings, 80 stop edges equal to the model's. The probe is not a standing check (weakness W12).
- eco-ci-1: ``make eco-ci-signoff`` on the patched copy: bench 16 of 16 in 48 s of runs, mutants 28 of 30 and control 19 of 20, coverage passing, ``SIGNOFF PARTIAL`` as ``--only`` gives.
- full-19: ``make -j8 signoff`` in the working build at the content of commit c960de9 (release 1.2 on this machine): route-10 rebuilt byte for byte, ``SIGNOFF PASS cpa_slice: 30 passed``, every project check passed.
- full-20 and rel-1.3: below.

Run full-20 was ``make -j8 signoff`` as one command from a clean clone of commit 67261e4 beside the locked limits, with an empty build folder, in 93 minutes. It rebuilt route-10 byte for byte (DEF md5 f3b12623) and signed it off, then built the ECO (DEF md5 e9b414f6, the same as in the working build), ran the copy's model self-test, bad cases and lockstep, the project checks on the ECO layout and the ECO's sign-off, and exited 0:

.. code-block:: text

   lockstep: 12 passed, 0 failed, 31.1 s
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS total 91.233 mW matches the report's power_mw within 0.01 mW
   lockstep: 12 passed, 0 failed, 28.7 s
   TARGET clk_latest_register 3.003 3.200 met
   548 port arcs compared, 0 optimistic in the model, 0 worst paths through an SRAM, 0 problems   (each corner)
   PASS /work/cpa-rel13/build/eco/final/cpa_slice.lef equals tests/cases/lef_abstract_1.0.2.txt (2031 lines)
   ECO project checks passed
   SIGNOFF PASS cpa_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   ECO sign-off command exit 0; ECO project checks passed
   sign-off command exit 0; project checks passed

Run rel-1.3 was ``signoff run signoff/cpa_slice_eco.toml --release -j 7`` at commit 67261e4 in the working build, in 41 minutes, and ended ``SIGNOFF PASS cpa_slice_eco: 31 passed``, with the record 17 of 17 and the goals 12 of 12.

What stays open
---------------

The flush term's bound of one extra handshake round was swept at 80 and 50 MHz only (W10). A core reset within two host edges before a return lets ``host_rx_ready`` rise once more (W11). F rests on the probe seq-3 and on the returns it sets (W12). The clock targets of release 1.2 that were missed (spread, routed against estimated arrival, 0.16 mW of clock power) are unchanged, since the ECO leaves the tree as it is.
