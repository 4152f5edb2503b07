Idle power by cause
===================

``013`` left the whole design at 21.0% idle against the sustained workload, with the top alone at 46.2%. Its split named the causes: the top's slot manager, command FIFO read side and command dispatch on the free ``clk_core`` (414 registers, 2.09 mW), the free tree that balanced them to the partitions' latency, 299 registers on the free ``clk_dn``, and in the partitions the hold cells on the ADC inputs, which toggled in every cycle because the bench changed ``adc_data`` also between ``adc_valid`` pulses. Every fix that these figures justified went into one build, ``part_f`` and ``top_h``:

- RTL: root gates for the command path (FIFO read side and decode) and the slot manager, opened by ungated wake conditions, and a gate on each of the command FIFO's eight entries in ``clk_dn`` (Specification, section Clock gates of the top; reviewed as G1 to G9 in the design review).
- Bench: the front end holds ``adc_data`` from one conversion to the next (Interface, section Sample path). The ``idle`` and ``workload`` runs drive it so, both alike, and the functional runs still change it between frames.
- Layout: registers and clock gates on the top's free clocks beside their clock ports, as in the partition, and the flow timing what sign-off times (``014``), which took the partition's hold cells from 532 to 208 and its repair buffers from 5,140 to 4,308.

Figures come from ``make power-ratio`` (``scripts/power_ratio.py --branches`` and ``scripts/power_design.py``) on the final netlists and parasitics of both levels, with the bench's ``idle`` and ``workload`` runs over the workload's sustained span.

.. code-block:: text

   PASS idle power 1.069 mW is 11.3% of the workload's 9.493 mW (at most 15%)
   REPORT idle power 1.130 mW is 15.5% of the workload's 7.300 mW (no limit of its own)
   partition 1.069 of 9.493 mW, 4 copies; top 1.130 of 7.300 mW
   PASS idle power of the design 5.406 mW is 11.9% of the workload's 45.272 mW (at most 15%)

.. list-table:: Idle against sustained standard-cell power
   :header-rows: 1

   * - level
     - ``part_e``, ``top_f`` (``013``)
     - ``part_f``, ``top_h``
   * - partition
     - 1.349 of 9.553 mW, 14.1%
     - 1.069 of 9.493 mW, 11.3%
   * - top, own cells
     - 4.800 of 10.400 mW, 46.2%
     - 1.130 of 7.300 mW, 15.5%
   * - design, four partitions and the top
     - 10.196 of 48.612 mW, 21.0%
     - 5.406 of 45.272 mW, 11.9%

The top's clock trees by branch in the idle run, before and after. A tree cell is on the trunk when a partition's or a FIFO macro's clock pin lies below it.

.. list-table:: Top, idle, free clock branches
   :header-rows: 1

   * - branch
     - ``top_f``
     - ``top_h``
   * - ``clk_core`` registers on the free tree
     - 414 cells, 2.090 mW
     - 50 cells, 0.253 mW
   * - ``clk_core`` tree to them and to the root gates
     - 105 cells, 1.095 mW
     - 20 cells, 0.185 mW
   * - ``clk_core`` trunk to the four partitions
     - 25 cells, 0.442 mW
     - 16 cells, 0.317 mW
   * - ``clk_dn`` registers and tree
     - 299 and 45 cells, 0.526 and 0.180 mW
     - 83 and 13 cells, 0.146 and 0.039 mW
   * - ``clk_up`` registers and tree
     - 34 and 13 cells, 0.119 and 0.133 mW
     - 33 and 12 cells, 0.116 and 0.058 mW
   * - every gated branch (five ``clk_core`` gates, the frame gate, eight entry gates)
     - 0.005 mW
     - 0.014 mW, the gates' own clock pins

The 50 registers left on the free ``clk_core`` are the pointer synchronizers and flags of both FIFOs and the reset synchronizers. Beside the clock port, the tree to them and to the root gates is 20 cells. Before they were placed there (trial layout of ``e36587b``) it was 55 cells and 0.616 mW with the trunk, by the vectorless estimate of the free tree. The trunk to the partitions is a root buffer, three large inverters and one large buffer for each partition, 0.86 ns at the slow corner, which the tree builder chose for the partitions' 1.65 ns internal latency. Its power is set mostly by 5 mm of wire, about 1 pF, so it was left as built. In the partition the free tree, trunk to the macros' gates and free registers draw 0.362 mW, against 0.419 mW on ``part_e``, and every clock branch together 0.918 against 0.981 mW. The data path fell from about 0.37 to 0.15 mW, mostly the hold cells on the ADC inputs, which now draw 0.0001 mW in the idle run.

The ADC inputs still need hold cells, because the capture registers' clock arrives 0.70 ns after the pin at the fast corner (sign-off's clock arrival) against a minimum input delay of 0 in the locked ADC budget. A capture branch taken earlier from the root would need fewer of them, but it moves the skew to the capture-to-ring paths inside the partition. It was not tried, since with the data held between frames the 208 hold cells no longer count in the idle figure.

Not separated: the bench change and the layout change were measured together, so their shares of the partition's saving are estimates. The traces follow ``u_part0``, and the design figure takes all four partitions at its activity.
