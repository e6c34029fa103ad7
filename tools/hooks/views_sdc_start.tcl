# The hand-off SDC is written with both corners loaded, as in the flow's own sessions: the same
# fast-view XOR2 and XNOR2 arcs (STA-1122) and the first-corner notice (STA-1556) pass, and
# nothing else does.
check_run -allow {STA-1122 STA-1556}
