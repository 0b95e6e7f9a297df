00010052
0001005a
