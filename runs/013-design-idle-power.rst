Idle power of the whole design
==============================

The idle target of the Specification (section Power) is stated for the design, whose cooling is sized for the idle stretches, while ``make power-ratio`` had measured the partition alone. ``power_ratio.py meb_top`` was therefore run on ``top_f`` with the bench's idle and workload runs, the partitions and the FIFO macros left out, and the two levels were added with ``power_design.py``:

.. code-block:: text

   partition 1.349 of 9.553 mW, 4 copies; top 4.800 of 10.400 mW
   FAIL idle power of the design 10.196 mW is 21.0% of the workload's 48.612 mW (at most 15%)

The partition meets 15% on its own (14.1%), and the top alone is at 46.2%, so the design misses the target. The miss stands in ``signoff/pending`` as ``idle_power``. The design's figure takes every partition at the activity of ``u_part0``, which the traces follow, so it is an estimate to that extent.

The top's idle power, split by clock domain as in ``011``:

.. code-block:: text

   clock buffers, ungated clk_core    130   1.537 mW
   registers, ungated clk_core        414   2.088 mW
   registers, ungated clk_dn          299   0.526 mW
   clock buffers, ungated clk_dn       45   0.180 mW
   clock buffers and registers, clk_up     0.252 mW
   gated domains (merger, FIFO, framer, configuration)   0.000 mW

By module, the ungated ``clk_core`` registers are mostly the slot manager (1.04 mW), the command FIFO's read side (0.63 mW) and the command dispatch (0.61 mW). The Specification keeps only the command decode, the FIFOs' pointer synchronizers and flags and the downlink receiver on the ungated trees, but the RTL also leaves the slot manager and the command FIFO's read registers on the free ``clk_core``. The ungated ``clk_core`` tree also carries the clock to the four partitions across the 5 mm die, balanced to their 1.6 ns insertion delay, so most of its 1.5 mW stays whatever the top's registers do.

Not done, for want of time in this session: a root gate for the slot manager, open while a slot is held, a timeout runs or a command arrives, and for the command FIFO's read registers, open while the FIFO is not empty. From the figures above they would take the top's idle power to about 3.1 mW and the design to about 17.5%, which still misses 15%. Meeting it also needs a shorter or cheaper ``clk_core`` distribution at the top, or less idle activity in the partitions (the hold delay cells on the ADC inputs draw 0.13 mW in each). None of these was tried.
