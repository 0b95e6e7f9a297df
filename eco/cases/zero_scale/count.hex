0001
