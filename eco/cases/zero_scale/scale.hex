0000
