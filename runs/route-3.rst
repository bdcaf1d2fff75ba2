Port buffers
============

The sign-off electrical check of the first clean layout failed on the ports:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 255 s
           fail port_buffers: 35 ports meet logic with no buffer or pad between: cnv_adc_valid, cnv_carrier_data[0], cnv_carrier_data[10], cnv_carrier_data[11], cnv_carrier_data[12] and 30 more

The flow leaves ports unbuffered at placement, so the converter registers sit on their pins. The DAC registers' outputs also feed the next scan flop and some logic on the port's own net, and ``cnv_adc_valid`` went straight into a register. Hold repair had put delay cells on most other inputs, which the check accepts as buffers.

After the tree, every signal port whose net carries anything but a single buffer now gets a ``buf_4`` at its pin, before the timing repair. The buffers are kept from later repairs. Of the 145 ports buffered, the converter ports have the least time inside the block (4.0 ns). Sign-off's slack check still passes on every port path, and the worst path of the design afterwards lies inside the CORDIC, not at a port.

.. list-table::
   :header-rows: 1

   * - Layout
     - Ports failing
     - Setup WNS, func, slow (ns)
     - Hold WNS, fast (ns)
     - Cell area (um2)
   * - without port buffers
     - 35
     - 0.867
     - 0.060
     - 950,595
   * - 145 port buffers
     - 0
     - 0.563
     - 0.074
     - 953,398

Slack and area are sign-off's figures, on parasitics that it extracts itself. The flow's own report of the second layout reads 0.383 ns of setup slack and 0.076 ns of hold. The clock report still passes with the new layout, at a mean insertion delay of 3.01 ns for ``clk``.
