0003
