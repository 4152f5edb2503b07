Flow timing against sign-off
============================

The flow's final report read setup at -0.312 ns on ``part_e`` and -0.650 ns on ``top_f`` at the slow corner, where sign-off read +0.902 ns (``part_full6``) and +0.899 ns (``top_full5``). Repair in every stage worked on that view. Both figures were reproduced on the held databases of ``part_e`` and ``top_f``. The flow's came from its own final step. Sign-off's came from a layout tool session with one corner, sign-off's parasitics and sign-off's libraries, which read +0.901 / +0.899 ns setup at the slow corner and +0.110 / +0.146 ns hold at the fast one (sign-off +0.110 / +0.159). The worst path of each report was then compared with the same path in the other.

On ``part_e`` both reports name the same path, from the SRAM ``u_store.u_bank0.u_lo.u_macro`` to ``u_store.u_bank0.rd_data[8]``. The macro's clock-to-output was 1.1 ns longer in the flow:

.. code-block:: text

   flow, before      8.03    9.87 ^ u_store.u_bank0.u_lo.u_macro/B_DOUT[8]   -0.31 slack (VIOLATED)
   sign-off          6.9274  8.7598 ^ u_store.u_bank0.u_lo.u_macro/B_DOUT[8]  0.9016 slack (MET)
   flow, after       6.93    8.82 ^ u_store.u_bank0.u_lo.u_macro/B_DOUT[8]    0.84 slack (MET)

Causes and fixes
----------------

The layout tool's sign-off aim was set without options. It then assumes a sign-off that adds crosstalk, and a late factor of 1.15 on every data delay, on top of the constraints' 1.05 derate, because the design has clock gates. Sign-off times by the libraries' tables alone. The aim is now set for that reading (``tools/hooks/constraints.tcl``). This alone took ``part_e`` from -0.312 to +0.846 ns.

On ``top_f`` the worst paths started at ``test_mode``. The flow leaves ``scan_en`` and ``test_mode`` free, so ``test_mode`` was timed as data through the reset bypass muxes and the clock gates' enables, under the 8.0 ns reset and crossing bounds (-0.650 ns into ``u_framer.ul_data[31]``, -0.63 ns into ``u_cg_up.u_cell``). Both sign-off modes hold ``test_mode`` by case analysis, so no path starts at the port there. The flow now disables timing from the ``test_mode`` port itself. Case analysis at 0 was not used, because it would also stop the shift path from ``rst_core_n`` through the bypass mux to the registers' reset pins. That path stays timed, at 2.58 ns recovery slack in the flow against 2.66 ns in sign-off's shift mode. ``scan_en`` stays free, and its paths still meet.

The platform's wire values set each via layer to a tenth of the technology LEF's resistance (2 ohms for Via1 to Via4 against 20), and that value is written into the database's cut layers, which extraction reads. The flow's parasitics had 0.19 times sign-off's resistance on the median net. Sign-off sets the cuts back to the LEF's values before it extracts, and the flow now does the same for estimates and extraction. The median net resistance is now 0.995 of sign-off's, and the mean clock arrival of ``part_e`` at the slow corner moved from 1.592 to 1.635 ns (sign-off 1.623 ns).

Sign-off extracts once and reads the capacitance 12% higher at the slow corner and 12% lower at the fast one. The flow read one nominal file at both corners and gave both corners the same wire values for estimates. Estimates now take the platform's values scaled for each corner. The final step writes ``meb_part_slow.spef`` and ``meb_part_fast.spef`` (the top's likewise) beside the nominal file and reads each at its corner. The nominal file stays as it was for the views and the scripts that read it.

The SRAMs' slow and fast views in the flow are the files that sign-off reads, no instance has only a typical view, and both read the derates from the constraints. These were compared and left as they were.

Results
-------

Flow figures come from the final step re-run on the held databases with this change. The last flow column also reads the standard-cell Liberty files that sign-off reads (see below), from a copy of the platform made for the test.

