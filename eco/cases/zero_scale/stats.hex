00060000
