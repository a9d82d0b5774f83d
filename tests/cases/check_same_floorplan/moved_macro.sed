0,/fakeram_256x128 + FIXED \(.*\) FN ;/s//fakeram_256x128 + FIXED \1 N ;/