.. list-table:: ``part_e``
   :header-rows: 1

   * - figure
     - flow, before
     - flow, after
     - after, sign-off's Liberty
     - sign-off, ``part_full6``
   * - setup WNS / TNS, slow (ns)
     - -0.312 / -14.797
     - +0.841 / 0
     - +0.891 / 0
     - +0.902 / 0
   * - worst setup path
     - SRAM to ``u_store.u_bank0.rd_data[8]``
     - the same
     - the same
     - the same
   * - hold WNS / TNS, fast (ns)
     - +0.006 / 0
     - +0.061 / 0
     - +0.095 / 0
     - +0.110 / 0
   * - worst hold path
     - scan input of ``u_store.u_writer.bank_wr_data[11]``
     - ``trg_free`` to ``free_request``
     - the same
     - the same

.. list-table:: ``top_f``
   :header-rows: 1

   * - figure
     - flow, before
     - flow, after
     - after, sign-off's Liberty
     - sign-off, ``top_full5``
   * - setup WNS / TNS, slow (ns)
     - -0.650 / -56.550
     - +0.833 / 0
     - +0.890 / 0
     - +0.899 / 0
   * - worst setup path
     - ``test_mode`` to ``u_framer.ul_data[31]``
     - ``adc_valid[0]`` to ``u_part0``
     - the same
     - the same
   * - hold WNS / TNS, fast (ns)
     - +0.033 / 0
     - +0.125 / 0
     - +0.158 / 0
     - +0.159 / 0
   * - worst hold path
     - scan input of ``u_cfg.busy_rejects[7]``
     - ``u_part1`` to ``u_merger.in_valid[1]``
     - the same
     - ``g_part_rst[2]`` synchronizer, scan input (``in_valid[1]`` +0.163)

The fixes in turn, on setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - step
     - ``part_e`` (ns)
     - ``top_f`` (ns)
   * - flow before
     - -0.312 / +0.006
     - -0.650 / +0.033
   * - aim for the tables alone
     - +0.846 / +0.048
     - +0.297 / +0.154
   * - capacitance scaled at each corner
     - +0.841 / +0.041
     - +0.183 / +0.154
   * - no timing from ``test_mode``
     - no change
     - +0.856 / +0.154
   * - cuts at the LEF's resistance (this change)
     - +0.841 / +0.061
     - +0.833 / +0.125
   * - sign-off's standard-cell Liberty
     - +0.891 / +0.095
     - +0.890 / +0.158

Open
----

The platform copied the standard-cell Liberty from the kit's ``libs.ref`` (revision 0.1.4), while sign-off reads the files of the flow scripts' IHP platform (revision 0.1.3). About 1,800 rows of their delay tables differ, which was the largest remaining gap, 50 to 60 ps of setup and 33 to 34 ps of hold at both levels. The platform now copies sign-off's files (``flow/platform.py``), for synthesis, layout and the views alike, so the last column above is what the flow reads from the next build on. The partition's slow and fast views now read the parasitics of their own corner.

The layout tool's extractor reads about 5% more capacitance than sign-off's on the median net (3.6% in total on ``part_e``). An older engine of the extractor came within 1.2%, but it moved slack by less than 15 ps and was not taken.

With both corners in one session, the register that a port delay refers to is chosen for both corners at once, while sign-off chooses it at each corner. Port paths can then differ by some tens of picoseconds. For output hold the layout tool also counts the reference register's late arrival, where sign-off counts its early one. With sign-off's own inputs, ``scan_out[16]`` read +0.146 ns hold in the layout tool against +0.236 ns in sign-off. Hold repair can therefore pad such outputs more than sign-off needs.

Not checked
-----------

No layout was rebuilt with this change, so its effect on repair (cells, area and power) is not measured. The repair margins of the settings were chosen under the old aim and were not revisited. Before the clock tree, placement times ideal clocks, while sign-off has the SRAM's clock pin 0.29 ns later than its capture registers (1.83 against 1.54 ns at the slow corner). That was not addressed. The partition's views will carry a clock latency that moves with the new via resistance in the next build, so the top's tree is checked against them there. The typical corner is not timed by the flow. No sign-off was run for this record, since no layout changed.
