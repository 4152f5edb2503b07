# Written by scripts/ir_sources.py from the top's final DEF: the partition's supply is fed
# where the top's TopMetal2 straps join its TopMetal1 pins, one point at each via between them.

[power]
sources.VDD = [["TopMetal1", 63.840, 37.200], ["TopMetal1", 63.840, 137.200], ["TopMetal1", 63.840, 237.200], ["TopMetal1", 63.840, 337.200], ["TopMetal1", 63.840, 437.200], ["TopMetal1", 63.840, 537.200], ["TopMetal1", 63.840, 637.200], ["TopMetal1", 63.840, 737.200], ["TopMetal1", 63.840, 837.200], ["TopMetal1", 63.840, 937.200], ["TopMetal1", 63.840, 1037.200], ["TopMetal1", 63.840, 1137.200], ["TopMetal1", 63.840, 1237.200], ["TopMetal1", 63.840, 1337.200], ["TopMetal1", 63.840, 1437.200], ["TopMetal1", 63.840, 1537.200], ["TopMetal1", 123.840, 37.200], ["TopMetal1", 123.840, 137.200], ["TopMetal1", 123.840, 237.200], ["TopMetal1", 123.840, 337.200], ["TopMetal1", 123.840, 437.200], ["TopMetal1", 123.840, 537.200], ["TopMetal1", 123.840, 637.200], ["TopMetal1", 123.840, 737.200], ["TopMetal1", 123.840, 837.200], ["TopMetal1", 123.840, 937.200], ["TopMetal1", 123.840, 1037.200], ["TopMetal1", 123.840, 1137.200], ["TopMetal1", 123.840, 1237.200], ["TopMetal1", 123.840, 1337.200], ["TopMetal1", 123.840, 1437.200], ["TopMetal1", 123.840, 1537.200], ["TopMetal1", 183.840, 37.200], ["TopMetal1", 183.840, 137.200], ["TopMetal1", 183.840, 237.200], ["TopMetal1", 183.840, 337.200], ["TopMetal1", 183.840, 437.200], ["TopMetal1", 183.840, 537.200], ["TopMetal1", 183.840, 637.200], ["TopMetal1", 183.840, 737.200], ["TopMetal1", 183.840, 837.200], ["TopMetal1", 183.840, 937.200], ["TopMetal1", 183.840, 1037.200], ["TopMetal1", 183.840, 1137.200], ["TopMetal1", 183.840, 1237.200], ["TopMetal1", 183.840, 1337.200], ["TopMetal1", 183.840, 1437.200], ["TopMetal1", 183.840, 1537.200], ["TopMetal1", 243.840, 37.200], ["TopMetal1", 243.840, 137.200], ["TopMetal1", 243.840, 237.200], ["TopMetal1", 243.840, 337.200], ["TopMetal1", 243.840, 437.200], ["TopMetal1", 243.840, 537.200], ["TopMetal1", 243.840, 637.200], ["TopMetal1", 243.840, 737.200], ["TopMetal1", 243.840, 837.200], ["TopMetal1", 243.840, 937.200], ["TopMetal1", 243.840, 1037.200], ["TopMetal1", 243.840, 1137.200], ["TopMetal1", 243.840, 1237.200], ["TopMetal1", 243.840, 1337.200], ["TopMetal1", 243.840, 1437.200], ["TopMetal1", 243.840, 1537.200], ["TopMetal1", 303.840, 37.200], ["TopMetal1", 303.840, 137.200], ["TopMetal1", 303.840, 237.200], ["TopMetal1", 303.840, 337.200], ["TopMetal1", 303.840, 437.200], ["TopMetal1", 303.840, 537.200], ["TopMetal1", 303.840, 637.200], ["TopMetal1", 303.840, 737.200], ["TopMetal1", 303.840, 837.200], ["TopMetal1", 303.840, 937.200], ["TopMetal1", 303.840, 1037.200], ["TopMetal1", 303.840, 1137.200], ["TopMetal1", 303.840, 1237.200], ["TopMetal1", 303.840, 1337.200], ["TopMetal1", 303.840, 1437.200], ["TopMetal1", 303.840, 1537.200], ["TopMetal1", 363.840, 37.200], ["TopMetal1", 363.840, 137.200], ["TopMetal1", 363.840, 237.200], ["TopMetal1", 363.840, 337.200], ["TopMetal1", 363.840, 437.200], ["TopMetal1", 363.840, 537.200], ["TopMetal1", 363.840, 637.200], ["TopMetal1", 363.840, 737.200], ["TopMetal1", 363.840, 837.200], ["TopMetal1", 363.840, 937.200], ["TopMetal1", 363.840, 1037.200], ["TopMetal1", 363.840, 1137.200], ["TopMetal1", 363.840, 1237.200], ["TopMetal1", 363.840, 1337.200], ["TopMetal1", 363.840, 1437.200], ["TopMetal1", 363.840, 1537.200], ["TopMetal1", 423.840, 37.200], ["TopMetal1", 423.840, 137.200], ["TopMetal1", 423.840, 237.200], ["TopMetal1", 423.840, 337.200], ["TopMetal1", 423.840, 437.200], ["TopMetal1", 423.840, 537.200], ["TopMetal1", 423.840, 637.200], ["TopMetal1", 423.840, 737.200], ["TopMetal1", 423.840, 837.200], ["TopMetal1", 423.840, 937.200], ["TopMetal1", 423.840, 1037.200], ["TopMetal1", 423.840, 1137.200], ["TopMetal1", 423.840, 1237.200], ["TopMetal1", 423.840, 1337.200], ["TopMetal1", 423.840, 1437.200], ["TopMetal1", 423.840, 1537.200], ["TopMetal1", 483.840, 37.200], ["TopMetal1", 483.840, 137.200], ["TopMetal1", 483.840, 237.200], ["TopMetal1", 483.840, 337.200], ["TopMetal1", 483.840, 437.200], ["TopMetal1", 483.840, 537.200], ["TopMetal1", 483.840, 637.200], ["TopMetal1", 483.840, 737.200], ["TopMetal1", 483.840, 837.200], ["TopMetal1", 483.840, 937.200], ["TopMetal1", 483.840, 1037.200], ["TopMetal1", 483.840, 1137.200], ["TopMetal1", 483.840, 1237.200], ["TopMetal1", 483.840, 1337.200], ["TopMetal1", 483.840, 1437.200], ["TopMetal1", 483.840, 1537.200], ["TopMetal1", 543.840, 37.200], ["TopMetal1", 543.840, 137.200], ["TopMetal1", 543.840, 237.200], ["TopMetal1", 543.840, 337.200], ["TopMetal1", 543.840, 437.200], ["TopMetal1", 543.840, 537.200], ["TopMetal1", 543.840, 637.200], ["TopMetal1", 543.840, 737.200], ["TopMetal1", 543.840, 837.200], ["TopMetal1", 543.840, 937.200], ["TopMetal1", 543.840, 1037.200], ["TopMetal1", 543.840, 1137.200], ["TopMetal1", 543.840, 1237.200], ["TopMetal1", 543.840, 1337.200], ["TopMetal1", 543.840, 1437.200], ["TopMetal1", 543.840, 1537.200], ["TopMetal1", 603.840, 37.200], ["TopMetal1", 603.840, 137.200], ["TopMetal1", 603.840, 237.200], ["TopMetal1", 603.840, 337.200], ["TopMetal1", 603.840, 437.200], ["TopMetal1", 603.840, 537.200], ["TopMetal1", 603.840, 637.200], ["TopMetal1", 603.840, 737.200], ["TopMetal1", 603.840, 837.200], ["TopMetal1", 603.840, 937.200], ["TopMetal1", 603.840, 1037.200], ["TopMetal1", 603.840, 1137.200], ["TopMetal1", 603.840, 1237.200], ["TopMetal1", 603.840, 1337.200], ["TopMetal1", 603.840, 1437.200], ["TopMetal1", 603.840, 1537.200], ["TopMetal1", 663.840, 37.200], ["TopMetal1", 663.840, 137.200], ["TopMetal1", 663.840, 237.200], ["TopMetal1", 663.840, 337.200], ["TopMetal1", 663.840, 437.200], ["TopMetal1", 663.840, 537.200], ["TopMetal1", 663.840, 637.200], ["TopMetal1", 663.840, 737.200], ["TopMetal1", 663.840, 837.200], ["TopMetal1", 663.840, 937.200], ["TopMetal1", 663.840, 1037.200], ["TopMetal1", 663.840, 1137.200], ["TopMetal1", 663.840, 1237.200], ["TopMetal1", 663.840, 1337.200], ["TopMetal1", 663.840, 1437.200], ["TopMetal1", 663.840, 1537.200], ["TopMetal1", 723.840, 37.200], ["TopMetal1", 723.840, 137.200], ["TopMetal1", 723.840, 237.200], ["TopMetal1", 723.840, 337.200], ["TopMetal1", 723.840, 437.200], ["TopMetal1", 723.840, 537.200], ["TopMetal1", 723.840, 637.200], ["TopMetal1", 723.840, 737.200], ["TopMetal1", 723.840, 837.200], ["TopMetal1", 723.840, 937.200], ["TopMetal1", 723.840, 1037.200], ["TopMetal1", 723.840, 1137.200], ["TopMetal1", 723.840, 1237.200], ["TopMetal1", 723.840, 1337.200], ["TopMetal1", 723.840, 1437.200], ["TopMetal1", 723.840, 1537.200], ["TopMetal1", 783.840, 37.200], ["TopMetal1", 783.840, 137.200], ["TopMetal1", 783.840, 237.200], ["TopMetal1", 783.840, 337.200], ["TopMetal1", 783.840, 437.200], ["TopMetal1", 783.840, 537.200], ["TopMetal1", 783.840, 637.200], ["TopMetal1", 783.840, 737.200], ["TopMetal1", 783.840, 837.200], ["TopMetal1", 783.840, 937.200], ["TopMetal1", 783.840, 1037.200], ["TopMetal1", 783.840, 1137.200], ["TopMetal1", 783.840, 1237.200], ["TopMetal1", 783.840, 1337.200], ["TopMetal1", 783.840, 1437.200], ["TopMetal1", 783.840, 1537.200], ["TopMetal1", 843.840, 37.200], ["TopMetal1", 843.840, 137.200], ["TopMetal1", 843.840, 237.200], ["TopMetal1", 843.840, 337.200], ["TopMetal1", 843.840, 437.200], ["TopMetal1", 843.840, 537.200], ["TopMetal1", 843.840, 637.200], ["TopMetal1", 843.840, 737.200], ["TopMetal1", 843.840, 837.200], ["TopMetal1", 843.840, 937.200], ["TopMetal1", 843.840, 1037.200], ["TopMetal1", 843.840, 1137.200], ["TopMetal1", 843.840, 1237.200], ["TopMetal1", 843.840, 1337.200], ["TopMetal1", 843.840, 1437.200], ["TopMetal1", 843.840, 1537.200], ["TopMetal1", 903.840, 37.200], ["TopMetal1", 903.840, 137.200], ["TopMetal1", 903.840, 237.200], ["TopMetal1", 903.840, 337.200], ["TopMetal1", 903.840, 437.200], ["TopMetal1", 903.840, 537.200], ["TopMetal1", 903.840, 637.200], ["TopMetal1", 903.840, 737.200], ["TopMetal1", 903.840, 837.200], ["TopMetal1", 903.840, 937.200], ["TopMetal1", 903.840, 1037.200], ["TopMetal1", 903.840, 1137.200], ["TopMetal1", 903.840, 1237.200], ["TopMetal1", 903.840, 1337.200], ["TopMetal1", 903.840, 1437.200], ["TopMetal1", 903.840, 1537.200], ["TopMetal1", 963.840, 37.200], ["TopMetal1", 963.840, 137.200], ["TopMetal1", 963.840, 237.200], ["TopMetal1", 963.840, 337.200], ["TopMetal1", 963.840, 437.200], ["TopMetal1", 963.840, 537.200], ["TopMetal1", 963.840, 637.200], ["TopMetal1", 963.840, 737.200], ["TopMetal1", 963.840, 837.200], ["TopMetal1", 963.840, 937.200], ["TopMetal1", 963.840, 1037.200], ["TopMetal1", 963.840, 1137.200], ["TopMetal1", 963.840, 1237.200], ["TopMetal1", 963.840, 1337.200], ["TopMetal1", 963.840, 1437.200], ["TopMetal1", 963.840, 1537.200], ["TopMetal1", 1023.840, 37.200], ["TopMetal1", 1023.840, 137.200], ["TopMetal1", 1023.840, 237.200], ["TopMetal1", 1023.840, 337.200], ["TopMetal1", 1023.840, 437.200], ["TopMetal1", 1023.840, 537.200], ["TopMetal1", 1023.840, 637.200], ["TopMetal1", 1023.840, 737.200], ["TopMetal1", 1023.840, 837.200], ["TopMetal1", 1023.840, 937.200], ["TopMetal1", 1023.840, 1037.200], ["TopMetal1", 1023.840, 1137.200], ["TopMetal1", 1023.840, 1237.200], ["TopMetal1", 1023.840, 1337.200], ["TopMetal1", 1023.840, 1437.200], ["TopMetal1", 1023.840, 1537.200], ["TopMetal1", 1083.840, 37.200], ["TopMetal1", 1083.840, 137.200], ["TopMetal1", 1083.840, 237.200], ["TopMetal1", 1083.840, 337.200], ["TopMetal1", 1083.840, 437.200], ["TopMetal1", 1083.840, 537.200], ["TopMetal1", 1083.840, 637.200], ["TopMetal1", 1083.840, 737.200], ["TopMetal1", 1083.840, 837.200], ["TopMetal1", 1083.840, 937.200], ["TopMetal1", 1083.840, 1037.200], ["TopMetal1", 1083.840, 1137.200], ["TopMetal1", 1083.840, 1237.200], ["TopMetal1", 1083.840, 1337.200], ["TopMetal1", 1083.840, 1437.200], ["TopMetal1", 1083.840, 1537.200], ["TopMetal1", 1143.840, 37.200], ["TopMetal1", 1143.840, 137.200], ["TopMetal1", 1143.840, 237.200], ["TopMetal1", 1143.840, 337.200], ["TopMetal1", 1143.840, 437.200], ["TopMetal1", 1143.840, 537.200], ["TopMetal1", 1143.840, 637.200], ["TopMetal1", 1143.840, 737.200], ["TopMetal1", 1143.840, 837.200], ["TopMetal1", 1143.840, 937.200], ["TopMetal1", 1143.840, 1037.200], ["TopMetal1", 1143.840, 1137.200], ["TopMetal1", 1143.840, 1237.200], ["TopMetal1", 1143.840, 1337.200], ["TopMetal1", 1143.840, 1437.200], ["TopMetal1", 1143.840, 1537.200], ["TopMetal1", 1203.840, 37.200], ["TopMetal1", 1203.840, 137.200], ["TopMetal1", 1203.840, 237.200], ["TopMetal1", 1203.840, 337.200], ["TopMetal1", 1203.840, 437.200], ["TopMetal1", 1203.840, 537.200], ["TopMetal1", 1203.840, 637.200], ["TopMetal1", 1203.840, 737.200], ["TopMetal1", 1203.840, 837.200], ["TopMetal1", 1203.840, 937.200], ["TopMetal1", 1203.840, 1037.200], ["TopMetal1", 1203.840, 1137.200], ["TopMetal1", 1203.840, 1237.200], ["TopMetal1", 1203.840, 1337.200], ["TopMetal1", 1203.840, 1437.200], ["TopMetal1", 1203.840, 1537.200]]
sources.VSS = [["TopMetal1", 33.840, 87.200], ["TopMetal1", 33.840, 187.200], ["TopMetal1", 33.840, 287.200], ["TopMetal1", 33.840, 387.200], ["TopMetal1", 33.840, 487.200], ["TopMetal1", 33.840, 587.200], ["TopMetal1", 33.840, 687.200], ["TopMetal1", 33.840, 787.200], ["TopMetal1", 33.840, 887.200], ["TopMetal1", 33.840, 987.200], ["TopMetal1", 33.840, 1087.200], ["TopMetal1", 33.840, 1187.200], ["TopMetal1", 33.840, 1287.200], ["TopMetal1", 33.840, 1387.200], ["TopMetal1", 33.840, 1487.200], ["TopMetal1", 33.840, 1587.200], ["TopMetal1", 93.840, 87.200], ["TopMetal1", 93.840, 187.200], ["TopMetal1", 93.840, 287.200], ["TopMetal1", 93.840, 387.200], ["TopMetal1", 93.840, 487.200], ["TopMetal1", 93.840, 587.200], ["TopMetal1", 93.840, 687.200], ["TopMetal1", 93.840, 787.200], ["TopMetal1", 93.840, 887.200], ["TopMetal1", 93.840, 987.200], ["TopMetal1", 93.840, 1087.200], ["TopMetal1", 93.840, 1187.200], ["TopMetal1", 93.840, 1287.200], ["TopMetal1", 93.840, 1387.200], ["TopMetal1", 93.840, 1487.200], ["TopMetal1", 93.840, 1587.200], ["TopMetal1", 153.840, 87.200], ["TopMetal1", 153.840, 187.200], ["TopMetal1", 153.840, 287.200], ["TopMetal1", 153.840, 387.200], ["TopMetal1", 153.840, 487.200], ["TopMetal1", 153.840, 587.200], ["TopMetal1", 153.840, 687.200], ["TopMetal1", 153.840, 787.200], ["TopMetal1", 153.840, 887.200], ["TopMetal1", 153.840, 987.200], ["TopMetal1", 153.840, 1087.200], ["TopMetal1", 153.840, 1187.200], ["TopMetal1", 153.840, 1287.200], ["TopMetal1", 153.840, 1387.200], ["TopMetal1", 153.840, 1487.200], ["TopMetal1", 153.840, 1587.200], ["TopMetal1", 213.840, 87.200], ["TopMetal1", 213.840, 187.200], ["TopMetal1", 213.840, 287.200], ["TopMetal1", 213.840, 387.200], ["TopMetal1", 213.840, 487.200], ["TopMetal1", 213.840, 587.200], ["TopMetal1", 213.840, 687.200], ["TopMetal1", 213.840, 787.200], ["TopMetal1", 213.840, 887.200], ["TopMetal1", 213.840, 987.200], ["TopMetal1", 213.840, 1087.200], ["TopMetal1", 213.840, 1187.200], ["TopMetal1", 213.840, 1287.200], ["TopMetal1", 213.840, 1387.200], ["TopMetal1", 213.840, 1487.200], ["TopMetal1", 213.840, 1587.200], ["TopMetal1", 273.840, 87.200], ["TopMetal1", 273.840, 187.200], ["TopMetal1", 273.840, 287.200], ["TopMetal1", 273.840, 387.200], ["TopMetal1", 273.840, 487.200], ["TopMetal1", 273.840, 587.200], ["TopMetal1", 273.840, 687.200], ["TopMetal1", 273.840, 787.200], ["TopMetal1", 273.840, 887.200], ["TopMetal1", 273.840, 987.200], ["TopMetal1", 273.840, 1087.200], ["TopMetal1", 273.840, 1187.200], ["TopMetal1", 273.840, 1287.200], ["TopMetal1", 273.840, 1387.200], ["TopMetal1", 273.840, 1487.200], ["TopMetal1", 273.840, 1587.200], ["TopMetal1", 333.840, 87.200], ["TopMetal1", 333.840, 187.200], ["TopMetal1", 333.840, 287.200], ["TopMetal1", 333.840, 387.200], ["TopMetal1", 333.840, 487.200], ["TopMetal1", 333.840, 587.200], ["TopMetal1", 333.840, 687.200], ["TopMetal1", 333.840, 787.200], ["TopMetal1", 333.840, 887.200], ["TopMetal1", 333.840, 987.200], ["TopMetal1", 333.840, 1087.200], ["TopMetal1", 333.840, 1187.200], ["TopMetal1", 333.840, 1287.200], ["TopMetal1", 333.840, 1387.200], ["TopMetal1", 333.840, 1487.200], ["TopMetal1", 333.840, 1587.200], ["TopMetal1", 393.840, 87.200], ["TopMetal1", 393.840, 187.200], ["TopMetal1", 393.840, 287.200], ["TopMetal1", 393.840, 387.200], ["TopMetal1", 393.840, 487.200], ["TopMetal1", 393.840, 587.200], ["TopMetal1", 393.840, 687.200], ["TopMetal1", 393.840, 787.200], ["TopMetal1", 393.840, 887.200], ["TopMetal1", 393.840, 987.200], ["TopMetal1", 393.840, 1087.200], ["TopMetal1", 393.840, 1187.200], ["TopMetal1", 393.840, 1287.200], ["TopMetal1", 393.840, 1387.200], ["TopMetal1", 393.840, 1487.200], ["TopMetal1", 393.840, 1587.200], ["TopMetal1", 453.840, 87.200], ["TopMetal1", 453.840, 187.200], ["TopMetal1", 453.840, 287.200], ["TopMetal1", 453.840, 387.200], ["TopMetal1", 453.840, 487.200], ["TopMetal1", 453.840, 587.200], ["TopMetal1", 453.840, 687.200], ["TopMetal1", 453.840, 787.200], ["TopMetal1", 453.840, 887.200], ["TopMetal1", 453.840, 987.200], ["TopMetal1", 453.840, 1087.200], ["TopMetal1", 453.840, 1187.200], ["TopMetal1", 453.840, 1287.200], ["TopMetal1", 453.840, 1387.200], ["TopMetal1", 453.840, 1487.200], ["TopMetal1", 453.840, 1587.200], ["TopMetal1", 513.840, 87.200], ["TopMetal1", 513.840, 187.200], ["TopMetal1", 513.840, 287.200], ["TopMetal1", 513.840, 387.200], ["TopMetal1", 513.840, 487.200], ["TopMetal1", 513.840, 587.200], ["TopMetal1", 513.840, 687.200], ["TopMetal1", 513.840, 787.200], ["TopMetal1", 513.840, 887.200], ["TopMetal1", 513.840, 987.200], ["TopMetal1", 513.840, 1087.200], ["TopMetal1", 513.840, 1187.200], ["TopMetal1", 513.840, 1287.200], ["TopMetal1", 513.840, 1387.200], ["TopMetal1", 513.840, 1487.200], ["TopMetal1", 513.840, 1587.200], ["TopMetal1", 573.840, 87.200], ["TopMetal1", 573.840, 187.200], ["TopMetal1", 573.840, 287.200], ["TopMetal1", 573.840, 387.200], ["TopMetal1", 573.840, 487.200], ["TopMetal1", 573.840, 587.200], ["TopMetal1", 573.840, 687.200], ["TopMetal1", 573.840, 787.200], ["TopMetal1", 573.840, 887.200], ["TopMetal1", 573.840, 987.200], ["TopMetal1", 573.840, 1087.200], ["TopMetal1", 573.840, 1187.200], ["TopMetal1", 573.840, 1287.200], ["TopMetal1", 573.840, 1387.200], ["TopMetal1", 573.840, 1487.200], ["TopMetal1", 573.840, 1587.200], ["TopMetal1", 633.840, 87.200], ["TopMetal1", 633.840, 187.200], ["TopMetal1", 633.840, 287.200], ["TopMetal1", 633.840, 387.200], ["TopMetal1", 633.840, 487.200], ["TopMetal1", 633.840, 587.200], ["TopMetal1", 633.840, 687.200], ["TopMetal1", 633.840, 787.200], ["TopMetal1", 633.840, 887.200], ["TopMetal1", 633.840, 987.200], ["TopMetal1", 633.840, 1087.200], ["TopMetal1", 633.840, 1187.200], ["TopMetal1", 633.840, 1287.200], ["TopMetal1", 633.840, 1387.200], ["TopMetal1", 633.840, 1487.200], ["TopMetal1", 633.840, 1587.200], ["TopMetal1", 693.840, 87.200], ["TopMetal1", 693.840, 187.200], ["TopMetal1", 693.840, 287.200], ["TopMetal1", 693.840, 387.200], ["TopMetal1", 693.840, 487.200], ["TopMetal1", 693.840, 587.200], ["TopMetal1", 693.840, 687.200], ["TopMetal1", 693.840, 787.200], ["TopMetal1", 693.840, 887.200], ["TopMetal1", 693.840, 987.200], ["TopMetal1", 693.840, 1087.200], ["TopMetal1", 693.840, 1187.200], ["TopMetal1", 693.840, 1287.200], ["TopMetal1", 693.840, 1387.200], ["TopMetal1", 693.840, 1487.200], ["TopMetal1", 693.840, 1587.200], ["TopMetal1", 753.840, 87.200], ["TopMetal1", 753.840, 187.200], ["TopMetal1", 753.840, 287.200], ["TopMetal1", 753.840, 387.200], ["TopMetal1", 753.840, 487.200], ["TopMetal1", 753.840, 587.200], ["TopMetal1", 753.840, 687.200], ["TopMetal1", 753.840, 787.200], ["TopMetal1", 753.840, 887.200], ["TopMetal1", 753.840, 987.200], ["TopMetal1", 753.840, 1087.200], ["TopMetal1", 753.840, 1187.200], ["TopMetal1", 753.840, 1287.200], ["TopMetal1", 753.840, 1387.200], ["TopMetal1", 753.840, 1487.200], ["TopMetal1", 753.840, 1587.200], ["TopMetal1", 813.840, 87.200], ["TopMetal1", 813.840, 187.200], ["TopMetal1", 813.840, 287.200], ["TopMetal1", 813.840, 387.200], ["TopMetal1", 813.840, 487.200], ["TopMetal1", 813.840, 587.200], ["TopMetal1", 813.840, 687.200], ["TopMetal1", 813.840, 787.200], ["TopMetal1", 813.840, 887.200], ["TopMetal1", 813.840, 987.200], ["TopMetal1", 813.840, 1087.200], ["TopMetal1", 813.840, 1187.200], ["TopMetal1", 813.840, 1287.200], ["TopMetal1", 813.840, 1387.200], ["TopMetal1", 813.840, 1487.200], ["TopMetal1", 813.840, 1587.200], ["TopMetal1", 873.840, 87.200], ["TopMetal1", 873.840, 187.200], ["TopMetal1", 873.840, 287.200], ["TopMetal1", 873.840, 387.200], ["TopMetal1", 873.840, 487.200], ["TopMetal1", 873.840, 587.200], ["TopMetal1", 873.840, 687.200], ["TopMetal1", 873.840, 787.200], ["TopMetal1", 873.840, 887.200], ["TopMetal1", 873.840, 987.200], ["TopMetal1", 873.840, 1087.200], ["TopMetal1", 873.840, 1187.200], ["TopMetal1", 873.840, 1287.200], ["TopMetal1", 873.840, 1387.200], ["TopMetal1", 873.840, 1487.200], ["TopMetal1", 873.840, 1587.200], ["TopMetal1", 933.840, 87.200], ["TopMetal1", 933.840, 187.200], ["TopMetal1", 933.840, 287.200], ["TopMetal1", 933.840, 387.200], ["TopMetal1", 933.840, 487.200], ["TopMetal1", 933.840, 587.200], ["TopMetal1", 933.840, 687.200], ["TopMetal1", 933.840, 787.200], ["TopMetal1", 933.840, 887.200], ["TopMetal1", 933.840, 987.200], ["TopMetal1", 933.840, 1087.200], ["TopMetal1", 933.840, 1187.200], ["TopMetal1", 933.840, 1287.200], ["TopMetal1", 933.840, 1387.200], ["TopMetal1", 933.840, 1487.200], ["TopMetal1", 933.840, 1587.200], ["TopMetal1", 993.840, 87.200], ["TopMetal1", 993.840, 187.200], ["TopMetal1", 993.840, 287.200], ["TopMetal1", 993.840, 387.200], ["TopMetal1", 993.840, 487.200], ["TopMetal1", 993.840, 587.200], ["TopMetal1", 993.840, 687.200], ["TopMetal1", 993.840, 787.200], ["TopMetal1", 993.840, 887.200], ["TopMetal1", 993.840, 987.200], ["TopMetal1", 993.840, 1087.200], ["TopMetal1", 993.840, 1187.200], ["TopMetal1", 993.840, 1287.200], ["TopMetal1", 993.840, 1387.200], ["TopMetal1", 993.840, 1487.200], ["TopMetal1", 993.840, 1587.200], ["TopMetal1", 1053.840, 87.200], ["TopMetal1", 1053.840, 187.200], ["TopMetal1", 1053.840, 287.200], ["TopMetal1", 1053.840, 387.200], ["TopMetal1", 1053.840, 487.200], ["TopMetal1", 1053.840, 587.200], ["TopMetal1", 1053.840, 687.200], ["TopMetal1", 1053.840, 787.200], ["TopMetal1", 1053.840, 887.200], ["TopMetal1", 1053.840, 987.200], ["TopMetal1", 1053.840, 1087.200], ["TopMetal1", 1053.840, 1187.200], ["TopMetal1", 1053.840, 1287.200], ["TopMetal1", 1053.840, 1387.200], ["TopMetal1", 1053.840, 1487.200], ["TopMetal1", 1053.840, 1587.200], ["TopMetal1", 1113.840, 87.200], ["TopMetal1", 1113.840, 187.200], ["TopMetal1", 1113.840, 287.200], ["TopMetal1", 1113.840, 387.200], ["TopMetal1", 1113.840, 487.200], ["TopMetal1", 1113.840, 587.200], ["TopMetal1", 1113.840, 687.200], ["TopMetal1", 1113.840, 787.200], ["TopMetal1", 1113.840, 887.200], ["TopMetal1", 1113.840, 987.200], ["TopMetal1", 1113.840, 1087.200], ["TopMetal1", 1113.840, 1187.200], ["TopMetal1", 1113.840, 1287.200], ["TopMetal1", 1113.840, 1387.200], ["TopMetal1", 1113.840, 1487.200], ["TopMetal1", 1113.840, 1587.200], ["TopMetal1", 1173.840, 87.200], ["TopMetal1", 1173.840, 187.200], ["TopMetal1", 1173.840, 287.200], ["TopMetal1", 1173.840, 387.200], ["TopMetal1", 1173.840, 487.200], ["TopMetal1", 1173.840, 587.200], ["TopMetal1", 1173.840, 687.200], ["TopMetal1", 1173.840, 787.200], ["TopMetal1", 1173.840, 887.200], ["TopMetal1", 1173.840, 987.200], ["TopMetal1", 1173.840, 1087.200], ["TopMetal1", 1173.840, 1187.200], ["TopMetal1", 1173.840, 1287.200], ["TopMetal1", 1173.840, 1387.200], ["TopMetal1", 1173.840, 1487.200], ["TopMetal1", 1173.840, 1587.200]]
