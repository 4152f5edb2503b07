Partition ports without buffers
===============================

The first routed ``meb_part`` went through sign-off's timing and layout groups (``--only timing,layout``). Everything passed but one item of ``electrical``:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 99 s
           fail port_buffers: 68 ports meet logic with no buffer or pad between: adc_data[10], adc_data[11], adc_data[14], adc_data[15], adc_data[16] and 63 more

The placement stage had no ``buffer_ports``, and the repairs add buffers at ports only where timing asks for one. Under the layout tool's sign-off aim a port with an input delay and a driving cell is taken as already timed from outside, so none was added there either. Fast-corner hold was also thin at a bare port, 3.7 ps from ``scan_in[0]`` to the first flop of chain 0 (``u_store.u_bank0.rd_data[7]``, pin ``SCD``).

The placement now starts with ``buffer_ports``, which put 122 input and 67 output buffers in, and the constraints hook tells the tool to keep a buffer at every port. The next round passed every timing and layout check:

.. list-table::
   :header-rows: 1

   * - sign-off round
     - setup, slow
     - hold, fast
     - electrical
   * - ``part_tl1``, no port buffers
     - +1.092 ns (``trg_abort`` to ``abort_request``)
     - +0.004 ns (``scan_in[0]`` to ``rd_data[7]/SCD``)
     - 18 of 19, ``port_buffers``
   * - ``part_tl3``, a buffer at every port
     - +0.885 ns
     - +0.087 ns
     - 19 of 19

The RTL of the partition changed between the two rounds, so the setup figures are not those of one netlist.

Both rounds also show how far the layout tool's aim reads from sign-off on this design. The flow's final report read -0.072 ns of setup on the first layout, on the SRAM read paths (``u_bank0.u_lo`` ``B_DOUT[24]`` to ``rd_data[24]``), where sign-off found +1.09 ns on its worst path and more on those. The aim's late share of 1.15 also scales the macro's 6.93 ns clock-to-output, to 8.05 ns. Repair after the tree spends area chasing these paths, which no logic change can shorten, so the stage reports' setup figures are not taken as the result; the sign-off rounds are.
