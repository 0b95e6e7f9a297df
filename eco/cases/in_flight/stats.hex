00060000
00060000
00060000
