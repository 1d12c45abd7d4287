# setup repair at global route works on the worst endpoints only, because on every failing endpoint it runs
# for over an hour without moving the worst path
set ::env(TNS_END_PERCENT) 5
