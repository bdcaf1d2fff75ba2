Rule compliance on the routed layout
====================================

The compliance report (``make compliance``) of the layout of run route-5:

.. code-block:: text

   rule                              checked  faults  verdict
   reserved met4 tracks         68598 shapes       0  pass
   clock layers            1073 of 1073 nets       0  pass
   padding                       38430 cells       0  pass

The layout of run route-6, with a buffer beside every SRAM address and mask pin, had two clock nets behind clock gates (u_host_if._00079_, u_engine._00279_) reaching the gate's output pin with 1.06 um of met1, past the report's 0.5 um pin-access allowance. That change was taken out again.
