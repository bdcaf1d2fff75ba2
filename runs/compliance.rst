Rule compliance on the routed layout
====================================

The compliance report (``make compliance``) of the layout of run route-6:

.. code-block:: text

   design build/flow/final/cpa_slice.def
   die 2691.00 x 1376.32 um, 6 macros, 79739 routed nets

   rule                              checked  faults  verdict
   reserved met4 tracks         64111 shapes       0  pass
   clock layers            1073 of 1073 nets       2  FAIL
   padding                       38430 cells       0  pass

   clock layers, first 2 of 2
     u_host_if._00079_: met1 wire (1704.460 1081.300) (1705.520 1081.440)
     u_engine._00279_: met1 wire (213.140 871.520) (214.200 871.660)

Both nets leave a clock gate, and the router reached the gate's output pin with 1.06 um of met1, where the report allows 0.5 um of pin access. The layout of route-5, with the same clock tree and without the SRAM pin buffers, had no such net (3 passed, 0 failed). The two nets stay listed in signoff/pending.
