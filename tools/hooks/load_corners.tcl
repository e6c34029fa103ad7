# The fast views of the RVT XOR2 and XNOR2 cells have an unconditional non-unate arc that the slow
# views lack. With both corners loaded the timer drops it at the fast corner (STA-1122) and times
# the conditional arcs that both views have. The stage's reports name their corner, and the
# notice that other commands take the first one (STA-1556) need not stop it either.
check_run -allow {STA-1122 STA-1556}
