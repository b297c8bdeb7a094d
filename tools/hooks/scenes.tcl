# Two corners in one session

# The fast libraries repeat the slow ones' cells, and each scene takes its
# delays from its own list, so the notes on shared cells and on arcs that
# only the fast XOR cells have do not stop the run.
check_run -allow {STA-9719 STA-1122}

# Every report of the stages names its scene; the checks at the end of a
# run need none.
check_run -allow {STA-1556}
