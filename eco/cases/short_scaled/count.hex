0002
