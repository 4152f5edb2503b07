Top ADC port buffers
====================

Once every port got a buffer (run 003), the placed top missed setup by 12.6 ns on the ADC inputs:

.. code-block:: text

   u_part0/adc_valid (meb_part)            5.14   17.70  -12.56 (VIOLATED)
   u_part1/adc_data[40] (meb_part)         6.33   17.09  -10.76 (VIOLATED)

   3.500    3.500 ^ input external delay
   0.228    3.728 ^ adc_valid[0] (in)
  11.356   15.084 ^ input5081/X (sg13g2_buf_1)
   2.616   17.699 ^ u_part0/adc_valid (meb_part)

The ADC pins sit on the south edge under each partition's own pins, but the rows in the 7.56 um gap under the partitions were cut by the 20 um macro halo, so the lowest row of the die was above the partitions. The port buffers were legalized there, and each ADC net ran 1.6 mm up to its buffer and back down to the partition, with 0.49 pF on a ``sg13g2_buf_1``.

The partitions now stand 41.58 um above the south edge, which leaves four rows (y = 3.78 to 18.90 um) under the halo for the ADC buffers. With 34.02 um the geometry leaves two rows, but the row cutting removed both, so the gap was raised to the next height that kept rows. The die grows by 34 um in height.

.. list-table::
   :header-rows: 1

   * - placed top
     - south gap
     - lowest row
     - setup, slow (flow)
     - hold, fast (flow)
   * - buffers above the partitions
     - 7.56 um
     - above the partitions
     - -12.437 ns
     - -0.214 ns
   * - rows cut under the halo
     - 34.02 um
     - 1614.06 um
     - -12.557 ns
     - -0.215 ns
   * - buffers under the partitions
     - 41.58 um
     - 3.78 um
     - +0.724 ns
     - -0.205 ns

Hold before the tree is repaired after it, as in the partition.
