Partition clock tree and the SRAM clock pins
============================================

The first clock tree of ``meb_part`` was built on the placed database (``6_place``) with leaf clusters of eight sinks, a skew bound of 0.15 ns and a sink slew aim of 0.22 ns at the slow corner, and with the root clock gates kept where the placement put them, beside ``clk_core`` in the spine. The question was whether the SRAMs' clock pins had to be taken off the tree before it was built and joined to a register leaf afterwards, as a flow that builds a separate macro tree needs.

The tree builder treated the eight ``A_CLK`` and ``B_CLK`` pins as ordinary sinks of the one ``clk_core`` tree. Each north-row macro got a leaf buffer of its own for each port, each south-row macro one leaf for both ports, and their arrival lay inside the registers' spread:

.. list-table::
   :header-rows: 1

   * - sinks (slow corner, placement parasitics)
     - arrival
   * - registers, whole tree
     - 1.584 to 1.681 ns (skew 97 ps)
   * - ``u_bank0`` macros, ``A_CLK`` and ``B_CLK``
     - 1.663 to 1.670 ns
   * - ``u_bank1`` macros, ``A_CLK`` and ``B_CLK``
     - 1.684 to 1.688 ns

No macro tree was built and the macros are not clocked ahead of their registers, so the stage keeps the builder's own tree and does not move the pins. The stage prints each macro clock pin's arrival (``macro clock`` lines of ``7_cts.log``) so that a later tree can be compared.

Hold at the SRAM inputs was the main cost of the tree. At the fast corner the write data into ``u_bank1.u_lo`` missed hold by 0.35 ns after the tree (``A_DIN[31]``, required 1.15 ns, arrival 0.80 ns), because the macro asks up to 0.35 ns of hold. The repair after the tree therefore runs with a hold margin of 0.1 ns, which put 456 to 658 hold buffers into the partition in the runs that followed and left no hold miss at the fast corner.

The test-mode input to the clock gates' ``SCE`` pins read -0.32 ns of setup after the tree, because the gates sit near the root and see the clock 1.6 ns before the registers. These paths are timed only by the layout's own constraints, in which ``test_mode`` is free; both sign-off modes hold it constant. Setup repair closed them.
