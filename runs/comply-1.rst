Reserved tracks over the whole track (run comply-1)
===================================================

The compliance report left out of every reserved met4 track the 1.0 um strips in front of SRAM edges with met4 pins, where the flow's blockages stop, so its pass counted against the flow's rule and not against the statement of work's, which reserves each track everywhere outside the macros. The report now takes each track over the die outside the six SRAMs and counts the shapes in the strips apart. A rule whose every fault lies in a strip is a miss, not a pass, and any shape elsewhere fails it. Run comply-1 read route-13 (DEF md5 d15ebbe4) with ``make compliance compliance-bad`` at commit bfdf4fe.

.. code-block:: text

   rule                              checked  faults  verdict
   reserved met4 tracks         78696 shapes     121  MISS
   121 shapes on reserved tracks, 121 in the 1.00 um strips at SRAM met4 pin edges, 0 elsewhere
   2 passed, 0 failed, 1 missed

.. list-table::
   :header-rows: 1

   * - Route-13
     - Report before
     - Report of comply-1
   * - reserved track lengths checked
     - die less the SRAMs and the strips at their met4 pin edges
     - die less the SRAMs
   * - shapes on reserved tracks
     - 0, pass
     - 121, all in the strips, listed miss
   * - shapes outside the strips
     - 0
     - 0

The 121 shapes are 42 via3 landings and 79 met4 wires, 23 of which jog across a track, of 61 nets to 59 SRAM pins on eight macro edges. Each lies within 0.625 um of its SRAM edge, as measured on the report's full list (``COMPLIANCE_SHOWN=200``). Their cause is the SRAM met4 pins that lie under reserved tracks, which can only be reached on met4 at the macro edge. The macro placement, frozen with the outline, already puts as few pins as it can under the tracks, so no change of flow was found that meets the rule without moving the SRAMs or changing the abstract. The miss is listed with its figure in ``tests/cases/listed_misses.tsv``.

The bad case now adds a met4 wire on a reserved track in the strip above the state memory, beside the wire and via in the channel. The report counts it apart (``u_engine.u_state.u_macro north 1 1 0``), and the rule still fails:

.. code-block:: text

   reserved met4 tracks         28474 shapes       3  FAIL
   FAIL reserved met4 tracks failed with 3 shapes on reserved tracks of 28474 checked, 1 in the strips at SRAM pin edges and 2 elsewhere

On the placed design that CI reads, no shape lies on a reserved track, the rule passes and the listed miss is not required. Only on the routed layout must the check give the listed miss. The four-copy trial's track check, which reads the abstract, was not changed and still leaves the strips out.
