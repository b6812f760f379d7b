# READY FEEDTHROUGH
# mbist_en is free again once the ports are buffered, so that hold repair can still pad its registers.
unset_dont_touch [get_nets mbist_en]
