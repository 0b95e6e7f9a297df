2000
1
