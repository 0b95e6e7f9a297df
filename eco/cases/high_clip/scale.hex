0c00
0c00
0c00
0c00
