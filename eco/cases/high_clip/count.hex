0004
