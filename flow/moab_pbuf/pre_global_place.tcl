# READY FEEDTHROUGH
# mbist_en reaches wr_ready and rq_ready through the ready gate in the same cycle, with 70 ps from pin to pin.
# A port buffer at each end costs about 25 ps, so these three ports get none. The ready outputs stay untouched
# to the end, so that no repair puts a buffer between the gate and its pin.
set_dont_touch [get_nets {mbist_en wr_ready rq_ready}]
