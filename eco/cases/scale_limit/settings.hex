3f7c
6
