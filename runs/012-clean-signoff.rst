make signoff from a clean checkout
==================================

``make -k signoff THREADS=8`` was run once in a fresh copy of the files of commit ``9ac5f66``, with an empty ``build`` folder. It synthesized both levels on IHP and sky130, laid out the partition, wrote its views, laid out the top, ran the whole sign-off of each level and then every target script. It ended with status 0 after 61 minutes.

The rebuilt layouts equal the held ones: the final DEFs of the partition and the top have the same MD5 sums as those of ``part_e`` and ``top_f`` (``6c1e147d...`` and ``d5dc4ce6...``), and so has the partition's synthesized netlist. Both sign-off runs compared their figures with ``runs/signoff.csv`` and passed the ``record`` check:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS meb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS meb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a copy outside the project's own folder, since the locked limits are compared only where the project sits beside them. The target scripts gave the figures of ``runs/011-idle-power.rst``:

.. code-block:: text

   PASS utilization meb_part 51.91% (target 52%, band 49% to 53%)
   PASS TM2.bR 0 places under 5 um beside lines wider than 5 um over more than 50 um, closest 11.280 um
   PASS ir drop VDD 0.051% = partition 0.020% (share 1.5%) + top 0.031% (share 1.5%), at most 3%
   PASS ir drop VSS 0.061% = partition 0.036% (share 1.5%) + top 0.025% (share 1.5%), at most 3%
   PASS reader turnaround 5 core cycles worst over 1556 intervals (at most 5)
   PASS idle power 1.349 mW is 14.1% of the workload's 9.553 mW (at most 15%)
   PASS flat timing slow func: setup WNS 0.846 ns TNS 0.000 ns, hold WNS 0.172 ns TNS 0.000 ns
   PASS flat timing fast func: setup WNS 3.356 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   PASS strict antenna: 0 violations in build/meb_top/final/meb_top.gds (31 rules run)
   PASS ir sources: signoff/meb_part.sources.toml holds the VDD 320, VSS 320 feed points of build/meb_top/final/meb_top.def
   overall             53.6 s  PASS, 10 of 10 runs

The scan shift through all 4 and 20 chains, the four-state reset checks and the clock reports of both levels passed as well. One build is not a proof that the flow repeats on every machine: an earlier record (``002``) saw global-route overflow of 1 and 4 tracks from the same settings.
