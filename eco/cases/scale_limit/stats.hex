000605e6
