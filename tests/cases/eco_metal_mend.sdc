# Planted hold and load misses on the new accumulate enable paths, which the metal-only stage must
# mend with spare buffers.

# HOLD
# Longer than the shortest path to the first enable, so that a spare buffer goes in at its pin.
set_min_delay 0.8 -to [get_pins {u_gain_fitter.fit_enable_0$_DFF_PP0_/D}]

# LOAD
# The pair flag's register gained loads from the new enable logic, about 21 to 25 fF with them.
# A spare buffer beside it must take them over. At 9 fF the wire to the nearest free buffer
# alone broke the limit on release 1.5's base (R76).
set_max_capacitance 0.016 [get_pins {u_gain_fitter.data_pair$_DFF_PP0_/Q}]
