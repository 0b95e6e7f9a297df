385
2bd
077
18d
35e
3bf
29a
029
0b9
2fd
147
0f9
27f
09f
0c4
3da
2df
2b1
289
3bc
386
172
098
364
2c0
30f
396
360
394
0f7
32f
01c
002
3e4
3a9
27c
108
05d
0dd
362
145
04c
095
0fc
0d9
3f8
065
13f
2e1
3ce
2fa
00b
2dc
14d
183
0aa
059
13c
2ab
168
326
3cc
339
290
