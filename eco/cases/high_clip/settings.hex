1fbc
6
