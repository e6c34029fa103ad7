# The technology LEF's density rules for M5 and Pad are met by fill and judged at sign-off, not by
# the router, which says so (DRT-9890).
check_run -allow DRT-9890
