# setup repair at global route on the worst endpoints only
# taking every failing endpoint, it ran 3,904 s and left the worst path where it was (-0.666 ns).
# hold, slew and capacitance repair are not bounded.
set ::env(TNS_END_PERCENT) 5
