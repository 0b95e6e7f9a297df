0006026e
0006024a
000602c8
00060282
