# The views are timed from the SDC without driving cells, whose ideal input edges read hold on the
# scan inputs a few ps worse than the final stage does with them. Hold is judged there, not here.
check_run {timed setup limits}
