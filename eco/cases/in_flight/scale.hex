2000
0c00
6000
